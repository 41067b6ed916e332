`timescale 1ns / 1ps

module txf_top_scan_tb;

  parameter int CHAINS = 17;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // shift mode: both clocks at 10 ns, clock gates open
  always #5 clk = !clk;

  txf_top dut (
    .clk_core     (clk),
    .rst_core_n   (1'b1),
    .lane_data    ('0),
    .lane_valid   ('0),
    .lane_take    (),
    .sym_data     (),
    .sym_valid    (),
    .sym_sf_start (),
    .apb_pclk     (clk),
    .apb_presetn  (1'b1),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_paddr    ('0),
    .apb_pwdata   ('0),
    .apb_prdata   (),
    .apb_pready   (),
    .apb_pslverr  (),
    .irq          (),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  txf_scan_shift #(
    .CHAINS (CHAINS)
  ) u_shift (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
