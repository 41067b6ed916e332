# Tap chains set again in the last stage, on its own extraction and to the tap-skew target's own
# limits (scripts/targets/tap_skew.tcl, with the same table code from flow/txf_top/taps.tcl).
#
# The ECO stage sets each column's chain on the first detailed route's extraction, by its own
# measure (port registers on the port target, the rest within 12 ps of the partition's). Its route
# of every net then moves the clock of the outer columns: in release_12 the registers of columns 0,
# 1, 6 and 7 and of the west block came 20.8 to 35.0 ps after their partitions' at SS, and the
# port registers of columns 0 and 2 10.7 to 16.5 ps from the port target (runs/release_12.rst). The
# last stage routes only the nets it touches, so a chain set here keeps its delay to the sign-off
# extraction within the route of its own short nets.
#
# Each column gets the change of delay nearest zero that holds its registers, at SS and at FF,
# within TAP_LIMIT of its partition's registers and its port registers within TAP_PORT_LIMIT of the
# port target, with slew_tap_guard to spare at each edge. The registers are taken by column, as the
# target takes them, and the change is made on the column's chain: whole BUFx4 cells first, then
# the size and threshold of the chain's first cell, then one cell more or fewer with the first
# cell chosen again. The FF arrivals move by the chain's own FF-to-SS delay ratio. A column whose
# window is empty is set to its port registers' window (the port paths), failing that to its
# registers'.
#
# An earlier clock at a column's registers shortens the paths from the partitions into them. Where
# the change leaves a path into a changed column under slew_tap_setup_floor at SS, that column
# takes back the shortfall, even where it then misses the target; the report lists it.
#
# Needs flow/corners.tcl (SS and FF loaded), flow/txf_top/partitions.tcl and slew_tap_spef, the
# extraction that is loaded. Writes $out/reports/8_slew_taps.rpt.
source flow/txf_top/taps.tcl

set slew_tap_guard 2.5
set slew_tap_setup_floor 3.0
set slew_tap_insertion [partition_insertion [concat $::env(LIB_SS) $::env(LIB_FF)] $::env(SC_REPORT)]
set slew_tap_budgets [dict create root $::env(TAP_ROOT_LIMIT) tap $::env(TAP_LIMIT) port $::env(TAP_PORT_LIMIT)]
set slew_tap_columns [concat [lsearch -all [partitions_in_order] *] west]
set slew_tap_serial 0

