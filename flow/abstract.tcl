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
