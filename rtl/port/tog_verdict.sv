// Verdict tracker: stream table, verified marks, failed and frozen flags, error events.
// Verdicts and configuration writes are registered at the partition edge. A verdict takes
// effect in the next cycle, together with data errors and the commit of a configuration
// write, and it is judged by the entry as it was, so the write applies on top of it. Every
// stream compares its three marks with the verdict's while the lookup runs, which fits lookup
// and update into one cycle, and while a stream is frozen its mark output holds as the limit.
// A fail ahead of the numbers is kept until they reach it, and fails the stream again if it
// enters RUN before then, counting every fail up to the commit and every number before it.
// Outside RUN and while failed, each mark follows its class's numbers.
module tog_verdict
  import tog_pkg::*;
#(
  parameter int NUM_STREAMS = 24
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           test_mode,

  // verdict pins
  input  logic                           vd_valid,
  input  logic                           vd_pass,
  input  logic [1:0]                     vd_class,
  input  logic [SID_W-1:0]               vd_sid,
  input  logic [SEQ_W-1:0]               vd_seq,

  // configuration writes
  input  logic                           cfg_valid,
  input  logic [STREAM_W-1:0]            cfg_stream,
  input  logic [10:0]                    cfg_value,
  output logic                           cfg_done,
  output logic                           cfg_refused,

  // status
  output logic [NUM_STREAMS-1:0]         st_busy,
  output logic [NUM_STREAMS-1:0]         st_trusted_busy,
  output logic [NUM_STREAMS-1:0]         st_failed,
  output logic [NUM_STREAMS-1:0]         st_frozen,

  // stream table
  output logic [NUM_STREAMS-1:0]         tbl_bound,
  output logic [NUM_STREAMS*SID_W-1:0]   tbl_sid,
  output logic [NUM_STREAMS-1:0]         tbl_run,
  output logic [NUM_STREAMS-1:0]         tbl_frozen,
  output logic [NUM_STREAMS-1:0]         seq_clear,
  input  logic [NUM_STREAMS*3*SEQ_W-1:0] last_seq,

  // the ingress lookup
  output logic [NUM_STREAMS-1:0]         look_failed,
  output logic                           look_hold,
  output logic [NUM_STREAMS-1:0]         fix_mask,
  output logic [NUM_STREAMS-1:0]         fix_failed,

  // TLPs in flight
  input  logic [NUM_STREAMS-1:0]         arriving_any,
  input  logic [NUM_STREAMS-1:0]         arriving_trusted,
  input  logic [NUM_STREAMS-1:0]         held_any,
  input  logic [NUM_STREAMS-1:0]         held_trusted,
  output logic [NUM_STREAMS*3*SEQ_W-1:0] mark,

  // data errors
  input  logic                           dbe_valid,
  input  logic                           dbe_hit,
  input  logic [STREAM_W-1:0]            dbe_stream,
  input  logic [ENTRY_W-1:0]             dbe_entry,

  // error events
  output logic                           err_valid,
  input  logic                           err_ready,
  output logic [2:0]                     err_code,
  output logic [STREAM_W-1:0]            err_stream,
  output logic [15:0]                    err_info,
  output logic                           err_lost,

  output logic                           cnt_unbound,
  output logic                           cnt_ignored
);

  localparam int NUM_MARKS = NUM_STREAMS * 3;

  // A stream stays busy for this many cycles after it was last seen arriving, to cover
  // the lag between its enqueue and the held flags of the scheduler.
  localparam logic [2:0] GUARD_CYCLES = 3'd4;

  // partition input registers
  logic                verdict_valid;
  logic                verdict_pass;
  logic [1:0]          verdict_class;
  logic [SID_W-1:0]    verdict_sid;
  logic [SEQ_W-1:0]    verdict_seq;
  logic [SEQ_W-1:0]    compare_seq;
  logic                config_valid;
  logic [STREAM_W-1:0] config_stream;
  logic [10:0]         config_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict_valid <= 1'b0;
      config_valid <= 1'b0;
    end else begin
      verdict_valid <= vd_valid;
      config_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    verdict_pass <= vd_pass;
    verdict_class <= vd_class;
    verdict_sid <= vd_sid;
    verdict_seq <= vd_seq;
    // a copy for the compares alone
    compare_seq <= vd_seq;
    if (cfg_valid) begin
      config_stream <= cfg_stream;
      config_value <= cfg_value;
    end
  end

  // state
  logic [NUM_STREAMS-1:0]            bound;
  logic [NUM_STREAMS-1:0][SID_W-1:0] sid;
  logic [NUM_STREAMS-1:0][1:0]       state;
  logic [NUM_STREAMS-1:0]            run;
  logic [NUM_STREAMS-1:0]            failed;
  logic [NUM_STREAMS-1:0]            frozen;
  logic [NUM_MARKS-1:0][SEQ_W-1:0]   live;
  logic [NUM_MARKS-1:0][SEQ_W-1:0]   mark_out;
  logic [NUM_MARKS-1:0][SEQ_W-1:0]   last;

  assign tbl_bound = bound;
  assign tbl_sid = sid;
  assign tbl_run = run;
  assign tbl_frozen = frozen;
  assign mark = mark_out;
  assign last = last_seq;

  // verdict lookup
  logic                        verdict_hit;
  logic [NUM_STREAMS-1:0]      verdict_select;
  logic [STREAM_W-1:0]         verdict_stream;
  logic                        verdict_usable;
  logic [2:0]                  verdict_class_hot;
  logic [NUM_STREAMS-1:0]      pass_here;
  logic [NUM_STREAMS-1:0][2:0] verdict_ahead;
  logic [NUM_STREAMS-1:0][2:0] pass_class;
  logic [NUM_STREAMS-1:0]      verdict_fail;
  logic                        fail_counted;

  tog_sid_lookup #(.NUM_STREAMS(NUM_STREAMS)) u_lookup (
    .sid(verdict_sid),
    .tbl_bound(bound),
    .tbl_sid(sid),
    .hit(verdict_hit),
    .select(verdict_select),
    .stream(verdict_stream)
  );

  assign verdict_usable = verdict_valid && verdict_class != 2'd3 && verdict_hit;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      verdict_class_hot[c] = verdict_class == 2'(c);
    end
  end

  // Every mark of every stream is compared with the verdict while the lookup runs, and the
  // lookup only picks the result. A mark counts as zero just after binding.
  logic [NUM_STREAMS-1:0] pending_bind;
  logic [NUM_STREAMS-1:0] pending_enter;

  always_comb begin
    for (int s = 0; s < NUM_STREAMS; s++) begin
      for (int c = 0; c < 3; c++) begin
        if (pending_bind[s])
          verdict_ahead[s][c] = !compare_seq[SEQ_W-1];
        else
          verdict_ahead[s][c] = seq_le(live[s*3 + c], compare_seq);
      end
    end
  end

  always_comb begin
    for (int s = 0; s < NUM_STREAMS; s++) begin
      pass_here[s] = verdict_usable && verdict_pass && verdict_select[s];
      pass_class[s] = {3{pass_here[s]}} & verdict_class_hot & verdict_ahead[s];
      verdict_fail[s] = verdict_usable && !verdict_pass && verdict_select[s] && run[s] && !failed[s];
    end
  end

  assign fail_counted = verdict_usable && !verdict_pass && !(|(verdict_select & run & ~failed));

  // Fails ahead of the numbers. Every fail is noted, and its class's last number and kept fail
  // are looked up a cycle later, off the verdict's path. The furthest fail ahead is kept until the
  // numbers reach it, which they do one at a time, so an equal compare ends it.
  logic                            noted_valid;
  logic [NUM_STREAMS-1:0]          noted_select;
  logic [2:0]                      noted_class;
  logic [SEQ_W-1:0]                noted_seq;
  logic [SEQ_W-1:0]                noted_last;
  logic [SEQ_W-1:0]                noted_kept;
  logic                            noted_pending;
  logic                            noted_ahead;
  logic [NUM_MARKS-1:0]            fail_pending;
  logic [NUM_MARKS-1:0][SEQ_W-1:0] fail_mark;

  always_ff @(posedge clk) begin
    if (!rst_n)
      noted_valid <= 1'b0;
    else
      noted_valid <= verdict_usable && !verdict_pass;
  end

  always_ff @(posedge clk) begin
    if (verdict_usable && !verdict_pass) begin
      noted_select <= verdict_select;
      noted_class <= verdict_class_hot;
      noted_seq <= verdict_seq;
    end
  end

  always_comb begin
    noted_last = '0;
    noted_kept = '0;
    noted_pending = 1'b0;
    for (int s = 0; s < NUM_STREAMS; s++) begin
      for (int c = 0; c < 3; c++) begin
        if (noted_select[s] && noted_class[c]) begin
          noted_last = noted_last | last[s*3 + c];
          noted_kept = noted_kept | fail_mark[s*3 + c];
          noted_pending = noted_pending | fail_pending[s*3 + c];
        end
      end
    end
  end

  assign noted_ahead = noted_valid && !seq_le(noted_seq, noted_last)
                       && !(noted_pending && !seq_le(noted_kept, noted_seq));

  // data error
  logic [NUM_STREAMS-1:0] data_fail;

  always_comb begin
    for (int s = 0; s < NUM_STREAMS; s++) begin
      data_fail[s] = dbe_valid && dbe_hit && dbe_stream == STREAM_W'(s)
                     && bound[s] && run[s] && !failed[s] && !verdict_fail[s];
    end
  end

  // busy, from the held flags, the TLPs arriving and a short guard after them
  logic [NUM_STREAMS-1:0][2:0] guard_any;
  logic [NUM_STREAMS-1:0][2:0] guard_trusted;
  logic [NUM_STREAMS-1:0]      busy_any;
  logic [NUM_STREAMS-1:0]      busy_trusted;

  always_comb begin
    for (int s = 0; s < NUM_STREAMS; s++) begin
      busy_any[s] = held_any[s] || guard_any[s] != 3'd0 || arriving_any[s];
      busy_trusted[s] = held_trusted[s] || guard_trusted[s] != 3'd0 || arriving_trusted[s];
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_STREAMS; s++) begin
      if (!rst_n)
        guard_any[s] <= 3'd0;
      else if (arriving_any[s])
        guard_any[s] <= GUARD_CYCLES;
      else if (guard_any[s] != 3'd0)
        guard_any[s] <= guard_any[s] - 3'd1;

      if (!rst_n)
        guard_trusted[s] <= 3'd0;
      else if (arriving_trusted[s])
        guard_trusted[s] <= GUARD_CYCLES;
      else if (guard_trusted[s] != 3'd0)
        guard_trusted[s] <= guard_trusted[s] - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_busy <= '0;
      st_trusted_busy <= '0;
      st_failed <= '0;
      st_frozen <= '0;
    end else begin
      st_busy <= busy_any;
      st_trusted_busy <= busy_trusted;
      st_failed <= failed;
      st_frozen <= frozen;
    end
  end

  // Configuration write, decoded from the entry in the first cycle and taken or
  // refused in the second. Only one write is in flight, since the next one waits
  // for cfg_done.
  logic [NUM_STREAMS-1:0] config_select;
  logic                   entry_bound;
  logic [SID_W-1:0]       entry_sid;
  logic [1:0]             entry_state;
  logic                   new_bound;
  logic [SID_W-1:0]       new_sid;
  logic [1:0]             new_state;

  always_comb begin
    for (int s = 0; s < NUM_STREAMS; s++) begin
      config_select[s] = config_valid && config_stream == STREAM_W'(s);
    end
  end

  always_comb begin
    entry_bound = 1'b0;
    entry_sid = '0;
    entry_state = '0;
    for (int s = 0; s < NUM_STREAMS; s++) begin
      entry_bound = entry_bound | (config_select[s] & bound[s]);
      entry_sid = entry_sid | ({SID_W{config_select[s]}} & sid[s]);
      entry_state = entry_state | ({2{config_select[s]}} & state[s]);
    end
  end

  assign new_sid = config_value[7:0];
  assign new_bound = config_value[8];
  assign new_state = config_value[10:9];

  logic                   commit_valid;
  logic [NUM_STREAMS-1:0] commit_select;
  logic [STREAM_W-1:0]    commit_stream;
  logic [10:0]            commit_value;
  logic                   binding;
  logic                   entering;
  logic                   leaving;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_valid <= 1'b0;
      commit_select <= '0;
    end else begin
      commit_valid <= config_valid;
      commit_select <= config_select;
    end
  end

  always_ff @(posedge clk) begin
    if (config_valid) begin
      commit_stream <= config_stream;
      commit_value <= config_value;
      binding <= (new_bound != entry_bound) || (entry_bound && new_bound && new_sid != entry_sid);
      entering <= new_state == STATE_RUN && entry_state != STATE_RUN;
      leaving <= entry_state == STATE_RUN && new_state != STATE_RUN;
    end
  end

  // Checks start after the first reset, since the state before it is unknown. The flag is
  // read by the checks alone, so synthesis drops it.
  logic checking;

  initial checking = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      checking <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst_n && checking) begin
      assert (!(cfg_valid && (config_valid || commit_valid)))
        else $error("configuration write before the previous one was done");
    end
  end

  // commit
  logic commit_in_range;
  logic entry_failed;
  logic entry_busy_any;
  logic entry_busy_trusted;
  logic refused;
  logic accepted;

  assign commit_in_range = |commit_select;

  always_comb begin
    entry_failed = 1'b0;
    entry_busy_any = 1'b0;
    entry_busy_trusted = 1'b0;
    for (int s = 0; s < NUM_STREAMS; s++) begin
      entry_failed = entry_failed | (commit_select[s] & (failed[s] | verdict_fail[s] | data_fail[s]));
      entry_busy_any = entry_busy_any | (commit_select[s] & busy_any[s]);
      entry_busy_trusted = entry_busy_trusted | (commit_select[s] & busy_trusted[s]);
    end
  end

  // A write is taken or refused whole, and leaving RUN alone is never refused.
  assign refused = commit_in_range && ((binding && entry_busy_any) || (entering && entry_busy_trusted));
  assign accepted = commit_in_range && !refused;

  logic [NUM_STREAMS-1:0] write_stream;
  logic [NUM_STREAMS-1:0] bind_stream;
  logic [NUM_STREAMS-1:0] enter_stream;
  logic [NUM_STREAMS-1:0] leave_stream;

  assign write_stream = {NUM_STREAMS{accepted}} & commit_select;
  assign bind_stream = {NUM_STREAMS{binding}} & write_stream;
  assign enter_stream = {NUM_STREAMS{entering}} & write_stream;
  assign leave_stream = {NUM_STREAMS{leaving}} & write_stream;

  // Entering RUN with a fail still ahead of the numbers. The kept fails are taken as they
  // stand after every fail up to this cycle, the verdict of this cycle ahead of the write,
  // and after every number taken before it, since no lookup runs in the commit's cycle.
  logic [2:0][SEQ_W-1:0]  commit_last;
  logic [2:0][SEQ_W-1:0]  commit_kept;
  logic [2:0]             commit_pending;
  logic                   commit_noted;
  logic                   commit_verdict;
  logic [2:0]             kept_old;
  logic [2:0]             kept_noted;
  logic [2:0]             kept_verdict;
  logic [2:0]             verdict_further;
  logic [2:0]             kept_now;
  logic [2:0][SEQ_W-1:0]  kept_mark;
  logic [NUM_STREAMS-1:0] refail_stream;
  logic                   refail;

  always_comb begin
    commit_last = '0;
    commit_kept = '0;
    commit_pending = '0;
    for (int s = 0; s < NUM_STREAMS; s++) begin
      for (int c = 0; c < 3; c++) begin
        commit_last[c] = commit_last[c] | ({SEQ_W{commit_select[s]}} & last[s*3 + c]);
        commit_kept[c] = commit_kept[c] | ({SEQ_W{commit_select[s]}} & fail_mark[s*3 + c]);
        commit_pending[c] = commit_pending[c] | (commit_select[s] & fail_pending[s*3 + c]);
      end
    end
    commit_noted = noted_ahead && (|(noted_select & commit_select));
    commit_verdict = verdict_usable && !verdict_pass && (|(verdict_select & commit_select));
    for (int c = 0; c < 3; c++) begin
      kept_old[c] = commit_pending[c] && commit_kept[c] != commit_last[c];
      kept_noted[c] = commit_noted && noted_class[c];
      kept_verdict[c] = commit_verdict && verdict_class_hot[c] && !seq_le(verdict_seq, commit_last[c]);
      if (kept_noted[c])
        verdict_further[c] = seq_le(noted_seq, verdict_seq);
      else
        verdict_further[c] = !kept_old[c] || seq_le(commit_kept[c], verdict_seq);
      if (kept_verdict[c] && verdict_further[c])
        kept_mark[c] = verdict_seq;
      else if (kept_noted[c])
        kept_mark[c] = noted_seq;
      else
        kept_mark[c] = commit_kept[c];
      kept_now[c] = kept_old[c] || kept_noted[c] || kept_verdict[c];
    end
  end

  always_comb begin
    for (int s = 0; s < NUM_STREAMS; s++)
      refail_stream[s] = enter_stream[s] && !binding && (|kept_now);
  end

  assign refail = |refail_stream;

  // Failed flags for the ingress lookup, as they stand for a sop beat at the pins: a fail
  // from the third cycle after its verdict pins, a write's own change at once.
  logic [NUM_STREAMS-1:0] fail_seen;

  assign look_hold = commit_valid;
  assign fix_mask = bind_stream | enter_stream;
  assign fix_failed = refail_stream;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail_seen <= '0;
      look_failed <= '0;
    end else begin
      fail_seen <= (verdict_fail | data_fail) & ~fix_mask;
      look_failed <= ((look_failed | fail_seen) & ~fix_mask) | (fix_failed & fix_mask);
    end
  end

  for (genvar i = 0; i < NUM_MARKS; i++) begin : g_fail
    localparam int STREAM = i / 3;
    localparam int CLASS = i % 3;

    logic noted_here;

    assign noted_here = noted_ahead && noted_select[STREAM] && noted_class[CLASS];

    always_ff @(posedge clk) begin
      if (!rst_n || bind_stream[STREAM] || pending_bind[STREAM])
        fail_pending[i] <= 1'b0;
      else if (noted_here)
        fail_pending[i] <= 1'b1;
      else if (fail_mark[i] == last[i])
        fail_pending[i] <= 1'b0;
    end

    always_ff @(posedge clk) begin
      if (noted_here)
        fail_mark[i] <= noted_seq;
    end
  end

  // The marks follow a taken write one cycle after the table, so the refusal rule stays
  // off their path. The table already holds the new entry then, and the release limit
  // only trails by that cycle.
  logic [2:0][SEQ_W-1:0] entry_live;
  logic [2:0][SEQ_W-1:0] entry_last;
  logic [2:0]            last_ahead;
  logic [2:0]            seq_over_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_bind <= '0;
      pending_enter <= '0;
    end else begin
      pending_bind <= bind_stream;
      pending_enter <= enter_stream;
    end
  end

  always_ff @(posedge clk) begin
    if (commit_valid) begin
      entry_last <= '0;
      for (int s = 0; s < NUM_STREAMS; s++) begin
        for (int c = 0; c < 3; c++) begin
          if (commit_select[s])
            entry_last[c] <= last[s*3 + c];
        end
      end
    end
  end

  // on entering RUN each mark moves up to the last number assigned
  always_comb begin
    entry_live = '0;
    for (int s = 0; s < NUM_STREAMS; s++) begin
      for (int c = 0; c < 3; c++) begin
        entry_live[c] = entry_live[c] | ({SEQ_W{pending_enter[s]}} & live[s*3 + c]);
      end
    end
    for (int c = 0; c < 3; c++) begin
      last_ahead[c] = seq_le(entry_live[c], entry_last[c]);
      seq_over_last[c] = seq_le(entry_last[c], verdict_seq);
    end
  end

  // stream state
  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_STREAMS; s++) begin
      if (!rst_n) begin
        bound[s] <= 1'b0;
        state[s] <= STATE_UNLOCKED;
        run[s] <= 1'b0;
        failed[s] <= 1'b0;
        frozen[s] <= 1'b0;
        seq_clear[s] <= 1'b0;
      end else begin
        if (write_stream[s]) begin
          bound[s] <= commit_value[8];
          state[s] <= commit_value[10:9];
          run[s] <= commit_value[10:9] == STATE_RUN;
        end
        if (bind_stream[s] || enter_stream[s])
          failed[s] <= refail_stream[s];
        else if (verdict_fail[s] || data_fail[s])
          failed[s] <= 1'b1;
        if (enter_stream[s])
          frozen[s] <= refail_stream[s];
        else if (bind_stream[s])
          frozen[s] <= leave_stream[s];
        else if (verdict_fail[s] || data_fail[s] || leave_stream[s])
          frozen[s] <= 1'b1;
        seq_clear[s] <= bind_stream[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_STREAMS; s++) begin
      if (!rst_n)
        sid[s] <= '0;
      else if (write_stream[s])
        sid[s] <= commit_value[7:0];
    end
  end

  // The marks clear from a registered copy of the reset, which keeps the late reset
  // input off the clock gate enables. They clear one cycle into the reset and stay
  // clear for one cycle after it, while every stream is unbound.
  logic clear_marks;

  always_ff @(posedge clk) begin
    clear_marks <= !rst_n;
  end

  // Marks, one gated group per stream. The verdict's compare only steers the last mux in
  // front of the marks, and the gates open for any pass that names the stream. Outside RUN and
  // while failed a mark behind its class's last number moves up to it, so that it never falls
  // half the range behind. The compare is registered, and the mark then takes the last number
  // as it stands, which can only be further on. A pass, binding or reset in the compare's cycle
  // cancels it, since the mark must never move back.
  for (genvar s = 0; s < NUM_STREAMS; s++) begin : g_marks
    logic                  update;
    logic                  mark_load;
    logic [2:0]            follow;
    logic [2:0][SEQ_W-1:0] pass_value;
    logic [2:0][SEQ_W-1:0] hold_value;
    logic [2:0][SEQ_W-1:0] live_next;
    logic [2:0][SEQ_W-1:0] mark_next;
    logic                  limit_clear;
    logic                  live_clk;
    logic                  mark_clk;

    always_ff @(posedge clk) begin
      for (int c = 0; c < 3; c++) begin
        if (!rst_n)
          follow[c] <= 1'b0;
        else
          follow[c] <= (!run[s] || failed[s]) && !seq_le(last[s*3 + c], live[s*3 + c])
                       && !pass_class[s][c] && !pending_bind[s] && !clear_marks;
      end
    end

    // While frozen the mark output holds the limit. Entering RUN loads it even so, since a
    // stream that fails again as it enters takes the entry's marks as its limits.
    assign update = clear_marks || pending_bind[s] || pending_enter[s] || pass_here[s] || (|follow);
    assign mark_load = clear_marks || pending_bind[s] || pending_enter[s] || (update && !frozen[s]);

    // binding together with leaving RUN sets the limits to zero
    assign limit_clear = pending_bind[s] && frozen[s];

    always_comb begin
      for (int c = 0; c < 3; c++) begin
        if (clear_marks)
          pass_value[c] = '0;
        else if (pending_bind[s])
          pass_value[c] = verdict_seq;
        else if (pending_enter[s] && !seq_over_last[c])
          pass_value[c] = entry_last[c];
        else
          pass_value[c] = verdict_seq;

        if (clear_marks || pending_bind[s])
          hold_value[c] = '0;
        else if (pending_enter[s] && last_ahead[c])
          hold_value[c] = entry_last[c];
        else if (follow[c])
          hold_value[c] = last[s*3 + c];
        else
          hold_value[c] = live[s*3 + c];

        live_next[c] = pass_class[s][c] ? pass_value[c] : hold_value[c];
        if (limit_clear)
          mark_next[c] = '0;
        else
          mark_next[c] = live_next[c];
      end
    end

    tog_clock_gate u_cg_live (
      .clk(clk),
      .enable(update),
      .test_mode(test_mode),
      .gated_clk(live_clk)
    );

    tog_clock_gate u_cg_mark (
      .clk(clk),
      .enable(mark_load),
      .test_mode(test_mode),
      .gated_clk(mark_clk)
    );

    logic [2:0][SEQ_W-1:0] live_q;
    logic [2:0][SEQ_W-1:0] mark_q;

    always_ff @(posedge live_clk) begin
      live_q <= live_next;
    end

    always_ff @(posedge mark_clk) begin
      mark_q <= mark_next;
    end

    for (genvar c = 0; c < 3; c++) begin : g_class
      assign live[s*3 + c] = live_q[c];
      assign mark_out[s*3 + c] = mark_q[c];
    end
  end

  // acknowledge and counted events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_done <= 1'b0;
      cfg_refused <= 1'b0;
      cnt_unbound <= 1'b0;
      cnt_ignored <= 1'b0;
    end else begin
      cfg_done <= commit_valid;
      cfg_refused <= refused;
      cnt_unbound <= verdict_valid && (verdict_class == 2'd3 || !verdict_hit);
      cnt_ignored <= fail_counted;
    end
  end

  // events of this cycle: the write taken or refused in the previous one, verdict, data error
  logic [2:0]                   event_valid;
  logic [2:0][2:0]              event_code;
  logic [2:0][STREAM_W-1:0]     event_stream;
  logic [2:0][15:0]             event_info;
  logic                         config_event;
  logic                         config_refused;
  logic                         config_refail;
  logic [2:0]                   config_kept;
  logic [2:0][SEQ_W-1:0]        config_kept_mark;

  always_ff @(posedge clk) begin
    if (!rst_n)
      config_event <= 1'b0;
    else
      config_event <= refused || (accepted && leaving && !entry_failed) || refail;
  end

  always_ff @(posedge clk) begin
    if (commit_valid) begin
      config_refused <= refused;
      config_refail <= refail;
      config_kept <= kept_now;
      config_kept_mark <= kept_mark;
    end
  end

  always_comb begin
    if (config_refused) begin
      event_code[0] = ERR_REFUSED;
      event_info[0] = 16'(commit_value);
    end else if (config_refail) begin
      // the lowest class's kept fail is logged
      event_code[0] = ERR_FAIL;
      event_info[0] = config_kept[0] ? config_kept_mark[0]
                    : config_kept[1] ? config_kept_mark[1] : config_kept_mark[2];
    end else begin
      event_code[0] = ERR_LEAVE;
      event_info[0] = 16'd0;
    end
  end

  assign event_valid[0] = config_event;
  assign event_stream[0] = commit_stream;

  assign event_valid[1] = |verdict_fail;
  assign event_code[1] = ERR_FAIL;
  assign event_stream[1] = verdict_stream;
  assign event_info[1] = verdict_seq;

  assign event_valid[2] = dbe_valid;
  assign event_code[2] = ERR_DBE;
  assign event_stream[2] = dbe_hit ? dbe_stream : '0;
  assign event_info[2] = 16'(dbe_entry);

  // Every event waits one cycle in a register, which keeps the verdict's lookup off the queue's
  // gate enables and leaves the order of the events as it was.
  logic [2:0]               logged_valid;
  logic [2:0][2:0]          logged_code;
  logic [2:0][STREAM_W-1:0] logged_stream;
  logic [2:0][15:0]         logged_info;

  always_ff @(posedge clk) begin
    if (!rst_n)
      logged_valid <= '0;
    else
      logged_valid <= event_valid;
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      if (event_valid[k]) begin
        logged_code[k] <= event_code[k];
        logged_stream[k] <= event_stream[k];
        logged_info[k] <= event_info[k];
      end
    end
  end

  // Queue depth, from the spine's service order. The log grants one of the four ports' skid
  // stations a cycle, round robin, so with every port busy this one is served every fourth
  // cycle, the first time at worst three cycles after its station holds an event. A burst of N
  // fails on consecutive cycles with a refused write and a double-bit error beside them brings
  // N + 2 events. When the last fail arrives, the station has taken 3 + (N - 8) / 4 of them (its
  // two entries, then one a grant, with its ready a cycle behind) and the output register holds
  // one, which leaves N + 2 - 3 - (N - 8) / 4 - 1 = N - N / 4 for the ring, 6 at 8 streams and
  // 24 at 32. The depth leaves no margin, and one entry less loses an event in such a burst.
  localparam int EVENT_DEPTH = NUM_STREAMS - NUM_STREAMS / 4;

  tog_event_queue #(.DEPTH(EVENT_DEPTH)) u_events (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .in_valid(logged_valid),
    .in_code(logged_code),
    .in_stream(logged_stream),
    .in_info(logged_info),
    .err_valid(err_valid),
    .err_ready(err_ready),
    .err_code(err_code),
    .err_stream(err_stream),
    .err_info(err_info),
    .err_lost(err_lost)
  );

endmodule
