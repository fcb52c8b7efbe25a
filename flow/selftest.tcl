read_db $::env(BUILD_DIR)/2_floorplan.odb
source flow/common.tcl
source flow/checks.tcl
set test $::env(SELFTEST)
set scratch $build/selftest
file mkdir $scratch

proc sdc_text {} {
    set channel [open constraints/$::design.sdc]
    set text [read $channel]
    close $channel
    return $text
}

proc write_sdc {name text} {
    set channel [open $::scratch/$name w]
    puts $channel $text
    close $channel
    return $::scratch/$name
}

switch $test {
    sdc_name {
        # an exception on a port that does not exist
        set bad [write_sdc no_such_port.sdc "[sdc_text]\nset_false_path -from \[get_ports no_such_port\]"]
        set result [catch {read_sdc_strict $bad} message]
    }
    unconstrained {
        # every output delay left out
        set bad [write_sdc no_output_delay.sdc [regsub -all -line {^set_output_delay.*$} [sdc_text] ""]]
        read_sdc_strict $bad
        set result [catch {check_constrained $scratch/unconstrained.rpt} message]
    }
    macro_overlap {
        # the second macro moved onto the first
        set macros [lmap inst [[ord::get_db_block] getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
        if {[llength $macros] < 2} {
            error "selftest macro_overlap: $design has [llength $macros] macros"
        }
        lassign [[lindex $macros 0] getLocation] x y
        [lindex $macros 1] setPlacementStatus PLACED
        [lindex $macros 1] setLocation [expr {$x + 100}] [expr {$y + 100}]
        [lindex $macros 1] setPlacementStatus FIRM
        set result [catch {check_macros} message]
    }
    supply {
        # a supply pin that no connection rule reaches
        clear_global_connect
        set inst [lindex [[ord::get_db_block] getInsts] 0]
        set pin [lindex [lmap iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} { set iterm } else continue
        }] 0]
        $pin disconnect
        set result [catch {check_supply} message]
    }
    default {
        error "selftest: unknown test $test"
    }
}

if {!$result} {
    puts "selftest $test: FAIL, the check passed a bad input"
    exit 1
}
if {![string match "check failed*" $message]} {
    puts "selftest $test: FAIL, the check broke instead of refusing: $message"
    exit 1
}
puts "selftest $test: refused as it should be: [string range $message 0 200]"
