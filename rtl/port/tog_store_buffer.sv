// Write buffer, port register and read pipeline in front of one single-port store.
// Reads always win the port. Writes wait in a four-entry buffer that holds at most one
// entry per index (a later write to a buffered index overwrites it) and drain in cycles
// without a read. A read returns its data three cycles later, from the buffer or from
// the write of the same cycle when they hold the index, else from the macro.
module tog_store_buffer #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  input  logic             wr_valid,
  input  logic [7:0]       wr_index,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_ready,

  input  logic             rd_valid,
  input  logic [7:0]       rd_index,
  output logic [WIDTH-1:0] rd_data,

  output logic             mem_ce,
  output logic             mem_we,
  output logic [7:0]       mem_addr,
  output logic [WIDTH-1:0] mem_wdata,
  output logic             mem_read,
  input  logic [WIDTH-1:0] mem_rdata
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0]            entry_valid;
  logic [DEPTH-1:0][7:0]       entry_index;
  logic [DEPTH-1:0][WIDTH-1:0] entry_data;
  logic [1:0]                  drain_pointer;

  logic                        wr_take;
  logic [DEPTH-1:0]            wr_match;
  logic [DEPTH-1:0]            free_select;
  logic [DEPTH-1:0]            entry_load;
  logic                        drain;
  logic [DEPTH-1:0]            drain_select;
  logic [1:0]                  drain_slot;
  logic [7:0]                  drain_index;
  logic [WIDTH-1:0]            drain_data;

  logic [DEPTH-1:0]            rd_match;
  logic                        rd_match_write;
  logic                        forward;
  logic [WIDTH-1:0]            forward_data;

  logic                        port_read;
  logic                        read_done;
  logic                        forward_1;
  logic                        forward_2;
  logic [DEPTH-1:0]            forward_select;
  logic [DEPTH-1:0]            forward_select_1;
  logic [WIDTH-1:0]            forward_data_2;
  logic [WIDTH-1:0]            capture;

  // drain choice, round robin from the pointer
  always_comb begin
    drain_select = '0;
    drain_slot = drain_pointer;
    for (int k = DEPTH - 1; k >= 0; k--) begin
      if (entry_valid[2'(drain_pointer + 2'(k))]) begin
        drain_slot = 2'(drain_pointer + 2'(k));
      end
    end
    if (!rd_valid && (|entry_valid))
      drain_select[drain_slot] = 1'b1;
  end

  assign drain = |drain_select;
  assign drain_index = entry_index[drain_slot];
  assign drain_data = entry_data[drain_slot];

  // write acceptance
  assign wr_ready = !(&entry_valid);
  assign wr_take = wr_valid && wr_ready;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      wr_match[e] = entry_valid[e] && !drain_select[e] && (entry_index[e] == wr_index);
    end
  end

  always_comb begin
    free_select = '0;
    for (int e = DEPTH - 1; e >= 0; e--) begin
      if (!entry_valid[e]) begin
        free_select = '0;
        free_select[e] = 1'b1;
      end
    end
  end

  assign entry_load = {DEPTH{wr_take}} & ((|wr_match) ? wr_match : free_select);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      drain_pointer <= '0;
    end else begin
      entry_valid <= (entry_valid & ~drain_select) | entry_load;
      if (drain)
        drain_pointer <= 2'(drain_slot + 2'd1);
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;

    tog_clock_gate u_cg (
      .clk(clk),
      .enable(entry_load[e]),
      .test_mode(test_mode),
      .gated_clk(entry_clk)
    );

    logic [7:0]       index_q;
    logic [WIDTH-1:0] data_q;

    always_ff @(posedge entry_clk) begin
      index_q <= wr_index;
      data_q <= wr_data;
    end

    assign entry_index[e] = index_q;
    assign entry_data[e] = data_q;
  end

  // Forwarding. The entry that holds the read's data is chosen now and read out in the next
  // cycle: a write of this cycle to the read's index lands in that entry, and an entry is neither
  // drained in a read cycle nor given to another index while it holds data.
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      rd_match[e] = entry_valid[e] && (entry_index[e] == rd_index);
    end
  end

  assign rd_match_write = wr_take && (wr_index == rd_index);
  assign forward = rd_valid && (rd_match_write || (|rd_match));
  assign forward_select = rd_match_write ? entry_load : rd_match;

  always_comb begin
    forward_data = '0;
    for (int e = 0; e < DEPTH; e++) begin
      forward_data = forward_data | ({WIDTH{forward_select_1[e]}} & entry_data[e]);
    end
  end

  // port register beside the macro
  logic wdata_clk;

  tog_clock_gate u_cg_wdata (
    .clk(clk),
    .enable(drain),
    .test_mode(test_mode),
    .gated_clk(wdata_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_ce <= 1'b0;
      mem_we <= 1'b0;
      port_read <= 1'b0;
    end else begin
      mem_ce <= rd_valid || drain;
      mem_we <= drain;
      port_read <= rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_valid || drain)
      mem_addr <= rd_valid ? rd_index : drain_index;
  end

  always_ff @(posedge wdata_clk) begin
    mem_wdata <= drain_data;
  end

  assign mem_read = port_read;

  // read pipeline and forwarded data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= 1'b0;
      forward_1 <= 1'b0;
      forward_2 <= 1'b0;
    end else begin
      read_done <= port_read;
      forward_1 <= forward;
      forward_2 <= forward_1;
    end
  end

  logic forward_clk;
  logic capture_clk;

  always_ff @(posedge clk) begin
    if (forward)
      forward_select_1 <= forward_select;
  end

  tog_clock_gate u_cg_forward (
    .clk(clk),
    .enable(forward_1),
    .test_mode(test_mode),
    .gated_clk(forward_clk)
  );

  tog_clock_gate u_cg_capture (
    .clk(clk),
    .enable(read_done),
    .test_mode(test_mode),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge forward_clk) begin
    forward_data_2 <= forward_data;
  end

  // the macro output is defined only in the cycle after a read
  always_ff @(posedge capture_clk) begin
    capture <= forward_2 ? forward_data_2 : mem_rdata;
  end

  assign rd_data = capture;

endmodule
