# Port buffers: one beside the pin of every port but the clocks, locked and
# kept from later repairs

set block [ord::get_db_block]
set port_cell BUFx4_ASAP7_75t_L

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

proc signal_ports {} {
    global clock_ports
    set ports {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} continue
        lappend ports $bterm
    }
    return $ports
}

# The buffer of a port is the one cell on its net
proc port_buffer {bterm} {
    set iterms [[$bterm getNet] getITerms]
    if {[llength $iterms] != 1} {
        return ""
    }
    set inst [[lindex $iterms 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
        return ""
    }
    return $inst
}

set missing {}
foreach bterm [signal_ports] {
    if {[port_buffer $bterm] eq ""} {
        lappend missing [$bterm getName]
    }
}
puts "ports: [llength [signal_ports]] signal ports, [llength $missing] without a buffer"

# The placer's command leaves out inputs held by case analysis, which get
# theirs by hand. Such an input is a test enable (scan_en) whose buffer
# drives a tree's trunk along the south strip, so it is a stronger one.
buffer_ports -buffer_cell $port_cell
foreach bterm [signal_ports] {
    if {[port_buffer $bterm] ne ""} continue
    if {[$bterm getIoType] ne "INPUT"} {
        error "ports: [$bterm getName] still meets logic without a buffer"
    }
    set name [string map {[ _ ] ""} [$bterm getName]]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets -of_objects [get_ports [$bterm getName]]] \
        -buffer_name port_$name -net_name port_$name
}

# Each buffer takes the free place nearest to its pin in the area nearest
# to it, the south strip for every pin today
set by_area {}
foreach bterm [signal_ports] {
    set inst [port_buffer $bterm]
    if {$inst eq ""} {
        error "ports: [$bterm getName] has no buffer"
    }
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set x [$pin xCenter]
    set y [$pin yCenter]
    set best inf
    set index 0
    foreach area $packed_areas {
        lassign $area x0 y0 x1 y1
        set distance [expr {abs(min(max($x, $x0), $x1) - $x) + abs(min(max($y, $y0), $y1) - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $index
        }
        incr index
    }
    dict lappend by_area $nearest [list $inst $x $y]
    set pin_of([$inst getName]) [list $x $y]
}
dict for {index items} $by_area {
    pack_cells [lindex $packed_areas $index] $items
}

# Locked there, and kept with the wire to the pin. The scan outputs' buffers
# take the chains' last flops in the clock tree stage, which stays free to
# reconnect them until then.
set farthest 0
foreach bterm [signal_ports] {
    set inst [port_buffer $bterm]
    $inst setPlacementStatus LOCKED
    [$bterm getNet] setDoNotTouch 1
    if {![string match scan_out* [$bterm getName]]} {
        $inst setDoNotTouch 1
    }
    lassign $pin_of([$inst getName]) x y
    set box [$inst getBBox]
    set farthest [expr {max($farthest, abs([$box xCenter] - $x) + abs([$box yCenter] - $y))}]
}
puts [format "ports: %d port buffers, each within %.2f um of its pin" [llength [signal_ports]] [ord::dbu_to_microns $farthest]]
