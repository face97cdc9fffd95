// Verdict station of one register stage, with no back-pressure.
module tog_verdict_station #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  logic             valid_q;
  logic [WIDTH-1:0] data_q;
  logic             data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_q <= 1'b0;
    else
      valid_q <= in_valid;
  end

  tog_clock_gate u_gate (
    .clk,
    .enable(in_valid),
    .test_mode,
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= in_data;
  end

  assign out_valid = valid_q;
  assign out_data = data_q;

endmodule
