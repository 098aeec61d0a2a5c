First placement
===============

The first full synthesis of the RTL gave 35,597 cells, 10,897 of them
registers, and 5,258 um2 of cells beside 24,415 um2 of macros. The outline
came to 481.7 um by 120.4 um of core. The flow then ran through detailed
placement with scan flops, clock gates as instantiated, 5% derates, 10% on
the memories and 30 ps of setup uncertainty, and no timing repair.

.. list-table:: Cells by unit at the first synthesis
   :header-rows: 1
   :widths: 40 20 20

   * - Unit
     - Cells
     - Registers
   * - ``u_loop`` (context 6,541, reclaim 6,446, allocator 1,644, lookup 243)
     - 16,671
     - 2,973
   * - ``u_datapath`` (readout 4,037, write path 3,590, buffer 674, links 119)
     - 8,575
     - 3,152
   * - ``u_completion``
     - 7,465
     - 4,261
   * - ``u_ctrl``
     - 2,014
     - 507
   * - reset synchronizers and top
     - 872
     - 4
   * - total
     - 35,597
     - 10,897

Synthesis optimizes across the unit borders and then assigns the cells back
to the units, so the split is approximate. The total is 68% of the planned
52,000 cells at ``CQ_DEPTH`` 4.

Timing
------

With the first RTL the worst setup slack was -19.7 ps (TNS -31.4 ps, three
endpoints), on the loop's C1 to C2 path in ``u_loop.u_context``::

   u_loop.u_context.c1_set[2]  ->  u_loop.u_context.c2_complete[1]   -19.7 ps
   u_loop.u_context.c1_set[2]  ->  u_loop.u_context.c2_gen_ok[1]      -8.5 ps
   u_completion.g_queue[8].credit[3]  ->  u_completion.desc_entry_q[42]

The set index of C1 fans out through a chain of small inverters (slews of
130 to 240 ps) before the valid, complete and generation compares of C2.

A second run on the next revision of the RTL gave -63.7 ps (TNS -281.2 ps,
eleven endpoints):

.. list-table::
   :header-rows: 1
   :widths: 42 42 16

   * - Start
     - End
     - Slack (ps)
   * - ``u_completion.g_queue[7].count[2]``
     - ``u_completion.desc_entry_q[13]`` (and bits 2, 32)
     - -63.7
   * - ``u_loop.u_reclaim.target_epoch_q[1]``
     - ``u_loop.u_reclaim.victim_gen_q[1]`` (and bit 0)
     - -61.4
   * - ``u_loop.u_context.c3_set[1]``
     - ``u_loop.u_reclaim.epoch_count_q[*][8]``
     - -18.4
   * - ``u_loop.u_context.c1_set[2]``
     - ``u_loop.u_context.c2_gen_ok[*]``
     - -4.2

The completion path is the C5 arbitration: the queue counts and credits of
all sixteen cores select the descriptor that loads the output register,
and the select fans out to 64 data bits through a 26-load buffer. Its start
sits in the south band at (387, 12) um and its end in the north band at
(347, 113) um, so it also crosses the bank row. The reclaim path is the
victim search over the 256 contexts of the oldest epoch, from (289, 99) to
(289, 35) um across the loop cluster. These are the paths for the owners of
``rrb_completion`` and ``rrb_reclaim`` to restructure (and for the
completion, to keep its descriptor register beside the queues); the loop
itself (``rrb_context``) is within 5 ps before repair.

One round of setup repair (sizing and Vt swaps only) on the second
placement closed every endpoint, with the worst clk path at +90.8 ps in
``u_loop.u_reclaim.epoch_count_q``. The flow leaves that repair to the
step after the clock tree. SLVT cells are 8.4% of the placed cells.

Congestion
----------

A trial global route of the placement overflowed 8,252 tracks on 7,578
gcell edges, mostly on M6 (4,319) and M4 (1,921), with 5% of the die above
its capacity and the worst gcell at 137%, at (306.7, 19.4) um: the south
edge of the first bank pair east of the center, where the readout gather
turns toward the pins. The banks block M1 to M4 across the middle of the
strip, so horizontal wires between the bands and the pins run on M6 or in
the two logic bands.

The placed design drawn with its density map is ``rrb_placed.png``
(``make picture``); the committed picture is now that of the clean build of
the re-frozen RTL (commit 26166df), not of these first runs.

Not done
--------

No clock tree, timing repair or routing belongs to this run, so hold, DRC
and the sign-off drop are not judged; the memories are typical-only views,
so every figure that depends on them is an estimate.
