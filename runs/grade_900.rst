900 MHz grade
=============

The grade ``rrb_900`` runs the base revision's RTL at a core clock of
1.111 ns in the base's outline, with the base's pins. These runs decided how
it is built.

The base at 1.111 ns
--------------------

The released base's routed layout (release 1.1 build of 59bc541, rebuilt
byte for byte from this branch) was timed at SS with the grade's
mission-mode constraints (``constraints/rrb_900_func.sdc``) and the flow's
extraction of the final layout, by ``flow/report_failing.tcl`` and
``flow/report_loop.tcl``.

::

   failing endpoints: 117
   class    3 endpoints, worst   -95.8 ps: u_datapath.u_buffer.g_pair.u_low -> u_datapath.u_readout.dma_rd_data
   class    2 endpoints, worst   -95.7 ps: u_loop.u_reclaim -> u_loop.u_reclaim.victim_gen_q
   class    4 endpoints, worst   -46.6 ps: u_loop -> u_loop.u_context.c1_state_gen
   class   57 endpoints, worst   -33.6 ps: u_loop.u_reclaim -> u_loop.u_alloc.pf_entry_q
   class    3 endpoints, worst   -27.2 ps: dma_rd_ready -> u_datapath.u_readout.g_skid.u_icg.u_icg
   class   12 endpoints, worst   -25.5 ps: u_completion.g_queue -> u_completion.desc_entry_q
   loop worst slack -38.8 ps from u_loop.u_reclaim.walk_seg_q[7] to u_loop.u_alloc.free_count_q[2]

The total negative slack was -2,049 ps. The count is 117 endpoints with the
port budgets rounded up to the picosecond (445, 489 and 578 ps). The
worst port register stood +51.9 ps from the mean arrival, against the
grade's window of 55.6 ps.

.. list-table:: Failing classes of the base at 1.111 ns
   :header-rows: 1
   :widths: 26 10 34 30

   * - Class
     - Worst (ps)
     - Cause
     - Fix
   * - bank read data into ``dma_rd_data`` and the skid registers
     - -95.8
     - the bank's ``rd_out`` pin drives 87 fF of unbuffered wire from the
       east end of the bank row to the gather at the center (718 ps of
       wire); the base had slack and the repair left it
     - timing repair at the grade's period buffers the wire
   * - ``set_full_set_q`` into ``victim_gen_q`` (reclaim)
     - -95.7
     - 22 levels of logic: the older way of a full ID-table set by epoch,
       then a 256-way lookup of the generation flops, mapped for 1.25 ns
     - synthesis against 1.111 ns, which maps the lookups for delay; an
       RTL change only if that fails
   * - ``c0_key`` into ``c1_state_*`` (lookup and context)
     - -48.0
     - the key's hash through two full adders, then the set's lookup of the
       state flops, mostly in RVT
     - synthesis against 1.111 ns
   * - reclaim walk into the allocator's prefetch, free count and ring
       words (the loop)
     - -45.9
     - the walker's free through the word buffer into the allocator's
       next state, sized for 1.25 ns
     - synthesis against 1.111 ns and repair
   * - ``dma_rd_ready`` into the skid clock-gate enables, ``out_offset``,
       ``dma_rd_bytes``, ``dma_rd_last`` and ``dma_rd_error``
     - -27.2
     - the input budget falls from 550 to 489 ps and the input fans out to
       the three skid entries
     - repair at the grade's budgets
   * - completion queues into ``desc_entry_q`` and ``error_backlog``
     - -25.5
     - the credit check and queue pick of 16 queues, sized for 1.25 ns
     - synthesis against 1.111 ns

Every class but the reclaim's set-full path was a path that the base's
implementation had sized for 1.25 ns. The first implementation of the
grade therefore changed only what follows from the period: synthesis and
the flow read the grade's constraints, and the base's floorplan, macros,
grid, tree construction and settings stand unchanged.

First implementation
--------------------

Synthesis of the frozen RTL against the grade's constraints gave 41,795
cells (the base 39,897) and the flow took it to GDS in 5 minutes 26 seconds
at eight threads (``make gds LEVEL=rrb_900``, commit 98a8d51). The pins
stand where the base's pin placer put them: the grade's pin file was
written from the base's placement (``make grade-pins``), and the grade's
placed pins equal it line for line.

