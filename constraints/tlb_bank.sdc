# MODE
set mode flow
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
    error "tlb_bank.sdc: unknown mode $mode"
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
# The SRAM has a typical view only, so its arcs carry 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_32x46]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_32x46]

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
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# The layout flow's hold repair sets ::port_hold_guard (see the specification's hold margins), so
# that the inputs' minimum delays count from that much earlier; sign-off and the views leave it unset.
set hold_guard [expr {[info exists ::port_hold_guard] ? $::port_hold_guard : 0}]

# reset and scan inputs
set inner_inputs [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -max 400 $inner_inputs
set_input_delay {*}$outside -min [expr {0 - $hold_guard}] $inner_inputs

# lookup and configuration, which cross the banks to the far copies
set_input_delay {*}$outside -max 550 [get_ports {lkp_* cfg_*}]
set_input_delay {*}$outside -min [expr {0 - $hold_guard}] [get_ports {lkp_* cfg_*}]

# fill broadcast, which crosses the banks from the response
set_input_delay {*}$outside -max 500 [get_ports bfill_*]
set_input_delay {*}$outside -min [expr {0 - $hold_guard}] [get_ports bfill_*]

# results, which cross the banks to the response
set_output_delay {*}$outside -max 612 [get_ports res_*]
set_output_delay {*}$outside -min 0 [get_ports res_*]

# scan outputs
set_output_delay {*}$outside -max 400 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
