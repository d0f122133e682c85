# One activation SRAM with release 1.0's pad of 0.096 um on the first VSS pin
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sram_pads_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 8360 42000 ) ;
TRACKS Y 12 DO 875 STEP 48 LAYER M4 ;
VIAS 1 ;
    - PAD_VIA + RECT M4 ( -156 -48 ) ( 156 48 ) + RECT M5 ( -156 -23 ) ( 156 23 ) + RECT V4 ( 104 -12 ) ( 128 12 ) + RECT V4 ( 46 -12 ) ( 70 12 ) + RECT V4 ( -12 -12 ) ( 12 12 ) + RECT V4 ( -70 -12 ) ( -46 12 ) + RECT V4 ( -128 -12 ) ( -104 12 ) ;
END VIAS
COMPONENTS 1 ;
    - u_macro fakeram7_256x32 + FIXED ( 0 0 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M4 0 + SHAPE STRIPE ( 1000 48 ) PAD_VIA ;
END SPECIALNETS
END DESIGN
