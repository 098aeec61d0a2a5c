Release 1.6: the reserve-floor ECO in metal alone
=================================================

Release 1.6 adds two levels, ``rrb_eco_metal`` and ``rrb_900_eco_metal``, which make the
reserve-floor ECO on the final layouts of ``rrb`` and ``rrb_900`` from their spare cells alone
(Reserve floor ECO, Metal-only revisions). The stage's runs are in ``metal_only.rst``. The RTL, the
constraints and the testbench are those of release 1.5, and the layouts of the four levels of
release 1.5 are unchanged.

- A scripted stage maps the ECO stage's cones onto the spare functions, gives each gate and
  register a spare by its distance to its pins and the timing of its path, the accept term first
  and on the loop clusters' strong cells, wires the spares on the routed base and routes the
  touched nets again. It adds, removes, moves and resizes no cell, and it runs twice on each
  level, the second time with spare buffers on the nets that came near the slew limit.
- The stage's checks hold the spares used to the spare plan, count the spares left per cluster
  and function, hold each spare flop to its 15 ps leaf window at both corners and trace the
  chains, and each has a bad input in ``make test-checks``. The scan shift and the floorplan
  checks take the used spares as live cells. The floorplan check's cases for that are in the
  Python tests.
- The GDS layer comparison of each metal-only level against its base fails if a layer other than
  metal or via differs. Two small GDS pairs are its bad inputs.
- The final report reads the parasitics before the constraints in each corner's session. The
  kit's extraction rules hold one RC corner, so every corner reads the same SPEF, and a session
  that read it per corner agreed to 0.01 ps. The base's fast hold in the final report is now
  +17.4 ps, against sign-off's +16.2 ps (it read 8.4 ps before, ``final_report.rst``).
- The loop reserve after global routing reads the clock uncertainty from the constraints, and
  release 1.5 is named by its commit in the release list.
- Sign-off's ``clock_tree`` item reports each new sink of a leaf by instance, so ``[frozen]``
  ``except`` names the 24 spare flops of each level, and the stage's record gives the leaf of
  each.

Runs
----

The release figures come from a clean clone of commit b0cfa7a, standing beside the lock of the
specification's limits, with ``build/`` a link to an empty folder. The flow ran at eight threads
and the sign-off runs at twelve jobs, pinned to cores 0 to 11. After the record run the checkout
was moved forward to commit b170bfa, and every later command ran there. The four commits between
them add the metal-or-via rule and its bad inputs to the GDS layer comparison, the net comparison
of ``make metal-route-changes`` with its tests, a title in place of a file name in a make include,
and the tools' file notes. None is an input of a layout stage. The new Python tests remade the
ECO revisions' source copies, which synthesis reads only by order, so no layout stage ran
again. ``make views`` ran the ECO stages' checks again (compare, equivalence, scan shift, loop),
which passed.

