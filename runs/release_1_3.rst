Release 1.3: the grade's ECO revision
=====================================

Release 1.3 adds the 900 MHz grade's ECO revision ``rrb_900_eco`` as a fourth signed-off level
(``eco_900.rst``), and a bench that applies each period exactly and checks the bus wait states
that the interface derives at 1.25 and 1.111 ns. The RTL, the constraints and flow settings of the
three released levels, and the base's ECO patches, are those of release 1.2. The report scripts
and the ECO stage now read their Liberty through one file, and the base, the ECO revision and the
grade rebuilt byte for byte (final DEF and netlist compared with the release 1.2 build).

The release figures come from a clean clone of commit 379ea65, standing beside the lock of the
specification's limits, with ``build/`` a link to an empty folder. The flow ran at eight threads
and the sign-off runs at twelve jobs, pinned to cores 0 to 11. These commands ran there:

.. list-table::
   :header-rows: 1
   :widths: 38 12 50

   * - Command
     - Time
     - Outcome
   * - ``make signoff THREADS=8 CPUS=0-11 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record``
     - 99 min 5 s
     - From the empty ``build/``: base SIGNOFF PASS, 28 checks; ECO revision SIGNOFF PASS, 29;
       grade SIGNOFF PASS, 28; the ECO stage on the grade's routed database; grade ECO revision
       SIGNOFF PASS, 29 checks; project checks passed on all four (floorplan 0 faults, scan
       shift through every chain, four-state run, reset releases, SLVT 1.88%, 1.87%, 7.93% and
       7.93%). ``runs/signoff.csv`` gained the rows of ``rrb_900_eco``, and of the other rows
       only the grade's power changed, 195.215 to 195.297 mW, because the workload now runs at
       1.111 ns and not 1.112 (commit 2fb60ab).
   * - ``make signoff THREADS=8 CPUS=0-11 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--release``
     - 89 min 47 s
     - Base SIGNOFF PASS, 29 checks; ECO revision SIGNOFF PASS, 30; grade SIGNOFF PASS, 29;
       grade ECO revision SIGNOFF PASS, 30; the record check passed 19 of 19 items on each;
       nothing open (``tb/pending`` empty); both ECO stages' checks passed (ECO compare with
       the [frozen] list, equivalence, scan shift, loop slack), and the project checks passed on
       all four. The bench lines of both grade levels read "period_ns is 1.111; the runs
       applied 1.111 ns".
   * - ``make prove-counters THREADS=3 CPUS=12-14``
     - 3 min 53 s
     - Both units EQUIVALENT register by register; the compare points proved on the flat
       netlists of the base, the grade and the grade's ECO revision (PASS by induction each).
   * - ``make frozen-netlist``, ``make eco-frozen-netlist`` and the same with ``LEVEL=rrb_900``
     - 11 s, 9 s, 9 s
     - Synthesis of the frozen RTL, and of its ECO patch at each level, gives the current
       netlists byte for byte.
   * - ``make test-checks THREADS=3 CPUS=12-14 CHECK_CPUS=12-14``
     - 33 s
     - Every bad input rejected with its named fault, the copy whose handshake takes one more
       ``hclk`` cycle at 1.25 and 1.111 ns and the run at 1.2 ns among them.
   * - ``make views THREADS=8 CPUS=0-11``
     - 10 min 48 s
     - Views of the four levels; in each level and mode the hand-off SDC timed the layout as the
       mode's constraints did; the LEF views of the grade and of its ECO revision have the base's
       901 pins, each equal; the grade ECO's timing model has setup and hold arcs on
       ``ahb_hwdata[15:8]``, which the grade's model leaves without any.
   * - loop report on each routed layout (``flow/report_loop.tcl``, and ``make eco-layout``'s
       own on each ECO revision)
     - under a minute
     - Base +100.2 ps and its ECO revision +100.2 ps at 1.25 ns; grade +133.9 ps and its ECO
       revision +124.3 ps at 1.111 ns.
   * - ``make routed-picture eco-picture``, with and without ``LEVEL=rrb_900``
     - 48 s
     - The three pictures of release 1.2, byte for byte the committed ones, and the grade ECO
       revision's picture (``rrb_900_eco_routed.png``).

