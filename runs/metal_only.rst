Metal-only revisions
====================

The reserve-floor ECO was made a second time, in metal alone, on the final layouts of ``rrb``
and ``rrb_900`` as the levels ``rrb_eco_metal`` and ``rrb_900_eco_metal`` (Reserve floor ECO,
Metal-only revisions). The runs below were made in the project's build folder, whose base
layouts are byte for byte those of release 1.5. ``make metal-layout`` (with ``LEVEL=rrb_900`` on
the grade) runs the stage twice, with its timing sessions, checks, equivalence proof, scan shift
and loop report. A pass took about 5 minutes at four threads in run 10.

Attempts
--------

Each row is a run of the stage on both levels. Setup and hold are those of the stage's own
sessions, one corner each, on its extraction. Sign-off reads its own (last rows). Runs 1 to 9
were made on the stage as it stood at commits 6bde4de to e55c545 and on working copies between
them, run 10 on commit 7f67528.

.. list-table::
   :header-rows: 1
   :widths: 4 44 16 16 20

   * - Run
     - Change
     - Setup, base / grade (ps)
     - Hold, base / grade (ps)
     - What the paths showed
   * - 1
     - first form: area mapping without AO32, joined inputs, flops first
     - -318.4 / +8.5
     - +9.4 / +15.4
     - the floor compare zigzagged between five clusters, one of them 130 um away
   * - 2
     - the accept term's cone first, its registers timed late in the mapping
     - -375.6 / -45.7
     - +8.8 / +15.4
     - the gate on ``found`` was drawn halfway to ``found``'s driver, 175 um from the loads
   * - 3
     - a repeater (BUFx4 of a loop cluster) on ``found``, the accept term's registers placed by
       what they feed
     - +43.1 / +8.1
     - +9.2 / +15.4
     - the grade's reclaim unit lost 35 ps: eight spare inputs hung on the core reset tree's
       root, an AO22x1 that drives only the tree
   * - 4, 5
     - base nets read from the branch of their repeater tree nearest the spare, the root only
       where it drives logic; the sessions read the SPEF before the constraints
     - +43.1 / -1.9
     - +15.3 / +15.3
     - the grade's accept term ended in an x1 inverter 37 um from its loads
   * - 6, 7
     - the accept term's last gates on a loop cluster's SLVT cell within 30 um; gates left
       without loads kept out of the repeater trees
     - +43.1 / +24.1
     - +15.4 / +15.4
     - sign-off: 48 pins over the slew limit and a spare flop's output over its load limit
       on the grade, four port buffers that were AO21 gates with joined inputs
   * - 8
     - a spare flop joins its chain after the flop of its leaf that adds the least wire, in front
       of its chain hop's repeater; port buffers are buffers
     - +43.1 / +24.1
     - +15.6 / +15.4
     - sign-off: 42 pins over the slew limit on each level, on nets that the cones read from
       far away (flops' outputs, a select net across four clusters)
   * - 9
     - the stage runs twice; nets within a tenth of the slew limit in the first layout reach
       their far cone cells through a spare buffer beside the driver (4 on the base, 8 on the
       grade)
     - +43.1 / +24.1
     - +15.3 / +15.4
     - sign-off electrical, slack and frozen pass on both; the equivalence proofs found the
       grade's ring memory write data different: the spare flop had taken the input of a
       chain buffer that also fed mission logic
   * - 10
     - a chain repeater is kept in front of a spare only where it carries nothing but the chain
     - +43.1 / +24.2
     - +15.3 / +15.3
     - both proofs pass; the layout of commit 7f67528, judged below

The base's tenth layout is the ninth's, since none of its chain repeaters fed mission logic.

What the stage changed
----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``rrb_eco_metal``
     - ``rrb_900_eco_metal``
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - spares used (flops), farthest from its cone
     - 195 (24), 80.3 um
     - 192 (24), 77.3 um
   * - spares over 50 um from their cone, with joined inputs
     - 31, 43
     - 21, 30
   * - repeaters from the first layout's near-limit nets
     - 4
     - 8
   * - base pins moved (cone, chain)
     - 18 cone pins, 9 chain hops
     - 18 cone pins, 12 chain hops
   * - gates left without loads, kept with every pin
     - 20
     - 19
   * - nets routed again (stage; sign-off's count)
     - 381 (395)
     - 385 (696)
   * - spares left for a later change
     - 647
     - 650
   * - spare flops within 15 ps of every neighbour at both corners
     - 8 of 24 (worst 34.5 ps)
     - 11 of 24 (worst 34.3 ps)
   * - GDS layers that differ from the base
     - M2 to M7, V1 to V6
     - M2 to M7, V1 to V6

The spares by function and cluster are in the stage's record (``record.json`` of the stage
folder) and its summary (``spares.txt``):

.. code-block:: text

   rrb_eco_metal
   spares used by function: ao21 12, ao22 26, ao32 7, aoi22 15, buf 12, buf4 1, flop 24, inv 37, nand2 24, nor2 27, oai22 10
   spares used by cluster: alloc 4, bus 72, loop0 1, north0 10, north1 10, pair0 10, pair1 14, pair2 6, readout0 3, settings 63, south0 2
   spares left: 647 (ao21 30, ao22 64, ao32 35, aoi22 35, buf 72, buf4 3, fastao21 4, fastnand2 4, flop 116, inv 89, nand2 60, nor2 57, oai22 36, xnor2 42)
   rrb_900_eco_metal
   spares used by function: ao21 13, ao22 26, ao32 9, aoi22 11, buf 16, fastnand2 1, flop 24, inv 41, nand2 21, nor2 25, oai22 5
   spares used by cluster: bus 69, loop0 18, loop1 25, north0 6, north1 11, north2 15, pair0 2, pair1 5, pair2 7, settings 31, south1 2, south3 1
   spares left: 650 (ao21 29, ao22 64, ao32 33, aoi22 39, buf 68, buf4 4, fastao21 4, fastnand2 3, flop 116, inv 85, nand2 63, nor2 59, oai22 41, xnor2 42)

Timing
------

The sign-off figures are those of the record run on a clean checkout of 71e9eeb (below), the
stage's and the loop report's those of run 10.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure (ps)
     - ``rrb_eco_metal``
     - ``rrb_eco``
     - ``rrb_900_eco_metal``
     - ``rrb_900_eco``
   * - setup at SS, sign-off
     - +58.1
     - +58.1
     - +42.9
     - +42.5
   * - hold at FF, sign-off
     - +13.9
     - +13.8
     - +14.1
     - +14.1
   * - setup at SS, stage session (its base before)
     - +43.1 (+43.1)
     - 
     - +24.2 (+43.1)
     - 
   * - hold at FF, stage session (its base before)
     - +15.3 (+17.0)
     - 
     - +15.3 (+15.6)
     - 
   * - loop, ideal clocks
     - +167.8
     - +145.4
     - +75.5
     - +112.9
   * - loop, propagated clocks
     - +159.8
     - +139.5
     - +29.4
     - +69.7

The all-layer revisions' figures are those of release 1.5. On the base the metal-only change sets
neither the worst setup nor the worst hold path. On the grade the worst setup path through spares
is the accept term into ``u_loop.u_alloc.pf_count_q[4]`` (+24.2 ps in the stage's session): the
floor compare sits on the loop clusters' x1 cells beside the allocator, and its last gate is an
AO22 whose inverted output runs to a second load 37 um away. The grade's propagated loop is lower
than the all-layer revision's for the same reason, and its ideal figure keeps the plan's 50 ps.

The grade's other sign-off figures against its all-layer revision: port register skew 20.9 ps
(20.8), clock slew at TT 42.3 ps (38.1), IR drop 1.72% (1.73%), power 195.72 mW (195.70). The
clock slew is higher because each spare flop hangs on its leaf at the cluster's place: up to
47.5 um (grade) and 56.2 um (base) from the leaf's buffer, whose other sinks stand within 5 to
18 um of it, where the all-layer stage placed its new flops beside them (run 10). The release
1.6 record gives the base's and the causes of every other difference.

The leaf window
---------------

Each spare flop takes the leaf, among up to 12 of the nearest candidate flops' leaves, with the
least arrival gap to its neighbours. The hclk flops of the fabric register stand within 4.4 ps of
their neighbours on both levels. The floor's core copy (``u_ctrl.floor_q``) launches into the
allocator's copy and is loaded from the command register, the reset synchronizer and the link's
valid flag, whose arrivals spread 35 ps among themselves at SS. The allocator's copy feeds the
accept term and through it 28 loop registers (``c3_*``, ``pf_count_q``, ``free_count_q`` and
others), whose arrivals spread 34 ps. No leaf can be within 15 ps of flops that stand 34 ps
apart, so these flops miss the window by construction, not by the choice of leaf. Sign-off hold
and setup pass on both levels with them.

Checks
------

Run on the layouts of commit 7f67528 in the project build:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Check
     - Result
   * - the stage's check (``make metal-check-layout``)
     - no fault but the leaf windows above: every changed instance a spare of the plan or a
       recorded base pin, no cell added, removed or moved, the chains traced with every spare
       flop after its recorded flop and none after a synchronizer's first stage, and the
       ``[frozen]`` exceptions equal to the spare flops on leaves
   * - its bad inputs (``make metal-test-checks``)
     - 3 of 3 rejected on each level: a base cell in a spare's place, an hclk flop moved 25 ps
       out of its window, a spare after ``u_ctrl.u_link.u_req_sync.stage1``
   * - equivalence with the patched RTL (``make metal-equiv``)
     - EQUIVALENT on both levels, with the spare flops paired by the registers they hold
   * - scan shift through every chain with the stage's record
     - PASS on both levels
   * - sign-off, grade, whole
     - 29 passed; the record check failed for want of a ``runs/signoff.csv`` row
   * - sign-off, base, slack, electrical and frozen
     - passed; the rest was not run in the project build
   * - floorplan checks with the used spares as live cells (``make metal-check-floorplan``)
     - 0 faults on each level; the spare counts per cluster still hold every spare

The views of both levels (``make views-metal`` and ``views-900-metal``) were written in the
project build: every LEF pin equals the base's (901 of 901), and each mode's hand-off SDC times
the layout as its constraints do. Not run in the project build: the base's whole sign-off.

In the project build, the two flow commits merged in this release (the loop reserve read from
the constraints, the final report's read order) reran the grade's stages from placement and the
base's tree stage; the final DEFs and netlists of ``rrb`` and ``rrb_900`` there are byte for
byte those of the release 1.5 build (``cmp``).

Record run on a clean checkout
------------------------------

``make signoff THREADS=8 CPUS=0-11 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` ran on a clean
checkout of commit 71e9eeb beside the lock, with ``build/`` linked to an empty folder, in 2 h
15 min. Its verdict lines:

.. code-block:: text

   SIGNOFF PASS rrb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rrb_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rrb_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rrb_900_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rrb_eco_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rrb_900_eco_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The final DEFs and netlists of ``rrb`` and ``rrb_900`` and the DEFs of both all-layer ECO
revisions are byte for byte those of the release 1.5 build, and the two metal-only DEFs those of
the project build above (``cmp`` and ``md5sum``). Every project check of the six levels passed but
the metal-only stage's check on both levels, which fails on the leaf window alone, so the target
exited 2. The base's metal-only figures that the project build did not give: port register skew
21.2 ps (``rrb_eco`` 21.4), clock slew at TT 47.4 ps (50.5), IR drop 1.54% (1.54%), power
173.50 mW (173.49). ``runs/signoff.csv`` took the figures of the two new levels.

On the same checkout after the record run: ``make frozen-netlist`` and ``eco-frozen-netlist``
(both levels) gave byte-equal netlists, ``make prove-counters`` passed (units EQUIVALENT, the
three flat proofs PASS), and ``make test-checks`` rejected all 24 bad inputs, the three metal-only
cases on each level among them. ``make views`` was not run on the clean checkout.
