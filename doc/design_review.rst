Design review
=============

The plan was checked against concrete cases before design work began, and the faults found are
listed here with their fixes. Later findings of the project against the plan follow in the same
form. The fixes are part of the Specification and the Interface.

The cover column names the testbench run (``+test=NAME``) and its sections, which are the
``op N:`` marks that the run prints, or else the sign-off item or run record. The result column
gives the state at the latest run. Every one of the twelve testbench runs passes under the
sign-off command's bench check.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 5 26 8 25 24 12

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Result
   * - R1
     - A one-packet message completes from its metadata while its payload is 40 cycles behind. An
       immediate readout reads the segment's old contents and frees it, and the late beat then
       overwrites the segment's next owner.
     - serious
     - A landed flag per segment, cleared on allocation and set when the last beat enters the
       staging queue. The readout waits for it and for no staged beat. Neither the readout nor
       the walker frees a segment before it has landed. The decision queue is bounded and stops
       ``ing_meta_ready`` when full.
     - payload_skew, sections R1 skewed, R1 payload held and R1 reclaim owed
     - bench, all runs pass
   * - R2
     - Threshold 0 and all 256 segments held by incomplete messages. A count of 0 is not below 0,
       so a packet is admitted with no segment and no reclaim starts. Segments parked in a partly
       filled free word were counted but could not be handed out.
     - serious
     - The free count counts only segments that can be handed out. Admission needs a count of at
       least max(threshold, 1). A refusal for lack of a segment also starts a reclaim. The
       threshold is bounded (P1).
     - pressure, sections threshold 0, threshold 1 and threshold 240
     - bench, all runs pass
   * - R3
     - A core reset in the middle of a packet. The transport sends the rest of the packet's beats
       after the reset and every later packet lands one packet off. Credits held by the queue
       manager are reloaded and overflow it, and a readout ends without its last beat.
     - serious
     - The core reset domain includes the block's side of the transport, DMA and queue manager
       interfaces, which reset with ``rst_n``. The Integration notes state it, and the testbench
       resets its agents with ``rst_n``.
     - resets, sections rst_n alone, both resets and release timing, with a packet, a readout
       request and a bus access from the first cycle after each reset
     - bench, all runs pass
   * - R4
     - A reclaim reads its victim in C0 while a continuing packet of the victim is in C1 and is
       admitted in C2. Its segment is not on the walked chain, or the walk reads a link word during
       its write, and segments leak for good.
     - serious
     - The reclaim is a pipeline slot. It takes the forwarded context in C2, clears valid there and
       forwards that to the slots behind it, so packets ahead are on the chain and packets behind
       miss.
     - reclaim_race, section R4 next packet, with the victim's packet at each of ten positions
       around the reclaim slot
     - bench, all runs pass
   * - R5
     - The core reset also resets the core copy of CREDITS, and the programmed value arrives a
       synchronizer round trip later. The counters load the default or 0.
     - serious
     - A core flag, cleared by ``rst_n``, is set by the first complete settings transfer, and
       ingress, readout and the credit load wait for it. The counters load once (see S3). A new
       CREDITS value takes effect at the next core reset.
     - resets, section rst_n alone; reset_crossing, sections rst_n step, hrst_n step, both step
       (a reset 0 to 19 ns after a settings write) and count read; stall, section credits 2
     - bench, all runs pass
   * - R6
     - Two back-to-back packets of a new message. The second compares tags while the first
       allocates, misses and takes the other way, so neither context completes.
     - serious
     - C1 compares the key with the keys of the slots in C2 and C3, and C2 takes the matching
       slot's context. The free way is chosen in C2 from the valid flops.
     - pipeline_hazards, sections R6 new messages and full set; workload
     - bench, all runs pass
   * - R7
     - Two packets of one message two slots apart. The later one reads the context before the
       earlier one's write, overwrites the bitmap and the tail, and a segment leaks.
     - serious
     - Three forwards, the C2 result (distance 1), the C3 write register (distance 2) and the
       write in progress during the read (distance 3), in that priority.
     - pipeline_hazards, section R7 distances
     - bench, all runs pass
   * - R8
     - A readout walk reads the link word that an append writes in the same cycle and gets
       undefined data, about once in 64 segment starts at line rate. The free-list refill meets
       the word buffer's write in the same way.
     - serious
     - Each register-file wrapper compares the read and write word addresses and takes the
       written bits from a bypass register. Link slots are written by mask (see S2).
     - pipeline_hazards, sections R8 link words and R8 free list, with register-file models that
       return unknown data on such a read
     - bench, all runs pass
   * - R9
     - The single-port steering table is read in every C3 of a one-packet workload. A bus read gets
       no cycle, and a bus write that holds a completion makes its descriptor 8 cycles late.
     - moderate
     - A steering access takes a metadata slot and uses that slot's C3, so a completion never
       waits for it.
     - ahb_workload, steering reads and writes during the sustained workload with every
       descriptor 7 cycles after its metadata; pressure, sections R19 order, dense reclaims and
       epoch sweep, one cycle of ``ing_meta_ready`` low for each slot
     - bench, all runs pass
   * - R10
     - Two stale incomplete messages fill one set, at light load or once a message that lost a
       packet has stalled the epoch's wrap. Every new key of that set is refused until pressure
       starts a reclaim, which may never happen.
     - moderate
     - A first packet refused for a full set starts a reclaim of the older way when it is
       incomplete and either at least one epoch old or its set was refused before since its last
       allocation. An epoch advance moves the oldest epoch's contexts on to the epoch after it, so
       it never waits for the oldest epoch to empty. A new key is refused at most twice when the
       unit is idle with no request waiting at each refusal.
     - pressure, sections R10 stale set, R10 way 1 older, R10 idle set (two stale messages and no
       other traffic) and R10 stalled wrap (the wrap into the epoch of a message that lost a
       packet, with traffic going on)
     - bench, all runs pass
   * - R11
     - An ECO floor above the threshold inverts the rule, and software written for the base
       leaves the new field at 0.
     - moderate
     - A continuing packet is admitted while the count is at least min(floor, threshold) and at
       least 1. The floor resets to 255 (see S5).
     - testbench of the ECO revision with the floor above, equal to and below the threshold
     - not run yet, the ECO revision is not built
   * - R12
     - Context 9 is read out and reused, and a retried request with the old fields walks the
       segments of another message and frees them.
     - moderate
     - A 2-bit generation per context is carried in the descriptor and the request. A mismatch
       returns an error beat and reads nothing.
     - packet_rules, section stale handles
     - bench, all runs pass
   * - R13
     - The descriptor cannot carry both the call key and the fields that the readout needs.
     - moderate
     - Chains run backward, and each link slot holds the segment's own packet index and the
       previous segment. The readout handle is context, generation, tail and length (30 bits),
       and the descriptor adds the connection ID.
     - packet_rules, section reverse order, which checks the offsets of segments read in reverse
       order
     - bench, all runs pass
   * - R14
     - The ``qm_`` output budgets leave -70 to +140 ps once the clock insertion delay is counted.
     - rejected
     - Port budgets count from the mean clock arrival at the registers, so the insertion delay
       cancels. The skew of the port registers against the mean remains, and the clock tree
       bounds it.
     - sign-off port budget and port skew items
     - passes: port skew at SS 52.3 ps (62.5 allowed), output setup +177 ps and output hold
       +136 ps at SS (sign-off of e6068aa, run record First sign-off)
   * - R15
     - With inputs registered at the pins, C0 is the cycle after the handshake and C6 comes seven
       cycles after it, with no spare cycle.
     - minor
     - C0 is defined so and the count stays at seven. No hold adds to it (R9).
     - workload, figure ``desc_latency_cycles``
     - bench, all runs pass, figure 7
   * - R16
     - M6 and M8 both run horizontally with no M7 straps. A single-cut V5 to V7 stack is about
       28 ohm, and a bank's 7 to 8 mA needs about 50 stacks.
     - moderate
     - Sparse M7 straps and via arrays, with pitches taken from a drop estimate made before the
       first placement.
     - sign-off static IR drop per rail
     - passes: 1.53% on VDD and 1.50% on VSS (2% allowed), worst at the free-list register
       file, with the supplies ideal at the M9 pins (sign-off of e6068aa, run record First
       sign-off)
   * - R17
     - The central gather brings 1,024 read nets per side into a band of 21 um.
     - minor
     - The gather is an AND-OR chain, pair by pair toward the centre.
     - global route (run records First placement, Congestion, and Routing)
     - passes: the first placement's trial route overflowed 8,252 tracks, the routed block has
       none after the gather exits were held at a lower density (Routing)
   * - R18
     - A clock gate test enable on ``scan_mode`` leaves the gating enables untested in capture,
       and a shift drives the macro enables and overwrites the steering table.
     - minor
     - The test enable is on ``scan_en``, and ``scan_en`` holds every macro enable off.
     - scan shift simulation (``make scan-shift``), which checks the steering table and every
       memory after the shift
     - passes on the placed netlist: eight chains shifted, no memory word changed, steering
       entries read back
   * - R19
     - The victim is the oldest message only to within one epoch.
     - minor
     - The order is stated exactly, the lowest-numbered incomplete context of the oldest
       non-empty epoch, with an epoch of 64 allocations.
     - pressure, sections R19 order, epoch merge, epoch sweep and merge sweeps, victims compared with the
       reference model
     - bench, all runs pass
   * - R20
     - A stalled core absorbs ``CQ_DEPTH`` descriptors plus the skid buffer, and one queue level
       costs about 2,100 cells, not 2,700.
     - minor
     - Plan text corrected. The first synthesis puts a level at about 1,820 cells
       (Specification, Size).
     - stall, sections full core queue, skid buffer and every core stalled; cell count in the
       run record First placement
     - bench, all runs pass; 35,597 cells at ``CQ_DEPTH`` 4
   * - R21
     - The two-way table refuses 1 - e^-L (1 + L) of new messages for L live messages per set,
       4 % at 40 live messages.
     - minor
     - No change. The sustained workload draws keys so that no set holds three live messages
       and asserts that nothing is refused. A random-key run reports the rate against the
       formula.
     - workload; random_keys, at 64 and 128 live messages
     - bench, all runs pass

