Sign-off of the re-frozen RTL
=============================

The read of the signed-off base found eight faults (Design review, Findings
on the signed-off base). Three of them changed the RTL: the bus transfer
held through the fabric reset release (C1), the part-filled free-list word
(C2) and the reclaim walker's link slot (C3). The RTL as they left it,
unchanged since commit ee77cae, was built from clean checkouts to GDS with
``make signoff THREADS=8 CPUS=0-7 SIGNOFF_FLAGS=--record`` and signed off
again under the new limits (a size ceiling of 79,000 cells and a die of at
most 62,100 um2). Each clean checkout was a clone with an empty ``build/``
outside the project's folder, so sign-off's lock check had nothing to
compare there (N/A); ``signoff lock`` in the project's folder passed.

First clean build (a9f333b)
---------------------------

The flow reached GDS in about five minutes. Synthesis gave 39,897 cells
(12,670 registers) against 39,442 for the RTL of dc2332a, and the floorplan
stage wrote the fixed outline. SIGNOFF FAIL, 26 checks passed::

   PASS  slack        45 of 45 items passed
         setup/func/SS: 0.059069 ns, u_loop.u_reclaim.epoch_q[255][0] to victim_gen_q[0]
         hold/func/FF:  0.017884 ns
   FAIL  clocks       14 of 16 items passed
         fail slew/func/TT: 68.762 ps (at most 60), u_loop.u_reclaim.victim_q[0]$_SDFFE_PP0P_/CLK;
           8 of 12670 pins over
   figures: synth_cells=39897 die_area_um2=62073 cell_area_um2=9893 power_mw=173.4
     setup_slack_ns=0.059069 hold_slack_ns=0.017884 bench_readout_gbps=204.8

The project's own checks passed: the floorplan targets (0 faults), the scan
shift through all eight chains, the four-state run, the reset releases from
drawn start states (30 runs) and the SLVT share (1.87 %).

Two quick runs before it, on the same RTL in the working folder, had
failed removal in shift mode by up to 31.5 ps at SS: the reset inputs,
which mission mode does not time, now also clear the held-transfer flag,
and the flow repaired only in mission mode. The routed timing ECO now runs
in both modes (commit a11a1ca), which took removal to +30.7 ps at FF, and
keeps the flow's hold margin of 15 ps, since at 10 ps sign-off read
11.7 ps at FF on a bus input.

Cause of the clock slew
-----------------------

The eight pins over the limit are registers of the reclaim unit and the
context unit east of a loop macro column. Their leaf buffer stands west of
the column, and the router reached them over it on M5 to M7, through some
twenty vias. The flow's extraction gave the cut layers no resistance and
read 22 ps of slew at these pins; with the platform's via values it reads
72 ps, against sign-off's 69 ps.

Fixes (commit 26166df): the routed stages take the platform's via
resistances; a first routed step gives the register clock pins over 50 ps
at TT a buffer of their own, placed among them (one net, 13 pins, worst
46 ps after); and because that buffer delays the moved registers' clock by
about 30 ps, the timing ECO now repairs setup to 40 ps by its own
extraction. A quick run on the rebuilt layout read setup +57.5 ps at SS,
hold +18.2 ps at FF and clock slew 44.2 ps at TT.

Second clean build (26166df)
----------------------------

``make signoff THREADS=8 CPUS=0-7 SIGNOFF_FLAGS=--record`` on a clean
checkout of commit 26166df reached GDS in about five minutes and ran the
whole sign-off in 28 minutes: SIGNOFF PASS, 27 checks passed and none
failed, with the figures written to ``runs/signoff.csv`` (verdict lines in
``signoff_pass.txt``)::

   PASS  slack        45 of 45 items passed
         setup/func/SS: 0.057466 ns, u_loop.u_reclaim.set_full_set_q[1] to victim_gen_q[1]
         hold/func/FF:  0.018203 ns; removal/shift/FF: 0.030719 ns
         output_setup/func/SS: 0.18668 ns; output_hold/func/SS: 0.12735 ns
   PASS  clocks       16 of 16 items passed
         port_skew/func/SS/clk: 0.053238 ns (at most 0.0625), 0 of 1018 port registers over
         slew/func/TT: 44.157 ps (at most 60), 0 of 12670 pins over
   PASS  ir           drop/VDD 1.5359 % (at most 2), drop/VSS 1.5039 %
   PASS  power        173.4 mW on the run test=workload, mode func, corner TT
   PASS  mutants      30 of 30, control 20 of 20
   PASS  coverage     lines 99.913 %, branches 99.372 %
   PASS  goals        5 of 5 (die_area_um2 62073, at most 62100; bench_readout_gbps 204.8)

