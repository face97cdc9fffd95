// Ingress tagger: stream lookup, trust, class and sequence numbers of every TLP.
// The lookup runs on the copy of each sop beat that the spine took at the block's pins
// (look_*, with the class decoded there), so trust, the discard at ingress and the number follow the table as it stood on
// that beat, however long the beat itself then waits. Results queue in arrival order until
// their sop beats reach the tag stage. The commit cycle of a configuration write holds the
// lookup, so every lookup before it counts for the refusal rules and every later one sees the
// written entry.
module tog_ingress
  import tog_pkg::*;
#(
  parameter int NUM_STREAMS = 24
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,

  // link from the pins
  input  logic                    ig_valid,
  output logic                    ig_ready,
  input  logic                    ig_sop,
  input  logic                    ig_eop,
  input  logic [SID_W-1:0]        ig_sid,
  input  logic [HDR_W-1:0]        ig_hdr,
  input  logic [DATA_W-1:0]       ig_data,

  // copy of each sop beat as taken at the block's pins
  input  logic                    look_valid,
  input  logic                    look_t,
  input  logic [SID_W-1:0]        look_sid,
  input  logic [1:0]              look_class,

  // stream table, from the tracker
  input  logic [NUM_STREAMS-1:0]  tbl_bound,
  input  logic [NUM_STREAMS*SID_W-1:0] tbl_sid,
  input  logic [NUM_STREAMS-1:0]  tbl_run,
  input  logic [NUM_STREAMS-1:0]  look_failed,
  input  logic                    look_hold,
  input  logic [NUM_STREAMS-1:0]  fix_mask,
  input  logic [NUM_STREAMS-1:0]  fix_failed,
  input  logic [NUM_STREAMS-1:0]  seq_clear,
  output logic [NUM_STREAMS*3*SEQ_W-1:0] last_seq,

  // streams with a TLP between its lookup and its enqueue or discard
  output logic [NUM_STREAMS-1:0]  arriving_any,
  output logic [NUM_STREAMS-1:0]  arriving_trusted,

  // descriptor allocation
  input  logic                    desc_avail,
  input  logic [DESC_W-1:0]       desc_idx,
  output logic                    desc_take,

  // header store write
  output logic                    hs_wr_valid,
  output logic [DESC_W-1:0]       hs_wr_desc,
  output logic [HDR_W-1:0]        hs_wr_data,
  input  logic                    hs_wr_ready,

  // payload write
  output logic                    pw_valid,
  output logic                    pw_first,
  output logic [DATA_W-1:0]       pw_data,
  output logic [DATA_W/8-1:0]     pw_check,
  input  logic                    pw_ready,
  input  logic [ENTRY_W-1:0]      pw_entry,

  // to the scheduler, at eop
  output logic                    enq_valid,
  input  logic                    enq_ready,
  output desc_t                   enq_desc,

  output logic                    cnt_discard
);

  localparam int QUEUE_DEPTH = 8;

  // skid buffer at the pins
  logic                   ready_q;
  logic [1:0]             skid_count;
  logic [1:0]             skid_sop;
  logic [1:0]             skid_eop;
  logic [1:0][SID_W-1:0]  skid_sid;
  logic [1:0][HDR_W-1:0]  skid_hdr;
  logic [1:0][DATA_W-1:0] skid_data;
  logic                   skid_push;
  logic                   skid_pop;
  logic                   head_load;
  logic                   head_from_second;
  logic                   second_load;
  logic [1:0]             skid_count_next;

  // tag stage
  logic                   tag_valid;
  logic                   tag_sop;
  logic                   tag_eop;
  logic [SID_W-1:0]       tag_sid;
  logic [HDR_W-1:0]       tag_hdr;
  logic [DATA_W-1:0]      tag_data;
  logic [1:0]             tag_cls;
  logic                   tag_open;
  logic                   tag_move;
  logic                   tag_drop;
  logic                   tag_free;
  logic                   tag_load;

  // write stage
  logic                   wr_valid;
  logic                   wr_sop;
  logic                   wr_eop;
  logic [HDR_W-1:0]       wr_hdr;
  logic [DATA_W-1:0]      wr_data;
  logic [DATA_W/8-1:0]    wr_check;
  logic [BEATS_W-1:0]     wr_beats;
  logic [BEATS_W-1:0]     run_beats;
  logic                   wr_move;
  logic                   wr_free;

  // TLP being written
  logic                   tlp_busy;
  logic                   tlp_hit;
  logic [STREAM_W-1:0]    tlp_stream;
  logic                   tlp_trusted;
  logic                   tlp_discard;
  logic                   tlp_has_data;
  logic [1:0]             tlp_cls;
  logic [SID_W-1:0]       tlp_sid;
  logic [SEQ_W-1:0]       tlp_seq;
  logic [SEQ_W-1:0]       tlp_pmark;
  logic [DESC_W-1:0]      tlp_desc;
  logic [ENTRY_W-1:0]     tlp_first;

  logic                   tag_now;
  logic                   complete_now;

  // copy of the sop beat at the pins
  typedef struct packed {
    logic                   t;
    logic [SID_W-1:0]       sid;
    logic [1:0]             cls;
    logic [NUM_STREAMS-1:0] failed;
  } look_entry_t;

  // A write that binds or enters RUN rewrites the failed flag of its entry for every sop
  // not yet looked up, since those all come after it.
  function automatic logic [NUM_STREAMS-1:0] fixed(input logic [NUM_STREAMS-1:0] flags);
    return (flags & ~fix_mask) | (fix_failed & fix_mask);
  endfunction

  logic        look_q_valid;
  look_entry_t look_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      look_q_valid <= 1'b0;
    else
      look_q_valid <= look_valid;
  end

  always_ff @(posedge clk) begin
    look_q.t <= look_t;
    look_q.sid <= look_sid;
    look_q.cls <= look_class;
    look_q.failed <= fixed(look_failed);
  end

  // sops that could not be looked up in their first cycle, oldest in entry 0
  look_entry_t [QUEUE_DEPTH-1:0] backlog;
  logic [3:0]                    backlog_count;
  logic                          backlog_push;
  logic                          backlog_pop;
  logic [3:0]                    backlog_slot;
  look_entry_t                   source;
  logic                          source_valid;
  logic                          lookup_fire;

  assign source_valid = backlog_count != 4'd0 || look_q_valid;
  assign source = backlog_count != 4'd0 ? backlog[0] : look_q;
  assign lookup_fire = source_valid && !look_hold;
  assign backlog_pop = backlog_count != 4'd0 && lookup_fire;
  assign backlog_push = look_q_valid && (look_hold || backlog_count != 4'd0);
  assign backlog_slot = 4'(backlog_count - 4'(backlog_pop));

  always_ff @(posedge clk) begin
    if (!rst_n)
      backlog_count <= 4'd0;
    else
      backlog_count <= 4'(backlog_count + 4'(backlog_push) - 4'(backlog_pop));
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      if (backlog_push && backlog_slot == 4'(e)) begin
        backlog[e] <= look_q;
        backlog[e].failed <= fixed(look_q.failed);
      end else if (backlog_pop && e < QUEUE_DEPTH - 1) begin
        backlog[e] <= backlog[e + 1];
        backlog[e].failed <= fixed(backlog[e + 1].failed);
      end else begin
        backlog[e].failed <= fixed(backlog[e].failed);
      end
    end
  end

  // stream lookup
  logic                   lookup_hit;
  logic [NUM_STREAMS-1:0] lookup_select;
  logic [STREAM_W-1:0]    lookup_stream;
  logic                   lookup_trusted;
  logic                   lookup_discard;

  tog_sid_lookup #(.NUM_STREAMS(NUM_STREAMS)) u_lookup (
    .sid(source.sid),
    .tbl_bound,
    .tbl_sid,
    .hit(lookup_hit),
    .select(lookup_select),
    .stream(lookup_stream)
  );

  assign lookup_trusted = source.t && lookup_hit && (|(lookup_select & tbl_run));
  assign lookup_discard = lookup_trusted && (|(lookup_select & source.failed));

  // sequence numbers, taken at the lookup
  logic [NUM_STREAMS*3-1:0]            count_select;
  logic [NUM_STREAMS*3-1:0][SEQ_W-1:0] seq_count;
  logic [NUM_STREAMS*3-1:0][SEQ_W-1:0] seq_base;
  logic [SEQ_W-1:0]                    seq_current;
  logic [SEQ_W-1:0]                    seq_next;
  logic [SEQ_W-1:0]                    posted_current;

  // A binding clears its numbers a cycle after its commit, and a lookup in that cycle
  // already counts from zero.
  always_comb begin
    for (int s = 0; s < NUM_STREAMS; s++) begin
      for (int c = 0; c < 3; c++) begin
        count_select[s*3 + c] = lookup_select[s] && source.cls == 2'(c);
        seq_base[s*3 + c] = seq_clear[s] ? '0 : seq_count[s*3 + c];
      end
    end
  end

  always_comb begin
    seq_current = '0;
    posted_current = '0;
    for (int i = 0; i < NUM_STREAMS*3; i++) begin
      seq_current = seq_current | ({SEQ_W{count_select[i]}} & seq_base[i]);
    end
    for (int s = 0; s < NUM_STREAMS; s++) begin
      posted_current = posted_current | ({SEQ_W{lookup_select[s]}} & seq_base[s*3]);
    end
  end

  assign seq_next = SEQ_W'(seq_current + 1'b1);

  // The numbers clear from a registered copy of the reset, which keeps the late reset
  // input off the clock gate enables.
  logic clear_counts;

  always_ff @(posedge clk) begin
    clear_counts <= !rst_n;
  end

  for (genvar s = 0; s < NUM_STREAMS; s++) begin : g_count
    logic count_clk;

    tog_clock_gate u_cg (
      .clk(clk),
      .enable(clear_counts || seq_clear[s] || (lookup_fire && lookup_select[s])),
      .test_mode(test_mode),
      .gated_clk(count_clk)
    );

    logic [2:0][SEQ_W-1:0] count_q;

    always_ff @(posedge count_clk) begin
      for (int c = 0; c < 3; c++) begin
        if (clear_counts)
          count_q[c] <= '0;
        else if (lookup_fire && count_select[s*3 + c])
          count_q[c] <= seq_next;
        else
          count_q[c] <= seq_base[s*3 + c];
      end
    end

    for (genvar c = 0; c < 3; c++) begin : g_class
      assign seq_count[s*3 + c] = count_q[c];
    end
  end

  assign last_seq = seq_count;

  // results in arrival order, until their sop beats are tagged
  typedef struct packed {
    logic                hit;
    logic [STREAM_W-1:0] stream;
    logic                trusted;
    logic                discard;
    logic [SEQ_W-1:0]    seq;
    logic [SEQ_W-1:0]    pmark;
  } result_t;

  result_t [QUEUE_DEPTH-1:0] result;
  logic [QUEUE_DEPTH-1:0]    result_valid;
  logic [2:0]                result_write;
  logic [2:0]                result_read;
  result_t                   result_head;
  logic                      result_ready;

  assign result_head = result[result_read];
  assign result_ready = result_valid[result_read];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= '0;
      result_write <= '0;
      result_read <= '0;
    end else begin
      if (tag_now) begin
        result_valid[result_read] <= 1'b0;
        result_read <= result_read + 3'd1;
      end
      if (lookup_fire) begin
        result_valid[result_write] <= 1'b1;
        result_write <= result_write + 3'd1;
      end
    end
  end

  logic result_clk;

  tog_clock_gate u_cg_result (
    .clk(clk),
    .enable(lookup_fire),
    .test_mode(test_mode),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    result[result_write] <= '{
      hit: lookup_hit,
      stream: lookup_stream,
      trusted: lookup_trusted,
      discard: lookup_discard,
      seq: lookup_hit ? seq_next : '0,
      pmark: posted_current
    };
  end

  // Every sop beat in flight has its copy queued, and at most seven are between the pins
  // and the tag stage.
  logic checking;

  initial checking = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      checking <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst_n && checking) begin
      assert (!(backlog_push && !backlog_pop && backlog_count == 4'(QUEUE_DEPTH)))
        else $error("ingress lookup backlog overflow");
      assert (!(lookup_fire && result_valid[result_write] && !(tag_now && result_write == result_read)))
        else $error("ingress lookup results overflow");
    end
  end

  // skid buffer
  assign ig_ready = ready_q;
  assign skid_push = ig_valid && ig_ready;
  assign skid_pop = (skid_count != 2'd0) && tag_free;
  assign tag_load = skid_pop;

  // Each entry copies the pins in every cycle that it can take a beat, and only the count
  // looks at ig_valid, which keeps the late input off the entries' clock gates. A full buffer
  // has ready low, so it never takes a beat.
  assign head_load = skid_count == 2'd0 || skid_pop;
  assign head_from_second = skid_count == 2'd2;
  assign second_load = skid_count == 2'd1;
  assign skid_count_next = 2'(skid_count + 2'(skid_push) - 2'(skid_pop));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      ready_q <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      ready_q <= skid_count_next != 2'd2;
    end
  end

  logic head_clk;
  logic second_clk;

  tog_clock_gate u_cg_head (
    .clk(clk),
    .enable(head_load),
    .test_mode(test_mode),
    .gated_clk(head_clk)
  );

  tog_clock_gate u_cg_second (
    .clk(clk),
    .enable(second_load),
    .test_mode(test_mode),
    .gated_clk(second_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_from_second) begin
      skid_sop[0] <= skid_sop[1];
      skid_eop[0] <= skid_eop[1];
      skid_sid[0] <= skid_sid[1];
      skid_hdr[0] <= skid_hdr[1];
      skid_data[0] <= skid_data[1];
    end else begin
      skid_sop[0] <= ig_sop;
      skid_eop[0] <= ig_eop;
      skid_sid[0] <= ig_sid;
      skid_hdr[0] <= ig_hdr;
      skid_data[0] <= ig_data;
    end
  end

  always_ff @(posedge second_clk) begin
    skid_sop[1] <= ig_sop;
    skid_eop[1] <= ig_eop;
    skid_sid[1] <= ig_sid;
    skid_hdr[1] <= ig_hdr;
    skid_data[1] <= ig_data;
  end

  // tag stage
  assign tag_now = tag_valid && tag_sop && result_ready && wr_free && (!tlp_busy || complete_now);
  assign tag_move = tag_valid && wr_free && (tag_sop ? tag_now : tag_open);
  assign tag_drop = tag_valid && !tag_sop && !tag_open;
  assign tag_free = !tag_valid || tag_move || tag_drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= 1'b0;
      tag_open <= 1'b0;
    end else begin
      if (tag_free)
        tag_valid <= tag_load;
      if (tag_move && tag_eop)
        tag_open <= 1'b0;
      else if (tag_move && tag_sop)
        tag_open <= 1'b1;
    end
  end

  logic tag_clk;
  logic tag_hdr_clk;

  tog_clock_gate u_cg_tag (
    .clk(clk),
    .enable(tag_load),
    .test_mode(test_mode),
    .gated_clk(tag_clk)
  );

  tog_clock_gate u_cg_tag_hdr (
    .clk(clk),
    .enable(tag_load && skid_sop[0]),
    .test_mode(test_mode),
    .gated_clk(tag_hdr_clk)
  );

  always_ff @(posedge tag_clk) begin
    tag_sop <= skid_sop[0];
    tag_eop <= skid_eop[0];
    tag_sid <= skid_sid[0];
    tag_cls <= tlp_class(skid_hdr[0]);
    tag_data <= skid_data[0];
  end

  always_ff @(posedge tag_hdr_clk) begin
    tag_hdr <= skid_hdr[0];
  end

  // TLP context, loaded at the tag
  logic tlp_clk;

  tog_clock_gate u_cg_tlp (
    .clk(clk),
    .enable(tag_now),
    .test_mode(test_mode),
    .gated_clk(tlp_clk)
  );

  always_ff @(posedge tlp_clk) begin
    tlp_hit <= result_head.hit;
    tlp_stream <= result_head.stream;
    tlp_trusted <= result_head.trusted;
    tlp_discard <= result_head.discard;
    tlp_has_data <= tag_hdr[HDR_HAS_DATA];
    tlp_cls <= tag_cls;
    tlp_sid <= tag_sid;
    tlp_seq <= result_head.seq;
    tlp_pmark <= result_head.pmark;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tlp_busy <= 1'b0;
      cnt_discard <= 1'b0;
    end else begin
      if (tag_now)
        tlp_busy <= 1'b1;
      else if (complete_now)
        tlp_busy <= 1'b0;
      cnt_discard <= tag_now && result_head.discard;
    end
  end

  // write stage
  logic need_header;
  logic need_payload;
  logic need_enqueue;
  logic header_ok;
  logic payload_ok;
  logic enqueue_ok;

  assign need_header = wr_sop && !tlp_discard;
  assign need_payload = tlp_has_data && !tlp_discard;
  assign need_enqueue = wr_eop && !tlp_discard;
  assign header_ok = !need_header || (desc_avail && hs_wr_ready);
  assign payload_ok = !need_payload || pw_ready;
  assign enqueue_ok = !need_enqueue || enq_ready;

  assign wr_move = wr_valid && header_ok && payload_ok && enqueue_ok;
  assign wr_free = !wr_valid || wr_move;
  assign complete_now = wr_move && wr_eop;

  always_ff @(posedge clk) begin
    if (!rst_n)
      wr_valid <= 1'b0;
    else if (wr_free)
      wr_valid <= tag_move;
  end

  logic wr_clk;
  logic wr_hdr_clk;

  tog_clock_gate u_cg_wr (
    .clk(clk),
    .enable(tag_move),
    .test_mode(test_mode),
    .gated_clk(wr_clk)
  );

  tog_clock_gate u_cg_wr_hdr (
    .clk(clk),
    .enable(tag_move && tag_sop),
    .test_mode(test_mode),
    .gated_clk(wr_hdr_clk)
  );

  // SEC-DED check bytes, a stage ahead of the payload's bank registers
  logic [DATA_W/8-1:0] tag_check;

  for (genvar w = 0; w < DATA_W / 64; w++) begin : g_encode
    tog_ecc_encode u_encode (
      .data(tag_data[64*w +: 64]),
      .check(tag_check[8*w +: 8])
    );
  end

  always_ff @(posedge wr_clk) begin
    wr_sop <= tag_sop;
    wr_eop <= tag_eop;
    wr_data <= tag_data;
    wr_check <= tag_check;
    if (tag_sop) begin
      wr_beats <= BEATS_W'(tag_hdr[HDR_HAS_DATA]);
      run_beats <= BEATS_W'(tag_hdr[HDR_HAS_DATA]);
    end else begin
      wr_beats <= BEATS_W'(run_beats + 1'b1);
      run_beats <= BEATS_W'(run_beats + 1'b1);
    end
  end

  always_ff @(posedge wr_hdr_clk) begin
    wr_hdr <= tag_hdr;
  end

  // header, descriptor and payload
  assign hs_wr_valid = wr_valid && need_header && desc_avail && payload_ok && enqueue_ok;
  assign hs_wr_desc = desc_idx;
  assign hs_wr_data = wr_hdr;
  assign desc_take = hs_wr_valid && hs_wr_ready;

  assign pw_valid = wr_valid && need_payload && header_ok && enqueue_ok;
  assign pw_first = wr_sop;
  assign pw_data = wr_data;
  assign pw_check = wr_check;

  always_ff @(posedge clk) begin
    if (desc_take)
      tlp_desc <= desc_idx;
    if (pw_valid && pw_ready && wr_sop)
      tlp_first <= pw_entry;
  end

  // enqueue at eop
  assign enq_valid = wr_valid && need_enqueue && header_ok && payload_ok;

  always_comb begin
    enq_desc.first = wr_sop ? pw_entry : tlp_first;
    enq_desc.beats = tlp_has_data ? wr_beats : '0;
    enq_desc.desc = wr_sop ? desc_idx : tlp_desc;
    enq_desc.trusted = tlp_trusted;
    enq_desc.cls = tlp_cls;
    enq_desc.hit = tlp_hit;
    enq_desc.stream = tlp_stream;
    enq_desc.sid = tlp_sid;
    enq_desc.seq = tlp_seq;
    enq_desc.pmark = tlp_pmark;
  end

  // streams with a looked-up TLP not yet stored, all from flops
  always_comb begin
    for (int s = 0; s < NUM_STREAMS; s++) begin
      arriving_any[s] = tlp_busy && tlp_hit && tlp_stream == STREAM_W'(s);
      arriving_trusted[s] = tlp_busy && tlp_hit && tlp_trusted && tlp_stream == STREAM_W'(s);
      for (int e = 0; e < QUEUE_DEPTH; e++) begin
        if (result_valid[e] && result[e].hit && result[e].stream == STREAM_W'(s)) begin
          arriving_any[s] = 1'b1;
          arriving_trusted[s] = arriving_trusted[s] | result[e].trusted;
        end
      end
    end
  end

endmodule
