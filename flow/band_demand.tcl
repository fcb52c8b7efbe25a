# Global route of a placed top for the north band's count, with overflow allowed, writing the guides
# and the congestion report that flow/band_demand.py reads. Layers and adjustments as in
# flow/global_route.tcl.
read_db $::env(BAND_DB)
source flow/corners.tcl
source flow/checks.tcl

set ::clock_tree_built 1
read_sdc_strict constraints/$design.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

set out $::env(BAND_OUT)
file mkdir $out

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
if {[info exists ::env(LAYER_ADJUSTMENTS)]} {
    foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

global_route -allow_congestion -congestion_report_file $out/congestion.rpt \
    -guide_file $out/route.guide -verbose
write_def $out/placed.def
