set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
set top_spef $::env(TOP_SPEF)
set top_tree $::env(TOP_TREE)
set started [clock seconds]

if {[llength $::env(SDC)] == 0} {
  error "no constraint files for mode $mode"
}
foreach file [list $::env(TOP_NETLIST) $::env(SC_NETLIST) $::env(SC_SPEF) {*}$top_spef {*}$::env(SDC)] {
  if {![file readable $file]} {
    error "$file is missing"
  }
}

# one corner: the kit's cells first, so that times stay in ps
suppress_msg 1212
foreach lib $::env(LIB_[string toupper $corner]) {
  read_liberty $lib
}

# both levels, the partition as the module behind every txf_sc instance
read_verilog $::env(SC_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design txf_top
set partitions [lsort -dictionary [lmap cell [get_cells -filter "ref_name == txf_sc" *] {get_full_name $cell}]]
if {[llength $partitions] == 0} {
  error "$::env(TOP_NETLIST) has no txf_sc instance"
}

# Read the top's SPEF first. A partition SPEF read with -path joins its port nets
# to the top's networks, whereas a top SPEF read later replaces those networks
# and leaves the partition side of every port net unannotated.
if {$top_spef ne ""} {
  read_spef $top_spef
}
foreach partition $partitions {
  read_spef -path $partition $::env(SC_SPEF)
}

# parasitic annotation
# A load that its driver's network misses is charged to the level that holds it.
# Without the top's SPEF no network reaches into a partition from outside, so a
# load on another level than its driver is then left to the top.
proc level {name} {
  set head [lindex [split $name /] 0]
  expr {$head in $::partitions ? $head : "top"}
}

proc charge {driver load} {
  if {$::top_spef ne "" || [level $driver] eq [level $load]} {
    dict lappend ::missing [level $load] $load
  } else {
    incr ::crossing
  }
}

set missing [dict create top {}]
foreach partition $partitions {
  dict set missing $partition {}
}
set loadless 0
set crossing 0
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
    set section [expr {$partial eq "" ? "none" : "partial"}]
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    set driver_pin [sta::find_pin $name]
    set driver [get_full_name $driver_pin]
    if {$section eq "partial"} {
      continue
    }
    set loads {}
    set pins [$driver_pin connected_pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {[$pin is_leaf] && [$pin is_load]} {
        lappend loads [get_full_name $pin]
      }
    }
    $pins finish
    if {[llength $loads] == 0} {
      incr loadless
      continue
    }
    dict lappend missing [level $driver] "$driver (driver)"
    foreach load $loads {
      charge $driver $load
    }
  } elseif {$section eq "partial" && [regexp {^  (\S+)$} $line -> name]} {
    charge $driver [get_full_name [sta::find_pin $name]]
  }
}

set report [open $out/${mode}_$corner.rpt w]
set figures [open $out/${mode}_$corner.csv w]
puts $report "flat timing of txf_top, mode $mode, corner $corner"
puts $report "top netlist $::env(TOP_NETLIST), top parasitics [expr {$top_spef eq "" ? "none" : $top_spef}]"
puts $report "partition netlist $::env(SC_NETLIST), parasitics $::env(SC_SPEF) at [llength $partitions] instances"
puts $report ""
puts $report "parasitic annotation: pins without parasitics, by level"
puts $report "  ($loadless drivers without loads left out, $crossing loads across a partition edge left to the top's SPEF)"
set unannotated_partitions 0
dict for {where pins} $missing {
  set pins [lsort -unique $pins]
  puts $report [format "  %-16s %6d  %s" $where [llength $pins] [lrange $pins 0 2]]
  if {$where eq "top"} {
    set unannotated_top [llength $pins]
  } else {
    incr unannotated_partitions [llength $pins]
  }
}
puts $figures "top_netlist,$::env(TOP_NETLIST)"
puts $figures "top_parasitics,[expr {$top_spef eq "" ? "none" : $top_spef}]"
puts $figures "sc_netlist,$::env(SC_NETLIST)"
puts $figures "sc_spef,$::env(SC_SPEF)"
puts $figures "top_tree,$top_tree"
puts $figures "unannotated_top,$unannotated_top"
puts $figures "unannotated_partitions,$unannotated_partitions"
if {$unannotated_partitions > 0} {
  close $report
  error "$unannotated_partitions partition pins have no parasitics from $::env(SC_SPEF), see $out/${mode}_$corner.rpt"
}
if {$top_spef ne "" && $unannotated_top > 0} {
  close $report
  error "$unannotated_top top pins have no parasitics from $top_spef, see $out/${mode}_$corner.rpt"
}

