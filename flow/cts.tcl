read_db $::env(BUILD_DIR)/3_scan.odb
source flow/corners.tcl
source flow/checks.tcl
file mkdir $build/reports

read_sdc_strict constraints/$design.sdc
source $platform/setRC.tcl
if {[info exists ::env(SIGNAL_WIRE_LAYER)] && $::env(SIGNAL_WIRE_LAYER) ne ""} {
    set_wire_rc -signal -layer $::env(SIGNAL_WIRE_LAYER)
}
# The platform's clock wire is a lower layer's; the tree is estimated on M5.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# FENCES
# The station fences have served placement. The tree builder keeps its buffers out of a fence that
# they don't belong to, and put a station's leaf buffers 110 um away in a free channel, so the
# fences go before the tree. The stations' cells stay where placement left them.
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] { $group removeInst $inst }
        odb::dbGroup_destroy $group
    }
    puts "clock tree: fence [$region getName] removed"
    odb::dbRegion_destroy $region
}

# SRAM CLOCK PINS
# The tree builder gives the SRAMs a macro tree of their own, which clocks them well before the
# registers and costs hold buffers. Their clock pins come off before the tree, and each SRAM then
# gets a buffer of its own beside the nearest leaf buffer of the register tree, on that buffer's
# input. An SRAM's clock pin loads as much as 50 flops, too much to share a leaf with them.
# Partitions at the top stay on the tree, which balances their insertion delay from their views.
set sram_pins {}
foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq "clk" && [$iterm getNet] ne "NULL"} {
            lappend sram_pins [list $iterm [[$iterm getNet] getName]]
            $iterm disconnect
        }
    }
}

# SPARE FLOPS
# The spare flops join the tree once it is built, each on the nearest leaf of an ungated branch of
# its clock, so that the tree is built as without them. As sinks of the tree builder, the 40 spare
# flops of the response, spread over it on the spares' grid, changed its leaves from about 28
# registers to about 15: 286 tree buffers against 210 (run r12). A spare flop farther than
# SPARE_LEAF_REACH (um) from every register on an ungated branch of its clock stays a sink of the
# tree builder, which gives it a leaf: joined to a far leaf, the top's spare flops were clocked up
# to 70 ps after the registers (run r12).
set spare_reach [expr {[info exists ::env(SPARE_LEAF_REACH)] && $::env(SPARE_LEAF_REACH) ne "" ?
    [ord::microns_to_dbu $::env(SPARE_LEAF_REACH)] : -1}]
set ungated {}
if {$spare_reach >= 0} {
    foreach inst [$block getInsts] {
        if {[regexp {^spare_g[0-9]+_flop$} [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![llength [[$iterm getNet] getBTerms]]} continue
        lappend ungated [list [[$iterm getNet] getName] {*}[$inst getLocation]]
    }
}
set spare_pins {}
set spare_sinks 0
foreach inst [$block getInsts] {
    if {![regexp {^spare_g[0-9]+_flop$} [$inst getName]]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set root [[$iterm getNet] getName]
    if {$spare_reach >= 0} {
        lassign [$inst getLocation] x y
        set near 0
        foreach flop $ungated {
            lassign $flop net fx fy
            if {$net eq $root && abs($fx - $x) + abs($fy - $y) <= $spare_reach} {
                set near 1
                break
            }
        }
        if {!$near} {
            incr spare_sinks
            continue
        }
    }
    lappend spare_pins [list $iterm $root]
    $iterm disconnect
}
if {$spare_reach >= 0} {
    puts "clock tree: $spare_sinks spare flops farther than $::env(SPARE_LEAF_REACH) um from an ungated register stay sinks"
}

# CLOCK TREE
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
if {[info exists ::env(CTS_BUFFERS)] && $::env(CTS_BUFFERS) ne ""} {
    set tree_buffers $::env(CTS_BUFFERS)
}
set_cts_config -root_buf BUFx12_ASAP7_75t_L -buf_list $tree_buffers
clock_tree_synthesis -max_skew 20
set_propagated_clock [all_clocks]

# SRAMS ON THE REGISTER TREE
# The net at the root of a tree net, through buffers and inverters, and the inversions on the way.
proc tree_root {net} {
    set inversions 0
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} break
        set cell [[$driver getInst] getMaster]
        if {![regexp {^(BUF|INV|CKINV)} [$cell getName]]} break
        if {[string match *INV* [$cell getName]]} { incr inversions }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} break
    }
    list [$net getName] $inversions
}

