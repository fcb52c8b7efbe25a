read_db $::env(BUILD_DIR)/3_place.odb
source flow/common.tcl
source flow/checks.tcl
file mkdir $build/reports

read_sdc_strict constraints/$design.sdc
source $platform/setRC.tcl
if {[info exists ::env(SIGNAL_WIRE_LAYER)] && $::env(SIGNAL_WIRE_LAYER) ne ""} {
    set_wire_rc -signal -layer $::env(SIGNAL_WIRE_LAYER)
}

# CLOCK BRANCHES
# A flop's clock root is the port that its clock pin reaches through buffers, inverters and clock
# gates; it is on an ungated branch when no clock gate lies on the way.
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    set gated 0
    set gate ""
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] [expr {!$gated}] $gate]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} break
        set cell [[$driver getInst] getMaster]
        if {[string match ICG* [$cell getName]]} {
            if {!$gated} { set gate [[$driver getInst] getName] }
            set gated 1
            set net [[[$driver getInst] findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} [$cell getName]]} {
            set net [[[$driver getInst] findITerm A] getNet]
        } else {
            break
        }
    }
    return [list "" 0 ""]
}

# DOMAINS
# SCAN_DOMAINS lists clock, first chain and last chain; by default every chain takes clk. Chains
# outside the list belong to partitions and are joined in the netlist.
set chains [llength [get_ports scan_in*]]
if {$chains != [llength [get_ports scan_out*]] || !$chains} {
    error "scan stitch: [llength [get_ports scan_in*]] scan inputs and [llength [get_ports scan_out*]] outputs"
}
set domains [list clk 0 [expr {$chains - 1}]]
if {[info exists ::env(SCAN_DOMAINS)] && $::env(SCAN_DOMAINS) ne ""} {
    set domains $::env(SCAN_DOMAINS)
}

# SCAN FLOPS
# Only SDFH flops are stitched: the flops with an asynchronous clear are of other masters. The
# spare flops are stitched too: they are clocked from clk, on an ungated branch, and their D stays
# tied low.
set block [ord::get_db_block]
set db [ord::get_db]
foreach {clock first last} $domains {
    set flops($clock) {}
}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [clock_root $inst] root free gate
    if {![info exists flops($root)]} {
        error "scan stitch: [$inst getName] is clocked from '$root', which has no chains"
    }
    lassign [$inst getLocation] x y
    lappend flops($root) [list $inst $x $y $free $gate]
}

# ORDER BY LOCATION
# Bands of about 4 um, walked west to east and back. Every chain of a domain but its last takes an
# even number of flops, so that its inversions cancel.
proc snake_order {flops} {
    set band [ord::microns_to_dbu 4.0]
    set ordered {}
    foreach flop $flops {
        lassign $flop inst x y
        set row [expr {$y / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend ordered [list $row $key {*}$flop]
    }
    set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $ordered]] { lrange $item 2 end }]
    if {![info exists ::env(SCAN_ORDER)] || $::env(SCAN_ORDER) ne "gate"} {
        return $ordered
    }

    # With SCAN_ORDER=gate, the flops behind each clock gate follow one another, gates from west to
    # east, so that a chain changes branch a few times only. Between branches the clock skew comes
    # to tens of ps at FF, and every such link of a QN straight into SI needs hold buffers.
    array set counts {}
    array set sums {}
    foreach flop $ordered {
        set gate [lindex $flop 4]
        if {![info exists counts($gate)]} {
            set counts($gate) 0
            set sums($gate) 0
        }
        incr counts($gate)
        incr sums($gate) [lindex $flop 1]
    }
    set ranks {}
    foreach gate [array names counts] {
        lappend ranks [list $gate [expr {$sums($gate) / $counts($gate)}]]
    }
    set rank 0
    foreach item [lsort -integer -index 1 $ranks] {
        set rank_of([lindex $item 0]) [incr rank]
    }
    set grouped {}
    set position 0
    foreach flop $ordered {
        lappend grouped [list $rank_of([lindex $flop 4]) [incr position] $flop]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $grouped]] { lindex $item 2 }]
}

proc can_end {flop} {
    expr {[lindex $flop 3] && ![string match *_sync.first* [[lindex $flop 0] getName]]}
}

