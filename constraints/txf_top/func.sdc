create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_apb -period 10000 [get_ports apb_pclk]

# scan muxes and clock-gate test pins held in mission mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# chain ends
# Data moves through the scan ports only in shift mode, at a tenth of the core rate, so their
# setup is left to that mode. Their hold is still checked here.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]
