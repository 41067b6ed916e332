module txf_cfg_bridge #(
  parameter int NUM_SC = 8
) (
  input  logic              apb_pclk,
  input  logic              apb_rst_n,
  input  logic              core_down,
  output logic              core_blocked,
  input  logic              request,
  input  logic              request_arm,
  input  logic              request_status,
  input  logic              request_cfg,
  input  logic              request_write,
  input  logic [2:0]        request_sc,
  input  logic [6:0]        request_addr,
  input  logic [27:0]       request_wdata,
  output logic              done,
  output logic              done_err,
  output logic [27:0]       done_rdata,
  input  logic              clk_core,
  input  logic              core_rst_n,
  input  logic              apb_down,
  output logic              arm_start,
  input  logic              arm_done,
  input  logic              arm_refused,
  input  logic              armed,
  input  logic              active_set,
  input  logic [3:0]        status,
  output logic              cfg_issue,
  output logic [NUM_SC-1:0] cfg_issue_sel,
  output logic              cfg_issue_write,
  output logic [6:0]        cfg_issue_addr,
  output logic [27:0]       cfg_issue_wdata,
  input  logic [27:0]       chain_rdata
);

  // a read answer passes three stages out, three cycles in the partition and up to NUM_SC chain stages back
  localparam int READ_WAIT = NUM_SC + 8;

  // the apb side learns of a core reset up to three apb cycles late and may raise a request meanwhile,
  // so after a core reset the core side waits GUARD_CYCLES before it looks for the request line low, and
  // the apb side keeps treating the core as down for HOLD_CYCLES after it sees the release, which at
  // 100 MHz outlasts the guard, so no request rises inside it
  localparam int GUARD_CYCLES = 48;
  localparam int HOLD_CYCLES = 4;

  typedef enum logic [2:0] {
    IDLE,
    EXECUTE,
    ARMING,
    READING,
    ANSWER
  } core_state_t;

  logic              req;
  logic              ack;
  logic              ack_sync;
  logic              ack_low_seen;
  logic [3:0]        hold_count;
  logic              req_sync;
  logic              req_low_seen;
  logic [6:0]        guard_count;
  logic              core_clear;
  logic              start;
  core_state_t       state;
  logic              op_arm;
  logic              op_status;
  logic              op_cfg;
  logic              op_write;
  logic [2:0]        op_sc;
  logic [6:0]        op_addr;
  logic [27:0]       op_wdata;
  logic              shadow;
  logic              shadow_locked;
  logic              underrun_clear;
  logic [4:0]        read_count;
  logic              answer_err;
  logic [27:0]       answer_rdata;
  logic [NUM_SC-1:0] sc_select;

  // apb side
  txf_sync u_ack_sync (
    .clk (apb_pclk),
    .d   (ack),
    .q   (ack_sync)
  );

  always_ff @(posedge apb_pclk) begin
    if (core_down) begin
      hold_count <= 4'(HOLD_CYCLES);
    end else if (hold_count != '0) begin
      hold_count <= hold_count - 4'd1;
    end
  end

  assign core_blocked = core_down || hold_count != '0;

  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n || core_blocked) begin
      req <= 1'b0;
      ack_low_seen <= 1'b0;
    end else begin
      if (!ack_sync) begin
        ack_low_seen <= 1'b1;
      end
      if (req && ack_sync) begin
        req <= 1'b0;
      end else if (request && !req && ack_low_seen && !ack_sync) begin
        req <= 1'b1;
      end
    end
  end

  assign done = req && ack_sync;
  assign done_err = answer_err;
  assign done_rdata = answer_rdata;

  // core side
  txf_sync u_req_sync (
    .clk (clk_core),
    .d   (req),
    .q   (req_sync)
  );

  assign core_clear = !core_rst_n || apb_down;
  assign start = (state == IDLE) && req_sync && req_low_seen;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      guard_count <= 7'(GUARD_CYCLES);
    end else if (guard_count != '0) begin
      guard_count <= guard_count - 7'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      state <= IDLE;
      ack <= 1'b0;
      req_low_seen <= 1'b0;
    end else begin
      if (!req_sync && guard_count == '0) begin
        req_low_seen <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (start) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          if (op_arm) begin
            state <= ARMING;
          end else if (op_cfg && !op_write) begin
            state <= READING;
          end else begin
            state <= ANSWER;
            ack <= 1'b1;
          end
        end
        ARMING: begin
          if (arm_done) begin
            state <= ANSWER;
            ack <= 1'b1;
          end
        end
        READING: begin
          if (read_count == '0) begin
            state <= ANSWER;
            ack <= 1'b1;
          end
        end
        ANSWER: begin
          if (!req_sync) begin
            state <= IDLE;
            ack <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // request captured once req is seen
  always_ff @(posedge clk_core) begin
    if (start) begin
      op_arm <= request_arm;
      op_status <= request_status;
      op_cfg <= request_cfg;
      op_write <= request_write;
      op_sc <= request_sc;
      op_addr <= request_addr;
      op_wdata <= request_wdata;
    end
  end

  // answer
  always_ff @(posedge clk_core) begin
    if (state == EXECUTE) begin
      answer_err <= op_cfg && shadow_locked;
      answer_rdata <= '0;
      read_count <= 5'(READ_WAIT);
      if (op_status && !op_write) begin
        answer_rdata[5:0] <= {status[2:0], status[3], active_set, armed};
      end
    end
    if (state == ARMING && arm_done) begin
      answer_err <= arm_refused;
    end
    if (state == READING) begin
      answer_rdata <= answer_rdata | chain_rdata;
      read_count <= read_count - 5'd1;
    end
  end

  // partition access
  assign shadow = (op_addr <= 7'h40) || (op_addr == 7'h42) || (op_addr == 7'h44);
  assign shadow_locked = op_write && shadow && armed;
  assign underrun_clear = op_status && op_write && op_wdata[2];

  always_comb begin
    sc_select = '0;
    for (int s = 0; s < NUM_SC; s++) begin
      sc_select[s] = op_sc == 3'(s);
    end
  end

  assign arm_start = (state == EXECUTE) && op_arm;
  assign cfg_issue = (state == EXECUTE) && ((op_cfg && !shadow_locked) || underrun_clear);
  assign cfg_issue_sel = underrun_clear ? '1 : sc_select;
  assign cfg_issue_write = op_write;
  assign cfg_issue_addr = underrun_clear ? 7'h46 : op_addr;
  assign cfg_issue_wdata = underrun_clear ? 28'h8 : op_wdata;

endmodule
