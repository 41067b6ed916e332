source constraints/txf_sc/func.sdc

# scan_en and test_mode are freed so that placement and hold repair also see the shift paths
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

source constraints/txf_sc/conditions.sdc
source constraints/txf_sc/clk_core.sdc
