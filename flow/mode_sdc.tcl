source flow/setup.tcl
set mode $::env(MODE)

# The port delays count from the register nearest the mean clock arrival (at_mean_arrival), which
# the SDC picks from the arrivals at the moment it is read, and write_sdc keeps that register as a
# fixed -reference_pin. The extraction is therefore read first and one corner is loaded, as sign-off
# reads them, so each corner gets a file of its own.
read_db $out/9_final.odb
read_spef $out/9_final.spef
set ::clock_tree_built 1
foreach file $::env(MODE_SDC) {
  read_sdc $file
}

set sdc $out/views/${design}_${mode}_$corner.sdc
write_sdc -no_timestamp $sdc.body
set body [open $sdc.body]
set written [read $body]
close $body
file delete $sdc.body
set handle [open $sdc w]
puts $handle "# $design, mode $mode, corner $corner: port delays from the registers nearest the mean clock arrival at this corner with the final extraction"
puts -nonewline $handle $written
close $handle
