Floorplan
=========

The block is a 4:1 strip between the transport engine (north) and the DMA
engine and queue manager (south). The sixteen buffer banks stand in one row
across the middle of the strip, the seven loop macros are packed at its
center, and the logic fills a band north of the banks (ingress registers,
staging queue, write broadcast) and a band south of them (readout gather,
readout registers, completion queues). The scripts in ``flow/`` find every
macro, port and flop by query, so the plan follows the netlist as the RTL
changes.

Outline
-------

The die was derived from the synthesized netlist of the RTL frozen at commit
dc2332a and is fixed from then on, so that chip integration can hold the
block's outline while the RTL takes corrections. The cells and macros at the
floorplan covered 30,931 um2 (24,415 um2 of it macros). At the starting
utilization of 0.52 and an aspect ratio of 4:1 that asked for a core of 59,483
um2, or 487.7 um by 121.9 um, rounded down to whole sites (0.054 um) and rows
(0.27 um), and the die took eight rows of margin around it. The core is set
within that die as derived below:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Box
     - Corners (um)
     - Size
   * - Core
     - (1.080, 2.160) to (490.752, 123.930)
     - 489.672 um by 121.770 um (9,068 sites, 451 rows), 59,627 um2
   * - Die
     - (0, 0) to (491.851, 126.203)
     - 491.851 um by 126.203 um, 62,073 um2

The die is held under the specification's limit of 62,100 um2, and the flow sets ``DIE_AREA`` and
``CORE_AREA`` to these boxes. The floorplan checks fail a layout whose die or rows differ from
them. Utilization is measured against the core, so an RTL change after the freeze shows as a
change of utilization, which the checks hold to 52% within two points. The reclaim repair
(commit f9790c7) raised the cells and macros at the floorplan to 32,084 um2 after the scan swap,
54.05% of the core as first derived (59,364 um2, 2.16 um inside the die) and 54.11% on the grade.
With the die at its limit, the core takes 20 sites of the margin on the west and the east, so it
stands 1.08 um and 1.10 um inside the die on the west and east edges and keeps eight rows (2.16 um and
2.27 um) on the south and north, where the pins of the long edges are. A core that also took four
rows on the south and north left the grade's global routing with crowded edges along the south
edge. The core's center does not move, so the loop macros keep their places, and each bank
pair's slot widens by 0.27 um. The banks are 84
um tall and stand from y = 21.6 um to 105.6 um, which leaves a logic band of 19.4 um (72 rows)
south of them and 18.3 um (68 rows) north.

The scan swap after the floorplan adds 0.073 um2 to each flop, so the
utilization read after it is 53.8% (53.9% on the grade), and placement repair adds buffers.

Macros
------

.. list-table::
   :header-rows: 1
   :widths: 28 10 12 50

   * - Macro
     - Count
     - Size (um)
     - Place
   * - ``fakeram_256x128``
     - 16
     - 16.72 x 84
     - eight pairs in the middle row, four west and four east of the center
   * - ``fakeregfile_128x64``
     - 4
     - 8.36 x 33.6
     - center: ID-table column (west of the loop channel), context column (east)
   * - ``fakeregfile_64x64``
     - 2
     - 8.36 x 28
     - center: links and free list, west column
   * - ``fakeram7_256x32``
     - 1
     - 8.36 x 42
     - center: steering, east column

Every macro has its pins on the left edge in M4. In a bank pair the west
bank is mirrored (MY), so both pin edges face a channel of 12 um between
the two banks. The two banks of a pair are found by their common address
net. Each half of the strip beside the center cluster is cut into four
equal slots of 48.3 um, and a pair of 45.4 um is centered in each, so pairs
stand about 3 um apart back to back.

The center cluster is four macro columns, 91.4 um wide in all. From west to
east: links and free list (MY), ID table (MY), a loop channel of 30 um,
contexts (R0), steering (R0), with side channels of 14 um. Every column turns
its pins toward a channel that holds the logic reading it: the allocator and
reclaim walker west, the lookup and context logic in the loop channel, the
completion's steering read east. Each stack is centered on the middle of the
strip.

Macro origins lie on a grid of 0.432 um in x and 2.16 um in y from the die
origin, which is a whole number of sites and rows and puts every M4 pin of an
R0 or MY macro on an M4 track.

