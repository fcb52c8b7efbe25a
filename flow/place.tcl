read_db $::env(BUILD_DIR)/2_floorplan.odb
source flow/common.tcl
source flow/checks.tcl
file mkdir $build/reports

# CONSTRAINTS
read_sdc_strict constraints/$design.sdc
source $platform/setRC.tcl
if {[info exists ::env(SIGNAL_WIRE_LAYER)] && $::env(SIGNAL_WIRE_LAYER) ne ""} {
    set_wire_rc -signal -layer $::env(SIGNAL_WIRE_LAYER)
}

# CHECKS
check_macros
check_supply
check_constrained $build/reports/place_unconstrained.rpt

# GLOBAL PLACEMENT
# Repair keeps closing the ends within reach where a few are out of it (at the top, the APB read
# data until its RTL changes), in place of stopping at the worst.
set_opt_config -close_reachable 1

# The scan inputs share one tie-low net until the chains are stitched; buffering it would add a
# cell for every flop that stitching then removes.
set_dont_touch [get_nets scan_tie_low]

# PLACE_BLOCKAGES lists partial blockages (x1 y1 x2 y2 in um, and the most of each box that cells
# may fill, in percent) for global placement alone: legalizing takes them as full blockages.
set blockages {}
foreach {x1 y1 x2 y2 density} [expr {[info exists ::env(PLACE_BLOCKAGES)] ? $::env(PLACE_BLOCKAGES) : ""}] {
    set blockage [odb::dbBlockage_create [ord::get_db_block] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
        [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]]
    $blockage setMaxDensity $density
    lappend blockages $blockage
}

# PLACE_ROUTABILITY=1 has global placement route as it goes, with the global router's layers and
# adjustments, and swell the cells where the routes would overflow.
set routability {}
if {[info exists ::env(PLACE_ROUTABILITY)] && $::env(PLACE_ROUTABILITY)} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
    foreach {layer adjustment} [expr {[info exists ::env(LAYER_ADJUSTMENTS)] ? $::env(LAYER_ADJUSTMENTS) : ""}] {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    set routability -routability_driven
}
global_placement -timing_driven {*}$routability -density $::env(PLACE_DENSITY)
foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
}
if {[file exists flow/place_$design.tcl]} {
    source flow/place_$design.tcl
}

# FENCES
# The station fences have served global placement. Repair and legalizing keep new cells out of a
# fence that doesn't hold them, and put a station's repeaters in the next free channel, so the
# fences go now. The stations' cells stay where global placement left them.
foreach region [[ord::get_db_block] getRegions] {
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] { $group removeInst $inst }
        odb::dbGroup_destroy $group
    }
    puts "placement: fence [$region getName] removed"
    odb::dbRegion_destroy $region
}

# SPARES
# Placed and fixed now, so that legalizing after repair moves the logic out of their way.
source flow/spares.tcl

# REPAIR
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# Repair added cells, whose supply pins must be joined too.
check_supply

# REPORTS
estimate_parasitics -placement
source flow/report.tcl

write_db $build/3_place.odb
write_def $build/3_place.def
write_verilog $build/3_place.v
