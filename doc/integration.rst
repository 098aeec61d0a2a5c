Integration notes
=================

Hautmont-RRB sits between the transport receive engine of one 200G port, the host DMA engine and
the queue manager, with its registers on the fabric's AHB-Lite bus. The NIC carries two instances,
one per port. Each instance is a flat hard block with its ingress pins over the centre of the north
edge, its readout, descriptor and credit pins below the centre of the south edge, and its AHB,
clock, reset and scan pins on the west edge.

Clocks and resets
-----------------

``clk`` runs at 800 MHz and ``hclk`` at 500 MHz. They are asynchronous to each other and need no
phase relation. Both must run whenever either reset is asserted.

``rst_n`` resets the core domain. Its domain includes the block's side of the three core-clock
interfaces: the transport's receive output, the DMA readout and the queue manager's credit state
for this port must be reset together with ``rst_n``. The block drops a partly received packet, a
readout in progress and every credit, so a neighbour that keeps its state across the reset loses
step with the block. After a core reset the block reloads the credits from CREDITS and the queue
manager starts again from that count. The block's ready and valid outputs fall at the first
``clk`` edge after ``rst_n`` falls, so the neighbours, reset by the same ``rst_n``, must present
no transfer while it is low.

``hrst_n`` resets the fabric domain and is tied to the bus reset of the AHB-Lite fabric.

Both resets are active low and asserted asynchronously. Each is synchronized inside the block and
released two edges of its clock after the pin rises. Each must be held for its minimum length in
cycles of both clocks (Specification, Clocks and resets). The two resets may be asserted and
released in any order. In mode ``shift`` (``scan_mode`` high) the synchronizers are bypassed and
the resets act directly from the pins.

Port budgets
------------

