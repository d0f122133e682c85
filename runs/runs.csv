run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,notes
tile-synth-l8,e505020,conv_tile,synthesis,,,,,,35781,,LANES 8 (chosen); 10562 registers; 169 clock gates; SLVT 9.0%; see trial_synthesis.rst
tile-synth-l6,e505020,conv_tile,synthesis,,,,,,30802,,LANES 6 for comparison; 9160 registers; SLVT 8.9%
cluster-synth,d972c58,conv_cluster,synthesis,13.8,0,,,,26500,,tiles as black boxes; ideal clocks; 14216 registers
tile-place-1,a070f59,conv_tile,placement,-32.6,-110.9,,,,38200,,worst path psum SRAM read into the 24-bit add; util over L 53.4%; SLVT 12.8%
tile-place-2,e505020,conv_tile,placement,34.8,0,,,,38544,,psum read data registered before the add; see tile_placement.rst
