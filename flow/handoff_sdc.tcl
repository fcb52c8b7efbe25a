set design $::env(DESIGN)
set out $::env(HANDOFF_DIR)
set mode $::env(SIGNOFF_MODE)
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

# ROUTED LEVEL AT SS AND FF
# OpenROAD reads the final DEF with sign-off's parasitics, as sign-off does, so that each port budget
# lands on a register's clock pin as in sign-off: the SRAMs and partitions, which are blocks in the
# LEF, are no sinks of the tree there. Sign-off times each corner in a session of its own and takes
# the register nearest the mean arrival at that corner; the file can name one register only, so this
# session loads both corners and the SDC's own procedure takes the register nearest the mean at both.
# There is no generated clock, whose latency would mix the corners.
set corners {SS FF}
define_corners {*}$corners
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_32x46.lef
foreach lef [expr {[info exists ::env(EXTRA_LEFS)] ? $::env(EXTRA_LEFS) : ""}] {
    read_lef $lef
}
foreach corner $corners {
    foreach vt {LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE} {
            read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
        }
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    read_liberty -corner $corner $lib_dir/fakeram_32x46.lib
    # EXTRA_LIBS names the partitions' SS views; each corner reads its own.
    foreach lib [expr {[info exists ::env(EXTRA_LIBS)] ? $::env(EXTRA_LIBS) : ""}] {
        if {![regsub {_SS\.lib$} $lib _$corner.lib lib]} {
            error "handoff: $lib is not an SS timing view"
        }
        read_liberty -corner $corner $lib
    }
}
read_def $::env(DEF_FILE)
foreach corner $corners {
    read_spef -corner $corner $::env(SPEF_DIR)/$corner.spef
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# REFERENCE REGISTERS
# Each budget counts from one register's clock pin, which the file names. Sign-off takes, at each
# corner, the register nearest the mean arrival of all the level's registers. With its test enable
# held at 1 the kit's clock gate passes no edge in the timer, so in a shift session the registers
# behind the gates have no arrival, and an integrator timing shift mode with the kit's views would see
# none at a reference register behind a gate. The func session therefore chooses, for each clock, the
# register that no gate drives whose arrival is nearest the mean of all registers at SS and FF (the
# worse of the two distances, then the name), and both modes' files name it.
set references $::env(HANDOFF_REFERENCES)

# Whether the clock of a register's pin passes a clock gate: walk up through buffers and inverters.
proc behind_gate {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[info exists ::gate_of_net([$net getName])]} {
            return $::gate_of_net([$net getName])
        }
        set driver NULL
        foreach it [$net getITerms] {
            if {[$it isOutputSignal]} {
                set driver $it
                break
            }
        }
        if {$driver eq "NULL"} {
            set ::gate_of_net([$net getName]) 0
            return 0
        }
        set master [[$driver getInst] getMaster]
        set name [$master getName]
        if {[string match ICG* $name]} {
            set ::gate_of_net([$net getName]) 1
            return 1
        }
        if {![regexp {^(BUF|INV|HB)} $name]} {
            error "handoff: the clock of [[$iterm getInst] getName] passes [$master getName], neither a buffer nor a gate"
        }
        set input NULL
        foreach it [[$driver getInst] getITerms] {
            if {[$it isInputSignal]} {
                set input $it
            }
        }
        set net [$input getNet]
    }
    return 0
}

# The rising arrival at a pin, midway between early and late, at one corner; empty if there is none.
proc rising_arrival {pin clock corner} {
    sta::redirect_string_begin
    set failed [catch {report_arrival -scene $corner -digits 6 $pin} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        error $message
    }
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

if {$mode eq "func"} {
    set channel [open $references w]
    foreach clock [lmap object [all_clocks] {get_full_name $object}] {
        set means {}
        foreach corner $corners {
            dict set means $corner [mean_clock_arrival $clock $corner]
        }
        set ranked {}
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            set iterm [sta::sta_to_db_pin $pin]
            if {[[[$iterm getInst] getMaster] isBlock]} continue
            if {[behind_gate $iterm]} continue
            set off 0.0
            set gaps {}
            foreach corner $corners {
                set time [rising_arrival $pin $clock $corner]
                if {$time eq ""} {
                    set off ""
                    break
                }
                set gap [expr {$time - [dict get $means $corner]}]
                set off [expr {max($off, abs($gap))}]
                lappend gaps [format "%s %+.2f ps" $corner $gap]
            }
            if {$off eq ""} continue
            lappend ranked [list $off [get_full_name $pin] $gaps]
        }
        if {![llength $ranked]} {
            error "handoff: no register outside the clock gates has a rising $clock at [join $corners { and }]"
        }
        lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off chosen gaps
        puts $channel [list $clock $chosen]
        puts "handoff sdc $design: $clock counts from $chosen, [join $gaps {, }] from the mean of [llength $ranked] candidates' registers"
    }
    close $channel
}
if {![file isfile $references]} {
    error "handoff: $references is missing; the func session writes it"
}
set channel [open $references]
set chosen [read $channel]
close $channel

# The budgets are written as input and output delays against the chosen register's clock pin, so
# the file stands alone.
set written $out/${design}_$mode.sdc
write_sdc -no_timestamp $written
set channel [open $written]
set text [read $channel]
close $channel
dict for {clock pin} $chosen {
    set escaped [string map {& \\& \\ \\\\} $pin]
    regsub -all -line "(-clock \\\[get_clocks \\{$clock\\}\\\]\[^\n\]*-reference_pin \\\[get_pins \\{)\[^\}\]*(\\})" $text "\\1$escaped\\2" text
}
foreach {line clock pin} [regexp -all -inline -line {^.*-clock \[get_clocks \{([^\}]*)\}\].*-reference_pin \[get_pins \{([^\}]*)\}\].*$} $text] {
    if {![dict exists $chosen $clock] || [dict get $chosen $clock] ne $pin} {
        file delete $written
        error "handoff: $written counts from another register: $line"
    }
}
set channel [open $written w]
puts -nonewline $channel $text
close $channel
foreach pattern {{^\s*source\s} {^\s*read_} {/opt/} {at_mean_arrival} {mean_clock_arrival}} {
    if {[regexp -line -- $pattern $text line]} {
        file delete $written
        error "handoff: $written still reads or calls outside itself: $line"
    }
}
foreach command {create_clock set_input_delay set_output_delay} {
    if {![regexp -line "^$command " $text]} {
        file delete $written
        error "handoff: $written has no $command"
    }
}
puts "handoff sdc $design $mode: [regexp -all -line {^set_(input|output)_delay } $text] port delays"
