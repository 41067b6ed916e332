source flow/setup.tcl
source flow/txf_top/partitions.tcl
load_stage 5_1_gpl.odb
set block [ord::get_db_block]

# scan chains
source flow/txf_top/stitch.tcl

# Left alone, repair_design feeds scan_en to the 5,000 flops of the strip
# through one chain of buffers. Strip it and give each column a tap first.
set net [[$block findBTerm scan_en] getNet]
set buffers {}
set pending [list $net]
while {[llength $pending] > 0} {
  set pending [lassign $pending current]
  foreach iterm [$current getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend buffers [$inst getName]
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
}
if {[llength $buffers] > 0} {
  remove_buffers {*}[get_cells $buffers]
}

# scan_en taps
set partitions [partitions_in_order]
set dbu [$block getDbUnitsPerMicron]
set net [[$block findBTerm scan_en] getNet]
set taps [dict create]
foreach iterm [$net getITerms] {
  set x [[$iterm getBBox] xCenter]
  set column west
  foreach inst $partitions {
    if {$x >= [[$inst getBBox] xMin] - $::env(CHANNEL) * $dbu / 2} {
      set column [$inst getName]
    }
  }
  dict lappend taps $column $iterm
}
set band_y [expr {([[$block getCoreArea] yMax] + [[[lindex $partitions 0] getBBox] yMax]) / 2.0 / $dbu}]
set tap_count 0
dict for {column iterms} $taps {
  set pins {}
  set x_sum 0
  foreach iterm $iterms {
    lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    incr x_sum [[$iterm getBBox] xCenter]
  }
  set x [expr {$x_sum / [llength $iterms] / double($dbu)}]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_[lindex $::env(VT) 0] -net [get_nets [$net getName]] \
    -load_pins $pins -location [list $x $band_y] -buffer_name scan_en_tap_[incr tap_count]
}

# slew, capacitance and long wires
estimate_parasitics -placement
repair_design

# repair_design buffers the long band nets with small cells, which leaves
# the four-partition reach of a lane short of the cycle.
repair_timing -setup -repair_tns 100
repair_design

# legalize
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $out/5_2_place.odb
