create_clock -name clk_core -period 1000 [get_ports clk_core]

# scan muxes and clock-gate test pins held in mission mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
