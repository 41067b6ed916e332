module txf_sc (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic [127:0] in_data,
  input  logic         in_valid,
  input  logic         in_epoch,
  output logic         in_take,
  output logic         in_take_epoch,
  input  logic         sf_start,
  input  logic         sf_swap,
  input  logic         cfg_sel,
  input  logic         cfg_write,
  input  logic [6:0]   cfg_addr,
  input  logic [27:0]  cfg_wdata,
  output logic [27:0]  cfg_rdata,
  output logic [3:0]   status,
  output logic [255:0] sym_data,
  output logic         sym_valid,
  output logic         sym_sf_start,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  logic         reset;
  logic         datapath_enable;
  logic         datapath_reset;
  logic         gclk;
  logic [3:0]   marker_cycles;
  logic         underrun_set;
  logic [3:0]   round_trip;
  logic         active_set;
  logic         head_data;
  logic [1:0]   head_format;
  logic         head_pop;
  logic         read_pop;
  logic         pack_data;
  logic [1:0]   pack_format;
  logic         pack_pop;
  logic [1:0]   map_format;
  logic         insert_enable;
  logic         insert_first;
  logic         insert_pilot;
  logic         insert_marker;
  logic [14:0]  pilot_seed;
  logic [127:0] word;
  logic [127:0] payload;
  logic [255:0] levels;

  // chains are stitched after synthesis
  assign scan_out = 2'b00;

  always_ff @(posedge clk_core) begin
    reset <= !rst_core_n;
  end

  txf_param_set u_param_set (
    .clk             (clk_core),
    .reset           (reset),
    .sf_start        (sf_start),
    .sf_swap         (sf_swap),
    .cfg_sel         (cfg_sel),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (cfg_rdata),
    .status          (status),
    .marker_cycles   (marker_cycles),
    .underrun_set    (underrun_set),
    .round_trip      (round_trip),
    .active_set      (active_set),
    .head_data       (head_data),
    .head_format     (head_format),
    .head_pop        (head_pop),
    .read_pop        (read_pop),
    .pack_data       (pack_data),
    .pack_format     (pack_format),
    .pack_pop        (pack_pop),
    .map_format      (map_format),
    .insert_enable   (insert_enable),
    .insert_first    (insert_first),
    .insert_pilot    (insert_pilot),
    .insert_marker   (insert_marker),
    .pilot_seed      (pilot_seed),
    .datapath_enable (datapath_enable),
    .datapath_reset  (datapath_reset)
  );

  txf_clock_gate u_datapath_gate (
    .clk         (clk_core),
    .enable      (datapath_enable),
    .test_enable (test_mode),
    .gclk        (gclk)
  );

  txf_interleaver u_interleaver (
    .clk           (gclk),
    .reset         (datapath_reset),
    .in_data       (in_data),
    .in_valid      (in_valid),
    .in_epoch      (in_epoch),
    .in_take       (in_take),
    .in_take_epoch (in_take_epoch),
    .round_trip    (round_trip),
    .active_set    (active_set),
    .head_data     (head_data),
    .head_format   (head_format),
    .head_pop      (head_pop),
    .read_pop      (read_pop),
    .underrun_set  (underrun_set),
    .word          (word)
  );

  txf_gearbox u_gearbox (
    .clk     (gclk),
    .reset   (datapath_reset),
    .word    (word),
    .data    (pack_data),
    .format  (pack_format),
    .pop     (pack_pop),
    .payload (payload)
  );

  txf_mapper u_mapper (
    .clk     (gclk),
    .payload (payload),
    .format  (map_format),
    .levels  (levels)
  );

  txf_marker_insert u_marker_insert (
    .clk           (gclk),
    .reset         (datapath_reset),
    .levels        (levels),
    .enable        (insert_enable),
    .first         (insert_first),
    .pilot         (insert_pilot),
    .marker        (insert_marker),
    .pilot_seed    (pilot_seed),
    .marker_cycles (marker_cycles),
    .sym_data      (sym_data),
    .sym_valid     (sym_valid),
    .sym_sf_start  (sym_sf_start)
  );

endmodule