Keep-outs and taps
------------------

Every macro has a halo of 2 um. Rows are cut within the halo before the taps
go in, so no cell can be placed there, and the bank channels keep 8 um of
rows. Taps stand every 25 um in every row, so every cell lies within the
kit's 30 um of a tap, also in the short rows of the channels.

During global placement the loop channel, from the first to the last
register-file column, is held at a density of 40% by a soft blockage, to
leave room for the hold buffers of the register-file inputs at the fast
corner and for the cells of the admission ECO. The south band under the
channels of the two bank pairs beside the center cluster, 30 um either
side, is held at 15% in the same way, because the readout gather leaves the
bank row there and turns toward the center beside the completion queues.
Both blockages are removed before legalization. Elsewhere the target
density is 35%, just above the least that fits (31%): at 50% the placer
packed the logic east of the center and global routing overflowed.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Ports
     - Edge
     - Region
   * - ``ing_*``
     - north
     - centered, 75 um wide (389 pins)
   * - ``dma_*``, ``qm_*``
     - south
     - centered, 76 um wide (395 pins)
   * - ``ahb_*``, ``clk``, ``hclk``, ``rst_n``, ``hrst_n``, ``scan_*``
     - west
     - whole edge (115 pins)

Each region is twice the width that its pins need at two M5 tracks apiece.
Pins are on M5 on the north and south edges and on M4 on the west edge. The
placer orders them within their regions after a first placement of the
cells.

Power grid
----------

Signals route on M2 to M7. The grid has M1 and M2 rails under every row,
straps on M5 (vertical) and M6 (horizontal) over cells and macros, sparse
M7 straps, and M8 and M9 straps; the block's supply pins are the M9 straps.
The macros' supply pins are M4 stripes across their whole width, which the M5
straps cross and join by V4 arrays.

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 52

   * - Layer
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - 0.018
     - 0.54
     - rails, both nets every 0.54 um
   * - M5
     - 0.12
     - 5.4
     - over cells and banks; 2.592 over the smaller macros
   * - M6
     - 0.288
     - 5.4
     - over everything
   * - M7
     - 0.544
     - 10.8
     - sparse; a tenth of the M7 tracks
   * - M8
     - 1.6
     - 10.8
     - supply only
   * - M9
     - 1.6
     - 21.6
     - supply only, block pins

The V6 and V8 arrays use cut pitches of 0.078 um and 0.114 um, since the
default arrays break the deck's cut spacing.

Drop estimate
~~~~~~~~~~~~~

The estimate is made per net at the typical corner (0.7 V) with the M9
straps as sources, so the budget of 2% per rail is 14 mV. Wire resistances
are those of the platform (per um at the strap widths: M2 46 ohm at 0.018 um,
M5 3.8, M6 1.3, M7 0.74, M8 and M9 0.25 at 1.6 um, from 0.4 ohm a square),
and a single cut of V2 to V4 is 17 and 12 ohm, of V5 and V6 12 and 8 ohm.

.. list-table:: Supply current
   :header-rows: 1
   :widths: 40 20 20 20

   * - Load
     - Power (mW)
     - Current (mA)
     - Density (uA/um2)
   * - 16 banks at 5 mW
     - 80
     - 114
     - 5.1
   * - 7 smaller macros at 2 mW
     - 14
     - 20
     - 8 to 12
   * - cells (placed estimate 45 mW, with 15 mW for the tree)
     - 60
     - 86
     - 2.6 average, 5 at the densest
   * - total
     - 154
     - 220
     -

A strap segment of length L between two feeds, loaded evenly with current
density J over a swath of width P (its own pitch), drops J P r L^2 / 8 at its
middle, where r is its resistance per um. A via array passes the current of
its swath, J P1 P2. With the densest load of a bank (J = 5.1 uA/um2):

