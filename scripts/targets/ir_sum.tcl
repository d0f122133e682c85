#!/usr/bin/env tclsh
# Static IR drop of tile and cluster together, per rail, at 1.25 times the
# power-virus power: tclsh scripts/targets/ir_sum.tcl TILE_REPORT CLUSTER_REPORT
# Each report is the sign-off command's report.json of one level, whose ir
# check gives the drop at the virus power itself. The drops of the two
# levels add, and a static drop scales with the power, so the sum per rail
# is multiplied by 1.25 and held to the specification's 3%. A missing report
# or figure fails.

package require json

set scale 1.25
set limit 3.0
set rails {VDD VSS}

# Drop per rail of one level, in percent, and where it was read
proc level_drops {level file} {
    global rails
    if {![file exists $file]} {
        error "$level: no report $file"
    }
    set channel [open $file]
    set report [json::json2dict [read $channel]]
    close $channel
    set figures [expr {[dict exists $report figures] ? [dict get $report figures] : {}}]

    # Figures by rail where the report gives them
    set drops {}
    foreach rail $rails {
        foreach key [list ir_drop_${rail}_pct ir_drop_pct_$rail] {
            if {[dict exists $figures $key]} {
                dict set drops $rail [list [dict get $figures $key] "figure $key"]
            }
        }
    }

    # Else the ir check's item of each rail
    if {[dict size $drops] < [llength $rails] && [dict exists $report checks ir items]} {
        foreach item [dict get $report checks ir items] {
            set text "[dict get $item name] [dict get $item text]"
            foreach rail $rails {
                if {[dict exists $drops $rail] || ![regexp "\\m$rail\\M" $text]} continue
                if {[regexp {([0-9]+(?:\.[0-9]+)?)\s*%} [dict get $item text] -> value]} {
                    dict set drops $rail [list $value "ir item [dict get $item name]"]
                }
            }
        }
    }

    # Else the worst rail's figure stands for both
    foreach rail $rails {
        if {![dict exists $drops $rail]} {
            if {![dict exists $figures ir_drop_pct]} {
                error "$level: no ir_drop_pct in $file"
            }
            dict set drops $rail [list [dict get $figures ir_drop_pct] "ir_drop_pct, the worst rail"]
        }
    }
    return $drops
}

lassign $argv tile_report cluster_report
set failed 0
foreach {level file} [list conv_tile $tile_report conv_cluster $cluster_report] {
    if {[catch {level_drops $level $file} drops]} {
        puts "ir sum: FAIL $drops"
        set failed 1
        continue
    }
    set level_drops($level) $drops
    foreach rail $rails {
        lassign [dict get $drops $rail] value source
        puts [format "ir sum: %s %s %.3f%% at the virus power (%s in %s)" $level $rail $value $source $file]
    }
}
if {$failed} {
    puts "ir sum: FAIL a level's drop is not known"
    exit 1
}

foreach rail $rails {
    set sum [expr {[lindex [dict get $level_drops(conv_tile) $rail] 0] + [lindex [dict get $level_drops(conv_cluster) $rail] 0]}]
    set scaled [expr {$scale * $sum}]
    if {$scaled <= $limit} {
        set verdict PASS
    } else {
        set verdict FAIL
        set failed 1
    }
    puts [format "ir sum: %s %s %.3f%% for both levels, %.3f%% at %.2f times the virus power, against %.0f%%" \
        $verdict $rail $sum $scaled $scale $limit]
}
exit $failed
