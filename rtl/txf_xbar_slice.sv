module txf_xbar_slice #(
  parameter int SLICE = 0
) (
  input  logic          clk_core,
  input  logic          rst_n,
  input  logic          map_write,
  input  logic          map_set,
  input  logic [2:0]    map_lane,
  input  logic          in_take,
  input  logic          in_take_epoch,
  input  logic [1023:0] source_word,
  input  logic [7:0]    source_valid,
  output logic [7:0]    take_near,
  output logic [7:0]    take_far,
  output logic [127:0]  in_data,
  output logic          in_valid,
  output logic          in_epoch
);

  function automatic logic [7:0] near_lanes(int slice);
    logic [7:0] lanes;
    for (int l = 0; l < 8; l++) begin
      lanes[l] = (l - slice <= 3) && (slice - l <= 3);
    end
    return lanes;
  endfunction

  localparam logic [7:0] NEAR = near_lanes(SLICE);

  logic [2:0]   lane_set0;
  logic [2:0]   lane_set1;
  logic [2:0]   take_lane;
  logic [7:0]   request;
  logic [7:0]   request_1;
  logic [7:0]   request_2;
  logic [7:0]   request_3;
  logic [7:0]   request_4;
  logic [7:0]   far_5;
  logic [4:0]   epoch;
  logic [127:0] near_word;
  logic         near_valid;
  logic [127:0] equal_word;
  logic         equal_valid;
  logic [127:0] out_word;
  logic         out_valid;

  // slot map of both sets
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      lane_set0 <= 3'(SLICE);
      lane_set1 <= 3'(SLICE);
    end else if (map_write) begin
      if (map_set) begin
        lane_set1 <= map_lane;
      end else begin
        lane_set0 <= map_lane;
      end
    end
  end

  // take request
  assign take_lane = in_take_epoch ? lane_set1 : lane_set0;

  always_comb begin
    request = '0;
    request[take_lane] = in_take;
  end

  // request tracking
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      request_1 <= '0;
      request_2 <= '0;
      request_3 <= '0;
      request_4 <= '0;
      far_5 <= '0;
      epoch <= '0;
    end else begin
      request_1 <= request;
      request_2 <= request_1;
      request_3 <= request_2;
      request_4 <= request_3;
      far_5 <= request_4 & ~NEAR;
      epoch <= {epoch[3:0], in_take_epoch};
    end
  end

  // far lanes leave from the first register towards their station, near lanes one cycle later
  assign take_far = request_1 & ~NEAR;
  assign take_near = request_2 & NEAR;

  // near lanes
  always_comb begin
    near_word = '0;
    near_valid = 1'b0;
    for (int l = 0; l < 8; l++) begin
      if (NEAR[l]) begin
        near_word = near_word | (source_word[128*l +: 128] & {128{request_4[l]}});
        near_valid = near_valid | (source_valid[l] && request_4[l]);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    equal_word <= near_word;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      equal_valid <= 1'b0;
    end else begin
      equal_valid <= near_valid;
    end
  end

  // lane words are already zero without lane_valid
  always_comb begin
    out_word = equal_word;
    out_valid = equal_valid;
    for (int l = 0; l < 8; l++) begin
      if (!NEAR[l]) begin
        out_word = out_word | (source_word[128*l +: 128] & {128{far_5[l]}});
        out_valid = out_valid | (far_5[l] && source_valid[l]);
      end
    end
  end

  // partition input
  always_ff @(posedge clk_core) begin
    in_data <= out_word;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_epoch <= 1'b0;
    end else begin
      in_valid <= out_valid;
      in_epoch <= epoch[4];
    end
  end

endmodule
