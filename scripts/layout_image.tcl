# Picture of a saved layout: openroad -gui -exit with DEF and IMAGE set
source flow/lib/kit.tcl
foreach lef [kit_lefs] {
    read_lef $lef
}
read_def $::env(DEF)
gui::set_display_controls "Instances/Physical/*" visible false
save_image -resolution 0.1 [file normalize $::env(IMAGE)]
