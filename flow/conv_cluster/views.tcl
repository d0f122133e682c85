# conv_cluster hand-off views of the routed cluster, one corner a session
#
# With several corners loaded, every timing view gets the slow corner's
# clock-to-output, which hides hold at the chip. Each session loads one
# corner's Liberty, the tile's view of that corner among them.

source flow/lib/abstract.tcl

# The written abstract leaves gaps between the cluster's own shapes on M1 to
# M8, into which a chip router would squeeze its wires as ours did between
# the tile's, and gives each supply as slivers where its rails meet the die
# edge. The chip keeps off the cluster below M9 and joins the supplies at the
# M9 straps under the bump columns. So M1 to M8 and their vias are obstructed
# over the whole die less a window around each signal pin, grown by the
# spacing that wide metal asks (0.072 um), and each supply's pins are its M9
# straps. M9 holds nothing else of the cluster.
proc cluster_abstract {written out} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDefUnits])}]
    set die [$block getDieArea]
    set whole [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
    set layers {M1 M2 M3 M4 M5 M6 M7 M8 V1 V2 V3 V4 V5 V6 V7 V8}
    foreach layer $layers {
        set rects($layer) $whole
    }

    set grow [expr {round(0.072 * $dbu)}]
    set windows 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                set window [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
                    [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
                set rects($layer) [subtract_box $rects($layer) $window]
                incr windows
            }
        }
    }

    foreach supply {VDD VSS} {
        set straps($supply) {}
        foreach swire [[$block findNet $supply] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
                lappend straps($supply) [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            }
        }
        if {![llength $straps($supply)]} {
            error "views: $supply has no M9 strap"
        }
    }

    set input [open $written]
    set output [open $out w]
    set skip ""
    foreach line [split [string trimright [read $input] "\n"] "\n"] {
        set words [string trim $line]
        if {$skip ne ""} {
            if {$words eq $skip} {
                set skip ""
            }
            continue
        }
        if {[regexp {^  PIN (VDD|VSS)$} $line -> supply]} {
            puts $output $line
            puts $output "    DIRECTION INOUT ;"
            puts $output "    USE [expr {$supply eq "VDD" ? "POWER" : "GROUND"}] ;"
            puts $output "    PORT"
            puts $output "      LAYER M9 ;"
            puts_rects $output "        " $straps($supply) $dbu
            puts $output "    END"
            set skip "END $supply"
            puts $output "  END $supply"
            continue
        }
        if {$line eq "  OBS"} {
            puts $output $line
            foreach layer $layers {
                puts $output "    LAYER $layer ;"
                puts_rects $output "      " $rects($layer) $dbu
            }
            puts $output "  END"
            set skip "END"
            continue
        }
        puts $output $line
    }
    close $input
    close $output
    puts "views: abstract with $windows pin windows, [llength $straps(VDD)] VDD and [llength $straps(VSS)] VSS straps on M9"
}

set corner $::env(VIEW_CORNER)
set cluster_corners $corner
set cluster_from final/conv_cluster
set ::clock_tree_built 1

# The cluster's constraints give the ports their drivers, and the timing
# model may count a driver on the clock port into every arc. As with the
# tile, the views are written without them: set_driving_cell does nothing
# while the constraints are read.
rename set_driving_cell driving_cell_of_constraints
proc set_driving_cell {args} {}
source flow/conv_cluster/setup.tcl
rename set_driving_cell ""
rename driving_cell_of_constraints set_driving_cell

set_propagated_clock [all_clocks]
read_spef $build/final/conv_cluster.spef

set views $build/views
file mkdir $views
write_timing_model -library_name conv_cluster_[string tolower $corner] $views/conv_cluster.[string tolower $corner].lib
report_clock_latency -digits 1

# With the slow corner: the netlist and the abstract
if {$corner eq "SS"} {
    write_verilog $views/conv_cluster.v
    write_abstract_lef $views/conv_cluster.lef.written
    cluster_abstract $views/conv_cluster.lef.written $views/conv_cluster.lef
    file delete $views/conv_cluster.lef.written
}
