read_db $::env(ECO_START)
set block [ord::get_db_block]
set patches $::env(ECO_PATCHES)
set check_only [expr {[info exists ::env(ECO_CHECK_ONLY)] && $::env(ECO_CHECK_ONLY) eq "1"}]
lassign [split $::env(ECO_LAYERS) -] bottom_layer top_layer

proc fail {message} {
    puts "eco: $message"
    exit 1
}

# PATCH MODEL
# Every line is checked against the start database as the lines before it leave it, in a model of
# the pins that change; the database itself is changed only once every line has passed.
set pins {}
set new_nets {}
set used {}
set actions {}

proc pin_net {inst pin} {
    global pins
    set key [list [$inst getName] $pin]
    if {[dict exists $pins $key]} {
        return [dict get $pins $key]
    }
    set net [[$inst findITerm $pin] getNet]
    expr {$net eq "NULL" ? "" : [$net getName]}
}

proc net_exists {name} {
    global block new_nets
    expr {[dict exists $new_nets $name] || [$block findNet $name] ne "NULL"}
}

# A spare's group, or "" for any other cell. The group's tie cell is no spare: it ties the others.
proc spare_group {inst} {
    global block
    if {![regexp {^(spare_g\d+)_(\w+)$} [$inst getName] -> group kind] || $kind eq "tie"} {
        return ""
    }
    if {[$block findNet ${group}_low] eq "NULL"} {
        return ""
    }
    return $group
}

proc spare_kind {inst} {
    if {[spare_group $inst] eq "" || ![regexp {^spare_g\d+_(\w+)$} [$inst getName] -> kind]} {
        return ""
    }
    return $kind
}

proc signal_pins {inst} {
    set names {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            lappend names [[$iterm getMTerm] getName]
        }
    }
    return $names
}

# SPARE FLOPS
# A spare flop is built on the clock tree and on a scan chain, with only its D tied. A patch uses
# one by moving D off the tie net and adding loads to the net of its QN, and leaves its CLK, SE, SI
# and QN pins, and the chain from its QN to the next scan input, as built.
set flop_pins {CLK SE SI QN}

# The pins on a net as the lines so far leave it, as {instance pin} pairs.
proc net_pins {name} {
    global block pins
    set members {}
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[pin_net $inst $pin] eq $name} {
                lappend members [list [$inst getName] $pin]
            }
        }
    }
    dict for {key value} $pins {
        if {$value eq $name && $key ni $members} {
            lappend members $key
        }
    }
    return $members
}

# A buffer's or an inverter's input pin, or "" for any other cell.
proc passing_input {inst} {
    if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
        return ""
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend inputs [[$iterm getMTerm] getName] }
    }
    expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}
}

proc output_pins {inst} {
    set names {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { lappend names [[$iterm getMTerm] getName] }
    }
    return $names
}

proc is_scan_flop {inst} {
    foreach pin {CLK SE SI} {
        if {[$inst findITerm $pin] eq "NULL"} { return 0 }
    }
    return 1
}

proc is_scan_output {bterm} {
    expr {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out(\\?\[\d+\\?\])?$} [$bterm getName]]}
}

# What a spare flop's QN reaches through buffers and inverters, as the lines so far leave it: the
# loads other than scan inputs, and the number of scan inputs.
proc flop_reach {inst} {
    global block
    set others {}
    set scan 0
    set nets [list [pin_net $inst QN]]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets name]
        if {$name eq "" || [dict exists $seen $name]} continue
        dict set seen $name 1
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            foreach bterm [$net getBTerms] {
                if {[is_scan_output $bterm]} {
                    incr scan
                } elseif {[$bterm getIoType] ne "INPUT"} {
                    lappend others "port [$bterm getName]"
                }
            }
        }
        foreach member [net_pins $name] {
            lassign $member load_name pin
            set load [$block findInst $load_name]
            if {[[$load findITerm $pin] isOutputSignal]} continue
            if {[passing_input $load] eq $pin} {
                foreach output [output_pins $load] { lappend nets [pin_net $load $output] }
            } elseif {$pin eq "SI" && [is_scan_flop $load]} {
                incr scan
            } else {
                lappend others "$load_name $pin"
            }
        }
    }
    list $others $scan
}

