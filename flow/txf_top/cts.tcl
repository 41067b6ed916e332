source flow/corners.tcl
source flow/txf_top/partitions.tcl
source flow/txf_top/stage_report.tcl
load_stage 5_2_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set vt [lindex $::env(VT) 0]
set buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_$vt]

# The partition clock pins leave clk_core while the register tree is built. The builder's own
# tree for them stopped at one level, so that one leaf net reached four pins over 200 um and
# they arrived 170 ps apart with a 390 ps slew.
set partitions [partitions_in_order]
set partition_pins {}
foreach inst $partitions {
  set iterm [$inst findITerm clk_core]
  lappend partition_pins $iterm
  $iterm disconnect
}

# register tree
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_$vt \
  -buf_list [list BUFx4_ASAP7_75t_$vt BUFx8_ASAP7_75t_$vt BUFx12_ASAP7_75t_$vt] \
  -sink_clustering_enable -repair_clock_nets

# the trunk from the port ends where the net first has more than one load
set trunk [[$block findBTerm clk_core] getNet]
while {1} {
  set loads [lmap iterm [$trunk getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    break
  }
  set trunk [[[[lindex $loads 0] getInst] findITerm Y] getNet]
}
puts "partition tree taps [$trunk getName]"

# A one-dimensional tree of 2, 4 and 8 taps from the middle of the strip in the north band.
# The partitions stand at equal pitch, so each level's wires are equal by symmetry. On
# global-route parasitics the unbuffered branches of 160 and 80 um took detours in the band and
# read 150 to 230 ps a stage, the pins 135 ps apart (runs/txf_top_grt_6.rst): each branch has
# repeaters at most 50 um apart.
proc tree_buffer {name x y input} {
  set inst [odb::dbInst_create [ord::get_db_block] $::buffer $name]
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create [ord::get_db_block] ${name}_clock]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x - [$::buffer getWidth] / 2)}] $y
  $inst setPlacementStatus PLACED
  return $net
}

set pin_x [lmap iterm $partition_pins {[$iterm getBBox] xCenter}]
set band_y [expr {[[[lindex $partition_pins 0] getBBox] yMax] + 2 * [$buffer getHeight]}]
set tree_step [expr {50 * $dbu}]
proc build_level {name xs parent parent_x} {
  set x [expr {([lindex $xs 0] + [lindex $xs end]) / 2.0}]
  if {$parent_x ne ""} {
    set count [expr {int(ceil(abs($x - $parent_x) / double($::tree_step))) - 1}]
    for {set i 1} {$i <= $count} {incr i} {
      set parent [tree_buffer ${name}_r$i [expr {$parent_x + ($x - $parent_x) * $i / ($count + 1.0)}] $::band_y $parent]
    }
  }
  set net [tree_buffer $name $x $::band_y $parent]
  if {[llength $xs] == 1} {
    return [list $net]
  }
  set half [expr {[llength $xs] / 2}]
  concat [build_level ${name}0 [lrange $xs 0 [expr {$half - 1}]] $net $x] \
    [build_level ${name}1 [lrange $xs $half end] $net $x]
}
set leaves [build_level partition_clock_ $pin_x $trunk ""]
foreach iterm $partition_pins net $leaves {
  $iterm connect $net
}
set root_load [[$block findInst partition_clock_] findITerm A]

# Balance at the registers: each partition pin leads the top's registers by the partition's own
# insertion delay at SS, which its view gives as max_clock_tree_path. Whichever side is early gets
# buffers at its head, one at a time, until the two are within half a buffer's delay. Stacked at
# one spot for the legalizer, the first such chain ended up spread over 80 um of band.
set view [lsearch -inline $::env(LIB_SS) *txf_sc_ss.lib]
set file [open $view]
regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} [read $file] -> insertion
close $file
puts "partition insertion at ss $insertion ps"

set ::clock_tree_built 1
read_sdc $::env(SDC)
set registers {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    lappend registers $pin
  }
}
set partition_clock_pins [lmap inst $partitions {get_pins "[$inst getName]/clk_core"}]
proc mean_arrival {pins} {
  set times [lmap pin $pins {get_property $pin arrival_max_rise}]
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

proc delay_loads {net loads name {master ""}} {
  if {$master eq ""} {
    set master $::delay_buffer
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  set output [odb::dbNet_create [ord::get_db_block] ${name}_clock]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  # One row above the net's driver, so that the chain stays in one place and its loads keep their
  # wires. The VSS drop peaked at the clock root, where the chain stood in a single row of the
  # channel (runs/txf_top_signoff_1.rst).
  set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  lassign [$driver getLocation] x y
  $inst setLocation $x [expr {$y + [$master getHeight]}]
  $inst setPlacementStatus PLACED
  return $output
}
set delay_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_$vt]

set partition_head $trunk
set partition_entry $root_load
# The register tree's first branches get a root buffer of their own, and the register side's delay
# buffers go in front of it. When the last delay buffer drove both branches itself, the west half
# of the strip was clocked 85 ps after the east half once routed (runs/txf_top_signoff_1.rst).
set register_feed $trunk
set register_root ""
for {set round 0} {$round < 24} {incr round} {
  estimate_parasitics -placement
  set register_mean [mean_arrival $registers]
  set pin_mean [mean_arrival $partition_clock_pins]
  set lead [expr {$register_mean - $pin_mean}]
  puts [format "round %d: registers %.1f ps, partition pins %.1f ps, lead %.1f ps" $round $register_mean $pin_mean $lead]
  if {abs($lead - $insertion) < 10} {
    break
  }
  if {$lead > $insertion} {
    set first [expr {$partition_head eq $trunk}]
    set partition_head [delay_loads $partition_head [list $root_load] partition_clock_delay_$round]
    if {$first} {
      set partition_entry [[$block findInst partition_clock_delay_$round] findITerm A]
    }
  } elseif {$register_root eq ""} {
    set loads [lmap iterm [$trunk getITerms] {expr {[$iterm isInputSignal] && $iterm ne $partition_entry ? $iterm : [continue]}}]
    delay_loads $trunk $loads register_clock_root $::buffer
    set register_root [[$block findInst register_clock_root] findITerm A]
  } else {
    set register_feed [delay_loads $register_feed [list $register_root] register_clock_delay_$round]
  }
}
detailed_placement

read_sdc $::env(SDC)
estimate_parasitics -placement
report_clock_latency -scenes ss > $out/reports/7_cts_latency_before_repair.rpt

# Slew and capacitance first, then setup with room for routing and hold with room for
# extraction. A fanout limit after setup repair buffered the crossbar selects into 300 ps slews.
# The hold cells are barred with the other weak cells and are freed only here.
repair_design
repair_timing -setup -setup_margin 20
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin 15
set_dont_use $::env(DONT_USE)
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
write_db $out/7_cts.odb

# reports
estimate_parasitics -placement
foreach corner {ss ff} {
  report_clock_latency -scenes $corner > $out/reports/7_cts_latency_$corner.rpt
}
report_checks -path_delay max -scenes ss -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/reports/7_cts_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/reports/7_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/7_cts_electrical.rpt
top_stage_report 7_cts
