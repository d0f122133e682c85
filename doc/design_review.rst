Design review
=============

The plan was reviewed five times against the requirements alone. The R
rows were worked through on the plan before any RTL existed; the C rows came
from a second reading of the plan, with nothing run, while the RTL was
being written; the D rows from a reading of the floorplan change that the
first routed cluster called for (the 40 x 70 um notch, the tile abstract
solid below M6, the spine kept for the clock trunk), with the plan's
documents alone; the E rows from a reading of the pocket change after the
RTL freeze (copies of the load beat, sliced read selects, pockets split by
stage), again with the requirements and the changed documents alone; the
F rows from a reading of two later changes, the tile's inner-edge pins four
tracks apart and the notch flops clocked apart by direction; R15 to R19
from a reading of the plan for release 1.1 (the rounding mode by ECO, the
ECO stages and the spare cells); and R20 to R24 from a reading of the plan
for release 1.2 (the saturation flag by a metal-only ECO, and the ECOs put
into the form of a frozen design with patches). Each row is a case that failed on the plan as it then
stood. The fix column says how the specification answers it, and the last
column names the bench run, test or flow run that covers it now. Bench
runs are the plusargs of the cluster testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - With one-cycle bricks, an entry issued at cycle *n* reached the
       crossbar after the advance decided at *n* had already swapped the
       brick register, so every product used the next brick's weights.
     - serious
     - The advance travels with the entries and swaps the brick register
       in stage X.
     - ``test=workload``, ``test=sparsity``
   * - R2
     - A registered ready in both directions gave a four-cycle handshake
       loop at the tile boundary, and a two-entry skid buffer lost beats
       whenever ready fell.
     - serious
     - Credit flow control on every top-to-tile link and spine hop;
       receivers grant their credits after their own reset.
     - ``test=backpressure``
   * - R3
     - A beat for two lanes that read their banks in alternate cycles
       never found both bank ports free, and the load stalled for good.
     - serious
     - A one-word write buffer per lane; a beat is taken when all its
       lanes' buffers are empty.
     - ``test=sparsity`` (lanes out of step; prints the load rate, 0.418 beats a cycle, with no bound checked)
   * - R4
     - A stream that wrapped overwrote words that later filter pairs still
       read, and a full bank looked empty with 8-bit pointers.
     - serious
     - Circular banks with a tile-side write pointer and a 9-bit free
       count; words are freed after the eighth pair.
     - ``test=sparsity`` (a bank filled to 256 words and wrapped)
   * - R5
     - A 3x3 layer over 64 channels needed 288 weight words per bank, and
       a dense 7x7 window 392 activation words.
     - serious
     - Passes of at most 32 items in the loop order row, strip, pass,
       group, pair, items; partial sums spill to the psum banks.
     - ``test=kernels``
   * - R6
     - Nothing held the brick advance when the psum store, output stage or
       result port fell behind, as a 1x1 one-brick layer does.
     - serious
     - A tile-wide issue hold from pair-slot credits, a double staging
       buffer, and a stated fewest cycles per pair.
     - ``test=backpressure``
   * - R7
     - Lanes 8 and 9 could not be addressed, and four banks by their 42 um
       pin edges did not fit a 143 um arm edge.
     - serious
     - ``ld_addr[0]`` selects the lane group; banks stand across the arm.
     - tile floorplan run and ``make check-floorplan`` (with its bad case)
   * - R8
     - Synchronous resets left ``ld_ready`` high for an edge after the pin
       fell, so a transfer completed into logic being reset.
     - serious
     - The synchronized reset gates ``ld_ready``, ``res_valid`` and
       ``ring_out_valid`` in the cycle that it resets the logic (see C5).
     - ``test=core_reset``, ``test=ring_reset``, ``make xcheck``
   * - R9
     - A ring access that overlapped a core reset could report an error
       and still write.
     - serious
     - The outcome is decided in the core domain, whose half of the
       handshake only the ring reset clears.
     - ``test=ring_core``
   * - R10
     - The tile's M6 drop under the spine bus band was counted at neither
       level.
     - serious
     - A 40 um spine band; the tile's IR analysis is fed only where the
       cluster's M7 straps land.
     - tile IR with the landings as sources (sign-off ir, tile-signoff-6: 0.659%); cluster IR from the bumps (cluster-signoff-6: 1.020% VDD, 1.212% VSS)
   * - R11
     - A notch flop clocked at the tile's clock pin led the tile's port
       registers by 70 to 90 ps at FF, so about 2,250 boundary bits needed
       hold buffers.
     - serious
     - Notch flops within 20 ps of the port registers at SS and FF, the
       top's tree built from the tile views' latency.
     - ``make target-flat-timing`` on the routed cluster: 18.7 ps at SS and 19.9 ps at FF in release 1.0 (flat-timing-3), 15.7 ps at SS and FF in release 1.1 (targets-12, ``runs/cluster_notch_skew.rst``)
   * - R12
     - The per-stage budget left out setup and clock-to-output.
     - minor
     - About 720 ps of logic per stage.
     - placed and routed timing runs (``runs/runs.csv``)
   * - R13
     - Crossbar and advance wires reach about 200 um, not 150.
     - minor
     - Budgets use 200 um.
     - placed and routed timing runs (``runs/runs.csv``)
   * - R14
     - BIST started during traffic was undefined.
     - minor
     - BIST starts only on an idle tile, which takes no load beats while
       it runs.
     - ``test=bist``, ``make -f tb/bench.mk bist-fault``, ``make bist-netlist``
   * - C1
     - A dense group starting in the upper half of a word needed 257
       words of a 256-word bank, and the tile hung.
     - serious
     - Every group's stream starts on a word boundary; the lane drops the
       unused upper half.
     - ``test=sparsity`` (an odd group, then a dense one)
   * - C2
     - A broadcast weight beat overwrote weights that a slower tile still
       read.
     - serious
     - Weight windows: a tile holds weight beats until its pass has read
       its last weights, and starts a pass only with all of them written.
     - ``test=sparsity`` (one broadcast to tiles of unlike density)
   * - C3
     - Reloading weights for every strip capped multiplier use at 88.9%.
     - serious
     - A single-pass layer loads its weights once per job.
     - ``test=workload``: 100% multiplier use
   * - C4
     - Initial credits were lost when a receiver left reset before its
       sender.
     - serious
     - Resets stretched to 16 cycles; receivers grant credits 16 cycles
       after their own release.
     - ``test=core_reset`` (a lost credit hangs the run)
   * - C5
     - Gating the handshake outputs with an asynchronously asserted reset
       could change them between clock edges of the running network.
     - serious
     - Assertion is synchronized too; the same synchronized signal gates
       the outputs and resets the logic.
     - ``test=core_reset``; the tile's crossings check passes, the cluster's is not yet run
   * - C6
     - Four-beat queues on every merge input filled the notch pockets.
     - serious
     - One-beat queues on the tiles' merge inputs, and a 40 um notch
       derived from the pocket's flop count.
     - cluster placement: pockets 46% full at most
   * - D1
     - The plan placed the bump rows for the 742 um die of the first
       floorplan; on the 812 um die the top 91 um, with the north arms of
       tiles 3 and 4, would have had no bump and about 3 to 4.5% of drop.
     - serious
     - The plan was stale, not the grid: the script derives the rows from
       the die and now keeps each pad whole inside it, sixteen rows on
       812.43 um, and the plan says so.
     - cluster grid stage: 112 bumps, 432 VDD and 576 VSS feed points;
       cluster IR 1.009% VDD and 0.902% VSS (cluster-ir-2)
   * - D2
     - The tolerances that the clock plan accepts (10 ps of drift before a
       chain is trimmed again, the top tree's 30 ps skew bound, the tile
       tree's 25 ps) add to 37.5 ps between a notch flop and a port
       register, over R11's 20 ps.
     - serious
     - The chains are trimmed again on the route stage's own extraction,
       after detailed routing, where the routed clock wires had put the
       port registers 15 to 39 ps late.
     - flat timing of both routed levels: 18.7 ps (SS) and 19.9 ps (FF),
       within R11 (flat-timing-3, runs/cluster_pockets.rst)
   * - D3
     - Weight bank 1 stands under the spine band, where the cluster lands
       no M7 strap, and could drop 0.7 to 1.3% on the tile's M6 alone.
     - serious
     - The tile's M5 and M6 were widened and given denser straps over the
       reflex corner and north of the notch; the tile's IR analysis is fed
       at the cluster's real landings.
     - tile sign-off, ir check: 0.659% VDD at weight bank 1 against 0.8%
       (tile-signoff-3)
   * - D4
     - The ring clock's chain wants a repeater every 60 um, and between
       pockets the spine keeps rows for the core clock's trunk alone.
     - minor
     - None: the legaliser puts those repeaters at the pocket edges, and a
       125 um hop on M7 costs tens of picoseconds against 10 ns.
     - cluster sign-off: clock slews and ring_clk slack
   * - D5
     - The integration notes count the stream budgets from the clock at
       the pin registers, but do not give the cluster's clock insertion
       delay, without which the chip cannot keep them.
     - minor
     - Insertion delays at SS and FF are in the integration notes with
       the routed cluster's figures.
     - integration notes, *Streams*: about 585 ps at SS and 360 ps at FF
       (flat-timing-3; cluster-signoff-6 gives a mean arrival of 594 ps
       and 368 ps)
   * - D6
     - Stale figures: the spine as 11.988 um, only M7 free over a tile,
       weight bank 0 abutting a south-arm bank, a 1.25x drop set against
       the share at 1x, the spine's M5 feed up to 136 um.
     - minor
     - Corrected in the plan.
     - reading of the plan
   * - E1
     - The three copies of a load stage's output register share their
       input, enable and clock, so synthesis may merge them back into one
       register per bit, and neither equivalence nor the bench would see it.
     - serious
     - Synthesis keeps every register by name. A check counts each
       stage's copies and each wide queue's select registers in the
       synthesized netlist.
     - ``make check-copies`` in CI, seen to fail on the netlist with row
       1's right-hand copy deleted
   * - E2
     - The sliced one-hot read select had no stated reset, and a slice
       that came up two-hot or empty would corrupt every beat read from
       that queue.
     - serious
     - Every slice resets to entry 0 with the queue's pointers, and all
       slices rotate on the one take (specification, *Load path*). Beats
       are compared bit by bit with the model.
     - ``make xcheck`` (no control output unknown after reset); every bench
       run's data checks; cluster mutants
   * - E3
     - The floorplan left 11,266 overflowing gcell edges at the layers'
       usable capacity (cluster-probe-r4) while the route stage allows
       none, and gave no usable share per layer.
     - serious
     - The usable share of each layer is measured on the routed cluster
       (``scripts/layer_use.py``) and set in the flow's global route, which
       stops on overflow.
     - cluster global route at the usable shares (runs/cluster_pockets.rst)
   * - E4
     - Stage 3 keeps no tile mask in its copies, so as written a beat for
       tile 4 alone could also reach tile 3.
     - minor
     - The mask is decoded into one pending bit per destination as the
       beat enters the queue (specification, *Load path*), and only those
       destinations are sent to.
     - ``test=backpressure``, ``test=kernels``
   * - E5
     - The copies load on every beat, about 1,300 more flop loads a cycle
       under the power-virus workload, in the pockets beside the spine.
     - minor
     - Accepted: separate enables per copy would be equivalent at the
       ports and leave mutants that no test can kill. The power is counted.
     - cluster power and IR on the changed RTL
   * - E6
     - The pocket table counts one output register, and the fanout trees of
       the wide selects are described nowhere.
     - minor
     - The table notes the copies; *Placement* describes the trees.
     - reading of the plan
   * - F1
     - Clocking the load copies 20 ps (at FF) after the tile queues breaks
       R11 by design: with each group's own spread the worst notch offset
       reaches about 30 ps at FF and 38 ps at SS.
     - serious
     - The split was taken out again (F2, F3); R11 keeps its single bound.
     - cluster clock tree and global route: notch offsets per tile
       (runs/cluster_pockets.rst)
   * - F2
     - The 10 ps that the split gives each side is less than the 5% derate
       takes from a boundary path whose clocks part at the cluster's pin,
       so the right-hand tile queues still need their hold buffers.
     - minor
     - Confirmed by the run: 1,529 hold buffers on those queues with the
       split against 1,536 without. The split was taken out.
     - cluster global route with the split: hold cells by end point
   * - F3
     - The paths into the delayed copies, from the queue's read
       multiplexer and the ingress, lose the whole 20 ps of hold.
     - serious
     - Confirmed by the run: 410 hold buffers on the up copies and 244 on
       the left copies that were not there before, 6,175 hold cells in all
       against 4,887. The split was taken out.
     - cluster global route with the split: hold cells by end point
   * - F4
     - Scan shifts from undelayed into delayed leaves lose the same 20 ps.
     - minor
     - Moot since the split was taken out.
     - cluster hold in the shift mode
   * - F5
     - The credit pulses run against the beat and lose 10 ps of hold under
       the split.
     - minor
     - Moot since the split was taken out.
     - cluster hold at FF on the tiles' credit pins
   * - F6
     - At four tracks the abstract's pin windows no longer merge, and
       0.024 um fingers of the M4 obstruction stand between the pins, from
       which the cluster's wires must keep their spacing.
     - minor
     - The layers beside the pin strips are now solid in the abstract, so
       the cluster reaches each pin along its own M4 track; the fingers
       stay 0.06 um from a wire on the pin's track, over the 0.024 um
       spacing.
     - cluster detailed routing: markers at the notches' east edges
       (runs/cluster_pockets.rst)
   * - F7
     - The clock plan's statements (tile pins early by the tile's port
       latency, the root wait, R11's single bound) contradicted the split.
     - minor
     - Moot since the split was taken out; the tile's port latency is
       measured again on each tile build (tile_latency.tcl).
     - reading of the plan
   * - R15
     - The routed databases have no free sites: the route stages fill every
       gap with filler and decap cells, so new logic and spare cells had
       nowhere to go without moving start cells, and taking fill out fails
       the frozen check's placement item.
     - serious
     - The ECO stage takes all fill out, holds every other cell, places the
       new cells, and puts back each filler that they leave free under its
       own name and place; the fillers that made room are the frozen
       check's listed exceptions.
     - the frozen check at both levels: no start cell removed or moved
       (the check counts no fill), tile-signoff-11 and cluster-signoff-11
   * - R16
     - The tile's ECO route could move M6 wires, between which the cluster
       routes, and change the abstract.
     - serious
     - The ECO routes only the nets that it touches, on M2 to M5; every
       other wire is held, nets with M6 wire are never let go, and a net
       with M6 wire that takes new loads hands them to a buffer or copy at
       its driver. The stage fails if any M6 shape differs, and the
       cluster's ECO stage stops if the tile's abstract differs from
       release 1.0's.
     - the M6 comparison in the tile ECO stage, the abstract comparison
       (make eco-1.1-cluster), and the cluster's routing, drc and lvs on the new
       tile GDS
   * - R17
     - With the ECO stage before the tile's final views, the 1.0 views
       vanish and the cluster's stages, which hash them, would lay the
       cluster out again.
     - serious
     - The tree's own flow builds release 1.0's tile in ``build/conv_tile``
       and the cluster base from its views in ``build/conv_cluster``; each
       release's ECO stages write ``build/eco_N_M`` alone.
     - make check-releases: release 1.0's tile, the base and both levels
       of release 1.1 byte-identical to ``runs/releases.sha256``
   * - R18
     - The notch flops' clock budget against the tile's port registers had
       0.1 ps left at FF, so any move of the tile's port-register clock
       arrival in the ECO breaks R11.
     - serious
     - The tile's clock nets are held in the ECO route, the new flop
       (QUANT bit 21) hangs on the gated clock of the other QUANT bits,
       which drives no port register, and the cluster's flat timing and
       R11 are run again on the new tile netlist and parasitics.
     - flat timing and R11 at SS and FF after the ECO (make targets):
       R11 missed on the first cluster base, whose tree was built anew for
       the IR fix (37.8 ps, targets-11); with the base's clock stages fixed
       it passes at 15.7 ps at SS and FF, and flat timing passes
       (targets-12, ``runs/cluster_notch_skew.rst``)
   * - R19
     - A register added by ECO comes out as a plain flop; left out of the
       chains full scan breaks unseen, and stitched, a chain's length and
       inversions change and the chain file goes stale.
     - serious
     - The ECO's target netlist is the resynthesized RTL swapped to scan
       flops and stitched in the released chain order, with the new flop
       right behind QUANT bit 20; the stage writes the new chain file.
     - scan shift of both levels on the ECO netlists (make scan-sim-tile
       scan-sim-cluster, with their broken cases)
   * - R20
     - The flag's flop could sit on a gated clock: the nearest leaf that
       drives no port register is usually behind a clock gate of the
       output stage or register bank, which opens only on its own valid or
       write. Such a flop misses set, clear and reset cycles, and scan
       shift hides it because scan enable opens every gate.
     - serious
     - The flag's flop (spare ``spare_34_3``) takes the ungated leaf
       ``clknet_leaf_128_core_clk``, which drives no port register, and the
       core reset enters through its D logic. The four clamp flops sit on
       ``r_clk`` with the results whose clamps they hold, and are read only
       with ``r_valid``.
     - saturation run on the patched RTL and, through sign-off's bench and
       gatesim on the ECO netlist: saturating jobs back to back, a start
       after a saturating job, a core reset with the flag set; equivalence
       (clocks item) on the ECO netlist
   * - R21
     - Rerouting every touched net in full changes clock and hold timing
       that a metal-only change cannot repair: the chosen clock branch, the
       cut chain link and every tapped signal lose their wires, the tile's
       hold margin is about 6 ps, and no hold buffer may be added.
     - serious
     - The metal-only stage keeps the wire of every touched net, takes off
       only the branch to a pin that left a net, and routes the new
       branches from the nearest old pin on M2 to M5 with every other net
       held. Clock branches and chain links were chosen by hold at FF with
       the new stub (``runs/tile_metal_eco.rst``). A spare set's tie net
       is routed again only where its kept wire breaks spacing to a pin
       that left it.
     - the stage's own check (wires of 43,761 nets unchanged, M6 unchanged,
       0 router markers), the tile's sign-off and flat timing with R11 on
       release 1.2
   * - R22
     - Returning the tree to release 1.0's flow drops the cluster base's
       extra M7 pair and fixed clock stages, so neither cluster ECO has its
       start, 1.1's cluster cannot be rebuilt, and the tile's IR sources
       would follow 1.0's landings (0.814% at SS against the 0.8% share).
     - serious
     - The frozen design is release 1.0's tile and the cluster base; the
       tree holds 1.0's RTL and tile flow and the base's cluster flow, and
       the tile's IR sources follow the base's landings.
     - release 1.0's tile, the base and both levels of 1.1 rebuilt byte for
       byte from an export of the tree with no history (form-rebuild-1)
   * - R23
     - The starting designs' configurations cannot pass: the base fails drc
       on release 1.0's SRAM pads, the layout's own fault, so a 'tool:'
       label on that row is false, and ``make signoff`` judging the
       starting designs would never give PASS.
     - moderate
     - Each level's verdict for a release comes from that release's
       configuration; the starting configurations are run as records, and
       the base's drc miss stands in ``signoff/pending`` under its cause.
     - ``make signoff`` judges ``conv_tile_eco_1_2`` and
       ``conv_cluster_eco_1_2``; the base's pending row names its drc cause.
       Under the new names the starting configurations have run only
       ``--only lock``; their full runs stand under the old layout of the
       tree (release-1.0, base-cluster-signoff-2)
   * - R24
     - ECO configurations named apart from their level might fail the lock
       item, if the rule that a configuration includes the locked limits
       file of its name were read as asking for a limits file per ECO.
     - none
     - Checked: a configuration of another name that includes its level's
       locked limits file passes ``signoff lock`` and ``--only lock``. The
       cluster configurations name the tile run they stand on.
     - ``signoff run CONFIG --only lock`` on every configuration in CI
