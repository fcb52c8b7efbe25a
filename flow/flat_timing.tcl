set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set corner $::env(CORNER)
set mode $::env(SIGNOFF_MODE)
set root [file dirname $build]
set out $root/flat/$design
set stage ${mode}_$corner
set test [expr {[info exists ::env(FLAT_SELFTEST)] ? $::env(FLAT_SELFTEST) : ""}] ;# a bad input of flat-timing-checks
if {$test ne ""} {
    set out $root/flat/selftest/$test
}
file mkdir $out

if {$corner ni {SS FF}} {
    error "flat timing: CORNER must be SS or FF, not $corner"
}
if {$test ni {"" period no_spef no_clock scan_en_held scan_en_late}} {
    error "flat timing: unknown FLAT_SELFTEST $test"
}

# LIBRARIES
# One corner a session, so that no view mixes corners. The SRAM has a typical view only.
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_32x46.lib

# NETLISTS
# The partitions' own netlists stand in for their views, so link_design builds one flat design.
proc need {file} {
    if {![file isfile $file]} {
        error "flat timing: $file is missing"
    }
    return $file
}

set netlist [need $build/6_final.v]
set instances {}
foreach partition [expr {[info exists ::env(PARTITIONS)] ? $::env(PARTITIONS) : ""}] {
    set channel [open $netlist]
    set found [regexp -all -line -inline "^\\s*$partition\\s+(\\S+)\\s*\\(" [read $channel]]
    close $channel
    if {![llength $found]} {
        error "flat timing: $netlist has no instance of $partition"
    }
    foreach {line instance} $found {
        dict set instances $instance $partition
    }
}

# The level, or the partition instance, that a pin lies in.
proc owner {pin} {
    set name [get_full_name $pin]
    foreach instance [dict keys $::instances] {
        if {[string first $instance/ $name] == 0} {
            return $instance
        }
    }
    return $::design
}

read_verilog $netlist
foreach partition [lsort -unique [dict values $instances]] {
    read_verilog [need $root/$partition/6_final.v]
}
if {![link_design $design]} {
    error "flat timing: $design does not link"
}

# PARASITICS
# A partition's SPEF names its nets from its own top, so each copy reads it under its instance.
set spef_files [list {} [need $root/signoff/$design/parasitics/$corner.spef]]
dict for {instance partition} $instances {
    lappend spef_files $instance [need $root/signoff/$partition/parasitics/$corner.spef]
}
if {$test eq "no_spef"} {
    set spef_files [lrange $spef_files 0 end-2]
}

proc read_parasitics {} {
    foreach {instance file} $::spef_files {
        if {$instance eq ""} {
            read_spef $file
        } else {
            read_spef -path $instance $file
        }
    }
}

# CONSTRAINTS
# The SDC places port budgets at the mean clock arrival, which it times as it is read, so the
# parasitics are read before it; set_load then needs them read once more.
read_parasitics
set ::clock_tree_built 1
set sdc constraints/$design.sdc
if {$test eq "period"} {
    set channel [open $sdc]
    set text [read $channel]
    close $channel
    if {![regsub -line {^set clk_period .*$} $text {set clk_period 700} text]} {
        error "flat timing: no clk_period line in $sdc"
    }
    set sdc $out/tight_period.sdc
    set channel [open $sdc w]
    puts $channel $text
    close $channel
}
read_sdc $sdc
set_propagated_clock [all_clocks]
read_parasitics
if {$test eq "no_clock"} {
    delete_clock [all_clocks]
}
if {$test eq "scan_en_held"} {
    set_case_analysis 0 [get_ports scan_en]
}
if {$test eq "scan_en_late"} {
    set_input_delay -max 10000 -clock clk [get_ports scan_en]
}

# OCV
# 5% on every cell and net, and 10% on the SRAM, whose typical view serves both corners. The top's
# SDC leaves the SRAM's derate to the banks' views, which flat timing does not read.
set_operating_conditions -analysis_type on_chip_variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_32x46]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_32x46]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set faults {}
set report [open $out/$stage.rpt w]
puts $report "flat timing of $design, mode $mode, corner $corner"
dict for {instance partition} $instances {
    puts $report "  $instance: $partition"
}

# LINKED CELLS
# Fill and tap cells have no Liberty view and no pins. Any other cell without one is a module or
# macro that was not read.
set unlinked {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ni {"" NULL}} continue
    if {[llength [get_pins -quiet -of_objects $cell]]} {
        lappend unlinked [get_full_name $cell]
    }
}
puts $report "\ncells without a Liberty view and with pins: [llength $unlinked]"
foreach name [lrange $unlinked 0 19] {
    puts $report "  $name"
}
if {[llength $unlinked]} {
    lappend faults "[llength $unlinked] cells are not linked"
}

