Release 1.5: the final repair in each mode, port register leaves, the loop reserve
====================================================================================

Release 1.5 changes three parts of the layout flow and signs the four levels off again, with the
RTL, the constraints and the testbench of release 1.4. The testbench is locked from this release:
``tb/`` (with its pending list), ``eco/tb.patch``, ``eco/model.patch`` and the bench's case files
equal the locked copies, and the landing test compares them.

- The routed timing ECO times and repairs each mode with its own case values. Its shift pass puts
  delay only on the branches that feed chain SI pins, reset pins from the reset ports and
  ``scan_out`` ports, and the stage fails when a pass takes the other mode's worst setup below
  40 ps or its worst hold below 15 ps (``hold_repair.rst``).
- The port registers on ungated leaves of ``clk`` get leaves of their own, one per interface and
  group of neighbours, fed from the point of their branch whose measured arrival lies nearest the
  mean (``port_skew.rst``; plan in Floorplan, Port registers).
- The loop's endpoints, and the allocator's admission flag and prefetch count, carry an 80 ps
  setup reserve through the repair after global routing (``loop_spares.rst``). The spares were
  not the cause of the grade's loop loss in release 1.4, and they stay where they were.
- The ECO stage keeps new flops off the port register leaves, and ``make test-checks`` runs it
  once with a cone script that takes a spare gate out, which it rejects.
- The spares' share is counted one way, against the final layout's standard cells without fill,
  decap and tap cells.

The release figures come from a clean clone of commit d8cd525, standing beside the lock of the
specification's limits, with ``build/`` a link to an empty folder. The flow ran at eight threads
and the sign-off runs at twelve jobs, pinned to cores 0 to 11. These commands ran there:

