source flow/corners.tcl
source flow/fence_cells.tcl
source flow/stage_report.tcl
load_stage 7_cts.odb
set known [instance_set]

# global route
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25
global_route -congestion_report_file $out/reports/8_grt_congestion.rpt -verbose

# repair on global-route parasitics at both corners, placing and routing the changes incrementally;
# setup repair takes buffers out of the scan_en tree, which the flow times at the core clock, so the
# slew and fanout repair runs again after it. The SDC is read again once the parasitics are in, so
# that the port budgets count from the mean clock arrival that sign-off finds (constrain_with).
constrain_with estimate_parasitics -global_routing
global_route -start_incremental
set_max_fanout 24 [current_design]
repair_design
repair_timing -setup -setup_margin 10
repair_design
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin 10
set_dont_use $::env(DONT_USE)
join_fences $known
evict_from_fences
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/8_grt_congestion_incremental.rpt
constrain_with estimate_parasitics -global_routing
stage_report 8_grt
write_db $out/8_grt.odb

# the kit's technology LEF has no antenna rules, so this finds nothing and no diode is placed
check_antennas -report_file $out/reports/8_antenna.rpt

# detailed route
detailed_route -output_drc $out/reports/8_route_drc.rpt -droute_end_iter 64 -verbose 1
write_db $out/8_route.odb
