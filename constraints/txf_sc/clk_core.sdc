source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# data in, timing and configuration
set_input_delay {*}$outside -max 250 [get_ports {in_data* in_valid in_epoch sf_start sf_swap cfg_sel cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}$outside -min 0 [get_ports {in_data* in_valid in_epoch sf_start sf_swap cfg_sel cfg_write cfg_addr* cfg_wdata*}]

# take requests and read-back
set_output_delay {*}$outside -max 250 [get_ports {in_take in_take_epoch cfg_rdata* status*}]
set_output_delay {*}$outside -min 0 [get_ports {in_take in_take_epoch cfg_rdata* status*}]

# symbols
set_output_delay {*}$outside -max 500 [get_ports sym_*]
set_output_delay {*}$outside -min 0 [get_ports sym_*]

# reset
set_input_delay {*}$outside -max 250 [get_ports rst_core_n]
set_input_delay {*}$outside -min 0 [get_ports rst_core_n]

# test
# scan_en and test_mode are held by case analysis in both modes, so only the flow times them
set_input_delay {*}$outside -max 250 [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode scan_in*}]
set_output_delay {*}$outside -max 250 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
