`timescale 1ns/10ps

// Shift test of a placed or routed netlist, with a pattern through every scan chain
module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int PATTERN_BITS = 256;
  localparam realtime HALF_PERIOD = 1ns;

  logic clk = 1'b0;
  logic [CHAIN_COUNT-1:0] scan_in = '0;
  logic [CHAIN_COUNT-1:0] scan_out;

  // The functional inputs are left open on purpose. They read X, so a shift
  // that depends on the state of the logic fails here.
  `SCAN_TOP dut (
    .clk(clk),
`ifdef SCAN_REG_CLOCK
    .reg_clk(clk),
    .reg_rst_n(1'b1),
`endif
    .rst_n(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(HALF_PERIOD) clk = ~clk;

  // pattern bit of a chain in a cycle, different for every chain
  function automatic logic pattern(int chain, int cycle);
    logic [31:0] mix;
    mix = (cycle + 1) * 32'h9E37_79B1 ^ (chain + 1) * 32'h85EB_CA6B;
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h2C1B_3C6D;
    mix = mix ^ (mix >> 12);
    return mix[16];
  endfunction

  int longest;
  int errors;
  int checked [CHAIN_COUNT];
  int wrong [CHAIN_COUNT];

  initial begin
    longest = 0;
    errors = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
      checked[chain] = 0;
      wrong[chain] = 0;
    end

    // Inputs change and outputs are read on the falling edge. After the rising
    // edge of a cycle, the last flop of a chain of L flops holds the bit that
    // was shifted in L - 1 cycles earlier.
    for (int cycle = 0; cycle < longest + PATTERN_BITS; cycle++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++)
        scan_in[chain] = pattern(chain, cycle);
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        int shifted;
        logic expected;
        shifted = cycle - CHAIN_LENGTH[chain] + 1;
        if (shifted < 0 || shifted >= PATTERN_BITS)
          continue;
        expected = pattern(chain, shifted) ^ CHAIN_INVERTS[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          errors++;
          wrong[chain]++;
          if (errors <= 20)
            $display("chain %0d, bit %0d: scan_out is %b, expected %b", chain, shifted, scan_out[chain], expected);
        end
      end
    end

    for (int chain = 0; chain < CHAIN_COUNT; chain++)
      $display("chain %0d: %0d flops, %0d bits checked, %0d wrong", chain, CHAIN_LENGTH[chain], checked[chain],
               wrong[chain]);
    if (errors)
      $error("scan shift: FAIL, %0d wrong bits", errors);
    else
      $display("scan shift: PASS, %0d chains, %0d bits each", CHAIN_COUNT, PATTERN_BITS);
    $finish;
  end

endmodule
