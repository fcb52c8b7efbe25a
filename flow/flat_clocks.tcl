# CLOCK ARRIVAL BY LEVEL
# Each register's arrival is taken midway between its early and late arrival, as sign-off's port
# budgets take it, on the rising edge, or on the falling edge where no rise arrives.
set arrivals {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
        set early [get_property $pin arrival_min_fall]
        set late [get_property $pin arrival_max_fall]
    }
    set clocks [get_property $pin clocks]
    if {$early eq "" || $late eq "" || ![llength $clocks]} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    set kind [expr {[get_property [get_property $pin instance] ref_name] eq "fakeram_32x46" ? "SRAMs" : "registers"}]
    foreach clock $clocks {
        dict lappend arrivals [get_full_name $clock] [list "[owner $pin] $kind" $early $late]
    }
}
if {![dict size $arrivals]} {
    error "flat timing: no register clock pin has a clock arrival"
}

set clock_report [open $out/clocks_$stage.rpt w]
puts $clock_report "clock arrival at register clock pins, $design, mode $mode, corner $corner (ps)"
puts $clock_report "mid is halfway between the early and the late arrival at each pin"
dict for {clock pins} $arrivals {
    set groups {}
    foreach entry $pins {
        lassign $entry group early late
        dict lappend groups $group $early $late
    }
    puts $clock_report "\nclock $clock"
    puts $clock_report [format "%-22s %6s %8s %8s %8s %8s %8s %8s" group pins early mid_min mid_mean mid_max spread late]
    set lowest {}
    set highest {}
    set means {}
    foreach group [lsort [dict keys $groups]] {
        set earliest Inf
        set latest -Inf
        set low Inf
        set high -Inf
        set sum 0.0
        set count 0
        foreach {early late} [dict get $groups $group] {
            set mid [expr {($early + $late) / 2.0}]
            set earliest [expr {min($earliest, $early)}]
            set latest [expr {max($latest, $late)}]
            set low [expr {min($low, $mid)}]
            set high [expr {max($high, $mid)}]
            set sum [expr {$sum + $mid}]
            incr count
        }
        set mean [expr {$sum / $count}]
        puts $clock_report [format "%-22s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $group $count $earliest $low $mean \
            $high [expr {$high - $low}] $latest]
        if {$lowest eq "" || $low < [lindex $lowest 0]} { set lowest [list $low $group] }
        if {$highest eq "" || $high > [lindex $highest 0]} { set highest [list $high $group] }
        dict set means $group $mean
    }
    set skew [expr {[lindex $highest 0] - [lindex $lowest 0]}]
    set sorted [lsort -real -stride 2 -index 1 $means]
    set offset [expr {[lindex $sorted end] - [lindex $sorted 1]}]
    puts $clock_report [format "across levels: mid from %.1f (%s) to %.1f (%s), skew %.1f; group means %.1f apart" \
        [lindex $lowest 0] [lindex $lowest 1] [lindex $highest 0] [lindex $highest 1] $skew $offset]
    puts [format "flat %s %s %s: clock %s arrival %.1f to %.1f ps, skew across levels %.1f ps" $design $mode $corner \
        $clock [lindex $lowest 0] [lindex $highest 0] $skew]
}
puts $clock_report "\nregister clock pins without a clock arrival: [llength $unclocked]"
foreach name [lrange $unclocked 0 19] {
    puts $clock_report "  $name"
}
close $clock_report
