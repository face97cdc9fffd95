// Register file in the core clock domain.
// It runs one access at a time from the bridge and decodes the address in two registered
// steps, the fields and then one-hot selects kept per port. A read ORs the selected word of
// each port with the global word, and the result is registered before the answer. A STREAM
// write is passed to the partition through the configuration fan-out, and the copy here is
// updated only when the partition reports it taken, so the write is answered after that.
module tog_regfile
  import tog_pkg::*;
#(
  parameter int NUM_STREAMS = 24
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // access from the bridge
  input  logic                      acc_valid,
  input  logic                      acc_we,
  input  logic [31:0]               acc_addr,
  input  logic [31:0]               acc_wdata,
  output logic                      acc_busy,
  output logic                      acc_done,
  output logic [31:0]               acc_rdata,

  // partition status
  input  logic [4*NUM_STREAMS-1:0]  st_busy,
  input  logic [4*NUM_STREAMS-1:0]  st_trusted_busy,
  input  logic [4*NUM_STREAMS-1:0]  st_failed,
  input  logic [4*NUM_STREAMS-1:0]  st_frozen,
  input  logic [4*6-1:0]            cnt_event,

  // configuration fan-out
  output logic                      write_valid,
  output logic [1:0]                write_port,
  output logic [STREAM_W-1:0]       write_stream,
  output logic [10:0]               write_value,
  input  logic [3:0]                write_done,
  input  logic [3:0]                write_refused,
  output logic                      inject_valid,
  output logic [3:0]                inject_mask,
  output logic [1:0]                inject_kind,
  output logic [5:0]                inject_beat,

  // error log
  output logic                      log_pop,
  input  logic [6:0]                log_count,
  input  logic [15:0]               log_lost,
  input  logic [31:0]               log_head,
  input  logic [4:0]                status_set,

  output logic                      irq
);

  localparam logic [31:0] ID_VALUE = 32'h544F_4701;
  localparam logic [31:0] PARAMS_VALUE = {20'd0, 4'd4, 8'(NUM_STREAMS)};

  localparam int WORD_ID = 0;
  localparam int WORD_PARAMS = 1;
  localparam int WORD_IRQ_STATUS = 2;
  localparam int WORD_IRQ_ENABLE = 3;
  localparam int WORD_LOG_STATUS = 4;
  localparam int WORD_LOG_HEAD = 5;
  localparam int WORD_LOG_POP = 6;
  localparam int WORD_ECC_INJECT = 7;

  typedef enum logic [1:0] {
    KIND_NONE,
    KIND_GLOBAL,
    KIND_STREAM,
    KIND_COUNT
  } kind_t;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DECODE,
    STATE_SELECT,
    STATE_READ,
    STATE_CONFIG,
    STATE_FINISH
  } state_t;

  state_t                state_q;

  // address fields
  logic                  block_hit;
  logic [1:0]            block_port;
  kind_t                 kind_d;

  assign block_hit = (acc_addr[31:15] == '0) && (acc_addr[14:12] >= 3'd1) && (acc_addr[14:12] <= 3'd4);
  assign block_port = 2'(acc_addr[14:12] - 3'd1);

  always_comb begin
    kind_d = KIND_NONE;
    if (acc_addr[31:5] == '0)
      kind_d = KIND_GLOBAL;
    else if (block_hit && acc_addr[11:10] == 2'b00 && acc_addr[9:2] < 8'(NUM_STREAMS))
      kind_d = KIND_STREAM;
    else if (block_hit && acc_addr[11:5] == 7'b0100000 && acc_addr[4:2] < 3'd6)
      kind_d = KIND_COUNT;
  end

  // Both decode steps run every cycle with no enable. The bridge loads its command only
  // while this file is idle, so the steps have settled by the time the sequence reads them.
  kind_t                 kind_q;
  logic                  we_q;
  logic [31:0]           wdata_q;
  logic [1:0]            port_q;
  logic [STREAM_W-1:0]   stream_q;
  logic [2:0]            word_q;

  always_ff @(posedge clk) begin
    kind_q <= kind_d;
    we_q <= acc_we;
    wdata_q <= acc_wdata;
    port_q <= block_port;
    stream_q <= acc_addr[STREAM_W+1:2];
    word_q <= acc_addr[4:2];
  end

  // one-hot selects, one set per port
  logic [NUM_STREAMS-1:0] stream_hit_q [4];
  logic [5:0]             count_hit_q [4];
  logic [7:0]             global_hit_q;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      for (int s = 0; s < NUM_STREAMS; s++)
        stream_hit_q[p][s] <= kind_q == KIND_STREAM && port_q == 2'(p) && stream_q == STREAM_W'(s);
      for (int k = 0; k < 6; k++)
        count_hit_q[p][k] <= kind_q == KIND_COUNT && port_q == 2'(p) && word_q == 3'(k);
    end
    for (int w = 0; w < 8; w++)
      global_hit_q[w] <= kind_q == KIND_GLOBAL && word_q == 3'(w);
  end

  // write strobes, with a registered clear for each counter
  logic                  select_write;
  logic [5:0]            clear_q [4];

  assign select_write = (state_q == STATE_SELECT) && we_q;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 6; k++) begin
        if (!rst_n)
          clear_q[p][k] <= 1'b0;
        else
          clear_q[p][k] <= (state_q == STATE_DECODE) && we_q && kind_q == KIND_COUNT && port_q == 2'(p) && word_q == 3'(k);
      end
    end
  end

  // partition status, registered
  logic [4*NUM_STREAMS-1:0] busy_q;
  logic [4*NUM_STREAMS-1:0] trusted_busy_q;
  logic [4*NUM_STREAMS-1:0] failed_q;
  logic [4*NUM_STREAMS-1:0] frozen_q;
  logic [4*6-1:0]           event_q;

  always_ff @(posedge clk) begin
    busy_q <= st_busy;
    trusted_busy_q <= st_trusted_busy;
    failed_q <= st_failed;
    frozen_q <= st_frozen;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      event_q <= '0;
    else
      event_q <= cnt_event;
  end

  // interrupt status and enable
  logic [4:0]            status_q;
  logic [4:0]            enable_q;
  logic [4:0]            status_clear;
  logic                  irq_q;

  assign status_clear = (select_write && global_hit_q[WORD_IRQ_STATUS]) ? wdata_q[4:0] : 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_q <= '0;
      enable_q <= '0;
      irq_q <= 1'b0;
    end else begin
      status_q <= (status_q & ~status_clear) | status_set;
      if (select_write && global_hit_q[WORD_IRQ_ENABLE])
        enable_q <= wdata_q[4:0];
      irq_q <= |(status_q & enable_q);
    end
  end

  assign irq = irq_q;

  // Event counters, 32 bits, wrapping, cleared by a write. Each is kept as four bytes. A
  // registered flag per byte says that every byte below it holds 8'hFF, so a byte steps on
  // the event and its own flag, and no carry runs through more than one byte.
  logic [31:0]           count [4][6];

  for (genvar p = 0; p < 4; p++) begin : gen_port_count
    for (genvar k = 0; k < 6; k++) begin : gen_count
      logic [7:0] byte_q [4];
      logic [3:1] carry_q;
      logic [3:0] step;
      logic [2:0] ones;

      assign step[0] = event_q[p*6+k];

      for (genvar b = 1; b < 4; b++) begin : gen_step
        assign step[b] = event_q[p*6+k] && carry_q[b];
      end

      // bytes that will hold 8'hFF after this cycle
      for (genvar b = 0; b < 3; b++) begin : gen_ones
        assign ones[b] = step[b] ? (byte_q[b] == 8'hFE) : (byte_q[b] == 8'hFF);
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          for (int b = 0; b < 4; b++)
            byte_q[b] <= '0;
          carry_q <= '0;
        end else if (clear_q[p][k]) begin
          byte_q[0] <= 8'(step[0]);
          for (int b = 1; b < 4; b++)
            byte_q[b] <= '0;
          carry_q <= '0;
        end else begin
          for (int b = 0; b < 4; b++)
            byte_q[b] <= byte_q[b] + 8'(step[b]);
          carry_q <= {&ones[2:0], &ones[1:0], ones[0]};
        end
      end

      assign count[p][k] = {byte_q[3], byte_q[2], byte_q[1], byte_q[0]};
    end
  end

  // copy of the stream tables, written a cycle after the partition takes the write
  logic [10:0]           entry_q [4][NUM_STREAMS];
  logic [3:0]            taken_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_q <= '0;
    end else begin
      for (int p = 0; p < 4; p++)
        taken_q[p] <= (state_q == STATE_CONFIG) && write_done[p] && !write_refused[p];
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      for (int s = 0; s < NUM_STREAMS; s++) begin
        if (!rst_n)
          entry_q[p][s] <= '0;
        else if (taken_q[p] && stream_hit_q[p][s])
          entry_q[p][s] <= wdata_q[10:0];
      end
    end
  end

  // first read level, one word per port and the global word, zero where nothing is selected
  logic [31:0]           port_word [4];
  logic [31:0]           port_word_q [4];
  logic [31:0]           global_value [8];
  logic [31:0]           global_word;
  logic [31:0]           global_word_q;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      port_word[p] = '0;
      for (int s = 0; s < NUM_STREAMS; s++) begin
        port_word[p] = port_word[p] | ({32{stream_hit_q[p][s]}} & {12'd0,
                                                                    frozen_q[p*NUM_STREAMS+s],
                                                                    failed_q[p*NUM_STREAMS+s],
                                                                    trusted_busy_q[p*NUM_STREAMS+s],
                                                                    busy_q[p*NUM_STREAMS+s],
                                                                    5'd0,
                                                                    entry_q[p][s]});
      end
      for (int k = 0; k < 6; k++)
        port_word[p] = port_word[p] | ({32{count_hit_q[p][k]}} & count[p][k]);
    end
  end

  assign global_value[WORD_ID] = ID_VALUE;
  assign global_value[WORD_PARAMS] = PARAMS_VALUE;
  assign global_value[WORD_IRQ_STATUS] = {27'd0, status_q};
  assign global_value[WORD_IRQ_ENABLE] = {27'd0, enable_q};
  assign global_value[WORD_LOG_STATUS] = {log_lost, 9'd0, log_count};
  assign global_value[WORD_LOG_HEAD] = log_head;
  assign global_value[WORD_LOG_POP] = '0;
  assign global_value[WORD_ECC_INJECT] = '0;

  always_comb begin
    global_word = '0;
    for (int w = 0; w < 8; w++)
      global_word = global_word | ({32{global_hit_q[w]}} & global_value[w]);
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++)
      port_word_q[p] <= port_word[p];
    global_word_q <= global_word;
  end

  // Read data is loaded every cycle and is zero outside the read state. The bridge samples it
  // only with the done pulse, which rises at the same edge.
  logic                  reading_q;
  logic [31:0]           rdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading_q <= 1'b0;
      rdata_q <= '0;
    end else begin
      reading_q <= (state_q == STATE_SELECT) && !we_q;
      rdata_q <= {32{reading_q}} & (port_word_q[0] | port_word_q[1] | port_word_q[2] | port_word_q[3] | global_word_q);
    end
  end

  // access sequence
  logic                  done_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= STATE_IDLE;
      done_q <= 1'b0;
    end else begin
      done_q <= 1'b0;
      case (state_q)
        STATE_IDLE: begin
          if (acc_valid)
            state_q <= STATE_DECODE;
        end
        STATE_DECODE: begin
          state_q <= STATE_SELECT;
        end
        STATE_SELECT: begin
          if (!we_q) begin
            state_q <= STATE_READ;
          end else if (kind_q == KIND_STREAM) begin
            state_q <= STATE_CONFIG;
          end else begin
            state_q <= STATE_IDLE;
            done_q <= 1'b1;
          end
        end
        STATE_READ: begin
          state_q <= STATE_IDLE;
          done_q <= 1'b1;
        end
        STATE_CONFIG: begin
          if (write_done[port_q])
            state_q <= STATE_FINISH;
        end
        STATE_FINISH: begin
          state_q <= STATE_IDLE;
          done_q <= 1'b1;
        end
        default: begin
          state_q <= STATE_IDLE;
        end
      endcase
    end
  end

  assign acc_busy = (state_q != STATE_IDLE);
  assign acc_done = done_q;
  assign acc_rdata = rdata_q;

  // commands to the fan-out and the log
  logic                  write_valid_q;
  logic                  inject_valid_q;
  logic                  log_pop_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid_q <= 1'b0;
      inject_valid_q <= 1'b0;
      log_pop_q <= 1'b0;
    end else begin
      write_valid_q <= select_write && kind_q == KIND_STREAM;
      inject_valid_q <= select_write && global_hit_q[WORD_ECC_INJECT];
      log_pop_q <= select_write && global_hit_q[WORD_LOG_POP];
    end
  end

  assign write_valid = write_valid_q;
  assign write_port = port_q;
  assign write_stream = stream_q;
  assign write_value = wdata_q[10:0];
  assign inject_valid = inject_valid_q;
  assign inject_mask = wdata_q[3:0];
  assign inject_kind = wdata_q[5:4];
  assign inject_beat = wdata_q[11:6];
  assign log_pop = log_pop_q;

  // byte offset and upper write data carry nothing here
  logic unused_bits;
  assign unused_bits = ^{acc_addr[1:0], wdata_q[31:12]};

endmodule
