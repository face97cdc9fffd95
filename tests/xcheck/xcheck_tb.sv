`timescale 1ns/1ps

// Four-state reset test of andover_tog: no control output is X or Z once the reset has acted.
module xcheck_tb;

  localparam realtime CLK_HALF = 370ps;
  localparam realtime REG_CLK_HALF = 2ns;
  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 400;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [38:0] scan_in = '0;
  logic [38:0] scan_out;

  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [31:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic reg_irq;

  // one port's links, held idle with the egress side ready
  `define PORT_SIGNALS(p) \
    logic ig``p``_valid = 1'b0; \
    logic ig``p``_ready; \
    logic ig``p``_sop = 1'b0; \
    logic ig``p``_eop = 1'b0; \
    logic ig``p``_t = 1'b0; \
    logic [7:0] ig``p``_sid = '0; \
    logic [127:0] ig``p``_hdr = '0; \
    logic [511:0] ig``p``_data = '0; \
    logic vd``p``_valid = 1'b0; \
    logic vd``p``_pass = 1'b0; \
    logic [1:0] vd``p``_class = '0; \
    logic [7:0] vd``p``_sid = '0; \
    logic [15:0] vd``p``_seq = '0; \
    logic eg``p``_valid; \
    logic eg``p``_ready = 1'b1; \
    logic eg``p``_sop; \
    logic eg``p``_eop; \
    logic eg``p``_t; \
    logic [7:0] eg``p``_sid; \
    logic [127:0] eg``p``_hdr; \
    logic [511:0] eg``p``_data;

  `PORT_SIGNALS(0)
  `PORT_SIGNALS(1)
  `PORT_SIGNALS(2)
  `PORT_SIGNALS(3)

  andover_tog dut (.*);

  always #(CLK_HALF) clk = ~clk;

  initial begin
    #(REG_CLK_HALF / 3);
    forever #(REG_CLK_HALF) reg_clk = ~reg_clk;
  end

  // control outputs of each clock domain
  logic [20:0] core_controls;
  logic [1:0] register_controls;

  assign core_controls = {
    ig0_ready, eg0_valid, eg0_sop, eg0_eop, eg0_t,
    ig1_ready, eg1_valid, eg1_sop, eg1_eop, eg1_t,
    ig2_ready, eg2_valid, eg2_sop, eg2_eop, eg2_t,
    ig3_ready, eg3_valid, eg3_sop, eg3_eop, eg3_t,
    ^scan_out
  };
  assign register_controls = {reg_ack, reg_irq};

  localparam string CORE_NAMES [21] = '{
    "ig0_ready", "eg0_valid", "eg0_sop", "eg0_eop", "eg0_t",
    "ig1_ready", "eg1_valid", "eg1_sop", "eg1_eop", "eg1_t",
    "ig2_ready", "eg2_valid", "eg2_sop", "eg2_eop", "eg2_t",
    "ig3_ready", "eg3_valid", "eg3_sop", "eg3_eop", "eg3_t",
    "a bit of scan_out"
  };
  localparam string REGISTER_NAMES [2] = '{"reg_ack", "reg_irq"};

  // Each domain is checked from the first rising edge of its clock after the
  // reset pins fall, as the interface document promises. Outputs change on the
  // rising edge, so they are sampled on the falling one.
  logic reset_fallen = 1'b0;
  logic core_armed = 1'b0;
  logic register_armed = 1'b0;
  int core_samples = 0;
  int register_samples = 0;
  int core_unknown [21] = '{default: 0};
  int register_unknown [2] = '{default: 0};

  always @(posedge clk)
    if (reset_fallen)
      core_armed <= 1'b1;

  always @(posedge reg_clk)
    if (reset_fallen)
      register_armed <= 1'b1;

  always @(negedge clk) begin
    if (core_armed) begin
      core_samples++;
      for (int index = 0; index < 21; index++) begin
        if ($isunknown(core_controls[20 - index])) begin
          if (core_unknown[index] == 0)
            $display("%.3f ns: %s first reads %b", $realtime, CORE_NAMES[index], core_controls[20 - index]);
          core_unknown[index]++;
        end
      end
    end
  end

  always @(negedge reg_clk) begin
    if (register_armed) begin
      register_samples++;
      for (int index = 0; index < 2; index++) begin
        if ($isunknown(register_controls[1 - index])) begin
          if (register_unknown[index] == 0)
            $display("%.3f ns: %s first reads %b", $realtime, REGISTER_NAMES[index], register_controls[1 - index]);
          register_unknown[index]++;
        end
      end
    end
  end

  int misses;

  // Both resets fall before the first clock edge. A clock edge over unknown
  // state with the resets off would let the default arms of case statements
  // clear registers that the reset misses, and hide them.
  initial begin
    #100ps;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reset_fallen = 1'b1;
    repeat (RESET_CYCLES) @(posedge reg_clk);
    #100ps;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);

    $display("%0d core cycles and %0d register cycles checked", core_samples, register_samples);
    misses = 0;
    for (int index = 0; index < 21; index++) begin
      if (core_unknown[index]) begin
        $display("  %s unknown in %0d of %0d cycles", CORE_NAMES[index], core_unknown[index], core_samples);
        misses++;
      end
    end
    for (int index = 0; index < 2; index++) begin
      if (register_unknown[index]) begin
        $display("  %s unknown in %0d of %0d cycles", REGISTER_NAMES[index], register_unknown[index], register_samples);
        misses++;
      end
    end
    if (misses)
      $error("xcheck: FAIL, %0d control outputs unknown after reset", misses);
    else
      $display("xcheck: PASS, every control output known in every cycle");
    $finish;
  end

endmodule
