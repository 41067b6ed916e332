module txf_param_set (
  input  logic        clk,
  input  logic        reset,
  input  logic        sf_start,
  input  logic        sf_swap,
  input  logic        cfg_sel,
  input  logic        cfg_write,
  input  logic [6:0]  cfg_addr,
  input  logic [27:0] cfg_wdata,
  output logic [27:0] cfg_rdata,
  output logic [3:0]  status,
  input  logic [3:0]  marker_cycles,
  input  logic        underrun_set,
  output logic [3:0]  round_trip,
  output logic        active_set,
  output logic        head_data,
  output logic [1:0]  head_format,
  input  logic        head_pop,
  output logic        read_pop,
  output logic        pack_data,
  output logic [1:0]  pack_format,
  output logic        pack_pop,
  output logic [1:0]  map_format,
  output logic        insert_enable,
  output logic        insert_first,
  output logic        insert_pilot,
  output logic        insert_marker,
  output logic [14:0] pilot_seed,
  output logic        datapath_enable,
  output logic        datapath_reset
);

  localparam logic [6:0] ADDR_FORMAT     = 7'h40;
  localparam logic [6:0] ADDR_ENABLE     = 7'h41;
  localparam logic [6:0] ADDR_PILOT_SEED = 7'h42;
  localparam logic [6:0] ADDR_SF_LEN     = 7'h43;
  localparam logic [6:0] ADDR_CAL_LEN    = 7'h44;
  localparam logic [6:0] ADDR_ROUND_TRIP = 7'h45;
  localparam logic [6:0] ADDR_STATUS     = 7'h46;
  localparam logic [6:0] ADDR_CHECK      = 7'h47;
  localparam logic [6:0] ADDR_ACTIVE     = 7'h48;

  // descriptor delay line taps, counted in cycles before the output register
  localparam int LINE_LENGTH = 161;
  localparam int TAP_READ = 7;
  localparam int TAP_PACK = 3;
  localparam int TAP_MAP = 2;
  localparam int TAP_INSERT = 1;

  function automatic logic [12:0] saturate13(input logic [18:0] value);
    return (value > 19'd8191) ? 13'd8191 : value[12:0];
  endfunction

  // input registers
  logic        sf_start_q;
  logic        sf_swap_q;
  logic        cfg_sel_q;
  logic        cfg_write_q;
  logic [6:0]  cfg_addr_q;
  logic [27:0] cfg_wdata_q;

  // no reset here, because a pin must be ignored in exactly the cycles in which
  // rst_core_n is low and the first access after the release must be served
  always_ff @(posedge clk) begin
    sf_start_q <= sf_start;
    sf_swap_q <= sf_swap;
    cfg_sel_q <= cfg_sel;
    cfg_write_q <= cfg_write;
    cfg_addr_q <= cfg_addr;
    cfg_wdata_q <= cfg_wdata;
  end

  logic start;
  logic access;

  assign start = sf_start_q && !reset;
  assign access = cfg_sel_q && !reset;

  // set selection
  // a shadow access that meets the swap lands in the new shadow set, because
  // every port mux in the swap stage already uses the new index
  logic swap;
  logic active_next;
  logic shadow;

  assign swap = start && sf_swap_q;
  assign active_next = active_set ^ swap;
  assign shadow = !active_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      active_set <= 1'b0;
    end else begin
      active_set <= active_next;
    end
  end

  // access decode
  logic cal_access;
  logic cal_write;
  logic register_write;
  logic cal_len_write;
  logic underrun_clear;

  assign cal_access = access && !cfg_addr_q[6];
  assign cal_write = cal_access && cfg_write_q;
  assign register_write = access && cfg_write_q;
  assign cal_len_write = register_write && (cfg_addr_q == ADDR_CAL_LEN);
  assign underrun_clear = register_write && (cfg_addr_q == ADDR_STATUS) && cfg_wdata_q[3];

  // shadow and active settings
  logic [1:0]  format_set [2];
  logic        enable_set [2];
  logic [14:0] seed_set [2];
  logic [12:0] sf_len_set [2];
  logic [6:0]  cal_len_set [2];
  logic        cal_len_written;

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int s = 0; s < 2; s++) begin
        format_set[s] <= '0;
        enable_set[s] <= 1'b0;
        seed_set[s] <= '0;
        sf_len_set[s] <= 13'd4228;
        cal_len_set[s] <= '0;
      end
      cal_len_written <= 1'b0;
      round_trip <= 4'd6;
    end else begin
      if (swap) begin
        enable_set[shadow] <= 1'b0;
        cal_len_written <= 1'b0;
      end

      if (cal_write) begin
        cal_len_written <= 1'b0;
      end

      if (register_write) begin
        case (cfg_addr_q)
          ADDR_FORMAT:     format_set[shadow] <= cfg_wdata_q[1:0];
          ADDR_ENABLE:     enable_set[shadow] <= cfg_wdata_q[0];
          ADDR_PILOT_SEED: seed_set[shadow] <= cfg_wdata_q[14:0];
          ADDR_SF_LEN:     sf_len_set[shadow] <= cfg_wdata_q[12:0];
          ADDR_ROUND_TRIP: round_trip <= cfg_wdata_q[3:0];
          ADDR_CAL_LEN: begin
            cal_len_set[shadow] <= cfg_wdata_q[6:0];
            cal_len_written <= 1'b1;
          end
          default: ;
        endcase
      end
    end
  end

  // calendar macros
  logic        sequencer_read;
  logic [5:0]  sequencer_address;
  logic        walk_issue;
  logic [6:0]  walk_index;
  logic [27:0] cal_data [2];

  for (genvar s = 0; s < 2; s++) begin : g_calendar
    logic use_active;

    assign use_active = (active_next == 1'(s));

    txf_ram_64x28 u_ram (
      .clk          (clk),
      .enable       (use_active ? sequencer_read : (cal_access || walk_issue)),
      .write_enable (!use_active && cal_write),
      .address      (use_active ? sequencer_address : (cal_access ? cfg_addr_q[5:0] : walk_index[5:0])),
      .write_data   (cfg_wdata_q),
      .read_data    (cal_data[s])
    );
  end

  // calendar sequencer
  // the active macro holds its last read on rd_out, which serves as the
  // prefetch register for the next calendar entry
  logic        head_enable;
  logic        head_first;
  logic        head_pilot;
  logic        head_marker;
  logic        in_marker;
  logic        in_calendar;
  logic [3:0]  marker_left;
  logic [12:0] run_left;
  logic [6:0]  entry_next;
  logic [13:0] entry_ahead;
  logic        load_entry;
  logic        entry_available;

  assign entry_ahead = cal_data[active_set][13:0];
  assign entry_available = entry_next < cal_len_set[active_set];
  assign load_entry = !start
                   && ((in_marker && (marker_left == 4'd0)) || (in_calendar && (run_left == 13'd1)));

  always_comb begin
    if (start) begin
      sequencer_read = 1'b1;
      sequencer_address = 6'd0;
    end else begin
      sequencer_read = load_entry && entry_available;
      sequencer_address = entry_next[5:0] + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_enable <= 1'b0;
      head_first <= 1'b0;
      head_pilot <= 1'b0;
      head_marker <= 1'b0;
      head_format <= '0;
      in_marker <= 1'b0;
      in_calendar <= 1'b0;
      marker_left <= '0;
      run_left <= '0;
      entry_next <= '0;
      pilot_seed <= '0;
    end else if (start) begin
      head_enable <= enable_set[active_next];
      head_format <= format_set[active_next];
      head_first <= 1'b1;
      head_pilot <= 1'b0;
      head_marker <= 1'b1;
      in_marker <= 1'b1;
      in_calendar <= 1'b0;
      marker_left <= marker_cycles - 4'd1;
      entry_next <= '0;
      pilot_seed <= seed_set[active_next];
    end else begin
      head_first <= 1'b0;

      if (in_marker && (marker_left != 4'd0)) begin
        marker_left <= marker_left - 4'd1;
      end else if (in_calendar && (run_left != 13'd1)) begin
        run_left <= run_left - 13'd1;
      end else if (load_entry && entry_available) begin
        head_marker <= 1'b0;
        head_pilot <= entry_ahead[13];
        in_marker <= 1'b0;
        in_calendar <= 1'b1;
        run_left <= entry_ahead[12:0];
        entry_next <= entry_next + 7'd1;
      end else begin
        // calendar exhausted, pilot until the next superframe
        head_marker <= 1'b0;
        head_pilot <= 1'b1;
        in_marker <= 1'b0;
        in_calendar <= 1'b0;
      end
    end
  end

  assign head_data = head_enable && !head_pilot && !head_marker;

  // descriptor delay line
  // only the enable bits are reset, and every tap is qualified by its enable
  logic [LINE_LENGTH:1] line_enable;
  logic [LINE_LENGTH:1] line_first;
  logic [LINE_LENGTH:1] line_pilot;
  logic [LINE_LENGTH:1] line_marker;
  logic [LINE_LENGTH:1] line_pop;
  logic [1:0]           line_format [1:LINE_LENGTH];

  always_ff @(posedge clk) begin
    if (reset) begin
      line_enable <= '0;
    end else begin
      line_enable <= {head_enable, line_enable[LINE_LENGTH:2]};
    end
  end

  always_ff @(posedge clk) begin
    line_first <= {head_first, line_first[LINE_LENGTH:2]};
    line_pilot <= {head_pilot, line_pilot[LINE_LENGTH:2]};
    line_marker <= {head_marker, line_marker[LINE_LENGTH:2]};
    line_pop <= {head_pop, line_pop[LINE_LENGTH:2]};
    line_format[LINE_LENGTH] <= head_format;
    for (int j = 1; j < LINE_LENGTH; j++) begin
      line_format[j] <= line_format[j+1];
    end
  end

  assign read_pop = line_enable[TAP_READ] && line_pop[TAP_READ];

  assign pack_data = line_enable[TAP_PACK] && !line_pilot[TAP_PACK] && !line_marker[TAP_PACK];
  assign pack_format = line_format[TAP_PACK];
  assign pack_pop = line_enable[TAP_PACK] && line_pop[TAP_PACK];

  assign map_format = line_format[TAP_MAP];

  assign insert_enable = line_enable[TAP_INSERT];
  assign insert_first = line_enable[TAP_INSERT] && line_first[TAP_INSERT];
  assign insert_pilot = line_enable[TAP_INSERT] && line_pilot[TAP_INSERT];
  assign insert_marker = line_enable[TAP_INSERT] && line_marker[TAP_INSERT];

  // data path clock and reset
  // keep the gate open four cycles after both enables fall, because the data
  // path must take its reset values before the clock stops
  logic       live;
  logic       idle;
  logic [2:0] hold;

  assign live = head_enable || line_enable[TAP_INSERT];

  always_ff @(posedge clk) begin
    if (reset) begin
      hold <= '0;
      idle <= 1'b1;
    end else begin
      idle <= !live;
      if (live) begin
        hold <= 3'd4;
      end else if (hold != 3'd0) begin
        hold <= hold - 3'd1;
      end
    end
  end

  assign datapath_enable = reset || live || (hold != 3'd0);
  assign datapath_reset = reset || idle;

  // calendar check walk
  logic [6:0]  walk_length;
  logic        walk_busy;
  logic        walk_stop;
  logic        walk_fetch;
  logic        walk_fetch_last;
  logic        entry_valid;
  logic        entry_last;
  logic [13:0] entry;
  logic [18:0] sum_total;
  logic [18:0] sum_data;
  logic        sum_zero;
  logic [18:0] total_next;
  logic [18:0] data_next;
  logic        zero_next;
  logic [18:0] check_total;
  logic [18:0] check_data;
  logic        check_zero;
  logic        length_valid;

  assign walk_length = cal_len_set[shadow];
  assign walk_stop = swap || cal_write;
  assign walk_issue = walk_busy && !walk_stop && !cal_access && (walk_index != walk_length);
  assign length_valid = (cfg_wdata_q[6:0] != 7'd0) && (cfg_wdata_q[6:0] <= 7'd64);

  assign total_next = sum_total + {6'b0, entry[12:0]};
  assign data_next = entry[13] ? sum_data : sum_data + {6'b0, entry[12:0]};
  assign zero_next = sum_zero || (entry[12:0] == 13'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_busy <= 1'b0;
      walk_index <= '0;
      walk_fetch <= 1'b0;
      walk_fetch_last <= 1'b0;
      entry_valid <= 1'b0;
      entry_last <= 1'b0;
      sum_total <= '0;
      sum_data <= '0;
      sum_zero <= 1'b0;
      check_total <= '0;
      check_data <= '0;
      check_zero <= 1'b0;
    end else if (cal_len_write) begin
      walk_busy <= length_valid;
      walk_index <= '0;
      walk_fetch <= 1'b0;
      entry_valid <= 1'b0;
      sum_total <= '0;
      sum_data <= '0;
      sum_zero <= 1'b0;
      if (!length_valid) begin
        check_total <= '0;
        check_data <= '0;
        check_zero <= 1'b0;
      end
    end else if (walk_stop) begin
      walk_busy <= 1'b0;
      walk_fetch <= 1'b0;
      entry_valid <= 1'b0;
    end else begin
      walk_fetch <= walk_issue;
      walk_fetch_last <= walk_index == (walk_length - 7'd1);
      if (walk_issue) begin
        walk_index <= walk_index + 7'd1;
      end

      entry_valid <= walk_fetch;
      entry_last <= walk_fetch_last;
      if (walk_fetch) begin
        entry <= cal_data[shadow][13:0];
      end

      if (entry_valid) begin
        sum_total <= total_next;
        sum_data <= data_next;
        sum_zero <= zero_next;
        if (entry_last) begin
          check_total <= total_next;
          check_data <= data_next;
          check_zero <= zero_next;
          walk_busy <= 1'b0;
        end
      end
    end
  end

  // faults of the shadow set
  logic [2:0] fault;
  logic       underrun;

  always_ff @(posedge clk) begin
    if (reset) begin
      fault <= '0;
      underrun <= 1'b0;
      status <= '0;
    end else begin
      fault[0] <= !cal_len_written || walk_busy;
      fault[1] <= ({15'b0, marker_cycles} + check_total != {6'b0, sf_len_set[!active_set]})
               || check_zero
               || (cal_len_set[!active_set] == 7'd0)
               || (cal_len_set[!active_set] > 7'd64)
               || (format_set[!active_set] == 2'd3);
      fault[2] <= (check_data == 19'd0) || (check_data[8:0] != 9'd0);
      underrun <= underrun_set || (underrun && !underrun_clear);
      status <= {underrun, fault & {3{enable_set[!active_set]}}};
    end
  end

  // register read
  logic        read_q;
  logic [6:0]  read_address_q;
  logic        read_set_q;
  logic [27:0] read_value;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_q <= 1'b0;
    end else begin
      read_q <= access && !cfg_write_q;
    end
  end

  always_ff @(posedge clk) begin
    read_address_q <= cfg_addr_q;
    read_set_q <= shadow;
  end

  always_comb begin
    read_value = '0;
    if (!read_address_q[6]) begin
      read_value = cal_data[read_set_q];
    end else begin
      case (read_address_q)
        ADDR_FORMAT:     read_value[1:0] = format_set[read_set_q];
        ADDR_ENABLE:     read_value[0] = enable_set[read_set_q];
        ADDR_PILOT_SEED: read_value[14:0] = seed_set[read_set_q];
        ADDR_SF_LEN:     read_value[12:0] = sf_len_set[read_set_q];
        ADDR_CAL_LEN:    read_value[6:0] = cal_len_set[read_set_q];
        ADDR_ROUND_TRIP: read_value[3:0] = round_trip;
        ADDR_STATUS:     read_value[3:0] = {underrun, fault};
        ADDR_CHECK:      read_value[25:0] = {saturate13(check_data), saturate13(check_total)};
        ADDR_ACTIVE:     read_value[3:0] = {format_set[active_set], enable_set[active_set], active_set};
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_rdata <= '0;
    end else begin
      cfg_rdata <= read_q ? read_value : '0;
    end
  end

endmodule
