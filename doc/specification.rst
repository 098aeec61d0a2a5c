Specification
=============

Hautmont-RRB is the receive-side message reassembly and steering block of the RPC transport NIC.
One instance serves one 200G port. It takes header-split packets from the transport receive
engine, reassembles each message of up to 16 packets in a 64 KB segment buffer, steers every
completed message to one of 16 cores by a 64-bit descriptor, and streams the message to the host
DMA engine on request. It is built in ASAP7 as one flat block (`rrb`) that runs at 800 MHz, with
23 SRAM macros and about 41,500 cells (see Size). Two revisions are delivered, the base and the
base with one functional ECO to the admission rule.

The ports, registers and the outcome of every meeting of requests on one resource are given in the
Interface document. The integration rules are given in the Integration notes.

Packets and messages
--------------------

Every packet arrives as one 128-bit metadata word on the metadata channel and its payload as
256-bit beats on the payload channel. Payload beats come in the order of their metadata words,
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
   * - [67:60]
     - ``pay_len_m1``
     - payload length minus 1 (1 to 256 bytes)
   * - [68]
     - reserved
     - ignored
   * - [80:69]
     - ``msg_len_m1``
     - message length minus 1 (1 to 4096 bytes)
   * - [127:81]
     - reserved
     - ignored

The call key is ``{call_id, conn_id}``, the 56 bits ``ing_meta_data[55:0]``. A message of
``msg_len`` bytes has n = (``msg_len_m1`` >> 8) + 1 packets. Packet i < n-1 carries exactly 256
bytes and lands at byte offset 256 i. Packet n-1 carries ``msg_len`` - 256 (n-1) bytes. A packet of
k bytes has ceil(k/32) payload beats, at most eight, and its last beat carries ``ing_pay_last``.
Byte 0 of a beat is in bits [7:0].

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
   :widths: 18 30 52

   * - Unit
     - RTL
     - Function
   * - Lookup
     - ``rrb_lookup`` in ``rrb_loop``
     - Hashes the key, reads the two-way ID table (128 sets) and compares the tags.
   * - Context
     - ``rrb_context`` in ``rrb_loop``
     - Keeps per message the 16-bit received bitmap, byte count, message length and tail segment,
       and in flops the valid, complete, generation and epoch state. Matches the key against
       packets ahead, picks the free way and decides every packet.
   * - Allocator
     - ``rrb_alloc``, ``rrb_reclaim`` in ``rrb_loop``
     - Hands out segments from the free list, applies the admission rule, selects and runs
       reclaims.
   * - Write path
     - ``rrb_wpath``, ``rrb_buffer`` in ``rrb_datapath``
     - Pairs payload beats with the decisions in order and writes them into the buffer through a
       four-beat staging queue. Sets the landed flags.
   * - Readout
     - ``rrb_readout``, ``rrb_links`` in ``rrb_datapath``
     - Checks readout handles, streams the messages tail segment first, frees their segments and
       contexts.
   * - Completion
     - ``rrb_completion``
     - Reads the steering table, queues the descriptor for its core and sends it when the core
       holds a credit.
   * - Control
     - ``rrb_ctrl``, ``rrb_handshake``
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
the key for a message that was allocated in flight. The free way of a set is chosen in C2 from the
valid flops, so the second new key of a set sees the way taken by the first.

A tag hit is cancelled when that way of that set was allocated for another key by a packet one or
two slots ahead (stale-tag cancel). The packet read the old tag before the new one was written, and
without the cancel it would join the other message once the valid flop is set. At distance 3 the
ID table's bypass already returns the new tag.

A reclaim slot or a steering-access slot is a bubble in the metadata stream that carries its own
operation down the same stages. A slot requested in cycle t holds ``ing_meta_ready`` low in cycle
t+1, and its C3 is cycle t+5. No stage may be added after C2 without removing another, because the
latency count (see Derived figures and margins) has no spare cycle.

Decision
--------

The outcome of a packet is decided in C2 in this order:

