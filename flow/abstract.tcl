read_db $::env(BUILD_DIR)/3_place.odb
source flow/common.tcl

# The view's SDC has no driving cells, which would count into every arc.
if {![info exists ::env(SDC_VIEW)]} {
    error "abstract.tcl: run with SDC_VIEW set"
}
read_sdc constraints/$design.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/$design.lef
}
write_timing_model -library_name ${design}_$corner $build/${design}_$corner.lib
