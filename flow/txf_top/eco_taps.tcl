# Tap chains set again on the routed top's extraction, sourced by eco_repair.tcl before the
# repairs. The clock-tree stage sets them on the placement estimate, where the partition pins arrive
# within 2 ps of each other. Routed, the pins spread by about 34 ps with the taps over the middle of
# the strip latest, and lane 4's port registers came 25 to 32 ps after the port target at SS, which
# left hold at FF and setup at SS on its port paths a window of 1.9 ps (runs/release_3.rst). Every
# net is routed again after the repairs, so whole chain cells may come and go here.
source flow/txf_top/taps.tcl

set eco_tap_insertion [partition_insertion [concat $::env(LIB_SS) $::env(LIB_FF)] $::env(SC_REPORT)]
set eco_tap_partitions [partitions_in_order]
set eco_tap_origin [sta::find_pin clk_core]

# the chain of each column from the tap down, by the names that the tree stage gave
proc eco_tap_chain {column} {
  set block [ord::get_db_block]
  set head [$block findInst local_clock_$column]
  if {$head eq "NULL"} {
    error "no local clock head for column $column"
  }
  set chain {}
  set net [[$head findITerm A] getNet]
  while {1} {
    set driver [[$net getFirstOutput] getInst]
    if {![string match local_delay_${column}_* [$driver getName]]} {
      break
    }
    set chain [linsert $chain 0 $driver]
    set net [[$driver findITerm A] getNet]
  }
  return [list $head $chain]
}

proc eco_tap_late {pins} {
  set origin [get_property $::eco_tap_origin arrival_max_rise]
  set times [lmap pin $pins {expr {[get_property $pin arrival_max_rise] - $origin}}]
  list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]
}

# registers of each column behind its head, and the port registers among them
set eco_tap_heads [dict create]
set eco_tap_registers [dict create]
set eco_tap_ports [dict create]
set eco_tap_port_names [dict create]
foreach inst [lane_port_registers] {
  dict set eco_tap_port_names [$inst getName] 1
}
set eco_tap_columns [lmap inst $eco_tap_partitions {expr {[lsearch $eco_tap_partitions $inst]}}]
foreach column [concat $eco_tap_columns west] {
  if {[[ord::get_db_block] findInst local_clock_$column] ne "NULL"} {
    dict set eco_tap_heads $column [lindex [eco_tap_chain $column] 0]
  }
}

