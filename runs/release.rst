Release 1.0: both revisions from a clean checkout
=================================================

The release figures come from a clean clone of commit 70fc48c, standing
beside the lock of the specification's limits, with ``build/`` a link to an
empty folder, at eight threads pinned to cores 0 to 7. Three runs of
``make signoff`` were made there in turn, on one build:

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Command
     - Time
     - Outcome
   * - ``make signoff THREADS=8 CPUS=0-7 SIGNOFF_FLAGS="--record --release"``
     - 8 min 52 s
     - From the empty ``build/``: the base built to GDS, the ECO stage built
       on its routed database, and every project check on both passed; both
       sign-off runs stopped at once with SIGNOFF ERROR, since the command
       takes ``--record`` and ``--release`` only in separate runs (the
       release bars compare the figures with the record). The make target
       failed.
   * - ``make signoff THREADS=8 CPUS=0-7 SIGNOFF_FLAGS=--record``
     - 44 min 35 s
     - Over that build (no stage was redone): base SIGNOFF PASS, 28 checks;
       ECO revision SIGNOFF PASS, 29 checks; project checks passed on both.
       The 17 figures of each revision that it wrote to ``runs/signoff.csv``
       equal the rows already committed there, which came from the clean
       build of 26166df and the ECO sign-off on 66b577d.
   * - ``make signoff THREADS=8 CPUS=0-7 SIGNOFF_FLAGS=--release``
     - 51 min 43 s
     - At the release bars: base SIGNOFF PASS, 29 checks (the record check
       19 of 19 items, every figure within its bound of the record); ECO
       revision SIGNOFF PASS, 30 checks; nothing open, project checks
       passed on both. Verdict lines in ``signoff_release.txt``.

In the first run the sign-off command printed, for each revision, only::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Before the release commit, the landing test (``.ci/run``) on a fresh clone
of d02ffec, with an empty ``HOME`` and only the system folders on ``PATH``,
failed before its first test: that ``python3`` is externally managed and
its pip refused to install pytest (``error: externally-managed-environment``).
Commit ad67651 falls back to the distribution's package; the landing test
then passed on ad67651, on bc4c539 and on d47c6fe.

A first start on commit b3df4cb was ended during routing (by its process
group) when the picture script of 70fc48c was committed, so that the run
would stand on the release's code. Commits after 70fc48c change only
records, documents and the landing test's install of pytest (ad67651); the
release 1.0 commit is bc4c539, on which the landing test is green.

Figures
-------

From the sign-off reports of the ``--record`` run (the ``--release`` run
gave the same figures):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Base
     - ECO revision
     - Bound
   * - setup slack at SS, both modes (ns)
     - 0.057466
     - 0.057466
     - at least 0
   * - hold slack, both modes, worst at FF (ns)
     - 0.018203
     - 0.017063
     - at least 0
   * - clock slew at TT (ps)
     - 44.2
     - 50.2 (at ``u_ctrl.floor_q[1]``, a new flop)
     - at most 60
   * - port register skew at SS, ``clk`` (ps)
     - 53.2
     - 53.6
     - at most 62.5
   * - IR drop, VDD and VSS (%)
     - 1.54, 1.50
     - 1.54, 1.50
     - at most 2
   * - power at TT on the workload (mW)
     - 173.4
     - 173.4
     - recorded
   * - cells at synthesis
     - 39,897
     - 40,110
     - at most 78,000
   * - standard cell area (um2)
     - 9,910.7
     - 9,929.3
     - recorded
   * - die area (um2)
     - 62,073
     - 62,073
     - at most 62,100
   * - coverage, lines and branches (%)
     - 99.91, 99.37
     - 99.91, 99.38
     - at least 90
   * - mutants caught, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 85 %, 70 %
   * - ingress and readout (Gb/s), metadata (Mpps), latency (cycles)
     - 204.8, 204.8, 800, 7
     - 204.8, 204.8, 800, 7
     - goals
   * - router violations, DRC violations
     - 0, 0
     - 0, 0
     - none

The ECO stage, rebuilt in the first run and its checks rerun in each:
177 instances added, 20 removed, 0 moved, 0 resized (177 of 300 added and
moved); 23 macros and the supply grid's 112,505 special-net lines
unchanged; the clock tree's 1,162 cells unchanged, with the 24 new flops
its only new sinks; the ECO netlist EQUIVALENT to the patched RTL; scan
shift through every chain (chain 2 of 1,807 flops, chain 7 of 137). The
sign-off command's frozen check passed its 7 items (343 nets rerouted).
The loop's worst slack at SS by the flow's extraction is +100.2 ps in both
revisions, from ``u_loop.u_reclaim.walk_seg_q[7]`` to
``u_loop.u_alloc.free_count_q[2]`` (the base's read from the release
build's 6_final database with ``flow/report_loop.tcl``).

The project's checks, on both revisions in each run: floorplan targets
(0 faults, utilization 53.7 %), scan shift (base 12,665 flops, ECO 12,689),
four-state run of the RTL, reset releases from drawn start states (30 runs
each; the ECO revision's first run of it), SLVT share (1.88 % and 1.87 %).

Hand-off views: ``make views THREADS=8 CPUS=0-7`` on the same checkout
then wrote ``build/views/base`` and ``build/views/eco`` in 5 min 57 s; in
each revision and mode the hand-off SDC and the mode's own constraints gave
the same worst slacks at SS by the flow's extraction (func, worst of all
paths: base +43.2 ps setup and +38.5 ps hold, ECO +43.3 and +38.7).

Pictures: ``rrb_routed.png`` drawn from the release build's base is
byte-identical to the one committed from the clean build of 26166df;
``rrb_eco_routed.png`` is drawn from the release build's ECO layout with the
177 added instances marked.

What the sign-off command left out, by its own notes (both revisions):
DRC ran on 130 of the die's 650 windows; ASAP7 has no LVS deck, so metal
and vias were traced to the cells' pins with no device extraction; the
SRAMs are black boxes in DRC and LVS and their power is only what Liberty
states; activity comes from a run without cell delays; supplies are ideal
at the M9 pins; the rtl check leaves 5 compare points (of 41,532 in the base and
41,604 in the ECO revision) to 20,000 random cycles (``u_completion.error_backlog[1..3]`` and two more); the
equivalence and rtl checks hold ``scan_en`` and ``scan_mode`` at 0; the
crossing search does not run in shift mode, and the held-transfer flag's
crossing is listed with its reason and not verified; mutants 9 and 21 were
set aside by rule and redrawn.
