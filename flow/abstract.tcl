source flow/setup.tcl
read_db $out/9_final.odb
file mkdir $out/views
set ::clock_tree_built 1

# views are timed without the inputs' driving cells, because write_timing_model would count
# the clock port's driver into every arc (25 ps) and the top drives each pin with its own cells
rename set_driving_cell set_driving_cell_of_sdc
proc set_driving_cell {args} {}
read_sdc $::env(SDC)
rename set_driving_cell {}
rename set_driving_cell_of_sdc set_driving_cell
read_spef $out/9_final.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $out/views/${design}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out/views/$design.lef
}

# check arcs with the derates
# write_timing_model sets the derates aside, and a derate at the level above scales delay arcs but
# never a check arc. Each input's setup and hold margins are therefore timed again as the model
# forms them, with the derates and without, and flow/view_checks.py puts the derated ones into the
# view. Delay arcs keep the model's late delay without derates, for the level above to derate.

# The model launches every input from no clock, which no clock-based exception matches, so the
# margins are timed from a virtual clock of their own. Its input delays, a long way late for setup
# and early for hold, put these paths ahead of those of the constraints in every path group.
set periods [lmap clock [all_clocks] {get_property $clock period}]
set offset [expr {2 * [tcl::mathfunc::max {*}$periods]}]
create_clock -name view_inputs -period [lindex $periods 0]
set_input_delay -add_delay -clock view_inputs -max $offset [all_inputs -no_clocks]
set_input_delay -add_delay -clock view_inputs -min [expr {-$offset}] [all_inputs -no_clocks]

proc check_margins {} {
  set margins {}
  foreach port [all_inputs -no_clocks] {
    foreach rf {rise fall} {
      foreach end [find_timing_paths -${rf}_from $port -path_delay min_max -group_path_count 100 -endpoint_path_count 1] {
        if {[$end is_output_delay] || [$end target_clk] eq "NULL"
            || [get_property $end startpoint_clock] ne [get_clocks view_inputs]} {
          continue
        }
        set path [$end path]
        set data [expr {[$path arrival] - [[lindex [get_property $end points] 0] arrival]}]
        set clock [$end target_clk_delay]
        if {[$end min_max] eq "max"} {
          set check setup
          set margin [expr {$data - $clock + [$end margin]}]
        } else {
          set check hold
          set margin [expr {$clock - $data + [$end margin]}]
        }
        set edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rising" : "falling"}]
        foreach source [get_property [$end target_clk] sources] {
          set key [list [get_full_name $port] [get_full_name $source] ${check}_$edge $rf]
          if {![dict exists $margins $key] || $margin > [dict get $margins $key]} {
            dict set margins $key $margin
          }
        }
      }
    }
  }
  return $margins
}

set derated [check_margins]
unset_timing_derate
set plain [check_margins]
set table [open $out/views/${design}_${corner}_checks.csv w]
puts $table "pin,related_pin,timing_type,transition,plain,derated"
dict for {key margin} $derated {
  puts $table [format "%s,%.5f,%.5f" [join $key ,] [sta::time_sta_ui [dict get $plain $key]] [sta::time_sta_ui $margin]]
}
close $table