The project's own checks passed on the same build: the floorplan targets
on the final layout (0 faults; die 62,073 um2, utilization 53.7 % against
the fixed core), the scan shift through all eight chains (seven of 1,790 or
1,791 core flops and one of 129 fabric flops; 23 memories unchanged, the
steering table read back), the four-state run from X, the reset releases
from drawn start states (30 runs) and the SLVT share (1.88 % of 69,989
cells). ``make views`` on the same build wrote the hand-off views into
``build/views/base``; each mode's hand-off SDC timed the block at SS with
the same worst slacks as the mode's own constraints.

Figures before and after
------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - dc2332a (e6068aa)
     - a9f333b, first build
     - 26166df, second build
   * - Cells at synthesis
     - 39,442
     - 39,897
     - 39,897
   * - Setup at SS (ps)
     - +70.0
     - +59.1
     - +57.5
   * - Hold at FF (ps)
     - +12.5
     - +17.9
     - +18.2
   * - Clock slew at TT (ps)
     - 31.2
     - 68.8 (fail)
     - 44.2
   * - Port skew at SS, ``clk`` (ps)
     - 52.3
     - 53.3
     - 53.2
   * - Drop VDD / VSS (%)
     - 1.53 / 1.50
     - passed, figures not kept
     - 1.54 / 1.50
   * - Power at TT (mW)
     - 171.3
     - 173.4
     - 173.4
   * - Cell area (um2)
     - 9,580.9
     - 9,893
     - 9,910.7
   * - Readout rate (Gb/s)
     - not measured
     - 204.8
     - 204.8
   * - Loop slack, routed, by the flow's report (ps)
     - +71.1 out of C2, +249.9 into C2
     - +100.4
     - +100.2 (+94.6 into C2, +125.8 out of it)

Setup at SS falls from +70.0 ps to +57.5 ps. The worst path is the reclaim
unit's victim selection (``set_full_set_q`` to ``victim_gen_q``), whose
launching registers are among those that the clock slew repair moves to a
new buffer, about 30 ps later. Hold at FF rises from +12.5 ps to +18.2 ps, since the routed repair now keeps 15 ps.

Equivalence
-----------

Sign-off's rtl check of the second clean build proves the next state of
12,665 of 12,670 registers and leaves five to 64 random runs of 20,000
cycles: ``error_backlog[1]`` to ``[3]`` in the completion unit and
``walk_left_q[1]`` and ``[2]`` in the reclaim walker (six, with
``error_backlog[4]``, on the RTL of dc2332a). Its log (``rtl/abc.log``, ``points.txt``) shows a miter
solved by fraiging and SAT with a limit of 3,000 conflicts, and the six
points end undecided, not disproved. All registers are matched by name, so
no register is missing or renamed, and no point lies deep in sequence: each
is the next state of a counter loaded from or stepped by a 16-bit
population count (the credit errors of the 16 cores, and the set bits of
a context's bitmap). Synthesis builds those sums as adder trees of another
shape than the RTL's, and the carry bits of two such trees are a known hard
case for SAT; the lowest bit of each sum, a parity, is proved.

The project's equivalence run (``tools/equiv.sh`` on the synthesized
netlist of the first clean build and the RTL) ended EQUIVALENT with exit
code 0 in 14 s: 383 outputs and 3,139 macro input pins compared, with
registers free rather than paired. It therefore proves the six points only
through the outputs and macro pins that they drive; no run proves them
register by register, and they are listed as such in the design review
(C8).

What the sign-off left out
--------------------------

By its own notes: the DRC deck ran on 130 of the die's 650 windows, drawn
at random; ASAP7 has no LVS deck, so LVS traced metal and vias to the
cells' pins and extracted no device; the SRAMs are black boxes with their
LEF pins in DRC and LVS; power and drop count the macros only as far as
their Liberty states, with activity from a run without cell delays; the
supplies are ideal at the M9 pin shapes of each rail; the equivalence with
the RTL was proved with ``scan_en`` and ``scan_mode`` at 0; crossings were
not searched in mode ``shift``; and the held-transfer flag's crossing from
``hrst_n`` is listed as scheme other, taken on its reason and not verified.
