Release 1.7: the reclaim repair on every level
==============================================

Release 1.7 carries the repair of the reclaim unit for sets whose two ways hold stale incomplete
messages (Specification, Admission and reclaim; review R10). The base RTL is frozen again at
commit f9790c7, and every level was laid out again from it in one pass: ``rrb`` and ``rrb_900``
from synthesis, and the four revisions by their stages on the new routed databases. No ECO was
made on the layouts of release 1.6.

- The current epoch advances at every 64th allocation. In that cycle the contexts of the next
  epoch, the oldest, join the epoch after it, so the advance never waits and a message older
  than three epochs keeps its place in the reclaim order.
- Each ID-table set has a refused flag, set by a refusal for a full set and cleared by an
  allocation in the set. A set-full request that finds the flag set takes the older way
  whatever its epoch, so a new key is refused for a full set at most twice while the reclaim
  unit is idle with no request waiting at each refusal (Specification, Admission and reclaim).
- The size check's bar is 78,000 cells (1.5 times the planned 52,000), and the specification
  closes eight gaps at the ports (payload lead, first ready cycles, reclaim unit timing, STATUS
  timing, landing, steering access at a fabric reset).

The reclaim unit and its tests
------------------------------

The repair adds 1,562 cells on the base at synthesis (41,459 against 39,897), 128 of them the
set flags, and 196 um2 to the reclaim unit (916.6 against 720.4 um2). The accept loop and the
metadata-to-descriptor latency do not change. The second model's reclaim file, the reference model
and its unit tests, and the Murphi message model follow the repair. The pressure case gains two
sections, ``R10 idle set`` (two messages that lost their second packet fill a set and nothing else
is sent; a third key is sent every 2,000 cycles) and ``R10 stalled wrap`` (a message that lost a
packet three epochs earlier, two more in one set, and 800 other messages with a copy of the third
key after every 40), and ``epoch merge`` takes the place of ``epoch release``.

On the RTL before the repair (commit d056d41), in the four-state simulator, the two R10 sections
were run from case files that the writer's own functions wrote for them alone, and the whole new
pressure case was run for the epoch merge section; each failed where its section begins:

.. code-block:: text

   R10 idle set:      MISMATCH op 42: no quiet after 200000 cycles: 0 metadata words, 0 beats,
                      0 readouts, 1 descriptors missing 0
   R10 stalled wrap:  MISMATCH op 729: no quiet after 200000 cycles: 0 metadata words, 0 beats,
                      0 readouts, 1 descriptors missing 322
   epoch merge:       MISMATCH op 1686: no quiet after 200000 cycles: 0 metadata words, 0 beats,
                      0 readouts, 1 descriptors missing 294

The model's unit tests of the merge and of the idle set fail on the model before the repair
(3 of 16). Sign-off's mutants met their bars on the repaired RTL but left two survivors, both on
one context's merge write (merge_epoch[0] inverted in the epoch flops' write data, and the merged
value stuck at 0). The merge sweeps, one for way 0 and one for way 1 of sets 8 to 127, answer them:
the record run's mutant build fails the new pressure case with either mutant on (a port compare
against the second model in merge sweep 0 and in merge sweep 1) and passes with none (commit
e80d887).

The new pressure case drew new random values for the sections after the new ones, and one walk-free
trial (hand-on 6 with readout, three segments parked) then failed on both the repaired RTL and the
RTL before it: the readout's and the walker's segments came out of the free list in the other
order. The hand-on packet's segment shared a link word with the readout's, and its link write held
the readout's link read for a cycle (Specification, Memories), which the case writer had not
modelled. The writer now expects the readout's free a cycle later in that case (commit d056d41,
which changes no committed case file), and the same draw passes on both RTLs.

Layout rounds in the project build
----------------------------------

The new RTL was laid out four times in the project build (eight threads a level, the two levels
side by side) before the record run, each round judged at its stages' own reports and checks:

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Round
     - Outcome
     - Cause and change
   * - 1 (f9790c7)
     - Bases +41.4 and +42.8 ps setup, ECO revisions +41.2 and +43.0 ps, base metal-only +41.1
       ps; the grade's metal-only revision missed setup by 93.9 ps at SS on the accept term
       into ``pf_count_q[4]``.
     - The grade's free count registers stood at (316, 67) um, 73 um from the allocator's cluster,
       and the floor compare took spares of the pair-5 and settings clusters up to 61 um away.
       The allocator's cluster now stands at the free count (8933dce).
   * - 2 (ce577d1)
     - Every stage met timing (metal-only +66.5 and +53.4 ps, loop +131.7 and +138.1 ps). The
       landing test's floorplan check failed: 54.0% utilization.
     - The repair's 182 um2 over a core at the die's limit. A core four rows larger on every side
       (52.9%) left the grade's global routing three tracks over along the south edge; the core
       now takes 20 sites on the west and east only (89d2976), 53.8% and 53.9%.
   * - 3
     - The base's metal-only stage stopped at its assignment: no OAI22 within 100 um of a gate of
       the bus-side cone.
     - Three OAI22 short near the bus registers (a diagnostic assignment with 200 um reach put
       three at 107 to 111 um). The large mix holds ten OAI22 (d7e4848).
   * - 4 (9b8120c)
     - Bases +60.8 and +55.2 ps, ECO revisions +61.1 and +55.2 ps, metal-only +60.6 and +54.0 ps
       (flow reports); every stage's checks passed but the leaf window; floorplan checks 0 faults.
     - The record run's checkout.

