Port register skew
==================

Port budgets count from the mean clock arrival at the ``clk`` registers, and every register on a
port path must stand within 5% of the period of that mean at every corner (55.6 ps on the grade,
62.5 ps on the base). In release 1.4 the grade's latest port register stood 53.7 ps after the mean
at sign-off (``u_completion.desc_entry_q[8]``), 1.9 ps inside its limit, against 34.8 ps in
release 1.3. This record covers the designed clock structure that replaced the tree builder's
placement of the port registers, and the attempts that led to it.

Cause
-----

The port registers hung on whatever leaf the tree builder gave them. The tree of ``clk`` enters
on the west edge and its leaves reach the registers over a spread of about 100 ps at SS, the
latest in the far north-east corner, where the descriptor output registers (``desc_entry_q``)
stand. Every new placement gave those registers other leaves, so their arrival moved by 20 ps from
one build to the next. After the tree the flow moved port registers that arrived more than 40 ps
late onto a copy of their leaf driver fed from the first net up the branch whose driver output
came 30 ps before the mean. The copy was never measured. On the grade's release 1.4 tree it was
fed from ``clknet_8_23_0_clk`` and still put 13 registers 54.5 ps after the mean, because one level
of that branch (a ``BUFx2`` driving a long wire) is worth 110 ps. Registers of that group were the
latest port registers at every stage up to sign-off.

A query of the grade's release 1.4 database after the tree (SS, placement parasitics) found 1,022
port registers on ``clk``. 779 of them sit behind clock gates (770 are the ingress payload input
registers and the readout data registers) and lay within -14.9 and +7.9 ps of the mean. The other 243 sit on ungated leaves and lay within -13.3 and +54.5 ps.

Structure
---------

The port registers on ungated leaves now get leaves of their own (``flow/post_cts.tcl``, described
in the plan under Floorplan, Port registers). They are found by query, the fan-out of each input
and the fan-in of each output, grouped by interface and then by neighbourhood (at most 16
registers within 30 um). Each group gets a new leaf driver at its centre, fed from a net on the
branch above its nearest old leaf. The feed point and the sizes are chosen by the arrival that
the timer measures at the group's registers with placement parasitics, nearest the mean. A
group more than 15 ps off with one stage is tried with one and then two trunk buffers in series
beside the feed point's driver. Feed points are refused when they delay their net's other loads
by more than 5 ps, give a register more than 60 ps of clock slew at SS, or lie more than 100 um
from the group. A group that nothing improves keeps its old leaves.

On the grade the final structure has 31 new leaves and 13 trunk buffers, and 23 registers in six
groups stayed on their old leaves. On the base it has 31 new leaves and 8 trunk buffers, and 12
registers in four groups stayed.

Attempts
--------

Each attempt ran the grade's ``make cts`` from the release 1.4 placement (the figures are the
stage report, ``flow/report_stage.tcl``, with placement parasitics) and, where stated, the flow to
GDS. Logs are kept outside the repository.

.. list-table:: Grade, worst port register against the mean, setup at SS and hold at FF (ps)
   :header-rows: 1
   :widths: 34 16 12 12 12 14

   * - Attempt
     - Stage
     - Port SS
     - Port FF
     - Setup
     - Hold
   * - release 1.4 (move of late registers)
     - after the tree
     - +54.5
     - +16.4
     - +13.0
     - +10.9
   * - own leaves, one stage
     - after the tree
     - +208.1
     - +108.4
     - +7.0
     - +6.3
   * - same, clock gates excluded, guards, inverters
     - after the tree
     - +92.8
     - +33.3
     - +14.4
     - +1.4
   * - one trunk buffer, its size swept
     - after the tree
     - +46.6
     - -15.5
     - +21.7
     - +14.5
   * - wider sizing, slew bound 60 ps
     - after the tree
     - -43.1
     - -24.9
     - +26.7
     - +9.6
   * - two trunk buffers
     - after the tree
     - +25.2
     - +13.4
     - +35.8
     - +1.3
   * - two trunk buffers
     - final layout
     - -52.9
     - -21.5
     - +39.4
     - +18.4
   * - feed points within 100 um (kept)
     - after the tree
     - +25.1
     - +13.4
     - +16.4
     - +13.2
   * - feed points within 100 um (kept)
     - final layout
     - -22.8
     - -13.5
     - -19.0
     - +18.3

The first attempt took a clock gate for a port register: the fan-in of the readout outputs
returns the gate ahead of ``dma_rd_data``, and its whole gated branch was moved, 208 ps late.
Two single registers of the ingress payload were also fed from a level-4 trunk net, 240 ps early,
because nothing bounded the search or the harm done to the net's other loads. Cells that drive a
clock net are now left out of the query, and a feed point that delays its net's other loads by
more than 5 ps is refused.

