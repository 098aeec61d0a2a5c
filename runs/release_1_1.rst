Release 1.1: pipelined bus transfers, index bounds and the five compare points
==============================================================================

Release 1.1 closes three gaps in the verification of release 1.0 (design review D1 to D3). The
RTL's logic, the layouts and the ECO patches are those of release 1.0. The RTL gained assertions
only, and synthesis of it gives the netlist of the frozen RTL, byte for byte, in both revisions.

The release figures come from a clean clone of commit 59bc541, standing beside the lock of the
specification's limits, with ``build/`` a link to an empty folder, at eight threads pinned to
cores 0 to 7. These commands ran there in turn:

.. list-table::
   :header-rows: 1
   :widths: 38 12 50

   * - Command
     - Time
     - Outcome
   * - ``make signoff THREADS=8 CPUS=0-7 SIGNOFF_FLAGS=--record``
     - 59 min 56 s
     - From the empty ``build/``: base SIGNOFF PASS, 28 checks; the ECO stage on its routed
       database; ECO revision SIGNOFF PASS, 29 checks; project checks passed on both. The
       figures written to ``runs/signoff.csv`` equal the committed rows of both revisions.
   * - ``make signoff THREADS=8 CPUS=0-7 SIGNOFF_FLAGS=--release``
     - 59 min 35 s
     - Base SIGNOFF PASS, 29 checks (record 19 of 19 items); ECO revision SIGNOFF PASS, 30
       checks; nothing open; project checks passed on both. Verdict lines in
       ``signoff_release_1_1.txt``.
   * - ``make views THREADS=8 CPUS=0-7``
     - 5 min 14 s
     - ``build/views/base`` and ``build/views/eco``; each hand-off SDC gave the worst slacks of
       the mode's constraints.
   * - ``make prove-counters``
     - 2 min 23 s
     - Both units EQUIVALENT, the flat proof PASS (below).
   * - ``make frozen-netlist``, ``make eco-frozen-netlist``
     - 12 s, 11 s
     - Synthesis of the frozen RTL, and of it patched, gives the current netlists byte for byte.
   * - ``make test-checks``
     - 30 s
     - Each of the seven bad inputs (scan, four-state run, reset release, three index bounds)
       rejected with its own fault.
   * - ``make routed-picture``, ``make eco-picture``
     - not timed
     - Both pictures byte for byte the committed ones.

The figures equal those of release 1.0 (``release.rst``): setup +57.5 ps at SS in both
revisions, hold +18.2 and +17.1 ps at FF, 39,897 and 40,110 cells at synthesis, cell area
9,910.7 and 9,929.3 um2, die 62,073 um2, power 173.4 mW, SLVT 1.88 % and 1.87 %, utilization
53.7 %. Coverage is 99.91 % of lines and 99.37 % of branches (ECO revision 99.91 % and
99.38 %), and every drawn mutant is caught in both. The ECO stage again added 177 instances,
removed 20 and moved none, with the 23 macros and the grid's 112,505 special-net lines unchanged,
and its netlist is EQUIVALENT to the patched RTL. The loop's worst slack at SS is +100.2 ps in
both revisions, from ``u_loop.u_reclaim.walk_seg_q[7]`` to ``u_loop.u_alloc.free_count_q[2]``
(the base's read from the release build's 6_final database with ``flow/report_loop.tcl``).
Synthesis still warns of the nine three-entry reads, since it cannot see the asserted bounds.

Before the release, the landing test (``.ci/run``) passed on a fresh clone of 3fe9c7a with an
empty ``HOME`` and only the system folders on ``PATH``, pinned to cores 8 to 14 beside other runs
(9 min 22 s, 37 tests).

Pipelined bus transfers (D1)
----------------------------

The bench's bus manager now places a queued transfer's address phase in the data phase of the
transfer before it, with drawn IDLE gaps, and a second subordinate with drawn wait states sits
behind a model of the interconnect, which drives ``ahb_hready`` of both designs. The ``ahb`` run
has a directed section for each row of the Interface, Transfers in sequence, and
``ahb_workload`` mixes pipelined steering and STATUS transfers with the second subordinate's
through the sustained traffic (commit bd261f1).