1. A packet malformed by its own fields (``pkt_index`` >= n, or a payload length that does not
   fit the index) is dropped and counted as ``malformed``.
2. The context is found by a key match with the nearest slot ahead in C2 or C3 that holds a
   context, else by a tag hit in a way whose valid flop is set and that passed the stale-tag
   cancel. Otherwise the packet has no context. A packet holds a context when its own fields are
   good and it found or allocated one, and a refused packet that found one still holds it. When
   the context taken from a slot ahead has been freed, reclaimed or allocated again since, the
   packet has no context and starts a new message, without falling back to a tag hit.
3. A packet with a context is dropped as ``malformed`` when its message length differs from the
   context's, and as ``duplicate`` when the context is complete or the packet's bit is already
   set. Otherwise it is admitted when the admission rule holds, or refused and counted as
   ``refused_no_segment``.
4. A packet without a context is refused and counted as ``refused_full_set`` when both ways of its
   set are valid, which records a set-full request for the reclaim unit. Otherwise, when the
   admission rule holds, a context is allocated in the free way (way 0 when both are free) and the
   packet is admitted. Otherwise it is refused as ``refused_no_segment``.
5. An admitted packet takes the segment at the head of the free list, sets its bit, adds its
   length to the byte count and makes the new segment the tail. The link slot of the segment is
   written with the old tail and the packet's own index. When the bitmap holds all n bits the
   message completes, the context becomes complete and a descriptor is issued.

Refused and dropped packets leave no trace in the context, and their beats are discarded.

Context state
-------------

Each context has flops for valid, complete, a 2-bit generation and a 2-bit epoch. They are written
at the end of C3 and by the readout's context free. A decision in C2 sees every earlier slot and
every readout free up to the cycle before its C2, and a free in the same cycle is ordered after
the decision. Allocation sets valid, clears complete, keeps the generation and sets the epoch to
the current epoch. Freeing a context (end of its readout, or a reclaim in C2) clears valid and
increments the generation modulo 4, and leaves complete as it is. The generation of every context
is 0 after ``rst_n``. Because the generation has two bits, a stale readout handle is detected only
within three reuses of its context.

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
packet index. It is written once, when the segment is allocated. The first segment of a message
links to itself.

Admission and reclaim
---------------------

The buffer has 256 segments of 256 bytes. The free list is a ring of segment numbers in 32 words
of eight 8-bit entries, with a flop prefetch that supplies one segment a cycle and a word buffer
that takes up to two freed segments a cycle, the readout's before the walker's. After ``rst_n``
the ring is filled with segments 0 to 255 in order, eight a cycle in 32 word writes, and ingress
and readout are not ready until the fill ends. Segments are handed out first in, first out.

The free count F counts the segments that can be handed out. A freed segment joins the word
buffer, and the segments in the buffer are counted and join the free list when the buffer holds
eight (a full word) and whenever F is below 8 (a part-filled word). Within a cycle the rule is
applied after each event in this order: the readout's free, the walker's free, and the segment
handed out to an admitted packet. It follows that:

- while F is below 8, a freed segment is counted at once;
- from 8 on, freed segments wait in the buffer until it holds eight;
- the hand-out that takes F from 8 to 7 hands on the part-filled word in the same cycle, so the
  next packet sees 7 plus the segments that were waiting;
- when the readout's free takes F from 7 to 8, the walker's free of the same cycle waits.

F at the start of a cycle includes every event of the cycles before, so a segment freed in cycle
t can be handed out from cycle t+1. At most seven freed segments wait uncounted, and only while F
is at least 8.

The threshold T is min(THRESH[7:0], 232), held in a register, so a new value takes effect one
cycle after it reaches the core. Its legal range is 0 to 232. The bound is 256 - 16 - 8: besides
the 16 segments of the largest message it keeps a word of eight in hand for the segments that can
wait uncounted. A lone 16-packet message therefore finds F of at least 256 - 7 - 15 = 234 at its
last packet and always completes. In the base revision a packet that needs a segment, first or
continuing, is admitted only while::

   F >= max(T, 1)

