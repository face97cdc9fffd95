// Lowest set bit, as an index and one-hot, from a binary tree of WIDTH (a power of two) leaves.
module tog_first_one #(
  parameter int WIDTH = 256,
  localparam int INDEX_W = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]   bits,
  output logic               found,
  output logic [INDEX_W-1:0] index,
  output logic [WIDTH-1:0]   onehot
);

  // any bit set below each node, level by level from the leaves
  logic [INDEX_W:0][WIDTH-1:0] level_found;
  logic [WIDTH-1:0]            node_found;
  logic [WIDTH-1:0][INDEX_W-1:0] node_index;

  // each level halves the nodes, the lower child wins
  always_comb begin
    node_found = bits;
    node_index = '0;
    level_found = '0;
    level_found[0] = bits;
    for (int level = 0; level < INDEX_W; level++) begin
      for (int n = 0; n < (WIDTH >> (level + 1)); n++) begin
        node_index[n] = node_found[2 * n] ? node_index[2 * n]
                                          : (node_index[2 * n + 1] | INDEX_W'(1 << level));
        node_found[n] = node_found[2 * n] | node_found[2 * n + 1];
      end
      level_found[level + 1] = node_found;
    end
  end

  assign found = node_found[0];
  assign index = node_index[0];

  // A leaf wins when, at every level where it lies in the upper child, the lower child is empty.
  // This spares a decode of the index where one-hot is wanted.
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      onehot[i] = bits[i];
      for (int level = 0; level < INDEX_W; level++) begin
        if (((i >> level) & 1) == 1)
          onehot[i] = onehot[i] && !level_found[level][(i >> level) - 1];
      end
    end
  end

endmodule
