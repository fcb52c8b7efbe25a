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

# Each partition starts on the M5 track grid, so that its north pins on M5 lie on the top's tracks:
# placed 8.10 um apart exactly, the router found no access to any of them.
set pitch [ord::dbu_to_microns [[[ord::get_db_tech] findLayer M5] getPitch]]
set x $::env(FRONT_END_WIDTH)
set channels {}
foreach name $partitions {
    set west $x
    set x [expr {round(($x + $channel) / $pitch) * $pitch}]
    lappend channels [list $west $x]
    place_macro -macro_name $name -location [list $x 0] -orientation R0 -exact
    [$block findInst $name] setPlacementStatus FIRM
    set x [expr {$x + [ord::dbu_to_microns [[[$block findInst $name] getMaster] getWidth]]}]
}
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
if {abs($x + $::env(EAST_STRIP) - $die_width) > $pitch} {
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

# The inverters and buffers that feed a station's flops alone belong to it: a fence keeps out the
# cells it does not hold, and placement had put them in the next free channel, beyond the station.
proc feeding_cells {inst} {
    set found {}
    set iterm [$inst findITerm D]
    for {set depth 0} {$iterm ne "NULL" && $depth < 3} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} break
        set driver ""
        set loads 0
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] } else { incr loads }
        }
        if {$driver eq "" || $loads != 1 || ![regexp {^(INV|BUF)} [[$driver getMaster] getName]]} break
        if {[string match u_station* [$driver getName]]} break
        lappend found [$driver getName]
        set iterm [$driver findITerm A]
    }
    return $found
}
dict for {number names} $members {
    set feeding {}
    foreach name $names {
        lappend feeding {*}[feeding_cells [$block findInst $name]]
    }
    dict set members $number [concat $names $feeding]
    puts "fence: u_station$number takes [llength $feeding] cells that feed it"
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
