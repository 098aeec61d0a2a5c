Releases
========

Each release is a commit on main whose README first named it as that release, and the landing
test (``.ci/run`` on a fresh clone with an empty ``HOME``) is green on it. Its sign-off figures come
from a clean checkout of an earlier commit with an empty ``build/``, beside the lock of the
specification's limits.

.. list-table::
   :header-rows: 1
   :widths: 8 10 12 46 24

   * - Release
     - Commit
     - Figures from
     - Added
     - Record
   * - 1.0
     - bc4c539
     - 70fc48c
     - The base ``rrb`` and its ECO revision ``rrb_eco``, signed off.
     - ``release.rst``, ``signoff_release.txt``
   * - 1.1
     - 8cbc658
     - 59bc541
     - The bench's pipelined bus transfers, the index-bound assertions and the proofs of the
       compare points that sign-off leaves to random cycles (review D1 to D3).
     - ``release_1_1.rst``, ``signoff_release_1_1.txt``
   * - 1.2
     - 5ea6fdf
     - cd93408
     - The 900 MHz grade ``rrb_900`` as a third signed-off level.
     - ``release_1_2.rst``, ``signoff_release_1_2.txt``
   * - 1.3
     - 257a0d7
     - 379ea65
     - The grade's ECO revision ``rrb_900_eco`` as a fourth signed-off level, and the bench's
       exact periods and derived bus wait states.
     - ``release_1_3.rst``, ``signoff_release_1_3.txt``
   * - 1.4
     - 916dd44
     - 930868c
     - Spare cells in every level's layout, a short README, and bus runs that reach every end of
       each derived wait-state range, with held and ERROR transfers (review J1 to J11).
     - ``release_1_4.rst``, ``signoff_release_1_4.txt``, ``spares.rst``
   * - 1.5
     - 66b512f
     - d8cd525
     - The final timing repair in each mode's own case values, leaves of their own for the port
       registers, the loop's reserve through the repair after global routing, and the testbench
       locked.
     - ``release_1_5.rst``, ``signoff_release_1_5.txt``, ``hold_repair.rst``, ``port_skew.rst``,
       ``loop_spares.rst``
   * - 1.6
     - 0edfbff
     - b0cfa7a, b170bfa
     - The reserve-floor ECO made in metal alone from the spare cells, as the levels
       ``rrb_eco_metal`` and ``rrb_900_eco_metal`` (review K1 to K10).
     - ``release_1_6.rst``, ``signoff_release_1_6.txt``, ``metal_only.rst``
   * - 1.7
     - 3d3e03d
     - 9b8120c, 4765c57
     - The reclaim repair of review R10 (an epoch advance merges the oldest epoch, and a set
       refused before gives up its older way), every level laid out again from it, the size
       check's bar stated as 78,000 cells, and eight gaps of the specification closed.
     - ``release_1_7.rst``, ``signoff_release_1_7.txt``

Each record gives the commands run on the release checkout, their outcomes and what the release
closed. The pictures of the routed levels are in ``release_1_3.rst``; the files show release 1.7's layouts. The metal-only layouts are drawn in ``rrb_eco_metal_routed.png`` and ``rrb_900_eco_metal_routed.png``.
