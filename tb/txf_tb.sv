`timescale 1ns / 1ps

module txf_tb;

  localparam int NUM_SC = 8;
  localparam int LANES = 8;
  localparam int AM_LEN = 4;
  localparam int BLOCK_WORDS = 128;
  localparam int BLOCK_BITS = 16384;
  localparam int LATENCY = 138;
  localparam int SF_LEAD = 164;
  localparam int SWAP_TO_SYMBOL = SF_LEAD + 2;
  localparam int SF_LEN_MIN = 516;
  localparam int ROUND_TRIP = 6;
  localparam int SYMBOL_RESET_CYCLES = 6;
  localparam int IRQ_SETTLE = 40;
  localparam int SHORT_RESET_WATCH = 64;
  localparam int HISTORY = 512;
  localparam int SLOTS = 4;
  localparam int ARM_WINDOW = 360;
  localparam int APB_TIMEOUT = 400;
  localparam int ERROR_LIMIT = 20;
  localparam int NEVER = 32'h7FFF_FFFF;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_CTRL = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_SF_LEN = 12'h010;
  localparam logic [11:0] ADDR_SC_ENABLE = 12'h014;
  localparam logic [11:0] ADDR_SLOT_MAP = 12'h018;
  localparam logic [11:0] ADDR_CFG_ADDR = 12'h020;
  localparam logic [11:0] ADDR_CFG_DATA = 12'h024;

  localparam int REG_CAL = 'h00;
  localparam int REG_FORMAT = 'h40;
  localparam int REG_ENABLE = 'h41;
  localparam int REG_PILOT_SEED = 'h42;
  localparam int REG_SF_LEN = 'h43;
  localparam int REG_CAL_LEN = 'h44;
  localparam int REG_ROUND_TRIP = 'h45;
  localparam int REG_STATUS = 'h46;
  localparam int REG_CHECK = 'h47;
  localparam int REG_ACTIVE = 'h48;

  localparam int QPSK = 0;
  localparam int QAM8 = 1;
  localparam int QAM16 = 2;

  localparam logic [31:0] ID_VALUE = 32'h5458_4601;
  localparam logic [23:0] IDENTITY_MAP = 24'hFAC688;

  localparam logic [5:0] ST_ARMED = 6'b000001;
  localparam logic [5:0] ST_SET = 6'b000010;
  localparam logic [5:0] ST_UNDERRUN = 6'b000100;
  localparam logic [5:0] ST_NOT_READY = 6'b001000;
  localparam logic [5:0] ST_BAD_CAL = 6'b010000;
  localparam logic [5:0] ST_BAD_COUNT = 6'b100000;
  localparam logic [5:0] ST_FAULTS = 6'b111000;

  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;
  logic [LANES*128-1:0] lane_data = '0;
  logic [LANES-1:0] lane_valid = '0;
  logic [LANES-1:0] lane_take;
  logic [NUM_SC*256-1:0] sym_data;
  logic [NUM_SC-1:0] sym_valid;
  logic [NUM_SC-1:0] sym_sf_start;
  logic apb_pclk = 1'b0;
  logic apb_presetn = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic irq;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [2*NUM_SC:0] scan_in = '0;
  logic [2*NUM_SC:0] scan_out;

  txf_top dut (.*);

  string test_name = "workload";
  real core_period = 1.0;
  real apb_period = 10.0;
  real apb_phase = 3.3;
  real watchdog_ns = 60000.0;
  int errors = 0;
  bit stop_run = 0;
  int cycle = 0;

  always @(posedge clk_core) cycle <= cycle + 1;

  // configuration slots
  int cfg_sf_len [SLOTS];
  logic [NUM_SC-1:0] cfg_enable [SLOTS];
  logic [23:0] cfg_map [SLOTS];
  int cfg_format [SLOTS][NUM_SC];
  logic [14:0] cfg_seed [SLOTS][NUM_SC];
  int cfg_cal_len [SLOTS][NUM_SC];
  logic [27:0] cfg_cal [SLOTS][NUM_SC][64];

  // superframe timeline
  bit timeline_known = 0;
  int active_slot = -1;
  int current_start = 0;
  int next_start = NEVER;
  int sf_pos = 0;
  int pending_slot [$];
  int pending_at [$];
  int superframes = 0;
  int active_set = 0;
  int judge_from = NEVER;
  int take_low_from = NEVER;
  bit in_core_reset = 1'b1;

  // subcarrier state
  int cal_index [NUM_SC];
  int run_left [NUM_SC];
  bit run_pilot [NUM_SC];
  logic [14:0] prbs [NUM_SC];
  logic [127:0] block [NUM_SC][BLOCK_WORDS];
  int bit_ptr [NUM_SC];
  bit probe [NUM_SC];
  int blocks_checked = 0;
  int cycles_checked = 0;

  // lane history
  bit hist_take [LANES][HISTORY];
  bit hist_valid [LANES][HISTORY];
  bit hist_used [LANES][HISTORY];
  int hist_cycle [LANES][HISTORY];
  logic [127:0] hist_word [LANES][HISTORY];
  int lane_count [LANES];
  int take_run [LANES];
  int take_check_from = NEVER;
  bit drop_pending [LANES];
  int drop_offset [LANES];
  int irq_mode = 0;

  // figures
  bit measure_latency = 0;
  int latency_min = NEVER;
  int latency_max = 0;
  int latency_samples = 0;
  int window_slot = -1;
  bit window_open = 0;
  bit window_done = 0;
  int window_cycles = 0;
  int valid_count [NUM_SC];
  realtime window_start_ns = 0.0;
  realtime window_end_ns = 0.0;
  logic [NUM_SC-1:0] window_enable = '0;

  function automatic void finish_run();
    real gbps;
    real slowest;
    if (window_done) begin
      slowest = 1.0e9;
      for (int s = 0; s < NUM_SC; s++) begin
        if (window_enable[s]) begin
          gbps = 128.0 * valid_count[s] / window_cycles;
          if (gbps < slowest) slowest = gbps;
        end
      end
      $display("FIGURE sc_line_gbps %0.1f", slowest);
      $display("FIGURE window_start_ns %0.1f", window_start_ns);
      $display("FIGURE window_end_ns %0.1f", window_end_ns);
    end
    if (measure_latency) begin
      if (latency_samples == 0) begin
        errors++;
        $display("ERROR %s: no block start was seen to measure latency", test_name);
      end else begin
        $display("FIGURE latency_cycles %0d", latency_max);
        if (latency_min != latency_max) begin
          errors++;
          $display("ERROR %s: latency varies from %0d to %0d cycles", test_name, latency_min, latency_max);
        end
      end
    end
    $display("note: %s checked %0d cycles, %0d superframes, %0d blocks", test_name, cycles_checked, superframes,
             blocks_checked);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR %s cycle %0d: %s", test_name, cycle, message);
    if (errors >= ERROR_LIMIT) stop_run = 1;
  endfunction

  // symbol mapping
  function automatic logic [3:0] pam2(logic b);
    return b ? 4'h1 : 4'hF;
  endfunction

  function automatic logic [3:0] pam4(logic high, logic low);
    case ({high, low})
      2'b00: return 4'hD;
      2'b01: return 4'hF;
      2'b11: return 4'h1;
      default: return 4'h3;
    endcase
  endfunction

  function automatic logic [1:0] unpam4(logic [3:0] level);
    case (level)
      4'hD: return 2'b00;
      4'hF: return 2'b01;
      4'h1: return 2'b11;
      default: return 2'b10;
    endcase
  endfunction

  function automatic logic [255:0] map_symbols(logic [127:0] bits, int format);
    logic [255:0] out;
    logic [7:0] u;
    // loops are kept rolled because unrolled copies make the Verilator build take minutes
    /* verilator unroll_disable */
    for (int k = 0; k < 16; k++) begin
      case (format)
        QPSK: begin
          u = 8'(bits >> (4 * k));
          out[16*k +: 16] = {pam2(u[3]), pam2(u[2]), pam2(u[1]), pam2(u[0])};
        end
        QAM8: begin
          u = 8'(bits >> (6 * k));
          out[16*k +: 16] = {pam2(u[5]), pam4(u[4], u[3]), pam2(u[2]), pam4(u[1], u[0])};
        end
        default: begin
          u = 8'(bits >> (8 * k));
          out[16*k +: 16] = {pam4(u[7], u[6]), pam4(u[5], u[4]), pam4(u[3], u[2]), pam4(u[1], u[0])};
        end
      endcase
    end
    return out;
  endfunction

  function automatic logic [127:0] demap_symbols(logic [255:0] symbols, int format);
    logic [127:0] bits = '0;
    logic [15:0] sym;
    /* verilator unroll_disable */
    for (int k = 0; k < 16; k++) begin
      sym = symbols[16*k +: 16];
      case (format)
        QPSK: bits[4*k +: 4] = {sym[15:12] == 4'h1, sym[11:8] == 4'h1, sym[7:4] == 4'h1, sym[3:0] == 4'h1};
        QAM8: bits[6*k +: 6] = {sym[15:12] == 4'h1, unpam4(sym[11:8]), sym[7:4] == 4'h1, unpam4(sym[3:0])};
        default: bits[8*k +: 8] = {unpam4(sym[15:12]), unpam4(sym[11:8]), unpam4(sym[7:4]), unpam4(sym[3:0])};
      endcase
    end
    return bits;
  endfunction

  function automatic logic [63:0] marker_bits(int w);
    case (w)
      0: return 64'h5A3C_96F0_0F69_C3A5;
      1: return 64'hA5C3_690F_F096_3C5A;
      2: return 64'h3C5A_F096_A5C3_0F69;
      default: return 64'hC3A5_0F69_5A3C_F096;
    endcase
  endfunction

  function automatic logic [63:0] pilot_bits(int s);
    logic [63:0] bits;
    logic [14:0] r = prbs[s];
    logic b;
    /* verilator unroll_disable */
    for (int j = 0; j < 64; j++) begin
      b = r[14] ^ r[13];
      bits[j] = b;
      r = {r[13:0], b};
    end
    prbs[s] = r;
    return bits;
  endfunction

  function automatic int bits_per_cycle(int format);
    case (format)
      QPSK: return 64;
      QAM8: return 96;
      default: return 128;
    endcase
  endfunction

  // interleaver and encoder words
  function automatic int bitrev7(int i);
    int r = 0;
    /* verilator unroll_disable */
    for (int b = 0; b < 7; b++) r |= ((i >> b) & 1) << (6 - b);
    return r;
  endfunction

  function automatic logic [127:0] ror128(logic [127:0] x, int n);
    if (n == 0) return x;
    return (x >> n) | (x << (128 - n));
  endfunction

  function automatic logic [127:0] lane_word(int lane, int count, int stamp);
    logic [63:0] mix;
    mix = ({32'(count), 32'(lane)} + 64'd1) * 64'h9E37_79B9_7F4A_7C15;
    mix = mix ^ (mix >> 29);
    return {mix, 8'(lane), 24'(count), 32'(stamp)};
  endfunction

  function automatic int slot_lane(int slot, int s);
    return int'(cfg_map[slot][3*s +: 3]);
  endfunction

  function automatic void fetch_block(int s, int p);
    logic [127:0] words [BLOCK_WORDS];
    int lane = slot_lane(active_slot, s);
    int c;
    int idx;
    bit reported = 0;
    /* verilator unroll_disable */
    for (int j = 0; j < BLOCK_WORDS; j++) begin
      c = p - LATENCY + j;
      idx = c & (HISTORY - 1);
      words[j] = '0;
      if (c < 0 || hist_cycle[lane][idx] != c || !hist_take[lane][idx]) begin
        if (!reported)
          fail($sformatf("sc %0d block starting in cycle %0d: lane %0d has no take in cycle %0d (word %0d)", s, p,
                         lane, c, j));
        reported = 1;
      end else begin
        if (hist_used[lane][idx] && !reported) begin
          fail($sformatf("sc %0d block starting in cycle %0d: take of lane %0d in cycle %0d already used", s, p,
                         lane, c));
          reported = 1;
        end
        hist_used[lane][idx] = 1;
        if (hist_valid[lane][idx]) words[j] = hist_word[lane][idx];
      end
    end
    /* verilator unroll_disable */
    for (int i = 0; i < BLOCK_WORDS; i++) block[s][i] = ror128(words[bitrev7(i)], i);
    bit_ptr[s] = 0;
    blocks_checked++;
  endfunction

  function automatic logic [127:0] payload_bits(int s, int n, int t);
    logic [127:0] bits = '0;
    logic [127:0] chunk;
    int got = 0;
    int take;
    int offset;
    while (got < n) begin
      if (bit_ptr[s] >= BLOCK_BITS) begin
        fetch_block(s, t);
        if (got == 0) probe[s] = 1;
      end
      offset = bit_ptr[s] & 127;
      take = n - got;
      if (take > 128 - offset) take = 128 - offset;
      chunk = block[s][bit_ptr[s] >> 7] >> offset;
      if (take < 128) chunk = chunk & ((128'd1 << take) - 128'd1);
      bits = bits | (chunk << got);
      got += take;
      bit_ptr[s] += take;
    end
    return bits;
  endfunction

  function automatic logic [255:0] next_symbols(int s, int t);
    logic [27:0] entry;
    int format = cfg_format[active_slot][s];
    if (sf_pos < AM_LEN) return map_symbols({64'd0, marker_bits(sf_pos)}, QPSK);
    if (run_left[s] == 0) begin
      if (cal_index[s] < cfg_cal_len[active_slot][s]) begin
        entry = cfg_cal[active_slot][s][cal_index[s]];
        cal_index[s]++;
        run_left[s] = int'(entry[12:0]);
        run_pilot[s] = entry[13];
      end else begin
        run_left[s] = NEVER;
        run_pilot[s] = 1;
      end
    end
    run_left[s]--;
    if (run_pilot[s]) return map_symbols({64'd0, pilot_bits(s)}, QPSK);
    return map_symbols(payload_bits(s, bits_per_cycle(format), t), format);
  endfunction

  function automatic void start_superframe(int t);
    /* verilator unroll_disable */
    for (int s = 0; s < NUM_SC; s++) begin
      if (active_slot >= 0 && cfg_enable[active_slot][s] && bit_ptr[s] != BLOCK_BITS)
        fail($sformatf("bench calendar of sc %0d ends inside a block", s));
    end
    if (pending_slot.size() > 0 && (pending_at[0] == t || pending_at[0] < 0)) begin
      for (int s = 0; s < NUM_SC; s++) bit_ptr[s] = BLOCK_BITS;
      active_slot = pending_slot.pop_front();
      void'(pending_at.pop_front());
      active_set ^= 1;
      if (active_slot == window_slot && !window_open && !window_done) begin
        window_open = 1;
        window_cycles = 0;
        window_enable = cfg_enable[active_slot];
        window_start_ns = $realtime;
        for (int s = 0; s < NUM_SC; s++) valid_count[s] = 0;
      end
    end else if (pending_slot.size() > 0 && pending_at[0] < t) begin
      fail($sformatf("bench lost the change due in cycle %0d", pending_at[0]));
      void'(pending_slot.pop_front());
      void'(pending_at.pop_front());
    end
    current_start = t;
    sf_pos = 0;
    next_start = t + cfg_sf_len[active_slot];
    /* verilator unroll_disable */
    for (int s = 0; s < NUM_SC; s++) begin
      cal_index[s] = 0;
      run_left[s] = 0;
      prbs[s] = cfg_seed[active_slot][s];
    end
    superframes++;
  endfunction

  function automatic void score_cycle(int t);
    logic [255:0] expected;
    logic [255:0] seen;
    logic [127:0] bits;
    bit enabled;
    int stamp;
    if (!timeline_known && pending_slot.size() > 0 && pending_at[0] < 0 && sym_sf_start != '0) begin
      timeline_known = 1;
      next_start = t;
    end
    if (timeline_known && t == next_start) start_superframe(t);
    /* verilator unroll_disable */
    for (int s = 0; s < NUM_SC; s++) begin
      enabled = timeline_known && active_slot >= 0 && cfg_enable[active_slot][s];
      expected = '0;
      if (enabled) expected = next_symbols(s, t);
      seen = sym_data[256*s +: 256];
      if (sym_valid[s] !== enabled)
        fail($sformatf("sc %0d sym_valid %0b, expected %0b (superframe cycle %0d)", s, sym_valid[s], enabled, sf_pos));
      if (sym_sf_start[s] !== (enabled && sf_pos == 0))
        fail($sformatf("sc %0d sym_sf_start %0b, expected %0b (superframe cycle %0d)", s, sym_sf_start[s],
                       enabled && sf_pos == 0, sf_pos));
      if (seen !== expected)
        fail($sformatf("sc %0d sym_data in superframe cycle %0d\n  expected %064h\n  seen     %064h", s, sf_pos,
                       expected, seen));
      if (probe[s]) begin
        probe[s] = 0;
        if (measure_latency && sym_valid[s]) begin
          bits = demap_symbols(seen, cfg_format[active_slot][s]);
          stamp = int'(bits[31:0]);
          if (t - stamp < latency_min) latency_min = t - stamp;
          if (t - stamp > latency_max) latency_max = t - stamp;
          latency_samples++;
        end
      end
      if (window_open && sym_valid[s]) valid_count[s]++;
    end
    if (window_open) window_cycles++;
    if (timeline_known) sf_pos++;
    cycles_checked++;
  endfunction

  // encoder model
  function automatic void drive_lanes(int t);
    int idx = t & (HISTORY - 1);
    bit valid;
    logic [127:0] word;
    /* verilator unroll_disable */
    for (int l = 0; l < LANES; l++) begin
      if (lane_take[l] === 1'b1) begin
        word = lane_word(l, lane_count[l], t);
        lane_count[l]++;
        valid = 1;
        if (drop_pending[l] && take_run[l] % BLOCK_WORDS == drop_offset[l]) begin
          valid = 0;
          word = ~word;
          drop_pending[l] = 0;
          irq_mode = 1;
        end
        take_run[l]++;
      end else begin
        take_run[l] = 0;
        valid = ((t + l) % 3) == 0;
        word = ~lane_word(l, t, t);
      end
      hist_take[l][idx] = lane_take[l] === 1'b1;
      hist_valid[l][idx] = valid;
      hist_used[l][idx] = 0;
      hist_cycle[l][idx] = t;
      hist_word[l][idx] = word;
      lane_valid[l] = valid;
      lane_data[128*l +: 128] = word;
    end
  endfunction

  function automatic void check_takes(int t);
    int c = t - LATENCY;
    int idx = c & (HISTORY - 1);
    if (c < take_check_from) return;
    /* verilator unroll_disable */
    for (int l = 0; l < LANES; l++) begin
      if (hist_cycle[l][idx] == c && hist_take[l][idx] && !hist_used[l][idx])
        fail($sformatf("lane %0d take in cycle %0d serves no block", l, c));
    end
  endfunction

  always @(negedge clk_core) begin
    drive_lanes(cycle);
    if (in_core_reset && cycle >= take_low_from && lane_take != '0)
      fail($sformatf("lane_take %02h during core reset", lane_take));
    if (cycle >= judge_from) begin
      score_cycle(cycle);
      if (irq_mode == 0 && irq !== 1'b0) fail("irq set without an underrun");
      if (irq_mode == 2 && irq !== 1'b1) fail("irq low while an underrun flag is set");
    end
    check_takes(cycle);
  end

  // apb monitor
  int apb_reset_edges = 0;
  bit apb_judge = 0;

  always @(negedge apb_pclk) begin
    if (!apb_presetn) begin
      if (apb_reset_edges >= 2) begin
        apb_judge = 1;
        if (apb_pready !== 1'b0) fail("apb_pready high during APB reset");
      end
    end
    if (apb_judge && !(apb_psel && apb_penable && apb_pready && !apb_pwrite) && apb_prdata !== '0)
      fail($sformatf("apb_prdata %08h outside a read completion", apb_prdata));
  end

  always @(posedge apb_pclk) apb_reset_edges <= apb_presetn ? 0 : apb_reset_edges + 1;

  // apb master
  int apb_posted = 0;
  int apb_served = 0;
  bit apb_in_access = 0;
  bit post_write = 0;
  logic [11:0] post_addr = '0;
  logic [31:0] post_wdata = '0;
  bit post_judge = 0;
  bit post_quick = 0;
  bit post_expect_error = 0;
  logic [31:0] post_expected = '0;
  logic [31:0] post_mask = '0;
  logic [31:0] served_rdata = '0;
  bit served_err = 0;

  function automatic bit core_bound(logic [11:0] addr);
    return addr[11:2] == ADDR_CTRL[11:2] || addr[11:2] == ADDR_STATUS[11:2] || addr[11:2] == ADDR_CFG_DATA[11:2];
  endfunction

  initial begin : apb_driver
    realtime free_at = -1.0;
    int waits;
    forever begin
      wait (apb_posted != apb_served);
      if ($realtime != free_at) @(posedge apb_pclk);
      apb_psel <= 1'b1;
      apb_penable <= 1'b0;
      apb_pwrite <= post_write;
      apb_paddr <= post_addr;
      apb_pwdata <= post_write ? post_wdata : 32'h0;
      @(posedge apb_pclk);
      apb_penable <= 1'b1;
      apb_in_access = 1;
      waits = 0;
      forever begin
        @(negedge apb_pclk or negedge apb_presetn);
        if (!apb_presetn || apb_pready === 1'b1) break;
        waits++;
        if (waits > APB_TIMEOUT) begin
          fail($sformatf("APB access to %03h never completed", apb_paddr));
          break;
        end
      end
      apb_in_access = 0;
      if (!apb_presetn) begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        served_rdata = '0;
        served_err = 1;
        free_at = -1.0;
      end else begin
        served_rdata = apb_prdata;
        served_err = apb_pslverr === 1'b1;
        @(posedge apb_pclk);
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
        apb_pwrite <= 1'b0;
        apb_pwdata <= 32'h0;
        free_at = $realtime;
      end
      if (apb_presetn && (post_quick || !core_bound(post_addr)) && waits != 0)
        fail($sformatf("APB access to %03h took %0d wait cycles, expected none", post_addr, waits));
      if (post_judge && served_err != post_expect_error)
        fail($sformatf("APB %s %03h: pslverr %0b, expected %0b", post_write ? "write" : "read", post_addr, served_err,
                       post_expect_error));
      else if (post_judge && !post_write && !served_err && (served_rdata & post_mask) !== (post_expected & post_mask))
        fail($sformatf("APB read %03h = %08h, expected %08h (mask %08h)", post_addr, served_rdata, post_expected,
                       post_mask));
      apb_served++;
    end
  end

  task automatic apb_post(bit write, logic [11:0] addr, logic [31:0] wdata, bit judge = 0, bit expect_error = 0,
                          logic [31:0] expected = '0, logic [31:0] mask = '0, bit quick = 0);
    post_quick = quick;
    post_write = write;
    post_addr = addr;
    post_wdata = wdata;
    post_judge = judge;
    post_expect_error = expect_error;
    post_expected = expected;
    post_mask = mask;
    apb_posted++;
  endtask

  task automatic apb_collect(output logic [31:0] rdata, output bit err);
    wait (apb_served == apb_posted);
    rdata = served_rdata;
    err = served_err;
  endtask

  task automatic apb_access(bit write, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] rdata,
                            output bit err);
    apb_post(write, addr, wdata);
    apb_collect(rdata, err);
  endtask

  task automatic apb_write(logic [11:0] addr, logic [31:0] data, bit expect_error = 0, bit quick = 0);
    apb_post(1, addr, data, 1, expect_error, '0, '0, quick);
    wait (apb_served == apb_posted);
  endtask

  task automatic apb_check(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF,
                           bit expect_error = 0, bit quick = 0);
    apb_post(0, addr, 32'h0, 1, expect_error, expected, mask, quick);
    wait (apb_served == apb_posted);
  endtask

  task automatic cfg_point(int sc, int register);
    apb_write(ADDR_CFG_ADDR, 32'((sc << 8) | register));
  endtask

  task automatic cfg_write(int sc, int register, logic [27:0] data, bit expect_error = 0);
    cfg_point(sc, register);
    apb_write(ADDR_CFG_DATA, {4'h0, data}, expect_error);
  endtask

  task automatic cfg_check(int sc, int register, logic [27:0] expected, logic [27:0] mask = 28'hFFF_FFFF);
    cfg_point(sc, register);
    apb_check(ADDR_CFG_DATA, {4'h0, expected}, {4'hF, mask});
  endtask

  task automatic status_check(logic [5:0] expected, logic [5:0] mask);
    apb_check(ADDR_STATUS, {26'd0, expected}, {26'd0, mask});
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk_core);
  endtask

  task automatic wait_until_cycle(int t);
    while (cycle < t) @(posedge clk_core);
  endtask

  // configuration set-up
  function automatic logic [23:0] lanes(int l0, int l1, int l2, int l3, int l4, int l5, int l6, int l7);
    return {3'(l7), 3'(l6), 3'(l5), 3'(l4), 3'(l3), 3'(l2), 3'(l1), 3'(l0)};
  endfunction

  // maps 0 to 7 together pair every subcarrier with every lane
  function automatic logic [23:0] lane_map(int k);
    logic [23:0] map;
    for (int s = 0; s < NUM_SC; s++) map[3*s +: 3] = 3'((3 * s + k) % LANES);
    return map;
  endfunction

  function automatic void set_frame(int slot, int sf_len, logic [NUM_SC-1:0] enable, logic [23:0] map);
    cfg_sf_len[slot] = sf_len;
    cfg_enable[slot] = enable;
    cfg_map[slot] = map;
    for (int s = 0; s < NUM_SC; s++) begin
      cfg_format[slot][s] = QPSK;
      cfg_seed[slot][s] = '0;
      cfg_cal_len[slot][s] = 0;
    end
  endfunction

  function automatic int split_run(int left, int runs_left, int salt);
    int length;
    if (runs_left <= 1) return left;
    length = left / runs_left;
    if (salt % 3 != 0) length = (salt % 2 == 0) ? length + length / 4 : length - length / 4;
    if (length < 1) length = 1;
    if (length > left - (runs_left - 1)) length = left - (runs_left - 1);
    return length;
  endfunction

  function automatic void set_sc(int slot, int s, int format, int seed, int data_cycles, int pilot_runs);
    int data_left = data_cycles;
    int pilot_left = cfg_sf_len[slot] - AM_LEN - data_cycles;
    bit pilot_first = (s % 2 == 1) && pilot_runs > 0;
    int data_runs = pilot_runs == 0 ? 1 : (pilot_first ? pilot_runs : pilot_runs + 1);
    int n = 0;
    int length;
    bit pilot;
    cfg_format[slot][s] = format;
    cfg_seed[slot][s] = 15'(seed);
    /* verilator unroll_disable */
    for (int k = 0; k < data_runs + pilot_runs; k++) begin
      pilot = pilot_first ? (k % 2 == 0) : (k % 2 == 1);
      if (pilot) begin
        length = split_run(pilot_left, pilot_runs - k / 2, s + k);
        pilot_left -= length;
      end else begin
        length = split_run(data_left, data_runs - k / 2, s + k + 1);
        data_left -= length;
      end
      cfg_cal[slot][s][n] = {14'(97 * s + 13 * n + 5 * slot), pilot, 13'(length)};
      n++;
    end
    cfg_cal_len[slot][s] = n;
  endfunction

  task automatic program_top(int slot);
    apb_write(ADDR_SF_LEN, 32'(cfg_sf_len[slot]));
    apb_write(ADDR_SC_ENABLE, 32'(cfg_enable[slot]));
    apb_write(ADDR_SLOT_MAP, {8'h0, cfg_map[slot]});
  endtask

  task automatic program_partition(int slot, int s);
    cfg_write(s, REG_FORMAT, 28'(cfg_format[slot][s]));
    cfg_write(s, REG_PILOT_SEED, 28'(cfg_seed[slot][s]));
    cfg_point(s, REG_CAL);
    /* verilator unroll_disable */
    for (int k = 0; k < cfg_cal_len[slot][s]; k++) apb_write(ADDR_CFG_DATA, {4'h0, cfg_cal[slot][s][k]});
    cfg_write(s, REG_CAL_LEN, 28'(cfg_cal_len[slot][s]));
  endtask

  task automatic program_change(int slot);
    program_top(slot);
    /* verilator unroll_disable */
    for (int s = 0; s < NUM_SC; s++) begin
      if (cfg_enable[slot][s]) program_partition(slot, s);
    end
  endtask

  // arm timing
  function automatic int slot_at(int start);
    int slot = active_slot;
    for (int k = 0; k < pending_at.size(); k++) begin
      if (pending_at[k] >= 0 && pending_at[k] <= start) slot = pending_slot[k];
    end
    return slot;
  endfunction

  function automatic int first_start_after(int t);
    int start = current_start;
    while (start - SWAP_TO_SYMBOL <= t) start += cfg_sf_len[slot_at(start)];
    return start;
  endfunction

  task automatic wait_arm_window();
    int start;
    if (!timeline_known) return;
    forever begin
      start = first_start_after(cycle);
      if (start - SWAP_TO_SYMBOL - cycle >= ARM_WINDOW) break;
      wait_until_cycle(start - SWAP_TO_SYMBOL + 2);
    end
  endtask

  task automatic wait_after_swap_point(int delay);
    int start;
    if (!timeline_known) return;
    start = first_start_after(cycle);
    wait_until_cycle(start - SWAP_TO_SYMBOL + delay);
  endtask

  task automatic arm(int slot);
    logic [31:0] rdata;
    bit err;
    int issued;
    int start;
    wait_arm_window();
    issued = cycle;
    apb_access(1, ADDR_CTRL, 32'h1, rdata, err);
    if (err) begin
      fail($sformatf("arm of configuration %0d refused", slot));
      return;
    end
    if (!timeline_known) begin
      if (pending_slot.size() > 0) fail("bench armed twice before the first superframe");
      pending_at.push_back(-1);
    end else begin
      start = first_start_after(issued);
      if (start - SWAP_TO_SYMBOL <= cycle)
        fail($sformatf("arm took cycles %0d to %0d, across the swap due in cycle %0d", issued, cycle,
                       start - SWAP_TO_SYMBOL));
      pending_at.push_back(start);
    end
    pending_slot.push_back(slot);
    $display("note: arm of configuration %0d accepted in %0d cycles, due at symbol cycle %0d", slot, cycle - issued,
             pending_at[pending_at.size()-1]);
  endtask

  task automatic arm_refused(logic [5:0] expected, logic [5:0] mask);
    logic [31:0] rdata;
    bit err;
    apb_access(1, ADDR_CTRL, 32'h1, rdata, err);
    if (!err) fail("arm accepted, expected a refusal");
    status_check(expected, mask | ST_ARMED);
  endtask

  task automatic apply_change(int slot);
    program_change(slot);
    arm(slot);
  endtask

  task automatic wait_change_applied();
    while (pending_slot.size() > 0) @(posedge clk_core);
  endtask

  task automatic wait_superframes(int n);
    int target = superframes + n;
    while (superframes < target) @(posedge clk_core);
  endtask

  function automatic void close_window();
    window_open = 0;
    window_done = 1;
    window_end_ns = $realtime;
  endfunction

  // resets
  function automatic void core_reset_begin();
    in_core_reset = 1;
    timeline_known = 0;
    active_slot = -1;
    next_start = NEVER;
    pending_slot.delete();
    pending_at.delete();
    active_set = 0;
    judge_from = cycle + SYMBOL_RESET_CYCLES;
    take_low_from = cycle + 1;
    take_check_from = NEVER;
    irq_mode = 0;
    for (int s = 0; s < NUM_SC; s++) begin
      bit_ptr[s] = BLOCK_BITS;
      probe[s] = 0;
    end
  endfunction

  function automatic void core_reset_end();
    in_core_reset = 0;
    take_check_from = cycle + 1;
  endfunction

  task automatic reset_both();
    rst_core_n = 1'b0;
    apb_presetn = 1'b0;
    core_reset_begin();
    // a reset low from time zero gives the synchronizer no falling edge, so it clears at the first
    // clock edge and lane_take only at the second; netlist runs start from random states
    take_low_from = cycle + 3;
    #(41.3);
    apb_presetn = 1'b1;
    #(13.7);
    rst_core_n = 1'b1;
    core_reset_end();
    $asserton(0, dut);
    wait_cycles(4);
  endtask

  task automatic check_active(int s, int slot);
    logic [27:0] expected;
    expected = {24'd0, 2'(cfg_format[slot][s]), cfg_enable[slot][s], 1'(active_set)};
    cfg_check(s, REG_ACTIVE, expected, cfg_enable[slot][s] ? 28'hF : 28'h3);
  endtask

  // tests
  task automatic test_workload();
    set_frame(0, 4228, 8'hFF, lane_map(3));
    /* verilator unroll_disable */
    for (int s = 0; s < NUM_SC; s++) set_sc(0, s, QAM16, 'h1357 + 'h0911 * s, 4096, 1 + s % 3);
    measure_latency = 1;
    window_slot = 0;
    apply_change(0);
    wait_change_applied();
    wait_superframes(3);
    close_window();
    status_check(ST_SET, ST_SET | ST_ARMED | ST_UNDERRUN);
  endtask

  task automatic test_latency(int format);
    int sf_len = format == QPSK ? 580 : 1124;
    set_frame(0, sf_len, 8'hFF, lane_map(format == QPSK ? 5 : 7));
    /* verilator unroll_disable */
    for (int s = 0; s < NUM_SC; s++) set_sc(0, s, format, 'h2468 + 'h1111 * s, format == QPSK ? 512 : 1024, 1 + s % 2);
    measure_latency = 1;
    apply_change(0);
    wait_change_applied();
    wait_superframes(format == QPSK ? 3 : 2);
  endtask

  task automatic test_change();
    int lengths [3] = '{580, 612, 548};
    set_frame(0, lengths[0], 8'hFF, lane_map(0));
    set_frame(1, lengths[1], 8'hFF, lane_map(2));
    set_frame(2, lengths[2], 8'hFF, lane_map(6));
    /* verilator unroll_disable */
    for (int k = 0; k < 3; k++) begin
      for (int s = 0; s < NUM_SC; s++) begin
        set_sc(k, s, (s + k * (1 + s % 2)) % 3, 'h0101 * (k + 1) + 'h0777 * s, 512, 1 + (s + k) % 3);
      end
    end

    // sc 0 gets two calendar entries in the second change after three in the first, so that after
    // the second swap the finished walk's index points at the last entry of the new shadow
    cfg_cal[1][0][0] = {14'(5), 1'b1, 13'd96};
    cfg_cal[1][0][1] = {14'(18), 1'b0, 13'd512};
    cfg_cal_len[1][0] = 2;

    /* verilator unroll_disable */
    for (int k = 0; k < 3; k++) begin
      apply_change(k);
      wait_change_applied();
      wait_superframes(1);
      status_check(active_set[0] ? ST_SET : 6'd0, ST_SET | ST_ARMED);
      cfg_check(0, REG_CHECK, 28'({13'd512, 13'(lengths[k] - AM_LEN)}), 28'h3FF_FFFF);
    end
    check_active(3, 2);
    check_active(6, 2);
  endtask

  task automatic test_enable_change();
    set_frame(0, 580, 8'h2D, lanes(0, 1, 2, 3, 4, 5, 6, 7));
    set_frame(1, 612, 8'h96, lanes(6, 3, 1, 2, 0, 5, 4, 7));
    set_frame(2, 548, 8'h1B, lanes(4, 2, 7, 0, 6, 1, 3, 5));
    /* verilator unroll_disable */
    for (int k = 0; k < 3; k++) begin
      for (int s = 0; s < NUM_SC; s++) set_sc(k, s, (s + 2 * k) % 3, 'h0345 * (k + 1) + 'h0123 * s, 512, 1 + s % 2);
    end
    /* verilator unroll_disable */
    for (int k = 0; k < 3; k++) begin
      apply_change(k);
      wait_change_applied();
      wait_superframes(1);
    end
    check_active(5, 2);
    check_active(2, 2);
    check_active(0, 2);
    cfg_check(5, REG_ENABLE, 28'd0);
    cfg_check(5, REG_STATUS, 28'd0, 28'h8);
    status_check(6'd0, ST_FAULTS | ST_ARMED);
  endtask

  task automatic drop_words(logic [LANES-1:0] lanes_hit, int offset, int step);
    for (int l = 0; l < LANES; l++) begin
      drop_offset[l] = (offset + step * l) % BLOCK_WORDS;
      drop_pending[l] = lanes_hit[l];
    end
    while (drop_pending.or() != 0) @(posedge clk_core);
    wait_cycles(IRQ_SETTLE);
    irq_mode = 2;
  endtask

  task automatic test_underrun();
    set_frame(0, 580, 8'hFF, lane_map(4));
    /* verilator unroll_disable */
    for (int s = 0; s < NUM_SC; s++) set_sc(0, s, s % 3 == 0 ? QAM8 : QAM16, 'h0B0B + 'h0313 * s, 512, 1 + s % 2);
    apply_change(0);
    wait_change_applied();
    wait_superframes(1);

    // dropped word mid-burst
    drop_words(8'(1 << slot_lane(0, 4)), 60, 0);
    status_check(ST_UNDERRUN, ST_UNDERRUN | ST_ARMED);
    cfg_check(4, REG_STATUS, 28'h8, 28'h8);
    cfg_check(1, REG_STATUS, 28'h0, 28'h8);
    wait_superframes(1);

    // clear through STATUS
    irq_mode = 1;
    apb_write(ADDR_STATUS, 32'h4);
    wait_cycles(IRQ_SETTLE);
    irq_mode = 0;
    status_check(6'd0, ST_UNDERRUN);
    cfg_check(4, REG_STATUS, 28'h0, 28'h8);

    // dropped word on every lane, cleared one partition at a time
    drop_words(8'hFF, 0, 37);
    /* verilator unroll_disable */
    for (int s = 0; s < NUM_SC; s++) begin
      cfg_check(s, REG_STATUS, 28'h8, 28'h8);
      if (s == NUM_SC - 1) irq_mode = 1;
      cfg_write(s, REG_STATUS, 28'h8);
      cfg_check(s, REG_STATUS, 28'h0, 28'h8);
    end
    wait_cycles(IRQ_SETTLE);
    irq_mode = 0;
    status_check(6'd0, ST_UNDERRUN);
    wait_superframes(1);
  endtask

  task automatic readback_partition(int slot, int s);
    cfg_point(s, REG_FORMAT);
    apb_check(ADDR_CFG_DATA, 32'(cfg_format[slot][s]));
    apb_check(ADDR_CFG_DATA, 32'(cfg_enable[slot][s]));
    apb_check(ADDR_CFG_DATA, 32'(cfg_seed[slot][s]));
    apb_check(ADDR_CFG_DATA, 32'(cfg_sf_len[slot]));
    apb_check(ADDR_CFG_DATA, 32'(cfg_cal_len[slot][s]));
    cfg_point(s, REG_CAL);
    /* verilator unroll_disable */
    for (int k = 0; k < cfg_cal_len[slot][s]; k++) apb_check(ADDR_CFG_DATA, {4'h0, cfg_cal[slot][s][k]});
  endtask

  task automatic cal_len_probe(int s, int cal_len, logic [2:0] faults, logic [25:0] check);
    cfg_write(s, REG_CAL_LEN, 28'(cal_len));
    apb_check(ADDR_CFG_DATA, 32'(ROUND_TRIP));
    apb_check(ADDR_CFG_DATA, {29'd0, faults}, 32'h7);
    apb_check(ADDR_CFG_DATA, {6'd0, check}, 32'h3FF_FFFF);
  endtask

  task automatic test_arm_refuse();
    logic [31:0] rdata;
    bit err;
    int start;
    logic [27:0] entry;
    set_frame(0, 580, 8'h05, IDENTITY_MAP);
    set_sc(0, 0, QAM16, 'h0042, 512, 1);
    set_sc(0, 2, QAM8, 'h0077, 512, 2);
    apply_change(0);
    wait_change_applied();

    set_frame(1, 772, 8'hFF, lane_map(1));
    /* verilator unroll_disable */
    for (int s = 0; s < NUM_SC; s++) set_sc(1, s, s % 3, 'h3131 + 'h0505 * s, 512, 1 + s % 3);
    program_change(1);

    // two enabled subcarriers on one lane
    apb_write(ADDR_SLOT_MAP, {8'h0, cfg_map[1][23:21], cfg_map[1][14:12], cfg_map[1][17:0]});
    arm_refused(6'd0, ST_FAULTS);
    apb_write(ADDR_SLOT_MAP, {8'h0, cfg_map[1]});
    readback_partition(1, 0);

    // calendar longer than the superframe in the last partition
    entry = cfg_cal[1][7][0];
    entry[12:0] = entry[12:0] + 13'd512;
    cfg_write(7, REG_CAL, entry);
    cfg_write(7, REG_CAL_LEN, 28'(cfg_cal_len[1][7]));
    arm_refused(ST_BAD_CAL, ST_FAULTS);
    cfg_check(7, REG_STATUS, 28'h2, 28'h7);
    cfg_check(7, REG_CHECK, 28'({13'd512, 13'd1280}), 28'h3FF_FFFF);

    // calendar that matches the superframe only modulo 8192
    entry = cfg_cal[1][7][0];
    entry[12:0] = 13'd8191;
    cfg_write(7, REG_CAL, entry);
    entry = cfg_cal[1][7][2];
    entry[12:0] = cfg_cal[1][7][0][12:0] + cfg_cal[1][7][2][12:0] + 13'd1;
    cfg_write(7, REG_CAL + 2, entry);
    cfg_write(7, REG_CAL_LEN, 28'(cfg_cal_len[1][7]));
    arm_refused(ST_BAD_CAL, ST_FAULTS);
    cfg_check(7, REG_CHECK, 28'({13'd512, 13'd8191}), 28'h3FF_FFFF);
    cfg_write(7, REG_CAL, cfg_cal[1][7][0]);
    cfg_write(7, REG_CAL + 2, cfg_cal[1][7][2]);
    cfg_write(7, REG_CAL_LEN, 28'(cfg_cal_len[1][7]));
    cfg_check(7, REG_STATUS, 28'h0, 28'h7);

    // data count not a multiple of 512
    entry = cfg_cal[1][0][0];
    cfg_write(0, REG_CAL, {entry[27:13], entry[12:0] - 13'd32});
    entry = cfg_cal[1][0][1];
    cfg_write(0, REG_CAL + 1, {entry[27:13], entry[12:0] + 13'd32});
    cfg_write(0, REG_CAL_LEN, 28'(cfg_cal_len[1][0]));
    arm_refused(ST_BAD_COUNT, ST_FAULTS);
    cfg_check(0, REG_STATUS, 28'h4, 28'h7);
    cfg_point(0, REG_CAL);
    apb_write(ADDR_CFG_DATA, {4'h0, cfg_cal[1][0][0]});
    apb_write(ADDR_CFG_DATA, {4'h0, cfg_cal[1][0][1]});
    cfg_write(0, REG_CAL_LEN, 28'(cfg_cal_len[1][0]));

    // zero-length entry and reserved format
    cfg_write(0, REG_CAL + cfg_cal_len[1][0], 28'h0);
    cfg_write(0, REG_CAL_LEN, 28'(cfg_cal_len[1][0] + 1));
    arm_refused(ST_BAD_CAL, ST_FAULTS);
    cfg_check(0, REG_STATUS, 28'h2, 28'h7);

    // while a new walk runs, the zero entry of the last complete walk still counts
    cfg_write(0, REG_CAL + 63, 28'h0);
    cfg_write(0, REG_CAL_LEN, 28'd64);
    apb_access(0, ADDR_STATUS, 32'h0, rdata, err);
    if (err || (rdata & 32'(ST_BAD_CAL)) == 0)
      fail($sformatf("STATUS %02h during a calendar walk after a zero entry, expected bad calendar", rdata[5:0]));
    if ((rdata & 32'(ST_NOT_READY)) == 0) $display("note: STATUS read came after the walk");
    cfg_write(0, REG_CAL_LEN, 28'(cfg_cal_len[1][0]));
    cfg_write(0, REG_FORMAT, 28'd3);
    wait_cycles(8);
    arm_refused(ST_BAD_CAL, ST_FAULTS);
    cfg_write(0, REG_FORMAT, 28'(cfg_format[1][0]));
    wait_cycles(8);

    // empty and oversized calendars in every partition
    /* verilator unroll_disable */
    for (int s = 0; s < NUM_SC; s++) cal_len_probe(s, 0, 3'b110, 26'd0);
    arm_refused(ST_BAD_CAL | ST_BAD_COUNT, ST_FAULTS);
    /* verilator unroll_disable */
    for (int s = 0; s < NUM_SC; s++) cal_len_probe(s, 65, 3'b110, 26'd0);
    arm_refused(ST_BAD_CAL | ST_BAD_COUNT, ST_FAULTS);
    /* verilator unroll_disable */
    for (int s = 0; s < NUM_SC; s++) cal_len_probe(s, cfg_cal_len[1][s], 3'b000, {13'd512, 13'd768});

    // short superframe with nothing enabled
    apb_write(ADDR_SF_LEN, 32'(SF_LEN_MIN - 1));
    apb_write(ADDR_SC_ENABLE, 32'h0);
    arm_refused(6'd0, ST_FAULTS);
    program_top(1);

    arm(1);
    start = pending_at[0];

    // arm right after the swap without a rewrite
    wait_until_cycle(start - SWAP_TO_SYMBOL + 2);
    arm_refused(ST_NOT_READY, ST_NOT_READY);
    wait_change_applied();
    wait_superframes(1);
    status_check(active_set[0] ? ST_SET : 6'd0, ST_SET | ST_ARMED);
  endtask

  task automatic test_arm_races();
    logic [31:0] rdata;
    bit err;
    int start;
    logic [27:0] expected_seed;
    set_frame(0, 1636, 8'h0B, lanes(2, 5, 0, 7, 1, 3, 4, 6));
    set_frame(1, 612, 8'h0B, lanes(6, 0, 1, 4, 2, 3, 5, 7));
    set_frame(2, 548, 8'h0B, lanes(1, 7, 3, 0, 5, 2, 6, 4));
    /* verilator unroll_disable */
    for (int k = 0; k < 3; k++) begin
      for (int s = 0; s < NUM_SC; s++)
        set_sc(k, s, (s + k) % 3, 'h0C0C * (k + 1) + 'h0101 * s, k == 0 ? 1536 : 512, 1 + (s + k) % 2);
    end
    cfg_seed[2][1] = 15'h2C3D;
    apply_change(0);
    wait_change_applied();

    // calendar read and write right after a long check walk starts
    program_top(1);
    program_partition(1, 0);
    program_partition(1, 1);
    program_partition(1, 3);
    cfg_write(3, REG_CAL_LEN, 28'd64);
    cfg_check(3, REG_CAL, cfg_cal[1][3][0]);
    apb_write(ADDR_CFG_DATA, {4'h0, cfg_cal[1][3][1]});
    arm_refused(ST_NOT_READY, ST_NOT_READY);
    cfg_check(3, REG_STATUS, 28'h1, 28'h1);
    cfg_write(3, REG_CAL_LEN, 28'(cfg_cal_len[1][3]));
    wait_cycles(80);
    cfg_check(3, REG_STATUS, 28'h0, 28'h7);
    cfg_check(3, REG_CHECK, 28'({13'd512, 13'd608}), 28'h3FF_FFFF);
    wait_after_swap_point(4);
    arm(1);
    start = pending_at[0];

    // requests while armed
    status_check(ST_ARMED, ST_ARMED);
    cfg_write(0, REG_FORMAT, 28'd3, 1);
    apb_check(ADDR_CFG_ADDR, 32'((0 << 8) | REG_FORMAT), 32'h7FF);
    apb_write(ADDR_CFG_DATA, 28'd0, 1);
    cfg_write(1, REG_CAL, 28'h0000005, 1);
    cfg_write(3, REG_PILOT_SEED, 28'h1111, 1);
    cfg_write(3, REG_CAL_LEN, 28'd1, 1);
    program_top(2);
    apb_write(ADDR_CTRL, 32'h1, 1);
    status_check(ST_ARMED, ST_ARMED);

    // shadow write at the swap
    cfg_point(1, REG_PILOT_SEED);
    if (cycle > start - SWAP_TO_SYMBOL - 6) fail("requests while armed ran past the swap");
    wait_until_cycle(start - SWAP_TO_SYMBOL - 6);
    apb_access(1, ADDR_CFG_DATA, 32'h2C3D, rdata, err);
    expected_seed = err ? 28'(cfg_seed[0][1]) : 28'h2C3D;
    $display("note: shadow write issued at the swap %s", err ? "met the armed change" : "landed after the swap");

    // arm right after the swap
    arm_refused(ST_NOT_READY, ST_NOT_READY);
    cfg_check(1, REG_PILOT_SEED, expected_seed);
    wait_change_applied();
    check_active(1, 1);

    program_partition(2, 0);
    program_partition(2, 1);
    program_partition(2, 3);
    arm(2);
    wait_change_applied();
    wait_superframes(1);
  endtask

  task automatic test_reset_core();
    logic [31:0] rdata;
    bit err;
    set_frame(0, 580, 8'h21, lanes(4, 0, 1, 2, 3, 6, 5, 7));
    set_sc(0, 0, QAM16, 'h5555, 512, 2);
    set_sc(0, 5, QAM8, 'h0AAA, 512, 1);
    set_frame(1, 548, 8'h12, lanes(0, 3, 1, 2, 7, 5, 6, 4));
    set_sc(1, 1, QPSK, 'h1234, 512, 1);
    set_sc(1, 4, QAM16, 'h4321, 512, 2);
    apply_change(0);
    wait_change_applied();
    wait_superframes(1);
    cfg_point(1, REG_FORMAT);

    // core reset alone in mid-traffic
    wait_cycles(211);
    #(0.37);
    rst_core_n = 1'b0;
    core_reset_begin();
    #(80.0);
    apb_check(ADDR_SF_LEN, 32'd580);
    apb_check(ADDR_SC_ENABLE, 32'h21);
    apb_check(ADDR_SLOT_MAP, {8'h0, cfg_map[0]});
    apb_check(ADDR_CFG_DATA, 32'h0, 32'h0, 1);
    apb_write(ADDR_CTRL, 32'h1, 1);
    apb_check(ADDR_STATUS, 32'h0, 32'h0, 1);
    apb_check(ADDR_CFG_ADDR, 32'((1 << 8) | REG_FORMAT));
    #(200.0);
    rst_core_n = 1'b1;
    core_reset_end();

    // access in the first cycle after the reset
    apb_write(ADDR_CFG_DATA, 32'(QAM16), 1);
    apb_check(ADDR_SF_LEN, 32'd580);
    apb_check(ADDR_CFG_ADDR, 32'((1 << 8) | REG_FORMAT));
    wait_cycles(300);
    apb_check(ADDR_CFG_DATA, 32'h0);
    cfg_check(1, REG_ACTIVE, 28'h0);
    cfg_check(0, REG_FORMAT, 28'h0);
    status_check(6'd0, ST_ARMED | ST_SET | ST_UNDERRUN);

    // short core reset during a shadow write
    cfg_point(2, REG_PILOT_SEED);
    apb_post(1, ADDR_CFG_DATA, 32'h1234);
    wait (apb_in_access);
    #(0.3);
    rst_core_n = 1'b0;
    core_reset_begin();
    #(3.0);
    rst_core_n = 1'b1;
    core_reset_end();
    apb_collect(rdata, err);
    if (!err) fail("shadow write cut by a core reset completed without pslverr");
    wait_cycles(300);
    apb_check(ADDR_CFG_ADDR, 32'((2 << 8) | REG_PILOT_SEED));
    apb_check(ADDR_CFG_DATA, 32'h0);

    // traffic again
    apply_change(1);
    wait_change_applied();
    wait_superframes(1);

    test_reset_short();
  endtask

  // core reset pulse shorter than the synchronizer, with every lane in a take burst and every
  // partition holding an underrun flag
  task automatic short_core_reset(real width);
    int first;
    do @(negedge clk_core); while (!(lane_take == 8'hFF && sym_valid == '1 && irq === 1'b1));
    @(posedge clk_core);
    #(0.4);
    rst_core_n = 1'b0;
    core_reset_begin();
    #(width);
    rst_core_n = 1'b1;
    core_reset_end();
    first = cycle + 1;
    /* verilator unroll_disable */
    repeat (SHORT_RESET_WATCH) begin
      @(negedge clk_core);
      if (cycle >= first && lane_take !== '0)
        fail($sformatf("lane_take %02h in cycle %0d after a %.2f ns core reset", lane_take, cycle - first + 1, width));
      if (cycle >= first && irq !== 1'b0)
        fail($sformatf("irq high in cycle %0d after a %.2f ns core reset", cycle - first + 1, width));
    end
  endtask

  task automatic test_reset_short();
    real widths [4] = '{0.05, 0.9, 1.5, 2.5};
    set_frame(0, AM_LEN + 512, '1, IDENTITY_MAP);
    /* verilator unroll_disable */
    for (int s = 0; s < NUM_SC; s++) set_sc(0, s, QAM16, 'h2C2C + 'h0517 * s, 512, 0);
    /* verilator unroll_disable */
    foreach (widths[k]) begin
      apply_change(0);
      wait_change_applied();
      wait_superframes(1);
      drop_words(8'hFF, 0, 37);
      short_core_reset(widths[k]);
      wait_cycles(300);
      status_check(6'd0, ST_UNDERRUN | ST_ARMED | ST_SET);
    end
  endtask

  task automatic test_reset_apb();
    logic [31:0] rdata;
    bit err;
    int start;
    set_frame(0, 1124, 8'h84, lanes(0, 1, 3, 2, 4, 5, 6, 7));
    set_sc(0, 2, QAM16, 'h0F0F, 1024, 2);
    set_sc(0, 7, QPSK, 'h7070, 1024, 1);
    set_frame(1, 1124, 8'h84, lanes(0, 1, 5, 2, 4, 3, 6, 7));
    set_sc(1, 2, QAM8, 'h1E1E, 1024, 1);
    set_sc(1, 7, QAM16, 'h6161, 1024, 3);
    apply_change(0);
    wait_change_applied();
    program_change(1);

    // apb reset during an arm
    wait_after_swap_point(4);
    apb_post(1, ADDR_CTRL, 32'h1);
    wait (apb_in_access);
    wait_cycles(30);
    #(1.3);
    apb_presetn = 1'b0;
    apb_collect(rdata, err);
    repeat (4) @(posedge apb_pclk);
    #(2.2);
    apb_presetn = 1'b1;
    status_check(6'd0, ST_ARMED);
    program_top(1);

    wait_after_swap_point(4);
    arm(1);
    start = pending_at[0];

    // apb reset during a core-bound read
    cfg_point(7, REG_CAL);
    apb_post(0, ADDR_CFG_DATA, 32'h0);
    wait (apb_in_access);
    @(posedge apb_pclk);
    #(2.7);
    apb_presetn = 1'b0;
    apb_collect(rdata, err);
    repeat (6) @(posedge apb_pclk);
    #(4.1);
    apb_presetn = 1'b1;

    // access in the first cycle after the reset
    apb_access(0, ADDR_STATUS, 32'h0, rdata, err);
    if (err) fail("STATUS read in the first cycle after the APB reset got pslverr");
    else if (cycle < start - SWAP_TO_SYMBOL - 4 && rdata[0] !== 1'b1) fail("armed change lost in the APB reset");
    apb_check(ADDR_SF_LEN, 32'd4228);
    apb_check(ADDR_SC_ENABLE, 32'h0);
    apb_check(ADDR_SLOT_MAP, {8'h0, IDENTITY_MAP});
    apb_check(ADDR_CFG_ADDR, 32'h0);
    apb_check(ADDR_ID, ID_VALUE);
    cfg_point(7, REG_CAL);
    apb_access(0, ADDR_CFG_DATA, 32'h0, rdata, err);
    if (err) fail("calendar read after the APB reset got pslverr");
    else if (rdata[27:0] !== cfg_cal[1][7][0] && rdata[27:0] !== cfg_cal[0][7][0])
      fail($sformatf("calendar read after the APB reset returned %07h", rdata[27:0]));
    wait_change_applied();
    wait_superframes(1);
    status_check(active_set[0] ? ST_SET : 6'd0, ST_SET | ST_ARMED);
  endtask

  task automatic test_apb_errors();
    logic [11:0] unmapped [6] = '{12'h01C, 12'h028, 12'h02C, 12'h0FC, 12'h400, 12'hFFC};
    int bad_registers [4] = '{REG_ENABLE, REG_SF_LEN, REG_CHECK, REG_ACTIVE};
    int missing [3] = '{'h49, 'h50, 'h7F};

    // local registers
    apb_check(ADDR_ID, ID_VALUE);
    apb_check(ADDR_CONFIG, 32'(NUM_SC));
    apb_check(ADDR_SF_LEN, 32'd4228);
    apb_check(ADDR_SC_ENABLE, 32'h0);
    apb_check(ADDR_SLOT_MAP, {8'h0, IDENTITY_MAP});
    apb_check(ADDR_CFG_ADDR, 32'h0);
    apb_write(ADDR_ID, 32'h0, 1);
    apb_write(ADDR_CONFIG, 32'hF, 1);
    apb_check(ADDR_ID, ID_VALUE);
    apb_check(ADDR_CONFIG, 32'(NUM_SC));
    apb_write(ADDR_SF_LEN, 32'hFFFF_FFFF);
    apb_write(ADDR_SC_ENABLE, 32'hFFFF_FFFF);
    apb_write(ADDR_SLOT_MAP, 32'hFFFF_FFFF);
    apb_write(ADDR_CFG_ADDR, 32'hFFFF_FFFF);
    apb_check(ADDR_SF_LEN, 32'h1FFF);
    apb_check(ADDR_SC_ENABLE, 32'hFF);
    apb_check(ADDR_SLOT_MAP, 32'hFF_FFFF);
    apb_check(ADDR_CFG_ADDR, 32'h77F);
    apb_write(ADDR_SF_LEN | 12'h3, 32'd1028);
    apb_check(ADDR_SF_LEN | 12'h2, 32'd1028);

    // unmapped addresses
    /* verilator unroll_disable */
    for (int k = 0; k < 6; k++) begin
      apb_write(unmapped[k], 32'hFFFF_FFFF, 1);
      apb_check(unmapped[k], 32'h0, 32'h0, 1);
    end
    apb_check(ADDR_SF_LEN, 32'd1028);
    apb_check(ADDR_SC_ENABLE, 32'hFF);
    apb_check(ADDR_CFG_ADDR, 32'h77F);

    // core-bound registers
    apb_check(ADDR_CTRL, 32'h0);
    apb_write(ADDR_CTRL, 32'hFFFF_FFFE);
    status_check(6'd0, ST_ARMED | ST_SET | ST_UNDERRUN);
    apb_write(ADDR_STATUS, 32'hFFFF_FFFB);
    apb_write(ADDR_STATUS, 32'h4);
    apb_check(ADDR_STATUS, 32'h0);

    // shadow registers and auto-increment
    cfg_point(3, REG_CAL);
    apb_write(ADDR_CFG_DATA, 32'hFABC_1234);
    apb_write(ADDR_CFG_DATA, 32'h0123_4567);
    apb_check(ADDR_CFG_ADDR, 32'((3 << 8) | 2));
    cfg_point(3, REG_CAL);
    apb_check(ADDR_CFG_DATA, 32'h0ABC_1234);
    apb_check(ADDR_CFG_DATA, 32'h0123_4567);
    apb_check(ADDR_CFG_ADDR, 32'((3 << 8) | 2));
    cfg_point(6, 'h3F);
    apb_write(ADDR_CFG_DATA, 32'h000_2200);
    apb_write(ADDR_CFG_DATA, 32'hFFFF_FFFF);
    apb_check(ADDR_CFG_ADDR, 32'((6 << 8) | REG_ENABLE));
    cfg_check(6, 'h3F, 28'h000_2200);
    cfg_check(6, REG_FORMAT, 28'h3);
    cfg_write(6, REG_PILOT_SEED, 28'hFFF_FFFF);
    cfg_check(6, REG_PILOT_SEED, 28'h7FFF);
    cfg_write(6, REG_FORMAT, 28'h2);
    cfg_check(6, REG_ROUND_TRIP, 28'(ROUND_TRIP));
    cfg_write(6, REG_ROUND_TRIP, 28'(ROUND_TRIP));
    cfg_check(6, REG_ROUND_TRIP, 28'(ROUND_TRIP));
    cfg_check(6, REG_ENABLE, 28'h0);
    cfg_check(6, REG_SF_LEN, 28'd4228);
    cfg_check(6, REG_ACTIVE, 28'h0);

    // partition check walk with its fault gated by the enable
    cfg_write(6, REG_CAL_LEN, 28'd64);
    cfg_check(6, REG_CAL_LEN, 28'd64);
    cfg_write(6, REG_CAL, 28'h000_0200);
    cfg_write(6, REG_CAL_LEN, 28'd1);
    cfg_check(6, REG_CAL_LEN, 28'd1);
    wait_cycles(40);
    cfg_check(6, REG_STATUS, 28'h2, 28'hF);
    cfg_check(6, REG_CHECK, 28'({13'd512, 13'd512}), 28'h3FF_FFFF);
    status_check(6'd0, ST_FAULTS);

    // refused partition accesses
    /* verilator unroll_disable */
    for (int k = 0; k < 4; k++) begin
      cfg_point(5, bad_registers[k]);
      apb_write(ADDR_CFG_DATA, 32'h1, 1, 1);
      apb_check(ADDR_CFG_ADDR, 32'((5 << 8) | bad_registers[k]));
    end
    /* verilator unroll_disable */
    for (int k = 0; k < 3; k++) begin
      cfg_point(5, missing[k]);
      apb_write(ADDR_CFG_DATA, 32'h1, 1, 1);
      apb_check(ADDR_CFG_DATA, 32'h0, 32'h0, 1, 1);
      apb_check(ADDR_CFG_ADDR, 32'((5 << 8) | missing[k]));
    end
    apb_write(ADDR_CFG_ADDR, 32'h800 | (2 << 8) | REG_ROUND_TRIP);
    apb_check(ADDR_CFG_ADDR, 32'((2 << 8) | REG_ROUND_TRIP));
    apb_check(ADDR_CFG_DATA, 32'(ROUND_TRIP));
    apb_check(ADDR_CFG_ADDR, 32'((2 << 8) | REG_STATUS));

    // arm refused on the fault once enabled, with SF_LEN written to every partition
    apb_write(ADDR_SF_LEN, 32'h1FFF);
    apb_write(ADDR_SLOT_MAP, {8'h0, IDENTITY_MAP});
    apb_write(ADDR_SC_ENABLE, 32'h40);
    arm_refused(ST_BAD_CAL, ST_FAULTS);
    cfg_check(6, REG_ENABLE, 28'h1);
    cfg_check(6, REG_SF_LEN, 28'h1FFF);
    cfg_check(5, REG_ENABLE, 28'h0);
    cfg_check(5, REG_SF_LEN, 28'h1FFF);
  endtask

  // The design's own assertions judge from the end of the first reset. A netlist run starts the
  // partitions' reset registers from random values, so before that reset has reached them their
  // state is arbitrary.
  initial begin
    $assertoff(0, dut);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.0;
    case (test_name)
      "workload": begin apb_phase = 3.3; watchdog_ns = 40000.0; end
      "latency_qpsk": begin apb_phase = 4.71; end
      "latency_8qam": begin apb_phase = 6.13; apb_period = 9.97; end
      "change": begin apb_phase = 2.37; apb_period = 10.03; end
      "enable_change": begin apb_phase = 7.55; apb_period = 9.98; end
      "underrun": begin apb_phase = 5.29; end
      "arm_refuse": begin apb_phase = 1.83; apb_period = 10.02; end
      "arm_races": begin apb_phase = 8.41; apb_period = 9.99; end
      "reset_core": begin apb_phase = 3.77; end
      "reset_apb": begin apb_phase = 6.66; apb_period = 10.01; end
      "apb_errors": begin apb_phase = 0.93; end
      default: begin
        $display("ERROR unknown test %s", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase

    fork
      forever #(core_period / 2.0) clk_core = ~clk_core;
      begin
        #(apb_phase);
        forever #(apb_period / 2.0) apb_pclk = ~apb_pclk;
      end
      begin
        #(watchdog_ns);
        fail("watchdog expired");
        stop_run = 1;
      end
      begin
        wait (stop_run);
        finish_run();
      end
    join_none

    for (int l = 0; l < LANES; l++) begin
      lane_count[l] = 0;
      take_run[l] = 0;
      drop_pending[l] = 0;
      for (int i = 0; i < HISTORY; i++) begin
        hist_take[l][i] = 0;
        hist_used[l][i] = 0;
        hist_valid[l][i] = 0;
        hist_cycle[l][i] = -1;
      end
    end
    for (int s = 0; s < NUM_SC; s++) begin
      bit_ptr[s] = BLOCK_BITS;
      probe[s] = 0;
      valid_count[s] = 0;
    end

    reset_both();
    case (test_name)
      "workload": test_workload();
      "latency_qpsk": test_latency(QPSK);
      "latency_8qam": test_latency(QAM8);
      "change": test_change();
      "enable_change": test_enable_change();
      "underrun": test_underrun();
      "arm_refuse": test_arm_refuse();
      "arm_races": test_arm_races();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      default: test_apb_errors();
    endcase
    wait_cycles(8);
    finish_run();
  end

endmodule
