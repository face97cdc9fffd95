// Registered configuration bus from the register file to the four partitions.
module tog_cfg_fanout
  import tog_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // from the register file
  input  logic                write_valid,
  input  logic [1:0]          write_port,
  input  logic [STREAM_W-1:0] write_stream,
  input  logic [10:0]         write_value,
  output logic [3:0]          write_done,
  output logic [3:0]          write_refused,
  input  logic                inject_valid,
  input  logic [3:0]          inject_mask,
  input  logic [1:0]          inject_kind,
  input  logic [5:0]          inject_beat,

  // to the partitions, one valid each and the rest shared
  output logic [3:0]          cfg_valid,
  output logic [STREAM_W-1:0] cfg_stream,
  output logic [10:0]         cfg_value,
  input  logic [3:0]          cfg_done,
  input  logic [3:0]          cfg_refused,
  output logic [3:0]          cfg_inject,
  output logic [1:0]          cfg_inject_kind,
  output logic [5:0]          cfg_inject_beat
);

  logic [3:0]          valid_q;
  logic [STREAM_W-1:0] stream_q;
  logic [10:0]         value_q;
  logic [3:0]          inject_q;
  logic [1:0]          kind_q;
  logic [5:0]          beat_q;
  logic [3:0]          done_q;
  logic [3:0]          refused_q;

  // outbound
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      inject_q <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        valid_q[p] <= write_valid && write_port == 2'(p);
        inject_q[p] <= inject_valid && inject_mask[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      stream_q <= write_stream;
      value_q <= write_value;
    end
    if (inject_valid) begin
      kind_q <= inject_kind;
      beat_q <= inject_beat;
    end
  end

  // answers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= '0;
      refused_q <= '0;
    end else begin
      done_q <= cfg_done;
      refused_q <= cfg_refused;
    end
  end

  assign cfg_valid = valid_q;
  assign cfg_stream = stream_q;
  assign cfg_value = value_q;
  assign cfg_inject = inject_q;
  assign cfg_inject_kind = kind_q;
  assign cfg_inject_beat = beat_q;
  assign write_done = done_q;
  assign write_refused = refused_q;

endmodule