# Leaf nets: those whose buffer drives flop clock pins.
set leaves {}
foreach net [$block getNets] {
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]
            && [[$iterm getMTerm] getName] eq "CLK"} {
            incr registers
        }
    }
    if {!$registers || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    lappend leaves [list $net $driver {*}[tree_root $net]]
}

foreach pin $sram_pins {
    lassign $pin iterm root
    lassign [$iterm getAvgXY] found x y
    set best ""
    foreach leaf $leaves {
        lassign $leaf net driver leaf_root inversions
        if {$leaf_root ne $root || $inversions % 2} continue
        lassign [$driver getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $net $distance $driver]
        }
    }
    if {$best eq ""} {
        error "clock tree: no leaf of $root for [[$iterm getInst] getName]"
    }
    lassign $best leaf_net distance leaf_driver
    set name [string map {\\ "" [ _ ] _ . _} [[$iterm getInst] getName]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] clkbuf_$name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[$leaf_driver findITerm A] getNet]
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    puts "clock tree: [[$iterm getInst] getName] beside [$leaf_driver getName],\
        [format %.1f [ord::dbu_to_microns $distance]] um away"
}
foreach pin $spare_pins {
    lassign $pin iterm root
    lassign [$iterm getAvgXY] found x y
    set best ""
    foreach leaf $leaves {
        lassign $leaf net driver leaf_root inversions
        if {$leaf_root ne $root || $inversions % 2} continue
        lassign [$driver getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $net $distance $driver]
        }
    }
    if {$best eq ""} {
        error "clock tree: no ungated leaf of $root for [[$iterm getInst] getName]"
    }
    $iterm connect [lindex $best 0]
}
if {[llength $spare_pins]} {
    puts "clock tree: [llength $spare_pins] spare flops on the nearest ungated leaves"
}

# CLOCK DELAYS
# CLOCK_DELAYS pairs a clock pin with a delay cell put in front of it, so that the registers behind
# it are clocked a little later than the tree balances them.
if {[info exists ::env(CLOCK_DELAYS)] && $::env(CLOCK_DELAYS) ne ""} {
    foreach {pin cell} $::env(CLOCK_DELAYS) {
        set name [string map {/ _} $pin]
        insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -buffer_name clkdelay_$name \
            -net_name clkdelay_$name
        puts "clock tree: $cell in front of $pin"
    }
}
detailed_placement
check_placement -verbose

# PORT BUDGETS
# The budgets count from the registers' mean clock arrival, which the SDC finds once the tree is
# built.
set ::clock_tree_built 1
source constraints/$design.sdc
estimate_parasitics -placement
report_clock_latency -include_internal_latency > $build/reports/cts_latency.rpt

# TREE REPAIR
# CTS_TREE_REPAIR=1 evens out the built tree against the data paths' worst slack, with the port
# budgets in place.
if {[info exists ::env(CTS_TREE_REPAIR)] && $::env(CTS_TREE_REPAIR)} {
    repair_clock_tree
    report_clock_latency -include_internal_latency > $build/reports/cts_latency_repaired.rpt
}

# REPAIR
# Hold is repaired at FF with the level's margin over the 8 ps uncertainty.
set hold_margin $::env(HOLD_MARGIN)
repair_design
# The setup repair pads hold too, as it finishes. CTS_SETUP_HOLD_CELLS=1 frees the delay cells for it,
# as for the hold repair, which would otherwise find that padding done with BUFx2 and BUFx4.
set setup_hold_cells [expr {[info exists ::env(CTS_SETUP_HOLD_CELLS)] && $::env(CTS_SETUP_HOLD_CELLS)}]
if {$setup_hold_cells} {
    unset_dont_use $::env(HOLD_CELLS)
}
repair_timing -setup
if {$setup_hold_cells} {
    set_dont_use $::env(HOLD_CELLS)
}
# At the top, the gated branches reach their registers up to 30 ps after the ungated ones at FF,
# though the tree is balanced at SS: the west inputs and scan links across branches take about
# 10,000 hold buffers, over the repair's default cap of a fifth of the cells.
# CTS_HOLD_REPAIR=0 leaves hold to the repair on the global routes.
if {![info exists ::env(CTS_HOLD_REPAIR)] || $::env(CTS_HOLD_REPAIR)} {
    repair_hold $hold_margin -max_buffer_percent 40
}
detailed_placement
check_placement -verbose
check_supply

set stage cts
estimate_parasitics -placement
source flow/report.tcl
source flow/report_corners.tcl

write_db $build/4_cts.odb
write_def $build/4_cts.def
