Cluster mutant 21: the psum store's busy term
=============================================

The cluster's mutant check has caught 29 of 30 mutants since
cluster-signoff-2, and the one survivor has been the same in every run::

   survivor 21 (all): rtl/tile/tile_output.v:124: u_tile5.u_output.psum_busy stuck at 0 in 'psum_busy | stage_busy', in the logic of u_tile5.u_output.out_busy

The output side's flag is ``out_busy = psum_busy | stage_busy |
result_busy``, and it goes nowhere but into the tile's busy flag
``job_busy = engine_busy | out_busy``. That flag is bit 0 of STATUS, and
while it is high a start or a layer register write is refused. The mutant
can therefore be seen only if the psum store is busy in a cycle where the
engine, the output stage and the result port are all idle. The RTL freeze
record (rtl_freeze.rst) called it equivalent on one sentence, which had not
been checked.

The invariant
-------------

We need the engine's term. The simpler invariant that the output stage or
the result port is busy whenever the psum store is does not hold. At the
start of every job, and while first and middle passes write the psum banks,
the store works with the rest of the output side idle. That happened on
9,545 edges over the bench's ten runs (table below). The invariant that
the equivalence rests on is

   ``psum_busy`` implies ``engine_busy | stage_busy | result_busy``

at every core clock edge outside core reset. It holds for these reasons:

* The store starts work only with a pair-done event, and the brick
  sequencer sends events only while its busy flag is high. That flag falls
  at the edge after the job's last event, because ``drained`` waits for the
  last pair end to leave the A stage. Up to the last event the engine
  covers the store.
* A job ends on pair 7 of its last group on the last pass, and pair 0 of
  that group and pass comes seven events earlier. The sequencer holds two
  credits and gets one back when an event issues its first lane pair, so
  the event two before the last has issued by the time the last pair ends.
  Each event issues four lane pairs, one a cycle, so pair 0 issued at least
  20 cycles before that, and its sums reach the output stage five cycles
  later. From then on ``x_valid``, ``r_valid`` and ``filling`` keep the
  stage busy until the sealing lane pair arrives, and the half's ``sealed``
  bit, set when the last event issued, keeps it busy until the half has
  been read out.
* The sealing lane pair is the last one the store issues, and a last pass
  writes no bank, so the store is idle before the output stage is. A new
  job cannot start while the tile's busy flag is high.

The output stage is therefore busy from at least 16 cycles before the last
pair ends, which puts at least 21 busy edges ahead of the first edge with
the engine idle. The runs saw at least 22.

The sentence in the RTL freeze record is right. Its reason covers the end
of a job, from before the last event on, and the engine's busy flag covers
everything before that, which the sentence leaves out. It was not changed.

The check
---------

``tb/tile_busy_check.sv`` holds the invariant and the argument above as a
comment. The module is bound into ``conv_tile``, so every RTL tile carries
one, and it samples ``engine_busy`` and the three terms inside
``u_output`` at each ``core_clk`` edge while the tile's ``core_rst_n`` is
high. An unknown counts as a violation. Every violating edge is counted,
the first three of each tile go through the bench's ``fail()`` with the
time, the core cycle and the tile's instance, and the run ends in BENCH
FAIL. The count is printed at the end.

The check is not part of the sign-off bench. The sign-off's design check
forbids a bench that reaches inside the design (its item ``bench/inside``).
The same bench also runs on the tile's netlist, where ``conv_tile`` has no
``u_output``, and on the mutants of a flattened cluster, where there is no
``conv_tile`` to bind to, so the check would fail to build in the one and
vanish from the other. A check inside the mutant bench would also catch
mutants from inside the design rather than at the ports. The check
is compiled instead by the bench's own targets in ``tb/bench.mk`` (bench,
bench-sim and bist-fault), and CI runs ``make -f tb/bench.mk bench-sim``,
the ten runs in the four-state simulator, as a job of its own beside the
function jobs.

Runs
----

