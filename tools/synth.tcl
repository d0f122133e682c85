# Synthesis of one level at the slow corner
# Environment: SYNTH_TOP, SYNTH_RTL, SYNTH_SDC, SYNTH_KEEP, SYNTH_PARAMS,
# SYNTH_BLACKBOX, SYNTH_THREADS, SYNTH_OUT (folder)

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# Slow corner; the first library sets the units, macros come last
source flow/lib/kit.tcl
foreach lib [kit_liberty SS] {
    read_liberty $lib
}
set_dont_use $kit_dont_use_synthesis

# Registers pair by name with the RTL and keep their polarity, so the
# equivalence check and the scan swap see every register of the source
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Modules kept whole: multiply-accumulate units time better built apart
if {[string trim $::env(SYNTH_KEEP)] ne ""} {
    set_keep_hierarchy -in_place {*}$::env(SYNTH_KEEP)
}

set read_args [list -top $top]
foreach {name value} $::env(SYNTH_PARAMS) {
    lappend read_args -parameter $name=$value
}
foreach module $::env(SYNTH_BLACKBOX) {
    lappend read_args -blackbox $module
}
read_rtl {*}$read_args {*}$::env(SYNTH_RTL)
link_design

# Instantiated clock gates stay even where their enable is constant
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort high -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate > $out/estimate.txt
write_netlist $out/$top.v
