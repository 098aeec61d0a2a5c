Loop restructuring record
=========================

The accept, allocate and complete loop closes in C2 and is fixed at one
cycle. Its paths end in the context unit's C3 registers (context number,
bitmap, byte count, tail, decision) and in the allocator's free count and
prefetch pointer. The figure below is the worst setup slack over those
endpoints at SS (0.63 V, 100 C) with 30 ps of setup uncertainty and the 5%
derates of the constraints, as ``make loop-slack`` reports it on the placed
block. The base loop must keep about 50 ps of slack for the ECO's extra
compare in the accept term.

Structure
---------

The first RTL already keeps the C2 stage lean. C1 merges the
distance-2 and distance-3 forwards into both ways' context words,
precomputes the duplicate, length and completion flags and the byte sums of
both ways, and compares the key with the packets in C2 and C3. C2 holds only
the distance-1 forward from the C3 register, the choice of context and the
decision. The allocator computes the admission flag and the counters' next
values for both outcomes, and the decision only selects.

Two later changes restructure the loop, cycle-exact. Commit 102a625 looks
up the epoch of a C3 event in C2 and steps the epoch counts by separate +1
and -1 enables, and commit 021306b looks up the valid, complete and
generation flops of both ways in C0 and registers them. The loop as it
stood before both, at commit 7c42f35, is the testbench's second model
(``tb/plain/``). Every run of the testbench, the sustained workload
included, compares the ports of both designs in every cycle, and
``dma_rd_data``, which has no reset, from its first beat.

Record
------

