source flow/corners.tcl
source flow/txf_top/stage_report.tcl
load_stage 8_grt.odb

# the detailed router sees M5 over the partitions as the global router did
source flow/txf_top/partitions.tcl
obstruct_partition_m5

# the trunk and the tree to the taps at double width and spacing, as the clock-tree stage made them
set block [ord::get_db_block]
set trunk_list [open $out/reports/7_cts_trunk_nets.rpt]
foreach name [split [string trim [read $trunk_list]] \n] {
  [$block findNet $name] setNonDefaultRule [$block findNonDefaultRule clock_trunk]
}
close $trunk_list

# the kit's technology LEF has no antenna rules, so this finds nothing and no diode is placed
check_antennas -report_file $out/reports/8_antenna.rpt

# Twenty iterations: on this band the violations fall to a handful by about the twentieth, and
# after the fortieth an iteration took 5 to 40 minutes on a single worker without clearing the
# last three (runs/txf_top_route_2.rst). What is left is for the sign-off's routing check to list.
detailed_route -output_drc $out/reports/8_route_drc.rpt -droute_end_iter 20 -verbose 1

unobstruct_partition_m5
write_db $out/8_route.odb
