add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps of the top's own rows
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.0

# The M8 mesh starts with a pair over the south band, whose rows have no
# other way up. M9 repeats every 7 um so that every 35 um bump site of
# either rail lies on a strap of its own net.
add_pdn_stripe -grid top -layer M8 -width 1.2 -spacing 1.0 -pitch 4.4 -offset 0.6
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.5 -pitch 7.0 -offset 0.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows 1
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# M7 straps over each partition's M5 supply columns
set block [ord::get_db_block]
set sc_master [[ord::get_db] findMaster txf_sc]
set um [$block getDefUnits]
foreach net {VDD VSS} {
  set columns($net) {}
  foreach mpin [[$sc_master findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M5"} {
        lappend columns($net) [expr {([$box xMin] + [$box xMax]) / 2}]
        set column_width [expr {[$box xMax] - [$box xMin]}]
      }
    }
  }
  set columns($net) [lsort -integer -unique $columns($net)]
}
set column_pitch [expr {[lindex $columns(VDD) 1] - [lindex $columns(VDD) 0]}]
foreach net {VDD VSS} {
  set x0 [lindex $columns($net) 0]
  foreach x $columns($net) {
    if {($x - $x0) % $column_pitch != 0} {
      error "$net supply columns of txf_sc are not on a $column_pitch pitch"
    }
  }
}
if {[lindex $columns(VDD) 0] < [lindex $columns(VSS) 0]} {
  set first VDD
  set second VSS
  set starts POWER
} else {
  set first VSS
  set second VDD
  set starts GROUND
}

# Where the partition pairs its columns closer than two M7 straps allow,
# the straps are pushed apart and still cover their columns.
set m7 [[ord::get_db_tech] findLayer M7]
set strap_width 288
set gap [expr {[lindex $columns($second) 0] - [lindex $columns($first) 0]}]
set shift [expr {max(0, ($strap_width + [$m7 getSpacing $strap_width] - $gap) / 2)}]
if {$shift > ($strap_width - $column_width) / 2} {
  error "M7 straps cannot cover the supply columns of txf_sc, $gap apart"
}
set column_offset [expr {([lindex $columns($first) 0] - $shift) / double($um)}]
set column_spacing [expr {($gap + 2 * $shift - $strap_width) / double($um)}]
set strap_width [expr {$strap_width / double($um)}]

define_pdn_grid -macro -name partition -cells txf_sc -voltage_domains CORE \
  -halo {0 0 0 0} -grid_over_boundary
add_pdn_stripe -grid partition -layer M7 -width $strap_width -spacing $column_spacing \
  -pitch [expr {$column_pitch / double($um)}] -offset $column_offset -starts_with $starts
add_pdn_connect -grid partition -layers {M5 M7} -cut_pitch 0.078 -max_rows 2
add_pdn_connect -grid partition -layers {M7 M8}

# The top reads the partition without its M5 obstructions, and pdngen would then run the top's M5
# straps across the partitions, over the partition's own M5. M5 is obstructed over each partition
# while the grid is built.
source flow/txf_top/partitions.tcl
obstruct_partition_m5
pdngen
unobstruct_partition_m5

# via stacks onto each partition's supply pins
set report [open $::out/reports/3_pdn_stacks.rpt w]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "txf_sc"} {
    continue
  }
  set box [$inst getBBox]
  set counts {}
  foreach net {VDD VSS} {
    set count 0
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] || [$wire xMin] < [$box xMin] || [$wire xMax] > [$box xMax]
            || [$wire yMin] < [$box yMin] || [$wire yMax] > [$box yMax]} {
          continue
        }
        set via [$wire getBlockVia]
        if {$via eq "NULL"} {
          set via [$wire getTechVia]
        }
        if {[[$via getBottomLayer] getName] eq "M5"} {
          incr count
        }
      }
    }
    lappend counts $net $count
  }
  puts $report [format "%-16s %s %4d  %s %4d" [$inst getName] {*}$counts]
}
close $report
