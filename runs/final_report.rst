Final report: parasitics before the port budgets
================================================

The finish stage ends with a timing report of the final layout at the slow and the fast corner,
one session for each corner, on the SPEF of the flow's final extraction
(``flow/report_stage.tcl``, ``build/final/timing.rpt``). On release 1.5's base it read fast hold
as +8.4 ps at ``dma_rd_data[70]``, where the final repair's own extraction read +17.4 ps and
sign-off +16.2 ps.

Cause and fix
-------------

The port budgets of the constraints take, as they are read, the register whose clock arrival lies
nearest the mean as the reference of every port delay. The report read the constraints first and
the SPEF after them, so that register was chosen on a clock tree without wires. At the fast
corner it was ``u_completion.c4_access``, which arrives 19.8 ps after the mean once the wires are
read, and every output port lost about 20 ps of hold. Sign-off reads the parasitics first. The
report now does the same. An estimate from the placement still follows the constraints, since it
needs the clocks. The tree stage's report gave the same figures as before.

Reading one SPEF for both corners was not the cause. On the base, in a session with both
corners loaded, one ``read_spef`` and one ``read_spef -corner`` for each corner gave the same
slack to 0.01 ps, whether the constraints came before or after the SPEF. The flow's stock final
report (``flow/final_report.tcl`` is its hook) reads both corners in one session, with the port
delays that the constraints written after the tree fix, and it stays as it is (+43.1 ps setup,
+17.4 ps hold on each level).

Figures
-------

The report was run by the finish stage (``make gds``, with and without ``LEVEL=rrb_900``, on
three cores) on a copy of the release 1.5 build, after the change. Sign-off's figures are those of
``signoff run signoff/rrb.toml --only slack`` and ``signoff/rrb_900.toml`` on the same layouts,
in mission mode.

.. list-table:: Final report and sign-off, mission mode (ps)
   :header-rows: 1
   :widths: 16 22 18 18 26

   * - Level
     - Figure
     - Before
     - After
     - Sign-off
   * - ``rrb``
     - setup, slow
     - +43.1
     - +43.1
     - +58.1 (SS)
   * - ``rrb``
     - hold, slow
     - +36.9
     - +37.9
     - +32.9 (SS)
   * - ``rrb``
     - setup, fast
     - +342.6
     - +362.5
     - +357.6 (FF)
   * - ``rrb``
     - hold, fast
     - +8.4
     - +17.4
     - +16.2 (FF)
   * - ``rrb_900``
     - setup, slow
     - +43.1
     - +43.1
     - +50.5 (SS)
   * - ``rrb_900``
     - hold, slow
     - +27.5
     - +27.5
     - +33.7 (SS)
   * - ``rrb_900``
     - setup, fast
     - +297.9
     - +293.6
     - +294.3 (FF)
   * - ``rrb_900``
     - hold, fast
     - +17.4
     - +17.4
     - +16.6 (FF)

The gaps that remain come from the extraction. The same report on the base, given sign-off's
own SPEF in place of the flow's, read +58.4 ps setup and +32.8 ps hold at the slow corner and
+356.6 ps setup and +16.3 ps hold at the fast one, each within 1 ps of sign-off's figure and on
its endpoint. The port delays still take another reference register than sign-off does
(``dma_rd_data[70]`` reads +28.3 ps at the fast corner there and +57.5 ps in sign-off), but no
output port is now the worst hold path.

The finish stage wrote the same DEF and netlist as before on both levels, and the same GDS
apart from its dates.

Not changed
-----------

The final repair (``flow/eco.tcl``) and the mode check after each of its passes
(``flow/mode_slack.tcl``) also read the constraints before their parasitics, with both corners
in one session. Their port delays therefore rest on a reference register chosen without wires,
and the repair times the port paths against another register than sign-off does. Reading the
parasitics first there would change the repaired layouts of both levels, so it waits for a
release that builds them again.
