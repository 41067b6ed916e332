source flow/setup.tcl
read_db $out/9_final.odb
set ::clock_tree_built 1
foreach file $::env(MODE_SDC) {
  read_sdc $file
}
read_spef $out/9_final.spef
write_sdc -no_timestamp $out/views/${design}_$::env(MODE).sdc
