900 MHz grade
=============

The 900 MHz grade is a faster version of the block, built and signed off as
a level of its own, ``rrb_900``. It has the function of the base revision,
from the same frozen RTL in ``rtl/``, and runs the core clock ``clk`` at
1.111 ns. At one 256-bit beat a cycle each port then carries 230.4 Gb/s.
The grade keeps the base's outline, pins, macros, power grid and clock tree
construction, so that chip integration can swap the grade's LEF view for the
base's without change. The reserve-floor ECO is not applied to it.

The grade has its own mission-mode constraints
(``constraints/rrb_900_func.sdc``), shares the shift-mode constraints of the
base, and builds with ``make LEVEL=rrb_900`` into ``build/rrb_900`` from the
flow settings in ``flow/rrb_900/``. ``make signoff`` builds and signs it off
with ``signoff/rrb_900.toml`` after the base and the ECO revision.

The figures in this document have three sources. Figures of the base are
those of release 1.1 (``runs/release_1_1.rst``). Figures called measured come
from the released base's routed layout timed at 1.111 ns (section Starting
point). Every other figure is an estimate derived here. No figure below is
a result of the grade's own build. The kit's memory views are typical only,
so every figure that depends on them is an estimate as well.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 28 40 32

   * - Target
     - Grade
     - Base
   * - Core clock ``clk``, mission mode
     - 1.111 ns (900 MHz)
     - 1.25 ns (800 MHz)
   * - Fabric clock ``hclk``
     - 2.0 ns, asynchronous to ``clk``
     - the same
   * - Scan shift
     - 10 ns on both clocks
     - the same
   * - Corners
     - setup at SS (0.63 V, 100 C) with 5% OCV, hold also at FF
     - the same
   * - Clock uncertainty
     - 30 ps for setup, 8 ps for hold
     - the same
   * - Port budgets
     - section Port budgets
     - 500, 550 and 650 ps, AHB-Lite 1.0 ns
   * - Die and core
     - the base's fixed boxes (Floorplan, Outline), die at most 62,100 um2
     - the same
   * - Pins
     - each at the base's position, side and layer
     - placed by the pin placer in their regions
   * - Macros
     - 23, placed as in the base
     - 23
   * - Routing
     - signals on M1 to M7, supplies on M8 and M9
     - the same
   * - SLVT share
     - at most 25% of cells, LVT unrestricted
     - the same
   * - Static IR drop
     - at most 2% per rail, with 5.625 mW per 256x128 bank and 2.25 mW per
       smaller macro
     - 2%, with 5 mW and 2 mW
   * - Clock slew at TT
     - at most 60 ps
     - the same
   * - Port registers against the mean ``clk`` arrival, every corner
     - within 5% of the period (55.6 ps)
     - 62.5 ps
   * - Ingress and readout throughput
     - at least 230.4 Gb/s each
     - 204.8 Gb/s
   * - Metadata rate
     - at least 900 Mpps
     - 800 Mpps
   * - Metadata to descriptor
     - at most 7 cycles (7.78 ns)
     - 7 cycles (8.75 ns)
   * - Accept, allocate and complete loop
     - one cycle, with no slack kept for the ECO
     - one cycle, about 50 ps kept for the ECO
   * - Cells at synthesis
     - at most 78,000 (1.5 times the planned 52,000)
     - the same
   * - Reserve-floor ECO
     - not applied
     - the ECO revision

The bench figures follow from the unchanged cycle behaviour. One 256-bit
beat and one metadata word in every cycle of 1.111 ns give 230.4 Gb/s and
900 Mpps, and the latency stays seven cycles. The sustained workload prints
all four (``bench_ingress_gbps``, ``bench_readout_gbps``,
``bench_meta_mpps`` and ``bench_desc_latency_cycles``), and the grade's
limits hold each of them.

What stays the base's
---------------------

The RTL, the testbench, the reference model and the second model are the
base's. The grade's flow settings include the base's and change only the
netlist, the mission-mode constraints and the pin placement. The floorplan,
macro placement, keep-outs, taps, power grid, placement densities, scan swap
and stitching, clock tree construction, routing settings and the routed
timing ECO in both modes are the base's scripts, as the Floorplan document
describes them.

The pins are placed from ``flow/rrb_900/base_pins.tcl``, which ``make
grade-pins`` writes from the base's pin placement. It places all 899 pins
before the pin placer runs, and the placer then leaves them. ``make
views-900`` compares the two LEF views pin by pin (direction, use, layers and
shapes) and fails on any difference.

