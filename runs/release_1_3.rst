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

What was not run: the Murphi models (outside CI, unchanged since release 1.0).
