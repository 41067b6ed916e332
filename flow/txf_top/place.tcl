source flow/setup.tcl
source flow/txf_top/partitions.tcl
load_stage 5_1_gpl.odb
set block [ord::get_db_block]

# scan chains
source flow/txf_top/stitch.tcl

# Left alone, repair_design feeds scan_en to the 5,000 flops of the strip
# through one chain of buffers. Strip it behind the port's buffer and give
# each column a tap first. The core reset has the same shape: synthesis made
# a chain of BUFx2 cells with ten loads each, which ran from the synchronizer
# at the middle of the strip to the west block and back east to the lane_take
# registers of lanes 5 to 7 (setup -239.4 ps at SS at global route).
proc strip_buffers {net} {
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
  return [llength $buffers]
}

set partitions [partitions_in_order]
set dbu [$block getDbUnitsPerMicron]
set band_y [expr {([[$block getCoreArea] yMax] + [[[lindex $partitions 0] getBBox] yMax]) / 2.0 / $dbu}]

# a BUFx12f for the loads of each column (the west block or a partition with half of each
# channel beside it), at the loads' mean x in the middle of the band
proc column_taps {net prefix} {
  set taps [dict create]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set x [[$iterm getBBox] xCenter]
    set column west
    foreach inst $::partitions {
      if {$x >= [[$inst getBBox] xMin] - $::env(CHANNEL) * $::dbu / 2} {
        set column [$inst getName]
      }
    }
    dict lappend taps $column $iterm
  }
  set count 0
  dict for {column iterms} $taps {
    set pins {}
    set x_sum 0
    foreach iterm $iterms {
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      incr x_sum [[$iterm getBBox] xCenter]
    }
    set x [expr {$x_sum / [llength $iterms] / double($::dbu)}]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_[lindex $::env(VT) 0] -net [get_nets [$net getName]] \
      -load_pins $pins -location [list $x $::band_y] -buffer_name ${prefix}_[incr count]
  }
  return $count
}

# scan_en taps
set net [[$block findBTerm scan_en] getNet]
set port_buffer [lindex [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}] 0]
strip_buffers [[$port_buffer findITerm Y] getNet]
column_taps [[$port_buffer findITerm Y] getNet] scan_en_tap

# test_mode taps. Sign-off holds test_mode constant in both modes and never reads its slew, but
# unbuffered its 700 um net reached the partition pins at 1.6 to 4.8 ns at SS (runs/release_5.rst).
set net [[$block findBTerm test_mode] getNet]
set port_buffer [lindex [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}] 0]
strip_buffers [[$port_buffer findITerm Y] getNet]
puts "test_mode: [column_taps [[$port_buffer findITerm Y] getNet] test_mode_tap] column taps"

# core reset taps, behind the synchronizer's output
set core_reset [$block findInst {core_rst_n$_DFF_PN0_}]
if {$core_reset eq "NULL"} {
  error "no core reset synchronizer output register"
}
set net [[$core_reset findITerm QN] getNet]
set stripped [strip_buffers $net]
set tapped [column_taps $net core_reset_tap]
puts "core reset: $stripped synthesis buffers taken out, $tapped column taps"

# Lane repeaters. A lane word runs up to four partitions each way from its register, and a station's
# word as far again. Each word gets a repeater in every channel that it crosses, in a column there,
# since a repeater in the band above a partition would pull its M6 wire up to M7 and down again.
set channel_half [expr {([[[lindex $partitions 1] getBBox] xMin] - [[[lindex $partitions 0] getBBox] xMax]) / 2}]
proc column_of {x} {
  set column -1
  foreach inst $::partitions {
    if {$x >= [[$inst getBBox] xMin] - $::channel_half} {
      incr column
    }
  }
  return $column
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc flop_loads {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[$iterm getMTerm] eq [[$inst getMaster] findMTerm D]} {
      lappend flops $inst
    } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      lappend flops {*}[flop_loads [output_net $inst]]
    }
  }
  return $flops
}

# lane registers from the ports, stations from the lane registers
set lane_registers [lmap cell [get_cells -of_objects [get_fanout -from [get_ports {lane_data* lane_valid*}] -flat -endpoints_only]] {
  sta::sta_to_db_inst $cell
}]
# by name, so that the cells are made in the same order in every run: sorted by database handle,
# the order followed the memory addresses, and two clean runs differed after the clock tree
proc by_name {insts} {
  lmap entry [lsort -unique -index 0 [lmap inst $insts {list [$inst getName] $inst}]] {lindex $entry 1}
}
set sources [by_name $lane_registers]
foreach register $sources {
  lappend stations {*}[flop_loads [output_net $register]]
}
set sources [by_name [concat $sources $stations]]

