package tog_pkg;

  // link widths
  localparam int DATA_W = 512;
  localparam int HDR_W = 128;
  localparam int SID_W = 8;
  localparam int SEQ_W = 16;

  // storage indexes
  localparam int ENTRY_W = 9;
  localparam int DESC_W = 8;
  localparam int BEATS_W = 7;
  localparam int STREAM_W = 5;
  localparam int MAX_BEATS = 64;

  // classes
  localparam logic [1:0] CLASS_P = 2'd0;
  localparam logic [1:0] CLASS_NP = 2'd1;
  localparam logic [1:0] CLASS_CPL = 2'd2;

  // lock states
  localparam logic [1:0] STATE_UNLOCKED = 2'd0;
  localparam logic [1:0] STATE_LOCKED = 2'd1;
  localparam logic [1:0] STATE_RUN = 2'd2;
  localparam logic [1:0] STATE_ERROR = 2'd3;

  // error log codes
  localparam logic [2:0] ERR_FAIL = 3'd1;
  localparam logic [2:0] ERR_LEAVE = 3'd2;
  localparam logic [2:0] ERR_DBE = 3'd3;
  localparam logic [2:0] ERR_REFUSED = 3'd4;

  // header fields, DW0 in bits 127 to 96
  localparam int HDR_FMT_HI = 127;
  localparam int HDR_HAS_DATA = 126;
  localparam int HDR_TYPE_HI = 124;
  localparam int HDR_EP = 110;

  // descriptor as the scheduler holds it
  typedef struct packed {
    logic [ENTRY_W-1:0] first;
    logic [BEATS_W-1:0] beats;
    logic [DESC_W-1:0] desc;
    logic trusted;
    logic [1:0] cls;
    logic hit;
    logic [STREAM_W-1:0] stream;
    logic [SID_W-1:0] sid;
    logic [SEQ_W-1:0] seq;
    logic [SEQ_W-1:0] pmark;
  } desc_t;

  // Link store word of a trusted descriptor. Its stream and class are those of its queue.
  typedef struct packed {
    logic [8:0] position;
    logic wait_fifo;
    logic [SEQ_W-1:0] pmark;
    logic [SEQ_W-1:0] seq;
    logic [BEATS_W-1:0] beats;
    logic [ENTRY_W-1:0] first;
  } trusted_link_t;

  // link store word of an untrusted descriptor, in the low bits
  typedef struct packed {
    logic [1:0] cls;
    logic [SID_W-1:0] sid;
    logic [STREAM_W-1:0] stream;
    logic hit;
    logic [BEATS_W-1:0] beats;
    logic [ENTRY_W-1:0] first;
  } untrusted_link_t;

  localparam int LINK_W = $bits(trusted_link_t);

  // a is at or below b, modulo 2^16
  function automatic logic seq_le(input logic [SEQ_W-1:0] a, input logic [SEQ_W-1:0] b);
    logic [SEQ_W-1:0] diff;
    diff = b - a;
    return ~diff[SEQ_W-1];
  endfunction

  // The header bits that the class needs: Fmt[1] (hdr[126]) and Type (hdr[124:120]).
  localparam int TYPE_BITS_W = 6;

  function automatic logic [TYPE_BITS_W-1:0] tlp_type_bits(input logic [HDR_W-1:0] hdr);
    return {hdr[126], hdr[124:120]};
  endfunction

  // class from Fmt[1] and Type
  function automatic logic [1:0] type_class(input logic [TYPE_BITS_W-1:0] type_bits);
    logic       fmt_1;
    logic [4:0] typ;
    fmt_1 = type_bits[5];
    typ = type_bits[4:0];
    if (typ[4:1] == 4'b0101)
      return CLASS_CPL;
    if (typ[4:3] == 2'b10)
      return CLASS_P;
    if (typ == 5'b00000 && fmt_1)
      return CLASS_P;
    return CLASS_NP;
  endfunction

  // class from Fmt and Type
  function automatic logic [1:0] tlp_class(input logic [HDR_W-1:0] hdr);
    return type_class(tlp_type_bits(hdr));
  endfunction

endpackage
