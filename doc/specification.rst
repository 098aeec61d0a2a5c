Specification
=============

Hautmont-RRB is the receive-side message reassembly and steering block of the RPC transport NIC.
One instance serves one 200G port. It takes header-split packets from the transport receive
engine, reassembles each message of up to 16 packets in a 64 KB segment buffer, steers every
completed message to one of 16 cores by a 64-bit descriptor, and streams the message to the host
DMA engine on request. It is built in ASAP7 as one flat block (`rrb`) that runs at 800 MHz, with
about 52,000 cells and 23 SRAM macros. Two revisions are delivered, the base and the base with one
functional ECO to the admission rule.

The ports, registers and the outcome of every meeting of requests on one resource are given in the
Interface document. The integration rules are given in the Integration notes.

Packets and messages
--------------------

Every packet arrives as one 128-bit metadata word on the metadata channel and its payload as
256-bit beats on the payload channel. Payload beats follow their metadata words in the same order,
with any skew between the two channels.

.. list-table:: Metadata word (``ing_meta_data``)
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - [23:0]
     - ``conn_id``
     - connection ID
   * - [55:24]
     - ``call_id``
     - call ID within the connection
   * - [59:56]
     - ``pkt_index``
     - packet index, 0 to 15
   * - [68:60]
     - ``pay_len_m1``
     - payload length minus 1 (1 to 256 bytes)
   * - [80:69]
     - ``msg_len_m1``
     - message length minus 1 (1 to 4096 bytes)
   * - [127:81]
     - reserved
     - ignored

The call key is ``{call_id, conn_id}``, the 56 bits ``ing_meta_data[55:0]``. A message of
``msg_len`` bytes has n = (``msg_len_m1`` >> 8) + 1 packets. Packet i < n-1 carries exactly 256
bytes and lands at byte offset 256 i. Packet n-1 carries ``msg_len`` - 256 (n-1) bytes. A packet of
k bytes has ceil(k/32) payload beats, and its last beat carries ``ing_pay_last``. Byte 0 of a beat
is in bits [7:0].

A packet is malformed when ``pkt_index`` >= n, when its payload length is not the length above for
its index, or, for a packet that finds a context, when its message length differs from the
context's. A malformed packet is dropped and counted, and its ceil(``pay_len``/32) beats are still
taken from the payload channel and discarded. A packet whose bit is already set in its context, or
whose message is complete and not yet read out, is a duplicate. It is dropped and counted in the
same way.

A packet that arrives after its message was read out finds no context and starts a new message,
which is later reclaimed. The transport therefore must not replay a delivered message. The call ID
serves reassembly only, and the RPC layer's own header travels in the payload.

Hashes
------

The ID-table set is 7 bits wide, the XOR of the eight 7-bit slices of the call key::

   set = key[6:0] ^ key[13:7] ^ key[20:14] ^ key[27:21]
       ^ key[34:28] ^ key[41:35] ^ key[48:42] ^ key[55:49]

The steering index is 8 bits wide, ``conn_id[7:0] ^ conn_id[15:8] ^ conn_id[23:16]``. The context
number is ``{way, set}``, 8 bits with the way in bit 7, so contexts 0 to 127 are way 0.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Unit
     - RTL
     - Function
   * - Lookup
     - ``rrb_loop``
     - Hashes the key, reads the two-way ID table (128 sets) and matches the key in either way or
       against a packet ahead. A first packet takes a free way of its set.
   * - Context
     - ``rrb_loop``
     - Keeps per message the 16-bit received bitmap, byte count, message length and tail segment,
       and in flops the valid, complete, generation and epoch state. Decides every packet.
   * - Allocator
     - ``rrb_loop``
     - Hands out segments from the free list, applies the admission rule, selects and runs
       reclaims.
   * - Write path
     - ``rrb_datapath``
     - Pairs payload beats with the decisions in order and writes them into the buffer through a
       four-beat staging queue. Sets the landed flags.
   * - Readout
     - ``rrb_datapath``
     - Checks a readout handle, streams the message tail segment first, frees its segments and
       its context.
   * - Completion
     - ``rrb_completion``
     - Reads the steering table, queues the descriptor for its core and sends it when the core
       holds a credit.
   * - Control
     - ``rrb_ctrl``
     - AHB-Lite slave and registers on ``hclk``, with the crossings to the core.

