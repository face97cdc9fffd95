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

  logic [BEAT_W-1:0] incoming;
  logic [BEAT_W-1:0] outgoing;

  assign incoming = {beat_sop, beat_eop, beat_trusted, beat_sid, beat_hdr, beat_data};

  // skid FIFO
  logic [BEAT_W-1:0]  skid [SKID];
  logic [PTR_W-1:0]   write_ptr;
  logic [PTR_W-1:0]   read_ptr;
  logic [SKID-1:0]    filled;
  logic               skid_empty;

  // the skid FIFO's occupancy as a thermometer, so that its update needs no adder
  assign skid_empty = !filled[0];

  // Output register. The late eg_ready only picks between the next states worked out for it
  // being low and high.
  logic       out_valid;
  logic [1:0] out_free;
  logic [1:0] out_load;
  logic [1:0] push;
  logic [1:0] pop;
  logic       push_now;
  logic       pop_now;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      out_free[r] = !out_valid || r == 1;
      out_load[r] = out_free[r] && (!skid_empty || beat_valid);
      pop[r] = out_free[r] && !skid_empty;
      push[r] = beat_valid && !(out_free[r] && skid_empty);
    end
  end

  assign push_now = eg_ready ? push[1] : push[0];
  assign pop_now = eg_ready ? pop[1] : pop[0];

  for (genvar i = 0; i < SKID; i++) begin : g_skid
    logic              skid_clk;
    logic [BEAT_W-1:0] value;
    logic [1:0]        load;

    assign load = push & {2{write_ptr == PTR_W'(i)}};

    tog_clock_gate u_gate (
      .clk,
      .enable(eg_ready ? load[1] : load[0]),
      .test_mode,
      .gated_clk(skid_clk)
    );

    always_ff @(posedge skid_clk)
      value <= incoming;

    assign skid[i] = value;
  end

  logic [PTR_W-1:0]     write_ptr_next;
  logic [PTR_W-1:0]     read_ptr_next;
  logic [1:0][SKID-1:0] filled_next;

  assign write_ptr_next = (write_ptr == PTR_W'(SKID - 1)) ? '0 : write_ptr + 1'b1;
  assign read_ptr_next = (read_ptr == PTR_W'(SKID - 1)) ? '0 : read_ptr + 1'b1;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      if (push[r] && !pop[r])
        filled_next[r] = {filled[SKID-2:0], 1'b1};
      else if (pop[r] && !push[r])
        filled_next[r] = {1'b0, filled[SKID-1:1]};
      else
        filled_next[r] = filled;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      filled <= '0;
    end else begin
      if (push_now)
        write_ptr <= write_ptr_next;
      if (pop_now)
        read_ptr <= read_ptr_next;
      filled <= eg_ready ? filled_next[1] : filled_next[0];
    end
  end

  logic out_clk;

  tog_clock_gate u_out_gate (
    .clk,
    .enable(eg_ready ? out_load[1] : out_load[0]),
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
      if (eg_ready)
        out_valid <= !skid_empty || beat_valid;
      else
        out_valid <= out_valid || !skid_empty || beat_valid;
      released <= eg_valid && eg_ready && eg_eop;
    end
  end

  assign eg_valid = out_valid;
  assign {eg_sop, eg_eop, eg_t, eg_sid, eg_hdr, eg_data} = outgoing;
  assign beat_left = eg_valid && eg_ready;

endmodule