The reclaim unit runs one reclaim at a time. It is idle again in the cycle after its walk's last
free, or after the C3 of a cancelled reclaim, and the start rule of that cycle sees F after that
free. When it is idle, a waiting set-full request goes first. Otherwise a reclaim starts when some epoch count is non-zero (some valid context is
incomplete) and either F < T or the refusal record is set. The refusal record is set at C3 of a
refusal for lack of a segment. It is cleared when the unit returns to idle, and also while the unit
is idle and no message is incomplete, so a refusal made while every message is complete is
forgotten and does not reclaim the next new message as soon as it opens.

Age is kept as an allocation epoch. The current epoch is a 2-bit number, and each of the four
epochs has a count (0 to 256) of valid incomplete contexts allocated in it. At C3 of an allocation
the context takes the current epoch. The 64th allocation since the last advance takes the current
epoch and then advances it by one. In the same cycle every context of the next epoch, which is the
oldest, moves on to the epoch after it (current+2 modulo 4), whose count takes the next epoch's
count as well, and the next epoch's count is cleared. The advance therefore never waits, and a
message older than three epochs stays in the oldest epoch and keeps its place in the reclaim order.
The count of an epoch is decremented when one of its contexts completes or is reclaimed. The oldest
non-empty epoch is the first epoch with a non-zero count going forward from current+1 (modulo 4)
to current.

A reclaim for pressure takes two cycles to select its victim. The first latches the oldest
non-empty epoch (the epoch it moves on to, when it is the next epoch and an advance falls in that
cycle), and the second finds the lowest-numbered valid incomplete context of that epoch and
captures its generation.

Each ID-table set has a refused flag, which is set at C3 of every refusal for a full set and
cleared at C3 of every allocation in the set. A set-full request records its set, and the set's
flag as it was before that refusal, at C3 of the refusal, only when no request is waiting, and
later ones are dropped. The unit takes a waiting request in the first cycle in which it is idle
with the request recorded, and selects the victim in the next cycle, through which the request
counts as waiting. When the unit takes it, the older way of the set is the victim if it is valid
and incomplete, and either not in the current epoch or the recorded flag is set. Otherwise the
request is dropped. The older way is the one with the lower order (epoch - current - 1) modulo 4,
and way 0 on a tie.

A new key of a set whose two ways hold incomplete messages is therefore refused for a full set at
most twice, at any load and whether or not allocations go on elsewhere, provided that the unit is
idle with no request waiting at each refusal: the first refusal sets the flag, and the second
reclaims the older way. With no steering access in between, the reclaim's C3 comes 8 cycles after
the C3 of the refusal that requested it, and a packet of the key whose C2 is later than the
reclaim's C2 allocates the freed way when ``F >= max(T, 1)``. While ``F >= T`` and the refusal
record is clear, the unit runs only set-full reclaims.

The reclaim takes a metadata slot and passes C0 to C3 like a packet. In C2 it takes the forwarded
context and is cancelled, with no effect, when that context is no longer valid, is complete, or
has another generation than the one captured. Otherwise it clears valid (the generation
increments), decrements the epoch count, counts ``reclaims`` and hands the tail and the number of
set bitmap bits to the walker. Packets ahead of the slot are in the chain that the walker follows,
and packets behind it miss. The walker follows the chain backward from the tail and frees each
segment once it has landed. Its free reaches the allocator one cycle after the segment has landed.
For every segment but the last it reads the segment's link, takes the link in the next cycle and
frees the segment in the cycle after, so each of them takes at least three cycles.

The walker and the readout share the read port of the link memory. The readout reads first, but a
walker read that was refused in one cycle goes ahead of the readout in the next. A write to another
slot of the word also holds a read for one cycle (see Memories). A link slot is written only when
its segment is allocated, and a segment cannot be read out, freed and allocated again within four
cycles, so the other three slots of the walker's word hold its read for at most three cycles in a
row. Each link read of the walker therefore waits at most four cycles, one for the readout and
three for writes, under any readout pattern. A walk of n segments whose payload has landed ends
within 7(n - 1) + 1 cycles, counted from the cycle after the reclaim's C3 to its last free, and
within 4(n - 1) + 1 cycles when no link is written meanwhile. A reclaimed message is incomplete and
holds at most 15 segments, so no walk takes more than 99 cycles once its payload has landed.

