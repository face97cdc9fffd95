// Index of the lowest set bit, as a binary tree of WIDTH (a power of two) leaves.
module tog_first_one #(
  parameter int WIDTH = 256,
  localparam int INDEX_W = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]   bits,
  output logic               found,
  output logic [INDEX_W-1:0] index
);

  logic [WIDTH-1:0]              node_found;
  logic [WIDTH-1:0][INDEX_W-1:0] node_index;

  // each level halves the nodes, the lower child wins
  always_comb begin
    node_found = bits;
    node_index = '0;
    for (int level = 0; level < INDEX_W; level++) begin
      for (int n = 0; n < (WIDTH >> (level + 1)); n++) begin
        node_index[n] = node_found[2 * n] ? node_index[2 * n]
                                          : (node_index[2 * n + 1] | INDEX_W'(1 << level));
        node_found[n] = node_found[2 * n] | node_found[2 * n + 1];
      end
    end
  end

  assign found = node_found[0];
  assign index = node_index[0];

endmodule