# sinks below each head, through the local tree and its clock gates
dict for {column head} $eco_tap_heads {
  set nets [list [[$head findITerm Y] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        dict lappend eco_tap_registers $column $pin
        if {[dict exists $eco_tap_port_names [$inst getName]]} {
          dict lappend eco_tap_ports $column $pin
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
}

# the delay still wanted in each column, as in the tree stage: its port registers centred on the
# port target, or held 7 ps under its upper limit, never with its registers more than 12 ps ahead
# of its partition's
proc eco_tap_errors {} {
  set pins [lmap inst $::eco_tap_partitions {get_pins [$inst getName]/clk_core}]
  set pin_mean [lindex [eco_tap_late $pins] 0]
  set port_target [expr {$pin_mean + [dict get $::eco_tap_insertion ss ports]}]
  set errors [dict create]
  dict for {column head} $::eco_tap_heads {
    if {$column eq "west"} {
      set partition [expr {$pin_mean + [dict get $::eco_tap_insertion ss registers]}]
    } else {
      set partition [expr {[lindex [eco_tap_late [lindex $pins $column]] 0] + [dict get $::eco_tap_insertion ss registers]}]
    }
    set error [expr {$partition - [lindex [eco_tap_late [dict get $::eco_tap_registers $column]] 0]}]
    if {[dict exists $::eco_tap_ports $column]} {
      lassign [eco_tap_late [dict get $::eco_tap_ports $column]] mean latest
      set error [expr {max(min($port_target - $mean, $port_target + 7 - $latest), $error - 12)}]
    }
    dict set errors $column $error
  }
  return $errors
}

proc eco_tap_add {column} {
  lassign [eco_tap_chain $column] head chain
  set first [expr {[llength $chain] ? [lindex $chain 0] : $head}]
  set input [$first findITerm A]
  set tap [$input getNet]
  lassign [$head getLocation] x y
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$::env(CLOCK_VT)]
  set name local_delay_${column}_eco[incr ::eco_tap_serial]
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  set net [odb::dbNet_create [ord::get_db_block] ${name}_clock]
  $net setSigType CLOCK
  $input disconnect
  [$inst findITerm A] connect $tap
  [$inst findITerm Y] connect $net
  $input connect $net
  $inst setLocation $x [expr {$y + (1 + [llength $chain]) * [[$head getMaster] getHeight]}]
  $inst setPlacementStatus PLACED
}

proc eco_tap_remove {column} {
  lassign [eco_tap_chain $column] head chain
  set inst [lindex $chain 0]
  set net [[$inst findITerm Y] getNet]
  set tap [[$inst findITerm A] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $tap
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

set eco_tap_serial 0
set eco_tap_report [open $out/reports/8_eco_taps.rpt w]
set eco_tap_before [eco_tap_errors]
puts $eco_tap_report "before: [join [lmap {column error} $eco_tap_before {format %s/%+.1f $column $error}]]"

# whole cells, each cell's delay learnt from the last change, then the size and threshold of
# each chain's first cell
set eco_tap_steps [dict create]
set eco_tap_last [dict create]
for {set round 0} {$round < 8} {incr round} {
  set changes 0
  dict for {column error} [eco_tap_errors] {
    set cells [llength [lindex [eco_tap_chain $column] 1]]
    if {[dict exists $eco_tap_last $column]} {
      lassign [dict get $eco_tap_last $column] last_cells last_error
      if {$cells != $last_cells && abs(($last_error - $error) / ($cells - $last_cells)) > 5} {
        dict set eco_tap_steps $column [expr {abs(($last_error - $error) / ($cells - $last_cells))}]
      }
    }
    dict set eco_tap_last $column [list $cells $error]
    set step [expr {[dict exists $eco_tap_steps $column] ? [dict get $eco_tap_steps $column] : 17.0}]
    if {$error > $step / 2} {
      eco_tap_add $column
      incr changes
    } elseif {$error < -$step / 2 && $cells > 0} {
      eco_tap_remove $column
      incr changes
    }
  }
  if {$changes == 0} {
    break
  }
}

set eco_tap_trims {}
foreach threshold [concat $::env(VT) $::env(CLOCK_VT)] {
  foreach size {2 3 4 5 6f 8 10 12} {
    lappend eco_tap_trims [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_$threshold]
  }
}
set eco_tap_best [dict create]
foreach master $eco_tap_trims {
  dict for {column head} $eco_tap_heads {
    set chain [lindex [eco_tap_chain $column] 1]
    if {[llength $chain]} {
      [lindex $chain 0] swapMaster $master
    }
  }
  dict for {column error} [eco_tap_errors] {
    if {![dict exists $eco_tap_best $column] || abs($error) < abs([lindex [dict get $eco_tap_best $column] 1])} {
      dict set eco_tap_best $column [list $master $error]
    }
  }
}
dict for {column head} $eco_tap_heads {
  set chain [lindex [eco_tap_chain $column] 1]
  if {[llength $chain]} {
    [lindex $chain 0] swapMaster [lindex [dict get $eco_tap_best $column] 0]
  }
}
set eco_tap_after [eco_tap_errors]
puts $eco_tap_report "after:  [join [lmap {column error} $eco_tap_after {format %s/%+.1f $column $error}]]"
puts $eco_tap_report "chain cells: [join [dict values [dict map {column head} $eco_tap_heads {format %s/%d $column [llength [lindex [eco_tap_chain $column] 1]]}]]]"
close $eco_tap_report
