// Two-flop synchronizer for one bit, with an optional synchronous reset.
module tog_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic [1:0] stage_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage_q <= {2{RESET_VALUE}};
    else
      stage_q <= {stage_q[0], d};
  end

  assign q = stage_q[1];

endmodule
