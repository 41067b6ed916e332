# The nets behind the ports that sign-off's modes hold by case analysis (scan_en, test_mode) carry
# no transition there, so its slew check never reads them. The flow's SDC leaves them free, and
# this lists each of them, through buffers and inverters, with its worst slew at either corner.
proc case_net_report {stage ports limit} {
  set block [ord::get_db_block]
  set report [open $::out/reports/${stage}_case_nets.rpt w]
  set nets 0
  set over 0
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      close $report
      error "case_net_report: no net on port $port"
    }
    set pending [list [$bterm getNet]]
    while {[llength $pending] > 0} {
      set pending [lassign $pending net]
      set worst 0.0
      set worst_pin ""
      set loads 0
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        set slew [get_property [sta::find_pin $name] slew_max]
        if {$slew ne "" && $slew > $worst} {
          set worst $slew
          set worst_pin $name
        }
        if {[$iterm isInputSignal]} {
          incr loads
          if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
              }
            }
          }
        }
      }
      incr nets
      set flag ""
      if {$worst > $limit} {
        incr over
        set flag "  over the limit"
      }
      puts $report [format "%-10s %-40s %5d loads  worst %6.1f ps  %s%s" $port [$net getName] $loads $worst $worst_pin $flag]
    }
  }
  puts $report [format "%d nets behind %s, %d over %.0f ps" $nets [join $ports {, }] $over $limit]
  close $report
  return $over
}
