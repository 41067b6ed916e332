source flow/setup.tcl
load_stage 5_2_place.odb

# M8 and M9 carry the supplies only
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Five rounds of congestion repair locate the overflow in minutes. Thirty
# had not finished after 95 minutes, at a round every five to ten.
global_route -allow_congestion -verbose -congestion_iterations 5 \
  -congestion_report_file $out/reports/6_grt_congestion.rpt

write_db $out/6_grt.odb
