source flow/corners.tcl
source flow/fence_cells.tcl
source flow/stage_report.tcl
load_stage 8_route.odb

# every free site gets a filler of the threshold beside it, taps stay; fillers carry only the rails,
# so the routing is untouched
filler_placement [concat {*}[lmap vt [concat $::env(VT) $::env(CLOCK_VT)] {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect
check_placement -verbose

# checks of the routed block
check_antennas -report_file $out/reports/9_antenna.rpt
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $out/reports/9_final_$net.rpt
}

# the database and DEF are written before extraction, which drops the router's patches
write_db $out/9_final.odb
write_def $out/9_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $out/9_final.v

# extraction, and timing at both corners from it
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/9_final.spef
# the SDC again after the extraction, as sign-off reads it (constrain_with in flow/corners.tcl)
constrain_with read_spef_corners $out/9_final.spef
report_checks -path_delay max -scenes ss -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/reports/9_final_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/reports/9_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/9_final_electrical.rpt
stage_report 9_final

# the constant nets that sign-off's slew check does not read
source flow/case_nets.tcl
case_net_report 9_final {scan_en test_mode} 320
