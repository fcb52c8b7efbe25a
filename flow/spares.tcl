# SPARE CELLS
# Groups of spare cells on a square grid over the level's rows, placed and fixed (FIXED in the DEF) after global
# placement, so that legalizing moves the logic out of their way. The plan, the mix and the count
# are derived in the specification (Spare cells). Each group is two rows high:
#   spare_gNNN_flop  SDFHx1, spare_gNNN_inv0, spare_gNNN_inv1, spare_gNNN_tie (TIELOx1), spare_gNNN_buf
#   spare_gNNN_and2, spare_gNNN_ao32, spare_gNNN_ao221, spare_gNNN_xor2, spare_gNNN_oai22
# Every input of a group joins the group's tie-low net spare_gNNN_low, and every output is left
# open, but for the flop: its clock pin joins the level's clock port (clk), its scan enable scan_en,
# its scan input the scan flops' tie-low net scan_tie_low, and its scan input and output are then
# stitched into the chains with the level's other scan flops
# (flow/scan_stitch.tcl). The flop is thus on the clock tree and shift-tested, and putting it to use
# needs no clock route. The gates and the net are kept from repair (dont_touch); the flop is not,
# since a dont_touch flop stops the tree builder.
set block [ord::get_db_block]
set db [ord::get_db]

set spare_pitch [expr {[info exists ::env(SPARE_PITCH)] && $::env(SPARE_PITCH) ne "" ? $::env(SPARE_PITCH) : 12.0}]
# How far a group may lie from its grid point, where taps or the rows' ends are in the way.
set spare_reach 4.0

set spare_rows {
    {flop SDFHx1 inv0 INVx1 inv1 INVx1 tie TIELOx1 buf BUFx2}
    {and2 AND2x2 ao32 AO32x1 ao221 AO221x1 xor2 XOR2x2 oai22 OAI22x1}
}

proc spare_master {kind} {
    set master [[ord::get_db] findMaster ${kind}_ASAP7_75t_L]
    if {$master eq "NULL"} {
        error "spares: no master ${kind}_ASAP7_75t_L"
    }
    return $master
}

# Width of each row of a group, in database units.
set spare_widths {}
foreach row $spare_rows {
    set width 0
    foreach {kind cell} $row {
        incr width [[spare_master $cell] getWidth]
    }
    lappend spare_widths $width
}
set group_width [tcl::mathfunc::max {*}$spare_widths]

