module txf_interleaver (
  input  logic         clk,
  input  logic         reset,
  input  logic [127:0] in_data,
  input  logic         in_valid,
  input  logic         in_epoch,
  output logic         in_take,
  output logic         in_take_epoch,
  input  logic [3:0]   round_trip,
  input  logic         active_set,
  input  logic         head_data,
  input  logic [1:0]   head_format,
  output logic         head_pop,
  input  logic         read_pop,
  output logic         underrun_set,
  output logic [127:0] word
);

  function automatic logic [6:0] bitrev7(input logic [6:0] index);
    for (int k = 0; k < 7; k++) begin
      bitrev7[k] = index[6-k];
    end
  endfunction

  function automatic logic [127:0] rotate_right(input logic [127:0] value, input logic [6:0] amount);
    logic [127:0] result;
    result = value;
    for (int s = 0; s < 7; s++) begin
      if (amount[s]) begin
        result = (result >> (1 << s)) | (result << (128 - (1 << s)));
      end
    end
    return result;
  endfunction

  // fill scheduler
  logic [1:0] fill_level;
  logic [2:0] need;
  logic [6:0] schedule_count;
  logic       block_start;
  logic [4:0] take_countdown;
  logic       pending_epoch;
  logic [6:0] burst_left;
  logic       take_first;

  always_comb begin
    case (head_format)
      2'd0:    need = 3'd2;
      2'd1:    need = 3'd3;
      default: need = 3'd4;
    endcase
  end

  assign head_pop = head_data && ({1'b0, fill_level} < need);
  assign block_start = head_pop && (schedule_count == 7'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_level <= '0;
      schedule_count <= '0;
    end else begin
      if (head_data) begin
        fill_level <= fill_level - need[1:0];
      end
      if (head_pop) begin
        schedule_count <= schedule_count + 7'd1;
      end
    end
  end

  // take burst
  // wait 26 - ROUND_TRIP cycles after the first pop, because the pop is seen
  // 162 cycles before its output cycle and the burst must start 135 + ROUND_TRIP before it
  always_ff @(posedge clk) begin
    if (reset) begin
      take_countdown <= '0;
      pending_epoch <= 1'b0;
      burst_left <= '0;
      take_first <= 1'b0;
      in_take <= 1'b0;
      in_take_epoch <= 1'b0;
    end else begin
      if (block_start) begin
        take_countdown <= 5'd26 - {1'b0, round_trip};
        pending_epoch <= active_set;
      end else if (take_countdown != 5'd0) begin
        take_countdown <= take_countdown - 5'd1;
      end

      if (take_countdown == 5'd1) begin
        in_take <= 1'b1;
        in_take_epoch <= pending_epoch;
        take_first <= 1'b1;
        burst_left <= 7'd127;
      end else if (burst_left != 7'd0) begin
        take_first <= 1'b0;
        burst_left <= burst_left - 7'd1;
      end else begin
        in_take <= 1'b0;
        take_first <= 1'b0;
      end
    end
  end

  // returning words
  logic [15:0]  take_delay;
  logic [15:0]  first_delay;
  logic [15:0]  epoch_delay;
  logic [127:0] in_data_q;
  logic         in_valid_q;
  logic         in_epoch_q;
  logic         write_take;
  logic         write_first;
  logic         write_bank;
  logic         last_write_bank;
  logic [6:0]   write_address;
  logic [6:0]   next_write_address;
  logic [127:0] write_data;

  always_ff @(posedge clk) begin
    in_data_q <= in_data;
    in_valid_q <= in_valid;
    in_epoch_q <= in_epoch;
    first_delay <= {first_delay[14:0], take_first};
    epoch_delay <= {epoch_delay[14:0], in_take_epoch};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      take_delay <= '0;
    end else begin
      take_delay <= {take_delay[14:0], in_take};
    end
  end

  assign write_take = take_delay[round_trip];
  assign write_first = first_delay[round_trip];
  assign write_bank = write_first ? !last_write_bank : last_write_bank;
  assign write_address = write_first ? 7'd0 : next_write_address;
  assign write_data = in_valid_q ? in_data_q : '0;
  assign underrun_set = write_take && !in_valid_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      last_write_bank <= 1'b1;
      next_write_address <= '0;
    end else if (write_take) begin
      last_write_bank <= write_bank;
      next_write_address <= write_address + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset && write_take) begin
      epoch_matches_take: assert (in_epoch_q == epoch_delay[round_trip]);
    end
  end

  // read address
  logic [6:0] read_count;
  logic       read_bank;
  logic       last_read_bank;
  logic       read_enable;
  logic [6:0] read_address;
  logic       read_select;
  logic [6:0] read_rotate;

  assign read_bank = (read_count == 7'd0) ? !last_read_bank : last_read_bank;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_count <= '0;
      last_read_bank <= 1'b1;
      read_enable <= 1'b0;
    end else begin
      read_enable <= read_pop;
      if (read_pop) begin
        read_count <= read_count + 7'd1;
        last_read_bank <= read_bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_pop) begin
      read_address <= bitrev7(read_count);
      read_select <= read_bank;
      read_rotate <= read_count;
    end
  end

  // banks
  logic [127:0] bank0_data;
  logic [127:0] bank1_data;

  txf_ram_128x64 u_bank0_high (
    .clk           (clk),
    .write_enable  (write_take && !write_bank),
    .write_address (write_address),
    .write_data    (write_data[127:64]),
    .read_enable   (read_enable && !read_select),
    .read_address  (read_address),
    .read_data     (bank0_data[127:64])
  );

  txf_ram_128x64 u_bank0_low (
    .clk           (clk),
    .write_enable  (write_take && !write_bank),
    .write_address (write_address),
    .write_data    (write_data[63:0]),
    .read_enable   (read_enable && !read_select),
    .read_address  (read_address),
    .read_data     (bank0_data[63:0])
  );

  txf_ram_128x64 u_bank1_high (
    .clk           (clk),
    .write_enable  (write_take && write_bank),
    .write_address (write_address),
    .write_data    (write_data[127:64]),
    .read_enable   (read_enable && read_select),
    .read_address  (read_address),
    .read_data     (bank1_data[127:64])
  );

  txf_ram_128x64 u_bank1_low (
    .clk           (clk),
    .write_enable  (write_take && write_bank),
    .write_address (write_address),
    .write_data    (write_data[63:0]),
    .read_enable   (read_enable && read_select),
    .read_address  (read_address),
    .read_data     (bank1_data[63:0])
  );

  // read data register and rotate
  logic         macro_valid;
  logic         macro_select;
  logic [6:0]   macro_rotate;
  logic         data_valid;
  logic [127:0] data;
  logic [6:0]   data_rotate;

  always_ff @(posedge clk) begin
    if (reset) begin
      macro_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      macro_valid <= read_enable;
      data_valid <= macro_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      macro_select <= read_select;
      macro_rotate <= read_rotate;
    end

    if (macro_valid) begin
      data <= macro_select ? bank1_data : bank0_data;
      data_rotate <= macro_rotate;
    end

    if (data_valid) begin
      word <= rotate_right(data, data_rotate);
    end
  end

endmodule
