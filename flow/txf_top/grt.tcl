source flow/corners.tcl
source flow/txf_top/stage_report.tcl
load_stage 7_cts.odb

# M6 is the only east-west layer over the partitions, and M8 and M9 carry the supplies. Over the
# partitions M6 and M7 hold no pins, so they are derated by 5% only. The clock nets keep to the
# layers named by CLOCK_LAYERS.
set_routing_layers -signal M2-M7 -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.05

# M5 belongs to the partitions. The top reads them without their M5 obstructions, which would
# make the global router count too few M6 tracks, so M5 is obstructed over each partition here
# and in the detailed-routing stage.
source flow/txf_top/partitions.tcl
obstruct_partition_m5

# The trunk and the tree to the taps keep their double width and spacing here, as the detailed
# router will build them, so that the clock's latency read on global-route parasitics is the routed
# one. While the band overflowed, the global router dropped the rule of one congested clock net
# after each set of 15 rounds and started again (GRT-0273, runs/txf_top_grt_8.rst), so every rule
# was taken off; with the words at fixed rows the band routes without overflow.
set block [ord::get_db_block]

# Pin access first, as the detailed router will see it.
pin_access
global_route -allow_congestion -congestion_iterations 15 \
  -congestion_report_file $out/reports/8_grt_congestion.rpt -verbose

# There is no repair on global-route parasitics: on this band each repeater that repair_design
# inserts sends the global router over the whole grid again to route it (seen in a stack of the
# running repair), so that it made no visible progress in 18 minutes; a balance of the tree made
# again here with delay buffers moved the partition pins that it had not touched by 60 ps once
# routed. The repairs of the clock-tree stage stand, and the threshold ECO on the routed top
# follows (runs/txf_top_route_2.rst).
constrain_with estimate_parasitics -global_routing
top_stage_report 8_grt
top_path_report 8_grt

# the obstructions are made again by the detailed-routing stage
unobstruct_partition_m5
write_db $out/8_grt.odb
