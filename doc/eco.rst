Reserve floor ECO
=================

The ECO revision admits the packets of a message that already holds segments down to a reserve
floor, while first packets keep the threshold. The floor is the 8-bit field THRESH[15:8], which
the base revision reads as 0xFF and which software must write as 0xFF there. In the ECO revision
the field is a register that resets to 0xFF, and a floor of 0 switches it off, so the block
behaves as the base until software sets a floor below the threshold. The change is a patch to a
copy of the frozen RTL (``eco/rtl.patch``) and a scripted stage on the routed database of the
base. It adds 24 flops and a compare of the free count with the floor to the accept term of the
loop. Nothing else in the block changes, the reclaim unit included.

Admission rule
--------------

F is the free count of the Specification, Admission and reclaim, and T is min(THRESH[7:0], 232).
A packet that needs a segment is admitted while F is at least its limit.

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - Packet
     - Limit
     - Note
   * - first packet
     - max(T, 1)
     - as in the base revision
   * - continuing packet, floor 0
     - max(T, 1)
     - the floor is off
   * - continuing packet, floor 1 to 255
     - max(min(floor, T), 1)
     - equal to max(T, 1) when the floor is at least T

A continuing packet is one that holds a context at the decision in C2, that is, one that found
its context by a key match with a slot ahead or by a live tag hit (Specification, Decision, item
2). A slot ahead holds a context only when it found or allocated one (``c3_has_ctx``), and both key
matches of C1 and C2 are qualified by it, so the packets behind a refused first packet of the
same message are first packets too. Every valid context holds at least one segment, because a
context is allocated only by an admitted first packet and every admitted packet takes a segment.
A packet whose context was freed, reclaimed or allocated again by a slot ahead finds no context,
and it is a first packet. Malformed and duplicate packets are dropped before the limit is applied,
as in the base.

A floor of 1 admits continuing packets while any segment can be handed out. A floor of 0, or of T
or more, gives the base revision's rule. The floor needs no bound of its own, because the
continuing limit never exceeds T, and T is at most 232. A lone message of 16 packets whose first
packet was admitted therefore completes under any floor, as in the base revision.

The implementation computes the continuing limit as an OR of two compares::

   F >= max(T, 1)  or  (floor != 0 and F >= floor)

The first term is the allocator's existing admission flag (``admit_ok_q``). The second
(``floor_ok``) compares the free count flop with the allocator's own copy of the floor.

Free count and the part-filled word
-----------------------------------

The floor is compared with the same F as the threshold. F counts only the segments that can be
handed out, so F >= 1 guarantees a segment in the prefetch for every admitted packet, down to the
last one. Freed segments wait uncounted in the word buffer only while F is at least 8, and the
hand-out that takes F from 8 to 7 hands the part-filled word on, so the next packet sees 7 plus
the segments that were waiting. Below 8 every freed segment is counted at once. A floor below 8
therefore admits continuing packets against every free segment, and a floor of 8 or more can
refuse a continuing packet while up to seven freed segments wait uncounted, exactly as a
threshold of that value refuses a first packet.

Reclaim below the threshold
---------------------------

The reclaim start rule and the choice of victim are those of the base revision: a reclaim starts
when some message is incomplete and F < T, or when the refusal record is set, and it takes the
lowest-numbered incomplete message of the oldest epoch. The floor protects the messages it lets
grow from refusal, not from reclaim. While continuing packets take F below T, reclaims run one at a
time, and the oldest incomplete message can be one that the floor lets grow. The ECO revision
keeps this rule for three reasons:

- First packets keep the threshold, and the trigger restores T for them. Without it a buffer held
  between the floor and T by stale messages refuses every new message until a packet is refused,
  and the first refusal starts the same reclaim through the refusal record.
- The oldest incomplete message is the one most likely to have lost a packet. In the base revision
  every message with a packet that arrives while F < T loses that packet and is later reclaimed
  as well.
- The reclaim unit and its walk are not changed, so the ECO adds no logic there and no new race
  with the pipeline. A continuing packet of the victim ahead of the reclaim slot is admitted and
  its segment is freed by the walk. One behind the slot finds no context and is handled as a
  first packet, as in the base (Interface, Requests on one resource).

