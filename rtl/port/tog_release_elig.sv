// Release or discard eligibility of one trusted descriptor.
module tog_release_elig
  import tog_pkg::*;
#(
  parameter bit POSTED = 1'b0
) (
  input  logic [SEQ_W-1:0] seq,
  input  logic [SEQ_W-1:0] pmark,
  input  logic             wait_fifo,
  input  logic [8:0]       position,
  input  logic             fifo_seen,
  input  logic             posted_seen,

  input  logic [SEQ_W-1:0] mark,
  input  logic             frozen,
  input  logic             untrusted_none,
  input  logic [8:0]       fifo_read,
  input  logic [8:0]       fifo_write,
  input  logic             fifo_wrapped,
  input  logic             posted_empty,
  input  logic             posted_head_valid,
  input  logic [SEQ_W-1:0] posted_head_seq,

  output logic [1:0]       elig,
  output logic             fifo_ok,
  output logic             posted_ok
);

  localparam logic [1:0] NONE = 2'b00;
  localparam logic [1:0] RELEASE = 2'b01;
  localparam logic [1:0] DISCARD = 2'b10;

  logic verified;

  assign verified = seq_le(seq, mark);

  // The untrusted TLP it waits for is still in the FIFO. A stream with no untrusted TLP left in
  // the FIFO passes as well, so that a position that wrapped while the descriptor waited in the
  // link store cannot hold it back.
  logic above_read;
  logic below_write;
  logic in_fifo;

  assign above_read = position >= fifo_read;
  assign below_write = position < fifo_write;
  assign in_fifo = fifo_wrapped ? (above_read || below_write) : (above_read && below_write);
  assign fifo_ok = fifo_seen || !wait_fifo || untrusted_none || !in_fifo;

  // older posted TLPs of the stream have left
  if (POSTED) begin : g_posted
    assign posted_ok = 1'b1;

    logic unused;
    assign unused = ^{pmark, posted_seen, posted_empty, posted_head_valid, posted_head_seq};
  end else begin : g_ordered
    assign posted_ok = posted_seen || posted_empty
                    || (posted_head_valid && !seq_le(posted_head_seq, pmark));
  end

  always_comb begin
    if (frozen && !verified)
      elig = DISCARD;
    else if (verified && fifo_ok && posted_ok)
      elig = RELEASE;
    else
      elig = NONE;
  end

endmodule
