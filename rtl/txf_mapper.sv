module txf_mapper (
  input  logic         clk,
  input  logic [127:0] payload,
  input  logic [1:0]   format,
  output logic [255:0] levels
);

  function automatic logic [3:0] pam2(input logic b);
    return {~b, ~b, ~b, 1'b1};
  endfunction

  function automatic logic [3:0] pam4(input logic high, input logic low);
    return {~high, ~high, high ^ low, 1'b1};
  endfunction

  logic [255:0] qpsk;
  logic [255:0] qam8;
  logic [255:0] qam16;

  // symbol k holds {YQ, YI, XQ, XI}
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      qpsk[16*k +: 16] = {pam2(payload[4*k+3]), pam2(payload[4*k+2]),
                          pam2(payload[4*k+1]), pam2(payload[4*k])};
      qam8[16*k +: 16] = {pam2(payload[6*k+5]), pam4(payload[6*k+4], payload[6*k+3]),
                          pam2(payload[6*k+2]), pam4(payload[6*k+1], payload[6*k])};
      qam16[16*k +: 16] = {pam4(payload[8*k+7], payload[8*k+6]), pam4(payload[8*k+5], payload[8*k+4]),
                           pam4(payload[8*k+3], payload[8*k+2]), pam4(payload[8*k+1], payload[8*k])};
    end
  end

  always_ff @(posedge clk) begin
    case (format)
      2'd0:    levels <= qpsk;
      2'd1:    levels <= qam8;
      default: levels <= qam16;
    endcase
  end

endmodule
