proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set die_ux [um [[$block getDieArea] xMax]]
set die_uy [um [[$block getDieArea] yMax]]
set x_mid [expr {($core_lx + $core_ux) / 2}]
set y_mid [expr {($core_ly + $core_uy) / 2}]

# signal routing of the partition ends at M5
set_routing_layers -signal M2-M5 -clock M4-M5

# regfiles: two facing pairs against the north edge, bits 63:0 west and 127:64 east
set regfiles [instances_of fakeregfile_128x64]
if {[llength $regfiles] != 4} {
  error "expected 4 fakeregfile_128x64, found [llength $regfiles]"
}
set regfile_width 8.36
set regfile_height 33.6
set channel $::env(CHANNEL)
set pair_width [expr {2 * $regfile_width + $channel}]
# The pairs stand 2.2 um apart so that the gaps between the outer regfiles and the core edges stay
# under the 12 um of a plain channel on the 74 um outline (12.63 um at a gap of 0.5).
set pair_gap 2.2
set span [expr {2 * $pair_width + $pair_gap}]
set span_lx [expr {$x_mid - $span / 2}]
# bottom edge on the M4 pitch, so that the pins sit on tracks
set regfile_y [expr {floor(($core_uy - $regfile_height) / 0.048) * 0.048}]

foreach inst $regfiles {
  set name [$inst getName]
  if {![regexp {bank(\d)_(low|high)} $name -> bank half]} {
    error "cannot tell bank and half of $name"
  }
  set pair_lx [expr {$span_lx + ($half eq "high") * ($pair_width + $pair_gap)}]
  if {$bank == 0} {
    place_macro -macro_name $name -location [list $pair_lx $regfile_y] -orientation MY
  } else {
    place_macro -macro_name $name -location [list [expr {$pair_lx + $regfile_width + $channel}] $regfile_y] -orientation R0
  }
}

# parameter sets stacked at the middle, pins west toward the sequencer, 10 um below the regfiles
# because that band holds the rotate and every horizontal wire between the two channels; they stand
# a keep-out apart, because an M4 wire to the lowest pin of the upper one breaks the spacing to the
# obstruction of a lower one that abuts it
set ram_width 14.63
set ram_height 6.0
set ram_gap $::env(HALO)
set ram_y [expr {$regfile_y - 10.0 - 2 * $ram_height - $ram_gap}]
set y $ram_y
foreach inst [instances_of fakeram7_64x28] {
  place_macro -macro_name [$inst getName] -location [list [expr {$x_mid - $ram_width / 2}] $y] -orientation R0
  set y [expr {$y + $ram_height + $ram_gap}]
}

# datapath clock gate on the middle line below the parameter sets, where the clock from the
# middle of the north edge comes down over the macros on M5
set gate_y [expr {$ram_y - $::env(HALO) - 1.0}]
foreach inst [instances_of ICGx1_ASAP7_75t_R] {
  foreach row [$block getRows] {
    set origin [$row getOrigin]
    if {[um [lindex $origin 1]] <= $gate_y && [um [expr {[lindex $origin 1] + $row_height}]] > $gate_y} {
      $inst setOrient [$row getOrient]
      set site_width [[$row getSite] getWidth]
      set x [expr {round($x_mid * $dbu / $site_width) * $site_width}]
      $inst setLocation $x [lindex $origin 1]
      $inst setPlacementStatus FIRM
      break
    }
  }
}

# fixed, with a keep-out ring
set halo [expr {round($::env(HALO) * $dbu)}]
foreach inst [concat [instances_of fakeregfile_128x64] [instances_of fakeram7_64x28]] {
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# pins on M3 tracks, at least two tracks apart
set pin_layer M3
set track_offset 0.009
set track_pitch 0.036
set pin_size {0.018 0.144}

proc place_row {names lx ux edge} {
  set step [expr {($ux - $lx) / [llength $names]}]
  if {$step < 2 * $::track_pitch} {
    error "[llength $names] pins do not fit between $lx and $ux um"
  }
  set x [expr {$lx + $step / 2}]
  foreach name $names {
    set track [expr {round(($x - $::track_offset) / $::track_pitch)}]
    set y [expr {$edge eq "north" ? $::die_uy : 0.0}]
    place_pin -pin_name $name -layer $::pin_layer -pin_size $::pin_size \
      -location [list [expr {$::track_offset + $track * $::track_pitch}] $y] -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

proc bus {name msb lsb} {
  set bits {}
  for {set i $lsb} {$i <= $msb} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# north: each half of in_data over its own channel
set channel_lx [expr {$span_lx + $regfile_width + 0.5}]
place_row [concat [bus in_data 63 0] in_valid in_epoch in_take in_take_epoch] \
  $channel_lx [expr {$channel_lx + $channel - 1.0}] north
set channel_lx [expr {$channel_lx + $pair_width + $pair_gap}]
place_row [bus in_data 127 64] $channel_lx [expr {$channel_lx + $channel - 1.0}] north

# north: configuration in and chain 0 beside the low pair, the rest beside the high pair
# the horizontal layers can't cross the regfiles, so each pin serves logic on its own side of them
place_row [concat cfg_sel cfg_write [bus cfg_addr 6 0] [bus cfg_wdata 27 0] {scan_in[0]} {scan_out[0]}] \
  [expr {$core_lx + 0.3}] [expr {$span_lx - 0.3}] north
place_row [concat [bus cfg_rdata 27 0] [bus status 3 0] sf_start sf_swap rst_core_n test_mode scan_en \
  {scan_in[1]} {scan_out[1]}] [expr {$span_lx + $span + 0.3}] [expr {$core_ux - 0.3}] north

# clock at the middle of the north edge
place_row [list clk_core] [expr {$x_mid - 0.1}] [expr {$x_mid + 0.1}] north

# south: symbols in order, flags in the middle
place_row [concat [bus sym_data 127 0] sym_valid sym_sf_start [bus sym_data 255 128]] \
  [expr {$core_lx + 0.5}] [expr {$core_ux - 0.5}] south
