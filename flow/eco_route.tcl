source flow/common.tcl
set out $::env(ECO_OUT)
lassign [split $::env(ECO_LAYERS) -] bottom_layer top_layer

# SCRATCH DESIGN
# A session of its own, read from the patched DEF, in which only the touched nets can be routed.
# The router moves the wires of neighbouring nets and clock trunks to make way, whatever their
# wire type or dont_touch flag, so every other net is made special here, with its wires as special
# shapes that the router must route around. Only the touched nets' new wires leave this session.
read_def $out/eco/patched.def
set block [ord::get_db_block]

set touched {}
set channel [open $out/eco/nets.txt]
foreach name [split [string trim [read $channel]] \n] {
    dict set touched $name 1
}
close $channel

set held 0
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                # A via shape is the via's outline; its origin lies that far inside.
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                set box [$via getBBox]
                odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] \
                    [expr {[$shape yMin] - [$box yMin]}] NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] \
                    [$shape yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "eco: $held nets held, [dict size $touched] to route on $bottom_layer to $top_layer"

# ROUTE
set_routing_layers -signal $bottom_layer-$top_layer
global_route -allow_congestion -verbose
detailed_route -output_drc $out/eco/route_drc.rpt -verbose 1 -droute_end_iter 16 \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

set channel [open $out/eco/route_drc.rpt]
set text [read $channel]
close $channel
if {[string trim $text] ne ""} {
    puts "eco: the router left [regexp -all -line {violation type} $text] violations, listed in $out/eco/route_drc.rpt"
    exit 1
}

# NEW WIRES
# Written by name, as the wire decoder gives them, for eco_splice.tcl to lay into the patched
# database. A point or via carries the number by which later branches refer to it.
set ops {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE}
set channel [open $out/eco/wires.txt w]
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            puts "eco: net $name was not routed"
            exit 1
        }
        continue
    }
    set wire {}
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {[set op [lindex $ops [$decoder next]]] ne "END_DECODE"} {
        switch -- $op {
            PATH { lappend wire [list path [[$decoder getLayer] getName] [$decoder getWireType]] }
            JUNCTION {
                lappend wire [list junction [$decoder getJunctionValue] [[$decoder getLayer] getName] \
                    [$decoder getWireType]]
            }
            POINT { lappend wire [list point {*}[$decoder getPoint] [$decoder getJunctionId]] }
            POINT_EXT { lappend wire [list point_ext {*}[$decoder getPoint_ext] [$decoder getJunctionId]] }
            TECH_VIA { lappend wire [list tech_via [[$decoder getTechVia] getName] [$decoder getJunctionId]] }
            VIA { lappend wire [list via [[$decoder getVia] getName] [$decoder getJunctionId]] }
            RECT { lappend wire [list rect {*}[$decoder getRect]] }
            ITERM - BTERM {}
            default {
                puts "eco: net $name has a wire step ($op) that eco_splice.tcl does not copy"
                exit 1
            }
        }
    }
    puts $channel [list $name $wire]
}
close $channel
puts "eco: routed [dict size $touched] nets"