# Each domain is first cut into one stretch a chain. Where a stretch holds fewer than two flops that
# can end a chain (at the top, whole stretches of the die are gated), the flops on an ungated branch
# are shared out in their own order instead, two at least to a chain, and the others cut around
# them.
proc cut_chains {flops first last} {
    set count [llength $flops]
    set plan {}
    set taken 0
    for {set chain $first} {$chain <= $last} {incr chain} {
        if {$chain < $last} {
            set length [expr {2 * round(($count - $taken) / (2.0 * ($last - $chain + 1)))}]
        } else {
            set length [expr {$count - $taken}]
        }
        set members [lrange $flops $taken [expr {$taken + $length - 1}]]
        set ends 0
        foreach flop $members { incr ends [can_end $flop] }
        if {$ends < 2} { return {} }
        lappend plan $chain $members
        incr taken $length
    }
    return $plan
}

proc share_ends {flops first last} {
    set ends {}
    set others {}
    foreach flop $flops {
        if {[can_end $flop]} { lappend ends $flop } else { lappend others $flop }
    }
    set count [llength $flops]
    set chain_count [expr {$last - $first + 1}]
    if {[llength $ends] < 2 * $chain_count} {
        error "scan stitch: [llength $ends] flops on an ungated branch for $chain_count chains"
    }
    set plan {}
    set taken 0
    set ends_taken 0
    set others_taken 0
    for {set chain $first} {$chain <= $last} {incr chain} {
        set left [expr {$last - $chain + 1}]
        if {$chain < $last} {
            set length [expr {2 * round(($count - $taken) / (2.0 * $left))}]
            set end_share [expr {([llength $ends] - $ends_taken) / $left}]
        } else {
            set length [expr {$count - $taken}]
            set end_share [expr {[llength $ends] - $ends_taken}]
        }
        set other_share [expr {$length - $end_share}]
        set members [concat [lrange $ends $ends_taken [expr {$ends_taken + $end_share - 1}]] \
            [lrange $others $others_taken [expr {$others_taken + $other_share - 1}]]]
        lappend plan $chain [snake_order $members]
        incr ends_taken $end_share
        incr others_taken $other_share
        incr taken $length
    }
    return $plan
}

set plan {}
foreach {clock first last} $domains {
    set ordered [snake_order $flops($clock)]
    set domain_plan [cut_chains $ordered $first $last]
    if {![llength $domain_plan]} {
        puts "scan stitch: $clock chains share out the flops on ungated branches"
        set domain_plan [share_ends $ordered $first $last]
    }
    lappend plan {*}$domain_plan
}

# CHAINS
# Placement kept the tie-low net of the SI pins untouched; the chains now take its loads.
[$block findNet scan_tie_low] setDoNotTouch 0

proc connect {iterm net} {
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc flop_output {inst} {
    set iterm [$inst findITerm QN]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    }
    return [$iterm getNet]
}

set report [open $build/reports/scan_chains.rpt w]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
foreach {chain members} $plan {

    # The first and the last flop must sit on an ungated branch: take the nearest such flop to
    # each end of the stretch. A synchronizer's first stage never ends a chain, since its input
    # comes from the other clock.
    set free {}
    for {set index 0} {$index < [llength $members]} {incr index} {
        if {[can_end [lindex $members $index]]} { lappend free $index }
    }
    if {[llength $free] < 2} {
        error "scan stitch: chain $chain has [llength $free] flops on an ungated clock branch"
    }
    set head [lindex $members [lindex $free 0]]
    set tail [lindex $members [lindex $free end]]
    set members [lreplace $members [lindex $free end] [lindex $free end]]
    set members [lreplace $members [lindex $free 0] [lindex $free 0]]
    set members [list $head {*}$members $tail]

    # The scan input gets a buffer of its own beside its pin.
    set input [port_net scan_in\[$chain\]]
    set pin_box [[lindex [[$block findBTerm scan_in\[$chain\]] getBPins] 0] getBBox]
    set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
    $buffer setLocation [$pin_box xMin] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    connect [$buffer findITerm A] $input
    set net [odb::dbNet_create $block scan_in_buffered_$chain]
    connect [$buffer findITerm Y] $net

    foreach member $members {
        set inst [lindex $member 0]
        connect [$inst findITerm SI] $net
        set net [flop_output $inst]
        puts $report "$chain [$inst getName]"
    }

    # The output buffer of the port takes the last flop's QN in place of the tie cell. An odd
    # chain inverts once more there, so that every chain shifts out what it took in.
    set output [port_net scan_out\[$chain\]]
    set driver ""
    foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        error "scan stitch: scan_out\[$chain\] is not driven by a buffer"
    }
    if {[llength $members] % 2} {
        $driver swapMaster [$db findMaster INVx2_ASAP7_75t_L]
    }
    connect [$driver findITerm A] $net
    puts "scan stitch: chain $chain, [llength $members] flops, [llength $free] on ungated branches"
}
close $report

