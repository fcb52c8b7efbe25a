read_db $::env(BUILD_DIR)/5_1_grt.odb
source flow/corners.tcl
file mkdir $build/reports

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
read_guides $build/5_1_grt.guide

# DETAILED ROUTE
# A route that does not close keeps starting again; ROUTE_HOOK may add a bound of its own.
set route_options {}
if {[info exists ::env(ROUTE_HOOK)] && $::env(ROUTE_HOOK) ne ""} {
    source $::env(ROUTE_HOOK)
}
detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1 -droute_end_iter 16 \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    {*}$route_options

write_db $build/5_2_route.odb
write_def $build/5_2_route.def