# Before its tree the top's clock ports drive every sink through the one driving
# cell of the constraints, nanoseconds of delay and slew. The tree to come is
# balanced at the registers with the partition pins early by the partitions'
# insertion, so it is stood in for by zero slew at every sink and that insertion
# as the delay to the top's own sinks.
if {!$top_tree} {
  source scripts/flat/ideal_top_tree.tcl
  puts $report ""
  puts $report [format "top clock tree not built: ideal top tree, every top clock sink at the partitions' mean insertion of %.1f ps" $insertion]
}

# constraints of the top, clocks propagated through both levels
set ::clock_tree_built 1
foreach file $::env(SDC) {
  read_sdc $file
}
set_propagated_clock [all_clocks]

# With SE held at 1 a clock gate passes no rising edge in OpenSTA, since the
# Liberty of ICGx1 gives that condition a falling arc only, and every register
# behind the partitions' gates goes untimed. test_mode reaches nothing but those
# SE pins, so its constant is taken off and the gates time as open or closed.
set held 0
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  if {[sta::pin_sim_logic_value [sta::find_pin [get_full_name $gate]/SE]] eq "1"} {
    incr held
  }
}
if {$held > 0} {
  unset_case_analysis [get_ports test_mode]
  puts $report ""
  puts $report "test_mode left free: $held clock gates have SE held at 1"
}

# The top's constraints never see the macros inside the partitions. Their views
# are typical only, so they get the doubled derate of the partition's constraints.
foreach macro $::env(MACROS) {
  set cells [get_lib_cells */$macro]
  if {[llength $cells] == 0} {
    error "no Liberty cell $macro"
  }
  set_timing_derate -early 0.90 -cell_delay $cells
  set_timing_derate -late 1.10 -cell_delay $cells
}

# whole design
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
puts $report ""
puts $report [format "setup WNS %8.1f ps  TNS %10.1f ps" $setup_wns $setup_tns]
puts $report [format "hold  WNS %8.1f ps  TNS %10.1f ps" $hold_wns $hold_tns]
foreach {key value} [list setup_wns $setup_wns setup_tns $setup_tns hold_wns $hold_wns hold_tns $hold_tns] {
  puts $figures [format "%s,%.2f" $key $value]
}

# worst setup (max) and hold (min) path of a group: slack in ps, start and end
proc worst {args} {
  set found [dict create max {none - -} min {none - -}]
  foreach end [find_timing_paths -path_delay min_max -group_path_count 1 {*}$args] {
    set side [$end min_max]
    set slack [get_property $end slack]
    set best [lindex [dict get $found $side] 0]
    if {$best eq "none" || $slack < $best} {
      dict set found $side [list $slack [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]]
    }
  }
  dict map {side path} $found {
    lset path 0 [expr {[lindex $path 0] eq "none" ? "none" : [format %.1f [lindex $path 0]]}]
    set path
  }
}

# total negative slack over the endpoints of a group, each at its worst path
proc negative_total {side args} {
  set total 0.0
  foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 {*}$args] {
    set total [expr {$total + [get_property $end slack]}]
  }
  format %.1f $total
}

proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