Software that wants messages to finish below T sets the floor well below T, so that the reclaims
that F < T starts free the oldest messages before the growing ones reach the floor.

Settings transfer and reset
---------------------------

The floor crosses to the core in the settings transfer, with enable, the threshold and the
credits. The transfer's 24-bit command has an 8-bit address field that only counter and steering
accesses use, and a settings command carries the floor there, so the crossing gains no flop.

.. list-table:: Settings command
   :header-rows: 1
   :widths: 20 30 50

   * - Bits
     - Base revision
     - ECO revision
   * - [23:22]
     - operation 0 (settings)
     - unchanged
   * - [21]
     - 0
     - unchanged
   * - [20:13]
     - 0
     - floor
   * - [12]
     - enable
     - unchanged
   * - [11:4]
     - threshold
     - unchanged
   * - [3:0]
     - credits
     - unchanged

.. list-table:: Registers added
   :header-rows: 1
   :widths: 28 12 14 46

   * - Register
     - Clock
     - Reset
     - Loaded
   * - ``u_ctrl.reg_floor[7:0]``
     - ``hclk``
     - 0xFF by ``hrst_n``
     - by every write of THRESH, from ``ahb_hwdata[15:8]``
   * - ``u_ctrl.floor_q[7:0]``
     - ``clk``
     - 0xFF by ``rst_n``
     - by every settings transfer, from command bits [20:13]
   * - ``u_loop.u_alloc.floor_q[7:0]``
     - ``clk``
     - 0 by ``rst_n``
     - in every cycle, from ``u_ctrl.floor_q``

A THRESH read returns the fabric register, so the field reads back as written. Every bus access
is a 32-bit word access (Interface, AHB-Lite), so a write always loads the floor and the threshold
together. The floor follows the threshold through both resets. After ``rst_n`` alone the core copy
is 0xFF until the settings transfer that follows the reset brings the programmed value, and
ingress waits for that transfer. After ``hrst_n`` alone the fabric register returns to 0xFF and the
transfer that follows sends it to the core.

The allocator loads its floor copy in every cycle from the core register, as it loads the
threshold, so a new floor and a new threshold take effect in the same decision, one cycle after
the transfer reaches the core.

Loop impact
-----------

The accept term in C2 (``admit`` in ``rrb_context``) takes one new input, ``floor_ok``, which
``rrb_alloc`` forms from ``free_count_q`` and its floor copy::

   admit = want & (admit_ok | (found & floor_ok))

No register is added to the loop. The compare runs from two local flops of the allocator and
settles within the first part of C2, while ``found`` is one of the last signals of C2, because it
waits for the forwards and the live flags of the slot ahead. The new path after ``found`` is an
AND and an OR into the load of ``admit_ok``, beside the selection of ``want`` that ``found``
already drives, so it adds at most one gate level to the path from ``found`` through ``admit`` to
the allocator's registers. The compare is therefore not precomputed into a flop. The base layout
keeps +71.1 ps out of C2 at SS against the 50 ps reserved for this term (Loop restructuring
record). The loop's worst slack after the ECO stage, at SS and FF in both modes, is taken from its
sign-off.

ECO method
----------

The frozen RTL and scripts stay as they are, so that the build of the base revision can be
repeated. ``make eco-src`` copies ``rtl/``, ``tb/``, ``model/`` and ``tests/`` to
``build/eco/src``, applies the patches of ``eco/``, regenerates the second model and the cases
there, and writes a design file whose paths point into the copy. The ECO stage then runs on the
routed database of the base, and it changes the logic at one point, the output of
``u_loop.u_alloc.admit_ok_q``. In the RTL that flop is read only by ``admit`` and by the next
state of ``c3_refused_seg``, so replacing its value with ``admit_rule`` gives the patched RTL,
and every base cell after it is kept as it is:

1. The patched copy is synthesized with the base's synthesis settings, which keep every register
   and its RTL name. It gives the new flops and the cones of ``found``, ``floor_ok`` and the
   registers whose next state the patch changes: the THRESH read data (``hrdata_q[15:8]``) and
   the settings data (``u_link.req_data[20:13]``).
2. A net of the base database equal to ``found`` is looked for by the equivalence checker. Where
   none exists, the cone of ``found`` is taken from the new netlist and cut at base flops.
