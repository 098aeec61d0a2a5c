Clock tree
==========

The tree of ``clk`` has about 11,900 register sinks and that of ``hclk``
131. The figures below are from the stage report (``report_stage.tcl``),
one corner a session, with wires estimated from the placement; arrivals
include the 5% late derate and are given against the mean arrival at the
registers of the same clock.

Macros on the register tree
---------------------------

The macros' 29 clock pins are taken off the clock net before the tree is
built (``cts_macros.tcl``) and joined to the register tree after it
(``post_cts.tcl``). Hung on the nearest ungated leaf, they arrived 25 to
78 ps after the mean at SS: a macro clock pin loads 25 fF, thirty flops'
worth, and the banks at the ends of the strip found their nearest leaf up
to 68 um away. The leaf nets also carried hold violations of up to -141 ps
into the banks' write data.

Each macro now has a clock buffer of its own at its pin, a copy of the
nearest leaf's driver fed from that driver's input, and a copy still more
than 15 ps late is fed one level higher up the same branch (at most twice).

.. list-table:: Macro clock arrival against the register mean
   :header-rows: 1
   :widths: 40 30 30

   * - Hook-up
     - SS (ps)
     - FF (ps)
   * - nearest leaf
     - +25 to +78
     - +8 to +30
   * - own buffer on the leaf's branch
     - -29 to +13
     - -23 to +14

Clock wires are estimated on M5 (``set_wire_rc -clock -layer M5``). In
the clean build the tree of ``clk`` has a latency of 500 to 534 ps at SS by
the tree builder's own count, with the largest slew at a register 46 ps.

Port registers
--------------

Port budgets count from the mean arrival, and the port registers may lie
at most 30 ps from it. The registers that the tree reaches last lie in the
north-east corner of the strip, the farthest point from the clock pin on
the west edge, and the descriptor output registers (``desc_entry_q``) are
among them.

.. list-table:: Worst port register against the mean
   :header-rows: 1
   :widths: 46 18 18 18

   * - Tree
     - SS (ps)
     - FF (ps)
     - Loop into C2 (ps)
   * - stock settings, own macro buffers
     - +45.3
     - +16.3
     - +101.6
   * - skew bounded to 20 ps
     - +59.2
     - +26.4
     - +73.7
   * - no skew on purpose
     - +74.9
     - +31.8
     - +49.3
   * - late port registers moved up their branch
     - -215.2
     - +114.0
     - +1.0
   * - stock settings, clean build 866d412, after the tree
     - +105.7
     - +42.1
     - +66.0
   * - stock settings, clean build 866d412, routed
     - +87.9
     - +34.5
     - +104.1

Bounding the tree's skew lengthened the tree by 95 ps and widened the
spread; building it without regard to the data paths did not help either,
so the spread is that of the branches, not skew spent on purpose. Moving
the late port registers onto higher nets of their branch loaded those nets
with long wires and upset the whole tree (hold -118 ps at SS), so it was
taken back. The port skew stayed open then; the later fix in ``post_cts.tcl``
(``signoff_first.rst``) brought it to 52.3 ps at SS, within the 62.5 ps allowed.

That later fix moved only the registers more than 40 ps late, onto a copy of
their leaf driver that was never measured. It was replaced by leaves of
their own for the port registers on ungated leaves, with a feed point and
sizes chosen by measured arrival (``port_skew.rst``).

Hold
----

Hold is repaired at FF with 15 ps in hand after the tree and after global
routing, and the routed ECO repairs what falls under 5 ps. The tree's hold
repair inserted 11,415 buffers in the clean build, global routing 4,678 and
the routed ECO 2,446.

The loop
--------

The worst slack of the paths into and out of the C2 decision registers of
``u_loop.u_context``, at SS:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - Layout
     - Into C2 (ps)
     - Out of C2 (ps)
   * - gather exits at 25%, after the tree
     - +93.7
     - +118.1
   * - own macro buffers, after the tree
     - +101.6
     - +115.3
   * - clean build 8039148, routed
     - +129.9
     - +91.2
   * - clean build 8039148, after the tree
     - +122.0
     - +94.3
   * - clean build 866d412, after the tree
     - +66.0
     - +118.0
   * - clean build 866d412, routed
     - +104.1
     - +135.4

Every routed layout keeps more than the 50 ps that the admission ECO
needs in the loop; after the tree the newest netlist had +66 ps before the
routing stage's repair.
