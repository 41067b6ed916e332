module txf_marker_insert (
  input  logic         clk,
  input  logic         reset,
  input  logic [255:0] levels,
  input  logic         enable,
  input  logic         first,
  input  logic         pilot,
  input  logic         marker,
  input  logic [14:0]  pilot_seed,
  output logic [3:0]   marker_cycles,
  output logic [255:0] sym_data,
  output logic         sym_valid,
  output logic         sym_sf_start
);

  // alignment marker, word 0 in the low bits
  localparam int AM_LEN = 4;
  localparam logic [64*AM_LEN-1:0] AM = {
    64'hC3A5_0F69_5A3C_F096,
    64'h3C5A_F096_A5C3_0F69,
    64'hA5C3_690F_F096_3C5A,
    64'h5A3C_96F0_0F69_C3A5
  };

  // export the marker length, so the sequencer and the calendar check follow
  // any change to the marker words
  assign marker_cycles = 4'(AM_LEN);

  function automatic logic [3:0] pam2(input logic b);
    return {~b, ~b, ~b, 1'b1};
  endfunction

  // 64 steps of the pilot register, bits in send order
  function automatic logic [78:0] pilot_advance(input logic [14:0] state);
    logic [14:0] r;
    logic [63:0] bits;
    r = state;
    for (int i = 0; i < 64; i++) begin
      bits[i] = r[14] ^ r[13];
      r = {r[13:0], bits[i]};
    end
    return {r, bits};
  endfunction

  logic [14:0]  prbs;
  logic [14:0]  prbs_next;
  logic [63:0]  pilot_bits;
  logic [2:0]   marker_index;
  logic [2:0]   word_index;
  logic [63:0]  marker_bits;
  logic [63:0]  insert_bits;
  logic [255:0] insert_levels;

  assign {prbs_next, pilot_bits} = pilot_advance(prbs);

  assign word_index = first ? 3'd0 : marker_index;

  always_comb begin
    marker_bits = '0;
    for (int w = 0; w < AM_LEN; w++) begin
      if (word_index == 3'(w)) begin
        marker_bits = AM[64*w +: 64];
      end
    end
  end

  assign insert_bits = pilot ? pilot_bits : marker_bits;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      insert_levels[16*k +: 16] = {pam2(insert_bits[4*k+3]), pam2(insert_bits[4*k+2]),
                                   pam2(insert_bits[4*k+1]), pam2(insert_bits[4*k])};
    end
  end

  // pilot sequence and marker word count
  always_ff @(posedge clk) begin
    if (reset) begin
      prbs <= '0;
      marker_index <= '0;
    end else begin
      if (first) begin
        prbs <= pilot_seed;
      end else if (pilot) begin
        prbs <= prbs_next;
      end

      if (marker) begin
        marker_index <= word_index + 3'd1;
      end
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (reset) begin
      sym_valid <= 1'b0;
      sym_sf_start <= 1'b0;
      sym_data <= '0;
    end else begin
      sym_valid <= enable;
      sym_sf_start <= first;
      if (!enable) begin
        sym_data <= '0;
      end else if (pilot || marker) begin
        sym_data <= insert_levels;
      end else begin
        sym_data <= levels;
      end
    end
  end

endmodule
