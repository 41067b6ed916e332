source flow/corners.tcl
source flow/txf_top/stage_report.tcl
source flow/txf_top/partitions.tcl
load_stage 8_eco_swap.odb
set block [ord::get_db_block]

# Hold repair on the routed top's own extraction, with new cells. The threshold swaps of the first
# step change no wire, so the extraction made before them still holds. Hold misses at global route
# stood on the lane inputs (the port's minimum delay of 0 against the late capture clock of the
# lane registers), where the swaps and the second setup pass of the clock-tree stage can leave too
# little delay; they need delay cells, which need placing and routing.
foreach corner {ss ff} {
  read_spef -corner $corner $out/8_eco_before.spef
}
top_stage_report 8_hold_before

# the routers see the top as the global-route and detailed-route stages did
set_routing_layers -signal M2-M7 -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.05
obstruct_partition_m5
global_route -start_incremental

# every cell that was there before is held while the new ones are legalized
set known [dict create]
foreach inst [$block getInsts] {
  dict set known $inst 1
}
set nets_before [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getName] [llength [$net getITerms]]
}

# A new net has no extracted parasitics, so its wire counts as none: the margin covers it.
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin 10 -max_buffer_percent 5
set_dont_use $::env(DONT_USE)

set statuses [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $known $inst]} {
    dict set statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {inst status} $statuses {
  $inst setPlacementStatus $status
}
check_placement -verbose
global_connect

# nets that gained or lost a pin are routed again whole
set added [expr {[llength [$block getInsts]] - [dict size $known]}]
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] != [llength [$net getITerms]]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
global_route -end_incremental -congestion_report_file $out/reports/8_eco_congestion.rpt
set report [open $out/reports/8_eco.rpt w]
puts $report "hold cells added $added, nets routed again $rerouted"
close $report
puts "hold cells added $added, nets routed again $rerouted"

detailed_route -output_drc $out/reports/8_eco_drc.rpt -droute_end_iter 20 -verbose 1
unobstruct_partition_m5
write_db $out/8_eco.odb
