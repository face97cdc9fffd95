// Top level of andover-tog, the spine around the four partitions.
// Every link and verdict bit passes one edge station under its pins, and ports 1 and 2
// pass one more mid-spine station. A copy of each sop beat as taken at the pins, with the header bits
// of its class, passes stations of its own that never hold it, for the partitions' stream lookup;
// the class is decoded behind the last of them. The register port crosses from reg_clk through the
// bridge into the register file, which configures the partitions through the fan-out and
// reads their error events from the log.
module andover_tog
  import tog_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [38:0]  scan_in,
  output logic [38:0]  scan_out,

  input  logic         ig0_valid,
  output logic         ig0_ready,
  input  logic         ig0_sop,
  input  logic         ig0_eop,
  input  logic         ig0_t,
  input  logic [7:0]   ig0_sid,
  input  logic [127:0] ig0_hdr,
  input  logic [511:0] ig0_data,

  input  logic         vd0_valid,
  input  logic         vd0_pass,
  input  logic [1:0]   vd0_class,
  input  logic [7:0]   vd0_sid,
  input  logic [15:0]  vd0_seq,

  output logic         eg0_valid,
  input  logic         eg0_ready,
  output logic         eg0_sop,
  output logic         eg0_eop,
  output logic         eg0_t,
  output logic [7:0]   eg0_sid,
  output logic [127:0] eg0_hdr,
  output logic [511:0] eg0_data,

  input  logic         ig1_valid,
  output logic         ig1_ready,
  input  logic         ig1_sop,
  input  logic         ig1_eop,
  input  logic         ig1_t,
  input  logic [7:0]   ig1_sid,
  input  logic [127:0] ig1_hdr,
  input  logic [511:0] ig1_data,

  input  logic         vd1_valid,
  input  logic         vd1_pass,
  input  logic [1:0]   vd1_class,
  input  logic [7:0]   vd1_sid,
  input  logic [15:0]  vd1_seq,

  output logic         eg1_valid,
  input  logic         eg1_ready,
  output logic         eg1_sop,
  output logic         eg1_eop,
  output logic         eg1_t,
  output logic [7:0]   eg1_sid,
  output logic [127:0] eg1_hdr,
  output logic [511:0] eg1_data,

  input  logic         ig2_valid,
  output logic         ig2_ready,
  input  logic         ig2_sop,
  input  logic         ig2_eop,
  input  logic         ig2_t,
  input  logic [7:0]   ig2_sid,
  input  logic [127:0] ig2_hdr,
  input  logic [511:0] ig2_data,

  input  logic         vd2_valid,
  input  logic         vd2_pass,
  input  logic [1:0]   vd2_class,
  input  logic [7:0]   vd2_sid,
  input  logic [15:0]  vd2_seq,

  output logic         eg2_valid,
  input  logic         eg2_ready,
  output logic         eg2_sop,
  output logic         eg2_eop,
  output logic         eg2_t,
  output logic [7:0]   eg2_sid,
  output logic [127:0] eg2_hdr,
  output logic [511:0] eg2_data,

  input  logic         ig3_valid,
  output logic         ig3_ready,
  input  logic         ig3_sop,
  input  logic         ig3_eop,
  input  logic         ig3_t,
  input  logic [7:0]   ig3_sid,
  input  logic [127:0] ig3_hdr,
  input  logic [511:0] ig3_data,

  input  logic         vd3_valid,
  input  logic         vd3_pass,
  input  logic [1:0]   vd3_class,
  input  logic [7:0]   vd3_sid,
  input  logic [15:0]  vd3_seq,

  output logic         eg3_valid,
  input  logic         eg3_ready,
  output logic         eg3_sop,
  output logic         eg3_eop,
  output logic         eg3_t,
  output logic [7:0]   eg3_sid,
  output logic [127:0] eg3_hdr,
  output logic [511:0] eg3_data,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [31:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_irq
);

  // Must equal the default of tog_port, which is never overridden at the instances.
  localparam int NUM_STREAMS = 8;

  typedef struct packed {
    logic              sop;
    logic              eop;
    logic              t;
    logic [SID_W-1:0]  sid;
    logic [HDR_W-1:0]  hdr;
    logic [DATA_W-1:0] data;
  } beat_t;

  typedef struct packed {
    logic              pass;
    logic [1:0]        cls;
    logic [SID_W-1:0]  sid;
    logic [SEQ_W-1:0]  seq;
  } verdict_t;

  // copy of a sop beat as taken at the pins, for the partition's lookup
  typedef struct packed {
    logic                   t;
    logic [SID_W-1:0]       sid;
    logic [TYPE_BITS_W-1:0] type_bits;
  } look_t;

  localparam int BEAT_W = $bits(beat_t);
  localparam int VERDICT_W = $bits(verdict_t);
  localparam int LOOK_W = $bits(look_t);

  // resets
  logic rst_core_n;
  logic rst_core_reg_n;
  logic rst_reg_n;
  logic rst_reg_core_n;
  logic [3:0] port_rst_q;
  logic [3:0] port_rst_n;

  tog_reset_sync u_rst_core (
    .clk,
    .rst_pin_n(rst_n),
    .test_mode,
    .rst_n(rst_core_n)
  );

  // Each half of the register bridge keeps running while the other domain is in reset
  // and reads that reset as data, so it takes the other pin through plain flops. A level
  // that falls with the pin could reach its flops on different edges.
  tog_reset_level_sync u_rst_core_reg (
    .clk(reg_clk),
    .rst_pin_n(rst_n),
    .test_mode,
    .rst_n(rst_core_reg_n)
  );

  tog_reset_sync u_rst_reg (
    .clk(reg_clk),
    .rst_pin_n(reg_rst_n),
    .test_mode,
    .rst_n(rst_reg_n)
  );

  tog_reset_level_sync u_rst_reg_core (
    .clk,
    .rst_pin_n(reg_rst_n),
    .test_mode,
    .rst_n(rst_reg_core_n)
  );

  // One retiming flop per partition, so the reset reaches each corner of the die with a
  // full cycle. The stations release a cycle earlier, which is what lets them capture a
  // verdict on the first edge after the reset ends.
  always_ff @(posedge clk) begin
    port_rst_q <= {4{rst_core_n}};
  end

  for (genvar p = 0; p < 4; p++) begin : g_port_reset
    tog_test_mux u_bypass (
      .test_mode(test_mode),
      .functional(port_rst_q[p]),
      .bypass(rst_n),
      .selected(port_rst_n[p])
    );
  end

  // links between stations and partitions
  logic [3:0]  edge_ig_valid;
  logic [3:0]  edge_ig_ready;
  beat_t       edge_ig_beat [4];
  logic [3:0]  part_ig_valid;
  logic [3:0]  part_ig_ready;
  beat_t       part_ig_beat [4];

  logic [3:0]  part_eg_valid;
  logic [3:0]  part_eg_ready;
  beat_t       part_eg_beat [4];
  logic [3:0]  edge_eg_valid;
  logic [3:0]  edge_eg_ready;
  beat_t       edge_eg_beat [4];
  beat_t       pin_eg_beat [4];

  logic [3:0]  edge_vd_valid;
  verdict_t    edge_vd [4];
  logic [3:0]  part_vd_valid;
  verdict_t    part_vd [4];

  logic [3:0]  edge_look_valid;
  look_t       edge_look [4];
  logic [3:0]  part_look_valid;
  look_t       part_look [4];

  // partition side of the spine units
  logic [3:0]                  cfg_valid;
  logic [STREAM_W-1:0]         cfg_stream;
  logic [10:0]                 cfg_value;
  logic [3:0]                  cfg_done;
  logic [3:0]                  cfg_refused;
  logic [3:0]                  cfg_inject;
  logic [1:0]                  cfg_inject_kind;
  logic [5:0]                  cfg_inject_beat;
  logic [4*NUM_STREAMS-1:0]    st_busy;
  logic [4*NUM_STREAMS-1:0]    st_trusted_busy;
  logic [4*NUM_STREAMS-1:0]    st_failed;
  logic [4*NUM_STREAMS-1:0]    st_frozen;
  logic [3:0]                  err_valid;
  logic [3:0]                  err_ready;
  logic [4*3-1:0]              err_code;
  logic [4*STREAM_W-1:0]       err_stream;
  logic [4*16-1:0]             err_info;
  logic [3:0]                  err_lost;
  logic [4*6-1:0]              cnt_event;

  // port 0 stations
  tog_skid_station #(.WIDTH(BEAT_W)) u_edge_ig0 (
    .clk,
    .rst_n(rst_core_n),
    .test_mode,
    .in_valid(ig0_valid),
    .in_ready(ig0_ready),
    .in_data({ig0_sop, ig0_eop, ig0_t, ig0_sid, ig0_hdr, ig0_data}),
    .out_valid(edge_ig_valid[0]),
    .out_ready(edge_ig_ready[0]),
    .out_data(edge_ig_beat[0])
  );

  tog_verdict_station #(.WIDTH(LOOK_W)) u_edge_lk0 (
    .clk,
    .rst_n(rst_core_n),
    .test_mode,
    .in_valid(ig0_valid && ig0_ready && ig0_sop),
    .in_data({ig0_t, ig0_sid, tlp_type_bits(ig0_hdr)}),
    .out_valid(edge_look_valid[0]),
    .out_data(edge_look[0])
  );

  tog_verdict_station #(.WIDTH(VERDICT_W)) u_edge_vd0 (
    .clk,
    .rst_n(rst_core_n),
    .test_mode,
    .in_valid(vd0_valid),
    .in_data({vd0_pass, vd0_class, vd0_sid, vd0_seq}),
    .out_valid(edge_vd_valid[0]),
    .out_data(edge_vd[0])
  );

  tog_skid_station #(.WIDTH(BEAT_W), .CONTROL_W(3)) u_edge_eg0 (
    .clk,
    .rst_n(rst_core_n),
    .test_mode,
    .in_valid(edge_eg_valid[0]),
    .in_ready(edge_eg_ready[0]),
    .in_data(edge_eg_beat[0]),
    .out_valid(eg0_valid),
    .out_ready(eg0_ready),
    .out_data(pin_eg_beat[0])
  );

  assign eg0_sop = pin_eg_beat[0].sop;
  assign eg0_eop = pin_eg_beat[0].eop;
  assign eg0_t = pin_eg_beat[0].t;
  assign eg0_sid = pin_eg_beat[0].sid;
  assign eg0_hdr = pin_eg_beat[0].hdr;
  assign eg0_data = pin_eg_beat[0].data;

  assign part_ig_valid[0] = edge_ig_valid[0];
  assign edge_ig_ready[0] = part_ig_ready[0];
  assign part_ig_beat[0] = edge_ig_beat[0];
  assign part_vd_valid[0] = edge_vd_valid[0];
  assign part_look_valid[0] = edge_look_valid[0];
  assign part_look[0] = edge_look[0];
  assign part_vd[0] = edge_vd[0];
  assign edge_eg_valid[0] = part_eg_valid[0];
  assign part_eg_ready[0] = edge_eg_ready[0];
  assign edge_eg_beat[0] = part_eg_beat[0];

  // port 1 stations
  tog_skid_station #(.WIDTH(BEAT_W)) u_edge_ig1 (
    .clk,
    .rst_n(rst_core_n),
    .test_mode,
    .in_valid(ig1_valid),
    .in_ready(ig1_ready),
    .in_data({ig1_sop, ig1_eop, ig1_t, ig1_sid, ig1_hdr, ig1_data}),
    .out_valid(edge_ig_valid[1]),
    .out_ready(edge_ig_ready[1]),
    .out_data(edge_ig_beat[1])
  );

  tog_verdict_station #(.WIDTH(LOOK_W)) u_edge_lk1 (
    .clk,
    .rst_n(rst_core_n),
    .test_mode,
    .in_valid(ig1_valid && ig1_ready && ig1_sop),
    .in_data({ig1_t, ig1_sid, tlp_type_bits(ig1_hdr)}),
    .out_valid(edge_look_valid[1]),
    .out_data(edge_look[1])
  );

  tog_verdict_station #(.WIDTH(VERDICT_W)) u_edge_vd1 (
    .clk,
    .rst_n(rst_core_n),
    .test_mode,
    .in_valid(vd1_valid),
    .in_data({vd1_pass, vd1_class, vd1_sid, vd1_seq}),
    .out_valid(edge_vd_valid[1]),
    .out_data(edge_vd[1])
  );

  tog_skid_station #(.WIDTH(BEAT_W), .CONTROL_W(3)) u_edge_eg1 (
    .clk,
    .rst_n(rst_core_n),
    .test_mode,
    .in_valid(edge_eg_valid[1]),
    .in_ready(edge_eg_ready[1]),
    .in_data(edge_eg_beat[1]),
    .out_valid(eg1_valid),
    .out_ready(eg1_ready),
    .out_data(pin_eg_beat[1])
  );

  assign eg1_sop = pin_eg_beat[1].sop;
  assign eg1_eop = pin_eg_beat[1].eop;
  assign eg1_t = pin_eg_beat[1].t;
  assign eg1_sid = pin_eg_beat[1].sid;
  assign eg1_hdr = pin_eg_beat[1].hdr;
  assign eg1_data = pin_eg_beat[1].data;

  tog_skid_station #(.WIDTH(BEAT_W)) u_mid_ig1 (
    .clk,
    .rst_n(rst_core_n),
    .test_mode,
    .in_valid(edge_ig_valid[1]),
    .in_ready(edge_ig_ready[1]),
    .in_data(edge_ig_beat[1]),
    .out_valid(part_ig_valid[1]),
    .out_ready(part_ig_ready[1]),
    .out_data(part_ig_beat[1])
  );

  tog_verdict_station #(.WIDTH(LOOK_W)) u_mid_lk1 (
    .clk,
    .rst_n(rst_core_n),
    .test_mode,
    .in_valid(edge_look_valid[1]),
    .in_data(edge_look[1]),
    .out_valid(part_look_valid[1]),
    .out_data(part_look[1])
  );

  tog_verdict_station #(.WIDTH(VERDICT_W)) u_mid_vd1 (
    .clk,
    .rst_n(rst_core_n),
    .test_mode,
    .in_valid(edge_vd_valid[1]),
    .in_data(edge_vd[1]),
    .out_valid(part_vd_valid[1]),
    .out_data(part_vd[1])
  );

  tog_skid_station #(.WIDTH(BEAT_W)) u_mid_eg1 (
    .clk,
    .rst_n(rst_core_n),
    .test_mode,
    .in_valid(part_eg_valid[1]),
    .in_ready(part_eg_ready[1]),
    .in_data(part_eg_beat[1]),
    .out_valid(edge_eg_valid[1]),
    .out_ready(edge_eg_ready[1]),
    .out_data(edge_eg_beat[1])
  );

  // port 2 stations
  tog_skid_station #(.WIDTH(BEAT_W)) u_edge_ig2 (
    .clk,
    .rst_n(rst_core_n),
    .test_mode,
    .in_valid(ig2_valid),
    .in_ready(ig2_ready),
    .in_data({ig2_sop, ig2_eop, ig2_t, ig2_sid, ig2_hdr, ig2_data}),
    .out_valid(edge_ig_valid[2]),
    .out_ready(edge_ig_ready[2]),
    .out_data(edge_ig_beat[2])
  );

  tog_verdict_station #(.WIDTH(LOOK_W)) u_edge_lk2 (
    .clk,
    .rst_n(rst_core_n),
    .test_mode,
    .in_valid(ig2_valid && ig2_ready && ig2_sop),
    .in_data({ig2_t, ig2_sid, tlp_type_bits(ig2_hdr)}),
    .out_valid(edge_look_valid[2]),
    .out_data(edge_look[2])
  );

  tog_verdict_station #(.WIDTH(VERDICT_W)) u_edge_vd2 (
    .clk,
    .rst_n(rst_core_n),
    .test_mode,
    .in_valid(vd2_valid),
    .in_data({vd2_pass, vd2_class, vd2_sid, vd2_seq}),
    .out_valid(edge_vd_valid[2]),
    .out_data(edge_vd[2])
  );

  tog_skid_station #(.WIDTH(BEAT_W), .CONTROL_W(3)) u_edge_eg2 (
    .clk,
    .rst_n(rst_core_n),
    .test_mode,
    .in_valid(edge_eg_valid[2]),
    .in_ready(edge_eg_ready[2]),
    .in_data(edge_eg_beat[2]),
    .out_valid(eg2_valid),
    .out_ready(eg2_ready),
    .out_data(pin_eg_beat[2])
  );

  assign eg2_sop = pin_eg_beat[2].sop;
  assign eg2_eop = pin_eg_beat[2].eop;
  assign eg2_t = pin_eg_beat[2].t;
  assign eg2_sid = pin_eg_beat[2].sid;
  assign eg2_hdr = pin_eg_beat[2].hdr;
  assign eg2_data = pin_eg_beat[2].data;

  tog_skid_station #(.WIDTH(BEAT_W)) u_mid_ig2 (
    .clk,
    .rst_n(rst_core_n),
    .test_mode,
    .in_valid(edge_ig_valid[2]),
    .in_ready(edge_ig_ready[2]),
    .in_data(edge_ig_beat[2]),
    .out_valid(part_ig_valid[2]),
    .out_ready(part_ig_ready[2]),
    .out_data(part_ig_beat[2])
  );

  tog_verdict_station #(.WIDTH(LOOK_W)) u_mid_lk2 (
    .clk,
    .rst_n(rst_core_n),
    .test_mode,
    .in_valid(edge_look_valid[2]),
    .in_data(edge_look[2]),
    .out_valid(part_look_valid[2]),
    .out_data(part_look[2])
  );

  tog_verdict_station #(.WIDTH(VERDICT_W)) u_mid_vd2 (
    .clk,
    .rst_n(rst_core_n),
    .test_mode,
    .in_valid(edge_vd_valid[2]),
    .in_data(edge_vd[2]),
    .out_valid(part_vd_valid[2]),
    .out_data(part_vd[2])
  );

  tog_skid_station #(.WIDTH(BEAT_W)) u_mid_eg2 (
    .clk,
    .rst_n(rst_core_n),
    .test_mode,
    .in_valid(part_eg_valid[2]),
    .in_ready(part_eg_ready[2]),
    .in_data(part_eg_beat[2]),
    .out_valid(edge_eg_valid[2]),
    .out_ready(edge_eg_ready[2]),
    .out_data(edge_eg_beat[2])
  );

  // port 3 stations
  tog_skid_station #(.WIDTH(BEAT_W)) u_edge_ig3 (
    .clk,
    .rst_n(rst_core_n),
    .test_mode,
    .in_valid(ig3_valid),
    .in_ready(ig3_ready),
    .in_data({ig3_sop, ig3_eop, ig3_t, ig3_sid, ig3_hdr, ig3_data}),
    .out_valid(edge_ig_valid[3]),
    .out_ready(edge_ig_ready[3]),
    .out_data(edge_ig_beat[3])
  );

  tog_verdict_station #(.WIDTH(LOOK_W)) u_edge_lk3 (
    .clk,
    .rst_n(rst_core_n),
    .test_mode,
    .in_valid(ig3_valid && ig3_ready && ig3_sop),
    .in_data({ig3_t, ig3_sid, tlp_type_bits(ig3_hdr)}),
    .out_valid(edge_look_valid[3]),
    .out_data(edge_look[3])
  );

  tog_verdict_station #(.WIDTH(VERDICT_W)) u_edge_vd3 (
    .clk,
    .rst_n(rst_core_n),
    .test_mode,
    .in_valid(vd3_valid),
    .in_data({vd3_pass, vd3_class, vd3_sid, vd3_seq}),
    .out_valid(edge_vd_valid[3]),
    .out_data(edge_vd[3])
  );

  tog_skid_station #(.WIDTH(BEAT_W), .CONTROL_W(3)) u_edge_eg3 (
    .clk,
    .rst_n(rst_core_n),
    .test_mode,
    .in_valid(edge_eg_valid[3]),
    .in_ready(edge_eg_ready[3]),
    .in_data(edge_eg_beat[3]),
    .out_valid(eg3_valid),
    .out_ready(eg3_ready),
    .out_data(pin_eg_beat[3])
  );

  assign eg3_sop = pin_eg_beat[3].sop;
  assign eg3_eop = pin_eg_beat[3].eop;
  assign eg3_t = pin_eg_beat[3].t;
  assign eg3_sid = pin_eg_beat[3].sid;
  assign eg3_hdr = pin_eg_beat[3].hdr;
  assign eg3_data = pin_eg_beat[3].data;

  assign part_ig_valid[3] = edge_ig_valid[3];
  assign edge_ig_ready[3] = part_ig_ready[3];
  assign part_ig_beat[3] = edge_ig_beat[3];
  assign part_vd_valid[3] = edge_vd_valid[3];
  assign part_look_valid[3] = edge_look_valid[3];
  assign part_look[3] = edge_look[3];
  assign part_vd[3] = edge_vd[3];
  assign edge_eg_valid[3] = part_eg_valid[3];
  assign part_eg_ready[3] = edge_eg_ready[3];
  assign edge_eg_beat[3] = part_eg_beat[3];

  // partition 0
  tog_port u_port0 (
    .clk,
    .rst_n(port_rst_n[0]),
    .scan_en,
    .test_mode,
    .scan_in(scan_in[7:0]),
    .scan_out(scan_out[7:0]),
    .ig_look_valid(part_look_valid[0]),
    .ig_look_t(part_look[0].t),
    .ig_look_sid(part_look[0].sid),
    .ig_look_class(type_class(part_look[0].type_bits)),
    .ig_valid(part_ig_valid[0]),
    .ig_ready(part_ig_ready[0]),
    .ig_sop(part_ig_beat[0].sop),
    .ig_eop(part_ig_beat[0].eop),
    .ig_sid(part_ig_beat[0].sid),
    .ig_hdr(part_ig_beat[0].hdr),
    .ig_data(part_ig_beat[0].data),
    .vd_valid(part_vd_valid[0]),
    .vd_pass(part_vd[0].pass),
    .vd_class(part_vd[0].cls),
    .vd_sid(part_vd[0].sid),
    .vd_seq(part_vd[0].seq),
    .eg_valid(part_eg_valid[0]),
    .eg_ready(part_eg_ready[0]),
    .eg_sop(part_eg_beat[0].sop),
    .eg_eop(part_eg_beat[0].eop),
    .eg_t(part_eg_beat[0].t),
    .eg_sid(part_eg_beat[0].sid),
    .eg_hdr(part_eg_beat[0].hdr),
    .eg_data(part_eg_beat[0].data),
    .cfg_valid(cfg_valid[0]),
    .cfg_stream,
    .cfg_value,
    .cfg_done(cfg_done[0]),
    .cfg_refused(cfg_refused[0]),
    .cfg_inject(cfg_inject[0]),
    .cfg_inject_kind,
    .cfg_inject_beat,
    .st_busy(st_busy[0*NUM_STREAMS +: NUM_STREAMS]),
    .st_trusted_busy(st_trusted_busy[0*NUM_STREAMS +: NUM_STREAMS]),
    .st_failed(st_failed[0*NUM_STREAMS +: NUM_STREAMS]),
    .st_frozen(st_frozen[0*NUM_STREAMS +: NUM_STREAMS]),
    .err_valid(err_valid[0]),
    .err_ready(err_ready[0]),
    .err_code(err_code[0*3 +: 3]),
    .err_stream(err_stream[0*STREAM_W +: STREAM_W]),
    .err_info(err_info[0*16 +: 16]),
    .err_lost(err_lost[0]),
    .cnt_event(cnt_event[0*6 +: 6])
  );

  // partition 1
  tog_port u_port1 (
    .clk,
    .rst_n(port_rst_n[1]),
    .scan_en,
    .test_mode,
    .scan_in(scan_in[15:8]),
    .scan_out(scan_out[15:8]),
    .ig_look_valid(part_look_valid[1]),
    .ig_look_t(part_look[1].t),
    .ig_look_sid(part_look[1].sid),
    .ig_look_class(type_class(part_look[1].type_bits)),
    .ig_valid(part_ig_valid[1]),
    .ig_ready(part_ig_ready[1]),
    .ig_sop(part_ig_beat[1].sop),
    .ig_eop(part_ig_beat[1].eop),
    .ig_sid(part_ig_beat[1].sid),
    .ig_hdr(part_ig_beat[1].hdr),
    .ig_data(part_ig_beat[1].data),
    .vd_valid(part_vd_valid[1]),
    .vd_pass(part_vd[1].pass),
    .vd_class(part_vd[1].cls),
    .vd_sid(part_vd[1].sid),
    .vd_seq(part_vd[1].seq),
    .eg_valid(part_eg_valid[1]),
    .eg_ready(part_eg_ready[1]),
    .eg_sop(part_eg_beat[1].sop),
    .eg_eop(part_eg_beat[1].eop),
    .eg_t(part_eg_beat[1].t),
    .eg_sid(part_eg_beat[1].sid),
    .eg_hdr(part_eg_beat[1].hdr),
    .eg_data(part_eg_beat[1].data),
    .cfg_valid(cfg_valid[1]),
    .cfg_stream,
    .cfg_value,
    .cfg_done(cfg_done[1]),
    .cfg_refused(cfg_refused[1]),
    .cfg_inject(cfg_inject[1]),
    .cfg_inject_kind,
    .cfg_inject_beat,
    .st_busy(st_busy[1*NUM_STREAMS +: NUM_STREAMS]),
    .st_trusted_busy(st_trusted_busy[1*NUM_STREAMS +: NUM_STREAMS]),
    .st_failed(st_failed[1*NUM_STREAMS +: NUM_STREAMS]),
    .st_frozen(st_frozen[1*NUM_STREAMS +: NUM_STREAMS]),
    .err_valid(err_valid[1]),
    .err_ready(err_ready[1]),
    .err_code(err_code[1*3 +: 3]),
    .err_stream(err_stream[1*STREAM_W +: STREAM_W]),
    .err_info(err_info[1*16 +: 16]),
    .err_lost(err_lost[1]),
    .cnt_event(cnt_event[1*6 +: 6])
  );

  // partition 2
  tog_port u_port2 (
    .clk,
    .rst_n(port_rst_n[2]),
    .scan_en,
    .test_mode,
    .scan_in(scan_in[23:16]),
    .scan_out(scan_out[23:16]),
    .ig_look_valid(part_look_valid[2]),
    .ig_look_t(part_look[2].t),
    .ig_look_sid(part_look[2].sid),
    .ig_look_class(type_class(part_look[2].type_bits)),
    .ig_valid(part_ig_valid[2]),
    .ig_ready(part_ig_ready[2]),
    .ig_sop(part_ig_beat[2].sop),
    .ig_eop(part_ig_beat[2].eop),
    .ig_sid(part_ig_beat[2].sid),
    .ig_hdr(part_ig_beat[2].hdr),
    .ig_data(part_ig_beat[2].data),
    .vd_valid(part_vd_valid[2]),
    .vd_pass(part_vd[2].pass),
    .vd_class(part_vd[2].cls),
    .vd_sid(part_vd[2].sid),
    .vd_seq(part_vd[2].seq),
    .eg_valid(part_eg_valid[2]),
    .eg_ready(part_eg_ready[2]),
    .eg_sop(part_eg_beat[2].sop),
    .eg_eop(part_eg_beat[2].eop),
    .eg_t(part_eg_beat[2].t),
    .eg_sid(part_eg_beat[2].sid),
    .eg_hdr(part_eg_beat[2].hdr),
    .eg_data(part_eg_beat[2].data),
    .cfg_valid(cfg_valid[2]),
    .cfg_stream,
    .cfg_value,
    .cfg_done(cfg_done[2]),
    .cfg_refused(cfg_refused[2]),
    .cfg_inject(cfg_inject[2]),
    .cfg_inject_kind,
    .cfg_inject_beat,
    .st_busy(st_busy[2*NUM_STREAMS +: NUM_STREAMS]),
    .st_trusted_busy(st_trusted_busy[2*NUM_STREAMS +: NUM_STREAMS]),
    .st_failed(st_failed[2*NUM_STREAMS +: NUM_STREAMS]),
    .st_frozen(st_frozen[2*NUM_STREAMS +: NUM_STREAMS]),
    .err_valid(err_valid[2]),
    .err_ready(err_ready[2]),
    .err_code(err_code[2*3 +: 3]),
    .err_stream(err_stream[2*STREAM_W +: STREAM_W]),
    .err_info(err_info[2*16 +: 16]),
    .err_lost(err_lost[2]),
    .cnt_event(cnt_event[2*6 +: 6])
  );

  // partition 3
  tog_port u_port3 (
    .clk,
    .rst_n(port_rst_n[3]),
    .scan_en,
    .test_mode,
    .scan_in(scan_in[31:24]),
    .scan_out(scan_out[31:24]),
    .ig_look_valid(part_look_valid[3]),
    .ig_look_t(part_look[3].t),
    .ig_look_sid(part_look[3].sid),
    .ig_look_class(type_class(part_look[3].type_bits)),
    .ig_valid(part_ig_valid[3]),
    .ig_ready(part_ig_ready[3]),
    .ig_sop(part_ig_beat[3].sop),
    .ig_eop(part_ig_beat[3].eop),
    .ig_sid(part_ig_beat[3].sid),
    .ig_hdr(part_ig_beat[3].hdr),
    .ig_data(part_ig_beat[3].data),
    .vd_valid(part_vd_valid[3]),
    .vd_pass(part_vd[3].pass),
    .vd_class(part_vd[3].cls),
    .vd_sid(part_vd[3].sid),
    .vd_seq(part_vd[3].seq),
    .eg_valid(part_eg_valid[3]),
    .eg_ready(part_eg_ready[3]),
    .eg_sop(part_eg_beat[3].sop),
    .eg_eop(part_eg_beat[3].eop),
    .eg_t(part_eg_beat[3].t),
    .eg_sid(part_eg_beat[3].sid),
    .eg_hdr(part_eg_beat[3].hdr),
    .eg_data(part_eg_beat[3].data),
    .cfg_valid(cfg_valid[3]),
    .cfg_stream,
    .cfg_value,
    .cfg_done(cfg_done[3]),
    .cfg_refused(cfg_refused[3]),
    .cfg_inject(cfg_inject[3]),
    .cfg_inject_kind,
    .cfg_inject_beat,
    .st_busy(st_busy[3*NUM_STREAMS +: NUM_STREAMS]),
    .st_trusted_busy(st_trusted_busy[3*NUM_STREAMS +: NUM_STREAMS]),
    .st_failed(st_failed[3*NUM_STREAMS +: NUM_STREAMS]),
    .st_frozen(st_frozen[3*NUM_STREAMS +: NUM_STREAMS]),
    .err_valid(err_valid[3]),
    .err_ready(err_ready[3]),
    .err_code(err_code[3*3 +: 3]),
    .err_stream(err_stream[3*STREAM_W +: STREAM_W]),
    .err_info(err_info[3*16 +: 16]),
    .err_lost(err_lost[3]),
    .cnt_event(cnt_event[3*6 +: 6])
  );

  // spine scan chains are stitched after placement
  logic unused_scan;

  assign scan_out[38:32] = '0;
  assign unused_scan = ^scan_in[38:32];

  // register port
  logic        acc_valid;
  logic        acc_we;
  logic [31:0] acc_addr;
  logic [31:0] acc_wdata;
  logic        acc_busy;
  logic        acc_done;
  logic [31:0] acc_rdata;
  logic        irq;

  tog_reg_bridge u_bridge (
    .reg_clk,
    .reg_rst_n(rst_reg_n),
    .reg_core_rst_n(rst_core_reg_n),
    .reg_req,
    .reg_we,
    .reg_addr,
    .reg_wdata,
    .reg_ack,
    .reg_rdata,
    .reg_irq,
    .clk,
    .core_rst_n(rst_core_n),
    .core_reg_rst_n(rst_reg_core_n),
    .acc_valid,
    .acc_we,
    .acc_addr,
    .acc_wdata,
    .acc_busy,
    .acc_done,
    .acc_rdata,
    .irq
  );

  // register file, fan-out and log
  logic                write_valid;
  logic [1:0]          write_port;
  logic [STREAM_W-1:0] write_stream;
  logic [10:0]         write_value;
  logic [3:0]          write_done;
  logic [3:0]          write_refused;
  logic                inject_valid;
  logic [3:0]          inject_mask;
  logic [1:0]          inject_kind;
  logic [5:0]          inject_beat;
  logic                log_pop;
  logic [6:0]          log_count;
  logic [15:0]         log_lost;
  logic [31:0]         log_head;
  logic [4:0]          status_set;

  tog_regfile #(.NUM_STREAMS(NUM_STREAMS)) u_regfile (
    .clk,
    .rst_n(rst_core_n),
    .acc_valid,
    .acc_we,
    .acc_addr,
    .acc_wdata,
    .acc_busy,
    .acc_done,
    .acc_rdata,
    .st_busy,
    .st_trusted_busy,
    .st_failed,
    .st_frozen,
    .cnt_event,
    .write_valid,
    .write_port,
    .write_stream,
    .write_value,
    .write_done,
    .write_refused,
    .inject_valid,
    .inject_mask,
    .inject_kind,
    .inject_beat,
    .log_pop,
    .log_count,
    .log_lost,
    .log_head,
    .status_set,
    .irq
  );

  tog_cfg_fanout u_cfg (
    .clk,
    .rst_n(rst_core_n),
    .write_valid,
    .write_port,
    .write_stream,
    .write_value,
    .write_done,
    .write_refused,
    .inject_valid,
    .inject_mask,
    .inject_kind,
    .inject_beat,
    .cfg_valid,
    .cfg_stream,
    .cfg_value,
    .cfg_done,
    .cfg_refused,
    .cfg_inject,
    .cfg_inject_kind,
    .cfg_inject_beat
  );

  tog_error_log u_log (
    .clk,
    .rst_n(rst_core_n),
    .test_mode,
    .err_valid,
    .err_ready,
    .err_code,
    .err_stream,
    .err_info,
    .err_lost,
    .pop(log_pop),
    .count(log_count),
    .lost(log_lost),
    .head(log_head),
    .status_set
  );

endmodule