The core is fixed, so the netlist's size shows as utilization, which the
floorplan check holds to 52% within two points. The base reads 53.7% after
the scan swap, from 30,931 um2 of cells and macros and about 925 um2 that
the swap adds. The limit of 54.0% of the 59,364 um2 core is 32,057 um2, so
synthesis at 1.111 ns may add only about 200 um2 of cell area, 3% of the
base's 6,516 um2 of standard cells. The three Vt flavours share their
footprints, so a faster flavour costs no area. Sizing and buffering belong
to the repairs after the floorplan, which that check does not count.

Period budget
-------------

A register-to-register path at SS has the period less the setup
uncertainty, the capturing flop's setup time and the derate on the clock
branches below their common point. The launching flop's clock-to-output and
the logic share the rest, and both carry the 5% late derate. The flop
figures are those of ``SDFHx1`` in LVT from the kit's Liberty at SS, with
40 ps of clock slew and 2.9 fF of load. The setup time is a round figure
for the 15 to 33 ps that the measured paths show. The clock derate is that
of two registers whose branches part near the root of the tree (30.3 ps on
the measured path into ``c1_state_valid``, after pessimism removal).

.. list-table:: Register-to-register budget at SS (ps)
   :header-rows: 1
   :widths: 52 24 24

   * - Item
     - Base, 1.25 ns
     - Grade, 1.111 ns
   * - Period
     - 1,250
     - 1,111
   * - Setup uncertainty
     - 30
     - 30
   * - Setup time of the capturing flop
     - 25
     - 25
   * - Clock derate below the common point
     - 30
     - 30
   * - Clock-to-output of the launching flop
     - 77
     - 77
   * - 5% late derate on the flop and the logic
     - 55
     - 49
   * - Left for logic and wires
     - 1,033
     - 900

The logic of a path loses 133 ps, 12.9% of its time. Converting LVT cells to
SLVT makes them about 18% faster and RVT cells to LVT about 24% (section Vt
plan), so a path of LVT or RVT cells that met the base can meet the grade by
its flavour alone. A path that is already largely SLVT cannot, and needs a
shorter clock path, fewer cells or a new structure.

The crossings between the clocks and the asynchronous reset inputs are held
to one period of the faster clock, now 1.111 ns. None of them fails in the
measurement.

Hold does not depend on the period. It is checked at FF with 8 ps of
uncertainty and repaired with the flow's 15 ps in hand, as in the base
(+18.2 ps at FF).

Port budgets
------------

The neighbouring blocks speed up with the grade, so each core-clock
interface keeps the base's share of the period outside the block. That is
40% for ingress, 44% for the readout and 52% for the descriptor and
credits. The constraints round each share up to the picosecond (444.4,
488.84 and 577.72 ps). The budget inside the block is the period less the
external delay and the setup uncertainty, counted from the mean clock
arrival at the registers.

.. list-table:: Mission-mode budgets (ps)
   :header-rows: 1
   :widths: 26 22 13 13 13 13

   * - Interface
     - Ports
     - Grade, outside
     - Grade, inside
     - Base, outside
     - Base, inside
   * - Ingress
     - ``ing_*``
     - 445
     - 636
     - 500
     - 720
   * - DMA readout
     - ``dma_*``
     - 489
     - 592
     - 550
     - 670
   * - Descriptor and credits
     - ``qm_*``
     - 578
     - 503
     - 650
     - 570
   * - AHB-Lite (``hclk``)
     - ``ahb_*``
     - 1,000
     - 970
     - 1,000
     - 970
   * - Scan chains 0 to 6 (``clk``)
     - ``scan_in``, ``scan_out`` [0] to [6]
     - 444.4
     - 636.6
     - 500
     - 720
   * - Scan chain 7 (``hclk``)
     - ``scan_in[7]``, ``scan_out[7]``
     - 800
     - 1,170
     - 800
     - 1,170

The inside budgets shrink by 84, 78 and 67 ps, close to 12% each, like the
logic of the period budget. The scan ports take 40% of their chain's period
without rounding, as in the base. In shift mode the grade uses the base's
constraints unchanged, with the functional ports at 500, 550 and 650 ps and
the AHB-Lite ports at 1.0 ns.

