# Tile views for the cluster: one corner's Liberty a session, and the abstract

source flow/lib/kit.tcl
set_thread_count $::env(PNR_THREADS)
set corner $::env(TILE_VIEW_CORNER)
set out [file dirname $::env(TILE_LEF)]
file mkdir $out

# One corner only: with several loaded, every view gets the slow corner's
# clock-to-output
foreach lib [kit_liberty $corner] {
    read_liberty $lib
}
read_db $::env(TILE_DB)

# No driving cell on the ports: one on the clock port would be counted into
# every arc of the view
set timing_views 1
read_sdc $::env(TILE_SDC)
source $kit_dir/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name conv_tile_[string tolower $corner] $::env(TILE_LIB_[string toupper $corner])

if {$corner eq "SS"} {
    write_abstract_lef $::env(TILE_LEF)
}
