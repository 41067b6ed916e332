source flow/corners.tcl
source flow/txf_top/stage_report.tcl
load_stage 8_grt.odb

# the detailed router sees M5 over the partitions as the global router did
source flow/txf_top/partitions.tcl
obstruct_partition_m5

# The trunk and the tree to the taps at double spacing on M4 to M7, at the minimum width. The kit's
# M6 and M7 allow 32, 160, 288, 416 and 544 nm (LEF58_WIDTHTABLE), and its deck flags a wire end
# whose width is an even multiple of 32 nm (M6.W.3, M7.W.3): at double width the trunk's M6 left
# six such markers and a 72 nm wide-wire spacing to a signal net that the router did not report
# (runs/txf_top_signoff_3.rst). At double width on M4 and M5 too, the wire and its via enclosures
# at the tree's repeaters left 36 shapes that break the kit's rule that every shape be a rectangle
# (LEF58_RECTONLY), which twenty iterations did not clear (runs/txf_top_route_4.rst).
set block [ord::get_db_block]
create_ndr -name clock_trunk_route -spacing {M4:M7 *2}
set trunk_list [open $out/reports/7_cts_trunk_nets.rpt]
foreach name [split [string trim [read $trunk_list]] \n] {
  [$block findNet $name] setNonDefaultRule [$block findNonDefaultRule clock_trunk_route]
}
close $trunk_list

# the kit's technology LEF has no antenna rules, so this finds nothing and no diode is placed
check_antennas -report_file $out/reports/8_antenna.rpt

# The router's first iteration only: this route serves the ECO stage's extraction, and the ECO stage
# removes every signal wire and routes the top again. The later iterations took 74 of its 115
# minutes and moved the ECO stage's result by little (runs/txf_top_route_8.rst).
detailed_route -output_drc $out/reports/8_route_drc.rpt -droute_end_iter 0 -verbose 1

unobstruct_partition_m5
write_db $out/8_route.odb
