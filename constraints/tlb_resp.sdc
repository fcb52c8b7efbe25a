# MODE
set mode flow
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
    error "tlb_resp.sdc: unknown mode $mode"
}

# CLOCK
set clk_period [expr {$mode eq "shift" ? 10000 : 889}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SCAN ENABLE
# Functional mode: the shift enable is held low.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}
# Shift mode: the shift enable is held high.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
}

# Outside the sign-off modes scan_en is left free, so that shift paths get hold repair. It only
# switches at the shift clock's pace, which shift mode checks at 10 ns, so its setup here gets
# eleven clk periods (under 10 ns) and its hold stays at the launching edge.
if {$mode eq "flow"} {
    set_multicycle_path 11 -setup -from [get_ports scan_en]
    set_multicycle_path 10 -hold -from [get_ports scan_en]
}

# DRIVERS AND LOADS
# Timing views are written without drivers, because the top's own buffers drive these pins.
if {![info exists ::env(SDC_VIEW)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# PORT BUDGETS
# Minimum delays are at most 0. Where flat timing at FF found an input arriving, or the top's hold
# falling behind an output, earlier than 10 ps after the mean clock arrival, the minimum is that
# figure less 10 ps, in 5 ps steps (see the specification's timing budgets).
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# The layout flow times both corners in one session, where the reference register that suits both
# lay 5.4 ps later at FF than the one that sign-off takes at FF alone. The flow's hold repair sets
# ::port_hold_guard, so that the inputs' minimum delays count from that much earlier; sign-off and
# the timing views leave it unset.
set hold_guard [expr {[info exists ::port_hold_guard] ? $::port_hold_guard : 0}]

# side-band, configuration, reset and scan
set inner_inputs [get_ports {rst_n scan_en scan_in* sb_* cfg_*}]
set_input_delay {*}$outside -max 400 $inner_inputs
set_input_delay {*}$outside -min [expr {0 - $hold_guard}] $inner_inputs

# bank results, which cross the banks
set_input_delay {*}$outside -max 500 [get_ports res*_*]
set_input_delay {*}$outside -min [expr {0 - $hold_guard}] [get_ports res*_*]

# fill broadcast, which crosses the banks
set_output_delay {*}$outside -max 662 [get_ports bfill_*]
set_output_delay {*}$outside -min 0 [get_ports bfill_*]

# slot request, which crosses the banks to the front end
set_output_delay {*}$outside -max 500 [get_ports slot_req]
set_output_delay {*}$outside -min 0 [get_ports slot_req]

# scan outputs
set_output_delay {*}$outside -max 400 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# results, which leave at the top's east edge
set_output_delay {*}$outside -max 480 [get_ports rsp_*]
set_output_delay {*}$outside -min -5 [get_ports rsp_*]

# L2 TLB side: the top's 445 ps, its port buffer (20 ps), and the 28 ps by which the derates put the
# top's reference register late against this partition's registers, with a margin
set l2_inputs [get_ports {miss_ready fill_valid fill_vpn* fill_asid* fill_size* fill_ppn* fill_perm* fill_attr*}]
set_input_delay {*}$outside -max 510 $l2_inputs
set_input_delay {*}$outside -min [expr {-15 - $hold_guard}] $l2_inputs
set_output_delay {*}$outside -max 560 [get_ports {miss_valid miss_vpn* miss_asid*}]
set_output_delay {*}$outside -min -5 [get_ports {miss_valid miss_vpn* miss_asid*}]
# fill_ready: the top's 445 ps and the 39 ps of its port buffer and wires, with a margin
set_output_delay {*}$outside -max 490 [get_ports fill_ready]
set_output_delay {*}$outside -min -5 [get_ports fill_ready]

# RESET FORCING
# The raw reset only forces rsp_valid, miss_valid and fill_ready low and has no clock, so it is
# bounded by one period and has no hold check.
set asynchronous_inputs [get_ports rst_n_async]
set_max_delay 889 -ignore_clock_latency -from $asynchronous_inputs
set_false_path -hold -from $asynchronous_inputs
