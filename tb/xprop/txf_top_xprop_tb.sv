`timescale 1ns / 1ps

module txf_top_xprop_tb;

  localparam int NUM_SC = 8;
  localparam int CHAINS = 2 * NUM_SC + 1;
  localparam int RESET_CYCLES = 200;
  localparam int OUTPUTS = 8;
  localparam int IDLE_CYCLES = 2000;

  logic clk_core = 1'b0;
  logic apb_pclk = 1'b0;
  logic rst_core_n = 1'b0;
  logic apb_presetn = 1'b0;
  logic [1023:0] lane_data = 'x;
  logic [7:0] lane_valid = 'x;
  logic apb_psel = 1'bx;
  logic apb_penable = 1'bx;
  logic apb_pwrite = 1'bx;
  logic [11:0] apb_paddr = 'x;
  logic [31:0] apb_pwdata = 'x;
  logic [CHAINS-1:0] scan_in = 'x;
  logic [7:0] lane_take;
  logic [NUM_SC*256-1:0] sym_data;
  logic [NUM_SC-1:0] sym_valid;
  logic [NUM_SC-1:0] sym_sf_start;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic irq;
  logic [CHAINS-1:0] scan_out;

  string names [OUTPUTS];
  int first_unknown [OUTPUTS];
  int unknown_cycles [OUTPUTS];
  int unknown;

  // func: core at 1 ns, apb at 10 ns, no common phase
  always #0.5 clk_core = !clk_core;

  initial begin
    #1.3;
    forever #5 apb_pclk = !apb_pclk;
  end

  // scan_en and test_mode are static mode pins and stay at their func values throughout
  txf_top dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .lane_data    (lane_data),
    .lane_valid   (lane_valid),
    .lane_take    (lane_take),
    .sym_data     (sym_data),
    .sym_valid    (sym_valid),
    .sym_sf_start (sym_sf_start),
    .apb_pclk     (apb_pclk),
    .apb_presetn  (apb_presetn),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .irq          (irq),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  task automatic check(input int index, input logic [NUM_SC*256-1:0] value, input int cycle);
    if ($isunknown(value)) begin
      if (unknown_cycles[index] == 0) begin
        first_unknown[index] = cycle;
      end
      unknown_cycles[index]++;
    end
  endtask

  // scan_out is the last flop of a chain and is left out, since it carries nothing in func
  initial begin
    names[0] = "lane_take";
    names[1] = "sym_data";
    names[2] = "sym_valid";
    names[3] = "sym_sf_start";
    names[4] = "apb_prdata";
    names[5] = "apb_pready";
    names[6] = "apb_pslverr";
    names[7] = "irq";
    for (int i = 0; i < OUTPUTS; i++) begin
      unknown_cycles[i] = 0;
    end
    repeat (RESET_CYCLES) @(posedge clk_core);

    // release both resets on a falling core edge with idle inputs
    @(negedge clk_core);
    rst_core_n = 1'b1;
    apb_presetn = 1'b1;
    lane_data = '0;
    lane_valid = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_in = '0;

    for (int cycle = 1; cycle <= IDLE_CYCLES; cycle++) begin
      @(negedge clk_core);
      check(0, lane_take, cycle);
      check(1, sym_data, cycle);
      check(2, sym_valid, cycle);
      check(3, sym_sf_start, cycle);
      check(4, apb_prdata, cycle);
      check(5, apb_pready, cycle);
      check(6, apb_pslverr, cycle);
      check(7, irq, cycle);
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
      $display("xprop PASS: txf_top outputs known for %0d core cycles after reset", IDLE_CYCLES);
    end else begin
      $display("xprop FAIL: txf_top, %0d of %0d outputs unknown after reset", unknown, OUTPUTS);
    end
    $finish;
  end

endmodule
