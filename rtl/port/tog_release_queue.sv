// One release queue. Its four oldest descriptors wait in gated flops: the head (H) and next (N),
// each with registered eligibility and a count of arbiter picks outstanding, and two prefetch
// slots behind them. Older descriptors wait in the link store, and the queue keeps only their head
// and tail. A pop shifts every slot down by one and, while the link store holds more of the queue,
// reserves the last slot for a refill read. Four slots cover the eight cycles from a pop to the
// grant of its refill, so a queue fed from the link store keeps up with the store. An N to be
// discarded may go ahead of an H that cannot leave yet, which pops N and leaves H in place.
module tog_release_queue
  import tog_pkg::*;
#(
  parameter bit UNTRUSTED = 1'b0,
  parameter bit POSTED = 1'b0,
  parameter int SLOT_W = DESC_W + LINK_W
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,

  // arbiter
  input  logic                pick,
  input  logic                unpick,
  input  logic                pop,
  input  logic                release_room,
  output logic                request_release,
  output logic                request_discard,

  // descriptors in
  input  logic                append,
  input  logic [SLOT_W-1:0]   append_slot,
  output logic                space_next,
  input  logic                land,
  input  logic [SLOT_W-1:0]   land_slot,

  // link store chain
  input  logic                chain_update,
  input  logic [DESC_W-1:0]   chain_next,
  output logic                stored,
  output logic                stored_next,
  output logic [DESC_W-1:0]   store_head,
  output logic [DESC_W-1:0]   store_tail,

  // eligibility
  input  logic [SEQ_W-1:0]    mark,
  input  logic                frozen,
  input  logic                untrusted_none,
  input  logic [8:0]          fifo_read,
  input  logic [8:0]          fifo_write,
  input  logic                fifo_wrapped,
  input  logic                posted_empty,
  input  logic                posted_head_valid,
  input  logic [SEQ_W-1:0]    posted_head_seq,

  output logic                head_valid,
  output logic [SLOT_W-1:0]   head_slot,
  output logic [SEQ_W-1:0]    head_seq,
  output logic [SLOT_W-1:0]   next_slot,
  output logic                ahead,
  output logic                empty
);

  localparam int SLOTS = 4;
  localparam logic [1:0] NONE = 2'b00;
  localparam logic [1:0] RELEASE = 2'b01;
  localparam logic [1:0] DISCARD = 2'b10;
  // Untrusted descriptors are always eligible, so they are eligible from the cycle they are
  // loaded. A trusted one waits a cycle for its first registered eligibility.
  localparam logic [1:0] FRESH = UNTRUSTED ? RELEASE : NONE;

  logic [SLOTS-1:0]             valid;
  logic [SLOTS-1:0]             reserved;
  logic [SLOTS-1:0][SLOT_W-1:0] slot;
  logic [1:0]                   head_elig;
  logic [1:0]                   next_elig;
  logic                         head_fifo_seen;
  logic                         head_posted_seen;
  logic                         next_fifo_seen;
  logic                         next_posted_seen;
  logic [1:0]                   picks;

  // A pick in flight for N ahead of H is counted as 3, so that no other request is made meanwhile,
  // and its grant pops N.
  localparam logic [1:0] AHEAD_PICK = 2'd3;

  logic pop_head;
  logic pop_ahead;

  assign pop_head = pop && !ahead;
  assign pop_ahead = pop && ahead;

  // slots in use now, and once this cycle's pop is done, filled from slot 0 up without gaps
  logic [SLOTS-1:0] used;
  logic [SLOTS-1:0] kept_valid;
  logic [SLOTS-1:0] kept_reserved;
  logic [SLOTS-1:0] kept_used;
  logic [SLOTS-1:0] first_free;

  assign used = valid | reserved;

  always_comb begin
    if (pop_head) begin
      kept_valid = valid >> 1;
      kept_reserved = reserved >> 1;
    end else if (pop_ahead) begin
      kept_valid = {1'b0, valid[SLOTS-1:2], valid[0]};
      kept_reserved = {1'b0, reserved[SLOTS-1:2], reserved[0]};
    end else begin
      kept_valid = valid;
      kept_reserved = reserved;
    end
  end

  assign kept_used = kept_valid | kept_reserved;
  assign first_free = ~kept_used & {kept_used[SLOTS-2:0], 1'b1};

  // where descriptors go
  logic             refill;
  logic             append_direct;
  logic             append_store;
  logic [SLOTS-1:0] move;
  logic [SLOTS-1:0] land_at;
  logic [SLOTS-1:0] append_at;
  logic [SLOTS-1:0] reserve_at;
  logic [SLOTS-1:0] load;

  assign refill = pop && stored;
  assign append_direct = !stored && (pop || !used[SLOTS-1]);
  assign append_store = append && !append_direct;
  assign move = {SLOTS{pop}} & (valid >> 1) & ~SLOTS'(pop_ahead);
  always_comb begin
    for (int k = 0; k < SLOTS; k++)
      land_at[k] = land && kept_reserved[k] && !(|(kept_reserved & SLOTS'((1 << k) - 1)));
  end
  assign append_at = {SLOTS{append && append_direct}} & first_free;
  assign reserve_at = {SLOTS{refill}} & first_free;
  assign load = move | land_at | append_at;

  // next state
  logic [SLOTS-1:0] valid_next;
  logic [SLOTS-1:0] reserved_next;

  assign valid_next = kept_valid | land_at | append_at;
  assign reserved_next = (kept_reserved & ~land_at) | reserve_at;

  // For the enqueue register's next choice, the last slot is in use next cycle when it is in use
  // now and no pop frees it, or when it is the first free one and takes an append.
  assign space_next = !(used[SLOTS-1] && (!pop || stored || append))
                   && !(used[SLOTS-2] && !used[SLOTS-1] && !pop && append && !stored);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      reserved <= '0;
    end else begin
      valid <= valid_next;
      reserved <= reserved_next;
    end
  end

  // slot contents
  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    logic              slot_clk;
    logic [SLOT_W-1:0] shifted;
    logic [SLOT_W-1:0] slot_d;
    logic [SLOT_W-1:0] value;

    if (k == SLOTS - 1) begin : g_last
      assign shifted = append_slot;
    end else begin : g_inner
      assign shifted = slot[k+1];
    end

    assign slot_d = land_at[k] ? land_slot : (append_at[k] ? append_slot : shifted);

    tog_clock_gate u_gate (
      .clk,
      .enable(load[k]),
      .test_mode,
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk)
      value <= slot_d;

    assign slot[k] = value;
  end

  assign head_valid = valid[0];
  assign head_slot = slot[0];
  assign next_slot = slot[1];

  // eligibility of what H, N and the first prefetch slot hold now
  logic [2:0][1:0] elig_now;
  logic [2:0]      fifo_now;
  logic [2:0]      posted_now;

  if (UNTRUSTED) begin : g_untrusted
    assign elig_now = {3{RELEASE}};
    assign fifo_now = '1;
    assign posted_now = '1;
    assign head_seq = '0;

    logic unused;
    assign unused = ^{mark, frozen, untrusted_none, fifo_read, fifo_write, fifo_wrapped,
                      posted_empty, posted_head_valid, posted_head_seq,
                      head_fifo_seen, head_posted_seen, next_fifo_seen, next_posted_seen};
  end else begin : g_trusted
    logic [2:0] fifo_seen;
    logic [2:0] posted_seen;

    assign fifo_seen = {1'b0, next_fifo_seen, head_fifo_seen};
    assign posted_seen = {1'b0, next_posted_seen, head_posted_seen};

    for (genvar k = 0; k < 3; k++) begin : g_elig
      trusted_link_t word;
      logic          unused;

      assign word = slot[k][LINK_W-1:0];
      assign unused = ^{word.beats, word.first};

      tog_release_elig #(.POSTED(POSTED)) u_elig (
        .seq(word.seq),
        .pmark(word.pmark),
        .wait_fifo(word.wait_fifo),
        .position(word.position),
        .fifo_seen(fifo_seen[k]),
        .posted_seen(posted_seen[k]),
        .mark,
        .frozen,
        .untrusted_none,
        .fifo_read,
        .fifo_write,
        .fifo_wrapped,
        .posted_empty,
        .posted_head_valid,
        .posted_head_seq,
        .elig(elig_now[k]),
        .fifo_ok(fifo_now[k]),
        .posted_ok(posted_now[k])
      );

      if (k == 0) begin : g_head
        assign head_seq = word.seq;
      end
    end
  end

  // A moved descriptor keeps the eligibility registered for it in N, and one moved up from the
  // prefetch slot takes what was found for it now.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_elig <= NONE;
      next_elig <= NONE;
    end else begin
      if (move[0])
        head_elig <= next_elig;
      else if (load[0])
        head_elig <= FRESH;
      else if (kept_valid[0])
        head_elig <= elig_now[0];
      else
        head_elig <= NONE;

      if (move[1])
        next_elig <= elig_now[2];
      else if (load[1])
        next_elig <= FRESH;
      else if (kept_valid[1])
        next_elig <= elig_now[1];
      else
        next_elig <= NONE;
    end
  end

  // rules seen to hold stay held for the descriptor in H and N
  always_ff @(posedge clk) begin
    if (move[0]) begin
      head_fifo_seen <= fifo_now[1];
      head_posted_seen <= posted_now[1];
    end else if (load[0]) begin
      head_fifo_seen <= 1'b0;
      head_posted_seen <= 1'b0;
    end else begin
      head_fifo_seen <= fifo_now[0];
      head_posted_seen <= posted_now[0];
    end

    if (move[1]) begin
      next_fifo_seen <= fifo_now[2];
      next_posted_seen <= posted_now[2];
    end else if (load[1]) begin
      next_fifo_seen <= 1'b0;
      next_posted_seen <= 1'b0;
    end else begin
      next_fifo_seen <= fifo_now[1];
      next_posted_seen <= posted_now[1];
    end
  end

  // H is picked first, N while H waits for its grant. An N to be discarded is also picked
  // ahead of an H that waits for its rules or for room in the release grants, so that egress
  // back-pressure does not hold up a purge behind one verified head.
  logic request_ahead;

  assign request_release = (picks == 2'd0 && head_elig == RELEASE)
                        || (picks == 2'd1 && next_elig == RELEASE);
  assign request_ahead = picks == 2'd0 && next_elig == DISCARD
                      && (head_elig == NONE || (head_elig == RELEASE && !release_room));
  assign request_discard = (picks == 2'd0 && head_elig == DISCARD)
                        || (picks == 2'd1 && next_elig == DISCARD)
                        || request_ahead;

  // picks outstanding, with the late pick in the last mux
  logic [1:0] picks_kept;
  logic [1:0] picks_taken;

  always_comb begin
    if (ahead)
      picks_kept = (unpick || pop) ? 2'd0 : AHEAD_PICK;
    else
      picks_kept = picks - 2'(unpick) - 2'(pop);
    picks_taken = request_ahead ? AHEAD_PICK : picks_kept + 2'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      picks <= 2'd0;
    else if (pick)
      picks <= picks_taken;
    else
      picks <= picks_kept;
  end

  assign ahead = picks == AHEAD_PICK;

  // link store part
  logic [DESC_W-1:0] append_desc;

  assign append_desc = append_slot[SLOT_W-1 -: DESC_W];

  // Descriptors in the link store. The count keeps the order array off the path that tells
  // whether a refill takes the last of them.
  logic [DESC_W:0] store_count;
  logic [DESC_W:0] store_count_next;

  assign store_count_next = store_count + (DESC_W+1)'(append_store) - (DESC_W+1)'(refill);
  assign stored_next = store_count_next != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_count <= '0;
      stored <= 1'b0;
    end else begin
      store_count <= store_count_next;
      stored <= stored_next;
    end
  end

  // The head moves to its successor one cycle after the refill read, when the order array has
  // been written for an append in the refill cycle.
  always_ff @(posedge clk) begin
    if (append_store && !stored)
      store_head <= append_desc;
    else if (chain_update && stored)
      store_head <= chain_next;

    if (append_store)
      store_tail <= append_desc;
  end

  assign empty = !(|valid) && !(|reserved) && !stored;

endmodule