# ANNOTATION
# Every level's sign-off annotates each of its loaded nets, so only a few may lack parasitics here.
set unannotated_limit 5
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set sections [regexp -all -inline {Found (\d+) (unannotated|partially unannotated) drivers} $text]
if {[llength $sections] != 6} {
    error "flat timing: cannot read report_parasitic_annotation"
}
set section ""
set bare {}
set partial {}
foreach line [split $text \n] {
    if {[regexp {Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} continue
    set name [string trim $line]
    if {$name eq ""} continue
    if {$section eq "partially unannotated"} {
        dict set partial $name 1
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach other [get_pins -quiet -of_objects $net] {
        if {[get_property $other direction] eq "input"} {
            dict set bare $name 1
            break
        }
    }
}
puts $report "loaded drivers without parasitics: [dict size $bare] (at most $unannotated_limit)"
puts $report "drivers with partial parasitics: [dict size $partial] (none allowed)"
foreach name [lrange [concat [dict keys $bare] [dict keys $partial]] 0 19] {
    puts $report "  $name"
}
if {[dict size $bare] > $unannotated_limit} {
    lappend faults "[dict size $bare] loaded drivers have no parasitics"
}
if {[dict size $partial]} {
    lappend faults "[dict size $partial] drivers have partial parasitics"
}

# CLOCKS
source flow/flat_clocks.tcl
if {[info exists ::env(HOLD_CENSUS)] && $::env(HOLD_CENSUS) ne ""} {
    source flow/hold_census.tcl
}

# SLACK
# Setup and hold are both judged in every session, so any negative slack fails it.
proc ps {value} {
    format %.2f $value
}

proc path_line {path_end} {
    format "%9s  %-50s %s" [ps [get_property $path_end slack]] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]
}

set summary "flat $design $mode $corner:"
foreach {side check} {max setup min hold} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        error "flat timing: no $check path is timed"
    }
    set worst [get_property [lindex $ends 0] slack]
    set total 0.0
    set failing 0
    foreach path_end $ends {
        set slack [get_property $path_end slack]
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    puts $report "\n$check: WNS [ps $worst] ps, TNS [ps $total] ps, $failing of [llength $ends] endpoints failing"
    foreach path_end [lrange $ends 0 9] {
        puts $report [path_line $path_end]
    }
    append summary " $check WNS [ps $worst] TNS [ps $total]"
    if {$worst < 0} {
        lappend faults "$check slack [ps $worst] ps at [get_full_name [get_property [lindex $ends 0] endpoint]]"
    }
    report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} \
        -digits 1 > $out/${stage}_$check.rpt
}

# SCAN ENABLE
# Only the flow's own mode leaves scan_en free, so only there are its paths to the scan flops'
# enables and the clock gates' test enables timed. Every such session must time them.
if {$mode eq "flow"} {
    foreach {side check} {max setup min hold} {
        set ends [find_timing_paths -path_delay $side -from [get_ports scan_en] -group_path_count 1000000 \
            -endpoint_path_count 1 -sort_by_slack]
        if {![llength $ends]} {
            error "flat timing: no $check path from the scan enable is timed"
        }
        set worst [get_property [lindex $ends 0] slack]
        puts $report "\n$check from scan_en: WNS [ps $worst] ps over [llength $ends] endpoints"
        foreach path_end [lrange $ends 0 4] {
            puts $report [path_line $path_end]
        }
        append summary " scan_en $check [ps $worst] on [llength $ends]"
        if {$worst < 0} {
            lappend faults "scan enable $check slack [ps $worst] ps at [get_full_name [get_property [lindex $ends 0] endpoint]]"
        }
        report_checks -path_delay $side -from [get_ports scan_en] -group_path_count 3 -format full_clock_expanded \
            -fields {slew capacitance fanout} -digits 1 > $out/${stage}_${check}_scan_en.rpt
    }
}

# PATHS ACROSS BOUNDARIES
# At a level with partitions, paths into and out of each partition; at a partition, paths from its
# inputs and to its outputs, which cross to the top once it is placed there.
proc crossing {path_end} {
    set owners {}
    foreach point [get_property $path_end points] {
        set at [owner [get_property $point pin]]
        if {[lindex $owners end] ne $at} {
            lappend owners $at
        }
    }
    join $owners >
}

if {[dict size $instances]} {
    set boundaries {}
    foreach instance [dict keys $instances] {
        foreach direction {input output} {
            set pins [get_pins -quiet $instance/* -filter "direction == $direction"]
            if {[llength $pins]} {
                lappend boundaries "$instance ${direction}s" [list -through $pins]
            }
        }
    }
} else {
    set boundaries [list inputs [list -from [all_inputs]] outputs [list -to [all_outputs]]]
}
puts $report "\nworst paths across each boundary"
file delete $out/${stage}_setup_boundaries.rpt $out/${stage}_hold_boundaries.rpt
foreach {side check} {max setup min hold} {
    foreach {boundary selection} $boundaries {
        set ends [find_timing_paths -path_delay $side {*}$selection -group_path_count 5 -endpoint_path_count 1 \
            -sort_by_slack]
        puts $report "\n$check, $boundary: [llength $ends] paths"
        foreach path_end $ends {
            puts $report "[path_line $path_end]  [crossing $path_end]"
        }
        report_checks -path_delay $side {*}$selection -format full_clock_expanded -fields {slew capacitance fanout} \
            -digits 1 >> $out/${stage}_${check}_boundaries.rpt
    }
}

# VERDICT
append summary " unannotated [dict size $bare] partial [dict size $partial] unlinked [llength $unlinked]"
append summary [expr {[llength $faults] ? " FAIL" : " PASS"}]
puts $report "\n$summary"
foreach fault $faults {
    puts $report "fault: $fault"
}
close $report
puts $summary
foreach fault $faults {
    puts "fault: $fault"
}
if {[llength $faults]} {
    exit 1
}
