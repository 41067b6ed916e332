module txf_sf_ctrl #(
  parameter int NUM_SC = 8
) (
  input  logic                clk_core,
  input  logic                rst_n,
  input  logic                abort,
  input  logic                arm_start,
  input  logic [12:0]         sf_len,
  input  logic [NUM_SC-1:0]   sc_enable,
  input  logic [3*NUM_SC-1:0] slot_map,
  output logic                arm_done,
  output logic                arm_refused,
  input  logic                cfg_issue,
  input  logic [NUM_SC-1:0]   cfg_issue_sel,
  input  logic                cfg_issue_write,
  input  logic [6:0]          cfg_issue_addr,
  input  logic [27:0]         cfg_issue_wdata,
  input  logic [3:0]          chain_status,
  output logic                armed,
  output logic                active_set,
  output logic [3:0]          status,
  output logic                irq,
  output logic                sc_rst_n,
  output logic                sf_start,
  output logic                sf_swap,
  output logic                map_write,
  output logic [NUM_SC-1:0]   cfg_sel,
  output logic                cfg_write,
  output logic [6:0]          cfg_addr,
  output logic [27:0]         cfg_wdata
);

  localparam logic [12:0] SF_LEN_RESET = 13'd4228;
  localparam logic [12:0] SF_LEN_MIN = 13'd516;
  localparam logic [6:0]  ADDR_ENABLE = 7'h41;
  localparam logic [6:0]  ADDR_SF_LEN = 7'h43;

  // the first superframe starts a few cycles after the partitions leave reset, so that none misses it
  localparam logic [12:0] FIRST_START = 13'd3;

  typedef enum logic [2:0] {
    ARM_IDLE,
    ARM_LENGTH,
    ARM_ENABLE,
    ARM_DISABLE,
    ARM_SETTLE,
    ARM_CHECK
  } arm_state_t;

  arm_state_t          arm_state;
  logic [5:0]          arm_timer;
  logic [12:0]         sf_len_copy;
  logic [NUM_SC-1:0]   enable_copy;
  logic [3*NUM_SC-1:0] map_copy;
  logic                lane_clash;
  logic                lane_clash_seen;
  logic                refuse;
  logic [12:0]         sf_len_active;
  logic [12:0]         countdown;
  logic                wrap;
  logic                next_map_write;
  logic [NUM_SC-1:0]   next_sel;
  logic                next_write;
  logic [6:0]          next_addr;
  logic [27:0]         next_wdata;

  // superframe counter
  assign wrap = countdown == '0;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      countdown <= FIRST_START;
      sf_len_active <= SF_LEN_RESET;
      active_set <= 1'b0;
      sf_start <= 1'b0;
      sf_swap <= 1'b0;
    end else begin
      sf_start <= wrap;
      sf_swap <= wrap && armed;
      if (wrap && armed) begin
        countdown <= sf_len_copy - 13'd1;
        sf_len_active <= sf_len_copy;
        active_set <= !active_set;
      end else if (wrap) begin
        countdown <= sf_len_active - 13'd1;
      end else begin
        countdown <= countdown - 13'd1;
      end
    end
  end

  // settings copy
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      sf_len_copy <= SF_LEN_RESET;
      enable_copy <= '0;
      map_copy <= '0;
    end else if (arm_start && !armed) begin
      sf_len_copy <= sf_len;
      enable_copy <= sc_enable;
      map_copy <= slot_map;
    end
  end

  // two enabled subcarriers on one lane
  always_comb begin
    lane_clash = 1'b0;
    for (int a = 0; a < NUM_SC; a++) begin
      for (int b = 0; b < NUM_SC; b++) begin
        if (a < b && enable_copy[a] && enable_copy[b] && map_copy[3*a +: 3] == map_copy[3*b +: 3]) begin
          lane_clash = 1'b1;
        end
      end
    end
  end

  assign refuse = (sf_len_copy < SF_LEN_MIN) || lane_clash_seen || (status[2:0] != 3'b000);

  // arm sequence
  always_ff @(posedge clk_core) begin
    if (!rst_n || abort) begin
      arm_state <= ARM_IDLE;
      arm_done <= 1'b0;
      arm_refused <= 1'b0;
    end else begin
      arm_done <= 1'b0;
      arm_refused <= 1'b0;
      case (arm_state)
        ARM_IDLE: begin
          if (arm_start && armed) begin
            arm_done <= 1'b1;
            arm_refused <= 1'b1;
          end else if (arm_start) begin
            arm_state <= ARM_LENGTH;
          end
        end
        ARM_LENGTH: begin
          arm_state <= ARM_ENABLE;
        end
        ARM_ENABLE: begin
          arm_state <= ARM_DISABLE;
        end
        ARM_DISABLE: begin
          arm_state <= ARM_SETTLE;
        end
        ARM_SETTLE: begin
          if (arm_timer == 6'd62) begin
            arm_state <= ARM_CHECK;
          end
        end
        ARM_CHECK: begin
          arm_state <= ARM_IDLE;
          arm_done <= 1'b1;
          arm_refused <= refuse;
        end
        default: begin
          arm_state <= ARM_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk_core) begin
    if (arm_state == ARM_IDLE) begin
      arm_timer <= '0;
    end else begin
      arm_timer <= arm_timer + 6'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    lane_clash_seen <= lane_clash;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (wrap && armed) begin
      armed <= 1'b0;
    end else if (arm_state == ARM_CHECK && !refuse && !abort) begin
      armed <= 1'b1;
    end
  end

  // configuration bus
  always_comb begin
    next_map_write = 1'b0;
    next_sel = '0;
    next_write = 1'b1;
    next_addr = ADDR_SF_LEN;
    next_wdata = '0;
    case (arm_state)
      ARM_LENGTH: begin
        next_sel = '1;
        next_wdata[12:0] = sf_len_copy;
      end
      ARM_ENABLE: begin
        next_sel = enable_copy;
        next_addr = ADDR_ENABLE;
        next_wdata[0] = 1'b1;
      end
      ARM_DISABLE: begin
        next_sel = ~enable_copy;
        next_addr = ADDR_ENABLE;
      end
      ARM_CHECK: begin
        // the idle set is written no earlier than 64 cycles after the last swap, when its last take has long passed the slices
        next_map_write = !refuse && !abort;
        next_wdata[24] = !active_set;
        next_wdata[3*NUM_SC-1:0] = map_copy;
      end
      default: begin
        if (cfg_issue) begin
          next_sel = cfg_issue_sel;
          next_write = cfg_issue_write;
          next_addr = cfg_issue_addr;
          next_wdata = cfg_issue_wdata;
        end
      end
    endcase
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      map_write <= 1'b0;
      cfg_sel <= '0;
    end else begin
      map_write <= next_map_write;
      cfg_sel <= next_sel;
    end
  end

  always_ff @(posedge clk_core) begin
    cfg_write <= next_write;
    cfg_addr <= next_addr;
    cfg_wdata <= next_wdata;
  end

  // partition reset source and status
  always_ff @(posedge clk_core) begin
    sc_rst_n <= rst_n;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= chain_status;
    end
  end

  assign irq = status[3];

endmodule