# The spare flop whose QN drives the net, directly or through buffers and inverters, or "".
proc chain_flop {name} {
    global block
    for {set depth 0} {$depth < 16 && $name ne ""} {incr depth} {
        set driver ""
        foreach member [net_pins $name] {
            lassign $member inst_name pin
            set inst [$block findInst $inst_name]
            if {[[$inst findITerm $pin] isOutputSignal]} {
                set driver $inst
                set driver_pin $pin
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[spare_kind $driver] eq "flop" && $driver_pin eq "QN"} {
            return [$driver getName]
        }
        set input [passing_input $driver]
        if {$input eq ""} {
            return ""
        }
        set name [pin_net $driver $input]
    }
    return ""
}

# A spare gate is free while every input is on its group's tie net and every output is open; a
# spare flop while its QN reaches scan inputs alone and its D is on the tie net.
proc spare_use {inst} {
    set group [spare_group $inst]
    if {[spare_kind $inst] eq "flop"} {
        set others [lindex [flop_reach $inst] 0]
        if {[llength $others]} {
            return "its QN reaches [lindex $others 0], not a scan input"
        }
        set net [pin_net $inst D]
        if {$net ne "${group}_low"} {
            return "its pin D is on [expr {$net eq "" ? "no net" : "net $net"}]"
        }
        return ""
    }
    foreach pin [signal_pins $inst] {
        set net [pin_net $inst $pin]
        if {[[$inst findITerm $pin] isInputSignal] ? $net ne "${group}_low" : $net ne ""} {
            return "its pin $pin is on [expr {$net eq "" ? "no net" : "net $net"}]"
        }
    }
    return ""
}

# A free spare is wired only after a 'use' line; one that an earlier patch took is logic now.
proc instance_pin {where inst_name pin verb} {
    global block used
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        fail "$where: no instance $inst_name: $verb it would need a cell added"
    }
    if {[spare_kind $inst] eq "flop" && $pin in $::flop_pins} {
        fail "$where: $pin of spare flop $inst_name stays as built: a patch uses a spare flop through its D and\
            the loads of its QN net only"
    }
    if {[spare_group $inst] ne "" && ![dict exists $used $inst_name] && [spare_use $inst] eq ""} {
        fail "$where: $inst_name is a free spare that no earlier 'use' line names"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        fail "$where: $inst_name ([[$inst getMaster] getName]) has no pin $pin"
    }
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
        fail "$where: $pin of $inst_name is a supply pin"
    }
    return $inst
}

# READ AND CHECK
set cell_words {place move add insert remove delete resize size swap replace create buffer}
foreach patch $patches {
    if {![file isfile $patch]} {
        fail "$patch is missing"
    }
    set channel [open $patch]
    set number 0
    set uses {}
    foreach line [split [read $channel] \n] {
        incr number
        set where $patch:$number
        set words [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
        if {![llength $words]} continue
        set arguments [lrange $words 1 end]
        switch -- [lindex $words 0] {
            use {
                if {[llength $arguments] != 2} { fail "$where: 'use' takes a spare and its master" }
                lassign $arguments name master
                set inst [$block findInst $name]
                if {$inst eq "NULL"} {
                    fail "$where: no instance $name: using it would need a cell added"
                }
                if {[spare_group $inst] eq ""} {
                    fail "$where: $name is not a spare"
                }
                if {[dict exists $uses $name]} {
                    fail "$where: $name is used twice (first at [dict get $uses $name])"
                }
                set in_use [spare_use $inst]
                if {$in_use ne ""} {
                    fail "$where: $name is already in use: $in_use"
                }
                if {[[$inst getMaster] getName] ne $master} {
                    fail "$where: $name is a [[$inst getMaster] getName], not a $master: using it would need a cell\
                        resized"
                }
                dict set uses $name $where
                dict set used $name $where
            }
            net {
                if {[llength $arguments] != 1} { fail "$where: 'net' takes a name" }
                set name [lindex $arguments 0]
                if {[net_exists $name]} {
                    fail "$where: net $name exists already"
                }
                dict set new_nets $name $where
                lappend actions [list net $name]
            }
            disconnect {
                if {[llength $arguments] != 2} { fail "$where: 'disconnect' takes an instance and a pin" }
                lassign $arguments name pin
                set inst [instance_pin $where $name $pin disconnecting]
                set net [pin_net $inst $pin]
                if {$net eq ""} {
                    fail "$where: $pin of $name is on no net"
                }
                # The link from a spare flop's QN to the next scan input stays; loads that a patch
                # added beside it may go again.
                set flop [chain_flop $net]
                set link [expr {[[$inst findITerm $pin] isOutputSignal] || [passing_input $inst] eq $pin
                    || ($pin eq "SI" && [is_scan_flop $inst])}]
                if {$flop ne "" && $link} {
                    fail "$where: $pin of $name links the scan chain from spare flop $flop; a patch leaves the\
                        chain as built"
                }
                dict set pins [list $name $pin] ""
                lappend actions [list disconnect $name $pin $net]
            }
            connect {
                if {[llength $arguments] != 3} { fail "$where: 'connect' takes an instance, a pin and a net" }
                lassign $arguments name pin net
                set inst [instance_pin $where $name $pin connecting]
                if {![net_exists $net]} {
                    fail "$where: no net $net; a 'net' line makes a new one"
                }
                if {![dict exists $new_nets $net] && [[$block findNet $net] isSpecial]} {
                    fail "$where: $net is a supply net"
                }
                set flop [chain_flop $net]
                if {$flop ne "" && ![dict exists $used $flop] && [spare_use [$block findInst $flop]] eq ""} {
                    fail "$where: net $net carries the scan output of $flop, a free spare flop that no earlier\
                        'use' line names"
                }
                # A used spare's input leaves the tie net when it is connected.
                set old [pin_net $inst $pin]
                set group [spare_group $inst]
                if {$old ne "" && !($group ne "" && $old eq "${group}_low" && [[$inst findITerm $pin] isInputSignal])} {
                    fail "$where: $pin of $name is on net $old; disconnect it first"
                }
                dict set pins [list $name $pin] $net
                lappend actions [list connect $name $pin $net $old]
            }
            default {
                if {[lindex $words 0] in $cell_words} {
                    fail "$where: '[lindex $words 0]' would add, move, resize or remove a cell; a metal-only patch\
                        only rewires spares"
                }
                fail "$where: unknown keyword '[lindex $words 0]' (use, net, disconnect, connect)"
            }
        }
    }
    close $channel
}
if {![llength $actions]} {
    fail "$patches: no change"
}

# NETS AFTER THE PATCH
# Every net that gains or loses a pin, with its pins as the patch leaves them.
set touched {}
foreach action $actions {
    switch -- [lindex $action 0] {
        disconnect { dict set touched [lindex $action 3] 1 }
        connect {
            dict set touched [lindex $action 3] 1
            if {[lindex $action 4] ne ""} { dict set touched [lindex $action 4] 1 }
        }
    }
}
set members {}
foreach name [dict keys $touched] {
    dict set members $name {}
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[pin_net $inst $pin] eq $name} {
            dict lappend members $name [list [$inst getName] $pin]
        }
    }
}
dict for {key name} $pins {
    if {$name ne "" && [lsearch -exact [dict get $members $name] $key] < 0} {
        dict lappend members $name $key
    }
}