.. list-table:: Drop on one rail above a bank
   :header-rows: 1
   :widths: 50 25 25

   * - Path
     - Current
     - Drop (mV)
   * - M5 between M6 crossings (L 5.4 um)
     - 28 uA/um
     - 0.4
   * - V5 array (about four cuts)
     - 0.15 mA
     - 0.45
   * - M6 between M7 crossings (L 10.8 um)
     - 28 uA/um
     - 0.5
   * - V6 array (about six cuts)
     - 0.3 mA
     - 0.4
   * - M7 between M8 crossings (L 10.8 um)
     - 55 uA/um
     - 0.6
   * - V7 array
     - 0.6 mA
     - 0.25
   * - M8 between M9 crossings (L 21.6 um)
     - 55 uA/um
     - 0.8
   * - total
     -
     - 3.4 (0.5%)

Over cells, the rails between M5 straps drop 0.3 mV (M1 and M2 in parallel,
28 ohm per um, 2.7 uA per um of rail) and the V2 to V4 stack at each strap
0.7 mV, on top of a similar path from M5 upward. M7 and M8 at twice these
pitches would take the total to about 11 mV (1.6%) and leave little for the
level above, whose drop adds to the block's, so the pitches above are the
sparsest that keep the block near a quarter of its budget. Each bank is then
fed by about 46 V5 arrays and 23 V6 arrays, beyond the 50 parallel stacks
that a bank's 7 mA needs at 28 ohm a single-cut stack.

The smaller macros draw 2 mW on an eighth of a bank's area; the core's M5
pitch would cross each with one or two straps, so a grid of their own puts
M5 straps every 2.592 um over them, three pairs to a macro, starting 1.2 um
inside its edge. The pins of these macros stand on their long edges, and a
strap nearer than that leaves the router no way up from them. The grids of
all macros keep the core's
straps to within 1 um of the macro, so the rails beside a macro reach a
strap.

The flow's own analysis of the first placement (Liberty power of the cells
at an input activity of 0.2, the macros' Liberty power of 65 mW, no clock
tree) gives a worst drop of 1.24% on VDD and 1.26% on VSS. It is higher than
the estimate because it injects each macro's current at one node and finds
the densest cells in the bank channels, where a rail is 8 um long. The
macro views are typical only, so both figures are estimates.

Scan
----

After the floorplan every ``DFFHQN`` flop is replaced by the ``SDFH`` flop of
the same drive and flavour, keeping its instance name; flops with an
asynchronous reset (the two reset synchronizers) have no scan twin and stay
out of the chains. After the first global placement the flops are ordered
along a serpentine over twelve horizontal bands and stitched: chains 0 to 6
take the flops clocked from ``clk`` (about 1,536 each), chain 7 the 129 flops
clocked from ``hclk``. The first stage of a synchronizer is always followed
by its second stage, so it feeds only that flop and no chain ends on it.
``SDFH`` has only ``QN``, so a chain inverts at every flop.

Clock trees
-----------

The clock of each domain enters on the west edge and the tree builder
distributes it to the registers; clock wires are estimated on M5. The
macros' clock pins are not sinks of that tree. They are taken off the
clock net before the tree is built, and afterwards each macro gets a clock
buffer of its own at its clock pin, a copy of the driver of the nearest
ungated leaf, fed from that driver's input. A copy that still arrives more
than 15 ps after the mean register arrival is fed one level higher up the
same branch. A macro's clock pin loads 25 fF, so on a leaf of the registers
it would arrive late and cost hold buffers on its inputs. After the tree
the constraints are read again with the tree built, so that the port
budgets count from the mean arrival, and setup and hold are repaired, hold
at the fast corner with 15 ps in hand.

The tree of ``clk`` has a latency of about 500 ps at the slow corner, and
its leaves reach the registers over a spread of about 100 ps, the latest in
the far north-east corner. The macros arrive within 35 ps of the mean.

Port registers
--------------

Port budgets count from the mean clock arrival at the registers, and a port
register must stand within 5% of the period of it. The port registers are
found by query, as the registers in the fan-out of each input and the
fan-in of each output, grouped by interface (the port name's first two
words, such as ``qm_desc`` or ``ing_meta``). Those on ungated leaves of
``clk`` are taken off the leaves that the tree builder gave them and get
leaves of their own, built after the tree and before timing repair
(``post_cts.tcl``):

- Within an interface, neighbours share a new leaf while the group spans at
  most 30 um each way and holds at most 16 registers.
