source flow/corners.tcl
source flow/txf_top/stage_report.tcl
source flow/txf_top/partitions.tcl
load_stage 8_eco_swap.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Repair with new cells on the routed top's own extraction. The threshold swaps of the first step
# change no wire, so the extraction made before them still holds. A new net has no extracted
# parasitics and counts as no wire, which the margins cover.
constrain_with read_spef_corners $out/8_eco_before.spef
top_stage_report 8_repair_before

# the routers see the top as the global-route and detailed-route stages did
set_routing_layers -signal M2-M7 -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.05
obstruct_partition_m5

set known [dict create]
foreach inst [$block getInsts] {
  dict set known $inst [[$inst getMaster] getName]
}
set nets_before [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getName] [llength [$net getITerms]]
}

source flow/txf_top/eco_taps.tcl
top_stage_report 8_repair_taps

# slew and load first, since a resized driver or a new buffer changes the paths through it
source flow/txf_top/eco_slew.tcl
set eco_slew_count 0
set slew_message [eco_slew_repair]

# setup
repair_timing -setup -setup_margin 10 -skip_buffer_removal -max_buffer_percent 2

# Hold at 10 ps of margin, and at 20 ps on paths from the input ports. With 10 ps everywhere the
# flow's final extraction read +9.0 ps at FF where sign-off read -3.1 ps, on lane inputs only
# (runs/txf_top_signoff_3.rst). With 20 ps everywhere, 2,029 endpoints were under the margin and
# the repair stopped at its buffer limit after 804 buffers (RSZ-0060). Those port paths read more
# hold in the flow than at sign-off because the SDC chose its reference register before the
# extraction was read and with both corners loaded; it is now read again on the extraction with
# per-corner offsets (constrain_with in flow/corners.tcl, flow/port_reference.tcl), where it read
# the second clean-checkout run's top as sign-off did to 0.1 ps (runs/txf_top_route_7.rst). The
# 10 ps above the general margin on port paths stay for the detailed route that follows.
set hold_margin 10
set port_hold_margin 20
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5

# Hold repair leaves the lane inputs into the lane registers (RSZ-0064): a lane_valid also feeds
# the word gates, whose setup is short, and a word register's pin takes both the lane data and the
# lane_valid. A delay cell goes on the latest pin of the failing path whose own setup at SS has
# room for it, and delays that pin alone: the largest of the five whose delay at SS (about 90, 67,
# 50, 35 and 20 ps at 1.5 fF) leaves 20 ps or more of that room. The BUFx2 serves the word
# registers, whose setup at SS is about 40 ps where lane_valid also feeds them.
set hold_cells {HB4xp67_ASAP7_75t_R 110 HB3xp67_ASAP7_75t_R 90 HB2xp67_ASAP7_75t_R 70 HB1xp67_ASAP7_75t_R 55 BUFx2_ASAP7_75t_R 40}
set delay_cells 0
for {set round 0} {$round < 6} {incr round} {
  # the paths first: a slack query drops the path ends of the last search
  set paths {}
  foreach scene {ff ss} {
    foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count 5000 -endpoint_path_count 1 -slack_max $port_hold_margin] {
      set from_port [get_property [get_property $path_end startpoint] is_port]
      if {!$from_port && [sta::time_sta_ui [$path_end slack]] >= $hold_margin} {
        continue
      }
      lappend paths [lreverse [[$path_end path] pins]]
    }
  }
  set endpoints [llength $paths]
  set targets [dict create]
  foreach path $paths {
    foreach pin $path {
      if {[get_property $pin direction] ne "input" || [string match */CLK [get_full_name $pin]]
          || [sta::sta_to_db_pin $pin] eq "NULL"} {
        continue
      }
      set setup_slack [get_property $pin slack_max]
      set chosen ""
      foreach {cell room} $hold_cells {
        if {$setup_slack ne "" && $setup_slack >= $room} {
          set chosen $cell
          break
        }
      }
      if {$chosen ne ""} {
        dict set targets [get_full_name $pin] [list $pin $chosen]
        break
      }
    }
  }
  dict for {name target} $targets {
    lassign $target pin hold_cell
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    insert_buffer -buffer_cell $hold_cell -net [get_nets -of_objects $pin] -load_pins [list $pin] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name eco_hold_delay -net_name eco_hold_delay_net
  }
  incr delay_cells [dict size $targets]
  puts [format "delay round %d: %d paths under %d ps of hold (%d from ports), %d delay cells" $round $endpoints $hold_margin $port_hold_margin [dict size $targets]]
  if {[dict size $targets] == 0} {
    break
  }
}
set_dont_use $::env(DONT_USE)

# only the new and resized cells are legalized
legalize_changed $known
top_stage_report 8_repair_placed

# Every signal net is routed again, global route included, as in the global-route and
# detailed-route stages. With only the changed nets and those of every cell within a row and 1 um
# of a new or resized cell routed again (16,004 nets beside 1,323 cells), the detailed router
# stopped in its third iteration on a scan-enable pin without an access point (DRT-1231,
# u_sf_ctrl.arm_state[4]$_DFF_P_/SE), as it had on a smaller repair before: the wires left in
# place block the pins of the nets routed again.
set rerouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}

set added [expr {[llength [$block getInsts]] - [dict size $known]}]
set changed_nets 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] != [llength [$net getITerms]]} {
    incr changed_nets
  }
}
set report [open $out/reports/8_eco.rpt w]
puts $report "cells added $added (of them $delay_cells delay cells at register inputs), nets changed $changed_nets, nets routed again $rerouted"
puts $report $slew_message
close $report
puts "cells added $added (of them $delay_cells delay cells at register inputs), nets changed $changed_nets, nets routed again $rerouted"

unobstruct_partition_m5
write_db $out/8_eco_placed.odb
