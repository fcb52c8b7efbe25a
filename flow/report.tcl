set reports $build/reports
if {![info exists stage]} {
    set stage place
}

# TIMING
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} -digits 1 \
    > $reports/${stage}_setup.rpt
report_checks -path_delay max -group_path_count 200 -sort_by_slack -format end > $reports/${stage}_endpoints.rpt

# CELLS AND AREA
set block [ord::get_db_block]
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[string match FILLER* [$master getName]]} continue
    set cell_area [expr {$cell_area + $area}]
    if {[string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

set summary [open $reports/${stage}_summary.rpt w]
puts $summary "design         $design"
puts $summary "stage          $stage"
puts $summary "cells          $cells"
puts $summary "slvt_cells     $slvt"
puts $summary [format "slvt_pct       %.1f" [expr {100.0 * $slvt / max($cells, 1)}]]
puts $summary [format "cell_area_um2  %.1f" $cell_area]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary [format "core_area_um2  %.1f" $core_area]
puts $summary [format "utilization    %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "free_util      %.1f" [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
puts $summary [format "wns_ps         %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "tns_ps         %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $summary
puts [read [set channel [open $reports/${stage}_summary.rpt]]]
close $channel
