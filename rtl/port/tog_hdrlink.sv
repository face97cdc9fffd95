// Header store, link store and descriptor allocator.
// Each store is one single-port macro behind a write buffer that gives reads priority
// and forwards buffered writes, so a read always sees the newest data of its index.
// Free descriptors are kept in a bitmap, and one of them is offered from flops.
module tog_hdrlink
  import tog_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  // descriptor allocation
  output logic              desc_avail,
  output logic [DESC_W-1:0] desc_idx,
  input  logic              desc_take,
  input  logic              desc_free_valid,
  input  logic [DESC_W-1:0] desc_free_idx,

  // header store
  input  logic              hs_wr_valid,
  input  logic [DESC_W-1:0] hs_wr_desc,
  input  logic [HDR_W-1:0]  hs_wr_data,
  output logic              hs_wr_ready,
  input  logic              hs_rd_valid,
  input  logic [DESC_W-1:0] hs_rd_desc,
  output logic [HDR_W-1:0]  hs_rd_data,

  // link store
  input  logic              ls_wr_valid,
  input  logic [DESC_W-1:0] ls_wr_desc,
  input  logic [63:0]       ls_wr_data,
  output logic              ls_wr_ready,
  input  logic              ls_rd_valid,
  input  logic [DESC_W-1:0] ls_rd_desc,
  output logic [63:0]       ls_rd_data
);

  localparam int NUM_DESC = 1 << DESC_W;

  // header store
  logic              hs_mem_ce;
  logic              hs_mem_we;
  logic [7:0]        hs_mem_addr;
  logic [HDR_W-1:0]  hs_mem_wdata;
  logic [HDR_W-1:0]  hs_mem_rdata;
  logic              hs_mem_read;

  tog_store_buffer #(.WIDTH(HDR_W)) u_hdr_buffer (
    .clk,
    .rst_n,
    .test_mode,
    .wr_valid(hs_wr_valid),
    .wr_index(hs_wr_desc),
    .wr_data(hs_wr_data),
    .wr_ready(hs_wr_ready),
    .rd_valid(hs_rd_valid),
    .rd_index(hs_rd_desc),
    .rd_data(hs_rd_data),
    .mem_ce(hs_mem_ce),
    .mem_we(hs_mem_we),
    .mem_addr(hs_mem_addr),
    .mem_wdata(hs_mem_wdata),
    .mem_read(hs_mem_read),
    .mem_rdata(hs_mem_rdata)
  );

  tog_sram_256x128 u_hdr_ram (
    .clk,
    .ce(hs_mem_ce),
    .we(hs_mem_we),
    .addr(hs_mem_addr),
    .wdata(hs_mem_wdata),
    .rdata(hs_mem_rdata)
  );

  // link store
  logic              ls_mem_ce;
  logic              ls_mem_we;
  logic [7:0]        ls_mem_addr;
  logic [63:0]       ls_mem_wdata;
  logic [63:0]       ls_mem_rdata;
  logic              ls_mem_read;

  tog_store_buffer #(.WIDTH(64)) u_link_buffer (
    .clk,
    .rst_n,
    .test_mode,
    .wr_valid(ls_wr_valid),
    .wr_index(ls_wr_desc),
    .wr_data(ls_wr_data),
    .wr_ready(ls_wr_ready),
    .rd_valid(ls_rd_valid),
    .rd_index(ls_rd_desc),
    .rd_data(ls_rd_data),
    .mem_ce(ls_mem_ce),
    .mem_we(ls_mem_we),
    .mem_addr(ls_mem_addr),
    .mem_wdata(ls_mem_wdata),
    .mem_read(ls_mem_read),
    .mem_rdata(ls_mem_rdata)
  );

  tog_sram_256x64 u_link_ram (
    .clk,
    .ce(ls_mem_ce),
    .we(ls_mem_we),
    .addr(ls_mem_addr),
    .wdata(ls_mem_wdata),
    .rdata(ls_mem_rdata)
  );

  // Checks start after the first reset, since the state before it is unknown. The flag is
  // read by the checks alone, so synthesis drops it.
  logic checking;

  initial checking = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      checking <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst_n && checking) begin
      assert (!(hs_mem_read && hs_mem_we))
        else $error("header store macro sees a read and a write in one cycle");
      assert (!(ls_mem_read && ls_mem_we))
        else $error("link store macro sees a read and a write in one cycle");
    end
  end

  // descriptor allocator
  tog_allocator #(.WIDTH(NUM_DESC)) u_allocator (
    .clk,
    .rst_n,
    .free_valid(desc_free_valid),
    .free_index(desc_free_idx),
    .take(desc_take),
    .avail(desc_avail),
    .index(desc_idx)
  );

endmodule