The first sign-off runs of the new bench (``--only lock,design,bench,coverage,mutants``, base and
ECO revision) failed four runs on one check. An idle steering access took 11 wait states where
the interface stated 12 or 13::

   FAIL  bench        12 of 16 items passed, 68 s
           fail run/test=pressure: BENCH FAIL, after: [23891000] MISMATCH read 0x400: 11 wait states, want 12 to 13 (class 0, 0 settings transfers ahead, handshake idle)
           fail run/test=reclaim_race: BENCH FAIL, after: [53291000] MISMATCH write 0x600: 11 wait states, want 12 to 23 (class 0, 1 settings transfers ahead, handshake idle)
           fail run/test=ahb: BENCH FAIL, after: [32851000] MISMATCH write 0x7ac: 11 wait states, want 12 to 13 (class 1, 0 settings transfers ahead, handshake idle)
           fail run/test=ahb_workload: BENCH FAIL, after: [171000] MISMATCH write 0x408: 11 wait states, want 12 to 13 (class 0, 0 settings transfers ahead, handshake idle)

Every other check of those runs passed. The steering slot is a fixed pipeline behind the
handshake, so the count depends only on the phase of the two clocks. At one of the bench's five
phases a counter access takes 6 and a steering access 11, and at the others 7 and 12. The
figure of 13, carried over from the interface of release 1.0, was never measured there, because
no check counted wait states. The interface was corrected to 11 or 12 (commit 284bf54, ahead of
the bench's commit), and the bench checks that range. Counting from the ``ahb`` run of the corrected
bench:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Core-side access
     - Counter
     - Steering
     - Interface
   * - handshake idle
     - 6 to 7
     - 11 to 12
     - 6 or 7, 11 or 12
   * - right after a core-side access
     - 7 to 8
     - 12 to 13
     - up to 2 more
   * - after one settings write
     - 15 to 16
     - 20 to 21
     - up to 10 more
   * - after two settings writes
     - 22 to 24
     - 27 to 29
     - up to 20 more
   * - every access of every run
     - 6 to 14
     - 11 to 25
     - at most 35

Fabric registers, STATUS and unmapped addresses took no wait states in any run. With the
corrected figure the bench passes its 12 runs on both revisions, in 15.6 s (base) and 22.2 s
(ECO revision) of simulation under sign-off, against 40 s. Coverage stays at 99.91 % of lines
and 99.37 % of branches (ECO revision 99.91 % and 99.38 %), and 30 of 30 mutants and 20 of 20
control mutants are caught in both.

Not run: an access held after ``hrst_n`` is not timed, an access that ends with ERROR has no
stated bound and is not timed, and the bench's fixed clock offset gives only five phases, with
nearly coincident edges resolved one way in simulation. The older sequences (counter checks,
polls, settings writes) still send one transfer at a time. An untagged access counts as having a
settings transfer ahead when a settings write or reset release came within 40 ``hclk`` cycles,
so only the tagged accesses of the directed sections are held to the exact ranges.

Index bounds (D2)
-----------------

Assertions in ``rrb_alloc`` and ``rrb_readout`` hold ``low_step``, ``sk_wptr`` and ``sk_rptr``
below 3 while neither reset nor ``scan_en`` is high (commit 61c4922). Every bench run checks
them, in sign-off's two-state simulator and in the four-state one, and the gate-level runs check
those of the second model. On 61c4922 no assertion
failed in the 12 runs of the base (four-state, 15 s) or in sign-off's bench, coverage and
mutants on both revisions, nor in the four-state run of the RTL and the reset releases.

The first release start, on a clean checkout of 3fe9c7a, failed sign-off's gate-level check on
the base, with every other check passed (figures equal to release 1.0)::

   FAIL  gatesim      0 of 24 items passed, 1073 s
           fail synth/test=workload: fails from seed2, seed3: %Error: rrb_readout_plain.sv:534: Assertion failed in rrb_tb.plain.u_datapath.u_readout.sk_wptr_bound: 'assert' failed.

The gate-level runs start from drawn values and hold ``rst_n`` low from time 0, where a drawn 0
gives no falling edge. The second model, which runs as RTL beside the netlist, then left its
reset synchronizer unloaded until the first ``clk`` edge, and the assertions judged the drawn
pointers at that edge. The RTL bench with drawn start values (``+verilator+rand+reset+2``, seeds
2 and 3) failed the same way. Since 59bc541 each assertion judges its index at the edge after
its attempt starts, and an attempt is dropped when the reset rises in between. The RTL bench
then passed from drawn start values (``stall``, ``workload``, ``packet_rules`` and ``pressure``
with seeds 2 and 3), as did sign-off's design, bench, coverage and mutants, the four-state runs
and the three bad copies below, and synthesis still gave the frozen netlist. The run on 3fe9c7a
was stopped during the ECO revision's stage and started again on 59bc541.

``make test-checks`` runs one bench run on a copy of the RTL for each bound, with the line that
keeps the bound changed (``tests/cases/bound_bad``). Each run fails on its own assertion::

   ERROR: .../rtl/rrb_alloc.sv:233: [ProcAssertFail] concurrent assertion failed
          Time: 136664375  Scope: rrb_tb.dut.u_loop.u_alloc.low_step_bound
   ERROR: .../rtl/rrb_readout.sv:534: [ProcAssertFail] concurrent assertion failed
          Time: 669375  Scope: rrb_tb.dut.u_datapath.u_readout.sk_rptr_bound
   ERROR: .../rtl/rrb_readout.sv:533: [ProcAssertFail] concurrent assertion failed
          Time: 666875  Scope: rrb_tb.dut.u_datapath.u_readout.sk_wptr_bound

``make frozen-netlist`` synthesizes the RTL of the freeze (26166df) and compares it with the
netlist of the current RTL, and ``make eco-frozen-netlist`` does the same for the patched RTL of
the ECO revision. Both are equal byte for byte. Given the RTL of 01f6239^, before the held bus
transfer was added, the check fails (``build/frozen/synth/rrb.v build/synth/rrb.v differ: byte
37404, line 2432``).

Compare points (D3)
-------------------

Sign-off's rtl check leaves the next states of ``u_completion.error_backlog[1..3]`` and
``u_loop.u_reclaim.walk_left_q[1..2]`` to 20,000 random cycles (C8). ``make prove-counters``
proves them register by register in two ways. First, the completion unit (at ``CQ_DEPTH`` 5) and
the reclaim unit are each synthesized alone with the block's script and proved equal to their
RTL with every register paired by name. Second, the five next states are proved on the block's
flat synthesized netlist. Their cone (708 cells, 382 register bits, inputs ``rst_n`` and
``scan_mode``) is cut at its registers and compared with the reference cut at its registers, the
registers paired by name with the polarity of the netlist's register record, on smtbmc with Z3.
The equivalence tool refused the flat netlist with registers paired (exit 2), because synthesis
removed 126 registers that nothing reads, so the flat step runs on the open tools.

On the release checkout, ``make prove-counters`` took 2 min 23 s::

   rrb_completion_unit  Verdict: EQUIVALENT (exit 0) ... register by register
   rrb_reclaim          Verdict: EQUIVALENT (exit 0) ... register by register
   cone_cut: 708 cells, 382 register bits, ports rst_n, scan_mode
   miter: 5 points, 382 register bits paired
   SBY [proof] summary: successful proof by k-induction.
   SBY [proof] DONE (PASS, rc=0)

All 5,221 registers of the completion unit and 609 of the reclaim unit pair by name, none left
over.

Each proof was seen to fail on a bad input, made once in a scratch folder and not kept. A copy of
the reclaim unit whose ``walk_left_q[1]`` load is inverted when the bitmap is full gave
NOT-EQUIVALENT (exit 1) at that register's data, and a copy of the completion unit whose
``error_backlog[2]`` next state is inverted when all 16 cores return a credit at the limit gave
exit 2 with that register's data as the one differing point. The flat proof of a netlist
synthesized from the broken reclaim copy failed in 2 s at the assertion of ``walk_left_q[1]``
(``make prove-flat FLAT_NETLIST=...``).

The flat proof assumes what the pairing by name gives: each leaf register holds its RTL
namesake's value. Sign-off's rtl check matched all registers by name, and the unit proofs pair
them too. The reference is the equivalence tool's own reading of the RTL, so a fault shared with
the synthesis front end would not be seen. The reference's macros and clock gates are boxes with
free outputs, and the netlist's cone reaches none of them. Every register and input is free,
which can only make the proof harder. Sign-off's own check is unchanged and still reports the
five points as random.

Closed in release 1.1
---------------------

- Pipelined bus transfers (D1). The bench's manager places the next address phase in the data
  phase of the last, with drawn IDLE gaps, beside a second subordinate with drawn wait states
  behind a model of the interconnect. Each row of the interface's Transfers in sequence has a
  directed section, THRESH read in the data phase of a THRESH write included, on both
  revisions. These runs found the interface's wait states of an idle steering access one too
  high, and the figure was corrected to the ports' 11 or 12.
- Index bounds (D2). Assertions hold ``low_step``, ``sk_wptr`` and ``sk_rptr`` below 3 in
  mission mode in every bench run, and a bad copy for each bound fails (``make test-checks``).
  Synthesis still prints its nine warnings, since it cannot see the bound.
- The five compare points (C8, D3). Sign-off's rtl check still leaves ``error_backlog[1..3]``
  and ``walk_left_q[1..2]`` to random cycles. ``make prove-counters`` proves them register by
  register on the completion and reclaim units alone and on the block's flat synthesized
  netlist, assuming the registers pair by name.
