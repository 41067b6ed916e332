source flow/corners.tcl
source flow/fence_cells.tcl
source flow/stage_report.tcl

# frozen partition, timed on its own extraction
read_db $::env(START_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
foreach corner {ss ff} {
  read_spef -corner $corner $::env(START_SPEF)
}
stage_report 8_eco_before
source flow/txf_sc/eco_names.tcl
set renamed [rename_clashing_nets]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set frozen_nets [dict create]
foreach net [$block getNets] {
  dict set frozen_nets [$net getName] 1
}

# Handles of removed fillers are given to new objects, so the frozen cells are listed only after
# the fillers are gone and nets are known by name.
remove_fillers
set known [instance_set]

# only the changed nets are routed again, on the layers of the frozen flow
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25
global_route -start_incremental

# patch from the cone comparison: eco_cells and eco_endpoints
source $::env(PATCH)

proc function_of {master} {
  regsub {x[0-9p].*$} $master {} function
  return $function
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean_of {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc driver_of_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] [center_of [$iterm getInst]]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [get_ports [$bterm getName]] [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  error "eco: net [$net getName] has no driver"
}

# frozen places that each new cell is drawn to: the drivers of its inputs and the registers it feeds
set anchors [dict create]
set new_loads [dict create]
foreach entry $eco_cells {
  lassign $entry name master pins
  foreach {pin target} $pins {
    lassign $target kind value
    if {$kind ne "net"} {
      continue
    }
    set net [$block findNet $value]
    if {$net eq "NULL"} {
      error "eco: frozen net $value is not in the database"
    }
    dict lappend new_loads $value $name
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict lappend anchors $name [center_of [$iterm getInst]]
      }
    }
  }
}

# slack of each frozen net that will feed new cells, on the frozen extraction, and its driver's place
set net_slack [dict create]
set net_source [dict create]
foreach net_name [dict keys $new_loads] {
  lassign [driver_of_net [$block findNet $net_name]] pin point
  dict set net_slack $net_name [get_property $pin slack_max]
  dict set net_source $net_name $point
}

# the register that a cone feeds counts twice, so that the cone gathers beside it
set feeds [dict create]
foreach entry $eco_endpoints {
  lassign $entry cell pin target
  lassign $target kind value
  if {$kind eq "new"} {
    dict lappend feeds $value [center_of [$block findInst $cell]]
  }
}
foreach entry $eco_cells {
  lassign $entry name master pins
  foreach {pin target} $pins {
    lassign $target kind value
    if {$kind eq "new" && [dict exists $feeds $value]} {
      foreach point [dict get $feeds $value] {
        dict lappend anchors $name $point $point
      }
    }
  }
}

# place each new cell at the mean of its anchors and of the new cells beside it, a few rounds
set place [dict create]
foreach entry $eco_cells {
  lassign $entry name
  set points [expr {[dict exists $anchors $name] ? [dict get $anchors $name] : {}}]
  if {![llength $points]} {
    set core [$block getCoreArea]
    set points [list [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]]
  }
  dict set place $name [mean_of $points]
}
set neighbours [dict create]
foreach entry $eco_cells {
  lassign $entry name master pins
  foreach {pin target} $pins {
    if {[lindex $target 0] eq "new"} {
      dict lappend neighbours [lindex $target 1] $name
    }
  }
}
for {set round 0} {$round < 8} {incr round} {
  foreach entry $eco_cells {
    lassign $entry name master pins
    set points [expr {[dict exists $anchors $name] ? [dict get $anchors $name] : {}}]
    foreach {pin target} $pins {
      if {[lindex $target 0] eq "new"} {
        foreach other [dict get $neighbours [lindex $target 1]] {
          if {$other ne $name} {
            lappend points [dict get $place $other]
          }
        }
      }
    }
    if {[llength $points]} {
      dict set place $name [mean_of $points]
    }
  }
}

# spare cells of the same function within reach are used before new ones, as they stand
set reach [expr {15 * $dbu}]
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match *_tie [$inst getName]]
      && ![string match SDF* [[$inst getMaster] getName]]} {
    lappend spares $inst
  }
}
set cells [dict create]
set reused {}
set added {}
foreach entry $eco_cells {
  lassign $entry name master_name pins
  lassign [dict get $place $name] x y
  set function [function_of $master_name]
  set best NULL
  set best_distance $reach
  foreach spare $spares {
    if {[function_of [[$spare getMaster] getName]] ne $function} {
      continue
    }
    lassign [center_of $spare] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance < $best_distance} {
      set best $spare
      set best_distance $distance
    }
  }
  if {$best ne "NULL"} {
    set spares [lsearch -all -inline -not -exact $spares $best]
    $best setDoNotTouch 0
    foreach iterm [$best getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
      }
    }
    dict set cells $name $best
    lappend reused $best
  } else {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    set width [$master getWidth]
    $inst setLocation [expr {$x - $width / 2}] $y
    $inst setPlacementStatus PLACED
    dict set cells $name $inst
    lappend added $inst
  }
}

