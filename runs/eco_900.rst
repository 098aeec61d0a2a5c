ECO stage on the 900 MHz grade
==============================

``make eco-layout LEVEL=rrb_900`` put the reserve floor into the grade's routed layout, the build
of the release 1.2 inputs in the project's folder (setup +41.2 ps and hold +18.9 ps by the
stage's own extraction, both corners in one session). The patched copy was synthesized against
the grade's constraints, the cone script compared it with the grade's routed netlist, and the
stage placed, repaired and routed the new cells at eight threads. Each attempt took about three
minutes.

Measurement
-----------

The first attempt ran the stage as the base's revision had it (commit 9ea334c with the stage
taken by ``LEVEL``). Its cone script found the same 24 new and 16 changed registers as on the
base, copied 138 cells and left 18 gates of the grade without loads. The new cones timed on the
grade's routed layout at 1.111 ns, with the new cells placed and their wires estimated:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Attempt
     - Placed (ps)
     - After the stage (ps)
     - Scan shift
   * - 1: admission flag's load moved at the flag
     - -208.4
     - -57.1 (4 ends)
     - chain 6 broken
   * - 2: logic loads found behind the chain's inverters
     - -91.8
     - +41.2
     - every chain

The worst path of the first attempt ran from ``u_loop.u_context.c3_alloc`` through the decision
to its last gate (1,017 ps), then through the three new cells of the accept term and on through
the grade's ``u_loop._3106_`` (INVx1, 51 ps at 103 ps of slew) and ``rebuffer20814`` (INVx1,
78 ps) into ``u_loop.u_alloc.pf_count_q[4]``::

   failing endpoints: 4
   class    4 endpoints, worst   -57.1 ps: u_loop.u_context -> u_loop.u_alloc.pf_count_q$_SDFF_PP0_

In the grade the admission flag ``admit_ok_q`` drives one load, a synthesis inverter, and behind
it a repair inverter that feeds both the decision's gates and the scan input of the next flop of
chain 6 (``g_mem[1].u_ctx.bypass_data_q[2]``). The cone script moved the first inverter to the
new admission net, so the two weak inverters joined the accept path, and the chain took its data
from the new logic in place of the flag. The equivalence proof passed, since it holds
``scan_en`` at 0, and the scan shift found chain 6 broken. In the base's database the flag's two
loads are the decision's gates themselves, which is why the base's revision never met this.

The cone script now looks through a buffer or inverter that carries a scan chain on, or that the
flow inserted, and moves the logic loads behind it, with the inverter count to each (commit
2d5911b). The two loads of the grade sit behind two inverters and take the new net as it is, and
the inverters stay on the flag for the chain. The base's cone script and record came out byte for
byte as before.

Second attempt
--------------

.. list-table::
   :header-rows: 1
   :widths: 50 25

   * - Figure
     - Value
   * - instances added, removed, moved, resized
     - 186, 18, 0, 0
   * - added and moved, against at most 300
     - 186
   * - cone script: copied cells, new registers, removed gates
     - 138, 24, 18
   * - scan enable buffers, port buffers
     - 5, 8
   * - nets routed again, router violations
     - 309, 0
   * - equivalence with the patched RTL
     - EQUIVALENT
   * - scan shift through every chain
     - pass (chains 1 and 5 at 1,798, chain 4 at 1,793, chain 7 at 137)
   * - loop worst slack at SS, before and after (loop report)
     - +133.9, +124.3

The loop's worst path after the stage runs from ``u_loop.u_context.c3_way`` through the decision
and the three new cells to ``c3_has_ctx``, at +124.3 ps with ideal clocks, so the accept term took
about 10 ps of the loop's slack. The [frozen] exceptions of ``signoff/rrb_900_eco.toml`` are the
stage's list from this run (three register groups and the 18 removed gates), and
``make eco-compare`` checks the two agree.

Sign-off
--------

The whole sign-off of that layout, ``signoff run signoff/rrb_900_eco.toml`` at eight jobs on
commit 9ea334c's bench with the stage of 1ed79ab, gave SIGNOFF FAIL with 29 checks passed and
only ``record`` failing, because ``runs/signoff.csv`` had no row for the level yet::

   PASS  frozen       7 of 7 items passed   (0 changes to ports, tree, placement, pins, outline)
   PASS  slack        45 of 45 items passed (setup 0.032375 ns at SS, hold 0.017058 ns at FF)
   PASS  clocks       slew 37.4 ps at TT, port skew 34.7 ps at SS, 23.5 ps at FF
   PASS  ir           1.72 % VDD, 1.69 % VSS; power 195.2 mW at TT
   PASS  bench        230.4 Gb/s in and out, 900.1 Mpps, latency 7
   PASS  rtl          12688 of 12694 registers proved, 6 compare points on random cycles
   ERROR record       runs/signoff.csv has no row for rrb_900_eco
   figures: synth_cells=40016 die_area_um2=62073 cell_area_um2=10283 period_ns=1.111

The bench of that run still applied 1.112 ns. The six compare points that the rtl check left to
random cycles (``u_completion.error_backlog[4:1]`` and ``u_loop.u_reclaim.walk_left_q[2:1]``) are
proved on the revision's synthesized netlist by ``make prove-counters``. The release run of the
four levels is in ``release_1_3.rst``.
