Spare cells in the layouts
==========================

Release 1.3 left no spare cell in any layout, so once the base layers were fixed no change could
be made in metal alone. The plan (Floorplan, Spare cells) was written from the two reserve-floor
ECOs' added cells and the free area of each band of the placed layouts of release 1.3, and
``flow/spares.tcl`` places the spares at the end of global placement on both levels. Each run
below was made in the project's build at eight threads, the flow from global placement to GDS in
about 13 minutes a level and each ECO stage in about three.

Free area
---------

.. list-table:: Rows and cells by region, placed base of release 1.3 (um2)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Region
     - Rows
     - Cells
     - Free
   * - south band
     - 8,768
     - 2,535
     - 6,232 (71%)
   * - north band
     - 8,198
     - 2,372
     - 5,826 (71%)
   * - bank row, pair channels and ends
     - 5,386
     - 2,272
     - 3,114 (58%)
   * - bank row, center cluster
     - 4,819
     - 1,364
     - 3,454 (72%)

Every region has room for spares many times over, so the count was set by what a change needs,
not by area.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - Run
     - Spares
     - Outcome
   * - 1: bands and four register groups, 22 clusters (grade)
     - 480 and 118 ties
     - placed; the farthest row, in the middle of a bank channel, lay 81.2 um from a cluster
   * - 2: clusters in the eight bank-pair channels added, 30 clusters
     - 608 and 150 ties
     - farthest row 46.2 um; the netlist named each tie cell and its net alike, which the
       simulator warned of and which Verilog does not allow in one module
   * - 3: tie nets named ``<tie>_net``
     - 608 and 150 ties
     - stopped after the plan's review (J1 to J11), before routing
   * - 4: the reviewed plan, 31 clusters
     - 842 and 205 ties
     - routed on both levels, both ECO stages passed, base and base ECO signed off

The first script set dont_touch on each tie cell before connecting its loads, which the database
refuses (ODB-0369); the flags are now set once every spare is connected. The placement repair
then reports 146 to 205 tie outputs left alone (RSZ-9918), since their nets are dont_touch,
which is the intent.

The ECO stage's list of removed gates changed with the layouts, so each ECO level's [frozen]
exceptions were taken again from its cone record: one name on the base's revision
(``u_ctrl.u_link._0697_`` for ``rebuffer4575``), three on the grade's. ``make eco-compare``
found both, and passes with the new lists.

Results of run 4
----------------

.. list-table:: Flow and stage figures, release 1.3 against run 4
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.3
     - Run 4
   * - base, timing ECO: routed setup, then after it (ps)
     - -15.0, +43.3
     - +61.3, +61.3
   * - grade, timing ECO: routed setup, then after it (ps)
     - +35.1, +41.2
     - +26.1, +44.1
   * - grade, after the shift-mode repair, by the ECO stage's extraction (ps)
     - +41.2
     - +22.8
   * - base ECO stage: instances added, removed, moved
     - 177, 20, 0
     - 184, 20, 0
   * - grade ECO stage: instances added, removed, moved
     - 186, 18, 0
     - 188, 20, 0
   * - spares before and after each ECO stage
     - none
     - 1,047 and 1,047 on both levels
   * - loop slack, routed base, SS (ps)
     - +100.2
     - +153.4
   * - loop slack, base ECO, SS (ps)
     - +100.2
     - +151.7
   * - loop slack, grade ECO, SS (ps)
     - +124.3
     - +81.9

On the grade, the mission-mode repair left +44.1 ps. The shift-mode repair that follows it fixed
hold misses of up to 26.3 ps on scan and port paths with 2,489 hold buffers, as it did in
release 1.3, and one of them, ``hold45169`` (BUFx2, 42 ps), went after
``u_datapath.u_readout._05576_`` on the path from ``dma_rd_ready`` to the readout's byte count.
That repair times shift mode only, so it does not see the mission-mode setup of the path it
lengthens. The path went from +63.0 ps to +28.8 ps and is now the grade's worst (timed on the
database before and after the shift-mode repair, slow corner, one session each)::

   before   1094.9 ^ hold25494/Y (BUFx2_ASAP7_75t_R)
            1112.1 v u_datapath.u_readout._05576_/Y (NOR2x2_ASAP7_75t_SL)
            1160.7 v u_datapath.u_readout._05591_/Y (OR2x2_ASAP7_75t_SL)
                     63.0   slack (MET)
   after    1112.2 v u_datapath.u_readout._05576_/Y (NOR2x2_ASAP7_75t_SL)
            1154.4 v hold45169/Y (BUFx2_ASAP7_75t_R)
            1194.9 v u_datapath.u_readout._05591_/Y (OR2x2_ASAP7_75t_SL)
                     28.8   slack (MET)

The spares changed the legalized placement, so the repairs met different paths than in release
1.3. The mission-mode margin after both repairs is what sign-off reads.

Both ECO stages found the spares as they left them, equivalence with the patched RTL passed on
both levels, every chain shifted, and the base and its ECO revision gave SIGNOFF PASS at 29 and
30 items on this build (setup +73.6 ps and +70.2 ps, hold +18.0 ps and +16.8 ps, port register
skew 36.6 ps and 36.5 ps, power 173.4 mW on both). The release record gives the figures of the
clean build.

Checks seen to fail
-------------------

- The floorplan check's bad case holds a cluster short of its flop, a spare driving a flop, a
  spare with an open input, a tie over its pin count and rows far from the only cluster. Each is
  reported (``tests/test_check_floorplan.py``).
- The placed checks, run on a copy of the placed base with one spare's dont_touch and one tie
  net's dont_touch cleared, reported both and failed.
- The scan shift's bad case puts a spare flop into chain 2 and is rejected
  (``tests/cases/scan_bad/spare_on_chain.txt``, in ``make test-checks``).
- The ECO compare's bad case drops a spare from the ECO layout and is rejected
  (``tests/test_eco_compare.py``).

Not checked: the stage's own count of spares before and after has not been seen to fail, since
no stage run removed one. The metal-only procedure of the plan has not been run.
