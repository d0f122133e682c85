#!/usr/bin/env tclsh
# Reports of the two levels in the sign-off command's form, with only the
# documented ir figure: the tile at its 0.8% share and the cluster 0.1 over
# its 1.6%, which together give 3.125% at 1.25 times the virus power.
# tclsh ir_reports.tcl FOLDER

lassign $argv folder
file mkdir $folder
foreach {level drop} {conv_tile 0.8 conv_cluster 1.7} {
    set out [open $folder/$level.json w]
    puts $out "{\"name\": \"$level\", \"verdict\": \"FAIL\", \"figures\": {\"ir_drop_pct\": $drop}, \"checks\": {}}"
    close $out
}
