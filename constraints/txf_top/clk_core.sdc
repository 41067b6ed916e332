source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# encoder lanes
set_input_delay {*}$outside -max 400 [get_ports {lane_data* lane_valid*}]
set_input_delay {*}$outside -min 0 [get_ports {lane_data* lane_valid*}]
set_output_delay {*}$outside -max 450 [get_ports lane_take*]
set_output_delay {*}$outside -min 0 [get_ports lane_take*]

# symbols
set_output_delay {*}$outside -max 450 [get_ports sym_*]
set_output_delay {*}$outside -min 0 [get_ports sym_*]

# interrupt
# irq is a level that the receiving interrupt controller synchronizes, so half a cycle is ample
set_output_delay {*}$outside -max 500 [get_ports irq]
set_output_delay {*}$outside -min 0 [get_ports irq]

# test
# scan_en and test_mode are held by case analysis in both modes and carry a nominal delay
set_input_delay {*}$outside -max 250 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]

# core scan chains
# The last chain holds the APB-domain flops and is timed on clk_apb. The others get
# a quarter of the period at the port in either mode.
set apb_chain [expr {[llength [get_ports scan_in*]] - 1}]
set chain_in {}
set chain_out {}
for {set k 0} {$k < $apb_chain} {incr k} {
    lappend chain_in "scan_in\[$k\]"
    lappend chain_out "scan_out\[$k\]"
}
set test_budget [expr {[get_property [get_clocks clk_core] period] / 4}]
set_input_delay {*}$outside -max $test_budget [get_ports $chain_in]
set_input_delay {*}$outside -min 0 [get_ports $chain_in]
set_output_delay {*}$outside -max $test_budget [get_ports $chain_out]
set_output_delay {*}$outside -min 0 [get_ports $chain_out]
