# Hold repair by delay cells on the pins of failing paths, for a routed top whose extraction is
# loaded. A delay cell goes on the latest input pin of each path under the margin whose own setup
# at SS has room for it, and delays that pin alone: the largest of the five whose delay at SS
# (about 90, 67, 50, 35 and 20 ps at 1.5 fF) leaves 20 ps or more of that room. This is the method
# of the ECO stage's repair (flow/txf_top/eco_repair.tcl), as a procedure for the last stage.
# A path whose data pins have no room keeps its slack. Returns the number of delay cells inserted.
proc hold_delay_repair {hold_margin port_hold_margin rounds} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set hold_cells {HB4xp67_ASAP7_75t_R 110 HB3xp67_ASAP7_75t_R 90 HB2xp67_ASAP7_75t_R 70 HB1xp67_ASAP7_75t_R 55 BUFx2_ASAP7_75t_R 40}
  unset_dont_use [get_lib_cells */HB*]
  set delay_cells 0
  for {set round 0} {$round < $rounds} {incr round} {
    # the paths first: a slack query drops the path ends of the last search
    set paths {}
    foreach scene {ff ss} {
      foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count 5000 -endpoint_path_count 1 -slack_max $port_hold_margin] {
        set from_port [get_property [get_property $path_end startpoint] is_port]
        if {!$from_port && [sta::time_sta_ui [$path_end slack]] >= $hold_margin} {
          continue
        }
        # the data pins only, from the endpoint back to the pin after the startpoint: the path's
        # pins also run through the clock network to its startpoint, and a delay cell there would
        # move the clock of every register behind it
        set pins [[$path_end path] pins]
        set names [lmap pin $pins {get_full_name $pin}]
        set start [lsearch -exact $names [get_full_name [get_property $path_end startpoint]]]
        set end [lsearch -exact $names [get_full_name [get_property $path_end endpoint]]]
        if {$start < 0 || $end < 0} {
          error "hold repair: startpoint or endpoint not on its path"
        }
        if {$start < $end} {
          lappend paths [lreverse [lrange $pins [expr {$start + 1}] $end]]
        } else {
          lappend paths [lrange $pins $end [expr {$start - 1}]]
        }
      }
    }
    set endpoints [llength $paths]
    set targets [dict create]
    foreach path $paths {
      foreach pin $path {
        if {[get_property $pin direction] ne "input" || [string match */CLK [get_full_name $pin]]
            || [sta::sta_to_db_pin $pin] eq "NULL"} {
          continue
        }
        set setup_slack [get_property $pin slack_max]
        set chosen ""
        foreach {cell room} $hold_cells {
          if {$setup_slack ne "" && $setup_slack >= $room} {
            set chosen $cell
            break
          }
        }
        if {$chosen ne ""} {
          dict set targets [get_full_name $pin] [list $pin $chosen]
          break
        }
      }
    }
    dict for {name target} $targets {
      lassign $target pin hold_cell
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      insert_buffer -buffer_cell $hold_cell -net [get_nets -of_objects $pin] -load_pins [list $pin] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name final_hold_delay -net_name final_hold_delay_net
    }
    incr delay_cells [dict size $targets]
    puts [format "final hold round %d: %d paths under %.1f ps of hold (%.1f from ports), %d delay cells" $round $endpoints $hold_margin $port_hold_margin [dict size $targets]]
    if {[dict size $targets] == 0} {
      break
    }
  }
  set_dont_use $::env(DONT_USE)
  return $delay_cells
}
