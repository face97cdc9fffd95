`timescale 1ns/1ps

// Self-checking testbench of andover_tog, one run for each +test=NAME.
typedef class tog_rand;
typedef class tog_tlp;
typedef class tog_engine;
typedef class tog_port_model;

module andover_tb;

  // generator modes
  localparam int GEN_NONE = 0;
  localparam int GEN_WORKLOAD = 1;
  localparam int GEN_ONEBEAT = 2;
  localparam int GEN_RANDOM = 3;
  localparam int GEN_POSTED_SHORT = 4;
  localparam int GEN_TWO_BEAT = 5;

  // registers
  localparam logic [31:0] ADDR_ID = 32'h0000;
  localparam logic [31:0] ADDR_PARAMS = 32'h0004;
  localparam logic [31:0] ADDR_IRQ_STATUS = 32'h0008;
  localparam logic [31:0] ADDR_IRQ_ENABLE = 32'h000C;
  localparam logic [31:0] ADDR_LOG_STATUS = 32'h0010;
  localparam logic [31:0] ADDR_LOG_HEAD = 32'h0014;
  localparam logic [31:0] ADDR_LOG_POP = 32'h0018;
  localparam logic [31:0] ADDR_ECC_INJECT = 32'h001C;
  localparam logic [31:0] ID_VALUE = 32'h544F_4701;

  localparam logic [1:0] UNLOCKED = 2'd0;
  localparam logic [1:0] LOCKED = 2'd1;
  localparam logic [1:0] RUN = 2'd2;

  localparam logic [1:0] POSTED = 2'd0;
  localparam logic [1:0] NONPOSTED = 2'd1;
  localparam logic [1:0] COMPLETION = 2'd2;

  localparam int REG_TIMEOUT = 400;

  // clocks and resets
  real period_ns = 0.7407;
  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;
  logic scan_en;
  logic test_mode;
  logic [38:0] scan_in;
  logic [38:0] scan_out;

  // links and verdicts, by port
  logic ig_valid [4];
  logic ig_ready [4];
  logic ig_sop [4];
  logic ig_eop [4];
  logic ig_t [4];
  logic [7:0] ig_sid [4];
  logic [127:0] ig_hdr [4];
  logic [511:0] ig_data [4];
  logic vd_valid [4];
  logic vd_pass [4];
  logic [1:0] vd_class [4];
  logic [7:0] vd_sid [4];
  logic [15:0] vd_seq [4];
  logic eg_valid [4];
  logic eg_ready [4];
  logic eg_sop [4];
  logic eg_eop [4];
  logic eg_t [4];
  logic [7:0] eg_sid [4];
  logic [127:0] eg_hdr [4];
  logic [511:0] eg_data [4];

  // register port
  logic reg_req;
  logic reg_we;
  logic [31:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic reg_irq;

  andover_tog dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ig0_valid(ig_valid[0]),
    .ig0_ready(ig_ready[0]),
    .ig0_sop(ig_sop[0]),
    .ig0_eop(ig_eop[0]),
    .ig0_t(ig_t[0]),
    .ig0_sid(ig_sid[0]),
    .ig0_hdr(ig_hdr[0]),
    .ig0_data(ig_data[0]),
    .vd0_valid(vd_valid[0]),
    .vd0_pass(vd_pass[0]),
    .vd0_class(vd_class[0]),
    .vd0_sid(vd_sid[0]),
    .vd0_seq(vd_seq[0]),
    .eg0_valid(eg_valid[0]),
    .eg0_ready(eg_ready[0]),
    .eg0_sop(eg_sop[0]),
    .eg0_eop(eg_eop[0]),
    .eg0_t(eg_t[0]),
    .eg0_sid(eg_sid[0]),
    .eg0_hdr(eg_hdr[0]),
    .eg0_data(eg_data[0]),
    .ig1_valid(ig_valid[1]),
    .ig1_ready(ig_ready[1]),
    .ig1_sop(ig_sop[1]),
    .ig1_eop(ig_eop[1]),
    .ig1_t(ig_t[1]),
    .ig1_sid(ig_sid[1]),
    .ig1_hdr(ig_hdr[1]),
    .ig1_data(ig_data[1]),
    .vd1_valid(vd_valid[1]),
    .vd1_pass(vd_pass[1]),
    .vd1_class(vd_class[1]),
    .vd1_sid(vd_sid[1]),
    .vd1_seq(vd_seq[1]),
    .eg1_valid(eg_valid[1]),
    .eg1_ready(eg_ready[1]),
    .eg1_sop(eg_sop[1]),
    .eg1_eop(eg_eop[1]),
    .eg1_t(eg_t[1]),
    .eg1_sid(eg_sid[1]),
    .eg1_hdr(eg_hdr[1]),
    .eg1_data(eg_data[1]),
    .ig2_valid(ig_valid[2]),
    .ig2_ready(ig_ready[2]),
    .ig2_sop(ig_sop[2]),
    .ig2_eop(ig_eop[2]),
    .ig2_t(ig_t[2]),
    .ig2_sid(ig_sid[2]),
    .ig2_hdr(ig_hdr[2]),
    .ig2_data(ig_data[2]),
    .vd2_valid(vd_valid[2]),
    .vd2_pass(vd_pass[2]),
    .vd2_class(vd_class[2]),
    .vd2_sid(vd_sid[2]),
    .vd2_seq(vd_seq[2]),
    .eg2_valid(eg_valid[2]),
    .eg2_ready(eg_ready[2]),
    .eg2_sop(eg_sop[2]),
    .eg2_eop(eg_eop[2]),
    .eg2_t(eg_t[2]),
    .eg2_sid(eg_sid[2]),
    .eg2_hdr(eg_hdr[2]),
    .eg2_data(eg_data[2]),
    .ig3_valid(ig_valid[3]),
    .ig3_ready(ig_ready[3]),
    .ig3_sop(ig_sop[3]),
    .ig3_eop(ig_eop[3]),
    .ig3_t(ig_t[3]),
    .ig3_sid(ig_sid[3]),
    .ig3_hdr(ig_hdr[3]),
    .ig3_data(ig_data[3]),
    .vd3_valid(vd_valid[3]),
    .vd3_pass(vd_pass[3]),
    .vd3_class(vd_class[3]),
    .vd3_sid(vd_sid[3]),
    .vd3_seq(vd_seq[3]),
    .eg3_valid(eg_valid[3]),
    .eg3_ready(eg_ready[3]),
    .eg3_sop(eg_sop[3]),
    .eg3_eop(eg_eop[3]),
    .eg3_t(eg_t[3]),
    .eg3_sid(eg_sid[3]),
    .eg3_hdr(eg_hdr[3]),
    .eg3_data(eg_data[3]),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_irq(reg_irq)
  );

  // run control
  string test_name;
  int seed;
  int trace_port;
  int trace_sid;
  longint cyc;
  longint reg_cyc;
  longint watchdog;
  int errors;
  int num_streams;
  bit judging;
  bit clocks_on = 1'b0;

  // core reset as the clk domain sees it
  bit core_pin_low;
  bit core_in_reset;
  int core_edges_low;
  int core_edges_high;
  longint core_end_cycle;
  bit core_quiet_fault [4];
  bit ready_seen [4];

  // core reset as the reg_clk domain sees it
  bit core_reg_in_reset;
  int core_reg_edges_high;

  // register domain reset
  bit reg_pin_low;
  bit reg_in_reset;
  int reg_edges_low;
  int reg_edges_high;
  bit reg_quiet_fault;

  // models
  tog_rand rnd;
  tog_port_model model [4];
  tog_engine engine [4];
  tog_tlp tlp_by_id [$];
  int unsigned next_id;

  // ingress drivers
  tog_tlp send_q [4][$];
  tog_tlp cur [4];
  int cur_beat [4];
  longint last_taken [4];
  int gen_mode [4];
  bit gen_on [4];
  int gen_trusted_percent [4];
  logic [7:0] gen_sids [4][$];
  logic [7:0] gen_unbound [4][$];
  int gap_percent [4];
  bit noise [4];
  longint eop_due [4];
  longint sop_due [4];

  // egress ready, stalled beat; with ready_percent at 0, eg_grant beats are still taken
  int ready_percent [4];
  int eg_grant [4];
  bit stall_prev [4];
  logic stall_sop [4];
  logic stall_eop [4];
  logic stall_t [4];
  logic [7:0] stall_sid [4];
  logic [127:0] stall_hdr [4];
  logic [511:0] stall_data [4];

  // verdicts from tests and noise
  bit dv_pass [4][$];
  logic [1:0] dv_class [4][$];
  logic [7:0] dv_sid [4][$];
  logic [15:0] dv_seq [4][$];
  longint dv_presented [4];
  bit hook_pass [4][$];
  logic [1:0] hook_class [4][$];
  logic [7:0] hook_sid [4][$];
  logic [15:0] hook_seq [4][$];
  bit rv_pass [4][$];
  logic [1:0] rv_class [4][$];
  logic [7:0] rv_sid [4][$];
  logic [15:0] rv_seq [4][$];
  int noise_verdict_percent [4];
  longint timed_at [4];
  bit timed_pass [4];
  logic [1:0] timed_class [4];
  logic [7:0] timed_sid [4];
  logic [15:0] timed_seq [4];
  tog_tlp pair_tlp [4];
  int pair_delay [4];
  longint pair_due [4];
  bit pair_pass [4];
  logic [1:0] pair_class [4];
  logic [15:0] pair_seq [4];
  bit after_reset_verdict [4];
  logic [7:0] after_reset_sid [4];

  // streams of the buffer fills
  int full_entry [4];
  logic [7:0] full_sid [4];
  tog_tlp full_tlp [4];
  int full_beyond [4];
  int fill_entry [3] = '{1, 3, 5};
  int burst_entry [5] = '{0, 1, 2, 4, 5};
  logic [7:0] fill_sid [4][3];
  // Associative, because Verilator drops pushes to a fixed array of queues of two dimensions.
  tog_tlp fill_held [int][$];
  int fill_turn [4];

  // measurement
  longint eg_beats [4];
  longint eg_tlps [4];
  longint ig_beats [4];
  longint ig_tlps [4];

  // expected IRQ_STATUS
  logic [4:0] irq_status;
  logic [4:0] irq_enable;
  int unsigned log_lost;

  // last register access, the thread that owns the port, and the port whose STREAM and COUNT
  // accesses alone may start while a case times a write
  bit reg_owned;
  int reg_kept_for;
  longint last_raise_cycle;
  longint last_ack_cycle;
  int last_ack_edges;
  realtime reg_idle_time;

  // ------------------------------------------------------------------
  // clocks

  initial begin
    clk = 1'b0;
    wait (clocks_on);
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    reg_clk = 1'b0;
    wait (clocks_on);
    #1.3;
    forever begin
      #2.0;
      reg_clk = ~reg_clk;
    end
  end

  // ------------------------------------------------------------------
  // reporting

  function automatic void error(string message);
    errors++;
    if (errors <= 24)
      $display("ERROR cycle %0d: %s", cyc, message);
  endfunction

  function automatic int total_errors();
    int n;
    n = errors;
    for (int p = 0; p < 4; p++)
      n += model[p].errors;
    return n;
  endfunction

  // ------------------------------------------------------------------
  // TLPs

  function automatic tog_tlp make_tlp(int p, int kind, int beats, logic [7:0] sid, logic t);
    tog_tlp tlp;
    logic [15:0] number;
    tlp = new(next_id, p, kind, beats, sid, t, 16'd0, 1'b0, rnd);
    number = engine[p].take_number(sid, tlp.cls);
    tlp.engine_seq = number;
    tlp.hdr[47:32] = number;
    tlp_by_id.push_back(tlp);
    next_id++;
    return tlp;
  endfunction

  function automatic tog_tlp send(int p, int kind, int beats, logic [7:0] sid, logic t);
    tog_tlp tlp;
    tlp = make_tlp(p, kind, beats, sid, t);
    send_q[p].push_back(tlp);
    return tlp;
  endfunction

  function automatic tog_tlp lookup_id(logic [31:0] id);
    if (id == 0 || id >= tlp_by_id.size())
      return null;
    return tlp_by_id[id];
  endfunction

  // traffic mixes
  function automatic tog_tlp generate_tlp(int p);
    int roll;
    int kind;
    int beats;
    logic [7:0] sid;
    logic t;

    roll = rnd.below(100);
    kind = tog_tlp::KIND_MWR;
    beats = 1;
    case (gen_mode[p])
      GEN_WORKLOAD: begin
        if (roll < 45) begin
          kind = tog_tlp::KIND_MWR;
          beats = 4;
        end
        else if (roll < 75) begin
          kind = tog_tlp::KIND_MRD;
        end
        else begin
          kind = tog_tlp::KIND_CPLD;
          beats = 2;
        end
      end
      GEN_ONEBEAT: begin
        kind = (roll < 50) ? tog_tlp::KIND_MRD : tog_tlp::KIND_MWR;
      end
      GEN_POSTED_SHORT: begin
        kind = tog_tlp::KIND_MWR;
        beats = (roll < 50) ? 1 : 2;
      end
      GEN_TWO_BEAT: begin
        kind = tog_tlp::KIND_CPLD;
        beats = 2;
      end
      default: begin
        kind = rnd.below(tog_tlp::KINDS);
        if (roll < 4)
          beats = rnd.range(9, 64);
        else
          beats = rnd.range(1, 8);
      end
    endcase

    if (gen_sids[p].size() > 0 && rnd.chance(gen_trusted_percent[p])) begin
      sid = gen_sids[p][rnd.below(gen_sids[p].size())];
      t = 1'b1;
    end
    else if (gen_unbound[p].size() > 0 && (gen_sids[p].size() == 0 || rnd.chance(50))) begin
      sid = gen_unbound[p][rnd.below(gen_unbound[p].size())];
      t = rnd.chance(50);
    end
    else if (gen_sids[p].size() > 0) begin
      sid = gen_sids[p][rnd.below(gen_sids[p].size())];
      t = 1'b0;
    end
    else begin
      sid = 8'hEE;
      t = 1'b0;
    end
    return make_tlp(p, kind, beats, sid, t);
  endfunction

  function automatic tog_tlp next_tlp(int p);
    tog_tlp tlp;
    if (send_q[p].size() > 0) begin
      if (model[p].sop_allowed(send_q[p][0].sid, send_q[p][0].t))
        return send_q[p].pop_front();
      return null;
    end
    if (gen_mode[p] == GEN_NONE || !gen_on[p])
      return null;
    tlp = generate_tlp(p);
    if (model[p].sop_allowed(tlp.sid, tlp.t))
      return tlp;
    send_q[p].push_back(tlp);
    return null;
  endfunction

  // ------------------------------------------------------------------
  // per-cycle drivers and monitors

  task automatic drive_beat(int p);
    int k;
    tog_tlp tlp;
    if (cur[p] == null) begin
      cur[p] = next_tlp(p);
      cur_beat[p] = 0;
    end
    tlp = cur[p];
    if (tlp == null || (gap_percent[p] > 0 && rnd.chance(gap_percent[p]))) begin
      ig_valid[p] <= 1'b0;
      if (noise[p]) begin
        ig_sop[p] <= rnd.chance(50);
        ig_eop[p] <= rnd.chance(50);
        ig_t[p] <= rnd.chance(50);
        ig_sid[p] <= 8'(rnd.next());
        ig_hdr[p] <= rnd.wide128();
      end
      return;
    end
    k = cur_beat[p];
    if (k == 0 && (!model[p].sop_allowed(tlp.sid, tlp.t) || cyc + 1 < sop_due[p])) begin
      ig_valid[p] <= 1'b0;
      return;
    end
    if (k > 0 && k == tlp.beats - 1 && cyc < eop_due[p]) begin
      ig_valid[p] <= 1'b0;
      return;
    end
    if (k == 0 && tlp == pair_tlp[p])
      pair_due[p] = cyc + 1 + pair_delay[p];
    ig_valid[p] <= 1'b1;
    ig_sop[p] <= (k == 0);
    ig_eop[p] <= (k == tlp.beats - 1);
    if (k == 0) begin
      ig_t[p] <= tlp.t;
      ig_sid[p] <= tlp.sid;
      ig_hdr[p] <= tlp.hdr;
    end
    else if (noise[p]) begin
      ig_t[p] <= rnd.chance(50);
      ig_sid[p] <= 8'(rnd.next());
      ig_hdr[p] <= rnd.wide128();
    end
    if (tlp.has_data)
      ig_data[p] <= tog_tlp::beat_data(tlp.id, k);
    else
      ig_data[p] <= rnd.wide512();
  endtask

  task automatic drive_verdict(int p, bit allow_engine);
    bit pass;
    logic [1:0] cls;
    logic [7:0] sid;
    logic [15:0] seq;
    if (timed_at[p] == cyc + 1) begin
      vd_valid[p] <= 1'b1;
      vd_pass[p] <= timed_pass[p];
      vd_class[p] <= timed_class[p];
      vd_sid[p] <= timed_sid[p];
      vd_seq[p] <= timed_seq[p];
      dv_presented[p] = cyc + 1;
      return;
    end
    if (pair_tlp[p] != null && pair_due[p] == cyc + 1) begin
      vd_valid[p] <= 1'b1;
      vd_pass[p] <= pair_pass[p];
      vd_class[p] <= pair_class[p];
      vd_sid[p] <= pair_tlp[p].sid;
      vd_seq[p] <= pair_seq[p];
      dv_presented[p] = cyc + 1;
      pair_tlp[p] = null;
      return;
    end
    if (dv_pass[p].size() > 0) begin
      vd_valid[p] <= 1'b1;
      vd_pass[p] <= dv_pass[p].pop_front();
      vd_class[p] <= dv_class[p].pop_front();
      vd_sid[p] <= dv_sid[p].pop_front();
      vd_seq[p] <= dv_seq[p].pop_front();
      dv_presented[p] = cyc + 1;
      return;
    end
    if (allow_engine && engine[p].pick(cyc + 1, pass, cls, sid, seq)) begin
      vd_valid[p] <= 1'b1;
      vd_pass[p] <= pass;
      vd_class[p] <= cls;
      vd_sid[p] <= sid;
      vd_seq[p] <= seq;
      return;
    end
    while (allow_engine && rv_pass[p].size() > 0) begin
      pass = rv_pass[p].pop_front();
      cls = rv_class[p].pop_front();
      sid = rv_sid[p].pop_front();
      seq = rv_seq[p].pop_front();
      if (model[p].verdict_allowed(sid)) begin
        vd_valid[p] <= 1'b1;
        vd_pass[p] <= pass;
        vd_class[p] <= cls;
        vd_sid[p] <= sid;
        vd_seq[p] <= seq;
        return;
      end
    end
    if (allow_engine && noise_verdict_percent[p] > 0 && rnd.chance(noise_verdict_percent[p])) begin
      vd_valid[p] <= 1'b1;
      vd_pass[p] <= rnd.chance(50);
      if (rnd.chance(30)) begin
        vd_class[p] <= 2'd3;
        vd_sid[p] <= gen_sids[p].size() > 0 ? gen_sids[p][0] : 8'(rnd.next());
      end
      else begin
        vd_class[p] <= 2'(rnd.below(3));
        vd_sid[p] <= 8'hF8 + 8'(rnd.below(8));
      end
      vd_seq[p] <= 16'(rnd.next());
      return;
    end
    vd_valid[p] <= 1'b0;
    if (noise[p]) begin
      vd_pass[p] <= rnd.chance(50);
      vd_class[p] <= 2'(rnd.below(4));
      vd_sid[p] <= 8'(rnd.next());
      vd_seq[p] <= 16'(rnd.next());
    end
  endtask

  task automatic port_cycle(int p, bit acted);
    bit offered;
    tog_tlp tlp;

    // quiet outputs in core reset
    if (core_in_reset && !acted) begin
      if (judging && (ig_ready[p] || eg_valid[p]) && !core_quiet_fault[p]) begin
        error($sformatf("port %0d: ig_ready %0d eg_valid %0d during a core reset", p, ig_ready[p],
                        eg_valid[p]));
        core_quiet_fault[p] = 1'b1;
      end
      stall_prev[p] = 1'b0;
      ig_valid[p] <= 1'b0;
      drive_verdict(p, 1'b0);
      eg_ready[p] <= rnd.chance(50);
      return;
    end

    if (judging) begin
      model[p].tick();

      if (stall_prev[p]) begin
        if (!eg_valid[p] || eg_sop[p] != stall_sop[p] || eg_eop[p] != stall_eop[p] ||
            eg_t[p] != stall_t[p] || eg_sid[p] != stall_sid[p] || eg_hdr[p] != stall_hdr[p] ||
            eg_data[p] != stall_data[p])
          model[p].fail("egress beat changed or withdrawn before eg_ready took it");
      end
      if (eg_valid[p] && eg_ready[p]) begin
        if (eg_grant[p] > 0)
          eg_grant[p]--;
        tlp = eg_sop[p] ? lookup_id(eg_hdr[p][95:64]) : null;
        model[p].egress_beat(tlp, eg_sop[p], eg_eop[p], eg_t[p], eg_sid[p], eg_hdr[p], eg_data[p]);
        eg_beats[p]++;
        if (eg_sop[p])
          eg_tlps[p]++;
      end
      stall_prev[p] = eg_valid[p] && !eg_ready[p];
      stall_sop[p] = eg_sop[p];
      stall_eop[p] = eg_eop[p];
      stall_t[p] = eg_t[p];
      stall_sid[p] = eg_sid[p];
      stall_hdr[p] = eg_hdr[p];
      stall_data[p] = eg_data[p];

      if (!ready_seen[p]) begin
        if (ig_ready[p]) begin
          ready_seen[p] = 1'b1;
        end
        else if (cyc > core_end_cycle + 8) begin
          error($sformatf("port %0d: ig_ready not up 8 cycles after the core reset ended", p));
          ready_seen[p] = 1'b1;
        end
      end
    end

    // ingress beat taken
    offered = ig_valid[p];
    if (ig_valid[p] && ig_ready[p]) begin
      offered = 1'b0;
      last_taken[p] = cyc;
      if (cur[p] == null) begin
        error($sformatf("port %0d: bench offered a beat with no TLP", p));
      end
      else begin
        if (judging)
          model[p].ingress_beat(cur[p], cur_beat[p]);
        ig_beats[p]++;
        if (cur_beat[p] == cur[p].beats - 1) begin
          engine[p].on_eop(cur[p], cyc);
          ig_tlps[p]++;
          cur[p] = null;
          cur_beat[p] = 0;
        end
        else begin
          cur_beat[p]++;
        end
      end
    end

    if (vd_valid[p] && judging && !acted)
      model[p].verdict(vd_pass[p], vd_class[p], vd_sid[p], vd_seq[p]);

    if (acted)
      return;

    if (!offered)
      drive_beat(p);
    drive_verdict(p, 1'b1);
    if (ready_percent[p] >= 100)
      eg_ready[p] <= 1'b1;
    else if (ready_percent[p] <= 0)
      eg_ready[p] <= eg_grant[p] > 0;
    else
      eg_ready[p] <= rnd.chance(ready_percent[p]);
  endtask

  always @(posedge clk) begin
    bit acted;
    cyc = cyc + 1;
    for (int p = 0; p < 4; p++)
      model[p].now = cyc;
    if (cyc > watchdog) begin
      $display("ERROR cycle %0d: watchdog, test %s did not finish", cyc, test_name);
      $display("BENCH FAIL");
      $finish;
    end

    acted = 1'b0;
    if (core_pin_low) begin
      core_edges_low++;
      acted = core_edges_low == 1;
    end
    else if (core_in_reset) begin
      core_edges_high++;
      if (core_edges_high == 2) begin
        core_in_reset = 1'b0;
        core_end_cycle = cyc;
        for (int p = 0; p < 4; p++) begin
          ready_seen[p] = 1'b0;
          if (after_reset_verdict[p]) begin
            dv_pass[p].push_front(1'b1);
            dv_class[p].push_front(POSTED);
            dv_sid[p].push_front(after_reset_sid[p]);
            dv_seq[p].push_front(16'd1);
            after_reset_verdict[p] = 1'b0;
          end
        end
      end
    end

    for (int p = 0; p < 4; p++)
      port_cycle(p, acted);

    // The reset acts on the first edge after the pin falls. Beats of that edge still count.
    if (acted) begin
      for (int p = 0; p < 4; p++) begin
        model[p].core_reset();
        engine[p].clear();
        cur[p] = null;
        cur_beat[p] = 0;
        stall_prev[p] = 1'b0;
        core_quiet_fault[p] = 1'b0;
        ig_valid[p] <= 1'b0;
        vd_valid[p] <= 1'b0;
      end
      irq_status = 5'd0;
      log_lost = 0;
    end
  end

  // register domain resets
  always @(posedge reg_clk) begin
    bit acted;
    reg_cyc = reg_cyc + 1;
    acted = 1'b0;
    if (reg_pin_low) begin
      reg_edges_low++;
      acted = reg_edges_low == 1;
    end
    else if (reg_in_reset) begin
      reg_edges_high++;
      if (reg_edges_high == 2)
        reg_in_reset = 1'b0;
    end
    if (judging && reg_in_reset && !acted && (reg_ack || reg_irq) && !reg_quiet_fault) begin
      error($sformatf("reg_ack %0d reg_irq %0d during a register-domain reset", reg_ack, reg_irq));
      reg_quiet_fault = 1'b1;
    end

    if (!core_pin_low && core_reg_in_reset) begin
      core_reg_edges_high++;
      if (core_reg_edges_high == 2)
        core_reg_in_reset = 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // time and waiting

  task automatic cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_status(tog_tlp tlp, int status, int limit, string what);
    int n;
    n = 0;
    while (tlp.status < status && n < limit) begin
      @(posedge clk);
      n++;
    end
    if (tlp.status < status)
      error($sformatf("port %0d: %s %s not reached in %0d cycles", tlp.port, tlp.describe(), what, limit));
  endtask

  task automatic wait_stored(tog_tlp tlp);
    wait_status(tlp, tog_tlp::HELD, 4000, "eop taken");
  endtask

  task automatic wait_left(tog_tlp tlp, int limit);
    wait_status(tlp, tog_tlp::LEAVING, limit, "leaving");
  endtask

  task automatic wait_sent(int p, int limit);
    int n;
    n = 0;
    while ((send_q[p].size() > 0 || cur[p] != null) && n < limit) begin
      @(posedge clk);
      n++;
    end
    if (send_q[p].size() > 0 || cur[p] != null)
      error($sformatf("port %0d: ingress did not take the queued TLPs in %0d cycles", p, limit));
  endtask

  // direct verdicts
  task automatic verdict_now(int p, bit pass, logic [1:0] cls, logic [7:0] sid, logic [15:0] seq,
                             output longint presented);
    verdict_later(p, pass, cls, sid, seq);
    while (dv_pass[p].size() > 0)
      @(posedge clk);
    presented = dv_presented[p];
    @(posedge clk);
  endtask

  function automatic void verdict_later(int p, bit pass, logic [1:0] cls, logic [7:0] sid, logic [15:0] seq);
    dv_pass[p].push_back(pass);
    dv_class[p].push_back(cls);
    dv_sid[p].push_back(sid);
    dv_seq[p].push_back(seq);
  endfunction

  // verdict at the pins in cycle at, ahead of the port's other verdicts
  function automatic void timed_verdict(int p, longint at, bit pass, logic [1:0] cls, logic [7:0] sid,
                                        logic [15:0] seq);
    timed_at[p] = at;
    timed_pass[p] = pass;
    timed_class[p] = cls;
    timed_sid[p] = sid;
    timed_seq[p] = seq;
  endfunction

  // ------------------------------------------------------------------
  // register port

  function automatic logic [31:0] stream_addr(int p, int e);
    return 32'h1000 * 32'(p + 1) + 32'(4 * e);
  endfunction

  function automatic logic [31:0] count_addr(int p, int k);
    return 32'h1000 * 32'(p + 1) + 32'h400 + 32'(4 * k);
  endfunction

  // four-phase handshake
  task automatic reg_begin(input bit we, input logic [31:0] addr, input logic [31:0] wdata,
                           output logic [31:0] rdata, output bit acked);
    int waited;
    string kind;
    kind = we ? "write" : "read";
    rdata = 32'd0;
    while (reg_owned || (reg_kept_for >= 0 && (addr < 32'h1000 || int'(addr[15:12]) != reg_kept_for + 1)))
      @(posedge reg_clk);
    reg_owned = 1'b1;

    // A request may rise on the edge that saw the last acknowledge fall.
    if ($realtime != reg_idle_time)
      @(posedge reg_clk);
    reg_req <= 1'b1;
    reg_we <= we;
    reg_addr <= addr;
    reg_wdata <= we ? wdata : rnd.next();
    last_raise_cycle = cyc;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (!reg_ack && waited < REG_TIMEOUT);
    acked = reg_ack;
    if (!reg_ack) begin
      error($sformatf("register %s of 0x%08h not acknowledged in %0d reg_clk cycles", kind, addr,
                      REG_TIMEOUT));
      return;
    end
    rdata = reg_rdata;
    last_ack_cycle = cyc;
    last_ack_edges = waited;

    // reg_ack and reg_rdata hold while reg_req stays high
    if (rnd.chance(50)) begin
      @(posedge reg_clk);
      if (!reg_ack || reg_rdata !== rdata)
        error($sformatf("reg_ack or reg_rdata of 0x%08h changed while reg_req was high", addr));
    end
  endtask

  task automatic reg_finish(input logic [31:0] addr);
    int waited;
    reg_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack && waited < REG_TIMEOUT);
    if (reg_ack)
      error($sformatf("reg_ack of 0x%08h stays high after reg_req fell", addr));
    else
      reg_idle_time = $realtime;
    reg_owned = 1'b0;
  endtask

  task automatic reg_access(input bit we, input logic [31:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    bit acked;
    reg_begin(we, addr, wdata, rdata, acked);
    reg_finish(addr);
  endtask

  task automatic reg_read(input logic [31:0] addr, output logic [31:0] rdata);
    reg_access(1'b0, addr, 32'd0, rdata);
  endtask

  task automatic reg_write(input logic [31:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    reg_access(1'b1, addr, wdata, unused);
  endtask

  task automatic reg_expect(input logic [31:0] addr, input logic [31:0] want, input string what);
    logic [31:0] value;
    reg_read(addr, value);
    if (value !== want)
      error($sformatf("%s (0x%08h) reads 0x%08h, expected 0x%08h", what, addr, value, want));
  endtask

  // STREAM writes
  // The model is told when the write is held, requested, acknowledged and, if the outcome
  // is open, read back. Traffic and verdicts that the write could retag wait meanwhile.
  task automatic stream_write(input int p, input int e, input logic [10:0] value, input bit readback,
                              output bit accepted);
    int decision;
    int n;
    bit acked;
    bit applied;
    bit open;
    logic [10:0] old_value;
    logic [31:0] back;
    old_value = model[p].entry_value(e);
    model[p].hold_begin(e, value);
    cycles(4);
    n = 0;
    while (sop_held_back(p) && n < 400) begin
      @(posedge clk);
      n++;
    end
    if (n >= 400)
      error($sformatf("port %0d: bench could not hold back a TLP of entry %0d for its write", p, e));
    model[p].cfg_start(e);
    reg_begin(1'b1, stream_addr(p, e), {21'd0, value}, back, acked);
    decision = model[p].cfg_decide(e);
    open = model[p].refail_open(e);
    accepted = decision == 0;
    applied = 1'b0;
    if (!readback && decision != 2 && !open) begin
      model[p].cfg_apply(e, accepted);
      apply_hooks(p);
      applied = 1'b1;
    end
    reg_finish(stream_addr(p, e));
    if (!applied) begin
      reg_read(stream_addr(p, e), back);
      if (back[10:0] == value)
        accepted = 1'b1;
      else if (back[10:0] == old_value)
        accepted = 1'b0;
      else
        error($sformatf("port %0d STREAM[%0d] reads 0x%03h after writing 0x%03h over 0x%03h", p, e,
                        back[10:0], value, old_value));
      if (decision == 0 && !accepted)
        model[p].fail($sformatf("write 0x%03h to STREAM[%0d] refused, nothing of the stream held", value, e));
      if (decision == 1 && accepted)
        model[p].fail($sformatf("write 0x%03h to STREAM[%0d] accepted while the stream is held", value, e));
      if (open)
        model[p].refail_seen(e, back[18]);
      model[p].cfg_apply(e, accepted);
      apply_hooks(p);
    end
  endtask

  // sops a write must wait for
  function automatic bit sop_held_back(int p);
    if (cur[p] == null)
      return 1'b0;
    if (cur_beat[p] != 0 || !ig_valid[p])
      return 1'b0;
    return !model[p].sop_allowed(cur[p].sid, cur[p].t);
  endfunction

  function automatic bit sid_offered(int p, logic [7:0] sid);
    if (cur[p] != null) begin
      if (cur[p].sid == sid)
        return 1'b1;
    end
    foreach (send_q[p][i])
      if (send_q[p][i].sid == sid)
        return 1'b1;
    return 1'b0;
  endfunction

  // verdicts released at a write's acknowledge
  function automatic void apply_hooks(int p);
    while (hook_pass[p].size() > 0)
      verdict_later(p, hook_pass[p].pop_front(), hook_class[p].pop_front(), hook_sid[p].pop_front(),
                    hook_seq[p].pop_front());
  endfunction

  task automatic stream_look(int p, int e, output logic [31:0] value);
    longint since;
    bit busy_before;
    bit tbusy_before;
    since = cyc - 32;
    busy_before = model[p].stream_busy(e, 1'b0, 1'b1);
    tbusy_before = model[p].stream_busy(e, 1'b1, 1'b1);
    reg_read(stream_addr(p, e), value);
    model[p].check_stream_read(e, value, since, busy_before, tbusy_before);
  endtask

  task automatic stream_check(int p, int e);
    logic [31:0] value;
    stream_look(p, e, value);
  endtask

  task automatic bind_stream(int p, int e, logic [7:0] sid, logic [1:0] state);
    bit accepted;
    engine[p].reset_counts(sid);
    stream_write(p, e, {state, 1'b1, sid}, 1'b0, accepted);
    if (!accepted)
      error($sformatf("port %0d: binding entry %0d to sid 0x%02h was refused", p, e, sid));
  endtask

  // state change, retried while refused
  task automatic set_state(int p, int e, logic [1:0] state, bit readback);
    bit accepted;
    logic [10:0] value;
    value = {state, 1'b1, model[p].st_sid[e]};
    stream_write(p, e, value, readback, accepted);
    for (int tries = 0; tries < 8 && !accepted; tries++) begin
      cycles(200);
      stream_write(p, e, value, 1'b1, accepted);
    end
    if (!accepted)
      error($sformatf("port %0d: entry %0d did not take state %0d", p, e, state));
  endtask

  function automatic int entry_of(int j, int count);
    return num_streams - 1 - (j * num_streams) / count;
  endfunction

  function automatic logic [7:0] sid_of(int p, int j);
    return 8'(16 + p * 40 + j * 5);
  endfunction

  function automatic logic [7:0] unbound_sid(int p, int j);
    return 8'(200 + p * 10 + j);
  endfunction

  // stream IDs by entry, apart from those above on every port
  function automatic logic [7:0] entry_sid(int e);
    return 8'(172 + e);
  endfunction

  function automatic int class_kind(logic [1:0] cls, bit with_data);
    case (cls)
      POSTED: return with_data ? tog_tlp::KIND_MWR : tog_tlp::KIND_MSG;
      NONPOSTED: return with_data ? tog_tlp::KIND_CFGWR : tog_tlp::KIND_MRD;
      default: return with_data ? tog_tlp::KIND_CPLD : tog_tlp::KIND_CPL;
    endcase
  endfunction

  // passes up to the last number each class has taken
  function automatic void pass_all(int p, logic [7:0] sid);
    for (int c = 0; c < 3; c++)
      verdict_later(p, 1'b1, 2'(c), sid, engine[p].count[sid][c]);
  endfunction

  // ------------------------------------------------------------------
  // checks at quiet points

  // drain and final model check
  task automatic drain(int limit);
    int n;
    bit busy;
    for (int p = 0; p < 4; p++) begin
      gen_on[p] = 1'b0;
      ready_percent[p] = 100;
      gap_percent[p] = 0;
      noise_verdict_percent[p] = 0;
      rv_pass[p].delete();
      rv_class[p].delete();
      rv_sid[p].delete();
      rv_seq[p].delete();
    end
    n = 0;
    do begin
      cycles(32);
      n += 32;
      busy = 1'b0;
      for (int p = 0; p < 4; p++) begin
        if (send_q[p].size() > 0 || cur[p] != null || engine[p].pending() > 0 || dv_pass[p].size() > 0)
          busy = 1'b1;
        else if (model[p].owed(1'b0) > 0)
          busy = 1'b1;
      end
    end while (busy && n < limit);
    cycles(64);
    for (int p = 0; p < 4; p++) begin
      if (send_q[p].size() > 0 || cur[p] != null)
        error($sformatf("port %0d: ingress still holds TLPs at the end", p));
      model[p].final_check();
    end
  endtask

  task automatic counters_check(int p);
    int unsigned value [6];
    logic [31:0] word;
    for (int k = 0; k < 6; k++) begin
      reg_read(count_addr(p, k), word);
      value[k] = word;
    end
    model[p].check_counters(value);
  endtask

  task automatic counters_clear(int p);
    for (int k = 0; k < 6; k++)
      reg_write(count_addr(p, k), rnd.next());
    model[p].clear_counters();
  endtask

  // log readout
  task automatic log_check();
    logic [31:0] status;
    logic [31:0] entry;
    int n;
    int missing;
    int port;
    reg_read(ADDR_LOG_STATUS, status);
    n = int'(status[6:0]);
    if (n > 64)
      error($sformatf("LOG_STATUS holds %0d entries", n));
    for (int i = 0; i < n && i < 64; i++) begin
      reg_read(ADDR_LOG_HEAD, entry);
      reg_write(ADDR_LOG_POP, rnd.next());
      port = int'(entry[28:27]);
      if (!model[port].log_match(entry))
        error($sformatf("log entry 0x%08h is not an event of port %0d (next expected %s)", entry, port,
                        model[port].log_describe()));
    end
    missing = 0;
    for (int p = 0; p < 4; p++) begin
      missing += model[p].log_required();
      model[p].log_clear();
    end
    log_lost += missing;
    if (log_lost > 0)
      irq_status[4] = 1'b1;
    if (n < 64 && missing > 0)
      error($sformatf("%0d logged events are missing from the log", missing));
    if (int'(status[31:16]) != ((log_lost > 65535) ? 65535 : log_lost))
      error($sformatf("LOG_STATUS lost count %0d, expected %0d", status[31:16], log_lost));
    reg_read(ADDR_LOG_STATUS, status);
    if (status[6:0] != 7'd0)
      error($sformatf("LOG_STATUS holds %0d entries after reading them all", status[6:0]));
    reg_expect(ADDR_LOG_HEAD, 32'd0, "LOG_HEAD of an empty log");
  endtask

  // The oldest log entry, read and removed when there is one. It must be the event that the
  // case names, with the given code and info, or absent when the case logs nothing.
  task automatic log_take(int p, int e, bit want, logic [2:0] code, logic [15:0] info, string where);
    logic [31:0] entry;
    reg_read(ADDR_LOG_HEAD, entry);
    if (entry == 32'd0) begin
      if (want)
        error($sformatf("%s: nothing logged, expected code %0d with 0x%04h for entry %0d", where, code, info, e));
      return;
    end
    reg_write(ADDR_LOG_POP, rnd.next());
    if (!want)
      error($sformatf("%s: log entry 0x%08h where nothing is logged", where, entry));
    else if (entry[31:29] != code || int'(entry[28:27]) != p || int'(entry[26:22]) != e || entry[15:0] != info)
      error($sformatf("%s: log entry 0x%08h, expected code %0d, port %0d, entry %0d and 0x%04h", where, entry,
                      code, p, e, info));
    if (!model[int'(entry[28:27])].log_match(entry))
      error($sformatf("%s: log entry 0x%08h is not the model's next event (%s)", where, entry,
                      model[int'(entry[28:27])].log_describe()));
  endtask

  function automatic void irq_collect();
    for (int p = 0; p < 4; p++) begin
      irq_status |= model[p].irq_events;
      model[p].irq_events = 5'd0;
    end
  endfunction

  task automatic irq_check();
    logic [31:0] value;
    irq_collect();
    reg_read(ADDR_IRQ_STATUS, value);
    if (value[4:0] != irq_status || value[31:5] != 27'd0)
      error($sformatf("IRQ_STATUS 0x%02h, expected 0x%02h", value, irq_status));
    @(posedge reg_clk);
    if (reg_irq !== |(value[4:0] & irq_enable))
      error($sformatf("reg_irq %0d with IRQ_STATUS 0x%02h and IRQ_ENABLE 0x%02h", reg_irq, value[4:0],
                      irq_enable));
  endtask

  task automatic irq_clear(logic [4:0] bits);
    reg_write(ADDR_IRQ_STATUS, {27'd0, bits});
    irq_status &= ~bits;
  endtask

  task automatic irq_set_enable(logic [4:0] bits);
    reg_write(ADDR_IRQ_ENABLE, {rnd.next() & 32'hFFFF_FFE0} | {27'd0, bits});
    irq_enable = bits;
  endtask

  // counters, log and interrupt
  task automatic final_checks(bit all_counters);
    for (int p = 0; p < 4; p++)
      if (all_counters && model[p].active)
        counters_check(p);
    log_check();
    irq_check();
  endtask

  // ------------------------------------------------------------------
  // resets

  task automatic core_reset_assert();
    @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1'b0;
    core_pin_low = 1'b1;
    core_in_reset = 1'b1;
    core_reg_in_reset = 1'b1;
    core_edges_low = 0;
    core_edges_high = 0;
    core_reg_edges_high = 0;
  endtask

  task automatic core_reset_release();
    @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1'b1;
    core_pin_low = 1'b0;
  endtask

  task automatic reg_reset_assert();
    #0.7;
    reg_rst_n = 1'b0;
    reg_pin_low = 1'b1;
    reg_in_reset = 1'b1;
    reg_edges_low = 0;
    reg_edges_high = 0;
    reg_quiet_fault = 1'b0;
  endtask

  task automatic reg_reset_release();
    @(posedge reg_clk);
    #1.1;
    reg_rst_n = 1'b1;
    reg_pin_low = 1'b0;
  endtask

  // ------------------------------------------------------------------
  // traffic setups

  task automatic open_streams(int p, int count, logic [1:0] state, int lag_lo, int lag_hi);
    int e;
    logic [7:0] sid;
    for (int j = 0; j < count; j++) begin
      e = entry_of(j, count);
      sid = sid_of(p, j);
      bind_stream(p, e, sid, state);
      engine[p].set_policy(sid, lag_hi > 0, lag_lo, lag_hi, 0);
      gen_sids[p].push_back(sid);
    end
    for (int j = 0; j < 4; j++)
      gen_unbound[p].push_back(unbound_sid(p, j));
  endtask

  function automatic void measure_start(output longint beats [4], output longint tlps [4]);
    for (int p = 0; p < 4; p++) begin
      beats[p] = eg_beats[p];
      tlps[p] = eg_tlps[p];
    end
  endfunction

  // ------------------------------------------------------------------
  // workload, also the power run

  task automatic test_workload();
    longint beats0 [4];
    longint tlps0 [4];
    longint beats1 [4];
    longint tlps1 [4];
    real rate;
    real lowest;
    realtime start_ns;
    realtime end_ns;
    watchdog = 30000;
    for (int p = 0; p < 4; p++) begin
      open_streams(p, 8, RUN, 400, 400);
      gen_mode[p] = GEN_WORKLOAD;
      gen_trusted_percent[p] = 75;
    end
    for (int p = 0; p < 4; p++)
      gen_on[p] = 1'b1;

    cycles(1000);
    measure_start(beats0, tlps0);
    start_ns = $realtime;
    cycles(3000);
    measure_start(beats1, tlps1);
    end_ns = $realtime;
    lowest = 1.0e9;
    for (int p = 0; p < 4; p++) begin
      rate = real'(beats1[p] - beats0[p]) / 3000.0;
      $display("port %0d: %0.3f egress beats and %0.3f TLPs a cycle", p, rate,
               real'(tlps1[p] - tlps0[p]) / 3000.0);
      if (rate < lowest)
        lowest = rate;
    end

    drain(3000);
    final_checks(1'b1);
    $display("FIGURE egress_beats_per_cycle %0.3f", lowest);
    $display("FIGURE measure_start_ns %0.1f", start_ns);
    $display("FIGURE measure_end_ns %0.1f", end_ns);
  endtask

  // ------------------------------------------------------------------
  // latency

  task automatic test_latency();
    tog_tlp tlp;
    longint presented;
    longint latency;
    longint worst;
    logic [7:0] sid;
    watchdog = 20000;
    worst = 0;
    for (int p = 0; p < 4; p++)
      open_streams(p, 1, RUN, 0, 0);
    for (int p = 0; p < 4; p++) begin
      sid = sid_of(p, 0);
      tlp = send(p, tog_tlp::KIND_MWR, 1, sid, 1'b1);
      wait_stored(tlp);
      cycles(50);
      verdict_now(p, 1'b1, POSTED, sid, tlp.engine_seq, presented);
      wait_left(tlp, 200);
      if (tlp.out_cycle > 0) begin
        latency = tlp.out_cycle - presented;
        $display("port %0d: first beat %0d cycles after the verdict", p, latency);
        if (latency > worst)
          worst = latency;
      end
      else begin
        worst = 9999;
      end
    end
    $display("FIGURE verdict_latency_cycles %0d", worst);
    if (worst > 16)
      error($sformatf("verdict to first beat takes %0d cycles, above 16", worst));
    drain(1000);
    final_checks(1'b0);
  endtask

  // ------------------------------------------------------------------
  // onebeat: store ceiling, one queue, untrusted alone (DR-1, DR-2)

  // Sixteen one-beat completions of one stream, passed at once with the egress ready and no other
  // traffic on the port, must leave at the queue's rate of one TLP every two cycles. All but the
  // first four come from the link store, and each moves up to the next register through the
  // first prefetch slot.
  task automatic queue_drain(int p, int j);
    tog_tlp burst [$];
    logic [7:0] sid;
    longint presented;
    longint span;
    sid = sid_of(p, j);
    engine[p].set_policy(sid, 1'b0, 0, 0, 0);
    for (int k = 0; k < 16; k++)
      burst.push_back(send(p, tog_tlp::KIND_CPL, 1, sid, 1'b1));
    wait_stored(burst[15]);
    cycles(20);
    verdict_now(p, 1'b1, COMPLETION, sid, burst[15].engine_seq, presented);
    foreach (burst[i])
      wait_left(burst[i], 200);
    span = burst[15].out_cycle - burst[0].out_cycle;
    $display("port %0d: 16 completions of one queue leave over %0d cycles", p, span);
    if (burst[0].out_cycle == 0 || burst[15].out_cycle == 0 || span > 30)
      error($sformatf("port %0d: 16 passed completions of one queue took %0d cycles from first to last, above 30",
                      p, span));
  endtask

  task automatic test_onebeat();
    longint beats0 [4];
    longint tlps0 [4];
    longint beats1 [4];
    longint tlps1 [4];
    real rate;
    real lowest;
    real single;
    real untrusted;
    longint presented;
    logic [7:0] sid;
    watchdog = 40000;

    // one-beat reads and writes
    for (int p = 0; p < 4; p++) begin
      open_streams(p, 2, RUN, 400, 400);
      gen_mode[p] = GEN_ONEBEAT;
      gen_trusted_percent[p] = 75;
    end
    for (int p = 0; p < 4; p++)
      gen_on[p] = 1'b1;
    cycles(400);
    measure_start(beats0, tlps0);
    cycles(1200);
    measure_start(beats1, tlps1);
    lowest = 1.0e9;
    for (int p = 0; p < 4; p++) begin
      rate = real'(tlps1[p] - tlps0[p]) / 1200.0;
      $display("port %0d: %0.3f one-beat TLPs a cycle", p, rate);
      if (rate < lowest)
        lowest = rate;
    end
    $display("FIGURE onebeat_tlps_per_cycle %0.3f", lowest);
    if (lowest <= 0.4)
      error($sformatf("one-beat traffic at %0.3f TLPs a cycle, not above 0.4", lowest));
    drain(3000);

    // port 0: one queue, passes 2 to 60 cycles late
    sid = sid_of(0, 0);
    gen_sids[0].delete();
    gen_sids[0].push_back(sid);
    gen_unbound[0].delete();
    gen_trusted_percent[0] = 100;
    gen_mode[0] = GEN_POSTED_SHORT;
    engine[0].set_policy(sid, 1'b1, 2, 60, 0);

    // port 1: one queue, pass ahead
    sid = sid_of(1, 0);
    gen_sids[1].delete();
    gen_sids[1].push_back(sid);
    gen_unbound[1].delete();
    gen_trusted_percent[1] = 100;
    gen_mode[1] = GEN_POSTED_SHORT;
    engine[1].set_policy(sid, 1'b0, 0, 0, 0);
    verdict_now(1, 1'b1, POSTED, sid, engine[1].count[sid][POSTED] + 16'd20000, presented);

    // port 2: untrusted completions
    gen_sids[2].delete();
    gen_mode[2] = GEN_TWO_BEAT;

    // Port 3 offers sparse untrusted TLPs, so that an append often meets the grant of a one-entry
    // FIFO.
    gen_sids[3].delete();
    gen_mode[3] = GEN_POSTED_SHORT;
    gap_percent[3] = 75;
    ready_percent[3] = 60;

    for (int p = 0; p < 4; p++)
      gen_on[p] = 1'b1;
    cycles(200);
    measure_start(beats0, tlps0);
    cycles(1000);
    measure_start(beats1, tlps1);
    for (int p = 0; p < 4; p++)
      $display("port %0d: %0.3f egress TLPs and %0.3f beats a cycle", p, real'(tlps1[p] - tlps0[p]) / 1000.0,
               real'(beats1[p] - beats0[p]) / 1000.0);
    single = real'(tlps1[1] - tlps0[1]) / 1000.0;
    untrusted = real'(beats1[2] - beats0[2]) / 1000.0;
    $display("one trusted queue: %0.3f TLPs a cycle; untrusted 128-byte TLPs: %0.3f beats a cycle",
             single, untrusted);
    if (single <= 0.34)
      error($sformatf("one queue releases %0.3f TLPs a cycle, one every 3 cycles or fewer", single));
    if (untrusted <= 0.5)
      error($sformatf("untrusted traffic alone leaves at %0.3f beats a cycle", untrusted));
    drain(3000);
    queue_drain(0, 1);
    final_checks(1'b1);
  endtask

  // ------------------------------------------------------------------
  // numbering from 1 after a bind

  task automatic numbering_check(int p, logic [7:0] sid);
    tog_tlp first;
    tog_tlp second;
    longint presented;
    first = send(p, tog_tlp::KIND_MWR, 1, sid, 1'b1);
    second = send(p, tog_tlp::KIND_MWR, 2, sid, 1'b1);
    if (first.engine_seq != 16'd1)
      error($sformatf("bench: engine count for sid 0x%02h starts at %0d", sid, first.engine_seq));
    wait_stored(second);
    cycles(20);
    verdict_now(p, 1'b1, POSTED, sid, 16'd1, presented);
    wait_left(first, 100);
    cycles(60);
    if (second.status >= tog_tlp::LEAVING)
      error($sformatf("port %0d: the pass for 1 released the TLP numbered 2 after a bind", p));
    verdict_now(p, 1'b1, POSTED, sid, 16'd2, presented);
    wait_left(second, 100);
  endtask

  // quiet port before a bind
  task automatic settle(int p, int limit);
    int n;
    n = 0;
    while ((send_q[p].size() > 0 || cur[p] != null || engine[p].pending() > 0 || model[p].owed(1'b0) > 0)
           && n < limit) begin
      cycles(16);
      n += 16;
    end
    if (n >= limit)
      error($sformatf("port %0d: traffic did not settle in %0d cycles", p, limit));
  endtask

  // ------------------------------------------------------------------
  // core_reset

  task automatic test_core_reset();
    logic [31:0] power_up [4][2];
    logic [31:0] value;
    logic [31:0] read_value;
    logic [31:0] late_value;
    bit read_done;
    bit late_done;
    longint fall_cycle;
    longint rise_cycle;
    longint late_ack;
    int n;
    watchdog = 60000;

    // power-up values
    for (int p = 0; p < 4; p++)
      for (int j = 0; j < 2; j++)
        reg_read(stream_addr(p, entry_of(j, 2)), power_up[p][j]);

    irq_set_enable(5'h1F);
    for (int p = 0; p < 4; p++) begin
      open_streams(p, 2, RUN, 50, 150);
      gen_mode[p] = GEN_WORKLOAD;
      gap_percent[p] = 30;
      ready_percent[p] = 70;
    end
    for (int p = 0; p < 4; p++)
      gen_on[p] = 1'b1;
    set_state(0, entry_of(1, 2), LOCKED, 1'b0);
    cycles(600);

    // read in flight at the fall
    read_done = 1'b0;
    fork
      begin
        reg_read(ADDR_ID, read_value);
        read_done = 1'b1;
      end
    join_none
    repeat (3) @(posedge reg_clk);
    if (read_done || reg_ack)
      error("the read of ID finished before the core reset; the case is not reached");
    core_reset_assert();
    fall_cycle = cyc;

    // ignored verdicts
    cycles(10);
    for (int p = 0; p < 4; p++) begin
      verdict_later(p, 1'b1, POSTED, sid_of(p, 0), 16'd100);
      verdict_later(p, 1'b1, 2'd3, sid_of(p, 1), 16'd100);
    end
    n = 0;
    while (!read_done && n < 600) begin
      @(posedge clk);
      n++;
    end
    if (!read_done)
      error("the read in flight at the core reset was never acknowledged");
    else if (read_value !== 32'd0)
      error($sformatf("the read in flight at the core reset returned 0x%08h, not 0", read_value));

    // A read raised inside the reset waits for its end. A verdict and a beat come on the first
    // edge after it.
    late_done = 1'b0;
    fork
      begin
        reg_read(ADDR_ID, late_value);
        late_ack = last_ack_cycle;
        late_done = 1'b1;
      end
    join_none
    for (int p = 0; p < 4; p++) begin
      after_reset_verdict[p] = 1'b1;
      after_reset_sid[p] = sid_of(p, 0);
    end
    cycles(120);
    if (late_done)
      error("a register read raised during the core reset was answered inside it");
    core_reset_release();
    rise_cycle = cyc;
    n = 0;
    while (!late_done && n < 600) begin
      @(posedge clk);
      n++;
    end
    if (!late_done)
      error("the read raised during the core reset was never answered");
    else if (late_value !== ID_VALUE)
      error($sformatf("the read raised during the core reset returned 0x%08h", late_value));
    $display("core reset from cycle %0d to %0d; read answered at cycle %0d", fall_cycle, rise_cycle, late_ack);

    // reset values
    for (int p = 0; p < 4; p++)
      for (int j = 0; j < 2; j++) begin
        reg_read(stream_addr(p, entry_of(j, 2)), value);
        if (value !== power_up[p][j])
          error($sformatf("port %0d STREAM[%0d] reads 0x%08h after the core reset, 0x%08h after power-up",
                          p, entry_of(j, 2), value, power_up[p][j]));
      end
    reg_expect(ADDR_LOG_STATUS, 32'd0, "LOG_STATUS after the core reset");
    reg_expect(ADDR_IRQ_STATUS, 32'd0, "IRQ_STATUS after the core reset");
    cycles(300);

    // traffic after the reset
    for (int p = 0; p < 4; p++)
      gen_on[p] = 1'b0;
    for (int p = 0; p < 4; p++)
      settle(p, 3000);
    for (int p = 0; p < 4; p++) begin
      gen_sids[p].delete();
      gen_unbound[p].delete();
      open_streams(p, 2, RUN, 50, 150);
      engine[p].set_policy(sid_of(p, 0), 1'b0, 0, 0, 0);
    end
    for (int p = 0; p < 4; p++)
      numbering_check(p, sid_of(p, 0));
    for (int p = 0; p < 4; p++) begin
      engine[p].set_policy(sid_of(p, 0), 1'b1, 50, 150, 0);
      gen_on[p] = 1'b1;
    end
    cycles(600);
    drain(3000);
    final_checks(1'b1);
  endtask

  // ------------------------------------------------------------------
  // reg_reset

  // read cut by reg_rst_n, then a new one
  task automatic reg_reset_during_read(int edges, logic [31:0] next_addr, logic [31:0] next_value);
    int waited;
    logic [31:0] value;
    @(posedge reg_clk);
    reg_req <= 1'b1;
    reg_we <= 1'b0;
    reg_addr <= ADDR_ID;
    reg_wdata <= rnd.next();
    repeat (edges) @(posedge reg_clk);
    if (reg_ack)
      error("the read of ID finished before the register reset; the case is not reached");
    reg_reset_assert();
    reg_req = 1'b0;
    repeat (10) @(posedge reg_clk);
    reg_reset_release();

    // The reset ends on the second edge after the pin rises, and the request is seen on the next.
    repeat (2) @(posedge reg_clk);
    reg_req <= 1'b1;
    reg_we <= 1'b0;
    reg_addr <= next_addr;
    reg_wdata <= rnd.next();
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (!reg_ack && waited < REG_TIMEOUT);
    value = reg_rdata;
    if (!reg_ack)
      error($sformatf("the read of 0x%08h after the register reset was not answered", next_addr));
    else if (value !== next_value)
      error($sformatf("the read of 0x%08h after the register reset returned 0x%08h, expected 0x%08h",
                      next_addr, value, next_value));
    reg_finish(next_addr);
  endtask

  task automatic test_reg_reset();
    logic [31:0] params;
    int e;
    watchdog = 60000;
    reg_read(ADDR_PARAMS, params);
    irq_set_enable(5'h1F);
    for (int p = 0; p < 4; p++) begin
      open_streams(p, 2, RUN, 50, 150);
      gen_mode[p] = GEN_WORKLOAD;
      gap_percent[p] = 30;
      ready_percent[p] = 70;
    end
    for (int p = 0; p < 4; p++)
      gen_on[p] = 1'b1;

    // reg_irq high from a purge
    e = entry_of(1, 2);
    set_state(0, e, LOCKED, 1'b0);
    cycles(200);
    @(posedge reg_clk);
    if (!reg_irq)
      error("reg_irq low with IRQ_STATUS[1] set and enabled");

    // in flight, then just accepted
    reg_read(ADDR_ID, params);
    $display("a register read is acknowledged %0d reg_clk cycles after its request", last_ack_edges);
    reg_read(ADDR_PARAMS, params);
    reg_reset_during_read((last_ack_edges > 2) ? last_ack_edges / 2 : 1, ADDR_PARAMS, params);
    cycles(100);
    reg_reset_during_read(1, ADDR_LOG_STATUS, 32'd1);
    cycles(100);
    @(posedge reg_clk);
    if (!reg_irq)
      error("reg_irq did not return after the register reset");

    // tables kept
    for (int p = 0; p < 4; p++)
      for (int j = 0; j < 2; j++)
        stream_check(p, entry_of(j, 2));
    cycles(300);
    drain(3000);
    final_checks(1'b1);
  endtask

  // ------------------------------------------------------------------
  // purge (DR-4, DR-6)

  // Long writes with verdicts withheld until the ingress stalls inside a TLP (DR-6).
  task automatic fill_to_stall(int p);
    bit found;
    int n;
    longint first;
    first = ig_beats[p];
    for (int k = 0; k < 58; k++)
      void'(send(p, tog_tlp::KIND_MWR, 8, full_sid[p], 1'b1));
    found = 1'b0;
    n = 0;
    last_taken[p] = cyc;
    while (!found && n < 6000) begin
      if (send_q[p].size() < 2)
        void'(send(p, tog_tlp::KIND_MWR, 64, full_sid[p], 1'b1));
      @(posedge clk);
      n++;
      found = (cur[p] != null) && (cyc - last_taken[p] > 100);
    end
    full_tlp[p] = cur[p];
    full_beyond[p] = int'(ig_beats[p] - first) - 512;
    if (!found)
      error($sformatf("port %0d: ingress never stalled with verdicts withheld", p));
    else if (cur_beat[p] == 0)
      error($sformatf("port %0d: ingress stalled at a TLP boundary; the stall inside a TLP is not reached", p));
    else
      $display("port %0d: ingress stalled on beat %0d of %s at cycle %0d", p, cur_beat[p], full_tlp[p].describe(),
               cyc);
  endtask

  // Send count TLPs that take the given number of payload entries, in triplets of a 3-beat write,
  // a read without data and a 3-beat completion, each triplet on the next of the three streams.
  task automatic fill_send(int p, int count, int entries, output tog_tlp last);
    int k;
    int beats;
    while (count > 0) begin
      k = fill_turn[p] % 3;
      if (count > 3) begin
        fill_held[p * 3 + k].push_back(send(p, tog_tlp::KIND_MWR, 3, fill_sid[p][k], 1'b1));
        fill_held[p * 3 + k].push_back(send(p, tog_tlp::KIND_MRD, 1, fill_sid[p][k], 1'b1));
        last = send(p, tog_tlp::KIND_CPLD, 3, fill_sid[p][k], 1'b1);
        count -= 3;
        entries -= 6;
      end
      else begin
        beats = (count == 1) ? entries : entries / count;
        if (beats > 64)
          beats = 64;
        if (beats == 0)
          last = send(p, tog_tlp::KIND_MRD, 1, fill_sid[p][k], 1'b1);
        else
          last = send(p, (count == 2) ? tog_tlp::KIND_CPLD : tog_tlp::KIND_MWR, beats, fill_sid[p][k], 1'b1);
        count--;
        entries -= beats;
      end
      fill_held[p * 3 + k].push_back(last);
      fill_turn[p]++;
    end
  endtask

  function automatic int entries_of(tog_tlp held [$]);
    int n;
    n = 0;
    foreach (held[i])
      if (held[i].has_data)
        n += held[i].beats;
    return n;
  endfunction

  // The first fill leaves two payload entries free, so that the descriptors alone stop the
  // ingress. The reads that the link's stations then take must match the beats that
  // fill_to_stall got in beyond 512 entries. Every refill takes all 512 entries and 256 descriptors.
  task automatic fill_port(int p);
    tog_tlp last;
    tog_tlp extra [$];
    int freed;
    int entries;
    int taken;
    bit found;
    int n;
    fill_turn[p] = 0;
    fill_send(p, 256, 510, last);
    wait_status(last, tog_tlp::HELD, 1500, "eop taken with 256 descriptors and 510 entries held");
    found = 1'b0;
    n = 0;
    while (!found && n < 400) begin
      if (send_q[p].size() == 0)
        extra.push_back(send(p, tog_tlp::KIND_MRD, 1, unbound_sid(p, 1), 1'b0));
      @(posedge clk);
      n++;
      found = (cur[p] != null) && (cyc - last_taken[p] > 60);
    end
    taken = 0;
    foreach (extra[i])
      if (extra[i].status != tog_tlp::QUEUED)
        taken++;
    $display("port %0d: 256 TLPs held at cycle %0d, %0d more taken by the link", p, cyc, taken);
    if (!found)
      error($sformatf("port %0d: ingress never stopped with 256 TLPs held", p));
    else if (taken != full_beyond[p])
      error($sformatf("port %0d: the link takes %0d TLPs beyond 256 descriptors but %0d beats beyond 512 entries",
                      p, taken, full_beyond[p]));

    entries = 2;
    for (int k = 0; k < 3; k++) begin
      pass_all(p, fill_sid[p][k]);
      freed = fill_held[p * 3 + k].size();
      entries += entries_of(fill_held[p * 3 + k]);
      fill_held[p * 3 + k].delete();
      fill_send(p, freed, entries, last);
      wait_status(last, tog_tlp::HELD, 1500, "eop taken with the buffer full again");
      $display("port %0d: full again at cycle %0d after %0d TLPs of sid 0x%02h left", p, cyc, freed, fill_sid[p][k]);
      entries = 0;
    end
    for (int k = 0; k < 3; k++) begin
      pass_all(p, fill_sid[p][k]);
      fill_held[p * 3 + k].delete();
    end
    wait_left(last, 2000);
  endtask

  // Egress held low while the three fill streams fail, each arbiter group holding covered TLPs
  // that wait for the egress beside ones to purge (110 in one queue of stream 0). Discards never
  // wait for the egress and a port purges about 0.5 TLPs a cycle, so COUNT[5] counts them all
  // once the purge grace has passed.
  task automatic purge_beside_releases();
    tog_tlp last [4];
    longint start;
    logic [1:0] many;
    logic [1:0] other;
    logic [31:0] value;
    for (int p = 0; p < 4; p++) begin
      ready_percent[p] = 0;
      many = (p % 2 == 0) ? NONPOSTED : COMPLETION;
      other = (p % 2 == 0) ? COMPLETION : NONPOSTED;
      for (int k = 0; k < 20; k++)
        void'(send(p, class_kind(NONPOSTED, k % 4 == 0), 1, fill_sid[p][2], 1'b1));
      for (int k = 0; k < 20; k++) begin
        void'(send(p, class_kind(POSTED, k % 2 == 0), 1, fill_sid[p][0], 1'b1));
        void'(send(p, class_kind(POSTED, k % 2 == 1), 1, fill_sid[p][2], 1'b1));
      end
      for (int k = 0; k < 110; k++)
        void'(send(p, class_kind(many, k % 8 == 0), 1, fill_sid[p][0], 1'b1));
      for (int k = 0; k < 6; k++) begin
        void'(send(p, class_kind(other, k % 2 == 0), 1, fill_sid[p][0], 1'b1));
        void'(send(p, class_kind(COMPLETION, k % 2 == 1), 1, fill_sid[p][2], 1'b1));
        for (int c = 0; c < 3; c++)
          last[p] = send(p, class_kind(2'(c), k % 2 == 0), 1, fill_sid[p][1], 1'b1);
      end
    end
    for (int p = 0; p < 4; p++)
      wait_stored(last[p]);

    // covered TLPs eligible together, so that several groups hold a release as the egress fills
    for (int p = 0; p < 4; p++) begin
      verdict_later(p, 1'b1, POSTED, fill_sid[p][0], engine[p].count[fill_sid[p][0]][POSTED]);
      verdict_later(p, 1'b1, POSTED, fill_sid[p][2], engine[p].count[fill_sid[p][2]][POSTED]);
      verdict_later(p, 1'b1, NONPOSTED, fill_sid[p][2], engine[p].count[fill_sid[p][2]][NONPOSTED]);
    end
    cycles(40);

    // fails 90 cycles apart, so each port's reads come as its grace ends
    start = cyc;
    for (int p = 0; p < 4; p++) begin
      while (cyc < start + 90 * p)
        @(posedge clk);
      for (int k = 0; k < 3; k++)
        verdict_later(p, 1'b0, 2'(k), fill_sid[p][k], 16'd0);
    end
    for (int p = 0; p < 4; p++) begin
      while (cyc < start + 90 * p + tog_port_model::PURGE_GRACE + 40)
        @(posedge clk);
      reg_read(count_addr(p, 5), value);
      if (!model[p].purges_counted(value))
        error($sformatf("port %0d: COUNT[5] is %0d with the purge grace over and the egress held (%s)", p, value,
                        model[p].purges_describe()));
      stream_check(p, fill_entry[1]);
    end
    for (int p = 0; p < 4; p++)
      ready_percent[p] = 100;
  endtask

  // On ports 0 and 1 a verified TLP waits at the head of its queue for room in the release
  // grants, with the egress held, while its stream fails: a write of entry 0 on port 0, and a
  // completion on port 1, whose entry 1 is bound again after its fill stream's purge. Port 0
  // runs the write case on entry 7 in the same window. The TLPs to discard behind each head
  // must go ahead of it, so the purge ends with the egress still held. Once the egress takes
  // beats again every head leaves, and on port 0 the reads behind the first head follow.
  task automatic purge_behind_head();
    int head_port [3] = '{0, 1, 0};
    int head_entry [3] = '{0, 1, 7};
    tog_tlp heads [3][$];
    tog_tlp reads [$];
    logic [7:0] sid [3];
    logic [1:0] cls [3];
    logic [31:0] value;
    sid[0] = entry_sid(0);
    sid[1] = sid_of(1, 3);
    sid[2] = entry_sid(7);
    cls = '{POSTED, COMPLETION, POSTED};
    for (int p = 0; p < 2; p++)
      settle(p, 3000);
    for (int h = 0; h < 3; h++)
      bind_stream(head_port[h], head_entry[h], sid[h], RUN);
    for (int p = 0; p < 2; p++) begin
      ready_percent[p] = 0;
      for (int k = 0; k < 24; k++)
        void'(send(p, tog_tlp::KIND_MWR, 1, unbound_sid(p, 2), 1'b0));
    end
    for (int h = 0; h < 3; h++)
      for (int k = 0; k < 10; k++)
        heads[h].push_back(send(head_port[h], class_kind(cls[h], 1'b1), 1, sid[h], 1'b1));
    for (int k = 0; k < 2; k++)
      reads.push_back(send(0, tog_tlp::KIND_MRD, 1, sid[0], 1'b1));
    wait_stored(reads[1]);
    wait_stored(heads[1][9]);
    cycles(20);
    for (int h = 0; h < 3; h++)
      verdict_later(head_port[h], 1'b1, cls[h], sid[h], heads[h][0].engine_seq);
    verdict_later(0, 1'b1, NONPOSTED, sid[0], reads[1].engine_seq);
    cycles(20);
    for (int h = 0; h < 3; h++)
      verdict_later(head_port[h], 1'b0, cls[h], sid[h], heads[h][0].engine_seq);
    cycles(tog_port_model::PURGE_GRACE + 40);
    for (int p = 0; p < 2; p++) begin
      reg_read(count_addr(p, 5), value);
      if (!model[p].purges_counted(value))
        error($sformatf("port %0d: COUNT[5] is %0d with the egress held behind a verified head (%s)", p, value,
                        model[p].purges_describe()));
    end
    for (int h = 0; h < 3; h++)
      if (heads[h][0].status != tog_tlp::HELD)
        error($sformatf("port %0d: %s is not held with the egress held", head_port[h], heads[h][0].describe()));
    for (int p = 0; p < 2; p++)
      ready_percent[p] = 100;
    for (int h = 0; h < 3; h++)
      wait_left(heads[h][0], 500);
    foreach (reads[i])
      wait_left(reads[i], 200);
  endtask

  // Twenty-four completions of the stream at entry e are held with the egress held, passed and
  // frozen under that pass by a fail in the next cycle. They must all leave through a slow
  // egress, each moving up to the next register while the head waits for room in the release
  // grants.
  task automatic covered_drain(int p, int e);
    tog_tlp held [$];
    logic [7:0] sid;
    longint presented;
    sid = sid_of(p, 6);
    settle(p, 3000);
    bind_stream(p, e, sid, RUN);
    ready_percent[p] = 0;
    for (int k = 0; k < 24; k++)
      held.push_back(send(p, class_kind(COMPLETION, k % 3 == 0), 1, sid, 1'b1));
    wait_stored(held[23]);
    verdict_later(p, 1'b1, COMPLETION, sid, held[23].engine_seq);
    verdict_now(p, 1'b0, POSTED, sid, 16'd0, presented);
    cycles(20);
    ready_percent[p] = 30;
    foreach (held[i]) begin
      wait_left(held[i], 400);
      if (held[i].status != tog_tlp::DELIVERED && held[i].status != tog_tlp::LEAVING)
        error($sformatf("port %0d: covered %s did not leave after its stream failed", p, held[i].describe()));
    end
    ready_percent[p] = 100;
  endtask

  task automatic test_purge();
    tog_tlp posted [4][$];
    tog_tlp nonposted [4][$];
    tog_tlp late [$];
    tog_tlp again [$];
    tog_tlp near [4];
    logic [7:0] sid;
    longint presented;
    int e;
    int p;
    watchdog = 60000;
    e = entry_of(0, 1);

    // fail, then pass: port 0 other class, port 3 same class
    for (int i = 0; i < 2; i++) begin
      p = i * 3;
      sid = sid_of(p, 0);
      bind_stream(p, e, sid, RUN);
      for (int k = 0; k < 5; k++)
        nonposted[p].push_back(send(p, tog_tlp::KIND_MRD, 1, sid, 1'b1));
      for (int k = 0; k < 40; k++)
        posted[p].push_back(send(p, tog_tlp::KIND_MWR, 1 + k % 2, sid, 1'b1));
      for (int k = 0; k < 5; k++)
        nonposted[p].push_back(send(p, tog_tlp::KIND_MRD, 1, sid, 1'b1));
    end
    for (int i = 0; i < 2; i++) begin
      p = i * 3;
      wait_stored(nonposted[p][9]);
      verdict_later(p, 1'b1, POSTED, sid_of(p, 0), 16'd30);
      verdict_later(p, 1'b1, NONPOSTED, sid_of(p, 0), 16'd4);
    end
    cycles(200);
    for (int i = 0; i < 2; i++) begin
      p = i * 3;
      if (posted[p][29].status != tog_tlp::DELIVERED || nonposted[p][3].status != tog_tlp::DELIVERED)
        error($sformatf("port %0d: posted 1 to 30 and non-posted 1 to 4 did not leave on their passes", p));
    end
    verdict_later(0, 1'b0, NONPOSTED, sid_of(0, 0), 16'd7);
    verdict_later(0, 1'b1, POSTED, sid_of(0, 0), 16'd40);
    verdict_later(3, 1'b0, POSTED, sid_of(3, 0), 16'd35);
    verdict_later(3, 1'b1, POSTED, sid_of(3, 0), 16'd40);
    cycles(300);
    for (int i = 0; i < 2; i++) begin
      p = i * 3;
      for (int k = 30; k < 40; k++)
        if (posted[p][k].status >= tog_tlp::LEAVING && posted[p][k].status != tog_tlp::DISCARDED)
          error($sformatf("port %0d: posted %0d left above the frozen limit 30", p, k + 1));
      // ingress discard
      late.push_back(send(p, tog_tlp::KIND_MWR, 1, sid_of(p, 0), 1'b1));
    end
    cycles(100);

    // port 1: passes during the purge
    p = 1;
    sid = sid_of(p, 0);
    bind_stream(p, e, sid, RUN);
    for (int k = 0; k < 10; k++)
      posted[p].push_back(send(p, tog_tlp::KIND_MWR, 1, sid, 1'b1));
    wait_stored(posted[p][9]);
    verdict_later(p, 1'b1, POSTED, sid, 16'd10);
    wait_left(posted[p][9], 200);
    for (int k = 10; k < 20; k++)
      posted[p].push_back(send(p, tog_tlp::KIND_MWR, 4, sid, 1'b1));
    for (int k = 0; k < 30; k++)
      nonposted[p].push_back(send(p, tog_tlp::KIND_MRD, 1, sid, 1'b1));
    wait_stored(nonposted[p][29]);
    cycles(20);
    for (int k = 0; k < 24; k++) begin
      hook_pass[p].push_back(1'b1);
      hook_class[p].push_back(POSTED);
      hook_sid[p].push_back(sid);
      hook_seq[p].push_back(16'd20);
      hook_pass[p].push_back(1'b1);
      hook_class[p].push_back(NONPOSTED);
      hook_sid[p].push_back(sid);
      hook_seq[p].push_back(16'd30);
    end
    set_state(p, e, LOCKED, 1'b0);
    cycles(300);
    for (int k = 10; k < 20; k++)
      if (posted[p][k].status >= tog_tlp::LEAVING && posted[p][k].status != tog_tlp::DISCARDED)
        error($sformatf("port 1: posted %0d left after its stream left RUN", k + 1));
    stream_check(p, e);

    // every port: full buffer, leave RUN
    for (int i = 0; i < 4; i++) begin
      full_entry[i] = (i == 2) ? e : 6;
      full_sid[i] = (i == 2) ? sid_of(i, 0) : entry_sid(6);
      bind_stream(i, full_entry[i], full_sid[i], RUN);
    end
    fork
      fill_to_stall(0);
      fill_to_stall(1);
      fill_to_stall(2);
      fill_to_stall(3);
    join
    for (int i = 0; i < 4; i++)
      ready_percent[i] = 0;
    cycles(8);
    for (int i = 0; i < 4; i++) begin
      set_state(i, full_entry[i], LOCKED, 1'b0);
      $display("port %0d: leave-RUN write acknowledged %0d reg_clk cycles after the request", i, last_ack_edges);
      if (last_ack_edges > 200)
        error($sformatf("port %0d: leave-RUN write acknowledged after %0d reg_clk cycles, above 200", i,
                        last_ack_edges));
    end
    for (int i = 0; i < 4; i++)
      if (full_tlp[i] != null)
        wait_status(full_tlp[i], tog_tlp::HELD, 2000, "eop taken after leaving RUN");
    cycles(100);
    for (int i = 0; i < 4; i++)
      ready_percent[i] = 100;

    // A covered TLP stored 0, 2, 3 or 4 cycles before a fail is held, so it leaves under the
    // frozen limit.
    e = entry_of(1, 2);
    for (int i = 0; i < 4; i++) begin
      bind_stream(i, e, sid_of(i, 1), RUN);
      verdict_later(i, 1'b1, POSTED, sid_of(i, 1), 16'd2);
    end
    cycles(10);
    for (int i = 0; i < 4; i++) begin
      void'(send(i, tog_tlp::KIND_MWR, 1, sid_of(i, 1), 1'b1));
      near[i] = make_tlp(i, tog_tlp::KIND_MWR, 1, sid_of(i, 1), 1'b1);
      pair_tlp[i] = near[i];
      pair_delay[i] = (i == 3) ? 4 : 2 * i;
      if (i == 2)
        pair_delay[i] = 3;
      pair_pass[i] = 1'b0;
      pair_class[i] = NONPOSTED;
      pair_seq[i] = 16'd0;
      send_q[i].push_back(near[i]);
    end
    cycles(40);
    for (int i = 0; i < 4; i++) begin
      if (near[i].sop_cycle + pair_delay[i] != dv_presented[i])
        error($sformatf("bench: port %0d fail at cycle %0d, TLP at cycle %0d", i, dv_presented[i],
                        near[i].sop_cycle));
      wait_left(near[i], 200);
      if (near[i].status != tog_tlp::DELIVERED)
        error($sformatf("port %0d: covered TLP stored %0d cycles before a fail did not leave", i,
                        pair_delay[i]));
    end
    e = entry_of(0, 1);

    // The buffer fill runs on every port while ports 0 and 3 go back to RUN.
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 3; k++) begin
        fill_sid[p][k] = entry_sid(fill_entry[k]);
        bind_stream(p, fill_entry[k], fill_sid[p][k], RUN);
      end
    fork
      fill_port(0);
      fill_port(1);
      fill_port(2);
      fill_port(3);
      begin
        for (int i = 0; i < 4; i += 3) begin
          set_state(i, e, LOCKED, 1'b1);
          stream_check(i, e);
        end
        cycles(tog_port_model::PURGE_GRACE);
        for (int i = 0; i < 4; i += 3)
          set_state(i, e, RUN, 1'b1);
      end
    join
    for (int i = 0; i < 4; i += 3) begin
      engine[i].set_policy(sid_of(i, 0), 1'b1, 20, 40, 0);
      for (int k = 0; k < 6; k++)
        again.push_back(send(i, (k % 2 == 1) ? tog_tlp::KIND_MRD : tog_tlp::KIND_MWR, 1, sid_of(i, 0), 1'b1));
    end
    foreach (again[i])
      wait_left(again[i], 400);

    purge_beside_releases();
    purge_behind_head();
    covered_drain(0, 3);
    drain(3000);
    final_checks(1'b1);
  endtask

  // ------------------------------------------------------------------
  // run_entry (DR-3)

  // Every port enters RUN with a pass ahead of the last number in each class, so each class's
  // mark must keep the pass and release the next two TLPs at once.
  task automatic early_classes(int e);
    tog_tlp earlier [$];
    tog_tlp ahead [4][$];
    logic [7:0] sid;
    sid = entry_sid(e);
    for (int p = 0; p < 4; p++) begin
      bind_stream(p, e, sid, LOCKED);
      for (int c = 0; c < 3; c++)
        for (int k = 0; k < 2; k++)
          earlier.push_back(send(p, class_kind(2'(c), k == 1), 1 + k, sid, 1'b1));
    end
    foreach (earlier[i])
      wait_left(earlier[i], 1000);

    for (int p = 0; p < 4; p++) begin
      for (int c = 0; c < 3; c++) begin
        ahead[p].push_back(make_tlp(p, class_kind(2'(c), 1'b0), 1, sid, 1'b1));
        ahead[p].push_back(make_tlp(p, class_kind(2'(c), 1'b1), 2, sid, 1'b1));
        verdict_later(p, 1'b1, 2'(c), sid, ahead[p][$].engine_seq);
      end
    end
    cycles(20);

    for (int p = 0; p < 4; p++) begin
      set_state(p, e, RUN, 1'b0);
      foreach (ahead[p][i])
        send_q[p].push_back(ahead[p][i]);
    end
    for (int p = 0; p < 4; p++) begin
      foreach (ahead[p][i]) begin
        wait_left(ahead[p][i], 400);
        if (ahead[p][i].out_cycle == 0 || ahead[p][i].out_cycle - ahead[p][i].eop_cycle > 40)
          error($sformatf("port %0d: %s did not leave at once on its early pass", p, ahead[p][i].describe()));
      end
    end
  endtask

  // RUN entry of entry e, which must fail the stream again or not
  task automatic enter_expect(int p, int e, bit refail);
    set_state(p, e, RUN, 1'b0);
    if (model[p].st_failed[e] != refail)
      error($sformatf("bench: the model has failed bit %0d after entering RUN, not %0d", model[p].st_failed[e],
                      refail));
    stream_check(p, e);
  endtask

  // A fail for numbers that no TLP has taken yet, given while the stream is outside RUN, fails
  // it as it enters RUN. Its TLPs then come with t set and are discarded at ingress, and the
  // later pass releases nothing. The writes are 0x321 and 0x521. Then two fails come out of
  // order while the stream is failed: the one further ahead must still fail the next entry after
  // the nearer number is taken, and once its own number is taken an entry is clean again. A pass
  // given ahead of the numbers before that entry must stay, though the mark follows them.
  task automatic early_fail(int p, int e);
    tog_tlp tlps [$];
    tog_tlp last;
    logic [7:0] sid;
    longint presented;
    sid = 8'h21;
    bind_stream(p, e, sid, LOCKED);
    for (int k = 0; k < 4; k++)
      tlps.push_back(make_tlp(p, tog_tlp::KIND_MWR, 1, sid, 1'b1));
    verdict_now(p, 1'b0, POSTED, sid, tlps[0].engine_seq, presented);
    enter_expect(p, e, 1'b1);
    for (int k = 0; k < 2; k++)
      send_q[p].push_back(tlps[k]);
    wait_sent(p, 200);
    verdict_now(p, 1'b1, POSTED, sid, tlps[1].engine_seq, presented);

    verdict_now(p, 1'b0, POSTED, sid, tlps[3].engine_seq, presented);
    verdict_now(p, 1'b0, POSTED, sid, tlps[2].engine_seq, presented);
    send_q[p].push_back(tlps[2]);
    wait_sent(p, 200);
    set_state(p, e, LOCKED, 1'b0);
    enter_expect(p, e, 1'b1);
    send_q[p].push_back(tlps[3]);
    wait_sent(p, 200);
    cycles(100);
    foreach (tlps[i])
      if (tlps[i].status != tog_tlp::DISCARDED || tlps[i].out_cycle != 0)
        error($sformatf("port %0d: %s was not discarded after a fail given ahead of it", p, tlps[i].describe()));

    set_state(p, e, LOCKED, 1'b0);
    last = make_tlp(p, tog_tlp::KIND_MWR, 1, sid, 1'b1);
    verdict_now(p, 1'b1, POSTED, sid, last.engine_seq, presented);
    enter_expect(p, e, 1'b0);
    send_q[p].push_back(last);
    wait_left(last, 200);
    if (last.out_cycle == 0 || last.out_cycle - last.eop_cycle > 40)
      error($sformatf("port %0d: %s did not leave at once on its pass given before RUN", p, last.describe()));
  endtask

  // A write to STREAM[e] that enters RUN, raised while the port's verdicts and beats are held
  // back in the model. The order that the gate took is known only from the read-back.
  task automatic entry_write_raised(int p, int e, logic [10:0] value, output longint raised);
    logic [31:0] back;
    bit acked;
    model[p].defer_begin();
    fork
      begin
        reg_begin(1'b1, stream_addr(p, e), {21'd0, value}, back, acked);
        reg_finish(stream_addr(p, e));
      end
      begin
        wait (reg_req === 1'b1);
        raised = cyc;
      end
    join
  endtask

  // Entry e, bound to sid in CONFIG_LOCKED with its numbers at 0, enters RUN while a fail for
  // class 0 with mark 3 comes d cycles after the write's request. Either order fails the stream
  // with mark 3 logged and leaves the same state, and TLP 1 with t set is then discarded at
  // ingress. Only COUNT[1] tells the orders apart, since the fail is counted when it comes
  // first, so the model takes the write first and the sweep settles COUNT[1] as a whole.
  task automatic fail_across_entry(int p, int e, logic [7:0] sid, int d, string where, output tog_tlp first);
    logic [31:0] value;
    logic [10:0] write;
    longint raised;
    longint presented;
    write = {RUN, 1'b1, sid};
    fork
      entry_write_raised(p, e, write, raised);
      begin
        wait (reg_req === 1'b1);
        timed_verdict(p, cyc + d, 1'b0, POSTED, sid, 16'd3);
      end
    join
    presented = timed_at[p];
    timed_at[p] = 0;
    model[p].replay(e, write, presented + 3);

    stream_look(p, e, value);
    if (value[10:0] != write || !value[18] || !value[19])
      error($sformatf("%s: STREAM reads 0x%03h, failed %0d, frozen %0d, but in either order the stream fails in RUN",
                      where, value[10:0], value[18], value[19]));
    log_take(p, e, 1'b1, 3'd1, 16'd3, where);

    first = send(p, tog_tlp::KIND_MWR, 1, sid, 1'b1);
    verdict_later(p, 1'b1, POSTED, sid, 16'd4);
  endtask

  // Entry e, bound to sid in CONFIG_LOCKED, keeps a fail for class 0 with mark 1, and TLP 1 of
  // the stream with t set has its sop beat d cycles after the request of the write that enters
  // RUN. Taken before the write, the TLP is untrusted, its number drops the kept fail and the
  // stream enters RUN clean. Taken after it, the stream fails as it enters RUN with mark 1
  // logged, and the TLP is discarded at ingress.
  task automatic number_across_entry(int p, int e, logic [7:0] sid, int d, string where, output bit tlp_first,
                                     output tog_tlp first);
    logic [31:0] value;
    logic [10:0] write;
    longint raised;
    longint presented;
    int n;
    verdict_now(p, 1'b0, POSTED, sid, 16'd1, presented);
    cycles(4);
    write = {RUN, 1'b1, sid};
    first = make_tlp(p, tog_tlp::KIND_MWR, 1, sid, 1'b1);
    ready_percent[p] = 0;
    fork
      entry_write_raised(p, e, write, raised);
      begin
        wait (reg_req === 1'b1);
        sop_due[p] = cyc + d;
        send_q[p].push_back(first);
      end
    join
    n = 0;
    while (first.sop_cycle == 0 && n < 200) begin
      @(posedge clk);
      n++;
    end
    sop_due[p] = 0;
    if (first.sop_cycle != raised + d)
      error($sformatf("bench: %s: the sop beat was taken at cycle %0d, not %0d", where, first.sop_cycle, raised + d));

    reg_read(stream_addr(p, e), value);
    tlp_first = !value[18];
    model[p].replay(e, write, tlp_first ? first.sop_cycle + 1 : first.sop_cycle);
    model[p].check_stream_read(e, value, cyc - 32, 1'b0, 1'b0);
    if (value[10:0] != write || value[19] != value[18])
      error($sformatf("%s: STREAM reads 0x%03h, failed %0d, frozen %0d", where, value[10:0], value[18], value[19]));
    log_take(p, e, !tlp_first, 3'd1, 16'd1, where);
    ready_percent[p] = 100;
  endtask

  // TLP 1 of an offset, some cycles after its case: it leaves untrusted or never
  function automatic void first_judge(tog_tlp first, bit leaves, string where);
    string seen;
    if (first == null)
      return;
    seen = "left with eg_t set";
    if (first.out_cycle == 0)
      seen = "did not leave";
    if (leaves && (first.out_cycle == 0 || first.out_t))
      error($sformatf("%s: the stream entered RUN clean, but TLP 1 %s", where, seen));
    if (!leaves && first.out_cycle != 0)
      error($sformatf("%s: the stream failed, but TLP 1 with t set left (eg_t %0d)", where, first.out_t));
  endfunction

  // One sweep, offsets first to first + count - 1 spread over the free entries of two ports of
  // one kind, with a fresh binding at every offset. Both orders must show up at each port, or
  // the window misses the write.
  task automatic entry_sweep(bit numbers, int ports [2], logic [7:0] free [2], int first, int count);
    string orders;
    string where;
    string last_where;
    string kind;
    int p;
    int e;
    int k;
    bit tlp_first;
    bit last_leaves;
    tog_tlp tlp;
    tog_tlp last_tlp;
    int offsets [2];
    int earlier [2];
    int unsigned ignored [2];
    int unsigned discarded [2];
    logic [31:0] value;
    logic [7:0] sid;
    kind = "fail";
    if (numbers)
      kind = "TLP 1";
    orders = "";
    last_tlp = null;
    last_leaves = 1'b0;
    for (int i = 0; i < 2; i++) begin
      offsets[i] = 0;
      earlier[i] = 0;
      ignored[i] = model[ports[i]].count[1];
      discarded[i] = model[ports[i]].count[3];
    end
    for (int d = first; d < first + count; d++) begin
      k = (d - first) % 2;
      p = ports[k];
      e = free_entry(free[k], (d - first) / 2);
      sid = 8'h90 + 8'(d);
      bind_stream(p, e, sid, LOCKED);
      first_judge(last_tlp, last_leaves, last_where);
      offsets[k]++;
      discarded[k]++;
      if (numbers) begin
        where = $sformatf("TLP 1 against RUN entry, port %0d entry %0d, sop %0d cycles after the request", p, e, d);
        number_across_entry(p, e, sid, d, where, tlp_first, tlp);
        ignored[k]++;
        if (tlp_first) begin
          earlier[k]++;
          discarded[k]--;
        end
        orders = {orders, tlp_first ? "T" : "W"};
      end
      else begin
        where = $sformatf("fail against RUN entry, port %0d entry %0d, fail %0d cycles after the request", p, e, d);
        fail_across_entry(p, e, sid, d, where, tlp);
        tlp_first = 1'b0;
      end
      last_tlp = tlp;
      last_leaves = tlp_first;
      last_where = where;
    end
    cycles(40);
    first_judge(last_tlp, last_leaves, last_where);

    for (int i = 0; i < 2; i++) begin
      reg_read(count_addr(ports[i], 1), value);
      if (!numbers) begin
        earlier[i] = int'(value - ignored[i]);
        model[ports[i]].count[1] = value;
        ignored[i] = value;
        if (earlier[i] < 0 || earlier[i] > offsets[i])
          error($sformatf("fail sweep, port %0d: COUNT[1] rose by %0d over %0d offsets", ports[i], earlier[i],
                          offsets[i]));
      end
      else if (value != ignored[i]) begin
        error($sformatf("TLP 1 sweep, port %0d: COUNT[1] is %0d, expected %0d", ports[i], value, ignored[i]));
      end
      if (earlier[i] <= 0 || earlier[i] >= offsets[i])
        error($sformatf("%s sweep from %0d to %0d, port %0d: %s first at %0d of %0d offsets; the window does not cross the write",
                        kind, first, first + count - 1, ports[i], kind, earlier[i], offsets[i]));
      reg_read(count_addr(ports[i], 3), value);
      if (value != discarded[i])
        error($sformatf("%s sweep, port %0d: COUNT[3] is %0d, expected %0d", kind, ports[i], value, discarded[i]));
    end
    if (numbers)
      $display("TLP 1 swept over the RUN entry, offsets %0d to %0d: %s", first, first + count - 1, orders);
    else
      $display("fail swept over the RUN entry, offsets %0d to %0d: counted first at %0d of %0d and %0d of %0d",
               first, first + count - 1, earlier[0], offsets[0], earlier[1], offsets[1]);
  endtask

  // the k-th entry of a mask, from entry 0 up
  function automatic int free_entry(logic [7:0] free, int k);
    for (int e = 0; e < 8; e++) begin
      if (free[e]) begin
        if (k == 0)
          return e;
        k--;
      end
    end
    return -1;
  endfunction

  // Outside RUN the mark follows the numbers. After 32,768 TLPs numbered there, a mark left at 0
  // would look half the range ahead of the next number and release it unverified. At one TLP
  // every two cycles this takes over 65,000 cycles, so it runs only with +wrap.
  task automatic numbers_wrap(int p, int e);
    tog_tlp last;
    tog_tlp waiting;
    logic [7:0] sid;
    longint presented;
    int sent;
    sid = entry_sid(e);
    bind_stream(p, e, sid, LOCKED);
    sent = 0;
    while (sent < 32768) begin
      if (send_q[p].size() < 4) begin
        last = send(p, tog_tlp::KIND_MWR, 1, sid, 1'b0);
        sent++;
      end
      else begin
        @(posedge clk);
      end
    end
    wait_left(last, 2000);
    $display("port %0d: %0d TLPs numbered outside RUN by cycle %0d", p, sent, cyc);
    set_state(p, e, RUN, 1'b0);
    waiting = send(p, tog_tlp::KIND_MWR, 1, sid, 1'b1);
    wait_stored(waiting);
    cycles(100);
    if (waiting.status >= tog_tlp::LEAVING)
      error($sformatf("port %0d: %s left without a pass after %0d numbers outside RUN", p, waiting.describe(), sent));
    verdict_now(p, 1'b1, POSTED, sid, waiting.engine_seq, presented);
    wait_left(waiting, 200);
  endtask

  // Kept fails on four entries of one port, for number 2 of posted, 3 of non-posted and 4 of
  // completion TLPs, and on entry 1 for posted TLPs alone. Every entry fails as it enters RUN
  // and logs the posted fail's mark. Entry 1 then numbers its posted TLPs 1 and 2 and must enter
  // clean. The other entries are bound again, which drops their kept fails, and must enter clean
  // too. On the way entry 4 is unbound as it leaves RUN, which freezes it, and a new stream ID on
  // the unbound entry is no binding, so it stays frozen.
  task automatic kept_fails(int p);
    int entries [4] = '{1, 4, 6, 7};
    logic [7:0] sid;
    longint presented;
    bit accepted;
    int e;
    foreach (entries[i])
      bind_stream(p, entries[i], 8'h60 + 8'(entries[i]), LOCKED);
    foreach (entries[i])
      for (int c = 0; c < 3; c++)
        if (entries[i] != 1 || c == 0)
          verdict_later(p, 1'b0, 2'(c), 8'h60 + 8'(entries[i]), 16'd2 + 16'(c));
    verdict_now(p, 1'b0, POSTED, 8'h61, 16'd2, presented);
    foreach (entries[i]) begin
      set_state(p, entries[i], RUN, 1'b0);
      if (!model[p].st_failed[entries[i]])
        error($sformatf("bench: entry %0d did not fail in the model as it entered RUN", entries[i]));
      stream_check(p, entries[i]);
    end

    // entry 1: numbers 1 and 2 reach the fail
    set_state(p, 1, LOCKED, 1'b0);
    void'(send(p, tog_tlp::KIND_MWR, 1, 8'h61, 1'b1));
    void'(send(p, tog_tlp::KIND_MSG, 1, 8'h61, 1'b1));
    wait_sent(p, 200);
    enter_expect(p, 1, 1'b0);

    // entry 4: unbound while leaving RUN, then a new stream ID, then bound again
    stream_write(p, 4, {LOCKED, 1'b0, 8'h64}, 1'b0, accepted);
    stream_check(p, 4);
    stream_write(p, 4, {LOCKED, 1'b0, 8'h74}, 1'b0, accepted);
    stream_check(p, 4);
    engine[p].reset_counts(8'h64);
    stream_write(p, 4, {LOCKED, 1'b1, 8'h64}, 1'b0, accepted);

    // entries 6 and 7: bound to a new stream ID as they leave RUN
    for (e = 6; e < 8; e++) begin
      sid = 8'h70 + 8'(e);
      engine[p].reset_counts(sid);
      stream_write(p, e, {LOCKED, 1'b1, sid}, 1'b0, accepted);
    end
    for (e = 4; e < 8; e++) begin
      if (e == 5)
        continue;
      set_state(p, e, RUN, 1'b0);
      if (model[p].st_failed[e])
        error($sformatf("bench: entry %0d failed in the model as it entered RUN after a binding", e));
      stream_check(p, e);
    end
    foreach (entries[i])
      stream_write(p, entries[i], {UNLOCKED, 1'b0, 8'h00}, 1'b0, accepted);
  endtask

  // A trusted TLP still arriving as its stream leaves RUN is stored at its eop and purged, so a
  // write to enter RUN again must be refused until it is gone, and the TLP must not leave.
  task automatic entry_after_eop(int p, int e);
    tog_tlp late;
    logic [7:0] sid;
    bit accepted;
    sid = entry_sid(e);
    bind_stream(p, e, sid, RUN);

    // last beat held back while the stream leaves RUN
    eop_due[p] = 64'h7FFF_FFFF_FFFF_FFFF;
    late = send(p, tog_tlp::KIND_MWR, 2, sid, 1'b1);
    wait_status(late, tog_tlp::ARRIVING, 200, "sop taken");
    set_state(p, e, LOCKED, 1'b0);

    // The scheduler reports a stored TLP two cycles after its enqueue, and only the tracker's
    // guard covers the cycle between, so the write is aimed there. With the register port idle,
    // the bridge takes the request on the first reg_clk edge that sees it, and the tracker
    // decides the write on the eleventh clk edge after that. An eop taken on the sixth edge is
    // enqueued on the tenth.
    repeat (8)
      @(posedge reg_clk);
    fork
      stream_write(p, e, {RUN, 1'b1, sid}, 1'b1, accepted);
      begin
        wait (reg_req === 1'b1);
        @(posedge reg_clk);
        eop_due[p] = cyc + 5;
      end
    join
    if (accepted)
      error($sformatf("port %0d: entry %0d entered RUN with its trusted TLP stored for the purge", p, e));
    if (late.status != tog_tlp::DISCARDED || late.out_cycle != 0)
      error($sformatf("port %0d: %s was not discarded after its stream left RUN", p, late.describe()));
  endtask

  task automatic test_run_entry();
    tog_tlp early [$];
    tog_tlp trusted [$];
    tog_tlp ahead [$];
    logic [7:0] sid_a;
    logic [7:0] sid_b;
    logic [7:0] sid_c;
    int e;
    watchdog = $test$plusargs("wrap") ? 160000 : 60000;
    e = entry_of(0, 1);
    sid_a = sid_of(0, 0);
    sid_b = sid_of(1, 0);
    sid_c = sid_of(2, 0);
    entry_after_eop(0, 2);
    fork
      kept_fails(0);
      early_fail(3, 3);
    join
    bind_stream(0, e, sid_a, LOCKED);
    engine[0].set_policy(sid_a, 1'b1, 400, 400, 0);
    bind_stream(1, e, sid_b, LOCKED);
    bind_stream(2, e, sid_c, LOCKED);

    // port 2: steady untrusted traffic
    gen_sids[2].push_back(sid_c);
    gen_trusted_percent[2] = 0;
    gen_mode[2] = GEN_POSTED_SHORT;
    gap_percent[2] = 60;
    ready_percent[2] = 50;
    gen_on[2] = 1'b1;

    // T set before RUN
    for (int k = 0; k < 10; k++)
      early.push_back(send(0, tog_tlp::KIND_MWR, 1 + k % 3, sid_a, 1'b1));
    for (int k = 0; k < 10; k++)
      early.push_back(send(1, tog_tlp::KIND_MWR, 1, sid_b, 1'b1));
    wait_left(early[19], 1000);

    // port 1: passes ahead of 11 and 12
    ahead.push_back(make_tlp(1, tog_tlp::KIND_MWR, 1, sid_b, 1'b1));
    ahead.push_back(make_tlp(1, tog_tlp::KIND_MWR, 2, sid_b, 1'b1));
    verdict_later(1, 1'b1, POSTED, sid_b, ahead[0].engine_seq);
    verdict_later(1, 1'b1, POSTED, sid_b, ahead[1].engine_seq);
    cycles(20);

    // RUN entries
    set_state(0, e, RUN, 1'b1);
    for (int k = 0; k < 10; k++)
      trusted.push_back(send(0, tog_tlp::KIND_MWR, 1 + k % 3, sid_a, 1'b1));
    set_state(1, e, RUN, 1'b1);
    send_q[1].push_back(ahead[0]);
    send_q[1].push_back(ahead[1]);
    set_state(2, e, RUN, 1'b1);

    // 11 and 12 leave at once
    wait_left(ahead[1], 300);
    foreach (ahead[i])
      if (ahead[i].out_cycle == 0 || ahead[i].out_cycle - ahead[i].eop_cycle > 40)
        error($sformatf("port 1: %s did not leave at once on its early pass", ahead[i].describe()));

    // port 2: trusted traffic after entry
    engine[2].set_policy(sid_c, 1'b1, 30, 80, 0);
    gen_trusted_percent[2] = 40;
    cycles(400);
    gen_on[2] = 1'b0;

    // every class on every port, while port 0 waits for its late passes
    early_classes(4);

    // late passes free nothing
    wait_left(trusted[9], 2000);

    // second entry
    trusted.delete();
    for (int k = 0; k < 5; k++)
      trusted.push_back(send(0, tog_tlp::KIND_MWR, 1, sid_a, 1'b1));
    wait_stored(trusted[4]);
    set_state(0, e, LOCKED, 1'b0);
    for (int k = 0; k < 5; k++)
      early.push_back(send(0, (k % 2 == 1) ? tog_tlp::KIND_MRD : tog_tlp::KIND_MWR, 1, sid_a, 1'b1));
    cycles(tog_port_model::PURGE_GRACE);
    set_state(0, e, RUN, 1'b1);
    for (int k = 0; k < 5; k++)
      void'(send(0, (k % 2 == 1) ? tog_tlp::KIND_CPLD : tog_tlp::KIND_MWR, 1, sid_a, 1'b1));
    if ($test$plusargs("wrap"))
      numbers_wrap(3, 6);
    drain(3000);

    // a kept fail against the write that enters RUN, with the log read out first
    log_check();
    entry_sweep(1'b0, '{1, 2}, '{8'h6F, 8'h6F}, 11, 8);
    entry_sweep(1'b1, '{0, 3}, '{8'h6B, 8'hA7}, 9, 10);
    final_checks(1'b1);
  endtask

  // ------------------------------------------------------------------
  // rebind (DR-5)

  // A stream fails, and is unbound and bound again with its lock state left at RUN. The binding
  // ends the freeze, so its new trusted TLPs wait for their passes and leave on them.
  task automatic rebind_after_fail(int p, int e);
    tog_tlp purged [$];
    tog_tlp fresh [$];
    logic [7:0] sid;
    longint presented;
    bit accepted;
    sid = sid_of(p, 0);
    bind_stream(p, e, sid, RUN);
    for (int k = 0; k < 3; k++)
      purged.push_back(send(p, tog_tlp::KIND_MWR, 1, sid, 1'b1));
    wait_stored(purged[2]);
    verdict_now(p, 1'b0, POSTED, sid, purged[2].engine_seq, presented);
    cycles(tog_port_model::PURGE_GRACE + 20);
    stream_write(p, e, {RUN, 1'b0, sid}, 1'b0, accepted);
    if (!accepted)
      error($sformatf("port %0d: unbinding the failed entry %0d was refused", p, e));
    engine[p].reset_counts(sid);
    stream_write(p, e, {RUN, 1'b1, sid}, 1'b0, accepted);
    if (!accepted)
      error($sformatf("port %0d: binding entry %0d again was refused", p, e));
    stream_check(p, e);
    for (int k = 0; k < 4; k++)
      fresh.push_back(send(p, (k % 2 == 1) ? tog_tlp::KIND_MRD : tog_tlp::KIND_MWR, 1, sid, 1'b1));
    wait_stored(fresh[3]);
    cycles(20);
    if (fresh[0].status != tog_tlp::HELD)
      error($sformatf("port %0d: %s is not held for its pass after the stream was bound again", p,
                      fresh[0].describe()));
    verdict_later(p, 1'b1, POSTED, sid, fresh[2].engine_seq);
    verdict_later(p, 1'b1, NONPOSTED, sid, fresh[3].engine_seq);
    foreach (fresh[i]) begin
      wait_left(fresh[i], 200);
      if (fresh[i].status != tog_tlp::DELIVERED)
        error($sformatf("port %0d: %s did not leave on its pass after the stream was bound again", p,
                        fresh[i].describe()));
    end
  endtask

  // port 0: covered, untrusted and uncovered TLPs held
  task automatic rebind_held(int e);
    tog_tlp held [$];
    logic [7:0] sid_old;
    logic [7:0] sid_new;
    bit accepted;
    sid_old = sid_of(0, 0);
    sid_new = sid_of(0, 1);
    bind_stream(0, e, sid_old, RUN);
    ready_percent[0] = 0;
    for (int k = 0; k < 20; k++)
      held.push_back(send(0, tog_tlp::KIND_MWR, 1, sid_old, 1'b1));
    for (int k = 0; k < 5; k++)
      held.push_back(send(0, tog_tlp::KIND_MWR, 1, sid_old, 1'b0));
    for (int k = 0; k < 20; k++)
      held.push_back(send(0, tog_tlp::KIND_MWR, 1, sid_old, 1'b1));
    wait_stored(held[44]);
    verdict_later(0, 1'b1, POSTED, sid_old, 16'd20);
    cycles(20);
    stream_write(0, e, {LOCKED, 1'b1, sid_old}, 1'b0, accepted);
    stream_write(0, e, {LOCKED, 1'b1, sid_new}, 1'b1, accepted);
    stream_write(0, e, {RUN, 1'b1, sid_old}, 1'b1, accepted);
    stream_check(0, e);
    ready_percent[0] = 100;
    wait_left(held[24], 1000);
    cycles(tog_port_model::PURGE_GRACE);
    engine[0].reset_counts(sid_new);
    stream_write(0, e, {LOCKED, 1'b1, sid_new}, 1'b1, accepted);
    set_state(0, e, RUN, 1'b1);
    numbering_check(0, sid_new);
    void'(send(0, tog_tlp::KIND_MWR, 1, sid_old, 1'b1));
  endtask

  // port 1: all held TLPs purged
  task automatic rebind_purged(int e);
    tog_tlp held [$];
    logic [7:0] sid_old;
    logic [7:0] sid_new;
    bit accepted;
    sid_old = sid_of(1, 0);
    sid_new = sid_of(1, 1);
    bind_stream(1, e, sid_old, RUN);
    ready_percent[1] = 0;
    for (int k = 0; k < 30; k++)
      held.push_back(send(1, tog_tlp::KIND_MWR, 1 + k % 2, sid_old, 1'b1));
    wait_stored(held[29]);
    engine[1].reset_counts(sid_new);
    stream_write(1, e, {LOCKED, 1'b1, sid_old}, 1'b0, accepted);
    stream_write(1, e, {LOCKED, 1'b1, sid_new}, 1'b1, accepted);
    stream_write(1, e, {RUN, 1'b1, model[1].st_sid[e]}, 1'b1, accepted);
    ready_percent[1] = 100;
    cycles(tog_port_model::PURGE_GRACE);
    if (model[1].st_sid[e] != sid_new) begin
      stream_write(1, e, {model[1].st_state[e], 1'b1, sid_new}, 1'b1, accepted);
      if (!accepted)
        error("port 1: the rebind was refused with nothing held");
    end
    if (model[1].st_state[e] != RUN)
      set_state(1, e, RUN, 1'b1);
    numbering_check(1, sid_new);
  endtask

  // The four ports' cases touch only their own port, so they run side by side.
  task automatic test_rebind();
    int e;
    watchdog = 60000;
    e = entry_of(0, 1);
    fork
      rebind_after_fail(3, e);
      rebind_held(e);
      rebind_purged(e);
      begin
        bind_stream(2, e, sid_of(2, 0), RUN);
        numbering_check(2, sid_of(2, 0));
      end
    join
    trust_behind();
    drain(3000);
    final_checks(1'b1);
  endtask

  // ------------------------------------------------------------------
  // trust at the sop beat, with the TLP held behind the pins

  // outcomes owed by the cases: 0 discarded, 1 leaves trusted, 2 leaves untrusted, 3 held
  localparam int OWED_DISCARD = 0;
  localparam int OWED_TRUSTED = 1;
  localparam int OWED_UNTRUSTED = 2;
  localparam int OWED_HELD = 3;

  tog_tlp behind_tlp [$];
  int behind_owed [$];
  string behind_case [$];

  function automatic void behind_expect(tog_tlp tlp, int owed, string what);
    behind_tlp.push_back(tlp);
    behind_owed.push_back(owed);
    behind_case.push_back(what);
  endfunction

  // n more beats through the held egress
  task automatic egress_grant(int p, int n);
    int waited;
    eg_grant[p] += n;
    waited = 0;
    while (eg_grant[p] > 0 && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (eg_grant[p] > 0)
      error($sformatf("bench: port %0d: the held egress did not take %0d granted beats", p, eg_grant[p]));
    eg_grant[p] = 0;
  endtask

  task automatic ready_low(int p, int n, int limit);
    int low;
    int waited;
    low = 0;
    waited = 0;
    while (low < n && waited < limit) begin
      @(posedge clk);
      low = ig_ready[p] ? 0 : low + 1;
      waited++;
    end
    if (low < n)
      error($sformatf("bench: port %0d: ig_ready did not stay low for %0d cycles", p, n));
  endtask

  // One-beat untrusted TLPs of an unbound stream, back to back into a held egress, until the
  // ingress stops. Each beat let through the egress then lets one more TLP in at the pins.
  task automatic back_up(int p);
    settle(p, 3000);
    ready_percent[p] = 0;
    eg_grant[p] = 0;
    gen_sids[p].delete();
    gen_unbound[p].delete();
    gen_unbound[p].push_back(unbound_sid(p, 0));
    gen_mode[p] = GEN_ONEBEAT;
    gap_percent[p] = 0;
    gen_on[p] = 1'b1;
    ready_low(p, 40, 3000);
  endtask

  // tlp taken at the pins next, behind the beat already offered
  task automatic take_behind(int p, tog_tlp tlp);
    longint taken;
    int n;
    int waited;
    send_q[p].push_back(tlp);
    n = 0;
    while (tlp.sop_cycle == 0 && n < 6) begin
      taken = ig_tlps[p];
      egress_grant(p, 1);
      waited = 0;
      while (ig_tlps[p] == taken && waited < 80) begin
        @(posedge clk);
        waited++;
      end
      n++;
    end
    if (tlp.sop_cycle == 0)
      error($sformatf("bench: port %0d: %s was not taken at the pins", p, tlp.describe()));
  endtask

  // The beat offered goes in, and one more step leaves the pins ready with nothing offered, so
  // that the next sop beat is taken in the cycle the bench picks.
  task automatic open_pins(int p);
    longint taken;
    int waited;
    int high;
    gen_on[p] = 1'b0;
    while (cur[p] != null) begin
      taken = ig_tlps[p];
      egress_grant(p, 1);
      waited = 0;
      while (ig_tlps[p] == taken && waited < 80) begin
        @(posedge clk);
        waited++;
      end
    end
    egress_grant(p, 1);
    high = 0;
    waited = 0;
    while (high < 2 && waited < 80) begin
      @(posedge clk);
      high = ig_ready[p] ? high + 1 : 0;
      waited++;
    end
    if (high < 2)
      error($sformatf("bench: port %0d: ig_ready did not rise with the pins idle", p));
  endtask

  // tlp on to the partition's tagger and past it
  task automatic move_in(int p);
    egress_grant(p, 8);
    cycles(16);
  endtask

  // A fail for the stream d cycles after the sop beat of its completion, which waits behind the
  // pins. A fail from 3 cycles before the beat finds it at the pins, so the completion is
  // discarded at ingress. Later, the completion is trusted and, numbered 1 under a pass for 1,
  // within the frozen limit.
  task automatic fail_behind(int p, int e, int d);
    tog_tlp tlp;
    logic [7:0] sid;
    longint presented;
    longint at;
    sid = 8'hA0 + 8'(p * 16 + e);
    bind_stream(p, e, sid, RUN);
    verdict_now(p, 1'b1, COMPLETION, sid, 16'd1, presented);
    tlp = make_tlp(p, tog_tlp::KIND_CPL, 1, sid, 1'b1);
    open_pins(p);

    // Read cyc away from the clock edge, where the counter's own process may not have run yet.
    #(period_ns / 4.0);
    at = cyc + 8;
    sop_due[p] = at;
    timed_verdict(p, at + d, 1'b0, COMPLETION, sid, 16'd2);
    send_q[p].push_back(tlp);
    while (tlp.sop_cycle == 0 && cyc < at + 20)
      @(posedge clk);
    sop_due[p] = 0;
    gen_on[p] = 1'b1;
    if (tlp.sop_cycle != at)
      error($sformatf("bench: port %0d: the completion was taken at cycle %0d, not %0d", p, tlp.sop_cycle, at));
    while (cyc < at + d + 4)
      @(posedge clk);
    timed_at[p] = 0;
    move_in(p);
    behind_expect(tlp, (d <= -3) ? OWED_DISCARD : OWED_TRUSTED,
                  $sformatf("port %0d, fail %0d cycles after the sop beat of a passed completion", p, d));
  endtask

  // The completion with t set for 0xC0, bound to entry 3 in RUN with a pass for 1, is the last
  // TLP taken, and ig_ready stays low for 100 cycles. A fail for mark 2 then freezes the stream
  // with limit 1, and once the egress takes beats the completion must leave trusted. The egress
  // is held again afterwards, and the fillers back the ingress up once more.
  task automatic fail_after_last(int p);
    tog_tlp tlp;
    longint presented;
    longint taken;
    logic [31:0] value;
    logic [31:0] start;
    string seen;
    reg_read(count_addr(p, 3), start);
    bind_stream(p, 3, 8'hC0, RUN);
    verdict_now(p, 1'b1, COMPLETION, 8'hC0, 16'd1, presented);
    tlp = make_tlp(p, tog_tlp::KIND_CPL, 1, 8'hC0, 1'b1);
    take_behind(p, tlp);
    taken = ig_tlps[p];
    ready_low(p, 100, 400);
    if (ig_tlps[p] != taken)
      error($sformatf("bench: port %0d: a TLP was taken after the completion for 0xC0", p));
    verdict_now(p, 1'b0, COMPLETION, 8'hC0, 16'd2, presented);
    ready_percent[p] = 100;
    wait_left(tlp, 400);
    seen = "left untrusted";
    if (tlp.out_cycle == 0)
      seen = "did not leave";
    if (tlp.out_cycle == 0 || !tlp.out_t)
      error($sformatf("port %0d: the completion for 0xC0 taken %0d cycles before the fail %s, though at its sop beat its stream was in RUN and not failed and number 1 is within the limit 1",
                      p, presented - tlp.sop_cycle, seen));
    reg_read(count_addr(p, 3), value);
    if (value != start)
      error($sformatf("port %0d: COUNT[3] went from %0d to %0d over the completion for 0xC0, which is no discard",
                      p, start, value));
    ready_percent[p] = 0;
    ready_low(p, 40, 600);
  endtask

  // A write to another entry, or to the TLP's own, while the TLP waits behind the pins. With
  // hold set, ig_ready first stays low for 100 cycles, else the write's request follows the sop
  // beat by d cycles or the first register clock edge after them.
  task automatic write_behind(int p, tog_tlp tlp, int e, logic [10:0] value, bit hold, int d, int owed,
                              string what);
    bit accepted;
    longint sop;
    longint raised;
    if (!hold) begin
      while (reg_owned || reg_kept_for >= 0)
        @(posedge reg_clk);
      reg_kept_for = p;
    end
    take_behind(p, tlp);
    sop = tlp.sop_cycle;
    if (hold)
      ready_low(p, 100, 400);
    else
      while (cyc < sop + d)
        @(posedge clk);
    if (value[8] != model[p].st_bound[e] || value[7:0] != model[p].st_sid[e])
      engine[p].reset_counts(value[7:0]);
    stream_write(p, e, value, 1'b0, accepted);
    raised = last_raise_cycle;
    if (!hold)
      reg_kept_for = -1;
    if (!accepted)
      error($sformatf("port %0d: write 0x%03h to STREAM[%0d] refused", p, value, e));
    move_in(p);
    behind_expect(tlp, owed, $sformatf("port %0d, %s, request %0d cycles after the sop beat", p, what,
                                       raised - sop));
  endtask

  // Entry a is bound to sid in RUN and failed, and the completion for it waits while entry b,
  // lower, is bound to the same sid. At its sop beat the stream was a's, failed in RUN, so the
  // completion is discarded at ingress.
  task automatic bind_below_failed(int p, int a, int b, logic [7:0] sid, bit hold, int d);
    longint presented;
    bind_stream(p, a, sid, RUN);
    verdict_now(p, 1'b0, COMPLETION, sid, 16'd0, presented);
    cycles(4);
    write_behind(p, make_tlp(p, tog_tlp::KIND_CPL, 1, sid, 1'b1), b, {UNLOCKED, 1'b1, sid}, hold, d,
                 OWED_DISCARD, $sformatf("entry %0d bound below the failed entry %0d", b, a));
  endtask

  // Entry a in RUN and not failed: the completion is trusted through a and held for its pass,
  // which reaches a only once b is unbound again.
  task automatic bind_below(int p, int a, int b, logic [7:0] sid, bit hold, int d);
    bind_stream(p, a, sid, RUN);
    write_behind(p, make_tlp(p, tog_tlp::KIND_CPL, 1, sid, 1'b1), b, {UNLOCKED, 1'b1, sid}, hold, d,
                 OWED_HELD, $sformatf("entry %0d bound below entry %0d in RUN", b, a));
  endtask

  // entry e in CONFIG_LOCKED enters RUN: the completion stays untrusted
  task automatic enter_behind(int p, int e, logic [7:0] sid, bit hold, int d);
    bind_stream(p, e, sid, LOCKED);
    write_behind(p, make_tlp(p, tog_tlp::KIND_CPL, 1, sid, 1'b1), e, {RUN, 1'b1, sid}, hold, d,
                 OWED_UNTRUSTED, $sformatf("entry %0d entering RUN", e));
  endtask

  // entry e leaves RUN: the completion, trusted and passed, leaves under the frozen limit
  task automatic leave_behind(int p, int e, logic [7:0] sid, int d);
    longint presented;
    bind_stream(p, e, sid, RUN);
    verdict_now(p, 1'b1, COMPLETION, sid, 16'd1, presented);
    write_behind(p, make_tlp(p, tog_tlp::KIND_CPL, 1, sid, 1'b1), e, {LOCKED, 1'b1, sid}, 1'b0, d,
                 OWED_TRUSTED, $sformatf("entry %0d leaving RUN", e));
  endtask

  // Entry e is bound to sid in CONFIG_LOCKED, and TLPs of the stream with t set, so untrusted,
  // are taken four at a time behind the pins of the backed-up port, with no filler between them.
  // After each four STREAM[e] must read busy and not trusted_busy. Twice four put the newest
  // copies on every place of the lookup's eight results, five of which wait at ports 0 and 3, and
  // leave the later cases' places as they were.
  task automatic untrusted_behind(int p, int e, logic [7:0] sid);
    logic [31:0] value;
    bind_stream(p, e, sid, LOCKED);
    gen_on[p] = 1'b0;
    for (int k = 0; k < 2; k++) begin
      for (int j = 0; j < 4; j++)
        take_behind(p, make_tlp(p, tog_tlp::KIND_MRD, 1, sid, 1'b1));
      stream_look(p, e, value);
      if (!value[16] || value[17])
        error($sformatf("port %0d: STREAM[%0d] reads busy %0d and trusted_busy %0d with %0d untrusted TLPs of its stream taken behind the pins",
                        p, e, value[16], value[17], 4 * k + 4));
    end
    gen_on[p] = 1'b1;
  endtask

  task automatic fails_behind(int p);
    back_up(p);
    fail_after_last(p);
    for (int d = -3; d < 0; d++)
      fail_behind(p, free_entry(8'h77, d + 3), d);
  endtask

  // Every port backs its ingress up with the egress held. Ports 0 and 1 start with case 1A and
  // then sweep a fail across the sop beat of a completion, ports 2 and 3 take the writes, with
  // the three of case 1B after 100 cycles of ig_ready low. The egress
  // then drains, and each completion must have had the trust of its sop beat.
  task automatic trust_behind();
    tog_tlp tlp;
    bit accepted;
    longint presented;
    string seen;
    string owed;
    for (int p = 0; p < 4; p++) begin
      gen_sids[p].delete();
      gen_unbound[p].delete();
    end
    behind_tlp.delete();
    behind_owed.delete();
    behind_case.delete();
    fork
      fails_behind(0);
      fails_behind(1);
      begin
        back_up(2);
        untrusted_behind(2, 1, 8'hB1);
        bind_below_failed(2, 3, 2, 8'hB3, 1'b1, 0);
        enter_behind(2, 4, 8'hB4, 1'b1, 0);
        bind_below_failed(2, 1, 0, 8'hB1, 1'b0, 0);
        leave_behind(2, 6, 8'hB6, 6);
      end
      begin
        back_up(3);
        untrusted_behind(3, 5, 8'hC5);
        bind_below(3, 3, 2, 8'hC3, 1'b1, 0);
        enter_behind(3, 0, 8'hC0, 1'b0, 0);
        leave_behind(3, 5, 8'hC5, 0);
      end
    join
    for (int p = 0; p < 4; p++) begin
      ready_percent[p] = 100;
      gen_on[p] = 1'b0;
    end

    // The log is read while the fillers drain, since nothing logs meanwhile.
    fork
      settle(0, 1200);
      settle(1, 1200);
      settle(2, 1200);
      settle(3, 1200);
      log_check();
    join
    cycles(20);
    foreach (behind_tlp[i]) begin
      tlp = behind_tlp[i];
      case (behind_owed[i])
        OWED_DISCARD:
          if (tlp.out_cycle != 0)
            error($sformatf("%s: the completion left (eg_t %0d), but at its sop beat it was to be discarded at ingress",
                            behind_case[i], tlp.out_t));
        OWED_TRUSTED, OWED_UNTRUSTED:
          if (tlp.out_cycle == 0 || tlp.out_t != (behind_owed[i] == OWED_TRUSTED)) begin
            seen = $sformatf("left with eg_t %0d", tlp.out_t);
            if (tlp.out_cycle == 0)
              seen = "did not leave";
            owed = "untrusted";
            if (behind_owed[i] == OWED_TRUSTED)
              owed = "trusted";
            error($sformatf("%s: the completion %s, but its sop beat made it %s", behind_case[i], seen, owed));
          end
        default:
          if (tlp.out_cycle != 0)
            error($sformatf("%s: the completion left before its pass", behind_case[i]));
      endcase
    end

    // case 1B's held completion leaves on its pass once entry 2 is unbound
    stream_write(3, 2, {UNLOCKED, 1'b0, 8'hC3}, 1'b0, accepted);
    verdict_now(3, 1'b1, COMPLETION, 8'hC3, 16'd1, presented);
    foreach (behind_tlp[i])
      if (behind_owed[i] == OWED_HELD) begin
        wait_left(behind_tlp[i], 200);
        if (behind_tlp[i].out_cycle == 0 || !behind_tlp[i].out_t)
          error($sformatf("%s: the completion did not leave trusted on its pass through entry 3", behind_case[i]));
      end
  endtask

  // ------------------------------------------------------------------
  // order (DR-9)

  // count TLPs of each class, passed ahead so that they leave as they come
  task automatic numbers_flow(int p, logic [7:0] sid, int count);
    tog_tlp last;
    for (int c = 0; c < 3; c++)
      verdict_later(p, 1'b1, 2'(c), sid, engine[p].count[sid][c] + 16'(count));
    for (int k = 0; k < count; k++)
      for (int c = 0; c < 3; c++)
        last = send(p, class_kind(2'(c), k % 4 == 1), 1, sid, 1'b1);
    wait_left(last, 6 * count + 400);
  endtask

  // Two groups of held writes, each followed by reads and completions passed at once. Once the
  // first writes are passed, the second reads and completions come up from the link store while
  // the later writes are still held, and must keep waiting.
  task automatic numbers_hold(int p, logic [7:0] sid, int writes, int behind);
    tog_tlp first_posted [$];
    tog_tlp posted [$];
    tog_tlp first [$];
    tog_tlp waiting [$];
    for (int k = 0; k < writes; k++)
      first_posted.push_back(send(p, tog_tlp::KIND_MWR, 1 + k % 2, sid, 1'b1));
    for (int k = 0; k < 4; k++) begin
      first.push_back(send(p, class_kind(NONPOSTED, k % 2 == 1), 1, sid, 1'b1));
      first.push_back(send(p, class_kind(COMPLETION, k % 2 == 0), 1, sid, 1'b1));
    end
    for (int k = 0; k < writes; k++)
      posted.push_back(send(p, tog_tlp::KIND_MWR, 1 + k % 2, sid, 1'b1));
    for (int k = 0; k < behind; k++) begin
      waiting.push_back(send(p, class_kind(NONPOSTED, k % 3 == 2), 1, sid, 1'b1));
      waiting.push_back(send(p, class_kind(COMPLETION, k % 2 == 1), 1 + k % 2, sid, 1'b1));
    end
    verdict_later(p, 1'b1, NONPOSTED, sid, engine[p].count[sid][NONPOSTED]);
    verdict_later(p, 1'b1, COMPLETION, sid, engine[p].count[sid][COMPLETION]);
    wait_stored(waiting[$]);
    cycles(20);
    verdict_later(p, 1'b1, POSTED, sid, first_posted[$].engine_seq);
    foreach (first[i])
      wait_left(first[i], 400);
    cycles(60);
    foreach (waiting[i])
      if (waiting[i].status >= tog_tlp::LEAVING)
        error($sformatf("port %0d: %s left ahead of writes %0d to %0d of its stream", p, waiting[i].describe(),
                        posted[0].seq, posted[$].seq));
    verdict_later(p, 1'b1, POSTED, sid, posted[$].engine_seq);
    foreach (waiting[i])
      wait_left(waiting[i], 400);
  endtask

  // Numbers well above 255 in every class, with held writes at posted marks that set bit 7 and
  // then bit 8. The stream at entry e is bound in RUN.
  task automatic numbers_case(int p, int e);
    logic [7:0] sid;
    sid = entry_sid(e);
    numbers_flow(p, sid, 124);
    numbers_hold(p, sid, 3, 8);
    numbers_flow(p, sid, 128);
    numbers_hold(p, sid, 3, 8);
    numbers_flow(p, sid, 24);
  endtask

  // port 0: behind 29 untrusted TLPs, and a read behind an unverified write
  task automatic order_behind(logic [7:0] sid);
    tog_tlp untrusted;
    tog_tlp trusted;
    tog_tlp posted;
    tog_tlp request;
    longint presented;
    ready_percent[0] = 0;
    for (int k = 0; k < 29; k++)
      void'(send(0, (k % 3 == 0) ? tog_tlp::KIND_MRD : tog_tlp::KIND_MWR, 1 + k % 2, unbound_sid(0, k % 4),
                 (k % 2) == 1));
    untrusted = send(0, tog_tlp::KIND_MWR, 2, sid, 1'b0);
    trusted = send(0, tog_tlp::KIND_MWR, 1, sid, 1'b1);
    wait_stored(trusted);
    verdict_now(0, 1'b1, POSTED, sid, trusted.engine_seq, presented);

    // read behind an unverified write
    posted = send(0, tog_tlp::KIND_MWR, 2, sid, 1'b1);
    request = send(0, tog_tlp::KIND_MRD, 1, sid, 1'b1);
    wait_stored(request);
    verdict_now(0, 1'b1, NONPOSTED, sid, request.engine_seq, presented);
    cycles(60);
    ready_percent[0] = 30;
    wait_left(trusted, 2000);
    cycles(200);
    if (request.status >= tog_tlp::LEAVING)
      error("port 0: a trusted read left ahead of an older unverified write of its stream");
    verdict_now(0, 1'b1, POSTED, sid, posted.engine_seq, presented);
    wait_left(request, 500);
    ready_percent[0] = 100;
  endtask

  // port 1: FIFO position wrap
  task automatic order_wrap(logic [7:0] sid);
    tog_tlp untrusted;
    tog_tlp waiting;
    longint presented;
    longint pops;
    for (int j = 0; j < 4; j++)
      gen_unbound[1].push_back(unbound_sid(1, j));
    gen_mode[1] = GEN_ONEBEAT;
    gap_percent[1] = 55;
    untrusted = send(1, tog_tlp::KIND_MWR, 1, sid, 1'b0);
    waiting = send(1, tog_tlp::KIND_MWR, 1, sid, 1'b1);
    wait_stored(waiting);
    gen_on[1] = 1'b1;
    pops = eg_tlps[1];
    cycles(700);
    $display("port 1: %0d untrusted TLPs left while A waited", eg_tlps[1] - pops);
    if (eg_tlps[1] - pops < 256)
      error("port 1: fewer than 256 untrusted TLPs passed; the FIFO position did not wrap");
    verdict_now(1, 1'b1, POSTED, sid, waiting.engine_seq, presented);
    wait_left(waiting, 60);
    if (waiting.out_cycle == 0 || waiting.out_cycle - presented > 40)
      error("port 1: A did not leave at once on its pass after the FIFO position wrapped");

    // again, traffic stopped first
    untrusted = send(1, tog_tlp::KIND_MWR, 1, sid, 1'b0);
    waiting = send(1, tog_tlp::KIND_MWR, 1, sid, 1'b1);
    wait_stored(waiting);
    pops = eg_tlps[1];
    cycles(1400);
    gen_on[1] = 1'b0;
    cycles(100);
    $display("port 1: %0d untrusted TLPs left while the second A waited", eg_tlps[1] - pops);
    verdict_now(1, 1'b1, POSTED, sid, waiting.engine_seq, presented);
    wait_left(waiting, 60);
    if (waiting.out_cycle == 0 || waiting.out_cycle - presented > 40)
      error("port 1: the second A did not leave at once after untrusted traffic stopped");
  endtask

  // untrusted TLPs that a port has stored since its last core reset
  function automatic int untrusted_stored(int p);
    int n;
    n = 0;
    foreach (model[p].all[i])
      if (!model[p].all[i].trusted && !model[p].all[i].discard_in)
        n++;
    return n;
  endfunction

  // The untrusted FIFO counts its appends modulo 512. Untrusted writes of the stream at entry e
  // bring the count to 480. With the egress held, 24 more of them, the untrusted write U at 504,
  // the trusted write A and another 24 follow, so the occupied range runs across the wrap while
  // A is verified, and A must still wait for U. The stream's posted numbers pass 512 on the way,
  // so the reads and completions behind the held writes that come next carry a posted mark with
  // bit 9 set. Twelve reads held and then passed together end the case, drained from the link
  // store at the queue's full rate.
  task automatic order_wrap_behind(int p, int e);
    tog_tlp untrusted;
    tog_tlp trusted;
    tog_tlp last;
    tog_tlp reads [$];
    logic [7:0] sid;
    longint presented;
    int pad;
    int flow;
    sid = entry_sid(e);
    bind_stream(p, e, sid, RUN);
    pad = (480 - untrusted_stored(p) % 512 + 512) % 512;
    for (int k = 0; k < pad; k++) begin
      while (send_q[p].size() > 8)
        @(posedge clk);
      last = send(p, tog_tlp::KIND_MWR, 1, sid, 1'b0);
    end
    if (pad > 0)
      wait_left(last, 2000);

    ready_percent[p] = 0;
    for (int k = 0; k < 24; k++)
      void'(send(p, tog_tlp::KIND_MWR, 1, sid, 1'b0));
    untrusted = send(p, tog_tlp::KIND_MWR, 1, sid, 1'b0);
    trusted = send(p, tog_tlp::KIND_MWR, 1, sid, 1'b1);
    for (int k = 0; k < 24; k++)
      last = send(p, tog_tlp::KIND_MWR, 1, sid, 1'b0);
    wait_stored(last);
    verdict_now(p, 1'b1, POSTED, sid, trusted.engine_seq, presented);
    cycles(40);
    ready_percent[p] = 100;
    wait_left(untrusted, 400);
    wait_left(trusted, 400);
    wait_left(last, 400);

    flow = 520 - int'(engine[p].count[sid][POSTED]);
    numbers_flow(p, sid, (flow > 16) ? flow : 16);
    numbers_hold(p, sid, 3, 8);

    for (int k = 0; k < 12; k++)
      reads.push_back(send(p, tog_tlp::KIND_MRD, 1, sid, 1'b1));
    wait_stored(reads[11]);
    verdict_now(p, 1'b1, NONPOSTED, sid, reads[11].engine_seq, presented);
    foreach (reads[i])
      wait_left(reads[i], 200);
  endtask

  // Ports 0 and 1 take the position cases, and the ports left free take high numbers.
  task automatic test_order();
    int e;
    watchdog = 60000;
    e = entry_of(0, 1);
    bind_stream(0, e, sid_of(0, 0), RUN);
    bind_stream(1, e, sid_of(1, 0), RUN);
    for (int p = 0; p < 4; p++)
      if (p != 1)
        bind_stream(p, 2, entry_sid(2), RUN);
    fork
      begin
        order_behind(sid_of(0, 0));
        numbers_case(0, 2);
        order_wrap_behind(0, 4);
      end
      order_wrap(sid_of(1, 0));
      numbers_case(2, 2);
      numbers_case(3, 2);
    join
    drain(3000);
    final_checks(1'b0);
  endtask

  // ------------------------------------------------------------------
  // errlog (DR-11)

  // one double-bit error on each port of the mask, in an untrusted write of an unbound stream
  task automatic ecc_round(logic [3:0] ports);
    tog_tlp tlps [$];
    inject(ports, 2, 0);
    for (int p = 0; p < 4; p++)
      if (ports[p])
        tlps.push_back(send(p, tog_tlp::KIND_MWR, 2, unbound_sid(p, 3), 1'b0));
    foreach (tlps[i])
      wait_left(tlps[i], 300);
    cycles(10);
  endtask

  // a rebind of port 3's entry e, refused because its stream holds TLPs
  task automatic refuse_write(int e, int k);
    logic [10:0] value;
    value = {RUN, 1'b1, 8'(sid_of(3, 2) + k % 3)};
    model[3].hold_begin(e, value);
    model[3].cfg_start(e);
    reg_write(stream_addr(3, e), {21'd0, value});
    if (model[3].cfg_decide(e) != 1)
      error("bench: the refused writes need a held stream");
    model[3].cfg_apply(e, 1'b0);
  endtask

  task automatic log_status_expect(int entries, string what);
    logic [31:0] value;
    reg_read(ADDR_LOG_STATUS, value);
    if (int'(value[6:0]) != entries || int'(value[31:16]) != ((log_lost > 65535) ? 65535 : log_lost))
      error($sformatf("LOG_STATUS 0x%08h %s, expected %0d entries and %0d lost", value, what, entries, log_lost));
  endtask

  // A fail for a stream in RUN and a double-bit error in an untrusted write, offered d cycles
  // apart, with d swept across the cycle in which both events reach the port's error queue
  // together. Every round logs exactly two events and each offset but the last runs three times
  // in a row, so with the port's queue at its first entry before the sweep (6 entries at 8
  // streams), one round of every offset starts there. The entries stay in the log for log_full,
  // which reads them in order and notes which of each pair came first.
  int pair_port = -1;
  int pair_rounds;
  string pair_orders;

  task automatic pairs_side_by_side(int p, int first, int count);
    tog_tlp tlp;
    logic [7:0] sid;
    longint at;
    int d;
    int e;
    int round;
    string where;
    if (model[p].logged % 6 != 0)
      error($sformatf("bench: port %0d has logged %0d events, so its error queue is not at its first entry", p,
                      model[p].logged));
    for (round = 0; round < 3 * count - 2; round++) begin
      d = first + round / 3;
      e = free_entry(8'h77, round % 6);
      sid = 8'h40 + 8'(round);
      where = $sformatf("port %0d, fail %0d cycles after the sop beat of a double-bit error", p, d);
      bind_stream(p, e, sid, RUN);
      inject(4'(1 << p), 2, 0);
      tlp = make_tlp(p, tog_tlp::KIND_MWR, 2, unbound_sid(p, 3), 1'b0);

      // Read cyc away from the clock edge, where the counter's own process may not have run yet.
      #(period_ns / 4.0);
      at = cyc + 8;
      sop_due[p] = at;
      timed_verdict(p, at + d, 1'b0, POSTED, sid, 16'd0);
      send_q[p].push_back(tlp);
      wait_left(tlp, 200);
      while (cyc < at + d + 4)
        @(posedge clk);
      timed_at[p] = 0;
      sop_due[p] = 0;
      if (tlp.sop_cycle != at)
        error($sformatf("bench: %s: the sop beat was taken at cycle %0d, not %0d", where, tlp.sop_cycle, at));
    end
    pair_port = p;
    pair_rounds = round;
    pair_orders = "";
  endtask

  // fails and double-bit errors of the pair port, in log order, until every round is seen
  function automatic void pair_note(logic [31:0] entry);
    if (int'(entry[28:27]) != pair_port || pair_orders.len() >= 2 * pair_rounds)
      return;
    if (entry[31:29] == 3'd1)
      pair_orders = {pair_orders, "F"};
    else if (entry[31:29] == 3'd3)
      pair_orders = {pair_orders, "E"};
  endfunction

  // Each round must log its fail and its error side by side, and both orders must show up, or
  // the window misses the cycle where the two meet.
  function automatic void pair_judge();
    string orders;
    int fails_first;
    int errors_first;
    if (pair_port < 0)
      return;
    orders = "";
    fails_first = 0;
    errors_first = 0;
    for (int r = 0; r < pair_rounds; r++) begin
      if (2 * r + 1 >= pair_orders.len() || pair_orders.substr(2 * r, 2 * r + 1) == "FF" ||
          pair_orders.substr(2 * r, 2 * r + 1) == "EE") begin
        error($sformatf("port %0d: fails and double-bit errors logged as %s over %0d rounds of one each", pair_port,
                        pair_orders, pair_rounds));
        return;
      end
      if (pair_orders[2 * r] == "F")
        fails_first++;
      else
        errors_first++;
      orders = {orders, pair_orders.substr(2 * r, 2 * r)};
    end
    $display("fail swept over a double-bit error on port %0d: first logged %s", pair_port, orders);
    if (fails_first == 0 || errors_first == 0)
      error($sformatf("port %0d: the fail was logged first in %0d of %0d rounds; the window does not cross the error",
                      pair_port, fails_first, pair_rounds));
    pair_port = -1;
  endfunction

  // Fill the log and read back every entry. The fails of five streams on every port come in one
  // burst, which back-pressures the log's input from all four ports at once.
  task automatic log_full(int e_run);
    logic [31:0] entry;
    int held_log;
    int n;
    int port;
    int expected;

    held_log = 0;
    for (int p = 0; p < 4; p++)
      held_log += model[p].log_required();
    for (int p = 0; p < 4; p++)
      for (int j = 0; j < 5; j++)
        verdict_later(p, 1'b0, 2'(j % 3), entry_sid(burst_entry[j]), 16'(100 + 10 * p + j));
    cycles(40);
    held_log += 20;
    while (held_log < 64) begin
      n = (64 - held_log > 4) ? 4 : 64 - held_log;
      ecc_round(4'((1 << n) - 1));
      held_log += n;
    end
    log_status_expect(64, "with the log just full");

    // lost while full
    ecc_round(4'hF);
    refuse_write(e_run, 0);
    cycles(20);
    for (int p = 0; p < 4; p++)
      log_lost += model[p].log_drop_newest((p == 3) ? 2 : 1);
    irq_status[4] = 1'b1;
    log_status_expect(64, "after five events found the log full");
    irq_check();

    // every entry, with more events as it drains
    n = 0;
    expected = held_log;
    while (expected > 0 && n < 80) begin
      reg_read(ADDR_LOG_HEAD, entry);
      reg_write(ADDR_LOG_POP, rnd.next());
      n++;
      if (entry == 32'd0) begin
        error($sformatf("log empty after %0d entries read, %0d events still expected", n - 1, expected));
        break;
      end
      port = int'(entry[28:27]);
      pair_note(entry);
      if (!model[port].log_match(entry))
        error($sformatf("log entry %0d, 0x%08h, is not an event of port %0d (next expected %s)", n, entry, port,
                        model[port].log_describe()));
      if (n == 8)
        ecc_round(4'hF);
      if (n == 24)
        refuse_write(e_run, 1);
      expected = 0;
      for (int p = 0; p < 4; p++)
        expected += model[p].log_required();
    end
    $display("%0d log entries read back", n);
    pair_judge();
    log_status_expect(0, "after the log was read back");
    reg_expect(ADDR_LOG_HEAD, 32'd0, "LOG_HEAD of an empty log");
  endtask

  task automatic test_errlog();
    tog_tlp held [$];
    logic [7:0] sid;
    int e_quiet;
    int e_run;
    bit accepted;
    longint presented;
    int queued;
    logic [31:0] value;
    watchdog = 80000;
    e_quiet = entry_of(0, 2);
    e_run = entry_of(1, 2);
    irq_set_enable(5'h1F);
    irq_check();

    // counted verdicts on every port
    for (int p = 0; p < 4; p++) begin
      sid = sid_of(p, 0);
      bind_stream(p, e_quiet, sid, LOCKED);
      engine[p].set_policy(sid, 1'b1, 5, 40, 50);
      gen_sids[p].push_back(sid);
      gen_trusted_percent[p] = 100;
      gen_mode[p] = GEN_POSTED_SHORT;
      gap_percent[p] = 40;
      noise_verdict_percent[p] = 25;
    end

    // port 1: one stream fails
    sid = sid_of(1, 1);
    bind_stream(1, e_run, sid, RUN);
    engine[1].set_policy(sid, 1'b1, 60, 100, 0);
    gen_sids[1].push_back(sid);
    for (int p = 0; p < 4; p++)
      gen_on[p] = 1'b1;
    cycles(400);
    verdict_now(1, 1'b0, POSTED, sid, engine[1].count[sid][POSTED], presented);
    cycles(300);
    drain(3000);
    log_check();
    for (int p = 0; p < 4; p++)
      counters_check(p);
    counters_clear(0);
    irq_check();
    irq_clear(5'h01);
    irq_check();

    // port 2: a fail and a double-bit error side by side
    pairs_side_by_side(2, 13, 2);

    // unmapped addresses
    reg_expect(32'h0000_0020, 32'd0, "unmapped 0x0020");
    reg_expect(count_addr(1, 6), 32'd0, "unmapped COUNT[6]");
    reg_expect(32'h0000_5000, 32'd0, "unmapped 0x5000");
    reg_write(stream_addr(2, num_streams), 32'h0000_05FF);
    reg_expect(stream_addr(2, num_streams), 32'd0, "STREAM beyond NUM_STREAMS");

    // masked status bit
    irq_set_enable(5'h1D);
    bind_stream(2, e_run, sid_of(2, 1), RUN);
    set_state(2, e_run, LOCKED, 1'b0);
    cycles(50);
    irq_check();
    irq_set_enable(5'h1F);
    irq_check();
    irq_clear(5'h02);
    irq_check();

    // refused write
    sid = sid_of(3, 1);
    bind_stream(3, e_run, sid, RUN);
    ready_percent[3] = 0;
    for (int k = 0; k < 24; k++)
      held.push_back(send(3, tog_tlp::KIND_MWR, 1, sid, 1'b1));
    wait_stored(held[23]);
    verdict_now(3, 1'b1, POSTED, sid, 16'd24, presented);
    cycles(20);
    stream_write(3, e_run, {RUN, 1'b1, sid_of(3, 2)}, 1'b1, accepted);
    cycles(50);
    irq_check();

    ready_percent[3] = 100;

    // Port 3 keeps 20 writes without a pass, so that rebinding e_run is refused.
    held.delete();
    for (int k = 0; k < 20; k++)
      held.push_back(send(3, tog_tlp::KIND_MWR, 1, sid, 1'b1));
    wait_stored(held[19]);
    for (int p = 0; p < 4; p++)
      for (int j = 0; j < 5; j++)
        bind_stream(p, burst_entry[j], entry_sid(burst_entry[j]), RUN);
    log_full(e_run);

    verdict_now(3, 1'b1, POSTED, sid, held[19].engine_seq, presented);
    drain(3000);
    for (int p = 0; p < 4; p++)
      counters_check(p);

    // a few entries for the core reset to clear
    ecc_round(4'hF);
    queued = 0;
    for (int p = 0; p < 4; p++)
      queued += model[p].log_required();
    log_status_expect(queued, "before the core reset");
    irq_check();
    reg_read(ADDR_LOG_HEAD, value);
    if (!model[int'(value[28:27])].log_match(value))
      error($sformatf("oldest log entry 0x%08h is not the oldest event of its port", value));
    core_reset_assert();
    cycles(20);
    core_reset_release();
    cycles(20);
    reg_expect(ADDR_LOG_STATUS, 32'd0, "LOG_STATUS after a core reset");
    final_checks(1'b1);
  endtask

  // ------------------------------------------------------------------
  // ecc (DR-12)

  task automatic inject(logic [3:0] ports, int kind, int beat);
    reg_write(ADDR_ECC_INJECT, {20'd0, 6'(beat), 2'(kind), ports});
    for (int p = 0; p < 4; p++) begin
      if (ports[p]) begin
        model[p].arm_kind = kind;
        model[p].arm_beat = beat;
      end
    end
  endtask

  // Beat links rewritten deep in the payload buffer while older links are live. Each bank hands
  // out its lowest free entry, so 46 held writes of 8 beats take about the first 184 entries of
  // both banks in order, four entries of each bank for every TLP. Stream B holds the 35th to the
  // 41st of them and stream A all the others. B then leaves, and a write of 48 beats on stream C
  // is linked through the entries that B freed, below the last five TLPs of A. Every TLP of A
  // must still leave with its own beats.
  task automatic links_reused(int p);
    tog_tlp held [$];
    tog_tlp freed;
    tog_tlp last;
    logic [7:0] sid [3];
    for (int k = 0; k < 3; k++) begin
      sid[k] = 8'h30 + 8'(k);
      bind_stream(p, 2 * k, sid[k], RUN);
    end
    for (int i = 0; i < 46; i++) begin
      last = send(p, tog_tlp::KIND_MWR, 8, sid[(i >= 34 && i < 41) ? 1 : 0], 1'b1);
      if (i == 40)
        freed = last;
      else if (i < 34 || i > 40)
        held.push_back(last);
    end
    wait_stored(last);
    pass_all(p, sid[1]);
    wait_status(freed, tog_tlp::DELIVERED, 400, "delivered");
    last = send(p, tog_tlp::KIND_MWR, 48, sid[2], 1'b1);
    wait_stored(last);
    pass_all(p, sid[0]);
    pass_all(p, sid[2]);
    foreach (held[i]) begin
      wait_status(held[i], tog_tlp::DELIVERED, 600, "delivered");
      if (held[i].status != tog_tlp::DELIVERED)
        error($sformatf("port %0d: %s held while its payload links were reused did not leave whole", p,
                        held[i].describe()));
    end
    wait_left(last, 400);
  endtask

  task automatic test_ecc();
    tog_tlp tlps [$];
    tog_tlp port1 [$];
    longint presented;
    longint presented1;
    logic [7:0] sid;
    logic [7:0] sid1;
    int e;
    watchdog = 60000;
    e = entry_of(0, 1);
    irq_set_enable(5'h04);

    // Port 1 takes its own cases beside the other ports'.
    fork
      begin
        // port 1: beat 2, read purged
        sid1 = sid_of(1, 0);
        bind_stream(1, e, sid1, RUN);
        inject(4'b0010, 2, 2);
        port1.push_back(send(1, tog_tlp::KIND_MWR, 4, sid1, 1'b1));
        port1.push_back(send(1, tog_tlp::KIND_MRD, 1, sid1, 1'b1));
        wait_stored(port1[1]);
        verdict_now(1, 1'b1, POSTED, sid1, port1[0].engine_seq, presented1);
        wait_left(port1[0], 200);
        cycles(50);
        verdict_now(1, 1'b1, NONPOSTED, sid1, port1[1].engine_seq, presented1);

        // port 1: links reused deep in the buffer
        links_reused(1);
      end
      begin
        // port 0: first beat, two of three covered
        sid = sid_of(0, 0);
        bind_stream(0, e, sid, RUN);
        inject(4'b0001, 2, 0);
        tlps.push_back(send(0, tog_tlp::KIND_MWR, 4, sid, 1'b1));
        tlps.push_back(send(0, tog_tlp::KIND_MWR, 2, sid, 1'b1));
        tlps.push_back(send(0, tog_tlp::KIND_MWR, 1, sid, 1'b1));
        wait_stored(tlps[2]);
        if (tlps[0].inject_kind != 2)
          error("bench: the first-beat error was not armed on the TLP");
        verdict_now(0, 1'b1, POSTED, sid, tlps[1].engine_seq, presented);
        wait_left(tlps[1], 200);

        // port 2: single-bit error
        inject(4'b0100, 1, 1);
        tlps.push_back(send(2, tog_tlp::KIND_MWR, 3, unbound_sid(2, 0), 1'b0));
        wait_left(tlps[3], 200);

        // port 3: arm skips a read
        inject(4'b1000, 2, 0);
        tlps.push_back(send(3, tog_tlp::KIND_MRD, 1, unbound_sid(3, 0), 1'b0));
        tlps.push_back(send(3, tog_tlp::KIND_MWR, 1, unbound_sid(3, 0), 1'b1));
        wait_left(tlps[5], 200);

        // port 3: short TLP drops the arm
        inject(4'b1000, 2, 3);
        tlps.push_back(send(3, tog_tlp::KIND_CPLD, 3, unbound_sid(3, 1), 1'b0));
        tlps.push_back(send(3, tog_tlp::KIND_MWR, 4, unbound_sid(3, 1), 1'b0));
        wait_left(tlps[7], 200);

        // ports 2 and 3: arm replaced
        inject(4'b1100, 2, 0);
        inject(4'b1100, 1, 0);
        tlps.push_back(send(2, tog_tlp::KIND_CPLD, 2, unbound_sid(2, 1), 1'b0));
        tlps.push_back(send(3, tog_tlp::KIND_MSGD, 2, unbound_sid(3, 2), 1'b0));
        wait_left(tlps[9], 200);
      end
    join

    drain(2000);
    final_checks(1'b1);
  endtask

  // ------------------------------------------------------------------
  // random

  task automatic random_config(ref bit stop);
    int p;
    int j;
    int e;
    bit accepted;
    logic [7:0] old_sid;
    logic [7:0] new_sid;
    bit in_use;
    int n;
    while (!stop) begin
      cycles(rnd.range(150, 500));
      if (stop)
        break;
      p = rnd.below(4);
      j = rnd.below(4);
      e = entry_of(j, 4);
      if (!model[p].st_bound[e])
        continue;
      case (rnd.below(8))
        0, 1, 2: begin
          if (model[p].st_state[e] == RUN)
            stream_write(p, e, {LOCKED, 1'b1, model[p].st_sid[e]}, 1'b0, accepted);
          else
            stream_write(p, e, {RUN, 1'b1, model[p].st_sid[e]}, 1'b0, accepted);
        end
        3: begin
          // rebind as software does it
          old_sid = model[p].st_sid[e];
          new_sid = sid_of(p, 6 + rnd.below(2));
          in_use = model[p].lookup(new_sid) >= 0;
          if (in_use)
            new_sid = old_sid;
          foreach (gen_sids[p][i])
            if (gen_sids[p][i] == old_sid) begin
              gen_sids[p].delete(i);
              break;
            end
          n = 0;
          while (n < 3000 && (engine[p].pending_for(old_sid) || model[p].stream_busy(e, 1'b0, 1'b0) ||
                              sid_offered(p, old_sid))) begin
            cycles(16);
            n += 16;
          end
          engine[p].reset_counts(new_sid);
          stream_write(p, e, {model[p].st_state[e], 1'b1, new_sid}, 1'b0, accepted);
          engine[p].set_policy(new_sid, 1'b1, 20, 300, 3);
          gen_sids[p].push_back(accepted ? new_sid : old_sid);
        end
        4: begin
          stream_check(p, e);
        end
        default: begin
          ready_percent[p] = rnd.chance(30) ? rnd.range(0, 20) : rnd.range(60, 100);
        end
      endcase
    end
  endtask

  task automatic random_verdicts(ref bit stop);
    int p;
    logic [7:0] sid;
    logic [1:0] cls;
    logic [15:0] count;
    logic [15:0] seq;
    bit pass;
    while (!stop) begin
      cycles(rnd.range(5, 60));
      p = rnd.below(4);
      if (gen_sids[p].size() == 0)
        continue;
      sid = gen_sids[p][rnd.below(gen_sids[p].size())];
      cls = 2'(rnd.below(3));
      count = engine[p].count[sid][cls];
      pass = 1'b1;
      case (rnd.below(8))
        0, 1: seq = count + 16'(rnd.range(1, 3));
        2, 3: seq = count - 16'(rnd.range(1, 50));
        4: seq = count + 16'd40000;
        5: begin
          seq = count;
          pass = 1'b0;
        end
        default: seq = count;
      endcase
      rv_pass[p].push_back(pass);
      rv_class[p].push_back(cls);
      rv_sid[p].push_back(sid);
      rv_seq[p].push_back(seq);
    end
  endtask

  task automatic test_random();
    bit stop;
    int length;
    watchdog = 80000;
    if (!$value$plusargs("cycles=%d", length))
      length = 3000;
    irq_set_enable(5'(rnd.next()));
    for (int p = 0; p < 4; p++) begin
      open_streams(p, 4, RUN, 20, 300);
      foreach (gen_sids[p][i])
        engine[p].set_policy(gen_sids[p][i], 1'b1, 20, 300, 3);
      gen_mode[p] = GEN_RANDOM;
      gen_trusted_percent[p] = 60;
      gap_percent[p] = rnd.range(0, 40);
      ready_percent[p] = rnd.range(50, 100);
      noise[p] = 1'b1;
      noise_verdict_percent[p] = 3;
    end
    for (int p = 0; p < 4; p++)
      gen_on[p] = 1'b1;
    stop = 1'b0;
    fork
      begin
        cycles(length);
        stop = 1'b1;
      end
      random_config(stop);
      random_verdicts(stop);
    join
    drain(6000);
    final_checks(1'b1);
  endtask

  // ------------------------------------------------------------------
  // main

  initial begin
    logic [31:0] value;

    // Every variable starts known, because netlist runs fill the rest at random.
    cyc = 0;
    reg_cyc = 0;
    watchdog = 200000;
    errors = 0;
    num_streams = 24;
    judging = 1'b0;
    clocks_on = 1'b0;
    core_pin_low = 1'b1;
    core_in_reset = 1'b1;
    core_reg_in_reset = 1'b1;
    core_edges_low = 0;
    core_edges_high = 0;
    core_reg_edges_high = 0;
    core_end_cycle = 0;
    reg_pin_low = 1'b1;
    reg_in_reset = 1'b1;
    reg_edges_low = 0;
    reg_edges_high = 0;
    reg_quiet_fault = 1'b0;
    next_id = 1;
    irq_status = 5'd0;
    irq_enable = 5'd0;
    log_lost = 0;
    reg_owned = 1'b0;
    reg_kept_for = -1;
    last_raise_cycle = 0;
    last_ack_cycle = 0;
    last_ack_edges = 0;
    reg_idle_time = -1.0;

    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 39'd0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 32'd0;
    reg_wdata = 32'd0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.7407;
    rnd = new(longint'(seed));
    if (!$value$plusargs("trace_port=%d", trace_port))
      trace_port = 0;
    if (!$value$plusargs("trace_sid=%d", trace_sid))
      trace_sid = -1;

    tlp_by_id.push_back(null);
    for (int p = 0; p < 4; p++) begin
      model[p] = new(p);
      engine[p] = new(p, rnd, model[p]);
      cur[p] = null;
      cur_beat[p] = 0;
      last_taken[p] = 0;
      gen_mode[p] = GEN_NONE;
      gen_on[p] = 1'b0;
      gen_trusted_percent[p] = 75;
      gap_percent[p] = 0;
      noise[p] = 1'b0;
      eop_due[p] = 0;
      sop_due[p] = 0;
      ready_percent[p] = 100;
      eg_grant[p] = 0;
      timed_at[p] = 0;
      timed_pass[p] = 1'b0;
      timed_class[p] = 2'd0;
      timed_sid[p] = 8'd0;
      timed_seq[p] = 16'd0;
      stall_prev[p] = 1'b0;
      dv_presented[p] = 0;
      noise_verdict_percent[p] = 0;
      pair_tlp[p] = null;
      pair_delay[p] = 0;
      pair_due[p] = 0;
      pair_pass[p] = 1'b0;
      pair_class[p] = 2'd0;
      pair_seq[p] = 16'd0;
      after_reset_verdict[p] = 1'b0;
      after_reset_sid[p] = 8'd0;
      eg_beats[p] = 0;
      eg_tlps[p] = 0;
      ig_beats[p] = 0;
      ig_tlps[p] = 0;
      core_quiet_fault[p] = 1'b0;
      ready_seen[p] = 1'b1;
      ig_valid[p] = 1'b0;
      ig_sop[p] = 1'b0;
      ig_eop[p] = 1'b0;
      ig_t[p] = 1'b0;
      ig_sid[p] = 8'd0;
      ig_hdr[p] = 128'd0;
      ig_data[p] = 512'd0;
      vd_valid[p] = 1'b0;
      vd_pass[p] = 1'b0;
      vd_class[p] = 2'd0;
      vd_sid[p] = 8'd0;
      vd_seq[p] = 16'd0;
      eg_ready[p] = 1'b0;
    end

    $display("andover_tb: test %s seed %0d clk %0.4f ns", test_name, seed, period_ns);
    clocks_on = 1'b1;

    // power-up resets
    cycles(24);
    core_edges_low = 0;
    reg_edges_low = 0;
    rst_n = 1'b1;
    core_pin_low = 1'b0;
    #1.0;
    reg_rst_n = 1'b1;
    reg_pin_low = 1'b0;
    wait (!core_in_reset && !reg_in_reset && !core_reg_in_reset);
    @(posedge clk);
    judging = 1'b1;

    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_read(ADDR_PARAMS, value);
    num_streams = int'(value[7:0]);
    if (value[11:8] != 4'd4 || num_streams < 8 || num_streams > 32 || value[31:12] != 20'd0) begin
      error($sformatf("PARAMS reads 0x%08h", value));
      if (num_streams < 8 || num_streams > 32)
        num_streams = 8;
    end
    for (int p = 0; p < 4; p++)
      model[p].set_streams(num_streams);
    if (trace_port >= 0 && trace_port < 4)
      model[trace_port].trace_sid = trace_sid;

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "onebeat": test_onebeat();
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "purge": test_purge();
      "run_entry": test_run_entry();
      "rebind": test_rebind();
      "order": test_order();
      "errlog": test_errlog();
      "ecc": test_ecc();
      "random": test_random();
      default: error($sformatf("unknown test %s", test_name));
    endcase

    $display("FIGURE cycles %0d", cyc);
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("%0d errors", total_errors());
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
