// Order array of the release queues: for each descriptor, the next one of its queue.
module tog_release_order
  import tog_pkg::*;
(
  input  logic              clk,
  input  logic              test_mode,
  input  logic              write,
  input  logic [DESC_W-1:0] write_index,
  input  logic [DESC_W-1:0] write_next,
  input  logic [DESC_W-1:0] read_index,
  output logic [DESC_W-1:0] read_next
);

  localparam int ROWS = 1 << DESC_W;

  logic [DESC_W-1:0] next [ROWS];

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic              row_clk;
    logic [DESC_W-1:0] value;

    tog_clock_gate u_gate (
      .clk,
      .enable(write && (write_index == DESC_W'(row))),
      .test_mode,
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk)
      value <= write_next;

    assign next[row] = value;
  end

  assign read_next = next[read_index];

endmodule
