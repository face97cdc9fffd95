// One release queue: its head (H) and next (N) descriptors in gated flops, their registered
// eligibility, the count of arbiter picks outstanding and the head and tail of the older
// descriptors that wait in the link store. A slot is free, valid or reserved for a link store
// refill in flight. Pops shift N into H, refills and appends fill the first reserved or free slot,
// and a descriptor goes straight to a slot only while the link store part is empty.
module tog_release_queue
  import tog_pkg::*;
#(
  parameter bit UNTRUSTED = 1'b0,
  parameter bit POSTED = 1'b0,
  parameter int SLOT_W = DESC_W + 64
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,

  // arbiter
  input  logic                pick,
  input  logic                unpick,
  input  logic                pop,
  output logic                request_release,
  output logic                request_discard,

  // descriptors in
  input  logic                append,
  input  logic [SLOT_W-1:0]   append_slot,
  output logic                next_free_next,
  input  logic                land,
  input  logic [SLOT_W-1:0]   land_slot,

  // link store chain
  input  logic                chain_update,
  input  logic [DESC_W-1:0]   chain_next,
  input  logic                refill_last,
  output logic                stored,
  output logic                stored_keep,
  output logic                stored_drop,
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
  output logic [SLOT_W-1:0]   next_slot,
  output logic                empty
);

  localparam logic [1:0] NONE = 2'b00;
  localparam logic [1:0] RELEASE = 2'b01;
  localparam logic [1:0] DISCARD = 2'b10;
  // Untrusted descriptors are always eligible, so they are eligible from the cycle they are
  // loaded. A trusted one waits a cycle for its first registered eligibility.
  localparam logic [1:0] FRESH = UNTRUSTED ? RELEASE : NONE;

  logic              head_reserved;
  logic              next_valid;
  logic              next_reserved;
  logic [1:0]        head_elig;
  logic [1:0]        next_elig;
  logic              head_fifo_seen;
  logic              head_posted_seen;
  logic              next_fifo_seen;
  logic              next_posted_seen;
  logic [1:0]        picks;

  // slots once this cycle's pop is done
  logic popped_head_valid;
  logic popped_head_reserved;
  logic popped_next_valid;
  logic popped_next_reserved;

  assign popped_head_valid = pop ? next_valid : head_valid;
  assign popped_head_reserved = pop ? next_reserved : head_reserved;
  assign popped_next_valid = !pop && next_valid;
  assign popped_next_reserved = !pop && next_reserved;

  // where descriptors go
  logic append_direct;
  logic refill;
  logic move;
  logic land_head;
  logic land_next;
  logic append_store;
  logic append_head;
  logic append_next;
  logic head_load;
  logic next_load;

  assign refill = pop && stored;
  assign move = pop && next_valid;
  assign append_direct = !stored && (pop || (!next_valid && !next_reserved));
  assign append_store = append && !append_direct;
  assign land_head = land && popped_head_reserved;
  assign land_next = land && !popped_head_reserved;
  assign append_head = append && append_direct && !popped_head_valid && !popped_head_reserved;
  assign append_next = append && append_direct && (popped_head_valid || popped_head_reserved);
  assign head_load = move || land_head || append_head;
  assign next_load = land_next || append_next;

  // next state of N and of the link store part, also for the enqueue register's next choice
  logic next_valid_next;
  logic next_reserved_next;

  assign next_valid_next = popped_next_valid || land_next || append_next;
  assign next_reserved_next = (popped_next_reserved && !land_next) || refill;
  assign next_free_next = !next_valid_next && !next_reserved_next;

  // slot contents
  logic              head_clk;
  logic              next_clk;
  logic [SLOT_W-1:0] head_d;
  logic [SLOT_W-1:0] next_d;

  assign head_d = land_head ? land_slot : (append_head ? append_slot : next_slot);
  assign next_d = land_next ? land_slot : append_slot;

  tog_clock_gate u_head_gate (
    .clk,
    .enable(head_load),
    .test_mode,
    .gated_clk(head_clk)
  );

  tog_clock_gate u_next_gate (
    .clk,
    .enable(next_load),
    .test_mode,
    .gated_clk(next_clk)
  );

  always_ff @(posedge head_clk)
    head_slot <= head_d;

  always_ff @(posedge next_clk)
    next_slot <= next_d;

  // eligibility of what the slots hold now
  logic [1:0] head_now;
  logic [1:0] next_now;
  logic       head_fifo_now;
  logic       head_posted_now;
  logic       next_fifo_now;
  logic       next_posted_now;

  if (UNTRUSTED) begin : g_untrusted
    assign head_now = RELEASE;
    assign next_now = RELEASE;
    assign head_fifo_now = 1'b1;
    assign head_posted_now = 1'b1;
    assign next_fifo_now = 1'b1;
    assign next_posted_now = 1'b1;

    logic unused;
    assign unused = ^{mark, frozen, untrusted_none, fifo_read, fifo_write, fifo_wrapped,
                      posted_empty, posted_head_valid, posted_head_seq,
                      head_fifo_seen, head_posted_seen, next_fifo_seen, next_posted_seen};
  end else begin : g_trusted
    tog_release_elig #(.POSTED(POSTED)) u_head_elig (
      .drop(head_slot[16]),
      .seq(head_slot[32:17]),
      .pmark(head_slot[48:33]),
      .wait_fifo(head_slot[49]),
      .position(head_slot[58:50]),
      .fifo_seen(head_fifo_seen),
      .posted_seen(head_posted_seen),
      .mark,
      .frozen,
      .untrusted_none,
      .fifo_read,
      .fifo_write,
      .fifo_wrapped,
      .posted_empty,
      .posted_head_valid,
      .posted_head_seq,
      .elig(head_now),
      .fifo_ok(head_fifo_now),
      .posted_ok(head_posted_now)
    );

    tog_release_elig #(.POSTED(POSTED)) u_next_elig (
      .drop(next_slot[16]),
      .seq(next_slot[32:17]),
      .pmark(next_slot[48:33]),
      .wait_fifo(next_slot[49]),
      .position(next_slot[58:50]),
      .fifo_seen(next_fifo_seen),
      .posted_seen(next_posted_seen),
      .mark,
      .frozen,
      .untrusted_none,
      .fifo_read,
      .fifo_write,
      .fifo_wrapped,
      .posted_empty,
      .posted_head_valid,
      .posted_head_seq,
      .elig(next_now),
      .fifo_ok(next_fifo_now),
      .posted_ok(next_posted_now)
    );
  end

  // slot state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_reserved <= 1'b0;
      next_valid <= 1'b0;
      next_reserved <= 1'b0;
      head_elig <= NONE;
      next_elig <= NONE;
    end else begin
      head_valid <= popped_head_valid || land_head || append_head;
      head_reserved <= popped_head_reserved && !land_head;
      next_valid <= next_valid_next;
      next_reserved <= next_reserved_next;

      // a moved descriptor keeps the eligibility registered for it in N
      if (move)
        head_elig <= next_elig;
      else if (head_load)
        head_elig <= FRESH;
      else if (popped_head_valid)
        head_elig <= head_now;
      else
        head_elig <= NONE;

      if (next_load)
        next_elig <= FRESH;
      else if (popped_next_valid)
        next_elig <= next_now;
      else
        next_elig <= NONE;
    end
  end

  // rules seen to hold stay held for the descriptor
  always_ff @(posedge clk) begin
    if (move) begin
      head_fifo_seen <= next_fifo_seen || next_fifo_now;
      head_posted_seen <= next_posted_seen || next_posted_now;
    end else if (head_load) begin
      head_fifo_seen <= 1'b0;
      head_posted_seen <= 1'b0;
    end else begin
      head_fifo_seen <= head_fifo_seen || head_fifo_now;
      head_posted_seen <= head_posted_seen || head_posted_now;
    end

    if (next_load) begin
      next_fifo_seen <= 1'b0;
      next_posted_seen <= 1'b0;
    end else begin
      next_fifo_seen <= next_fifo_seen || next_fifo_now;
      next_posted_seen <= next_posted_seen || next_posted_now;
    end
  end

  // picks outstanding
  always_ff @(posedge clk) begin
    if (!rst_n)
      picks <= 2'd0;
    else
      picks <= picks + 2'(pick) - 2'(unpick) - 2'(pop);
  end

  // H is picked first, N while H waits for its grant
  assign request_release = (picks == 2'd0 && head_elig == RELEASE)
                        || (picks == 2'd1 && next_elig == RELEASE);
  assign request_discard = (picks == 2'd0 && head_elig == DISCARD)
                        || (picks == 2'd1 && next_elig == DISCARD);

  // link store part
  logic [DESC_W-1:0] append_desc;

  assign append_desc = append_slot[SLOT_W-1 -: DESC_W];

  // the store part empties when its last descriptor is refilled and nothing is appended
  assign stored_keep = stored || append_store;
  assign stored_drop = refill && !append_store;

  always_ff @(posedge clk) begin
    if (!rst_n)
      stored <= 1'b0;
    else
      stored <= stored_keep && !(stored_drop && refill_last);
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

  assign empty = !head_valid && !head_reserved && !stored;

endmodule