# the column's chain from the tap down to its head, by the names the tree stage gave
proc slew_tap_chain {column} {
  set head [[ord::get_db_block] findInst local_clock_$column]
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

proc slew_tap_add {column} {
  lassign [slew_tap_chain $column] head chain
  set first [expr {[llength $chain] ? [lindex $chain 0] : $head}]
  set input [$first findITerm A]
  set tap [$input getNet]
  set block [ord::get_db_block]
  set name local_delay_${column}_slew[incr ::slew_tap_serial]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_$::env(CLOCK_VT)] $name]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  $input disconnect
  [$inst findITerm A] connect $tap
  [$inst findITerm Y] connect $net
  $input connect $net
  lassign [$first getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc slew_tap_remove {column} {
  set inst [lindex [slew_tap_chain $column] 1 0]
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

# per column: the late (SS) and early (FF) register means and the window of change, in ps at SS,
# that the target's limits leave: {all ports registers}, each {low high}
proc slew_tap_state {} {
  set state [dict create]
  foreach corner {ss ff} {
    lassign [tap_rows $corner $::slew_tap_insertion] rows west
    set target [port_target $rows]
    set register_target [expr {[tcl::mathop::+ {*}[lmap row $rows {dict get $row partition}]] / [llength $rows]}]
    set tap [dict get $::slew_tap_budgets tap]
    set port [dict get $::slew_tap_budgets port]
    set column 0
    foreach row [concat $rows [list [dict create registers $west partition $register_target ports {}]]] {
      set name [expr {$column < [llength $rows] ? $column : "west"}]
      lassign [dict get $row registers] mean low high
      set windows [list [list [expr {[dict get $row partition] - $tap - $low}] [expr {[dict get $row partition] + $tap - $high}]]]
      if {[llength [dict get $row ports]]} {
        lassign [dict get $row ports] - port_low port_high
        lappend windows [list [expr {$target - $port - $port_low}] [expr {$target + $port - $port_high}]]
      }
      dict set state $name $corner $mean
      dict set state $name ${corner}_windows $windows
      incr column
    }
  }
  dict for {column entry} $state {
    set ratio [slew_tap_ratio $column]
    set bounds [dict create]
    foreach corner {ss ff} {
      set scale [expr {$corner eq "ss" ? 1.0 : 1.0 / $ratio}]
      foreach kind {registers ports} window [dict get $entry ${corner}_windows] {
        if {$window eq ""} {
          continue
        }
        lassign $window low high
        dict lappend bounds $kind [list [expr {$low * $scale}] [expr {$high * $scale}]]
      }
    }
    foreach kind {registers ports} {
      dict set state $column $kind [slew_tap_meet [expr {[dict exists $bounds $kind] ? [dict get $bounds $kind] : {}}]]
    }
    dict set state $column all [slew_tap_meet [concat [dict get $bounds registers] \
      [expr {[dict exists $bounds ports] ? [dict get $bounds ports] : {}}]]]
  }
  return $state
}

# the chain's delay at FF over its delay at SS, from the first cell's input to the head's: a
# change of chain moves the FF arrivals by that share of the SS change
proc slew_tap_ratio {column} {
  lassign [slew_tap_chain $column] head chain
  if {![llength $chain]} {
    return 0.6
  }
  set from [get_pins [[lindex $chain 0] getName]/A]
  set to [get_pins [$head getName]/A]
  set late [expr {[get_property $to arrival_max_rise] - [get_property $from arrival_max_rise]}]
  set early [expr {[get_property $to arrival_min_rise] - [get_property $from arrival_min_rise]}]
  expr {$late > 1.0 ? min(0.9, max(0.4, $early / $late)) : 0.6}
}

proc slew_tap_meet {windows} {
  if {![llength $windows]} {
    return {}
  }
  set low [tcl::mathfunc::max {*}[lmap window $windows {lindex $window 0}]]
  set high [tcl::mathfunc::min {*}[lmap window $windows {lindex $window 1}]]
  list $low $high
}

# the change still wanted in a column, in ps at SS: zero inside the guarded window, else to its
# nearer guarded edge; a setup floor on the column's late mean comes first
proc slew_tap_need {state column} {
  set entry [dict get $state $column]
  set need ""
  foreach kind {all ports registers} {
    if {[dict get $entry $kind] eq ""} {
      continue
    }
    lassign [dict get $entry $kind] low high
    if {$low <= $high} {
      set guard [expr {min($::slew_tap_guard, ($high - $low) / 2)}]
      set need [expr {max($low + $guard, min($high - $guard, 0.0))}]
      break
    }
  }
  if {$need eq ""} {
    lassign [dict get $entry all] low high
    set need [expr {($low + $high) / 2}]
  }
  if {[dict exists $::slew_tap_floor $column]} {
    set need [expr {max($need, [dict get $::slew_tap_floor $column] - [dict get $entry ss])}]
  }
  return $need
}

# the first cell's master, of each given column's chain, that leaves the least change wanted;
# returns {column {master need}}
proc slew_tap_trim {columns} {
  set state [slew_tap_state]
  set best [dict create]
  foreach column $columns {
    dict set best $column [list [[lindex [slew_tap_chain $column] 1 0] getMaster] [slew_tap_need $state $column]]
  }
  foreach threshold [concat $::env(VT) $::env(CLOCK_VT)] {
    foreach size {2 3 4 5 6f 8 10 12} {
      set master [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_$threshold]
      foreach column $columns {
        [lindex [slew_tap_chain $column] 1 0] swapMaster $master
      }
      set state [slew_tap_state]
      foreach column $columns {
        set need [slew_tap_need $state $column]
        if {abs($need) < abs([lindex [dict get $best $column] 1]) - 0.05} {
          dict set best $column [list $master $need]
        }
      }
    }
  }
  foreach column $columns {
    [lindex [slew_tap_chain $column] 1 0] swapMaster [lindex [dict get $best $column] 0]
  }
  return $best
}

proc slew_tap_masters {column} {
  lmap inst [lindex [slew_tap_chain $column] 1] {$inst getMaster}
}

proc slew_tap_restore {column masters} {
  foreach inst [lindex [slew_tap_chain $column] 1] master $masters {
    $inst swapMaster $master
  }
}

# sets the chains of the given columns: whole cells, each cell's delay learnt from the last change,
# then the first cell's master; where that leaves a change wanted, one cell more or fewer with the
# first cell's master chosen again, kept if it leaves less
proc slew_tap_set {columns} {
  set steps [dict create]
  set last [dict create]
  for {set round 0} {$round < 8} {incr round} {
    set state [slew_tap_state]
    set changes 0
    foreach column $columns {
      set need [slew_tap_need $state $column]
      set cells [llength [lindex [slew_tap_chain $column] 1]]
      if {[dict exists $last $column]} {
        lassign [dict get $last $column] last_cells last_ss
        set moved [expr {[dict get $state $column ss] - $last_ss}]
        if {$cells != $last_cells && abs($moved / ($cells - $last_cells)) > 5} {
          dict set steps $column [expr {abs($moved / ($cells - $last_cells))}]
        }
      }
      dict set last $column [list $cells [dict get $state $column ss]]
      set step [expr {[dict exists $steps $column] ? [dict get $steps $column] : 17.0}]
      if {$need > $step / 2} {
        slew_tap_add $column
        incr changes
      } elseif {$need < -$step / 2 && $cells > 0} {
        slew_tap_remove $column
        incr changes
      }
    }
    if {$changes == 0} {
      break
    }
  }

  set columns [lmap column $columns {expr {[llength [lindex [slew_tap_chain $column] 1]] ? $column : [continue]}}]
  set best [slew_tap_trim $columns]
  set rest [dict create]
  dict for {column entry} $best {
    set need [lindex $entry 1]
    set cells [llength [lindex [slew_tap_chain $column] 1]]
    if {abs($need) <= 0.05 || ($need < 0 && $cells < 2)} {
      continue
    }
    dict set rest $column [list $need [slew_tap_masters $column]]
    if {$need < 0} {
      slew_tap_remove $column
    } else {
      slew_tap_add $column
    }
  }
  if {![dict size $rest]} {
    return
  }
  set again [slew_tap_trim [dict keys $rest]]
  dict for {column entry} $rest {
    lassign $entry need masters
    if {abs([lindex [dict get $again $column] 1]) < abs($need) - 0.05} {
      continue
    }
    if {$need < 0} {
      slew_tap_add $column
    } else {
      slew_tap_remove $column
    }
    slew_tap_restore $column $masters
  }
}

# setup at SS into each column's registers, from the paths under the floor
proc slew_tap_setup_short {} {
  set edges [tap_columns [partitions_in_order]]
  set worst [dict create]
  foreach path_end [find_timing_paths -path_delay max -scenes ss -group_path_count 5000 -endpoint_path_count 1 \
      -slack_max $::slew_tap_setup_floor] {
    set pin [sta::sta_to_db_pin [get_property $path_end endpoint]]
    if {$pin eq "NULL"} {
      continue
    }
    set inst [$pin getInst]
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    set box [$inst getBBox]
    set column [tap_column $edges [expr {([$box xMin] + [$box xMax]) / 2}]]
    set slack [sta::time_sta_ui [$path_end slack]]
    if {![dict exists $worst $column] || $slack < [dict get $worst $column]} {
      dict set worst $column $slack
    }
  }
  return $worst
}

proc slew_tap_table {channel label} {
  puts $channel "-- $label"
  set misses {}
  foreach corner {ss ff} {
    lappend misses {*}[tap_table $channel $corner $::slew_tap_insertion $::slew_tap_budgets]
  }
  foreach miss $misses {
    puts $channel "  miss: $miss"
  }
  puts $channel "misses [llength $misses] ([llength [lsearch -all $misses {ss *}]] at SS, [llength [lsearch -all $misses {ff *}]] at FF)"
}

set slew_tap_report [open $out/reports/8_slew_taps.rpt w]
slew_tap_table $slew_tap_report "before, on the extraction of the ECO stage's route"
set slew_tap_floor [dict create]
set slew_tap_start [slew_tap_state]
set slew_tap_changed [lmap column $slew_tap_columns {
  expr {abs([slew_tap_need $slew_tap_start $column]) > 0.05 ? $column : [continue]}
}]
puts $slew_tap_report "columns set: $slew_tap_changed; change wanted at SS: [join [lmap column $slew_tap_changed {
  format %s/%+.1f $column [slew_tap_need $slew_tap_start $column]}]]"
