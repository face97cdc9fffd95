// Register port bridge from reg_clk to clk.
// The reg_clk half takes a request from the pins, holds its command in flops and raises a
// request level. The clk half sees the level through a synchronizer, runs one access on
// the register file and raises an acknowledge level with the read data held in flops.
// Both levels return to zero before the next request is taken, so an acknowledge always
// answers its own request. The handshake flops of each half are cleared by both resets,
// each reset seen through a synchronizer in that half's clock. A half keeps running while
// the other domain is in reset, so the other domain's reset (reg_core_rst_n,
// core_reg_rst_n) must come from flops of this half's clock that the pin does not clear.
module tog_reg_bridge (
  // register clock side
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_core_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [31:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,

  // core clock side
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        core_reg_rst_n,
  output logic        acc_valid,
  output logic        acc_we,
  output logic [31:0] acc_addr,
  output logic [31:0] acc_wdata,
  input  logic        acc_busy,
  input  logic        acc_done,
  input  logic [31:0] acc_rdata,
  input  logic        irq
);

  typedef enum logic [1:0] {
    REG_IDLE,
    REG_REQUEST,
    REG_ANSWER
  } reg_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_ACCESS,
    CORE_ANSWER
  } core_state_t;

  // register clock half
  reg_state_t  reg_state_q;
  logic        request_q;
  logic        hold_we_q;
  logic [31:0] hold_addr_q;
  logic [31:0] hold_wdata_q;
  logic        reg_ack_q;
  logic [31:0] reg_rdata_q;
  logic        reg_irq_q;
  logic        reg_handshake_rst_n;
  logic        ack_seen;
  logic        irq_seen;
  logic        accept;

  // core clock half
  core_state_t core_state_q;
  logic        acknowledge_q;
  logic        armed_q;
  logic        load_q;
  logic        acc_valid_q;
  logic        acc_we_q;
  logic [31:0] acc_addr_q;
  logic [31:0] acc_wdata_q;
  logic [31:0] answer_q;
  logic        core_handshake_rst_n;
  logic        request_seen;
  logic        issue;

  assign reg_handshake_rst_n = reg_rst_n & reg_core_rst_n;
  assign core_handshake_rst_n = core_rst_n & core_reg_rst_n;

  // crossings
  tog_sync u_sync_request (
    .clk,
    .rst_n(1'b1),
    .d(request_q),
    .q(request_seen)
  );

  tog_sync u_sync_ack (
    .clk(reg_clk),
    .rst_n(reg_handshake_rst_n),
    .d(acknowledge_q),
    .q(ack_seen)
  );

  tog_sync u_sync_irq (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .d(irq),
    .q(irq_seen)
  );

  // request taken from the pins
  assign accept = (reg_state_q == REG_IDLE) & reg_req & reg_core_rst_n & ~request_q & ~ack_seen;

  always_ff @(posedge reg_clk) begin
    if (accept) begin
      hold_we_q <= reg_we;
      hold_addr_q <= reg_addr;
      hold_wdata_q <= reg_wdata;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_handshake_rst_n)
      request_q <= 1'b0;
    else if (accept)
      request_q <= 1'b1;
    else if (reg_state_q == REG_REQUEST && ack_seen)
      request_q <= 1'b0;
  end

  // A core reset answers the access in flight with data 0 as soon as this half sees it,
  // because the core half has been cleared and will never acknowledge it.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_state_q <= REG_IDLE;
      reg_ack_q <= 1'b0;
      reg_rdata_q <= '0;
    end else begin
      case (reg_state_q)
        REG_IDLE: begin
          if (accept)
            reg_state_q <= REG_REQUEST;
        end
        REG_REQUEST: begin
          if (!reg_core_rst_n) begin
            reg_state_q <= REG_ANSWER;
            reg_ack_q <= 1'b1;
            reg_rdata_q <= '0;
          end else if (ack_seen) begin
            reg_state_q <= REG_ANSWER;
            reg_ack_q <= 1'b1;
            reg_rdata_q <= answer_q;
          end
        end
        REG_ANSWER: begin
          if (!reg_req) begin
            reg_state_q <= REG_IDLE;
            reg_ack_q <= 1'b0;
          end
        end
        default: begin
          reg_state_q <= REG_IDLE;
          reg_ack_q <= 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n)
      reg_irq_q <= 1'b0;
    else
      reg_irq_q <= irq_seen;
  end

  assign reg_ack = reg_ack_q;
  assign reg_rdata = reg_rdata_q;
  assign reg_irq = reg_irq_q;

  // After either reset the core half waits to see the request level low once. A level
  // left high by the register half from before the reset is then never served twice.
  always_ff @(posedge clk) begin
    if (!core_handshake_rst_n)
      armed_q <= 1'b0;
    else if (!request_seen)
      armed_q <= 1'b1;
  end

  // The register file may still be finishing an access that a register reset cut off.
  // A new access waits for it, and the old one's done pulse finds the half idle.
  assign issue = (core_state_q == CORE_IDLE) & armed_q & request_seen & ~acc_busy & ~load_q & ~acc_valid_q;

  // Command into the core, sampled once the request level is seen. It is loaded a cycle
  // after the issue, from a flop, because the load enable reaches every command bit.
  always_ff @(posedge clk) begin
    if (load_q) begin
      acc_we_q <= hold_we_q;
      acc_addr_q <= hold_addr_q;
      acc_wdata_q <= hold_wdata_q;
    end
  end

  // The data is taken with every done pulse. A late pulse, from an access that a register
  // reset cut off, comes before the next issue, so the next access always writes over it.
  always_ff @(posedge clk) begin
    if (acc_done)
      answer_q <= acc_rdata;
  end

  always_ff @(posedge clk) begin
    if (!core_handshake_rst_n) begin
      core_state_q <= CORE_IDLE;
      acknowledge_q <= 1'b0;
      load_q <= 1'b0;
      acc_valid_q <= 1'b0;
    end else begin
      load_q <= issue;
      acc_valid_q <= load_q;
      case (core_state_q)
        CORE_IDLE: begin
          if (issue)
            core_state_q <= CORE_ACCESS;
        end
        CORE_ACCESS: begin
          if (acc_done) begin
            core_state_q <= CORE_ANSWER;
            acknowledge_q <= 1'b1;
          end
        end
        CORE_ANSWER: begin
          if (!request_seen) begin
            core_state_q <= CORE_IDLE;
            acknowledge_q <= 1'b0;
          end
        end
        default: begin
          core_state_q <= CORE_IDLE;
          acknowledge_q <= 1'b0;
        end
      endcase
    end
  end

  assign acc_valid = acc_valid_q;
  assign acc_we = acc_we_q;
  assign acc_addr = acc_addr_q;
  assign acc_wdata = acc_wdata_q;

endmodule
