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

# The global router starts its rounds again each time it drops the double-spacing rule of a
# congested clock net, so the tree's rules go first. Fifteen rounds left 340 of overflow in
# gcells of the band, which the detailed router clears; fifty took over an hour.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# global route
global_route -allow_congestion -congestion_iterations 15 \
  -congestion_report_file $out/reports/8_grt_congestion.rpt -verbose

# There is no repair on global-route parasitics here: on this band repair_design made no progress
# in 18 minutes. The repair of the clock-tree stage stands, and what remains is for an ECO on the
# routed database.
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
