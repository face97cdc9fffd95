// Round-robin pick among N requesters, from a start position upward.
module tog_release_rr #(
  parameter int N = 8,
  parameter int W = (N > 1) ? $clog2(N) : 1
) (
  input  logic [N-1:0] request,
  input  logic [W-1:0] start,
  output logic         any,
  output logic [W-1:0] index,
  output logic [N-1:0] onehot
);

  logic [N-1:0] upper;
  logic [N-1:0] chosen;

  // requesters at or above the start
  always_comb begin
    for (int i = 0; i < N; i++)
      upper[i] = request[i] && (i >= int'(start));
  end

  // lowest of them, else the lowest overall
  assign chosen = (|upper) ? upper : request;
  assign any = |request;

  // each requester yields to any chosen one below it
  always_comb begin
    for (int i = 0; i < N; i++)
      onehot[i] = chosen[i] && !(|(chosen & N'((1 << i) - 1)));
  end

  always_comb begin
    index = '0;
    for (int i = 0; i < N; i++)
      if (onehot[i])
        index = index | W'(i);
  end

endmodule