3. The Q pin of ``admit_ok_q``, and of every clone of it, is moved to a new net. The old net, with
   the buffers and loads that repair gave it, is driven by a new gate for
   ``admit_ok | (found & floor_ok)``. A scan input fed from that net goes back to the Q pin, so
   the chain is not changed.
4. The new flops are scan flops. ``reg_floor`` joins the ``hclk`` clock leaf of
   ``reg_threshold`` and fabric chain 7, ``u_ctrl.floor_q`` joins the ``clk`` leaf of
   ``threshold_q``, and the allocator's ``floor_q`` the leaf of its ``thr_q``, each in the core
   chain that holds its neighbour and inserted after it.
5. Only the new cells are placed, in free sites beside the cells they connect to, with a limit on
   displacement. The routes are repaired incrementally and the timing repaired at the same
   targets, with the mission-mode constraints and their case values only. Shift mode of the
   revision is timed by sign-off. The stage fails when more than 300 instances are added or moved. The result is proved
   equivalent to the patched RTL.

The routed database carries the spare cells of the level (Floorplan, Spare cells), and the stage
keeps every one where it is. The sweep of gates left without loads passes over them, a new flop
never takes a spare flop's leaf or chain, nor a port register's own leaf (Floorplan, Port
registers), whose load sets its arrival, and the stage counts the spares before and after and
fails when the counts differ. ``make eco-compare`` fails a spare that was removed, added, moved or
resized. The new cells are new instances, not spares, because the ECO was planned with the base
layers open.

Since the spares changed the layouts of both levels, the stage's figures in this document are
those of the runs that first built each revision. On the layouts of release 1.7 the stage added
206 instances to the base and 224 to the grade, removed 23 and 16, moved none and routed 332 and
326 nets again (release 1.7, commit 4765c57, ``runs/release_1_7.rst``).

Instance budget
---------------

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - Part
     - Instances
     - Note
   * - fabric register ``reg_floor``, with its write enable
     - 16
     - 8 flops, 8 selects
   * - THRESH read data [15:8]
     - 8
     - was a constant 1
   * - settings command [20:13]
     - 8
     - was ``access_addr`` gated by the settings select
   * - core register ``u_ctrl.floor_q``, with its load
     - 16
     - 8 flops, 8 selects
   * - allocator copy ``floor_q``
     - 8
     - 8 flops, loaded in every cycle
   * - compare, floor not 0 and F >= floor
     - about 20
     - 9-bit compare from flops
   * - ``admit_rule`` at the output of ``admit_ok_q``
     - 2
     - one AND and one OR, or one AOI gate and an inverter
   * - ``found``, where the base holds no equal net
     - about 25
     - the priority selection of C2 from its flops
   * - timing and hold repair
     - about 30
     - allowance
   * - total
     - about 135
     - of the 300 allowed

The figures are an estimate before the ECO stage, and only the stage gives the exact count. The
accept-term registers of the loop (``c3_*``, ``pf_rd_q``, ``pf_count_q``, ``free_count_q``,
``counted_q`` and ``admit_ok_q``) keep their base logic, which reads the redriven net.

Verification
------------

``make eco-bench`` runs the testbench, coverage and mutants on the copy with
``signoff/rrb_eco.toml``, which takes the same limits, modes and macros as ``signoff/rrb.toml``.
The model has the floor (``eco/model.patch``). The second model's change (``eco/tb.patch``) is
written apart from the RTL patch: its context selects the limit by the kind of packet, and its
loop forms the continuing limit max(min(floor, T), 1), with floor 0 off, from its own copies of
floor and threshold and the allocator's count flop, which it reads by name. It shares no compare
with ``floor_ok``, so every run compares both forms of the rule at the ports in every cycle. The
bench reads the cases of the copy (``+cases``).

Each boundary section brings F to max(T, 1) with an open message in context 0, which a reclaim
takes first, and an open message M. A first packet there is admitted and opens a message, which
starts a reclaim. The packets that follow, back to back, take F down one at a time with
continuing packets of M until one is refused, with a first packet one below T and at the
continuing limit. The model frees the victim at the reclaim slot and the block some cycles later,
so these packets must be decided before the slot. Each window holds at most six packets, and a
slot before the window's end fails the bench. The counters are read before each trigger, because
a counter read's command carries its address in the field where a settings command carries the
floor.

