source flow/corners.tcl
source flow/txf_top/partitions.tcl
source flow/txf_top/taps.tcl
source flow/txf_top/stage_report.tcl
load_stage 5_2_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set vt $::env(CLOCK_VT)
set buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_$vt]
set row [$buffer getHeight]

# partition insertion
set insertion [partition_insertion [concat $::env(LIB_SS) $::env(LIB_FF)] $::env(SC_REPORT)]
dict for {corner figures} $insertion {
  puts [format "partition insertion at %s: view %.1f ps, registers %.1f ps, port registers %.1f ps" $corner \
    [dict get $figures view] [dict get $figures registers] [dict get $figures ports]]
}

# sinks by column
# Every load of clk_core leaves it: the partition pins go to their taps, the top's sinks to the
# local tree of the column they stand in, or to the west block's tree.
set partitions [partitions_in_order]
set edges [tap_columns $partitions]
set port_net [[$block findBTerm clk_core] getNet]
set sinks [dict create]
set gated_nets {}
foreach iterm [$port_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  $iterm disconnect
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend sinks [tap_column $edges [expr {([$box xMin] + [$box xMax]) / 2}]] $iterm
  set gate_output [$inst findITerm GCLK]
  if {$gate_output ne "NULL" && [$gate_output getNet] ne "NULL"} {
    lappend gated_nets [[$gate_output getNet] getName]
  }
}

proc tree_buffer {name x y input {master ""}} {
  if {$master eq ""} {
    set master $::buffer
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create [ord::get_db_block] ${name}_clock]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] $y
  $inst setPlacementStatus PLACED
  return $net
}

# trunk and tree
# Both are built of inverters, which take about a quarter less per 50 um stage than buffers at SS,
# and have an even count of them to every tap. INVx11 was a few picoseconds faster than INVx8 and
# INVx13 on the whole path. The trunk runs in the north band from the west end
# to the middle of the strip, with repeaters at most 50 um apart.
set inverter [[ord::get_db] findMaster INVx11_ASAP7_75t_$vt]
set core [$block getCoreArea]
set pin_x [lmap inst $partitions {[[$inst findITerm clk_core] getBBox] xCenter}]
# The trunk and tree run 16 rows above the partitions' north edge. Two rows above it, they crossed
# the band's most congested rows, and the partition pins spread by 68 ps once routed against 24.
set band_y [expr {[[[[lindex $partitions 0] findITerm clk_core] getBBox] yMax] + 16 * $row}]
set tree_step [expr {50 * $dbu}]
set middle [expr {([lindex $pin_x 0] + [lindex $pin_x end]) / 2.0}]
set trunk_x [expr {[$core xMin] + [$inverter getWidth]}]

# A one-dimensional tree of 2, 4 and 8 taps from the middle of the strip. The partitions stand at
# equal pitch, so each level's wires are equal by symmetry. On global-route parasitics the
# unbuffered branches of 160 and 80 um took detours in the band and read 150 to 230 ps a stage,
# the pins 135 ps apart (runs/txf_top_grt_6.rst): each branch has repeaters at most 50 um apart.
proc level_repeaters {x parent_x} {
  expr {$parent_x eq "" ? 0 : int(ceil(abs($x - $parent_x) / double($::tree_step))) - 1}
}
proc tree_depth {xs parent_x} {
  set x [expr {([lindex $xs 0] + [lindex $xs end]) / 2.0}]
  set depth [expr {[level_repeaters $x $parent_x] + 1}]
  if {[llength $xs] == 1} {
    return $depth
  }
  expr {$depth + [tree_depth [lrange $xs 0 [expr {[llength $xs] / 2 - 1}]] $x]}
}
proc build_level {name xs parent parent_x} {
  set x [expr {([lindex $xs 0] + [lindex $xs end]) / 2.0}]
  set count [level_repeaters $x $parent_x]
  for {set i 1} {$i <= $count} {incr i} {
    set parent [tree_buffer ${name}_r$i [expr {$parent_x + ($x - $parent_x) * $i / ($count + 1.0)}] $::band_y $parent $::inverter]
    lappend ::tree_nets $parent
  }
  set net [tree_buffer $name $x $::band_y $parent $::inverter]
  lappend ::tree_nets $net
  if {[llength $xs] == 1} {
    return [list $net]
  }
  set half [expr {[llength $xs] / 2}]
  concat [build_level ${name}0 [lrange $xs 0 [expr {$half - 1}]] $net $x] \
    [build_level ${name}1 [lrange $xs $half end] $net $x]
}