Findings on the fixed plan
--------------------------

A second reading of the fixed plan found five more cases.

.. list-table::
   :header-rows: 1
   :widths: 5 26 8 25 24 12

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Result
   * - S1
     - A message is reclaimed and its way is allocated for another key one or two slots ahead of a
       late packet of the reclaimed message. That packet read the old tag, hits it, finds the
       valid flop set by the new allocation and joins the other message.
     - serious
     - Stale-tag cancel. A tag hit on a way that a slot one or two ahead allocated for another key
       does not count.
     - pipeline_hazards, section stale-tag cancel
     - bench, all runs pass
   * - S2
     - An admission writes one link slot while the readout or the walker reads another slot of
       the same word. The full-word bypass returns the written word, and the slot that was read
       comes back wrong.
     - serious
     - The bypass covers only the written slot. When the word matches and the slot differs, the
       read is repeated in the next cycle.
     - pipeline_hazards, section R8 link words
     - bench, all runs pass
   * - S3
     - At power-up the first settings transfer after ``rst_n`` carries the reset values, before
       software writes CREDITS. The credits load at that transfer, so the programmed value never
       takes effect.
     - serious
     - Enable resets to 0, and the credits load at the first settings transfer after ``rst_n``
       that carries enable set.
     - stall, section credits 2, with the credits written before enable
     - bench, all runs pass
   * - S4
     - A reclaim selects an incomplete victim, and a packet ahead of the reclaim slot completes it.
       The reclaim then destroys a message whose descriptor has been issued.
     - serious
     - C2 cancels the reclaim when the forwarded context is complete, invalid or of another
       generation.
     - reclaim_race, section R4 completing
     - bench, all runs pass
   * - S5
     - Software for the base revision writes THRESH with 0 in [15:8], which on the ECO revision
       sets the reserve floor to zero.
     - moderate
     - The field reads 0xFF and must be written as 0xFF, as the Interface states, so software that
       writes back what it read keeps the base behaviour.
     - ahb, sections reset values and masks (THRESH[15:8] reads 0xFF); the ECO revision's side
       is not run
     - bench, all runs pass

Findings of the project
-----------------------

Writing the RTL against the plan found four more cases.

.. list-table::
   :header-rows: 1
   :widths: 5 26 8 25 24 12

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Result
   * - P1
     - Threshold 240, the plan's bound, with a lone message of 16 packets. Seven freed segments
       wait uncounted in a part-filled word, so the count starts at 249. After ten packets it is
       239, the eleventh packet is refused, and the reclaim that follows takes the message, which
       never completes.
     - serious
     - The threshold acts as at most 232 = 256 - 16 - 8 (Specification, Admission and reclaim).
     - pressure, sections threshold 240 (the register value 240 acts as 232), threshold cap
       (values 229 to 236, 240, 248 and 255, each at its admission boundary), threshold sweep
       and lone message (a 16-packet message at 232, 233 and 255 with seven segments waiting in
       a part-filled word).
     - bench, all runs pass
   * - P2
     - A packet is refused for lack of a segment while every message held is complete and waits
       for its readout. No reclaim can start, so the plan's record of a refusal since the last
       reclaim stays set, and once the readouts have freed the buffer the next new message is
       reclaimed as soon as it opens.
     - moderate
     - A refusal made while no message is incomplete is forgotten.
     - pressure, section idle refusal
     - bench, all runs pass
   * - P3
     - The readout took one request at a time and raised ``dma_req_ready`` only after the last beat
       of the previous message was accepted. Single-beat messages left at about one in six
       cycles while one a cycle arrived, so at line rate the buffer fills and ingress is refused.
     - serious
     - The readout is pipelined: a request register, a check in the next cycle, a check queue of
       three and a chain walk that reads the tail link as a message leaves the queue. One request
       and one beat a cycle, responses in request order. A request for a context already in the
       readout gets an error beat, so no context is read or freed twice.
     - workload (``FIGURE readout_gbps``, 16 requests outstanding while the next window
       arrives) and ahb_workload; packet_rules, sections stale handles, second request (1 to 160
       cycles after the first, before its first beat, during the stream, at the last beat and
       around the free), second request interleaved and second request back-pressure.
     - bench, all runs pass
   * - P4
     - A 9-bit payload length field ([68:60]) can state up to 512 bytes. A malformed packet with
       such a length still owes ceil(length/32) beats, up to 16, which the write path's beat
       count of 1 to 8 cannot hold, so beats and decisions fall out of step.
     - moderate
     - The field is [67:60], 8 bits, and bit 68 is reserved and ignored, so a packet never has
       more than eight beats.
     - packet_rules, sections malformed and random mix, with lengths of 1 to 256 bytes that do
       not fit their index, and reserved bit 68 (set on single, first, middle and last packets,
       in and out of order, on a duplicate and on malformed packets).
     - bench, all runs pass

