set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partitions [partitions_in_order]
set half_channel [expr {round($::env(CHANNEL) * $dbu / 2)}]

set apb [dict create]
foreach cell [all_registers -clock clk_apb -cells] {
  dict set apb [sta::sta_to_db_inst $cell] 1
}

# Chain k takes the top's core flops in one half of the column of partition
# k/2 and then that partition's chain k%2. The apb flops form the last chain.
set shares [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {[dict exists $apb $inst]} {
    dict lappend shares [expr {2 * [llength $partitions]}] [list $inst $x $y]
    continue
  }
  set column 0
  foreach partition $partitions {
    if {$x >= [[$partition getBBox] xMin] - $half_channel} {
      set column [lsearch $partitions $partition]
    }
  }
  set box [[lindex $partitions $column] getBBox]
  set chain [expr {2 * $column + ($x >= ([$box xMin] + [$box xMax]) / 2)}]
  dict lappend shares $chain [list $inst $x $y]
}

# walk a share in 8 um columns, north and south in turn
proc chain_order {flops} {
  set width [expr {8 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set columns [dict create]
  foreach flop [lsort -integer -index 1 $flops] {
    dict lappend columns [expr {[lindex $flop 1] / $width}] $flop
  }
  set order {}
  set direction -decreasing
  foreach column [lsort -integer [dict keys $columns]] {
    foreach flop [lsort -integer $direction -index 2 [dict get $columns $column]] {
      lappend order [lindex $flop 0]
    }
    set direction [expr {$direction eq "-decreasing" ? "-increasing" : "-decreasing"}]
  }
  return $order
}

# thread one flop onto the chain
proc link {from_net inst} {
  set si [$inst findITerm SI]
  $si disconnect
  $si connect $from_net
  return [[$inst findITerm QN] getNet]
}

# stitch
set report [open $out/reports/5_2_scan_chains.rpt w]
set chains [expr {2 * [llength $partitions] + 1}]
for {set k 0} {$k < $chains} {incr k} {
  set order [expr {[dict exists $shares $k] ? [chain_order [dict get $shares $k]] : {}}]
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]

  if {$k < $chains - 1} {
    set partition [lindex $partitions [expr {$k / 2}]]
    set partition_in [$partition findITerm "scan_in\[[expr {$k % 2}]\]"]
    $partition_in disconnect
    foreach inst $order {
      set net [link $net $inst]
    }
    $partition_in connect $net
    puts $report [format "chain %2d  %5d top flops, then %s chain %d" $k [llength $order] \
      [$partition getName] [expr {$k % 2}]]
    continue
  }

  # never end on a synchronizer's first stage
  if {[string match *meta* [[lindex $order end] getName]]} {
    set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
  }
  foreach inst $order {
    set net [link $net $inst]
  }
  # last flop to scan_out, in place of the tie
  set port [$block findBTerm "scan_out\[$k\]"]
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {[regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    set tie_net [$port getNet]
    $port disconnect
    $port connect $net
  }
  if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
  }
  puts $report [format "chain %2d  %5d apb flops" $k [llength $order]]
}
close $report
