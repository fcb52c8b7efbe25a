read_db $::env(BUILD_DIR)/5_2_route.odb
source flow/corners.tcl
source flow/checks.tcl
file mkdir $build/reports

# The round is judged in the functional mode, which sign-off times at both corners. Shift paths
# differ only in their hold, which the flow's own mode repaired before routing, and the final
# report checks again. A level that leaves hold to this round (ECO_HOLD_REPAIR=1) is judged in the
# flow's own mode, which times the shift paths too.
set ::clock_tree_built 1
set hold_here [expr {[info exists ::env(ECO_HOLD_REPAIR)] && $::env(ECO_HOLD_REPAIR)}]
set ::env(SIGNOFF_MODE) [expr {$hold_here ? "flow" : "func"}]
read_sdc constraints/$design.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# EXTRACTED TIMING
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "eco: routed, setup %.1f ps, hold %.1f ps" $setup $hold]

# CLOCK RESIZES
# CLOCK_RESIZES entries (see flow/clock_resize.tcl) give a tree buffer another cell, on the routed
# tree, ahead of the repair, which then sees the new clock arrivals. The wires of its two nets are
# taken off, and the router lays them again. It evens out branches that the tree builder leaves
# within its skew target but built of unlike cells, where the extracted routes show the difference.
set resized_nets {}
if {[info exists ::env(CLOCK_RESIZES)] && $::env(CLOCK_RESIZES) ne ""} {
    source flow/clock_resize.tcl
    foreach {pin levels expected fanout cell} $::env(CLOCK_RESIZES) {
        set buffer [clock_resize_buffer $pin $levels $expected $fanout]
        set old [[$buffer getMaster] getName]
        set before [get_property [get_pins $pin] arrival_max_rise]
        replace_cell [get_cells [$buffer getName]] $cell
        lappend resized_nets [[$buffer findITerm A] getNet] [[$buffer findITerm Y] getNet]
        puts [format "eco: %s, %d levels above %s, %s driving %d to %s: the pin's arrival %.1f to %.1f ps" \
            [$buffer getName] $levels $pin $old $fanout $cell $before [get_property [get_pins $pin] arrival_max_rise]]
    }
}

# REPAIR
# Only a routed database that misses gets the round, or one whose setup lies under the level's
# ECO_SETUP_TARGET (ps): repair on extracted parasitics, then the router mends the touched nets from
# what is left of their wires.
set target 0
if {[info exists ::env(ECO_SETUP_TARGET)] && $::env(ECO_SETUP_TARGET) ne ""} {
    set target $::env(ECO_SETUP_TARGET)
}
set hold_margin $::env(HOLD_MARGIN)
set hold_target [expr {$hold_here ? $hold_margin : 0}]
if {$setup < $target || $hold < $hold_target || [llength $resized_nets]} {
    global_route -start_incremental
    foreach net [lsort -unique $resized_nets] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    # AREA_PER_PERIOD lets the repair spend more area for a share of the period than it would.
    if {[info exists ::env(AREA_PER_PERIOD)] && $::env(AREA_PER_PERIOD) ne ""} {
        set_opt_config -area_per_period $::env(AREA_PER_PERIOD)
    }
    if {$setup < $target} {
        repair_timing -setup -setup_margin [expr {max(5, $target)}] -skip_pin_swap
    } elseif {$setup < 0} {
        repair_timing -setup -setup_margin 5 -skip_pin_swap
    }
    if {[worst_slack -min] < $hold_target} {
        repair_hold $hold_margin
    }
    detailed_placement
    check_placement -verbose
    check_supply
    global_route -end_incremental
    detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1 -droute_end_iter 16 \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)

    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    puts [format "eco: repaired, setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
}

write_db $build/5_3_eco.odb