.. list-table:: Stages of the first implementation (flow's own reports)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Loop (ps)
     - Worst port register (ps)
   * - detailed placement, ideal clocks
     - -90.1 (``victim_gen_q``)
     - -10.8
     - +103.2
     - not measured
   * - clock tree
     - +23.1
     - +14.7
     - not measured
     - not measured
   * - routed, after the routed repair
     - +31.6
     - +18.9
     - +133.9
     - +40.1 (SS), -25.3 (FF)

Global routing needed the third of the last pass's openings (M2 and M3
at a tenth) to leave no overflow, where the base closes with the second.
The SLVT share of the final netlist is 7.93% (5,914 of 74,547 cells). The
project's checks on the final layout passed: floorplan targets (0 faults,
utilization 53.9% at the floorplan), scan shift through all 12,665 scan
flops, the four-state run and the reset releases.

``flow/report_classes.tcl`` times the endpoints of each class of the
measurement on both layouts, at SS with the grade's constraints and each
layout's own extraction by the flow:

.. list-table:: Worst slack of each class at 1.111 ns (ps)
   :header-rows: 1
   :widths: 52 16 16 16

   * - Class
     - Endpoints
     - Base layout
     - Grade's layout
   * - bank read data into ``dma_rd_data``
     - 256
     - -95.8
     - +48.9
   * - bank read data into the skid registers
     - 768
     - -33.2
     - +70.3
   * - set-full victim into ``victim_gen_q``
     - 2
     - -95.7
     - +41.2
   * - ``c0_key`` into the C1 context state
     - 8
     - -48.0
     - +75.4
   * - reclaim walk into the allocator
     - 143
     - -45.9
     - +65.3
   * - ``dma_rd_ready`` into the skid clock gates
     - 3
     - -27.2
     - +78.3
   * - ``dma_rd_ready`` into ``out_offset`` and ``dma_rd_bytes``
     - 13
     - -22.5
     - +31.6
   * - completion into ``desc_entry_q`` and ``error_backlog``
     - 62
     - -25.5
     - +65.7

On the grade's layout the read data of the easternmost bank reaches the
gather through two repeaters (``BUFx3`` and ``BUFx4f``) that the repair
placed along the wire, and the path that failed by 95.8 ps in the base
keeps +222.5 ps.

First sign-off
--------------

``signoff run signoff/rrb_900.toml`` on that layout (commit 98a8d51, eight
jobs, 35 minutes) passed 28 checks and failed one, the record, because
``runs/signoff.csv`` had no row of the grade yet::

   PASS  slack        45 of 45 items passed, 607 s
   PASS  clocks       16 of 16 items passed, 2110 s
   PASS  ir           2 of 2 items passed, 1143 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for rrb_900: run once with --record, and commit it
   SIGNOFF FAIL rrb_900 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table:: Sign-off figures of the first implementation against the grade's limits
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Limit
     - Grade
   * - Setup slack at SS, both modes
     - at least 0
     - +34.3 ps
   * - Hold slack, worst at FF
     - at least 0
     - +18.1 ps
   * - Port register skew (``clk``), worst corner
     - at most 55.6 ps
     - 34.8 ps (SS)
   * - Clock slew at TT
     - at most 60 ps
     - 37.4 ps
   * - Static IR drop, VDD and VSS
     - at most 2%
     - 1.72%, 1.69%
   * - Bench: ingress, readout, metadata, latency
     - 230.4 Gb/s, 230.4 Gb/s, 900 Mpps, 7 cycles
     - 230.4, 230.4, 900.1, 7
   * - Cells at synthesis
     - at most 78,000
     - 41,772

The setup slack is sign-off's worst over both modes and three corners. The
plan's estimate of the drop (1.73% and 1.69%) held. No class of the
measurement remains, so the grade needed neither useful skew nor an RTL
change: every path that the base had sized for 1.25 ns was sized for
1.111 ns by synthesis and the repairs. ``make prove-flat`` proved the five
compare points that sign-off's rtl check leaves to random cycles on the
grade's flat netlist as well (5 points, 382 register bits paired, PASS).
