read_db $::env(BUILD_DIR)/6_final.odb
source flow/corners.tcl
file mkdir $build/reports
set mode $::env(SIGNOFF_MODE)

set ::clock_tree_built 1
read_sdc constraints/$design.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# EXTRACTED TIMING
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set stage final_$mode
source flow/report.tcl
source flow/report_corners.tcl
