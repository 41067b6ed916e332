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
# below zero and lower than before is taken back.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/8_post_before.spef
foreach corner {ss ff} {
  read_spef -corner $corner $out/8_post_before.spef
}
top_stage_report 8_post_before
top_path_report 8_post_before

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

proc worst_hold {} {
  expr {min([sta::worst_slack_scene ss min], [sta::worst_slack_scene ff min])}
}

set setup_margin 10
set swapped {}
foreach with_hold_cells {0 1} {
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
        set lvt [lvt_of [$inst getMaster]]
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
      puts [format "post swap (hold cells %d) round %d: %d swaps taken back, worst hold %.1f ps" $with_hold_cells $round \
        [llength $this_round] [sta::time_sta_ui $hold_after]]
      break
    }
    lappend swapped {*}$this_round
    puts [format "post swap (hold cells %d) round %d: %d cells to LVT, setup at SS %.1f ps, worst hold %.1f ps" \
      $with_hold_cells $round [llength $this_round] [sta::time_sta_ui [sta::worst_slack_scene ss max]] \
      [sta::time_sta_ui $hold_after]]
  }
}
puts "post swap: [llength $swapped] cells to LVT"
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
