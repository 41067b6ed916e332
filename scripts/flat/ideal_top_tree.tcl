# set_assigned_delay searches all the port's edges for each sink, which takes
# minutes at 5,000 sinks, so the arcs are set here in one pass over the edges.
proc ideal_clock_net {port delay} {
  set scene [sta::cmd_scene]
  set sinks {}
  set edges [[lindex [[sta::find_pin $port] vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    set sink [$edge to_pin]
    set value [expr {[level [get_full_name $sink]] eq "top" ? [sta::time_ui_sta $delay] : 0.0}]
    foreach arc [$edge timing_arcs] {
      sta::set_arc_delay $edge $arc $scene min_max $value
    }
    lappend sinks $sink
  }
  $edges finish
  set_assigned_transition 0 $sinks
}

foreach port {clk_core apb_pclk} {
  ideal_clock_net $port 0
}

# partition insertion
create_clock -name insertion -period 1000 [get_ports clk_core]
set_propagated_clock [get_clocks insertion]
set arrivals {}
foreach pin [all_registers -clock_pins] {
  if {[level [get_full_name $pin]] ne "top"} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
set arrivals [lsearch -all -inline -not $arrivals ""]
set insertion [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
delete_clock [get_clocks insertion]

foreach port {clk_core apb_pclk} {
  ideal_clock_net $port $insertion
}
