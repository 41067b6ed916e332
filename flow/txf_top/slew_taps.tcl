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
# target takes them, and the change is made inside the column's chain, at the cell before its
# last: whole BUFx4 cells first, then the size and threshold of that cell, then one cell more or
# fewer with that cell chosen again, then the size and threshold of the cell ahead of it. The FF arrivals move by the chain's own FF-to-SS delay ratio.
# A column whose window is empty is set to its port registers' window (the port paths), failing
# that to its registers'.
#
# An earlier clock at a column's registers shortens the paths into them, and a later one the paths
# out of them. Where the change leaves a path under slew_tap_setup_floor at SS, the column of its
# endpoint's local tree takes back what it moved earlier, and then the column of its startpoint's
# what it moved later, up to the shortfall, even where a column then misses the target; the
# report lists each. The floor leaves room for the new chain nets, which have no wire until they
# are routed.
#
# Needs flow/corners.tcl (SS and FF loaded), flow/txf_top/partitions.tcl and slew_tap_spef, the
# extraction that is loaded. Writes $out/reports/8_slew_taps.rpt.
source flow/txf_top/taps.tcl

set slew_tap_guard 2.5
# A miss at FF counts twice one at SS, since sixteen of the limits at SS are the pins and heads,
# which no chain moves, and the budget of misses is 22 at SS and 2 at FF; a limit met by less than
# slew_tap_near counts a quarter.
set slew_tap_miss_weight [dict create ss 1.0 ff 2.0 near 0.25]
set slew_tap_near 1.0
set slew_tap_setup_floor 5.0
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

# A chain is changed inside it, at the cell before its last. The tree stage stacks a column's
# chain cells in adjacent rows beside its tap, and the ECO stage put a first cell by the head, so
# the nets at either end of a chain are long (the tap net, 10 to 12 um up to the head, or 46 um in
# the west block) and the nets inside the stack a row apart. An edit on a long net sends it back
# to the router and, until then, leaves a pin on it that the extraction does not know:
#  - with the edits on the first cell, on the tap net, the first run of this stage
#    (runs/release_13.rst) routed the tap nets of columns 0 and west again, and column 0's pin came
#    3.4 ps and its registers 6.4 ps earlier than the estimate, which left a path into them 3.2 ps
#    short of setup at SS;
#  - with the edits on the cell that drives the head, a removal left the head on a net whose
#    extraction ends a row away, so each removal read 10 ps or more early and the next round put
#    the cell back (columns 6 and 7 were left as they were).
# Inside the stack, every net that an edit touches is a row long.
proc slew_tap_edit_index {chain} {
  expr {[llength $chain] >= 2 ? [llength $chain] - 2 : 0}
}

