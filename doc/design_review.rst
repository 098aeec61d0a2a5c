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
     - Two stale incomplete messages fill one set at light load. Every new key of that set is
       refused until pressure starts a reclaim, which may never happen.
     - moderate
     - A first packet refused for a full set starts a reclaim of the older way when it is
       incomplete and at least one epoch old.
     - pressure, section R10 stale set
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
     - pressure, sections R19 order, epoch release and epoch sweep, victims compared with the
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
again afterwards (README, Status).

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
       ``[2]``.
     - minor
     - No fault. Each is a sum of a 16-bit population count (the credit errors of the 16 cores,
       the set bits of a context's bitmap), which synthesis builds as another adder tree than
       the RTL's. The check's SAT step stops at 3,000 conflicts on such carry bits, while the
       lowest bit of each sum, a parity, is proved. All 12,667 registers are matched by name.
       The project's equivalence run proves every output and macro input equal with registers
       free; it makes no proof register by register, so the six next states are proved only
       through what they drive.
     - sign-off rtl (points.txt), the project's equivalence run (runs/signoff_refreeze.rst)
     - listed; not proved register by register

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