# Where the count of stages to a tap is odd, the first trunk stage is a buffer, which costs less
# than one more inverter.
set count [expr {int(ceil(($middle - $trunk_x) / double($tree_step)))}]
set first_stage [expr {($count + [tree_depth $pin_x ""]) % 2 ? [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$vt] : $inverter}]
set trunk_nets {}
set net $port_net
for {set i 0} {$i < $count} {incr i} {
  set net [tree_buffer clock_trunk_$i [expr {$trunk_x + ($middle - $trunk_x) * $i / $count}] $band_y $net \
    [expr {$i == 0 ? $first_stage : $inverter}]]
  lappend trunk_nets $net
}
set tree_nets {}
set taps [build_level partition_clock_ $pin_x [lindex $trunk_nets end] ""]

# taps
# Each tap drives its partition's clock pin and the local branch of its column: a delay chain,
# tuned below, and the head buffer whose net the tree builder takes as a root.
set local_heads [dict create]
set branch_x [dict create]
set column 0
foreach inst $partitions net $taps x $pin_x {
  [$inst findITerm clk_core] connect $net
  set head [tree_buffer local_clock_$column $x [expr {$band_y + $row}] $net]
  foreach iterm [dict get $sinks $column] {
    $iterm connect $head
  }
  dict set local_heads $column $head
  dict set branch_x $column $x
  incr column
}

# The west block's registers hang on the first tap, with their own delay chain. Hung on the first
# trunk stage above them, they needed about 500 ps of chain, which was 62 ps early at FF, while the
# tree and the partition's own tree scale alike between the corners.
if {[dict exists $sinks west]} {
  set head [tree_buffer local_clock_west [lindex $pin_x 0] [expr {$band_y + $row}] [lindex $taps 0]]
  foreach iterm [dict get $sinks west] {
    $iterm connect $head
  }
  dict set local_heads west $head
  dict set branch_x west [expr {[lindex $pin_x 0] - 2 * [$buffer getWidth]}]
}

# local trees
# With -clk_nets the builder keeps the trunk and taps above and builds below each head only, so
# the APB clock and every clock-gate output must be listed too.
set_wire_rc -clock -layer M5
unset_dont_use [get_lib_cells [lmap size {4 8 12} {string cat BUFx${size}_ASAP7_75t_$vt}]]
set roots [concat [lmap {column net} $local_heads {$net getName}] [[[$block findBTerm apb_pclk] getNet] getName] $gated_nets]
clock_tree_synthesis -clk_nets $roots -root_buf BUFx12_ASAP7_75t_$vt \
  -buf_list [list BUFx4_ASAP7_75t_$vt BUFx8_ASAP7_75t_$vt BUFx12_ASAP7_75t_$vt] \
  -sink_clustering_enable -repair_clock_nets
set_dont_use $::env(DONT_USE)
detailed_placement

