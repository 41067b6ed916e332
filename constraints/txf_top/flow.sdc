# port delays counted per corner in the flow's two-corner sessions (flow/port_reference.tcl)
source flow/port_reference.tcl
source constraints/txf_top/func.sdc

# scan_en and test_mode are freed so that placement and hold repair also see the shift paths
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Scan_en and test_mode change only between shift and capture at the 10 ns test clock,
# so their paths across the strip get ten core cycles here.
set_multicycle_path -setup 10 -from [get_ports {scan_en test_mode}]
set_multicycle_path -hold 9 -from [get_ports {scan_en test_mode}]

# Their input delay counts from the core registers' clock, which the APB-domain flops do not
# share, and both sign-off modes hold them constant, so their paths into the APB domain are not
# timed: setup is cut here, and hold by the crossing constraints from clk_core to clk_apb.
set_false_path -setup -from [get_ports {scan_en test_mode}] -to [get_clocks clk_apb]

source constraints/txf_top/conditions.sdc
source constraints/txf_top/partition_views.sdc
source constraints/txf_top/clk_core.sdc
source constraints/txf_top/clk_apb.sdc
source constraints/txf_top/crossings.sdc
