# Picture of the routed cluster: openroad -exit, without -gui, with DEF and
# IMAGE set. Fill, the supply grid and the lower metals are left out, so the
# tiles, the pockets' cells and the spine's M7 buses show.
source flow/lib/kit.tcl
foreach lef [concat [kit_lefs] $::env(TILE_LEF)] {
    read_lef $lef
}
read_def $::env(DEF)

set options {}
foreach control {Instances/Physical/* Layers/M1 Layers/M2 Layers/M3 Layers/M4 Layers/M5 Layers/M6 Layers/M8 Layers/M9 Nets/Power Nets/Ground} {
    lappend options -display_option [list $control false]
}
save_image -width 300 {*}$options [file normalize $::env(IMAGE)]