# delay chains
# Each column's port registers are brought to the common port arrival at SS, the mean over the taps
# of partition pin plus the partition's port-register insertion, since they have the tighter limit.
# The column's other registers then lie a few picoseconds from its partition's registers. The west
# block, without port registers, is brought to the mean over the taps of pin plus insertion. A
# chain cell goes in at the tap end, one row above the previous one, so that the chain stays in
# one place.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set chain_cell [[ord::get_db] findMaster BUFx4_ASAP7_75t_$vt]
set origin_pin [sta::find_pin clk_core]
set port_names [dict create]
foreach inst [lane_port_registers] {
  dict set port_names [$inst getName] 1
}
set registers [dict create]
set column_ports [dict create]
foreach column [dict keys $local_heads] {
  set pins {}
  set ports {}
  foreach iterm [dict get $sinks $column] {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    lappend pins $pin
    if {[dict exists $port_names [[$iterm getInst] getName]]} {
      lappend ports $pin
    }
  }
  dict set registers $column $pins
  dict set column_ports $column $ports
}
proc late_mean {pins} {
  set times [lmap pin $pins {expr {[get_property $pin arrival_max_rise] - [get_property $::origin_pin arrival_max_rise]}}]
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

proc chain_add {column} {
  set chain [expr {[dict exists $::chains $column] ? [dict get $::chains $column] : {}}]
  set first [expr {[llength $chain] ? [lindex $chain 0] : [dict get $::local_heads $column]}]
  set first_input [[[$first getFirstOutput] getInst] findITerm A]
  set tap [$first_input getNet]
  $first_input disconnect
  set name local_delay_${column}_[incr ::chain_serial]
  set net [tree_buffer $name [dict get $::branch_x $column] [expr {$::band_y + (2 + [llength $chain]) * $::row}] $tap $::chain_cell]
  $first_input connect $net
  dict set ::chains $column [linsert $chain 0 $net]
}

proc chain_remove {column} {
  set chain [dict get $::chains $column]
  set net [lindex $chain 0]
  set inst [[$net getFirstOutput] getInst]
  set tap [[$inst findITerm A] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $tap
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  dict set ::chains $column [lrange $chain 1 end]
}

set chains [dict create]
set chain_serial 0
set steps [dict create]
set previous [dict create]
proc late_arrivals {pins} {
  set origin [get_property $::origin_pin arrival_max_rise]
  lmap pin $pins {expr {[get_property $pin arrival_max_rise] - $origin}}
}

# The delay still wanted in each column: its port registers centred on the port target, or held
# 7 ps under its upper limit where they spread further, but never with the column's registers more
# than 12 ps ahead of the partition's.
proc chain_errors {} {
  detailed_placement
  estimate_parasitics -placement
  set pins [lmap inst $::partitions {get_pins [$inst getName]/clk_core}]
  set port_target [expr {[late_mean $pins] + [dict get $::insertion ss ports]}]
  set errors [dict create]
  set column 0
  foreach pin $pins {
    set partition [expr {[late_mean $pin] + [dict get $::insertion ss registers]}]
    set error [expr {$partition - [late_mean [dict get $::registers $column]]}]
    if {[llength [dict get $::column_ports $column]]} {
      set times [late_arrivals [dict get $::column_ports $column]]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set error [expr {max(min($port_target - $mean, $port_target + 7 - [tcl::mathfunc::max {*}$times]), $error - 12)}]
    }
    dict set errors $column $error
    incr column
  }
  if {[dict exists $::registers west]} {
    dict set errors west [expr {[late_mean $pins] + [dict get $::insertion ss registers] - [late_mean [dict get $::registers west]]}]
  }
  return $errors
}

# whole cells first, each cell's delay learnt from the last change
for {set round 0} {$round < 10} {incr round} {
  set errors [chain_errors]
  set changes 0
  set line "round $round:"
  dict for {column error} $errors {
    set cells [expr {[dict exists $chains $column] ? [llength [dict get $chains $column]] : 0}]
    append line [format " %s %d/%+.1f" $column $cells $error]
    if {[dict exists $previous $column]} {
      lassign [dict get $previous $column] last_cells last_error
      if {$cells != $last_cells && ($last_error - $error) / ($cells - $last_cells) > 5} {
        dict set steps $column [expr {($last_error - $error) / ($cells - $last_cells)}]
      }
    }
    dict set previous $column [list $cells $error]
    set step [expr {[dict exists $steps $column] ? [dict get $steps $column] : 25.0}]
    set move [expr {int(round($error / $step))}]
    set move [expr {max($move, -$cells)}]
    for {set k 0} {$k < abs($move)} {incr k} {
      if {$move > 0} {
        chain_add $column
      } else {
        chain_remove $column
      }
      incr changes
    }
  }
  puts $line
  if {$changes == 0} {
    break
  }
}

# then the size and threshold of the first cell of each chain, which trims a few picoseconds; a
# chain still early after that gets one more cell, trimmed again, and kept only where it helps
set trims {}
foreach threshold [concat $::env(VT) $vt] {
  foreach size {2 3 4 5 6f 8 10 12} {
    lappend trims [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_$threshold]
  }
}
set added [dict create]
dict for {column error} [chain_errors] {
  if {(![dict exists $chains $column] || ![llength [dict get $chains $column]]) && $error > 5} {
    chain_add $column
    dict set added $column $error
  }
}
for {set pass 0} {$pass < 2} {incr pass} {
  set best [dict create]
  foreach master $trims {
    dict for {column chain} $chains {
      if {[llength $chain]} {
        [[[lindex $chain 0] getFirstOutput] getInst] swapMaster $master
      }
    }
    dict for {column error} [chain_errors] {
      if {![dict exists $best $column] || abs($error) < abs([lindex [dict get $best $column] 1])} {
        dict set best $column [list $master $error]
      }
    }
  }
  set line "trim $pass:"
  set before $added
  set added [dict create]
  dict for {column chain} $chains {
    if {![llength $chain]} {
      continue
    }
    lassign [dict get $best $column] master error
    if {[dict exists $before $column] && abs([dict get $before $column]) <= abs($error)} {
      chain_remove $column
      append line [format " %s back/%+.1f" $column [dict get $before $column]]
      continue
    }
    [[[lindex $chain 0] getFirstOutput] getInst] swapMaster $master
    append line [format " %s %s/%+.1f" $column [$master getName] $error]
    if {$error > 5 && $pass == 0} {
      chain_add $column
      dict set added $column $error
    }
  }
  puts $line
  if {![dict size $added]} {
    break
  }
}

# port registers
# The early ones get a buffer on their leaf net, together with the other early port registers on
# that net, and its size and threshold are then chosen as for the chains.
set port_registers [lane_port_registers]
for {set round 0} {$round < 2} {incr round} {
  detailed_placement
  estimate_parasitics -placement
  set target [port_target [lindex [tap_rows ss $insertion] 0]]
  set early [dict create]
  set late 0
  foreach inst $port_registers {
    set iterm [clock_pin_of $inst]
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    set arrival [late_mean [get_pins $pin]]
    if {$arrival < $target - 8} {
      dict lappend early [[$iterm getNet] getName] $pin
    } elseif {$arrival > $target + 10} {
      incr late
    }
  }
  puts [format "port round %d: target %.1f ps, %d leaf nets with early port registers, %d late" $round $target \
    [dict size $early] $late]
  if {[dict size $early] == 0} {
    break
  }
  set serial 0
  set inserted {}
  dict for {net pins} $early {
    set x 0
    set y 0
    foreach pin $pins {
      lassign [[[sta::sta_to_db_pin [get_pins $pin]] getInst] getLocation] px py
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
    }
    set location [list [expr {$x / [llength $pins] / double($dbu)}] [expr {$y / [llength $pins] / double($dbu)}]]
    set name port_clock_delay_${round}_[incr serial]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_$vt -net $net -load_pins $pins -location $location \
      -buffer_name $name -net_name ${name}_clock
    lappend inserted $pins
  }
  set best [dict create]
  set port_buffers [lmap pins $inserted {[[[sta::sta_to_db_pin [get_pins [lindex $pins 0]]] getNet] getFirstOutput] getInst}]
  foreach master $trims {
    foreach inst $port_buffers {
      $inst swapMaster $master
    }
    estimate_parasitics -placement
    foreach pins $inserted {
      set worst 0
      foreach pin $pins {
        set error [expr {[late_mean [get_pins $pin]] - $target}]
        set worst [expr {abs($error) > abs($worst) ? $error : $worst}]
      }
      if {![dict exists $best $pins] || abs($worst) < abs([lindex [dict get $best $pins] 1])} {
        dict set best $pins [list $master $worst]
      }
    }
  }
  foreach pins $inserted inst $port_buffers {
    $inst swapMaster [lindex [dict get $best $pins] 0]
  }
}

# trunk and tree
# Double width and spacing on M4 to M7, for the trunk, the tree and the tap nets. The routing
# stage reads the list and keeps the rule on these nets.
create_ndr -name clock_trunk -width {M4:M7 *2} -spacing {M4:M7 *2}
set trunk_list [open $out/reports/7_cts_trunk_nets.rpt w]
foreach net [concat $trunk_nets $tree_nets] {
  $net setNonDefaultRule [$block findNonDefaultRule clock_trunk]
  puts $trunk_list [$net getName]
}
close $trunk_list
detailed_placement

constrain_with estimate_parasitics -placement
report_clock_latency -scenes ss > $out/reports/7_cts_latency_before_repair.rpt
set report [open $out/reports/7_cts_taps_before_repair.rpt w]
foreach corner {ss ff} {
  tap_table $report $corner $insertion {root 400 tap 20 port 10}
}
close $report

# Slew and capacitance first, then setup with room for routing and hold with room for
# extraction. A fanout limit after setup repair buffered the crossbar selects into 300 ps slews.
# The hold cells are barred with the other weak cells and are freed only here.
repair_design
repair_timing -setup -setup_margin 20
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin 15
set_dont_use $::env(DONT_USE)
# Hold repair put two HB4 cells, 223 ps at SS, on each lane_valid ahead of its fanout to the 128
# word gates, whose BUFx2 tree from synthesis then left setup at -60.2 ps at SS; a second setup
# pass sizes that tree and keeps the hold cells.
repair_timing -setup -setup_margin 20 -skip_buffer_removal

# No optimize_mirroring at the top: run twice on the same database it flipped a different dozen
# cells each time (runs/txf_top_repeat_1.rst), and every later stage followed.
detailed_placement
check_placement -verbose
global_connect
write_db $out/7_cts.odb

# reports
estimate_parasitics -placement
foreach corner {ss ff} {
  report_clock_latency -scenes $corner > $out/reports/7_cts_latency_$corner.rpt
}
set report [open $out/reports/7_cts_taps.rpt w]
foreach corner {ss ff} {
  foreach miss [tap_table $report $corner $insertion {root 400 tap 20 port 10}] {
    puts $report "miss: $miss"
  }
}
close $report
report_checks -path_delay max -scenes ss -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/reports/7_cts_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/reports/7_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/7_cts_electrical.rpt
top_stage_report 7_cts
