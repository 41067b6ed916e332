module txf_lane_station (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic [127:0] lane_word,
  input  logic         lane_valid,
  input  logic [7:0]   take_far,
  output logic [127:0] word,
  output logic         valid,
  output logic         take
);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      take <= 1'b0;
    end else begin
      take <= |take_far;
    end
  end

  always_ff @(posedge clk_core) begin
    word <= lane_word;
    valid <= lane_valid;
  end

endmodule
