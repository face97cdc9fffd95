// Another domain's reset pin as a level synchronous to clk, for logic that keeps running.
module tog_reset_level_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n
);

  logic level_n;

  // Both edges of the pin pass two flops with no asynchronous clear, so every reader
  // sees the level change on the same edge. A pulse shorter than a clock period can be
  // missed.
  tog_sync u_sync (
    .clk,
    .rst_n(1'b1),
    .d(rst_pin_n),
    .q(level_n)
  );

  // scan and test hand the pin through
  tog_test_mux u_bypass (
    .test_mode,
    .functional(level_n),
    .bypass(rst_pin_n),
    .selected(rst_n)
  );

endmodule
