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
# The stations register the lane side-band, whose pins lie in the middle band of the response's west
# edge (the bus plan), so their fences take the middle band of the channel alone (STATION_BAND, y
# from and to in um). Over the full channel, a fifth of the side-band crossed bank 0 in its lower
# band and as much in its upper band, beside the configuration and lookup buses that end there, and
# M6 over bank 0's lower band was full at its west edge (run r12).
set station_south 0
set station_north $partition_height
if {[info exists ::env(STATION_BAND)] && $::env(STATION_BAND) ne ""} {
    lassign $::env(STATION_BAND) station_south station_north
}
dict for {number names} $members {
    lassign [lindex $channels $number] left right
    set region [odb::dbRegion_create $block channel_$number]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [ord::microns_to_dbu $left] [ord::microns_to_dbu $station_south] \
        [ord::microns_to_dbu $right] [ord::microns_to_dbu $station_north]
    set group [odb::dbGroup_create $region u_station$number]
    foreach name $names {
        $group addInst [$block findInst $name]
    }
    puts "fence: u_station$number, [llength $names] cells, in channel $number ($left to $right um, y $station_south to\
        $station_north um)"
}

# FRONT-END FENCE
# The front end's registers and the logic that computes their next state stay west of channel 0
# during global placement, from the south edge to the north. Left free, global placement spread some 700 of
# them east along the band, over the banks, with their repeaters, and the band's routes overflowed
# above bank 0 (run r12). The fence goes with the station fences after global placement.
# FRONT_END_FENCE=0 leaves the front end free, as before run r12, for comparison.
proc front_end_member {inst} {
    set name [$inst getName]
    if {[string match u_frontend.* $name]} { return 1 }
    if {![regexp {^_[0-9]+_$} $name]} { return 0 }
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|ASYNC|DHL|DLL|ICG)} [$master getName]]} { return 0 }
    return 1
}
if {[info exists ::env(FRONT_END_FENCE)] && $::env(FRONT_END_FENCE) eq "0"} {
    puts "fence: front end left free (FRONT_END_FENCE=0)"
} else {
    set front_end {}
    set queue {}
    foreach inst [$block getInsts] {
        if {[string match u_frontend.* [$inst getName]]} {
            dict set front_end [$inst getName] $inst
            lappend queue $inst
        }
    }
    if {![llength $queue]} {
        error "front-end fence: no u_frontend registers"
    }
    while {[llength $queue]} {
        set inst [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            if {[[$iterm getMTerm] getName] in {CLK SE SI}} continue
            foreach other [[$iterm getNet] getITerms] {
                if {![$other isOutputSignal]} continue
                set driver [$other getInst]
                if {[dict exists $front_end [$driver getName]] || ![front_end_member $driver]} continue
                dict set front_end [$driver getName] $driver
                lappend queue $driver
            }
        }
    }
    # The lane side-band leaves the front end from the registers that feed station 1. Placed freely
    # they crowded to the front end's south and north ends, and the bus crossed bank 0 in its lower
    # and upper bands beside the configuration and lookup buses (run r12): they keep to the middle
    # band of the front end, as the stations do in the channels.
    set side_band {}
    foreach inst [$block getInsts] {
        if {![string match u_station1.* [$inst getName]]} continue
        set iterm [$inst findITerm D]
        if {$iterm eq "NULL"} continue
        for {set depth 0} {$depth < 8 && [$iterm getNet] ne "NULL"} {incr depth} {
            set driver ""
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isOutputSignal]} { set driver [$other getInst] }
            }
            if {$driver eq ""} break
            if {[regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
                set iterm [$driver findITerm A]
                continue
            }
            if {[dict exists $front_end [$driver getName]] && [regexp {^SDF} [[$driver getMaster] getName]]} {
                dict set side_band [$driver getName] $driver
                dict unset front_end [$driver getName]
            }
            break
        }
    }
    if {[dict size $side_band]} {
        lassign [expr {[info exists ::env(STATION_BAND)] && $::env(STATION_BAND) ne "" ? $::env(STATION_BAND) : "0 $partition_height"}] \
            band_south band_north
        set region [odb::dbRegion_create $block side_band]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region 0 [ord::microns_to_dbu $band_south] [ord::microns_to_dbu $::env(FRONT_END_WIDTH)] \
            [ord::microns_to_dbu $band_north]
        set group [odb::dbGroup_create $region u_frontend_side_band]
        foreach inst [dict values $side_band] {
            $group addInst $inst
        }
    }
    puts "fence: lane side-band, [dict size $side_band] front-end registers that feed station 1, y $band_south to $band_north um"
    set fence_top [ord::dbu_to_microns [[$block getDieArea] yMax]]
    set region [odb::dbRegion_create $block front_end]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region 0 0 [ord::microns_to_dbu $::env(FRONT_END_WIDTH)] [ord::microns_to_dbu $fence_top]
    set group [odb::dbGroup_create $region u_frontend]
    foreach inst [dict values $front_end] {
        $group addInst $inst
    }
    puts "fence: front end, [dict size $front_end] cells, west of [format %.3f $::env(FRONT_END_WIDTH)] um and below $fence_top um"
}

# RESET SYNCHRONIZER FENCE
# The main reset's synchronizer drives the partitions' rst_n pins, and the bus plan puts the far end
# of the clocks and resets in the north band. With the front end fenced, global placement drew the
# synchronizer west after the front end's reset loads, into the front end's north-east corner (run
# r12). Its flops and their tie cells are kept in the north band within 12 um of the rst_n port,
# beside the port as the response's own synchronizer is. Called once the pins are placed.
proc fences_after_pins {} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm rst_n]
    if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
        error "reset synchronizer fence: port rst_n is not placed"
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set reach [ord::microns_to_dbu 12]
    set south [ord::microns_to_dbu $::partition_height]
    set north [[$block getDieArea] yMax]
    set names {}
    foreach inst [$block getInsts] {
        if {[string match u_main_reset_sync.* [$inst getName]]} { lappend names $inst }
    }
    if {![llength $names]} {
        error "reset synchronizer fence: no u_main_reset_sync cells"
    }
    set region [odb::dbRegion_create $block reset_sync]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {$x - $reach}] $south [expr {$x + $reach}] $north
    set group [odb::dbGroup_create $region u_main_reset_sync]
    foreach inst $names {
        $group addInst $inst
    }
    puts "fence: u_main_reset_sync, [llength $names] cells, in the north band within 12 um of port rst_n\
        ([format %.3f [ord::dbu_to_microns $x]] um)"

    # The configuration registers and the APB logic stand in the north band, where the bus plan
    # puts the configuration bus's far end: left free, global placement drew 14 of them into the
    # top of channel 2, after the banks' pins in the lower band (run r12).
    set names {}
    foreach inst [$block getInsts] {
        if {[string match u_config.* [$inst getName]]} { lappend names $inst }
    }
    if {![llength $names]} {
        error "configuration fence: no u_config cells"
    }
    set region [odb::dbRegion_create $block configuration]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [ord::microns_to_dbu $::env(FRONT_END_WIDTH)] $south [[$block getDieArea] xMax] $north
    set group [odb::dbGroup_create $region u_config]
    foreach inst $names {
        $group addInst $inst
    }
    puts "fence: u_config, [llength $names] cells, in the north band east of the front end"
}
