source flow/corners.tcl
source flow/fence_cells.tcl
source flow/stage_report.tcl
load_stage 5_2_place.odb
set known [instance_set]
set block [ord::get_db_block]
set vt [lindex $::env(VT) 0]
set clock_vt $::env(CLOCK_VT)
set clock_buffers [lmap size {4 8 12} {string cat BUFx${size}_ASAP7_75t_$clock_vt}]

# the macros' clock pins leave the clock nets while the tree is built and are hung on the register
# tree after it, because the builder gives macros a tree of their own that arrives early
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[string match *clk* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend macro_clocks $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}

# clock wires are estimated on M5, where the tree is routed, not at the platform's default
set_wire_rc -clock -layer M5
unset_dont_use [get_lib_cells $clock_buffers]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_$clock_vt -buf_list $clock_buffers -sink_clustering_enable -repair_clock_nets
set_dont_use $::env(DONT_USE)

# leaf nets of the tree
proc clock_root {net} {
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return $net
    }
    set net [$input getNet]
  }
}

proc clock_leaves {} {
  set boxes [fence_boxes]
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {![is_clock_net $net]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend leaves [list $net [clock_root $net] [$iterm getBBox] [net_fences $net $boxes]]
      }
    }
  }
  return $leaves
}

proc nearest_leaf {iterm root fence leaves} {
  set pin [$iterm getBBox]
  set wanted [expr {$fence eq "NULL" ? {} : [list $fence]}]
  set best NULL
  set best_distance Inf
  foreach leaf $leaves {
    lassign $leaf net leaf_root driver fences
    if {$leaf_root ne $root || $fences ne $wanted || $net eq [$iterm getNet]} {
      continue
    }
    set distance [expr {abs([$driver xMin] - [$pin xMin]) + abs([$driver yMin] - [$pin yMin])}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# a register in a fence that shares its leaf with registers of another fence moves to the nearest leaf
# of the same clock that serves its own fence, so that no leaf net has to go round the regfiles
set boxes [fence_boxes]
set leaves [clock_leaves]
set regrouped 0
foreach leaf $leaves {
  lassign $leaf net root driver fences
  if {[llength $fences] < 2} {
    continue
  }
  set sinks [dict create]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      dict lappend sinks [fence_of_pin $iterm $boxes] $iterm
    }
  }
  set keep [lindex $fences 0]
  foreach fence $fences {
    if {[llength [dict get $sinks $fence]] > [llength [dict get $sinks $keep]]} {
      set keep $fence
    }
  }
  foreach fence $fences {
    if {$fence eq $keep} {
      continue
    }
    foreach iterm [dict get $sinks $fence] {
      set target [nearest_leaf $iterm $root $fence $leaves]
      if {$target ne "NULL"} {
        $iterm disconnect
        $iterm connect $target
        incr regrouped
      }
    }
  }
}
puts "registers moved to a leaf of their own fence: $regrouped"

# each macro gets a leaf buffer of its own beside its clock pins, fed from the parent of the nearest
# register leaf of its clock in its fence, because two macro clock pins load 50 fF
set leaves [clock_leaves]
set macro_pins [dict create]
foreach {iterm root} $macro_clocks {
  dict lappend macro_pins [list [$iterm getInst] $root] $iterm
}
set macro_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_$clock_vt]
dict for {key iterms} $macro_pins {
  lassign $key macro root
  set leaf [nearest_leaf [lindex $iterms 0] $root [fence_of_pin [lindex $iterms 0] $boxes] $leaves]
  if {$leaf eq "NULL"} {
    foreach iterm $iterms {
      $iterm connect $root
    }
    continue
  }
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_buffer [$iterm getInst]
    }
  }
  set name [string map {. _} [$macro getName]]_clock
  set buffer [odb::dbInst_create $block $macro_buffer ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  set pin [[lindex $iterms 0] getBBox]
  set x [$pin xMin]
  set fence [fence_of_pin [lindex $iterms 0] $boxes]
  if {$fence ne "NULL"} {
    set box [lindex [[$fence getRegion] getBoundaries] 0]
    set x [expr {min(max($x, [$box xMin]), [$box xMax] - [$macro_buffer getWidth])}]
  }
  $buffer setLocation $x [$pin yMin]
  $buffer setPlacementStatus PLACED
}

