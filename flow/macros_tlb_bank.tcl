# TAG AND DATA COLUMNS
# The tag column stands on the west edge, mirrored so that its pins face east; the data column
# stands on the east edge as drawn, its pins facing west. Way 0 is at the bottom of each column.
set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set column_bottom [lindex $::env(MACRO_SPAN) 0]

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

set y $column_bottom
foreach tag $tags data $datas {
    set width [ord::dbu_to_microns [[[$block findInst $tag] getMaster] getWidth]]
    set height [ord::dbu_to_microns [[[$block findInst $tag] getMaster] getHeight]]
    place_macro -macro_name $tag -location [list 0 $y] -orientation MY -exact
    place_macro -macro_name $data -location [list [expr {$die_width - $width}] $y] -orientation R0 -exact
    set y [expr {$y + $height}]
}
foreach name [concat $tags $datas] {
    [$block findInst $name] setPlacementStatus FIRM
}
