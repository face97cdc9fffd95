// Reference model of one port of the gate, from the interface specification.
typedef class tog_tlp;

class tog_port_model;

  localparam int MAX_STREAMS = 32;
  localparam logic [1:0] RUN = 2'd2;

  // A purge has no stated duration. We take a trusted_busy that lasts this long after a
  // freeze as possible, and a refusal for it after that as wrong.
  localparam int PURGE_GRACE = 300;

  // Beats that may already sit in the egress stations with eg_ready low. A stream with more beats
  // than this still held is busy for certain.
  localparam int STATION_BEATS = 16;

  int port;
  int num_streams;
  longint now;
  bit active;
  int errors;
  int shown;
  int notes;

  // stream table
  logic [7:0] st_sid [MAX_STREAMS];
  bit st_bound [MAX_STREAMS];
  logic [1:0] st_state [MAX_STREAMS];
  bit st_failed [MAX_STREAMS];
  bit st_frozen [MAX_STREAMS];
  bit st_frozen_known [MAX_STREAMS];
  logic [15:0] st_last [MAX_STREAMS][3];
  logic [15:0] st_mark [MAX_STREAMS][3];
  logic [15:0] st_limit [MAX_STREAMS][3];
  bit st_fail_kept [MAX_STREAMS][3];
  logic [15:0] st_fail_mark [MAX_STREAMS][3];
  int st_bind_epoch [MAX_STREAMS];
  int st_run_epoch [MAX_STREAMS];
  longint st_purge_cycle [MAX_STREAMS];

  // write in flight
  bit st_pending [MAX_STREAMS];
  logic [10:0] st_pending_value [MAX_STREAMS];
  bit st_busy_start [MAX_STREAMS];
  bit st_tbusy_start [MAX_STREAMS];
  longint st_request_cycle [MAX_STREAMS];

  // Kept fails are decided at the pins: a fail from the third cycle after it is presented, and
  // its end at the sop beat whose number reaches it. Only a kept fail that changes while a write
  // to enter RUN is in flight leaves the outcome open, and the failed bit read back decides it.
  bit st_refail_start [MAX_STREAMS];
  bit st_refail_read [MAX_STREAMS];
  bit st_refail_value [MAX_STREAMS];

  // TLPs since the last core reset
  tog_tlp all [$];
  tog_tlp fifo [$];
  // Associative, because Verilator drops pushes to a fixed array of queues inside a class.
  tog_tlp class_q [int][$];
  tog_tlp sid_q [int][$];
  tog_tlp open_in;
  tog_tlp open_out;
  bit junk_out;
  longint arrivals;

  // verdicts before their third cycle
  longint vd_cycle [$];
  bit vd_pass [$];
  logic [1:0] vd_class [$];
  logic [7:0] vd_sid [$];
  logic [15:0] vd_seq [$];

  // Beats and verdicts held back while the place of a write among them is open. Once the
  // read-back shows which order the gate took, they are replayed with the write in its place.
  bit deferring;
  longint deferred_cycle [$];
  tog_tlp deferred_tlp [$];
  int deferred_beat [$];
  bit deferred_pass [$];
  logic [1:0] deferred_class [$];
  logic [7:0] deferred_sid [$];
  logic [15:0] deferred_seq [$];

  // Counters. Discards that may land in COUNT[3] or COUNT[5] are checked as a sum.
  int unsigned count [6];
  int unsigned class3_verdicts;
  int trace_sid;
  int unsigned discards_in;
  int unsigned discards_purge;
  int unsigned discards_either;

  // expected log, oldest first
  logic [2:0] log_code [$];
  int log_entry [$];
  logic [15:0] log_info [$];
  logic [15:0] log_mask [$];
  int unsigned logged;
  logic [4:0] irq_events;

  // ECC_INJECT arm (0 none, 1 single, 2 double)
  int arm_kind;
  int arm_beat;

  function new(int port_value);
    port = port_value;
    num_streams = MAX_STREAMS;
    now = 0;
    errors = 0;
    shown = 0;
    notes = 0;
    arrivals = 0;
    trace_sid = -1;
    for (int e = 0; e < MAX_STREAMS; e++) begin
      st_bind_epoch[e] = 0;
      st_run_epoch[e] = 0;
    end
    reset_state();
  endfunction

  function void set_streams(int n);
    num_streams = (n > MAX_STREAMS) ? MAX_STREAMS : n;
  endfunction

  function void fail(string message);
    errors++;
    if (shown < 12)
      $display("ERROR cycle %0d port %0d: %s", now, port, message);
    else if (shown == 12)
      $display("ERROR port %0d: further errors of this port are counted, not shown", port);
    shown++;
  endfunction

  function void trace(logic [7:0] sid, string message);
    if (trace_sid == int'(sid) || trace_sid == 256)
      $display("TRACE cycle %0d port %0d sid 0x%02h: %s", now, port, sid, message);
  endfunction

  // faults of the bench itself
  function void bench_fault(string message);
    errors++;
    $display("ERROR cycle %0d port %0d: bench: %s", now, port, message);
  endfunction

  static function bit seq_le(logic [15:0] a, logic [15:0] b);
    logic [15:0] diff;
    diff = b - a;
    return !diff[15];
  endfunction

  // reset values
  function void reset_state();
    for (int e = 0; e < MAX_STREAMS; e++) begin
      st_sid[e] = 8'd0;
      st_bound[e] = 1'b0;
      st_state[e] = 2'd0;
      st_failed[e] = 1'b0;
      st_frozen[e] = 1'b0;
      st_frozen_known[e] = 1'b1;
      for (int k = 0; k < 3; k++) begin
        st_last[e][k] = 16'd0;
        st_mark[e][k] = 16'd0;
        st_limit[e][k] = 16'd0;
        st_fail_kept[e][k] = 1'b0;
        st_fail_mark[e][k] = 16'd0;
      end
      st_bind_epoch[e] = st_bind_epoch[e] + 1;
      st_run_epoch[e] = st_run_epoch[e] + 1;
      st_purge_cycle[e] = -1000000;
      st_pending[e] = 1'b0;
      st_pending_value[e] = 11'd0;
      st_busy_start[e] = 1'b0;
      st_tbusy_start[e] = 1'b0;
      st_request_cycle[e] = 0;
      st_refail_start[e] = 1'b0;
      st_refail_read[e] = 1'b0;
      st_refail_value[e] = 1'b0;
    end
    all.delete();
    fifo.delete();
    class_q.delete();
    sid_q.delete();
    open_in = null;
    open_out = null;
    junk_out = 1'b0;
    vd_cycle.delete();
    vd_pass.delete();
    vd_class.delete();
    vd_sid.delete();
    vd_seq.delete();
    deferring = 1'b0;
    deferred_cycle.delete();
    deferred_tlp.delete();
    deferred_beat.delete();
    deferred_pass.delete();
    deferred_class.delete();
    deferred_sid.delete();
    deferred_seq.delete();
    for (int k = 0; k < 6; k++)
      count[k] = 0;
    discards_in = 0;
    discards_purge = 0;
    discards_either = 0;
    class3_verdicts = 0;
    active = 1'b0;
    log_code.delete();
    log_entry.delete();
    log_info.delete();
    log_mask.delete();
    logged = 0;
    irq_events = 5'd0;
    arm_kind = 0;
    arm_beat = 0;
  endfunction

  // core reset loses every TLP
  function void core_reset();
    foreach (all[i])
      if (!all[i].done())
        all[i].status = tog_tlp::LOST;
    reset_state();
  endfunction

  function int lookup(logic [7:0] sid);
    for (int e = 0; e < num_streams; e++)
      if (st_bound[e] && st_sid[e] == sid)
        return e;
    return -1;
  endfunction

  // holds for writes in flight
  static function bit is_binding(logic [10:0] old_value, logic [10:0] new_value);
    if (old_value[8] != new_value[8])
      return 1'b1;
    return old_value[8] && old_value[7:0] != new_value[7:0];
  endfunction

  function logic [10:0] entry_value(int e);
    return {st_state[e], st_bound[e], st_sid[e]};
  endfunction

  function bit sop_allowed(logic [7:0] sid, logic t);
    for (int e = 0; e < num_streams; e++) begin
      if (st_pending[e] && (st_sid[e] == sid || st_pending_value[e][7:0] == sid)) begin
        if (t || is_binding(entry_value(e), st_pending_value[e]))
          return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // a sop taken after a write's request that could retag it
  function bit sop_in_window(logic [7:0] sid, logic t);
    for (int e = 0; e < num_streams; e++) begin
      if (st_pending[e] && now >= st_request_cycle[e] &&
          (st_sid[e] == sid || st_pending_value[e][7:0] == sid)) begin
        if (t || is_binding(entry_value(e), st_pending_value[e]))
          return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function bit verdict_allowed(logic [7:0] sid);
    for (int e = 0; e < num_streams; e++)
      if (st_pending[e] && (st_sid[e] == sid || st_pending_value[e][7:0] == sid))
        return 1'b0;
    return 1'b1;
  endfunction

  // verdicts
  function void verdict(bit pass, logic [1:0] cls, logic [7:0] sid, logic [15:0] seq);
    active = 1'b1;
    if (deferring) begin
      defer_event(null, 0, pass, cls, sid, seq);
      return;
    end
    vd_cycle.push_back(now);
    vd_pass.push_back(pass);
    vd_class.push_back(cls);
    vd_sid.push_back(sid);
    vd_seq.push_back(seq);
  endfunction

  // verdicts taking effect
  function void tick();
    if (deferring)
      return;
    while (vd_cycle.size() > 0 && vd_cycle[0] + 3 <= now) begin
      apply_verdict(vd_pass[0], vd_class[0], vd_sid[0], vd_seq[0], vd_cycle[0]);
      void'(vd_cycle.pop_front());
      void'(vd_pass.pop_front());
      void'(vd_class.pop_front());
      void'(vd_sid.pop_front());
      void'(vd_seq.pop_front());
    end
  endfunction

  function void apply_verdict(bit pass, logic [1:0] cls, logic [7:0] sid, logic [15:0] seq,
                              longint presented);
    int e;
    trace(sid, $sformatf("verdict %s class %0d seq %0d applies", pass ? "pass" : "fail", cls, seq));
    if (cls == 2'd3) begin
      count[0]++;
      class3_verdicts++;
      return;
    end
    e = lookup(sid);
    if (e < 0) begin
      count[0]++;
      return;
    end
    if (st_pending[e] && presented >= st_request_cycle[e])
      bench_fault($sformatf("verdict for sid 0x%02h while a write to entry %0d is in flight", sid, e));
    if (pass) begin
      if (seq_le(st_mark[e][cls], seq))
        st_mark[e][cls] = seq;
    end
    else if (st_state[e] == RUN && !st_failed[e]) begin
      st_failed[e] = 1'b1;
      freeze(e, now - 3);
      log_push(3'd1, e, seq, 16'hFFFF);
      irq_events[0] = 1'b1;
    end
    else begin
      count[1]++;
    end

    // a fail ahead of the numbers is kept until they reach it
    if (!pass && !seq_le(seq, st_last[e][cls]) &&
        (!st_fail_kept[e][cls] || seq_le(st_fail_mark[e][cls], seq))) begin
      st_fail_kept[e][cls] = 1'b1;
      st_fail_mark[e][cls] = seq;
      trace(sid, $sformatf("fail class %0d seq %0d kept, last number %0d", cls, seq, st_last[e][cls]));
    end
  endfunction

  function bit fail_kept(int e);
    for (int k = 0; k < 3; k++)
      if (st_fail_kept[e][k])
        return 1'b1;
    return 1'b0;
  endfunction

  // Freeze on a fail or on leaving RUN. A TLP still arriving is judged against the limit at its
  // eop, and a discard whose eop came after the fail was presented may be counted at ingress or
  // by the purge.
  function void freeze(int e, longint presented);
    bit touched;
    int q;
    tog_tlp x;
    for (int k = 0; k < 3; k++)
      st_limit[e][k] = st_mark[e][k];
    st_frozen[e] = 1'b1;
    st_frozen_known[e] = 1'b1;
    touched = 1'b0;
    trace(st_sid[e], $sformatf("freeze, limits %0d %0d %0d", st_limit[e][0], st_limit[e][1], st_limit[e][2]));
    for (int k = 0; k < 3; k++) begin
      q = e * 3 + k;
      for (int i = 0; i < class_q[q].size(); i++) begin
        x = class_q[q][i];
        if (x.done() || x.frozen)
          continue;
        x.frozen = 1'b1;
        x.frozen_ok = seq_le(x.seq, st_limit[e][k]);
        touched = 1'b1;
        if (x.status == tog_tlp::HELD && !x.frozen_ok) begin
          trace(x.sid, $sformatf("purge id %0d seq %0d, eop at cycle %0d", x.id, x.seq, x.eop_cycle));
          x.status = tog_tlp::DISCARDED;
          x.done_cycle = now;
          if (x.eop_cycle > presented)
            discards_either++;
          else
            discards_purge++;
        end
        else if (x.status == tog_tlp::ARRIVING && !x.frozen_ok) begin
          // judged against the limit once its eop is taken
          x.discard_at_eop = 1'b1;
        end
      end
    end
    if (touched)
      st_purge_cycle[e] = now;
  endfunction

  function void log_push(logic [2:0] code, int e, logic [15:0] info, logic [15:0] mask);
    log_code.push_back(code);
    log_entry.push_back(e);
    log_info.push_back(info);
    log_mask.push_back(mask);
    logged++;
  endfunction

  function int log_required();
    return log_code.size();
  endfunction

  // Match one entry read from the log. Events close in time may come in either order.
  function bit log_match(logic [31:0] value);
    int limit;
    limit = (log_code.size() < 3) ? log_code.size() : 3;
    for (int i = 0; i < limit; i++) begin
      if (value[31:29] == log_code[i] && int'(value[26:22]) == log_entry[i] &&
          value[21:16] == 6'd0 && ((value[15:0] ^ log_info[i]) & log_mask[i]) == 16'd0) begin
        log_code.delete(i);
        log_entry.delete(i);
        log_info.delete(i);
        log_mask.delete(i);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // newest events, lost because the log was full when they came
  function int log_drop_newest(int n);
    int dropped;
    dropped = 0;
    while (dropped < n && log_code.size() > 0) begin
      void'(log_code.pop_back());
      void'(log_entry.pop_back());
      void'(log_info.pop_back());
      void'(log_mask.pop_back());
      dropped++;
    end
    return dropped;
  endfunction

  function void log_clear();
    log_code.delete();
    log_entry.delete();
    log_info.delete();
    log_mask.delete();
  endfunction

  function string log_describe();
    if (log_code.size() == 0)
      return "none";
    return $sformatf("code %0d entry %0d info 0x%04h", log_code[0], log_entry[0], log_info[0]);
  endfunction

  // ingress
  function void ingress_beat(tog_tlp tlp, int k);
    if (deferring) begin
      if (k == 0)
        tlp.sop_cycle = now;
      defer_event(tlp, k, 1'b0, 2'd0, 8'd0, 16'd0);
      return;
    end
    if (k == 0)
      ingress_sop(tlp);
    else if (open_in != tlp)
      bench_fault($sformatf("beat %0d of %s is not of the TLP arriving", k, tlp.describe()));
    tlp.beats_in = k + 1;
    if (k == tlp.beats - 1)
      ingress_eop(tlp);
  endfunction

  function void ingress_sop(tog_tlp tlp);
    int e;
    if (open_in != null)
      bench_fault("a sop inside a TLP");
    if (sop_in_window(tlp.sid, tlp.t))
      bench_fault($sformatf("%s started while a write to its stream is in flight", tlp.describe()));
    open_in = tlp;
    active = 1'b1;
    tlp.sop_cycle = now;
    tlp.arrival = arrivals;
    arrivals++;
    all.push_back(tlp);
    e = lookup(tlp.sid);
    tlp.entry = e;
    if (e >= 0) begin
      st_last[e][tlp.cls] = st_last[e][tlp.cls] + 16'd1;
      tlp.seq = st_last[e][tlp.cls];
      if (st_fail_kept[e][tlp.cls] && tlp.seq == st_fail_mark[e][tlp.cls])
        st_fail_kept[e][tlp.cls] = 1'b0;
      if ((st_state[e] != RUN || st_failed[e]) && seq_le(st_mark[e][tlp.cls], tlp.seq))
        st_mark[e][tlp.cls] = tlp.seq;
      tlp.bind_epoch = st_bind_epoch[e];
      tlp.run_epoch = st_run_epoch[e];
      if (tlp.seq != tlp.engine_seq && notes < 4) begin
        $display("NOTE cycle %0d port %0d: gate number %0d and engine count %0d differ for %s", now,
                 port, tlp.seq, tlp.engine_seq, tlp.describe());
        notes++;
      end
      if (tlp.t && st_state[e] == RUN) begin
        if (st_failed[e]) begin
          tlp.discard_in = 1'b1;
          tlp.status = tog_tlp::DISCARDED;
          tlp.done_cycle = now;
          count[3]++;
          discards_in++;
        end
        else begin
          tlp.trusted = 1'b1;
        end
      end
    end
    if (arm_kind != 0 && tlp.has_data && !tlp.discard_in) begin
      if (tlp.beats > arm_beat) begin
        tlp.inject_kind = arm_kind;
        tlp.inject_beat = arm_beat;
      end
      arm_kind = 0;
    end
    trace(tlp.sid, $sformatf("sop %s", tlp.describe()));
    if (tlp.discard_in)
      return;
    tlp.status = tog_tlp::ARRIVING;
    sid_q[int'(tlp.sid)].push_back(tlp);
    if (tlp.trusted)
      class_q[e * 3 + int'(tlp.cls)].push_back(tlp);
    else
      fifo.push_back(tlp);
  endfunction

  function void ingress_eop(tog_tlp tlp);
    int e;
    trace(tlp.sid, $sformatf("eop id %0d", tlp.id));
    tlp.eop_cycle = now;
    open_in = null;
    if (tlp.discard_in)
      return;
    e = tlp.entry;
    if (tlp.trusted && !tlp.frozen && st_pending[e] && st_state[e] == RUN &&
        st_pending_value[e][10:9] != RUN) begin
      // A covered TLP stays covered by the limit that the pending write will take.
      if (!seq_le(tlp.seq, st_mark[e][tlp.cls]))
        tlp.discard_at_eop = 1'b1;
    end
    if (tlp.trusted && tlp.discard_at_eop) begin
      tlp.status = tog_tlp::DISCARDED;
      tlp.done_cycle = now;
      discards_either++;
      return;
    end
    if (tlp.status == tog_tlp::ARRIVING)
      tlp.status = tog_tlp::HELD;
  endfunction

  // egress, with the TLP that a sop header names
  function void egress_beat(tog_tlp tlp, bit sop, bit eop, bit t, logic [7:0] sid, logic [127:0] hdr,
                            logic [511:0] data);
    tog_tlp x;
    int k;
    logic [511:0] want;
    if (deferring)
      bench_fault("egress beat while the port's events are held back");
    if (junk_out) begin
      if (sop)
        fail("sop beat inside a TLP");
      if (eop)
        junk_out = 1'b0;
      return;
    end
    if (open_out == null) begin
      if (!sop) begin
        fail("egress beat without sop outside a TLP");
        return;
      end
      if (tlp == null) begin
        fail($sformatf("egress TLP that was never sent, header id %0d", hdr[95:64]));
        junk_out = !eop;
        return;
      end
      if (tlp.port != port) begin
        fail($sformatf("egress TLP of port %0d, header id %0d", tlp.port, hdr[95:64]));
        junk_out = !eop;
        return;
      end
      egress_start(tlp, t, sid, hdr);
      open_out = tlp;
    end
    else begin
      if (sop)
        fail($sformatf("sop beat inside %s", open_out.describe()));
      if (hdr != 128'd0)
        fail($sformatf("header not 0 on beat %0d of %s", open_out.beats_out, open_out.describe()));
      if (t != open_out.trusted || sid != open_out.sid)
        fail($sformatf("t or sid changed inside %s", open_out.describe()));
    end

    x = open_out;
    k = x.beats_out;
    if (k >= x.beats_in)
      fail($sformatf("beat %0d of %s left before it arrived", k, x.describe()));
    want = x.has_data ? tog_tlp::beat_data(x.id, k) : 512'd0;
    if (x.inject_kind == 2 && x.inject_beat == k) begin
      if (data != want && data != (want ^ 512'd3) && data != (want ^ (512'd3 << 448)))
        fail($sformatf("data of beat %0d of %s differ beyond the injected error", k, x.describe()));
      double_error(x);
    end
    else if (data != want) begin
      fail($sformatf("data of beat %0d of %s differ", k, x.describe()));
    end
    if (x.inject_kind == 1 && x.inject_beat == k)
      count[2]++;
    x.beats_out = k + 1;
    if (eop != (k == x.beats - 1))
      fail($sformatf("eop %0d on beat %0d of %s", eop, k, x.describe()));
    if (eop || k == x.beats - 1) begin
      x.status = tog_tlp::DELIVERED;
      x.done_cycle = now;
      count[4]++;
      open_out = null;
      junk_out = !eop;
    end
  endfunction

  function void egress_start(tog_tlp tlp, bit t, logic [7:0] sid, logic [127:0] hdr);
    logic [127:0] want;
    case (tlp.status)
      tog_tlp::QUEUED:
        fail($sformatf("%s left before it was offered", tlp.describe()));
      tog_tlp::LEAVING, tog_tlp::DELIVERED:
        fail($sformatf("%s left a second time", tlp.describe()));
      tog_tlp::DISCARDED:
        fail($sformatf("%s left after it was discarded (cycle %0d)", tlp.describe(), tlp.done_cycle));
      tog_tlp::LOST:
        fail($sformatf("%s left after a core reset", tlp.describe()));
      default: ;
    endcase
    want = tlp.hdr;
    if (tlp.inject_kind == 2 && tlp.inject_beat == 0)
      want[110] = 1'b1;
    if (hdr != want)
      fail($sformatf("header of %s differs: 0x%032h, sent 0x%032h", tlp.describe(), hdr, want));
    if (sid != tlp.sid)
      fail($sformatf("sid 0x%02h on egress for %s", sid, tlp.describe()));
    if (t != tlp.trusted)
      fail($sformatf("eg_t %0d for %s", t, tlp.describe()));
    if (tlp.trusted)
      check_trusted(tlp);
    else
      check_untrusted(tlp);
    tlp.status = tog_tlp::LEAVING;
    tlp.out_cycle = now;
    tlp.out_t = t;
    trace(tlp.sid, $sformatf("egress %s", tlp.describe()));
  endfunction

  function void check_untrusted(tog_tlp tlp);
    int i;
    while (fifo.size() > 0) begin
      if (!fifo[0].done())
        break;
      void'(fifo.pop_front());
    end
    if (fifo.size() > 0 && fifo[0] == tlp) begin
      void'(fifo.pop_front());
      return;
    end
    if (fifo.size() > 0)
      fail($sformatf("untrusted %s left ahead of the older untrusted %s", tlp.describe(),
                     fifo[0].describe()));
    for (i = 0; i < fifo.size(); i++)
      if (fifo[i] == tlp)
        break;
    if (i < fifo.size())
      fifo.delete(i);
  endfunction

  function void check_trusted(tog_tlp tlp);
    int e;
    int q;
    int i;
    int key;
    bit ok;
    tog_tlp x;
    e = tlp.entry;
    if (tlp.status != tog_tlp::HELD)
      fail($sformatf("trusted %s left before its eop was taken", tlp.describe()));

    // cover and frozen limit
    if (tlp.frozen)
      ok = tlp.frozen_ok;
    else if (tlp.bind_epoch != st_bind_epoch[e] || tlp.run_epoch != st_run_epoch[e])
      ok = 1'b0;
    else
      ok = seq_le(tlp.seq, st_mark[e][tlp.cls]);
    if (!ok)
      fail($sformatf("trusted %s released without cover: mark %0d, limit %0d, frozen %0d",
                     tlp.describe(), st_mark[e][tlp.cls], st_limit[e][tlp.cls], tlp.frozen));

    // order in stream and class
    q = e * 3 + int'(tlp.cls);
    while (class_q[q].size() > 0 && class_q[q][0] != tlp) begin
      x = class_q[q][0];
      if (x.done()) begin
        void'(class_q[q].pop_front());
      end
      else begin
        break;
      end
    end
    if (class_q[q].size() > 0 && class_q[q][0] == tlp) begin
      void'(class_q[q].pop_front());
    end
    else begin
      if (class_q[q].size() > 0)
        fail($sformatf("trusted %s left ahead of the older %s of its stream and class", tlp.describe(),
                       class_q[q][0].describe()));
      for (i = 0; i < class_q[q].size(); i++)
        if (class_q[q][i] == tlp)
          break;
      if (i < class_q[q].size())
        class_q[q].delete(i);
    end

    // older untrusted and posted TLPs
    key = int'(tlp.sid);
    while (sid_q[key].size() > 0) begin
      if (!sid_q[key][0].done())
        break;
      void'(sid_q[key].pop_front());
    end
    for (int j = 0; j < sid_q[key].size(); j++) begin
      x = sid_q[key][j];
      if (x == tlp)
        break;
      if (x.done())
        continue;
      if (!x.trusted) begin
        fail($sformatf("trusted %s left ahead of the older untrusted %s of its stream", tlp.describe(),
                       x.describe()));
      end
      else if (tlp.cls != tog_tlp::POSTED && x.cls == tog_tlp::POSTED) begin
        fail($sformatf("trusted %s left ahead of the older posted %s of its stream", tlp.describe(),
                       x.describe()));
      end
    end
    if (sid_q[key].size() > 256)
      compact_sid(key);
  endfunction

  function void compact_sid(int key);
    tog_tlp kept [$];
    tog_tlp x;
    for (int i = 0; i < sid_q[key].size(); i++) begin
      x = sid_q[key][i];
      if (!x.done() && x.status != tog_tlp::LEAVING)
        kept.push_back(x);
    end
    sid_q[key] = kept;
  endfunction

  // double-bit error at egress
  function void double_error(tog_tlp x);
    int e;
    e = x.entry;
    log_push(3'd3, (e >= 0) ? e : 0, 16'd0, 16'hFE00);
    irq_events[2] = 1'b1;
    if (e >= 0 && st_bind_epoch[e] == x.bind_epoch && st_state[e] == RUN && !st_failed[e]) begin
      st_failed[e] = 1'b1;
      freeze(e, now);
    end
  endfunction

  // TLPs the gate still owes
  function int owed(bit report);
    bit posted_blocked [256];
    bit class_blocked [256][3];
    bit must;
    bit ok;
    int n;
    int e;
    tog_tlp x;
    n = 0;
    for (int s = 0; s < 256; s++) begin
      posted_blocked[s] = 1'b0;
      for (int k = 0; k < 3; k++)
        class_blocked[s][k] = 1'b0;
    end
    foreach (all[i]) begin
      x = all[i];
      if (x.status == tog_tlp::LOST || x.status == tog_tlp::DISCARDED || x.discard_in)
        continue;
      if (!x.trusted) begin
        must = 1'b1;
      end
      else begin
        e = x.entry;
        if (x.frozen)
          ok = x.frozen_ok;
        else if (x.bind_epoch != st_bind_epoch[e] || x.run_epoch != st_run_epoch[e])
          ok = 1'b0;
        else
          ok = seq_le(x.seq, st_mark[e][x.cls]);
        must = ok && !class_blocked[x.sid][x.cls] &&
               (x.cls == tog_tlp::POSTED || !posted_blocked[x.sid]);
        if (!must) begin
          class_blocked[x.sid][x.cls] = 1'b1;
          if (x.cls == tog_tlp::POSTED)
            posted_blocked[x.sid] = 1'b1;
        end
      end
      if (must && x.status != tog_tlp::DELIVERED) begin
        n++;
        if (report)
          fail($sformatf("%s should have left (arrived cycle %0d, eop %0d)", x.describe(), x.sop_cycle,
                         x.eop_cycle));
      end
    end
    return n;
  endfunction

  // end of a run
  function void final_check();
    void'(owed(1'b1));
    if (open_out != null)
      fail($sformatf("%s still leaving at the end", open_out.describe()));
  endfunction

  // busy, certain or possible
  function bit stream_busy(int e, bit trusted_only, bit certain);
    tog_tlp x;
    int key;
    int beats;
    bit any;
    if (!st_bound[e])
      return 1'b0;
    beats = 0;
    any = 1'b0;
    key = int'(st_sid[e]);
    for (int i = 0; i < sid_q[key].size(); i++) begin
      x = sid_q[key][i];
      if (x.done() || x.entry != e || x.bind_epoch != st_bind_epoch[e])
        continue;
      if (trusted_only && !x.trusted)
        continue;
      if (x.status == tog_tlp::ARRIVING)
        return 1'b1;
      any = 1'b1;
      beats += x.beats - x.beats_out;
    end
    if (!certain)
      return any || now - st_purge_cycle[e] < longint'(PURGE_GRACE);
    return beats > STATION_BEATS;
  endfunction

  // STREAM writes
  function void hold_begin(int e, logic [10:0] value);
    st_pending[e] = 1'b1;
    st_request_cycle[e] = now + 1000000;
    st_pending_value[e] = value;
  endfunction

  function void cfg_start(int e);
    st_request_cycle[e] = now;
    st_busy_start[e] = stream_busy(e, 1'b0, 1'b0);
    st_tbusy_start[e] = stream_busy(e, 1'b1, 1'b0);
    st_refail_start[e] = fail_kept(e);
    st_refail_read[e] = 1'b0;
  endfunction

  // whether an entry into RUN fails the stream again cannot be told before the read-back
  function bit refail_open(int e);
    logic [10:0] old_value;
    logic [10:0] new_value;
    old_value = entry_value(e);
    new_value = st_pending_value[e];
    if (is_binding(old_value, new_value) || new_value[10:9] != RUN || old_value[10:9] == RUN)
      return 1'b0;
    return st_refail_start[e] != fail_kept(e);
  endfunction

  function void refail_seen(int e, bit failed);
    st_refail_read[e] = 1'b1;
    st_refail_value[e] = failed;
  endfunction

  // outcome: 0 accept, 1 refuse, 2 either
  function int cfg_decide(int e);
    logic [10:0] old_value;
    logic [10:0] new_value;
    bit binding;
    bit enter;
    bit refuse;
    bit accept;
    old_value = entry_value(e);
    new_value = st_pending_value[e];
    binding = is_binding(old_value, new_value);
    enter = new_value[10:9] == RUN && old_value[10:9] != RUN;
    if (!binding && !enter)
      return 0;
    refuse = (binding && stream_busy(e, 1'b0, 1'b1)) || (enter && stream_busy(e, 1'b1, 1'b1));
    accept = (!binding || !st_busy_start[e]) && (!enter || !st_tbusy_start[e]);
    if (refuse && accept)
      bench_fault($sformatf("entry %0d is busy at the acknowledge but was idle at the request", e));
    if (refuse)
      return 1;
    if (accept)
      return 0;
    return 2;
  endfunction

  function void cfg_apply(int e, bit accepted);
    int key;
    logic [10:0] old_value;
    logic [10:0] new_value;
    bit binding;
    bit enter;
    bit leave;
    bit refail;
    tog_tlp x;
    old_value = entry_value(e);
    new_value = st_pending_value[e];
    st_pending[e] = 1'b0;
    trace(st_sid[e], $sformatf("write 0x%03h over 0x%03h %s", new_value, old_value,
                               accepted ? "accepted" : "refused"));
    if (!accepted) begin
      log_push(3'd4, e, {5'd0, new_value}, 16'hFFFF);
      irq_events[3] = 1'b1;
      return;
    end
    binding = is_binding(old_value, new_value);
    enter = new_value[10:9] == RUN && old_value[10:9] != RUN;
    leave = old_value[10:9] == RUN && new_value[10:9] != RUN;

    if (leave && !st_failed[e]) begin
      freeze(e, now);
      log_push(3'd2, e, 16'd0, 16'hFFFF);
      irq_events[1] = 1'b1;
    end

    if (binding) begin
      // old binding keeps its cover
      if (st_bound[e]) begin
        key = int'(st_sid[e]);
        for (int i = 0; i < sid_q[key].size(); i++) begin
          x = sid_q[key][i];
          if (!x.done() && x.trusted && x.entry == e && !x.frozen) begin
            x.frozen = 1'b1;
            x.frozen_ok = seq_le(x.seq, st_mark[e][x.cls]);
          end
        end
      end
      st_bind_epoch[e] = st_bind_epoch[e] + 1;
      for (int k = 0; k < 3; k++) begin
        st_last[e][k] = 16'd0;
        st_mark[e][k] = 16'd0;
        st_limit[e][k] = 16'd0;
        st_fail_kept[e][k] = 1'b0;
      end
      st_failed[e] = 1'b0;

      // a binding ends a freeze, unless the same write leaves RUN
      st_frozen[e] = leave;
      st_frozen_known[e] = 1'b1;
    end

    if (enter) begin
      st_failed[e] = 1'b0;
      st_frozen[e] = 1'b0;
      st_frozen_known[e] = 1'b1;
      for (int k = 0; k < 3; k++)
        if (seq_le(st_mark[e][k], st_last[e][k]))
          st_mark[e][k] = st_last[e][k];
      st_run_epoch[e] = st_run_epoch[e] + 1;
      refail = st_refail_read[e] ? st_refail_value[e] : fail_kept(e);
      if (refail) begin
        // A fail kept for TLPs not yet numbered fails the stream at once, since they would
        // arrive trusted. Which class's fail is logged is open when the outcome was.
        if (st_refail_read[e]) begin
          log_push(3'd1, e, 16'd0, 16'h0000);
        end
        else begin
          for (int k = 0; k < 3; k++) begin
            if (st_fail_kept[e][k]) begin
              log_push(3'd1, e, st_fail_mark[e][k], 16'hFFFF);
              break;
            end
          end
        end
        st_failed[e] = 1'b1;
        freeze(e, now);
        irq_events[0] = 1'b1;
      end
    end

    st_sid[e] = new_value[7:0];
    st_bound[e] = new_value[8];
    st_state[e] = new_value[10:9];
  endfunction

  // events held back
  function void defer_begin();
    deferring = 1'b1;
  endfunction

  function void defer_event(tog_tlp tlp, int k, bit pass, logic [1:0] cls, logic [7:0] sid, logic [15:0] seq);
    deferred_cycle.push_back(now);
    deferred_tlp.push_back(tlp);
    deferred_beat.push_back(k);
    deferred_pass.push_back(pass);
    deferred_class.push_back(cls);
    deferred_sid.push_back(sid);
    deferred_seq.push_back(seq);
  endfunction

  // A write accepted at the start of cycle write_at, ahead of that cycle's verdicts and beats.
  // A verdict presented in cycle v acts in v + 3 and a sop beat in its own cycle, so the write
  // comes first when write_at is at most v + 3 or the sop's cycle.
  function void replay(int e, logic [10:0] value, longint write_at);
    longint last;
    longint c;
    int i;
    bit written;
    last = now;
    deferring = 1'b0;
    c = write_at;
    if (deferred_cycle.size() > 0 && deferred_cycle[0] < c)
      c = deferred_cycle[0];
    if (vd_cycle.size() > 0 && vd_cycle[0] + 3 < c)
      c = vd_cycle[0] + 3;
    i = 0;
    written = 1'b0;
    while (c <= last) begin
      now = c;
      if (!written && c >= write_at) begin
        write_in_place(e, value);
        written = 1'b1;
      end
      tick();
      while (i < deferred_cycle.size() && deferred_cycle[i] == c) begin
        if (deferred_tlp[i] != null)
          ingress_beat(deferred_tlp[i], deferred_beat[i]);
        else
          verdict(deferred_pass[i], deferred_class[i], deferred_sid[i], deferred_seq[i]);
        i++;
      end
      c++;
    end
    now = last;
    if (!written)
      write_in_place(e, value);
    deferred_cycle.delete();
    deferred_tlp.delete();
    deferred_beat.delete();
    deferred_pass.delete();
    deferred_class.delete();
    deferred_sid.delete();
    deferred_seq.delete();
  endfunction

  function void write_in_place(int e, logic [10:0] value);
    st_pending[e] = 1'b1;
    st_pending_value[e] = value;
    st_refail_read[e] = 1'b0;
    cfg_apply(e, 1'b1);
  endfunction

  // stream activity since a cycle
  function bit busy_window(int e, bit trusted_only, longint since);
    tog_tlp x;
    if (now - st_purge_cycle[e] < longint'(PURGE_GRACE) + (now - since))
      return 1'b1;
    foreach (all[i]) begin
      x = all[i];
      if (x.entry != e || x.bind_epoch != st_bind_epoch[e])
        continue;
      if (trusted_only && !x.trusted && !x.discard_in)
        continue;
      if (!x.done() || x.done_cycle >= since || x.eop_cycle == 0 || x.eop_cycle >= since)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // STREAM reads. The busy bits lag by the register path, so they are judged only where they hold
  // over the whole access.
  function void check_stream_read(int e, logic [31:0] value, longint since, bit busy_before,
                                  bit tbusy_before);
    bit busy_certain;
    bit busy_possible;
    bit tbusy_certain;
    bit tbusy_possible;
    if (value[10:0] != entry_value(e))
      fail($sformatf("STREAM[%0d] reads 0x%03h, expected 0x%03h", e, value[10:0], entry_value(e)));
    if (value[18] != st_failed[e])
      fail($sformatf("STREAM[%0d] failed bit %0d, expected %0d", e, value[18], st_failed[e]));
    if (st_frozen_known[e] && value[19] != st_frozen[e])
      fail($sformatf("STREAM[%0d] frozen bit %0d, expected %0d", e, value[19], st_frozen[e]));
    busy_certain = busy_before && stream_busy(e, 1'b0, 1'b1);
    tbusy_certain = tbusy_before && stream_busy(e, 1'b1, 1'b1);
    busy_possible = busy_window(e, 1'b0, since);
    tbusy_possible = busy_window(e, 1'b1, since);
    if ((busy_certain && !value[16]) || (!busy_possible && value[16]))
      fail($sformatf("STREAM[%0d] busy bit %0d", e, value[16]));
    if ((tbusy_certain && !value[17]) || (!tbusy_possible && value[17]))
      fail($sformatf("STREAM[%0d] trusted_busy bit %0d", e, value[17]));
  endfunction

  // counters at a quiet point
  function void check_counters(int unsigned value [6]);
    int unsigned either;
    for (int k = 0; k < 6; k++) begin
      if (k == 3 || k == 5)
        continue;
      if (value[k] != count[k])
        fail($sformatf("COUNT[%0d] is %0d, expected %0d (%0d verdicts of class 3)", k, value[k], count[k],
                       class3_verdicts));
    end
    either = discards_in + discards_purge + discards_either;
    if (value[3] < discards_in || value[5] < discards_purge || value[3] + value[5] != either)
      fail($sformatf("COUNT[3] %0d and COUNT[5] %0d, expected %0d at ingress, %0d by purge and %0d in either",
                     value[3], value[5], discards_in, discards_purge, discards_either));
  endfunction

  // COUNT[5] once every purge so far has ended
  function bit purges_counted(int unsigned value);
    return value >= discards_purge && value <= discards_purge + discards_either;
  endfunction

  function string purges_describe();
    return $sformatf("%0d purged, %0d more at ingress or by purge", discards_purge, discards_either);
  endfunction

  function void clear_counters();
    for (int k = 0; k < 6; k++)
      count[k] = 0;
    discards_in = 0;
    discards_purge = 0;
    discards_either = 0;
  endfunction

endclass
