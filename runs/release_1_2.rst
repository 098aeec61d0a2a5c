Release 1.2: the 900 MHz grade
==============================

Release 1.2 adds the 900 MHz grade ``rrb_900`` as a third signed-off level
beside the base and the ECO revision (``grade_900.rst``). The base's RTL,
layout and ECO patches are those of release 1.1. The constraints now take
the three port budgets from each mode's file, and the base rebuilt from
them byte for byte (final DEF and netlist, and the ECO revision's final
DEF, compared with the release 1.1 build).

The release figures come from a clean clone of commit cd93408, standing beside
the lock of the specification's limits, with ``build/`` a link to an empty
folder. The flow ran at eight threads and the sign-off runs at twelve jobs,
all pinned to cores 0 to 11. These commands ran there in turn:

.. list-table::
   :header-rows: 1
   :widths: 38 12 50

   * - Command
     - Time
     - Outcome
   * - ``make signoff THREADS=8 CPUS=0-11 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record``
     - 67 min 5 s
     - From the empty ``build/``: base SIGNOFF PASS, 28 checks; the ECO stage on its routed
       database; ECO revision SIGNOFF PASS, 29 checks; the grade to GDS; grade SIGNOFF PASS, 28
       checks; project checks passed on all three. The base's and the ECO revision's rows of
       ``runs/signoff.csv`` are unchanged, and the grade's rows were added.
   * - ``make signoff THREADS=8 CPUS=0-11 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--release``
     - 73 min 6 s
     - Base SIGNOFF PASS, 29 checks; ECO revision SIGNOFF PASS, 30 checks; grade SIGNOFF
       PASS, 29 checks; the record check passed 19 of 19 items on each; nothing open
       (``tb/pending`` empty); project checks passed on all three (floorplan 0 faults, scan
       shift through every chain, four-state run, reset releases, SLVT 1.88%, 1.87% and
       7.93%).
   * - ``make views THREADS=8 CPUS=0-11``
     - 7 min 45 s
     - Views of the three levels; in each level and mode the hand-off SDC timed the layout as
       the mode's constraints did; the grade's LEF has the base's 901 pins, each equal.
   * - ``make prove-counters THREADS=8 CPUS=0-11``
     - 6 min 50 s
     - Both units EQUIVALENT register by register; the five points proved on the flat
       netlists of the base and of the grade (PASS).
   * - ``make frozen-netlist``, ``make eco-frozen-netlist``
     - 8 s, 9 s
     - Synthesis of the frozen RTL, and of its ECO patch, gives the current netlists byte for
       byte.
   * - ``make test-checks THREADS=8 CPUS=0-11 CHECK_CPUS=0-11``
     - 23 s
     - Every bad input rejected with its named fault.
   * - loop report on each routed layout (``flow/report_loop.tcl``)
     - under a minute
     - Base +100.2 ps at 1.25 ns; grade +133.9 ps at 1.111 ns, from
       ``u_reclaim.walk_seg_q[5]`` to ``u_alloc.free_count_q[2]``.
   * - ``make routed-picture eco-picture`` and ``make routed-picture LEVEL=rrb_900``
     - 26 s
     - The three pictures, byte for byte the committed ones.

The grade's figures equal those of its first sign-off on 98a8d51
(``grade_900.rst``). Verdict lines are in ``signoff_release_1_2.txt``.

What was not run: the Murphi models (outside CI, unchanged since release 1.0),
and the reserve-floor ECO on the grade, which is not part of the release.

Closed in release 1.2
---------------------

- The 900 MHz grade (``rrb_900``). The released base's layout, timed at 1.111 ns, failed 117
  endpoints by up to 95.8 ps in six classes (``grade_900.rst``). The grade's plan
  (``doc/grade_900.rst``) derives its period, port, Vt, tree and IR budgets, and was reviewed
  once (G1 to G5). The frozen RTL synthesized against the grade's constraints, with the base's
  floorplan, macros, grid, tree and repairs, closed every class on the first implementation.
  No RTL change, useful skew or timing exception was needed, and the loop stays one cycle with
  +133.9 ps.
- The grade's pins are placed from the base's placement (``flow/rrb_900/base_pins.tcl``,
  written by ``make grade-pins``), and ``make views`` fails unless every pin of the two LEF
  views is equal.
- The interface stated the bus wait states that the bench measured at 1.111 ns. Release 1.3
  derives and checks them.
