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

  // round robin, starting after the last winner, with the winner held one-hot
  function automatic logic [3:0] pick(input logic [3:0] valid, input logic [3:0] last);
    logic [3:0] result;
    logic       ahead;
    result = '0;
    for (int p = 0; p < 4; p++) begin
      for (int l = 0; l < 4; l++) begin
        ahead = 1'b0;
        for (int offset = 1; offset < 4; offset++) begin
          if (offset <= (p - l + 3) % 4)
            ahead = ahead | valid[(l + offset) % 4];
        end
        result[p] = result[p] | (last[l] & valid[p] & ~ahead);
      end
    end
    return result;
  endfunction

  logic [3:0] last_q;
  logic [3:0] grant;

  assign grant = pick(station_valid, last_q);
  assign station_ready = grant;

  always_ff @(posedge clk) begin
    if (!rst_n)
      last_q <= 4'b0001;
    else if (|station_valid)
      last_q <= grant;
  end

  // The entry word is formed a cycle after the grant, from copies of the four station
  // outputs, so that the grant drives only the stations' ready and a few flops.
  logic [3:0]         granted_q;
  logic [EVENT_W-1:0] station_copy_q [4];

  always_ff @(posedge clk) begin
    if (!rst_n)
      granted_q <= '0;
    else
      granted_q <= grant;
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++)
      station_copy_q[p] <= station_event[p];
  end

  // entry word of the winner
  logic        event_valid_q;
  logic [31:0] event_word;
  logic [31:0] event_q;
  logic [2:0]  event_code_q;

  always_comb begin
    event_word = '0;
    for (int p = 0; p < 4; p++) begin
      event_word = event_word | ({32{granted_q[p]}} & {station_copy_q[p][EVENT_W-1 -: 3],
                                                       2'(p),
                                                       station_copy_q[p][16 +: STREAM_W],
                                                       6'd0,
                                                       station_copy_q[p][15:0]});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      event_valid_q <= 1'b0;
    else
      event_valid_q <= |granted_q;
  end

  // The code has its own copy for the status bits, as event_q fans out to every entry.
  always_ff @(posedge clk) begin
    event_q <= event_word;
    event_code_q <= event_word[31:29];
  end

  // FIFO pointers, with empty and full registered beside the count. The read pointer is
  // one-hot, and each group of eight of its bits has its own copies of the pop and of the
  // fill flag, so that no pop enable drives more than eight of them.
  localparam int GROUPS = DEPTH / 8;

  logic [5:0]        write_ptr_q;
  logic [DEPTH-1:0]  read_select_q;
  logic [6:0]        count_q;
  logic              empty_q;
  logic              full_q;
  logic [GROUPS-1:0] holding_q;
  logic              pop_q;
  logic [GROUPS-1:0] pop_copy_q;
  logic              pop_now;
  logic              push_now;
  logic              dropped;
  logic              grow;
  logic              shrink;

  // The pop is registered here once for the count and once for each group of the pointer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_q <= 1'b0;
      pop_copy_q <= '0;
    end else begin
      pop_q <= pop;
      pop_copy_q <= {GROUPS{pop}};
    end
  end

  assign pop_now = pop_q && !empty_q;
  assign push_now = event_valid_q && (!full_q || pop_now);
  assign dropped = event_valid_q && !push_now;
  assign grow = event_valid_q && !full_q && !pop_now;
  assign shrink = pop_now && !event_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      count_q <= '0;
      empty_q <= 1'b1;
      full_q <= 1'b0;
      holding_q <= '0;
    end else begin
      if (push_now)
        write_ptr_q <= write_ptr_q + 6'd1;
      if (grow) begin
        count_q <= count_q + 7'd1;
        empty_q <= 1'b0;
        full_q <= count_q == 7'(DEPTH - 1);
        holding_q <= '1;
      end else if (shrink) begin
        count_q <= count_q - 7'd1;
        empty_q <= count_q == 7'd1;
        full_q <= 1'b0;
        holding_q <= {GROUPS{count_q != 7'd1}};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int i = 8 * g; i < 8 * g + 8; i++) begin
        if (!rst_n)
          read_select_q[i] <= i == 0;
        else if (pop_copy_q[g] && holding_q[g])
          read_select_q[i] <= read_select_q[(i + DEPTH - 1) % DEPTH];
      end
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

  // oldest entry, two cycles behind the pointers: eight groups of eight, then the groups
  logic [31:0] group_word [GROUPS];
  logic [31:0] group_q [GROUPS];
  logic        filled_q;
  logic [31:0] head_word;
  logic [31:0] head_q;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_word[g] = '0;
      for (int i = 0; i < 8; i++)
        group_word[g] = group_word[g] | ({32{read_select_q[8*g+i]}} & entry[8*g+i]);
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++)
      group_q[g] <= group_word[g];
  end

  always_comb begin
    head_word = '0;
    for (int g = 0; g < GROUPS; g++)
      head_word = head_word | group_q[g];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled_q <= 1'b0;
      head_q <= '0;
    end else begin
      filled_q <= !empty_q;
      head_q <= filled_q ? head_word : '0;
    end
  end

  // Lost events, saturating. Each cycle's count is registered before the add. The low byte
  // adds it and registers its carry, which the high byte adds a cycle later, so the count
  // is read with the low byte delayed by one cycle to match.
  logic [3:0]  lost_pulse_q;
  logic        dropped_q;
  logic [2:0]  lost_step_q;
  logic [8:0]  lost_low_sum;
  logic [7:0]  lost_low_q;
  logic [7:0]  lost_low_late_q;
  logic        lost_carry_q;
  logic [7:0]  lost_high_q;
  logic        lost_full_q;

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

  assign lost_low_sum = {1'b0, lost_low_q} + 9'(lost_step_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_low_q <= '0;
      lost_low_late_q <= '0;
      lost_carry_q <= 1'b0;
      lost_high_q <= '0;
      lost_full_q <= 1'b0;
    end else begin
      lost_low_q <= lost_low_sum[7:0];
      lost_low_late_q <= lost_low_q;
      lost_carry_q <= lost_low_sum[8];
      lost_high_q <= lost_high_q + 8'(lost_carry_q);
      if (lost_carry_q && lost_high_q == 8'hFF)
        lost_full_q <= 1'b1;
    end
  end

  // status bits per logged code, and overflow
  logic [4:0] status_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_q <= '0;
    end else begin
      status_q[0] <= event_valid_q && event_code_q == ERR_FAIL;
      status_q[1] <= event_valid_q && event_code_q == ERR_LEAVE;
      status_q[2] <= event_valid_q && event_code_q == ERR_DBE;
      status_q[3] <= event_valid_q && event_code_q == ERR_REFUSED;
      status_q[4] <= dropped || |err_lost;
    end
  end

  assign count = count_q;
  assign lost = {lost_high_q, lost_low_late_q} | {16{lost_full_q}};
  assign head = head_q;
  assign status_set = status_q;

endmodule
