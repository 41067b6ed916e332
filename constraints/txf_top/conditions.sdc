set_clock_uncertainty -setup 30 [get_clocks {clk_core clk_apb}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_apb}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