Every port has a register near its pin, so an output path holds the
register's clock-to-output, the wire to the pin and the port buffer. The
base's worst output path had +186.7 ps at sign-off (Sign-off of the
re-frozen RTL, Second clean build), so on the same layout the outputs keep
about +100 ps at the grade. No output fails in the measurement. The inputs
fail only where logic follows the pin, as ``dma_rd_ready`` does (class 4
below).

Starting point
--------------

The released base's routed layout was timed at 1.111 ns with the grade's
constraints and the parasitics that the flow extracted for it, at the slow
corner, by the flow's failing-path report (``flow/report_failing.tcl``) and
its loop report (``flow/report_loop.tcl``). It has 117 failing setup
endpoints, a worst slack of -95.8 ps and a total of -2,049 ps. The mean
clock arrival at the ``clk`` registers is 512.6 ps, from 484 to 626 ps. The
worst port register stands 51.9 ps after the mean. The base's SLVT share is
1.88%. These are the measured figures of this document.

.. list-table:: Failing endpoints of the base layout at 1.111 ns (measured)
   :header-rows: 1
   :widths: 6 40 10 10 34

   * - Class
     - Paths
     - Endpoints
     - Worst (ps)
     - Cause
   * - 1
     - buffer bank ``rd_out`` into ``u_readout`` (``dma_rd_data``, the skid
       registers' ``data_q``, the high banks)
     - 11
     - -95.8
     - 718 ps of unbuffered wire (87 fF) from the easternmost pair to the
       gather at the center
   * - 2
     - ``u_reclaim.set_full_set_q`` into ``victim_gen_q`` and ``state_q``
     - 3
     - -95.7
     - the older way of a full set by epoch, then the 256-way generation
       mux (24 cells), launched 89 ps after the mean arrival
   * - 3
     - ``u_loop.c0_key`` into ``u_context.c1_state_valid``, ``_gen``,
       ``_complete``
     - 8
     - -48.0
     - hash of the key to a set index, then the state flops' mux, 71% of
       it in RVT cells
   * - 4
     - ``dma_rd_ready`` into the skid clock-gate enables, ``out_offset``,
       ``dma_rd_bytes``, ``dma_rd_last``, ``dma_rd_error``
     - 11
     - -27.2
     - input logic within the readout's smaller budget
   * - 5
     - the reclaim walk into ``u_alloc`` (``pf_entry_q``, ``free_count_q``,
       ``ring_words_q``, ``admit_ok_q``)
     - 63
     - -45.9
     - the accept, allocate and complete loop (59% of the loop report's
       path in RVT cells)
   * - 6
     - completion ``has_credit`` and ``credit_limit`` into ``desc_entry_q``
       and ``error_backlog``
     - 16
     - -25.5
     - queue arbitration and credit logic
   * - other
     - into ``u_context.c2_bytes_next``, ``u_reclaim.c3_way_epoch_q`` and
       ``u_context.gen_q``
     - 5
     - -44.4
     - byte sums into C2 and set index decodes

The flow's extraction is not sign-off's. On the same tree sign-off read the
worst port register at 53.2 ps, where the measurement reads 51.9 ps, so the
grade is judged by sign-off's figures, and these serve to plan.

Closure
-------

Synthesis of the frozen RTL against the grade's constraints lets the mapper
put SLVT cells and faster structures on the late paths from the start,
within the area left by the utilization check. The layout then runs the
base's flow with the grade's constraints. Timing is repaired after
placement, after the clock tree and after global routing, and the routed
timing ECO repairs in mission and then in shift mode, each with its own
case values. The classes close as follows.

Class 1, the bank read data, needs repeaters. The bank's read delay is
fixed by its Liberty at 218 ps (240 ps with the 10% derate of its
typical-only view) whatever it drives, and its pin may drive 500 fF, so the
base's repair saw no fault on the 87 fF net and left it whole, with 43 ps
of slack at 1.25 ns. The wire's own delay falls with the square of a
segment's length, so four segments with three repeaters take about 180 ps
of wire and 150 to 190 ps of buffers (``BUFx6f`` at SS, 49 to 64 ps each
at the slew that a segment's end gives) and give back about 340 to 390 ps,
more than three times the 95.8 ps needed. Timing repair
inserts them once the grade's constraints make these paths fail. The figure
is an estimate, since it rests on the bank's typical-only view.

Class 2, the victim selection, is mostly a clock fault. Its launching
register sits behind a buffer that the routed slew repair added (Sign-off of
the re-frozen RTL, Cause of the clock slew), and the buffer and its wire
make it arrive about 70 ps after the rest of its leaf and 89 ps after the
mean. Without the derates the launch clock comes 90.5 ps after the capture
clock, so with equal arrivals the path would miss by about 5 ps, which its
536 ps of LVT and RVT cells can recover in SLVT (section Vt plan). The
grade's own tree and routed slew repair place that register's clock anew,
so the report of the grade's own layout decides whether the fault remains.

Classes 3, 5 and 6 and the other five endpoints are logic paths that miss
by 48 ps or less, which synthesis and the repair close by flavour and size
(section Vt plan). Class 5 is the loop (section The loop).

Class 4 comes from the readout's budget, 78 ps smaller than the base's.
``dma_rd_ready`` fans out from its south pin to the clock gates of the
three skid slots and to the readout's output registers. The repair buffers
and sizes that fanout and may use SLVT on it. The clock gates cannot take
useful skew, since a later gate clock delays the registers behind it.

Useful skew is used only where a report shows it is safe. A register's clock
may be delayed by d when every path that the register launches keeps at
least d of setup slack in the same report, its hold keeps the flow's 15 ps
at FF after the delay, and a port register stays inside the port window.
The completion queues' ``desc_entry_q`` (class 6) are the first candidates
once the paths out of them are seen to have that slack.

The RTL changes only where a report of the grade's routed layout shows a
path that implementation cannot close with the fastest cells on it. The
candidate is the victim path of class 2. In the measured report its last
400 ps, after the last arithmetic cell (a majority cell at 1,272.0 ps), are
eleven AND-OR and OR cells, the form of the 256-way generation mux. The
change would select each way's generation by the set index in parallel with
the epoch comparison and let the comparison choose between the two. It is
combinational and cycle-exact, every register pairs with the frozen RTL's,
and the equivalence check can prove the two RTLs equal. It is kept as a
patch that make applies to a copy of ``rtl/``, as the ECO's patches are.
The testbench then runs on the patched copy and compares it with the second
model in every cycle. ``rtl/`` itself stays frozen.

Vt plan
-------

SLVT may take at most 25% of the cells, LVT is unrestricted, and RVT is
used where timing allows. The kit's Liberty at SS gives these speeds, for
25 ps of input slew and 2 fF of load, averaged over rising and falling
outputs and over nine common cells (``INVx1``, ``BUFx2``, ``AND2x2``,
``OR3x1``, ``AO21x1``, ``AO221x1``, ``AO32x1``, ``OA332x1``, ``XOR2x1``):

.. list-table:: Flavours at SS
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - RVT
     - LVT
     - SLVT
   * - Gate delay, relative to RVT
     - 1.00
     - 0.76
     - 0.62
   * - ``SDFHx1`` clock-to-output (ps)
     - 105
     - 77
     - 61

RVT cells move to LVT first, since that costs nothing of the SLVT share,
and LVT cells move to SLVT only where the path still fails. Launching flops
of failing paths count too, since the scan swap keeps each flop's flavour.
The repeaters of class 1 need no SLVT, because their gain comes from
splitting the wire. A faster flavour on a path that is also short lowers its
hold slack, which the hold repair at FF then restores.

.. list-table:: Gain by flavour on the measured paths (estimates)
   :header-rows: 1
   :widths: 36 16 22 26

   * - Path
     - Needed (ps)
     - Delay in RVT, LVT (ps)
     - Estimated gain (ps)
   * - loop, ``walk_seg_q[7]`` to ``free_count_q[2]``
     - 38.8
     - 643, 134
     - 154 (RVT to LVT), 244 (RVT to SLVT)
   * - ``c0_key[27]`` to ``c1_state_valid[1]``
     - 48.0
     - 783, 161
     - 188 (RVT to LVT), 298 (RVT to SLVT)
   * - ``set_full_set_q[0]`` to ``victim_gen_q[0]``
     - 95.7, about 5 with equal clock arrivals
     - 76, 460
     - about 110 (all to SLVT)
   * - bank ``rd_out[19]`` to ``dma_rd_data[19]``
     - 95.8
     - 718 of wire, 181 of cells
     - none (repeaters, section Closure)

The share needed is estimated from the failing endpoints. The worst path of
each of the 24 groups that the report lists runs through about 20 cells, about 500 in all, and
the other 93 endpoints add the last few cells of their own paths, about 500
more. Making all of them SLVT adds about 1,000 cells to the base's 1.88% of
69,989 (1,316 cells), which gives about 3.3%. Synthesis at the tighter
clock will use SLVT more widely than this, but 25% of the base's count is
17,497 cells, more than seven times the estimate. ``make vt-share`` counts
the share on the final netlist.

Clock tree
----------

The tree is built as in the base (Floorplan, Clock trees). In the
measurement its mean arrival at the ``clk`` registers is 512.6 ps at SS, 46%
of the grade's period against 41% of the base's, with a spread of 142 ps.
The port budgets count from the mean, so the insertion delay cancels there.
It costs time only through the derate on branches below their common point
(section Period budget).

The port registers must stand within 5% of the period of the mean, which
is 55.6 ps at the grade against 62.5 ps in the base. On the tree alone the
grade's latest port register stood 53.7 ps after the mean at sign-off. The
grade uses the base's port leaves (Floorplan, Port registers), built on its
own tree, so each group's feed point and sizes follow the grade's arrivals
and nothing in the construction depends on the period. Sign-off read the
grade's worst port register 20.7 ps from the mean at release 1.5
(``runs/release_1_5.rst``; the attempts are in ``runs/port_skew.rst``).

Clock slew does not depend on the period. The base read 44.2 ps at TT, and
the grade uses the same construction and the same routed slew repair.

Static IR drop
--------------

The grid is the base's (Floorplan, Power grid). Static drop is linear in the
current of a fixed grid, so the base's measured drop is scaled by the
grade's power. Sign-off analyses the drop at the workload's power at TT
(0.7 V), which counts the macros by their Liberty, and adds the stated power
of every macro. The grade's workload runs at 900 MHz, so the Liberty part
scales with the frequency.

.. list-table:: Power for the drop analysis at TT (mW)
   :header-rows: 1
   :widths: 52 24 24

   * - Load
     - Base, 800 MHz
     - Grade, 900 MHz
   * - Cells and macros by Liberty, on the workload
     - 173.4
     - 195.1 (173.4 x 900 / 800)
   * - Macro power added for the analysis
     - 94.0 (16 x 5 + 7 x 2)
     - 105.75 (16 x 5.625 + 7 x 2.25)
   * - Total
     - 267.4
     - 300.8

The total grows by 300.8 / 267.4 = 1.125. The base's 1.54% on VDD and 1.50%
on VSS then become about 1.73% and 1.69%, 12.1 mV and 11.8 mV of the 14 mV
allowed. VDD reaches 2% at 267.4 x 2 / 1.54 = 347.3 mW, so the cells may
draw 46.5 mW more than the scaled figure, 24% of it, before the limit. That
margin is what the leakage of the added SLVT cells, the repeaters and the
added clock buffers may take. The scaling overstates the leakage that the
base figure includes, which does not grow with the clock. Both drops are
estimates, since the macros' power rests on typical-only views.

The loop
--------

The loop report times the paths into the context unit's C3 registers, the
free count and the prefetch pointer with ideal clocks, so its figure moves
with the period alone. On the base's routed layout it reads +100.2 ps at
1.25 ns and +100.2 - 139 = -38.8 ps at 1.111 ns, on the same path from
``u_reclaim.walk_seg_q[7]`` to ``u_alloc.free_count_q[2]``. With the clock
tree, the worst endpoint of the loop's class in the measurement is
``u_alloc.ring_words_q`` at -45.9 ps.

The grade keeps no slack in reserve in the loop. The base kept about 50 ps
for the ECO's compare in the accept term, but the ECO is not applied to the
grade. The loop must therefore gain 38.8 ps by its report and 45.9 ps with
the tree. Of its 1,087 ps, 643 ps are RVT cells, and moving those to LVT
gives an estimated 154 ps. The loop stays one cycle, and no restructuring
of it is planned. Its worst slack at each layout of the grade is added to
the Loop restructuring record.

Open
----

- The reserve-floor ECO was not part of the grade's first release. It is
  applied by its own stage on the grade's routed layout in the grade's ECO
  revision (Reserve floor ECO, The 900 MHz grade's revision), where the
  loop keeps +124.3 ps.
- The drop, the bank read paths and the macro part of every timing figure
  rest on the kit's typical-only memory views and remain estimates.
