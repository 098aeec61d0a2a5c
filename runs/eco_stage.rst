ECO stage: the reserve floor
============================

``make eco-layout`` built the ECO revision on the routed base of commit
26166df in about five minutes at eight threads: synthesis of the patched
copy, the cone script, the layout stage and its checks. The base was the
build in the project's folder, made from the same inputs as the clean build
of 26166df and reporting the same flow figures (setup +43.2 ps, hold
+19.2 ps). The run recorded here is that of ``make eco-signoff`` in
the project's folder on commit b6e1964, which rebuilt the stage from the
base's database and then ran sign-off on it.

What the stage changed
----------------------

The cone script compared the ECO netlist with the base's and found 24 new
registers (the floor's fabric register, its core copy and the allocator's
copy) and 16 registers whose next state the patch changes (THRESH read data
bits [15:8] and the settings command bits [20:13]). It copied their cones,
140 cells, and moved the two functional loads of the admission flag
``u_loop.u_alloc.admit_ok_q`` to a new net that carries the continuing-packet
rule. Twenty gates of the base were left without loads and removed. The
layout step added three scan-enable buffers for the new flops (the enable
net of their neighbours went to 369 ps of slew at SS with them), eight port
buffers on ``ahb_hwdata[15:8]``, which the base left unread, and two buffers
from the slew repair.

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - Instances (base DEF against ECO DEF, fill left out)
     - Count
   * - added
     - 177
   * - removed
     - 20
   * - moved
     - 0
   * - resized
     - 0
   * - added and moved, against at most 300
     - 177

Every new flop hangs on the clock leaf of its nearest base flop of the same
clock and follows that flop in its chain: chain 2 grew from 1,791 to 1,807
flops and chain 7 from 129 to 137. The clock tree keeps its 1,162 cells,
and its only new sinks are the 24 new flops. Macros and the supply grid are
unchanged.

Timing
------

Slack by the layout tool's extraction, worst over SS and FF:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Stage
     - Setup (ps)
     - Hold (ps)
   * - routed base
     - +43.2
     - +19.2
   * - new cells placed, before repair
     - +19.3
     - +16.2
   * - after sizing (4 new cells resized)
     - +19.5 (16 endpoints repaired to the 50 ps aim, none failing)
     -
   * - after incremental routing (300 nets, 0 router violations)
     - +43.3
     - +18.0

The repair acts only where the ECO makes the worst slack worse, resizes
only new cells and pads no hold path; a hold repair over the whole block
had padded 2,978 narrowly met endpoints with 2,549 buffers in a first trial,
far over the budget. The loop's worst slack at SS after the ECO is
+100.2 ps, from ``u_loop.u_reclaim.walk_seg_q[7]`` to
``u_loop.u_alloc.free_count_q[2]``, as in the base; the loop path through
the new cells (``c3_alloc`` through the new admission gates to
``c3_complete``) read +166.8 ps with propagated clocks in a trial run.

Checks of the stage
-------------------

- count and frozen parts (``scripts/eco_compare.py``): passed; it rejects
  a moved macro, an added clock buffer, a changed grid line, a clock sink
  that is not a new flop, a count over the limit and a missing section
  (``tests/test_eco_compare.py``)
- equivalence of the ECO netlist with the patched RTL
  (``tools/equiv.sh``, with the ECO synthesis's stages): EQUIVALENT, exit 0;
  a cone script without the read-data targets was NOT-EQUIVALENT at
  ``ahb_hrdata[10]`` in a trial
- scan shift through every chain at its new length: passed

Sign-off
--------

``make eco-signoff`` on commit b6e1964 built the stage and ran sign-off on
it: SIGNOFF FAIL with 28 checks passed, on crossings alone, because the ECO
revision's configuration lacked the held-transfer flag's crossing entry
that the base's has. With the entry added (commit fc3a970), the whole
sign-off of the same layout on commit 66b577d gave SIGNOFF PASS with 29
checks (verdict lines in ``signoff_eco_pass.txt``), its figures written to
``runs/signoff.csv`` under the name ``rrb_eco``::

   PASS  frozen       7 of 7 items passed   (177 cells added, 20 removed, 0 moved, 0 resized)
   PASS  slack        45 of 45 items passed (setup 0.057466 ns at SS, hold 0.017063 ns at FF)
   PASS  clocks       16 of 16 items passed (slew 50.2 ps at TT at u_ctrl.floor_q[1], port skew 53.6 ps)
   PASS  equiv, rtl   with files.synth the ECO netlist
   PASS  bench        204.8 Gb/s in and out, 800 Mpps, latency 7
   PASS  mutants      30 of 30, control 20 of 20; coverage 99.91 % of lines, 99.38 % of branches
   PASS  ir           1.54 % VDD, 1.50 % VSS; power 173.4 mW at TT
   figures: synth_cells=40110 die_area_um2=62073 cell_area_um2=9929.3

The project's checks on the ECO layout and RTL passed: the floorplan
targets (0 faults, utilization 53.7 %), the four-state run of the patched
RTL and the SLVT share (1.87 %). The reset releases from drawn start
states (``sim-release``) were not run on the ECO revision then: their
testbench wrote THRESH[15:8] as 0, which the ECO revision takes as a floor
of 0. It now writes 0xFF there, as the interface asks of software, and
``make eco-signoff`` runs the check on the patched RTL (commit b3df4cb; 30
runs pass, and a patched copy without the held-transfer flag's update
fails). The clean-checkout runs of both revisions in one ``make signoff``,
at the release bars too, are in ``release.rst``.

