// Ingress tagger: stream lookup, trust, class and sequence numbers of every TLP.
// Beats pass a two-entry skid buffer, a lookup stage and a write stage. A TLP is tagged
// when its sop beat leaves the lookup stage, with a lookup made from the table still in
// force, and only one TLP is between its tag and its enqueue at eop. That TLP and the sop
// waiting in the lookup stage are shown to the tracker, so it sees every TLP that a table
// write could affect.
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
  input  logic                    ig_t,
  input  logic [SID_W-1:0]        ig_sid,
  input  logic [HDR_W-1:0]        ig_hdr,
  input  logic [DATA_W-1:0]       ig_data,

  // stream table, from the tracker
  input  logic [NUM_STREAMS-1:0]  tbl_bound,
  input  logic [NUM_STREAMS*SID_W-1:0] tbl_sid,
  input  logic [NUM_STREAMS-1:0]  tbl_run,
  input  logic [NUM_STREAMS-1:0]  tbl_failed,
  input  logic [NUM_STREAMS-1:0]  seq_clear,
  output logic [NUM_STREAMS*3*SEQ_W-1:0] last_seq,

  // TLPs between sop and enqueue, for the busy bits: the one being written and a sop
  // waiting for its tag
  output logic                    arriving_valid,
  output logic [STREAM_W-1:0]     arriving_stream,
  output logic                    arriving_trusted,
  output logic                    waiting_valid,
  output logic [STREAM_W-1:0]     waiting_stream,
  output logic                    waiting_trusted,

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

  // skid buffer at the pins
  logic                   ready_q;
  logic [1:0]             skid_count;
  logic [1:0]             skid_sop;
  logic [1:0]             skid_eop;
  logic [1:0]             skid_t;
  logic [1:0][SID_W-1:0]  skid_sid;
  logic [1:0][HDR_W-1:0]  skid_hdr;
  logic [1:0][DATA_W-1:0] skid_data;
  logic [1:0][NUM_STREAMS-1:0] skid_failed;
  logic                   skid_push;
  logic                   skid_pop;
  logic                   head_load;
  logic                   head_from_second;
  logic                   second_load;
  logic [1:0]             skid_count_next;

  // lookup stage
  logic                   tag_valid;
  logic                   tag_sop;
  logic                   tag_eop;
  logic                   tag_t;
  logic [SID_W-1:0]       tag_sid;
  logic [HDR_W-1:0]       tag_hdr;
  logic [DATA_W-1:0]      tag_data;
  logic [NUM_STREAMS-1:0] tag_failed;
  logic [1:0]             tag_cls;
  logic                   tag_fresh;
  logic                   tag_hit;
  logic [NUM_STREAMS-1:0] tag_select;
  logic [STREAM_W-1:0]    tag_stream;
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
  logic                   table_changed;

  // table change, seen one cycle late
  logic [NUM_STREAMS-1:0]       seen_bound;
  logic [NUM_STREAMS*SID_W-1:0] seen_sid;
  logic [NUM_STREAMS-1:0]       seen_run;
  logic [NUM_STREAMS-1:0]       seen_failed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_bound <= '0;
      seen_sid <= '0;
      seen_run <= '0;
      seen_failed <= '0;
    end else begin
      seen_bound <= tbl_bound;
      seen_sid <= tbl_sid;
      seen_run <= tbl_run;
      seen_failed <= tbl_failed;
    end
  end

  assign table_changed = (seen_bound != tbl_bound) || (seen_sid != tbl_sid)
                         || (seen_run != tbl_run) || (seen_failed != tbl_failed);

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
      skid_t[0] <= skid_t[1];
      skid_sid[0] <= skid_sid[1];
      skid_hdr[0] <= skid_hdr[1];
      skid_data[0] <= skid_data[1];
      skid_failed[0] <= skid_failed[1];
    end else begin
      skid_sop[0] <= ig_sop;
      skid_eop[0] <= ig_eop;
      skid_t[0] <= ig_t;
      skid_sid[0] <= ig_sid;
      skid_hdr[0] <= ig_hdr;
      skid_data[0] <= ig_data;
      skid_failed[0] <= seen_failed;
    end
  end

  always_ff @(posedge second_clk) begin
    skid_sop[1] <= ig_sop;
    skid_eop[1] <= ig_eop;
    skid_t[1] <= ig_t;
    skid_sid[1] <= ig_sid;
    skid_hdr[1] <= ig_hdr;
    skid_data[1] <= ig_data;
    skid_failed[1] <= seen_failed;
  end

  // Stream lookup, for a waiting sop or else for the beat coming in. Its sid is
  // chosen a cycle ahead, so that no select sits in front of the compares.
  logic                   lookup_own;
  logic [SID_W-1:0]       lookup_sid;
  logic                   lookup_own_next;
  logic [SID_W-1:0]       lookup_sid_next;
  logic                   lookup_hit;
  logic [NUM_STREAMS-1:0] lookup_select;
  logic [STREAM_W-1:0]    lookup_stream;
  logic [1:0]             head_cls;

  assign lookup_own = tag_valid && tag_sop;
  assign head_cls = tlp_class(skid_hdr[0]);

  always_comb begin
    if (tag_free)
      lookup_own_next = tag_load && skid_sop[0];
    else
      lookup_own_next = lookup_own;
    if (lookup_own_next)
      lookup_sid_next = tag_free ? skid_sid[0] : tag_sid;
    else if (head_load)
      lookup_sid_next = head_from_second ? skid_sid[1] : ig_sid;
    else
      lookup_sid_next = skid_sid[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      lookup_sid <= '0;
    else
      lookup_sid <= lookup_sid_next;
  end

  tog_sid_lookup #(.NUM_STREAMS(NUM_STREAMS)) u_lookup (
    .sid(lookup_sid),
    .tbl_bound,
    .tbl_sid,
    .hit(lookup_hit),
    .select(lookup_select),
    .stream(lookup_stream)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_hit <= 1'b0;
      tag_select <= '0;
      tag_stream <= '0;
    end else begin
      tag_hit <= lookup_hit;
      tag_select <= lookup_select;
      tag_stream <= lookup_stream;
    end
  end

  // Trust is read from the table at the tag, which is unchanged since the lookup. The failed
  // flags are the ones seen when the sop beat was taken: a fail reaches the table two cycles
  // after the verdict pins while the sop waits here, and a TLP taken before the fail must be
  // enqueued and judged by the limit.
  logic tag_trusted;
  logic tag_discard;

  assign tag_trusted = tag_t && tag_hit && (|(tag_select & tbl_run));
  assign tag_discard = tag_trusted && (|(tag_select & tag_failed));

  // lookup stage
  assign tag_now = tag_valid && tag_sop && tag_fresh && wr_free && (!tlp_busy || complete_now)
                   && !table_changed;
  assign tag_move = tag_valid && wr_free && (tag_sop ? tag_now : tag_open);
  assign tag_drop = tag_valid && !tag_sop && !tag_open;
  assign tag_free = !tag_valid || tag_move || tag_drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= 1'b0;
      tag_fresh <= 1'b0;
      tag_open <= 1'b0;
    end else begin
      if (tag_free)
        tag_valid <= tag_load;
      tag_fresh <= tag_load ? !lookup_own : 1'b1;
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
    tag_t <= skid_t[0];
    tag_sid <= skid_sid[0];
    tag_cls <= head_cls;
    tag_data <= skid_data[0];
  end

  always_ff @(posedge tag_hdr_clk) begin
    tag_hdr <= skid_hdr[0];
    tag_failed <= skid_failed[0];
  end

  // sequence numbers, assigned at the tag
  logic [NUM_STREAMS*3-1:0]            count_select;
  logic [NUM_STREAMS*3-1:0][SEQ_W-1:0] seq_count;
  logic [SEQ_W-1:0]                    seq_current;
  logic [SEQ_W-1:0]                    seq_next;
  logic [SEQ_W-1:0]                    posted_current;

  always_comb begin
    for (int s = 0; s < NUM_STREAMS; s++) begin
      for (int c = 0; c < 3; c++) begin
        count_select[s*3 + c] = tag_select[s] && tag_cls == 2'(c);
      end
    end
  end

  always_comb begin
    seq_current = '0;
    posted_current = '0;
    for (int i = 0; i < NUM_STREAMS*3; i++) begin
      seq_current = seq_current | ({SEQ_W{count_select[i]}} & seq_count[i]);
    end
    for (int s = 0; s < NUM_STREAMS; s++) begin
      posted_current = posted_current | ({SEQ_W{tag_select[s]}} & seq_count[s*3]);
    end
  end

  assign seq_next = SEQ_W'(seq_current + 1'b1);

  // The numbers clear from a registered copy of the reset, which keeps the late reset
  // input off the clock gate enables. No TLP is tagged in the cycle after a reset.
  logic clear_counts;

  always_ff @(posedge clk) begin
    clear_counts <= !rst_n;
  end

  for (genvar s = 0; s < NUM_STREAMS; s++) begin : g_count
    logic count_clk;

    tog_clock_gate u_cg (
      .clk(clk),
      .enable(clear_counts || seq_clear[s] || (tag_now && tag_select[s])),
      .test_mode(test_mode),
      .gated_clk(count_clk)
    );

    logic [2:0][SEQ_W-1:0] count_q;

    always_ff @(posedge count_clk) begin
      for (int c = 0; c < 3; c++) begin
        if (clear_counts || seq_clear[s])
          count_q[c] <= '0;
        else if (count_select[s*3 + c])
          count_q[c] <= seq_next;
      end
    end

    for (genvar c = 0; c < 3; c++) begin : g_class
      assign seq_count[s*3 + c] = count_q[c];
    end
  end

  assign last_seq = seq_count;

  // TLP context, loaded at the tag
  logic tlp_clk;

  tog_clock_gate u_cg_tlp (
    .clk(clk),
    .enable(tag_now),
    .test_mode(test_mode),
    .gated_clk(tlp_clk)
  );

  always_ff @(posedge tlp_clk) begin
    tlp_hit <= tag_hit;
    tlp_stream <= tag_hit ? tag_stream : '0;
    tlp_trusted <= tag_trusted;
    tlp_discard <= tag_discard;
    tlp_has_data <= tag_hdr[HDR_HAS_DATA];
    tlp_cls <= tag_cls;
    tlp_sid <= tag_sid;
    tlp_seq <= tag_hit ? seq_next : '0;
    tlp_pmark <= posted_current;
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
      cnt_discard <= tag_now && tag_discard;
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

  // Both TLPs come from flops, so that no ready of the write stage reaches the tracker. A sop
  // is shown from the cycle its lookup is fresh, whether or not it is tagged then.
  assign arriving_valid = tlp_busy && tlp_hit;
  assign arriving_stream = tlp_stream;
  assign arriving_trusted = tlp_trusted;
  assign waiting_valid = tag_valid && tag_sop && tag_fresh && tag_hit;
  assign waiting_stream = tag_stream;
  assign waiting_trusted = tag_trusted;

endmodule
