run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,notes
tile-synth-l8,e505020,conv_tile,synthesis,,,,,,35781,,LANES 8 (chosen); 10562 registers; 169 clock gates; SLVT 9.0%; see trial_synthesis.rst
tile-synth-l6,e505020,conv_tile,synthesis,,,,,,30802,,LANES 6 for comparison; 9160 registers; SLVT 8.9%
cluster-synth,d972c58,conv_cluster,synthesis,13.8,0,,,,26500,,tiles as black boxes; ideal clocks; 14216 registers
tile-place-1,a070f59,conv_tile,placement,-32.6,-110.9,,,,38200,,worst path psum SRAM read into the 24-bit add; util over L 53.4%; SLVT 12.8%
tile-place-2,e505020,conv_tile,placement,34.8,0,,,,38544,,psum read data registered before the add; see tile_placement.rst
tile-place-notch-west,0be92b7,conv_tile,placement,-22.4,-78.0,,,,38151,6650,netlist of tile-place-1 with the notch mirrored to the south-west; seed 2; seeds 1 to 5 gave -22 to -62 ps against -31 to -73 before; see tile_notch_mirror.rst
tile-place-scan,a922e2a,conv_tile,placement,30.9,0.0,6.3,,,38491,,netlist of tile-place-2 with four chains stitched; see tile_scan_chains.rst
tile-cts-sram-leafnet,a922e2a,conv_tile,cts,18.3,0.0,,,,44084,,SRAM clock pins on the nearest leaf net: clocked 50 ps after their flops; 5093 hold buffers; clock stage then uncommitted; see tile_sram_clock.rst
tile-cts-sram-leafbuffer,a922e2a,conv_tile,cts,17.0,0.0,,,,43658,,each SRAM on its own copy of the nearest leaf buffer; 4721 hold buffers
tile-cts-sram-lead,a922e2a,conv_tile,cts,16.0,0.0,5.3,,,43127,,copy hung one level above the leaf; 4220 hold buffers of which 3314 at scan inputs
tile-route-abut,a922e2a,conv_tile,route,10.9,0.0,6.7,0,12,,,12 spacing markers on M1 to M4 between banks 2 to 6 nm apart; 521 GRT-0041 on VSS past the die; routing stages then uncommitted; see tile_route_spacing.rst
tile-route-1,55a09f6,conv_tile,final,15.6,0.0,5.1,0,0,44935,7403,first routed tile; 4251 hold cells; sign-off: slack and routing pass; 10 scan enable pins at 395 ps slew against 320; see tile_first_route.rst
tile-route-2-placement,04aa092,conv_tile,placement,30.4,0.0,6.3,,,38568,6781,scan enable free in the flow; utilization 53.5% over the L
tile-route-2-cts,04aa092,conv_tile,cts,16.7,0.0,5.1,,,40601,7102,chains reordered by clock leaf: 1209 hold buffers; core_clk mean latency 222 ps SS and 138 ps FF after routing
tile-route-2-grt,04aa092,conv_tile,global route,14.2,0.0,9.0,0,,41515,7163,16.5% of routing resources used
tile-route-2,04aa092,conv_tile,final,23.7,0.0,7.9,0,0,41515,7163,extracted parasitics; utilization 55.0% over the L; sign-off electrical slack clocks drc lvs equiv rtl crossings pass (setup +27.7 hold +7.7; port skew 14 ps); see tile_first_route.rst
tile-cts-strong-buffers,72e11e4,conv_tile,cts,19.8,0.0,6.9,,,40442,,BUFx8 to BUFx16f with a BUFx24 root: core_clk mean latency 217 ps SS and 135 ps FF as before; not kept; see tile_clock_insertion.rst
tile-cts-slvt-buffers,72e11e4,conv_tile,final,8.5,0.0,8.5,0,0,41498,7118,SLVT clock buffers: latency 175 ps SS and 114 ps FF against 221 and 137; 15 ps less setup after routing; not kept
tile-route-3,859c7a8,conv_tile,final,18.4,0.0,8.5,0,0,40480,7074,lane step flags masked without a read (four-state check); utilization 54.6% over the L; SLVT 13.9%
targets-utilization,6410753,conv_tile,placement,,,,,,,,utilization over the L 53.4% placed (pass at 52 +- 2) and 54.6% routed; tile routed at 08:24; see targets_first.rst
targets-channels,6410753,conv_cluster,placement,,,,,,,,plain channels 4.320 um and spine 11.784 um against 12 um: pass
targets-slvt,6410753,conv_tile+conv_cluster,final,,,,,,40480,,SLVT 13.9% of the routed tile's 40480 cells and 2.5% of the top's 44858 at its clock tree: pass
targets-flat-1,6410753,conv_cluster,flat timing,11.1,0.0,3.3,,,,,tile routed first with the top's tree built for it; top parasitics estimated; func and shift pass; notch skew 14.5 ps SS and 12.9 FF; boundary hold buffers 36 top and 8064 tiles
targets-flat-2,6410753,conv_cluster,flat timing,-7.6,-20.6,-23.2,,,,,tile routed again (insertion 25 ps shorter) under the same top; notch skew 42.8 ps SS and 27.4 FF; 1084 boundary endpoints fail hold at FF
targets-flat-3,6410753,conv_cluster,flat timing,-7.5,-46.2,-4.1,,,,,top's tree rebuilt from the new views; notch skew 48.7 ps SS and 20.9 FF; tile insertion 191 to 212 ps SS by the cell driving its clock pin; 101 boundary endpoints fail hold at FF
targets-ir-sum,6410753,conv_tile+conv_cluster,final,,,,,,,,fails: no ir figure at either level; the tile's power run hit the bench watchdog on the final netlist
cluster-early-1,c2755b1,conv_cluster,early sign-off,,,,,,,,provisional tile entry; exceptions fail (4 match no path) and sdc fails (tile derate; port drivers loads and shift budgets); see cluster_early.rst
cluster-early-2,a31876a,conv_cluster,early sign-off,,,,,,,,on the placed cluster: lock placement exceptions constrained sdc pass; see cluster_early.rst
cluster-cts-taps,c2755b1,conv_cluster,cts,,,,,,,,tile pins on tree nets with the tile's measured port latency; notch offsets up to 334 ps SS and 235 ps FF; 5626 hold cells; flow then uncommitted; see cluster_clock_tree.rst
cluster-cts-trunk,c2755b1,conv_cluster,cts,28.7,0.0,7.5,,,,,trunk up the spine with a tap per pocket; notch offsets up to 55.8 ps SS and 26.1 ps FF; 4262 hold cells; flow then uncommitted
cluster-place-2,f4ec37d,conv_cluster,placement,30.6,0.0,,,,50064,,tile pins on the cluster's tracks; cells on tile data nets in their pockets
cluster-cts-balanced,969eb3e,conv_cluster,cts,-13.3,-110.6,4.8,,,,,balanced trunk and trimmed chains; notch offsets 9.0 ps SS and 9.5 ps FF; 4298 hold cells of which 1446 on res_data; boundary hold +45.1 ps at FF
cluster-grt-1,969eb3e,conv_cluster,global route,-217.8,-16218.8,8.2,0,,50287,8552,before repair -288.8 ps; notch offsets up to 26.7 ps after trimming on the routes; setup bar lowered to -500 ps for this pass; see cluster_first_route.rst
cluster-place-3,c531f16,conv_cluster,placement,98.2,0.0,,,,,,two free sites right of every packed cell; densest pocket 49% of its rows before the padding
cluster-cts-3,c531f16,conv_cluster,cts,38.4,0.0,-3.7,,,,,notch offsets 8.3 ps SS and 10.1 ps FF; 4060 hold cells of which 1638 on res_data; boundary hold +45.2 ps at FF
cluster-grt-3,c531f16,conv_cluster,global route,-89.5,-978.9,-1.0,0,,47875,8361,before repair -302.5 ps; notch offsets up to 25.6 ps after trimming; missed both bars and saved apart; see cluster_first_route.rst
cluster-route-1,c531f16,conv_cluster,final,,,,0,40081,,,detailed routing started by hand from the rejected global routes and stopped after 6 rounds; extraction refused the shorts; see cluster_first_route.rst
cluster-signoff-1,c9072e3,conv_cluster,sign-off,15.9,,8.9,,36705,,,whole run without drc on cluster-route-1: SIGNOFF FAIL; 20 checks pass incl. slack clocks sdc crossings equiv rtl gatesim bench; fail placement macros routing power ir lvs electrical levels record; power before the ring_ns workload fix
tile-ir-1,ac9e421,conv_tile,sign-off ir,,,,,,,,power 84.4 mW at the virus; VDD 1.14% and VSS 0.86% against 0.8%; worst at weight bank 1 (u_wt_sram1) beside the notch; sources are the cluster's strap landings on the tile's M6
tile-ir-2,4b9cad4,conv_tile,sign-off ir,15.7,0.0,7.6,0,0,41951,7188,wider M5 and M6 stripes and a 0.312 um macro grid; VDD 0.72% and VSS 0.54% against 0.8%; own build of the committed flow; whole sign-off not rerun; see tile_ir.rst
tile-signoff-2,465464b,conv_tile,sign-off,29.6,,6.8,0,0,41266,7140,whole run on the 40 um notch: 26 pass; ir within share (VDD 0.717% VSS 0.535%) but failed on the stale pending row; see tile_signoff.rst
tile-route-5,602dfb4,conv_tile,final,13.9,0.0,9.5,0,0,41192,7135,notch 40 x 70 um; die 156.006 x 194.67; 51.9% over the L; abstract solid on M1 to M5 with M6 as written; input port buffers dont_touch
tile-signoff-3,da72386,conv_tile,sign-off,23.0,,9.2,0,0,41192,7135,whole run from a clean checkout: SIGNOFF PASS (27 checks); IR VDD 0.659% VSS 0.537%; power 84.78 mW; see tile_signoff.rst
cluster-grt-4,56eb58a,conv_cluster,global route,-161.6,,-4.6,1,,,,cluster flow of 56eb58a before its commit; solid tile abstract with M6 as written; notch 70 um; spine blocked between pockets; density 0.3; bars lowered; see cluster_pockets.rst
cluster-route-2,56eb58a,conv_cluster,final,,,,1,70599,,,eight rounds of detailed routing from cluster-grt-4 (cluster flow of 56eb58a before its commit; tile views before the port-buffer fix of 602dfb4); 95% of markers in the pockets; extraction refused the shorts
cluster-route-3,ea56015,conv_cluster,final,-221.8,-1840.0,5.7,2,96151,55906,9136,make cluster-gds with the global-route bars lowered (grt setup -368.2 ps); timing on global-route estimates (no parasitics); 6958 hold cells; GDS drawn
cluster-signoff-2,ea56015,conv_cluster,sign-off,-95.4,,-34.1,,88565,55906,9136,run without drc on cluster-route-3: SIGNOFF FAIL; 18 pass incl. equiv rtl gatesim bench coverage (100% lines/branches) mutants (29 of 30); fail slack parasitics ir (stale bump points; tile power missing) and the layout checks; see cluster_signoff.rst
tile-signoff-4,6100599,conv_tile,sign-off,23.0,,9.2,0,0,41192,7135,whole run in the working tree after the testbench's new checks: SIGNOFF PASS (27 checks); same layout and figures as tile-signoff-3; mutants 28 of 30 at the tile level
cluster-route-4,c037a6e,conv_cluster,final,-222.5,-1855.3,5.7,2,96147,,,as cluster-route-3 with the notch rows filled (the tiles taken out for the filler step); notch check PASS with 205295 standard cells; GDS drawn
cluster-ir-2,c037a6e,conv_cluster,sign-off power ir,,,,,,,,power 681.9 mW with each tile at 84.78 mW; IR VDD 1.009% VSS 0.902% against 1.6%; sum with the tile 2.085% VDD and 1.798% VSS at 1.25x against 3% (make target-ir-sum); see ir_hot_spots.rst
cluster-probe-w56,78c3494,conv_cluster,global route probe,,,,45420,,,,notch 56 x 70 um (scratch change of the tile floorplan not committed); global route with usable capacity 45420 overflowing edges against 13521 at 40 um wide; see cluster_pockets.rst
cluster-drc-1,c037a6e,conv_cluster,sign-off drc,,,,,,,,drc on cluster-route-4 over 542 of the die's 2706 windows in 3756 s: 12 rules fail on the unfinished routing (M4.W.3 12549 M4.S.2 8514 M5.S.2 2020 M6.S.2 2002 V6/V5/V4 cut spacing about 1000 each); the V6 cut-spacing markers lie in the pockets (1341 against 48 elsewhere)
tile-mutants-1,02d1602,conv_tile,sign-off mutants,,,,,,,,mutants alone (-j 3) in 331 s: 28 of 30 over all modules and 20 of 20 in control; survivors 10 (brick_seq pair_last enable) and 18 (crossbar index bit 9); see tile_mutants.rst
tile-mutants-2,d4c17fb,conv_tile,sign-off mutants,,,,,,,,mutants alone (-j 3) in 307 s after the testbench's notes: 28 of 30 and 20 of 20; survivors 10 and 18 shown equivalent at the ports in tile_mutants.rst
cluster-power-1,5e8241a,conv_cluster,sign-off power,,,,,,,,power over the bench's steady window on a copy of cluster-route-4 with the 16-group workload: 699.9 mW with each tile at 84.78 mW; the top's cells 21.66 mW against 3.65 mW averaged over the whole run in cluster-ir-2; see cluster_power_activity.rst
cluster-ir-3,5e8241a,conv_cluster,sign-off power ir,,,,,,,,as cluster-power-1 with ir: 699.9 mW; IR VDD 1.022% VSS 1.392% against 1.6%; worst VSS now at the spine repeaters above pocket 0
tile-power-1,2c31480,conv_tile,sign-off power,,,,,,,,20-group workload on the layout of tile-signoff-3: 85.00 mW against 84.78 mW; power only (SIGNOFF PARTIAL)
cluster-power-2,2c31480,conv_cluster,sign-off power,,,,,,,,20-group workload with tile-power-1 as the tile's report: the top's cells 24.22 mW but the partial tile report was not taken and the tiles counted at their Liberty's 0 mW; stopped before ir
cluster-ir-4,2c31480,conv_cluster,sign-off power ir,,,,,,,,20-group workload over the steady window: 702.5 mW with each tile at 84.78 mW (tile-signoff-3); the top's cells 24.22 mW; IR VDD 1.095% VSS 1.575% against 1.6% (11.03 mV at load_slew8753 above pocket 0); sum with tile-signoff-4 2.193% VDD and 2.641% VSS at 1.25x against 3%
cluster-place-ports-0,02d1602,conv_cluster,placement,96.7,0.0,,,,55160,,flow of 02d1602 rebuilt as the baseline for cluster_ports.rst; 571 of 575 ports meet logic before repair
cluster-cts-ports-0,02d1602,conv_cluster,cts,31.8,0.0,-2.7,,,,,scan enable 5771 buffers in 37 levels fanout 493 worst slew 1008.6 ps at SS; shift setup 250.7 ps hold -2.7 ps; see cluster_ports.rst
cluster-grt-ports-0,02d1602,conv_cluster,global route,-368.2,-7316.0,-0.2,1,,55906,9136,bars lowered to -1000 ps; 207 ports meet logic; scan enable worst slew 1720.2 ps at SS; see cluster_ports.rst
cluster-place-ports-1,a99afa4,conv_cluster,placement,94.6,0.0,,,,50529,,575 port buffers within 1.15 um of their pins; scan enable tree of 499 buffers in 12 levels
cluster-cts-ports-1,a99afa4,conv_cluster,cts,36.3,0.0,7.6,,,,,no port meets logic; scan enable worst slew 122.6 ps and insertion 0.70 ns at SS; shift setup 222.1 ps hold 7.6 ps; see cluster_ports.rst
cluster-grt-ports-1,a99afa4,conv_cluster,global route,-84.0,-210.8,11.5,1,,47807,8578,bars lowered to -1000 ps; first-route overflow 32821 tracks against 62590; scan enable worst slew 151.4 ps at SS; see cluster_ports.rst
cluster-cts-4,02d1602,conv_cluster,cts,31.75,0.0,7.37,,,49110,8386,before the scan change: four chains of 32569 32695 32638 810 flops (327 us a pattern at 100 MHz); 3644 hold cells; see cluster_scan_chains.rst
cluster-scan-1,d7c6b19,conv_cluster,cts,-42.23,-101.26,7.96,,,,,working tree on d7c6b19 before the scan outputs' functional exception; 30 chains; functional setup failed on scan_out[23] [14] [20] [17] (tile chains ending 495 ps after the tile clock pin); see cluster_scan_chains.rst
cluster-scan-2,a4fbefc,conv_cluster,cts,32.71,0.0,8.00,,,48877,8407,30 chains: tile chains 3492 flops; top 2627 2627 3324 3302 2214 and 122 behind the ring chain (34.9 us a pattern); 3680 hold cells; FF notch offset 20.5 ps; scan shift of all 30 chains passes on its netlist; see cluster_scan_chains.rst
cluster-scan-trial,52538de+a4fbefc,conv_cluster,cts,30.11,0.0,7.79,,,,,trial merge of the scan branch with main (spine stages' load beat copies): pockets 1 and 2 at 3933 and 3909 flops a chain; see cluster_scan_chains.rst
cluster-scan-3,baa341f,conv_cluster,cts,23.85,0.0,6.60,,,47429,8365,same figures at fa66404; 32 chains: tile chains 3492 flops; top 2627 2627 1662 1662 1651 1651 2214 and 122 behind the ring chain (34.9 us a pattern); 3460 hold cells; notch offset 13.9 ps SS 13.7 ps FF; scan shift of all 32 chains passes on its netlist; see cluster_scan_chains.rst
cluster-scan-trial-2,a104fba+baa341f,conv_cluster,cts,35.67,0.0,6.53,,,,,trial merge with main and its port buffers: top chains 2946 2946 1966 1966 1955 1955 2518; 1783 hold cells; scan shift of all 32 chains passes on its netlist; port buffers of the channel pins 118 um from their pins
cluster-probe-r4,c037a6e,conv_cluster,global route probe,,,,11266,,,,cluster-route-4's clock-tree database at the usable shares (flow/checks/grt_probe.tcl 30 rounds); 1.5% of the die over 100%; see cluster_pockets.rst
cluster-probe-a4,52538de,conv_cluster,global route probe,,,,9306,,,,copies of the load beat sliced read selects pockets split by stage; usable shares
cluster-probe-a5,52538de,conv_cluster,global route probe,,,,3941,,,,with fanout trees over 64 loads; usable shares
cluster-probe-a6,a104fba,conv_cluster,global route probe,,,,140,,,,with port buffers the scan-enable tree and fanout trees from 24 loads; usable shares; wire 1064741 um
cluster-grt-5,a104fba,conv_cluster,global route,15.6,0.0,11.7,553,,45417,8849,flow's own bars met (build/cluster_a); 4887 hold cells (1536 on the right-hand tile queues); 553 edges one track over the usable shares after the incremental repairs
cluster-route-5,a104fba,conv_cluster,detailed route probe,,,,,4324,,,detailed routing of cluster-grt-5 (probe; build/cluster_d): 8323 markers after the first round and 4324 after 12 rounds in 70 s; 85% at the tiles' result pin columns (M4 spacing V4 cut spacing)
cluster-grt-6,94c5638,conv_cluster,global route,20.8,0.0,12.0,0,,46986,9014,tile pins four tracks apart and the load copies clocked 20 ps after the tile queues; 6175 hold cells (up copies 410 left copies 244 right queues 1529); fresh route 0 edges over the shares
cluster-route-6,94c5638,conv_cluster,detailed route,,,,,4620,,,8 rounds; 2050 markers at each column of result pins with the abstract's M5 strip open; the router ran every pin up on M5 in the strip
cluster-route-7,9fbe432,conv_cluster,detailed route,,,,,,,,abstract solid beside the pin strips: DRT-0073 no access point on any of the 291 M4 pins; also with a window at each pin and with the strip open along 0.1 um
tile-signoff-5,94c5638,conv_tile,sign-off,34.7,,5.9,0,0,41019,7119,whole run in a worktree of 94c5638 (inner-edge pins four tracks apart; 20-group workload): 28 pass; failed only record (bench_cycles 3324 and steady load beats 1.0 against the figures recorded before the workload change; recorded since); IR 0.659%; power 84.39 mW; mutants 28 of 30; die_area_um2 30370
cluster-route-8,9fbe432+,conv_cluster,detailed route,,,,,6003,,,abstract with V4 and M5 open along 0.2 um of the inner edge and 0.15 um past the end pins; each via on a pin broke M4 spacing against the obstruction fingers between pin windows
cluster-route-9,9960bf7,conv_cluster,final,29.0,0.0,-7.0,0,340,45739,8884,M4 open over the whole pin column; 340 markers all on the supply nets (V6 cut spacing and cut shorts at duplicate grid vias); setup and hold on the stage's own extraction
cluster-route-10,4b3a73b,conv_cluster,final,28.9,0.0,4.3,0,0,46210,8920,make cluster-gds with the flow's own bars: global route +15.4/+12.1 ps and 0 edges over the usable shares; 0 router markers; hold repaired on the extracted routes (471 buffers on 36 endpoints); GDS drawn
flat-timing-2,4b3a73b,conv_cluster,flat timing,,,5.4,,,,,make target-flat-timing on cluster-route-10 and the tile of tile-signoff-6: boundary hold 39.9 ps SS and 5.4 ps FF pass; R11 fails: port registers up to 47.9 ps (SS) and 40.9 ps (FF) after the notch flops against 20 ps
tile-signoff-6,5f56653,conv_tile,sign-off,34.7,,5.9,0,0,41019,7119,whole run in the main tree: SIGNOFF PASS conv_tile (29 checks) on the inner-edge pins four tracks apart and the recorded figures of tile-signoff-5
cluster-signoff-4,4b3a73b,conv_cluster,sign-off,,,-11.2,,0,46210,8920,whole run on cluster-route-10 stopped after the first groups: routing and electrical pass (their pending rows removed); slack open on hold -11.2 ps at FF (154 boundary paths into the tiles); the chains were then trimmed after routing
cluster-route-11,fbb1532,conv_cluster,final,29.0,0.0,8.8,0,0,45728,8883,make cluster-gds with the flow's own bars; the tiles' chains trimmed on the extracted routes (eight then three buffers); 0 markers; no hold repair needed; GDS drawn
flat-timing-3,fbb1532,conv_cluster,flat timing,17.1,,8.3,,,,,make target-flat-timing on cluster-route-11 and tile-signoff-6: FLAT TIMING PASS in func and shift; R11 18.7 ps SS and 19.9 ps FF; boundary hold 27.8 ps SS and 14.5 ps FF
cluster-signoff-6,59dd71c,conv_cluster,sign-off,30.9,,3.4,0,0,45728,8883,whole run on cluster-route-11 (build of 3020ea5): SIGNOFF FAIL 26 pass incl. routing lvs parasitics slack electrical power ir levels mutants (29 of 30) coverage; failed record (figures recorded before this layout; recorded since); open placement and macros (tool: notch cells) and drc (M4.W.3 11470 markers on 542 of 2706 windows); power 698.64 mW; IR VDD 1.020% VSS 1.212% against 1.6%; sum at 1.25x 2.099% / 2.186% against 3%
signoff-clean-1,89504eb,both,make signoff,30.9,,3.4,0,0,45728,8883,make signoff from a clean checkout in 87 min 35 s: 11 of 11 steps pass; SIGNOFF PASS conv_tile (29 checks); SIGNOFF OPEN conv_cluster (27 pass; open only the three tool: rows placement macros drc); the cluster's final DEF byte-identical to cluster-route-11; flat timing and IR sum pass; scan BIST xcheck drc-pads pass
handoff-views-1,699473e,both,views,,,,,,,,make views at three threads in 65.6 s (tile views 20 s; tile GDS 5 s; cluster views 24 s; cluster GDS 16 s) on the layouts of e04aa35; tile LEF Liberty netlist SPEF and SDC byte-identical to the cluster flow's inputs; check-views 18 of 18 pass and its bad case fails exactly its four damaged views; see handoff_views.rst
signoff-clean-2,8de9779,both,make signoff,30.9,,3.4,0,0,45728,8883,make signoff from a clean checkout of 8de9779 in 87 min 25 s: 12 of 12 steps pass; SIGNOFF PASS conv_tile (29 checks); SIGNOFF OPEN conv_cluster (27 pass; open only the three tool: rows placement macros drc); both final DEFs byte-identical to tile-signoff-6 and cluster-route-11; views of both levels built and checked; IR sum 2.099% / 2.186% at 1.25x; see release_1_0.rst (run again as release-1.0 after the abstract and the bench check)
tile-release-1,77569e1,conv_tile,sign-off --release,34.7,,5.9,0,0,41019,7119,signoff run --release on the tile layout of tile-signoff-6 (same DEF as release-1.0) in 28 min at four cores: SIGNOFF PASS conv_tile 29 passed; record 23 of 23
handoff-views-2,6046779,conv_cluster,views,,,,,,,,make views at four threads in 2 min: the cluster's abstract rewritten solid on M1 to M8 and V1 to V8 less 633 pin windows with VDD and VSS pins on their M9 straps (17.3 MB to 0.15 MB); the tile's views byte-identical; check-views 18 of 18
busy-check-1,f130c49,conv_cluster,bench,,,,,,,,busy check bound into every RTL tile (psum_busy implies engine_busy or stage_busy or result_busy) behind survivor 21: bench and four-state bench 10 of 10 pass with it; signoff --only lock design bench passes; 9545 edges held by the engine alone; at least 22 busy edges of the output side before each engine fall; tile 5 forced idle fails on 4 edges; see mutant_survivor_busy.rst
release-1.0,d611fd9,both,make signoff,30.9,,3.4,0,0,45728,8883,make signoff from a clean checkout of the release commit in 87 min 2 s: 12 of 12 steps pass; SIGNOFF PASS conv_tile (29 checks); SIGNOFF OPEN conv_cluster (27 pass; open only the three tool: rows placement macros drc); both final DEFs byte-identical to tile-signoff-6 and cluster-route-11; views and the solid cluster abstract built and checked; flat timing setup 17.1 ps hold 8.3 ps; IR sum 2.099% / 2.186% at 1.25x; see release_1_0.rst
ir-ss-1,416d653,conv_tile,sign-off power and ir,,,,,,,,release 1.0's tile with the power at SS TT FF: VDD 0.814% at SS (over the 0.8% share) at weight bank 1's centre; TT 0.659%; FF 0.584%; see ir_slow_corner.rst
ir-ss-2,416d653,conv_cluster,sign-off power and ir,,,,,,,,release 1.0's cluster at SS with the tile's TT power: VDD 1.255% VSS 1.247%
base-cluster-1,ec3ccfe,conv_cluster,route,20.9,0.0,8.3,0,0,45245,8817,release 1.0's netlist and tile views laid out again with an M7 pair over each column's weight bank 1; 5198 hold cells; tile landings 34 more a rail
base-tile-signoff-2,ec3ccfe,conv_tile,sign-off,34.7,,5.9,0,0,,7119,release 1.0's tile with the base grid's landings and IR at SS: SIGNOFF PASS 28; IR 0.616% / 0.574%; figures recorded on the base branch
base-cluster-signoff-1,ec3ccfe,conv_cluster,sign-off,36.5,,0.3,0,11182,45245,8817,the cluster base at SS: SIGNOFF OPEN 26 passed; open placement macros drc (M4.W.3 11182 markers on release 1.0's SRAM pads); IR 1.151% / 1.378%; 675.99 mW
release-1.0-rebuild,40d9e34,both,make release-1.0,,,,,,,,release 1.0 rebuilt from its commit in build/release_1_0 in 11 min 20 s; both final DEFs byte-identical to release-1.0 (make check-release-1.0)
tile-eco-11,e6fbc87,conv_tile,eco,15.7,0.0,8.3,0,0,41575,7187,make eco-tile eco-tile-views in 3 min: 556 cells added (108 of the functional patch 7 taps 441 spare and tie cells and repair buffers) 604 fillers removed 728 nets routed; M6 unchanged; abstract pins and routing layers identical to release 1.0
cluster-eco-11,789f2fa,conv_cluster,eco,22.0,0.0,8.3,0,0,45974,8860,make eco-cluster in 3 min 25 s: 729 spare and tie cells in 81 sets 677 fillers removed 465 nets routed; M6 and M7 unchanged
tile-signoff-11,e6fbc87,conv_tile,sign-off,35.2,,6.0,0,0,41575,7187,SIGNOFF PASS conv_tile 29 passed with frozen (556 added 0 removed resized moved 603 nets rerouted); IR at SS 0.617% / 0.574%; 82.12 mW; recorded
targets-11,0ef7d66,both,make targets,15.7,,8.3,,,,,flat timing pass setup 15.7 ps hold 8.3 ps; R11 FAIL 37.8 ps at SS (u_tile6) 23.3 ps at FF; utilization 52.0% routed (51.8% without spares); SLVT tile 10.2% top 0.7%; channels 4.32 um and 11.784 um
ir11-tile-tt,a87ec62,conv_tile,sign-off power and ir,,,,,,,,the ECO tile with the power at TT: VDD 0.564% VSS 0.523%; 84.41 mW
ir11-tile-ff,a87ec62,conv_tile,sign-off power and ir,,,,,,,,the ECO tile with the power at FF: VDD 0.585% VSS 0.542%; 89.29 mW
ir11-cluster-tt,a87ec62,conv_cluster,sign-off power and ir,,,,,,,,the ECO cluster with the power at TT and each tile at its SS sign-off power: VDD 0.936% VSS 1.299%; 680.01 mW
ir11-cluster-ff,a87ec62,conv_cluster,sign-off power and ir,,,,,,,,the ECO cluster with the power at FF and each tile at its SS sign-off power: VDD 0.789% VSS 1.291%; 686.71 mW
own-checks-11,ff28158,both,own checks,,,,,,,,on the ECO layouts: scan shift of both levels (tile chain 2 at 3493 flops; 32 cluster chains) and broken cases; four-state outputs and the forced case; BIST 96 of 96 and the faulty case naming the 64 activation banks; views 9 of 9 and the damaged case; abstract bad case; frozen lists and case: all pass
ci-11,0ef7d66,both,ci,,,,,,,,fresh clone with CI=true and an empty HOME: 10 of 10 checks in 14 min 14 s (cluster function with mutants 851 s)
cluster-signoff-11,7430e00,conv_cluster,sign-off,37.3,,0.5,0,0,45974,8907,SIGNOFF OPEN conv_cluster 28 passed; open only placement and macros (tool); drc passes (0 M4.W.3 markers with the tile's 0.072 um pads); frozen 729 added 0 removed resized moved 346 nets rerouted; IR at SS 1.151% / 1.381%; 676.15 mW; 53 min at eight threads; recorded
tile-release-11,7430e00,conv_tile,sign-off --release,35.2,,6.0,0,0,41575,7187,the release bars on the ECO tile: SIGNOFF PASS conv_tile 30 passed
targets-ir-11,7430e00,both,make target-ir-sum ir-maps ir-hot-spots check-drc-pads,,,,,,,,IR sum at 1.25x 2.210% VDD and 2.444% VSS against 3%; maps and hot spots at 0.63 V; pad check passes with no M4.W.3 marker and both bad cases fail
ci-11b,49b73ca,both,ci,,,,,,,,fresh clone with CI=true and an empty HOME: 10 of 10 checks in 15 min 45 s (cluster function with mutants 941 s)
r11-b,36f22ae,conv_cluster,route,20.3,0.0,7.9,0,0,,,trial B of runs/cluster_notch_skew.rst: clock tree of BUFx8 and BUFx12f alone with layer-value estimates; notch offsets 9.6 ps at the tree but 47 to 95 ps on the first global route; chains of 5 to 7 buffers; widest pair 44.6 ps after three removal passes
r11-c,36f22ae,conv_cluster,grt,-56.8,,10.7,0,,,,trial C: slew-aware tile latency and extraction-rule estimates with the old tree; stopped at the global-route bar (setup -56.8 ps against -47 ps)
r11-d,36f22ae,conv_cluster,route,31.4,0.0,8.6,0,0,44934,8699,trial D: slew-aware latency; extraction-rule estimates; tree of BUFx8 and BUFx12f; chains tuned on the extracted routes in size and LVT or RVT; flat timing on the base with release 1.0's tile R11 15.9 ps SS 15.6 ps FF; flat setup +17.1 ps hold +8.3 ps
base-cluster-2,b2bad66,conv_cluster,route,31.4,0.0,8.6,0,0,44934,8699,make base-cluster with the fixed clock stages at 8 threads (DEF identical to r11-d); 6 delay buffers at the root; 4562 hold cells (5198 in base-cluster-1); widest notch to port register pair 17.7 ps by the route stage's own measure
cluster-eco-12,b2bad66,conv_cluster,eco,32.5,0.0,8.6,0,0,45663,8789,make eco-cluster on base-cluster-2: 81 spare sets (729 cells); 642 fillers removed; 162 nets routed and 321 more over new cells
targets-12,b2bad66,both,make target-flat-timing,15.7,,8.3,,,,,flat timing of tile-eco-11 and cluster-eco-12: FLAT TIMING PASS in func and shift; R11 15.7 ps at SS and 15.7 ps at FF against 20 ps (37.8 / 23.3 in targets-11); boundary hold 12.2 ps at FF
views-12,3d054fd,both,make eco-cluster-views check-views,,,,,,,,the ECO cluster's Liberty at SS TT FF netlist abstract SPEF and both modes' SDC written; check-views 18 passed on both levels (cluster minimum core_clk period 895.5 ps at SS)
ci-12,d4dba3a,both,ci,,,,,,,,fresh clone with CI=true and an empty HOME: 10 of 10 checks in 15 min 22 s (cluster function with mutants 919 s)
signoff-clean-3,69e49e3,both,make signoff,36.6,,8.5,0,0,45663,8789,make signoff from a clean checkout in 101 min 57 s: 17 of 17 steps pass; SIGNOFF PASS conv_tile (30 passed; setup +35.2 ps hold +6.0 ps; IR 0.617% / 0.574%); SIGNOFF OPEN conv_cluster (29 passed; open only placement and macros (tool); setup +36.6 ps hold +8.5 ps; 675.96 mW; IR 1.151% / 1.261%; frozen 729 added 0 removed resized moved 365 nets rerouted); IR sum at 1.25x 2.210% / 2.294%; flat timing pass with R11 15.7 ps SS and FF; all three final DEFs byte-identical to tile-eco-11 base-cluster-2 and cluster-eco-12
ir12-cluster-tt,103c3c1,conv_cluster,sign-off power and ir,,,,,,,,cluster-eco-12 with the power at TT and each tile at its SS sign-off power: VDD 0.936% VSS 1.187%; 679.85 mW
ir12-cluster-ff,103c3c1,conv_cluster,sign-off power and ir,,,,,,,,cluster-eco-12 with the power at FF and each tile at its SS sign-off power: VDD 0.839% VSS 1.187%; 686.50 mW
record-12,97619a4,conv_cluster,sign-off --only --record,36.6,,8.5,,0,45663,8789,"signoff run --only slack power ir frozen routing placement --record on cluster-eco-12: runs/signoff.csv renewed (hold 0.457 to 8.497 ps, setup 37.3 to 36.6 ps, power 676.15 to 675.96 mW, wire length 963,694 to 973,804 um); placement open on its tool row"
base-cluster-signoff-2,b2bad66,conv_cluster,sign-off,35.5,,8.5,0,11433,44934,8699,the cluster base of base-cluster-2 judged by the base configuration (release 1.0's RTL and tile views with the grid fix) at SS: SIGNOFF OPEN conv_cluster 27 passed; open placement macros drc (tool rows: 37 overlaps and 20387 cells off rows; 117591 macro overlaps; 11433 M4.W.3 markers on release 1.0's SRAM pads); 675.81 mW; IR 1.151% / 1.261%
ci-13,5d83066,both,ci,,,,,,,,fresh clone with CI=true and an empty HOME: 10 of 10 checks in 16 min 25 s (cluster function with mutants 980 s)
form-rebuild-1,bbda1df,both,rebuild from an export without .git,,,,,,,,make eco-1.1-source and check-releases on an empty build folder in 1283 s: release 1.0's tile; the cluster base; release 1.1's tile and cluster; all four final DEFs match runs/releases.sha256; the patched tile's netlist equals the 1.1 tree's
form-recheck-1,0152078,both,rebuild check,,,,,,,,make check-releases again on form-rebuild-1's build folder with the tree of 0152078: no layout stage reran; four hashes pass in 3 s
ci-14,0152078,both,ci,,,,,,,,fresh clone with CI=true and an empty HOME: 12 of 12 checks in 16 min 19 s (lock of all four configurations; function on conv_tile_eco_1_1 and conv_cluster_eco_1_1; cluster function with mutants 972 s)
pads-cells,faab25d,conv_tile,pad trial,,,,,,,,ten pad shapes on one fakeram7_256x32 with its 110 grid vias through the deck with the SRAM empty and with its LEF pins; only 0.024 um on a track with the via moved is on the grid and in the width table with no marker in either view; see sram_pads_grid.rst
pads-windows,faab25d,conv_tile,pad trial,,,,,0,,,pads M4 0.024 track on a copy of release 1.1's tile: no marker of the pads in the twelve SRAM windows in either view (0.096 um 13150 M4.W.3; 0.120 um moved 12 nm 13150 M4.AUX.3 with the LEF pins); check-sram-pads passes
pads-tile-drc,faab25d,conv_tile,sign-off --only drc,,,,,0,,,the trial's GDS and DEF: drc PASS 3 of 3 items in 925 s; 39996 stock markers as on release 1.1's tile; the pads lie within the SRAM pins and are not judged there
form-signoff-1,39509b5,both,make signoff,36.6,,8.5,,0,,8789,fresh clone with an empty build folder: 12 of 12 steps in 6389 s; rebuild with the hash check 1179 s; SIGNOFF PASS conv_tile_eco_1_1 30 passed (setup +35.2 ps hold +6.0 ps); SIGNOFF OPEN conv_cluster_eco_1_1 29 passed with open placement macros on the conv_cluster* tool rows (setup +36.6 ps hold +8.5 ps 675.96 mW); IR sum 2.210% / 2.294% at 1.25 times
metal-12a,54c54c5,conv_tile,metal-only eco,-56.2,-56.2,8.4,,0,41575,7187,change list of this trial not committed; flag set from the clamps in their own cycle with three spare gates after requantizer 2's clamp (1008.7 ps): 0 router markers; setup missed into the flag's D
metal-12b,3b9687b,conv_tile,metal-only eco,-52.5,-52.5,8.4,,0,41575,7187,change list of this trial not committed; latest clamp moved to the last gate; core_rst_n (840 ps at the clear term) then through four and-or gates misses
metal-12c,0aaea6e,conv_tile,metal-only eco,12.2,0,8.4,,0,41575,7187,reset and latest clamp in the last gate: timing met but the taps were the clamps' early nets without the rounding carry; sign-off equivalence failed (differs registers spare_41_3) and the boundary simulation found the cause
tile-signoff-12a,0aaea6e,conv_tile,sign-off,35.2,,6.0,,0,41575,7187,metal-12c with the SRAM pads at 0.072 um: SIGNOFF FAIL; equiv and rtl failed on the unpaired flag register; bench and gatesim failed on the registers test (the 1.1 bench expects bit 5 clear)
metal-12d,4cbc784,conv_tile,metal-only eco,22.8,0,8.5,,0,41575,7187,clamps registered in four spare flops on r_clk and the flag set from them; after a chain link move and one tie net routed again: 0 router markers; 43761 nets keep their wires; new flops' SI hold at FF 21.9 to 34.1 ps
tile-signoff-12b,4cbc784,conv_tile,sign-off,35.2,,6.0,,0,41575,7187,metal-12d with the pads at 0.024 um on the track: 28 passed; frozen failed on four spare flops that the except list lacked; record had no rows
tile-record-12,4cbc784,conv_tile,sign-off --record,35.2,,6.0,,0,41575,7187,the same layout with the frozen exceptions of all five spare flops: SIGNOFF PASS conv_tile_eco_1_2 29 passed; IR 0.617%; runs/signoff.csv rows of conv_tile_eco_1_2
int-releases-12,137878c,both,make releases,,,,,,,,the integration branch rebuilt release 1.0's tile and the base from scratch (the stamps named other folders) and every release in 1355 s; the four release DEFs of 1.0 and 1.1 match runs/releases.sha256 and 1.2's tile DEF equals metal-12d's
ci-15,137878c,both,ci,,,,,,,,fresh clone with CI=true and an empty HOME: 12 of 12 checks in 15 min 36 s with release 1.2 under sign-off
targets-12,137878c,both,make targets,17.1,,8.5,,,,,flat timing of release 1.2: setup 17.1 ps at SS and hold 8.5 ps at FF in both modes; R11 15.7 ps at SS and FF; utilization 52.0%; channels 4.32 and 11.784 um; SLVT 10.2% and 0.2%
flat-pins-12,c270952,both,flat query,,,21.9,,,,,hold at FF on the five spare flops' SI and D and on the SI of the flops after them in all eight tiles in func and shift modes: 21.9 to 42.4 ps and the same as the tile alone; a one-off query of the flat timing setup
ci-16,aa129a6,both,ci,,,,,,,,fresh clone on a machine with an empty build cache; CI=true and an empty HOME: 12 of 12 checks in 14 min 17 s beside a tile sign-off
signoff-clean-12,aa129a6,both,make signoff,36.7,,8.5,0,0,45663,8789,make signoff in a fresh clone (design files of c270952) with signoff 1.6d: four invocations (1: releases from nothing in 941 s then stopped for the missing lock file; 2: stopped for the same cause; 3: cluster sign-off killed out of memory beside a record run; 4: alone) and the fourth passed 13 of 13 steps in 65 min 36 s; SIGNOFF PASS conv_tile_eco_1_2 (30 passed; setup +35.2 ps hold +6.0 ps; 82.13 mW; IR 0.617% / 0.574%; frozen cells added removed resized moved 0 and 38 nets rerouted); SIGNOFF OPEN conv_cluster_eco_1_2 (28 passed; open only frozen placement macros (tool); setup +36.7 ps hold +8.5 ps; 676.00 mW; IR 1.151% / 1.261%); flat timing setup +17.1 ps SS hold +8.5 ps FF; R11 15.7 ps; IR sum 2.210% / 2.294% at 1.25x; see release_1_2.rst
start-tile-record,aa129a6,conv_tile,sign-off --record,34.7,,5.9,,0,41019,7119,signoff/conv_tile.toml (release 1.0's tile in the frozen design) run once as a record in signoff-clean-12's clone: SIGNOFF PASS conv_tile 28 passed in 26 min 6 s; 82.11 mW; IR 0.616%; mutants 28 of 30; runs/signoff.csv rows of conv_tile
start-cluster-record,aa129a6,conv_cluster,sign-off --record,35.5,,8.5,,11433,,8699,signoff/conv_cluster.toml (the cluster base in the frozen design) run once as a record in signoff-clean-12's clone after start-tile-record: SIGNOFF OPEN conv_cluster 26 passed in 43 min 32 s; open placement and macros (tool) and drc (11433 M4.W.3 markers on release 1.0's SRAM pads as listed); levels pass; 675.81 mW; IR 1.261%; mutants 29 of 30; runs/signoff.csv rows of conv_cluster
ci-17,922b35e,both,ci,,,,,,,,fresh clone with CI=true and an empty HOME: 12 of 12 checks in 14 min 38 s run alone
ring-delay-probe,0ecc16d,conv_cluster,RTL simulation,,,,,,,,"release 1.2 patched RTL with a monitor kept outside the repository, on the testbench tests registers (seeds 1 to 3, ring_clk 10 ns) and ring_core: the first byte of every tile answer left ring_out 29 ring_clk cycles after the request's last byte (1 + 3 x 7 + 7, so seven in the tile) and the cluster node's 26 (2 + 3 x 8), all tiles alike; the registers test's own 1.25 ns ring clock gives 30 or 31; the interface figure follows the 10 ns case"
rebuild-13,aad4a95,both,make check-releases,,,,,,,,"the build cache empty on a replaced machine: release 1.0's tile, the cluster base and both levels of releases 1.1 and 1.2 rebuilt from committed files in about 36 minutes beside short simulations; all six final DEFs equal runs/releases.sha256; after the interface hunks of both patches were written again the patched copies applied without fuzz and nothing was laid out again (19 s)"
xcheck-cluster-13,aad4a95,conv_cluster,four-state netlist simulation,,,,,,,,"make -k xcheck xcheck-forced xcheck-cluster-forced on rebuild-13's build: the workload test on release 1.2's routed cluster netlist around the routed tile netlist, every control output of both levels judged: XCHECK PASS (6226 core and 4663 ring cycles, first result at core sample 3610, BENCH PASS 1577 checks) in 26 s; the RTL and tile cases pass; the cluster copy with res_valid driven unknown fails and is named; runs/xcheck_cluster.rst"
signoff-clean-13,63bf9b6,both,make signoff,35.2,,6.0,,0,,,"make signoff in a fresh clone of 63bf9b6 (design files of c270952) with signoff 1.6d: 13 of 13 steps pass in 10250 s (releases 2584 s beside ci-18, tile sign-off 2012 s, cluster sign-off 5430 s); SIGNOFF PASS conv_tile_eco_1_2: 30 passed (setup +35.2 ps, hold +6.0 ps, 82.13 mW, IR 0.617%); SIGNOFF OPEN conv_cluster_eco_1_2 (not signed off): 28 passed; open: frozen, placement, macros, the three tool: rows tried again and still true (setup +36.7 ps, hold +8.5 ps, 676.00 mW, IR 1.261%); own checks: flat setup +17.1 ps SS, hold +8.5 ps FF, R11 15.7 ps, IR sum 2.210% / 2.294%, utilization 52.0%, channels 4.32 / 11.784 um, SLVT 10.2% / 0.2%, scan, four-state outputs with the cluster netlist case, BIST 96 of 96, views, SRAM pads, each bad case failing; the same figures as signoff-clean-12"
ci-18,63bf9b6,both,ci,,,,,,,,"fresh clone with CI=true and an empty HOME: 12 of 12 checks in 19 min 50 s beside make signoff's rebuild of every release (signoff-clean-13)"
ci-19,c6ad6f1,both,ci,,,,,,,,"fresh clone with CI=true and an empty HOME: 12 of 12 checks in 18 min 53 s run alone (the cluster mutants 1120 s)"
comment-rebuild,714e85b,both,make check-releases,,,,,,,,"after comment-only edits of the merge stage's RTL header and the back-pressure test (same line counts): cluster synthesis ran again and wrote a netlist byte-identical to the one before; the ECO patches applied without fuzz; all six final DEFs equal runs/releases.sha256 (about 4 min)"
ci-20,714e85b,both,ci,,,,,,,,"fresh clone with CI=true and an empty HOME: 12 of 12 checks in about 19 min run alone (the cluster mutants 1125 s)"
