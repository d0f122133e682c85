# Picture of a saved layout: openroad -exit, without -gui, with DEF and IMAGE
# set. The lower metals, fill and the supply grid are left out, which keeps
# the file small and the macros, cells and upper routes visible.
source flow/lib/kit.tcl
foreach lef [kit_lefs] {
    read_lef $lef
}
read_def $::env(DEF)

set options {}
foreach control {Instances/Physical/* Layers/M1 Layers/M2 Layers/M3 Nets/Power Nets/Ground} {
    lappend options -display_option [list $control false]
}
save_image -width 420 {*}$options [file normalize $::env(IMAGE)]
