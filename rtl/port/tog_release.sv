// Release scheduler of one port. Each stored TLP joins the trusted queue of its stream and class
// or the untrusted FIFO. A queue keeps its four oldest descriptors in flops, the first two with
// registered eligibility, and chains the others through the link store and the order array. A
// two-level round-robin arbiter grants one queue head a cycle to the release or the discard grant
// FIFO, and the engines read or free its header and payload and hand the beats to the egress
// buffer.
module tog_release
  import tog_pkg::*;
#(
  parameter int NUM_STREAMS = 24
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           test_mode,

  // enqueue
  input  logic                           enq_valid,
  output logic                           enq_ready,
  input  desc_t                          enq_desc,

  // stream state
  input  logic [NUM_STREAMS*3*SEQ_W-1:0] mark,
  input  logic [NUM_STREAMS-1:0]         frozen,
  input  logic [NUM_STREAMS*SID_W-1:0]   tbl_sid,
  output logic [NUM_STREAMS-1:0]         held_any,
  output logic [NUM_STREAMS-1:0]         held_trusted,

  // link store
  output logic                           ls_wr_valid,
  output logic [DESC_W-1:0]              ls_wr_desc,
  output logic [63:0]                    ls_wr_data,
  input  logic                           ls_wr_ready,
  output logic                           ls_rd_valid,
  output logic [DESC_W-1:0]              ls_rd_desc,
  input  logic [63:0]                    ls_rd_data,

  // header store and descriptors
  output logic                           hs_rd_valid,
  output logic [DESC_W-1:0]              hs_rd_desc,
  input  logic [HDR_W-1:0]               hs_rd_data,
  output logic                           desc_free_valid,
  output logic [DESC_W-1:0]              desc_free_idx,

  // payload
  output logic                           pr_valid,
  output logic [ENTRY_W-1:0]             pr_entry,
  output logic [1:0]                     pr_bank_read,
  output logic [ENTRY_W-1:0]             pr_link,
  input  logic [ENTRY_W-1:0]             pr_next,
  input  logic [DATA_W-1:0]              pr_rdata,
  input  logic                           pr_sbe,
  input  logic                           pr_dbe,

  // egress
  output logic                           eg_valid,
  input  logic                           eg_ready,
  output logic                           eg_sop,
  output logic                           eg_eop,
  output logic                           eg_t,
  output logic [SID_W-1:0]               eg_sid,
  output logic [HDR_W-1:0]               eg_hdr,
  output logic [DATA_W-1:0]              eg_data,

  // data errors and counted events
  output logic                           dbe_valid,
  output logic                           dbe_hit,
  output logic [STREAM_W-1:0]            dbe_stream,
  output logic [ENTRY_W-1:0]             dbe_entry,
  output logic                           cnt_sbe,
  output logic                           cnt_released,
  output logic                           cnt_purged
);

  localparam int QUEUES = 3 * NUM_STREAMS + 1;
  localparam int FIFO_QUEUE = 3 * NUM_STREAMS;
  localparam int GROUPS = (QUEUES + 7) / 8;
  localparam int GROUP_W = (GROUPS > 1) ? $clog2(GROUPS) : 1;
  localparam int QUEUE_W = GROUP_W + 3;
  localparam int SLOT_W = DESC_W + LINK_W;
  localparam int UNTRUSTED_W = $bits(untrusted_link_t);
  localparam int GRANT_DEPTH = 4;
  localparam int GRANT_COUNT_W = $clog2(GRANT_DEPTH + 1);
  localparam int FREE_DEPTH = 4;
  localparam int CREDITS = 7;
  localparam int LAND_STAGES = 4;

  // queues
  logic [QUEUES-1:0]      pick;
  logic [QUEUES-1:0]      unpick;
  logic [QUEUES-1:0]      pop;
  logic [QUEUES-1:0]      pop_next;
  logic [QUEUES-1:0]      request_release;
  logic [QUEUES-1:0]      request_discard;
  logic                   release_room;
  logic [QUEUES-1:0]      append;
  logic [QUEUES-1:0]      land;
  logic [QUEUES-1:0]      chain_update;
  logic [QUEUES-1:0]      stored;
  logic [QUEUES-1:0]      stored_next;
  logic [QUEUES-1:0]      space_next;
  logic [QUEUES-1:0]      head_valid;
  logic [QUEUES-1:0]      empty;
  logic [SLOT_W-1:0]      head_slot [QUEUES];
  logic [SEQ_W-1:0]       head_seq [QUEUES];
  logic [SLOT_W-1:0]      next_slot [QUEUES];
  logic [QUEUES-1:0]      ahead;
  logic [DESC_W-1:0]      store_head [QUEUES];
  logic [DESC_W-1:0]      store_tail [QUEUES];

  // untrusted FIFO positions
  logic [8:0]             fifo_read;
  logic [8:0]             fifo_write;
  logic                   fifo_wrapped;
  logic                   fifo_pop;
  untrusted_link_t        fifo_head;
  logic                   fifo_head_hit;
  logic [STREAM_W-1:0]    fifo_head_stream;
  logic [NUM_STREAMS-1:0] untrusted_none;
  logic [8:0]             last_position [NUM_STREAMS];

  // grant and refill
  logic                   grant_valid;
  logic [QUEUE_W-1:0]     grant_queue;
  logic                   grant_discard;
  logic [DESC_W-1:0]      order_next;
  logic                   land_valid [LAND_STAGES];
  logic [QUEUE_W-1:0]     land_queue [LAND_STAGES];
  logic [DESC_W-1:0]      land_desc [LAND_STAGES];

  // Enqueue register, with a spare behind it so that enq_ready comes from a flop

  desc_t                  spare_desc;
  logic                   spare_valid;
  logic                   spare_next;
  logic                   main_valid;
  logic [DESC_W-1:0]      main_index;
  logic                   main_trusted;
  logic                   main_hit;
  logic [STREAM_W-1:0]    main_stream;
  logic [LINK_W-1:0]      main_word;
  logic [QUEUES-1:0]      main_target;
  logic [NUM_STREAMS-1:0] main_untrusted_stream;
  logic                   enq_take;
  logic                   accept;
  logic                   main_free;

  assign enq_take = enq_valid && enq_ready;
  assign main_free = !main_valid || accept;
  assign spare_next = spare_valid ? !main_free : (enq_take && !main_free);

  // The link store write has its own copy of the enqueue register, away from the queues' fan-out.
  logic              store_valid;
  logic [DESC_W-1:0] store_index;
  logic [LINK_W-1:0] store_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      store_valid <= 1'b0;
      spare_valid <= 1'b0;
      enq_ready <= 1'b0;
    end else begin
      if (main_free) begin
        main_valid <= spare_valid || enq_take;
        store_valid <= spare_valid || enq_take;
      end
      spare_valid <= spare_next;
      enq_ready <= !spare_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!spare_valid && enq_take && !main_free)
      spare_desc <= enq_desc;
  end

  // The link word is packed as the TLP moves into the enqueue register. A trusted TLP notes the
  // last untrusted TLP of its stream, which may be the one that leaves the register now.
  desc_t             load_desc;
  logic              load_behind;
  logic              load_wait;
  logic [8:0]        load_position;
  logic [LINK_W-1:0] load_word;
  trusted_link_t     load_trusted;
  untrusted_link_t   load_untrusted;
  logic [QUEUES-1:0] load_target;

  assign load_desc = spare_valid ? spare_desc : enq_desc;
  assign load_behind = accept && !main_trusted && main_hit && (main_stream == load_desc.stream);

  always_comb begin
    load_wait = load_behind;
    load_position = load_behind ? fifo_write : '0;
    for (int s = 0; s < NUM_STREAMS; s++) begin
      if (!load_behind && load_desc.stream == STREAM_W'(s)) begin
        load_wait = !untrusted_none[s];
        load_position = last_position[s];
      end
    end
  end

  always_comb begin
    load_trusted.position = load_position;
    load_trusted.wait_fifo = load_wait;
    load_trusted.pmark = load_desc.pmark;
    load_trusted.seq = load_desc.seq;
    load_trusted.beats = load_desc.beats;
    load_trusted.first = load_desc.first;
    load_untrusted.cls = load_desc.cls;
    load_untrusted.sid = load_desc.sid;
    load_untrusted.stream = load_desc.stream;
    load_untrusted.hit = load_desc.hit;
    load_untrusted.beats = load_desc.beats;
    load_untrusted.first = load_desc.first;
  end

  assign load_word = load_desc.trusted ? load_trusted : LINK_W'(load_untrusted);

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      if (q == FIFO_QUEUE)
        load_target[q] = !load_desc.trusted;
      else
        load_target[q] = load_desc.trusted && (load_desc.stream == STREAM_W'(q / 3))
                      && (load_desc.cls == 2'(q % 3));
    end
  end

  always_ff @(posedge clk) begin
    if (main_free) begin
      main_index <= load_desc.desc;
      store_index <= load_desc.desc;
      main_trusted <= load_desc.trusted;
      main_hit <= load_desc.hit;
      main_stream <= load_desc.stream;
      main_word <= load_word;
      store_word <= load_word;
      main_target <= load_target;
      for (int s = 0; s < NUM_STREAMS; s++)
        main_untrusted_stream[s] <= !load_desc.trusted && load_desc.hit
                                 && (load_desc.stream == STREAM_W'(s));
    end
  end

  // Append of the enqueue register to its queue

  logic [QUEUES-1:0] target_next;
  logic              target_stored;
  logic              target_next_free;
  logic              target_pop;
  logic              direct;

  // A descriptor goes to a slot of its queue while nothing of the queue waits in the link store.
  // The choice is prepared a cycle ahead from the queues' next state, to keep accept shallow.
  assign target_next = main_free ? load_target : main_target;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      target_stored <= 1'b0;
      target_next_free <= 1'b0;
      target_pop <= 1'b0;
    end else begin
      target_stored <= |(target_next & stored_next);
      target_next_free <= |(target_next & space_next);
      target_pop <= |(target_next & pop_next);
    end
  end

  assign direct = !target_stored && (target_next_free || target_pop);
  assign accept = main_valid && (direct || ls_wr_ready);
  assign append = main_target & {QUEUES{accept}};

  assign ls_wr_valid = store_valid && !direct;
  assign ls_wr_desc = store_index;
  assign ls_wr_data = 64'(store_word);

  // Untrusted FIFO positions, and per stream the count and last position of its untrusted TLPs

  logic       untrusted_append;
  logic [8:0] fifo_read_next;
  logic [8:0] fifo_write_next;

  assign untrusted_append = accept && !main_trusted;
  assign fifo_pop = pop[FIFO_QUEUE];
  assign fifo_head = head_slot[FIFO_QUEUE][UNTRUSTED_W-1:0];
  assign fifo_head_hit = fifo_head.hit;
  assign fifo_head_stream = fifo_head.stream;
  assign fifo_read_next = fifo_read + 9'(fifo_pop);
  assign fifo_write_next = fifo_write + 9'(untrusted_append);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_read <= '0;
      fifo_write <= '0;
      fifo_wrapped <= 1'b0;
    end else begin
      fifo_read <= fifo_read_next;
      fifo_write <= fifo_write_next;
      fifo_wrapped <= fifo_write_next < fifo_read_next;
    end
  end

  for (genvar s = 0; s < NUM_STREAMS; s++) begin : g_untrusted
    logic       arrive;
    logic       leave;
    logic [8:0] count;
    logic [8:0] count_next;

    assign arrive = accept && main_untrusted_stream[s];
    assign leave = fifo_pop && fifo_head_hit && (fifo_head_stream == STREAM_W'(s));
    assign count_next = count + 9'(arrive) - 9'(leave);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= '0;
        untrusted_none[s] <= 1'b1;
      end else begin
        count <= count_next;
        untrusted_none[s] <= count_next == '0;
      end
    end

    always_ff @(posedge clk) begin
      if (arrive)
        last_position[s] <= fifo_write;
    end
  end

  // Queues

  logic [SLOT_W-1:0] main_slot;
  logic [SLOT_W-1:0] land_slot;
  logic              unused;

  assign main_slot = {main_index, main_word};
  assign land_slot = {land_desc[LAND_STAGES-1], ls_rd_data[LINK_W-1:0]};
  assign unused = ^{fifo_head.cls, fifo_head.beats, fifo_head.first, ls_rd_data[63:LINK_W]};

  for (genvar q = 0; q < QUEUES; q++) begin : g_queue
    logic [SEQ_W-1:0] queue_mark;
    logic             queue_frozen;
    logic             queue_untrusted_none;
    logic             posted_empty;
    logic             posted_head_valid;
    logic [SEQ_W-1:0] posted_head_seq;

    if (q == FIFO_QUEUE) begin : g_fifo
      assign queue_mark = '0;
      assign queue_frozen = 1'b0;
      assign queue_untrusted_none = 1'b1;
      assign posted_empty = 1'b1;
      assign posted_head_valid = 1'b0;
      assign posted_head_seq = '0;
    end else begin : g_stream
      localparam int STREAM = q / 3;
      localparam int POSTED_QUEUE = 3 * STREAM;

      assign queue_mark = mark[q*SEQ_W +: SEQ_W];
      assign queue_frozen = frozen[STREAM];
      assign queue_untrusted_none = untrusted_none[STREAM];
      assign posted_empty = empty[POSTED_QUEUE];
      assign posted_head_valid = head_valid[POSTED_QUEUE];
      assign posted_head_seq = head_seq[POSTED_QUEUE];
    end

    tog_release_queue #(
      .UNTRUSTED(q == FIFO_QUEUE),
      .POSTED(q % 3 == 0),
      .SLOT_W(SLOT_W)
    ) u_queue (
      .clk,
      .rst_n,
      .test_mode,
      .pick(pick[q]),
      .unpick(unpick[q]),
      .pop(pop[q]),
      .release_room,
      .request_release(request_release[q]),
      .request_discard(request_discard[q]),
      .append(append[q]),
      .append_slot(main_slot),
      .space_next(space_next[q]),
      .land(land[q]),
      .land_slot,
      .chain_update(chain_update[q]),
      .chain_next(order_next),
      .stored(stored[q]),
      .stored_next(stored_next[q]),
      .store_head(store_head[q]),
      .store_tail(store_tail[q]),
      .mark(queue_mark),
      .frozen(queue_frozen),
      .untrusted_none(queue_untrusted_none),
      .fifo_read,
      .fifo_write,
      .fifo_wrapped,
      .posted_empty,
      .posted_head_valid,
      .posted_head_seq,
      .head_valid(head_valid[q]),
      .head_slot(head_slot[q]),
      .head_seq(head_seq[q]),
      .next_slot(next_slot[q]),
      .ahead(ahead[q]),
      .empty(empty[q])
    );
  end

  // Order array

  logic [DESC_W-1:0] target_tail;

  always_comb begin
    target_tail = '0;
    for (int q = 0; q < QUEUES; q++)
      if (main_target[q])
        target_tail = target_tail | store_tail[q];
  end

  tog_release_order u_order (
    .clk,
    .test_mode,
    .write(accept && !direct && target_stored),
    .write_index(target_tail),
    .write_next(main_index),
    .read_index(land_desc[0]),
    .read_next(order_next)
  );

  // Link store refills. The granted queue is selected by the one-hot grant. The store head of a
  // queue refilled in the last cycle is still being advanced, so it is taken from the order array.

  logic              grant_stored;
  logic [DESC_W-1:0] granted_head;
  logic [DESC_W-1:0] refill_desc;

  always_comb begin
    grant_stored = 1'b0;
    granted_head = '0;
    for (int q = 0; q < QUEUES; q++) begin
      if (pop[q]) begin
        grant_stored = grant_stored | stored[q];
        granted_head = granted_head | store_head[q];
      end
    end
  end

  assign refill_desc = |(chain_update & pop) ? order_next : granted_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < LAND_STAGES; i++)
        land_valid[i] <= 1'b0;
      chain_update <= '0;
      land <= '0;
    end else begin
      land_valid[0] <= grant_stored;
      for (int i = 1; i < LAND_STAGES; i++)
        land_valid[i] <= land_valid[i-1];
      chain_update <= pop & stored;
      for (int q = 0; q < QUEUES; q++)
        land[q] <= land_valid[LAND_STAGES-2] && (land_queue[LAND_STAGES-2] == QUEUE_W'(q));
    end
  end

  always_ff @(posedge clk) begin
    land_queue[0] <= grant_queue;
    land_desc[0] <= refill_desc;
    for (int i = 1; i < LAND_STAGES; i++) begin
      land_queue[i] <= land_queue[i-1];
      land_desc[i] <= land_desc[i-1];
    end
  end

  assign ls_rd_valid = land_valid[0];
  assign ls_rd_desc = land_desc[0];

  // Arbiter

  logic                discard_room;
  logic [GROUPS-1:0]   choose_group;
  logic [3*GROUPS-1:0] choose_index;

  tog_release_arbiter #(.QUEUES(QUEUES), .GROUPS(GROUPS), .GROUP_W(GROUP_W)) u_arbiter (
    .clk,
    .rst_n,
    .request_release,
    .request_discard,
    .release_room,
    .discard_room,
    .pick,
    .unpick,
    .choose_group,
    .choose_index,
    .grant_valid,
    .grant_queue,
    .grant_onehot(pop),
    .grant_onehot_next(pop_next),
    .grant_discard
  );

  // Descriptor fields of the grant are chosen with level 2. A group winner names the head of its
  // queue in the grant cycle, which is N when the queue is popped now or when the winner is a
  // discard ahead of H.
  localparam int FRONT_W = DESC_W + BEATS_W + ENTRY_W;

  logic [FRONT_W-1:0] winner_front [GROUPS];
  logic [FRONT_W-1:0] chosen_front;
  logic [DESC_W-1:0]  grant_desc;
  logic [BEATS_W-1:0] grant_beats;
  logic [ENTRY_W-1:0] grant_first;

  for (genvar g = 0; g < GROUPS; g++) begin : g_front
    logic [FRONT_W-1:0] head_front;
    logic [FRONT_W-1:0] next_front;
    logic               use_next;

    always_comb begin
      head_front = '0;
      next_front = '0;
      use_next = 1'b0;
      for (int i = 0; i < 8; i++) begin
        if (8 * g + i < QUEUES && choose_index[3*g +: 3] == 3'(i)) begin
          head_front = head_front | {head_slot[8*g+i][SLOT_W-1 -: DESC_W], head_slot[8*g+i][15:0]};
          next_front = next_front | {next_slot[8*g+i][SLOT_W-1 -: DESC_W], next_slot[8*g+i][15:0]};
          use_next = use_next | pop[8*g+i] | ahead[8*g+i];
        end
      end
    end

    assign winner_front[g] = use_next ? next_front : head_front;
  end

  always_comb begin
    chosen_front = '0;
    for (int g = 0; g < GROUPS; g++)
      if (choose_group[g])
        chosen_front = chosen_front | winner_front[g];
  end

  always_ff @(posedge clk)
    {grant_desc, grant_beats, grant_first} <= chosen_front;

  // Grant: stream, sid and trust of the granted queue

  logic                   grant_trusted;
  logic [STREAM_W-1:0]    grant_stream;
  logic [SID_W-1:0]       grant_sid;
  logic                   grant_hit;
  logic                   grant_release;
  logic                   grant_purge;
  logic [NUM_STREAMS-1:0] grant_of_stream;

  always_comb begin
    grant_stream = fifo_head_stream;
    grant_sid = fifo_head.sid;
    for (int s = 0; s < NUM_STREAMS; s++) begin
      grant_of_stream[s] = |pop[3*s +: 3];
      if (grant_of_stream[s]) begin
        grant_stream = STREAM_W'(s);
        grant_sid = tbl_sid[s*SID_W +: SID_W];
      end
    end
  end

  assign grant_trusted = !pop[FIFO_QUEUE];
  assign grant_hit = grant_trusted || fifo_head_hit;
  assign grant_release = grant_valid && !grant_discard;
  assign grant_purge = grant_valid && grant_discard;

  // Release grant FIFO, bypassed while empty. Room is kept for the grant in the grant register and
  // for the one chosen now.
  localparam int RELEASE_W = ENTRY_W + BEATS_W + DESC_W + 1 + SID_W + 1 + STREAM_W;

  logic [RELEASE_W-1:0]     grant_entry;
  logic [RELEASE_W-1:0]     release_head;
  logic [RELEASE_W-1:0]     release_entry;
  logic [GRANT_COUNT_W-1:0] release_count;
  logic                     release_valid;
  logic                     release_take;

  assign grant_entry = {grant_first, grant_beats, grant_desc, grant_trusted, grant_sid, grant_hit,
                        grant_stream};
  assign release_valid = (release_count != '0) || grant_release;
  assign release_entry = (release_count != '0) ? release_head : grant_entry;
  assign release_room = release_count <= GRANT_COUNT_W'(GRANT_DEPTH - 2);

  tog_release_fifo #(.WIDTH(RELEASE_W), .DEPTH(GRANT_DEPTH)) u_release_grants (
    .clk,
    .rst_n,
    .push(grant_release && !(release_take && release_count == '0)),
    .push_data(grant_entry),
    .pop(release_take && release_count != '0),
    .head(release_head),
    .count(release_count)
  );

  // Discard grant FIFO
  localparam int DISCARD_W = ENTRY_W + BEATS_W + DESC_W + STREAM_W;

  logic [DISCARD_W-1:0]     discard_head;
  logic [GRANT_COUNT_W-1:0] discard_count;
  logic                     discard_take;

  assign discard_room = discard_count <= GRANT_COUNT_W'(GRANT_DEPTH - 2);

  tog_release_fifo #(.WIDTH(DISCARD_W), .DEPTH(GRANT_DEPTH)) u_discard_grants (
    .clk,
    .rst_n,
    .push(grant_purge),
    .push_data({grant_first, grant_beats, grant_desc, grant_stream}),
    .pop(discard_take),
    .head(discard_head),
    .count(discard_count)
  );

  // Read and discard engines

  logic                free_room;
  logic                free_release;
  logic [DESC_W-1:0]   free_release_desc;
  logic                free_discard;
  logic [DESC_W-1:0]   free_discard_desc;
  logic                released;
  logic                released_hit;
  logic                released_trusted;
  logic [STREAM_W-1:0] released_stream;
  logic                discarded;
  logic [STREAM_W-1:0] discarded_stream;
  logic                beat_left;
  logic                header_capture;
  logic                beat_valid;
  logic                beat_sop;
  logic                beat_eop;
  logic                beat_trusted;
  logic [SID_W-1:0]    beat_sid;
  logic                beat_hit;
  logic [STREAM_W-1:0] beat_stream;
  logic [ENTRY_W-1:0]  beat_entry;
  logic                beat_with_data;

  tog_release_engine #(.CREDITS(CREDITS)) u_engine (
    .clk,
    .rst_n,
    .release_valid,
    .release_first(release_entry[RELEASE_W-1 -: ENTRY_W]),
    .release_beats(release_entry[RELEASE_W-ENTRY_W-1 -: BEATS_W]),
    .release_desc(release_entry[RELEASE_W-ENTRY_W-BEATS_W-1 -: DESC_W]),
    .release_trusted(release_entry[SID_W+1+STREAM_W]),
    .release_sid(release_entry[1+STREAM_W +: SID_W]),
    .release_hit(release_entry[STREAM_W]),
    .release_stream(release_entry[STREAM_W-1:0]),
    .release_take,
    .discard_valid(discard_count != '0),
    .discard_first(discard_head[DISCARD_W-1 -: ENTRY_W]),
    .discard_beats(discard_head[DISCARD_W-ENTRY_W-1 -: BEATS_W]),
    .discard_desc(discard_head[STREAM_W +: DESC_W]),
    .discard_stream(discard_head[STREAM_W-1:0]),
    .discard_take,
    .free_room,
    .free_release,
    .free_release_desc,
    .free_discard,
    .free_discard_desc,
    .released,
    .released_hit,
    .released_trusted,
    .released_stream,
    .discarded,
    .discarded_stream,
    .hs_rd_valid,
    .hs_rd_desc,
    .pr_valid,
    .pr_entry,
    .pr_bank_read,
    .pr_link,
    .pr_next,
    .beat_left,
    .header_capture,
    .beat_valid,
    .beat_sop,
    .beat_eop,
    .beat_trusted,
    .beat_sid,
    .beat_hit,
    .beat_stream,
    .beat_entry,
    .beat_with_data
  );

  // Descriptor frees, up to two a cycle in and one out

  logic [DESC_W-1:0] free_store [FREE_DEPTH];
  logic [1:0]        free_write;
  logic [1:0]        free_read;
  logic [2:0]        free_count;

  assign free_room = free_count <= 3'd2;
  assign desc_free_valid = free_count != 3'd0;
  assign desc_free_idx = free_store[free_read];

  always_ff @(posedge clk) begin
    if (free_release)
      free_store[free_write] <= free_release_desc;
    if (free_discard)
      free_store[free_write + 2'(free_release)] <= free_discard_desc;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_write <= '0;
      free_read <= '0;
      free_count <= '0;
    end else begin
      free_write <= free_write + 2'(free_release) + 2'(free_discard);
      free_read <= free_read + 2'(desc_free_valid);
      free_count <= free_count + 3'(free_release) + 3'(free_discard) - 3'(desc_free_valid);
    end
  end

  // TLPs held per stream. Starts and ends are counted a cycle late, off the paths of the
  // enqueue handshake and the engines, which the tracker's guard after each arrival covers.
  logic                entered;
  logic                entered_hit;
  logic                entered_trusted;
  logic [STREAM_W-1:0] entered_stream;

  always_ff @(posedge clk) begin
    if (!rst_n)
      entered <= 1'b0;
    else
      entered <= enq_take;
  end

  always_ff @(posedge clk) begin
    if (enq_take) begin
      entered_hit <= enq_desc.hit;
      entered_trusted <= enq_desc.trusted;
      entered_stream <= enq_desc.stream;
    end
  end

  logic                left;
  logic                left_hit;
  logic                left_trusted;
  logic [STREAM_W-1:0] left_stream;
  logic                purged;
  logic [STREAM_W-1:0] purged_stream;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      left <= 1'b0;
      purged <= 1'b0;
    end else begin
      left <= released;
      purged <= discarded;
    end
  end

  always_ff @(posedge clk) begin
    left_hit <= released_hit;
    left_trusted <= released_trusted;
    left_stream <= released_stream;
    purged_stream <= discarded_stream;
  end

  for (genvar s = 0; s < NUM_STREAMS; s++) begin : g_held
    logic       stream_enq;
    logic       stream_read;
    logic       stream_discard;
    logic [8:0] any_count;
    logic [8:0] trusted_count;
    logic [8:0] any_next;
    logic [8:0] trusted_next;

    assign stream_enq = entered && entered_hit && (entered_stream == STREAM_W'(s));
    assign stream_read = left && left_hit && (left_stream == STREAM_W'(s));
    assign stream_discard = purged && (purged_stream == STREAM_W'(s));
    assign any_next = any_count + 9'(stream_enq) - 9'(stream_read) - 9'(stream_discard);
    assign trusted_next = trusted_count + 9'(stream_enq && entered_trusted)
                        - 9'(stream_read && left_trusted) - 9'(stream_discard);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        any_count <= '0;
        trusted_count <= '0;
        held_any[s] <= 1'b0;
        held_trusted[s] <= 1'b0;
      end else begin
        any_count <= any_next;
        trusted_count <= trusted_next;
        held_any[s] <= any_next != '0;
        held_trusted[s] <= trusted_next != '0;
      end
    end
  end

  // Header, data errors and egress

  logic [HDR_W-1:0]  header;
  logic              poison;
  logic [HDR_W-1:0]  beat_hdr;
  logic [DATA_W-1:0] beat_data;

  always_ff @(posedge clk) begin
    if (header_capture)
      header <= hs_rd_data;
  end

  // a double-bit error in the first beat poisons the TLP, later beats leave as read
  assign poison = beat_with_data && pr_dbe;
  assign beat_hdr = beat_sop ? (header | (HDR_W'(poison) << HDR_EP)) : '0;
  assign beat_data = beat_with_data ? pr_rdata : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dbe_valid <= 1'b0;
      cnt_sbe <= 1'b0;
      cnt_purged <= 1'b0;
    end else begin
      dbe_valid <= beat_valid && poison;
      cnt_sbe <= beat_valid && beat_with_data && pr_sbe && !pr_dbe;
      cnt_purged <= purged;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && poison) begin
      dbe_hit <= beat_hit;
      dbe_stream <= beat_stream;
      dbe_entry <= beat_entry;
    end
  end

  tog_release_egress u_egress (
    .clk,
    .rst_n,
    .test_mode,
    .beat_valid,
    .beat_sop,
    .beat_eop,
    .beat_trusted,
    .beat_sid,
    .beat_hdr,
    .beat_data,
    .eg_valid,
    .eg_ready,
    .eg_sop,
    .eg_eop,
    .eg_t,
    .eg_sid,
    .eg_hdr,
    .eg_data,
    .beat_left,
    .released(cnt_released)
  );

endmodule
