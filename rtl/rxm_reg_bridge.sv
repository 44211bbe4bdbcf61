module rxm_reg_bridge (
  input  logic        clk_reg,
  input  logic        rst_reg,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        core_ready,
  output logic        acc_valid,
  output logic        acc_write,
  output logic [9:0]  acc_addr,
  output logic [31:0] acc_wdata,
  input  logic [31:0] acc_rdata,
  input  logic        acc_done
);

  typedef enum logic [1:0] {
    REG_WAIT,
    REG_IDLE,
    REG_BUSY
  } reg_state_t;

  reg_state_t  reg_state;
  logic        bridge_req;
  logic        bridge_ack;
  logic        bridge_req_core;
  logic        bridge_ack_reg;
  logic        held_write;
  logic [9:0]  held_addr;
  logic [31:0] held_wdata;
  logic        core_busy;
  logic        core_start;

  // register side
  // after a reset the synchronised acknowledge must be seen low before a new
  // request is taken, so that a handshake still closing in the core is not
  // taken for the answer to the new one
  always_ff @(posedge clk_reg) begin
    if (rst_reg) begin
      reg_state <= REG_WAIT;
      bridge_req <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= 1'b0;
      case (reg_state)
        REG_WAIT: begin
          if (!bridge_ack_reg) begin
            reg_state <= REG_IDLE;
          end
        end
        REG_IDLE: begin
          if (reg_req) begin
            bridge_req <= 1'b1;
            reg_state <= REG_BUSY;
          end
        end
        REG_BUSY: begin
          if (bridge_ack_reg) begin
            bridge_req <= 1'b0;
            reg_ack <= 1'b1;
            reg_state <= REG_WAIT;
          end
        end
        default: begin
          reg_state <= REG_WAIT;
        end
      endcase
    end
  end

  // held from the request until the acknowledge has returned low
  always_ff @(posedge clk_reg) begin
    if (reg_state == REG_IDLE && reg_req) begin
      held_write <= reg_write;
      held_addr <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  // acc_rdata holds until the next access, which cannot start before this
  // handshake has closed
  always_ff @(posedge clk_reg) begin
    if (reg_state == REG_BUSY && bridge_ack_reg) begin
      reg_rdata <= acc_rdata;
    end
  end

  rxm_sync u_ack_sync (
    .clk(clk_reg),
    .d  (bridge_ack),
    .q  (bridge_ack_reg)
  );

  // core side
  rxm_sync u_req_sync (
    .clk(clk_core),
    .d  (bridge_req),
    .q  (bridge_req_core)
  );

  assign core_start = bridge_req_core & ~bridge_ack & ~core_busy & core_ready;

  // the acknowledge is raised only if the request is still up when the access
  // finishes, so a register-side reset leaves no late acknowledge behind
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      acc_valid <= 1'b0;
      core_busy <= 1'b0;
      bridge_ack <= 1'b0;
    end else begin
      acc_valid <= 1'b0;
      if (core_start) begin
        acc_valid <= 1'b1;
        core_busy <= 1'b1;
      end
      if (acc_done) begin
        core_busy <= 1'b0;
        bridge_ack <= bridge_req_core;
      end else if (!bridge_req_core) begin
        bridge_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_start) begin
      acc_write <= held_write;
      acc_addr <= held_addr;
      acc_wdata <= held_wdata;
    end
  end

endmodule
