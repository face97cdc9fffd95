// The error log is a 64-entry FIFO of events taken round robin from the four partitions.
// Each partition's event interface ends in a skid station, so ready toward the partition
// is registered. The log never holds a partition back. An event that finds the FIFO full
// is counted as lost, as is each err_lost pulse, and every event sets its status bit.
module tog_error_log
  import tog_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  // from the partitions
  input  logic [3:0]            err_valid,
  output logic [3:0]            err_ready,
  input  logic [4*3-1:0]        err_code,
  input  logic [4*STREAM_W-1:0] err_stream,
  input  logic [4*16-1:0]       err_info,
  input  logic [3:0]            err_lost,

  // register file
  input  logic                  pop,
  output logic [6:0]            count,
  output logic [15:0]           lost,
  output logic [31:0]           head,
  output logic [4:0]            status_set
);

  localparam int EVENT_W = 3 + STREAM_W + 16;
  localparam int DEPTH = 64;

  // input stations
  logic [3:0]         station_valid;
  logic [3:0]         station_ready;
  logic [EVENT_W-1:0] station_event [4];

  for (genvar p = 0; p < 4; p++) begin : gen_input
    tog_skid_station #(.WIDTH(EVENT_W)) u_station (
      .clk,
      .rst_n,
      .test_mode,
      .in_valid(err_valid[p]),
      .in_ready(err_ready[p]),
      .in_data({err_code[p*3 +: 3], err_stream[p*STREAM_W +: STREAM_W], err_info[p*16 +: 16]}),
      .out_valid(station_valid[p]),
      .out_ready(station_ready[p]),
      .out_data(station_event[p])
    );
  end

  // round robin, starting after the last winner
  logic [1:0] last_q;
  logic [3:0] grant;
  logic [1:0] winner;

  always_comb begin
    grant = '0;
    winner = last_q;
    for (int offset = 4; offset >= 1; offset--) begin
      if (station_valid[2'(last_q + 2'(offset))]) begin
        grant = '0;
        grant[2'(last_q + 2'(offset))] = 1'b1;
        winner = 2'(last_q + 2'(offset));
      end
    end
  end

  assign station_ready = grant;

  // entry word of the winner
  logic        event_valid_q;
  logic [31:0] event_q;
  logic [2:0]  event_code;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid_q <= 1'b0;
      last_q <= '0;
    end else begin
      event_valid_q <= |station_valid;
      if (|station_valid)
        last_q <= winner;
    end
  end

  always_ff @(posedge clk) begin
    if (|station_valid) begin
      event_q <= {station_event[winner][EVENT_W-1 -: 3],
                  winner,
                  station_event[winner][16 +: STREAM_W],
                  6'd0,
                  station_event[winner][15:0]};
    end
  end

  assign event_code = event_q[31:29];

  // FIFO pointers
  logic [5:0]  write_ptr_q;
  logic [5:0]  read_ptr_q;
  logic [6:0]  count_q;
  logic        pop_now;
  logic        push_now;
  logic        dropped;

  assign pop_now = pop && count_q != '0;
  assign push_now = event_valid_q && (count_q != 7'(DEPTH) || pop_now);
  assign dropped = event_valid_q && !push_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      count_q <= '0;
    end else begin
      if (push_now)
        write_ptr_q <= write_ptr_q + 6'd1;
      if (pop_now)
        read_ptr_q <= read_ptr_q + 6'd1;
      count_q <= count_q + 7'(push_now) - 7'(pop_now);
    end
  end

  // entries, one clock gate each
  logic [31:0] entry [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic        entry_clk;
    logic [31:0] word_q;

    tog_clock_gate u_gate (
      .clk,
      .enable(push_now && write_ptr_q == 6'(i)),
      .test_mode,
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word_q <= event_q;
    end

    assign entry[i] = word_q;
  end

  // oldest entry, one cycle behind the pointers
  logic [31:0] head_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      head_q <= '0;
    else if (count_q == '0)
      head_q <= '0;
    else
      head_q <= entry[read_ptr_q];
  end

  // lost events, saturating, with each cycle's count registered before the add
  logic [3:0]  lost_pulse_q;
  logic        dropped_q;
  logic [2:0]  lost_step_q;
  logic [16:0] lost_sum;
  logic [15:0] lost_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_pulse_q <= '0;
      dropped_q <= 1'b0;
      lost_step_q <= '0;
    end else begin
      lost_pulse_q <= err_lost;
      dropped_q <= dropped;
      lost_step_q <= 3'(lost_pulse_q[0]) + 3'(lost_pulse_q[1]) + 3'(lost_pulse_q[2]) + 3'(lost_pulse_q[3]) + 3'(dropped_q);
    end
  end

  assign lost_sum = {1'b0, lost_q} + 17'(lost_step_q);

  always_ff @(posedge clk) begin
    if (!rst_n)
      lost_q <= '0;
    else if (lost_sum[16])
      lost_q <= '1;
    else
      lost_q <= lost_sum[15:0];
  end

  // status bits per logged code, and overflow
  logic [4:0] status_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_q <= '0;
    end else begin
      status_q[0] <= event_valid_q && event_code == ERR_FAIL;
      status_q[1] <= event_valid_q && event_code == ERR_LEAVE;
      status_q[2] <= event_valid_q && event_code == ERR_DBE;
      status_q[3] <= event_valid_q && event_code == ERR_REFUSED;
      status_q[4] <= dropped || |err_lost;
    end
  end

  assign count = count_q;
  assign lost = lost_q;
  assign head = head_q;
  assign status_set = status_q;

endmodule
