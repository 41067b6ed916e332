source flow/corners.tcl
source flow/txf_top/stage_report.tcl
load_stage 8_eco.odb
set block [ord::get_db_block]

# Threshold swaps on the extraction of the repaired and routed top. The repair stage sizes its new
# cells with their new nets at no wire: routed, a hold cell (HB4xp67) that the hold repair put on a
# lane_valid copy with seven word gates read 204 ps at SS, and setup at SS fell from +3.9 ps to
# -79.8 ps on eight lane-word registers (runs/release_1.rst). A cell on a path under 10 ps of setup
# at SS goes from RVT to the LVT cell of the same layout, which needs no new wire: first every cell
# but the hold cells, then the hold cells too. A round that takes the worst hold slack at SS or FF
# below zero and lower than before is taken back. Hold and slew swaps follow.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/8_post_before.spef
constrain_with read_spef_corners $out/8_post_before.spef
top_stage_report 8_post_before
top_path_report 8_post_before

proc lvt_of {master {from R} {to L}} {
  set name [$master getName]
  if {![regsub "_ASAP7_75t_$from\$" $name "_ASAP7_75t_$to" lvt]} {
    return ""
  }
  set other [[ord::get_db] findMaster $lvt]
  if {$other eq "NULL" || [$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]} {
    return ""
  }
  return $other
}

proc worst_hold {} {
  expr {min([sta::worst_slack_scene ss min], [sta::worst_slack_scene ff min])}
}

proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

set setup_margin 10
set swapped {}
# A last pass takes the cells still on such paths from LVT to SLVT, clock cells excepted, since
# those move the register that the port delays count from.
foreach {with_hold_cells from to} [list 0 R L 1 R L 0 L $::env(CLOCK_VT)] {
  for {set round 0} {$round < 4} {incr round} {
    set candidates [dict create]
    foreach path_end [find_timing_paths -path_delay max -scenes ss -group_path_count 5000 -endpoint_path_count 1 -slack_max $setup_margin] {
      foreach pin [[$path_end path] pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [catch {$iterm getInst} inst]} {
          continue
        }
        if {!$with_hold_cells && [string match HB* [[$inst getMaster] getName]]} {
          continue
        }
        if {$to eq $::env(CLOCK_VT) && [drives_clock $inst]} {
          continue
        }
        set lvt [lvt_of [$inst getMaster] $from $to]
        if {$lvt ne ""} {
          dict set candidates [$inst getName] [list $inst $lvt]
        }
      }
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
      puts [format "post swap (hold cells %d, to %s) round %d: %d swaps taken back, worst hold %.1f ps" $with_hold_cells $to $round \
        [llength $this_round] [sta::time_sta_ui $hold_after]]
      break
    }
    lappend swapped {*}$this_round
    puts [format "post swap (hold cells %d, to %s) round %d: %d cells, setup at SS %.1f ps, worst hold %.1f ps" \
      $with_hold_cells $to $round [llength $this_round] [sta::time_sta_ui [sta::worst_slack_scene ss max]] \
      [sta::time_sta_ui $hold_after]]
  }
}
puts "post swap: [llength $swapped] cells to a lower threshold"

