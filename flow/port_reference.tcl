# Port delays in a session with both corners, counted as sign-off counts them.
#
# The SDC's port delays count from the register nearest the mean clock arrival (at_mean_arrival,
# the sign-off helper). Sign-off times one corner a session, so it takes the register nearest the
# mean at that corner. The flow loads the slow and the fast corner together, where the helper takes
# the register nearest the mean at both, whose clock at FF came 10 to 12 ps later than sign-off's
# (runs/txf_top_route_6.rst): every port path then read that much more hold in the flow than at
# sign-off. Sourced ahead of the SDC, this file wraps set_input_delay and set_output_delay. Where a
# delay has a reference pin and both corners are loaded, its value is moved by the difference
# between the arrival that the timer takes at the helper's register and the one it would take at
# the register chosen at that side's corner alone: setup at ss, hold at ff.
#
#   input  -max: + (late ss at the slow corner's register - late ss at the helper's)
#   input  -min: + (early ff at the fast corner's register - early ff at the helper's)
#   output -max: - (early ss at the slow corner's register - early ss at the helper's)
#   output -min: - (late ff at the fast corner's register - late ff at the helper's)
#
# With one corner loaded, or before the tree (no reference pin), the delays pass unchanged. The
# arrivals are those of the session's parasitics: a routed stage reads its extraction before the
# SDC (load_routed in flow/corners.tcl). Each offset is printed once a clock.

namespace eval ::port_reference {
  variable offsets [dict create]

  # {corner seconds} of the early (min) or late (max) rising arrival at a clock pin
  proc arrivals {pin side} {
    set found {}
    dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side] {
      lassign $key clock corner edge
      if {$edge eq "rise"} {
        dict set found $corner $time
      }
    }
    return $found
  }

  # the register nearest the mean at one corner, ranked as the helper ranks them
  proc nearest {clock corner} {
    lassign [::clock_arrival::measure $clock] name pins means
    set ranked {}
    dict for {pin corners} $pins {
      set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict exists $rising $name $corner]} continue
      lappend ranked [list [expr {abs([dict get $rising $name $corner] - [dict get $means $corner])}] \
        [sta::get_full_name $pin] $pin]
    }
    lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2
  }

  proc offsets {clock reference} {
    variable offsets
    set key "$clock [sta::get_full_name $reference]"
    if {[dict exists $offsets $key]} {
      return [dict get $offsets $key]
    }
    set slow [nearest $clock ss]
    set fast [nearest $clock ff]
    set ds [expr {[dict get [arrivals $slow max] ss] - [dict get [arrivals $reference max] ss]}]
    set df [expr {[dict get [arrivals $fast min] ff] - [dict get [arrivals $reference min] ff]}]
    set es [expr {[dict get [arrivals $slow min] ss] - [dict get [arrivals $reference min] ss]}]
    set lf [expr {[dict get [arrivals $fast max] ff] - [dict get [arrivals $reference max] ff]}]
    set result [dict create input,max $ds input,min $df output,max [expr {-$es}] output,min [expr {-$lf}]]
    puts [format "port reference %s: helper %s, ss %s, ff %s; offsets in max %+.1f, in min %+.1f, out max %+.1f, out min %+.1f ps" \
      $clock [sta::get_full_name $reference] [sta::get_full_name $slow] [sta::get_full_name $fast] \
      [expr {$ds * 1e12}] [expr {$df * 1e12}] [expr {-$es * 1e12}] [expr {-$lf * 1e12}]]
    dict set offsets $key $result
    return $result
  }

  proc both_corners {} {
    expr {[sta::find_scene ss] ne "NULL" && [sta::find_scene ff] ne "NULL" && [llength [sta::scenes]] > 1}
  }

  # the wrapped command, its direction and arguments: the delay is the first word that is neither
  # an option nor an option's value
  proc apply {command direction arguments} {
    set reference [lsearch -exact $arguments -reference_pin]
    set clock_at [lsearch -exact $arguments -clock]
    set max [expr {"-max" in $arguments}]
    set min [expr {"-min" in $arguments}]
    if {$reference < 0 || $clock_at < 0 || $max == $min || ![both_corners]} {
      return [uplevel 2 [list $command {*}$arguments]]
    }
    set with_value {-clock -reference_pin}
    for {set i 0} {$i < [llength $arguments]} {incr i} {
      set word [lindex $arguments $i]
      if {$word in $with_value} {
        incr i
        continue
      }
      if {[string index $word 0] ne "-" || [string is double -strict $word]} {
        break
      }
    }
    set pin [lindex $arguments [expr {$reference + 1}]]
    if {[catch {sta::get_full_name $pin}]} {
      set pin [get_pins $pin]
    }
    set clock [lindex $arguments [expr {$clock_at + 1}]]
    set offset [dict get [offsets $clock $pin] $direction,[expr {$max ? "max" : "min"}]]
    set delay [expr {[lindex $arguments $i] + [sta::time_sta_ui $offset]}]
    uplevel 2 [list $command {*}[lreplace $arguments $i $i $delay]]
  }
}

if {[info commands ::port_reference::set_input_delay_of_sdc] eq ""} {
  rename ::set_input_delay ::port_reference::set_input_delay_of_sdc
  rename ::set_output_delay ::port_reference::set_output_delay_of_sdc
  proc ::set_input_delay {args} {
    ::port_reference::apply ::port_reference::set_input_delay_of_sdc input $args
  }
  proc ::set_output_delay {args} {
    ::port_reference::apply ::port_reference::set_output_delay_of_sdc output $args
  }
}