# a strong driver beside every lane and station register: the scan flop's own output drove the
# wire down the channel to its first repeater with a 560 ps slew (runs/txf_top_grt_8.rst)
set driver_count 0
foreach register $sources {
  set net [output_net $register]
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {![llength $pins]} {
    continue
  }
  lassign [$register getLocation] x y
  set name lane_driver_[incr driver_count]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_[lindex $::env(VT) 0] -net [get_nets [$net getName]] -load_pins $pins \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $name -net_name ${name}_net
}
puts "lane drivers: $driver_count"

# the nets of each source, through the inverters and buffers that synthesis put after it
set broadcast_nets {}
foreach register $sources {
  set pending [list [output_net $register]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    lappend broadcast_nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend pending [output_net $inst]
      }
    }
  }
}

set repeater BUFx8_ASAP7_75t_[lindex $::env(VT) 0]
set repeater_width [[[ord::get_db] findMaster $repeater] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set repeater_count 0

# Each word keeps one height from its first channel to its last: a repeater stands at the same row
# in every channel that the word crosses, so that the wire between two channels runs straight on
# M6 over the partition or on M4 and M6 in the band. With the rows handed out channel by channel,
# a word changed height at each channel, and the middle channel's 1,169 repeaters stood 12 to a
# row over 26 um, whose inputs and outputs the M6 tracks at its sides could not carry (overflow
# 1,412 gcells on M5 to M7, runs/txf_top_grt_8.rst). The column of a channel runs from the
# south edge of the partitions to the top of the band: a band row takes more repeaters, since M4
# and M6 run there and a word in the band reaches its slices without an M7 branch across the
# partitions' north edge; a row beside the partitions has only M6 over them, 4.2 tracks a row.
set band_per_row 6
set channel_per_row 3
set north_edge [[[lindex $partitions 0] getBBox] yMax]
set south_edge [[[lindex $partitions 0] getBBox] yMin]
set column_top [expr {[[$block getCoreArea] yMax] - $row_height}]
set row_ys {}
foreach row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  if {$y >= $south_edge && $y < $column_top} {
    lappend row_ys $y
  }
}
set row_ys [lsort -integer -decreasing -unique $row_ys]
proc row_capacity {y} {
  expr {$y >= $::north_edge ? $::band_per_row : $::channel_per_row}
}
set row_use [dict create]
set word_row [dict create]

proc repeat_at {net channel loads} {
  set west [lindex $::partitions $channel]
  set east [lindex $::partitions [expr {$channel + 1}]]
  set y [dict get $::word_row $net]
  set slot [expr {[dict exists $::column_slots $channel,$y] ? [dict get $::column_slots $channel,$y] : 0}]
  dict set ::column_slots $channel,$y [expr {$slot + 1}]
  set width [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
  set pitch [expr {$width / double([row_capacity $y] + 1)}]
  set x [expr {int([[$west getBBox] xMax] + ($slot % [row_capacity $y] + 1) * $pitch - $::repeater_width / 2)}]
  set pins [lmap iterm $loads {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
  set name lane_repeater_[incr ::repeater_count]
  insert_buffer -buffer_cell $::repeater -net [get_nets [$net getName]] -load_pins $pins \
    -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] -buffer_name $name
  set_dont_touch [get_cells $name]
  dict set ::repeater_channel [[ord::get_db_block] findInst $name] $channel
}
set column_slots [dict create]

# a repeater counts as standing between the two columns of its channel
set repeater_channel [dict create]
proc load_position {iterm} {
  set inst [$iterm getInst]
  if {[dict exists $::repeater_channel $inst]} {
    return [expr {[dict get $::repeater_channel $inst] + 0.5}]
  }
  column_of [[$iterm getBBox] xCenter]
}

proc loads_beyond {net channel direction} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ($direction * ([load_position $iterm] - $channel - 0.5)) > 0} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc net_span {net} {
  set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
  set home [column_of [expr {([[$driver getBBox] xMin] + [[$driver getBBox] xMax]) / 2}]]
  set columns [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [column_of [[$iterm getBBox] xCenter]] : [continue]}}]
  if {[llength $columns] == 0} {
    return {}
  }
  list $home [tcl::mathfunc::min {*}$columns] [tcl::mathfunc::max {*}$columns]
}

