set corner $::env(CORNER)
set limit $::env(LIMIT)
foreach file [list $::env(TARGET_DB) $::env(TARGET_SPEF) {*}$::env(TARGET_SDC) {*}$::env(LIBS)] {
  if {![file exists $file]} {
    puts "FAIL  clock insertion at $corner: $file not found"
    exit 2
  }
}

suppress_message STA 1212
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(TARGET_DB)
foreach sdc $::env(TARGET_SDC) {
  read_sdc $sdc
}
read_spef $::env(TARGET_SPEF)
set_propagated_clock [all_clocks]
puts "[[ord::get_db_block] getName] at $corner from $::env(TARGET_DB) and $::env(TARGET_SPEF), propagated, no derate"

# the budget is a nominal delay with on-chip variation budgeted on top, so the mode's derates
# are taken out
unset_timing_derate

# sinks: registers and every clock pin of the macros
set macros [get_cells -hierarchical * -filter "is_memory==1"]
set macro_pins [get_pins -of_objects $macros -filter "is_clock==1"]
set sinks [concat [all_registers -clock_pins] $macro_pins]

# port registers: the first stage after an input and the last before an output, found through
# any logic between
proc port_registers {bterm} {
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set registers {}
  set seen {}
  set nets [list [$bterm getNet]]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        lappend registers [$inst getName]
        continue
      }
      foreach next [$inst getITerms] {
        if {[$next getNet] ne "NULL" && [$next isInputSignal] != $input && [[$next getMTerm] getSigType] eq "SIGNAL"} {
          lappend nets [$next getNet]
        }
      }
    }
  }
  return $registers
}

set registers {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && ![regexp {^(clk_core|scan_.*|test_mode)$} [$bterm getName]]} {
    lappend registers {*}[port_registers $bterm]
  }
}
set port_registers {}
foreach name [lsort -unique $registers] {
  lappend port_registers {*}[get_pins -of_objects [get_cells $name] -filter "is_clock==1"]
}

# The budget starts at the pin. The constraints drive every input with a BUFx2, the clock too, and
# the port's own arrival leaves that cell's delay out while every sink's counts it, so the origin is
# the arrival at the cells on the pin's net.
set origin ""
foreach iterm [[[[ord::get_db_block] findBTerm clk_core] getNet] getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set arrival [get_property [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
  if {$arrival ne "" && ($origin eq "" || $arrival < $origin)} {
    set origin $arrival
  }
}
if {$origin eq ""} {
  puts "FAIL  clock insertion at $corner: no clock arrival on the cells of the clk_core net"
  exit 2
}
puts [format "origin: %.1f ps at the cells on the clk_core net" $origin]
set figures [dict create]
foreach {label pins} [list "all sinks" $sinks "macro clock pins" $macro_pins "port registers" $port_registers] {
  set unique [dict create]
  foreach pin $pins {
    dict set unique [get_full_name $pin] $pin
  }
  set times {}
  set missing 0
  foreach pin [dict values $unique] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
      incr missing
    } else {
      lappend times [expr {$arrival - $origin}]
    }
  }
  if {![llength $times] || $missing} {
    puts "FAIL  clock insertion at $corner: $label, [llength $times] with a clock arrival and $missing without"
    exit 2
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict set figures $label $high
  puts [format "  %-16s %5d  min %6.1f  mean %6.1f  max %6.1f ps  spread %5.1f ps" $label [llength $times] $low $mean $high [expr {$high - $low}]]
}

set worst [dict get $figures "all sinks"]
if {$limit eq ""} {
  puts [format "PASS  clock insertion at %s: at most %.1f ps from clk_core to the sinks, no budget at this corner" $corner $worst]
  exit 0
}
set verdict [expr {$worst <= $limit ? "PASS" : "FAIL"}]
puts [format "%s  clock insertion at %s: at most %.1f ps from clk_core to registers and macro clock pins, budget %s ps" \
  $verdict $corner $worst $limit]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
