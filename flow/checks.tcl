# SDC NAMES
# Every query of the SDC must find something; OpenSTA only warns where a name matches nothing.
proc read_sdc_strict {file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::sdc_strict_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::sdc_strict_QUERY {*}$args]
            if {![llength $found]} {
                error "SDC: 'QUERY $args' matches nothing"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $file} message]
    foreach query $queries {
        rename ::$query {}
        rename ::sdc_strict_$query ::$query
    }
    if {$failed} {
        error "check failed: $file: $message"
    }
}

# MACROS
# Each macro is fixed, lies inside the core and on the manufacturing grid, and overlaps no other.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }
    set faults {}
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is [$inst getPlacementStatus], not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        lassign [$inst getLocation] x y
        if {$grid > 0 && ($x % $grid || $y % $grid)} {
            lappend faults "$name is off the manufacturing grid"
        }
    }
    for {set i 0} {$i < [llength $macros]} {incr i} {
        set a [[lindex $macros $i] getBBox]
        for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
            set b [[lindex $macros $j] getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
            }
        }
    }
    if {[llength $faults]} {
        error "check failed: macros: [join $faults {; }]"
    }
    puts "check: [llength $macros] macros legal"
}

# SUPPLY PINS
# After global_connect, every supply pin of every instance is on a supply net, and each supply net
# passes the grid check.
proc check_supply {} {
    global_connect
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$net isSpecial]} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "check failed: [llength $open] supply pins unconnected, such as [lrange $open 0 4]"
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            check_power_grid -net [$net getName]
        }
    }
    puts "check: supply pins connected"
}

# ENDPOINTS
# check_setup must be clean, but for inputs that the SDC lists in asynchronous_inputs, which are
# bounded by set_max_delay and carry no input delay on purpose, and for scan outputs while the
# chains are not stitched (the scan inputs still share the tie-low net), since a partition's view
# then has no arc to them.
proc check_constrained {report} {
    check_setup -verbose -unconstrained_endpoints -no_clock -no_output_delay -loops \
        -generated_clocks -multiple_clock > $report
    check_setup -verbose -no_input_delay >> $report
    set allowed {}
    if {[info exists ::asynchronous_inputs]} {
        foreach port $::asynchronous_inputs { lappend allowed [get_full_name $port] }
    }
    if {[[ord::get_db_block] findNet scan_tie_low] ne "NULL"} {
        foreach port [get_ports -quiet scan_out*] { lappend allowed [get_full_name $port] }
    }
    # The spare flops' clocks are tied low until a change puts a flop to use.
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_g*_flop [$inst getName]]} {
            lappend allowed [$inst getName]/CLK
        }
    }
    # Each warning must list its objects, and every object must be allowed.
    set channel [open $report]
    set sections {}
    foreach line [split [read $channel] "\n"] {
        if {[string trim $line] eq ""} continue
        if {![string match " *" $line]} {
            set section $line
            dict set sections $section {}
        } elseif {[info exists section]} {
            dict lappend sections $section [string trim $line]
        } else {
            error "check failed: constraints: cannot read $report"
        }
    }
    close $channel
    set faults {}
    dict for {section names} $sections {
        set left [lmap name $names { if {$name in $allowed} continue; set name }]
        if {![llength $names] || [llength $left]} {
            lappend faults "$section [lrange $left 0 4]"
        }
    }
    if {[llength $faults]} {
        error "check failed: constraints incomplete, see $report: [lrange $faults 0 4]"
    }
    puts "check: every endpoint constrained"
}

# ROUTING OVERFLOW
# The global router may end with a few edges over capacity and go on. Its congestion report lists
# each such edge, and is written only where there is one.
# OVERFLOW_ALLOWANCE lets a level pass with that many tracks over the room held back for detailed
# routing, summed over the report's edges; every other overflow fails.
proc check_overflow {report} {
    if {![file exists $report]} {
        puts "check: no routing overflow"
        return
    }
    set channel [open $report]
    set text [read $channel]
    close $channel
    set edges [regexp -all -line {^violation type:} $text]
    set tracks 0
    foreach {match capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} $text] {
        incr tracks [expr {max(1, $usage - $capacity)}]
    }
    if {$edges != [llength [regexp -all -inline {capacity:\d+ usage:\d+} $text]]} {
        error "check failed: $report has $edges edges but not as many capacity figures"
    }
    set allowance 0
    if {[info exists ::env(OVERFLOW_ALLOWANCE)] && $::env(OVERFLOW_ALLOWANCE) ne ""} {
        set allowance $::env(OVERFLOW_ALLOWANCE)
    }
    if {$tracks > $allowance} {
        error "check failed: global routing overflows by $tracks tracks on $edges gcell edges, see $report"
    }
    if {$tracks} {
        puts "check: $tracks tracks over the held-back room on $edges gcell edges, within the level's allowance of $allowance"
        return
    }
    puts "check: no routing overflow"
}
