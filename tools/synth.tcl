set design $::env(DESIGN)
set out $::env(OUT_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out

set_thread_count $::env(THREADS)

# LIBRARIES
# Slow corner. LVT comes first and sets the units; SLVT is allowed beside it, and the macro comes last.
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_32x46.lib

read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $::env(PLATFORM_DIR)/lef/fakeram_32x46.lef

# CELLS
# DFFHQx4 has no scan twin, and scan flops and clock gates come only from the flow and the RTL.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG*}

# REGISTERS
# Registers keep their names, values and polarity, so that sign-off's register check can follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SOURCES
set blackboxes [expr {[info exists ::env(BLACKBOXES)] ? $::env(BLACKBOXES) : ""}]
foreach box $blackboxes {
    read_rtl -blackbox $box
}
read_rtl -top $design {*}$::env(RTL_FILES)

# LAYOUT ESTIMATE
# Port budgets count from the registers' mean clock arrival once the tree is built, so the estimate
# must not charge the tree's depth to port paths.
set_layout_estimate -figures {latency 0 latency_growth 0}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -stages $out/synth_stages

# RESULTS
write_netlist $out/1_synth.v
report_cell_usage > $out/synth_cells.rpt
report_results > $out/synth_results.rpt
report_estimate -path_count 4 > $out/synth_estimate.rpt
