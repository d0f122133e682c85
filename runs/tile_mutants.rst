Tile mutants: the two survivors
===============================

The tile's mutant check caught 28 of the 30 mutants drawn over all modules
and 20 of 20 in control logic, in tile-signoff-4 and again in
tile-mutants-1 (``signoff run signoff/conv_tile.toml --only mutants -j 3``
on 02d1602, 331 s)::

   survivor 10 (all): rtl/tile/brick_seq.v:168: u_engine.u_seq.pair_end_a stuck at 1 as the condition of 'end else if (pair_end_a) begin', in the logic of u_engine.u_seq.pair_last
   survivor 18 (all): rtl/tile/crossbar.v:16: bit 9 of a constant inverted in 'brick[128 + 8*select +: 8]', in the logic of u_engine.gen_lane[5].u_mac.weights (Yosys's $shiftx, pin B, bit 9 of 10)

The check's own proofs stopped undecided on both after eight time frames. We
looked for the stimulus that the bench never applies and found none. Neither
mutant can be told apart at the tile's ports by any input sequence in the
simulator that runs the mutants, so no test can catch them. The arguments
follow, and the testbench carries each beside the run it concerns (the core
reset run and the workload run). No test was added, so the bench's runs and
their times are unchanged.

Mutant 10: the last-pass tag of a pair-done event
-------------------------------------------------

The brick sequencer carries the tags of a pair end (group, pair, first and
last pass) down the X, M and A stages and loads them into the pair-done
outputs when the pair end is in the A stage (``pair_end_a``). The event's
valid flag ``pair_valid`` is ``pair_end_a`` one cycle later. The mutant
loads ``pair_last`` from the A-stage register ``tags_a`` in every cycle.

* ``tags_a`` changes only at an edge where ``pair_end_m`` is high. Unless
  that edge is a core reset, ``pair_end_a`` is high in the next cycle, and
  both designs load the new tag at the following edge. From the first
  ``pair_end_a`` after a reset on, both hold ``tags_a`` of the cycle before,
  in every cycle.
* Between a reset and that point the design holds 0 and the mutant the tag
  that ``tags_a`` kept through the reset, which is 1 after any job, since a
  job ends on its last pass. In that time ``pair_valid`` is low, and the
  psum store's event count is 0, because it leaves the same core reset at 0
  and counts up only with ``pair_valid``.
* The psum store uses ``pair_last`` in two places. Its three-entry event
  buffer loads it through clock gates enabled by ``pair_valid``, and reads
  an entry only while the count is above 0. Scan enable opens those gates in
  every cycle, but while the count is above 0 both designs hold the same
  tag. With the buffer empty, the head tags come straight from the inputs.
  There every use of the tag either passes through ``issue``, which needs
  ``pair_valid`` when the buffer is empty, or goes into the R-stage flags
  (``r_middle``, ``r_out``, ``r_seal``). Those flags move down the D, A and
  W stages and into the output stage beside their own valid flags, and act
  only with them (``write_back``, ``sum_valid``, ``fill_end``,
  ``filling``).

So no port differs in any cycle. Two scratch miters, with yosys and the
abc engine of SymbiYosys and all flops starting from zero, back the first
two points and most of the third:

.. list-table::
   :header-rows: 1

   * - Miter
     - Inputs
     - Result
   * - brick sequencer against its mutant
     - all free, reset included
     - proved: every output equal except ``pair_last``, which is equal
       whenever ``pair_valid`` is high and from the first ``pair_valid``
       after a reset on
   * - the same, with ``pair_last`` loaded on ``pair_end_m`` (a wrong
       variant)
     - all free
     - fails at step 8, as it must
   * - two psum stores
     - shared and free, with the two ``pair_last`` free but equal under
       the condition proved above; scan enable free
     - proved: ``pair_credit``, ``stage_seal``, ``busy``, ``ps_ce``,
       ``ps_we``, ``ps_addr``, ``sum_valid``, ``sum_step``, ``sum_pair``, and
       ``sum_seal`` whenever ``sum_valid``; ``ps_wdata`` and ``sum_data``
       undecided after 6 minutes, and again after 20 minutes with the
       proved outputs assumed
   * - the same, with the two ``pair_last`` equal only while
       ``pair_valid`` is high (a weaker condition)
     - as above
     - fails at step 3, as it must

The psum store's data registers load under ``issue``, ``write_back`` and
the stage valid flags, from data that the two copies share, so the argument
above covers the data outputs too, but the proof did not reach them. A
miter of the sequencer and the whole output side (13,016 latches once the
clock gates were unfolded) ran 7 minutes without a result and was stopped.
The output stage's part of the argument was therefore checked by
reading.

The mutant also passes the four-state simulator's workload, core reset and
kernels runs, as the design does.

Mutant 18: an index out of range in the crossbar
------------------------------------------------

Lane 5's second weight is ``brick[128 + 8*select +: 8]``, which synthesis
reads as a shift by a 10-bit signed index. The mutant sets bit 9, which
takes 512 off the index for every offset (-384 to -264), so the select falls
outside the 256-bit brick. Four-state semantics give an unknown there. The
two-state simulator addresses a 256-bit vector with the index's low eight
bits, which the mutant does not touch, so it picks the same weight as the
design for every offset. A small two-state test of that expression printed
the same byte with and without bit 9 for all 16 offsets.

The bench does apply the stimulus. The four-state simulator's workload run
of the mutated tile fails on lane 5's result beat of every window group in
every tile::

   ERROR at 3431.763 ns, core cycle 3662: tile 0 result beat 5:
     seen     last 0 data XxXxXxXxXxXxXxXxXxXxXxXxXxXxXxXxXxXxXxXxXxXxXxXxXxXxXxXxXxXxXxXx
   1320 checks, 128 errors, 5730 core cycles, 5369.1 ns
   BENCH FAIL

and the same run without the mutant passes. A deliberate local fault that
was not kept, lane 5's second weight taken from the neighbouring offset
(``select ^ 1``), fails the two-state workload run with the same 128 errors
on lane 5's beats. In silicon an index out of range is a don't-care, which
synthesis may fill with any weight, the right one included. The two-state
simulator fills it with the right one, and with that the mutant is the
design.

After
-----

.. list-table::
   :header-rows: 1

   * - Run
     - All modules
     - Control logic
     - Survivors
   * - tile-mutants-1 (before)
     - 28 of 30
     - 20 of 20
     - 10, 18
   * - tile-mutants-2 (d4c17fb)
     - 28 of 30
     - 20 of 20
     - 10, 18, both equivalent as above

In tile-mutants-2 every bench run passed with no mutant on, in 1.9 s
(ring_reset) to 4.5 s (kernels) each, as before.

Not checked: the cluster's mutant run was not repeated, since only
comments changed in the bench. The miters are scratch files and are not
kept in the repository.