Write path
----------

Each packet gives one entry to the decision queue (16 entries) in C3, holding whether it was
admitted, its segment and its beat count. Reclaim and steering slots give none. The queue's almost
full flag is registered and set at 11 or more entries, and it holds ``ing_meta_ready`` low.

Beats pair with entries in order, and exactly ceil(``pay_len``/32) beats are taken for each
packet (Interface, ``ing_pay_last``). A beat enters the staging queue in the first cycle after both
its handshake cycle and its packet's C3, one beat a cycle in arrival order. Beat b of segment s
goes to bank pair (s + b) mod 8 at row s.
Pair p is bank 2p (bits 127:0) and bank 2p+1 (bits 255:128). The staging queue holds four beats. When it is not full, it writes in each cycle
the oldest beat whose pair the readout does not read in that cycle. When it is full, it writes its
oldest beat, and the readout waits only when that beat is for the pair it would read.

Each segment has a landed flag. It is cleared when the segment is allocated (C3) and set when the
packet's last beat enters the staging queue. Neither the readout nor the walker frees a segment
before it has landed.

Readout
-------

A readout request is registered at the pins and checked in the next cycle against the context
flops. The result goes into a check queue of three entries, which gives the 256-way selection of
the check a stage of its own. The rules seen at the ports (acceptance, check, order and timing of
the response) are given in the Interface, Ports.

The chain walk takes a message from the check queue and reads its tail link in the same cycle,
then the next link each time one returns, into a segment queue of three entries. A segment is
read only once it has landed and no beat of it waits in the staging queue. A link read whose word
is written in the same cycle at another slot is repeated in the next cycle (see Memories), and the
stream can lose that cycle. A link read refused for a reclaim walk is repeated in the same way.
The walker takes at most one link read cycle in four, so while a walk runs a stream of single-beat
messages, which needs one link read per beat, can fall to three beats in four cycles.

A segment is freed one cycle after its last beat is read, and the context in the cycle after the
last beat of the message is accepted on the port.

The write and the read that are chosen in a cycle reach the banks one cycle later, from flops,
because the banks span the strip and the write data would otherwise cross it in the cycle of the
choice. The gather is an AND-OR chain from pair 0 (westmost) to pair 3 and from pair 7 (eastmost)
to pair 4, and the two chains meet at the centre.

Completion
----------

At C3 of a completing packet the steering table is read at the steering index, and entry bits
[3:0] name the core. In C4 the descriptor goes straight into that core's queue of ``CQ_DEPTH``
entries only when the skid buffer is empty and the queue is not full at the start of the cycle.
Otherwise it goes into the skid buffer (8 entries, first in first out), so while the skid buffer
holds anything every completion goes into it, and the descriptors of each core keep their
completion order. The head of the skid buffer moves into its queue in any cycle in which that
queue holds fewer than ``CQ_DEPTH`` entries.

In C5 a round-robin arbiter picks among the cores whose queue holds a descriptor and whose credit
counter is not zero. After ``rst_n`` it starts from core 0, and after a grant to core g from core
g+1. The winner is registered into the ``qm_`` output register, ``qm_desc_valid`` is high for one
cycle (C6) and the credit counter decrements.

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

Each core has a 4-bit credit counter, and one 4-bit limit serves all of them. Counters and limit
are 0 after ``rst_n``. They are loaded with CREDITS[3:0] at the first settings transfer after
``rst_n`` that carries enable set, and kept until the next ``rst_n``. With CREDITS at 0 no
descriptor leaves until a later ``rst_n`` loads a non-zero value. A credit return on
``qm_credit[i]`` adds one credit unless the counter is at the limit, when it is not added and
counts as a credit error. Several errors in one cycle each count. They reach CNT_CREDIT_ERROR one a
cycle through a backlog of up to 255.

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
accesses share one such handshake, with a 24-bit command and a 32-bit response.

