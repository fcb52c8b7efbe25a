read_db $::env(BUILD_DIR)/5_1_grt.odb
source flow/corners.tcl
file mkdir $build/reports

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
read_guides $build/5_1_grt.guide

# DETAILED ROUTE
# A route that does not close keeps starting again: at the top, 13 violations at the response's pins
# stayed through 15 minutes of new starts. Ten minutes bound it; a route that closes, as every
# partition's does within a minute, never reaches the bound, so it repeats exactly.
detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1 \
    -droute_end_iter 16 -droute_time_limit 600 \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)

write_db $build/5_2_route.odb
write_def $build/5_2_route.def
