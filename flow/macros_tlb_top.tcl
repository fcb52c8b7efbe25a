# PARTITIONS
# West to east: front end, then a channel and a bank four times, a channel and the response, all
# on the south edge below the north band.
set block [ord::get_db_block]
set channel $::env(CHANNEL_WIDTH)

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found [$inst getName] }
    }
    lsort -dictionary $found
}

set partitions [concat [instances_of tlb_bank] [instances_of tlb_resp]]
if {[llength $partitions] != 5} {
    error "partitions: found [llength $partitions] of 4 banks and a response"
}

set x $::env(FRONT_END_WIDTH)
set channels {}
foreach name $partitions {
    set x [expr {$x + $channel}]
    lappend channels [list [expr {$x - $channel}] $x]
    place_macro -macro_name $name -location [list $x 0] -orientation R0 -exact
    [$block findInst $name] setPlacementStatus FIRM
    set x [expr {$x + [ord::dbu_to_microns [[[$block findInst $name] getMaster] getWidth]]}]
}
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
if {abs($x + $::env(EAST_STRIP) - $die_width) > 0.001} {
    error "partitions and the east strip end at [expr {$x + $::env(EAST_STRIP)}] um, the die at $die_width um"
}

# STATION FENCES
# Station k lies in channel k, between banks k-1 and k.
set partition_height [ord::dbu_to_microns [[[$block findInst [lindex $partitions 0]] getMaster] getHeight]]
set members {}
foreach inst [$block getInsts] {
    if {[regexp {^u_station([0-9]+)\.} [$inst getName] -> number]} {
        dict lappend members $number [$inst getName]
    }
}
if {[dict size $members] != 3} {
    error "station fences: found [dict size $members] of 3 stations"
}
dict for {number names} $members {
    lassign [lindex $channels $number] left right
    set region [odb::dbRegion_create $block channel_$number]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [ord::microns_to_dbu $left] 0 [ord::microns_to_dbu $right] [ord::microns_to_dbu $partition_height]
    set group [odb::dbGroup_create $region u_station$number]
    foreach name $names {
        $group addInst [$block findInst $name]
    }
    puts "fence: u_station$number, [llength $names] cells, in channel $number ($left to $right um)"
}
