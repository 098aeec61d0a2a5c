Final timing repair in each mode
================================

The routed timing ECO (``flow/eco.tcl``) runs twice on the routed database, first with the
mission-mode constraints and then with ``rrb_shift.sdc``. In release 1.4 both passes lifted the
case analysis on ``scan_en`` and ``scan_mode`` to check slew and then set both to 0 before the
timing repair, so the pass read with the shift constraints repaired with mission-mode case values.
On the grade that pass added 2,489 hold buffers, and one of them, ``hold45169``, lengthened the
grade's worst mission path from ``dma_rd_ready`` to ``dma_rd_bytes[4]`` from +63.0 ps to
+28.8 ps (``spares.rst``).

Each run below was made on a copy of the release 1.4 build of both levels, on four cores.

Hold buffers of release 1.4
---------------------------

``scripts/hold_repair.py`` (``make hold-repair``, run here by hand with the same arguments) takes
three states of the database: the
router's copy after the clock slew repair (run again on a copy, which changed nothing on either
level), the copy that the shift pass keeps before it repairs, and the final database. The hold
buffers of the mission pass are those of the second state that the first lacks, and those of the
shift pass those of the final state that the second lacks. Each buffer is classified by the worst
hold path through it in the final layout at the slow and fast corners, timed as its pass timed it
(the shift pass with the shift constraints and the scan controls at 0), and that path is then
timed in each mode with the mode's own case values.

.. list-table:: Hold buffers added by each pass, release 1.4
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Check fixed
     - ``rrb`` mission
     - ``rrb`` shift
     - ``rrb_900`` mission
     - ``rrb_900`` shift
   * - chain SI pins
     - 2,172
     - 1,893
     - 2,253
     - 2,016
   * - ``scan_out``
     - 0
     - 0
     - 0
     - 0
   * - input port to register
     - 117
     - 44
     - 128
     - 82
   * - register to output port
     - 43
     - 11
     - 2
     - 27
   * - reset removal
     - 0
     - 12
     - 0
     - 4
   * - macro pins
     - 42
     - 54
     - 69
     - 83
   * - other (register to register)
     - 195
     - 405
     - 201
     - 277
   * - total
     - 2,569
     - 2,419
     - 2,653
     - 2,489

Every path in the table is timed in both modes except the reset removal checks, which only mode
``shift`` times (the removal of ``hrst_n`` and ``rst_n`` at the reset synchronizers and at one
``u_ctrl`` register), and one macro-pin path of the base's shift pass, which only mode ``func``
times. The SI and D hold checks of the scan flops exist in both modes for the timer, because the
library gives each pin an unconditional hold check beside those conditioned on ``SE``, although
the flop captures SI only in shift and D only in mission mode.

The state between the passes shows what the shift pass had to do. Timed with extracted
parasitics at both corners, the grade had exactly two endpoints below the 15 ps margin in mode
``shift``, the removal of ``hrst_n`` at ``u_fabric_reset.stage1_n`` (-26.3 ps) and
``stage2_n`` (-25.8 ps), the same two with the pass's own settings, and none in mode ``func``.
The base had three, all removal checks of ``hrst_n`` (-44.3, -18.0 and -16.0 ps). The repair
nevertheless added 2,489 and 2,419 buffers, nearly all on paths that both modes time and that the
extraction already held above the margin. In the final layout the paths through them keep 20 to
69 ps, ``hold45169``'s own at +48.9 ps (``dma_rd_ready`` to ``u_datapath.u_readout.out_ctx[2]``).
The mission pass did the same, with 2,569 and 2,653 buffers for the 208 and 155 endpoints that
the extraction had below the margin before it (195 and 142 of them SI pins, none below 0 ps).
In both passes the repair reported as many missing endpoints as the extraction shows and then
added about ten buffers for each, or a thousand for each on the shift pass. Why was not found.

Change
------

Each pass now times and repairs with its own mode's case values, which it takes from the
constraints it reads. The mission pass is unchanged and gave the same figures and
buffer counts. In the shift pass the timing repair repairs setup only, and hold is repaired by
``flow/shift_hold.tcl``: each endpoint below the margin gets a delay buffer on the branch that
feeds only the missing pins, where these are a chain's SI pins, a register's reset pin reached
from a reset port, or a ``scan_out`` port's own net, and the round is repeated until none is left.
Any other endpoint is reported and not repaired, since its delay would lengthen a mission path.

The finish stage times both modes after the clock slew repair and after each pass, one session
for each mode (``flow/mode_slack.tcl``), and ``scripts/mode_margins.py`` fails the stage when a
pass has taken the other mode's worst setup below 40 ps or its worst hold below 15 ps, lower than
it was before that pass. The margins are set once in the Makefile and passed to both passes.
Two bad cases in ``tests/cases/mode_bad`` replace one figure of the level's own stage: the shift
pass taking func setup to +22.8 ps, release 1.4's own figure on the grade (section Results), and
the mission pass taking shift hold to -60.0 ps. ``make test-checks`` must see both rejected. Its
loop over these cases, run by hand, rejected both on both levels' new figures.

