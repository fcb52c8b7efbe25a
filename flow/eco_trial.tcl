read_db $::env(BUILD_DIR)/6_final.odb
source flow/corners.tcl
set block [ord::get_db_block]
set out $::env(ECO_PATCH_OUT)
set top_layer [lindex [split $::env(ECO_LAYERS) -] 1]

# A spare may lie 20 um away, so the gate that it replaces needs setup slack in hand.
set reach 20.0
set slack_floor 100.0
set hold_floor 10.0

# EXTRACTED TIMING
# The functional mode at SS, as the final report times it.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# SPARES
# Free spares by master: every input on the group's tie net and every output open.
set spares {}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_g\d+)_(\w+)$} [$inst getName] -> group kind]} continue
    if {$kind in {tie flop}} continue
    set free 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "${group}_low")} {
            set free 0
        }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set free 0 }
    }
    if {$free} {
        dict lappend spares [[$inst getMaster] getName] $inst
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Manhattan distance between the cells' centres, in um.
proc distance {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

# Layers that a net's wires use.
set layer_order {}
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} { lappend layer_order [$layer getName] }
}
set top_index [lsearch $layer_order $top_layer]
proc low_wires {net} {
    global layer_order top_index
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 1 }
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set layer [$via getTopLayer]
        } else {
            set layer [$shape getTechLayer]
        }
        if {[lsearch $layer_order [$layer getName]] > $top_index} { return 0 }
    }
    return 1
}

# LANES
# Each lane's result registers: 40 address bits, 3 attribute bits, hit and fault.
set widths {paddr 40 attr 3 hit 1 fault 1}
set lane_of {}
set lane_pins {}
foreach inst [$block getInsts] {
    if {![regexp {^rsp_(paddr|attr|hit|fault)\\?\[(\d+)\\?\]} [$inst getName] -> field bit]} continue
    set lane [expr {$bit / [dict get $widths $field]}]
    set cell [get_cells [string map {\\ \\\\ [ \\[ ] \\]} [$inst getName]]]
    dict lappend lane_pins $lane [get_pins -of_objects $cell -filter "name == D"]
    dict set lane_of [get_full_name $cell] $lane
}
if {![dict size $lane_pins]} {
    error "eco trial: $design has no lane result registers"
}

# CANDIDATES
# A gate of a spare's master whose fan-out ends at its own lane's results alone, with the floors'
# setup and hold slack, and whose nets and the spare's tie net are routed on the ECO's layers only.
proc nets_of {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            if {[$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
        }
    }
    return $nets
}

# Rerouting a net can shorten the wire to its other loads, so each must have hold slack in hand.
proc net_hold {net} {
    set worst 1e9
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set pin [get_pins [string map {\\ \\\\ [ \\[ ] \\]} $name]]
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

set options {}
foreach lane [lsort -integer [dict keys $lane_pins]] {
    set pins [dict get $lane_pins $lane]
    set gates 0
    foreach cell [get_fanin -to $pins -flat -only_cells] {
        set name [get_full_name $cell]
        if {![regexp {^_\d+_$} $name]} continue
        set master [get_property $cell ref_name]
        if {![dict exists $spares $master]} continue
        set output [get_pins -of_objects $cell -filter "direction == output"]
        set ends {}
        foreach end [get_fanout -from $output -flat -endpoints_only] {
            set owner [get_full_name [get_cells -of_objects $end]]
            dict set ends [expr {[dict exists $lane_of $owner] ? [dict get $lane_of $owner] : "other"}] 1
        }
        if {[dict keys $ends] ne [list $lane]} continue
        set slack [get_property $output slack_max]
        if {$slack < $slack_floor} continue
        set gate [$block findInst $name]
        set fit 1
        foreach net [nets_of $gate] {
            if {![low_wires $net] || [net_hold $net] < $hold_floor} { set fit 0 }
        }
        if {!$fit} continue
        incr gates
        foreach spare [dict get $spares $master] {
            set far [distance $gate $spare]
            if {$far > $reach} continue
            if {![low_wires [$block findNet [regsub {_[a-z0-9]+$} [$spare getName] _low]]]} continue
            lappend options [list $far [expr {-$slack}] $lane $gate $spare]
        }
    }
    puts [format "eco trial: lane %2d, %3d gates meet the rules" $lane $gates]
}

# CHOICE
# Nearest pairs first; on equal distance the gate with more slack.
set chosen {}
set taken {}
foreach option [lsort -real -index 0 [lsort -real -index 1 $options]] {
    lassign $option far negative lane gate spare
    if {[dict exists $chosen $lane] || [dict exists $taken [$spare getName]]} continue
    dict set chosen $lane [list $gate $spare $far [expr {-$negative}]]
    dict set taken [$spare getName] 1
}
set missing {}
foreach lane [lsort -integer [dict keys $lane_pins]] {
    if {![dict exists $chosen $lane]} { lappend missing $lane }
}
if {[llength $missing]} {
    error "eco trial: no gate and spare within $reach um for lanes $missing"
}

# PATCH
set channel [open $out w]
puts $channel "# Generated by make eco-trial-patch (flow/eco_trial.tcl) from $build/6_final.odb."
puts $channel "# One gate of each lane's result logic, rebuilt from a spare of its master $reach um away at most."
puts $channel "# The gate keeps its inputs and loses its output."
foreach lane [lsort -integer [dict keys $chosen]] {
    lassign [dict get $chosen $lane] gate spare far slack
    set master [[$gate getMaster] getName]
    puts $channel ""
    puts $channel [format "# lane %d: %s, setup slack %.1f ps, spare %.2f um away" $lane [$gate getName] $slack $far]
    puts $channel "use [$spare getName] $master"
    set output ""
    foreach iterm [$gate getITerms] {
        if {[$iterm isOutputSignal]} { set output $iterm }
    }
    puts $channel "disconnect [$gate getName] [[$output getMTerm] getName]"
    foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            puts $channel "connect [$spare getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]"
        }
    }
    puts [format "eco trial: lane %2d %-8s %-20s slack %6.1f ps  %-18s %5.2f um" $lane [$gate getName] $master $slack \
        [$spare getName] $far]
}
close $channel
puts "eco trial: wrote $out"