Each domain has a reset synchronizer (``rrb_reset_sync``) that asserts asynchronously and releases
after two clock edges. All other flops, the ready and valid outputs included, reset synchronously
from it, except one flop of the AHB slave (``held_access``), which ``hrst_n`` clears
asynchronously, as it does the synchronizer, so that it samples at the first ``hclk`` edge after
``hrst_n`` rises. Each domain also sees the other domain's reset through a synchronizer, and each end of
every crossing is cleared by either reset.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Clears contexts, the decision, staging, completion and skid queues, the credit counters and
       limit, the event counters, the landed flags, the readout and reclaim state, and the core
       copy of the settings. The free list is refilled. The fabric registers keep their values and
       are sent to the core again, which loads the credits when enable is set. Memory contents,
       the steering table included, are not cleared.
   * - ``hrst_n`` alone
     - Returns CTRL, THRESH and CREDITS to their reset values and sends them to the core, after
       which ingress stops (enable is 0). Contexts, queues, credits and event counters keep their
       state.

Each of ``rst_n`` and ``hrst_n`` must be held low for at least 13 cycles of ``clk`` and 8 cycles
of ``hclk``, with both clocks running. The far end of each crossing samples the other domain's
reset through a two-flop synchronizer, which needs the reset to span a full period of its clock
(2.0 ns in ``hclk``, 1.25 ns in ``clk``). The synchronous clear of the own domain needs one edge,
and the deepest core pipeline (H to C6) and the handshake are cleared by that edge. Eight ``hclk``
cycles (16 ns) cover these with a margin of six ``hclk`` cycles, and 13 ``clk`` cycles (16.25 ns)
is the least whole number of ``clk`` cycles that spans them.

No port accepts a transfer while the logic behind it is in reset. Counting ``clk`` edges from the
first one after ``rst_n`` rises, the core leaves reset at edge 2, the free list is written at edges
3 to 34, and ``ing_pay_ready`` and ``dma_req_ready`` are first high in the cycle that ends at edge
36, provided the settings transfer has completed by then, and ``ing_meta_ready`` too when enable
is set. Counting ``hclk`` edges after ``hrst_n`` rises, the fabric leaves reset at edge 2. A bus
address phase at edge 1 or 2 is held with wait
states (``ahb_hreadyout`` low in its data phase) and performed at edge 3, as if it had come then.
``held_access`` can capture at edge 1 only an address phase that the manager started after seeing
``hrst_n`` high, so its input equals its reset value whenever the release falls near that edge. What
each port shows in and after a reset is given in the Interface, Resets at the ports.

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

Size
----

The plan estimated 52,000 cells at ``CQ_DEPTH`` 4. The first synthesis of the RTL gave 35,597
cells at ``CQ_DEPTH`` 4, 10,897 of them registers. Synthesis optimizes across the unit borders and
then assigns the cells back to the units, so the split below is approximate.

.. list-table:: Cells by unit at the first synthesis (``CQ_DEPTH`` 4)
   :header-rows: 1
   :widths: 60 20 20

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

Synthesized alone at depths 2 to 5, the completion unit takes about 2,450 + 1,820 ``CQ_DEPTH``
cells, so one queue level across the 16 cores costs about 1,820 cells and not the 2,100 of the
plan. Within the accepted range the count nearest 52,000 is at the largest depth, so ``CQ_DEPTH``
is 5, and the planned size is corrected to about 41,500 cells, which is what synthesis gives for
the whole block at that depth (the README's Targets and results table gives each level's count).
Logic is never added or removed to reach a size. The outline follows from the cell area (Floorplan,
Outline).

Derived figures and margins
---------------------------

