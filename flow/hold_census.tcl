# HOLD CENSUS
# Sourced by flat_timing.tcl with HOLD_CENSUS set. Two tables go to the flat report folder: the
# clock arrival at every register clock pin, and, at FF, each endpoint whose worst hold path runs
# through hold repair buffers, with the delay that those buffers add. flow/hold_census.py sorts them
# into classes.
set census_arrivals [open $out/census_arrivals_$stage.tsv w]
puts $census_arrivals "pin\tmid_ps"
foreach pin [all_registers -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
        set early [get_property $pin arrival_min_fall]
        set late [get_property $pin arrival_max_fall]
    }
    if {$early eq "" || $late eq "" || ![llength [get_property $pin clocks]]} continue
    puts $census_arrivals [format "%s\t%.2f" [get_full_name $pin] [expr {($early + $late) / 2.0}]]
}
close $census_arrivals

# Repair buffers are named hold<N> by the repair, at every level.
set hold_pattern {(^|/)hold[0-9]+/[A-Z]+$}
set census_paths [open $out/census_paths_$stage.tsv w]
puts $census_paths "endpoint\tstartpoint\tslack_ps\thold_delay_ps\tbuffers"
set ends [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1]
set through 0
set pinless 0
foreach path_end $ends {
    set first ""
    set last ""
    set buffers {}
    foreach point [get_property $path_end points] {
        # The timer gives some points of a path no pin; they are counted and told.
        if {[catch {get_full_name [get_property $point pin]} name]} {
            incr pinless
            continue
        }
        if {![regexp $hold_pattern $name]} continue
        set arrival [get_property $point arrival]
        if {$first eq ""} { set first $arrival }
        set last $arrival
        set instance [file dirname $name]
        if {[lindex $buffers end] ne $instance} { lappend buffers $instance }
    }
    if {![llength $buffers]} continue
    incr through
    puts $census_paths [format "%s\t%s\t%.2f\t%.2f\t%s" [get_full_name [get_property $path_end endpoint]] \
        [get_full_name [get_property $path_end startpoint]] [get_property $path_end slack] \
        [expr {$last - $first}] [join $buffers ,]]
}
close $census_paths
puts "flat $design $mode $corner: hold census, [llength $ends] endpoints, $through through hold buffers, $pinless path points without a pin"

# PARTITION PORTS
# For the partitions' minimum port budgets: at each partition pin, the earliest data arrival and the
# hold slack of the worst path through it, beside the mean clock arrival of the partition's own
# registers.
set census_ports [open $out/census_ports_$stage.tsv w]
puts $census_ports "pin\tdirection\tarrival_min_ps\tslack_min_ps\tmean_ps"
set register_pins [all_registers -clock_pins]
foreach instance [dict keys $instances] {
    set sum 0.0
    set count 0
    foreach pin $register_pins {
        if {[string first $instance/ [get_full_name $pin]] != 0} continue
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq "" || ![llength [get_property $pin clocks]]} continue
        set sum [expr {$sum + ($early + $late) / 2.0}]
        incr count
    }
    if {!$count} {
        error "hold census: $instance has no clocked register"
    }
    set mean [expr {$sum / $count}]
    foreach pin [get_pins $instance/*] {
        set direction [get_property $pin direction]
        set arrivals {}
        foreach edge {rise fall} {
            set value [get_property $pin arrival_min_$edge]
            if {$value ne ""} { lappend arrivals $value }
        }
        set slack [get_property $pin slack_min]
        if {![llength $arrivals] || $slack eq "" || $slack > 1e20} continue
        puts $census_ports [format "%s\t%s\t%.2f\t%.2f\t%.2f" [get_full_name $pin] $direction \
            [tcl::mathfunc::min {*}$arrivals] $slack $mean]
    }
}
close $census_ports
