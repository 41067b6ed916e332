source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_apb]

# apb
set_input_delay {*}$outside -max 5000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$outside -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$outside -max 5000 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$outside -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# apb scan chain
set apb_chain [expr {[llength [get_ports scan_in*]] - 1}]
set test_budget [expr {[get_property [get_clocks clk_apb] period] / 4}]
set_input_delay {*}$outside -max $test_budget [get_ports "scan_in\[$apb_chain\]"]
set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$apb_chain\]"]
set_output_delay {*}$outside -max $test_budget [get_ports "scan_out\[$apb_chain\]"]
set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$apb_chain\]"]
