// Egress buffer: a skid FIFO behind two output entries that drive eg_* in turn.
// A beat goes straight into the next entry when the FIFO is empty and that entry is free, so an
// idle buffer shows it on the pins the next cycle, and into the FIFO otherwise. Every write is
// steered by flops, and eg_ready moves only the read pointer and the valid bits.
module tog_release_egress
  import tog_pkg::*;
#(
  // the five slots and the two entries hold the engine's seven credits
  parameter int SKID = 5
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
  localparam int PIN_GROUP = 16;
  localparam int PIN_COPIES = (BEAT_W + PIN_GROUP - 1) / PIN_GROUP;

  logic [BEAT_W-1:0] incoming;

  assign incoming = {beat_sop, beat_eop, beat_trusted, beat_sid, beat_hdr, beat_data};

  // output entries
  logic [1:0]            entry_full;
  logic                  entry_write;
  logic                  entry_read;
  logic [PIN_COPIES-1:0] pin_select;
  logic                  out_valid;
  logic                  entry_room;
  logic                  fill;
  logic                  taken;

  // skid FIFO
  logic [BEAT_W-1:0] skid [SKID];
  logic [PTR_W-1:0]  write_ptr;
  logic [PTR_W-1:0]  read_ptr;
  logic [SKID-1:0]   filled;
  logic              skid_empty;
  logic              push;
  logic              pop;

  // the FIFO's occupancy as a thermometer, so that its update needs no adder
  assign skid_empty = !filled[0];

  // Writes. An entry that leaves in this cycle is seen free only from the next, which the
  // second entry covers at full rate.
  assign entry_room = !entry_full[entry_write];
  assign fill = entry_room && (!skid_empty || beat_valid);
  assign pop = entry_room && !skid_empty;
  assign push = beat_valid && !(entry_room && skid_empty);

  for (genvar i = 0; i < SKID; i++) begin : g_skid
    logic              skid_clk;
    logic [BEAT_W-1:0] value;

    tog_clock_gate u_gate (
      .clk,
      .enable(push && write_ptr == PTR_W'(i)),
      .test_mode,
      .gated_clk(skid_clk)
    );

    always_ff @(posedge skid_clk)
      value <= incoming;

    assign skid[i] = value;
  end

  logic [PTR_W-1:0] write_ptr_next;
  logic [PTR_W-1:0] read_ptr_next;

  assign write_ptr_next = (write_ptr == PTR_W'(SKID - 1)) ? '0 : write_ptr + 1'b1;
  assign read_ptr_next = (read_ptr == PTR_W'(SKID - 1)) ? '0 : read_ptr + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      filled <= '0;
    end else begin
      if (push)
        write_ptr <= write_ptr_next;
      if (pop)
        read_ptr <= read_ptr_next;
      if (push && !pop)
        filled <= {filled[SKID-2:0], 1'b1};
      else if (pop && !push)
        filled <= {1'b0, filled[SKID-1:1]};
    end
  end

  logic [BEAT_W-1:0] skid_head;

  always_comb begin
    skid_head = '0;
    for (int i = 0; i < SKID; i++)
      if (read_ptr == PTR_W'(i))
        skid_head = skid_head | skid[i];
  end

  logic [BEAT_W-1:0] entry [2];

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic              entry_clk;
    logic [BEAT_W-1:0] value;

    tog_clock_gate u_gate (
      .clk,
      .enable(fill && entry_write == 1'(e)),
      .test_mode,
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk)
      value <= skid_empty ? incoming : skid_head;

    assign entry[e] = value;
  end

  // Reads. The next valid bits are worked out with and without a take, so that the late
  // eg_ready only picks between them.
  logic [1:0] full_kept;
  logic [1:0] full_taken;
  logic       valid_kept;
  logic       valid_taken;

  assign taken = out_valid && eg_ready;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      full_kept[e] = entry_full[e] || (fill && entry_write == 1'(e));
      full_taken[e] = full_kept[e] && entry_read != 1'(e);
    end
  end

  assign valid_kept = full_kept[entry_read];
  assign valid_taken = full_kept[!entry_read];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_full <= '0;
      entry_write <= 1'b0;
      entry_read <= 1'b0;
      pin_select <= '0;
      out_valid <= 1'b0;
      released <= 1'b0;
    end else begin
      entry_full <= taken ? full_taken : full_kept;
      if (fill)
        entry_write <= !entry_write;
      if (taken) begin
        entry_read <= !entry_read;
        pin_select <= {PIN_COPIES{!entry_read}};
      end
      out_valid <= taken ? valid_taken : valid_kept;
      released <= taken && eg_eop;
    end
  end

  // The pins read the entry that copies of the read pointer select, one copy for every
  // PIN_GROUP bits, so that each copy drives only a few mux bits next to the pins.
  logic [BEAT_W-1:0] pin_beat;

  always_comb begin
    for (int b = 0; b < BEAT_W; b++)
      pin_beat[b] = pin_select[b / PIN_GROUP] ? entry[1][b] : entry[0][b];
  end

  assign eg_valid = out_valid;
  assign {eg_sop, eg_eop, eg_t, eg_sid, eg_hdr, eg_data} = pin_beat;
  assign beat_left = taken;

endmodule
