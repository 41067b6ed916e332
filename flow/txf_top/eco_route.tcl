source flow/corners.tcl
source flow/txf_top/stage_report.tcl
source flow/txf_top/partitions.tcl
load_stage 8_eco_slewed.odb

# The repaired top is routed again whole, as in the global-route and detailed-route stages: its
# signal nets have no wires (flow/txf_top/eco_repair.tcl).
set_routing_layers -signal M2-M7 -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.05
obstruct_partition_m5
pin_access
global_route -allow_congestion -congestion_iterations 15 \
  -congestion_report_file $out/reports/8_eco_congestion.rpt -verbose
detailed_route -output_drc $out/reports/8_eco_drc.rpt -droute_end_iter 20 -verbose 1
unobstruct_partition_m5
write_db $out/8_eco.odb
