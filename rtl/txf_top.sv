module txf_top #(
  parameter int NUM_SC = 8
) (
  input  logic                  clk_core,
  input  logic                  rst_core_n,
  input  logic [1023:0]         lane_data,
  input  logic [7:0]            lane_valid,
  output logic [7:0]            lane_take,
  output logic [NUM_SC*256-1:0] sym_data,
  output logic [NUM_SC-1:0]     sym_valid,
  output logic [NUM_SC-1:0]     sym_sf_start,
  input  logic                  apb_pclk,
  input  logic                  apb_presetn,
  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  input  logic [11:0]           apb_paddr,
  input  logic [31:0]           apb_pwdata,
  output logic [31:0]           apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr,
  output logic                  irq,
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [2*NUM_SC:0]     scan_in,
  output logic [2*NUM_SC:0]     scan_out
);

  // fields shared by every partition: reset, sf_start, sf_swap, map write, cfg write, address and data
  localparam int COMMON = 40;
  localparam int CORE_RESET_STAGES = 6;

  logic                      core_rst_n;
  logic                      core_rst_apb_n;
  logic                      core_up_apb;
  logic                      apb_rst_n;
  logic                      apb_rst_core_n;
  logic                      apb_up_core;
  logic [12:0]               sf_len;
  logic [NUM_SC-1:0]         sc_enable;
  logic [3*NUM_SC-1:0]       slot_map;
  logic                      request;
  logic                      request_arm;
  logic                      request_status;
  logic                      request_cfg;
  logic                      request_write;
  logic [2:0]                request_sc;
  logic [6:0]                request_addr;
  logic [27:0]               request_wdata;
  logic                      done;
  logic                      done_err;
  logic [27:0]               done_rdata;
  logic                      arm_start;
  logic                      arm_done;
  logic                      arm_refused;
  logic                      armed;
  logic                      active_set;
  logic [3:0]                status;
  logic                      cfg_issue;
  logic [NUM_SC-1:0]         cfg_issue_sel;
  logic                      cfg_issue_write;
  logic [6:0]                cfg_issue_addr;
  logic [27:0]               cfg_issue_wdata;
  logic                      source_rst_n;
  logic                      source_sf_start;
  logic                      source_sf_swap;
  logic                      source_map_write;
  logic [NUM_SC-1:0]         source_sel;
  logic                      source_write;
  logic [6:0]                source_addr;
  logic [27:0]               source_wdata;
  logic [COMMON+NUM_SC-1:0]  middle;
  logic [NUM_SC:0][31:0]     chain;
  logic [7:0][127:0]         lane_word;
  logic [7:0]                lane_word_valid;
  logic [NUM_SC-5:0][127:0]  east_word;
  logic [NUM_SC-5:0]         east_valid;
  logic [7:4][127:0]         west_word;
  logic [7:4]                west_valid;
  logic [NUM_SC-1:0][7:0]    slice_take_near;
  logic [NUM_SC-1:0][7:0]    slice_take_far;
  logic [NUM_SC-1:0]         sc_rst_n;
  logic                      core_blocked;

  // reset synchronizers
  // The core domain stays in reset for six cycles after any assertion, however short, so that it
  // leaves reset only after the registered partition reset (sc_rst_n and two broadcast stages) has
  // reached the slices, stations and partitions that feed lane_take and the status register.
  txf_reset_sync #(
    .STAGES (CORE_RESET_STAGES)
  ) u_core_reset (
    .clk         (clk_core),
    .async_rst_n (rst_core_n),
    .sync_rst_n  (core_rst_n)
  );

  txf_reset_sync u_core_reset_apb (
    .clk         (apb_pclk),
    .async_rst_n (rst_core_n),
    .sync_rst_n  (core_rst_apb_n)
  );

  txf_sync u_core_reset_apb_sync (
    .clk (apb_pclk),
    .d   (core_rst_apb_n),
    .q   (core_up_apb)
  );

  txf_reset_sync u_apb_reset (
    .clk         (apb_pclk),
    .async_rst_n (apb_presetn),
    .sync_rst_n  (apb_rst_n)
  );

  txf_reset_sync u_apb_reset_core (
    .clk         (clk_core),
    .async_rst_n (apb_presetn),
    .sync_rst_n  (apb_rst_core_n)
  );

  txf_sync u_apb_reset_core_sync (
    .clk (clk_core),
    .d   (apb_rst_core_n),
    .q   (apb_up_core)
  );

  // west block
  txf_apb_regs #(
    .NUM_SC (NUM_SC)
  ) u_apb_regs (
    .apb_pclk       (apb_pclk),
    .apb_rst_n      (apb_rst_n),
    .core_down      (core_blocked),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .sf_len         (sf_len),
    .sc_enable      (sc_enable),
    .slot_map       (slot_map),
    .request        (request),
    .request_arm    (request_arm),
    .request_status (request_status),
    .request_cfg    (request_cfg),
    .request_write  (request_write),
    .request_sc     (request_sc),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .done           (done),
    .done_err       (done_err),
    .done_rdata     (done_rdata)
  );

  txf_cfg_bridge #(
    .NUM_SC (NUM_SC)
  ) u_cfg_bridge (
    .apb_pclk        (apb_pclk),
    .apb_rst_n       (apb_rst_n),
    .core_down       (!core_up_apb),
    .core_blocked    (core_blocked),
    .request         (request),
    .request_arm     (request_arm),
    .request_status  (request_status),
    .request_cfg     (request_cfg),
    .request_write   (request_write),
    .request_sc      (request_sc),
    .request_addr    (request_addr),
    .request_wdata   (request_wdata),
    .done            (done),
    .done_err        (done_err),
    .done_rdata      (done_rdata),
    .clk_core        (clk_core),
    .core_rst_n      (core_rst_n),
    .apb_down        (!apb_up_core),
    .arm_start       (arm_start),
    .arm_done        (arm_done),
    .arm_refused     (arm_refused),
    .armed           (armed),
    .active_set      (active_set),
    .status          (status),
    .cfg_issue       (cfg_issue),
    .cfg_issue_sel   (cfg_issue_sel),
    .cfg_issue_write (cfg_issue_write),
    .cfg_issue_addr  (cfg_issue_addr),
    .cfg_issue_wdata (cfg_issue_wdata),
    .chain_rdata     (chain[0][27:0])
  );

  txf_sf_ctrl #(
    .NUM_SC (NUM_SC)
  ) u_sf_ctrl (
    .clk_core        (clk_core),
    .rst_n           (core_rst_n),
    .abort           (!apb_up_core),
    .arm_start       (arm_start),
    .sf_len          (sf_len),
    .sc_enable       (sc_enable),
    .slot_map        (slot_map),
    .arm_done        (arm_done),
    .arm_refused     (arm_refused),
    .cfg_issue       (cfg_issue),
    .cfg_issue_sel   (cfg_issue_sel),
    .cfg_issue_write (cfg_issue_write),
    .cfg_issue_addr  (cfg_issue_addr),
    .cfg_issue_wdata (cfg_issue_wdata),
    .chain_status    (chain[0][31:28]),
    .armed           (armed),
    .active_set      (active_set),
    .status          (status),
    .irq             (irq),
    .sc_rst_n        (source_rst_n),
    .sf_start        (source_sf_start),
    .sf_swap         (source_sf_swap),
    .map_write       (source_map_write),
    .cfg_sel         (source_sel),
    .cfg_write       (source_write),
    .cfg_addr        (source_addr),
    .cfg_wdata       (source_wdata)
  );

  // broadcast to the middle of the strip
  txf_broadcast_stage #(
    .WIDTH (COMMON + NUM_SC)
  ) u_broadcast_middle (
    .clk_core (clk_core),
    .d        ({source_sel, source_wdata, source_addr, source_write, source_map_write, source_sf_swap, source_sf_start, source_rst_n}),
    .q        (middle)
  );

  assign chain[NUM_SC] = '0;

  // lanes
  for (genvar l = 0; l < 8; l++) begin : g_lane
    logic [7:0] take_near;
    logic       take_east;
    logic       take_west;

    for (genvar s = 0; s < 8; s++) begin : g_take
      if (s < NUM_SC) begin : g_slice
        assign take_near[s] = slice_take_near[s][l];
      end else begin : g_none
        assign take_near[s] = 1'b0;
      end
    end

    // lane_take is cleared by the core reset straight from the west block, so that it drops in the first cycle of a core reset
    txf_lane_in u_lane_in (
      .clk_core   (clk_core),
      .rst_n      (core_rst_n),
      .lane_data  (lane_data[128*l +: 128]),
      .lane_valid (lane_valid[l]),
      .take_near  (take_near),
      .take_east  (take_east),
      .take_west  (take_west),
      .lane_take  (lane_take[l]),
      .word       (lane_word[l]),
      .valid      (lane_word_valid[l])
    );

    // station where the lane passes the fourth partition to the east
    if (l + 4 < NUM_SC) begin : g_east
      logic [7:0] take_far;

      for (genvar s = 0; s < 8; s++) begin : g_take
        if (s > l && s < NUM_SC) begin : g_slice
          assign take_far[s] = slice_take_far[s][l];
        end else begin : g_none
          assign take_far[s] = 1'b0;
        end
      end

      txf_lane_station u_station (
        .clk_core   (clk_core),
        .rst_n      (sc_rst_n[l+4]),
        .lane_word  (lane_word[l]),
        .lane_valid (lane_word_valid[l]),
        .take_far   (take_far),
        .word       (east_word[l]),
        .valid      (east_valid[l]),
        .take       (take_east)
      );
    end else begin : g_no_east
      assign take_east = 1'b0;
    end

    // station where the lane passes the fourth partition to the west
    if (l >= 4) begin : g_west
      logic [7:0] take_far;

      for (genvar s = 0; s < 8; s++) begin : g_take
        if (s < l && s < NUM_SC) begin : g_slice
          assign take_far[s] = slice_take_far[s][l];
        end else begin : g_none
          assign take_far[s] = 1'b0;
        end
      end

      txf_lane_station u_station (
        .clk_core   (clk_core),
        .rst_n      (sc_rst_n[l-4]),
        .lane_word  (lane_word[l]),
        .lane_valid (lane_word_valid[l]),
        .take_far   (take_far),
        .word       (west_word[l]),
        .valid      (west_valid[l]),
        .take       (take_west)
      );
    end else begin : g_no_west
      assign take_west = 1'b0;
    end
  end

  // subcarrier partitions with their slice and band registers
  for (genvar s = 0; s < NUM_SC; s++) begin : g_sc
    logic [COMMON:0]   pin;
    logic              pin_rst_n;
    logic              pin_sf_start;
    logic              pin_sf_swap;
    logic              pin_map_write;
    logic              pin_write;
    logic [6:0]        pin_addr;
    logic [27:0]       pin_wdata;
    logic              pin_sel;
    logic [1023:0]     source_word;
    logic [7:0]        source_valid;
    logic [127:0]      in_data;
    logic              in_valid;
    logic              in_epoch;
    logic              in_take;
    logic              in_take_epoch;
    logic [27:0]       cfg_rdata;
    logic [3:0]        sc_status;

    txf_broadcast_stage #(
      .WIDTH (COMMON + 1)
    ) u_pin_stage (
      .clk_core (clk_core),
      .d        ({middle[COMMON + s], middle[COMMON-1:0]}),
      .q        (pin)
    );

    assign {pin_sel, pin_wdata, pin_addr, pin_write, pin_map_write, pin_sf_swap, pin_sf_start, pin_rst_n} = pin;
    assign sc_rst_n[s] = pin_rst_n;

    for (genvar l = 0; l < 8; l++) begin : g_source
      if (l - s <= 3 && s - l <= 3) begin : g_near
        assign source_word[128*l +: 128] = lane_word[l];
        assign source_valid[l] = lane_word_valid[l];
      end else if (l < s) begin : g_east
        assign source_word[128*l +: 128] = east_word[l];
        assign source_valid[l] = east_valid[l];
      end else begin : g_west
        assign source_word[128*l +: 128] = west_word[l];
        assign source_valid[l] = west_valid[l];
      end
    end

    txf_xbar_slice #(
      .SLICE (s)
    ) u_slice (
      .clk_core      (clk_core),
      .rst_n         (pin_rst_n),
      .map_write     (pin_map_write),
      .map_set       (pin_wdata[24]),
      .map_lane      (pin_wdata[3*s +: 3]),
      .in_take       (in_take),
      .in_take_epoch (in_take_epoch),
      .source_word   (source_word),
      .source_valid  (source_valid),
      .take_near     (slice_take_near[s]),
      .take_far      (slice_take_far[s]),
      .in_data       (in_data),
      .in_valid      (in_valid),
      .in_epoch      (in_epoch)
    );

    txf_readback_stage u_readback (
      .clk_core  (clk_core),
      .rst_n     (pin_rst_n),
      .chain_in  (chain[s+1]),
      .cfg_rdata (cfg_rdata),
      .status    (sc_status),
      .chain_out (chain[s])
    );

    txf_sc u_sc (
      .clk_core      (clk_core),
      .rst_core_n    (pin_rst_n),
      .in_data       (in_data),
      .in_valid      (in_valid),
      .in_epoch      (in_epoch),
      .in_take       (in_take),
      .in_take_epoch (in_take_epoch),
      .sf_start      (pin_sf_start),
      .sf_swap       (pin_sf_swap),
      .cfg_sel       (pin_sel),
      .cfg_write     (pin_write),
      .cfg_addr      (pin_addr),
      .cfg_wdata     (pin_wdata),
      .cfg_rdata     (cfg_rdata),
      .status        (sc_status),
      .sym_data      (sym_data[256*s +: 256]),
      .sym_valid     (sym_valid[s]),
      .sym_sf_start  (sym_sf_start[s]),
      .scan_en       (scan_en),
      .test_mode     (test_mode),
      .scan_in       (scan_in[2*s +: 2]),
      .scan_out      (scan_out[2*s +: 2])
    );
  end

  // the last chain holds the apb flops, stitched after synthesis
  assign scan_out[2*NUM_SC] = 1'b0;

endmodule
