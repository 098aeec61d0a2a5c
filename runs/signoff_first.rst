First sign-off
==============

``make signoff`` builds the block from a clean checkout to GDS (about three
minutes on eight cores) and runs the whole sign-off on it in modes ``func``
and ``shift`` at the SS, TT and FF corners (about 23 minutes). The first
whole run was on commit 866d412, with the RTL of that commit.

First run
---------

SIGNOFF FAIL, with 25 checks passed. Timing, electrical limits, routing,
DRC, LVS, equivalence, power and drop passed::

   PASS  slack        42 of 42 items passed
   PASS  electrical   13 of 13 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   FAIL  structure    4 of 6 items passed
         fail constant_output: 15 constant outputs not listed under [[allow]] ...
         fail unread_input: 85 unread inputs not listed under [[allow]] ...
   FAIL  crossings    1 of 2 items passed
         fail unlisted/func: 3450 crossings with no [[crossing]] entry ...
   FAIL  clocks       15 of 16 items passed
         fail port_skew/func/SS/clk: 0.078474 ns (at most 0.0625),
           u_completion.desc_entry_q[39]$_SDFFE_PP0P_/CLK at 0.5657, mean 0.4873;
           18 of 1013 port registers over
   ERROR record       runs/signoff.csv has no row for rrb
   figures: setup_slack_ns=0.059636 hold_slack_ns=0.012025 power_mw=170.81
     cell_area_um2=9818.6 core_area_um2=58911 wire_length_um=1.2409e+06

A quick run before it (slack, electrical and clocks on the build of
8039148) had found the electrical faults that this run no longer has:
34 pins of the scan enable tree at 405 ps against the 320 ps limit at SS,
and two AHB inputs with no buffer. The routed ECO now frees the scan ports
from case analysis while it checks and repairs slew, and buffers every
input port that lacks a buffer.

Causes and fixes
----------------

- structure: every unread input and constant output is a field that the
  interface ignores or fixes (the AHB address's low bits, burst, protection,
  size, sequential flag and write data above bit 7, the reserved metadata
  bits, the readout offset's low five bits, the descriptor's top ten bits).
  They are listed under ``[[allow]]`` with that reason.
- clocks: the port registers that the tree reaches last stand in the far
  north-east corner, among them the descriptor output registers. The tree
  builder balances its own estimate to 35 ps, but the timer spread the
  registers over 120 ps at SS. Port registers more than 40 ps late now move
  to a copy of their leaf driver fed one branch level earlier
  (``post_cts.tcl``); the routed layout's worst port register is then at
  +55 ps by the stage report, against 62.5 ps allowed (``clock_tree.rst``).
- crossings: no ``[[crossing]]`` was listed. The drafts name the handshake's
  request and acknowledge, the two status flags, the held request and
  response data and the resets; they are listed from the drafts.
- record: ``runs/signoff.csv`` is written by a run with ``--record``.

The RTL changed between the runs (the bank ports are now registered, and
the loop looks up its flops in C0), which moved the congestion to the write
and gather exits of the centre pairs; see ``routing.rst``.

Clean build of the frozen RTL
-----------------------------

``make signoff THREADS=8 CPUS=0-7`` on commit e6068aa (RTL of dc2332a,
constraints of 765c0f1) built the block from an empty ``build/`` to GDS in
about four minutes and ran the whole sign-off with ``--record`` (about 23
minutes), then the project's own checks. SIGNOFF FAIL, with 25 checks
passed and one fault in the testbench::

   PASS  structure    7 of 7 items passed
   PASS  crossings    8 of 8 items passed
   PASS  coverage     3 of 3 items passed   (lines 99.91 %, branches 99.13 %)
   PASS  mutants      2 of 2 items passed   (30 of 30, control 20 of 20)
   PASS  slack        45 of 45 items passed
         setup/func/SS: 0.070043 ns, u_loop.u_reclaim.set_full_set_q[2] to state_q[1]
         hold/func/FF:  0.012532 ns
         output_setup/func/SS: 0.17717 ns; output_hold/func/SS: 0.13611 ns
   PASS  clocks       16 of 16 items passed
         port_skew/func/SS/clk: 0.052344 ns (at most 0.0625), 0 of 1018 port registers over
         slew/func/TT: 31.208 ps (at most 60)
   PASS  electrical, routing (0 violations), drc, lvs, grid, equiv, rtl, macros
   FAIL  gatesim      12 of 24 items passed
         fail final/test=workload: ... MISMATCH cycle 14: scan_out is fb, the second model's is 0
   ERROR power, ir    (the same workload run on the final netlist)
   figures: synth_cells=39442 setup_slack_ns=0.070043 hold_slack_ns=0.012532
     cell_area_um2=9580.9 core_area_um2=59364 wire_length_um=1.329e+06

The testbench compared ``scan_out`` with the second model in every
cycle. On the RTL both are 0, but on the final netlist each bit carries
its stitched chain's last flop in mission mode as well, and the Interface
defines the port in ``shift`` only. Commit c74bcbe leaves it out of the
comparison and says so in the Interface. The layout did not change. A run
of ``--only bench,gatesim,power,ir,mutants,coverage --record`` on the same
build then passed all six::

   PASS  gatesim      24 of 24 items passed   (synthesized and final netlists)
   PASS  power        4 of 4 items passed     171.3 mW at TT on the workload
   PASS  ir           2 of 2 items passed     drop/VDD 1.53 % (at most 2), 10.7 mV
                                              drop/VSS 1.50 %, both at the free-list
                                              register file u_loop.u_alloc.u_ring

The project's own checks on the same build passed: the floorplan targets
on the final layout (0 faults, utilization 53.7 % at the floorplan, eight
chains of 1,790 or 1,791 core flops and 129 fabric flops), the scan shift
through every chain of the final netlist (23 memories unchanged, the
steering table read back), the four-state run from X and the SLVT share
(3.37 % of 65,843 cells). ``make test-checks`` on the final netlist saw the
scan shift reject a cut chain and a steering enable left on, and the
four-state run reject a readout register without reset.

Whole run on the fixed bench
----------------------------

``make signoff THREADS=8 CPUS=0-7`` on commit 9b579e9 reused the layout of
the clean build above (no flow input had changed) and ran the whole
sign-off and the project's checks: SIGNOFF PASS, 29 checks passed, and
the record check found every figure within 2% of ``runs/signoff.csv``.
The verdict lines are in ``signoff_pass.txt``.

What the sign-off left out, by its own notes: the DRC deck ran on 130 of
the die's 650 windows, drawn at random; ASAP7 has no LVS deck, so LVS
traced the GDS's metal and vias to the cells' pins and extracted no device;
the SRAMs are black boxes with their LEF pins in DRC and LVS; power and
drop count the macros only as far as their Liberty states, with activity
from a run without cell delays (no glitch power) and the supplies ideal at
the 23 M9 pin shapes of each rail; the equivalence with the RTL was proved
with ``scan_en`` and ``scan_mode`` at 0, with six compare points (the
completion unit's error backlog) resting on 20,000 random cycles instead of
a proof; and the crossings search did not cover mode ``shift``.