# TIE CELLS
# The tie-low net of the SI pins, and the tie cells that drove the scan outputs, are left without
# loads.
foreach net [$block getNets] {
    set loads 0
    set ties {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
            lappend ties [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {[llength $ties] && !$loads && ![llength [$net getBTerms]]} {
        foreach tie $ties { odb::dbInst_destroy $tie }
        odb::dbNet_destroy $net
    }
}
if {[$block findNet scan_tie_low] ne "NULL"} {
    error "scan stitch: scan_tie_low still has loads"
}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
        error "scan stitch: [$inst getName] has an open SI pin"
    }
}

# PORT BUFFERS
# Every switching port gets a buffer of its own, kept from later repair, which otherwise removed or
# rebuilt some of them. An input whose loads are not all buffers, and an output whose driver is
# not a buffer, gets a new one; the buffers that placement put on the others are kept as they are.
# A partition's pin counts as logic, since its own port buffer lies inside it; an SRAM's pin does not.
# An input that reaches a partition's pin gets a strong buffer: behind a small one, the response's
# L2 TLB inputs took a second buffer from repair and missed the top's setup target by 18 ps.
set input_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$bterm getName] in {clk pclk}} continue
    if {[$bterm getIoType] eq "INPUT"} {
        set bare 0
        set loads {}
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[string match fakeram* [$master getName]]} continue
            if {[string match BUF* [$master getName]]} {
                lappend loads [$iterm getInst]
            } else {
                set bare 1
            }
        }
        if {!$bare} {
            foreach load $loads { set_dont_touch [get_cells [$load getName]] }
            continue
        }
        set cell BUFx2_ASAP7_75t_L
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} { set cell BUFx6f_ASAP7_75t_L }
        }
        set buffer [insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] \
            -buffer_name input_buffer]
        set_dont_touch $buffer
        lappend input_buffers $buffer
        puts "scan stitch: buffer on input [$bterm getName]"
    } elseif {[$bterm getIoType] eq "OUTPUT"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || [string match fakeram* [[$driver getMaster] getName]]} continue
        if {[string match BUF* [[$driver getMaster] getName]]} {
            set_dont_touch [get_cells [$driver getName]]
            continue
        }
        set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [$net getName]] \
            -buffer_name output_buffer]
        set_dont_touch $buffer
        puts "scan stitch: buffer on output [$bterm getName]"
    }
}

# Where hundreds of inputs share an edge, their buffers pile up against it and leave the wires no
# room: INPUT_BUFFER_PADDING keeps that many sites free beside each.
if {[info exists ::env(INPUT_BUFFER_PADDING)] && [llength $input_buffers]} {
    set_placement_padding -instances $input_buffers \
        -left $::env(INPUT_BUFFER_PADDING) -right $::env(INPUT_BUFFER_PADDING)
}

# LEGALIZE AND REPAIR
# The SI loads lengthen the QN nets, and scan_en keeps the buffer tree that repair gave it.
detailed_placement
check_placement -verbose
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
check_supply
check_constrained $build/reports/scan_unconstrained.rpt

# SCAN ENABLE TREE
set scan_loads 0
foreach iterm [[$block findNet scan_en] getITerms] { incr scan_loads }
puts "scan stitch: scan_en drives $scan_loads pins directly"
if {$scan_loads > 64} {
    error "scan stitch: scan_en has no buffer tree ($scan_loads loads)"
}

set stage scan
estimate_parasitics -placement
source flow/report.tcl

write_db $build/3_scan.odb
write_def $build/3_scan.def
write_verilog $build/3_scan.v
