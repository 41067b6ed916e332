source flow/setup.tcl
load_stage 3_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# each DFFHQN becomes its SDFH twin under the same name, with SI on its own QN until the chains
# are stitched after global placement, so that SI pulls no cell anywhere
set swapped [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regsub {^DFFHQN} [$master getName] SDFH twin_name]} {
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "no scan twin $twin_name for [$inst getName]"
  }
  set name [$inst getName]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block "${name}_qn"]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach pin {CLK D QN} {
    [$scan_flop findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  dict incr swapped "[$master getName] -> $twin_name"
}

# only the reset synchronizers may keep flops without a scan twin (asynchronous clear)
set nonscan_allowed DFFASRHQN*
if {[info exists ::env(NONSCAN_CELLS)]} {
  set nonscan_allowed $::env(NONSCAN_CELLS)
}
set nonscan {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match SDFH* [$master getName]]
      || [string match ICG* [$master getName]]} {
    continue
  }
  if {![string match $nonscan_allowed [$master getName]]} {
    error "[$inst getName] ([$master getName]) has no scan twin"
  }
  lappend nonscan "[$inst getName] ([$master getName])"
}

set report [open $out/reports/4_scan.rpt w]
set total 0
dict for {swap count} $swapped {
  puts $report [format "%-48s %6d" $swap $count]
  incr total $count
}
puts $report [format "%-48s %6d" "scan flops" $total]
puts $report [format "%-48s %6d" "instances" [llength [$block getInsts]]]
puts $report [format "%-48s %6d" "flops left without scan" [llength $nonscan]]
foreach name $nonscan {
  puts $report "  $name"
}
close $report

write_db $out/4_scan.odb
