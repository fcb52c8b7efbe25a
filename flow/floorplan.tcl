source flow/common.tcl

read_verilog $build/1_synth.v
link_design $design

# OUTLINE
initialize_floorplan -die_area $::env(DIE_AREA) -core_area $::env(DIE_AREA) -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# SCAN FLOPS
source flow/scan_swap.tcl

# MACROS
if {[file exists flow/macros_$design.tcl]} {
    source flow/macros_$design.tcl
}

# ROWS AND TAPS
set halo [expr {[info exists ::env(MACRO_HALO)] && $::env(MACRO_HALO) ne "" ? $::env(MACRO_HALO) : 1.0}]
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo

# POWER
source flow/pdn_$design.tcl
pdngen

# PINS
source flow/pin_plan.tcl
source $build/pins.tcl
# Fences that follow the ports' places, where the level's macro script defines them.
if {[info procs fences_after_pins] ne ""} {
    fences_after_pins
}

write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
write_verilog $build/2_floorplan.v
