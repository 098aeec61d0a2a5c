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
