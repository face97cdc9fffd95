`timescale 1ns/1ps

// Four trackers into the spine's error log, each failing every stream on consecutive cycles
// with a refused write and a double-bit error beside the burst, at every NUM_STREAMS allowed.
module burst_spine_case
  import tog_pkg::*;
#(
  parameter int NUM_STREAMS = 8
) (
  input  logic clk,
  output logic done,
  output int   failures
);

  localparam int WAIT_LIMIT = 100;
  localparam int SETTLE_CYCLES = 4 * (NUM_STREAMS + 2) + 40;
  localparam int REFUSED_ENTRY = NUM_STREAMS - 1;
  localparam logic [10:0] REFUSED_VALUE = {STATE_RUN, 1'b1, 8'hd0};
  localparam logic [ENTRY_W-1:0] POISONED_ENTRY = 9'h105;

  function automatic logic [SID_W-1:0] entry_sid(int entry);
    return SID_W'(8'h40 + entry);
  endfunction

  logic                   rst_n = 1'b0;

  // the same verdicts, writes and errors at every port
  logic                   vd_valid = 1'b0;
  logic [SID_W-1:0]       vd_sid = '0;
  logic                   cfg_valid = 1'b0;
  logic [STREAM_W-1:0]    cfg_stream = '0;
  logic [10:0]            cfg_value = '0;
  logic                   dbe_valid = 1'b0;
  logic [NUM_STREAMS-1:0] held_any = '0;

  logic [3:0]             cfg_done;
  logic [3:0]             cfg_refused;
  logic [3:0]             err_valid;
  logic [3:0]             err_ready;
  logic [4*3-1:0]         err_code;
  logic [4*STREAM_W-1:0]  err_stream;
  logic [4*16-1:0]        err_info;
  logic [3:0]             err_lost;

  for (genvar p = 0; p < 4; p++) begin : g_port
    logic [NUM_STREAMS-1:0]         st_busy;
    logic [NUM_STREAMS-1:0]         st_trusted_busy;
    logic [NUM_STREAMS-1:0]         st_failed;
    logic [NUM_STREAMS-1:0]         st_frozen;
    logic [NUM_STREAMS-1:0]         tbl_bound;
    logic [NUM_STREAMS*SID_W-1:0]   tbl_sid;
    logic [NUM_STREAMS-1:0]         tbl_run;
    logic [NUM_STREAMS-1:0]         tbl_frozen;
    logic [NUM_STREAMS-1:0]         seq_clear;
    logic [NUM_STREAMS*3*SEQ_W-1:0] mark;
    logic                           cnt_unbound;
    logic                           cnt_ignored;

    // every class has numbered up to 1, so no fail is kept ahead of the numbers
    tog_verdict #(.NUM_STREAMS(NUM_STREAMS)) u_verdict (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(1'b0),
      .vd_valid(vd_valid),
      .vd_pass(1'b0),
      .vd_class(CLASS_NP),
      .vd_sid(vd_sid),
      .vd_seq(16'd1),
      .cfg_valid(cfg_valid),
      .cfg_stream(cfg_stream),
      .cfg_value(cfg_value),
      .cfg_done(cfg_done[p]),
      .cfg_refused(cfg_refused[p]),
      .st_busy(st_busy),
      .st_trusted_busy(st_trusted_busy),
      .st_failed(st_failed),
      .st_frozen(st_frozen),
      .tbl_bound(tbl_bound),
      .tbl_sid(tbl_sid),
      .tbl_run(tbl_run),
      .tbl_frozen(tbl_frozen),
      .seq_clear(seq_clear),
      .last_seq({(NUM_STREAMS * 3){16'd1}}),
      .look_failed(),
      .look_hold(),
      .fix_mask(),
      .fix_failed(),
      .arriving_any('0),
      .arriving_trusted('0),
      .held_any(held_any),
      .held_trusted('0),
      .mark(mark),
      .dbe_valid(dbe_valid),
      .dbe_hit(1'b0),
      .dbe_stream('0),
      .dbe_entry(POISONED_ENTRY),
      .err_valid(err_valid[p]),
      .err_ready(err_ready[p]),
      .err_code(err_code[p*3 +: 3]),
      .err_stream(err_stream[p*STREAM_W +: STREAM_W]),
      .err_info(err_info[p*16 +: 16]),
      .err_lost(err_lost[p]),
      .cnt_unbound(cnt_unbound),
      .cnt_ignored(cnt_ignored)
    );
  end

  // The log is popped every cycle, so that its own 64 entries never fill and any lost event
  // is one that a port dropped.
  logic [6:0]  log_count;
  logic [15:0] log_lost;
  logic [31:0] log_head;
  logic [4:0]  status_set;

  tog_error_log u_log (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .err_valid(err_valid),
    .err_ready(err_ready),
    .err_code(err_code),
    .err_stream(err_stream),
    .err_info(err_info),
    .err_lost(err_lost),
    .pop(1'b1),
    .count(log_count),
    .lost(log_lost),
    .head(log_head),
    .status_set(status_set)
  );

  // events taken from each port
  int fails_seen [4][NUM_STREAMS];
  int refused_seen [4];
  int double_seen [4];
  int other_seen [4];
  int lost_pulses [4];
  int overflow_cycles = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      for (int p = 0; p < 4; p++) begin
        if (err_valid[p] && err_ready[p]) begin
          case (err_code[p*3 +: 3])
            ERR_FAIL:
              if (err_stream[p*STREAM_W +: STREAM_W] < NUM_STREAMS)
                fails_seen[p][err_stream[p*STREAM_W +: STREAM_W]]++;
              else
                other_seen[p]++;
            ERR_REFUSED: refused_seen[p]++;
            ERR_DBE:     double_seen[p]++;
            default:     other_seen[p]++;
          endcase
        end
        if (err_lost[p])
          lost_pulses[p]++;
      end
      if (status_set[4])
        overflow_cycles++;
    end
  end

  function automatic void fail(string message);
    failures++;
    $error("burst_spine: %0d streams: %s", NUM_STREAMS, message);
  endfunction

  task automatic cfg_write(int entry, logic [10:0] value);
    int waited;
    cfg_valid <= 1'b1;
    cfg_stream <= STREAM_W'(entry);
    cfg_value <= value;
    @(posedge clk);
    cfg_valid <= 1'b0;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (cfg_done !== 4'hf && waited < WAIT_LIMIT);
    if (cfg_done !== 4'hf)
      fail($sformatf("no cfg_done for the write to entry %0d", entry));
  endtask

  initial begin
    done = 1'b0;
    failures = 0;
    for (int p = 0; p < 4; p++) begin
      refused_seen[p] = 0;
      double_seen[p] = 0;
      other_seen[p] = 0;
      lost_pulses[p] = 0;
      for (int i = 0; i < NUM_STREAMS; i++)
        fails_seen[p][i] = 0;
    end
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    // bind every entry straight into RUN, then hold a TLP on the entry to be refused
    for (int i = 0; i < NUM_STREAMS; i++)
      cfg_write(i, {STATE_RUN, 1'b1, entry_sid(i)});
    held_any[REFUSED_ENTRY] <= 1'b1;
    repeat (4) @(posedge clk);

    // The burst, with the refused write and the double-bit error timed so that all three
    // events reach the queue together with the first fail.
    fork
      cfg_write(REFUSED_ENTRY, REFUSED_VALUE);
      begin
        repeat (2) @(posedge clk);
        for (int i = 0; i < NUM_STREAMS; i++) begin
          vd_valid <= 1'b1;
          vd_sid <= entry_sid(i);
          @(posedge clk);
        end
      end
      begin
        repeat (3) @(posedge clk);
        dbe_valid <= 1'b1;
        @(posedge clk);
        dbe_valid <= 1'b0;
      end
    join
    vd_valid <= 1'b0;
    repeat (SETTLE_CYCLES) @(posedge clk);

    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < NUM_STREAMS; i++)
        if (fails_seen[p][i] != 1)
          fail($sformatf("port %0d: entry %0d failed %0d times at the log", p, i, fails_seen[p][i]));
      if (refused_seen[p] != 1 || double_seen[p] != 1 || other_seen[p] != 0)
        fail($sformatf("port %0d: %0d refused writes, %0d double-bit errors and %0d others at the log",
                       p, refused_seen[p], double_seen[p], other_seen[p]));
      if (lost_pulses[p] != 0)
        fail($sformatf("port %0d: err_lost pulsed %0d times", p, lost_pulses[p]));
    end
    if (log_lost != 16'd0 || overflow_cycles != 0)
      fail($sformatf("the log counted %0d lost events", log_lost));
    done = 1'b1;
  end

endmodule

module burst_spine_tb;

  localparam int FIRST_STREAMS = 8;
  localparam int LAST_STREAMS = 32;
  localparam int CASES = LAST_STREAMS - FIRST_STREAMS + 1;
  localparam int WATCHDOG_CYCLES = 20000;

  logic clk = 1'b0;

  always #0.5 clk = !clk;

  logic [CASES-1:0] done;
  int               failures [CASES];

  for (genvar n = FIRST_STREAMS; n <= LAST_STREAMS; n++) begin : g_case
    burst_spine_case #(.NUM_STREAMS(n)) u_case (
      .clk(clk),
      .done(done[n - FIRST_STREAMS]),
      .failures(failures[n - FIRST_STREAMS])
    );
  end

  initial begin
    int total;
    fork
      wait (done === '1);
      repeat (WATCHDOG_CYCLES) @(posedge clk);
    join_any
    total = 0;
    for (int c = 0; c < CASES; c++)
      total += failures[c];
    if (done !== '1)
      $error("burst_spine: watchdog after %0d cycles, cases done %b", WATCHDOG_CYCLES, done);
    $display("burst_spine: %0d cases from %0d to %0d streams, %0d failed checks", CASES, FIRST_STREAMS,
             LAST_STREAMS, total);
    if (done === '1 && total == 0)
      $display("burst_spine: PASS");
    else
      $display("burst_spine: FAIL, %0d checks failed%s", total, done === '1 ? "" : ", watchdog");
    $finish;
  end

endmodule