The budgets are external delays within the clock period, counted from the mean clock arrival at
the port registers, so the clock insertion delay cancels. The last column is the period left inside
the block after the 30 ps setup uncertainty. The port registers stand within 32.2 ps of that mean
at SS on every level of release 1.7 (sign-off's port register skew). Those on ungated clock
branches have leaves of their own, and a later change must not load those leaves (Floorplan, Port
registers).

.. list-table::
   :header-rows: 1
   :widths: 30 15 15 15 25

   * - Interface
     - Edge
     - Clock
     - External delay
     - Left inside
   * - ingress metadata and payload
     - north
     - ``clk``
     - 500 ps
     - 720 ps
   * - readout request and data
     - south
     - ``clk``
     - 550 ps
     - 670 ps
   * - descriptor and credits
     - south
     - ``clk``
     - 650 ps
     - 570 ps
   * - AHB-Lite
     - west
     - ``hclk``
     - 1.0 ns
     - 970 ps

Every ready and valid output leaves a flop near its pin and every input enters one. The block adds
no combinational path from an input to an output.

Scan and modes
--------------

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - Mode
     - ``scan_en``
     - ``scan_mode``
     - Use
   * - ``func``
     - 0
     - 0
     - mission mode, ``clk`` 1.25 ns and ``hclk`` 2.0 ns
   * - ``shift``
     - 1
     - 1
     - scan shift, both clocks at 10 ns

There are 8 chains, from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 are clocked by ``clk``
and chain 7 by ``hclk``. A shift leaves the buffer, the register files and the steering table as
they were, because ``scan_en`` holds every macro enable off. ``scan_en`` and ``scan_mode`` must be
tied or driven to 0 in mission mode.

Hand-off views
--------------

``make views`` writes the views of each revision into ``build/views/base`` and
``build/views/eco``, and those of the 900 MHz grade and its ECO revision into
``build/views/rrb_900`` and ``build/views/rrb_900_eco``. The constraints
come as one SDC for each mode. Each file stands alone: it sources nothing, its times are plain
numbers in ps, and the port delays count from the clock arrival at one named register clock pin of
the hand-off netlist, the register nearest the mean arrival of that clock's tree, which is how
the block was closed. ``make views`` times the routed block at the slow corner under each hand-off
SDC and under the mode's own constraints, and fails unless the worst slacks agree.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Use
   * - ``rrb.gds``, ``rrb.lef``
     - layout and abstract
   * - ``rrb.v``
     - netlist without fill and tap cells, for flat timing and gate-level simulation
   * - ``rrb_func.sdc``
     - mission mode (``scan_en`` and ``scan_mode`` at 0), read for flat timing of the block
       inside the top and for the port budgets
   * - ``rrb_shift.sdc``
     - scan shift (``scan_en`` and ``scan_mode`` at 1, both clocks at 10 ns), read for flat
       timing of the top's shift mode
   * - ``rrb_slow.spef``, ``rrb_typical.spef``, ``rrb_fast.spef``
     - parasitics at each corner
   * - ``rrb_slow.lib``, ``rrb_typical.lib``, ``rrb_fast.lib``
     - timing models of mission mode, each written in a session of its own from the mission-mode
       constraints without ``set_driving_cell``

The timing models cover mission mode only. Shift mode is timed flat, from the netlist, the SPEF
and ``rrb_shift.sdc``.

Spare cells
-----------

Every level's layout holds 850 spare cells and 207 tie cells in 31 clusters for a later change
in metal only (Floorplan, Spare cells). Their names start with ``spare_``, their inputs are tied
low and their outputs are open, so they take no part in the function, the timing or the scan
chains. The spare flops are the block's only registers without a clock. On the metal-only
revisions the spares that the change uses are live cells of the function, the timing and the
chains, and the stage's record names them. The netlist view holds
them, and the LEF pins are the same as before them (``make views`` compares every level's pins
with the base's). A top-level flow must keep them:
no dead-logic removal on the block's netlist, and no repair of the tie nets.

Revisions
---------

The block comes in two revisions with the same ports, outline, pins, macros, power grid and clock
tree. The ECO revision adds the reserve floor: a continuing packet is admitted down to the floor
in THRESH[15:8] while first packets keep the threshold (Specification, ECO revision). It is the
base's routed layout with 206 cells added and 23 removed and no cell moved (release 1.7, commit
4765c57), built by ``make eco-layout`` from the base's database.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Base revision
     - ECO revision
   * - Views (``make views``)
     - ``build/views/base``
     - ``build/views/eco``
   * - THRESH[15:8] on read
     - always 0xFF
     - the floor as written, 0xFF after ``hrst_n``
   * - THRESH[15:8] on write
     - ignored; software must write 0xFF
     - the floor; 0 switches it off, and 0xFF or any value of T or more gives the base rule
   * - Registers added
     - none
     - ``u_ctrl.reg_floor`` (``hclk``), ``u_ctrl.floor_q`` and ``u_loop.u_alloc.floor_q``
       (``clk``), 24 flops in scan chains 1, 5 and 7
   * - Scan chain lengths
     - 1,809 or 1,810 (chains 0 to 6), 129 (chain 7)
     - chain 1 has 1,813, chain 5 has 1,821 and chain 7 has 137

Software for either revision writes THRESH[15:8] as 0xFF, or as 0, unless it means to set a
floor on the ECO revision. Software that writes the register back as it read it keeps the base
behaviour on both. A floor takes effect with the threshold written in the same transfer, and
software that lowers the floor below T should expect reclaims to go on taking the oldest
incomplete messages while F stays below T. Software can tell the revisions apart by writing
THRESH with a floor below 0xFF and reading it back: the base revision returns 0xFF.

Metal-only revisions
~~~~~~~~~~~~~~~~~~~~

``rrb_eco_metal`` and ``rrb_900_eco_metal`` make the same change in metal alone, from the spare
cells of the final layouts of ``rrb`` and ``rrb_900``: every cell keeps its master and place, fill
included, and only wires and vias change (Reserve floor ECO, Metal-only revisions). They behave
as the ECO revisions at the registers and ports. Their views come from ``make views`` into
``build/views/eco_metal`` and ``build/views/rrb_900_eco_metal``, with the base's LEF pins.

The masks that the change costs are the layers in which each revision's GDS differs from its
base's, from an XOR of each layer over the whole block (``make metal-masks``, which fails if a
layer other than metal or via differs):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Revision
     - Layers that differ from the base layout
   * - ``rrb_eco_metal``
     - M2 to M7 and V1 to V6 (GDS layers 20, 21, 25, 30, 35, 40, 45, 50, 55, 60, 65 and 70,
       datatype 0)
   * - ``rrb_900_eco_metal``
     - M2 to M7 and V1 to V6 (the same twelve layers)

Every other layer is the base's, M1, V0, the front-end layers, M8, M9, V7, V8 and the pin and
label datatypes among them. The figures are those of the release 1.7 record
(``runs/release_1_7.rst``), from the runs of commit 4765c57.

The chains grow by the spare flops that the change takes: on ``rrb_eco_metal`` chain 1 holds
1,817 flops, chain 5 1,817 and chain 7 137; on ``rrb_900_eco_metal`` chain 1 holds 1,816,
chain 5 1,818 and chain 7 137. The spare flops keep their ``spare_`` names in the
netlist, and the record of the stage names the register that each one holds. 660 (base) and
676 (grade) spares are left for a later change.