# ROWS AND WHAT IS FIXED IN THEM
# Each row's segments, by the row's bottom edge; and, for each bottom edge, the spans already taken
# by fixed cells (taps, macros, earlier groups) and by placement blockages.
set site_width 0
set row_height 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    lappend row_segments($y) [list [$box xMin] [$box xMax] [$row getOrient]]
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
}
if {!$site_width} {
    error "spares: $design has no rows"
}
proc taken_add {xmin ymin xmax ymax} {
    global taken row_height row_segments
    foreach y [array names row_segments] {
        if {$y < $ymax && $y + $row_height > $ymin} {
            lappend taken($y) [list $xmin $xmax]
        }
    }
}
# SPARE_CLEARANCE keeps groups that far from the macros. At the bank the SRAMs' pins take the hold
# buffers that their 50 ps of hold needs, and groups beside the pins pushed them away.
set clearance [ord::microns_to_dbu [expr {[info exists ::env(SPARE_CLEARANCE)] && $::env(SPARE_CLEARANCE) ne "" ? $::env(SPARE_CLEARANCE) : 0}]]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {[$inst isBlock] && $clearance} {
        taken_add [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
            [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]
    } elseif {$halo ne "NULL"} {
        taken_add [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
            [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]
    } else {
        taken_add [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    taken_add [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Is [x, x + width) free in the row at y? Returns the row's orientation, or "".
proc span_free {x y width} {
    global row_segments taken
    if {![info exists row_segments($y)]} { return "" }
    set orient ""
    foreach segment $row_segments($y) {
        lassign $segment xmin xmax seg_orient
        if {$x >= $xmin && $x + $width <= $xmax} { set orient $seg_orient }
    }
    if {$orient eq ""} { return "" }
    if {[info exists taken($y)]} {
        foreach span $taken($y) {
            lassign $span xmin xmax
            if {$x < $xmax && $x + $width > $xmin} { return "" }
        }
    }
    return $orient
}

# CLOCK AND SCAN ENABLE
# The nets of the clock and scan-enable ports, which the spare flops join.
proc spare_port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "spares: $name has no port net in [[ord::get_db_block] getName]"
    }
    return [$bterm getNet]
}
set spare_clock [spare_port_net clk]
set spare_scan_en [spare_port_net scan_en]
# Until the chains are stitched, the scan inputs share the other scan flops' tie-low net.
set spare_scan_input [$block findNet scan_tie_low]
if {$spare_scan_input eq "NULL"} {
    error "spares: no net scan_tie_low in $design"
}
# Placement keeps that net from repair; it takes the new loads and is kept so again.
set spare_scan_input_kept [$spare_scan_input isDoNotTouch]
$spare_scan_input setDoNotTouch 0

# GRID
set core [$block getCoreArea]
set pitch [ord::microns_to_dbu $spare_pitch]
set reach [ord::microns_to_dbu $spare_reach]
set row_ys [lsort -integer [array names row_segments]]
set groups 0
set missed {}
for {set gy [expr {[$core yMin] + $pitch / 2}]} {$gy < [$core yMax]} {incr gy $pitch} {
    for {set gx [expr {[$core xMin] + $pitch / 2}]} {$gx < [$core xMax]} {incr gx $pitch} {
        # Candidates by distance from the grid point: the lower row's bottom edge and the group's
        # west edge on the site grid.
        set candidates {}
        foreach y $row_ys {
            set dy [expr {$y + $row_height - $gy}]
            if {abs($dy) > $reach} continue
            set x0 [expr {[$core xMin] + (($gx - $group_width / 2 - [$core xMin]) / $site_width) * $site_width}]
            for {set dx [expr {-($reach / $site_width) * $site_width}]} {$dx <= $reach} {incr dx $site_width} {
                set x [expr {$x0 + $dx}]
                lappend candidates [list [expr {abs($dx) + abs($dy)}] $x $y]
            }
        }
        set placed 0
        foreach candidate [lsort -integer -index 0 $candidates] {
            lassign $candidate distance x y
            set y2 [expr {$y + $row_height}]
            set orients {}
            foreach row_y [list $y $y2] width $spare_widths {
                lappend orients [span_free $x $row_y $width]
            }
            if {"" in $orients} continue
            set name [format spare_g%03d $groups]
            set net [odb::dbNet_create $block ${name}_low]
            set instances {}
            foreach row $spare_rows row_y [list $y $y2] orient $orients {
                set cx $x
                foreach {kind cell} $row {
                    set master [spare_master $cell]
                    set inst [odb::dbInst_create $block $master ${name}_$kind]
                    $inst setOrient $orient
                    $inst setLocation $cx $row_y
                    $inst setPlacementStatus FIRM
                    incr cx [$master getWidth]
                    lappend instances $inst
                }
            }
            foreach inst $instances {
                foreach iterm [$inst getITerms] {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getSigType] in {POWER GROUND}} continue
                    set pin [$mterm getName]
                    if {[string match *_flop [$inst getName]] && $pin eq "CLK"} {
                        $iterm connect $spare_clock
                    } elseif {[string match *_flop [$inst getName]] && $pin eq "SE"} {
                        $iterm connect $spare_scan_en
                    } elseif {[string match *_flop [$inst getName]] && $pin eq "SI"} {
                        $iterm connect $spare_scan_input
                    } elseif {[$mterm getIoType] eq "INPUT" || [[$inst getMaster] getName] eq "TIELOx1_ASAP7_75t_L"} {
                        $iterm connect $net
                    }
                }
            }
            foreach row_y [list $y $y2] width $spare_widths {
                lappend taken($row_y) [list $x [expr {$x + $width}]]
            }
            incr groups
            set placed 1
            break
        }
        if {!$placed} {
            lappend missed [format "(%.2f, %.2f)" [ord::dbu_to_microns $gx] [ord::dbu_to_microns $gy]]
        }
    }
}

$spare_scan_input setDoNotTouch $spare_scan_input_kept

# The grid points with no free place within reach lie on macros or outside the rows.
global_connect
foreach inst [$block getInsts] {
    if {![string match spare_g* [$inst getName]]} continue
    if {![string match *_flop [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[string match spare_g*_low [$net getName]]} { $net setDoNotTouch 1 }
}
set cells [expr {$groups * [llength [concat {*}$spare_rows]] / 2}]
puts "spares: $groups groups of [expr {[llength [concat {*}$spare_rows]] / 2}] cells ($cells cells) at a\
    $spare_pitch um pitch; [llength $missed] grid points had no free place within $spare_reach um"
if {!$groups} {
    error "spares: no group could be placed in $design"
}