All on f130c49, the scratch runs on the same sources, at three threads.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Time
   * - ``make -f tb/bench.mk bench SIM_THREADS=3``
     - 10 of 10 BENCH PASS with the check, figures as before
     - runs 29.6 s, after a build of 5 min 6 s
   * - ``make -f tb/bench.mk bench-sim SIM_THREADS=3``
     - 10 of 10 BENCH PASS with the check
     - 20.8 s
   * - ``signoff run signoff/conv_cluster.toml --only lock,design,bench --out build/so_bench -j 3``
     - lock, design (``bench/inside``: 0 places) and bench (14 of 14) pass,
       SIGNOFF PARTIAL
     - 70 s
   * - the same bench-sim runs on a scratch ``tile_output.v`` with the
       mutant
     - 10 of 10 BENCH PASS, as the argument says
     - runs 22.5 s

The check adds no time that can be measured. The ten Verilator runs took
37.5, 32.7 and 33.5 s of CPU without it and 35.3, 33.2 and 34.7 s with it,
in alternating rounds on one machine, and the four-state runs 25.3 and
27.5 s without it against 25.6 and 31.2 s with it. The spread between
rounds is larger than any difference. The new CI job took 21 to 31 s
here, beside a function job of 13 minutes.

A scratch copy of the check, not kept, counted how the invariant was met
in each run of the Verilator bench:

.. list-table::
   :header-rows: 1

   * - Run
     - Edges with the store busy
     - Of these, held by the engine alone
     - Of these, after the engine went idle
     - Job ends
     - Fewest busy edges of the output side before the engine went idle
   * - workload
     - 8,960
     - 32
     - 56
     - 8
     - 2,540
   * - sparsity
     - 3,400
     - 1,596
     - 53
     - 7
     - 54
   * - kernels
     - 10,003
     - 6,094
     - 132
     - 16
     - 22
   * - backpressure
     - 25,505
     - 64
     - 144
     - 16
     - 525
   * - core_reset
     - 3,555
     - 656
     - 28
     - 4
     - 64
   * - ring_reset
     - 896
     - 59
     - 14
     - 2
     - 409
   * - ring_core
     - 0
     - 0
     - 0
     - 0
     - no job
   * - registers
     - 168
     - 12
     - 14
     - 2
     - 52
   * - bist
     - 224
     - 8
     - 7
     - 1
     - 695
   * - random, seed 3
     - 1,410
     - 1,024
     - 64
     - 8
     - 22
   * - all
     - 54,121
     - 9,545
     - 512
     - 64
     - 22

Bad input
---------

A scratch copy of the bench, not kept, forced tile 5's ``stage_busy`` and
``result_busy`` to 0 for the four edges after its engine first went idle
in the workload run, while its psum store was still busy. Nothing changes
at the ports, because ``out_busy`` stays high through ``psum_busy``, and
only the check fails. Both simulators gave the same lines::

   FORCE at 5668.382 ns, core cycle 6050: tile 5 psum_busy 1
   ERROR at 5669.319 ns, core cycle 6050: conv_cluster_tb.dut.u_tile5.u_busy_check: psum store busy 1 with engine 0, output stage 0, result port 0
   ERROR at 5670.256 ns, core cycle 6051: conv_cluster_tb.dut.u_tile5.u_busy_check: psum store busy 1 with engine 0, output stage 0, result port 0
   ERROR at 5671.193 ns, core cycle 6052: conv_cluster_tb.dut.u_tile5.u_busy_check: psum store busy 1 with engine 0, output stage 0, result port 0
   1577 checks, 3 errors, 6241 core cycles, 5847.9 ns
   BENCH FAIL
   conv_cluster_tb.dut.u_tile5.u_busy_check: 4 edges broke the busy invariant, the first 3 shown

(``make -f tb/bench.mk bench`` and ``bench-sim`` with
``BENCH_RUNS=workload`` and the scratch bench in ``BENCH_SOURCES``.)

Not checked
-----------

The invariant is checked over the bench's ten runs and argued for every
input, but it is not proved. The tile's earlier miter of the whole output
side ran out of time (tile_mutants.rst), so no proof was tried here. The
sign-off's gatesim check was not run. It takes about 7 minutes, but the
sign-off bench changed only by a comment and the check is not compiled
into it, and this worktree holds no netlists. The mutant check was not
repeated, since its bench is unchanged, so survivor 21 stays in its count
as equivalent.
