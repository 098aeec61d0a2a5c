Release 1.4: spare cells
========================

Release 1.4 puts spare cells for metal-only changes into the layouts of the base and the 900 MHz
grade, and so into both ECO revisions, which start from those databases (``spares.rst``,
Floorplan, Spare cells). It also closes the bench's open gaps on bus timing: the bus runs reach
both ends of every wait-state range that the interface derives, at five ``hclk`` offsets and a
case that meets every clock phase, on both revisions and at both periods; held and ERROR
transfers have their wait states in the interface and in the bench; and the ECO revisions have a
directed section for a hand-out from 8 to 7 free segments in the cycle of a readout's or a
walker's free at the floor (review F12). The RTL and the constraints are those of release 1.3.

The release figures come from a clean clone of commit 930868c, standing beside the lock of the
specification's limits, with ``build/`` a link to an empty folder. The flow ran at eight threads
and the sign-off runs at twelve jobs, pinned to cores 0 to 11. These commands ran there:

.. list-table::
   :header-rows: 1
   :widths: 38 12 50

   * - Command
     - Time
     - Outcome
   * - ``make signoff THREADS=8 CPUS=0-11 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record``
     - 108 min 5 s
     - From the empty ``build/``: base SIGNOFF PASS, 28 checks; ECO revision SIGNOFF PASS, 29;
       grade SIGNOFF PASS, 28; grade ECO revision SIGNOFF PASS, 29; both ECO stages kept their
       1,047 spare and tie cells and passed their checks (ECO compare with the [frozen] list,
       equivalence, scan shift, loop slack); project checks passed on all four (floorplan and
       spare checks 0 faults, scan shift through every chain with the 140 spare flops on none,
       four-state run, reset releases, SLVT 1.30%, 1.30%, 6.90% and 6.90%).
       ``runs/signoff.csv`` took the new figures (commit 62ce0aa).
   * - ``make signoff THREADS=8 CPUS=0-11 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--release``
     - 98 min 12 s
     - Base SIGNOFF PASS, 29 checks; ECO revision SIGNOFF PASS, 30; grade SIGNOFF PASS, 29;
       grade ECO revision SIGNOFF PASS, 30; the record check passed 19 of 19 items on each;
       nothing open (``tb/pending`` empty); both ECO stages' checks passed (ECO compare with the
       [frozen] list and the 1,047 spare and tie cells of each level unchanged, equivalence, scan
       shift, loop slack), and the project checks passed on all four. Verdict lines:
       ``signoff_release_1_4.txt``.
   * - ``make views THREADS=8 CPUS=0-11``
     - 11 min 43 s
     - Views of the four levels; in each level and mode the hand-off SDC timed the layout as the
       mode's constraints did; the LEF views of the grade and of its ECO revision have the base's
       901 pins, each equal (0 differences).
   * - ``make prove-counters THREADS=8 CPUS=0-11``
     - 4 min 29 s
     - Both units EQUIVALENT register by register; the compare points proved on the flat
       netlists of the base, the grade and the grade's ECO revision (PASS by induction each).
   * - ``make frozen-netlist``, ``make eco-frozen-netlist`` and the latter with ``LEVEL=rrb_900``
     - 10 s, 10 s, 13 s
     - Synthesis of the frozen RTL, and of its ECO patch at each level, gives the current
       netlists byte for byte. The grade's ran on cores 12 to 14 after the others.
   * - ``make test-checks THREADS=8 CPUS=0-11 CHECK_CPUS=0-11``
     - 49 s
     - All 14 bad inputs rejected with their named faults: the scan copy with a spare flop put
       into chain 2, the bus runs with a held or ERROR transfer one cycle late, and the reduced
       set of clock offsets that misses three ends of the wait-state ranges among them.
   * - loop report on each routed and placed layout (``flow/report_loop.tcl``,
       ``make loop-slack``, and ``make eco-layout``'s own on each ECO revision)
     - under a minute each
     - Base +153.4 ps routed, +127.2 ps placed, its ECO revision +151.7 ps at 1.25 ns; grade
       +89.4 ps routed, +105.5 ps placed, its ECO revision +81.9 ps at 1.111 ns.
   * - ``make routed-picture eco-picture``, with and without ``LEVEL=rrb_900``
     - 59 s
     - The four pictures, now of the layouts with spare cells (the README's and
       ``release_1_3.rst``'s).

The clean build's final DEF and netlist of the base, its ECO revision's final DEF and the grade's
final DEF are byte for byte those of the project's build in which the spares were developed
(``spares.rst``), so the figures of that build's own sign-off runs of the base and its ECO
revision equal the clean ones.

Release 1.4 is the commit on main that carries the README's release 1.4 status. The commits
after 930868c change only records and documents. The landing test on a fresh clone of 930868c
(``.ci/run``, empty ``HOME``, bare ``PATH``) ran on cores 12 to 14 beside the record run and
passed in 24 min 47 s. On a fresh clone of 916dd44 with every core idle it passed in 14 min
52 s.

What was not run: the Murphi models (outside CI, unchanged since release 1.0), and the
metal-only procedure on the spares (review J1).

Figures against release 1.3
---------------------------

Each figure is sign-off's, from the record runs of the two releases on clean checkouts (379ea65
and 930868c); the loop figures are the loop report's on each routed layout, and the ECO figures
the stage's.

.. list-table::
   :header-rows: 1
   :widths: 30 13 13 13 13 18

   * - Figure (release 1.3, then 1.4)
     - ``rrb``
     - ``rrb_eco``
     - ``rrb_900``
     - ``rrb_900_eco``
     - Cause
   * - setup at SS, both modes (ps)
     - +57.5, +73.6
     - +57.5, +70.2
     - +34.3, +34.9
     - +32.4, +34.9
     - placement and repair
   * - hold at FF (ps)
     - +18.2, +18.0
     - +17.1, +16.8
     - +18.1, +18.5
     - +17.1, +17.4
     - repair at 15 ps margin
   * - port register skew at SS (ps; limit 62.5, grade 55.6)
     - 53.2, 36.6
     - 53.6, 36.5
     - 34.8, 53.7
     - 34.7, 53.6
     - new trees
   * - clock slew at TT (ps; limit 60)
     - 44.2, 44.2
     - 50.2, 44.2
     - 37.4, 30.0
     - 37.4, 38.4
     - new trees
   * - static IR drop, VDD (%)
     - 1.536, 1.536
     - 1.536, 1.536
     - 1.724, 1.725
     - 1.724, 1.725
     - none to speak of
   * - power at TT on the workload (mW)
     - 173.41, 173.43
     - 173.44, 173.45
     - 195.30, 195.69
     - 195.33, 195.72
     - cells
   * - leakage (mW)
     - 2.994, 2.990
     - 2.994, 2.990
     - 3.048, 3.043
     - 3.048, 3.043
     - spares and repair
   * - placed cells
     - 69,989, 71,092
     - 70,146, 71,256
     - 74,547, 78,974
     - 74,715, 79,142
     - spares and repair
   * - cell area (um2)
     - 9,911, 10,080
     - 9,929, 10,099
     - 10,264, 10,664
     - 10,283, 10,684
     - spares and repair
   * - ECO: added, removed, moved
     -
     - 177, 20, 0; 184, 20, 0
     -
     - 186, 18, 0; 188, 20, 0
     - the stage on new layouts
   * - loop slack at SS, routed (ps)
     - +100.2, +153.4
     - +100.2, +151.7
     - +133.9, +89.4
     - +124.3, +81.9
     - placement
   * - SLVT share of cells
     - 1.88%, 1.30%
     - 1.87%, 1.30%
     - 7.93%, 6.90%
     - 7.93%, 6.90%
     - repair

The bench figures (204.8 and 230.4 Gb/s, 800 and 900.1 Mpps, latency 7), coverage, mutants,
synthesized cells, die and core areas, timed endpoints and exceptions are those of release 1.3
on every level.

Every level's layout holds 842 spares and 205 tie cells, 1,047 instances with about 130 um2 of
cells. They are placed after global placement and legalized with the rest, so detailed
placement, the trees, repair and routing all ran on a different start, and each figure that
moved did so through that. The causes in the table are these:

- Setup. The base rose from +57.5 to +73.6 ps with the new placement and repair. The grade's
  worst path at sign-off is now the one from ``dma_rd_ready`` to the readout's byte count
  (``u_datapath.u_readout.dma_rd_bytes[4]``), at +34.9 ps against release 1.3's +34.3 ps on
  another path. It runs through ``hold45169``, a buffer that the shift-mode hold repair put on
  it and that costs it 42 ps in mission mode (``spares.rst``). The flow's own final report read
  that path at +28.8 ps.
- Port register skew. The trees were built again on the new placement. The base's latest port
  register now arrives 36.6 ps after the mean (``u_completion.desc_entry_q[29]``); the grade's
  latest (``u_completion.desc_entry_q[8]``) arrives 53.7 ps after it, 1.9 ps inside the grade's
  limit of 55.6 ps.
- Loop. The loop's worst paths changed with the placement. The base's routed loop moved from the
  walker into the free count (+100.2 ps) to ``c3_alloc`` into ``c3_complete`` (+153.4 ps), and
  its ECO revision keeps +151.7 ps. The grade's routed loop keeps its worst path from the walker
  into the free count and reads +89.4 ps, down from +133.9 ps, and its ECO revision +81.9 ps,
  from the free count's own bits (``free_count_q[4]`` to ``free_count_q[3]``), down from
  +124.3 ps. Both stay above the 50 ps kept for the accept term. The loop stays one cycle on every level.
- Power and area. The spares' leakage is too small to show (each level's leakage fell by a few
  microwatts, through the repair's own choices). The grade gained 4,427 placed cells, 1,047 of
  them the spares and most of the rest hold buffers of the shift-mode repair (2,489 in its
  log), which costs 0.39 mW of the grade's power.
- SLVT share. The repairs chose other flavours on the new placement; the spares add eight SLVT
  cells.