Findings on the signed-off base
-------------------------------

A read of the signed-off base found eight more cases. C1 to C3 changed the RTL, which was frozen
again afterwards (``runs/signoff_refreeze.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 26 8 25 24 12

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Result
   * - C1
     - An AHB transfer with its address phase at ``hclk`` edge 1 or 2 after ``hrst_n`` rises was
       answered OKAY with ``ahb_hreadyout`` high and dropped, so a write was lost and a read
       returned 0, while AHB-Lite lets a manager start in the first cycle after reset.
     - serious
     - ``held_access``, cleared from the pin, holds such a transfer with wait states until the
       fabric leaves reset and performs it at edge 3 (Specification, Clocks and resets).
     - resets, release timing (writes and read-backs at edges 1 to 4 after ``hrst_n`` alone and 1
       to 3 after both, the unmapped page, core-side accesses), ahb (a write at edge 2), and
       ``make sim-release`` (30 runs from all-zero, all-one and drawn start states). The first
       packet and readout request after ``rst_n`` are whole messages that must be read out.
     - bench and sim-release pass; both fail on the unfixed RTL
   * - C2
     - Threshold 8, a free count of 9 and five freed segments waiting. The block counted the
       part-filled word a cycle late, so the packet behind the hand-out from 8 to 7 saw 7 and was
       refused where the model admits it, and the dip could start a reclaim. The case generator
       kept thresholds away from this.
     - moderate
     - The specification states when a part-filled word is counted and handed on, the model
       follows it, and ``rrb_alloc`` counts the waiting segments with the hand-out
       (``counted_q``). The avoidance in the generator is removed.
     - pressure, threshold sweep (every value from 255 to 0, ten of them at a part-filled word),
       lone message, and walk free timing (a walker's free in the cycle where the readout's free
       takes the count from 7 to 8, and in the cycle after a hand-on, which the first mutant run
       of the corrected allocator left untested); the model test of a part-filled word below one
       word
     - bench passes; the unfixed allocator fails at threshold 8
   * - C3
     - Back-to-back single-beat readouts hold the link read port every cycle, and a reclaim walk
       waits for as long as they run (over 150 cycles in the directed run).
     - moderate
     - A walker read refused once goes ahead of the readout in the next cycle (``rrb_links``).
       A walk of n landed segments ends within 7(n - 1) + 1 cycles, at most 99.
     - pressure, walk under readout (150 single-beat readouts with up to 16 outstanding while
       two set-full reclaims take 15-segment messages; both reclaim slots within 117 cycles).
       The three-cycle part of the bound for link writes is argued, not run.
     - bench passes; the unfixed arbitration fails
   * - C4
     - No run measured the readout rate, sent a second request for a context in the readout or
       set metadata bit 68.
     - moderate
     - Rows P3 and P4 above. The sign-off configuration holds ``bench_readout_gbps`` to at least
       204.8.
     - workload and packet_rules
     - readout 204.8 Gb/s, bench passes
   * - C5
     - The outline was derived from each synthesis, so any RTL change after the freeze moved the
       die that integration holds.
     - moderate
     - ``DIE_AREA`` and ``CORE_AREA`` hold the outline of the RTL frozen at dc2332a (Floorplan,
       Outline). The floorplan checks fail another die or core and measure utilization against
       the fixed core.
     - floorplan checks in CI and ``make signoff``; the bad floorplan case
     - same floorplan DEF, byte for byte; die 62,073 um2
   * - C6
     - The hand-off SDC covered mission mode only and dropped the case analysis of ``scan_en``
       and ``scan_mode`` and the global derates, and the mode files source the sign-off's helper
       from its installation path.
     - moderate
     - One SDC for each mode that stands alone, with every time a plain number and the mean
       clock arrival resolved to a register clock pin (Integration notes, Hand-off views).
     - ``make views`` times the block under each hand-off SDC and the mode's own constraints and
       fails unless the worst slacks agree
     - equal slacks in both modes; a copy with one budget changed by 200 ps was caught
   * - C7
     - The README's picture showed every signal wire, under which the banks, the loop cluster,
       the logic bands and the pin regions could not be seen.
     - minor
     - The routed picture hides wiring, fill and grid, and marks the pins.
     - ``runs/rrb_routed.png``
     - drawn from the re-frozen build
   * - C8
     - Sign-off's rtl check leaves six compare points to 20,000 random cycles: the next states of
       ``u_completion.error_backlog[1]`` to ``[4]`` and ``u_loop.u_reclaim.walk_left_q[1]`` and
       ``[2]`` (five on the re-frozen RTL, without ``error_backlog[4]``).
     - minor
     - No fault. Each is a sum of a 16-bit population count (the credit errors of the 16 cores,
       the set bits of a context's bitmap), which synthesis builds as another adder tree than
       the RTL's. The check's SAT step stops at 3,000 conflicts on such carry bits, while the
       lowest bit of each sum, a parity, is proved. All 12,667 registers are matched by name.
       The project's equivalence run proves every output and macro input equal with registers
       free; it makes no proof register by register, so these next states are proved only
       through what they drive.
     - sign-off rtl (points.txt), the project's equivalence run (``runs/signoff_refreeze.rst``);
       ``make prove-counters`` (D3)
     - sign-off still leaves them to random cycles; proved register by register by D3

Lesser doubts
-------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Doubt
     - How the Specification settles it
   * - packet end by length against ``ing_pay_last``
     - The boundary follows the length. A disagreeing ``ing_pay_last`` is counted in
       CNT_LEN_MISMATCH and the next packet starts at the right beat.
   * - counters through a fabric reset
     - The counters are in the core domain and reset only with ``rst_n``. They keep counting
       through ``hrst_n`` and can be read once the fabric is out of reset.
   * - a reset of one side during a handshake
     - Each end of every crossing is cleared by either reset. The settings are sent again after
       either reset, and a bus access in progress ends with ERROR.
   * - ``hrst_n`` and the bus reset
     - ``hrst_n`` is tied to the bus reset (Integration notes, Clocks and resets).
   * - an access that starts just before ``rst_n``
     - It ends with ERROR. A steering write in progress may or may not have been done
       (Interface, Resets at the ports).
   * - hold buffers at the register-file inputs near the loop
     - The floorplan leaves room for them near the loop. Hold is signed off at the fast corner,
       and the figure is an estimate because the macros have typical views only.
   * - slack to reserve in the loop for the ECO's admission term
     - The base loop keeps about 50 ps at the slow corner (Specification, Derived figures and
       margins).

Review of the ECO design
------------------------

The design of the reserve floor ECO (Reserve floor ECO document, Specification, ECO revision) was
reviewed by a reviewer who had only the requirements and that design. Its fourteen findings are
below. The runs named are those of the ECO copy (``make -f eco/eco.mk eco-src eco-bench``).

.. list-table::
   :header-rows: 1
   :widths: 5 26 8 25 24 12

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Result
   * - F1
     - The method cut each changed register's fan-in only at nets proved equal to base nets. No
       net between the new admission term and the registers of the accept term can be, so the
       stage would bring in the free-count update, the prefetch pointer and the C3 controls from
       a netlist that differs from the base throughout, several hundred cells, and moved
       neighbours in the packed loop region count against the 300.
     - serious
     - Single-point rectification. The stage keeps every base cell after ``admit_ok_q`` and
       drives the loads of its output net (clones and repair buffers included, a scan input
       excepted) with ``admit_ok | (found & floor_ok)``. Only ``found``, ``floor_ok``, the new
       flops and the registers whose next state the patch changes get cones. New cells go into
       free sites with a displacement limit, and the stage fails above 300 instances. The
       budget is about 135 (Reserve floor ECO, ECO method and Instance budget).
     - the ECO stage's instance count and its equivalence proof against the patched RTL
     - method and budget corrected; the stage is not run yet
   * - F2
     - T 20, floor 10, F 15. A first packet X.0 is refused, and X.1 one slot behind matches its
       key. If the key match did not require that the slot ahead holds a context, X.1 would be
       continuing, be admitted through the floor and take a segment into a context that was
       never allocated.
     - not reachable
     - The base RTL answers it. Both key matches are qualified by ``c3_has_ctx`` (``match_1``
       in C2, ``match_2`` in C1), which is ``found | alloc`` and so 0 for a refused first
       packet. The way that a refused first packet names is also the free way of its set, which
       is not live, so ``cand_live`` keeps X.1 out as well.
     - ``pressure``: refused first packet at F 19 (floor 10, T 20), its message's next packet
       1, 2 and 3 slots behind, each refused as a first packet
     - pass; a copy with ``match_1`` unqualified passes too, because of ``cand_live``
   * - F3
     - T 20, floor 4, F 19, a reclaim of A pending. A packet of A admitted one slot ahead of the
       reclaim slot writes its chain in C3 while the slot reads A's context and the walk reads
       links. If its segment is missed, it is never freed. The floor makes such packets common.
     - serious
     - No change. A packet ahead of the slot is admitted and its segment freed by the walk, one
       behind it finds no context and is a first packet (Interface, Requests on one resource;
       Reserve floor ECO, Reclaim below the threshold).
     - ``pressure``: floor victim -3 to +3, the victim's packet 3, 2 and 1 slots ahead of the
       slot and 1, 2 and 3 behind it at floor 170, T 200, every slot position with its own
       outcome, then a drain and the exact free-count probe
     - pass, the slot after window packet 6 in all six trials
   * - F4
     - The model frees the victim at the reclaim slot and the block some cycles later, so a
       floor window must be decided before the slot. The slot position was only printed, and a
       timing change that moves it ahead of a window packet would still pass.
     - moderate
     - A case can rule slot positions out, and the bench fails when the slot falls there
       (``eco/tb.patch``, ``eco/model.patch``). Every floor window rules out the positions
       before its end.
     - every floor section of ``pressure`` and ``reset_crossing``
     - pass; a copy with a nine-packet window (floor 14, T 20) fails with the slot after
       packet 6
   * - F5
     - ``u_ctrl.floor_q`` sits at the fabric end. Its wire to the allocator, a 9-bit compare,
       the AND with ``found``, the OR and ``admit`` into the allocator's registers must fit one
       cycle, and the path cannot be a multicycle one.
     - moderate
     - The allocator loads its own floor copy (8 flops) from ``u_ctrl.floor_q`` in every cycle,
       as ``thr_q`` is loaded, so both inputs of the compare are local flops. It is not
       precomputed into a flop: the compare settles early in C2, while ``found`` is late, and
       after ``found`` the new term adds one AND and one OR beside ``want`` (Reserve floor ECO,
       Loop impact).
     - the ECO stage's sign-off slack, the loop's worst slack at SS and FF in both modes
     - reasoned; no timing run in this review
   * - F6
     - Floor 4, T 30, then one write of floor 20 and T 10. The first decision after the transfer
       paired floor 20 with T 30, and refused a continuing packet at F 15 that both settings
       admit.
     - minor
     - The allocator's floor copy (F5) makes a new floor and a new threshold take effect in the
       same decision, one cycle after the transfer reaches the core.
     - ``pressure``: floor and threshold in one write, floor 4 with T 30 changed to floor 28
       with T 10 while continuing packets at counts from 30 down to 11 are decided in every
       cycle, compared with the second model, which loads its own copies as the allocator does
     - pass; a copy with the direct compare fails it (``qm_desc_valid`` differs from the second
       model's)
   * - F7
     - Base software that writes 0x0014, or clears THRESH, sets a floor of 0, which gave a limit
       of 1 on the ECO revision. A byte store repeated on every lane loads the floor with the
       threshold.
     - moderate
     - A floor of 0 switches the floor off and leaves the base rule. Floors 0 and 1 gave the same
       limit, so nothing is lost. Every access is a 32-bit word access (Interface, AHB-Lite),
       so the byte lanes need no change. The revision is told by a THRESH[15:8] write other than
       0xFF, which the base reads back as 0xFF.
     - ``pressure``: floor 0 with T 0, 1, 2 and 3; ``ahb``: 0x00000010 and a narrow write read
       back
     - pass
   * - F8
     - T 20, floor 4. The oldest message A holds 14 of 16 packets and a younger one lost a
       packet. Continuing packets bring F to 19, a reclaim takes A, and A's last packets are
       then refused as first packets.
     - moderate
     - Decision: the reclaim start rule and the choice of victim stay. The floor protects from
       refusal, not from reclaim, because the trigger keeps T free for first packets, a first
       packet refused below T would start the same reclaim, and the reclaim unit stays as it is
       (Specification, ECO revision).
     - the floor sections, in which the victim is reclaimed under the floor
     - decided; no new run
   * - F9
     - A first packet admitted without taking a segment (zero payload) would leave a context
       without a segment, which the definition of a continuing packet assumes cannot be.
     - not reachable
     - Every admitted packet takes a segment (Specification, Decision, item 5), and a payload
       has 1 to 256 bytes (Specification, Packets and messages). The ECO revision section says
       so.
     - the specification
     - stated
   * - F10
     - The tests the requirements ask for were missing: ``hrst_n`` during a settings transfer
       carrying a floor, ``rst_n`` in its capture cycle, each at the minimum length.
     - moderate
     - No change to the design. The floor travels in the existing settings transfer, whose ends
       are cleared by either reset, and the settings are sent again after either reset.
     - ``reset_crossing``: each reset alone and both at 16.25 ns, started 0 to 19 ns after a
       THRESH write carrying floor 228 or 227 (T 230), then the value read back and the boundary
       of what the core holds; ``pressure``: each reset alone in mid-traffic
     - pass, 60 sections
   * - F11
     - The plan named no sign-off check for the ECO: crossings with ``floor_q`` as a new
       destination, clock skew and slew at the leaves that gain sinks, hold on new scan hops,
       scan shift through the longer chains, the four-state run and a netlist bench.
     - moderate
     - Sign-off makes crossings, clocks and electrical (skew, slew), slack (hold at FF in both
       modes, scan hops included), gatesim (the bench on the ECO netlist), equiv, rtl and
       frozen. The project's own checks make the scan shift simulation and the four-state run.
       Not made: a proof of the ECO netlist against the base netlist with the floor held at 0
       or 0xFF. No new check is written for this finding.
     - the ECO revision's sign-off run and the project's checks on its netlist
     - listed; not run in this review
   * - F12
     - The admission tests lacked the slot-ahead path (a first packet at F = T, its next packet
       at T - 1), floor 1, T - 1 and T + 1, T 0 and 1 with floor 0 and 255, and floor 232 and
       233 with THRESH[7:0] 240. No mutant was aimed at the ECO logic.
     - moderate
     - Sections added for each, and the counters are read before each floor boundary, so that
       a floor loaded by a counter command shows. A later section takes the hand-out from 8 to
       7 through the floor one cycle before, in and after the cycle of a readout's free, a
       walker's free or both, and the bench counts the cycles in which both fall together.
     - ``pressure``: floors 1 (T 3), 19 and 21 (T 20), T 0 and 1 with floor 0 and 255, floors
       232 and 233 with THRESH[7:0] 240, the trigger's next packet 1 and 2 slots behind at
       F = T - 1 (floor 18 and 20), the floor free section (floor 8, T 9, 14 trials, 13 cycles
       with a hand-out at 8 and a free, 7 of them a readout's and 8 a walker's); sign-off
       mutants, none of which fell in the ECO's logic, and nine changes to that logic run by
       hand (Reserve floor ECO, Verification)
     - pass; seven of the nine changes caught, among them a floor flag that leaves the frees of
       the hand-out's cycle out, which only the floor free section catches; the THRESH read
       without the forward of a write in its data phase is not, since the bus master makes
       single transfers only
   * - F13
     - "Down to a reserve floor" can be read as F > floor, and with a floor of 8 or more freed
       segments waiting in the part-filled word are not counted.
     - minor
     - The rule stays F >= floor. The Specification, ECO revision, gives a worked example.
     - the floor boundary sections, whose last admitted continuing packet is at F = floor
     - pass
   * - F14
     - A second model built from the RTL patch compares the change with itself.
     - minor
     - The second model's change is written from the rule in ``tb/plain/src``. Its context
       selects the limit by the kind of packet, and its loop forms max(min(floor, T), 1), with
       floor 0 off, from its own copies of floor and threshold.
     - every run compares both designs' ports in every cycle
     - pass, 12 runs

Findings of the ECO stage
-------------------------

Building the ECO stage on the routed base found six more cases.

.. list-table::
   :header-rows: 1
   :widths: 5 26 8 25 24 12

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Result
   * - E1
     - A cone script found the registers that the patch changes by random patterns alone. Only a
       read of THRESH reaches ``hrdata_q[15:8]``, which the patterns missed, so the floor's
       read-back was left out.
     - moderate
     - The THRESH read data and settings command bits are named as targets in ``eco/eco.mk``.
     - equivalence of every ECO netlist with the patched RTL
     - EQUIVALENT; the script without the targets gave NOT-EQUIVALENT at ``ahb_hrdata[10]``
   * - E2
     - The new flops on their neighbours' scan-enable net took its slew to 369 ps at SS against
       the 320 ps limit.
     - moderate
     - One scan-enable buffer for each group of new flops (three).
     - sign-off electrical on the ECO layout
     - pass
   * - E3
     - ``ahb_hwdata[15:8]``, unread in the base, feed logic in the ECO revision without a port
       buffer.
     - minor
     - A port buffer beside each of these pins.
     - sign-off electrical (port buffers)
     - pass
   * - E4
     - A hold repair over the whole ECO layout padded 2,978 narrowly met endpoints with 2,549
       buffers, far over the 300 allowed.
     - serious for the budget
     - Repair only where the ECO makes the worst slack worse, without cell moves or hold
       padding of the base.
     - ``scripts/eco_compare.py`` count
     - 177 added, none moved
   * - E5
     - The new nets had no wires when the new cells were sized, so sizing skipped them, and an
       INVx1 drove 26 fF in the new admission path.
     - moderate
     - Parasitics estimated from the placement, then sizing of the new cells only.
     - loop path through the new cells
     - +166.8 ps with propagated clocks (trial)
   * - E6
     - The sign-off configuration's frozen exceptions name generated gates of the base, so they
       change when the base is synthesized again.
     - minor
     - None; the list is taken from the stage's ``cones.json`` whenever the base changes.
     - sign-off frozen on the ECO layout
     - pass on the present names

Findings on release 1.0
-----------------------

A read of release 1.0 found three gaps in its verification. None changed the RTL's logic.

.. list-table::
   :header-rows: 1
   :widths: 5 26 8 25 24 12

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Result
   * - D1
     - The bench's bus manager made single transfers only, and ``ahb_hready`` was the block's own
       ``ahb_hreadyout``. No address phase met a data phase, no other subordinate stretched a
       transfer, and the forward of a register write to a read in its data phase never ran.
     - moderate
     - The Interface, Transfers in sequence, gives the outcome of each pipelined case and the
       wait states of core-side accesses. The bench's manager pipelines queued transfers with
       drawn IDLE gaps, and a second subordinate with drawn wait states sits behind a model of
       the interconnect that drives ``ahb_hready``. The first runs found the interface's figure
       for an idle steering access one too high (12 or 13 stated, 11 or 12 at the ports), and
       the figure was corrected. The RTL is unchanged.
     - ahb, sections transfers in sequence (each row of that table, both subordinates, kept and
       cancelled transfers around ERROR); ahb_workload (pipelined steering and STATUS traffic
       with both subordinates); both revisions
     - pass; before the correction pressure, reclaim_race, ahb and ahb_workload failed on the
       steering range alone
   * - D2
     - Synthesis warns that nine reads of three-entry arrays, indexed by ``low_step`` in the
       allocator and by ``sk_rptr`` in the readout's skid buffer, could pass the end at index 3.
       Only a reading of the RTL argued that neither index reaches 3.
     - minor
     - Assertions in the RTL hold ``low_step``, ``sk_rptr`` and ``sk_wptr`` below 3 while
       neither reset nor ``scan_en`` is high, judged from the edge after each attempt starts.
       The first form judged at once, and failed the gate-level runs, whose second model starts
       from drawn values before its reset synchronizer is loaded. Synthesis ignores them, and
       the RTL with them gives the netlist of the frozen RTL byte for byte in both revisions.
     - every bench run of both revisions, the four-state runs; ``make test-checks`` (a bad copy
       for each bound); ``make frozen-netlist`` and ``make eco-frozen-netlist``
     - no assertion fails; each bad copy fails on its own assertion; same netlists
   * - D3
     - The five next states of C8 were proved only through what they drive, never register by
       register.
     - minor
     - One attempt, which decided. The completion and reclaim units, each synthesized alone with
       the block's script, are proved equal to their RTL with every register paired by name.
       The five next states are also proved on the block's flat synthesized netlist: their cone,
       cut at its registers, against the reference cut at its registers, paired by name with the
       recorded polarity, on smtbmc with Z3, with every register and input free. The sign-off
       command's own check is unchanged and still reports the five points as random.
     - ``make prove-counters``; a netlist with ``walk_left_q[1]`` broken and a unit copy with
       ``error_backlog[2]`` broken (``runs/release_1_1.rst``)
     - proved: 5,221 and 609 registers of the units, the five points of the flat netlist; each
       bad input fails

Review of the 900 MHz grade
---------------------------

The plan of the 900 MHz grade (900 MHz grade document) was reviewed once, by a reviewer who had
no part in it and had only the requirements, the plan of the block, the grade's plan and its
targets. The reviewer recomputed the period, port and IR-drop budgets, the flop and flavour
figures from the kit's Liberty, the outline and utilization, the crossings' bound, the loop and
the bench arithmetic, and found no fault in them. Five findings follow.

.. list-table::
   :header-rows: 1
   :widths: 5 26 8 25 24 12

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Result
   * - G1
     - The plan claimed readout at 230.4 Gb/s without naming what measures it. The plan of the
       block names only three bench figures, so a readout that lost one cycle in N would show
       nowhere.
     - moderate
     - The plan names the four figures of the sustained workload. The bench prints
       ``FIGURE readout_gbps`` from the workload, and the grade's locked limits hold
       ``bench_readout_gbps`` to at least 230.4.
     - sign-off bench and goals on ``rrb_900``
     - pass: 230.4 Gb/s of readout on the workload
   * - G2
     - The port registers are balanced when the tree is built, but the routed slew repair runs
       after that and can hang a register behind a buffer of its own, 70 ps after its leaf (as
       it did to ``set_full_set_q`` in the base). A port register so moved would leave the
       55.6 ps window, and only sign-off would show it.
     - moderate
     - No change to the flow. The window is judged on the final layout, after the slew repair
       and the routed timing repair, by the flow's final report and by sign-off's clocks check
       at every corner. The grade's tree kept its port registers inside the window, so the
       fallback of the plan (the move threshold lowered to 30 ps for the grade) was not needed.
     - flow's final report (port registers); sign-off clocks on ``rrb_900``
     - pass: 34.8 ps at SS, 23.5 at FF, against 55.6
   * - G3
     - The target allows a pin to move when a report shows it cannot stay, with its reason in
       the integration notes, but the pin comparison fails on any difference and has no list
       of allowed moves.
     - minor
     - No fix. No pin had to move: the grade closed with every pin at the base's position. A
       move would need its reason in the integration notes and a change to the comparison, in
       the same commit.
     - ``make views`` (pin comparison of the two LEF views)
     - pass: 901 of 901 pins equal
   * - G4
     - The targets give the ingress budget as 444 ps, while the constraints set 445 ps.
     - minor
     - No fix. The limit is 40% of 1.111 ns, 444.4 ps, and sign-off's constraint check wants
       the SDC's delay at least that, so 444 ps would fail it. The three budgets are rounded
       up to the picosecond, 1 ps or less stricter than the share.
     - sign-off sdc on ``rrb_900``
     - pass
   * - G5
     - Three figures of the plan did not add up: the bank read path's cell delay, the repeaters'
       delay at a realistic input slew, and a count of classes that was one of endpoints.
     - minor
     - Corrected in the plan. None changed a conclusion.
     - the 900 MHz grade document
     - corrected

Review of the grade's ECO
-------------------------

The plan of the grade's ECO revision (Reserve floor ECO, The 900 MHz grade's revision) was
reviewed once, by a reviewer who had no part in it and had only the requirements, the plan of the
block, the ECO's plan and the revision's targets. The reviewer worked the loop budget, the chain
lengths, the instance count, the admission rule at floors 0, 1 and 255 with T 0 and 1, and the
reset values, and found them sound. Sixteen findings follow. The results are those of the first
sign-off of the revision (``runs/eco_900.rst``) unless the row names another run.

.. list-table::
   :header-rows: 1
   :widths: 5 26 8 25 24 12

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Result
   * - H1
     - The look-through rule named buffers and inverters alike. A load behind an odd count of
       inverters needs the complement of the new admission value, and a chain hop that loses an
       inverter flips every bit after it.
     - fault in the plan
     - The stage counts the inverters to each logic load. Loads behind an odd count take an
       inverter of the new net, and the buffers that carry the chain stay on the flag with their
       inverters. In the grade both loads sit behind two inverters.
     - the stage's equivalence proof; scan shift through every chain
     - pass: EQUIVALENT; every chain shifts, chain 6 at its old length
   * - H2
     - A buffer that drives a ``scan_out`` port and logic loads would move the port to the new
       net, and a cell that drives a port must never be removed as unloaded.
     - fault in the plan
     - The cone script stops with an error on such a buffer, and its sweep of unloaded gates
       never removes a cell that drives a port. Neither case occurs in either database.
     - the cone script's record; scan shift through every chain
     - pass
   * - H3
     - The [frozen] exceptions come from the stage's own run, so a change to the clock tree that
       the stage made would be excepted too.
     - moderate
     - No change. The list holds only the new registers and the removed gates. The clock tree,
       the macros, the grid and every cell's place are held by the ECO compare independently of
       the list, which rejects an added clock buffer and a new sink that is not a new flop, and by
       sign-off's [frozen] table, which keeps the tree and every placement.
     - ``make eco-compare``; sign-off frozen on ``rrb_900_eco``
     - pass: 0 changes to the tree, ports, pins and placement
   * - H4
     - Eight new flops on one leaf load it by about 10 fF, which can slow the leaf's other sinks by
       10 to 20 ps and raise their slew, and ``reg_floor`` reads ports, so it becomes a port
       register.
     - moderate
     - No change to the rule. Slew, port skew and the loop are judged on the final layout by
       sign-off's clocks and slack checks.
     - sign-off clocks and slack on ``rrb_900_eco``
     - pass: clock slew 37.4 ps at TT, port skew 34.7 ps at SS
   * - H5
     - ``u_ctrl.floor_q`` is a new end of the ``hclk`` to ``clk`` crossing, and constraints that
       named their ends would leave it unconstrained with a 1 ps window.
     - fault if so
     - No change. The crossing is constrained from clock to clock (a bound of the shorter period
       and no hold check), so the new ends are covered.
     - sign-off sdc, constrained and crossings on ``rrb_900_eco``
     - pass
   * - H6
     - A copied cone may be cut at a net of the base that carries the right value far away, such
       as the root of the reset tree.
     - minor
     - No change. The stage takes the base net whose value matches, and its timing and load are
       judged after routing.
     - sign-off slack and electrical on ``rrb_900_eco``
     - pass
   * - H7
     - The plan does not say whether ``found`` was matched in the grade or copied, nor at which
       period the patched copy is synthesized.
     - omission
     - The patched copy is synthesized against the grade's constraints (1.111 ns). The cone
       script's record gives the copied cells (138).
     - the ECO stage record
     - stated
   * - H8
     - The loop budget's figures come from an ideal-clock report without derate, and the 50 ps
       reserve is meant after the term here but before it in the block's plan.
     - wording
     - The budget is judged on the loop report, ideal clocks at SS, as every row of the loop
       record, and sign-off judges the same paths with propagated clocks and 5% OCV.
     - loop report; sign-off slack at SS
     - pass: loop +124.3 ps, setup +32.4 ps
   * - H9
     - +18.1 ps is the grade's worst hold slack, not its skew, and ``reg_floor`` is fed from a port,
       ``u_alloc.floor_q`` from another leaf, and the chain hop after the flag gets faster.
     - wording
     - The plan's wording is corrected. Hold is judged at FF in both modes by sign-off.
     - sign-off slack (hold) on ``rrb_900_eco``
     - pass: +17.1 ps worst hold
   * - H10
     - The chain lengths change, so the chain description handed to test must follow, and a new
       flop after a chain's last flop must drive ``scan_out``.
     - omission
     - The new lengths are in the integration notes. A new flop after a chain's last flop takes
       the port on, as in the base's revision.
     - scan shift through every chain at its new length
     - pass
   * - H11
     - The plan gives no bench figures at 1.111 ns, and ``reset_crossing`` applies its reset at
       16.25 ns, 14.6 core cycles at the grade's period.
     - omission
     - The revision's sign-off runs the bench at 1.111 ns with the floor cases. The reset case is
       the bench's, unchanged.
     - sign-off bench and goals on ``rrb_900_eco``
     - pass: 230.4 Gb/s in and out, 900.1 Mpps, latency 7
   * - H12
     - ``ahb_hwdata[15:8]`` become read and timed inputs, so the revision's Liberty differs from
       the grade's in those pins, and the two ECO levels must not share a source folder.
     - omission
     - Each level has its own copy (``build/eco`` and ``build/rrb_900/eco``). The pins are in the
       integration notes, as for the base's revision.
     - ``make views`` (pins of the grade ECO's LEF against the base's)
     - pass: 901 of 901 pins equal; arcs on ``ahb_hwdata[15:8]`` in the model (release 1.3)
   * - H13
     - About 186 new cells could push the SLVT share over 25% if it were close.
     - minor
     - No change. The grade's share is 7.9%.
     - the project's Vt share on the revision's netlist
     - pass: 7.93% (release 1.3 record run)
   * - H14
     - A net matched by random simulation may differ in some state and fail the proof late.
     - wording
     - No change. Every match is confirmed by the final equivalence proof, which fails the stage.
     - the stage's equivalence proof
     - pass
   * - H15
     - A THRESH read in the data phase of a THRESH write is not tested, since the bench's master
       makes single transfers only.
     - none
     - No change. The statement is that of the ECO plan's table of hand-run changes, which
       predates the pipelined transfers of release 1.1 (D1): the ``ahb`` run has a directed
       section with that read on both revisions, and the interface gives its outcome.
     - sign-off bench ``ahb`` on ``rrb_900_eco``
     - pass
   * - H16
     - The block's plan gives the threshold a range of 0 to 240, the ECO's plan a cap of 232.
     - wording
     - No change. The specification sets the legal range to 0 to 232 and caps T there
       (Specification, Admission and reclaim).
     - bench ``pressure`` (the cap section)
     - pass

Review of the spare cells
-------------------------

The spare cell plan (Floorplan, Spare cells) was reviewed once, by a reviewer who had no part in
it and had only the requirements, the block's plan and the spare plan with its data file. The
reviewer recomputed the mix totals, the tie count (4, 7 and 10 ties a cluster) and the share of
cells, and found them sound. Eleven findings follow. The plan under review had three mixes of 16,
32 and 40 cells in 30 clusters; the fixes gave the mixes and clusters now in the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 26 8 25 24 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covering test or run
     - Result
   * - J1
     - A change that uses a spare gate stops at its first step: the gate and its tie net are
       dont_touch and refuse new connections, and the procedure never clears the flag. Nothing
       shows that the procedure works.
     - major
     - The procedure clears dont_touch on the chosen spares and tie nets first and sets it again
       on what stays spare. The procedure was run for the reserve-floor ECO on both levels.
     - the metal-only stage on both levels (``runs/metal_only.rst``), its check of the spares
       used and the sign-off of ``rrb_eco_metal`` and ``rrb_900_eco_metal``
     - closed: 190 and 174 spares taken, no cell added, moved or resized (release 1.7, commit
       4765c57)
   * - J2
     - The register clusters were smaller than what the ECO put beside the same registers: 99
       cells beside the bus registers against 40, and 16 flops beside the threshold copy against
       12, with no other cluster near enough to make up the rest.
     - major
     - The bus and settings clusters take a large mix of 102 cells with 24 flops, each enough for
       a change of the ECO's size at that site.
     - floorplan checks (count per cluster and function)
     - pass on the six final layouts (``rrb`` and ``rrb_900`` in the release 1.7 record run,
       commit 9b8120c, the revisions in release 1.7, commit 4765c57)
   * - J3
     - The plan's checks held every scan flop to a chain and named no check for the spares, and
       104 unclocked spare flops would fail the placed checks' unclocked-register rule.
     - moderate
     - Spares are found by their prefix and kept out of the chain rule. The spare checks are
       listed under Floorplan, Checks. They run in CI, since the spares are placed inside the
       global placement stage that CI runs.
     - floorplan checks and placed checks in CI; the bad spare plan of the floorplan check case;
       a placed database with a spare's dont_touch cleared; the scan shift bad case with a spare
       put on chain 2
     - pass in CI and the release 1.4 record run; each bad input rejected
   * - J4
     - A spare flop put in a chain after the nearest flop on its clock can follow a synchronizer's
       first stage, which must feed only its second stage.
     - moderate
     - The procedure never chains after a first stage.
     - the metal-only stage's chain check on both levels, and its bad case of a spare after
       ``u_ctrl.u_link.u_req_sync.stage1``
     - closed: no spare follows a first stage in release 1.7 (commit 4765c57), and the bad case
       is rejected by ``make test-checks`` on the release 1.6 checkout (b170bfa)
   * - J5
     - The clock leaf of a spare flop chosen by distance can be a port register's leaf, up to
       88 ps after the mean, and hold at FF then needs delay that no spare can add once the base
       layers are fixed.
     - moderate
     - The procedure takes the leaf whose arrival at both corners is within 15 ps of the flops
       that launch into and capture from the spare, and reports hold at FF before keeping the
       layout.
     - the metal-only stage's leaf check (no port register's own leaf, the window at both
       corners) and its hold sessions at FF; sign-off hold on both levels
     - port leaves closed: no spare flop is on one, and hold at FF keeps +13.6 ps (base) and
       +16.5 ps (grade) in the stage's sessions (sign-off +13.4 and +12.1 ps, release 1.7, commit
       4765c57). The window is open: 8 of 24 spare flops on the base and 2 on the grade stand
       more than 15 ps from some neighbour, at most 25.2 and 20.8 ps. On the base their
       neighbours' own arrivals at SS spread 45.0 ps, more than twice the window, and on the
       grade 26.7 and 29.7 ps (``runs/metal_only.rst``)
   * - J6
     - A spare flop on an ungated leaf needs a 2:1 multiplexer to hold its value. An 8-bit field
       took every multiplexer-capable gate of a register cluster.
     - moderate
     - Every mix holds as many AO22 and AOI22 gates as flops.
     - floorplan checks (count per cluster and function)
     - pass on the six final layouts (``rrb`` and ``rrb_900`` in the release 1.7 record run,
       commit 9b8120c, the revisions in release 1.7, commit 4765c57)
   * - J7
     - A late fix in the accept term adds a gate level ahead of a driver with a wide fan-out, and
       the loop clusters held only x1 gates and BUFx2, which cannot drive it.
     - moderate
     - The loop clusters hold two BUFx4 and two each of an SLVT NAND2x2 and AO21x2, and the plan
       names the loop slack after the ECO as the budget of such a fix.
     - floorplan checks; loop record of each level
     - pass (``rrb`` and ``rrb_900`` in the release 1.7 record run, commit 9b8120c, the
       revisions in release 1.7, commit 4765c57)
   * - J8
     - One readout cluster at the unit's centroid leaves one end of a spread unit with only the
       standard clusters.
     - moderate
     - Two readout clusters, at the centroids of the unit's west and east halves.
     - floorplan checks (reach, count per cluster)
     - pass: farthest row 46.5 um (base), 45.8 um (grade), release 1.7 record run, commit 9b8120c
   * - J9
     - The flops are left without dont_touch, so a repair could resize or remove them, and no
       check counts the spares on the final layout.
     - minor
     - No change to the flops, which are kept free because a dont_touch flop was seen to stop the
       tree builder. The floorplan checks, with the spare counts, run on the final layout of
       every level in ``make signoff``.
     - floorplan checks on the final layouts
     - pass (``rrb`` and ``rrb_900`` in the release 1.7 record run, commit 9b8120c, the
       revisions in release 1.7, commit 4765c57)
   * - J10
     - The mix is sized from two ECOs on two levels, where the block's plan describes one level.
     - minor
     - No change. The 900 MHz grade and its ECO revision are levels of this project
       (900 MHz grade document), and the plan cites it.
     - none
     - not applicable
   * - J11
     - A spare put into a chain lengthens it and flips the polarity of every later flop at
       ``scan_out``, and the procedure did not trace the chains again.
     - minor
     - The procedure traces the chains again and runs the scan shift simulation through every
       chain before the layout is kept.
     - the metal-only stage's chain check and the scan shift simulation with the stage's record
       on both levels
     - closed: every chain traced and shifted, PASS on both levels (release 1.7, commit 4765c57)

