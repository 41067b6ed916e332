source flow/setup.tcl
load_stage 4_scan.odb

source $::env(FENCES_TCL)

# the timing-driven passes keep none of their buffers, which would chain scan_en through the
# partition; repair_design rebuilds the buffering after placement
global_placement -timing_driven -routability_driven -density $::env(DENSITY) -keep_resize_below_overflow 0

source flow/stitch.tcl

# checks: macros legal, supplies connected, every endpoint constrained
set block [ord::get_db_block]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set failures {}
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isFixed] || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
      || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "[$inst getName] is not fixed inside the die"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[string compare [$inst getName] [$other getName]] < 0
        && min([$box xMax], [$other_box xMax]) > max([$box xMin], [$other_box xMin])
        && min([$box yMax], [$other_box yMax]) > max([$box yMin], [$other_box yMin])} {
      lappend failures "[$inst getName] overlaps [$other getName]"
    }
  }
}

foreach line [split $::sdc_messages "\n"] {
  if {[regexp {not found|no valid objects} $line]} {
    lappend failures "constraints: $line"
  }
}

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file $out/reports/5_1_gpl_$net.rpt} message]} {
    lappend failures "$net: $message"
  }
}

tee -variable setup_messages {check_setup -verbose}
if {[string trim $setup_messages] ne ""} {
  lappend failures "check_setup: [lindex [split [string trim $setup_messages] \n] 0]"
}

report_design_area
if {[llength $failures]} {
  write_db $out/5_1_gpl_failed.odb
  error [join $failures "\n"]
}
write_db $out/5_1_gpl.odb
