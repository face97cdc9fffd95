// One TLP as the bench offers it on an ingress link, with the model's view of it.
typedef class tog_rand;

class tog_tlp;

  // kinds the bench builds
  localparam int KIND_MWR = 0;
  localparam int KIND_MRD = 1;
  localparam int KIND_CPLD = 2;
  localparam int KIND_CPL = 3;
  localparam int KIND_MSG = 4;
  localparam int KIND_MSGD = 5;
  localparam int KIND_CFGRD = 6;
  localparam int KIND_CFGWR = 7;
  localparam int KIND_IOWR = 8;
  localparam int KIND_ATOMIC = 9;
  localparam int KIND_MRDLK = 10;
  localparam int KIND_CPLLK = 11;
  localparam int KINDS = 12;

  // progress
  localparam int QUEUED = 0;
  localparam int ARRIVING = 1;
  localparam int HELD = 2;
  localparam int LEAVING = 3;
  localparam int DELIVERED = 4;
  localparam int DISCARDED = 5;
  localparam int LOST = 6;

  // classes
  localparam logic [1:0] POSTED = 2'd0;
  localparam logic [1:0] NONPOSTED = 2'd1;
  localparam logic [1:0] COMPLETION = 2'd2;

  // as offered
  int unsigned id;
  int port;
  int kind;
  logic [7:0] sid;
  logic t;
  logic [127:0] hdr;
  int beats;
  logic has_data;
  logic [1:0] cls;
  logic [15:0] engine_seq;

  // tagging at the sop beat
  int entry;
  logic [15:0] seq;
  logic trusted;
  logic discard_in;
  int bind_epoch;
  int run_epoch;
  longint arrival;

  // progress
  int status;
  int beats_in;
  int beats_out;
  longint sop_cycle;
  longint eop_cycle;
  longint out_cycle;
  longint done_cycle;
  logic out_t;

  // freeze and purge
  logic frozen;
  logic frozen_ok;
  logic discard_at_eop;

  // injected error (0 none, 1 single, 2 double)
  int inject_kind;
  int inject_beat;

  function new(int unsigned id_value, int port_value, int kind_value, int beats_value,
               logic [7:0] sid_value, logic t_value, logic [15:0] engine_value,
               logic ep, tog_rand rnd);
    logic [2:0] fmt;
    logic [4:0] typ;
    id = id_value;
    port = port_value;
    kind = kind_value;
    sid = sid_value;
    t = t_value;
    engine_seq = engine_value;

    fmt = 3'b000;
    typ = 5'b00000;
    case (kind)
      KIND_MWR: begin
        fmt = rnd.chance(50) ? 3'b011 : 3'b010;
        typ = 5'b00000;
      end
      KIND_MRD: begin
        fmt = rnd.chance(50) ? 3'b001 : 3'b000;
        typ = 5'b00000;
      end
      KIND_CPLD: begin
        fmt = 3'b010;
        typ = 5'b01010;
      end
      KIND_CPL: begin
        fmt = 3'b000;
        typ = 5'b01010;
      end
      KIND_MSG: begin
        fmt = 3'b001;
        typ = {2'b10, 3'(rnd.below(8))};
      end
      KIND_MSGD: begin
        fmt = 3'b011;
        typ = {2'b10, 3'(rnd.below(8))};
      end
      KIND_CFGRD: begin
        fmt = 3'b000;
        typ = rnd.chance(50) ? 5'b00100 : 5'b00101;
      end
      KIND_CFGWR: begin
        fmt = 3'b010;
        typ = rnd.chance(50) ? 5'b00100 : 5'b00101;
      end
      KIND_IOWR: begin
        fmt = 3'b010;
        typ = 5'b00010;
      end
      KIND_ATOMIC: begin
        fmt = rnd.chance(50) ? 3'b011 : 3'b010;
        typ = 5'(5'b01100 + rnd.below(3));
      end
      KIND_MRDLK: begin
        fmt = rnd.chance(50) ? 3'b001 : 3'b000;
        typ = 5'b00001;
      end
      default: begin
        fmt = rnd.chance(50) ? 3'b010 : 3'b000;
        typ = 5'b01011;
      end
    endcase

    has_data = fmt[1];
    beats = has_data ? beats_value : 1;
    if (beats < 1)
      beats = 1;

    hdr = rnd.wide128();
    hdr[127:125] = fmt;
    hdr[124:120] = typ;
    hdr[110] = ep;
    if (has_data)
      hdr[105:96] = 10'(beats * 16);
    hdr[95:64] = id;
    hdr[63:56] = 8'(port);
    hdr[55:48] = sid;
    hdr[47:32] = engine_seq;
    hdr[31:0] = mix(id ^ 32'hA5C3_0F1E);
    cls = class_of(hdr);

    entry = -1;
    seq = 16'd0;
    trusted = 1'b0;
    discard_in = 1'b0;
    bind_epoch = 0;
    run_epoch = 0;
    arrival = 0;
    status = QUEUED;
    beats_in = 0;
    beats_out = 0;
    sop_cycle = 0;
    eop_cycle = 0;
    out_cycle = 0;
    done_cycle = 0;
    out_t = 1'b0;
    frozen = 1'b0;
    frozen_ok = 1'b0;
    discard_at_eop = 1'b0;
    inject_kind = 0;
    inject_beat = 0;
  endfunction

  function bit done();
    return status == DELIVERED || status == DISCARDED || status == LOST;
  endfunction

  function string describe();
    return $sformatf("id %0d (sid 0x%02h t %0d class %0d seq %0d beats %0d%s)", id, sid, t, cls,
                     seq, beats, trusted ? " trusted" : "");
  endfunction

  // class from Fmt and Type
  static function logic [1:0] class_of(logic [127:0] header);
    logic [2:0] fmt;
    logic [4:0] typ;
    fmt = header[127:125];
    typ = header[124:120];
    if (typ[4:1] == 4'b0101)
      return COMPLETION;
    if (typ[4:3] == 2'b10)
      return POSTED;
    if (typ == 5'b00000 && fmt[1])
      return POSTED;
    return NONPOSTED;
  endfunction

  static function logic [31:0] mix(logic [31:0] x);
    logic [31:0] h;
    h = x;
    h = h ^ (h >> 16);
    h = h * 32'h7FEB_352D;
    h = h ^ (h >> 15);
    h = h * 32'h846C_A68B;
    h = h ^ (h >> 16);
    return h;
  endfunction

  // payload from the id alone
  static function logic [511:0] beat_data(int unsigned tlp_id, int k);
    logic [511:0] value;
    for (int w = 0; w < 16; w++)
      value[32*w +: 32] = mix(tlp_id * 32'd1031 + 32'(k) * 32'd17 + 32'(w) + 32'h3C6E_F372);
    return value;
  endfunction

endclass
