source flow/setup.tcl
source flow/txf_top/partitions.tcl
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "5_2_place"}]
load_stage $stage.odb
if {[string match *grt* $stage]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set x_mid [expr {([$die xMin] + [$die xMax]) / 2}]

# timing at the slow corner, clocks still ideal
set report $out/reports/${stage}_timing.rpt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 20 -format end >> $report
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# lane registers to stations and near slices
set lane_registers [get_cells -of_objects [get_fanout -from [get_ports {lane_data* lane_valid*}] -flat -endpoints_only]]
report_checks -path_delay max -from $lane_registers -group_path_count 3 -fields {fanout cap slew} -digits 3 >> $report

# swap strobe at every partition
set strobe_pins {}
foreach inst [partitions_in_order] {
  lappend strobe_pins [get_pins "[$inst getName]/sf_swap"]
}
report_checks -path_delay min_max -to $strobe_pins -group_path_count 16 -endpoint_path_count 1 -format end >> $report

# driving register, partition or port, through repeaters
proc net_source {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" && [llength [$net getBTerms]]} {
      return [list $net [[lindex [$net getBTerms] 0] getName]]
    }
    if {$driver eq ""} {
      return [list $net [$net getName]]
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || $input eq "NULL" || [$input getNet] eq "NULL"} {
      return [list $net [$inst getName]]
    }
    set net [$input getNet]
  }
}

# west and east ends of a signal's sinks, through repeaters
proc signal_span {net} {
  set xs {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        lappend xs [[$iterm getBBox] xCenter]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend xs [[$bterm getBBox] xCenter]
    }
  }
  list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]
}

# Every net with pins on both sides of the middle line takes a track there.
# A signal whose sinks span a partition pitch or more is an east-west signal,
# and counts once however many of its repeated nets cross.
set pitch [expr {[[[lindex [partitions_in_order] 0] getMaster] getWidth] + $::env(CHANNEL) * $dbu}]
set total 0
set signals [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] + [llength [$net getITerms]] < 2} {
    continue
  }
  set west 0
  set east 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getBBox] xCenter] < $x_mid} {
      set west 1
    } else {
      set east 1
    }
  }
  foreach bterm [$net getBTerms] {
    if {[[$bterm getBBox] xCenter] < $x_mid} {
      set west 1
    } else {
      set east 1
    }
  }
  if {!($west && $east)} {
    continue
  }
  incr total
  lassign [net_source $net] source name
  if {[dict exists $signals $source]} {
    continue
  }
  lassign [signal_span $source] x0 x1
  if {$x1 - $x0 >= $pitch} {
    dict set signals $source $name
  }
}
set crossing [dict create]
dict for {source name} $signals {
  regsub -all {\\?\[[0-9]+\\?\]} $name {[]} name
  regsub {\$.*$} $name {} name
  regsub {^_[0-9]+_$} $name {(logic)} name
  dict incr crossing $name
}

# free horizontal tracks at the middle line
# A supply shape within 5 um of the line counts, so that a row of via stacks
# blocks its M6 tracks even between two stacks.
set window [expr {5 * $dbu}]
set tracks [dict create]
foreach layer_name {M2 M4 M6} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set blocked {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getOrigin] x y
    if {[$inst getOrient] ne "R0"} {
      error "[$inst getName] is not R0"
    }
    foreach obstruction [[$inst getMaster] getObstructions] {
      if {[$obstruction getTechLayer] ne $layer} {
        continue
      }
      if {[$obstruction xMin] + $x <= $x_mid && [$obstruction xMax] + $x >= $x_mid} {
        lappend blocked [list [expr {[$obstruction yMin] + $y}] [expr {[$obstruction yMax] + $y}]]
      }
    }
  }
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        set spans {}
        if {[$wire isVia]} {
          set via [$wire getBlockVia]
          if {$via eq "NULL"} {
            set via [$wire getTechVia]
          }
          lassign [$wire getViaXY] via_x via_y
          foreach box [$via getBoxes] {
            if {[$box getTechLayer] eq $layer} {
              lappend spans [list [expr {[$box xMin] + $via_x}] [expr {[$box yMin] + $via_y}] \
                [expr {[$box xMax] + $via_x}] [expr {[$box yMax] + $via_y}]]
            }
          }
        } elseif {[$wire getTechLayer] eq $layer} {
          lappend spans [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
        foreach span $spans {
          lassign $span x0 y0 x1 y1
          if {$x0 <= $x_mid + $window && $x1 >= $x_mid - $window} {
            lappend blocked [list $y0 $y1]
          }
        }
      }
    }
  }
  set grid [$block findTrackGrid $layer]
  set free 0
  set all 0
  foreach y [$grid getGridY] {
    if {$y < [[$block getCoreArea] yMin] || $y > [[$block getCoreArea] yMax]} {
      continue
    }
    incr all
    set open 1
    foreach span $blocked {
      if {$y >= [lindex $span 0] - [$layer getWidth] && $y <= [lindex $span 1] + [$layer getWidth]} {
        set open 0
        break
      }
    }
    incr free $open
  }
  dict set tracks $layer_name [list $all $free]
}

