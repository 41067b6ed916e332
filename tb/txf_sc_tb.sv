`timescale 1ns / 1ps

module txf_sc_tb;

  localparam int AM_LEN = 4;
  localparam int SF_LEAD = 164;
  localparam int TAKE_LEAD = 135;
  localparam int BLOCK_WORDS = 128;
  localparam int BLOCK_BITS = 16384;
  localparam int SF_LEN = 580;
  localparam int HISTORY = 1024;
  localparam int RETURNS = 32;
  localparam int ERROR_LIMIT = 20;
  localparam int NEVER = 32'h7FFF_FFFF;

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

  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;
  logic [127:0] in_data = '0;
  logic in_valid = 1'b0;
  logic in_epoch = 1'b0;
  logic in_take;
  logic in_take_epoch;
  logic sf_start = 1'b0;
  logic sf_swap = 1'b0;
  logic cfg_sel = 1'b0;
  logic cfg_write = 1'b0;
  logic [6:0] cfg_addr = '0;
  logic [27:0] cfg_wdata = '0;
  logic [27:0] cfg_rdata;
  logic [3:0] status;
  logic [255:0] sym_data;
  logic sym_valid;
  logic sym_sf_start;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [1:0] scan_in = '0;
  logic [1:0] scan_out;

  txf_sc dut (.*);

  string test_name = "registers";
  real core_period = 1.0;
  int round_trip = 6;
  int errors = 0;
  bit stop_run = 0;
  int cycle = 0;

  always @(posedge clk_core) cycle <= cycle + 1;

  function automatic void fail(string message);
    errors++;
    $display("ERROR %s cycle %0d: %s", test_name, cycle, message);
    if (errors >= ERROR_LIMIT) stop_run = 1;
  endfunction

  function automatic void finish_run();
    $display("note: %s with ROUND_TRIP %0d checked %0d symbol cycles, %0d blocks", test_name, round_trip,
             symbol_cycles, blocks_checked);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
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

  function automatic logic [255:0] map_symbols(logic [127:0] bits, int format);
    logic [255:0] symbols;
    logic [7:0] u;
    /* verilator unroll_disable */
    for (int k = 0; k < 16; k++) begin
      case (format)
        QPSK: begin
          u = 8'(bits >> (4 * k));
          symbols[16*k +: 16] = {pam2(u[3]), pam2(u[2]), pam2(u[1]), pam2(u[0])};
        end
        QAM8: begin
          u = 8'(bits >> (6 * k));
          symbols[16*k +: 16] = {pam2(u[5]), pam4(u[4], u[3]), pam2(u[2]), pam4(u[1], u[0])};
        end
        default: begin
          u = 8'(bits >> (8 * k));
          symbols[16*k +: 16] = {pam4(u[7], u[6]), pam4(u[5], u[4]), pam4(u[3], u[2]), pam4(u[1], u[0])};
        end
      endcase
    end
    return symbols;
  endfunction

  function automatic logic [63:0] marker_bits(int w);
    case (w)
      0: return 64'h5A3C_96F0_0F69_C3A5;
      1: return 64'hA5C3_690F_F096_3C5A;
      2: return 64'h3C5A_F096_A5C3_0F69;
      default: return 64'hC3A5_0F69_5A3C_F096;
    endcase
  endfunction

  function automatic int bits_per_cycle(int format);
    case (format)
      QPSK: return 64;
      QAM8: return 96;
      default: return 128;
    endcase
  endfunction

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

  function automatic logic [127:0] lane_word(int count, int stamp);
    logic [63:0] mix;
    mix = (64'(count) + 64'd7) * 64'h9E37_79B9_7F4A_7C15;
    mix = mix ^ (mix >> 31);
    return {mix, 32'(count), 32'(stamp)};
  endfunction

  // parameter sets as the bench wrote them
  typedef struct {
    int format;
    bit enable;
    logic [14:0] seed;
    int cal_len;
    logic [13:0] cal [64];
  } set_t;

  set_t sets [2];
  int active = 0;

  function automatic void clear_sets();
    for (int k = 0; k < 2; k++) begin
      sets[k].format = QPSK;
      sets[k].enable = 0;
      sets[k].seed = '0;
      sets[k].cal_len = 0;
    end
    active = 0;
  endfunction

  // superframe source and output timeline
  bit frames_on = 0;
  int next_frame = NEVER;
  bit swap_request = 0;
  int swaps_issued = 0;
  set_t frame_queue [$];
  int frame_at [$];
  set_t frame;
  bit frame_known = 0;
  int sf_cycle = 0;
  int cal_index = 0;
  int run_left = 0;
  bit run_pilot = 0;
  logic [14:0] prbs = '0;
  logic [127:0] block [BLOCK_WORDS];
  int bit_position = BLOCK_BITS;
  int symbol_cycles = 0;
  int blocks_checked = 0;
  int quiet_from = 0;

  // takes and returned words
  bit history_take [HISTORY];
  bit history_valid [HISTORY];
  bit history_used [HISTORY];
  int history_cycle [HISTORY];
  logic [127:0] history_word [HISTORY];
  int return_cycle [RETURNS];
  logic [127:0] return_word [RETURNS];
  bit return_valid [RETURNS];
  bit return_epoch [RETURNS];
  int take_count = 0;
  int take_check_from = NEVER;
  bit drop_next = 0;
  int drops = 0;

  function automatic void forget_traffic(int from);
    frame_queue.delete();
    frame_at.delete();
    frame_known = 0;
    bit_position = BLOCK_BITS;
    quiet_from = from;
    take_check_from = NEVER;
    for (int i = 0; i < HISTORY; i++) history_cycle[i] = -1;
    for (int i = 0; i < RETURNS; i++) return_cycle[i] = -1;
  endfunction

  function automatic void fetch_block(int p);
    logic [127:0] words [BLOCK_WORDS];
    int c;
    int index;
    bit reported = 0;
    /* verilator unroll_disable */
    for (int j = 0; j < BLOCK_WORDS; j++) begin
      c = p - TAKE_LEAD - round_trip + j;
      index = c & (HISTORY - 1);
      words[j] = '0;
      if (history_cycle[index] != c || !history_take[index] || history_used[index]) begin
        if (!reported) fail($sformatf("block at output cycle %0d has no take of its own in cycle %0d", p, c));
        reported = 1;
      end else begin
        history_used[index] = 1;
        if (history_valid[index]) words[j] = history_word[index];
      end
    end
    /* verilator unroll_disable */
    for (int i = 0; i < BLOCK_WORDS; i++) block[i] = ror128(words[bitrev7(i)], i);
    bit_position = 0;
    blocks_checked++;
  endfunction

  function automatic logic [127:0] payload_bits(int n, int t);
    logic [127:0] bits = '0;
    logic [127:0] chunk;
    int got = 0;
    int take;
    int offset;
    while (got < n) begin
      if (bit_position >= BLOCK_BITS) fetch_block(t);
      offset = bit_position & 127;
      take = n - got;
      if (take > 128 - offset) take = 128 - offset;
      chunk = block[bit_position >> 7] >> offset;
      if (take < 128) chunk = chunk & ((128'd1 << take) - 128'd1);
      bits = bits | (chunk << got);
      got += take;
      bit_position += take;
    end
    return bits;
  endfunction

  function automatic logic [63:0] pilot_bits();
    logic [63:0] bits;
    logic b;
    /* verilator unroll_disable */
    for (int j = 0; j < 64; j++) begin
      b = prbs[14] ^ prbs[13];
      bits[j] = b;
      prbs = {prbs[13:0], b};
    end
    return bits;
  endfunction

  function automatic logic [255:0] next_symbols(int t);
    if (sf_cycle < AM_LEN) return map_symbols({64'd0, marker_bits(sf_cycle)}, QPSK);
    if (run_left == 0) begin
      if (cal_index < frame.cal_len) begin
        run_left = int'(frame.cal[cal_index][12:0]);
        run_pilot = frame.cal[cal_index][13];
        cal_index++;
      end else begin
        run_left = NEVER;
        run_pilot = 1;
      end
    end
    run_left--;
    if (run_pilot) return map_symbols({64'd0, pilot_bits()}, QPSK);
    return map_symbols(payload_bits(bits_per_cycle(frame.format), t), frame.format);
  endfunction

  function automatic void score_symbols(int t);
    logic [255:0] expected = '0;
    bit enabled;
    if (frame_at.size() > 0 && frame_at[0] == t) begin
      if (frame_known && frame.enable && bit_position != BLOCK_BITS) fail("superframe ended inside a block");
      frame = frame_queue.pop_front();
      void'(frame_at.pop_front());
      frame_known = 1;
      sf_cycle = 0;
      cal_index = 0;
      run_left = 0;
      prbs = frame.seed;
    end
    enabled = frame_known && frame.enable;
    if (enabled) expected = next_symbols(t);
    if (t >= quiet_from) begin
      if (sym_valid !== enabled) fail($sformatf("sym_valid %0b, expected %0b", sym_valid, enabled));
      if (sym_sf_start !== (enabled && sf_cycle == 0))
        fail($sformatf("sym_sf_start %0b in superframe cycle %0d", sym_sf_start, sf_cycle));
      if (sym_data !== expected)
        fail($sformatf("sym_data in superframe cycle %0d\n  expected %064h\n  seen     %064h", sf_cycle, expected,
                       sym_data));
      if (enabled) symbol_cycles++;
    end
    if (frame_known) sf_cycle++;
  endfunction

  always @(negedge clk_core) begin
    int index;
    int slot;
    int t;
    t = cycle;

    // returned words
    slot = t & (RETURNS - 1);
    if (return_cycle[slot] == t) begin
      in_data = return_word[slot];
      in_valid = return_valid[slot];
      in_epoch = return_epoch[slot];
    end else begin
      in_data = ~lane_word(t, t);
      in_valid = 1'b0;
      in_epoch = t[3];
    end

    // takes
    index = t & (HISTORY - 1);
    history_cycle[index] = t;
    history_take[index] = in_take === 1'b1;
    history_used[index] = 0;
    history_valid[index] = 0;
    if (in_take === 1'b1) begin
      if (t >= quiet_from && in_take_epoch !== 1'(active))
        fail($sformatf("in_take_epoch %0b while set %0d is active", in_take_epoch, active));
      history_word[index] = lane_word(take_count, t);
      history_valid[index] = !drop_next;
      take_count++;
      slot = (t + round_trip) & (RETURNS - 1);
      return_cycle[slot] = t + round_trip;
      return_word[slot] = drop_next ? ~history_word[index] : history_word[index];
      return_valid[slot] = !drop_next;
      return_epoch[slot] = in_take_epoch;
      if (drop_next) drops++;
      drop_next = 0;
    end else if (t >= quiet_from && in_take !== 1'b0) begin
      fail($sformatf("in_take is %b", in_take));
    end

    // superframe source
    if (frames_on) begin
      sf_start = t == next_frame;
      sf_swap = t == next_frame && swap_request;
    end
    if (frames_on && t == next_frame) begin
      if (swap_request) begin
        active ^= 1;
        sets[1 - active].enable = 0;
        swap_request = 0;
        swaps_issued++;
      end
      frame_queue.push_back(sets[active]);
      frame_at.push_back(t + SF_LEAD);
      next_frame = t + SF_LEN;
    end

    score_symbols(t);

    // takes that no block used
    index = (t - TAKE_LEAD - round_trip - 1) & (HISTORY - 1);
    if (t - TAKE_LEAD - round_trip - 1 >= take_check_from && history_cycle[index] == t - TAKE_LEAD - round_trip - 1
        && history_take[index] && !history_used[index])
      fail($sformatf("take in cycle %0d serves no block", history_cycle[index]));
  end

  // configuration port
  int read_due [$];
  logic [27:0] read_expected [$];
  logic [27:0] read_mask [$];
  int read_address [$];
  logic [27:0] last_read = '0;

  always @(negedge clk_core) begin
    if (read_due.size() > 0 && read_due[0] == cycle) begin
      last_read = cfg_rdata;
      if ((cfg_rdata & read_mask[0]) !== (read_expected[0] & read_mask[0]))
        fail($sformatf("read of %02h gave %07h, expected %07h (mask %07h)", read_address[0], cfg_rdata,
                       read_expected[0], read_mask[0]));
      void'(read_due.pop_front());
      void'(read_expected.pop_front());
      void'(read_mask.pop_front());
      void'(read_address.pop_front());
    end else if (cycle >= quiet_from && cfg_rdata !== '0) begin
      fail($sformatf("cfg_rdata %07h outside a read answer", cfg_rdata));
    end
  end

  // every task starts and ends at a falling edge
  task automatic cfg_access(bit write, int address, logic [27:0] data, logic [27:0] expected = '0,
                            logic [27:0] mask = '0);
    cfg_sel = 1'b1;
    cfg_write = write;
    cfg_addr = 7'(address);
    cfg_wdata = data;
    if (!write) begin
      read_due.push_back(cycle + 3);
      read_expected.push_back(expected);
      read_mask.push_back(mask);
      read_address.push_back(address);
    end
    @(negedge clk_core);
    cfg_sel = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = 7'(~address);
    cfg_wdata = ~data;
  endtask

  task automatic write_register(int address, logic [27:0] data);
    cfg_access(1, address, data);
    if (address == REG_FORMAT) sets[1 - active].format = int'(data[1:0]);
    if (address == REG_ENABLE) sets[1 - active].enable = data[0];
    if (address == REG_PILOT_SEED) sets[1 - active].seed = data[14:0];
    if (address == REG_CAL_LEN) sets[1 - active].cal_len = int'(data[6:0]);
    if (address < 'h40) sets[1 - active].cal[address] = data[13:0];
  endtask

  task automatic check_register(int address, logic [27:0] expected, logic [27:0] mask = 28'hFFF_FFFF);
    cfg_access(0, address, 28'h0, expected, mask);
  endtask

  task automatic read_register(int address, output logic [27:0] value);
    cfg_access(0, address, 28'h0);
    repeat (3) @(negedge clk_core);
    value = last_read;
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(negedge clk_core);
  endtask

  task automatic check_status(logic [3:0] expected);
    if (status !== expected) fail($sformatf("status %04b, expected %04b", status, expected));
  endtask

  task automatic pulse_start(bit swap);
    sf_start = 1'b1;
    sf_swap = swap;
    if (swap) begin
      active ^= 1;
      sets[1 - active].enable = 0;
    end
    @(negedge clk_core);
    sf_start = 1'b0;
    sf_swap = 1'b0;
  endtask

  task automatic core_reset(int cycles);
    rst_core_n = 1'b0;
    forget_traffic(cycle + 2);
    clear_sets();
    wait_cycles(cycles);
    rst_core_n = 1'b1;
  endtask

  // calendars
  function automatic logic [13:0] run(bit pilot, int length);
    return {pilot, 13'(length)};
  endfunction

  task automatic program_set(int format, logic [14:0] seed, logic [13:0] runs [$]);
    write_register(REG_FORMAT, 28'(format));
    write_register(REG_PILOT_SEED, 28'(seed));
    write_register(REG_SF_LEN, 28'(SF_LEN));
    write_register(REG_ENABLE, 28'd1);
    for (int n = 0; n < runs.size(); n++) write_register(REG_CAL + n, {14'(n * 131 + format), runs[n]});
    write_register(REG_CAL_LEN, 28'(runs.size()));
  endtask

  task automatic swap_at_next_start();
    int target = swaps_issued + 1;
    swap_request = 1;
    while (swaps_issued < target) @(negedge clk_core);
  endtask

  task automatic wait_frames(int n);
    int last = next_frame + (n - 1) * SF_LEN;
    while (cycle < last) @(negedge clk_core);
  endtask

  // tests
  task automatic test_registers();
    logic [27:0] value;
    logic [27:0] reset_values [9] = '{28'h0, 28'h0, 28'h0, 28'd4228, 28'h0, 28'd6, 28'h7, 28'h0, 28'h0};
    logic [27:0] written [2][9];

    // reset values, the faults of an unwritten set included
    for (int a = REG_FORMAT; a <= REG_ACTIVE; a++) check_register(a, reset_values[a - REG_FORMAT]);
    check_status(4'b0000);

    // every register address and the gaps between them, first with every field bit set
    written[0] = '{28'h3, 28'h1, 28'h7FFF, 28'h1FFF, 28'h7F, 28'hF, 28'h6, 28'h0, 28'h0};
    written[1] = '{28'h2, 28'h0, 28'h2A5C, 28'd1234, 28'd77, 28'd11, 28'h6, 28'h0, 28'h0};
    for (int p = 0; p < 2; p++) begin
      for (int a = REG_FORMAT; a <= REG_ROUND_TRIP; a++)
        write_register(a, 28'hFFF_0000 | written[p][a - REG_FORMAT]);
      for (int a = REG_CHECK; a < 128; a++) cfg_access(1, a, 28'hFFF_FFFF);
      wait_cycles(4);
      for (int a = REG_FORMAT; a < 128; a++) check_register(a, a <= REG_ACTIVE ? written[p][a - REG_FORMAT] : 28'h0);
    end
    write_register(REG_ROUND_TRIP, 28'(round_trip));
    write_register(REG_ENABLE, 28'h0);

    // calendar entries, back to back
    for (int n = 0; n < 64; n++) write_register(REG_CAL + n, 28'h5A5_0000 ^ 28'(n * 28'h0123_457));
    for (int n = 63; n >= 0; n--) check_register(REG_CAL + n, 28'h5A5_0000 ^ 28'(n * 28'h0123_457));

    // swap roles of the sets, and a swap without a start
    pulse_start(1);
    check_register(REG_ACTIVE, 28'h9);
    check_register(REG_FORMAT, 28'h0);
    check_register(REG_PILOT_SEED, 28'h0);
    check_register(REG_SF_LEN, 28'd4228);
    for (int n = 0; n < 64; n++) write_register(REG_CAL + n, 28'(n));
    sf_swap = 1'b1;
    wait_cycles(1);
    sf_swap = 1'b0;
    wait_cycles(2);
    check_register(REG_ACTIVE, 28'h9);
    check_register(REG_CAL + 5, 28'd5);
    pulse_start(1);
    check_register(REG_ACTIVE, 28'h0);
    check_register(REG_PILOT_SEED, 28'h2A5C);
    check_register(REG_CAL_LEN, 28'd77);
    check_register(REG_ENABLE, 28'h0);
    for (int n = 0; n < 64; n++) check_register(REG_CAL + n, 28'h5A5_0000 ^ 28'(n * 28'h0123_457));

    // check walk of a good calendar
    write_register(REG_FORMAT, 28'd1);
    write_register(REG_SF_LEN, 28'd1316);
    write_register(REG_CAL + 0, run(1, 24));
    write_register(REG_CAL + 1, run(0, 1000));
    write_register(REG_CAL + 2, run(1, 264));
    write_register(REG_CAL + 3, run(0, 24));
    write_register(REG_CAL_LEN, 28'd4);
    check_register(REG_STATUS, 28'h1, 28'h1);
    wait_cycles(12);
    check_register(REG_STATUS, 28'h0);
    check_register(REG_CHECK, {2'b0, 13'd1024, 13'd1312});
    check_status(4'b0000);

    // walk of 64 entries with a read in its middle, then faults seen on the pins once enabled
    for (int n = 4; n < 64; n++) write_register(REG_CAL + n, run(1, 8191));
    write_register(REG_CAL_LEN, 28'd64);
    wait_cycles(20);
    check_register(REG_STATUS, 28'h1, 28'h1);
    check_register(REG_CAL + 1, run(0, 1000));
    wait_cycles(60);
    check_register(REG_STATUS, 28'h2);
    check_register(REG_CHECK, {2'b0, 13'd1024, 13'd8191});
    check_status(4'b0000);
    write_register(REG_ENABLE, 28'd1);
    wait_cycles(6);
    check_status(4'b0010);
    write_register(REG_ENABLE, 28'd0);
    wait_cycles(6);
    check_status(4'b0000);
    write_register(REG_ENABLE, 28'd1);

    // a calendar write stops the walk, and the last complete walk still counts
    write_register(REG_CAL_LEN, 28'd4);
    wait_cycles(12);
    check_register(REG_STATUS, 28'h0);
    write_register(REG_CAL + 4, run(0, 0));
    write_register(REG_CAL_LEN, 28'd5);
    wait_cycles(12);
    check_register(REG_STATUS, 28'h2);
    write_register(REG_CAL_LEN, 28'd64);
    write_register(REG_CAL + 63, run(1, 8191));
    wait_cycles(80);
    check_register(REG_STATUS, 28'h3);
    check_register(REG_CHECK, {2'b0, 13'd1024, 13'd1312});
    check_status(4'b0011);

    // data count and reserved format
    write_register(REG_CAL + 3, run(0, 20));
    write_register(REG_CAL + 2, run(1, 268));
    write_register(REG_CAL_LEN, 28'd4);
    wait_cycles(12);
    check_register(REG_STATUS, 28'h4);
    check_register(REG_CHECK, {2'b0, 13'd1020, 13'd1312});
    check_status(4'b0100);
    write_register(REG_FORMAT, 28'd3);
    wait_cycles(6);
    check_register(REG_STATUS, 28'h6);
    write_register(REG_FORMAT, 28'd2);

    // empty and oversized calendars
    write_register(REG_CAL_LEN, 28'd0);
    wait_cycles(6);
    check_register(REG_STATUS, 28'h6);
    check_register(REG_CHECK, 28'h0);
    check_register(REG_CAL_LEN, 28'd0);
    write_register(REG_CAL_LEN, 28'd4);
    wait_cycles(12);
    check_register(REG_STATUS, 28'h4);
    write_register(REG_CAL_LEN, 28'd65);
    wait_cycles(6);
    check_register(REG_STATUS, 28'h6);
    check_register(REG_CHECK, 28'h0);
    check_status(4'b0110);

    // access in the first cycle after a reset, and none during it
    read_register(REG_ROUND_TRIP, value);
    if (value !== 28'(round_trip)) fail($sformatf("ROUND_TRIP read %0d before the reset", value));
    cfg_sel = 1'b1;
    cfg_write = 1'b1;
    cfg_addr = 7'(REG_PILOT_SEED);
    cfg_wdata = 28'h1357;
    core_reset(5);
    write_register(REG_FORMAT, 28'd1);
    check_register(REG_FORMAT, 28'd1);
    check_register(REG_PILOT_SEED, 28'h0);
    check_register(REG_ROUND_TRIP, 28'd6);
    check_register(REG_ACTIVE, 28'h0);
    check_register(REG_CAL_LEN, 28'h0);
    check_register(REG_STATUS, 28'h7);
    pulse_start(1);
    check_register(REG_FORMAT, 28'd0);
    check_register(REG_ENABLE, 28'd0);
  endtask

  task automatic test_traffic();
    logic [13:0] runs [$];
    logic [27:0] value;

    write_register(REG_ROUND_TRIP, 28'(round_trip));
    frames_on = 1;
    next_frame = cycle + 40;
    take_check_from = cycle;

    // first set, with data split around a pilot run
    runs = '{run(0, 200), run(1, 30), run(0, 312), run(1, 34)};
    program_set(QPSK, 15'h2C3D, runs);
    wait_cycles(12);
    check_register(REG_STATUS, 28'h0);
    check_status(4'b0000);

    // a calendar that ends early is filled with pilot cycles, even with a data run in the next entry
    write_register(REG_CAL + 3, run(1, 20));
    write_register(REG_CAL + 4, run(0, 512));
    write_register(REG_CAL_LEN, 28'd4);
    wait_cycles(12);
    check_register(REG_STATUS, 28'h2);
    check_status(4'b0010);
    swap_at_next_start();
    check_register(REG_ACTIVE, 28'h3);
    wait_frames(2);

    // second set in another format, its calendar cut short by the next superframe
    runs = '{run(1, 10), run(0, 512), run(1, 80)};
    program_set(QAM16, 15'h0000, runs);
    wait_cycles(12);
    swap_at_next_start();
    check_register(REG_ACTIVE, 28'hA);
    check_register(REG_ENABLE, 28'h0);
    wait_frames(2);

    // underrun on one word, then a clear
    drop_next = 1;
    wait_cycles(SF_LEN);
    check_status(4'b1000);
    check_register(REG_STATUS, 28'h8, 28'h8);
    write_register(REG_STATUS, 28'h7);
    wait_cycles(4);
    check_status(4'b1000);
    write_register(REG_STATUS, 28'h8);
    wait_cycles(4);
    check_status(4'b0000);

    // a swap to the cleared set turns the subcarrier off, and the data path starts clear again
    swap_at_next_start();
    check_register(REG_ACTIVE, 28'h1);
    wait_frames(2);
    runs = '{run(0, 100), run(1, 64), run(0, 412)};
    program_set(QAM8, 15'h7FFF, runs);
    wait_cycles(12);
    swap_at_next_start();
    wait_frames(2);

    // core reset in mid-traffic
    wait_cycles(300);
    frames_on = 0;
    core_reset(3);
    read_register(REG_ACTIVE, value);
    if (value !== 28'h0) fail($sformatf("ACTIVE %07h after the reset", value));
    wait_cycles(SF_LEAD + 40);

    // traffic again
    write_register(REG_ROUND_TRIP, 28'(round_trip));
    frames_on = 1;
    next_frame = cycle + 40;
    take_check_from = cycle;
    runs = '{run(1, 64), run(0, 512)};
    program_set(QPSK, 15'h1111, runs);
    swap_at_next_start();
    wait_frames(2);
    if (drops != 1) fail($sformatf("%0d words dropped, expected one", drops));
  endtask

  // The design's assertions judge from the end of the first reset, because before the reset
  // register has taken the pin a random start leaves the data path in an arbitrary state.
  initial begin
    $assertoff(0, dut);
    if (!$value$plusargs("test=%s", test_name)) test_name = "registers";
    if (!$value$plusargs("round_trip=%d", round_trip)) round_trip = 6;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.0;
    clear_sets();
    forget_traffic(4);

    fork
      forever #(core_period / 2.0) clk_core = ~clk_core;
      begin
        #(core_period * 20000.0);
        fail("watchdog expired");
        stop_run = 1;
      end
      begin
        wait (stop_run);
        finish_run();
      end
    join_none

    @(negedge clk_core);
    core_reset(4);
    $asserton(0, dut);
    case (test_name)
      "registers": test_registers();
      "traffic": test_traffic();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(8);
    finish_run();
  end

endmodule