- Each new leaf is driven by a buffer at the group's centre, or by an
  inverter where its feed carries the opposite phase. The feed is a net on
  the branch above the group's nearest old leaf, up to the clock root.
- The feed point and the leaf driver's size are those whose arrival at the
  group's registers, measured with placement parasitics, lies nearest the
  mean. Where one stage leaves the group more than 15 ps off, one and then
  two trunk buffers are tried in series beside the feed point's driver,
  because one level of the tree can be worth 110 ps.
- A feed point is not taken if it delays the other loads of its net by more
  than 5 ps or gives a register a clock slew over 60 ps at SS. A group that
  no feed point brings nearer the mean stays on its old leaves.

Port registers behind a clock gate (the payload input and readout data
registers, about three quarters of them) keep the branch of their gate,
which the tree builder balances with the rest of the tree.

Routing
-------

Signals route on M2 to M7 and clocks on M4 to M7; M8 and M9 carry only the
grid. Over the bank row M6 is the only horizontal layer, so the horizontal
layers bound the strip. Global routing keeps a fifth of M2 and M3 and a
tenth of M4 to M7 for the detailed router, and the repairs after its first
routes are followed by one more full pass, with all of M6 open and every
net weighted alike, which must end without overflow before detailed routing
starts.

The repair after global routing sizes every cell for slack and area
together, and so gives the slack of paths that meet back for area. During
that repair the loop's endpoints (the context unit's C3 registers, the free
count and the prefetch pointer) carry 80 ps of setup uncertainty over the
constraints' 30 ps, so that the loop keeps the 50 ps that the ECO's compare
needs with 30 ps in hand. The allocator's admission flag and prefetch count
carry it too, because the ECO's accept term ends there as well. Without
them the grade's ECO revision kept only +7.7 ps on the path from the free
count into the admission flag. The reserve is taken off before the stage writes
its constraints, and every later stage times the constraints alone.

The macros' signal pins are 24 nm squares on their edge. On an unmirrored
macro they stand on an M5 track, and the detailed router then reached a
whole column of them with stacked vias and left shorts there; an M5
obstruction over each such column, laid after global routing, has these
pins reached on M4 like those of the mirrored macros.

A timing ECO on the routed database then runs once in mission mode and
once in shift mode, each pass timed and repaired with its own mode's case
values on ``scan_en`` and ``scan_mode``. It extracts both corners and,
where setup keeps less than 40 ps, hold keeps less than 15 ps, a slew is
over its limit or an input port has lost its buffer, repairs and routes the
changed nets again. The scan controls are held constant in both modes, so
their trees are checked for slew with the case analysis lifted.

The mission pass repairs setup and hold with the router's own repair. The
shift pass repairs hold only where the delay is seen by shift mode alone: a
delay buffer goes on the branch that feeds the missing pins, which may be
a chain's SI pins, a register's reset pin reached from a reset port, or the
net of a ``scan_out`` port (``flow/shift_hold.tcl``). A miss on any other
path is reported and left unrepaired, because the delay would lengthen a
mission path as well. Both modes are timed after the clock slew repair and
after each pass, and the stage fails when a pass has taken the other mode's
worst setup below 40 ps or its worst hold below 15 ps, lower than it was
before the pass (``scripts/mode_margins.py``). ``make hold-repair`` counts
the hold buffers of each pass by the check that each fixes.

Spare cells
-----------

Once the base layers are fixed, a change can only be made in metal, so
every level's layout carries spare cells that such a change can wire in.
They are placed by ``flow/spares.tcl`` at the end of global placement,
within the stage that CI runs, and legalized with the rest.
``flow/spares.txt`` holds their plan, which the floorplan checks read
too. Every spare and tie cell is named ``spare_<cluster>_<function>_<index>``
and every tie net ``spare_<cluster>_tie_<index>_net``.

Count and mix
~~~~~~~~~~~~~

The mix follows the reserve-floor ECO, the only functional change this
block has had, which added 177 instances to the base and 186 to the
900 MHz grade in release 1.3, when this plan was made (Reserve floor
ECO, Instance budget of the grade):

