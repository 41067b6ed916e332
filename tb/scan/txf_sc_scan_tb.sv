`timescale 1ns / 1ps

module txf_sc_scan_tb;

  parameter int CHAINS = 2;

  logic clk_core = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // shift mode: 10 ns, clock gates open
  always #5 clk_core = !clk_core;

  txf_sc dut (
    .clk_core      (clk_core),
    .rst_core_n    (1'b1),
    .in_data       ('0),
    .in_valid      (1'b0),
    .in_epoch      (1'b0),
    .in_take       (),
    .in_take_epoch (),
    .sf_start      (1'b0),
    .sf_swap       (1'b0),
    .cfg_sel       (1'b0),
    .cfg_write     (1'b0),
    .cfg_addr      ('0),
    .cfg_wdata     ('0),
    .cfg_rdata     (),
    .status        (),
    .sym_data      (),
    .sym_valid     (),
    .sym_sf_start  (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  txf_scan_shift #(
    .CHAINS (CHAINS)
  ) u_shift (
    .clk      (clk_core),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
