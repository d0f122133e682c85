# Bad input for the view check: a copy of the tile's views with four of them
# damaged, the ones named in expected.txt
# Usage: tclsh generate.tcl GOOD_DIR BAD_DIR

lassign $argv good bad
file delete -force $bad
file mkdir $bad

# The parasitics are large and stay as they are, so they are linked
foreach path [glob -directory $good conv_tile.*] {
    if {[file extension $path] eq ".spef"} {
        file link -symbolic $bad/[file tail $path] [file normalize $path]
    } else {
        file copy $path $bad
    }
}

proc rewrite {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

proc lines_of {path} {
    set channel [open $path]
    set lines [split [read $channel] "\n"]
    close $channel
    return $lines
}

# The fast Liberty cut short at two fifths of its lines
set lines [lines_of $bad/conv_tile.ff.lib]
rewrite $bad/conv_tile.ff.lib [join [lrange $lines 0 [expr {[llength $lines] * 2 / 5}]] "\n"]

# The abstract without its outline and without the ring clock's pin
set kept {}
set skipping 0
foreach line [lines_of $bad/conv_tile.lef] {
    if {[regexp {^\s*SIZE\s} $line]} continue
    if {[regexp {^\s*PIN\s+ring_clk\s*$} $line]} {
        set skipping 1
    }
    if {!$skipping} {
        lappend kept $line
    }
    if {[regexp {^\s*END\s+ring_clk\s*$} $line]} {
        set skipping 0
    }
}
rewrite $bad/conv_tile.lef [join $kept "\n"]

# The shift constraints empty, the typical Liberty missing
rewrite $bad/conv_tile.shift.sdc ""
file delete $bad/conv_tile.tt.lib