Runs
----

The release figures come from a clean clone of commit 9b8120c, standing beside the lock of the
specification's limits, with ``build/`` a link to an empty folder. The flow ran at eight threads
and the sign-off runs at twelve jobs, pinned to cores 0 to 11.

.. list-table::
   :header-rows: 1
   :widths: 38 12 50

   * - Command
     - Time
     - Outcome
   * - ``make signoff THREADS=8 CPUS=0-11 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record``, on 9b8120c
     - 93 min, stopped by hand
     - From the empty ``build/``: SIGNOFF PASS on ``rrb`` and ``rrb_900`` (28 checks each), with
       every project check passing (floorplan and spare checks, scan shift, the four-state run,
       the reset releases, Vt share). ``rrb_eco`` gave SIGNOFF FAIL on ``electrical`` alone:
       ``eco_cell_238/A1`` at 323.7 ps and ``eco_inv_240/Y`` at 320.5 ps against the 320 ps slew
       limit at SS in both modes, after the stage's last legalization had moved
       ``eco_inv_240`` by 13.8 um. The run was stopped in the grade's ECO stage, whose script was
       mended next (4765c57), so that no sign-off ran on a revision that would be laid out again.
   * - ``make -k eco-signoff``, ``LEVEL=rrb`` and ``LEVEL=rrb_900``, then ``make -k
       metal-signoff`` on both levels, each with ``THREADS=8 CPUS=0-11 SIGNOFF_JOBS=12
       SIGNOFF_FLAGS=--record``, on the same checkout moved forward to 4765c57
     - 122 min
     - SIGNOFF PASS on ``rrb_eco``, ``rrb_900_eco``, ``rrb_eco_metal`` and ``rrb_900_eco_metal``
       (29 checks each). Both ECO stages passed their checks (206 and 224 instances added, 23 and
       16 removed, equivalence, scan shift, loop +197.0 and +138.5 ps), and both metal-only stages
       all of theirs but the leaf window (130 and 2 faults), so the metal-only parts exited 2. The
       GDS layer comparison listed M2 to M7 and V1 to V6 on both. Every other project check
       passed.