# routed nets at the middle line, by layer of their guides
set by_layer [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set layers {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[$box xMin] <= $x_mid && [$box xMax] > $x_mid} {
      lappend layers [[$guide getLayer] getName]
    }
  }
  foreach layer_name [lsort -unique $layers] {
    dict incr by_layer $layer_name
  }
}

set report [open $out/reports/${stage}_tracks.rpt w]
puts $report [format "middle line at x = %.3f um" [expr {$x_mid / double($dbu)}]]
puts $report [format "%-40s %6d" "nets across the line" $total]
puts $report [format "%-40s %6d" "east-west signals" [dict size $signals]]
puts $report ""
puts $report [format "%-40s %6s" "east-west signals by source" count]
foreach kind [lsort [dict keys $crossing]] {
  puts $report [format "%-40s %6d" $kind [dict get $crossing $kind]]
}
puts $report ""
puts $report [format "%-6s %8s %8s" layer tracks free]
set free_total 0
dict for {layer_name counts} $tracks {
  puts $report [format "%-6s %8d %8d" $layer_name {*}$counts]
  incr free_total [lindex $counts 1]
}
puts $report [format "%-6s %8s %8d" total "" $free_total]
puts $report [format "use of free horizontal tracks %.0f%% (all nets), %.0f%% (east-west signals)" \
  [expr {100.0 * $total / $free_total}] [expr {100.0 * [dict size $signals] / $free_total}]]
if {[dict size $by_layer] > 0} {
  puts $report ""
  puts $report "nets with a route guide over the middle line"
  foreach layer_name [lsort [dict keys $by_layer]] {
    puts $report [format "%-6s %8d" $layer_name [dict get $by_layer $layer_name]]
  }
}
close $report

