# CLOCK RESIZE ENTRIES
# An entry names a clock pin, a number of tree levels above it, the buffer and fanout expected
# there, and the new cell. The tree builder may build another shape when the placement changes, so
# an entry that finds another cell or fanout stops the run in place of resizing the wrong buffer.
proc clock_resize_buffer {pin levels expected fanout} {
    set iterm [[ord::get_db_block] findITerm $pin]
    if {$iterm eq "NULL"} { error "clock resize: no pin $pin" }
    set net [$iterm getNet]
    for {set level 0} {$level < $levels} {incr level} {
        set buffer ""
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} { set buffer [$driver getInst] }
        }
        if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
            error "clock resize: no buffer [expr {$level + 1}] levels above $pin"
        }
        set net [[$buffer findITerm A] getNet]
    }
    set output [[$buffer findITerm Y] getNet]
    set loads [expr {[llength [$output getITerms]] - 1}]
    set found [[$buffer getMaster] getName]
    if {$found ne $expected || $loads != $fanout} {
        error "clock resize: $levels levels above $pin the entry expects $expected driving $fanout,\
            the tree has [$buffer getName], $found driving $loads"
    }
    return $buffer
}