.. list-table::
   :header-rows: 1
   :widths: 24 14 22 12 28

   * - Change
     - Commit
     - Stage
     - Loop slack (ps)
     - Worst loop path
   * - First loop RTL, unit synthesized alone
     - 9224f4f
     - synthesis estimate
     - +73
     - ``c3_alloc`` to ``admit`` to ``u_alloc.free_count_q[8]``
   * - First RTL of the whole block
     - working copy, not committed
     - detailed placement, no repair
     - -19.7
     - ``u_context.c1_set`` to ``c2_complete``, through a chain of small
       inverters on the set index (``runs/first_placement.rst``)
   * - Second RTL of the whole block
     - working copy, not committed
     - detailed placement, no repair
     - -4.2
     - the C2 decision in ``u_context`` (``runs/first_placement.rst``)
   * - Pipelined readout, 232 cap, queue depth 5
     - c2ec59d
     - detailed placement, no repair
     - +147.2
     - ``u_wpath.landed`` through the reclaim walker's free into
       ``u_alloc.free_count_q[8]``; the worst path into the context unit's C3
       registers has +217.1

   * - Epoch lookup moved to C2, bank ports registered
     - 58a8aab
     - detailed placement, no repair
     - +144.4
     - ``u_wpath.landed`` into ``u_alloc.free_count_q``; into the C3
       registers +232.4
   * - Context flops of both ways looked up in C0
     - 021306b
     - detailed placement, no repair
     - +162.2
     - into ``u_alloc.free_count_q``; into the C3 registers +206.5
   * - Scan reset select as a kit cell
     - dc2332a
     - detailed placement, no repair
     - +82.7
     - ``u_context.c2_valid[1]`` to ``c3_complete``
   * - Frozen RTL, clean build of the whole flow at eight threads
     - dc2332a (flow e6068aa)
     - detailed placement after repair
     - +3.2
     - ``u_alloc.free_count_q[6]`` to ``free_count_q[7]`` through the repair's buffers; at the
       routed layout (final report, SS) +249.9 into C2 and +71.1 out of C2
   * - Re-frozen RTL (findings C1 to C3), clean build
     - 26166df
     - detailed placement after repair; routed (final report, SS)
     - +122.6; +100.2
     - placed: ``u_context.c3_alloc`` to ``c3_complete``; routed:
       ``u_reclaim.walk_seg_q[7]`` to ``u_alloc.free_count_q[2]``, +94.6 into C2 and +125.8
       out of C2
   * - ECO revision (reserve floor), the ECO stage on the routed base of 26166df
     - b6e1964
     - routed (ECO stage's report, SS)
     - +100.2
     - ``u_reclaim.walk_seg_q[7]`` to ``u_alloc.free_count_q[2]``, as in the base; the path
       through the new admission gates (``c3_alloc`` to ``c3_complete``) read +166.8 ps with
       propagated clocks in a trial of the stage
   * - Release 1.0, both revisions from a clean checkout
     - 70fc48c
     - routed (loop report, SS, the ECO stage's extraction of each layout)
     - +100.2 (base); +100.2 (ECO revision)
     - ``u_reclaim.walk_seg_q[7]`` to ``u_alloc.free_count_q[2]`` in both
   * - Release 1.1, both revisions from a clean checkout
     - 59bc541
     - routed (loop report, SS, the ECO stage's extraction of each layout)
     - +100.2 (base); +100.2 (ECO revision)
     - ``u_reclaim.walk_seg_q[7]`` to ``u_alloc.free_count_q[2]`` in both

   * - 900 MHz grade: the base's routed layout timed at 1.111 ns
     - 59bc541 (constraints 98a8d51)
     - routed (loop report, SS, the flow's extraction of the base)
     - -38.8
     - ``u_reclaim.walk_seg_q[7]`` to ``u_alloc.free_count_q[2]``, the base's path with 139 ps
       less period (``runs/grade_900.rst``)
   * - 900 MHz grade: the frozen RTL synthesized against 1.111 ns, the base's floorplan
     - 98a8d51
     - detailed placement after repair; routed (loop report, SS, the flow's extraction)
     - +103.2; +133.9
     - placed: ``u_alloc.pf_rd_q[0]`` to ``u_context.c3_prev[7]``; routed:
       ``u_reclaim.walk_seg_q[5]`` to ``u_alloc.free_count_q[2]``, +123.6 into C2 and +70.9
       out of C2
   * - Release 1.2, the three levels from a clean checkout
     - cd93408
     - routed (loop report, SS, the flow's extraction of each layout)
     - +100.2 (base, 1.25 ns); +133.9 (grade, 1.111 ns)
     - ``u_reclaim.walk_seg_q[7]`` and ``walk_seg_q[5]`` to ``u_alloc.free_count_q[2]``
   * - 900 MHz grade's ECO revision: first attempt of the stage on the grade's routed layout
     - 1ed79ab (stage as the base's)
     - routed (the stage's own report, SS and FF in one session)
     - -57.1
     - ``u_context.c3_alloc`` through the new admission gates and the grade's two weak
       inverters on the flag's output to ``u_alloc.pf_count_q[4]`` (``runs/eco_900.rst``)
   * - 900 MHz grade's ECO revision, beside the base's ECO revision
     - 2d5911b
     - routed (loop report, SS, the ECO stage's extraction of each layout)
     - +100.2 (base's ECO revision, 1.25 ns); +124.3 (grade's ECO revision, 1.111 ns)
     - base's: ``u_reclaim.walk_seg_q[7]`` to ``u_alloc.free_count_q[2]``; grade's:
       ``u_context.c3_way`` through the decision and the new admission gates to
       ``u_context.c3_has_ctx``
   * - Spare cells in the layouts (release 1.4), base and its ECO revision
     - 930868c
     - placed (``make loop-slack``); routed (loop report, SS); ECO stage's report
     - +127.2 placed, +153.4 routed (1.25 ns); +151.7 (ECO revision)
     - placed and routed: ``u_context.c3_alloc`` to ``u_context.c3_complete``; ECO revision: the
       same path
   * - Spare cells in the layouts (release 1.4), grade and its ECO revision
     - 930868c
     - placed (``make loop-slack``); routed (loop report, SS); ECO stage's report
     - +105.5 placed, +89.4 routed (1.111 ns); +81.9 (ECO revision)
     - placed: ``u_alloc.pf_rd_q[0]`` to ``u_context.c3_prev[7]``; routed:
       ``u_reclaim.walk_seg_q[7]`` to ``u_alloc.free_count_q[3]``; ECO revision:
       ``u_alloc.free_count_q[4]`` to ``u_alloc.free_count_q[3]``
   * - Loop reserve of 80 ps through the repair after global routing, base and its ECO revision
     - 56a3c85
     - placed (``make loop-slack``, placement unchanged); routed (loop report, SS); ECO stage's
       report
     - +127.2 placed, +191.3 routed (1.25 ns); +181.3 (ECO revision)
     - placed: ``u_context.c3_alloc`` to ``u_context.c3_complete``; routed:
       ``u_reclaim.walk_seg_q[7]`` to ``u_alloc.free_count_q[2]``; ECO revision:
       ``u_context.c3_alloc`` to ``u_context.c3_complete`` (``runs/loop_spares.rst``)
   * - Loop reserve of 80 ps through the repair after global routing, grade and its ECO revision
     - 56a3c85
     - placed (``make loop-slack``, placement unchanged); routed (loop report, SS); ECO stage's
       report
     - +105.5 placed, +174.9 routed (1.111 ns); +110.4 (ECO revision)
     - placed: ``u_alloc.pf_rd_q[0]`` to ``u_context.c3_prev[7]``; routed:
       ``u_context.c3_bytes[0]`` to ``u_context.c3_bytes[12]``; ECO revision:
       ``u_alloc.free_count_q[1]`` to ``u_alloc.free_count_q[6]`` (``runs/loop_spares.rst``)
   * - Release 1.5 (port register leaves, the reserve also on the admission flag and prefetch
       count, the final repair in each mode), base and its ECO revision
     - d8cd525
     - placed (``make loop-slack``, placement unchanged); routed (loop report, SS); ECO stage's
       report
     - +127.2 placed, +174.0 routed (1.25 ns, +162.9 with propagated clocks); +145.4 (ECO
       revision)
     - placed: ``u_context.c3_alloc`` to ``u_context.c3_complete``; routed:
       ``u_context.c3_bitmap[1]`` to ``u_context.c3_complete``; ECO revision: ``u_context.c3_way``
       to ``u_context.c3_complete`` (``runs/release_1_5.rst``)
   * - Release 1.5, grade and its ECO revision
     - d8cd525
     - placed (``make loop-slack``, placement unchanged); routed (loop report, SS); ECO stage's
       report
     - +105.5 placed, +167.8 routed (1.111 ns, +106.3 with propagated clocks); +112.9 (ECO
       revision, +69.7 with propagated clocks)
     - placed: ``u_alloc.pf_rd_q[0]`` to ``u_context.c3_prev[7]``; routed:
       ``u_alloc.free_count_q[0]`` to ``u_alloc.free_count_q[3]``; ECO revision:
       ``u_alloc.free_count_q[6]`` to ``u_alloc.free_count_q[3]`` (``runs/release_1_5.rst``)
   * - Release 1.7 (reclaim repair, RTL frozen again at f9790c7), base and its ECO and
       metal-only revisions
     - 9b8120c; revisions 4765c57
     - routed (loop report, SS, on the project build's layout, byte for byte the record run's);
       ECO stage's report; metal-only stage's report
     - +201.7 routed (1.25 ns, +183.5 with propagated clocks); +197.0 (ECO revision, +163.6
       with propagated clocks); +186.0 (metal-only revision, +161.1 with propagated clocks)
     - routed and ECO revision: ``u_alloc.wb_count_q[2]`` to ``u_alloc.free_count_q[1]``;
       metal-only revision: ``u_context.c3_has_ctx`` to ``u_context.c3_bytes[6]``
       (``runs/release_1_7.rst``)
   * - Release 1.7, grade and its ECO and metal-only revisions
     - 9b8120c; revisions 4765c57
     - routed (loop report, SS, on the project build's layout, byte for byte the record run's);
       ECO stage's report; metal-only stage's report
     - +173.7 routed (1.111 ns, +138.4 with propagated clocks); +138.5 (ECO revision, +131.6
       with propagated clocks); +167.7 (metal-only revision, +137.4 with propagated clocks)
     - routed: ``u_context.c3_bitmap[2]`` to ``u_context.c3_complete``; ECO and metal-only
       revisions: ``u_alloc.free_count_q[4]`` to ``u_alloc.free_count_q[2]``
       (``runs/release_1_7.rst``)

At c2ec59d the block's worst path was outside the loop: the reclaim unit's
epoch counts, at -192.4 ps, from ``u_context.c3_set`` through the 256-way
epoch lookup and an adder chain. At 58a8aab the epoch of a C3 event is looked up in C2 and the
counts step by separate +1 and -1 enables, and the banks' write and read ports are registered. At
dc2332a the placed block meets 1.25 ns at SS with +49.3 ps before repair.

The row of e6068aa ran its placement at eight threads, the earlier ones at six. Its
global placement differed, and the free count's path, the block's worst,
came out of repair at +3.2 ps through a chain of its buffers. The routed
layout has +70.0 ps at SS by sign-off, and the loop's own paths keep more
than the 50 ps needed for the ECO's compare (+71.1 ps out of C2 and
+249.9 ps into it, by the final report).

The re-frozen RTL counts the part-filled free-list word with the hand-out
(C2), which adds the ``counted_q`` select to the free count's next value.
The loop keeps +100.2 ps at the routed layout, twice the 50 ps that the
ECO's compare needs.

The ECO revision's continuing-packet rule enters the decision as an AND-OR
after ``found``, fed by a compare of the free count with the allocator's
own copy of the floor. The loop's worst path is unchanged by it (+100.2 ps
at SS beside the base's +100.2 ps).

The 900 MHz grade runs the same RTL at 1.111 ns and keeps no slack for the
ECO's compare, since the reserve floor is not applied to it. On the base's
layout the loop misses the grade by 38.8 ps. Synthesized against the
grade's period, the same RTL closes the loop at +133.9 ps on the grade's
routed layout, so the grade needs no restructuring and its loop stays one
cycle.

The grade's ECO revision puts the continuing-packet rule after the decision's last gate, as the
base's does. On the grade the new admission net drives the decision's loads directly, and the
loop's worst path now runs through it at +124.3 ps, 9.6 ps below the grade's own +133.9 ps and
well above the 50 ps reserve. The loop stays one cycle.

The spare cells are placed after global placement and legalized with the rest, so every stage
after it ran on a new start. The base's loop gained about 50 ps, since its worst path moved from
the walker into the free count to a C3 path, while the grade's lost 44.5 ps and keeps its worst
path from the walker into the free count (other bits than before). Both keep more than the 50 ps reserve, the grade's ECO revision at +81.9 ps,
and the loop stays one cycle on every level.

The grade's loss with the spares did not come from their sites. Global placement is the same with
and without them, legalization moved the loop's near-critical cells by less than a micron, and the
placed loop slack stayed at +105.5 ps against +103.2 ps. The repair after global routing sizes
every cell for slack and area and gave the loop's slack back for area, down to +64.2 ps on placement wires, where
on release 1.3 it had left +123.6 ps. The loop's endpoints therefore carry an 80 ps reserve
through that repair, and the routed loop keeps +174.9 ps on the grade and +191.3 ps on the base.
With propagated clocks the grade's routed loop has +133.3 ps (release 1.3 +103.9 ps, release
1.4 +44.1 ps). The ECO revisions keep +181.3 ps (base) and +110.4 ps (grade), against +151.7 ps
and +81.9 ps before, and the loop stays one cycle on every level.

Release 1.5 adds the port register leaves after the tree and extends the reserve to the
allocator's admission flag and prefetch count. The routed loop keeps +174.0 ps on the base and
+167.8 ps on the grade, and the ECO revisions +145.4 ps and +112.9 ps (+69.7 ps on the grade's
ECO revision with propagated clocks). The loop stays one cycle on every level.
