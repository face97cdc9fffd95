// Reset synchronizer: asserts with the pin, releases on the second clock edge.
module tog_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n
);

  logic [1:0] stage_q;

  // The only asynchronous reset flops of the design, kept off the scan chains.
  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n)
      stage_q <= 2'b00;
    else
      stage_q <= {stage_q[0], 1'b1};
  end

  // scan and test hand the pin through
  assign rst_n = test_mode ? rst_pin_n : stage_q[1];

endmodule
