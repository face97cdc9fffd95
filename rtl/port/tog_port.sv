// One port's partition: tags, buffers and releases the TLPs of one root port.
module tog_port
  import tog_pkg::*;
#(
  parameter int NUM_STREAMS = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [7:0]              scan_in,
  output logic [7:0]              scan_out,

  input  logic                    ig_look_valid,
  input  logic                    ig_look_t,
  input  logic [SID_W-1:0]        ig_look_sid,
  input  logic [1:0]              ig_look_class,

  input  logic                    ig_valid,
  output logic                    ig_ready,
  input  logic                    ig_sop,
  input  logic                    ig_eop,
  input  logic [SID_W-1:0]        ig_sid,
  input  logic [HDR_W-1:0]        ig_hdr,
  input  logic [DATA_W-1:0]       ig_data,

  input  logic                    vd_valid,
  input  logic                    vd_pass,
  input  logic [1:0]              vd_class,
  input  logic [SID_W-1:0]        vd_sid,
  input  logic [SEQ_W-1:0]        vd_seq,

  output logic                    eg_valid,
  input  logic                    eg_ready,
  output logic                    eg_sop,
  output logic                    eg_eop,
  output logic                    eg_t,
  output logic [SID_W-1:0]        eg_sid,
  output logic [HDR_W-1:0]        eg_hdr,
  output logic [DATA_W-1:0]       eg_data,

  input  logic                    cfg_valid,
  input  logic [STREAM_W-1:0]     cfg_stream,
  input  logic [10:0]             cfg_value,
  output logic                    cfg_done,
  output logic                    cfg_refused,
  input  logic                    cfg_inject,
  input  logic [1:0]              cfg_inject_kind,
  input  logic [5:0]              cfg_inject_beat,

  output logic [NUM_STREAMS-1:0]  st_busy,
  output logic [NUM_STREAMS-1:0]  st_trusted_busy,
  output logic [NUM_STREAMS-1:0]  st_failed,
  output logic [NUM_STREAMS-1:0]  st_frozen,

  output logic                    err_valid,
  input  logic                    err_ready,
  output logic [2:0]              err_code,
  output logic [STREAM_W-1:0]     err_stream,
  output logic [15:0]             err_info,
  output logic                    err_lost,

  output logic [5:0]              cnt_event
);

  // scan chains are stitched after placement
  assign scan_out = '0;

  // stream table and marks
  logic [NUM_STREAMS-1:0]         tbl_bound;
  logic [NUM_STREAMS*SID_W-1:0]   tbl_sid;
  logic [NUM_STREAMS-1:0]         tbl_run;
  logic [NUM_STREAMS-1:0]         tbl_frozen;
  logic [NUM_STREAMS-1:0]         look_failed;
  logic                           look_hold;
  logic [NUM_STREAMS-1:0]         fix_mask;
  logic [NUM_STREAMS-1:0]         fix_failed;
  logic [NUM_STREAMS-1:0]         seq_clear;
  logic [NUM_STREAMS*3*SEQ_W-1:0] last_seq;
  logic [NUM_STREAMS*3*SEQ_W-1:0] mark;
  logic [NUM_STREAMS-1:0]         held_any;
  logic [NUM_STREAMS-1:0]         held_trusted;
  logic [NUM_STREAMS-1:0]         arriving_any;
  logic [NUM_STREAMS-1:0]         arriving_trusted;

  // descriptors and headers
  logic                           desc_avail;
  logic [DESC_W-1:0]              desc_idx;
  logic                           desc_take;
  logic                           desc_free_valid;
  logic [DESC_W-1:0]              desc_free_idx;
  logic                           hs_wr_valid;
  logic [DESC_W-1:0]              hs_wr_desc;
  logic [HDR_W-1:0]               hs_wr_data;
  logic                           hs_wr_ready;
  logic                           hs_rd_valid;
  logic [DESC_W-1:0]              hs_rd_desc;
  logic [HDR_W-1:0]               hs_rd_data;
  logic                           ls_wr_valid;
  logic [DESC_W-1:0]              ls_wr_desc;
  logic [63:0]                    ls_wr_data;
  logic                           ls_wr_ready;
  logic                           ls_rd_valid;
  logic [DESC_W-1:0]              ls_rd_desc;
  logic [63:0]                    ls_rd_data;

  // payload
  logic                           pw_valid;
  logic                           pw_first;
  logic [DATA_W-1:0]              pw_data;
  logic [DATA_W/8-1:0]            pw_check;
  logic                           pw_ready;
  logic [ENTRY_W-1:0]             pw_entry;
  logic                           pr_valid;
  logic [ENTRY_W-1:0]             pr_entry;
  logic [1:0]                     pr_bank_read;
  logic [ENTRY_W-1:0]             pr_link;
  logic [ENTRY_W-1:0]             pr_next;
  logic [DATA_W-1:0]              pr_rdata;
  logic                           pr_sbe;
  logic                           pr_dbe;

  // enqueue
  logic                           enq_valid;
  logic                           enq_ready;
  desc_t                          enq_desc;

  // data errors
  logic                           dbe_valid;
  logic                           dbe_hit;
  logic [STREAM_W-1:0]            dbe_stream;
  logic [ENTRY_W-1:0]             dbe_entry;

  // counted events
  logic                           cnt_unbound;
  logic                           cnt_ignored;
  logic                           cnt_sbe;
  logic                           cnt_discard;
  logic                           cnt_released;
  logic                           cnt_purged;

  assign cnt_event = {cnt_purged, cnt_released, cnt_discard, cnt_sbe, cnt_ignored, cnt_unbound};

  tog_ingress #(.NUM_STREAMS(NUM_STREAMS)) u_ingress (
    .clk,
    .rst_n,
    .test_mode,
    .ig_valid,
    .ig_ready,
    .ig_sop,
    .ig_eop,
    .ig_sid,
    .ig_hdr,
    .ig_data,
    .look_valid(ig_look_valid),
    .look_t(ig_look_t),
    .look_sid(ig_look_sid),
    .look_class(ig_look_class),
    .tbl_bound,
    .tbl_sid,
    .tbl_run,
    .look_failed,
    .look_hold,
    .fix_mask,
    .fix_failed,
    .seq_clear,
    .last_seq,
    .arriving_any,
    .arriving_trusted,
    .desc_avail,
    .desc_idx,
    .desc_take,
    .hs_wr_valid,
    .hs_wr_desc,
    .hs_wr_data,
    .hs_wr_ready,
    .pw_valid,
    .pw_first,
    .pw_data,
    .pw_check,
    .pw_ready,
    .pw_entry,
    .enq_valid,
    .enq_ready,
    .enq_desc,
    .cnt_discard
  );

  tog_payload u_payload (
    .clk,
    .rst_n,
    .test_mode,
    .inject_valid(cfg_inject),
    .inject_kind(cfg_inject_kind),
    .inject_beat(cfg_inject_beat),
    .pw_valid,
    .pw_first,
    .pw_data,
    .pw_check,
    .pw_ready,
    .pw_entry,
    .pr_valid,
    .pr_entry,
    .pr_bank_read,
    .pr_link,
    .pr_next,
    .pr_rdata,
    .pr_sbe,
    .pr_dbe
  );

  tog_hdrlink u_hdrlink (
    .clk,
    .rst_n,
    .test_mode,
    .desc_avail,
    .desc_idx,
    .desc_take,
    .desc_free_valid,
    .desc_free_idx,
    .hs_wr_valid,
    .hs_wr_desc,
    .hs_wr_data,
    .hs_wr_ready,
    .hs_rd_valid,
    .hs_rd_desc,
    .hs_rd_data,
    .ls_wr_valid,
    .ls_wr_desc,
    .ls_wr_data,
    .ls_wr_ready,
    .ls_rd_valid,
    .ls_rd_desc,
    .ls_rd_data
  );

  tog_verdict #(.NUM_STREAMS(NUM_STREAMS)) u_verdict (
    .clk,
    .rst_n,
    .test_mode,
    .vd_valid,
    .vd_pass,
    .vd_class,
    .vd_sid,
    .vd_seq,
    .cfg_valid,
    .cfg_stream,
    .cfg_value,
    .cfg_done,
    .cfg_refused,
    .st_busy,
    .st_trusted_busy,
    .st_failed,
    .st_frozen,
    .tbl_bound,
    .tbl_sid,
    .tbl_run,
    .tbl_frozen,
    .seq_clear,
    .last_seq,
    .look_failed,
    .look_hold,
    .fix_mask,
    .fix_failed,
    .arriving_any,
    .arriving_trusted,
    .held_any,
    .held_trusted,
    .mark,
    .dbe_valid,
    .dbe_hit,
    .dbe_stream,
    .dbe_entry,
    .err_valid,
    .err_ready,
    .err_code,
    .err_stream,
    .err_info,
    .err_lost,
    .cnt_unbound,
    .cnt_ignored
  );

  tog_release #(.NUM_STREAMS(NUM_STREAMS)) u_release (
    .clk,
    .rst_n,
    .test_mode,
    .enq_valid,
    .enq_ready,
    .enq_desc,
    .mark,
    .frozen(tbl_frozen),
    .tbl_sid,
    .held_any,
    .held_trusted,
    .ls_wr_valid,
    .ls_wr_desc,
    .ls_wr_data,
    .ls_wr_ready,
    .ls_rd_valid,
    .ls_rd_desc,
    .ls_rd_data,
    .hs_rd_valid,
    .hs_rd_desc,
    .hs_rd_data,
    .desc_free_valid,
    .desc_free_idx,
    .pr_valid,
    .pr_entry,
    .pr_bank_read,
    .pr_link,
    .pr_next,
    .pr_rdata,
    .pr_sbe,
    .pr_dbe,
    .eg_valid,
    .eg_ready,
    .eg_sop,
    .eg_eop,
    .eg_t,
    .eg_sid,
    .eg_hdr,
    .eg_data,
    .dbe_valid,
    .dbe_hit,
    .dbe_stream,
    .dbe_entry,
    .cnt_sbe,
    .cnt_released,
    .cnt_purged
  );

endmodule
