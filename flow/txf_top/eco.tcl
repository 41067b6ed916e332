source flow/corners.tcl
source flow/txf_top/stage_report.tcl
load_stage 8_route.odb
set block [ord::get_db_block]

# timing on the routed top's own extraction, one SPEF read for each corner
proc extract_and_read {name} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::out/$name.spef
  constrain_with read_spef_corners $::out/$name.spef
}
extract_and_read 8_eco_before
top_stage_report 8_eco_before
top_path_report 8_eco_before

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

proc worst_hold {} {
  expr {min([sta::worst_slack_scene ss min], [sta::worst_slack_scene ff min])}
}

set swapped {}
for {set round 0} {$round < 6} {incr round} {
  set candidates [dict create]
  foreach path_end [find_timing_paths -path_delay max -scenes ss -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
    foreach pin [[$path_end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [catch {$iterm getInst} inst]} {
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
    puts [format "eco round %d: %d swaps taken back, worst hold %.1f ps" $round [llength $this_round] [sta::time_sta_ui $hold_after]]
    break
  }
  lappend swapped {*}$this_round
  puts [format "eco round %d: %d cells to LVT, setup at SS %.1f ps, worst hold %.1f ps" $round [llength $this_round] \
    [sta::time_sta_ui [sta::worst_slack_scene ss max]] [sta::time_sta_ui $hold_after]]
}
puts "eco: [llength $swapped] cells to LVT"

# Extraction drops the detailed router's patches from the database in memory, so the swaps go onto
# the routed database read again, which is written as the stage's result.
set routed [odb::dbDatabase_create]
odb::read_db $routed $out/8_route.odb
set routed_block [[$routed getChip] getBlock]
foreach entry $swapped {
  set inst [lindex $entry 0]
  [$routed_block findInst [$inst getName]] swapMaster [$routed findMaster [[$inst getMaster] getName]]
}
odb::write_db $routed $out/8_eco_swap.odb
top_stage_report 8_eco_swap
top_path_report 8_eco_swap
