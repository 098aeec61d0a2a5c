Runs
=====

Setup (WNS, TNS) is at the slow corner and hold at the fast corner. Up to
detailed placement the clocks are ideal and the wires estimated from the
placement; after the clock tree the clocks are propagated, at global route
the wires come from the global routes, and after detailed routing from
extraction. Overflow is that of global routing (a trial route before the
clock tree), in tracks, after its repairs. DRC counts the detailed router's
violations. Area is the cell and macro area. The commit is that of the
flow, with the netlist of the RTL named in the record.

.. list-table::
   :header-rows: 1
   :widths: 22 10 14 9 9 9 11 7 10

   * - Run
     - Commit
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - ``first_placement``, first RTL
     - 0b26599
     - detailed placement
     - -19.7
     - -31.4
     - 1.0
     - not run
     - not run
     - 32,033
   * - ``first_placement``, second RTL
     - 0b26599
     - detailed placement
     - -63.7
     - -281.2
     - -3.0
     - 8,252
     - not run
     - 32,083
   * - ``routing``: density 0.50
     - 0b26599
     - global route
     - +53.4
     - 0
     - +12.4
     - 11,470
     - not run
     - 33,037
   * - ``routing``: density 0.35
     - 1c624f6 (part)
     - global route
     - +68.3
     - 0
     - +15.1
     - 3,444
     - not run
     - 33,625
   * - ``routing``: router's own layer adjustments
     - 1c624f6 (part)
     - global route
     - +29.0
     - 0
     - +15.2
     - 415
     - not run
     - 33,617
   * - ``routing``: gather exits at 25%
     - 1c624f6 (part)
     - global route
     - +31.9
     - 0
     - +15.1
     - 202
     - not run
     - 33,792
   * - ``routing``: gather exits at 15%, last full pass
     - 1c624f6 (part)
     - detailed route
     - +28.0
     - 0
     - +15.1
     - 0
     - 755
     - 33,399
   * - ``routing``: M5 off the pin columns
     - 1c624f6
     - routed ECO
     - +50.7
     - 0
     - +13.9
     - 0
     - 0
     - 33,278
   * - ``signoff_first``: clean build
     - 8039148
     - GDS
     - +57.4
     - 0
     - +14.6
     - 0
     - 0
     - 33,962
   * - ``signoff_first``: clean build, newer RTL
     - ebc28bd
     - global route
     - not reached
     -
     -
     - 2
     - not run
     - 34,278
   * - ``signoff_first``: all of M6 in the last pass
     - 866d412
     - GDS, sign-off
     - +34.2
     - 0
     - +13.1
     - 0
     - 0
     - 34,485
   * - ``signoff_first``: clean build of the frozen RTL (dc2332a)
     - e6068aa
     - GDS, sign-off
     - +70.0
     - 0
     - +12.5
     - 0
     - 0
     - 33,995
   * - ``signoff_refreeze``: clean build of the re-frozen RTL, clock slew failed
     - a9f333b
     - GDS, sign-off
     - +59.1
     - 0
     - +17.9
     - 0
     - 0
     - 34,308
   * - ``signoff_refreeze``: clock leaf split, vias extracted
     - 26166df
     - GDS, sign-off
     - +57.5
     - 0
     - +18.2
     - 0
     - 0
     - 34,325
   * - ``eco_stage``: ECO revision on the routed base of 26166df
     - 66b577d
     - ECO stage, sign-off
     - +57.5
     - 0
     - +17.1
     - 0
     - 0
     - 34,344
   * - ``release``: base, clean checkout, release bars
     - 70fc48c
     - GDS, sign-off
     - +57.5
     - 0
     - +18.2
     - 0
     - 0
     - 34,325
   * - ``release``: ECO revision on that base, release bars
     - 70fc48c
     - ECO stage, sign-off
     - +57.5
     - 0
     - +17.1
     - 0
     - 0
     - 34,344
   * - ``release_1_1``: base, clean checkout, release bars
     - 59bc541
     - GDS, sign-off
     - +57.5
     - 0
     - +18.2
     - 0
     - 0
     - 34,325
   * - ``release_1_1``: ECO revision on that base, release bars
     - 59bc541
     - ECO stage, sign-off
     - +57.5
     - 0
     - +17.1
     - 0
     - 0
     - 34,344
   * - ``grade_900``: the base of 59bc541 timed at 1.111 ns
     - 98a8d51
     - routed, flow's extraction
     - -95.8
     - -2,049
     - not run
     - 0
     - 0
     - 34,325
   * - ``grade_900``: first implementation of the 900 MHz grade
     - 98a8d51
     - GDS, sign-off
     - +34.3
     - 0
     - +18.1
     - 0
     - 0
     - 34,678
   * - ``release_1_2``: base, clean checkout, release bars
     - cd93408
     - GDS, sign-off
     - +57.5
     - 0
     - +18.2
     - 0
     - 0
     - 34,325
   * - ``release_1_2``: ECO revision on that base, release bars
     - cd93408
     - ECO stage, sign-off
     - +57.5
     - 0
     - +17.1
     - 0
     - 0
     - 34,344
   * - ``release_1_2``: 900 MHz grade, clean checkout, release bars
     - cd93408
     - GDS, sign-off
     - +34.3
     - 0
     - +18.1
     - 0
     - 0
     - 34,678
   * - ``eco_900``: grade's ECO revision, first attempt (flag's load moved at the flag)
     - 1ed79ab
     - ECO stage
     - -57.1
     - not read (4 ends)
     - +17.6
     - 0
     - 0
     - not read
   * - ``eco_900``: second attempt (loads found behind the chain's inverters)
     - 2d5911b
     - ECO stage
     - +41.2
     - 0
     - +17.7
     - 0
     - 0
     - not read
   * - ``eco_900``: sign-off of the second attempt
     - 2d5911b
     - sign-off
     - +32.4
     - 0
     - +17.1
     - 0
     - 0
     - 34,698
   * - ``release_1_3``: base, clean checkout, release bars
     - 379ea65
     - GDS, sign-off
     - +57.5
     - 0
     - +18.2
     - 0
     - 0
     - 34,325
   * - ``release_1_3``: ECO revision on that base, clean checkout, release bars
     - 379ea65
     - ECO stage, sign-off
     - +57.5
     - 0
     - +17.1
     - 0
     - 0
     - 34,344
   * - ``release_1_3``: 900 MHz grade, clean checkout, release bars
     - 379ea65
     - GDS, sign-off
     - +34.3
     - 0
     - +18.1
     - 0
     - 0
     - 34,678
   * - ``release_1_3``: grade's ECO revision on the grade, clean checkout, release bars
     - 379ea65
     - ECO stage, sign-off
     - +32.4
     - 0
     - +17.1
     - 0
     - 0
     - 34,698
   * - ``spares``: base with spare cells, the project's build
     - 2ca9c59
     - GDS, sign-off
     - +73.6
     - 0
     - +18.0
     - 0
     - 0
     - 34,495
   * - ``release_1_4``: base, clean checkout, release bars
     - 930868c
     - GDS, sign-off
     - +73.6
     - 0
     - +18.0
     - 0
     - 0
     - 34,495
   * - ``release_1_4``: ECO revision on that base, clean checkout, release bars
     - 930868c
     - ECO stage, sign-off
     - +70.2
     - 0
     - +16.8
     - 0
     - 0
     - 34,514
   * - ``release_1_4``: 900 MHz grade, clean checkout, release bars
     - 930868c
     - GDS, sign-off
     - +34.9
     - 0
     - +18.5
     - 0
     - 0
     - 35,079
   * - ``release_1_4``: grade's ECO revision on the grade, clean checkout, release bars
     - 930868c
     - ECO stage, sign-off
     - +34.9
     - 0
     - +17.4
     - 0
     - 0
     - 35,099
   * - ``loop_spares``: 900 MHz grade of release 1.3 built again, four threads
     - 257a0d7
     - GDS
     - +31.6
     - 0
     - +18.9
     - 0
     - 0
     - 34,931
   * - ``loop_spares``: grade, 100 ps loop reserve in the repair after global routing
     - working copy, not committed
     - global route
     - not run
     - not run
     - not run
     - 2
     - not run
     - not run
   * - ``loop_spares``: base, 80 ps loop reserve
     - 56a3c85
     - GDS
     - -0.1
     - -0.1
     - +17.8
     - 0
     - 0
     - 34,799
   * - ``loop_spares``: grade, 80 ps loop reserve
     - 56a3c85
     - GDS
     - -7.8
     - -14.0
     - +18.6
     - 0
     - 0
     - 35,314
   * - ``hold_repair``: base, final repair in each mode
     - e17001e
     - GDS
     - +37.6
     - 0
     - +17.4
     - 0
     - 0
     - 34,542
   * - ``hold_repair``: 900 MHz grade, final repair in each mode
     - e17001e
     - GDS
     - +44.1
     - 0
     - +17.7
     - 0
     - 0
     - 35,123
   * - ``port_skew``: base with its port registers on leaves of their own
     - a7c41fb
     - GDS, sign-off timing
     - +44.0
     - 0
     - +18.3
     - 0
     - 0
     - 34,761
   * - ``port_skew``: 900 MHz grade with its port registers on leaves of their own
     - a7c41fb
     - GDS, sign-off timing
     - -8.0
     - -28.3
     - +18.0
     - 0
     - 0
     - 35,259
   * - ``release_1_5``: base, clean checkout, record and release bars
     - d8cd525
     - GDS, sign-off
     - +58.1
     - 0
     - +16.2
     - 0
     - 0
     - 34,321
   * - ``release_1_5``: ECO revision on that base, clean checkout, record and release bars
     - d8cd525
     - ECO stage, sign-off
     - +58.1
     - 0
     - +13.8
     - 0
     - 0
     - 34,342
   * - ``release_1_5``: 900 MHz grade, clean checkout, record and release bars
     - d8cd525
     - GDS, sign-off
     - +50.5
     - 0
     - +13.7
     - 0
     - 0
     - 34,825
   * - ``release_1_5``: grade's ECO revision on the grade, clean checkout, record and release bars
     - d8cd525
     - ECO stage, sign-off
     - +42.5
     - 0
     - +14.1
     - 0
     - 0
     - 34,845
   * - ``metal_only``: base, metal-only revision in the project build
     - 7f67528
     - metal-only stage, sign-off slack
     - +58.1
     - 0
     - +13.9
     - 0
     - 0
     - 34,321
   * - ``metal_only``: 900 MHz grade, metal-only revision in the project build
     - 7f67528
     - metal-only stage, sign-off
     - +42.9
     - 0
     - +14.1
     - 0
     - 0
     - 34,825
   * - ``release_1_6``: base, clean checkout, record and release bars
     - b0cfa7a
     - GDS, sign-off
     - +58.1
     - 0
     - +16.2
     - 0
     - 0
     - 34,321
   * - ``release_1_6``: ECO revision on the base, clean checkout, record and release bars
     - b0cfa7a
     - ECO stage, sign-off
     - +58.1
     - 0
     - +13.8
     - 0
     - 0
     - 34,342
   * - ``release_1_6``: 900 MHz grade, clean checkout, record and release bars
     - b0cfa7a
     - GDS, sign-off
     - +50.5
     - 0
     - +13.7
     - 0
     - 0
     - 34,825
   * - ``release_1_6``: grade's ECO revision on the grade, clean checkout, record and release bars
     - b0cfa7a
     - ECO stage, sign-off
     - +42.5
     - 0
     - +14.1
     - 0
     - 0
     - 34,845
   * - ``release_1_6``: metal-only revision of the base, clean checkout, record and release bars
     - b0cfa7a
     - metal-only stage, sign-off
     - +58.1
     - 0
     - +13.9
     - 0
     - 0
     - 34,321
   * - ``release_1_6``: metal-only revision of the grade, clean checkout, record and release bars
     - b0cfa7a
     - metal-only stage, sign-off
     - +42.9
     - 0
     - +14.1
     - 0
     - 0
     - 34,825
   * - ``release_1_7``: grade's metal-only revision, first layout round of the reclaim repair, project build
     - f9790c7
     - metal-only stage
     - -93.9
     - not read
     - +17.0
     - 0
     - 0
     - not read
   * - ``release_1_7``: base, clean checkout, record run
     - 9b8120c
     - sign-off
     - +71.0
     - 0
     - +16.7
     - 0
     - 0
     - 34,874
   * - ``release_1_7``: ECO revision on the base, clean checkout, record run (electrical failed)
     - 9b8120c
     - ECO stage, sign-off
     - +71.0
     - 0
     - +16.7
     - 0
     - 0
     - 34,894
   * - ``release_1_7``: 900 MHz grade, clean checkout, record run
     - 9b8120c
     - sign-off
     - +57.6
     - 0
     - +11.9
     - 0
     - 0
     - 34,564
   * - ``release_1_7``: ECO revision on the base, release checkout moved to 4765c57
     - 4765c57
     - ECO stage, sign-off
     - +70.9
     - 0
     - +16.6
     - 0
     - 0
     - 34,895
   * - ``release_1_7``: grade's ECO revision on the grade, release checkout moved to 4765c57
     - 4765c57
     - ECO stage, sign-off
     - +55.8
     - 0
     - +12.6
     - 0
     - 0
     - 34,587
   * - ``release_1_7``: metal-only revision of the base, release checkout moved to 4765c57
     - 4765c57
     - metal-only stage, sign-off
     - +70.7
     - 0
     - +13.4
     - 0
     - 0
     - 34,874
   * - ``release_1_7``: metal-only revision of the grade, release checkout moved to 4765c57
     - 4765c57
     - metal-only stage, sign-off
     - +58.3
     - 0
     - +12.1
     - 0
     - 0
     - 34,564

The ``signoff_first`` row of e6068aa, the ``signoff_refreeze`` rows, the ``eco_stage`` row, the ``release``, ``release_1_1``, ``release_1_2``, ``release_1_3``, ``spares``, ``release_1_4``, ``release_1_5``, ``release_1_6`` and ``release_1_7`` rows (but its grade metal-only stage row of the first layout round, which is the stage's own report), the ``port_skew`` rows (timing group only, area from the flow's final report), the
grade's implementation row and the ``eco_900`` sign-off row are sign-off's figures (setup at SS, hold at FF, cell area plus 24,414.5 um2 of
macros); the rows before them and the ``loop_spares`` rows are the flow's own reports. The records are ``first_placement.rst``, ``clock_tree.rst`` (clock trees
of the runs up to e6068aa), ``routing.rst``, ``signoff_first.rst``,
``signoff_refreeze.rst``, ``eco_stage.rst``, ``release.rst``, ``release_1_1.rst``,
``grade_900.rst``, ``release_1_2.rst``, ``eco_900.rst``, ``release_1_3.rst``, ``spares.rst``, ``release_1_4.rst``,
``loop_spares.rst``, ``hold_repair.rst``, ``port_skew.rst``, ``release_1_5.rst``, ``final_report.rst``, ``metal_only.rst``, ``release_1_6.rst`` and ``release_1_7.rst``; the ``eco_900`` attempts' rows are the ECO stage's own report, and the ``hold_repair`` rows the flow's
final report (area as the flow's report gives it). The routed block is drawn in ``rrb_routed.png`` (``make routed-picture``), the
ECO revision in ``rrb_eco_routed.png`` (``make eco-picture``), the 900 MHz grade in
``rrb_900_routed.png`` (``make routed-picture LEVEL=rrb_900``) and its ECO revision in
``rrb_900_eco_routed.png`` (``make eco-picture LEVEL=rrb_900``), and the metal-only revisions in
``rrb_eco_metal_routed.png`` and ``rrb_900_eco_metal_routed.png`` (``make metal-picture``, with
``LEVEL=rrb_900`` on the grade), the used spares marked.

``releases.rst`` lists the releases with their commits and records.
