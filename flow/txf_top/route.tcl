source flow/corners.tcl
source flow/txf_top/stage_report.tcl
load_stage 7_cts.odb

# M6 is the only east-west layer over the partitions, and M8 and M9 carry the supplies. Over the
# partitions M6 and M7 hold no pins, so they are derated by 5% only.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.05

# M5 belongs to the partitions. The top reads them without their M5 obstructions, which would
# make the global router count too few M6 tracks, so M5 is obstructed over each partition here.
source flow/txf_top/partitions.tcl
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
set partition_obstructions {}
foreach inst [partitions_in_order] {
  set box [$inst getBBox]
  lappend partition_obstructions [odb::dbObstruction_create $block $m5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# global route
global_route -congestion_report_file $out/reports/8_grt_congestion.rpt -verbose

# repair on global-route parasitics at both corners, placed and routed incrementally
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 10
repair_design
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin 10
set_dont_use $::env(DONT_USE)
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/8_grt_congestion_incremental.rpt
estimate_parasitics -global_routing
top_stage_report 8_grt
write_db $out/8_grt.odb

# the kit's technology LEF has no antenna rules, so this finds nothing and no diode is placed
check_antennas -report_file $out/reports/8_antenna.rpt

# detailed route
detailed_route -output_drc $out/reports/8_route_drc.rpt -droute_end_iter 64 -verbose 1

# the obstructions served the routers only
foreach obstruction $partition_obstructions {
  odb::dbObstruction_destroy $obstruction
}
write_db $out/8_route.odb
