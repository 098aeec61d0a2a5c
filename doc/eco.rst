Reserve floor ECO
=================

The ECO revision admits the packets of a message that already holds segments down to a reserve
floor, while first packets keep the threshold. The floor is the 8-bit field THRESH[15:8], which
the base revision reads as 0xFF and which software must write as 0xFF there. In the ECO revision
the field is a register that resets to 0xFF, so the block behaves as the base until software
lowers it. The change is a patch to a copy of the frozen RTL (``eco/rtl.patch``) and a scripted
stage on the routed database of the base. It adds 16 flops and a compare of the free count with
the floor to the accept term of the loop. Nothing else in the block changes, the reclaim unit
included.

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
   * - continuing packet
     - max(min(floor, T), 1)
     - equal to max(T, 1) when the floor is at least T

A continuing packet is one that holds a context at the decision in C2, that is, one that found
its context by a key match with a slot ahead or by a live tag hit (Specification, Decision, item
2). Every valid context holds at least one segment, because a context is allocated only by an
admitted first packet. A packet whose context was freed, reclaimed or allocated again by a slot
ahead finds no context, and it is a first packet. Malformed and duplicate packets are dropped
before the limit is applied, as in the base.

A floor of 0 gives a limit of 1, so a continuing packet is admitted while any segment can be
handed out. A floor of T or more, 255 included, gives the base revision's rule. The floor needs no
bound of its own, because the continuing limit never exceeds T, and T is at most 232. A lone
message of 16 packets whose first packet was admitted therefore completes under any floor, as in
the base revision.

The implementation computes the continuing limit as an OR of two compares::

   F >= max(min(floor, T), 1)  =  (F >= max(T, 1))  or  (F >= floor and F >= 1)

The first term is the allocator's existing admission flag. The second is a compare of the free
count flop with the floor's core register.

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

The reclaim start rule is that of the base revision: a reclaim starts when some message is
incomplete and F < T, or when the refusal record is set. While continuing packets take F below T,
reclaims run one at a time and each takes the oldest incomplete message, which can be a message
that the floor lets grow. The ECO revision keeps this rule for three reasons:

- First packets keep the threshold, and the trigger restores T for them. Without it a buffer held
  between the floor and T by stale messages refuses every new message until a packet is refused,
  and the first refusal starts the same reclaim through the refusal record.
- The victim is the lowest-numbered incomplete message of the oldest epoch, which is the one
  most likely to have lost a packet. The floor protects the other messages from refusal, not from
  reclaim. In the base revision every message with a packet that arrives while F < T loses that
  packet and is later reclaimed as well.
- The reclaim unit and its walk are not changed, so the ECO adds no logic there and no new race
  with the pipeline. A continuing packet of the victim behind the reclaim slot finds no context
  and is handled as a first packet, as in the base (Interface, Requests on one resource).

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

A THRESH read returns the fabric register, so the field reads back as written. The floor follows
the threshold through both resets. After ``rst_n`` alone the core copy is 0xFF until the settings
transfer that follows the reset brings the programmed value, and ingress waits for that transfer.
After ``hrst_n`` alone the fabric register returns to 0xFF and the transfer that follows sends it
to the core.

The core copy is compared directly, while the threshold reaches the admission flag through a
register of the allocator. A new floor is therefore in effect from the first decision after the
transfer reaches the core, and a new threshold one cycle later. For that one decision the
continuing limit pairs the new floor with the old threshold.

Loop impact
-----------

The accept term in C2 (``admit`` in ``rrb_context``) takes one new input, ``floor_ok``, which
``rrb_alloc`` forms from ``free_count_q`` and ``u_ctrl.floor_q``::

   admit = want & (admit_ok | (found & floor_ok))

No register is added to the loop. The registers that the accept term drives get a new term in
their input cones: ``c3_keep``, ``c3_alloc``, ``c3_has_ctx``, ``c3_complete`` and
``c3_refused_seg`` in the context unit, and through the allocator's pop ``pf_rd_q``,
``pf_count_q``, ``free_count_q``, ``counted_q`` and ``admit_ok_q``.

The compare runs from flops in parallel with the context selection of C2. Because ``want`` is
already a selection on ``found``, the new term joins the continuing leg of that selection, and
the path after ``found`` gains no gate level once the compare has settled. The new path of the
loop runs from ``free_count_q`` through a 9-bit compare into ``admit`` and back into the
allocator's registers. Its delay adds to that of the base's path from ``admit_ok_q`` only where the
compare settles after ``found``. The base layout keeps +71.1 ps out of C2 at SS against the 50 ps
reserved for this compare (Loop restructuring record).