# a new cell ahead of the chain's last cell (ahead of the head for an empty chain), in its place
proc slew_tap_add {column} {
  lassign [slew_tap_chain $column] head chain
  set next [expr {[llength $chain] ? [lindex $chain end] : $head}]
  set input [$next findITerm A]
  set feed [$input getNet]
  set block [ord::get_db_block]
  set name local_delay_${column}_slew[incr ::slew_tap_serial]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_$::env(CLOCK_VT)] $name]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  $input disconnect
  [$inst findITerm A] connect $feed
  [$inst findITerm Y] connect $net
  $input connect $net
  lassign [$next getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc slew_tap_remove {column} {
  set chain [lindex [slew_tap_chain $column] 1]
  set inst [lindex $chain [slew_tap_edit_index $chain]]
  set net [[$inst findITerm Y] getNet]
  set feed [[$inst findITerm A] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $feed
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# the cell whose size and threshold are chosen, or the one ahead of it for an offset of 1
proc slew_tap_trim_cell {column {offset 0}} {
  set chain [lindex [slew_tap_chain $column] 1]
  lindex $chain [expr {max(0, [slew_tap_edit_index $chain] - $offset)}]
}

# per column: the late (SS) and early (FF) register means and the window of change, in ps at SS,
# that the target's limits leave: {all ports registers}, each {low high}
proc slew_tap_state {} {
  set state [dict create]
  set state_misses [dict create]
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
      if {![dict exists $state_misses $name]} {
        dict set state_misses $name 0.0
      }
      foreach window $windows {
        lassign $window low high
        if {$low > 0 || $high < 0} {
          set weight [dict get $::slew_tap_miss_weight $corner]
        } elseif {$low > -$::slew_tap_near || $high < $::slew_tap_near} {
          set weight [dict get $::slew_tap_miss_weight near]
        } else {
          continue
        }
        dict set state_misses $name [expr {[dict get $state_misses $name] + $weight}]
      }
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
    dict set state $column misses [dict get $state_misses $column]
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
  if {[dict exists $::slew_tap_ceiling $column]} {
    set need [expr {min($need, [dict get $::slew_tap_ceiling $column] - [dict get $entry ss])}]
  }
  return $need
}

# a line of the log for each step
proc slew_tap_trace {step state column cells need} {
  puts [format "slew_taps: %-28s column %-4s cells %d  SS %.1f  FF %.1f  misses %.2f  window %s  change %+.1f" \
    $step $column $cells [dict get $state $column ss] [dict get $state $column ff] [dict get $state $column misses] \
    [join [lmap bound [dict get $state $column all] {format %+.1f $bound}] /] $need]
}

# the limits that a column misses, weighed by slew_tap_miss_weight, and ten for a setup bound
# (slew_tap_floor, slew_tap_ceiling) missed by more than 0.3 ps, which comes first
proc slew_tap_misses {state column} {
  set misses [dict get $state $column misses]
  set ss [dict get $state $column ss]
  if {([dict exists $::slew_tap_floor $column] && $ss < [dict get $::slew_tap_floor $column] - 0.3)
      || ([dict exists $::slew_tap_ceiling $column] && $ss > [dict get $::slew_tap_ceiling $column] + 0.3)} {
    set misses [expr {$misses + 10}]
  }
  return $misses
}

# fewer limits missed, then less change wanted
proc slew_tap_better {misses need best_misses best_need} {
  expr {$misses < $best_misses - 0.01 || (abs($misses - $best_misses) <= 0.01 && abs($need) < abs($best_need) - 0.05)}
}

# the master of the trimmed cell, in each given column's chain, that misses fewest limits and
# leaves the least change wanted; returns {column {master need misses}}
proc slew_tap_trim {columns {offset 0}} {
  set state [slew_tap_state]
  set best [dict create]
  foreach column $columns {
    dict set best $column [list [[slew_tap_trim_cell $column $offset] getMaster] [slew_tap_need $state $column] \
      [slew_tap_misses $state $column]]
  }
  foreach threshold [concat $::env(VT) $::env(CLOCK_VT)] {
    foreach size {2 3 4 5 6f 8 10 12} {
      set master [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_$threshold]
      foreach column $columns {
        [slew_tap_trim_cell $column $offset] swapMaster $master
      }
      set state [slew_tap_state]
      foreach column $columns {
        set need [slew_tap_need $state $column]
        set misses [slew_tap_misses $state $column]
        slew_tap_trace "trim [$master getName]" $state $column [llength [lindex [slew_tap_chain $column] 1]] $need
        if {[slew_tap_better $misses $need {*}[lreverse [lrange [dict get $best $column] 1 2]]]} {
          dict set best $column [list $master $need $misses]
        }
      }
    }
  }
  foreach column $columns {
    [slew_tap_trim_cell $column $offset] swapMaster [lindex [dict get $best $column] 0]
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
# then the master of the trimmed cell; where that leaves a change wanted, one cell more or fewer
# with that master chosen again, kept if it leaves less, and then the master of the cell ahead of
# the trimmed one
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
      slew_tap_trace "round $round" $state $column $cells $need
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
    lassign $entry - need misses
    set cells [llength [lindex [slew_tap_chain $column] 1]]
    if {abs($need) <= 0.05 || ($need < 0 && $cells < 2)} {
      continue
    }
    dict set rest $column [list $need $misses [slew_tap_masters $column]]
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
    lassign $entry need misses masters
    if {[slew_tap_better {*}[lreverse [lrange [dict get $again $column] 1 2]] $misses $need]} {
      continue
    }
    if {$need < 0} {
      slew_tap_add $column
    } else {
      slew_tap_remove $column
    }
    slew_tap_restore $column $masters
  }

  # the cell ahead of the trimmed one, where a change is still wanted: whole cells and one trimmed
  # cell leave steps of a few picoseconds
  set state [slew_tap_state]
  set fine [lmap column $columns {
    expr {abs([slew_tap_need $state $column]) > 0.05 && [llength [lindex [slew_tap_chain $column] 1]] >= 2
      ? $column : [continue]}}]
  if {[llength $fine]} {
    slew_tap_trim $fine 1
  }
}

# the column whose local head clocks a register, found up its clock pins (a buffer's input, a
# clock gate's clock), or "" for none
proc slew_tap_tree_column {inst} {
  set iterm [clock_pin_of $inst]
  for {set level 0} {$level < 16} {incr level} {
    if {$iterm in {"" NULL} || [$iterm getNet] eq "NULL" || [[$iterm getNet] getFirstOutput] eq "NULL"} {
      return ""
    }
    set inst [[[$iterm getNet] getFirstOutput] getInst]
    if {[regexp {^local_clock_(.+)$} [$inst getName] -> column]} {
      return $column
    }
    set iterm [clock_pin_of $inst]
    if {$iterm eq "NULL"} {
      set iterm [lindex [lmap input [$inst getITerms] {
        expr {[$input isInputSignal] && [$input getNet] ne "NULL" ? $input : [continue]}}] 0]
    }
  }
  return ""
}

# the setup paths at SS under the floor: {slack endpoint-column startpoint-column}, each column
# by its register's local tree, "" where a port, a partition or no local tree is at that end
proc slew_tap_setup_short {} {
  set short {}
  foreach path_end [find_timing_paths -path_delay max -scenes ss -group_path_count 5000 -endpoint_path_count 1 \
      -slack_max $::slew_tap_setup_floor] {
    set ends {}
    foreach side {endpoint startpoint} {
      set pin [sta::sta_to_db_pin [get_property $path_end $side]]
      set column ""
      if {$pin ne "NULL" && [[[$pin getInst] getMaster] isSequential]} {
        set column [slew_tap_tree_column [$pin getInst]]
      }
      lappend ends $column
    }
    lappend short [list [sta::time_sta_ui [$path_end slack]] {*}$ends]
  }
  return $short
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
set slew_tap_ceiling [dict create]
set slew_tap_start [slew_tap_state]
set slew_tap_changed [lmap column $slew_tap_columns {
  expr {abs([slew_tap_need $slew_tap_start $column]) > 0.05 ? $column : [continue]}
}]
puts $slew_tap_report "columns set: $slew_tap_changed; change wanted at SS: [join [lmap column $slew_tap_changed {
  format %s/%+.1f $column [slew_tap_need $slew_tap_start $column]}]]"
if {[llength $slew_tap_changed]} {
  slew_tap_set $slew_tap_changed
}

# setup: each path under the floor takes back what its endpoint's column moved earlier and its
# startpoint's column moved later, first from the column with more room left in its own window,
# within that room, and then from either, beyond it
for {set pass 0} {$pass < 3 && [llength $slew_tap_changed]} {incr pass} {
  # the port delays count from the registers' mean clock arrival, which the change moved
  constrain_with read_spef_corners $slew_tap_spef
  set state [slew_tap_state]
  set again {}
  foreach entry [slew_tap_setup_short] {
    lassign $entry slack end start
    # a path inside one column's tree keeps its skew
    if {$end eq $start} {
      continue
    }
    set short [expr {$slew_tap_setup_floor - $slack}]
    set sides {}
    foreach {column sign bound} [list $end 1 slew_tap_floor $start -1 slew_tap_ceiling] {
      if {$column ni $slew_tap_changed} {
        continue
      }
      # what the column moved towards this path's loss, less what was asked of it already
      set moved [expr {$sign * ([dict get $slew_tap_start $column ss] - [dict get $state $column ss])}]
      set asked [expr {[dict exists [set ::$bound] $column]
        ? max(0.0, $sign * ([dict get [set ::$bound] $column] - [dict get $state $column ss])) : 0.0}]
      set room 0.0
      if {[dict get $state $column all] ne ""} {
        lassign [dict get $state $column all] low high
        if {$low <= $high} {
          set room [expr {max(0.0, $sign > 0 ? $high : -$low)}]
        }
      }
      lappend sides [list $column $sign $bound [expr {$moved - $asked}] $asked $room]
    }
    # what was asked already and is not yet delivered counts against the shortfall
    foreach side $sides {
      set short [expr {$short - [lindex $side 4]}]
    }
    set sides [lsort -real -decreasing -index 5 $sides]
    foreach within {1 0} {
      foreach side $sides {
        lassign $side column sign bound free asked room
        set back [expr {min($free, $short, $within ? $room - $asked : $free)}]
        if {$back <= 0.05} {
          continue
        }
        dict set ::$bound $column [expr {[dict get $state $column ss] + $sign * ($asked + $back)}]
        set short [expr {$short - $back}]
        set sides [lmap other $sides {
          expr {[lindex $other 0] eq $column
            ? [lreplace $other 3 4 [expr {$free - $back}] [expr {$asked + $back}]] : $other}}]
        if {$column ni $again} {
          lappend again $column
        }
        puts $slew_tap_report [format "setup: a path at %+.1f ps at SS asks %.1f ps back of column %s" \
          $slack $back $column]
      }
    }
  }
  if {![llength $again]} {
    break
  }
  slew_tap_set $again
}
constrain_with read_spef_corners $slew_tap_spef

puts $slew_tap_report "chain cells: [join [lmap column $slew_tap_columns {
  format %s/%d $column [llength [lindex [slew_tap_chain $column] 1]]}]]"
foreach column $slew_tap_columns {
  puts $slew_tap_report "chain $column: [join [lmap inst [lindex [slew_tap_chain $column] 1] {
    regsub {_ASAP7_75t} [[$inst getMaster] getName] {}}] { }]"
}
set slew_tap_worst [lindex [find_timing_paths -path_delay max -scenes ss -sort_by_slack -group_path_count 1] 0]
puts $slew_tap_report [format "setup at SS after: %+.1f ps at %s" [sta::time_sta_ui [$slew_tap_worst slack]] \
  [get_full_name [get_property $slew_tap_worst endpoint]]]
slew_tap_table $slew_tap_report "after, new chain nets with no wire"
close $slew_tap_report
