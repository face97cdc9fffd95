// Egress credit buffer: the output register that drives eg_* and a skid FIFO behind it.
module tog_release_egress
  import tog_pkg::*;
#(
  parameter int SKID = 6
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  input  logic              beat_valid,
  input  logic              beat_sop,
  input  logic              beat_eop,
  input  logic              beat_trusted,
  input  logic [SID_W-1:0]  beat_sid,
  input  logic [HDR_W-1:0]  beat_hdr,
  input  logic [DATA_W-1:0] beat_data,

  output logic              eg_valid,
  input  logic              eg_ready,
  output logic              eg_sop,
  output logic              eg_eop,
  output logic              eg_t,
  output logic [SID_W-1:0]  eg_sid,
  output logic [HDR_W-1:0]  eg_hdr,
  output logic [DATA_W-1:0] eg_data,

  output logic              beat_left,
  output logic              released
);

  localparam int BEAT_W = 3 + SID_W + HDR_W + DATA_W;
  localparam int PTR_W = $clog2(SKID);
  localparam int COUNT_W = $clog2(SKID + 1);

  logic [BEAT_W-1:0] incoming;
  logic [BEAT_W-1:0] outgoing;

  assign incoming = {beat_sop, beat_eop, beat_trusted, beat_sid, beat_hdr, beat_data};

  // skid FIFO
  logic [BEAT_W-1:0]  skid [SKID];
  logic [PTR_W-1:0]   write_ptr;
  logic [PTR_W-1:0]   read_ptr;
  logic [COUNT_W-1:0] count;
  logic               skid_empty;

  assign skid_empty = count == '0;

  // output register
  logic out_valid;
  logic out_free;
  logic out_load;
  logic push;
  logic pop;

  assign out_free = !out_valid || eg_ready;
  assign out_load = out_free && (!skid_empty || beat_valid);
  assign pop = out_free && !skid_empty;
  assign push = beat_valid && !(out_free && skid_empty);

  for (genvar i = 0; i < SKID; i++) begin : g_skid
    logic              skid_clk;
    logic [BEAT_W-1:0] value;

    tog_clock_gate u_gate (
      .clk,
      .enable(push && (write_ptr == PTR_W'(i))),
      .test_mode,
      .gated_clk(skid_clk)
    );

    always_ff @(posedge skid_clk)
      value <= incoming;

    assign skid[i] = value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (push)
        write_ptr <= (write_ptr == PTR_W'(SKID - 1)) ? '0 : write_ptr + 1'b1;
      if (pop)
        read_ptr <= (read_ptr == PTR_W'(SKID - 1)) ? '0 : read_ptr + 1'b1;
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  logic out_clk;

  tog_clock_gate u_out_gate (
    .clk,
    .enable(out_load),
    .test_mode,
    .gated_clk(out_clk)
  );

  logic [BEAT_W-1:0] skid_head;

  always_comb begin
    skid_head = '0;
    for (int i = 0; i < SKID; i++)
      if (read_ptr == PTR_W'(i))
        skid_head = skid_head | skid[i];
  end

  always_ff @(posedge out_clk)
    outgoing <= skid_empty ? incoming : skid_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      released <= 1'b0;
    end else begin
      if (out_free)
        out_valid <= !skid_empty || beat_valid;
      released <= eg_valid && eg_ready && eg_eop;
    end
  end

  // valid falls with the reset itself, not one edge later
  assign eg_valid = out_valid && rst_n;
  assign {eg_sop, eg_eop, eg_t, eg_sid, eg_hdr, eg_data} = outgoing;
  assign beat_left = eg_valid && eg_ready;

endmodule
