set corner $::env(CORNER)
set out $::env(OUT)
set view $::env(VIEW)
set form [expr {$view eq "" ? "flat" : "view"}]
set tolerance $::env(TOLERANCE)

foreach file [list $::env(SC_NETLIST) $::env(SC_SPEF) {*}$::env(SDC) {*}$view] {
  if {![file readable $file]} {
    error "$file is missing"
  }
}

suppress_msg 1212
foreach lib $::env(LIBS) {
  read_liberty $lib
}

# The view is timed inside a wrapper with the partition's own ports, and the netlist as the top
# design, so that its extraction annotates the port nets as in the partition's sign-off.
if {$form eq "view"} {
  set ports {}
  set netlist [open $::env(SC_NETLIST)]
  set inside 0
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*module\s+txf_sc\M} $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
      lappend ports [list $direction $range $name]
    } elseif {$inside && [regexp {^\s*endmodule} $line]} {
      break
    }
  }
  close $netlist
  if {[llength $ports] == 0} {
    error "$::env(SC_NETLIST) has no module txf_sc with ports"
  }
  set wrapper [open $out/txf_sc_wrapper.v w]
  puts $wrapper "module txf_sc_wrapper ([join [lmap port $ports {lindex $port 2}] {, }]);"
  foreach port $ports {
    lassign $port direction range name
    puts $wrapper "  $direction $range$name;"
  }
  puts $wrapper "  txf_sc u_sc ([join [lmap port $ports {format ".%s(%s)" [lindex $port 2] [lindex $port 2]}] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  read_liberty $view
  read_verilog $out/txf_sc_wrapper.v
  link_design txf_sc_wrapper
} else {
  read_verilog $::env(SC_NETLIST)
  link_design txf_sc
  read_spef $::env(SC_SPEF)
}

# The partition's clock, uncertainty and derates, as its sign-off reads them, with the clock
# ideal at the pin and no driving cell, as the views are written. Each tested port arrives with
# the clock edge.
rename set_driving_cell set_driving_cell_of_sdc
proc set_driving_cell {args} {}
foreach file $::env(SDC) {
  read_sdc $file
}
rename set_driving_cell {}
rename set_driving_cell_of_sdc set_driving_cell
set_propagated_clock [all_clocks]
set tested [get_ports $::env(PORTS)]
if {[llength $tested] == 0} {
  error "no port matches $::env(PORTS)"
}
set_input_delay 0 -clock clk_core $tested

# worst setup and hold slack from each port, empty where it reaches no check
proc worst {port side} {
  set found ""
  foreach end [find_timing_paths -from $port -path_delay $side -group_path_count 1] {
    set slack [get_property $end slack]
    if {$found eq "" || $slack < $found} {
      set found $slack
    }
  }
  return $found
}

proc figure {slack} {
  expr {$slack eq "" ? "none" : [format %.3f $slack]}
}

set figures [open $out/view_check_${corner}_$form.csv w]
puts $figures "port,setup,hold"
set slacks {}
foreach port $tested {
  set name [get_full_name $port]
  dict set slacks $name [list [worst $port max] [worst $port min]]
  puts $figures [join [list $name {*}[lmap slack [dict get $slacks $name] {figure $slack}]] ,]
}
close $figures

# the view against the flat figures of the session before
if {$form eq "flat"} {
  exit
}
set flat {}
set table [open $out/view_check_${corner}_flat.csv]
gets $table
while {[gets $table line] >= 0} {
  lassign [split $line ,] name setup hold
  dict set flat $name [list $setup $hold]
}
close $table
set report [open $out/view_check_$corner.rpt w]
puts $report "txf_sc at $corner: $view against $::env(SC_NETLIST) with $::env(SC_SPEF)"
puts $report [format "%-16s %10s %10s %10s %10s %10s %10s" port "setup flat" view difference "hold flat" view difference]
set misses 0
set compared 0
set worst_difference 0.0
dict for {name figures} $slacks {
  if {![dict exists $flat $name]} {
    error "$name has no flat figure"
  }
  set row {}
  foreach flat_slack [dict get $flat $name] view_slack [lmap slack $figures {figure $slack}] {
    if {$flat_slack eq "none" || $view_slack eq "none"} {
      lappend row $flat_slack $view_slack -
      if {$flat_slack ne $view_slack} {
        incr misses
      }
      continue
    }
    incr compared
    set difference [expr {$view_slack - $flat_slack}]
    lappend row [format %.2f $flat_slack] [format %.2f $view_slack] [format %.2f $difference]
    set worst_difference [expr {max($worst_difference, abs($difference))}]
    if {abs($difference) > $tolerance} {
      incr misses
    }
  }
  puts $report [format "%-16s %10s %10s %10s %10s %10s %10s" $name {*}$row]
}
puts $report ""
puts $report [format "%d of %d slacks differ by more than %.2f ps, largest difference %.2f ps" \
  $misses [expr {2 * [dict size $slacks]}] $tolerance $worst_difference]
close $report
puts [format "txf_sc view at %s: %d ports, largest difference from flat %.2f ps" $corner [dict size $slacks] $worst_difference]
if {$compared == 0} {
  error "no tested port reaches a setup or hold check"
}
if {$misses > 0} {
  error "$misses slacks through $view differ from flat by more than $tolerance ps, see $out/view_check_$corner.rpt"
}
