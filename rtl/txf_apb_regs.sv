module txf_apb_regs #(
  parameter int NUM_SC = 8
) (
  input  logic                apb_pclk,
  input  logic                apb_rst_n,
  input  logic                core_down,
  input  logic                apb_psel,
  input  logic                apb_penable,
  input  logic                apb_pwrite,
  input  logic [11:0]         apb_paddr,
  input  logic [31:0]         apb_pwdata,
  output logic [31:0]         apb_prdata,
  output logic                apb_pready,
  output logic                apb_pslverr,
  output logic [12:0]         sf_len,
  output logic [NUM_SC-1:0]   sc_enable,
  output logic [3*NUM_SC-1:0] slot_map,
  output logic                request,
  output logic                request_arm,
  output logic                request_status,
  output logic                request_cfg,
  output logic                request_write,
  output logic [2:0]          request_sc,
  output logic [6:0]          request_addr,
  output logic [27:0]         request_wdata,
  input  logic                done,
  input  logic                done_err,
  input  logic [27:0]         done_rdata
);

  function automatic logic [3*NUM_SC-1:0] identity_map();
    logic [3*NUM_SC-1:0] map;
    for (int s = 0; s < NUM_SC; s++) begin
      map[3*s +: 3] = 3'(s);
    end
    return map;
  endfunction

  localparam logic [31:0] ID_VALUE = 32'h5458_4601;
  localparam logic [12:0] SF_LEN_RESET = 13'd4228;
  localparam logic [3*NUM_SC-1:0] SLOT_MAP_RESET = identity_map();

  logic [9:0]  word_addr;
  logic        awake;
  logic        start;
  logic        hit_id;
  logic        hit_config;
  logic        hit_ctrl;
  logic        hit_status;
  logic        hit_sf_len;
  logic        hit_sc_enable;
  logic        hit_slot_map;
  logic        hit_cfg_addr;
  logic        hit_cfg_data;
  logic        hit_local;
  logic        local_err;
  logic [31:0] local_rdata;
  logic [6:0]  cfg_reg;
  logic [2:0]  cfg_sc;
  logic        cfg_missing;
  logic        cfg_read_only;
  logic        cfg_err;

  // address decode
  assign word_addr = apb_paddr[11:2];
  // an access whose setup phase fell in the reset is taken up in the first cycle after it
  assign start = apb_psel && !request && !apb_pready && (!apb_penable || !awake);
  assign hit_id = word_addr == 10'h000;
  assign hit_config = word_addr == 10'h001;
  assign hit_ctrl = word_addr == 10'h002;
  assign hit_status = word_addr == 10'h003;
  assign hit_sf_len = word_addr == 10'h004;
  assign hit_sc_enable = word_addr == 10'h005;
  assign hit_slot_map = word_addr == 10'h006;
  assign hit_cfg_addr = word_addr == 10'h008;
  assign hit_cfg_data = word_addr == 10'h009;
  assign hit_local = hit_id || hit_config || hit_sf_len || hit_sc_enable || hit_slot_map || hit_cfg_addr;
  assign local_err = apb_pwrite && (hit_id || hit_config);

  always_comb begin
    local_rdata = '0;
    if (hit_id) begin
      local_rdata = ID_VALUE;
    end
    if (hit_config) begin
      local_rdata[3:0] = 4'(NUM_SC);
    end
    if (hit_sf_len) begin
      local_rdata[12:0] = sf_len;
    end
    if (hit_sc_enable) begin
      local_rdata[NUM_SC-1:0] = sc_enable;
    end
    if (hit_slot_map) begin
      local_rdata[3*NUM_SC-1:0] = slot_map;
    end
    if (hit_cfg_addr) begin
      local_rdata[6:0] = cfg_reg;
      local_rdata[10:8] = cfg_sc;
    end
  end

  // partition accesses refused without asking the core
  assign cfg_missing = (int'(cfg_sc) >= NUM_SC) || (cfg_reg > 7'h48);
  assign cfg_read_only = (cfg_reg == 7'h41) || (cfg_reg == 7'h43) || (cfg_reg == 7'h47) || (cfg_reg == 7'h48);
  assign cfg_err = cfg_missing || (apb_pwrite && cfg_read_only);

  // access state and local registers
  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      apb_prdata <= '0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      request <= 1'b0;
      sf_len <= SF_LEN_RESET;
      sc_enable <= '0;
      slot_map <= SLOT_MAP_RESET;
      cfg_reg <= '0;
      cfg_sc <= '0;
    end else begin
      apb_prdata <= '0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      if (request) begin
        if (core_down) begin
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b1;
          request <= 1'b0;
        end else if (done) begin
          apb_pready <= 1'b1;
          apb_pslverr <= done_err;
          request <= 1'b0;
          if (!request_write) begin
            apb_prdata <= {4'b0, done_rdata};
          end
          if (request_cfg && !done_err) begin
            cfg_reg <= cfg_reg + 7'd1;
          end
        end
      end else if (start) begin
        if (hit_local) begin
          apb_pready <= 1'b1;
          apb_pslverr <= local_err;
          if (!apb_pwrite) begin
            apb_prdata <= local_rdata;
          end
          if (apb_pwrite && hit_sf_len) begin
            sf_len <= apb_pwdata[12:0];
          end
          if (apb_pwrite && hit_sc_enable) begin
            sc_enable <= apb_pwdata[NUM_SC-1:0];
          end
          if (apb_pwrite && hit_slot_map) begin
            slot_map <= apb_pwdata[3*NUM_SC-1:0];
          end
          if (apb_pwrite && hit_cfg_addr) begin
            cfg_reg <= apb_pwdata[6:0];
            cfg_sc <= apb_pwdata[10:8];
          end
        end else if (hit_ctrl || hit_status || (hit_cfg_data && !cfg_err)) begin
          if (core_down) begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
          end else begin
            request <= 1'b1;
          end
        end else begin
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      awake <= 1'b0;
    end else begin
      awake <= 1'b1;
    end
  end

  // request held for the core while it is open
  always_ff @(posedge apb_pclk) begin
    if (start) begin
      request_arm <= hit_ctrl && apb_pwrite && apb_pwdata[0];
      request_status <= hit_status;
      request_cfg <= hit_cfg_data;
      request_write <= apb_pwrite;
      request_sc <= cfg_sc;
      request_addr <= cfg_reg;
      request_wdata <= apb_pwdata[27:0];
    end
  end

endmodule
