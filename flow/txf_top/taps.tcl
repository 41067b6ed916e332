# The clock taps above the partitions, and the partition's own clock arrival below its pin. The
# clock-tree stage and the tap skew target share these.

# Clock arrival of the partition's registers below its clock pin, at SS (late) and FF (early), from
# its views and its own routed report. The report counts the driving cell of the partition's SDC
# on clk_core (about 50 ps at SS), which the top replaces by its own tap, and the view leaves it
# out. The view's max_clock_tree_path is the latest register without derate, so the driver's share
# is the report's latest register less that figure with the derate applied.
proc partition_insertion {views report} {
  set derate {ss 1.05 ff 0.95}
  set side {ss late ff early}
  set file [open $report]
  set text [read $file]
  close $file
  set insertion [dict create]
  foreach corner {ss ff} {
    set view [lsearch -inline $views *txf_sc_$corner.lib]
    if {$view eq "" || ![file exists $view]} {
      error "no partition view at $corner in the library list"
    }
    set file [open $view]
    set found [regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} [read $file] -> tree]
    close $file
    if {!$found} {
      error "$view has no max_clock_tree_path"
    }
    set latest [expr {$tree * [dict get $derate $corner]}]
    set means {}
    foreach label {registers {port registers}} {
      set pattern "^$label +\\d+ +clock [dict get $side $corner] +mean +(\[0-9.\]+) ps +from +\[0-9.\]+ to +(\[0-9.\]+)"
      if {![regexp -line $pattern $text -> mean high]} {
        error "$report has no $label clock [dict get $side $corner] line"
      }
      lappend means $mean
      if {$label eq "registers"} {
        set drive [expr {$high - $latest}]
      }
    }
    dict set insertion $corner registers [expr {[lindex $means 0] - $drive}]
    dict set insertion $corner ports [expr {[lindex $means 1] - $drive}]
    dict set insertion $corner view $tree
  }
  return $insertion
}

# the partition's column: the partition and half the channel on each side; west of the first
# partition is the west block
proc tap_columns {partitions} {
  set core [[ord::get_db_block] getCoreArea]
  set edges [list [[[lindex $partitions 0] getBBox] xMin]]
  foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
    lappend edges [expr {([[$west getBBox] xMax] + [[$east getBBox] xMin]) / 2}]
  }
  lappend edges [$core xMax]
  return $edges
}

proc tap_column {edges x} {
  if {$x < [lindex $edges 0]} {
    return west
  }
  for {set k 1} {$k < [llength $edges] - 1} {incr k} {
    if {$x < [lindex $edges $k]} {
      return [expr {$k - 1}]
    }
  }
  return [expr {[llength $edges] - 2}]
}

# the top's port registers: the first registers behind lane_data and lane_valid and the last ones
# ahead of lane_take, found through any logic between
proc lane_port_registers {} {
  set registers {}
  set seen [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![regexp {^lane_(data|valid|take)} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
      set net [lindex $nets end]
      set nets [lrange $nets 0 end-1]
      if {[dict exists $seen $input,[$net getId]]} {
        continue
      }
      dict set seen $input,[$net getId] 1
      foreach iterm [$net getITerms] {
        if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
          if {![[$inst getMaster] isBlock]} {
            lappend registers $inst
          }
          continue
        }
        foreach next [$inst getITerms] {
          if {[$next getNet] ne "NULL" && [[$next getMTerm] getSigType] eq "SIGNAL" && [$next isOutputSignal] == $input} {
            lappend nets [$next getNet]
          }
        }
      }
    }
  }
  # by name, for the same order in every run (a handle follows the memory address)
  return [lmap entry [lsort -unique -index 0 [lmap inst $registers {list [$inst getName] $inst}]] {lindex $entry 1}]
}

proc clock_pin_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK clk}} {
      return $iterm
    }
  }
  return NULL
}

proc arrival_stats {pins side origin} {
  set times {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_${side}_rise]
    if {$arrival eq ""} {
      error "[get_full_name $pin] has no clock arrival"
    }
    lappend times [expr {$arrival - $origin}]
  }
  if {![llength $times]} {
    return {}
  }
  list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]
}

