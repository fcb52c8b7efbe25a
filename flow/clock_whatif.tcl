# CLOCK WHAT-IF
# Reads a level's routed database at one corner (CORNER) with the flow's extraction, and prints the
# clock arrival at each partition's clock pin and the mean arrival at the level's own registers; then
# applies each resize of WHATIF_RESIZES (entries as CLOCK_RESIZES in the ECO round, see
# flow/clock_resize.tcl) in turn and prints them again. The wires stay as routed, so it
# shows the cells' part of a change, not the router's. It changes no file.
set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set corner $::env(CORNER)

read_db $build/$::env(WHATIF_DB)
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_32x46.lib
foreach lib [expr {[info exists ::env(EXTRA_LIBS)] ? $::env(EXTRA_LIBS) : ""}] {
    read_liberty [string map [list _SS.lib _$corner.lib] $lib]
}
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc constraints/$design.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

set block [ord::get_db_block]
set partition_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    if {$iterm ne "NULL"} { lappend partition_pins "[$inst getName]/clk" }
}
if {![llength $partition_pins]} { error "clock what-if: $design has no partition clock pin" }

proc show {tag} {
    set line "clock what-if $::design $::corner, $tag:"
    foreach pin [lsort $::partition_pins] {
        set arrival [get_property [get_pins $pin] arrival_max_rise]
        if {$arrival eq ""} { error "clock what-if: no arrival at $pin" }
        append line [format " %s %.1f" $pin $arrival]
    }
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock_pins] {
        if {[get_full_name $pin] in $::partition_pins} continue
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq "" || ![llength [get_property $pin clocks]]} continue
        set sum [expr {$sum + ($early + $late) / 2.0}]
        incr count
    }
    if {!$count} { error "clock what-if: no register clock pin has an arrival" }
    append line [format ", %d own registers' mean %.1f ps" $count [expr {$sum / $count}]]
    puts $line
}

show "as routed"
source flow/clock_resize.tcl
foreach {pin levels expected fanout cell} [expr {[info exists ::env(WHATIF_RESIZES)] ? $::env(WHATIF_RESIZES) : ""}] {
    set buffer [clock_resize_buffer $pin $levels $expected $fanout]
    set old [[$buffer getMaster] getName]
    replace_cell [get_cells [$buffer getName]] $cell
    show "[$buffer getName] $old to $cell"
}
