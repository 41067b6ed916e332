lassign $argv out modes signoff_csv

proc figures {file} {
  if {![file readable $file]} {
    error "$file is missing: its session did not finish"
  }
  set channel [open $file]
  set rows [split [string trim [read $channel]] \n]
  close $channel
  set table [dict create]
  foreach row $rows {
    set fields [split $row ,]
    switch [lindex $fields 0] {
      partition {
        dict set table partition [lindex $fields 1] [lindex $fields 2] [lrange $fields 3 end]
      }
      partition_tns {
        dict set table partition_tns [lindex $fields 1] [lindex $fields 2] [lrange $fields 3 end]
      }
      ports {
        dict set table ports [lindex $fields 1] [lrange $fields 2 end]
      }
      default {
        dict set table {*}$fields
      }
    }
  }
  return $table
}

# the partition's own sign-off
set channel [open $signoff_csv]
foreach row [split [read $channel] \n] {
  lassign [split $row ,] level name value
  if {$level eq "txf_sc"} {
    set alone($name) $value
  }
}
close $channel
foreach name {setup_slack_ns hold_slack_ns} {
  if {![info exists alone($name)]} {
    error "$signoff_csv has no txf_sc $name"
  }
}

set lines {}
set misses {}
set sessions [dict create]
foreach mode $modes {
  foreach corner {ss ff} {
    dict set sessions $mode $corner [figures $out/${mode}_$corner.csv]
  }
}
set first [dict get $sessions [lindex $modes 0] ss]
set partitions [lsort -dictionary [dict keys [dict get $first partition]]]

# what was read
lappend lines "Flat timing of [dict get $first top_netlist] with [llength $partitions] instances of [dict get $first sc_netlist]."
lappend lines "Parasitics: top [dict get $first top_parasitics], partitions [dict get $first sc_spef]."
if {[dict get $first top_parasitics] eq "none"} {
  lappend lines "Trial: the top's nets carry no parasitics, only the partitions' are extracted."
}
if {![dict get $first top_tree]} {
  lappend lines "Trial: the top has no clock tree, so it is modelled as an ideal tree balanced to the partitions' mean insertion."
}
lappend lines ""

# whole design
lappend lines [format "%-6s %-6s %10s %11s %10s %11s  %-24s %s" mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" \
  "worst partition setup" "worst partition hold"]
dict for {mode corners} $sessions {
  dict for {corner table} $corners {
    set worst [dict create setup {none -} hold {none -}]
    foreach partition $partitions {
      foreach check {setup hold} {
        foreach value [dict get $table partition $partition $check] {
          if {[string is double -strict $value] && ([lindex [dict get $worst $check] 0] eq "none" || $value < [lindex [dict get $worst $check] 0])} {
            dict set worst $check [list $value $partition]
          }
        }
      }
    }
    lappend lines [format "%-6s %-6s %10.1f %11.1f %10.1f %11.1f  %-24s %s" $mode $corner \
      [dict get $table setup_wns] [dict get $table setup_tns] [dict get $table hold_wns] [dict get $table hold_tns] \
      [join [dict get $worst setup]] [join [dict get $worst hold]]]
    foreach check {setup hold} {
      if {[dict get $table ${check}_wns] < 0} {
        lappend misses "$check in $mode at $corner: WNS [dict get $table ${check}_wns] ps, TNS [dict get $table ${check}_tns] ps"
      }
    }
  }
}
lappend lines "" "All figures in ps."

# each partition, setup at SS and hold at FF
set mode [lindex $modes 0]
set setup [dict get $sessions $mode ss]
set hold [dict get $sessions $mode ff]
lappend lines "" "Partitions in $mode, setup at SS and hold at FF, paths inside, into and out of each:"
lappend lines [format "%-14s %8s %8s %8s   %8s %8s %8s" partition "setup" "in" "out" "hold" "in" "out"]
set inside_setup {}
set inside_hold {}
foreach partition $partitions {
  lassign [dict get $setup partition $partition setup] s_inside s_in s_out
  lassign [dict get $hold partition $partition hold] h_inside h_in h_out
  lappend inside_setup $s_inside
  lappend inside_hold $h_inside
  lappend lines [format "%-14s %8s %8s %8s   %8s %8s %8s" $partition $s_inside $s_in $s_out $h_inside $h_in $h_out]
}
lappend lines [format "%-14s %8s %17s   %8s" "partition alone" [format %.1f [expr {$alone(setup_slack_ns) * 1000}]] "" \
  [format %.1f [expr {$alone(hold_slack_ns) * 1000}]]]
set setup_change [expr {round(([tcl::mathfunc::min {*}[lsearch -all -inline -not $inside_setup none]] - $alone(setup_slack_ns) * 1000) * 10) / 10.0}]
set hold_change [expr {round(([tcl::mathfunc::min {*}[lsearch -all -inline -not $inside_hold none]] - $alone(hold_slack_ns) * 1000) * 10) / 10.0}]
lappend lines [format "Inside the partitions, flat timing reads setup %+.1f ps and hold %+.1f ps against the partition's own sign-off." \
  $setup_change $hold_change]

# each partition's TNS
lappend lines "" "TNS in $mode, setup at SS and hold at FF, at the endpoints inside each partition and through its outputs:"
lappend lines [format "%-14s %10s %10s   %10s %10s" partition "setup in" "out" "hold in" "out"]
foreach partition $partitions {
  lassign [dict get $setup partition_tns $partition setup] s_in s_out
  lassign [dict get $hold partition_tns $partition hold] h_in h_out
  lappend lines [format "%-14s %10s %10s   %10s %10s" $partition $s_in $s_out $h_in $h_out]
}

# paths between the top's ports and the partitions
lappend lines "" "Top ports to partition pins and partition pins to top ports, worst slack:"
lappend lines [format "%-6s %-6s %-6s %12s %12s" mode corner check "from ports" "to ports"]
dict for {mode corners} $sessions {
  dict for {corner table} $corners {
    foreach check {setup hold} {
      lappend lines [format "%-6s %-6s %-6s %12s %12s" $mode $corner $check {*}[dict get $table ports $check]]
    }
  }
}

# verdict
lappend lines ""
if {[llength $misses] == 0} {
  lappend lines "PASS"
} else {
  foreach miss $misses {
    lappend lines "FAIL $miss"
  }
}
set channel [open $out/summary.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {[llength $misses] > 0} {
  exit 1
}