if {[llength $slew_tap_changed]} {
  slew_tap_set $slew_tap_changed
}

# setup: a column whose earlier clock leaves a path into it under the floor takes back the
# shortfall, up to its delay before the change
set slew_tap_tried [dict create]
for {set pass 0} {$pass < 3 && [llength $slew_tap_changed]} {incr pass} {
  # the port delays count from the registers' mean clock arrival, which the change moved
  constrain_with read_spef_corners $slew_tap_spef
  set short [slew_tap_setup_short]
  set state [slew_tap_state]
  set again {}
  dict for {column slack} $short {
    if {$column ni $slew_tap_changed} {
      continue
    }
    set earlier [expr {[dict get $slew_tap_start $column ss] - [dict get $state $column ss]}]
    # a column that the last pass could not move is left as it is
    if {$earlier <= 0.5 || ([dict exists $slew_tap_tried $column]
        && abs([dict get $slew_tap_tried $column] - [dict get $state $column ss]) < 0.1)} {
      continue
    }
    dict set slew_tap_tried $column [dict get $state $column ss]
    set back [expr {min($earlier, $slew_tap_setup_floor - $slack)}]
    dict set slew_tap_floor $column [expr {[dict get $state $column ss] + $back}]
    lappend again $column
    puts $slew_tap_report [format "setup: column %s at %+.1f ps at SS, %.1f ps to take back" $column $slack $back]
  }
  if {![llength $again]} {
    break
  }
  slew_tap_set $again
}
constrain_with read_spef_corners $slew_tap_spef

puts $slew_tap_report "chain cells: [join [lmap column $slew_tap_columns {
  format %s/%d $column [llength [lindex [slew_tap_chain $column] 1]]}]]"
puts $slew_tap_report "first cells: [join [lmap column $slew_tap_columns {
  set chain [lindex [slew_tap_chain $column] 1]
  format %s/%s $column [expr {[llength $chain] ? [[[lindex $chain 0] getMaster] getName] : "-"}]}]]"
set slew_tap_worst [lindex [find_timing_paths -path_delay max -scenes ss -group_path_count 1] 0]
puts $slew_tap_report [format "setup at SS after: %+.1f ps at %s" [sta::time_sta_ui [$slew_tap_worst slack]] \
  [get_full_name [get_property $slew_tap_worst endpoint]]]
slew_tap_table $slew_tap_report "after, new chain nets with no wire"
close $slew_tap_report
