source flow/setup.tcl
source flow/txf_top/partitions.tcl
load_stage 5_2_place.odb

# The platform leaves M8 and M9 without resistance (PSM-0021); these are the
# extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
estimate_parasitics -placement

# The partition views carry no power, so each partition gets an estimate.
foreach inst [partitions_in_order] {
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(SC_POWER_MW) * 1e-3}]
}

# bumps on a 35 um pitch, rails offset by half a pitch
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pitch [expr {35 * $dbu}]
set x0 [expr {$pitch / 2}]
set y0 [expr {([$die yMax] - 2 * $pitch) / 2}]
set report [open $out/reports/5_2_place_ir.rpt w]
puts $report [format "partition power %.1f mW each (estimate), bumps %.0f um apart per rail" \
  $::env(SC_POWER_MW) [expr {$pitch / double($dbu)}]]
foreach net_name {VDD VSS} shift {0 1} volts {0.7 0.0} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend straps [expr {([$wire xMin] + [$wire xMax]) / 2}]
      }
    }
  }
  set straps [lsort -integer -unique $straps]
  set file $out/reports/5_2_place_ir_$net_name.vsrc
  set vsrc [open $file w]
  set count 0
  for {set x [expr {$x0 + $shift * $pitch / 2}]} {$x < [$die xMax]} {incr x $pitch} {
    set nearest [lindex $straps 0]
    foreach strap $straps {
      if {abs($strap - $x) < abs($nearest - $x)} {
        set nearest $strap
      }
    }
    for {set y [expr {$y0 + $shift * $pitch / 2}]} {$y < [$die yMax]} {incr y $pitch} {
      puts $vsrc [format "%.3f,%.3f,2.0,%.2f" [expr {$nearest / double($dbu)}] [expr {$y / double($dbu)}] $volts]
      incr count
    }
  }
  close $vsrc
  set_pdnsim_net_voltage -net $net_name -voltage $volts
  # static drop
  analyze_power_grid -net $net_name -vsrc $file -voltage_file $out/reports/5_2_place_ir_$net_name.csv
  puts $report "$net_name: $count bumps"
}
close $report
