# The detailed route of the change can stop on a pin of a net that the change never touched, with
# no access point (DRT-1231). That net loses its wires, is routed globally again, and the detailed
# route runs once more.
proc eco_detailed_route {drc_report {attempts 5}} {
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
    set log $::out/reports/8_eco_route_$attempt.log
    if {![catch {tee -file $log [list detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1]} message]} {
      return $attempt
    }
    set channel [open $log]
    set text [read $channel]
    close $channel
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
    if {![string match *DRT-1231* $message] || [llength $pins] == 0} {
      error $message
    }
    global_route -start_incremental
    foreach {line pin} $pins {
      set slash [string last / $pin]
      set name [string range $pin 0 [expr {$slash - 1}]]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $name]]
      }
      if {$inst eq "NULL"} {
        error "detailed route: no instance $name for the pin without access point"
      }
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "detailed route $attempt: no access point at $pin, wires of [$net getName] removed"
    }
    global_route -end_incremental -congestion_report_file $::out/reports/8_eco_congestion_$attempt.rpt
  }
  error "detailed route: DRT-1231 in each of $attempts attempts"
}