join_fences $known
evict_from_fences
detailed_placement

set ::clock_tree_built 1
read_sdc $::env(SDC)

# port registers
# The top clocks its own port registers to the mean of these, so they are held within 10 ps of
# each other at SS. The latest one sets the window. The early ones on a leaf net get a buffer of
# their own, whose size and threshold are then chosen for the smallest error against the window's
# middle, because the smallest buffer already adds more than a few picoseconds.
proc clock_arrivals {names} {
  lmap name $names {get_property [get_pins $name/CLK] arrival_max_rise}
}

set trims {}
foreach threshold $::env(VT) {
  foreach size {2 3 4 5 6f 8 10 12} {
    lappend trims [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_$threshold]
  }
}
set port_names [port_registers]
estimate_parasitics -placement
set arrivals [clock_arrivals $port_names]
set latest [tcl::mathfunc::max {*}$arrivals]
set target [expr {$latest - 4}]

for {set round 0} {$round < 3} {incr round} {
  if {$round > 0} {
    estimate_parasitics -placement
    set arrivals [clock_arrivals $port_names]
  }
  set early [dict create]
  foreach name $port_names arrival $arrivals {
    if {$arrival < $latest - 9} {
      dict lappend early [[[$block findInst $name] findITerm CLK] getNet] $name
    }
  }
  puts [format "port round %d: from %.1f to %.1f ps, %d leaf nets with early port registers" $round \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [dict size $early]]
  if {![dict size $early]} {
    break
  }

  set groups {}
  dict for {net names} $early {
    set x 0
    set y 0
    foreach name $names {
      lassign [[$block findInst $name] getLocation] px py
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
    }
    set count [llength $names]
    set buffer_name port_clock_${round}_[llength $groups]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_$vt -net [get_nets [$net getName]] \
      -load_pins [lmap name $names {get_pins $name/CLK}] \
      -location [list [expr {$x / $count / 1000.0}] [expr {$y / $count / 1000.0}]] \
      -buffer_name $buffer_name -net_name ${buffer_name}_clock
    lappend groups [list [[[$block findInst [lindex $names 0]] findITerm CLK] getNet] $names]
  }

  set best [dict create]
  foreach master $trims {
    foreach group $groups {
      [[[lindex $group 0] getFirstOutput] getInst] swapMaster $master
    }
    estimate_parasitics -placement
    foreach group $groups {
      set worst 0
      foreach arrival [clock_arrivals [lindex $group 1]] {
        set error [expr {$arrival - $target}]
        set worst [expr {abs($error) > abs($worst) ? $error : $worst}]
      }
      set key [[lindex $group 0] getName]
      if {![dict exists $best $key] || abs($worst) < abs([lindex [dict get $best $key] 1])} {
        dict set best $key [list $master $worst]
      }
    }
  }
  foreach group $groups {
    [[[lindex $group 0] getFirstOutput] getInst] swapMaster [lindex [dict get $best [[lindex $group 0] getName]] 0]
  }
  join_fences $known
  evict_from_fences
  detailed_placement
}

# the port budgets count from the mean arrival that the SDC finds when it is read, so it is read
# again once the placement's parasitics are in, as sign-off reads it after its extraction
constrain_with estimate_parasitics -placement
report_clock_latency -scenes ss > $out/reports/7_cts_latency_before_repair.rpt

# both corners at once, setup with room for routing, hold with room for extraction; the kit's hold
# buffers are barred with the other weak cells and are freed here, where only delay is wanted
set_max_fanout 24 [current_design]
repair_timing -setup -setup_margin 20
repair_design
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin 15
set_dont_use $::env(DONT_USE)
join_fences $known
evict_from_fences
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
write_db $out/7_cts.odb

# reports
constrain_with estimate_parasitics -placement
foreach corner {ss ff} {
  report_clock_latency -scenes $corner > $out/reports/7_cts_latency_$corner.rpt
}
report_checks -path_delay max -scenes ss -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/reports/7_cts_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/reports/7_cts_hold.rpt
stage_report 7_cts
