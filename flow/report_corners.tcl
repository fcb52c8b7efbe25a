# SETUP AND HOLD BY CORNER
foreach scene {slow fast} {
    report_checks -path_delay max -corner $scene -group_path_count 5 -fields {slew capacitance fanout} -digits 1 \
        > $reports/${stage}_${scene}_setup.rpt
    report_checks -path_delay min -corner $scene -group_path_count 5 -fields {slew capacitance fanout} -digits 1 \
        > $reports/${stage}_${scene}_hold.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_limits.rpt
report_clock_skew > $reports/${stage}_skew.rpt
report_clock_skew -hold >> $reports/${stage}_skew.rpt

set summary [open $reports/${stage}_corners.rpt w]
foreach scene {slow fast} {
    foreach {side check} {max setup min hold} {
        set slack ""
        set channel [open $reports/${stage}_${scene}_${check}.rpt]
        foreach line [split [read $channel] "\n"] {
            if {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> value]} {
                if {$slack eq "" || $value < $slack} { set slack $value }
            }
        }
        close $channel
        puts $summary [format "%-5s %-6s worst %s" $scene $check $slack]
    }
}
close $summary
puts [read [set channel [open $reports/${stage}_corners.rpt]]]
close $channel