.. list-table:: Floor sections (run ``pressure``, and ``reset_crossing`` for the resets)
   :header-rows: 1
   :widths: 40 60

   * - Section
     - Floor and threshold
   * - floor above, equal to and below T, one above and one below
     - 40, 20, 18, 21 and 19 with T 20
   * - floor 1
     - T 3 (limit 1)
   * - floor 0 (off)
     - T 2 and T 3
   * - threshold 0 and 1
     - floor 0 and 255 with T 0 and with T 1, a continuing packet at F 1 taken, a first
       packet and a continuing packet at F 0 refused
   * - a write of 0xFF
     - 255 with T 20, after a lower floor
   * - the cap
     - 230, 232, 233 and 255 with THRESH[7:0] 240 (T 232)
   * - part-filled word
     - 7 with T 9 and one segment waiting, 10 with T 12 and five waiting
   * - a free in the cycle of the hand-out from 8 to 7
     - 8 with T 9, a continuing packet taken at F 8 one cycle before, in and one cycle after
       the walker's free, the readout's free or both, with none or one segment waiting
   * - slot-ahead path
     - the trigger's own next packet 1 and 2 slots behind it at F = T - 1, with floor 18 and
       20 and T 20
   * - refused first packet
     - at floor 10 and T 20, F 19, its message's next packet 1, 2 and 3 slots behind, refused
       as a first packet
   * - victim around the reclaim slot
     - floor 170 and T 200, the victim's packet 3, 2 and 1 slots ahead of the slot and 1, 2
       and 3 behind it, every slot position with its outcome, then the exact free count
   * - floor and threshold in one write
     - floor 4 with T 30 changed to floor 28 with T 10 while continuing packets are decided in
       every cycle at counts from 30 down to 11, all taken under either setting
   * - floor change in mid-traffic
     - 16 to 255 and 255 to 17 with T 20, written while traffic runs, then a boundary
   * - ``rst_n`` alone in mid-traffic
     - 18 with T 20 programmed, read back and in effect after the reset
   * - ``hrst_n`` alone in mid-traffic
     - the reset value 0xFF10 read back and in effect after the reset
   * - each reset alone and both, at 16.25 ns, 0 to 19 ns after a THRESH write
     - 228 and 227 with T 230, then the boundary of what the core holds (run
       ``reset_crossing``)

The hand-out that takes F from 8 to 7 also counts the segments that the readout and the walker free
in its own cycle (Specification, Admission and reclaim), so a packet taken there through the floor
leaves 8 or 9 for the next one, where a free one cycle later leaves 7. The floor free section of
``pressure`` times this in 14 trials at floor 8 and T 9. Each trial holds F at 9 with an incomplete
one-segment victim, one epoch old, in a full set, and six open messages of two packets. A first
packet refused for the full set starts a set-full reclaim, whose walker frees the victim's segment
13 cycles after that packet's handshake, and a single-beat readout, held to a request 6 to 10
cycles after the same handshake, frees its segment 5 cycles after the request. A first packet then
takes F from 9 to 8, and the last packet of an open message is handshaken so that its C2 falls 12,
13 or 14 cycles after the trigger, where it is taken through the floor at F 8. The last packets of
the other open messages follow back to back, each decided against the floor, until one is refused,
so the descriptors show the order of the frees and the refusal shows the count that the hand-out
left. Every packet of the trial is handshaken by cycle 15, ahead of the reclaim slot that F below T
requests once the walk has ended. The model applies the events of a cycle in the order of the
specification, with the decision at the count of the cycle before, so the trials on either side of
each boundary pass together only when the hand-out counts the frees of its own cycle.

