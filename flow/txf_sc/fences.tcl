# no horizontal layer of the partition crosses a regfile, so a net that joins the two channels, or a
# channel and a strip, must go round the south end of the regfiles; each channel and each strip
# beside the regfiles is fenced and holds only the cells that its own pins and facing macro pins need
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($::env(HALO) * $dbu)}]
set row [lindex [$block getRows] 0]
set row_height [[$row getSite] getHeight]
set site_width [[$row getSite] getWidth]

# one tie cell per macro and constant, next to the pins that it holds
set tie_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set loads [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        dict lappend loads [$driver getInst] $iterm
      }
    }
  }
  dict for {tie iterms} $loads {
    set master [$tie getMaster]
    set name [string map {. _} [$inst getName]]_[string tolower [string range [$master getName] 0 4]]
    set own_tie [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL"} {
        [$own_tie findITerm [$mterm getName]] connect $net
      }
    }
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    incr tie_count
  }
}
set unused {}
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
      lappend unused $inst $net
    }
  }
}
foreach {inst net} $unused {
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# regfiles west to east
set regfiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend regfiles [list [[$inst getBBox] xMin] $inst]
  }
}
set regfiles [lmap entry [lsort -integer -index 0 $regfiles] {lindex $entry 1}]
set regfile_ly [[[lindex $regfiles 0] getBBox] yMin]
set fence_ly [expr {[$core yMin] + int(ceil(double($regfile_ly - [$core yMin]) / $row_height)) * $row_height}]

# the spaces between the core edges and the regfiles' keep-outs, west to east
set edges [list [$core xMin] NULL]
foreach inst $regfiles {
  lappend edges [expr {[[$inst getBBox] xMin] - $halo}] $inst [expr {[[$inst getBBox] xMax] + $halo}] $inst
}
lappend edges [$core xMax] NULL
set fences {}
foreach {lx west ux east} $edges {
  set lx [expr {int(ceil(double($lx) / $site_width)) * $site_width}]
  set ux [expr {($ux / $site_width) * $site_width}]
  if {$ux - $lx < 2 * $row_height} {
    continue
  }
  if {$west eq "NULL"} {
    set name strip_west
  } elseif {$east eq "NULL"} {
    set name strip_east
  } else {
    regexp {_(low|high)\.} [$west getName] -> half
    set name channel_$half
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $lx $fence_ly $ux [$core yMax]
  set group [odb::dbGroup_create $region $name]
  lappend fences [list $name $group $lx $ux [list $west $east]]
}

# seeds: the north pins over a fence or its keep-outs, and the data pins of the regfiles that face it
proc facing {term lx ux} {
  set box [$term getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set reach [expr {$::halo + round(0.2 * $::dbu)}]
  return [expr {$x >= $lx - $reach && $x <= $ux + $reach}]
}

proc stops {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$inst isFixed] || [string match ICG* [$master getName]]}]
}

# walk through up to four gates to the first flops, forward from a source and back from a sink;
# a flop counts only where the walk reaches its data input, so scan_en pulls in nothing
proc walk {net direction depth found_name} {
  upvar $found_name found
  foreach iterm [$net getITerms] {
    if {($direction eq "forward") != [$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[stops $inst] || [dict exists $found $inst]} {
      continue
    }
    if {$direction eq "forward" && [[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] ne "D"} {
      continue
    }
    dict set found $inst 1
    if {[[$inst getMaster] isSequential] || $depth >= 4} {
      continue
    }
    foreach next [$inst getITerms] {
      set next_net [$next getNet]
      if {$next_net eq "NULL" || [$next_net getSigType] ne "SIGNAL"} {
        continue
      }
      if {($direction eq "forward" && [$next isOutputSignal]) || ($direction eq "backward" && [$next isInputSignal])} {
        walk $next_net $direction [expr {$depth + 1}] found
      }
    }
  }
}

set reached [dict create]
foreach fence $fences {
  lassign $fence name group lx ux neighbours
  set found [dict create]
  foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    if {[$bterm getSigType] ne "SIGNAL" || [$box yMin] < $fence_ly || [$bterm getNet] eq "NULL" || ![facing $bterm $lx $ux]} {
      continue
    }
    walk [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}] 1 found
  }
  foreach macro $neighbours {
    if {$macro eq "NULL"} {
      continue
    }
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match *clk* [[$iterm getMTerm] getName]]
          || ![facing $iterm $lx $ux]} {
        continue
      }
      walk $net [expr {[$iterm isOutputSignal] ? "forward" : "backward"}] 1 found
    }
  }
  foreach inst [dict keys $found] {
    dict lappend reached $inst $group
  }
}

# a cell that two fences reach stays outside both, and so does a driver whose net reaches another fence
dict for {inst groups} $reached {
  if {[llength [lsort -unique $groups]] == 1} {
    [lindex $groups 0] addInst $inst
  }
}
set moved 1
while {$moved} {
  set moved 0
  foreach fence $fences {
    set group [lindex $fence 1]
    foreach inst [$group getInsts] {
      set crossing 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
          continue
        }
        foreach other [$net getITerms] {
          set other_group [[$other getInst] getGroup]
          if {$other_group ne "NULL" && $other_group ne $group} {
            set crossing 1
          }
        }
      }
      if {$crossing} {
        $group removeInst $inst
        set moved 1
      }
    }
  }
}

set report [open $out/reports/5_1_fences.rpt w]
puts $report "tie cells beside the macros: $tie_count"
foreach fence $fences {
  lassign $fence name group lx ux
  set flops 0
  set area 0
  foreach inst [$group getInsts] {
    incr flops [[$inst getMaster] isSequential]
    set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
  }
  set fence_area [expr {double($ux - $lx) * ([$core yMax] - $fence_ly)}]
  puts $report [format "%-13s x %7.3f to %7.3f  %4d cells  %4d flops  %5.1f %% of the fence" $name \
    [expr {$lx / double($dbu)}] [expr {$ux / double($dbu)}] [llength [$group getInsts]] $flops [expr {100 * $area / $fence_area}]]
}
close $report

