read_db $::env(BUILD_DIR)/3_place.odb
source flow/common.tcl
read_sdc constraints/$design.sdc
source $platform/setRC.tcl
if {[info exists ::env(SIGNAL_WIRE_LAYER)] && $::env(SIGNAL_WIRE_LAYER) ne ""} {
    set_wire_rc -signal -layer $::env(SIGNAL_WIRE_LAYER)
}
estimate_parasitics -placement

set period [expr {[[lindex [get_clocks clk] 0] period] * 1e12}]
# A partition's SDC adds the setup uncertainty to its output delays, so the time outside an output
# pin is given without it.
set uncertainty 27

proc arrival_at {path_end pattern} {
    foreach point [$path_end points] {
        if {[string match $pattern [get_full_name [$point pin]]]} {
            return [expr {[$point arrival] * 1e12}]
        }
    }
    error "budgets: the path to [get_full_name [$path_end pin]] does not pass $pattern"
}

proc worst_path {args} {
    set path_ends [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
    if {[llength $path_ends] == 0} { error "budgets: no path for $args" }
    lindex $path_ends 0
}

# BUDGETS
# arrival: at a partition's input pin after the launching edge, with ideal clocks.
# source: at the driving partition's output pin. wire: between the two pins.
# outside: what the top spends behind a partition's output pin that drives a top port or flop:
# wires, logic, and the port's own budget or the capture's setup, to compare with the output delay.
puts [format "%-16s %-22s %8s %8s %8s %8s  %s" bus pins source arrival wire outside "worst end"]
foreach {bus from to} {
    lookup              {}               u_bank*/lkp_*
    configuration       {}               u_bank*/cfg_*
    configuration       {}               u_resp/cfg_*
    reset               {}               u_bank*/rst_n
    reset               {}               u_resp/rst_n
    side_band           {}               u_resp/sb_*
    fills_in            {}               u_resp/fill_*
    misses_in           {}               u_resp/miss_ready
    results             u_bank*/res_*    u_resp/res*
    fill_broadcast      u_resp/bfill_*   u_bank*/bfill_*
    slot_request        u_resp/slot_req  {}
    results_out         u_resp/rsp_*     {}
    misses_out          u_resp/miss_*    {}
    fills_out           u_resp/fill_ready {}
} {
    set source -
    set arrival -
    set wire -
    set outside -
    if {$from eq ""} {
        set path_end [worst_path -to [get_pins $to]]
        set arrival [format %.0f [arrival_at $path_end $to]]
        set pins $to
    } elseif {$to eq ""} {
        set path_end [worst_path -through [get_pins $from]]
        set start [arrival_at $path_end $from]
        set end [expr {[$path_end data_arrival_time] * 1e12}]
        set required [expr {[$path_end data_required_time] * 1e12}]
        set source [format %.0f $start]
        set outside [format %.0f [expr {$end - $start + $period - $required - $uncertainty}]]
        set pins $from
    } else {
        set path_end [worst_path -through [get_pins $from] -to [get_pins $to]]
        set start [arrival_at $path_end $from]
        set at [arrival_at $path_end $to]
        set source [format %.0f $start]
        set arrival [format %.0f $at]
        set wire [format %.0f [expr {$at - $start}]]
        set pins "$from>$to"
    }
    puts [format "%-16s %-22s %8s %8s %8s %8s  %s" $bus $pins $source $arrival $wire $outside [get_full_name [$path_end pin]]]
}
puts "clk period $period ps"