The buffer has 16 banks of 256 rows of 16 bytes, 64 KB, which is 256 segments of 256 bytes. A
segment is one row across the eight pairs, eight beats of 32 bytes. Line rate is one 256-bit beat
per cycle, 256 x 800 MHz = 204.8 Gb/s, and one metadata word per cycle, 800 M packets per second,
since a packet of 32 bytes or less has a single beat.

The latency from the metadata handshake cycle to the first cycle of ``qm_desc_valid`` is 7 cycles
(H, then C0 to C6) with an idle queue and a credit. Seven is the limit.

The skid buffer takes the completions that can still reach C4 after it first holds an entry. That
entry and the six metadata words that can be accepted before the registered ``ing_meta_ready``
falls make seven, one fewer than its depth of 8.

The base loop keeps about 50 ps of slack at the slow corner for the extra compare that the ECO adds
to the admission term.

ECO revision
------------

In the ECO revision a continuing packet is admitted down to a reserve floor, while first packets
keep the threshold. A continuing packet is one that holds a context at the decision in C2 (Decision,
item 2), and so belongs to a message that already holds segments, because every admitted packet
takes a segment (Decision, item 5) and every payload has 1 to 256 bytes. A packet whose context was
freed, reclaimed or allocated again by a slot ahead is a first packet, and so is a packet behind a
refused first packet of its message, because a refused first packet holds no context. The floor
is THRESH[15:8], which resets to 0xFF, and a floor of 0 switches it off. A continuing packet is
admitted only while::

   F >= max(T, 1), or floor != 0 and F >= floor

A first packet keeps the rule of the base revision, F >= max(T, 1). The continuing limit is
therefore max(min(floor, T), 1) for a floor of 1 to 255, and a floor of 0 or of T or more gives the
base rule. The continuing limit never exceeds T, so it meets the cap of 232 and the part-filled
free-list word as the threshold does: F counts only segments that can be handed out, and up to
seven freed segments wait uncounted only while F is at least 8. The base revision reads
THRESH[15:8] as 0xFF and software must write it as 0xFF, so base software that writes the
register back as it read it, or clears the field, keeps the ECO revision's behaviour equal to the
base.

As an example, take THRESH at 0x0814 (floor 8, T 20), an open message M and F at 21, with no
segment freed and no reclaim of M meanwhile. First packets are admitted at F = 21 and 20 and
refused from 19 down. M's packets are admitted at every F from 21 down to 8, and the one admitted
at 8 leaves 7, so M's next packet is refused. The floor therefore leaves floor - 1 segments free, 7 here, which continuing packets
cannot take. Segments freed while F was 8 or more and still waiting in the part-filled word are
counted by the hand-out that takes F from 8 to 7, so M's next packet then sees 7 plus those.

The floor crosses to the core in the settings transfer with the other settings, in the command's
address field (bits [20:13]), which settings do not otherwise use. Its fabric register is reset
to 0xFF by ``hrst_n`` and its core copy by ``rst_n``, as THRESH[7:0] is. The allocator loads its
own copy of the floor in every cycle, as it loads the threshold, so a new floor and a new threshold
take effect in the same decision, one cycle after the transfer reaches the core.

The floor protects the messages it lets grow from refusal, not from reclaim. The reclaim start
rule and the choice of victim do not change: while continuing packets hold F below T, reclaims
start and take the lowest-numbered incomplete message of the oldest epoch, which can be one that
the floor lets grow. This was decided because the trigger keeps T free for first packets, because
a first packet refused below T would start the same reclaim through the refusal record, and
because the reclaim unit and its walk then stay as they are. The design of the change is given
in the Reserve floor ECO document.

The change is a patch applied to a copy of the RTL and a scripted stage on the routed database of
the base. Macros, power grid and clock tree are frozen, at most 300 instances are added or moved,
and new flops join existing clock leaves and scan chains. The ECO revision is proved equivalent to
the changed RTL and signed off at the same targets.

Floorplan and power grid
------------------------

The strip outline, macro and pin placement, power grid and clock tree are described in the
Floorplan document.