# Hops: register to register or partition pin through repeaters only. The routed length follows the
# global route's guides, each counted as its run of gcells less one, and adds up the nets of the
# chain, so that a branching net counts whole for each of its sinks.
if {[string match *grt* $stage]} {
  set gcell [lindex [[$block getGCellGrid] getGridX] 1]
  proc guide_length {net} {
    set length 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set length [expr {$length + max(0, max([$box dx], [$box dy]) - $::gcell)}]
    }
    return $length
  }
  proc is_sink {iterm} {
    set inst [$iterm getInst]
    return [expr {[[$inst getMaster] isBlock] || [$iterm getMTerm] eq [[$inst getMaster] findMTerm D]}]
  }
  set pitch_reach [expr {4 * $pitch}]
  set hops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm D] eq "NULL" && ![[$inst getMaster] isBlock]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "SIGNAL"} {
        continue
      }
      set from [[$output getBBox] xCenter]
      set from_y [[$output getBBox] yCenter]
      set pending [list [list [$output getNet] 0]]
      while {[llength $pending] > 0} {
        set pending [lassign $pending entry]
        lassign $entry net routed
        set routed [expr {$routed + [guide_length $net]}]
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set load [$iterm getInst]
          if {[regexp {^(BUF|INV|HB)} [[$load getMaster] getName]]} {
            lappend pending [list [[$load findITerm Y] getNet] $routed]
          } elseif {[is_sink $iterm]} {
            set manhattan [expr {abs([[$iterm getBBox] xCenter] - $from) + abs([[$iterm getBBox] yCenter] - $from_y)}]
            if {$manhattan >= $pitch} {
              lappend hops [list $manhattan $routed [$inst getName] "[$load getName]/[[$iterm getMTerm] getName]"]
            }
          }
        }
      }
    }
  }
  set report [open $out/reports/${stage}_hops.rpt w]
  set longest 0
  set worst_ratio 0
  foreach hop $hops {
    lassign $hop manhattan routed
    set longest [expr {max($longest, $manhattan)}]
    set worst_ratio [expr {max($worst_ratio, $routed / double($manhattan))}]
  }
  puts $report [format "hops of a partition pitch (%.1f um) or more through repeaters only: %d" [expr {$pitch / double($dbu)}] [llength $hops]]
  puts $report [format "longest Manhattan hop %.1f um, reach of four pitches %.1f um: %s" [expr {$longest / double($dbu)}] \
    [expr {$pitch_reach / double($dbu)}] [expr {$longest <= $pitch_reach * 1.02 ? "within" : "BEYOND"}]]
  puts $report [format "worst routed over Manhattan length %.2f" $worst_ratio]
  puts $report ""
  puts $report [format "%9s %9s %6s  %s" manhattan routed ratio "from -> to"]
  foreach hop [lrange [lsort -real -decreasing -index 0 $hops] 0 39] {
    lassign $hop manhattan routed from to
    puts $report [format "%9.1f %9.1f %6.2f  %s -> %s" [expr {$manhattan / double($dbu)}] [expr {$routed / double($dbu)}] \
      [expr {$routed / double($manhattan)}] $from $to]
  }
  puts $report ""
  puts $report "worst routed over Manhattan length"
  foreach hop [lrange [lsort -real -decreasing -command {apply {{a b} {
      expr {[lindex $a 1] / double([lindex $a 0]) < [lindex $b 1] / double([lindex $b 0]) ? -1 : 1}}}} $hops] 0 19] {
    lassign $hop manhattan routed from to
    puts $report [format "%9.1f %9.1f %6.2f  %s -> %s" [expr {$manhattan / double($dbu)}] [expr {$routed / double($dbu)}] \
      [expr {$routed / double($manhattan)}] $from $to]
  }
  close $report

  # M7 crossings of each partition's north edge, against the M7 tracks that the supply leaves there
  set m7 [[ord::get_db_tech] findLayer M7]
  set partitions [partitions_in_order]
  set edge [[[lindex $partitions 0] getBBox] yMax]
  set crossing_nets [dict create]
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[$guide getLayer] ne $m7 || [$box yMin] >= $edge || [$box yMax] <= $edge} {
        continue
      }
      foreach inst $partitions {
        if {[$box xMax] > [[$inst getBBox] xMin] && [$box xMin] < [[$inst getBBox] xMax]} {
          dict set crossing_nets [$inst getName] [$net getName] 1
        }
      }
    }
  }
  set straps {}
  foreach supply {VDD VSS} {
    foreach swire [[$block findNet $supply] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [$wire getTechLayer] eq $m7 && [$wire yMin] <= $edge && [$wire yMax] >= $edge} {
          lappend straps [list [expr {[$wire xMin] - [$m7 getWidth]}] [expr {[$wire xMax] + [$m7 getWidth]}]]
        }
      }
    }
  }
  set report [open $out/reports/${stage}_north_edge.rpt w]
  puts $report [format "%-14s %9s %9s" partition "M7 nets" "M7 free"]
  foreach inst $partitions {
    set box [$inst getBBox]
    set free 0
    foreach x [[$block findTrackGrid $m7] getGridX] {
      if {$x < [$box xMin] || $x > [$box xMax]} {
        continue
      }
      set open 1
      foreach strap $straps {
        if {$x >= [lindex $strap 0] && $x <= [lindex $strap 1]} {
          set open 0
          break
        }
      }
      incr free $open
    }
    set nets [expr {[dict exists $crossing_nets [$inst getName]] ? [dict size [dict get $crossing_nets [$inst getName]]] : 0}]
    puts $report [format "%-14s %9d %9d" [$inst getName] $nets $free]
  }
  close $report
}

# io pins per die edge
set edges [dict create north 0 south 0 east 0 west 0]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set box [$bterm getBBox]
  if {[$box yMax] >= [$die yMax]} {
    dict incr edges north
  } elseif {[$box yMin] <= [$die yMin]} {
    dict incr edges south
  } elseif {[$box xMin] <= [$die xMin]} {
    dict incr edges west
  } else {
    dict incr edges east
  }
}
set report [open $out/reports/${stage}_pins.rpt w]
dict for {edge count} $edges {
  puts $report [format "%-6s %5d" $edge $count]
}
close $report
