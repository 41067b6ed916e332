source flow/corners.tcl
source flow/txf_top/stage_report.tcl
source flow/txf_top/partitions.tcl
source flow/txf_top/eco_slew.tcl
source flow/txf_top/hold_delay.tcl
load_stage 8_post.odb
set block [ord::get_db_block]

# The tap chains set again to the tap-skew target's limits, then a last slew pass on the extraction
# of the routed and swapped top, with only the touched nets routed again. The ECO stage's second pass judges its nets on a global route (250 ps at SS), and
# its detailed route of every net then took 13 pins on six nets of the north band to 0.32 to
# 0.36 ns at SS, against the 0.32 ns limit (runs/release_4.rst). Those nets carry 43 to 61 fF and
# 4.4 to 6.1 kohm of wire, so a larger driver gains little; eco_slew_repair splits them with a
# buffer halfway between the driver and its loads. The threshold swaps of the last stage change no
# wire, so the extraction made before them still holds. A net with pins over the target gets the
# repair (flow/txf_top/eco_slew.tcl); its new cells alone are legalized, and the nets on every new,
# resized or moved cell lose their wires and are routed again, the rest staying as they are.
constrain_with read_spef_corners $out/8_post_before.spef
top_stage_report 8_slew_before

set_routing_layers -signal M2-M7 -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.05
obstruct_partition_m5
global_route -start_incremental -allow_congestion