The testbench counts, on the second model, the cycles in which a continuing packet is taken below
the threshold at F 8 while the readout or the walker frees a segment, and each trial ends with an
operation that compares the count with the model's. The section has 13 such cycles, 7 with a
readout's free and 8 with the walker's, two of them with both. A copy of the case whose expectation
for one trial was raised by one fails with ``floor hand-outs at 8 with a free 1 (readout 0, walker
1), want 2 (0, 1)``. The count is taken on the second model because a netlist keeps none of these
names, and the two designs' ports agree in every cycle, so it holds for a netlist run too. The
sign-off command's netlist simulation of the synthesized ECO copy ran ``pressure`` from its four
start states, each with the same 13 cycles and a pass. The section adds 33,096 cycles to
``pressure`` (239,171 to 272,267 in the four-state simulator), 5.2 % more cycles over the 12 runs.
With it, ``make eco-bench-ci`` simulated all 12 runs in 21.3 s on the ECO revision and 18.9 s on
the grade's. With the section, ``make eco-bench`` gives the same coverage (lines 99.91 %, branches
99.38 %) and mutant figures (30 of 30, control 20 of 20) as the table below.

.. list-table:: Runs on the ECO copy
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - bench, 12 runs
     - all pass, ingress 204.8 Gb/s, 800 Mpps, latency 7 cycles, readout 204.8 Gb/s
   * - coverage
     - lines 99.91 %, branches 99.38 %
   * - mutants
     - 30 of 30 caught, control 20 of 20, none of them in the ECO's logic
   * - the same cases on the base RTL
     - ``pressure``, ``reset_crossing`` and ``ahb`` fail, as they must

Because the drawn mutants missed the ECO's logic, nine changes to it were each run through the
bench by hand, each on a copy of the patched RTL.

.. list-table:: Changes to the ECO logic, bench only
   :header-rows: 1
   :widths: 60 40

   * - Change
     - Result
   * - ``floor_ok`` with > for >=
     - caught (``pressure``, ``reset_crossing``)
   * - ``floor_ok`` without the test of floor 0
     - caught (``pressure``)
   * - ``admit_rule`` without ``found``
     - caught (``pressure``, ``reset_crossing``)
   * - ``u_ctrl.floor_q`` loaded by counter and steering commands too
     - caught (``pressure``, ``reset_crossing``)
   * - floor reset value 0x00
     - caught (``ahb``, ``resets``, ``reset_crossing``, ``pressure``)
   * - compare with ``u_ctrl.floor_q`` and no allocator copy
     - caught (``pressure``, floor and threshold in one write)
   * - ``match_1`` without ``c3_has_ctx``
     - not caught, ``cand_live`` gives the same outcome
   * - THRESH read without the forward of a write in its data phase
     - not caught, the bench's bus master makes single transfers only
   * - ``floor_ok`` as a flop loaded with the next count, whose hand-out term from 8 to 7
       leaves out the frees of its cycle
     - caught by ``pressure`` alone (floor free section, the walker's free in the hand-out's
       cycle), where the 12 runs without that section pass; the same flop with the frees
       counted passes all 12 runs

The 900 MHz grade's revision
----------------------------

The grade's ECO revision (level ``rrb_900_eco``) takes the same patches and the same stage as the
base's, run on the grade's routed database with ``LEVEL=rrb_900``. The admission rule, the
settings command, the registers and the bench's floor sections are those above. The build of the
grade, its RTL, constraints and flow settings stay as released, and the base's revision is built
as before.

What differs is the database the stage starts from. The grade was synthesized against 1.111 ns,
so its gates, their names and the repair buffers on each net are its own, and its cells sit
elsewhere on the same floorplan under a tree of its own. The stage therefore finds every object by
query: the registers by their RTL names, the nets of the base that already carry a cone's value
by simulation of both netlists, and the clock leaf and chain of each new flop from the placed
flops around it. None of the base revision's cell names carry over, so the grade's [frozen]
exceptions come from the grade's own run of the stage (``cones.json``), and ``make eco-compare``
fails when the configuration lists anything else.

The patched copy is synthesized against the grade's constraints (1.111 ns) with the grade's
synthesis settings, so the copied cones are sized for the grade's period.

The allocator's admission flag reaches its loads differently in the grade. Its output drives an
inverter of synthesis and a repair inverter, and these also carry a scan chain on to the next
flop. The stage looks through such a buffer or inverter: the logic loads behind it take the new
admission net, and the buffer stays on the flag's output with the scan input alone, so the chain
keeps its order and its inversions, and the weak inverters leave the accept path. The stage counts
the inverters on the way to each load, and a load behind an odd count takes an inverter of the new
net. A buffer or inverter that the flow inserted is looked through in the same way. A buffer that
drives a ``scan_out`` port and logic loads stops the stage with an error, and no cell that drives
a port is removed. None of these cases arises in the base's database, whose cone script is
unchanged by the rule.

