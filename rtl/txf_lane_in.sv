module txf_lane_in (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic [127:0] lane_data,
  input  logic         lane_valid,
  input  logic [7:0]   take_near,
  input  logic         take_east,
  input  logic         take_west,
  output logic         lane_take,
  output logic [127:0] word,
  output logic         valid
);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      lane_take <= 1'b0;
    end else begin
      lane_take <= |take_near || take_east || take_west;
    end
  end

  // a word without lane_valid is zero from here on, so no slice gates 128 bits with a valid
  always_ff @(posedge clk_core) begin
    word <= lane_data & {128{lane_valid}};
    valid <= lane_valid;
  end

endmodule
