set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

# CORNERS
# Setup is judged at SS and hold at FF. The SRAM has a typical view only, which serves both.
define_corners slow fast
foreach {scene corner} {slow SS fast FF} {
    foreach vt {LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE} {
            read_liberty -corner $scene [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
        }
        read_liberty -corner $scene $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    read_liberty -corner $scene $lib_dir/fakeram_32x46.lib
    foreach lib [expr {[info exists ::env(EXTRA_LIBS)] ? $::env(EXTRA_LIBS) : ""}] {
        read_liberty -corner $scene [string map [list _SS.lib _$corner.lib] $lib]
    }
}

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG*}

# PORT_HOLD_GUARD (ps) reaches the level's SDC, which then counts its inputs' minimum delays from that
# much earlier, in the stages that repair hold.
if {[info exists ::env(PORT_HOLD_GUARD)] && $::env(PORT_HOLD_GUARD) ne ""} {
    set ::port_hold_guard $::env(PORT_HOLD_GUARD)
}

# HOLD_CELLS frees the delay cells that the fractional-drive ban covers, so that hold repair needs
# fewer cells where it pads thousands of paths. They are freed for hold repair alone: setup repair
# took them as buffers too, and one drove three loads at 114 ps of slew on the top's worst path.
proc repair_hold {margin args} {
    set cells [expr {[info exists ::env(HOLD_CELLS)] ? $::env(HOLD_CELLS) : ""}]
    if {$cells ne ""} {
        unset_dont_use $cells
    }
    repair_timing -hold -hold_margin $margin -hold_missed_only {*}$args
    if {$cells ne ""} {
        set_dont_use $cells
    }
}
