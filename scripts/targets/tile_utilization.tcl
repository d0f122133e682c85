# Tile utilization over the L: cells, taps and macros over the die less the
# notch, with fill and decap cells left out. Run by the layout tool with
# UTIL_DB and UTIL_STAGE set. Cells whose names match UTIL_LEAVE_OUT (a glob)
# are left out too. With UTIL_JUDGE at 1 the figure is held to the
# specification's 52%, within the 2 points either way that the tile
# floorplan allows for the taps and repair buffers that come after the
# outline is set, and the session exits 1 outside that band.

read_db $::env(UTIL_DB)
set block [ord::get_db_block]
set stage $::env(UTIL_STAGE)
set judge [expr {[info exists ::env(UTIL_JUDGE)] && $::env(UTIL_JUDGE)}]
set leave_out [expr {[info exists ::env(UTIL_LEAVE_OUT)] ? $::env(UTIL_LEAVE_OUT) : ""}]
set target 52.0
set tolerance 2.0

# Die less the notch, the tile's only hard placement blockage
set die [$block getDieArea]
set die_area [expr {double([$die dx]) * [$die dy]}]
set notches {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        lappend notches [$blockage getBBox]
    }
}
if {[llength $notches] != 1} {
    puts "utilization: FAIL $stage: [llength $notches] hard blockages, one notch expected"
    exit 1
}
set notch [lindex $notches 0]
set l_area [expr {$die_area - double([$notch dx]) * [$notch dy]}]

# Cells, taps and macros
set used 0.0
set macros 0.0
set count 0
set left_out 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [regexp {^(DECAP|FILLER)} [$master getName]]} continue
    if {$leave_out ne "" && [string match $leave_out [$inst getName]]} {
        incr left_out
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set used [expr {$used + $area}]
    if {[$master isBlock]} {
        set macros [expr {$macros + $area}]
    }
    incr count
}

set units [expr {pow([$block getDefUnits], 2)}]
set figure [expr {100.0 * $used / $l_area}]
puts [format "utilization: %s %d instances, %.0f um2 of cells and taps, %.0f um2 of macros, over an L of %.0f um2 (die %.3f x %.3f um less a %.3f x %.3f um notch)" \
    $stage $count [expr {($used - $macros) / $units}] [expr {$macros / $units}] [expr {$l_area / $units}] \
    [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] \
    [ord::dbu_to_microns [$notch dx]] [ord::dbu_to_microns [$notch dy]]]
if {$leave_out ne ""} {
    puts [format "utilization: %s %d cells named %s left out" $stage $left_out $leave_out]
}
puts [format "utilization: %s %.1f%% over the L" $stage $figure]

if {!$judge} {
    puts [format "utilization: %s reported only, %+.1f points from %.0f%%" $stage [expr {$figure - $target}] $target]
} elseif {abs($figure - $target) <= $tolerance} {
    puts [format "utilization: PASS %s %.1f%% against %.0f%% within %.0f points, the tile floorplan's tolerance" $stage $figure $target $tolerance]
} else {
    puts [format "utilization: FAIL %s %.1f%% against %.0f%% within %.0f points, the tile floorplan's tolerance" $stage $figure $target $tolerance]
    exit 1
}