.. list-table::
   :header-rows: 1
   :widths: 38 12 50

   * - Command
     - Time
     - Outcome
   * - ``make signoff THREADS=8 CPUS=0-11 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record``
     - 85 min 56 s
     - From the empty ``build/``: base SIGNOFF PASS, 28 checks; ECO revision SIGNOFF PASS, 29;
       grade SIGNOFF PASS, 28; grade ECO revision SIGNOFF PASS, 29. Both ECO stages kept their
       1,047 spare and tie cells and passed their checks (ECO compare with the [frozen] list,
       equivalence, scan shift, loop slack). The project checks passed on all four: floorplan
       and spare checks 0 faults, scan shift through every chain with the 140 spare flops on
       none, four-state run, reset releases, SLVT 1.61%, 1.61%, 4.71% and 4.71%. The final
       repair's mode check passed on both levels. ``runs/signoff.csv`` took the new figures
       (commit c8753d6).
   * - ``make signoff THREADS=8 CPUS=0-11 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--release``
     - 69 min 48 s
     - Base SIGNOFF PASS, 29 checks; ECO revision SIGNOFF PASS, 30; grade SIGNOFF PASS, 29;
       grade ECO revision SIGNOFF PASS, 30; the record check passed 19 of 19 items on each;
       nothing open (``tb/pending`` empty); both ECO stages' checks passed (ECO compare with the
       [frozen] list and the 1,047 spare and tie cells of each level unchanged, equivalence, scan
       shift, loop slack), and the project checks passed on all four. Verdict lines:
       ``signoff_release_1_5.txt``.
   * - ``make views THREADS=8 CPUS=0-14``, after the record run
     - 8 min 22 s
     - Views of the four levels; in each level and mode the hand-off SDC timed the layout as the
       mode's constraints did; the LEF views of the grade and of its ECO revision have the base's
       901 pins, each equal (0 differences).
   * - ``make prove-counters``, ``make frozen-netlist``, ``make eco-frozen-netlist`` at both
       levels and ``make test-checks``, on cores 12 to 14 beside the release run
     - 3 min 22 s, 10 s, 9 s, 9 s and 60 s
     - ``prove-counters``: both units EQUIVALENT register by register, and the compare points
       proved on the flat netlists of the base, the grade and the grade's ECO revision (PASS by
       induction each). Synthesis of the frozen RTL, and of its ECO patch at each level, gives the
       current netlists byte for byte. ``test-checks``: all 17 bad inputs rejected with their
       named faults, among them the two new cases of the final repair's mode check (a mission pass
       that leaves shift hold below its margin, a shift pass that takes mission setup below it)
       and the ECO stage run with a cone script that takes one spare gate out (1,047 spares
       before, 1,046 after).
   * - ``make hold-repair``, with and without ``LEVEL=rrb_900``, on cores 12 to 14 beside the
       record run
     - under 2 min each
     - The hold buffers of each pass, in the table below.
   * - loop report on each routed and placed layout (``flow/report_loop.tcl``,
       ``make loop-slack``, and the ECO stage's own on each ECO revision)
     - under a minute each
     - Base +174.0 ps routed (+162.9 ps with propagated clocks), +127.2 ps placed, its ECO
       revision +145.4 ps at 1.25 ns; grade +167.8 ps routed (+106.3 ps propagated), +105.5 ps
       placed, its ECO revision +112.9 ps (+69.7 ps propagated) at 1.111 ns.
   * - ``make routed-picture eco-picture``, with and without ``LEVEL=rrb_900``
     - 40 s
     - The four pictures of the release 1.5 layouts, on cores 12 to 14.

The clean build's final DEF and netlist of the base and the final DEFs of the grade and of both
ECO revisions are byte for byte those of the project's build in which the three flow changes
were joined (seven threads there), so the figures that this record quotes from that build's
runs equal the clean ones.

Release 1.5 is commit 66b512f, the first on main whose README carries the release 1.5 status.
The commits after d8cd525 change records and documents, and two change flow scripts without
changing what they do: the loop's registers are listed once (``flow/loop_registers.tcl``, 2d0e29c), and the
macro clock copies create their drivers with the port leaves' procedure (546f8ff). The tree and
routing stages of both levels, run again with them in the project's build, gave DEFs byte for
byte those of the release checkout, so the finish stage did not run again and the signed-off
layouts stand. The landing test on a fresh clone of 64ee41c
(``.ci/run``, empty ``HOME``, bare ``PATH``) ran on cores 12 to 14 beside the record run and
passed in 18 min 48 s. On a fresh clone of 66b512f with every core idle it passed in 11 min 12 s.

What was not run: the Murphi models (outside CI, unchanged since release 1.0), the metal-only
procedure on the spares (review J1), and a timing repair of the ECO revisions in shift mode.

Figures against release 1.4
---------------------------

Each figure is sign-off's, from the record runs of the two releases on clean checkouts (930868c
and d8cd525); the loop figures are the loop report's with ideal clocks on each routed layout, the
ECO figures the stage's, and the hold buffer counts those of ``make hold-repair``.

.. list-table::
   :header-rows: 1
   :widths: 30 13 13 13 13 18

   * - Figure (release 1.4, then 1.5)
     - ``rrb``
     - ``rrb_eco``
     - ``rrb_900``
     - ``rrb_900_eco``
     - Cause
   * - setup at SS, both modes (ps)
     - +73.6, +58.1
     - +70.2, +58.1
     - +34.9, +50.5
     - +34.9, +42.5
     - repair margin, shift pass, port leaves
   * - hold at FF (ps)
     - +18.0, +16.2
     - +16.8, +13.8
     - +18.5, +13.7
     - +17.4, +14.1
     - repair at 15 ps margin
   * - port register skew at SS (ps; limit 62.5, grade 55.6)
     - 36.6, 21.5
     - 36.5, 21.4
     - 53.7, 20.7
     - 53.6, 20.8
     - port leaves
   * - clock slew at TT (ps; limit 60)
     - 44.2, 45.2
     - 44.2, 50.5
     - 30.0, 31.7
     - 38.4, 38.1
     - new trees
   * - static IR drop, VDD (%)
     - 1.536, 1.536
     - 1.536, 1.536
     - 1.725, 1.725
     - 1.725, 1.725
     - none to speak of
   * - power at TT on the workload (mW)
     - 173.43, 173.46
     - 173.45, 173.49
     - 195.69, 195.67
     - 195.72, 195.70
     - cells
   * - leakage (mW)
     - 2.990, 2.991
     - 2.990, 2.991
     - 3.043, 3.022
     - 3.043, 3.022
     - hold buffers, Vt
   * - placed cells
     - 71,092, 69,534
     - 71,256, 69,716
     - 78,974, 75,730
     - 79,142, 75,902
     - hold buffers
   * - cell area (um2)
     - 10,080, 9,907
     - 10,099, 9,927
     - 10,664, 10,411
     - 10,684, 10,431
     - hold buffers
   * - hold buffers, mission pass and shift pass
     - 2,569 and 2,419; 2,609 and 6
     -
     - 2,653 and 2,489; 2,728 and 3
     -
     - shift pass in its own mode
   * - ECO: added, removed, moved
     -
     - 184, 20, 0; 202, 20, 0
     -
     - 188, 20, 0; 191, 19, 0
     - the stage on new layouts
   * - loop slack at SS, routed (ps)
     - +153.4, +174.0
     - +151.7, +145.4
     - +89.4, +167.8
     - +81.9, +112.9
     - loop reserve
   * - SLVT share of cells
     - 1.30%, 1.61%
     - 1.30%, 1.61%
     - 6.90%, 4.71%
     - 6.90%, 4.71%
     - repair
   * - spare share of standard cells (cells, area)
     - 1.51%, 1.31%
     - 1.50%, 1.30%
     - 1.38%, 1.24%
     - 1.38%, 1.24%
     - one definition (first given)

