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

# HOLD RECOVERY
# ECO_HOLD_RECOVERY (ps) takes out the hold buffers that the extracted routes no longer need: the
# repair before routing padded each path on estimated parasitics, and the later stages changed the
# paths. In sign-off's FF extraction of release 1.3's response its hold buffers' paths kept 6.1 to
# 57.9 ps against the 2 ps margin, and 238 of its 1,244 buffers could go with the margin kept (run
# r13). A buffer goes when its path keeps the level's margin and that many ps more without it.
# Buffers are taken most spare first, and each path's slack is read again after every removal, so
# that a chain loses no more than its path can give. The wires of the joined nets are taken off for
# the router.
proc recover_hold {margin guard} {
    set block [ord::get_db_block]
    set candidates {}
    foreach inst [get_cells -quiet hold*] {
        set name [get_full_name $inst]
        if {![regexp {^hold\d+$} $name]} continue
        lappend candidates $name
    }
    set removed 0
    set kept 0
    set nets {}
    set ranked {}
    foreach name $candidates {
        set surplus [hold_surplus $name]
        if {$surplus >= $margin + $guard} { lappend ranked [list $surplus $name] }
    }
    foreach entry [lsort -real -decreasing -index 0 $ranked] {
        set name [lindex $entry 1]
        if {[hold_surplus $name] < $margin + $guard} continue
        set inst [$block findInst $name]
        set joined {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend joined [$net getName] }
        }
        # The repair keeps a buffer that joins a port to another port or to a constrained pin.
        remove_buffers [list [get_cells $name]]
        if {[$block findInst $name] ne "NULL"} {
            incr kept
            continue
        }
        lappend nets {*}$joined
        incr removed
    }
    foreach name [lsort -unique $nets] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts [format "eco: hold recovery, %d of %d hold buffers taken out, %d that the resizer keeps left in" \
        $removed [llength $candidates] $kept]
    return $removed
}

# The hold slack that a hold buffer's worst path would keep without it: that path's slack less the
# buffer's delay on it, at the corner where it binds.
proc hold_surplus {name} {
    set out [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set in [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    set path_ends [find_timing_paths -through $out -path_delay min -group_path_count 1]
    if {[llength $path_ends] == 0} { return -1e9 }
    set path_end [lindex $path_ends 0]
    set from ""
    set to ""
    foreach point [$path_end points] {
        set pin [$point pin]
        if {[get_full_name $pin] eq [get_full_name $in]} { set from [$point arrival] }
        if {[get_full_name $pin] eq [get_full_name $out]} { set to [$point arrival] }
    }
    if {$from eq "" || $to eq ""} {
        error "recover_hold: the worst path through $name does not pass both its pins"
    }
    expr {([$path_end slack] - ($to - $from)) * 1e12}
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
set recovery [expr {[info exists ::env(ECO_HOLD_RECOVERY)] && $::env(ECO_HOLD_RECOVERY) ne "" ? $::env(ECO_HOLD_RECOVERY) : ""}]
if {$setup < $target || $hold < $hold_target || [llength $resized_nets] || $recovery ne ""} {
    global_route -start_incremental
    if {$recovery ne ""} {
        recover_hold $hold_margin $recovery
        set setup [worst_slack -max]
        puts [format "eco: after hold recovery, setup %.1f ps, hold %.1f ps" $setup [worst_slack -min]]
    }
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