The checkout moved forward over e80d887 (the merge sweeps: the pressure case files and their
generator, the testbench notes) and 4765c57 (the ECO stage's second slew repair). The first is
not an input of any layout stage; it remade the ECO revisions' source copies, so their benches
and the metal-only levels' ran the new pressure case. The second laid out both ECO revisions
again. The metal-only stages ran for the first time on this checkout, and their final DEFs are
those of the project build's fourth round byte for byte (``md5sum``).

.. list-table:: Other runs on the release checkout (4765c57) and in the project build
   :header-rows: 1
   :widths: 38 62

   * - Command
     - Outcome
   * - ``make metal-route-changes``, with and without ``LEVEL=rrb_900``
     - ``rrb_eco_metal``: 190 new nets and 192 with other pins (the stage's 382), and 119 whose
       wires alone changed. ``rrb_900_eco_metal``: 174 and 180 (354), and 18.
   * - ``make views THREADS=8 CPUS=0-11``
     - 19 min: views of the six levels, each hand-off SDC timing its layout as the mode's constraints
       do; the LEF pins of the grade, its ECO revision and both metal-only levels equal the
       base's (901 and 901, 0 differences each), and ``scripts/compare_pins.py`` found the base's
       ECO revision equal by hand.
   * - ``make frozen-netlist``, ``make eco-frozen-netlist`` with and without ``LEVEL=rrb_900``,
       project build
     - Synthesis of f9790c7, and of its ECO patch at each level, gives the build's netlists byte
       for byte.
   * - ``make prove-counters``, project build
     - Both units EQUIVALENT register by register, and the flat proofs of the base, the grade and
       the grade's ECO revision PASS.
   * - loop report of ``rrb`` and ``rrb_900`` (``flow/report_loop.tcl``), project build
     - +201.7 and +173.7 ps with ideal clocks, +183.5 and +138.4 ps with propagated clocks.
   * - landing test (``.ci/run``) on 4765c57, fresh clone, empty ``HOME``
     - Green in 1,063 s beside the record run's parts; ``rrb``'s mutants 30 of 30 and 20 of 20,
       coverage 99.91% and 99.18%.

Figures against release 1.6
---------------------------

Sign-off's figures of each level (setup at SS and hold at FF over both modes, port register skew
of ``clk`` at SS, clock slew at TT, IR drop on VDD, power at TT), the loop report's worst slack
with ideal clocks, and the cells at synthesis. Release 1.6's are from ``release_1_6.rst``.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Figure, release 1.6 / 1.7
     - ``rrb``
     - ``rrb_eco``
     - ``rrb_900``
     - ``rrb_900_eco``
     - ``rrb_eco_metal``
     - ``rrb_900_eco_metal``
   * - setup (ps)
     - +58.1 / +71.0
     - +58.1 / +70.9
     - +50.5 / +57.6
     - +42.5 / +55.8
     - +58.1 / +70.7
     - +42.9 / +58.3
   * - hold (ps)
     - +16.2 / +16.7
     - +13.8 / +16.6
     - +13.7 / +11.9
     - +14.1 / +12.6
     - +13.9 / +13.4
     - +14.1 / +12.1
   * - port skew, clock slew (ps)
     - 21.5, 45.2 / 30.0, 36.0
     - 21.4, 50.5 / 30.2, 38.7
     - 20.7, 31.7 / 24.6, 36.6
     - 20.8, 38.1 / 24.7, 36.6
     - 21.2, 47.4 / 32.1, 43.4
     - 20.9, 42.3 / 24.7, 36.6
   * - IR drop VDD, power
     - 1.54%, 173.5 mW / 1.55%, 174.2 mW
     - 1.54%, 173.5 mW / 1.55%, 174.3 mW
     - 1.72%, 195.7 mW / 1.74%, 195.4 mW
     - 1.73%, 195.7 mW / 1.74%, 195.4 mW
     - 1.54%, 173.5 mW / 1.55%, 174.3 mW
     - 1.72%, 195.7 mW / 1.74%, 195.4 mW
   * - loop slack (ps)
     - +174.0 / +201.7
     - +145.4 / +197.0
     - +167.8 / +173.7
     - +112.9 / +138.5
     - +167.8 / +186.0 ps
     - +75.5 / +167.7 ps
   * - cells at synthesis
     - 39,897 / 41,436
     - 40,110 / 41,572
     - 41,772 / 42,012
     - 40,016 / 42,122
     - 40,110 / 41,572
     - 40,016 / 42,122

The port register skew rose by about 9 ps on the base and 4 ps on the grade, within its limit of
5% of the period (62.5 and 55.6 ps): the new layouts were not tuned for it. The grade's worst hold
is again the shift-mode removal check from ``hrst_n`` at the fabric reset synchronizer (+11.9 ps).
The metal-only loop of the grade, +75.5 ps in release 1.6, is +167.7 ps with the allocator's
cluster at the free count.

What failed or was not run
--------------------------

- The leaf window check fails on both metal-only levels, and with it ``make signoff``: 8 of 24 spare flops on the base and 2 on the grade stand more than 15 ps from some flop that launches into or captures from them, up to 25.2 ps (130 and 2 faults). Their neighbours' own arrivals spread over more than the window, so no leaf meets it for every flop.
  It is a listed miss (README, Open), and neither the check nor its window was changed.
- The record run's ``rrb_eco`` sign-off failed (electrical, above); the revision passed after the
  ECO stage's mend, laid out again on the moved checkout.
- ``rrb`` and ``rrb_900`` were signed off with the pressure case before the merge sweeps (the
  same layouts); their benches with the sweeps ran in the landing test (4765c57, green in 1,063 s).
- The release bars (``--release``) were not run in this release; the record run's bars were.
- ``make test-checks`` (the project checks' bad inputs) was not run in this release.
- The Murphi models ran in the project build (``make -f model/murphi/model.mk model``), not on
  the release checkout.
- The loop reports of ``rrb`` and ``rrb_900`` and every picture were made in the project build,
  whose final layouts are the release run's byte for byte, but for the ECO revisions, which were
  drawn from the release build.
- ``tb/pending`` holds one row, ``metal_leaf_window``, the leaf window check's miss with its
  figures; it was added after these runs, and sign-off's lock check passes with it.
