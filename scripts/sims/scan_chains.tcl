suppress_message ORD 2011
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(DESIGN)
set block [ord::get_db_block]

# next stop after a net: the scan input of a flop or a scan_out port, reached through buffers and
# inverters only, with the number of inverters passed
proc next_stop {net} {
  set stops {}
  set pending [list [list $net 0]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending item]
    lassign $item net inversions
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend stops [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend stops [list flop $inst $inversions]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend pending [list [[$inst findITerm Y] getNet] $inversions]
      } elseif {[regexp {^(INV|CKINV)} $master]} {
        lappend pending [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
      }
    }
  }
  return $stops
}

set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
if {$chains == 0} {
  error "no scan_in port in $::env(DESIGN)"
}

# walk each chain from its scan_in port
set table [open $::env(CHAINS_OUT) w]
set report [open $::env(REPORT) w]
set on_chain [dict create]
set failed 0
for {set k 0} {$k < $chains} {incr k} {
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set length 0
  set inversions 0
  set end ""
  set members {}
  while {$net ne "NULL"} {
    set stops [next_stop $net]
    if {[llength $stops] != 1} {
      puts $report "chain $k: [llength $stops] stops after [$net getName] (flop $length): $stops"
      set end "broken"
      break
    }
    lassign [lindex $stops 0] kind target passed
    incr inversions $passed
    if {$kind eq "port"} {
      set end $target
      break
    }
    if {[dict exists $on_chain $target]} {
      puts $report "chain $k: [$target getName] is already on chain [dict get $on_chain $target]"
      set end "broken"
      break
    }
    dict set on_chain $target $k

    # each scan flop drives the chain from its inverting output
    incr length
    incr inversions
    lappend members [$target getName]
    set net [[$target findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$k\]"} {
    incr failed
    puts "chain $k: no way from scan_in\[$k\] to scan_out\[$k\] ($end after $length flops)"
  }
  puts $table "$k $length [expr {$inversions % 2}]"
  puts $report "chain $k: scan_in\[$k\] -> $length flops, $inversions inversions -> $end"
  foreach name $members {
    puts $report "  $name"
  }
}

# every scan flop but the spares must sit on a chain
set loose 0
set spares 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $on_chain $inst]} {
    continue
  }
  if {[string match $::env(SPARES) [lindex [split [$inst getName] /] end]]} {
    incr spares
    puts $report "spare: [$inst getName]"
  } else {
    incr loose
    puts $report "on no chain: [$inst getName]"
  }
}
close $table
close $report
puts "$::env(DESIGN): $chains chains, [dict size $on_chain] scan flops on them, $loose on none, $spares spares"
if {$failed > 0 || $loose > 0} {
  exit 1
}
