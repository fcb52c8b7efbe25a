# TAG AND DATA COLUMNS
# The tag column stands on the west edge, mirrored so that its pins face east; the data column
# stands on the east edge as drawn, its pins facing west. Way 0 is at the bottom of each column.
set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]

proc column {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "fakeram_32x46" && [string match $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    lsort -dictionary $found
}

set tags [column *u_tag*]
set datas [column *u_data*]
if {[llength $tags] != [llength $datas] || ![llength $tags]} {
    error "macro columns: [llength $tags] tag and [llength $datas] data SRAMs"
}

# TRACKS
# The SRAMs' pins lie 0.096 um apart on M4, and the router reaches them only where they sit on
# M4's tracks. The SRAM's 11.2 um height is no whole number of tracks, so the macros stand a whole
# number of tracks apart, with at least M4's 0.072 um spacing to wide metal between the
# obstructions of neighbours. The column, 0.56 um taller than its macros, stays centred on its span.
set master [[$block findInst [lindex $tags 0]] getMaster]
set height [$master getHeight]
set width [ord::dbu_to_microns [$master getWidth]]
set pin_box [[lindex [[$master findMTerm {rd_out[0]}] getMPins] 0] getBBox]
set pin_centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$tracks getGridPatternY 0] track_origin track_count track_step

set pitch [expr {int(ceil(double($height + [ord::microns_to_dbu 0.072]) / $track_step)) * $track_step}]
set column [expr {([llength $tags] - 1) * $pitch + $height}]
lassign $::env(MACRO_SPAN) span_bottom span_top
set centre [ord::microns_to_dbu [expr {($span_bottom + $span_top) / 2.0}]]
set offset [expr {$centre - $column / 2 + $pin_centre - $track_origin}]
set y [expr {$centre - $column / 2 - $offset + round(double($offset) / $track_step) * $track_step}]

foreach tag $tags data $datas {
    set location [ord::dbu_to_microns $y]
    place_macro -macro_name $tag -location [list 0 $location] -orientation MY -exact
    place_macro -macro_name $data -location [list [expr {$die_width - $width}] $location] -orientation R0 -exact
    set y [expr {$y + $pitch}]
}
foreach name [concat $tags $datas] {
    [$block findInst $name] setPlacementStatus FIRM
}