The bench figures (204.8 and 230.4 Gb/s, 800 and 900.1 Mpps, latency 7), coverage, mutants,
synthesized cells, die and core areas, timed endpoints and exceptions are those of release 1.4
on every level. The spare share is given for release 1.5 only, since release 1.4 counted it
another way.

The causes in the table are these:

- Shift pass. It now repairs in shift mode and adds 6 buffers on the base and 3 on the grade, all
  on branches of ``hrst_n`` into the fabric reset synchronizer (and, on the base, the held-access
  register), where release 1.4's pass added 2,419 and 2,489 for the same three and two removal
  misses. The 42 ps buffer on the
  grade's path from ``dma_rd_ready`` is gone: that path now reads +49.8 ps in the flow's final
  extraction (+28.8 ps in release 1.4), and ``dma_req_valid`` +44.9 ps. Shift-mode hold on the
  grade is the removal check at ``u_fabric_reset.stage1_n`` from ``hrst_n``, +13.7 ps at FF,
  where release 1.4's extra buffers had left it at +27.5 ps in the flow. It is the grade's
  worst hold, under the flow's 15 ps margin (the flow read +16.2 ps).
- Setup. Both levels are now limited by the mission repair's own margin of 40 ps, read
  +43.1 ps by the flow on each. The base fell from +73.6 to +58.1 ps, on a path inside the
  reclaim unit (``set_full_set_q[4]`` to ``victim_gen_q[0]``). The repairs stop at their margin,
  and the new trees and the loop reserve gave them another start. The grade rose from +34.9 to +50.5 ps (``u_ctrl.g_counter[0]`` and the
  reclaim unit's ``victim_gen_q[1]``, equal), since the shift pass no longer lengthens mission
  paths. The grade's ECO revision reads +42.5 ps, on the reset synchronizer into
  ``victim_gen_q[0]``. The port leaves take from input paths the time that a late leaf used to
  lend them (``port_skew.rst``), and the readout's request inputs from ``dma_req_valid`` are now
  among the grade's closest paths.
- Port register skew. Every level is now at 20.7 to 21.5 ps at SS, inside the aim of 40 ps. The
  latest port registers are those behind clock gates, whose arrival the tree builder still sets.
- Loop. The reserve through the repair after global routing keeps the loop above +145 ps on
  every level but the grade's ECO revision (+112.9 ps, +69.7 ps with propagated clocks). The
  placed figures are those of release 1.4, since global and detailed placement did not change.
- Hold buffers, cells and power. The grade lost 3,244 placed cells and 253 um2 of cell area, the
  base 1,558 cells and 173 um2. The shift pass's buffers fell by 2,486 and 2,413, and the mission
  pass added 75 and 40 more than before. Its input port class grew by 145 and 65 buffers, since
  the port leaves moved the early port registers to the mean. The other repairs and the port
  leaves account for the rest, -833 cells on the grade and +815 on the base. Leakage fell on the grade by 21 uW with the SLVT
  share (6.90% to 4.71%); dynamic power moved by less than 0.05 mW.