# Per tap: partition pin, head of the local branch (the tap net's other load), the top's clk_core
# registers in the column and its port registers, all from the clk_core port. Late arrival is
# the slow corner's and early the fast one's, as in the stage reports.
proc tap_rows {corner insertion} {
  set block [ord::get_db_block]
  set side [expr {$corner eq "ss" ? "max" : "min"}]
  set origin [get_property [sta::find_pin clk_core] arrival_${side}_rise]
  set partitions [partitions_in_order]
  set edges [tap_columns $partitions]
  set ports [dict create]
  foreach inst [lane_port_registers] {
    dict set ports [$inst getName] 1
  }

  set registers [dict create]
  set port_pins [dict create]
  foreach pin [all_registers -clock clk_core -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set column [tap_column $edges [expr {([$box xMin] + [$box xMax]) / 2}]]
    dict lappend registers $column $pin
    if {[dict exists $ports [$inst getName]]} {
      dict lappend port_pins $column $pin
    }
  }

  set rows {}
  set column 0
  foreach inst $partitions {
    set pin [[$inst findITerm clk_core] getNet]
    set pin_arrival [expr {[get_property [get_pins [$inst getName]/clk_core] arrival_${side}_rise] - $origin}]
    set head ""
    foreach iterm [$pin getITerms] {
      if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
        set head_pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set head [expr {[get_property $head_pin arrival_${side}_rise] - $origin}]
      }
    }
    lappend rows [dict create tap [$inst getName] pin $pin_arrival head $head \
      registers [arrival_stats [expr {[dict exists $registers $column] ? [dict get $registers $column] : {}}] $side $origin] \
      partition [expr {$pin_arrival + [dict get $insertion $corner registers]}] \
      partition_ports [expr {$pin_arrival + [dict get $insertion $corner ports]}] \
      ports [arrival_stats [expr {[dict exists $port_pins $column] ? [dict get $port_pins $column] : {}}] $side $origin]]
    incr column
  }
  set west {}
  if {[dict exists $registers west]} {
    set west [arrival_stats [dict get $registers west] $side $origin]
  }
  return [list $rows $west]
}

# the common arrival of the top's port registers: the mean over the taps of the partitions' own
# port registers
proc port_target {rows} {
  expr {[tcl::mathop::+ {*}[lmap row $rows {dict get $row partition_ports}]] / [llength $rows]}
}

# writes the table of one corner and returns the budgets it misses
proc tap_table {channel corner insertion budgets} {
  lassign [tap_rows $corner $insertion] rows west
  set target [port_target $rows]
  set register_target [expr {[tcl::mathop::+ {*}[lmap row $rows {dict get $row partition}]] / [llength $rows]}]
  puts $channel [format "%s  partition insertion: view %.1f ps, registers %.1f ps, port registers %.1f ps; port target %.1f ps" \
    $corner [dict get $insertion $corner view] [dict get $insertion $corner registers] [dict get $insertion $corner ports] $target]
  puts $channel [format "%-14s %6s %6s   %-28s %9s %7s   %-28s %7s" tap pin head "top registers mean/min/max" partition \
    offset "port registers mean/min/max" offset]
  set misses {}
  foreach row $rows {
    lassign [dict get $row registers] mean low high count
    set offset [expr {$mean - [dict get $row partition]}]
    set port_text [format %28s -]
    set port_offset [format %7s -]
    if {[llength [dict get $row ports]]} {
      lassign [dict get $row ports] port_mean port_low port_high
      set port_text [format "%7.1f %6.1f %6.1f (%4d)" $port_mean $port_low $port_high [lindex [dict get $row ports] 3]]
      set port_offset [format "%+7.1f" [expr {$port_mean - $target}]]
      if {$port_low < $target - [dict get $budgets port] || $port_high > $target + [dict get $budgets port]} {
        lappend misses [format "%s %s port registers %.1f to %.1f ps against %.1f +- %s" $corner [dict get $row tap] \
          $port_low $port_high $target [dict get $budgets port]]
      }
    }
    puts $channel [format "%-14s %6.1f %6.1f   %7.1f %6.1f %6.1f (%4d) %9.1f %+7.1f   %s %s" [dict get $row tap] \
      [dict get $row pin] [dict get $row head] $mean $low $high $count [dict get $row partition] $offset $port_text $port_offset]

    if {$low < [dict get $row partition] - [dict get $budgets tap] || $high > [dict get $row partition] + [dict get $budgets tap]} {
      lappend misses [format "%s %s top registers %.1f to %.1f ps against %.1f +- %s" $corner [dict get $row tap] \
        $low $high [dict get $row partition] [dict get $budgets tap]]
    }
    if {$corner eq "ss"} {
      foreach key {pin head} {
        if {[dict get $row $key] eq "" || [dict get $row $key] > [dict get $budgets root]} {
          lappend misses [format "%s %s %s arrival %s ps over %s" $corner [dict get $row tap] $key [dict get $row $key] [dict get $budgets root]]
        }
      }
    }
  }
  if {[llength $west]} {
    lassign $west mean low high count
    puts $channel [format "%-14s %6s %6s   %7.1f %6.1f %6.1f (%4d) %9.1f %+7.1f" west - - $mean $low $high $count \
      $register_target [expr {$mean - $register_target}]]
    if {$low < $register_target - [dict get $budgets tap] || $high > $register_target + [dict get $budgets tap]} {
      lappend misses [format "%s west block registers %.1f to %.1f ps against %.1f +- %s" $corner $low $high \
        $register_target [dict get $budgets tap]]
    }
  }
  return $misses
}
