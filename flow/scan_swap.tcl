# SCAN FLOP SWAP
# Every DFFHQN flop becomes the SDFH flop of the same drive and Vt. SE goes to scan_en and SI to a
# tie-low cell until the chains are stitched. The reset synchronizers' flops with an asynchronous
# clear are of another master and stay.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
    error "scan swap: no scan_en net in $design"
}

set tie_low [odb::dbNet_create $block scan_tie_low]
set tie_cell [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] scan_tie_low_cell]
[$tie_cell findITerm L] connect $tie_low

set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} continue
    set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "scan swap: no SDFH${drive}_ASAP7_75t_$vt for [$inst getName]"
    }

    # The masters differ in pins, so the flop is made anew under its own name.
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
    }
    [$inst findITerm SE] connect $scan_en
    [$inst findITerm SI] connect $tie_low
    incr swapped
}

set left 0
foreach inst [$block getInsts] {
    if {[string match DFFHQN* [[$inst getMaster] getName]]} { incr left }
}
puts "scan swap: $swapped flops swapped, $left left"
if {$left} {
    error "scan swap: $left DFFHQN flops were not swapped"
}
