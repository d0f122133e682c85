# Writes a small L-shaped block and two placements of it for the notch check:
# good.def keeps every cell out of the L, bad.def does not.
#   tclsh tests/cases/notch_overlap/generate.tcl

set here [file dirname [info script]]

# Block of 20 x 20 um with an 8 x 8 um notch at its lower right corner
set lef [open $here/notch_block.lef w]
puts $lef {VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO notch_block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN notch_block 0 0 ;
  SIZE 20 BY 20 ;
  PIN data_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 11.7 4.0 12.0 4.024 ;
    END
  END data_in
  OBS
    LAYER M1 ;
      RECT 0 8.0 20.0 20.0 ;
      RECT 0 0 12.0 8.0 ;
    LAYER M4 ;
      RECT 0 8.0 20.0 20.0 ;
      RECT 0 0 11.7 8.0 ;
  END
END notch_block

END LIBRARY}
close $lef

# Two blocks as in the cluster: u_left R0 (notch to the east), u_right MY
# (notch to the west), with the cells of a pocket between them
proc write_def {file cells} {
    set def [open $file w]
    puts $def "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN notch_case ;\nUNITS DISTANCE MICRONS 1000 ;"
    puts $def "DIEAREA ( 0 0 ) ( 46000 24000 ) ;"
    puts $def "COMPONENTS [expr {2 + [llength $cells]}] ;"
    puts $def "    - u_left notch_block + FIXED ( 2000 2000 ) N ;"
    puts $def "    - u_right notch_block + FIXED ( 24000 2000 ) FN ;"
    foreach cell $cells {
        lassign $cell name x y
        puts $def "    - $name BUFx2_ASAP7_75t_R + PLACED ( [expr {round($x * 1000)}] [expr {round($y * 1000)}] ) N ;"
    }
    puts $def "END COMPONENTS\nEND DESIGN"
    close $def
}

# Notches: u_left x 14 to 22, u_right x 24 to 32, both y 2 to 10
set pocket {
    {u_pocket_a 14.5 2.5}
    {u_pocket_b 21.5 9.5}
    {u_pocket_c 24.2 5.0}
    {u_spine 22.9 15.0}
    {u_edge 14.0 3.0}
}
write_def $here/good.def $pocket

# Over the L: the arm above the left notch, the body beside the right
# notch, and a cell that would sit in the right block's notch if it were R0
set over {
    {u_over_arm 16.0 9.9}
    {u_over_body 33.0 3.0}
    {u_unmirrored 40.0 3.0}
}
write_def $here/bad.def [concat $pocket $over]
