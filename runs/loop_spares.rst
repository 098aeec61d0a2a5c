Loop slack of the grade with spare cells
========================================

When the spare cells went into the layouts (release 1.4), the routed loop slack of the 900 MHz
grade fell from +133.9 to +89.4 ps and that of its ECO revision from +124.3 to +81.9 ps, while
the base's rose from +100.2 to +153.4 ps. This record finds where the grade lost it and keeps the
loop's slack through the repair that took it. Loop slack is the worst setup slack into the loop's
endpoints at SS with ideal clocks (``flow/report_loop.tcl``), as in the loop restructuring record,
and where stated also with propagated clocks.

Runs
----

Every run used four threads. The grade of release 1.3 was built again from a second checkout of
257a0d7 (synthesis to GDS in about ten minutes). It gave release 1.3's figures exactly: +103.2 ps
placed, +133.9 ps routed, +41.2 ps after the mission-mode timing ECO. The thread count therefore
does not change these layouts, and the two releases compare cell by cell. Release 1.4 is a copy of
its build at eight threads. The placements were measured with ``make loop-placement``
(``flow/report_loop_placement.tcl``), the same script on the other stages' databases, and
``flow/report_loop.tcl`` on each stage.

Placement
---------

The spares are added after global placement, so global placement is the same in both
releases: none of the 18,318 cells of ``u_loop`` moved. Legalization with the spares moved them
by 0.36 um on average and 3.13 um at most. Of the 91 cells on loop paths within 40 ps of the
worst, the 82 that both placements hold moved by 0.27 um on average and 0.86 um at most, and
none of the 91 stands inside a spare cluster. The two loop clusters hold 49 cells each (six of
them ``BUFx4`` and SLVT ``x2`` cells, nine of them ties) in 4.0 by 2.7 um, 30.1 and 58.1 um
(Manhattan) from the centroid of those cells, and the allocator's cluster 29.0 um. Four of the
cells lie within 5 um of ``loop1`` and one within 5 um of ``alloc``.

.. list-table:: Placed grade, SS, placement wires, ideal clocks
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Release 1.3
     - Release 1.4
   * - loop slack (ps)
     - +103.2
     - +105.5
   * - ``walk_seg_q[5]`` to ``free_count_q[2]``: slack (ps)
     - +133.5
     - +132.4
   * - the same path: stages, net bounding boxes (um)
     - 27, 163.2
     - 27, 165.3
   * - ``u_alloc``: centroid, mean distance to it (um)
     - 287.8 84.7, 31.8
     - 287.8 84.7, 31.8
   * - cells within 40 ps of the worst: count, mean distance to their centroid (um)
     - 83, 24.8
     - 91, 24.4

The spares neither took the loop's sites nor drew its cells apart, and the placed loop lost
nothing.

Stages
------

.. list-table:: Loop slack of the grade by stage (ps), SS, ideal clocks
   :header-rows: 1
   :widths: 46 18 18 18

   * - Stage (wires)
     - Release 1.3
     - Release 1.4
     - Reserve
   * - detailed placement (placement)
     - +103.2
     - +105.5
     - +105.5
   * - clock tree and its repair (placement)
     - +93.6
     - +144.7
     - +144.7
   * - repair after global routing (placement)
     - +123.6
     - +64.2
     - +167.8
   * - final layout (extraction)
     - +133.9
     - +89.4
     - +174.9
   * - final layout (extraction), propagated clocks
     - +103.9
     - +44.1
     - +133.3

The loss came with the repair after global routing. That repair sizes every cell for slack and
area together, most of them on paths that meet, and gives their slack back for area. On release
1.4 it met five failing endpoints, the worst in the readout, and resized 9,925 cells. Its table
ends with the free count as the worst endpoint, 15.7 ps above the slack it keeps in hand::

   Iter | Removed | Resized | Inserted | ... |    WNS   | ... | Worst Endpt
      0 |       0 |       0 |        0 | ... |  -15.218 | ... | u_datapath.u_readout.dma_rd_data\[132\]$_DFF_P_/D
     5r |     392 |    9925 |      764 | ... |   10.938 | ... | u_loop.u_alloc.free_count_q\[2\]$_SDFFE_PP0P_/D
  final |     392 |    9925 |      764 | ... |   15.735 | ... | u_loop.u_alloc.free_count_q\[2\]$_SDFFE_PP0P_/D

On release 1.3 the same repair met 21 failing endpoints, resized 8,340 cells and happened to leave
the loop at +123.6 ps. The clock tree's skew between the loop's registers is alike in both
(launch 83.5 ps after capture on release 1.3, 74.2 ps on release 1.4). The loss is in the data
path.

On the same path, from ``u_reclaim.walk_seg_q[5]`` to ``u_alloc.free_count_q[2]``, the routed
wire grew by 7 um (137.1 to 144.3 um in 28 stages each), while the cells took 33.7 ps more (903.6
to 937.3 ps). The repair took out the SLVT inverter ``u_alloc._1876_``, drove its loads from an
LVT ``BUFx3`` over 40 um of wire, changed ``_2080_`` from SLVT to LVT and rebuilt the cone at
the start of the path::

   1.3   u_loop.u_alloc._1875_   OR3x2_SL    25.0 ps
         u_loop.u_alloc._1876_   INVx1_SL    26.9 ps  routed 19.9 um
         u_loop.u_alloc._2080_   AND2x2_SL   46.6 ps
   1.4   u_loop.u_alloc._1875_   OR3x2_SL    23.9 ps
         rebuffer22040           INVx2_SL     9.1 ps
         rebuffer35067           BUFx3_L     35.7 ps  routed 40.0 um
         u_loop.u_alloc._2080_   AND2x2_L    52.0 ps

