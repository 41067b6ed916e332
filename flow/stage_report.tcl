# registers behind the signal ports, through buffers and inverters
proc port_registers {} {
  set block [ord::get_db_block]
  set port_registers {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk_core scan_en test_mode} || [$bterm getNet] eq "NULL"} {
      continue
    }
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {[$bterm getIoType] eq "INPUT" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
          lappend port_registers [$inst getName]
        } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          foreach next [$inst getITerms] {
            if {[$next getNet] ne "NULL" && [[$next getMTerm] getSigType] eq "SIGNAL" && [$next isOutputSignal] != [$iterm isOutputSignal]} {
              lappend nets [$next getNet]
            }
          }
        }
      }
    }
  }
  return [lsort -unique $port_registers]
}

# slack at both corners, clock arrival at the registers, area and fences of a stage after the tree
proc stage_report {stage} {
  set block [ord::get_db_block]
  set report [open $::out/reports/$stage.rpt w]
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    puts $report [format "%s  setup WNS %7.1f ps  TNS %9.1f ps   hold WNS %7.1f ps  TNS %9.1f ps" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $corner max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $corner min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }

  # late arrival is the slow corner's, early the fast one's
  set port_registers [port_registers]
  foreach {label pins} [list registers [sta::all_registers -clock_pins] "port registers" \
      [lmap name $port_registers {sta::find_pin $name/CLK}]] {
    foreach side {max min} {
      set times [lmap pin $pins {get_property $pin arrival_${side}_rise}]
      set times [lsearch -all -inline -not $times ""]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      puts $report [format "%-15s %4d  clock %s  mean %6.1f ps  from %6.1f to %6.1f  (%+.1f / %+.1f)" $label [llength $times] \
        [expr {$side eq "max" ? "late " : "early"}] $mean $low $high [expr {$low - $mean}] [expr {$high - $mean}]]
    }
  }

  set core [$block getCoreArea]
  set cell_area 0
  set macro_area 0
  set tap_area 0
  set cells 0
  set buffers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[string match TAPCELL* [$master getName]]} {
      set tap_area [expr {$tap_area + $area}]
    } elseif {![string match TAPCELL* [$master getName]] && ![string match FILLER* [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
      incr buffers [string match BUF* [$master getName]]
    }
  }
  set square [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  puts $report [format "cells %d (buffers %d), cell area %.1f um2, utilization %.1f %% with macros and taps" $cells $buffers \
    [expr {$cell_area / $square}] [expr {100.0 * ($cell_area + $tap_area + $macro_area) / ([$core dx] * [$core dy])}]]
  set crossing [lmap net [crossing_nets] {$net getName}]
  puts $report "nets across fences: [expr {[llength $crossing] ? $crossing : "none"}]"
  close $report
}
