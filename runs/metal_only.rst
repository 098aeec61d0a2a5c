Metal-only revisions
====================

The reserve-floor ECO was made a second time, in metal alone, on the final layouts of ``rrb``
and ``rrb_900`` as the levels ``rrb_eco_metal`` and ``rrb_900_eco_metal`` (Reserve floor ECO,
Metal-only revisions). The runs below were made in the project's build folder, whose base
layouts are byte for byte those of release 1.5. ``make metal-layout`` runs the stage twice on
each level, with its timing sessions, checks, equivalence proof, scan shift and loop report.
The stage took about 5 minutes a pass at four threads.

Attempts
--------

Each row is a run of the stage on both levels. Setup and hold are those of the stage's own
sessions, one corner each, on its extraction. Sign-off reads its own (last rows).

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
     - see below
     - see below
     - see below