The spares moved the loop's cells by 0.36 um on average before the clock tree, and the repairs
then took other courses, as the stage table shows (the clock tree's repair moved the loop by
-9.6 ps on release 1.3 and by +39.2 ps on release 1.4). Moving the loop clusters was not tried.
It would change the start of the repairs again rather than what they do with the loop's slack,
so the clusters stay where they are.

Fix
---

During the repair after global routing, the clock pins of the loop's endpoints (155 registers:
the context unit's C3 registers, the free count and the prefetch pointer) carry 80 ps of setup
uncertainty over the constraints' 30 ps (``flow/global_route.tcl``). That is the 50 ps that the
ECO's compare needs, with 30 ps in hand. The repair times with propagated clocks, so the reserve
holds against the tree's skew. ``flow/global_route_done.tcl`` takes it off before the
constraints of the stage are written, so every later stage and report times the constraints
alone (the stage's written constraints of both levels hold only the clocks' own 30 ps). The
hook stops the flow when it finds none of the loop's registers, which it did on a netlist of one
inverter. A first try with 100 ps left two gcell edges one track over after the fourth and last
opening of the final global routing pass (at x = 78 um, west of the center), and the flow
stopped there. At 80 ps the pass ended without overflow at the third opening (M2 and M3 a tenth
more) on the grade and at the second on the base. Release 1.4's grade needed the fourth. The
placement is unchanged.

Results
-------

.. list-table:: Release 1.4 against the reserve (flow reports, SS unless named)
   :header-rows: 1
   :widths: 46 13 13 14 14

   * - Figure
     - Base 1.4
     - Base, reserve
     - Grade 1.4
     - Grade, reserve
   * - loop slack, placed (ps)
     - +127.2
     - +127.2
     - +105.5
     - +105.5
   * - loop slack, routed (ps)
     - +153.4
     - +191.3
     - +89.4
     - +174.9
   * - loop slack, routed, propagated clocks (ps)
     - +116.0
     - +155.0
     - +44.1
     - +133.3
   * - loop slack, ECO revision (ECO stage's report, ps)
     - +151.7
     - +181.3
     - +81.9
     - +110.4
   * - repair after global routing: failing endpoints, cells resized
     - 47, 7,568
     - 44, 4,998
     - 5, 9,925
     - 3, 14,857
   * - setup after the mission-mode timing ECO (ps)
     - +61.3
     - +78.5
     - +44.1
     - +48.6
   * - setup, final report (ps)
     - +37.6
     - -0.1
     - +28.8
     - -7.8
   * - hold at SS, final report (ps)
     - +42.8
     - +40.8
     - +34.9
     - +38.4
   * - hold at FF, final report (ps)
     - +19.0
     - +17.8
     - +17.7
     - +18.6
   * - sign-off, setup at SS and hold at FF (ps)
     - +73.6, +18.0
     - +35.3, +17.4
     - +34.9, +18.5
     - -8.2, +18.3
   * - design area, cells and macros (um2)
     - 34,748
     - 34,799
     - 35,332
     - 35,314
   * - SLVT share of the final netlist
     - not run
     - 2.37%
     - not run
     - 6.40%

Release 1.4's sign-off figures are those of its release run. On the new layouts sign-off ran its
slack and electrical checks alone (``make signoff-quick``). Both passed the electrical checks.
The base passed slack, and the grade missed setup at three endpoints by 16.9 ps in all, the worst
from ``dma_rd_ready`` into ``u_readout.out_offset[5]``::

   FAIL  slack        44 of 45 items passed, 425 s
         fail setup/func/SS: -0.008189 ns (at least 0), dma_rd_ready to
         u_datapath.u_readout.out_offset[5]$_SDFFE_PP0P_/D; 3 of 27865 endpoints miss, by 0.01688 ns in all

The ECO stage ran on both new layouts (``make eco-layout``). It added 181 instances to the base
and 188 to the grade, removed 20 from each and moved none, kept all 1,047 spares, and its
netlists were proved equivalent to the patched RTL and shifted through every chain. Its own
extraction reads the base at +27.0 ps and its revision at +26.6 ps (hold +15.3 ps), the grade at
-11.6 ps and its revision at -11.2 ps (hold +18.6 ps). The detailed router left no violation
on either level, and ``make check-floorplan`` and ``make check-final`` passed on both levels
with the spares unchanged (farthest row 46.7 um on the base and 44.1 um on the grade).

What failed or was not checked
------------------------------

- The grade fails sign-off's setup by 8.2 ps, and both levels end below zero in the flow's final
  report (base -0.1 ps into ``u_readout.out_offset[4]``, grade -7.8 ps into
  ``u_readout.out_offset[2]``), all on readout paths from ``dma_rd_ready``. Both levels met after
  the mission-mode pass (+78.5 and +48.6 ps). The shift-mode pass that follows repairs hold with
  the mission's case values and put hold buffers on these paths, as it did on release 1.4's
  grade: ``hold39983`` (``BUFx2``, 60 ps) right behind the port on the base's path, which
  release 1.4's base did not have there (+37.6 ps on the same path), and ``hold43672`` ahead of
  ``out_offset[5]`` on the grade's (told apart from the mission pass's buffers by their order,
  2,542 and 2,659 of them first). The base's sign-off setup fell from +73.6 to +35.3 ps with it.
  That pass must time and repair shift mode alone before the grade can sign off with this
  change.
- Sign-off ran only its slack and electrical checks, and only on the two levels, not on the ECO
  revisions. The ECO stage's figures of release 1.4 other than its loop slack were not at hand
  to compare.
- The 100 ps reserve overflowed global routing by one track, so a larger reserve has little
  routing margin. The 80 ps was not tried on other placements.
- The reserve's 30 ps is the constraints' setup uncertainty written a second time.
