module txf_gearbox (
  input  logic         clk,
  input  logic         reset,
  input  logic [127:0] word,
  input  logic         data,
  input  logic [1:0]   format,
  input  logic         pop,
  output logic [127:0] payload
);

  logic [1:0]   level;
  logic [95:0]  residue;
  logic [2:0]   need;
  logic         take;
  logic [127:0] incoming;
  logic [223:0] window;
  logic [95:0]  residue_next;

  // fill level and need in 32-bit units
  always_comb begin
    case (format)
      2'd0:    need = 3'd2;
      2'd1:    need = 3'd3;
      default: need = 3'd4;
    endcase
  end

  assign take = data && ({1'b0, level} < need);
  assign incoming = take ? word : '0;

  always_comb begin
    case (level)
      2'd0:    window = {96'b0, incoming};
      2'd1:    window = {64'b0, incoming, residue[31:0]};
      2'd2:    window = {32'b0, incoming, residue[63:0]};
      default: window = {incoming, residue};
    endcase
  end

  always_comb begin
    case (need)
      3'd2:    residue_next = window[159:64];
      3'd3:    residue_next = window[191:96];
      default: residue_next = window[223:128];
    endcase
  end

  // the update subtracts the need modulo four, because a pop adds four units
  always_ff @(posedge clk) begin
    if (reset) begin
      level <= '0;
    end else if (data) begin
      level <= level - need[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (data) begin
      residue <= residue_next;
      payload <= window[127:0];
    end
  end

  // the read side fetched words on the scheduler's prediction
  always_ff @(posedge clk) begin
    if (!reset) begin
      pop_matches_schedule: assert (take == pop);
    end
  end

endmodule