With one stage the north-east descriptor groups could not come nearer than +43 ps: the net above
``clknet_8_23_0_clk`` arrives 113 ps earlier. One trunk buffer, and then a sweep of its size, left
them between +29 and +49 ps. Sizing every point that arrived up to 100 ps early as well, with the
slew bound raised from 45 to 60 ps at SS, overshot to -43.1 ps. Two trunk buffers in series fill
that gap, and after the tree every port register lay within 25.2 ps of the mean.

That build was taken to GDS and its 13-register descriptor group arrived 52.9 ps early on the
final layout. Its feed point was the clock root itself, 390 um away on the west edge: the
estimate of that wire after the tree was slower than the routed clock layers. Feed points are
now bounded to 100 um from their group, so that each new branch is as short as the tree's own
and moves with it from estimate to routing. The same group is now fed from
``clknet_7_23_0_clk`` through two trunk buffers.

Results
-------

Sign-off gives the port skew as the largest distance from the mean, and the flow's final report
gives the signed offset of the worst register. Figures are in ps, setup at SS and hold at FF.

.. list-table:: Port register skew, setup and hold by level
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Level and source
     - Port SS
     - Port FF
     - Setup SS
     - Hold FF
     - Run
   * - grade, release 1.4, sign-off
     - 53.7
     - not recorded
     - +34.9
     - +18.5
     - release 1.4
   * - grade, release 1.4, flow's final report
     - +59.2
     - +20.6
     - +28.8
     - +17.7
     - release 1.4
   * - grade, flow's final report
     - -22.8
     - -13.5
     - -19.0
     - +18.3
     - this change
   * - grade, sign-off
     - 21.8
     - 11.5
     - -8.0
     - +18.0
     - this change
   * - base, release 1.4, sign-off
     - 36.6
     - not recorded
     - +73.6
     - +18.0
     - release 1.4
   * - base, release 1.4, flow's final report
     - +43.9
     - +20.6
     - +37.6
     - +19.0
     - release 1.4
   * - base, flow's final report
     - -18.2
     - +22.5
     - +17.7
     - +12.3
     - this change
   * - base, sign-off
     - 20.7
     - 24.9
     - +44.0
     - +18.3
     - this change

Both levels now stay under 40 ps at every corner at sign-off. The worst port register of the
grade is a readout data register behind a clock gate (``dma_rd_data[238]``, 21.8 ps before the
mean at SS), and that of the base one on a new leaf (``u_datapath.u_readout.sk_valid[1]``,
24.9 ps after the mean at FF). Clock slew at TT is 31.3 ps on the grade and 46.7 ps on the base,
against 60 ps. These lines are from the sign-off runs' clocks check:

.. code-block:: text

   port_skew/func/SS/clk: 0.021768 ns (at most 0.05555), u_datapath.u_readout.dma_rd_data[238]$_DFF_P_/CLK at 0.4527, mean 0.4745; 0 of 1020 port registers over
   port_skew/func/FF/clk: 0.02493 ns (at most 0.0625), u_datapath.u_readout.sk_valid[1]$_SDFFE_PP0P_/CLK at 0.2908, mean 0.2658; 0 of 1018 port registers over

The first is the grade's, the second the base's. The sign-off runs were
``signoff run signoff/rrb_900.toml --only timing`` and ``signoff run signoff/rrb.toml --only
timing``, each at two jobs on the build of commit a7c41fb.

Setup
-----

The port registers now capture and launch at the mean, where the budgets place them, so the
input paths lost the time that a late leaf used to lend them. Hold held at both levels. Setup
fell on input paths, because these were the paths that hold repair had padded most.

- Base. Sign-off's worst setup path is ``dma_rd_ready`` into ``u_datapath.u_readout.dma_rd_error``
  at +44.0 ps (release 1.4 +73.6 ps on another path). Its capture register stands on a new leaf
  at the mean. The path keeps more than the flow's 40 ps margin.
- Grade. Sign-off's worst setup path is ``dma_req_valid`` into
  ``u_datapath.u_readout.rq_ctx[5]`` at -8.0 ps, and seven endpoints of the readout request miss
  by 28.3 ps in all. The capture register stands 1.3 ps after the mean on the final layout. The
  path carries twelve hold buffers. Four of them (``hold43180``, ``hold43213``, ``hold45388`` and
  ``hold45404``, 107 ps at SS together) lie in the index range of the last 2,456 hold buffers of
  the netlist, the count that the routed repair's shift-mode pass reports, so they come from that
  pass, which repairs with the mission's case values. The mission-mode pass had left the grade at
  +44.1 ps.

The grade's setup therefore stands or falls with the shift-mode pass of the routed repair.
Without its buffers the path keeps about +99 ps by the report's arithmetic (not rerun).

Not run
-------

The ECO revisions (``rrb_eco``, ``rrb_900_eco``) were not rebuilt on the new trees and their port
skew is not measured. Only sign-off's timing group ran (``--only timing``), not a whole sign-off.
The port registers behind clock gates keep the tree builder's placement; the structure does not
cover them, and their offset (within 23 ps on both final layouts) is measured, not designed.