# Each net must keep one driver, an input port or an output pin, and no input may float.
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set drivers 0
    set loads 0
    if {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr loads }
        }
    }
    foreach member [dict get $members $name] {
        lassign $member inst_name pin
        if {[[[$block findInst $inst_name] findITerm $pin] isOutputSignal]} { incr drivers } else { incr loads }
    }
    if {$loads && $drivers != 1} {
        fail "net $name would have $drivers drivers"
    }
}
dict for {key name} $pins {
    lassign $key inst_name pin
    if {$name eq "" && [[[$block findInst $inst_name] findITerm $pin] isInputSignal]} {
        fail "input $pin of $inst_name would float"
    }
}
dict for {name where} $used {
    if {[spare_kind [$block findInst $name]] eq "flop"} {
        if {![llength [lindex [flop_reach [$block findInst $name]] 0]]} {
            fail "$where: $name is used, but its QN reaches scan inputs only"
        }
        continue
    }
    foreach pin [signal_pins [$block findInst $name]] {
        if {[[[$block findInst $name] findITerm $pin] isOutputSignal] && [pin_net [$block findInst $name] $pin] eq ""} {
            fail "$where: $name is used, but its output $pin drives nothing"
        }
    }
}

# LAYERS
# The touched nets are routed again on the ECO's layers alone, so a released wire above them would
# be lost from its layer.
set routing_layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} { lappend routing_layers [$layer getName] }
}
set top_index [lsearch $routing_layers $top_layer]
if {$top_index < 0 || [lsearch $routing_layers $bottom_layer] < 0} {
    fail "ECO_LAYERS $::env(ECO_LAYERS) names no routing layers"
}
set shape [odb::dbShape]
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
            set layer [[$via getTopLayer] getName]
        } else {
            set layer [[$shape getTechLayer] getName]
        }
        if {[lsearch $routing_layers $layer] > $top_index} {
            fail "net $name has released wire on $layer, above the ECO's $top_layer: rerouting it would change $layer"
        }
    }
}

set summary "changes [llength $actions], spares used [dict size $used], nets touched [dict size $touched]"
if {$check_only} {
    puts "eco: $patches: valid, $summary"
    exit 0
}

# APPLY
# Spares and their tie nets are dont_touch; the flags are lifted for the edit and set again.
set out $::env(ECO_OUT)
file mkdir $out/eco
file delete {*}[glob -nocomplain $out/6_final.*]
set held {}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend held $net
    }
}
foreach action $actions {
    set inst [$block findInst [lindex $action 1]]
    if {$inst ne "NULL" && [$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend held $inst
    }
}
foreach action $actions {
    lassign $action verb name pin net
    switch -- $verb {
        net { odb::dbNet_create $block $name }
        disconnect { [[$block findInst $name] findITerm $pin] disconnect }
        connect {
            set iterm [[$block findInst $name] findITerm $pin]
            if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
            $iterm connect [$block findNet $net]
        }
    }
}
foreach object $held {
    $object setDoNotTouch 1
}

# The touched nets lose their wires; every other net keeps its own.
set channel [open $out/eco/nets.txt w]
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts $channel $name
}
close $channel

write_db $out/eco/patched.odb
write_def $out/eco/patched.def
puts "eco: applied $patches: $summary"