The shift-mode misses are removal checks of ``hrst_n`` at the fabric reset synchronizer (and on
the base at ``u_ctrl.held_access``). At the synchronizer no shift cycle uses them, since the
synchronizers are bypassed in ``scan_mode`` (Specification, Modes, clock gating and scan). No
constraint was changed: a few buffers on the branch to these reset pins close them, and in
mission mode that branch carries only the asynchronous assertion, bounded by ``set_max_delay``.
Its paths through the new buffers keep at least +1,008 ps there (timed on the new databases,
slow and fast corners, one session a level).

Results
-------

``make gds THREADS=4 CPUS=0-3``, with and without ``LEVEL=rrb_900``, ran the finish stage alone,
in about 5 and 6 minutes. The mission passes gave the same figures and buffer counts as in release
1.4. The shift passes added 6 buffers on the base and 3 on the grade, all on the branch from
``hrst_n`` to the reset pins of ``u_fabric_reset.stage1_n`` and ``stage2_n`` (on the base also
``u_ctrl.held_access``), and
``scripts/hold_repair.py`` on the new databases counts them as reset removal checks that only mode ``shift``
times. The grade's figures from the stage (``build/rrb_900/final/modes.txt``)::

   mode func after routed: worst setup 26.1 ps, worst hold 0.9 ps
   mode shift after routed: worst setup 4384.9 ps, worst hold -26.3 ps
   mode func after mission: worst setup 44.1 ps, worst hold 17.7 ps
   mode shift after mission: worst setup 4384.9 ps, worst hold -26.3 ps
   mode func after shift: worst setup 44.1 ps, worst hold 17.7 ps
   mode shift after shift: worst setup 4384.9 ps, worst hold 17.3 ps

The same session on release 1.4's final grade database read func setup at +22.8 ps after the
shift pass, where the mission pass had left +44.1 ps, and the new check fails that pass.

.. list-table:: Release 1.4 and this change, flow figures
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (release 1.4, then now)
     - ``rrb``
     - ``rrb_900``
   * - hold buffers, mission pass
     - 2,569, 2,569
     - 2,653, 2,653
   * - hold buffers, shift pass
     - 2,419, 6
     - 2,489, 3
   * - func after both passes, ECO extraction (setup, hold, ps)
     - +61.0 and +19.0, +61.3 and +17.4
     - +22.8 and +17.7, +44.1 and +17.7
   * - shift after both passes, ECO extraction (hold, ps)
     - +19.0, +16.0
     - +17.7, +17.3
   * - final report, setup at SS (ps)
     - +37.6, +37.6
     - +28.8, +44.1
   * - final report, hold at FF (ps)
     - +19.0, +17.4
     - +17.7, +17.7
   * - ``dma_rd_ready`` into ``out_offset`` and ``dma_rd_bytes`` at SS (ps)
     - not timed
     - +28.8, +63.0
   * - placed standard cells, without fill and tap cells
     - 71,092, 68,679
     - 78,974, 76,488
   * - power at SS, vectorless, flow's final report (mW)
     - not kept
     - 109.0, 108.7

The grade's worst setup path in the final report is now the loop's free count
(``u_loop.u_alloc.free_count_q[3]``, +44.1 ps), the figure that the mission pass left, and the
paths from ``dma_rd_ready`` into ``out_offset`` and ``dma_rd_bytes`` keep +63.0 ps
(``flow/report_classes.tcl`` on the final database), their figure before the shift pass of
release 1.4. The base's worst setup path is unchanged (``u_datapath.u_readout.out_offset[4]``),
since the base's shift pass of release 1.4 had taken it only from +61.3 to +61.0 ps in the
ECO's extraction. Hold at FF on the base fell from +19.0 to +17.4 ps, the mission pass's own
figure, because the 2,419 buffers no longer add to it. The placed cell counts fell by the buffers
that the shift passes no longer add. The power figure is the sum of the report's internal,
switching and leakage parts at the slow corner, each to three digits, so it carries about 0.1 mW
of rounding. The base's release 1.4 report was overwritten before it was read.

Sign-off's timing group ran on the grade (``signoff run signoff/rrb_900.toml --only timing -j 4``,
25 minutes, its own output folder, on the final DEF that the last run of the stage wrote byte for
byte again). It gave SIGNOFF PARTIAL with its 8 timing checks passed:

.. list-table:: Grade at sign-off, timing group
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release 1.4
     - now
   * - setup (ps)
     - +34.9
     - +58.1 (func, SS)
   * - hold (ps)
     - +18.5
     - +14.3 (shift, FF)
   * - hold in mode ``func`` at FF (ps)
     - not read
     - +16.9
   * - port register skew (ps; limit 55.6)
     - 53.7
     - 53.7

The grade's setup at sign-off is now set by the mission repair's own margin. Its worst hold is
the removal of ``hrst_n`` at ``u_fabric_reset.stage1_n`` in shift mode, which the flow's
extraction reads at +17.3 ps and sign-off at +14.3 ps. It meets sign-off but not the flow's 15 ps
margin as sign-off reads it. Release 1.4's shift pass also had three buffers on that branch, two
``BUFx4`` and one ``BUFx2`` where the new pass puts three ``BUFx2``, and the flow read that path
at +27.5 ps.

What was not run: the sign-off command on the base and the rest of its checks on the grade,
``make views``, the whole of ``make test-checks``, and the ECO stages on the new base databases,
which change their start. The flow's power report is vectorless and the sign-off figure at TT on
the workload was not taken.
