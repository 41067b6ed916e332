module txf_broadcast_stage #(
  parameter int WIDTH = 1
) (
  input  logic             clk_core,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // no reset, because the stage also carries the partition reset
  always_ff @(posedge clk_core) begin
    q <= d;
  end

endmodule