Pipeline
--------

The core pipeline takes one metadata word per cycle. The handshake cycle H loads the metadata
register at the pins, and C0 is the cycle after it.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Work
   * - H
     - metadata handshake, the word is registered
   * - C0
     - hash the key, read both ID-table ways and both context ways at the set
   * - C1
     - compare the tags, compare the key with the keys of the slots in C2 and C3, capture the
       forwards of distance 2 and 3
   * - C2
     - decision (admit, refuse, drop), segment allocation, update of bitmap, byte count and tail,
       completion detection, reclaim effect
   * - C3
     - write context, ID-table tag and link slot, hand the decision to the write path, read the
       steering table for a completion
   * - C4
     - push the descriptor into the queue of its core
   * - C5
     - arbitrate the queues that hold a credit
   * - C6
     - descriptor register drives the ``qm_`` port

The decision in C2 is a one-cycle loop. It must see the update of every earlier slot. Context words
are read at the end of C0 and written at the end of C3, so the three slots ahead of a packet have
not reached the word it read. Three forwards cover them, in this priority: the C2 result
(distance 1), the C3 write register (distance 2) and the write in progress during the C0 read
(distance 3, through the memory's bypass register). A forward matches on the context number, or on
the key for a message that was allocated in flight. A packet whose key matches a slot ahead that
holds a context (it hit or allocated) takes that slot's context number and forwarded context. The
free way of a set is chosen in C2 from the valid flops, so the second new key of a set sees the way
taken by the first.

A tag hit is cancelled when that way of that set was allocated for another key by a packet one or
two slots ahead (stale-tag cancel). The packet read the old tag before the new one was written, and
without the cancel it would join the other message once the valid flop is set. At distance 3 the
ID table's bypass already returns the new tag.

A reclaim slot or a steering-access slot is a bubble in the metadata stream (``ing_meta_ready`` low
for one cycle) that carries its own operation down the same stages. No stage may be added after C2
without removing another, because the latency count below has no spare cycle.

Decision
--------

The outcome of a packet is decided in C2 in this order:

1. A packet malformed by its own fields (``pkt_index`` >= n, or a payload length that does not
   fit the index) is dropped and counted as ``malformed``.
2. The context is found by a key match with a slot in C2 or C3 that holds a context, else by a tag
   hit in a way whose valid flop is set and that passed the stale-tag cancel. Otherwise the packet
   has no context.
3. A packet with a context is dropped as ``malformed`` when its message length differs from the
   context's, and as ``duplicate`` when the context is complete or the packet's bit is already
   set. Otherwise it is admitted when the admission rule holds, or refused and counted as
   ``refused_no_segment`` with a reclaim request.
4. A packet without a context is refused and counted as ``refused_full_set`` when both ways of its
   set are valid. If the older way of the set is then incomplete and its epoch is not the current
   epoch, a reclaim of that context is requested. Otherwise, when the admission rule holds, a
   context is allocated in the free way (way 0 when both are free) and the packet is admitted.
   Otherwise it is refused as ``refused_no_segment`` with a reclaim request.
5. An admitted packet takes the segment at the head of the free list, sets its bit, adds its
   length to the byte count and makes the new segment the tail. The link slot of the segment is
   written with the old tail and the packet's own index. When the bitmap holds all n bits the
   message completes, the context becomes complete and a descriptor is issued.

Refused and dropped packets leave no trace in the context, and their beats are discarded.

Context state
-------------

Each context has flops for valid, complete, a 2-bit generation and a 2-bit epoch. Allocation sets
valid, clears complete, keeps the generation and sets the epoch to the current epoch. Freeing a
context (end of its readout, or a reclaim in C2) clears valid and increments the generation modulo
4. The generation of every context is 0 after ``rst_n``.

.. list-table:: Context word (one 128x64 register file per way)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [15:0]
     - received bitmap, bit i for packet i
   * - [28:16]
     - byte count (13 bits)
   * - [40:29]
     - message length minus 1
   * - [48:41]
     - tail segment
   * - [63:49]
     - 0

The ID-table word of a way holds the 56-bit key in [55:0], with [63:56] at 0. A link slot is 16
bits, four to a 64-bit word, and holds the previous segment of the message and the segment's own
packet index. It is written once, when the segment is allocated.

Admission and reclaim
---------------------

The buffer has 256 segments of 256 bytes. The free list is a ring of segment numbers in 32 words
of eight 8-bit entries, with a flop prefetch that supplies one segment a cycle and a word buffer
that collects up to two freed segments a cycle. After ``rst_n`` the ring is filled with segments 0
to 255 in order, one word a cycle for 32 cycles, and ingress and readout are not ready until the
fill ends. Segments are handed out in ring order.

The free count counts the segments that can be handed out, in the prefetch and in the ring. Freed
segments wait in the word buffer until it holds a full word of eight, which is then written to the
ring, or until the ring runs empty, when they move to the prefetch. Up to seven freed segments can
therefore be uncounted.

The threshold is THRESH[7:0]. Its range is 0 to 240, and a value above 240 acts as 240. The bound
leaves 16 segments for a message of 16 packets. In the base revision a packet that needs a segment,
first or continuing, is admitted only while::

   free_count >= max(threshold, 1)

A reclaim is started when some valid context is incomplete and either the free count is below the
threshold or a packet was refused for lack of a segment since the last reclaim. It is also started
by a first packet refused for a full set (step 4 of the decision). Only one reclaim runs at a time.

Age is kept as an allocation epoch. The current epoch is a 2-bit number, and each of the four
epochs has a count (0 to 256) of valid incomplete contexts allocated in it. The epoch size is 64
allocations. Every 64th context allocation advances the current epoch by one, but only into an
epoch whose count is 0, and otherwise allocations stay in the current epoch. The 64th allocation
itself is still made in the old epoch. When the advance is blocked, every later allocation tries it
again until the next epoch is empty. The count of an epoch is
decremented when one of its contexts completes or is reclaimed. The oldest non-empty epoch is the
first epoch with a non-zero count going forward from current+1 (modulo 4) to current.

The victim of a reclaim is the lowest-numbered valid incomplete context of the oldest non-empty
epoch, or, for a full set, the older way of that set. The older way is the one whose epoch comes
first going forward from current+1, and way 0 on a tie. One set-full request is kept while none is
waiting, later ones are dropped, and a waiting one goes ahead of a reclaim for pressure. Whether
the older way is still incomplete and outside the current epoch is checked when the victim is
selected. The victim's number and generation are kept with the reclaim, and the record of a
refusal for lack of a segment is cleared when the reclaim ends (walk done, cancelled, or no
victim found). The reclaim takes a metadata slot and passes C0 to C3 like a packet. In C2 it takes the
forwarded context and is cancelled, with no effect, when that context is no longer valid, is
complete, or has another generation. Otherwise it clears valid (the generation increments),
decrements the epoch count, counts ``reclaims`` and hands the tail and the number of set bitmap bits
to the walker. Packets ahead of the slot are in the chain that the walker follows, and packets
behind it miss. The walker follows the chain backward from the tail and frees each segment once it
has landed, at most one a cycle.

Write path
----------

Each packet gives one entry to the decision queue (16 entries) in C3, holding whether it was
admitted, its segment and its beat count. Reclaim and steering slots give none. ``ing_meta_ready`` falls when the queue
could overflow with the packets already in flight.

Beats pair with entries in order, and exactly ceil(``pay_len``/32) beats are taken for each
packet. When ``ing_pay_last`` disagrees with that count, ``len_mismatch`` is counted and the
packet boundary follows the length. Beat b of segment s goes to bank pair (s + b) mod 8 at row s.
Pair p is bank 2p (bits 127:0) and bank 2p+1 (bits 255:128). The staging queue holds four beats and
each cycle writes the oldest beat whose pair is not being read. The readout has the pair unless the
staging queue is full.

Each segment has a landed flag. It is cleared when the segment is allocated (C3) and set when the
packet's last beat enters the staging queue. Neither the readout nor the walker frees a segment
before it has landed.

Readout
-------

A readout request carries the readout handle, which is bits [29:0] of the descriptor. It is
accepted when the readout is idle and the core side is ready. When the context is valid and
complete and its generation equals the handle's, the message is streamed. Otherwise a single error
beat is returned and nothing is read.

The stream starts with the tail segment and follows the links backward. Within a segment beats go
in increasing order. The segment of packet i holds 256 bytes for i < n-1 and ``msg_len`` - 256
(n-1) bytes for i = n-1. Its beat b has byte offset 256 i + 32 b and carries min(32, remaining)
bytes. The stream has n segments and the last beat of the message is marked. A segment is read only
once it has landed and no beat of it waits in the staging queue. Each segment is freed after its
last beat is read, and the context is freed after the last beat is accepted on the port.

The readout sends one beat a cycle while the port is ready. The next link is read in the cycle a
segment starts, so single-beat segments follow each other without a gap. A link read whose word is
written in the same cycle at another slot is repeated in the next cycle (see Memories).

Completion
----------

At C3 of a completing packet the steering table is read at the steering index, and entry bits
[3:0] name the core. C4 pushes the descriptor into that core's queue of ``CQ_DEPTH`` entries, or,
when the queue is full or the skid buffer holds anything, into the skid buffer (8 entries, first
in first out). ``ing_meta_ready`` is low while the skid buffer holds anything. In C5 a round-robin
arbiter picks among the cores whose queue holds a descriptor and whose credit counter is not zero,
starting from the core after the last winner. The winner is registered into the ``qm_`` output
register, ``qm_desc_valid`` is high for one cycle (C6) and the credit counter decrements.

.. list-table:: Descriptor (``qm_desc_data``)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [7:0]
     - context
   * - [9:8]
     - generation
   * - [17:10]
     - tail segment
   * - [29:18]
     - message length minus 1
   * - [53:30]
     - ``conn_id``
   * - [63:54]
     - 0

Bits [29:0] form the readout handle, which the DMA engine returns on ``dma_req_ctx``,
``dma_req_gen``, ``dma_req_tail`` and ``dma_req_len``.

Each core has a 4-bit credit counter and a 4-bit limit, both 0 after ``rst_n``. Both are loaded
with CREDITS[3:0] at the first settings transfer after ``rst_n`` that carries enable set, and kept
until the next ``rst_n``. A pulse on ``qm_credit[i]`` adds one credit unless the counter is at its
limit. A return at the limit is not added and is counted as ``credit_errors``.

A stalled core absorbs ``CQ_DEPTH`` descriptors in its queue. The next completion for it goes to
the skid buffer and holds the metadata port until the core takes descriptors again.

Refusal rate of the two-way table
---------------------------------

A first packet is refused for a full set when its set already holds two live messages. With M live
messages spread by the hash over the 128 sets, the number in one set is binomial with mean L =
M/128, close to Poisson with mean L. A new key falls into a set independent of the live keys, so
the expected share of new messages refused is

.. math::

   P = 1 - P(0) - P(1) = 1 - e^{-L} - L e^{-L} = 1 - e^{-L} (1 + L)

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Live messages
     - L
     - Refused share
   * - 13
     - 0.1
     - 0.47 %
   * - 32
     - 0.25
     - 2.6 %
   * - 40
     - 0.3125
     - 4.0 %
   * - 64
     - 0.5
     - 9.0 %
   * - 128
     - 1
     - 26 %
   * - 256
     - 2
     - 59 %

The exact binomial value for 40 live messages is 3.9 %. The sustained workload draws its keys so
that no set holds three live messages, and nothing may be refused there.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 28 22 10 40

   * - Use
     - Macro
     - Count
     - Ports
   * - segment buffer, 8 pairs of 2 banks
     - ``fakeram_256x128``
     - 16
     - one port, shared by the readout read and the staging write
   * - ID table, one per way
     - ``fakeregfile_128x64``
     - 2
     - read in C0 of every slot, tag written in C3 on allocation
   * - contexts, one per way
     - ``fakeregfile_128x64``
     - 2
     - read in C0 of every slot, written in C3 of every admitted packet and reclaim
   * - segment links
     - ``fakeregfile_64x64``
     - 1
     - read by the readout and the walker, one slot written by mask per admitted packet
   * - free list
     - ``fakeregfile_64x64``
     - 1
     - read by the prefetch refill, written a word at a time (fill and freed segments)
   * - steering table
     - ``fakeram7_256x32``
     - 1
     - one port, read by a completion or accessed from the bus in an empty slot

Every macro sits behind a wrapper (``rrb_sram_buf``, ``rrb_sram_rf``, ``rrb_sram_steer``) that
holds its enables off while ``scan_en`` is high. Read data is valid in the cycle after the read.

On a single-port macro a write cycle returns no read data, so each cycle carries one read or one
write. The two-port register files give undefined data for a read of the word being written. Their
wrapper compares the read and write word addresses, and on a match the read takes the written bits
from a bypass register. When the write covered only part of the word (a link slot), the other bits
are unknown and the wrapper flags the read (``rcollide``), which the reader repeats in the next
cycle. A write and a read of the same link slot cannot meet, because a segment's slot is written
only when the segment is allocated.

Clocks and resets
-----------------

``clk`` (1.25 ns) clocks every macro and the core logic. ``hclk`` (2.0 ns) clocks the AHB slave and
the registers. The two clocks are asynchronous. Every crossing is a request and acknowledge
handshake through two-flop synchronizers (``rrb_sync2``). Settings, counter reads and steering
accesses share one such handshake.

Each domain has a reset synchronizer (``rrb_reset_sync``) that asserts asynchronously and releases
after two clock edges. All other flops reset synchronously from it. Each domain also sees the other
domain's reset through a synchronizer, and each end of every crossing is cleared by either reset.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Clears contexts, the decision, staging, completion and skid queues, the credit counters and
       limits, the event counters, the landed flags, the readout and reclaim state, and the core
       copy of the settings. The free list is refilled. The fabric registers keep their values and
       are sent to the core again, which loads the credits when enable is set. Memory contents,
       the steering table included, are not cleared.
   * - ``hrst_n`` alone
     - Returns CTRL, THRESH and CREDITS to their reset values and sends them to the core, after
       which ingress stops (enable is 0). Contexts, queues, credits and event counters keep their
       state.

The minimum length of ``rst_n`` and of ``hrst_n`` is 8 cycles of ``hclk`` (16 ns), which is 12.8
cycles of ``clk``, and both clocks must run during it. The far end of each crossing samples the
other domain's reset through a two-flop synchronizer, which needs the reset to span a full period
of its clock (2.0 ns in ``hclk``, 1.25 ns in ``clk``). The synchronous clear of the own domain
needs one edge, and the deepest core pipeline (H to C6) and the handshake are cleared by that
edge. The 16 ns rule covers these with a margin of six ``hclk`` cycles.

No port accepts a transfer while the logic behind it is in reset.

Modes, clock gating and scan
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Mode
     - ``scan_en``, ``scan_mode``
     - Clocks
   * - ``func``
     - 0, 0
     - ``clk`` 1.25 ns, ``hclk`` 2.0 ns
   * - ``shift``
     - 1, 1
     - ``clk`` and ``hclk`` 10 ns (100 MHz)

Clock gating uses the kit's ICG cell behind ``rrb_icg``, with its test enable on ``scan_en``, on wide
register groups (queue entries, skid buffer, staging queue, counters). ``scan_en`` also holds every
macro's enables off, so a shift leaves the memories as they were. In ``scan_mode`` the reset
synchronizers are bypassed and the resets follow the pins.

Full scan uses the kit's SDFH flops, swapped after the floorplan and stitched by location after
global placement, in 8 chains. Chains 0 to 6 hold the core flops (``clk``) and chain 7 the fabric
flops (``hclk``). No chain ends on the first stage of a synchronizer.

Derived sizes and margins
-------------------------

.. list-table:: Cell estimate
   :header-rows: 1
   :widths: 60 40

   * - Unit
     - Cells
   * - lookup
     - 3,000
   * - context and the loop
     - 7,000
   * - allocator, reclaim
     - 5,000
   * - write path
     - 8,000
   * - readout, gather
     - 7,000
   * - completion, 16 queues at ``CQ_DEPTH`` 4
     - 12,000
   * - control, crossings
     - 4,000
   * - buffers, ties, clock gates
     - 6,000
   * - total
     - 52,000

One queue level across 16 cores holds 16 x 54 descriptor bits, about 2,100 cells with its
multiplexing, so the completion unit is 3,600 + 2,100 ``CQ_DEPTH`` cells. Over the accepted range
the total is 47,800 (depth 2), 49,900 (3), 52,000 (4) and 54,100 (5). The first synthesis sets
``CQ_DEPTH`` to come nearest 52,000, and the planned size is then corrected here. Logic is never
added or removed to reach it.

The buffer has 16 banks of 256 rows of 16 bytes, 64 KB, which is 256 segments of 256 bytes. A
segment is one row across the eight pairs, eight beats of 32 bytes. Line rate is one 256-bit beat
per cycle, 256 x 800 MHz = 204.8 Gb/s, and one metadata word per cycle, 800 M packets per second,
since a packet of 32 bytes or less has a single beat.

The latency from the metadata handshake cycle to the first cycle of ``qm_desc_valid`` is 7 cycles
(H, then C0 to C6) with an idle queue and a credit. Seven is the limit.

The skid buffer takes the completions that can still reach C4 after it first holds an entry. That
entry and the six metadata words that can be accepted before the registered ``ing_meta_ready``
falls make seven, one fewer than its depth of 8.

The core area is the synthesized cell area plus 24,415 um2 of macros, divided by the starting
utilization of 0.52. About 8,700 um2 of cells gives (8,700 + 24,415) / 0.52 = 63,700 um2, a 4:1
strip of about 505 um by 126 um. The first synthesis fixes the figure.

The base loop keeps about 50 ps of slack at the slow corner for the extra compare that the ECO adds
to the admission term.

ECO revision
------------

In the ECO revision a continuing packet (one that finds a context, and so belongs to a message that
already holds segments) is admitted down to a reserve floor, while first packets keep the
threshold. The floor is THRESH[15:8], which resets to 255. A continuing packet is admitted while::

   free_count >= min(floor, threshold) and free_count >= 1

A first packet keeps the rule of the base revision. With the floor at 255 the ECO revision behaves
as the base. The base revision reads THRESH[15:8] as 0xFF and software must write it as 0xFF, so
base software that writes the register back as it read it keeps the ECO revision's behaviour equal
to the base until it lowers the floor. The reclaim start rule does not change.

The change is a patch applied to a copy of the RTL and a scripted stage on the routed database of
the base. Macros, power grid and clock tree are frozen, at most 300 instances are added or moved,
and new flops join existing clock leaves and scan chains. The ECO revision is proved equivalent to
the changed RTL and signed off at the same targets.

Floorplan and power grid
------------------------

The strip outline, macro and pin placement, power grid and clock tree are described in the
Floorplan document.