900 MHz grade
-------------

The grade ``rrb_900`` is the base revision's function with the core clock at 900 MHz (1.111 ns),
for a port of 230.4 Gb/s. It keeps the base's ports, outline, pins, macros and power grid, so its
LEF swaps for the base's: every pin has the same position, side, layer and shape, and
``make views`` fails if one differs. Its netlist, placement and clock tree are its own, built
from the same RTL against its own constraints, so its Liberty, SPEF and netlist views are not the
base's. The grade behaves as the base revision at the registers, and its ECO revision
``rrb_900_eco`` as the base's ECO revision, with the reserve floor in THRESH[15:8]. That revision
is the grade's routed layout with 224 cells added and 16 removed and no cell moved (release 1.7,
commit 4765c57), built by ``make eco-layout LEVEL=rrb_900`` from the grade's database. Its LEF
swaps for the base's too, and its timing model adds the arcs of ``ahb_hwdata[15:8]``, which the
grade leaves unread.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Base revision
     - 900 MHz grade
   * - Core clock ``clk``
     - 1.25 ns
     - 1.111 ns
   * - Ingress, readout, queue manager budgets (mission mode)
     - 500, 550 and 650 ps
     - 445, 489 and 578 ps (40, 44 and 52% of the period)
   * - Fabric clock, bus budget, shift mode
     - 2.0 ns, 1.0 ns, 10 ns
     - the same
   * - Views (``make views``)
     - ``build/views/base``
     - ``build/views/rrb_900``, and ``build/views/rrb_900_eco`` for its ECO revision
   * - Scan chain lengths of the ECO revision
     - chain 1 has 1,813, chain 5 has 1,821 and chain 7 has 137
     - chain 1 has 1,819, chain 5 has 1,815 and chain 7 has 137

The neighbouring blocks of the grade must meet the same share of the period as the base's. The
wait states of a core-side bus access follow the core clock (Interface, Transfers in sequence).

Software start-up
-----------------

After power-up both resets are asserted. Software then does the following:

1. Poll STATUS until it reads 0x3 (settings delivered and free list filled). A read whose address
   phase comes before the fabric leaves reset returns 0 and is simply repeated.
2. Write every STEER entry that a connection can hash to. The table has undefined content after
   power-up and keeps its content through either reset.
3. Write CREDITS with the initial credit count per core, which must match the queue manager.
4. Write THRESH with the threshold in [7:0] (range in the Specification, Admission and reclaim)
   and 0xFF in [15:8].
5. Write CTRL with enable set.

The credit counters load at the first settings transfer with enable set after ``rst_n``. After a
core reset alone the registers keep their values and are sent again, so the credits reload and
ingress restarts without software. After a fabric reset alone enable is 0 and steps 3 to 5 must be
repeated. A new CREDITS value takes effect only at the next ``rst_n``.

What the integrator must not do
-------------------------------

- Replay a delivered message. A packet that arrives after its message was read out starts a new
  message, which holds a context and segments until it is reclaimed.
- Change the readout handle between the descriptor and the request. The block checks the context
  and generation but uses the tail and length as given, and a wrong tail or length reads and frees
  segments of another message.
- Hold back a metadata word until its payload beats are taken. Payload may lead or follow its
  metadata word, but the block takes at most two beats ahead of their packet's decision, so the
  metadata word must not wait for them.
- Withhold the payload of an accepted metadata word. Every metadata word, refused or malformed
  ones included, must be followed by ceil(payload length / 32) beats. The readout and the reclaim
  wait for a segment to land.
- Return more credits than descriptors received, or return credits before the first enable. Such
  returns are counted as errors and dropped.
- Program CREDITS to 0, which stops every descriptor.
- Write THRESH[15:8] with anything but 0xFF on the base revision. The ECO revision takes the field
  as the reserve floor (section Revisions).
- Reset the block without resetting its neighbours in the same domain, or shorten either reset
  below its minimum length.
- Depend on a narrow access. Every access is a 32-bit word access whatever ``ahb_hsize`` says.

Estimated figures
-----------------

The ASAP7 memory macros come with typical timing and power views only. Every figure that depends
on them is an estimate:

- setup and hold slack on every path that starts or ends at a macro pin, the loop included, at
  both the slow and the fast corner
- the hold fixes at the register-file inputs near the loop
- macro power, taken as 5 mW per 256x128 macro and 2 mW per smaller macro, and the static IR
  drop that rests on it
- the power of the block in the sustained workload
