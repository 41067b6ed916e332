source flow/setup.tcl
source flow/fence_cells.tcl
load_stage 5_1_gpl.odb
set known [instance_set]
estimate_parasitics -placement

# scan_en reaches every flop, and without a fanout limit repair_design buffers it as a chain
# along the net, over 1 ns long, so the limit makes it a tree
set_max_fanout 24 [current_design]
repair_design

# new buffers inside a fence join it, and nets that still join two fences get a buffer below one
set joined [join_fences $known]
set split [split_crossing_nets BUFx2_ASAP7_75t_[lindex $::env(VT) 0]]
set evicted [evict_from_fences]
detailed_placement
estimate_parasitics -placement

# repair with a margin for the skew that the tree will add
repair_timing -setup -setup_margin 30
incr joined [join_fences $known]
incr evicted [evict_from_fences]

# spare cells beside the logic of the late change, inputs tied low
set db [ord::get_db]
set block [ord::get_db_block]
set vt [lindex $::env(VT) 0]
set spares {NAND2x1 4 NOR2x1 4 INVx1 4 BUFx2 4 AO21x1 2 AO22x1 2 OA21x2 2 OA22x2 2 SDFHx1 2}
set spare_count 0
set untouchable {}
foreach group $::env(SPARE_GROUPS) {
  lassign [split $group =] label pattern
  set x 0
  set y 0
  set members 0
  set clock_net NULL
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [$inst isPlaced]} {
      set location [$inst getLocation]
      set x [expr {$x + [lindex $location 0]}]
      set y [expr {$y + [lindex $location 1]}]
      incr members
      if {[$inst findITerm CLK] ne "NULL"} {
        set clock_net [[$inst findITerm CLK] getNet]
      }
    }
  }
  if {$members == 0 || $clock_net eq "NULL"} {
    error "no placed flops match $pattern for the spare group $label"
  }
  set x [expr {$x / $members}]
  set y [expr {$y / $members}]

  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_$vt] spare_${label}_tie]
  set zero [odb::dbNet_create $block spare_${label}_zero]
  [$tie findITerm L] connect $zero
  lappend untouchable $tie
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED

  foreach {cell count} $spares {
    for {set i 0} {$i < $count} {incr i} {
      set spare [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_$vt] spare_${label}_[string tolower $cell]_$i]
      foreach iterm [$spare getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect [expr {[[$iterm getMTerm] getName] eq "CLK" ? $clock_net : $zero}]
        }
      }
      # spare flops stay free, because a dont_touch flop stops the clock tree builder
      if {![string match SDF* $cell]} {
        lappend untouchable $spare
      }
      $spare setLocation $x $y
      $spare setPlacementStatus PLACED
      incr spare_count
    }
  }
}

incr evicted [evict_from_fences]
detailed_placement
optimize_mirroring
check_placement -verbose
set crossing [lmap net [crossing_nets] {$net getName}]

# dont_touch cells are skipped by global_connect, so the spares are marked only once they are joined
global_connect
foreach inst $untouchable {
  $inst setDoNotTouch 1
}
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $out/reports/5_2_place_$net.rpt
}
write_db $out/5_2_place.odb

# reports at the slow corner, ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out/reports/5_2_place_timing.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/reports/5_2_place_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $out/reports/5_2_place_electrical.rpt

set report [open $out/reports/5_2_place.rpt w]
puts $report [format "setup WNS %8.1f ps   TNS %10.1f ps   (ideal clocks)" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "hold  WNS %8.1f ps   (ideal clocks, before the tree)" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# estimate: a tree that spreads the clock by 30 ps takes that much from every path
set near [llength [find_timing_paths -path_delay max -slack_max 30 -group_path_count 100000]]
puts $report [format "setup WNS %8.1f ps   with 30 ps of tree skew (estimate), %d endpoints under 30 ps" \
  [expr {[sta::time_sta_ui [sta::worst_slack_cmd max]] - 30}] $near]

# scan_en paths are timed only here, where the constraints leave it free, so they get their own list
puts $report "\nworst endpoints      slack   levels  start -> end"
set shown {scan_en 0 other 0}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -sort_by_slack] {
  set path [$path_end path]
  set start [[$path start_path] pin]
  set kind [expr {[get_full_name $start] eq "scan_en" ? "scan_en" : "other"}]
  if {[dict get $shown $kind] >= ($kind eq "scan_en" ? 5 : 20)} {
    continue
  }
  dict incr shown $kind
  set cells {}
  foreach pin [$path pins] {
    if {![$pin is_top_level_port]} {
      lappend cells [get_full_name [$pin instance]]
    }
  }
  set levels [expr {[llength [lsort -unique $cells]] - 1 - ![$start is_top_level_port]}]
  puts $report [format "%27.1f %8d  %s -> %s" [sta::time_sta_ui [$path_end slack]] $levels [get_full_name $start] [get_full_name [$path_end pin]]]
}

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy]}]
set cells 0
set cell_area 0
set macro_area 0
set taps 0
set buffers 0
set vt_count [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* [$master getName]]} {
    incr taps
    continue
  }
  incr cells
  if {[regexp {^BUF} [$master getName]]} {
    incr buffers
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr vt_count $flavour
  }
}
set square [expr {double([$block getDbUnitsPerMicron]) ** 2}]
puts $report ""
puts $report [format "cells %d (buffers %d, spares %d), taps %d" $cells $buffers $spare_count $taps]
puts $report [format "fences: %d new cells joined, %d moved out, %d buffers below a fence, nets across fences: %s" \
  $joined $evicted $split [expr {[llength $crossing] ? $crossing : "none"}]]
puts $report [format "cell area %.1f um2, macro area %.1f um2, core %.1f um2" \
  [expr {$cell_area / $square}] [expr {$macro_area / $square}] [expr {$core_area / $square}]]
puts $report [format "utilization %.1f %% (cells, taps and macros over the core)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
dict for {flavour count} $vt_count {
  puts $report [format "%-3s %6d %5.1f %%" $flavour $count [expr {100.0 * $count / $cells}]]
}
close $report