The prove, frozen-netlist and test-checks runs used cores 12 to 14 while the release run held
cores 0 to 11; their results do not depend on the cores. Verdict lines are in
``signoff_release_1_3.txt``.

Release 1.3 is commit 257a0d7 on main, and the landing test (``.ci/run`` on a fresh clone with an
empty ``HOME``) is green on it. The commits after 379ea65, up to a50a311, change only records,
documents and ``tools/README.rst``, and the bench script's copy of a bad case, which now uses the
RTL copy's own parsing and line change (``scripts/run_bench.py``, ``scripts/rtl_copy.py``).
``make test-checks`` then rejected all ten bad cases again in the project's build (commit
00a03d7).

What was not run: the Murphi models (outside CI, unchanged since release 1.0).

Closed in release 1.3
---------------------

- The grade's ECO revision (``rrb_900_eco``). The stage as the base's revision had it ended at
  -57.1 ps on the grade and broke scan chain 6, because the grade's admission flag reaches its
  loads through two weak inverters that also carry the chain on (``eco_900.rst``). The cone
  script now moves the logic loads behind such inverters and leaves the inverters on the flag
  for the chain. The stage then added 186 instances, moved none, and closed at +32.4 ps by
  sign-off, with the loop at +124.3 ps. The base's ECO stage came out byte for byte as before.
- The [frozen] exceptions of the grade's ECO revision are the stage's own list of new registers
  and removed gates, and ``make eco-compare`` fails when the configuration lists anything else.
- The bench applies each period exactly (1.111 ns on the grade's runs), and checks the core-side
  bus wait states that the interface derives from the handshake's synchronizer and core cycles
  at 1.25 and 1.111 ns, for each condition and both revisions. At any other period a run fails.
  A copy whose handshake takes one more ``hclk`` cycle fails at both periods
  (``make test-checks``).
- The report scripts and the ECO stage read their corners' Liberty through one file
  (``flow/corner_libs.tcl``), and every level rebuilt byte for byte.
- ``make prove-counters`` proves the six compare points that sign-off leaves to random cycles on
  the grade's ECO revision (``error_backlog[4:1]`` and ``walk_left_q[2:1]``) on its flat netlist
  as well.

Pictures
--------

The pictures of the release build are drawn as the base's in the README (``rrb_routed.png``), with
wiring, fill and supply grid hidden. Since release 1.4 the files show that release's
layouts, which carry spare cells; release 1.3's pictures are the files as of commit 257a0d7.

.. figure:: rrb_eco_routed.png
   :width: 640
   :alt: routed ECO revision

   The ECO revision of the release 1.3 build (commit 379ea65), with each of the 177 added
   instances marked by a teal square: the floor's bus register and its read-data gates near the
   north-west corner, the input buffers of ``ahb_hwdata[15:8]`` at the south-west corner, and
   the floor's core copy and the allocator's copy, with gates around them, in the channel about
   120 um from the west edge.

.. figure:: rrb_900_routed.png
   :width: 640
   :alt: routed 900 MHz grade

   The 900 MHz grade of the release 1.3 build (commit 379ea65): the same macros, bands and pins
   as the base, with its own netlist, placement and clock tree.

.. figure:: rrb_900_eco_routed.png
   :width: 640
   :alt: routed ECO revision of the 900 MHz grade

   The grade's ECO revision of the release 1.3 build (commit 379ea65), with each of the 186
   added instances marked by a teal square: most in the north band about 150 to 250 um from the
   west edge and among the loop's macros at the center, where the floor's registers join the
   grade's clock leaves, and a few at the west edge beside the bus pins.