# Hold by threshold: a cell on a path under the hold target at SS or FF goes from LVT to the RVT
# cell of the same layout where its pins have setup room at SS, one cell at a time, and is taken
# back if the worst setup slack at SS falls below the margin or below where it was. The target is
# 20 ps on paths from input ports, whose window is set by the clock skew at their registers
# (runs/release_2.rst), and 5 ps elsewhere.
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
set hold_target 5
set port_hold_target 20
set hold_room 25
set setup_floor [expr {min([sta::time_sta_ui [sta::worst_slack_scene ss max]], 5.0)}]
set hold_swapped {}
for {set round 0} {$round < 4} {incr round} {
  # the paths first: a slack query drops the path ends of the last search
  set paths {}
  foreach scene {ff ss} {
    foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count 5000 -endpoint_path_count 1 -slack_max $port_hold_target] {
      set from_port [get_property [get_property $path_end startpoint] is_port]
      if {!$from_port && [sta::time_sta_ui [$path_end slack]] >= $hold_target} {
        continue
      }
      lappend paths [[$path_end path] pins]
    }
  }
  set candidates [dict create]
  foreach path $paths {
    foreach pin $path {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [catch {$iterm getInst} inst] || ![$iterm isOutputSignal]} {
        continue
      }
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} {
        continue
      }
      set rvt [rvt_of $master]
      set room [get_property $pin slack_max]
      if {$rvt ne "" && $room ne "" && [sta::time_sta_ui $room] >= $hold_room} {
        dict set candidates [$inst getName] [list $inst $rvt [sta::time_sta_ui $room]]
      }
    }
  }
  set taken 0
  dict for {name entry} $candidates {
    lassign $entry inst rvt room
    set master [$inst getMaster]
    $inst swapMaster $rvt
    if {[sta::time_sta_ui [sta::worst_slack_scene ss max]] < $setup_floor} {
      $inst swapMaster $master
      continue
    }
    lappend hold_swapped [list $inst $master]
    incr taken
  }
  puts [format "post hold swap round %d: %d candidates, %d cells to RVT, setup at SS %.1f ps, hold at SS %.1f ps, at FF %.1f ps" \
    $round [dict size $candidates] $taken [sta::time_sta_ui [sta::worst_slack_scene ss max]] \
    [sta::time_sta_ui [sta::worst_slack_scene ss min]] [sta::time_sta_ui [sta::worst_slack_scene ff min]]]
  if {$taken == 0} {
    break
  }
}
puts "post hold swap: [llength $hold_swapped] cells to RVT"
lappend swapped {*}$hold_swapped

# Slew by threshold: the RVT or LVT driver of a pin over 310 ps at SS, TT's limit being the same,
# goes to the SLVT cell of the same layout, kept if the worst hold slack stays at or above where it
# was or above zero. From RVT to LVT alone, 38 pins stayed over the limit (runs/release_3.rst). The flow's extraction reads these slews as sign-off does (the same rules and cut
# resistances); what needs a new cell or wire is the ECO stage's (flow/txf_top/eco_slew.tcl).
proc slew_faster {master} {
  foreach {from to} [list R $::env(CLOCK_VT) L $::env(CLOCK_VT)] {
    set other [lvt_of $master $from $to]
    if {$other ne ""} {
      return $other
    }
  }
  return ""
}
set_max_transition 310 [current_design]
report_check_types -max_slew -violators -scenes ss > $out/reports/8_post_slew_before.rpt
set channel [open $out/reports/8_post_slew_before.rpt]
set slew_text [read $channel]
close $channel
set drivers [dict create]
foreach line [split $slew_text \n] {
  if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [slew_faster [[$iterm getInst] getMaster]] ne ""} {
      dict set drivers [[$iterm getInst] getName] [$iterm getInst]
    }
  }
}
set slew_swapped {}
set hold_floor [expr {min([worst_hold], 0.0)}]
dict for {name inst} $drivers {
  set master [$inst getMaster]
  $inst swapMaster [slew_faster $master]
  if {[worst_hold] < $hold_floor} {
    $inst swapMaster $master
    continue
  }
  lappend slew_swapped [list $inst $master]
}
report_check_types -max_slew -violators -scenes ss > $out/reports/8_post_slew.rpt
set_max_transition 320 [current_design]
puts "post slew swap: [dict size $drivers] drivers of pins over 310 ps at SS, [llength $slew_swapped] to SLVT"
lappend swapped {*}$slew_swapped

set report [open $out/reports/8_post_swaps.rpt w]
foreach entry $swapped {
  lassign $entry inst master
  puts $report "[$inst getName] [$master getName] -> [[$inst getMaster] getName]"
}
close $report

# Extraction drops the detailed router's patches from the database in memory, so the swaps go onto
# the routed database read again, which is written as the stage's result.
set routed [odb::dbDatabase_create]
odb::read_db $routed $out/8_eco.odb
set routed_block [[$routed getChip] getBlock]
foreach entry $swapped {
  set inst [lindex $entry 0]
  [$routed_block findInst [$inst getName]] swapMaster [$routed findMaster [[$inst getMaster] getName]]
}
odb::write_db $routed $out/8_post.odb
top_stage_report 8_post