set known [dict create]
set placed [dict create]
set known_names [dict create]
foreach inst [$block getInsts] {
  dict set known $inst [[$inst getMaster] getName]
  dict set placed $inst [list [$inst getLocation] [$inst getOrient]]
  dict set known_names $inst [$inst getName]
}
set nets_before [dict create]
set net_names [dict create]
foreach net [$block getNets] {
  dict set nets_before $net [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
  dict set net_names $net [$net getName]
}

# the tap chains first, since the hold repair below works on the clock they give
# (flow/txf_top/slew_taps.tcl)
set slew_tap_spef $out/8_post_before.spef
source flow/txf_top/slew_taps.tcl

# A net split into several groups keeps its driver, which then drives every group's buffer. Where
# a group lies far from the driver, a buffer at the group's centre leaves the driver's wire as long
# as before: in release_12 a BUFx16f lane repeater's two pins 44 and 134 um away each got a buffer
# beside them, and the far one read 409.8 ps at SS after the route (runs/release_12.rst). Here a
# group whose centre lies more than eco_slew_span from the driver gets its buffer halfway between
# the driver and that centre, as a net of one group does in every pass.
rename eco_slew_centre eco_slew_group_centre
rename eco_slew_split eco_slew_split_groups
set eco_slew_source ""
proc eco_slew_split {net driver} {
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set outputs [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  if {![string match TIE* [[$driver getMaster] getName]]
      && [llength [eco_slew_groups $loads $::eco_slew_cluster]] > 1} {
    set ::eco_slew_source [[lindex $outputs 0] getBBox]
  }
  set made [eco_slew_split_groups $net $driver]
  set ::eco_slew_source ""
  return $made
}
proc eco_slew_centre {iterms} {
  lassign [eco_slew_group_centre $iterms] x y
  if {$::eco_slew_source ne ""} {
    set source_x [$::eco_slew_source xCenter]
    set source_y [$::eco_slew_source yCenter]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    if {abs($x - $source_x) + abs($y - $source_y) > $::eco_slew_span * $dbu} {
      incr ::eco_slew_halfway
      set x [expr {($x + $source_x) / 2}]
      set y [expr {($y + $source_y) / 2}]
    }
  }
  list $x $y
}

# A cell that stands in a row of the other orientation has its supply pins on the wrong rails. In
# release_12 the ECO stage's tap chain cell local_delay_7_eco4 (set one row height apart from the
# chain's head, and left in place by the legalizer) stood R0 in an MX row, and the final stage's
# power-grid check failed on its VDD pin (PSM-0069). Such a cell takes its row's orientation here,
# and its nets are routed again with the others.
proc row_orient_repair {} {
  set block [ord::get_db_block]
  set rows [dict create]
  foreach row [$block getRows] {
    dict set rows [lindex [$row getOrigin] 1] [$row getOrient]
  }
  set fixed {}
  foreach inst [$block getInsts] {
    if {![string match CORE* [[$inst getMaster] getType]] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    lassign [$inst getLocation] x y
    if {![dict exists $rows $y]} {
      continue
    }
    set orient [$inst getOrient]
    set want_flipped [expr {[dict get $rows $y] eq "MX"}]
    if {[expr {$orient in {MX R180}}] != $want_flipped} {
      set new [expr {$want_flipped ? ($orient eq "MY" ? "R180" : "MX") : ($orient eq "R180" ? "MY" : "R0")}]
      $inst setOrient $new
      $inst setLocation $x $y
      lappend fixed "[$inst getName] $orient -> $new"
    }
  }
  return $fixed
}

set eco_slew_count 200000
set eco_slew_halfway 0
set slew_message [eco_slew_repair 290 8_slew_repair]

# Hold on the routed extraction. The ECO stage repairs hold on its own extraction before it routes
# every net again, and that route moves hold: in release_9, paths between neighbouring columns
# (scan shift between slices, lane stations into slices) went from +10.2 ps at FF after the repair
# to -9.1 ps after the route (runs/release_9.rst). Delay cells with 5 ps of margin here, each with
# twice its delay and 10 ps of room in setup at SS; only their nets are routed again.
set final_hold_cells [hold_delay_repair 5 5 4 final_hold_delay 2 10]
# A cell or net made here can take the handle of one removed here (the chain code removes cells and
# nets): such a handle counts as new, so that its cell is legalized and its nets routed.
foreach inst [$block getInsts] {
  if {[dict exists $known_names $inst] && [dict get $known_names $inst] ne [$inst getName]} {
    dict unset known $inst
    dict unset placed $inst
  }
}
foreach net [$block getNets] {
  if {[dict exists $net_names $net] && [dict get $net_names $net] ne [$net getName]} {
    dict unset nets_before $net
  }
}
legalize_changed $known
set reoriented [row_orient_repair]

# the nets whose pins were changed, moved or added lose their wires
set touched [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $known $inst] && [dict get $known $inst] eq [[$inst getMaster] getName]
      && [dict get $placed $inst] eq [list [$inst getLocation] [$inst getOrient]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched $net 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $nets_before $net]
      || [dict get $nets_before $net] ne [lsort [lmap iterm [$net getITerms] {$iterm getId}]]} {
    dict set touched $net 1
  }
}
set destroyed 0
foreach net [dict keys $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
global_route -end_incremental -allow_congestion \
  -congestion_report_file $out/reports/8_slew_congestion.rpt
detailed_route -output_drc $out/reports/8_slew_drc.rpt -droute_end_iter 20 -verbose 1
unobstruct_partition_m5
write_db $out/8_slew.odb

set report [open $out/reports/8_slew_repair.rpt a]
puts $report $slew_message
puts $report "hold delay cells $final_hold_cells"
puts $report "group buffers set halfway to their driver $eco_slew_halfway"
puts $report "cells set to their row's orientation [llength $reoriented]: [join $reoriented {, }]"
puts $report "cells added [llength [lmap inst [$block getInsts] {expr {[dict exists $known $inst] ? [continue] : $inst}}]], nets routed again [dict size $touched], wires removed $destroyed"
close $report

# the routed result on its own extraction, written after the database, since extraction drops the
# detailed router's patches from the database in memory
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/8_slew.spef
constrain_with read_spef_corners $out/8_slew.spef
report_check_types -max_slew -violators -scenes ss > $out/reports/8_slew_after_ss.rpt
top_stage_report 8_slew