.. list-table::
   :header-rows: 1
   :widths: 38 12 50

   * - Command
     - Time
     - Outcome
   * - ``make signoff THREADS=8 CPUS=0-11 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record``, on b0cfa7a
     - 137 min 26 s
     - From the empty ``build/``: SIGNOFF PASS on all six levels, with 28 checks on ``rrb`` and
       ``rrb_900`` and 29 on each revision. Both ECO stages passed their own checks, and both
       metal-only stages all of theirs but one. The leaf window check failed on both levels
       (111 and 131 faults, for 92 and 126 pairs of a spare flop and a neighbour), so the target
       exited 2. All other project checks passed: floorplan and spare checks, scan shift, Vt
       share and equivalence on the six levels, the four-state run and the reset releases on the
       four all-layer levels (the metal-only levels have the ECO revisions' RTL), and the GDS
       layer comparison, which at b0cfa7a listed the layers without the metal-or-via rule.
       ``runs/signoff.csv`` stayed as it was, since every figure equalled the record's.
   * - ``make views THREADS=8 CPUS=0-11``
     - 14 min 3 s
     - Views of the six levels. In each level and mode the hand-off SDC timed the layout as the
       mode's constraints did. The LEF views of the grade, its ECO revision and both metal-only
       levels have the base's 901 pins, each equal (0 differences). ``make views`` does not
       compare the base's ECO revision, whose LEF ``scripts/compare_pins.py`` then found equal
       by hand (901 and 901 pins, 0 differences).
   * - ``make prove-counters THREADS=8 CPUS=0-11``
     - 2 min 56 s
     - Both units EQUIVALENT register by register, and the flat proofs of the base, the grade and
       the grade's ECO revision PASS.
   * - ``make frozen-netlist``, ``make eco-frozen-netlist`` with and without ``LEVEL=rrb_900``
     - 7 s, 8 s, 7 s
     - Synthesis of the frozen RTL gives the base's netlist, and of its ECO patch at each level
       the ECO netlists, byte for byte.
   * - ``make test-checks THREADS=8 CPUS=0-11 CHECK_CPUS=0-11``
     - 1 min 35 s
     - All 26 bad inputs rejected with their named faults: the 18 earlier ones, the three
       metal-only cases on each level (a base cell in a spare's place, an hclk flop moved 25 ps
       out of its window, a spare after ``u_ctrl.u_link.u_req_sync.stage1``) and the two GDS
       pairs (a difference on the active layer, and on a layer without a name).
   * - ``make signoff THREADS=8 CPUS=0-11 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--release``
     - 110 min 40 s
     - SIGNOFF PASS on all six levels at the release bars, with 29 checks on ``rrb`` and
       ``rrb_900`` and 30 on each revision. The record check passed 19 of 19 items on each, and
       nothing is open (``tb/pending`` empty). Both metal-only GDS files passed the layer
       comparison with the metal-or-via rule (M2 to M7 and V1 to V6). The project checks passed
       as in the record run, and the leaf window check failed again on both metal-only levels
       (111 and 131 faults), so the target exited 2. Verdict lines: ``signoff_release_1_6.txt``.
   * - ``make metal-route-changes``, with and without ``LEVEL=rrb_900``, after the release run
     - 6 s each
     - ``rrb_eco_metal``: 195 new nets and 186 with other pins (the stage's 381), and 14 whose
       wires alone changed, ``clknet_leaf_1_hclk`` among them. ``rrb_900_eco_metal``: 192, 193
       (385) and 313.
   * - loop report of ``rrb`` and ``rrb_900`` (``flow/report_loop.tcl`` on each final database)
     - under a minute each
     - +174.0 and +167.8 ps with ideal clocks, +162.9 and +106.3 ps with propagated clocks, as in
       release 1.5. The revisions' loop figures are their stages' own reports.

The final DEFs and netlists of ``rrb`` and ``rrb_900``, and the final DEFs and netlists of both
all-layer ECO revisions, are byte for byte those of the release 1.5 build (``cmp`` against the
build of d8cd525). The metal-only DEFs are byte for byte those of the record run of 71e9eeb
(``md5sum``), whose figures the README carried before this release. Every sign-off figure of the
six levels equals that run's, the simulation times aside.

What failed or was not run:

- The leaf window check fails on both metal-only levels, and with it ``make signoff`` (exit 2).
  It is a listed miss (README, Open), and neither the check nor its window was changed.
- The Murphi models (outside CI, unchanged since release 1.0), and a timing repair of the ECO
  revisions in shift mode.
- The pictures were not drawn again. The layouts are those that ``make metal-picture`` drew in
  the project build, byte for byte.
- ``tb/pending`` lists open sign-off items and is locked. The leaf window is a project check, so
  its miss stands in the README's open items, not there.

Metal-only levels against the all-layer revisions
-------------------------------------------------

Sign-off's figures are from the record run, the loop figures from each stage's loop report, and
the spares from the stage's record.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - Figure
     - ``rrb_eco_metal``
     - ``rrb_eco``
     - ``rrb_900_eco_metal``
     - ``rrb_900_eco``
   * - setup at SS, both modes (ps)
     - +58.1
     - +58.1
     - +42.9
     - +42.5
   * - hold at FF, both modes (ps)
     - +13.9
     - +13.8
     - +14.1
     - +14.1
   * - port register skew at SS (ps)
     - 21.2
     - 21.4
     - 20.9
     - 20.8
   * - clock slew at TT (ps)
     - 47.4
     - 50.5
     - 42.3
     - 38.1
   * - static IR drop, VDD and VSS
     - 1.54%, 1.50%
     - 1.54%, 1.50%
     - 1.72%, 1.69%
     - 1.73%, 1.69%
   * - power at TT on the workload (mW)
     - 173.50
     - 173.49
     - 195.72
     - 195.70
   * - loop slack at SS, ideal and propagated clocks (ps)
     - +167.8, +159.8
     - +145.4, +139.5
     - +75.5, +29.4
     - +112.9, +69.7
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0
     - 202, 20, 0, 0
     - 0, 0, 0, 0
     - 191, 19, 0, 0
   * - nets routed again (sign-off)
     - 395
     - 391
     - 696
     - 540
   * - spares used (flops), farthest from its cone
     - 195 (24), 80.3 um
     - none
     - 192 (24), 77.3 um
     - none
   * - spares left for a later change
     - 647
     - 842
     - 650
     - 842
   * - GDS layers that differ from the base
     - M2 to M7, V1 to V6
     - new base layers
     - M2 to M7, V1 to V6
     - new base layers

The spares by function and by cluster, from the stage's summary (``spares.txt`` of each stage
folder):

.. code-block:: text

   rrb_eco_metal
   spares used by function: ao21 12, ao22 26, ao32 7, aoi22 15, buf 12, buf4 1, flop 24, inv 37, nand2 24, nor2 27, oai22 10
   spares used by cluster: alloc 4, bus 72, loop0 1, north0 10, north1 10, pair0 10, pair1 14, pair2 6, readout0 3, settings 63, south0 2
   spares left: 647 (ao21 30, ao22 64, ao32 35, aoi22 35, buf 72, buf4 3, fastao21 4, fastnand2 4, flop 116, inv 89, nand2 60, nor2 57, oai22 36, xnor2 42)
   rrb_900_eco_metal
   spares used by function: ao21 13, ao22 26, ao32 9, aoi22 11, buf 16, fastnand2 1, flop 24, inv 41, nand2 21, nor2 25, oai22 5
   spares used by cluster: bus 69, loop0 18, loop1 25, north0 6, north1 11, north2 15, pair0 2, pair1 5, pair2 7, settings 31, south1 2, south3 1
   spares left: 650 (ao21 29, ao22 64, ao32 33, aoi22 39, buf 68, buf4 4, fastao21 4, fastnand2 3, flop 116, inv 85, nand2 63, nor2 59, oai22 41, xnor2 42)

The causes of the differences are these:

- Setup. Both base revisions' worst path is the base's own, ``set_full_set_q[4]`` to
  ``victim_gen_q[0]`` in the reclaim unit, which neither change touches. On the grade the
  all-layer revision's worst path runs from the core reset synchronizer into
  ``victim_gen_q[0]`` (+42.5 ps), a path that its repair changed. The metal-only revision's
  worst is the accept term into ``u_loop.u_alloc.pf_count_q[4]`` (+42.9 ps). Its floor compare
  sits on the loop clusters' x1 cells, and its last gates are an AO22x1 of ``loop0`` and the
  INVx1 ``spare_south3_inv_2`` about 50 um from it (64.3 ps). The stage's
  session reads this path at +24.2 ps, 18.7 ps below sign-off, as the flow's sessions read the
  base's worst path at +43.1 ps against sign-off's +58.1.
- Loop. On the base both revisions' loop path is ``c3_way`` to ``c3_complete`` through the
  accept term. The all-layer stage put an INVx2 and an AO21x2 on the long wire from the
  decision's ``found`` (62.3 and 110.8 ps). The metal-only stage drives that wire with a loop
  cluster's BUFx4 beside ``found``'s driver and takes four gates, 212.3 ps against 226.4. The
  OR2 after the term (``u_loop._2945_``) then takes 29.3 ps against 35.5 and the gate before it
  43.1 against 44.7, so the loop reads +167.8 ps against +145.4. On the grade the accept term on
  x1 spares sets both the ideal (+75.5 ps, into ``free_count_q[6]``) and the propagated figure
  (+29.4 ps, ``c3_way`` to ``free_count_q[6]``), against +112.9 and +69.7 ps.
- Hold. On the base the metal-only revision's worst hold is the readout chain hop from
  ``dma_rd_data[226]`` to ``ck_len[2][10]``, captured on ``clknet_leaf_213_clk``. Five spare
  flops joined that leaf, which now drives 26 sinks instead of 21. Timed at FF on each layout's
  own extraction (``make metal-path`` at ecbedc8 on the project build, whose layouts are these
  byte for byte), the
  slew at the capturing flop rose from 20.0 to 32.4 ps and its clock arrival by 5.3 ps, and the
  hop's hold fell from +21.1 to +15.3 ps (sign-off +13.9 ps). The all-layer revision's worst is ``ahb_haddr[4]`` to
  ``access_addr[2]`` (+13.8 ps). On the grade both revisions' worst is the shift-mode removal
  check from ``hrst_n`` at ``u_fabric_reset.stage1_n`` of the grade's own layout, +14.1 ps on
  each.
- Clock slew. On every ECO level the worst clock pin is one of the new floor registers:
  ``u_ctrl.floor_q[3]`` (50.5 ps) and ``u_ctrl.floor_q[2]`` (38.1 ps) in the all-layer
  revisions, ``spare_settings_flop_17`` on ``clknet_leaf_213_clk`` (47.4 ps) and
  ``spare_settings_flop_6`` on ``clknet_leaf_208_clk`` (42.3 ps, 18 sinks grown to 21) in the
  metal-only ones. The spare flops hang at their cluster, up to 56.2 um (base) and 47.5 um
  (grade) from the leaf's buffer (``metal_only.rst``, run 10), where the all-layer stage placed
  its flops beside the other sinks.
- Port register skew moves by under 0.2 ps on each level, with the same register farthest from
  the mean (``u_loop.c0_key[31]`` and ``u_completion.desc_entry_q[30]``). The new sinks move the
  mean.
- Power differs by under 0.03 mW. Both revisions add the same logic, the metal-only one on cells
  whose leakage the base already counts and on longer wires, and IR drop follows the power to
  under 0.01 point.
- Nets routed again. The stage counts the nets that it touched: 381 and 385, each a new net or
  one with other pins. The router also moved the wires of 14 (base) and 313 (grade) nets that
  the stage did not touch, among them the base's ``clknet_leaf_1_hclk``, as the sign-off
  command's notes say it does. Sign-off counts 395 and 696, the grade two fewer than the sum,
  which was not looked into. The all-layer revisions' counts are sign-off's, for a stage that
  places and routes 202 and 191 new cells.

Landing test
------------

The landing test (``.ci/run`` on a fresh clone, empty ``HOME``, bare ``PATH``, cores 12 to 14)
passed on 084142a in 15 min 19 s beside the record run, and on 8be8540 in 13 min 12 s beside the
release run, and on 3e79e37, which follows the release commit with the release list only, in
10 min 44 s with every core idle, with 94 Python tests each time. The commits after 8be8540
change documents and records only.
Release 1.6 is the first commit on main whose README carries this status (``releases.rst``).