# connections of the new and reused cells
proc target_net {target} {
  global block
  lassign $target kind value
  switch $kind {
    net {
      return [$block findNet $value]
    }
    new {
      set net [$block findNet $value]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $value]
      }
      return $net
    }
    default {
      error "eco: no constant is expected in the patch ($target)"
    }
  }
}
foreach entry $eco_cells {
  lassign $entry name master_name pins
  set inst [dict get $cells $name]
  foreach {pin target} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: [[$inst getMaster] getName] has no pin $pin for $name"
    }
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect [target_net $target]
  }
}

# changed registers take their new inputs; an old input net left without loads goes, and its
# driver stays in place with its output open
set touched [dict create]
set opened 0
foreach entry $eco_endpoints {
  lassign $entry cell pin target
  set iterm [[$block findInst $cell] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [target_net $target]
  dict set touched [$old getName] 1
}
foreach name [dict keys $touched] {
  set old [$block findNet $name]
  set loads 0
  foreach iterm [$old getITerms] {
    incr loads [$iterm isInputSignal]
  }
  if {$loads == 0 && ![llength [$old getBTerms]]} {
    if {[$old getWire] ne "NULL"} {
      odb::dbWire_destroy [$old getWire]
    }
    foreach iterm [$old getITerms] {
      $iterm disconnect
    }
    odb::dbNet_destroy $old
    dict unset touched $name
    incr opened
  }
}

# New loads on a frozen net slow its paths: where its slack is short, or the new loads are many,
# they get buffers of their own, at the driver for a short net and beside the loads for a wide one.
set isolate_slack 100.0
set buffer_cell BUFx4_ASAP7_75t_[lindex $::env(VT) 0]
set buffered 0
dict for {net_name loads} $new_loads {
  set loads [lsort -unique $loads]
  set critical [expr {[dict get $net_slack $net_name] < $isolate_slack}]
  if {!$critical && [llength $loads] <= 6} {
    continue
  }
  set order [lsort -integer -index 1 [lmap load $loads {list $load [lindex [center_of [dict get $cells $load]] 0]}]]
  set groups [expr {([llength $loads] + 23) / 24}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $order [expr {$group * 24}] [expr {$group * 24 + 23}]]
    set pins {}
    set points {}
    foreach member $members {
      set inst [dict get $cells [lindex $member 0]]
      lappend points [center_of $inst]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq $net_name} {
          lappend pins [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
        }
      }
    }
    lassign [expr {$critical && $groups == 1 ? [dict get $net_source $net_name] : [mean_of $points]}] x y
    insert_buffer -buffer_cell $buffer_cell -net [sta::find_net $net_name] -load_pins $pins \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name eco_buffer -net_name eco_buffer_net
    incr buffered
  }
}

# frozen nets that gained or lost a pin are routed again whole
foreach name [concat [dict keys $new_loads] [dict keys $touched]] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict set touched $name 1
}

# only new cells move: the frozen ones are locked while the legalizer runs
proc place_new_cells {known} {
  set statuses [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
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
}
join_fences $known
evict_from_fences
place_new_cells $known

# repair of the new logic alone, on placement parasitics: the frozen cells and nets are held, but
# for the changed registers, so that a new net may get a buffer in front of them
set changed_registers [lmap entry $eco_endpoints {lindex $entry 0}]
foreach inst [$block getInsts] {
  if {[dict exists $known $inst] && [lsearch -exact $reused $inst] < 0
      && [lsearch -exact $changed_registers [$inst getName]] < 0} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[dict exists $frozen_nets [$net getName]] && ![$net isSpecial]} {
    $net setDoNotTouch 1
  }
}
set before_repair [llength [$block getInsts]]
estimate_parasitics -placement
set_max_fanout 24 [current_design]
repair_design
repair_timing -setup -setup_margin 10
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin 10
set_dont_use $::env(DONT_USE)
join_fences $known
evict_from_fences
place_new_cells $known
foreach inst [$block getInsts] {
  if {[dict exists $known $inst]} {
    $inst setDoNotTouch [expr {[string match spare_* [$inst getName]] && [lsearch -exact $reused $inst] < 0
      && ![string match SDF* [[$inst getMaster] getName]]}]
  }
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

global_route -end_incremental -congestion_report_file $out/reports/8_eco_congestion.rpt
estimate_parasitics -global_routing
stage_report 8_eco_grt

# record of the change
set report [open $out/reports/8_eco.rpt w]
puts $report [format "cells added %d, spares reused %d, repair cells %d, buffers on frozen nets %d" \
  [llength $added] [llength $reused] [expr {[llength [$block getInsts]] - $before_repair}] $buffered]
puts $report [format "registers reconnected %d, old input nets removed %d, frozen nets routed again %d, nets renamed %d" \
  [llength $eco_endpoints] $opened [dict size $touched] $renamed]
foreach inst $reused {
  puts $report "reused [$inst getName] [[$inst getMaster] getName]"
}
close $report

write_db $out/8_eco_grt.odb

# detailed route of the new and changed nets; the rest keep their wires
source flow/txf_sc/eco_route.tcl
puts "detailed route attempts: [eco_detailed_route $out/reports/8_eco_drc.rpt]"
write_db $out/8_route.odb
