source flow/setup.tcl
load_stage 2_floorplan.odb

source $::env(PDN_TCL)

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $out/reports/3_pdn_$net.rpt
}
write_db $out/3_pdn.odb