.. list-table:: New flops in the grade's database
   :header-rows: 1
   :widths: 34 26 40

   * - Register
     - Clock leaf
     - Scan chain, after
   * - ``u_ctrl.reg_floor[7:0]``
     - ``clknet_leaf_4_hclk``
     - chain 7, ``u_ctrl.hrdata_q[6]``
   * - ``u_ctrl.floor_q[7:0]``
     - ``clknet_leaf_155_clk``
     - chains 1, 4 and 5, ``u_completion.skid_count[2:1]`` and
       ``u_datapath.u_buffer.read_sel[0]``
   * - ``u_loop.u_alloc.floor_q[7:0]``
     - ``clknet_leaf_193_clk`` and ``clknet_leaf_198_clk``
     - chains 1 and 5, ``bypass_data_q[15]`` of way 0 and ``u_loop.u_context.c3_key[14]``

Each new flop takes the leaf and scan enable of the nearest flop of the grade on the same clock
with no clock gate, so its insertion delay is that of a neighbour, and the new enable loads hang
on buffers of their own. The chains grow from 1,790 or 1,791 flops to at most 1,798, and chain 7
from 129 to 137, within the shift budget of the base. A new flop that follows the last flop of a
chain takes the ``scan_out`` port on.

Loop budget at 1.111 ns
~~~~~~~~~~~~~~~~~~~~~~~

The grade's routed layout keeps +133.9 ps on the loop at SS (Loop restructuring record), with
ideal clocks as the loop report takes them. The new accept term lies between the decision's last
gate, which settles about 450 ps after the clock, and the flag's former loads, which need about
355 ps more to reach the context's registers, against 1,020 ps of required time. The term may
therefore take up to about 165 ps and keep the 50 ps reserve of the loop. The stage sizes the new
cells at a setup margin of 50 ps and leaves the grade's cells as they are. The loop's slack after
the stage is entered in the loop record, and a loop slack below 50 ps at SS fails the plan.

Hold at FF
~~~~~~~~~~

The new flops share leaves with their neighbours, so a path between a new flop and a grade flop
on the same leaf sees no skew of the tree. The grade's worst hold slack at FF is +18.1 ps by
sign-off. ``u_ctrl.reg_floor`` is loaded from ``ahb_hwdata[15:8]`` against the port's minimum input
delay, ``u_loop.u_alloc.floor_q`` from ``u_ctrl.floor_q`` on another leaf, and the chain hop after
the admission flag loses its logic loads and gets faster. The stage pads every end that misses
15 ps at FF after placement, new and changed paths alike, and sign-off judges hold at FF in both
modes.

Instance budget of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's cone script copies 138 cells and adds the 24 flops. With five scan enable buffers,
eight port buffers on the newly read ``ahb_hwdata[15:8]`` and the stage's repair, 186 instances
are added, none of the grade's cells moves, and 18 gates that the new cones leave without loads
are removed, against 300 allowed. The figures are those of the stage's run, in the ECO stage
record.

Metal-only revisions
--------------------

The ECO revisions above add cells to the routed databases, so they need new base layers. The
levels ``rrb_eco_metal`` and ``rrb_900_eco_metal`` make the same change on the final layouts of
``rrb`` and ``rrb_900`` in metal alone, from the spare cells of the level (Floorplan, Spare cells),
by the procedure that the spare plan gives (Floorplan, Spare cells, Metal-only change). They take
the ECO revisions' RTL, bench and model patches, bench figures and limits. The base layers of
``rrb`` and ``rrb_900`` are not changed: every cell keeps its master, place and orientation, fill
included, and no cell is added or removed.

Plan of the metal-only stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This plan was written before the stage's first run.

#. **Cones.** The stage starts from the cone script of the ECO stage of the same level
   (``cones.tcl``, recorded in ``cones.json``), which the equivalence-based cut gives from the
   ECO's synthesis against the base netlist. Its new registers, copied gates, moved pins and the
   base nets it reads are taken from that script as they stand. The copied gates form a
   combinational module whose inputs are base nets and the new registers' outputs, and whose
   outputs are the new registers' data inputs, the data inputs of the registers whose next state
   the patch changes, and the nets that take the admission flag's loads.
