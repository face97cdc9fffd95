// Read and discard engines of the release scheduler. The read engine issues one beat a cycle of
// the granted TLPs in grant order while the egress buffer has credit: the header read and the
// first payload entry together, then each further entry through the payload's link. The discard
// engine frees the entries of discarded TLPs on the same payload port in every cycle that the read
// engine leaves it free, and takes the port from it after waiting four cycles.
module tog_release_engine
  import tog_pkg::*;
#(
  parameter int CREDITS = 7
) (
  input  logic                clk,
  input  logic                rst_n,

  // next TLP to release
  input  logic                release_valid,
  input  logic [ENTRY_W-1:0]  release_first,
  input  logic [BEATS_W-1:0]  release_beats,
  input  logic [DESC_W-1:0]   release_desc,
  input  logic                release_trusted,
  input  logic [SID_W-1:0]    release_sid,
  input  logic                release_hit,
  input  logic [STREAM_W-1:0] release_stream,
  output logic                release_take,

  // next TLP to discard
  input  logic                discard_valid,
  input  logic [ENTRY_W-1:0]  discard_first,
  input  logic [BEATS_W-1:0]  discard_beats,
  input  logic [DESC_W-1:0]   discard_desc,
  input  logic [STREAM_W-1:0] discard_stream,
  output logic                discard_take,

  // descriptor frees
  input  logic                free_room,
  output logic                free_release,
  output logic [DESC_W-1:0]   free_release_desc,
  output logic                free_discard,
  output logic [DESC_W-1:0]   free_discard_desc,

  // TLPs no longer held
  output logic                released,
  output logic                released_hit,
  output logic                released_trusted,
  output logic [STREAM_W-1:0] released_stream,
  output logic                discarded,
  output logic [STREAM_W-1:0] discarded_stream,

  // header store and payload reads
  output logic                hs_rd_valid,
  output logic [DESC_W-1:0]   hs_rd_desc,
  output logic                pr_valid,
  output logic [ENTRY_W-1:0]  pr_entry,
  output logic [1:0]          pr_bank_read,
  output logic [ENTRY_W-1:0]  pr_link,
  input  logic [ENTRY_W-1:0]  pr_next,

  // egress credit
  input  logic                beat_left,

  // beat whose data the payload presents now
  output logic                header_capture,
  output logic                beat_valid,
  output logic                beat_sop,
  output logic                beat_eop,
  output logic                beat_trusted,
  output logic [SID_W-1:0]    beat_sid,
  output logic                beat_hit,
  output logic [STREAM_W-1:0] beat_stream,
  output logic [ENTRY_W-1:0]  beat_entry,
  output logic                beat_with_data
);

  localparam int CREDIT_W = $clog2(CREDITS + 1);
  localparam int STAGES = 5;

  typedef struct packed {
    logic                sop;
    logic                eop;
    logic                trusted;
    logic [SID_W-1:0]    sid;
    logic                hit;
    logic [STREAM_W-1:0] stream;
    logic [ENTRY_W-1:0]  entry;
    logic                data;
  } beat_tag_t;

  // read engine state
  logic                read_busy;
  logic [BEATS_W-1:0]  read_left;
  logic                read_trusted;
  logic [SID_W-1:0]    read_sid;
  logic                read_hit;
  logic [STREAM_W-1:0] read_stream;
  logic [ENTRY_W-1:0]  read_hold;

  // discard engine state
  logic                discard_busy;
  logic [BEATS_W-1:0]  discard_left;
  logic                discard_fresh;
  logic [ENTRY_W-1:0]  discard_hold;
  logic [DESC_W-1:0]   discard_held_desc;
  logic [STREAM_W-1:0] discard_held_stream;
  logic [2:0]          discard_wait;

  logic [CREDIT_W-1:0] credits_used;
  logic                pr_discard;

  // The payload may reuse an entry from the cycle after its read, so its link is taken while
  // pr_entry still names it and is kept for a later beat.
  logic               read_last;
  logic               discard_last;
  logic [ENTRY_W-1:0] read_next;

  assign read_last = pr_valid && !pr_discard;
  assign discard_last = pr_valid && pr_discard;
  assign read_next = read_last ? pr_next : read_hold;

  // read candidate
  logic read_has;
  logic read_needs_port;
  logic read_ready;
  logic read_want;
  logic read_port_want;
  logic read_go;

  assign read_has = read_busy || release_valid;
  assign read_needs_port = read_busy || (release_beats != '0);
  assign read_ready = (credits_used < CREDIT_W'(CREDITS)) && (read_busy || free_room);
  assign read_want = read_has && read_ready;
  assign read_port_want = read_want && read_needs_port;

  // payload port
  logic discard_want;
  logic discard_force;
  logic discard_go;

  assign discard_want = discard_busy && (discard_left != '0);
  assign discard_force = discard_wait >= 3'd4;
  assign discard_go = discard_want && (!read_port_want || discard_force);
  assign read_go = read_want && !(read_needs_port && discard_go);
  assign release_take = read_go && !read_busy;

  // discard finish and load
  logic discard_finish;
  logic discard_load;

  assign discard_finish = discard_busy && free_room
                       && ((discard_left == '0) || (discard_left == BEATS_W'(1) && discard_go));
  assign discard_load = (!discard_busy || discard_finish) && discard_valid;
  assign discard_take = discard_load;

  // beat issued now
  beat_tag_t          issue;
  logic               issue_valid;
  logic [ENTRY_W-1:0] issue_entry;

  assign issue_entry = read_busy ? read_next : release_first;
  assign issue_valid = read_go;

  always_comb begin
    issue.sop = !read_busy;
    issue.eop = read_busy ? (read_left == BEATS_W'(1)) : (release_beats <= BEATS_W'(1));
    issue.trusted = read_busy ? read_trusted : release_trusted;
    issue.sid = read_busy ? read_sid : release_sid;
    issue.hit = read_busy ? read_hit : release_hit;
    issue.stream = read_busy ? read_stream : release_stream;
    issue.entry = issue_entry;
    issue.data = read_needs_port;
  end

  // TLPs ending
  assign released = read_go && issue.eop;
  assign released_hit = issue.hit;
  assign released_trusted = issue.trusted;
  assign released_stream = issue.stream;
  assign discarded = discard_finish;
  assign discarded_stream = discard_held_stream;
  assign free_discard = discard_finish;
  assign free_discard_desc = discard_held_desc;

  // Entry on the payload port next. The link read goes through one mux at the end, since
  // it closes the loop from pr_link through the link array back to pr_link.
  logic               port_read;
  logic               port_use;
  logic               follow_link;
  logic [ENTRY_W-1:0] kept_entry;
  logic [ENTRY_W-1:0] port_entry;

  assign port_read = read_go && read_needs_port;
  assign port_use = port_read || discard_go;
  assign follow_link = port_read ? (read_busy && read_last) : (discard_last && !discard_fresh);
  assign kept_entry = port_read ? (read_busy ? read_hold : release_first) : discard_hold;
  assign port_entry = follow_link ? pr_next : kept_entry;

  // ports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pr_valid <= 1'b0;
      pr_bank_read <= '0;
      hs_rd_valid <= 1'b0;
      free_release <= 1'b0;
    end else begin
      pr_valid <= port_use;
      pr_bank_read[0] <= port_read && !port_entry[ENTRY_W-1];
      pr_bank_read[1] <= port_read && port_entry[ENTRY_W-1];
      hs_rd_valid <= release_take;
      free_release <= release_take;
    end
  end

  always_ff @(posedge clk) begin
    if (port_use) begin
      pr_entry <= port_entry;
      pr_link <= port_entry;
      pr_discard <= !port_read;
    end

    if (release_take) begin
      hs_rd_desc <= release_desc;
      free_release_desc <= release_desc;
    end
  end

  // read engine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_busy <= 1'b0;
    end else if (release_take) begin
      read_busy <= release_beats > BEATS_W'(1);
    end else if (read_go && read_left == BEATS_W'(1)) begin
      read_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_left <= '0;
    end else if (release_take) begin
      read_left <= release_beats - 1'b1;
    end else if (read_go) begin
      read_left <= read_left - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (release_take) begin
      read_trusted <= release_trusted;
      read_sid <= release_sid;
      read_hit <= release_hit;
      read_stream <= release_stream;
    end

    if (read_last)
      read_hold <= pr_next;
  end

  // discard engine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard_busy <= 1'b0;
      discard_wait <= 3'd0;
    end else begin
      if (discard_load)
        discard_busy <= 1'b1;
      else if (discard_finish)
        discard_busy <= 1'b0;

      if (discard_want && !discard_go)
        discard_wait <= discard_force ? discard_wait : discard_wait + 1'b1;
      else
        discard_wait <= 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard_left <= '0;
      discard_fresh <= 1'b0;
    end else if (discard_load) begin
      discard_left <= discard_beats;
      discard_fresh <= 1'b1;
    end else if (discard_go) begin
      discard_left <= discard_left - 1'b1;
      discard_fresh <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (discard_load) begin
      discard_hold <= discard_first;
      discard_held_desc <= discard_desc;
      discard_held_stream <= discard_stream;
    end else if (discard_last && !discard_fresh) begin
      discard_hold <= pr_next;
    end
  end

  // egress credit, with the late beat_left in the last mux
  logic [CREDIT_W-1:0] credits_more;
  logic [CREDIT_W-1:0] credits_less;

  assign credits_more = credits_used + CREDIT_W'(read_go);
  assign credits_less = credits_more - 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n)
      credits_used <= '0;
    else
      credits_used <= beat_left ? credits_less : credits_more;
  end

  // beat tags follow the payload read latency
  logic [STAGES-1:0] tag_valid;
  beat_tag_t         tag [STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n)
      tag_valid <= '0;
    else
      tag_valid <= {tag_valid[STAGES-2:0], issue_valid};
  end

  always_ff @(posedge clk) begin
    tag[0] <= issue;
    for (int i = 1; i < STAGES; i++)
      tag[i] <= tag[i-1];
  end

  assign header_capture = tag_valid[STAGES-2] && tag[STAGES-2].sop;
  assign beat_valid = tag_valid[STAGES-1];
  assign beat_sop = tag[STAGES-1].sop;
  assign beat_eop = tag[STAGES-1].eop;
  assign beat_trusted = tag[STAGES-1].trusted;
  assign beat_sid = tag[STAGES-1].sid;
  assign beat_hit = tag[STAGES-1].hit;
  assign beat_stream = tag[STAGES-1].stream;
  assign beat_entry = tag[STAGES-1].entry;
  assign beat_with_data = tag[STAGES-1].data;

endmodule
