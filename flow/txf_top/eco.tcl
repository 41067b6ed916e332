source flow/corners.tcl
source flow/txf_top/stage_report.tcl
load_stage 8_route.odb
set block [ord::get_db_block]

# timing on the routed top's own extraction, one SPEF read for each corner
proc extract_and_read {name} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::out/$name.spef
  foreach corner {ss ff} {
    read_spef -corner $corner $::out/$name.spef
  }
}
extract_and_read 8_eco_before
top_stage_report 8_eco_before
top_path_report 8_eco_before

proc worst_hold {} {
  expr {min([sta::worst_slack_scene ss min], [sta::worst_slack_scene ff min])}
}

proc rvt_of {master} {
  set name [$master getName]
  if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_R} rvt]} {
    return ""
  }
  set other [[ord::get_db] findMaster $rvt]
  if {$other eq "NULL" || [$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]} {
    return ""
  }
  return $other
}

proc tree_children {inst} {
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] ? [$iterm getInst] : [continue]}
  }
}

proc tree_sinks {inst} {
  set sinks {}
  set stack [list $inst]
  while {[llength $stack]} {
    set buffer [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    set net [[$buffer findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        lappend stack [$iterm getInst]
      } elseif {![$master isBlock]} {
        lappend sinks [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $sinks
}

proc mean_late_arrival {pins} {
  set times [lmap pin $pins {get_property $pin arrival_max_rise}]
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# The register tree's two halves, balanced by threshold. Once routed, the west half of route 3 was
# clocked 111 ps after the east half at SS (runs/txf_top_route_3.rst). The early half's clock
# buffers go from LVT to the RVT cell of the same layout, a level of its tree at a time from the
# root, while it leads by more than 10 ps; a level that makes the worst hold worse is taken back.
set swapped {}
set halves [tree_children [$block findInst register_clock_root]]
if {[llength $halves] == 2} {
  set half_sinks [lmap half $halves {tree_sinks $half}]
  set arrivals [lmap pins $half_sinks {mean_late_arrival $pins}]
  set early [expr {[lindex $arrivals 0] < [lindex $arrivals 1] ? 0 : 1}]
  set early_sinks [lindex $half_sinks $early]
  set late_sinks [lindex $half_sinks [expr {1 - $early}]]
  set level [list [lindex $halves $early]]
  while {[llength $level]} {
    set lead [expr {[mean_late_arrival $late_sinks] - [mean_late_arrival $early_sinks]}]
    if {$lead < 10} {
      break
    }
    set hold_before [worst_hold]
    set this_level {}
    foreach inst $level {
      set rvt [rvt_of [$inst getMaster]]
      if {$rvt ne ""} {
        lappend this_level [list $inst [$inst getMaster]]
        $inst swapMaster $rvt
      }
    }
    if {[worst_hold] < $hold_before} {
      foreach entry $this_level {
        lassign $entry inst master
        $inst swapMaster $master
      }
      break
    }
    lappend swapped {*}$this_level
    puts [format "clock balance: %d buffers of [[lindex $halves $early] getName]'s tree to RVT, its half led by %.1f ps" \
      [llength $this_level] $lead]
    set level [concat {*}[lmap inst $level {tree_children $inst}]]
  }
  puts [format "clock balance: halves %.1f and %.1f ps" [mean_late_arrival $early_sinks] [mean_late_arrival $late_sinks]]
}

# Setup repair by threshold alone: a cell on a failing path at SS goes from RVT to the LVT cell of
# the same layout, which needs no new wire. On the routed database an incremental global route of
# the 8,006 nets that a repair with new cells had touched had not ended after 40 minutes, so the
# cells and wires stay as routed. A round that makes the worst hold slack at SS or FF worse is
# taken back.
proc lvt_of {master} {
  set name [$master getName]
  if {![regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_L} lvt]} {
    return ""
  }
  set other [[ord::get_db] findMaster $lvt]
  if {$other eq "NULL" || [$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]} {
    return ""
  }
  return $other
}

for {set round 0} {$round < 6} {incr round} {
  set candidates [dict create]

  # cells on a path within 30 ps of a hold miss keep their threshold
  set held [dict create]
  foreach path_end [find_timing_paths -path_delay min -scenes {ss ff} -group_path_count 5000 -endpoint_path_count 1 -slack_max 30] {
    foreach pin [[$path_end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ne "NULL" && ![catch {$iterm getInst} inst]} {
        dict set held [$inst getName] 1
      }
    }
  }

  foreach path_end [find_timing_paths -path_delay max -scenes ss -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
    foreach pin [[$path_end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [catch {$iterm getInst} inst]} {
        continue
      }
      # the launch clock's buffers stay as the balance left them
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        continue
      }

      set lvt [lvt_of [$inst getMaster]]
      if {$lvt ne ""} {
        dict set candidates [$inst getName] [list $inst $lvt]
      }
    }
  }
  foreach name [dict keys $held] {
    dict unset candidates $name
  }
  if {[dict size $candidates] == 0} {
    break
  }
  set hold_before [worst_hold]
  set this_round {}
  dict for {name entry} $candidates {
    lassign $entry inst lvt
    lappend this_round [list $inst [$inst getMaster]]
    $inst swapMaster $lvt
  }
  set hold_after [worst_hold]
  if {$hold_after < 0 && $hold_after < $hold_before} {
    foreach entry $this_round {
      lassign $entry inst master
      $inst swapMaster $master
    }
    puts [format "eco round %d: %d swaps taken back, worst hold %.1f ps" $round [llength $this_round] [sta::time_sta_ui $hold_after]]
    break
  }
  lappend swapped {*}$this_round
  puts [format "eco round %d: %d cells to LVT, setup at SS %.1f ps, worst hold %.1f ps" $round [llength $this_round] \
    [sta::time_sta_ui [sta::worst_slack_scene ss max]] [sta::time_sta_ui $hold_after]]
}
puts "eco: [llength $swapped] cells swapped"

# Extraction drops the detailed router's patches from the database in memory, so the swaps go onto
# the routed database read again, which is written as the stage's result.
set routed [odb::dbDatabase_create]
odb::read_db $routed $out/8_route.odb
set routed_block [[$routed getChip] getBlock]
foreach entry $swapped {
  set inst [lindex $entry 0]
  [$routed_block findInst [$inst getName]] swapMaster [$routed findMaster [[$inst getMaster] getName]]
}
odb::write_db $routed $out/8_eco.odb
top_stage_report 8_eco
top_path_report 8_eco
