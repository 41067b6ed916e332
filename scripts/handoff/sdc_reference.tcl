set design $::env(DESIGN)
set mode $::env(MODE)
set corner $::env(CORNER)
set handoff $::env(HANDOFF_SDC)
set label "$design $mode $corner"
foreach file [list $::env(DB) $::env(SPEF) $handoff {*}$::env(SDC) {*}$::env(LIBS)] {
  if {![file readable $file]} {
    puts "FAIL  hand-off SDC $label: $file not found"
    exit 1
  }
}
if {[llength $::env(SDC)] == 0} {
  puts "FAIL  hand-off SDC $label: no constraint files for the mode"
  exit 1
}

# the design as sign-off reads it: one corner, the extraction, then the committed SDC
suppress_message STA 1212
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
foreach file $::env(SDC) {
  read_sdc $file
}
file mkdir $::env(OUT)
set as_read $::env(OUT)/${design}_${mode}_${corner}_as_read.sdc
write_sdc -no_timestamp $as_read
foreach name [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $name ,] clock pin
  puts "$label: $clock counts from $pin"
}

# Every port delay becomes one entry for each edge and side that it sets, keyed by command, port,
# clock and clock edge, with its reference pin and delay as the value. The file is split into whole Tcl
# commands and each delay command is run in a safe interpreter whose object commands return names.
proc port_delays {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set parser [interp create -safe]
  foreach command {get_ports get_pins get_clocks} {
    $parser alias $command ::object_names
  }
  foreach command {set_input_delay set_output_delay} {
    $parser alias $command ::record_delay $command
  }
  set ::entries [dict create]
  set ::problems {}
  set command ""
  set number 0
  foreach line [split $text \n] {
    incr number
    if {$command eq ""} {
      set start $number
    }
    append command $line \n
    if {![info complete $command]} {
      continue
    }
    if {[string index [string trimright $line] end] eq "\\"} {
      continue
    }
    regexp {^\s*(\S*)} $command -> word
    if {$word in {set_input_delay set_output_delay}} {
      if {[catch {$parser eval $command} message]} {
        lappend ::problems "line $start: $message"
      }
    }
    set command ""
  }
  if {[string trim $command] ne ""} {
    lappend ::problems "line $start: command not closed by the end of the file"
  }
  interp delete $parser
  list $::entries $::problems
}

proc object_names {args} {
  set names {}
  foreach word $args {
    if {[string index $word 0] ne "-"} {
      lappend names {*}$word
    }
  }
  return $names
}

proc record_delay {command args} {
  set clock ""
  set reference ""
  set clock_edge rise
  set edges {}
  set sides {}
  set values {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    switch -- $word {
      -clock { set clock [lindex $args [incr i]] }
      -reference_pin { set reference [lindex $args [incr i]] }
      -clock_fall { set clock_edge fall }
      -rise - -fall { lappend edges [string range $word 1 end] }
      -max - -min { lappend sides [string range $word 1 end] }
      -add_delay - -network_latency_included - -source_latency_included {}
      default {
        if {[string index $word 0] eq "-" && ![string is double -strict $word]} {
          error "$command: unknown option $word"
        }
        lappend values $word
      }
    }
  }
  if {[llength $values] != 2 || ![string is double -strict [lindex $values 0]]} {
    error "$command: expected a delay and a port list, found [llength $values] values"
  }
  if {$clock eq ""} {
    error "$command: no clock"
  }
  if {[llength $reference] > 1} {
    error "$command: more than one reference pin"
  }
  set reference [lindex $reference 0]
  if {$clock_edge eq "fall"} {
    append clock " -clock_fall"
  }
  if {![llength $edges]} {
    set edges {rise fall}
  }
  if {![llength $sides]} {
    set sides {max min}
  }
  foreach port [lindex $values 1] {
    foreach edge $edges {
      foreach side $sides {
        dict set ::entries "$command -$edge -$side -clock $clock $port" [list $reference [lindex $values 0]]
      }
    }
  }
}

# compare the hand-off file with the constraints as read
set failures {}
set handle [open $handoff]
set first [gets $handle]
close $handle
if {![regexp "^#.*\\m$mode\\M" $first] || ![regexp "^#.*\\m$corner\\M" $first]} {
  lappend failures "first line does not name mode $mode and corner $corner: $first"
}

lassign [port_delays $as_read] expected problems
foreach problem $problems {
  lappend failures "as read, $problem"
}
lassign [port_delays $handoff] written problems
foreach problem $problems {
  lappend failures "[file tail $handoff], $problem"
}
if {[dict size $expected] == 0} {
  lappend failures "no port delay read from the committed constraints"
}

set ports [dict create]
dict for {key read} $expected {
  dict set ports [lindex [split $key] end] 1
  if {![dict exists $written $key]} {
    lappend failures "missing: $key"
    continue
  }
  lassign $read reference delay
  lassign [dict get $written $key] handoff_reference handoff_delay
  if {$handoff_reference ne $reference} {
    lappend failures "$key: -reference_pin $handoff_reference in the hand-off file, $reference as read"
  }
  if {abs($handoff_delay - $delay) > 1e-3} {
    lappend failures "$key: delay $handoff_delay in the hand-off file, $delay as read"
  }
}
dict for {key read} $written {
  if {![dict exists $expected $key]} {
    lappend failures "not in the constraints as read: $key"
  }
}

foreach failure [lrange $failures 0 19] {
  puts "  $failure"
}
if {[llength $failures] > 20} {
  puts "  ... [expr {[llength $failures] - 20}] more"
}
set summary "[dict size $ports] ports, [dict size $expected] port delays against [file tail $handoff]"
if {[llength $failures]} {
  puts "FAIL  hand-off SDC $label: [llength $failures] differences, $summary"
  exit 1
}
puts "PASS  hand-off SDC $label: $summary"
