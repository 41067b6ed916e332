set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set column_width [expr {round(8.0 * [$block getDbUnitsPerMicron])}]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan flops, west to east
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list $inst {*}[centre $inst]]
  }
}
set flops [lsort -integer -index 1 $flops]

# each chain takes an equal share by x and walks it in an even number of columns, down and up,
# so that it starts and ends at the north side of its share
set orders {}
set share [expr {double([llength $flops]) / $chains}]
for {set k 0} {$k < $chains} {incr k} {
  set members [lrange $flops [expr {round($k * $share)}] [expr {round(($k + 1) * $share) - 1}]]
  set open {}
  set fenced [dict create]
  foreach flop $members {
    set group [[lindex $flop 0] getGroup]
    if {$group eq "NULL"} {
      lappend open $flop
    } else {
      dict lappend fenced $group $flop
    }
  }
  set width [expr {[lindex $open end 1] - [lindex $open 0 1]}]
  set columns [expr {2 * max(1, round($width / (2.0 * $column_width)))}]
  set per_column [expr {double([llength $open]) / $columns}]
  set order {}
  for {set c 0} {$c < $columns} {incr c} {
    set column [lrange $open [expr {round($c * $per_column)}] [expr {round(($c + 1) * $per_column) - 1}]]
    set direction [expr {$c % 2 ? "-increasing" : "-decreasing"}]
    foreach flop [lsort -integer $direction -index 2 $column] {
      lappend order $flop
    }
  }

  # the flops of a fence go up its west half and down its east half, spliced in after the chain's
  # flop nearest the fence's south end, so that no link crosses a regfile
  dict for {group fence_flops} $fenced {
    set fence_flops [lsort -integer -index 1 $fence_flops]
    set half [expr {[llength $fence_flops] / 2}]
    set loop [concat [lsort -integer -increasing -index 2 [lrange $fence_flops 0 $half-1]] \
      [lsort -integer -decreasing -index 2 [lrange $fence_flops $half end]]]
    set mouth_x [lindex $fence_flops $half 1]
    set mouth_y [tcl::mathfunc::min {*}[lmap flop $fence_flops {lindex $flop 2}]]
    set nearest 0
    set best Inf
    for {set i 0} {$i < [llength $order]} {incr i} {
      lassign [lindex $order $i] inst x y
      set distance [expr {abs($x - $mouth_x) + abs($y - $mouth_y)}]
      if {$y < $mouth_y && $distance < $best} {
        set best $distance
        set nearest $i
      }
    }
    set order [linsert $order [expr {$nearest + 1}] {*}$loop]
  }
  set order [lmap flop $order {lindex $flop 0}]

  # never end on the first stage of a synchronizer, and end on a flop whose output reaches no buffer
  # or inverter, so that the way from the last flop to scan_out is unique
  for {set i [expr {[llength $order] - 1}]} {$i >= 0} {incr i -1} {
    set inst [lindex $order $i]
    set clean [expr {![string match $::env(SYNC_FIRST_STAGE) [$inst getName]]}]
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set clean 0
      }
    }
    if {$clean} {
      set order [concat [lreplace $order $i $i] [list $inst]]
      break
    }
  }
  lappend orders $order
}

# scan_in[k] -> SI ... QN -> SI ... QN -> scan_out[k]; the chains invert at every flop
set report [open $out/reports/5_1_scan_chains.rpt w]
for {set k 0} {$k < $chains} {incr k} {
  set order [lindex $orders $k]
  set previous [[$block findBTerm "scan_in\[$k\]"] getNet]
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # the chain leaves through a buffer, so that no flop drives the port directly
  set port [$block findBTerm "scan_out\[$k\]"]
  set tie_net [$port getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_[lindex $::env(VT) 0]] scan_out_${k}_buffer]
  set out_net [odb::dbNet_create $block scan_out_${k}_net]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation {*}[centre [lindex $order end]]
  $buffer setPlacementStatus PLACED
  $port disconnect
  $port connect $out_net
  if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }

  puts $report "chain $k: scan_in\[$k\] -> [llength $order] flops -> scan_out\[$k\]"
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
}
close $report
