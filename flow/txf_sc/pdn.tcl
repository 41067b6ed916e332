add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, and M5 straps over the whole partition
set strap_width 0.12
set strap_spacing 0.072
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch $::env(STRAP_PITCH) -offset 0.3 -snap_to_grid
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# macro rails on M4 join the straps above them, with no halo here, or the straps that pass
# through a macro's keep-out are cut there
define_pdn_grid -name macros -macro -cells $::env(MACROS) -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid macros -layers {M4 M5}

# keep strap ends that reach no rail, so that every strap carries a pin at every row
pdngen -skip_trim

# supply pins are only the M5 strap pieces at the via-stack rows, where the top joins its M7
# straps, so that the partition's drop check counts the straps between the rows
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set m5 [[ord::get_db_tech] findLayer M5]
set pin_height [expr {round(0.512 * $dbu)}]
set m6_pitch [expr {round(0.064 * $dbu)}]
set m6_offset [expr {round(0.016 * $dbu)}]

set straps {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {[$box getTechLayer] eq $m5 && ![$box isVia]} {
      lappend straps [$box xMin]
    }
  }
}
set straps [lsort -unique -integer $straps]
set row_span [expr {[$core dy] - 2 * $pin_height}]
set rows [expr {max(int(ceil($row_span / (20.0 * $dbu))) + 1, \
  int(ceil(double($::env(STACKS_PER_RAIL)) / [llength $straps])))}]
set row_pitch [expr {$row_span / ($rows - 1)}]
set row_ys {}
for {set r 0} {$r < $rows} {incr r} {
  set y [expr {[$core yMin] + $pin_height + $r * $row_pitch}]
  lappend row_ys [expr {$m6_offset + round(($y - $m6_offset) / $m6_pitch) * $m6_pitch}]
}

set report [open $out/reports/3_pdn_pins.rpt w]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial
  set bpin [odb::dbBPin_create $bterm]
  set count 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $m5 || [$box isVia]} {
        continue
      }
      foreach y $row_ys {
        if {$y - $pin_height / 2 >= [$box yMin] && $y + $pin_height / 2 <= [$box yMax]} {
          odb::dbBox_create $bpin $m5 [$box xMin] [expr {$y - $pin_height / 2}] [$box xMax] [expr {$y + $pin_height / 2}]
          incr count
        }
      }
    }
  }
  $bpin setPlacementStatus FIRM
  puts $report [format "%-4s %4d straps %2d rows %5d via-stack pins" $net_name [llength $straps] $rows $count]
}
puts $report "rows at [lmap y $row_ys {format %.3f [expr {$y / double($dbu)}]}] um"
close $report