.. list-table:: Instances added by the reserve-floor ECO
   :header-rows: 1
   :widths: 40 20 20

   * - Function
     - Base
     - Grade
   * - inverters
     - 68
     - 68
   * - AND-OR and OR-AND gates (AO21 to AO332, OA331, OA332)
     - 49
     - 48
   * - scan flops
     - 24
     - 24
   * - buffers
     - 13
     - 24
   * - AND and OR gates
     - 15
     - 14
   * - NOR2
     - 8
     - 8

A metal-only change maps to the functions on hand rather than to
synthesis's choice, so the mix keeps general gates, inverters and buffers.
A flop added on an ungated leaf needs a 2:1 multiplexer to hold its value,
so every mix holds as many AO22 and AOI22 gates as flops. The new cells
stood a median of 4.0 um (base) and 5.9 um (grade) from the cells they
drive, and 90% of them within 46.3 um and 28.1 um, so a spare within about
50 um of the change serves.

.. list-table:: Mixes (LVT unless named)
   :header-rows: 1
   :widths: 34 22 11 11 11 11

   * - Function
     - Cell
     - Standard
     - Dense
     - Register
     - Large
   * - flop
     - ``SDFHx1`` (RVT)
     - 2
     - 4
     - 12
     - 24
   * - inverter
     - ``INVx1``
     - 3
     - 6
     - 6
     - 12
   * - buffer
     - ``BUFx2``
     - 2
     - 4
     - 4
     - 8
   * - strong buffer
     - ``BUFx4``
     - 0
     - 2
     - 0
     - 0
   * - NAND2, NOR2
     - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - 4 each
     - 4 each
     - 8 each
   * - AOI22
     - ``AOI22x1``
     - 1
     - 2
     - 2
     - 8
   * - OAI22
     - ``OAI22x1``
     - 1
     - 2
     - 2
     - 10
   * - AO22
     - ``AO22x1``
     - 1
     - 2
     - 10
     - 16
   * - AO32, AO21, XNOR2
     - ``x1``
     - 1 each
     - 2 each
     - 2 each
     - 4 each
   * - fast NAND2, AO21
     - ``NAND2x2``, ``AO21x2`` (SLVT)
     - 0
     - 2 each
     - 0
     - 0
   * - total
     -
     - 17
     - 40
     - 50
     - 106

The flop is the block's own scan flop, so that a change can put it on a
chain. The loop clusters hold the strong cells, since a late fix in the
accept term adds a gate level ahead of a driver with a wide fan-out, and
the loop's slack after the reserve-floor ECO (+100.2 ps base, +124.3 ps
grade in release 1.3, Loop restructuring record) is all that such a fix
can spend.

Clusters
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 10 12 60

   * - Cluster
     - Count
     - Mix
     - Position, found from the floorplan
   * - ``north``, ``south``
     - 8 each
     - standard
     - middle of the band, in eight equal slots along the strip
   * - ``pair``
     - 8
     - standard
     - middle of the channel of each bank pair, at half the bank height
   * - ``loop``
     - 2
     - dense
     - middle of the loop channel, at a third and two thirds of the bank
       height
   * - ``bus``, ``settings``
     - 1 each
     - large
     - centroid of the placed bus registers (``u_ctrl.reg_*``) and of the
       core's copy of the threshold (``u_ctrl.threshold_q*``)
   * - ``alloc``
     - 1
     - register
     - centroid of the allocator's free count (``u_loop.u_alloc.free_count_q``),
       which the reserve floor's accept term compares with the floor
   * - ``readout``
     - 2
     - register
     - centroids of the west and east halves of the readout
       (``u_datapath.u_readout``)

A position that falls on a macro or its halo moves to the nearest side
outside it. The large clusters stand where the ECOs landed: the base's ECO
put 99 of its cells (8 flops) beside the bus registers and 48 (16 flops)
beside the threshold copy, and the grade's largest groups held 79 cells (8 flops) and 33 (8 flops), so each large cluster
alone holds a change of that size, its flops included. The reserve floor's bus-side cone, mapped
onto the spare functions, asks for 16 OAI22 on the base, and the clusters within 100 um of the bus
registers held three too few of them with six in the large mix, so it holds ten.

