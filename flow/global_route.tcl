read_db $::env(BUILD_DIR)/4_cts.odb
source flow/corners.tcl
source flow/checks.tcl
file mkdir $build/reports

set ::clock_tree_built 1
read_sdc_strict constraints/$design.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# LAYERS
# Clock nets keep to M4 and above, where the SRAMs' clock pins lie.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
if {[info exists ::env(LAYER_ADJUSTMENTS)]} {
    foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

# GLOBAL ROUTE
# An overflow stops the stage here.
file delete $build/reports/grt_congestion.rpt $build/reports/grt_congestion_final.rpt
global_route -congestion_report_file $build/reports/grt_congestion.rpt -verbose
check_overflow $build/reports/grt_congestion.rpt

# REPAIR
if {[info exists ::env(GRT_HOOK)] && $::env(GRT_HOOK) ne ""} {
    source $::env(GRT_HOOK)
}
set hold_margin $::env(HOLD_MARGIN)
estimate_parasitics -global_routing
repair_design
# SETUP_MARGIN: setup slack (ps) that the repair on the global routes aims to keep in hand.
set setup_margin 0
if {[info exists ::env(SETUP_MARGIN)] && $::env(SETUP_MARGIN) ne ""} {
    set setup_margin $::env(SETUP_MARGIN)
}
repair_timing -setup -setup_margin $setup_margin
# GRT_HOLD_REPAIR=0 leaves hold to the ECO round on extracted parasitics.
if {![info exists ::env(GRT_HOLD_REPAIR)] || $::env(GRT_HOLD_REPAIR)} {
    repair_hold $hold_margin
}
detailed_placement
check_placement -verbose
check_supply

# The repaired cells are routed again from scratch, so the guides match the final placement.
global_route -congestion_report_file $build/reports/grt_congestion_final.rpt -verbose
check_overflow $build/reports/grt_congestion_final.rpt

set stage grt
estimate_parasitics -global_routing
source flow/report.tcl
source flow/report_corners.tcl

write_db $build/5_1_grt.odb
write_def $build/5_1_grt.def
write_guides $build/5_1_grt.guide
