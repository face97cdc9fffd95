// Payload buffer: two banks of 256 beats with SEC-DED, per-beat links and free bitmaps.
// A beat read goes to its own bank, and a beat write takes the other bank in the same
// cycle, or the bank with more free entries when nothing is read. Address, write data
// and enables are registered beside each bank. The read data is captured beside the
// macros together with its syndromes and corrected in the next cycle, so read data
// leaves four cycles after the read.
module tog_payload
  import tog_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  // error injection arm
  input  logic                  inject_valid,
  input  logic [1:0]            inject_kind,
  input  logic [5:0]            inject_beat,

  // beat write
  input  logic                  pw_valid,
  input  logic                  pw_first,
  input  logic [DATA_W-1:0]     pw_data,
  input  logic [DATA_W/8-1:0]   pw_check,
  output logic                  pw_ready,
  output logic [ENTRY_W-1:0]    pw_entry,

  // beat read or free
  input  logic                  pr_valid,
  input  logic [ENTRY_W-1:0]    pr_entry,
  input  logic [1:0]            pr_bank_read,
  input  logic [ENTRY_W-1:0]    pr_link,
  output logic [ENTRY_W-1:0]    pr_next,
  output logic [DATA_W-1:0]     pr_rdata,
  output logic                  pr_sbe,
  output logic                  pr_dbe
);

  localparam int NUM_ENTRIES = 1 << ENTRY_W;
  localparam int BANK_ENTRIES = NUM_ENTRIES / 2;
  localparam int WORDS = DATA_W / 64;
  localparam int CODE_W = DATA_W + 8 * WORDS;

  // bank steering
  logic                write_bank;
  logic                prefer_bank1;
  logic [1:0]          offer_valid;
  logic [1:0][7:0]     offer_idx;
  logic                write_take;
  logic [1:0]          bank_read;
  logic [1:0]          bank_write;

  // The bank read comes from its own flops in the engine, so that the write steering and
  // pw_ready do not wait on pr_entry's fan-out.
  always_comb begin
    if (|pr_bank_read)
      write_bank = pr_bank_read[0];
    else if (offer_valid[prefer_bank1])
      write_bank = prefer_bank1;
    else
      write_bank = !prefer_bank1;
  end

  assign pw_ready = offer_valid[write_bank];
  assign pw_entry = {write_bank, offer_idx[write_bank]};
  assign write_take = pw_valid && pw_ready;

  assign bank_read = pr_bank_read;
  assign bank_write[0] = write_take && !write_bank;
  assign bank_write[1] = write_take && write_bank;

  // free lists and offered entries, and the free counts for the preference
  logic [1:0][8:0] free_count;
  logic [1:0]      bank_free;
  logic [1:0]      count_free;
  logic [1:0]      count_write;

  assign bank_free[0] = pr_valid && !pr_entry[ENTRY_W-1];
  assign bank_free[1] = pr_valid && pr_entry[ENTRY_W-1];

  for (genvar b = 0; b < 2; b++) begin : g_free
    tog_allocator #(.WIDTH(BANK_ENTRIES)) u_allocator (
      .clk,
      .rst_n,
      .free_valid(bank_free[b]),
      .free_index(pr_entry[7:0]),
      .take(bank_write[b]),
      .avail(offer_valid[b]),
      .index(offer_idx[b])
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count_free[b] <= 1'b0;
        count_write[b] <= 1'b0;
        free_count[b] <= 9'(BANK_ENTRIES);
      end else begin
        count_free[b] <= bank_free[b];
        count_write[b] <= bank_write[b];
        free_count[b] <= 9'(free_count[b] + 9'(count_free[b]) - 9'(count_write[b]));
      end
    end
  end

  // free counts trail by two cycles, which is good enough for a preference
  always_ff @(posedge clk) begin
    if (!rst_n)
      prefer_bank1 <= 1'b0;
    else
      prefer_bank1 <= free_count[1] > free_count[0];
  end

  // beat links, written the cycle after the next beat is taken
  logic [ENTRY_W-1:0] last_entry;
  logic               link_write;
  logic [ENTRY_W-1:0] link_row;
  logic [ENTRY_W-1:0] link_value;
  logic [NUM_ENTRIES-1:0][ENTRY_W-1:0] links;

  always_ff @(posedge clk) begin
    if (!rst_n)
      link_write <= 1'b0;
    else
      link_write <= write_take && !pw_first;
  end

  always_ff @(posedge clk) begin
    if (write_take) begin
      last_entry <= pw_entry;
      link_row <= last_entry;
      link_value <= pw_entry;
    end
  end

  for (genvar r = 0; r < NUM_ENTRIES; r++) begin : g_link
    logic row_clk;

    tog_clock_gate u_cg (
      .clk(clk),
      .enable(link_write && link_row == ENTRY_W'(r)),
      .test_mode(test_mode),
      .gated_clk(row_clk)
    );

    logic [ENTRY_W-1:0] row_q;

    always_ff @(posedge row_clk) begin
      row_q <= link_value;
    end

    assign links[r] = row_q;
  end

  // pr_link is the engine's copy of pr_entry for this read alone, so that the large decode of
  // the freed entry does not load it
  assign pr_next = (link_write && link_row == pr_link) ? link_value : links[pr_link];

  // error injection arm
  logic       arm_valid;
  logic       arm_double;
  logic [5:0] arm_beat;
  logic       arm_active;
  logic [5:0] arm_count;
  logic       inject_now;

  assign inject_now = write_take && arm_valid
                      && ((pw_first && arm_beat == 6'd0)
                          || (!pw_first && arm_active && arm_count == arm_beat));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm_valid <= 1'b0;
      arm_active <= 1'b0;
    end else if (inject_valid) begin
      arm_valid <= inject_kind == 2'd1 || inject_kind == 2'd2;
      arm_active <= 1'b0;
    end else if (write_take && arm_valid) begin
      if (inject_now) begin
        arm_valid <= 1'b0;
        arm_active <= 1'b0;
      end else if (pw_first && !arm_active) begin
        arm_active <= 1'b1;
      end else if (pw_first) begin
        // the armed TLP ended with beat k unwritten
        arm_valid <= 1'b0;
        arm_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (inject_valid) begin
      arm_double <= inject_kind == 2'd2;
      arm_beat <= inject_beat;
    end
    if (write_take)
      arm_count <= pw_first ? 6'd1 : 6'(arm_count + 6'd1);
  end

  // write codeword, with the check bytes that the tagger computed
  logic [CODE_W-1:0] codeword;

  always_comb begin
    codeword[CODE_W-1:DATA_W] = pw_check;
    codeword[DATA_W-1:0] = pw_data;
    if (inject_now) begin
      codeword[0] = !pw_data[0];
      if (arm_double)
        codeword[1] = !pw_data[1];
    end
  end

  // Checks start after the first reset, since the state before it is unknown. The flag is
  // read by the checks alone, so synthesis drops it.
  logic checking;

  initial checking = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      checking <= 1'b1;
  end

  // bank registers
  logic [1:0]              mem_ce;
  logic [1:0]              mem_we;
  logic [1:0][7:0]         mem_addr;
  logic [1:0][CODE_W-1:0]  mem_wdata;
  logic [1:0][CODE_W-1:0]  mem_rdata;
  logic [1:0]              read_1;
  logic [1:0]              read_2;
  logic [1:0][CODE_W-1:0]  bank_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_ce <= '0;
      mem_we <= '0;
      read_1 <= '0;
      read_2 <= '0;
    end else begin
      mem_ce <= bank_read | bank_write;
      mem_we <= bank_write;
      read_1 <= bank_read;
      read_2 <= read_1;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic wdata_clk;
    logic [CODE_W-1:0] wdata_q;

    always_ff @(posedge clk) begin
      if (bank_read[b] || bank_write[b])
        mem_addr[b] <= bank_read[b] ? pr_entry[7:0] : offer_idx[b];
    end

    tog_clock_gate u_cg_wdata (
      .clk(clk),
      .enable(bank_write[b]),
      .test_mode(test_mode),
      .gated_clk(wdata_clk)
    );

    always_ff @(posedge wdata_clk) begin
      wdata_q <= codeword;
    end

    assign mem_wdata[b] = wdata_q;

    // the macro output is defined only in the cycle after a read
    assign bank_rdata[b] = read_2[b] ? mem_rdata[b] : '0;

    always_ff @(posedge clk) begin
      if (rst_n && checking) begin
        assert (!(bank_read[b] && bank_write[b]))
          else $error("payload bank %0d gets a read and a write in one cycle", b);
        assert (!(read_1[b] && mem_we[b]))
          else $error("payload bank %0d macro sees a read and a write in one cycle", b);
      end
    end
  end

  // four data macros and one check macro in each bank
  tog_sram_256x128 u_bank0_data0 (
    .clk,
    .ce(mem_ce[0]),
    .we(mem_we[0]),
    .addr(mem_addr[0]),
    .wdata(mem_wdata[0][127:0]),
    .rdata(mem_rdata[0][127:0])
  );

  tog_sram_256x128 u_bank0_data1 (
    .clk,
    .ce(mem_ce[0]),
    .we(mem_we[0]),
    .addr(mem_addr[0]),
    .wdata(mem_wdata[0][255:128]),
    .rdata(mem_rdata[0][255:128])
  );

  tog_sram_256x128 u_bank0_data2 (
    .clk,
    .ce(mem_ce[0]),
    .we(mem_we[0]),
    .addr(mem_addr[0]),
    .wdata(mem_wdata[0][383:256]),
    .rdata(mem_rdata[0][383:256])
  );

  tog_sram_256x128 u_bank0_data3 (
    .clk,
    .ce(mem_ce[0]),
    .we(mem_we[0]),
    .addr(mem_addr[0]),
    .wdata(mem_wdata[0][511:384]),
    .rdata(mem_rdata[0][511:384])
  );

  tog_sram_256x64 u_bank0_check (
    .clk,
    .ce(mem_ce[0]),
    .we(mem_we[0]),
    .addr(mem_addr[0]),
    .wdata(mem_wdata[0][CODE_W-1:DATA_W]),
    .rdata(mem_rdata[0][CODE_W-1:DATA_W])
  );

  tog_sram_256x128 u_bank1_data0 (
    .clk,
    .ce(mem_ce[1]),
    .we(mem_we[1]),
    .addr(mem_addr[1]),
    .wdata(mem_wdata[1][127:0]),
    .rdata(mem_rdata[1][127:0])
  );

  tog_sram_256x128 u_bank1_data1 (
    .clk,
    .ce(mem_ce[1]),
    .we(mem_we[1]),
    .addr(mem_addr[1]),
    .wdata(mem_wdata[1][255:128]),
    .rdata(mem_rdata[1][255:128])
  );

  tog_sram_256x128 u_bank1_data2 (
    .clk,
    .ce(mem_ce[1]),
    .we(mem_we[1]),
    .addr(mem_addr[1]),
    .wdata(mem_wdata[1][383:256]),
    .rdata(mem_rdata[1][383:256])
  );

  tog_sram_256x128 u_bank1_data3 (
    .clk,
    .ce(mem_ce[1]),
    .we(mem_we[1]),
    .addr(mem_addr[1]),
    .wdata(mem_wdata[1][511:384]),
    .rdata(mem_rdata[1][511:384])
  );

  tog_sram_256x64 u_bank1_check (
    .clk,
    .ce(mem_ce[1]),
    .we(mem_we[1]),
    .addr(mem_addr[1]),
    .wdata(mem_wdata[1][CODE_W-1:DATA_W]),
    .rdata(mem_rdata[1][CODE_W-1:DATA_W])
  );

  // capture with syndromes, zero from the bank not read
  logic [CODE_W-1:0]       read_word;
  logic [8*WORDS-1:0]      read_syndrome;
  logic                    capture_clk;
  logic [DATA_W-1:0]       capture_data;
  logic [8*WORDS-1:0]      capture_syndrome;
  logic                    read_3;
  logic [DATA_W-1:0]       corrected;
  logic [WORDS-1:0]        word_single;
  logic [WORDS-1:0]        word_double;
  logic                    rdata_clk;

  assign read_word = bank_rdata[0] | bank_rdata[1];

  for (genvar w = 0; w < WORDS; w++) begin : g_syndrome
    logic [7:0] expected;

    tog_ecc_encode u_encode (
      .data(read_word[64*w +: 64]),
      .check(expected)
    );

    assign read_syndrome[8*w +: 8] = expected ^ read_word[DATA_W + 8*w +: 8];
  end

  tog_clock_gate u_cg_capture (
    .clk(clk),
    .enable(|read_2),
    .test_mode(test_mode),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_data <= read_word[DATA_W-1:0];
    capture_syndrome <= read_syndrome;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_3 <= 1'b0;
    else
      read_3 <= |read_2;
  end

  // correction
  for (genvar w = 0; w < WORDS; w++) begin : g_decode
    tog_ecc_decode u_decode (
      .data(capture_data[64*w +: 64]),
      .syndrome(capture_syndrome[8*w +: 8]),
      .corrected(corrected[64*w +: 64]),
      .single_error(word_single[w]),
      .double_error(word_double[w])
    );
  end

  tog_clock_gate u_cg_rdata (
    .clk(clk),
    .enable(read_3),
    .test_mode(test_mode),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    pr_rdata <= corrected;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pr_sbe <= 1'b0;
      pr_dbe <= 1'b0;
    end else begin
      pr_sbe <= read_3 && (|word_single) && !(|word_double);
      pr_dbe <= read_3 && (|word_double);
    end
  end

endmodule
