read_db $::env(ECO_OUT)/eco/patched.odb
set out $::env(ECO_OUT)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc fail {message} {
    puts "eco: $message"
    exit 1
}

# NEW WIRES
# Each touched net takes the wire that eco_route.tcl found for it; junction numbers of the scratch
# session are mapped to this database's as the points are laid.
set channel [open $out/eco/wires.txt]
set count 0
foreach line [split [string trim [read $channel]] \n] {
    lassign $line name steps
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        fail "no net $name in the patched database"
    }
    if {[$net getWire] ne "NULL"} {
        fail "net $name has a wire already"
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    set junctions {}
    foreach step $steps {
        set arguments [lrange $step 1 end]
        switch -- [lindex $step 0] {
            path {
                lassign $arguments layer type
                $encoder newPath [$tech findLayer $layer] $type
            }
            junction {
                lassign $arguments junction layer type
                $encoder newPath [dict get $junctions $junction] $type
            }
            point {
                lassign $arguments x y junction
                dict set junctions $junction [$encoder addPoint $x $y]
            }
            point_ext {
                lassign $arguments x y extension junction
                dict set junctions $junction [$encoder addPoint $x $y $extension]
            }
            tech_via {
                lassign $arguments via junction
                dict set junctions $junction [$encoder addTechVia [$tech findVia $via]]
            }
            via {
                lassign $arguments via junction
                set block_via [$block findVia $via]
                if {$block_via eq "NULL"} {
                    fail "net $name uses via $via, which the patched database lacks"
                }
                dict set junctions $junction [$encoder addVia $block_via]
            }
            rect { $encoder addRect {*}$arguments }
        }
    }
    $encoder end
    incr count
}
close $channel
puts "eco: laid the wires of $count nets"

# CHECKS
# The router's own checker over the whole layout, as sign-off runs it.
drt::check_drc -output_file $out/eco/drc.rpt
set channel [open $out/eco/drc.rpt]
set text [read $channel]
close $channel
if {[string trim $text] ne ""} {
    fail "the layout has [regexp -all -line {violation type} $text] rule violations, listed in $out/eco/drc.rpt"
}

# VARIANT
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v
puts "eco: wrote $out/6_final.odb, .def and .v"
