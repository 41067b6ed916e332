`timescale 1ns / 1ps

module txf_sc_xprop_tb;

  localparam int RESET_CYCLES = 20;
  localparam int OUTPUTS = 7;
  localparam int IDLE_CYCLES = 600;

  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;
  logic [127:0] in_data = 'x;
  logic in_valid = 1'bx;
  logic in_epoch = 1'bx;
  logic sf_start = 1'bx;
  logic sf_swap = 1'bx;
  logic cfg_sel = 1'bx;
  logic cfg_write = 1'bx;
  logic [6:0] cfg_addr = 'x;
  logic [27:0] cfg_wdata = 'x;
  logic [1:0] scan_in = 'x;
  logic in_take;
  logic in_take_epoch;
  logic [27:0] cfg_rdata;
  logic [3:0] status;
  logic [255:0] sym_data;
  logic sym_valid;
  logic sym_sf_start;
  logic [1:0] scan_out;

  string names [OUTPUTS];
  int first_unknown [OUTPUTS];
  int unknown_cycles [OUTPUTS];
  int unknown;

  always #0.5 clk_core = !clk_core;

  // scan_en and test_mode are static mode pins and stay at their func values throughout
  txf_sc dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .in_data       (in_data),
    .in_valid      (in_valid),
    .in_epoch      (in_epoch),
    .in_take       (in_take),
    .in_take_epoch (in_take_epoch),
    .sf_start      (sf_start),
    .sf_swap       (sf_swap),
    .cfg_sel       (cfg_sel),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata     (cfg_rdata),
    .status        (status),
    .sym_data      (sym_data),
    .sym_valid     (sym_valid),
    .sym_sf_start  (sym_sf_start),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  task automatic check(input int index, input logic [255:0] value, input int cycle);
    if ($isunknown(value)) begin
      if (unknown_cycles[index] == 0) begin
        first_unknown[index] = cycle;
      end
      unknown_cycles[index]++;
    end
  endtask

  // scan_out is the last flop of a chain and is left out, since it carries nothing in func
  initial begin
    names[0] = "in_take";
    names[1] = "in_take_epoch";
    names[2] = "cfg_rdata";
    names[3] = "status";
    names[4] = "sym_data";
    names[5] = "sym_valid";
    names[6] = "sym_sf_start";
    for (int i = 0; i < OUTPUTS; i++) begin
      unknown_cycles[i] = 0;
    end
    repeat (RESET_CYCLES) @(posedge clk_core);

    // release on a falling edge with idle inputs
    @(negedge clk_core);
    rst_core_n = 1'b1;
    in_data = '0;
    in_valid = 1'b0;
    in_epoch = 1'b0;
    sf_start = 1'b0;
    sf_swap = 1'b0;
    cfg_sel = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    scan_in = '0;

    for (int cycle = 1; cycle <= IDLE_CYCLES; cycle++) begin
      @(negedge clk_core);
      check(0, in_take, cycle);
      check(1, in_take_epoch, cycle);
      check(2, cfg_rdata, cycle);
      check(3, status, cycle);
      check(4, sym_data, cycle);
      check(5, sym_valid, cycle);
      check(6, sym_sf_start, cycle);
    end

    unknown = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown_cycles[i] > 0) begin
        unknown++;
        $display("%s unknown in %0d of %0d cycles, first in cycle %0d after reset", names[i], unknown_cycles[i],
                 IDLE_CYCLES, first_unknown[i]);
      end
    end
    if (unknown == 0) begin
      $display("xprop PASS: txf_sc outputs known for %0d cycles after reset", IDLE_CYCLES);
    end else begin
      $display("xprop FAIL: txf_sc, %0d of %0d outputs unknown after reset", unknown, OUTPUTS);
    end
    $finish;
  end

endmodule