#. **Mapping.** The module is synthesized again against only the spare functions of the spare
   list: INVx1, BUFx2, BUFx4, NAND2x1, NOR2x1, AOI22x1, OAI22x1, AO22x1, AO32x1, AO21x1 and XNOR2x1
   (LVT), and the loop clusters' SLVT NAND2x2 and AO21x2. Every other cell is dont_use. An input of
   a spare that the mapped function does not need stays on its tie net, and a constant 0 is a tie
   net. The mapping needs no constant 1 (there is no spare tie-high): a mapping that asks for one
   stops the stage. Each new register becomes a spare ``SDFHx1``, the block's scan flop, whose
   QN takes the register's QN loads.
#. **Input ports.** An input port that the base leaves unread and the new logic reads
   (``ahb_hwdata[15:8]``) reaches its loads through a spare buffer, the one of a cluster nearest
   the pin, as every read input of the base has a buffer beside its pin.
#. **Base gates left without loads.** The gates that the ECO stage removes (its
   ``removed_cells``) stay where they are with their masters. Their outputs are taken off their
   nets, which are deleted once no pin is left, as a spare's output has no net; their inputs stay
   on their nets, so their drivers see the base's load. They are listed in the stage's record.
#. **Assignment.** Flops first: each new register takes the free spare flop nearest the centre of
   the base cells it connects to. Then the gates, in the order of their paths' slack in the ECO
   revision (the accept term first), each the free spare of its function nearest the centre of
   the placed cells it connects to, base cells and spares already chosen, by Manhattan distance.
   The accept-term gate takes an SLVT AO21x2 of a loop cluster only where that cluster is nearer
   its loads than any AO21 spare; on the base the allocator stands about 170 um from the loop
   clusters, and there it takes the nearest AO21x1. A function with no free spare within 100 um
   stops the stage with the function and the site named; the spare plan is then corrected on the
   base layers (a base-layer change, all four levels signed off again).
#. **Clock leaf.** Each spare flop takes a clock leaf of its register's clock: the leaf of a flop
   of that clock without a clock gate, never a port register's own leaf (``clknet_port_*``), nor a
   spare's. Candidates are taken nearest first. The leaf is kept when the spare's clock arrival
   at SS and at FF, after connection, is within 15 ps of the arrival at every flop of the same
   clock that launches into it or captures from it; otherwise the next leaf is tried, and a flop
   with no such leaf stops the stage.
#. **Chain.** Each spare flop joins the chain after a flop on its leaf, the nearest one, never a
   spare and never a synchronizer's first stage (``stage1`` of the reset and two-flop
   synchronizers). It takes that flop's scan enable net and the pin that carried the chain on
   (the next flop's scan input or the ``scan_out`` port) moves to the spare's QN. The chain grows
   by one flop and the polarity of every later flop at ``scan_out`` flips; the chains are traced
   again and simulated.
#. **Connection.** dont_touch is cleared on the chosen spares and the tie nets of their
   clusters. Their used inputs leave the tie nets and join the cone nets. dont_touch is set again
   on every spare, tie cell and tie net left. The wires of every touched net are destroyed, those
   nets are routed again incrementally (global route ``-start_incremental`` and
   ``-end_incremental``, then detailed route), and the database, DEF, netlist and GDS of the new
   revision are written. Fill stays as the base has it.
#. **Timing.** No cell is added, so setup and hold are met only by the choice of spares (a spare
   buffer or an inverter pair put on a hop that misses hold), of the leaf, and of the touched
   nets' routing layers. After extraction each corner is timed in a session of its own that
   reads only its parasitics: setup at SS and hold at FF in both modes against the flow's margins
   (setup 0 ps, hold 15 ps) and the loop's slack, ideal and propagated. A hold miss under 15 ps
   is reported with the path; sign-off judges the layout.
#. **Checks before the layout is kept.** The chains are traced from ``scan_in`` to ``scan_out``
   and the scan shift simulation runs through every chain. The project's own checks: every
   instance whose connections changed is a spare of the spare list or a base cell named by the
   cone script; the spares left are counted per cluster and function; each spare flop's leaf is
   within its 15 ps window at both corners; and no chain goes from a synchronizer's first stage
   into a spare. Each check has a bad input in ``make test-checks``.