In all, 850 spares and 207 tie cells stand in 31 clusters. Their share is
counted against the final layout's standard cells without fill, decap and
tap cells: 1.41% of the base's 75,095 cells, and 130.7 um2 or 1.25% of
their area (the floorplan checks' line on the final base of release 1.7). The spares come after
the floorplan, so the utilization at the floorplan is unchanged: 53.8% on
the base and 53.9% on the grade, inside the window of 52% within two points. No row lies farther
than 46.5 um from a cluster on the base and 45.8 um on the grade, and every
cluster holds every function but the strong cells, so that is also the
farthest distance to each of them.

Ties and state
~~~~~~~~~~~~~~

Every input of a spare is tied low by a ``TIELOx1`` of its own cluster,
at most 12 pins to a tie cell, and every output is left without a net.
The gates, the tie cells and the tie nets are dont_touch, so that no
repair buffers, resizes or removes them. The flops are not, since a
dont_touch flop has been seen to stop the tree builder (ODB-0370). Their
clock, data, scan input and scan enable are tied, so they are not on a
clock tree and not on a scan chain, and they are the only unclocked
registers of the block.

Cost
~~~~

The spares draw only leakage, which the power figure includes. They take
130 um2 of the 18,500 um2 of rows that placement leaves free. The two loop
clusters take 11 um2 of the center cluster's channels, which hold
3,450 um2 free. The tree gains no sink. The tie nets are a few microns
long and stay within their cluster. The figures of each level before and
after are in the release record.

Metal-only change
~~~~~~~~~~~~~~~~~

A change on these databases keeps every cell where it is. On the routed
database a script takes these steps:

#. Clears dont_touch on the chosen spares and their tie nets, and
   disconnects their inputs from the tie cells.
#. Connects them and their outputs by name. A flop takes the clock leaf
   whose arrival at both corners is within 15 ps of the flops that launch
   into it and capture from it, where one exists, and goes into the chain
   of a flop on that
   leaf, after it and never after a synchronizer's first stage, taking
   that flop's scan enable.
#. Sets dont_touch again on what stays spare, destroys the wires of every
   touched net, routes them again incrementally and writes the layout as
   a new revision.
#. Reports setup at SS and hold at FF with the flow's 15 ps of hold margin
   before the layout is kept, traces the chains again and runs the scan
   shift simulation through every chain.

Its sign-off configuration keeps ``base_layers`` under ``[frozen]``, so that
sign-off fails a cell that was added, moved or resized. Tie cells whose
every load was taken stay in place. The procedure was run for the
reserve-floor ECO on both levels (levels ``rrb_eco_metal`` and
``rrb_900_eco_metal``). What the stage does beyond these steps, the mapping
onto the spare functions and the choice of spares, is in the ECO document
(Reserve floor ECO, Metal-only revisions), and its runs are in
``runs/metal_only.rst``.

Checks
------

``scripts/check_floorplan.py`` holds the layout to this plan: utilization at
the floorplan within 2 points of 52% and a 4:1 outline, halos of at least
2 um with no row (and, once legal, no cell) inside them, the bank pairs and
loop columns with their pin edges facing their channels, every port on its
edge, signal pins on M1 to M7, supply pins and straps on M8 and M9, the
routing layers of the flow, and the eight chains from ``scan_in`` to
``scan_out`` with every scan flop on the chain of its clock. Spare cells
are held to their plan: the count of each function in each cluster, every
input on a tie cell of the cluster with at most 12 pins to a tie, no
output with a load, no spare flop on a chain or a clock net, every cluster
within 20 um of its center once legal, and no row farther than 50 um from
a cluster. ``flow/check_placed.tcl`` holds the spare gates, ties and tie
nets dont_touch, and the spare flops as the only unclocked registers, and
the scan shift simulation fails a chain that holds a spare.

A metal-only revision keeps every spare in place, but the spares that it
wired in are live cells. Its record lists them, and both the floorplan
checks and the scan shift simulation take that record (``--used``). A
listed spare need not keep its ties or open outputs, and a listed flop is
held to the chain rules like any other scan flop, so it must be on a chain
of its own clock. The floorplan checks also require each listed spare to
drive a load and every input of it to have a driver. Every spare that the record does not list is held to the
rules above, and the count per cluster still includes the used spares. A
listed name that is not a spare of the layout fails the checks, and so
does a record that cannot be read.