ECO method
----------

The frozen RTL and scripts stay as they are, so that the build of the base revision can be
repeated. ``make eco-src`` copies ``rtl/``, ``tb/``, ``model/`` and ``tests/`` to
``build/eco/src``, applies the patches of ``eco/``, regenerates the second model and the cases
there, and writes a design file whose paths point into the copy. The ECO stage then runs on the
routed database of the base:

1. The patched copy is synthesized with the base's synthesis settings, which keep every register
   and its RTL name.
2. The registers of the two netlists are matched by name. The new ones are the 16 flops above.
   The changed ones are those whose input cone differs: the THRESH read data
   (``hrdata_q[15:8]``), the settings data (``u_link.req_data[20:13]``) and the registers of the
   accept term listed under Loop impact.
3. The fan-in cone of each changed register is taken from the new netlist, cut at nets that are
   proved equal to nets of the base database (flop outputs first, then internal nets of the C2
   decision), and only the logic above the cut is brought in.
4. The new flops are scan flops. ``reg_floor`` joins the ``hclk`` clock leaf of
   ``reg_threshold`` and fabric chain 7, and ``floor_q`` joins the ``clk`` leaf of
   ``threshold_q`` and the core chain that holds it, each inserted after its neighbour in the
   chain.
5. Only the new cells are placed, beside the cells they connect to. The routes are repaired
   incrementally and the timing repaired at the same targets. The result is proved equivalent to
   the patched RTL.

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
   * - core register ``floor_q``, with its load
     - 16
     - 8 flops, 8 selects
   * - compare F >= floor and F >= 1
     - about 20
     - 9-bit compare from flops
   * - accept term and refusal count
     - about 4
     - 
   * - timing and hold repair
     - about 30
     - allowance
   * - total
     - about 100
     - of the 300 allowed

The figures are an estimate before the ECO stage. A whole synthesis of the patched copy with the
base's settings has 16 registers more than the base (12,686 against 12,670). By unit the control
gains 60 cells (1,462 against 1,402, the 16 flops included) and the loop's units 42 (16,464
against 16,422), while the whole block comes out 187 cells smaller, because synthesis does not
repeat its choices elsewhere. The count of the change is therefore about 100 cells, and only the
ECO stage gives the exact one. It holds only where the cone copy can stop at nets of the C2
decision that the base database already holds. A copy that stops at flop outputs alone brings in
the whole decision of C2, which is far larger than the allowance.

Verification
------------

``make eco-bench`` runs the testbench, coverage and mutants on the copy with
``signoff/rrb_eco.toml``, which takes the same limits, modes and macros as ``signoff/rrb.toml``.
The model has the floor (``eco/model.patch``), and the second model is built in the copy from the
same patch of ``tb/plain/src``, so every run still compares both designs' ports in every cycle.
The bench reads the cases of the copy (``+cases``, ``eco/tb.patch``). The floor sections are part
of the run ``pressure``, since the bench has its twelve runs.

Each boundary section brings F to max(T, 1) with an open message in context 0, which a reclaim
takes first, and an open message M. A first packet there is admitted and opens a message, which
starts a reclaim. The packets that follow, back to back, take F down one at a time with
continuing packets of M until one is refused, with a first packet one below T and at the
continuing limit. The model frees the victim at the reclaim slot and the block some cycles later,
so these packets must be decided before the slot. Each window holds at most six packets, and the
bench prints the slot's position, which fell after the last of them in every section run.

.. list-table:: Floor sections (run ``pressure``)
   :header-rows: 1
   :widths: 40 60

   * - Section
     - Floor and threshold
   * - floor above, equal to and below T
     - 40, 20 and 18 with T 20
   * - floor 0
     - T 2 and T 3 (limit 1)
   * - a write of 0xFF
     - 255 with T 20, after a lower floor
   * - the cap
     - 230 and 255 with THRESH[7:0] 240 (T 232)
   * - part-filled word
     - 7 with T 9 and one segment waiting, 10 with T 12 and five waiting
   * - floor change in mid-traffic
     - 16 to 255 and 255 to 17 with T 20, written while traffic runs, then a boundary
   * - ``rst_n`` alone in mid-traffic
     - 18 with T 20 programmed, read back and in effect after the reset
   * - ``hrst_n`` alone in mid-traffic
     - the reset value 0xFF10 read back and in effect after the reset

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
     - 30 of 30 caught, control 20 of 20
   * - the same cases on the base RTL
     - ``pressure`` and ``ahb`` fail, as they must
