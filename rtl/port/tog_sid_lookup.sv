// Stream entry of a stream ID among the bound entries. The lowest index wins a duplicate.
module tog_sid_lookup
  import tog_pkg::*;
#(
  parameter int NUM_STREAMS = 24
) (
  input  logic [SID_W-1:0]             sid,
  input  logic [NUM_STREAMS-1:0]       tbl_bound,
  input  logic [NUM_STREAMS*SID_W-1:0] tbl_sid,
  output logic                         hit,
  output logic [NUM_STREAMS-1:0]       select,
  output logic [STREAM_W-1:0]          stream
);

  logic [NUM_STREAMS-1:0] match;

  always_comb begin
    for (int s = 0; s < NUM_STREAMS; s++) begin
      match[s] = tbl_bound[s] && (tbl_sid[s*SID_W +: SID_W] == sid);
    end
  end

  // lower entries masked with one reduction each, so the depth stays logarithmic
  always_comb begin
    for (int s = 0; s < NUM_STREAMS; s++) begin
      select[s] = match[s] && !(|(match & NUM_STREAMS'((64'd1 << s) - 64'd1)));
    end
  end

  always_comb begin
    for (int b = 0; b < STREAM_W; b++) begin
      stream[b] = 1'b0;
      for (int s = 0; s < NUM_STREAMS; s++) begin
        if (((s >> b) & 1) == 1)
          stream[b] = stream[b] | select[s];
      end
    end
  end

  assign hit = |match;

endmodule