# channels crossed by each word: from its westmost load's column to its eastmost, its driver's
# column included
set spans {}
set channel_counts [dict create]
foreach net $broadcast_nets {
  lassign [net_span $net] home west east
  if {$home eq ""} {
    continue
  }
  set first [expr {max(min($home, $west), 0)}]
  set last [expr {max($home, $east) - 1}]
  if {$last < $first} {
    continue
  }
  lappend spans [list $net $first $last]
  for {set channel $first} {$channel <= $last} {incr channel} {
    dict incr channel_counts $channel
  }
}
puts "lane repeaters per channel: $channel_counts"

# rows, longest words first, each at the highest row that is free in all of its channels
set overfull 0
foreach span [lsort -command {apply {{a b} {
  expr {([lindex $b 2] - [lindex $b 1]) - ([lindex $a 2] - [lindex $a 1])}
}}} $spans] {
  lassign $span net first last
  set chosen ""
  foreach limit {1 2} {
    foreach y $row_ys {
      set capacity [expr {$limit * [row_capacity $y]}]
      set free 1
      for {set channel $first} {$channel <= $last} {incr channel} {
        if {[dict exists $row_use $channel,$y] && [dict get $row_use $channel,$y] >= $capacity} {
          set free 0
          break
        }
      }
      if {$free} {
        set chosen $y
        break
      }
    }
    if {$chosen ne ""} {
      break
    }
    incr overfull
  }
  if {$chosen eq ""} {
    error "no row left for [$net getName] in channels $first to $last"
  }
  dict set word_row $net $chosen
  for {set channel $first} {$channel <= $last} {incr channel} {
    dict incr row_use $channel,$chosen
  }
}
set band_words 0
dict for {net y} $word_row {
  if {$y >= $north_edge} {
    incr band_words
  }
}
puts "lane words: [dict size $word_row] with repeaters, $band_words of them at band rows, $overfull past a row's capacity"
set lowest [tcl::mathfunc::min {*}[dict values $word_row]]
puts [format "lowest repeater row %.2f um, %.2f um below the partitions' north edge" \
  [expr {$lowest / double($dbu)}] [expr {($north_edge - $lowest) / double($dbu)}]]

foreach span $spans {
  lassign $span net
  lassign [net_span $net] home west east
  for {set channel [expr {$east - 1}]} {$channel >= max($home, 0)} {incr channel -1} {
    repeat_at $net $channel [loads_beyond $net $channel 1]
  }
  for {set channel [expr {max($west, 0)}]} {$channel < $home} {incr channel} {
    repeat_at $net $channel [loads_beyond $net $channel -1]
  }
}
puts "lane repeaters: $repeater_count in the channels, [llength $broadcast_nets] nets from [llength $sources] registers"

# slew, capacitance and long wires
estimate_parasitics -placement
repair_design

# repair_design buffers the long band nets with small cells, which leaves
# the four-partition reach of a lane short of the cycle.
repair_timing -setup -repair_tns 100
repair_design

# legalize
# Legalization can push a few logic cells of the band's lowest rows into a channel, which holds
# only repeaters and clock buffers. Those go up into the band and are legalized again, each round
# four rows higher, until none is left.
detailed_placement
set west_edge [[[lindex $partitions 0] getBBox] xMax]
set north_edge [[[lindex $partitions 0] getBBox] yMax]
set band_rows [lsort -integer -unique [lmap row [$block getRows] {
  expr {[lindex [$row getOrigin] 1] >= $north_edge ? [lindex [$row getOrigin] 1] : [continue]}
}]]
set lifted {}
for {set round 0} {$round < 5} {incr round} {
  set band_row [lindex $band_rows [expr {2 + 4 * $round}]]
  set moved 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst isFixed] || [[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP|BUF|INV|HB)} $master]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMin] < $north_edge && [$box xMin] >= $west_edge} {
      $inst setLocation [$box xMin] $band_row
      lappend lifted $inst
      incr moved
    }
  }
  if {!$moved} {
    break
  }
  detailed_placement
}
puts "logic cells lifted out of the channels: [llength $lifted]"
check_placement -verbose

write_db $out/5_2_place.odb
