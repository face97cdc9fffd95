// Seeded generator for the bench's choices, so that a run repeats from +seed.
class tog_rand;

  logic [63:0] state;

  function new(longint unsigned seed);
    state = 64'h9E37_79B9_7F4A_7C15 ^ (seed * 64'hD1B5_4A32_D192_ED03);
    if (state == 64'd0)
      state = 64'd1;
    void'(next());
    void'(next());
  endfunction

  function logic [31:0] next();
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state[63:32] ^ state[31:0];
  endfunction

  // 0 to n-1
  function int below(int n);
    if (n <= 1)
      return 0;
    return int'(next() % n);
  endfunction

  // lo to hi, both included
  function int range(int lo, int hi);
    return lo + below(hi - lo + 1);
  endfunction

  function bit chance(int percent);
    return below(100) < percent;
  endfunction

  function logic [127:0] wide128();
    logic [127:0] value;
    for (int w = 0; w < 4; w++)
      value[32*w +: 32] = next();
    return value;
  endfunction

  function logic [511:0] wide512();
    logic [511:0] value;
    for (int w = 0; w < 16; w++)
      value[32*w +: 32] = next();
    return value;
  endfunction

endclass