Review of the metal-only stage's plan
-------------------------------------

The plan of the metal-only stage (Reserve floor ECO, Metal-only revisions) was reviewed once,
before the stage's first run, by a reviewer who had no part in it and read it against the spare
plan, its data file, the earlier spare review and the cone scripts of both levels. The reviewer
remapped the cones with an open synthesis tool against the spare functions, counted the spares
near each site from the final DEFs and traced the nets of the gates that the cones leave without
loads. Ten findings follow. The covering runs are those of the metal-only record
(``runs/metal_only.rst``) and of release 1.7 (``runs/release_1_7.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 26 8 25 24 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covering test or run
     - Result
   * - K1
     - Mapped onto the spare functions, the hclk-side cone asks for more AO21, AO32, inverters or
       OAI22 than the clusters within 100 um of the bus registers hold, on both levels.
     - major
     - The mapping leaves AO32 out, of which no cluster holds as many as a mapping with it asks
       for, and a spare of a wider function may take a narrower one with joined inputs (AO22 or
       AO32 as AO21, AOI22 or OAI22 as NAND2 or NOR2, NAND2 or NOR2 as an inverter), counted
       15 um farther away than a spare of the function itself.
     - the stage's assignment on both levels
     - pass: 190 and 174 spares within 84.9 and 76.4 um, 35 and 23 of them with joined inputs
       (release 1.7, commit 4765c57)
   * - K2
     - The unread ``ahb_hwdata[15:8]`` pins stand in the south-west corner, and only 8 (base)
       and 4 (grade) spare buffers lie within 100 um of them.
     - major
     - The port buffer is placed like any other gate of the cone, between the pin and its load.
     - the stage's assignment on both levels
     - pass: eight port buffers on each level (release 1.7, commit 4765c57)
   * - K3
     - Some gates that the cones leave without loads drive others of them, so taking their
       outputs off their nets leaves inputs on nets without a driver.
     - moderate
     - Such gates keep every pin on its base net. Their last nets lose the moved pins and keep
       their driver. The stage's check fails a gate of that list that drives any other cell.
     - metal-only check on both levels; its unit tests
     - pass (release 1.7, commit 4765c57)
   * - K4
     - The assignment takes the centre of the base cells and chosen spares that a gate connects
       to, and no flop and not the accept term's first gate connects to either.
     - moderate
     - Every gate and flop of the cone is first placed at the mean of the base pins and the other
       cone cells it connects to, over 40 rounds. Each pick then fixes a spare, and the rest move
       again.
     - the stage's assignment on both levels
     - pass (release 1.7, commit 4765c57)
   * - K5
     - On the base the decision's ``found`` stands about 175 um from the admission flag's loads,
       and an x1 gate or ``found``'s own driver would drive that wire.
     - moderate
     - The accept term is mapped with ``found`` timed late. Its whole cone takes spares first.
       ``found`` reaches it through a repeater, a loop cluster's BUFx4 beside its driver. The
       accept term's last gates take a loop cluster's SLVT cells where one stands within 30 um.
     - the loop report of both levels
     - pass: loop +186.0 and +161.1 ps (base), +167.7 and +137.4 ps (grade), ideal and
       propagated (release 1.7, commit 4765c57)
   * - K6
     - The scan shift simulation and the floorplan checks fail every used spare.
     - moderate
     - Both take the stage's record (``--used``). The spares it lists are live cells and every
       other spare keeps every rule.
     - scan shift and floorplan checks on both metal-only layouts
     - pass (release 1.7, commit 4765c57)
   * - K7
     - ``[frozen]`` did not keep ``clock_tree``, so a base flop moved to another leaf would pass.
     - moderate
     - The configurations keep ``clock_tree``, with the exceptions that sign-off reports.
     - sign-off ``frozen`` on both levels
     - pass: the 24 spare flops of each level are the clock tree's only changes (release 1.7,
       commit 4765c57)
   * - K8
     - The flop that follows a spare in its chain changes its scan input and is not in the cone
       script, so the stage's check of changed cells would fail it.
     - minor
     - The stage records such pins as base changes with the reason ``chain``.
     - metal-only check on both levels
     - pass (release 1.7, commit 4765c57)
   * - K9
     - Up to eight spare flops hang on a base scan enable net without the buffer that the
       all-layer stage gives them.
     - minor
     - No spare buffer is spent on it. Sign-off's electrical limits judge the nets' slew in both
       modes.
     - sign-off ``electrical`` on both levels
     - pass (release 1.7, commit 4765c57)
   * - K10
     - A spare up to 100 um away passes the assignment, where the spare plan sizes its clusters for
       about 50 um.
     - minor
     - The record counts the spares over 50 um, and the timing sessions list the paths through a
       spare among each group's worst 200 with setup slack up to 50 ps or hold slack up to 15 ps.
     - the stage's timing sessions on both levels
     - 9 and 4 spares over 50 um; setup paths through spares up to 50 ps: none on either level;
       hold: none on either (release 1.7, commit 4765c57)
