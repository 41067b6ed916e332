source flow/corners.tcl
source flow/txf_top/stage_report.tcl
source flow/txf_top/partitions.tcl
source flow/txf_top/eco_slew.tcl
load_stage 8_eco_placed.odb
set block [ord::get_db_block]

# The second slew pass judges every net of the repaired top, the repairs' new ones included, on a
# global route, before the detailed route (flow/txf_top/eco_slew.tcl). It runs in a session of its
# own: with the routed extraction read, as in the repair step, the global route's parasitics are
# refused (EST-0104). The global route is made again in the routing step with the pass's cells in
# place: an incremental global route here would route the grid again at each change, as
# repair_design did at the global-route stage.
set_routing_layers -signal M2-M7 -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.05
obstruct_partition_m5
pin_access
global_route -allow_congestion -congestion_iterations 15 \
  -congestion_report_file $out/reports/8_eco_congestion_before.rpt
constrain_with estimate_parasitics -global_routing
top_stage_report 8_eco_grt_before

set known [dict create]
foreach inst [$block getInsts] {
  dict set known $inst [[$inst getMaster] getName]
}
set eco_slew_count 100000
set eco_slew_by_database 1
set message [eco_slew_repair 250 8_eco_slew_grt]
legalize_changed $known
set report [open $out/reports/8_eco.rpt a]
puts $report $message
puts $report "cells added by the second slew pass [expr {[llength [$block getInsts]] - [dict size $known]}]"
close $report

unobstruct_partition_m5
write_db $out/8_eco_slewed.odb
