// Error event queue of a partition. Up to three events a cycle are written in order into a ring
// of clock-gated entries, and the oldest moves into the output register whenever that is free,
// straight from the input when the ring is empty. err_ready reaches only the data inputs of the
// output register, err_valid, the read pointer and the fill, never a gate enable, so err_valid
// stays high over consecutive takes. An event that finds no free entry leaves an err_lost pulse.
module tog_event_queue
  import tog_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,

  input  logic [2:0]               in_valid,
  input  logic [2:0][2:0]          in_code,
  input  logic [2:0][STREAM_W-1:0] in_stream,
  input  logic [2:0][15:0]         in_info,

  output logic                     err_valid,
  input  logic                     err_ready,
  output logic [2:0]               err_code,
  output logic [STREAM_W-1:0]      err_stream,
  output logic [15:0]              err_info,
  output logic                     err_lost
);

  typedef struct packed {
    logic [2:0]          code;
    logic [STREAM_W-1:0] stream;
    logic [15:0]         info;
  } event_t;

  function automatic logic [DEPTH-1:0] rotate(input logic [DEPTH-1:0] select, input int steps);
    return (select << steps) | (select >> (DEPTH - steps));
  endfunction

  event_t [2:0] incoming;

  for (genvar k = 0; k < 3; k++) begin : g_incoming
    assign incoming[k] = '{code: in_code[k], stream: in_stream[k], info: in_info[k]};
  end

  // Ring state. Both pointers are one-hot, and the fill is a thermometer code, in which bit i
  // is set while the ring holds more than i events, so that every update is a shift.
  logic [DEPTH-1:0] write_select_q;
  logic [DEPTH-1:0] read_select_q;
  logic [DEPTH-1:0] fill_q;
  logic             stored;
  logic [2:0]       room;

  assign stored = fill_q[0];

  // at least 1, 2 and 3 entries free
  for (genvar j = 0; j < 3; j++) begin : g_room
    assign room[j] = !fill_q[DEPTH - 1 - j];
  end

  // This cycle's events by rank, the first valid one first. Room is counted from the start of
  // the cycle, so an entry that the output register takes in this cycle is free only from the
  // next one. That keeps err_ready off the ring's gate enables.
  event_t [2:0] rank_event;
  logic [2:0]   rank_present;
  logic [2:0]   rank_valid;
  logic [2:0]   rank_lost;

  always_comb begin
    rank_event[0] = in_valid[0] ? incoming[0] : (in_valid[1] ? incoming[1] : incoming[2]);
    rank_event[1] = (in_valid[0] && in_valid[1]) ? incoming[1] : incoming[2];
    rank_event[2] = incoming[2];
    rank_present[0] = in_valid != 3'd0;
    rank_present[1] = (in_valid[0] && in_valid[1]) || (in_valid[0] && in_valid[2])
                   || (in_valid[1] && in_valid[2]);
    rank_present[2] = in_valid == 3'b111;
    rank_valid = rank_present & room;
    rank_lost = rank_present & ~room;
  end

  // ring entries, one clock gate each
  event_t [DEPTH-1:0] ring;

  for (genvar i = 0; i < DEPTH; i++) begin : g_ring
    localparam int BEHIND_ONE = (i + DEPTH - 1) % DEPTH;
    localparam int BEHIND_TWO = (i + DEPTH - 2) % DEPTH;

    logic   write;
    event_t word;
    logic   entry_clk;
    event_t entry_q;

    assign write = (rank_valid[0] && write_select_q[i])
                || (rank_valid[1] && write_select_q[BEHIND_ONE])
                || (rank_valid[2] && write_select_q[BEHIND_TWO]);

    always_comb begin
      if (write_select_q[i])
        word = rank_event[0];
      else if (write_select_q[BEHIND_ONE])
        word = rank_event[1];
      else
        word = rank_event[2];
    end

    tog_clock_gate u_cg (
      .clk(clk),
      .enable(write),
      .test_mode(test_mode),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= word;
    end

    assign ring[i] = entry_q;
  end

  // oldest event not yet on the outputs, straight from the input when the ring is empty
  event_t stored_head;
  event_t head;
  logic   head_valid;

  always_comb begin
    stored_head = '0;
    for (int i = 0; i < DEPTH; i++)
      stored_head = stored_head | ({$bits(event_t){read_select_q[i]}} & ring[i]);
    head = stored ? stored_head : rank_event[0];
    head_valid = stored || rank_present[0];
  end

  // Output register. A move into it also advances the read pointer when the event came
  // straight from the input, since that event was written to the ring as well.
  logic             out_free;
  logic             load;
  logic             out_clk;
  event_t           out_q;
  logic [DEPTH-1:0] write_select_next;
  logic [DEPTH-1:0] fill_kept;
  logic [DEPTH-1:0] fill_taken;

  assign out_free = !err_valid || err_ready;
  assign load = out_free && head_valid;

  // the fill after this cycle's writes, and after a move as well, chosen last by the move
  always_comb begin
    if (rank_valid[2]) begin
      write_select_next = rotate(write_select_q, 3);
      fill_kept = {fill_q[DEPTH-4:0], 3'b111};
    end else if (rank_valid[1]) begin
      write_select_next = rotate(write_select_q, 2);
      fill_kept = {fill_q[DEPTH-3:0], 2'b11};
    end else if (rank_valid[0]) begin
      write_select_next = rotate(write_select_q, 1);
      fill_kept = {fill_q[DEPTH-2:0], 1'b1};
    end else begin
      write_select_next = write_select_q;
      fill_kept = fill_q;
    end
    fill_taken = {1'b0, fill_kept[DEPTH-1:1]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_valid <= 1'b0;
      write_select_q <= DEPTH'(1);
      read_select_q <= DEPTH'(1);
      fill_q <= '0;
    end else begin
      err_valid <= !out_free || head_valid;
      write_select_q <= write_select_next;
      if (load) begin
        read_select_q <= rotate(read_select_q, 1);
        fill_q <= fill_taken;
      end else begin
        fill_q <= fill_kept;
      end
    end
  end

  tog_clock_gate u_cg_out (
    .clk(clk),
    .enable(head_valid),
    .test_mode(test_mode),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_q <= out_free ? head : out_q;
  end

  assign err_code = out_q.code;
  assign err_stream = out_q.stream;
  assign err_info = out_q.info;

  // lost events leave one pulse a cycle
  logic [1:0] lost_now;
  logic [2:0] lost_pending;
  logic [3:0] lost_total;

  assign lost_now = 2'(rank_lost[0]) + 2'(rank_lost[1]) + 2'(rank_lost[2]);
  assign lost_total = 4'(lost_pending) + 4'(lost_now);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_pending <= 3'd0;
      err_lost <= 1'b0;
    end else begin
      err_lost <= lost_total != 4'd0;
      if (lost_total == 4'd0)
        lost_pending <= 3'd0;
      else if (lost_total > 4'd7)
        lost_pending <= 3'd7;
      else
        lost_pending <= 3'(lost_total - 4'd1);
    end
  end

endmodule