The stage's sign-off configurations start from the base's final DEF. ``[frozen]`` keeps
``base_layers``, ``ports``, ``pins``, ``pin_order`` and ``outline``, and every exception that
sign-off reports, each leaf that a spare flop joins among them, is listed with its reason.

The stage as built
~~~~~~~~~~~~~~~~~~

The review of the plan (Design review, Review of the metal-only stage's plan) and the first runs
changed it in these points:

- **Mapping.** ``scripts/metal_cones.py`` writes the cones as a module of assignments.
  Synthesis maps it against the spare functions without AO32 and the strong cells. An SDC times
  the decision's gate-driven inputs into the accept term at 800 ps and its registers at 700 ps,
  against a 1,000 ps virtual clock, so that the accept term takes few levels and the rest is
  mapped for area. A mapped netlist that ties a pin or an output to a constant stops the stage;
  neither level's mapping has one.
- **Assignment** (``scripts/metal_assign.py``):

  - Every gate and flop of the cones is first placed at the mean of the base pins and the
    other cone cells it connects to. The accept term's whole cone then takes spares first,
    from the flag's loads back to its registers, which are placed by what they feed. The other
    flops follow, then the other gates. After each pick the cells still free move again.
  - A spare of a wider function can take a narrower one with joined inputs, counted 15 um
    farther away. A function with no spare within 100 um stops the stage.
  - A late input that stands more than 60 um from the loads gets a repeater at its source, a
    loop cluster's BUFx4 where one is within 30 um. The accept term's last three gates take a
    loop cluster's SLVT cell within 30 um where one serves.
  - A base net behind which a repeater tree stands is read from the branch of the same
    polarity whose driver is nearest the spare. The root is used only where it drives logic of
    its own. On the grade the first runs had hung eight spare inputs on the root of the core
    reset tree, an AO22x1, and the reclaim unit's paths lost 35 ps.
- **Input ports.** The buffer of a newly read input port (``ahb_hwdata[15:8]``) is a spare
  BUFx2 or BUFx4, placed like any other gate at the mean of its pins rather than at the cluster
  nearest the pin (review item K2).
- **Base gates left without loads** keep every pin (review item K3). Their last nets lose the
  moved pins and keep their driver. They drive only each other.
- **Clock leaf.** Up to 12 leaves are tried, nearest first, each after connection with the
  placement's estimate of the new wire. The first within the 15 ps window is taken, else the
  one with the least gap. A flop whose neighbours' own arrivals spread more than twice the
  window cannot meet it on any leaf. The routed layout's per-corner arrivals are then held to
  the window by the stage's check.
- **Chain.** A spare flop joins its chain after the flop of its leaf that adds the least wire,
  counting the hop on to the next element of the chain. Where that hop starts with a repeater
  that carries nothing but the chain, the repeater stays in front of the spare. A repeater that
  also feeds mission logic stays behind it.
- **Scan enable.** A spare flop takes its chain neighbour's scan enable net without a buffer
  (review item K9).
- **Two passes.** The stage runs twice on each level. Nets whose slew or load in the first
  layout comes within a tenth of the library's limit (a 288 ps slew bound in the report) reach
  their far cone cells in the second through a spare buffer beside their driver.
- **Timing sessions.** The stage extracts the layout once with the kit's extraction rules, which
  hold one RC corner, and ``flow/metal_report.tcl`` times it at one corner a session with that
  corner's libraries. It reads the SPEF before the constraints, so that the port budgets pick
  their reference register on the extracted tree. Of the worst 200 paths of each group, it lists
  those that run through a spare with setup slack up to 50 ps or hold slack up to 15 ps.

The sign-off configurations keep ``clock_tree`` as well as the items of the plan (review item
K7). Sign-off reports each spare flop that joins a leaf as a change of the clock tree, so
``except`` lists the 24 spare flops of each level by instance, with the reason, and the stage's
check holds that list equal to the record's.

The stage's record (``record.json`` in the stage folder) lists every spare used, with its
cluster, function, distance and the gate or register it takes, the flops' leaves, chain places
and neighbours, the base pins that changed and the spares left per cluster and function.
``scripts/check_metal.py`` holds the layout to it and to the spare plan.
