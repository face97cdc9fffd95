// Register file in the core clock domain.
// It decodes one access at a time from the bridge. Reads go through two registered mux
// levels (entry within each port, then port and kind). A STREAM write is passed to the
// partition through the configuration fan-out, and the copy of the entry kept here is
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

  localparam logic [2:0] WORD_ID = 3'd0;
  localparam logic [2:0] WORD_PARAMS = 3'd1;
  localparam logic [2:0] WORD_IRQ_STATUS = 3'd2;
  localparam logic [2:0] WORD_IRQ_ENABLE = 3'd3;
  localparam logic [2:0] WORD_LOG_STATUS = 3'd4;
  localparam logic [2:0] WORD_LOG_HEAD = 3'd5;
  localparam logic [2:0] WORD_LOG_POP = 3'd6;
  localparam logic [2:0] WORD_ECC_INJECT = 3'd7;

  typedef enum logic [1:0] {
    KIND_NONE,
    KIND_GLOBAL,
    KIND_STREAM,
    KIND_COUNT
  } kind_t;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_DECODE,
    STATE_READ,
    STATE_CONFIG
  } state_t;

  // address decode of the incoming access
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

  // access state
  state_t                state_q;
  kind_t                 kind_q;
  logic                  we_q;
  logic [31:0]           wdata_q;
  logic [1:0]            port_q;
  logic [STREAM_W-1:0]   stream_q;
  logic [2:0]            word_q;
  logic                  done_q;
  logic [31:0]           rdata_q;

  always_ff @(posedge clk) begin
    if (acc_valid) begin
      kind_q <= kind_d;
      we_q <= acc_we;
      wdata_q <= acc_wdata;
      port_q <= block_port;
      stream_q <= acc_addr[STREAM_W+1:2];
      word_q <= acc_addr[4:2];
    end
  end

  // decoded write strobes
  logic                  write_global;
  logic                  write_count;
  logic                  write_stream_entry;

  assign write_global = (state_q == STATE_DECODE) && we_q && kind_q == KIND_GLOBAL;
  assign write_count = (state_q == STATE_DECODE) && we_q && kind_q == KIND_COUNT;
  assign write_stream_entry = (state_q == STATE_DECODE) && we_q && kind_q == KIND_STREAM;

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

  assign status_clear = (write_global && word_q == WORD_IRQ_STATUS) ? wdata_q[4:0] : 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_q <= '0;
      enable_q <= '0;
      irq_q <= 1'b0;
    end else begin
      status_q <= (status_q & ~status_clear) | status_set;
      if (write_global && word_q == WORD_IRQ_ENABLE)
        enable_q <= wdata_q[4:0];
      irq_q <= |(status_q & enable_q);
    end
  end

  assign irq = irq_q;

  // event counters, 32 bits, wrapping, cleared by a write
  logic [31:0]           count_q [4][6];

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 6; k++) begin
        if (!rst_n)
          count_q[p][k] <= '0;
        else if (write_count && port_q == 2'(p) && word_q == 3'(k))
          count_q[p][k] <= 32'(event_q[p*6+k]);
        else
          count_q[p][k] <= count_q[p][k] + 32'(event_q[p*6+k]);
      end
    end
  end

  // copy of the stream tables
  logic [10:0]           entry_q [4][NUM_STREAMS];
  logic                  write_taken;

  assign write_taken = (state_q == STATE_CONFIG) && write_done[port_q] && !write_refused[port_q];

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      for (int s = 0; s < NUM_STREAMS; s++) begin
        if (!rst_n)
          entry_q[p][s] <= '0;
        else if (write_taken && port_q == 2'(p) && stream_q == STREAM_W'(s))
          entry_q[p][s] <= wdata_q[10:0];
      end
    end
  end

  // first read level, one word per port and the global word
  logic [31:0]           port_word [4];
  logic [31:0]           port_word_q [4];
  logic [31:0]           global_word;
  logic [31:0]           global_word_q;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      port_word[p] = '0;
      if (kind_q == KIND_STREAM) begin
        for (int s = 0; s < NUM_STREAMS; s++) begin
          if (stream_q == STREAM_W'(s)) begin
            port_word[p] = {12'd0,
                            frozen_q[p*NUM_STREAMS+s],
                            failed_q[p*NUM_STREAMS+s],
                            trusted_busy_q[p*NUM_STREAMS+s],
                            busy_q[p*NUM_STREAMS+s],
                            5'd0,
                            entry_q[p][s]};
          end
        end
      end else begin
        for (int k = 0; k < 6; k++) begin
          if (word_q == 3'(k))
            port_word[p] = count_q[p][k];
        end
      end
    end
  end

  always_comb begin
    case (word_q)
      WORD_ID:         global_word = ID_VALUE;
      WORD_PARAMS:     global_word = PARAMS_VALUE;
      WORD_IRQ_STATUS: global_word = {27'd0, status_q};
      WORD_IRQ_ENABLE: global_word = {27'd0, enable_q};
      WORD_LOG_STATUS: global_word = {log_lost, 9'd0, log_count};
      WORD_LOG_HEAD:   global_word = log_head;
      default:         global_word = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (state_q == STATE_DECODE) begin
      for (int p = 0; p < 4; p++)
        port_word_q[p] <= port_word[p];
      global_word_q <= global_word;
    end
  end

  // access sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= STATE_IDLE;
      done_q <= 1'b0;
      rdata_q <= '0;
    end else begin
      done_q <= 1'b0;
      case (state_q)
        STATE_IDLE: begin
          if (acc_valid)
            state_q <= STATE_DECODE;
        end
        STATE_DECODE: begin
          if (!we_q) begin
            state_q <= STATE_READ;
          end else if (kind_q == KIND_STREAM) begin
            state_q <= STATE_CONFIG;
          end else begin
            state_q <= STATE_IDLE;
            done_q <= 1'b1;
            rdata_q <= '0;
          end
        end
        STATE_READ: begin
          state_q <= STATE_IDLE;
          done_q <= 1'b1;
          case (kind_q)
            KIND_GLOBAL: rdata_q <= global_word_q;
            KIND_STREAM: rdata_q <= port_word_q[port_q];
            KIND_COUNT:  rdata_q <= port_word_q[port_q];
            default:     rdata_q <= '0;
          endcase
        end
        STATE_CONFIG: begin
          if (write_done[port_q]) begin
            state_q <= STATE_IDLE;
            done_q <= 1'b1;
            rdata_q <= '0;
          end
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
      write_valid_q <= write_stream_entry;
      inject_valid_q <= write_global && word_q == WORD_ECC_INJECT;
      log_pop_q <= write_global && word_q == WORD_LOG_POP;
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
