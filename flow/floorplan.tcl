source flow/setup.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_verilog $out/1_synth.v
link_design $design
read_sdc $::env(SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[$db findMaster TAPCELL_ASAP7_75t_[lindex $::env(VT) 0]] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# cell area with every flop already a scan flop
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight]}]
    continue
  }
  if {[regsub {^DFFHQN} [$master getName] SDFH twin]} {
    set master [$db findMaster $twin]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}

# the strip height is fixed, so the width follows from the utilization
set die_height [expr {round($::env(DIE_HEIGHT) * $dbu)}]
set margin_y [expr {2 * $row_height}]
set rows [expr {($die_height - $margin_y - $row_height) / $row_height}]
set core_height [expr {$rows * $row_height}]
set margin_x [expr {8 * $site_width}]
set core_area [expr {($cell_area + $macro_area) / ($::env(UTILIZATION) / 100.0)}]
set core_width [expr {int(ceil($core_area / $core_height / $site_width)) * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]

initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 [expr {$die_width / double($dbu)}] [expr {$die_height / double($dbu)}]] \
  -core_area [list [expr {$margin_x / double($dbu)}] [expr {$margin_y / double($dbu)}] \
    [expr {($margin_x + $core_width) / double($dbu)}] [expr {($margin_y + $core_height) / double($dbu)}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set report [open $out/reports/2_floorplan_area.rpt w]
puts $report [format "cells after scan swap  %10.1f um2" [expr {$cell_area / double($dbu * $dbu)}]]
puts $report [format "macros                 %10.1f um2" [expr {$macro_area / double($dbu * $dbu)}]]
puts $report [format "utilization target     %10.1f %%" $::env(UTILIZATION)]
puts $report [format "core                   %10.3f x %.3f um" [expr {$core_width / double($dbu)}] [expr {$core_height / double($dbu)}]]
puts $report [format "die                    %10.3f x %.3f um" [expr {$die_width / double($dbu)}] [expr {$die_height / double($dbu)}]]
close $report

# macros, keep-outs and pins of the level
source $::env(FLOORPLAN_TCL)

# taps and endcaps, also on the short rows beside macros
set tap TAPCELL_ASAP7_75t_[lindex $::env(VT) 0]
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $tap -endcap_master $tap \
  -halo_width_x $::env(HALO) -halo_width_y $::env(HALO)

write_db $out/2_floorplan.odb
