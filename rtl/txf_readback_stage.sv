module txf_readback_stage (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic [31:0] chain_in,
  input  logic [27:0] cfg_rdata,
  input  logic [3:0]  status,
  output logic [31:0] chain_out
);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      chain_out <= '0;
    end else begin
      chain_out <= chain_in | {status, cfg_rdata};
    end
  end

endmodule
