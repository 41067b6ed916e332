module txf_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  logic [STAGES-2:0] meta;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      meta <= '0;
      sync_rst_n <= 1'b0;
    end else begin
      meta <= {meta, 1'b1};
      sync_rst_n <= meta[STAGES-2];
    end
  end

endmodule
