`timescale 1ns/1ps

// The partition at 32 streams with every stream failed on consecutive cycles.
module burst_tb;
  import tog_pkg::*;

  localparam int NUM_STREAMS = 32;
  localparam int EVENT_W = 3 + STREAM_W + 16;
  localparam int WATCHDOG_CYCLES = 50000;
  localparam int SETTLE_CYCLES = 300;
  localparam int WAIT_LIMIT = 2000;

  // Events that the partition must hold while nothing is taken: the queue's ring of
  // NUM_STREAMS - NUM_STREAMS / 4 entries and its output register.
  localparam int QUEUE_HELD = NUM_STREAMS - NUM_STREAMS / 4 + 1;

  // an untrusted TLP of no bound stream carries the double-bit error
  localparam logic [SID_W-1:0] STRAY_SID = 8'hee;
  localparam logic [7:0] TYPE_MEM_READ = 8'h00;
  localparam logic [7:0] TYPE_MEM_WRITE = 8'h40;

  localparam int POISON_LEAD = 10;

  // the refused binding write moves this entry to another stream ID
  localparam int REFUSED_ENTRY = NUM_STREAMS - 1;
  localparam logic [SID_W-1:0] REFUSED_SID = 8'hd0;
  localparam logic [10:0] REFUSED_VALUE = {STATE_RUN, 1'b1, REFUSED_SID};

  function automatic logic [SID_W-1:0] entry_sid(int entry);
    return SID_W'(8'h40 + entry);
  endfunction

  // clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #0.5 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // partition pins
  logic                   ig_valid = 1'b0;
  logic                   ig_ready;
  logic                   ig_sop = 1'b0;
  logic                   ig_eop = 1'b0;
  logic                   ig_t = 1'b0;
  logic [SID_W-1:0]       ig_sid = '0;
  logic [HDR_W-1:0]       ig_hdr = '0;
  logic [DATA_W-1:0]      ig_data = '0;

  logic                   vd_valid = 1'b0;
  logic                   vd_pass = 1'b0;
  logic [1:0]             vd_class = CLASS_NP;
  logic [SID_W-1:0]       vd_sid = '0;
  logic [SEQ_W-1:0]       vd_seq = '0;

  logic                   eg_valid;
  logic                   eg_sop;
  logic                   eg_eop;
  logic                   eg_t;
  logic [SID_W-1:0]       eg_sid;
  logic [HDR_W-1:0]       eg_hdr;
  logic [DATA_W-1:0]      eg_data;

  logic                   cfg_valid = 1'b0;
  logic [STREAM_W-1:0]    cfg_stream = '0;
  logic [10:0]            cfg_value = '0;
  logic                   cfg_done;
  logic                   cfg_refused;
  logic                   cfg_inject = 1'b0;
  logic [1:0]             cfg_inject_kind = 2'd0;
  logic [5:0]             cfg_inject_beat = 6'd0;

  logic [NUM_STREAMS-1:0] st_busy;
  logic [NUM_STREAMS-1:0] st_trusted_busy;
  logic [NUM_STREAMS-1:0] st_failed;
  logic [NUM_STREAMS-1:0] st_frozen;

  logic                   err_valid;
  logic                   err_ready;
  logic [2:0]             err_code;
  logic [STREAM_W-1:0]    err_stream;
  logic [15:0]            err_info;
  logic                   err_lost;

  logic [7:0]             scan_out;
  logic [5:0]             cnt_event;

  // the copy of each sop beat, as a partition used alone is given it
  logic                   ig_look_valid;
  logic                   ig_look_t;
  logic [SID_W-1:0]       ig_look_sid;
  logic [1:0]             ig_look_class;

  assign ig_look_valid = ig_valid && ig_ready && ig_sop;
  assign ig_look_t = ig_t;
  assign ig_look_sid = ig_sid;
  assign ig_look_class = tlp_class(ig_hdr);

  tog_port #(.NUM_STREAMS(NUM_STREAMS)) dut (
    .clk,
    .rst_n,
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out,
    .ig_look_valid,
    .ig_look_t,
    .ig_look_sid,
    .ig_look_class,
    .ig_valid,
    .ig_ready,
    .ig_sop,
    .ig_eop,
    .ig_sid,
    .ig_hdr,
    .ig_data,
    .vd_valid,
    .vd_pass,
    .vd_class,
    .vd_sid,
    .vd_seq,
    .eg_valid,
    .eg_ready(1'b1),
    .eg_sop,
    .eg_eop,
    .eg_t,
    .eg_sid,
    .eg_hdr,
    .eg_data,
    .cfg_valid,
    .cfg_stream,
    .cfg_value,
    .cfg_done,
    .cfg_refused,
    .cfg_inject,
    .cfg_inject_kind,
    .cfg_inject_beat,
    .st_busy,
    .st_trusted_busy,
    .st_failed,
    .st_frozen,
    .err_valid,
    .err_ready,
    .err_code,
    .err_stream,
    .err_info,
    .err_lost,
    .cnt_event
  );

  // Spine model. In spine service err_ready comes from a skid station like the error log's,
  // which is granted one cycle in four as when all four ports have events, the first grant
  // three cycles after the station first holds an event. Otherwise the bench drives err_ready.
  logic               spine_service = 1'b0;
  logic               ready_drive = 1'b0;
  logic               station_in_ready;
  logic               station_valid;
  logic               station_grant;
  logic [EVENT_W-1:0] station_data;
  int                 grant_phase = -1;

  tog_skid_station #(.WIDTH(EVENT_W)) u_station (
    .clk,
    .rst_n,
    .test_mode(1'b0),
    .in_valid(err_valid && spine_service),
    .in_ready(station_in_ready),
    .in_data({err_code, err_stream, err_info}),
    .out_valid(station_valid),
    .out_ready(station_grant),
    .out_data(station_data)
  );

  assign err_ready = spine_service ? station_in_ready : ready_drive;
  assign station_grant = spine_service && station_valid && grant_phase == 3;

  always @(posedge clk) begin
    if (!spine_service)
      grant_phase <= -1;
    else if (grant_phase >= 0)
      grant_phase <= (grant_phase + 1) % 4;
    else if (station_valid)
      grant_phase <= 1;
  end

  // results
  int    failures = 0;
  string first_failure = "";

  function automatic void fail(string message);
    failures++;
    if (failures == 1)
      first_failure = message;
    $error("burst: %s", message);
  endfunction

  // events taken at the pins
  typedef struct {
    logic [2:0]  code;
    int          stream;
    logic [15:0] info;
    int          cycle;
  } taken_t;

  taken_t taken [$];
  int     lost_pulses = 0;
  int     unknown_cycles = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if ($isunknown({err_valid, err_lost}) || (err_valid && $isunknown({err_code, err_stream, err_info})))
        unknown_cycles++;
      if (err_valid && err_ready)
        taken.push_back('{code: err_code, stream: int'(err_stream), info: err_info, cycle: cycle});
      if (err_lost)
        lost_pulses++;
    end
  end

  // the poisoned TLP on egress
  int   poisoned_cycle = -1;
  logic poisoned_ep = 1'b0;

  always @(posedge clk) begin
    if (rst_n && eg_valid && eg_sop && eg_sid == STRAY_SID) begin
      poisoned_cycle <= cycle;
      poisoned_ep <= eg_hdr[HDR_EP];
    end
  end

  function automatic void clear_records();
    taken.delete();
    lost_pulses = 0;
  endfunction

  // drivers
  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic send_tlp(logic [SID_W-1:0] sid, logic trusted, logic [7:0] fmt_type);
    ig_valid <= 1'b1;
    ig_sop <= 1'b1;
    ig_eop <= 1'b1;
    ig_t <= trusted;
    ig_sid <= sid;
    ig_hdr <= {fmt_type, 120'd0};
    ig_data <= '0;
    do
      @(posedge clk);
    while (ig_ready !== 1'b1);
    ig_valid <= 1'b0;
  endtask

  task automatic cfg_write(int entry, logic [10:0] value, output logic refused, output int done_cycle);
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
    end while (cfg_done !== 1'b1 && waited < WAIT_LIMIT);
    if (cfg_done !== 1'b1)
      fail($sformatf("no cfg_done for the write of 0x%03h to entry %0d", value, entry));
    refused = cfg_refused;
    done_cycle = cycle;
  endtask

  task automatic write_entry(int entry, logic [1:0] state);
    logic refused;
    int   done_cycle;
    cfg_write(entry, {state, 1'b1, entry_sid(entry)}, refused, done_cycle);
    if (refused !== 1'b0)
      fail($sformatf("write of state %0d to entry %0d refused", state, entry));
  endtask

  task automatic inject_double_error();
    cfg_inject <= 1'b1;
    cfg_inject_kind <= 2'd2;
    cfg_inject_beat <= 6'd0;
    @(posedge clk);
    cfg_inject <= 1'b0;
  endtask

  // one fail for each entry from first on, on consecutive cycles
  int burst_start;
  int burst_end;

  task automatic fail_burst(int first, int count);
    for (int i = first; i < first + count; i++) begin
      vd_valid <= 1'b1;
      vd_pass <= 1'b0;
      vd_class <= CLASS_NP;
      vd_sid <= entry_sid(i);
      vd_seq <= 16'd1;
      @(posedge clk);
      if (i == first)
        burst_start = cycle;
    end
    burst_end = cycle;
    vd_valid <= 1'b0;
  endtask

  task automatic wait_trusted_idle();
    int waited = 0;
    while (st_trusted_busy !== '0 && waited < WAIT_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (st_trusted_busy !== '0)
      fail($sformatf("trusted_busy still %h", st_trusted_busy));
  endtask

  // Failed entries leave RUN and enter it again. Leaving RUN logs nothing once the stream
  // has failed, and entering waits until the purge has removed the held TLPs.
  task automatic rearm(int first, int count);
    wait_trusted_idle();
    for (int i = first; i < first + count; i++)
      write_entry(i, STATE_LOCKED);
    for (int i = first; i < first + count; i++)
      write_entry(i, STATE_RUN);
    cycles(4);
    for (int i = first; i < first + count; i++)
      if (st_failed[i] !== 1'b0)
        fail($sformatf("entry %0d still failed after entering RUN again", i));
  endtask

  // checks of the taken events
  function automatic void check_failures(string phase, int first, int count);
    int seen [NUM_STREAMS];
    int code_fails;
    seen = '{default: 0};
    code_fails = 0;
    foreach (taken[n]) begin
      if (taken[n].code != ERR_FAIL)
        continue;
      code_fails++;
      if (taken[n].stream < first || taken[n].stream >= first + count)
        fail($sformatf("%s: stream failure for entry %0d, which did not fail", phase, taken[n].stream));
      else
        seen[taken[n].stream]++;
      if (taken[n].info !== 16'd1)
        fail($sformatf("%s: entry %0d logged mark %0d, expected 1", phase, taken[n].stream, taken[n].info));
    end
    for (int i = first; i < first + count; i++)
      if (seen[i] != 1)
        fail($sformatf("%s: entry %0d came out %0d times", phase, i, seen[i]));
    if (code_fails != count)
      fail($sformatf("%s: %0d stream failures, expected %0d", phase, code_fails, count));
  endfunction

  function automatic void check_lost(string phase, int expected);
    if (lost_pulses != expected)
      fail($sformatf("%s: err_lost pulsed %0d times, expected %0d", phase, lost_pulses, expected));
  endfunction

  function automatic int longest_run();
    int run;
    int best;
    run = 0;
    best = 0;
    foreach (taken[n]) begin
      if (n > 0 && taken[n].cycle == taken[n - 1].cycle + 1)
        run++;
      else
        run = 1;
      if (run > best)
        best = run;
    end
    return best;
  endfunction

  function automatic void report(string phase);
    $display("burst: %s, %0d events taken, %0d lost pulses, longest run of takes %0d cycles",
             phase, taken.size(), lost_pulses, longest_run());
  endfunction

  // the filed case: every entry held and failed, err_ready high
  task automatic phase_burst();
    for (int i = 0; i < NUM_STREAMS; i++)
      write_entry(i, STATE_LOCKED);
    for (int i = 0; i < NUM_STREAMS; i++)
      write_entry(i, STATE_RUN);
    for (int i = 0; i < NUM_STREAMS; i++)
      send_tlp(entry_sid(i), 1'b1, TYPE_MEM_READ);
    cycles(20);
    if (st_trusted_busy !== '1)
      fail($sformatf("err_ready high: trusted TLPs held for %h only", st_trusted_busy));

    ready_drive <= 1'b1;
    clear_records();
    fail_burst(0, NUM_STREAMS);
    cycles(SETTLE_CYCLES);

    report("err_ready high");
    check_failures("err_ready high", 0, NUM_STREAMS);
    check_lost("err_ready high", 0);
    if (taken.size() != NUM_STREAMS)
      fail($sformatf("err_ready high: %0d events, expected %0d", taken.size(), NUM_STREAMS));
    if (longest_run() != NUM_STREAMS)
      fail($sformatf("err_ready high: takes ran for at most %0d cycles in a row, expected %0d",
                     longest_run(), NUM_STREAMS));
    if (st_failed !== '1)
      fail($sformatf("err_ready high: failed flags %h", st_failed));
  endtask

  // The burst again, with a refused write and a double-bit error in its window and the spine
  // serving this port one cycle in four.
  task automatic phase_spine();
    logic refused;
    int   refused_cycle;
    int   refused_events;
    int   double_events;

    rearm(0, NUM_STREAMS);
    send_tlp(entry_sid(REFUSED_ENTRY), 1'b1, TYPE_MEM_READ);
    cycles(10);
    if (st_busy[REFUSED_ENTRY] !== 1'b1)
      fail($sformatf("spine service: entry %0d is not busy before its binding write", REFUSED_ENTRY));
    inject_double_error();

    ready_drive <= 1'b0;
    spine_service <= 1'b1;
    clear_records();
    refused = 1'b0;
    refused_cycle = -1;
    poisoned_cycle = -1;
    fork
      send_tlp(STRAY_SID, 1'b0, TYPE_MEM_WRITE);
      begin
        cycles(POISON_LEAD);
        fail_burst(0, NUM_STREAMS);
      end
      begin
        cycles(POISON_LEAD + 2);
        cfg_write(REFUSED_ENTRY, REFUSED_VALUE, refused, refused_cycle);
      end
    join
    cycles(SETTLE_CYCLES);

    report("spine service");
    check_failures("spine service", 0, NUM_STREAMS);
    check_lost("spine service", 0);
    refused_events = 0;
    double_events = 0;
    foreach (taken[n]) begin
      if (taken[n].code == ERR_REFUSED) begin
        refused_events++;
        if (taken[n].stream != REFUSED_ENTRY || taken[n].info !== 16'(REFUSED_VALUE))
          fail($sformatf("spine service: refused write logged for entry %0d with 0x%04h", taken[n].stream,
                         taken[n].info));
      end else if (taken[n].code == ERR_DBE) begin
        double_events++;
        if (taken[n].stream != 0)
          fail($sformatf("spine service: double-bit error logged for entry %0d", taken[n].stream));
      end else if (taken[n].code != ERR_FAIL) begin
        fail($sformatf("spine service: event code %0d", taken[n].code));
      end
    end
    if (refused !== 1'b1)
      fail("spine service: the binding write to a busy entry was taken");
    if (refused_events != 1 || double_events != 1)
      fail($sformatf("spine service: %0d refused writes and %0d double-bit errors logged, expected one each",
                     refused_events, double_events));
    if (taken.size() != NUM_STREAMS + 2)
      fail($sformatf("spine service: %0d events, expected %0d", taken.size(), NUM_STREAMS + 2));

    // both extra events must fall in the burst's window to count
    if (refused_cycle < burst_start || refused_cycle > burst_end)
      fail($sformatf("spine service: refused write done at cycle %0d, outside the burst's %0d to %0d",
                     refused_cycle, burst_start, burst_end));
    if (poisoned_cycle < burst_start || poisoned_cycle > burst_end)
      fail($sformatf("spine service: poisoned TLP left at cycle %0d, outside the burst's %0d to %0d",
                     poisoned_cycle, burst_start, burst_end));
    if (poisoned_ep !== 1'b1)
      fail("spine service: poisoned TLP left without EP");
    $display("burst: spine service, burst in cycles %0d to %0d, refused write done at %0d, poisoned TLP out at %0d",
             burst_start, burst_end, refused_cycle, poisoned_cycle);

    spine_service <= 1'b0;
    cycles(4);
  endtask

  // nothing taken until the queue holds all it can, then nothing lost
  task automatic phase_full();
    rearm(0, NUM_STREAMS);
    ready_drive <= 1'b0;
    cycles(4);
    clear_records();
    fail_burst(0, QUEUE_HELD);
    cycles(40);
    if (taken.size() != 0 || err_valid !== 1'b1)
      fail($sformatf("queue full: %0d events taken with err_ready low, err_valid %b", taken.size(), err_valid));
    ready_drive <= 1'b1;
    cycles(SETTLE_CYCLES);

    report("queue full");
    check_failures("queue full", 0, QUEUE_HELD);
    check_lost("queue full", 0);
    foreach (taken[n])
      if (taken[n].stream != n)
        fail($sformatf("queue full: event %0d is of entry %0d", n, taken[n].stream));
  endtask

  // Beyond what the queue holds each event leaves one err_lost pulse, and the oldest are kept.
  task automatic phase_overflow();
    rearm(0, QUEUE_HELD);
    ready_drive <= 1'b0;
    cycles(4);
    clear_records();
    fail_burst(0, NUM_STREAMS);
    cycles(40);
    ready_drive <= 1'b1;
    cycles(SETTLE_CYCLES);

    report("overflow");
    if (taken.size() < QUEUE_HELD)
      fail($sformatf("overflow: %0d events kept, expected at least %0d", taken.size(), QUEUE_HELD));
    if (taken.size() + lost_pulses != NUM_STREAMS)
      fail($sformatf("overflow: %0d events and %0d lost pulses for %0d failures", taken.size(),
                     lost_pulses, NUM_STREAMS));
    foreach (taken[n])
      if (taken[n].code != ERR_FAIL || taken[n].stream != n || taken[n].info !== 16'd1)
        fail($sformatf("overflow: event %0d is code %0d of entry %0d with %0d", n, taken[n].code,
                       taken[n].stream, taken[n].info));
  endtask

  task automatic finish();
    if (unknown_cycles != 0)
      fail($sformatf("error outputs unknown in %0d cycles", unknown_cycles));
    if (failures == 0)
      $display("burst: PASS");
    else
      $display("burst: FAIL, %0d checks failed, the first: %s", failures, first_failure);
    $finish;
  endtask

  initial begin
    cycles(8);
    rst_n <= 1'b1;
    cycles(8);
    phase_burst();
    phase_spine();
    phase_full();
    phase_overflow();
    finish();
  end

  initial begin
    cycles(WATCHDOG_CYCLES);
    fail($sformatf("watchdog after %0d cycles", WATCHDOG_CYCLES));
    finish();
  end

endmodule
