# a pin belongs to a fence if its cell is a member, or if it is a macro or port pin over the fence
# or its keep-outs
proc fence_boxes {} {
  set block [ord::get_db_block]
  set reach [expr {round(($::env(HALO) + 0.2) * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach group [$block getGroups] {
    foreach box [[$group getRegion] getBoundaries] {
      lappend boxes [list $group [expr {[$box xMin] - $reach}] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]
    }
  }
  return $boxes
}

proc fence_of_box {box boxes} {
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach entry $boxes {
    lassign $entry group lx ly ux uy
    if {$x >= $lx && $x <= $ux && $y >= $ly} {
      return $group
    }
  }
  return NULL
}

proc fence_of_pin {term boxes} {
  if {[string match *dbBTerm* $term]} {
    return [fence_of_box [$term getBBox] $boxes]
  }
  set inst [$term getInst]
  if {[[$inst getMaster] isBlock]} {
    return [fence_of_box [$term getBBox] $boxes]
  }
  return [$inst getGroup]
}

proc net_fences {net boxes {skip NULL}} {
  set fences {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    if {[string match *dbITerm* $term] && [$term getInst] eq $skip} {
      continue
    }
    set fence [fence_of_pin $term $boxes]
    if {$fence ne "NULL"} {
      lappend fences $fence
    }
  }
  return [lsort -unique $fences]
}

proc instance_set {} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set found $inst 1
  }
  return $found
}

# a cell made in this stage (not in known) joins a fence when all its loads are in it and no pin on
# its nets is in another one, and a clock buffer needs only its loads there, so that each leaf of the
# tree sits beside its registers
proc join_fences {known} {
  set block [ord::get_db_block]
  set boxes [fence_boxes]
  set joined 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[dict exists $known $inst] || [$inst getGroup] ne "NULL" || [$inst isFixed] || [$master isBlock]
          || [$master getType] ne "CORE"} {
        continue
      }
      set fences {}
      set loads_inside 1
      set clock 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal] && [is_clock_net $net]} {
          set clock 1
        }
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || ($clock && [$iterm isInputSignal])} {
          continue
        }
        lappend fences {*}[net_fences $net $boxes $inst]
        if {[$iterm isOutputSignal]} {
          foreach load [concat [$net getITerms] [$net getBTerms]] {
            if {$load ne $iterm && [fence_of_pin $load $boxes] eq "NULL"} {
              set loads_inside 0
            }
          }
        }
      }
      set fences [lsort -unique $fences]
      if {$loads_inside && [llength $fences] == 1} {
        [lindex $fences 0] addInst $inst
        incr joined
        set changed 1
      }
    }
  }
  return $joined
}

proc is_clock_net {net} {
  if {[$net getSigType] eq "CLOCK"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc crossing_nets {} {
  set boxes [fence_boxes]
  set crossing {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [llength [net_fences $net $boxes]] > 1} {
      lappend crossing $net
    }
  }
  return $crossing
}

# a net whose pins belong to two fences can only be routed round the regfiles, so the loads in each
# fence but the driver's (or the one with most loads) get a buffer below their fence
proc split_crossing_nets {buffer_cell} {
  set block [ord::get_db_block]
  set boxes [fence_boxes]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set halo [expr {round($::env(HALO) * [$block getDbUnitsPerMicron])}]
  set inserted 0
  foreach net [crossing_nets] {
    if {[is_clock_net $net]} {
      continue
    }
    set driver_fence NULL
    set loads [dict create]
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      set fence [fence_of_pin $term $boxes]
      set is_driver [expr {[string match *dbBTerm* $term] ? [$term getIoType] eq "INPUT" : [$term isOutputSignal]}]
      if {$is_driver} {
        set driver_fence $fence
      } elseif {$fence ne "NULL"} {
        dict lappend loads $fence $term
      }
    }
    if {$driver_fence eq "NULL"} {
      set largest 0
      dict for {fence terms} $loads {
        if {[llength $terms] > $largest} {
          set largest [llength $terms]
          set driver_fence $fence
        }
      }
    }
    dict for {fence terms} $loads {
      if {$fence eq $driver_fence} {
        continue
      }
      set box [lindex [[$fence getRegion] getBoundaries] 0]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
      set y [expr {([$box yMin] - $halo - 2 * $row_height) / double([$block getDbUnitsPerMicron])}]
      set pins {}
      foreach term $terms {
        if {[string match *dbBTerm* $term]} {
          lappend pins [get_ports [$term getName]]
        } else {
          lappend pins [sta::find_pin [[$term getInst] getName]/[[$term getMTerm] getName]]
        }
      }
      insert_buffer -buffer_cell $buffer_cell -net [sta::find_net [$net getName]] -load_pins $pins \
        -location [list $x $y] -buffer_name fence_buffer -net_name fence_net
      incr inserted
    }
  }
  return $inserted
}

# the band of the regfiles holds only macros, keep-outs and fences, so a cell left there that belongs
# to no fence is moved just below the band, because the legalizer's search ends about 27 um away
proc evict_from_fences {} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set halo [expr {round($::env(HALO) * [$block getDbUnitsPerMicron])}]
  set band [[$block getCoreArea] yMax]
  foreach group [$block getGroups] {
    set band [expr {min($band, [[lindex [[$group getRegion] getBoundaries] 0] yMin])}]
  }
  set evicted 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    if {[[$inst getBBox] yMax] > $band} {
      $inst setLocation [[$inst getBBox] xMin] [expr {$band - $halo - 2 * $row_height}]
      incr evicted
    }
  }
  return $evicted
}
