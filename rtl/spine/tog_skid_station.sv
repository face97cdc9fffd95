// Two-entry skid buffer with valid, data and ready all driven from flops.
// The output entry is loaded from the skid entry when that holds a beat and from the
// input otherwise. Ready is the registered emptiness of the skid entry, so the upstream
// may still send one beat in the cycle after the output stalls, and that beat lands in
// the skid entry.
module tog_skid_station #(
  parameter int WIDTH = 8,
  parameter int CONTROL_W = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             main_valid_q;
  logic [WIDTH-1:0] main_n_q;
  logic             skid_valid_q;
  logic             skid_select_q;
  logic [WIDTH-1:0] skid_q;
  logic             ready_q;

  logic             take;
  logic             main_free;
  logic             main_load;
  logic             skid_load;
  logic             main_valid_d;
  logic             skid_valid_d;
  logic             main_enable;
  logic             main_clk;
  logic             skid_clk;

  // The leading CONTROL_W bits of the output entry are framing bits that a pin shows,
  // so they reset to 0 and never read unknown before the first beat.
  localparam logic [WIDTH-1:0] CONTROL_MASK = ~({WIDTH{1'b1}} >> CONTROL_W);

  // transfers this cycle
  assign take = in_valid & ready_q;
  assign main_free = ~main_valid_q | out_ready;
  assign main_load = main_free & (skid_valid_q | take);
  assign skid_load = take & ~main_free;

  assign main_valid_d = main_valid_q ? (~out_ready | skid_valid_q | take) : take;
  assign skid_valid_d = skid_valid_q ? ~main_free : skid_load;

  // Control state. The skid entry's valid has a second copy that only steers the output
  // entry's input, so the control logic does not wait on a net that reaches every data bit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      skid_select_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      main_valid_q <= main_valid_d;
      skid_valid_q <= skid_valid_d;
      skid_select_q <= skid_valid_d;
      ready_q <= ~skid_valid_d;
    end
  end

  // entry clocks
  assign main_enable = main_load | ~rst_n;

  tog_clock_gate u_gate_main (
    .clk,
    .enable(main_enable),
    .test_mode,
    .gated_clk(main_clk)
  );

  tog_clock_gate u_gate_skid (
    .clk,
    .enable(skid_load),
    .test_mode,
    .gated_clk(skid_clk)
  );

  // The output entry holds its beat inverted. The kit's flops have only a QN output, and
  // this polarity lets synthesis drop most of the inverters behind the two entries.
  always_ff @(posedge main_clk) begin
    main_n_q <= ~(skid_select_q ? skid_q : in_data) | (rst_n ? '0 : CONTROL_MASK);
  end

  always_ff @(posedge skid_clk) begin
    skid_q <= in_data;
  end

  assign in_ready = ready_q;
  assign out_valid = main_valid_q;
  assign out_data = ~main_n_q;

endmodule