# each partition: paths inside it, into it and out of it
puts $report ""
puts $report [format "%-14s %-6s %9s %9s %9s   worst path inside" partition check inside in out]
set partition_inputs {}
set partition_outputs {}
foreach partition $partitions {
  set cells [get_cells "[escaped $partition]/*"]
  set inputs [get_pins -filter "direction == input" "[escaped $partition]/*"]
  set outputs [get_pins -filter "direction == output" "[escaped $partition]/*"]
  lappend partition_inputs {*}$inputs
  lappend partition_outputs {*}$outputs
  set inside [worst -from $cells -to $cells]
  set inbound [worst -through $inputs]
  set outbound [worst -through $outputs]
  foreach {check side} {setup max hold min} {
    lassign [dict get $inside $side] slack start end
    set row [list $slack [lindex [dict get $inbound $side] 0] [lindex [dict get $outbound $side] 0]]
    puts $report [format "%-14s %-6s %9s %9s %9s   %s -> %s" $partition $check {*}$row $start $end]
    puts $figures [join [list partition $partition $check {*}$row] ,]
  }
}

# each partition's TNS: endpoints inside it, and endpoints reached through its outputs
puts $report ""
puts $report [format "%-14s %-6s %12s %12s" partition check "TNS inside" "TNS out"]
foreach partition $partitions {
  set cells [get_cells "[escaped $partition]/*"]
  set outputs [get_pins -filter "direction == output" "[escaped $partition]/*"]
  foreach {check side} {setup max hold min} {
    set row [list [negative_total $side -to $cells] [negative_total $side -through $outputs]]
    puts $report [format "%-14s %-6s %12s %12s" $partition $check {*}$row]
    puts $figures [join [list partition_tns $partition $check {*}$row] ,]
  }
}

# ports: top ports to partition pins and back
set from_ports [worst -from [all_inputs] -through $partition_inputs]
set to_ports [worst -through $partition_outputs -to [all_outputs]]
puts $report ""
foreach {check side} {setup max hold min} {
  puts $report [format "top inputs to partitions   %-5s %9s ps  %s -> %s" $check {*}[dict get $from_ports $side]]
  puts $report [format "partitions to top outputs  %-5s %9s ps  %s -> %s" $check {*}[dict get $to_ports $side]]
  puts $figures [join [list ports $check [lindex [dict get $from_ports $side] 0] [lindex [dict get $to_ports $side] 0]] ,]
}

# worst paths in full
puts $report ""
close $report
set check [expr {$corner eq "ff" ? "min" : "max"}]
report_checks -path_delay $check -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $out/${mode}_$corner.rpt
report_checks -path_delay $check -through $partition_inputs -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $out/${mode}_$corner.rpt
report_checks -path_delay $check -through $partition_outputs -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $out/${mode}_$corner.rpt

# derates in force with one corner
# Once the derates are removed, the data arrival of a register path inside a
# partition, its clock path included, must change by exactly the derate.
set first [lindex $partitions 0]
set registers {}
foreach cell [all_registers -edge_triggered -cells] {
  if {[level [get_full_name $cell]] eq $first} {
    lappend registers $cell
  }
}
set scale [expr {$check eq "max" ? 1.05 : 0.95}]
set before [find_timing_paths -path_delay $check -from $registers -to $registers -group_path_count 1 -sort_by_slack]
set path_start [get_property $before startpoint]
set path_end [get_property $before endpoint]
set derated [get_property [lindex [get_property $before points] end] arrival]
unset_timing_derate
set after [find_timing_paths -path_delay $check -from $path_start -to $path_end -group_path_count 1]
set plain [get_property [lindex [get_property $after points] end] arrival]
set ratio [expr {$derated / $plain}]
set report [open $out/${mode}_$corner.rpt a]
puts $report [format "derate check: %s -> %s arrives at %.2f ps derated and %.2f ps plain, ratio %.4f for %.2f" \
  [get_full_name $path_start] [get_full_name $path_end] $derated $plain $ratio $scale]
puts $report "session time [expr {[clock seconds] - $started}] s"
close $report
puts $figures [format "derate_ratio,%.4f" $ratio]
puts $figures "seconds,[expr {[clock seconds] - $started}]"
close $figures
if {abs($ratio - $scale) > 0.001} {
  error "derates not in force: arrival ratio $ratio, expected $scale"
}
