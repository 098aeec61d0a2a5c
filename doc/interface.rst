Interface
=========

The block `rrb` has one parameter, ``CQ_DEPTH`` (completion queue depth, 2 to 5, default 5). Every
ready and valid output comes straight from a flop, except ``ahb_hreadyout``, which is the AND of
two flops (section Resets at the ports), and every input is captured in a flop before
any logic uses it. A transfer on a valid and ready pair takes place at a rising edge where both are
high. Once the block asserts a valid output that has a ready, it keeps the valid and the data
stable until the transfer. The block does not need the sender to hold valid.

The budget column gives the external delay, the share of the clock period spent outside the block,
counted from the mean clock arrival at the port registers. The metadata word, descriptor and
readout handle fields are given in the Specification, sections Packets and messages and Completion.

Ports
-----

.. list-table:: Clocks, resets and test
   :header-rows: 1
   :widths: 16 6 7 13 58

   * - Port
     - Dir
     - Width
     - Budget
     - Behaviour
   * - ``clk``
     - in
     - 1
     - 1.25 ns period
     - core clock, all macros and core logic
   * - ``hclk``
     - in
     - 1
     - 2.0 ns period
     - fabric clock, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low, held for the minimum length (Specification, Clocks and resets)
   * - ``hrst_n``
     - in
     - 1
     - asynchronous
     - fabric reset, active low, held for the minimum length (Specification, Clocks and resets)
   * - ``scan_en``
     - in
     - 1
     - ``shift`` only
     - 0 in mission mode. 1 shifts every chain, enables every clock gate and holds every macro
       enable off
   * - ``scan_mode``
     - in
     - 1
     - static
     - 0 in mission mode. 1 bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 8
     - ``shift`` only
     - chain i input. Chains 0 to 6 are on ``clk``, chain 7 on ``hclk``
   * - ``scan_out``
     - out
     - 8
     - ``shift`` only
     - chain i output. 0 in the RTL, before the chains are stitched. Once stitched, it shows the
       chain's last flop in every mode and means something only in shift

.. list-table:: Ingress metadata (north edge)
   :header-rows: 1
   :widths: 16 6 7 13 58

   * - Port
     - Dir
     - Width
     - Budget
     - Behaviour
   * - ``ing_meta_valid``
     - in
     - 1
     - 500 ps
     - a metadata word is offered
   * - ``ing_meta_ready``
     - out
     - 1
     - 500 ps
     - Registered. High in a cycle when, in the cycle before, the free list was filled, the
       settings had arrived since ``rst_n``, enable was 1, the decision queue was not almost full
       (Specification, Write path), the skid buffer was empty and no reclaim or steering access
       asked for a slot. Otherwise low, and low in reset. One word a cycle at line rate.
   * - ``ing_meta_data``
     - in
     - 128
     - 500 ps
     - metadata word

.. list-table:: Ingress payload (north edge)
   :header-rows: 1
   :widths: 16 6 7 13 58

   * - Port
     - Dir
     - Width
     - Budget
     - Behaviour
   * - ``ing_pay_valid``
     - in
     - 1
     - 500 ps
     - a payload beat is offered
   * - ``ing_pay_ready``
     - out
     - 1
     - 500 ps
     - Registered. Low in reset, until the free list is filled and while the settings have not
       arrived since ``rst_n``. The input holds two beats, and further beats wait until the
       decision of their packet has reached the write path (C3 of its metadata word). Beats of
       refused and dropped packets are taken and discarded. One beat a cycle at line rate.
       Enable does not stop payload.
   * - ``ing_pay_data``
     - in
     - 256
     - 500 ps
     - byte 0 in bits [7:0]
   * - ``ing_pay_last``
     - in
     - 1
     - 500 ps
     - last beat of a packet. It is checked against the beat count of the packet's length
       (CNT_LEN_MISMATCH), and the packet boundary follows the length

.. list-table:: Readout request and data (south edge)
   :header-rows: 1
   :widths: 16 6 7 13 58

   * - Port
     - Dir
     - Width
     - Budget
     - Behaviour
   * - ``dma_req_valid``
     - in
     - 1
     - 550 ps
     - a readout request is offered
   * - ``dma_req_ready``
     - out
     - 1
     - 550 ps
     - Registered. High when the free list is filled, the settings have arrived since ``rst_n``
       and at most two requests will be held, so one request a cycle is taken without a gap
       while the responses keep pace. Requests whose responses are long can fill the check
       queue, and ready is then low until a response ends
   * - ``dma_req_ctx``
     - in
     - 8
     - 550 ps
     - handle: context (descriptor [7:0])
   * - ``dma_req_gen``
     - in
     - 2
     - 550 ps
     - handle: generation (descriptor [9:8])
   * - ``dma_req_tail``
     - in
     - 8
     - 550 ps
     - handle: tail segment (descriptor [17:10])
   * - ``dma_req_len``
     - in
     - 12
     - 550 ps
     - handle: message length minus 1 (descriptor [29:18])
   * - ``dma_rd_valid``
     - out
     - 1
     - 550 ps
     - registered, a response beat is offered
   * - ``dma_rd_ready``
     - in
     - 1
     - 550 ps
     - the DMA engine takes the beat
   * - ``dma_rd_data``
     - out
     - 256
     - 550 ps
     - beat data. Bytes past ``dma_rd_bytes`` are undefined, and all bits are 0 on an error beat
   * - ``dma_rd_last``
     - out
     - 1
     - 550 ps
     - last beat of the response
   * - ``dma_rd_offset``
     - out
     - 12
     - 550 ps
     - byte offset of byte 0 of the beat within the message (256 i + 32 b), 0 on an error beat
   * - ``dma_rd_bytes``
     - out
     - 6
     - 550 ps
     - valid bytes in the beat, 1 to 32, 0 on an error beat
   * - ``dma_rd_error``
     - out
     - 1
     - 550 ps
     - the request failed the check below. The response is this one beat, with
       ``dma_rd_last``

Each request is checked in the cycle after its handshake. It passes when its context is valid and
complete, the generation equals the handle's, and the context is not already in the readout. A
context is in the readout from the check of an earlier passing request for it through the cycle in
which the free of that context takes effect. A request that fails is answered with one error
beat, which reads and frees nothing, and counts once in CNT_READ_ERROR. The request's tail and
length are not checked and are used as given.

A passing request is answered with the whole message, tail segment first, then each earlier segment
of the chain, beats of a segment in increasing order. Beat b of the segment of packet i has byte
offset 256 i + 32 b and carries min(32, bytes left in the packet) bytes. The beat count is the sum
of ceil(bytes/32) over the n segments, and the last beat carries ``dma_rd_last``.

Responses leave in request order, error beats included. The first beat of a response comes 7
cycles after its request handshake at the earliest. Beats then follow one a cycle while
``dma_rd_ready`` is high and the payload has landed, with no gap between segments or between
messages, except one cycle where a link read meets a write to another slot of its link word, and
at most one cycle in four while a reclaim walk reads links.

.. list-table:: Descriptor and credits (south edge)
   :header-rows: 1
   :widths: 16 6 7 13 58

   * - Port
     - Dir
     - Width
     - Budget
     - Behaviour
   * - ``qm_desc_valid``
     - out
     - 1
     - 650 ps
     - registered, high for one cycle per descriptor, at most one a cycle, no ready
   * - ``qm_desc_core``
     - out
     - 4
     - 650 ps
     - core that receives the descriptor. Holds the last value between pulses, 0 after reset
   * - ``qm_desc_data``
     - out
     - 64
     - 650 ps
     - descriptor (Specification, Completion). Holds the last value between pulses, 0 after reset
   * - ``qm_credit``
     - in
     - 16
     - 650 ps
     - each cycle with bit i high returns one credit to core i. Captured in a flop, and the
       return takes effect in the next cycle

Descriptors of one core leave in the order in which their messages completed. The first
``qm_desc_valid`` of a message comes 7 cycles after its last packet's metadata handshake when the
queue is empty and the core holds a credit.

.. list-table:: AHB-Lite slave (west edge, ``hclk``)
   :header-rows: 1
   :widths: 16 6 7 13 58

   * - Port
     - Dir
     - Width
     - Budget
     - Behaviour
   * - ``ahb_hsel``
     - in
     - 1
     - 1.0 ns
     - slave select
   * - ``ahb_haddr``
     - in
     - 12
     - 1.0 ns
     - byte address, [1:0] ignored
   * - ``ahb_htrans``
     - in
     - 2
     - 1.0 ns
     - NONSEQ and SEQ start a transfer, IDLE and BUSY get a zero-wait OKAY
   * - ``ahb_hwrite``
     - in
     - 1
     - 1.0 ns
     - write when 1
   * - ``ahb_hsize``
     - in
     - 3
     - 1.0 ns
     - ignored, every access is a 32-bit word access
   * - ``ahb_hburst``
     - in
     - 3
     - 1.0 ns
     - ignored, a burst is a sequence of single accesses
   * - ``ahb_hprot``
     - in
     - 4
     - 1.0 ns
     - ignored
   * - ``ahb_hwdata``
     - in
     - 32
     - 1.0 ns
     - write data, held by the master through wait states
   * - ``ahb_hready``
     - in
     - 1
     - 1.0 ns
     - bus ready, qualifies the address phase
   * - ``ahb_hreadyout``
     - out
     - 1
     - 1.0 ns
     - low during wait states and the first cycle of an ERROR response, high while ``hrst_n`` is
       low
   * - ``ahb_hresp``
     - out
     - 1
     - 1.0 ns
     - 0 OKAY, 1 ERROR
   * - ``ahb_hrdata``
     - out
     - 32
     - 1.0 ns
     - read data

Registers
---------

Fabric-side registers and STATUS are accessed without wait states. A STATUS read returns the
synchronizers' output in its address phase. Core-side registers (the counters and the steering
table) are reached through the handshake to the core, with the wait states that section
Transfers in sequence gives. A core-side access made while the core is in reset,
or before the fabric side has seen the settings arrive since ``rst_n``, or in progress or waiting
when the fabric side sees the core reset, ends with the two-cycle ERROR response
(``ahb_hreadyout`` low with ``ahb_hresp`` high, then both high). Unmapped addresses read 0, ignore
writes and answer OKAY without wait states. Reserved bits read 0 and ignore writes, except
THRESH[15:8].

.. list-table:: Address map
   :header-rows: 1
   :widths: 18 22 15 15 30

   * - Address
     - Name
     - Access
     - Reset
     - Side
   * - 0x000
     - CTRL
     - read, write
     - 0x00000000
     - fabric, sent to the core
   * - 0x004
     - THRESH
     - read, write
     - 0x0000FF10
     - fabric, sent to the core
   * - 0x008
     - CREDITS
     - read, write
     - 0x00000004
     - fabric, sent to the core
   * - 0x00C
     - STATUS
     - read
     - 0x00000000
     - core flags through synchronizers, no wait states
   * - 0x010
     - CNT_REFUSED_SET
     - read
     - 0
     - core
   * - 0x014
     - CNT_REFUSED_SEG
     - read
     - 0
     - core
   * - 0x018
     - CNT_DUPLICATE
     - read
     - 0
     - core
   * - 0x01C
     - CNT_MALFORMED
     - read
     - 0
     - core
   * - 0x020
     - CNT_RECLAIM
     - read
     - 0
     - core
   * - 0x024
     - CNT_LEN_MISMATCH
     - read
     - 0
     - core
   * - 0x028
     - CNT_CREDIT_ERROR
     - read
     - 0
     - core
   * - 0x02C
     - CNT_READ_ERROR
     - read
     - 0
     - core
   * - 0x030
     - CNT_COMPLETED
     - read
     - 0
     - core
   * - 0x400 + 4 i
     - STEER[i], i = 0 to 255
     - read, write
     - undefined
     - core, takes a metadata slot

.. list-table:: CTRL
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Function
   * - [0]
     - enable
     - 1 lets the metadata channel take words. The first settings transfer after ``rst_n`` that
       carries 1 loads the credit counters and limits.
   * - [31:1]
     - reserved
     - 0

.. list-table:: THRESH
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Function
   * - [7:0]
     - threshold
     - Reclaim threshold and admission limit. Reads back as written. The value in effect is
       bounded as given in the Specification, Admission and reclaim.
   * - [15:8]
     - floor
     - In the base revision it reads 0xFF and must be written as 0xFF. In the ECO revision it is
       the reserve floor for continuing packets, reads back as written and resets to 0xFF, and 0
       switches it off. A continuing packet is then admitted while F >= max(T, 1), or the floor
       is not 0 and F >= floor (Specification, ECO revision).
   * - [31:16]
     - reserved
     - 0

.. list-table:: CREDITS
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Function
   * - [3:0]
     - init
     - Initial credits per core, the same for all 16. Loaded into every counter and limit at the
       first settings transfer with enable set after ``rst_n``. A later value takes effect at the
       next ``rst_n``.
   * - [31:4]
     - reserved
     - 0

.. list-table:: STATUS
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Function
   * - [0]
     - ready
     - the settings have reached the core since ``rst_n``
   * - [1]
     - filled
     - the free list has been filled since ``rst_n``
   * - [31:2]
     - reserved
     - 0

Both STATUS bits are 0 while the core is in reset and reach the fabric two ``hclk`` edges after
they change in the core. In the core, filled is set at ``clk`` edge 34 after ``rst_n`` rises
(counted as in the Specification, Clocks and resets), and ready at the edge at which the first
settings transfer after ``rst_n`` reaches the core.

.. list-table:: Counters (32 bits, reset by ``rst_n`` only, saturate at 2^32-1, not cleared by a read)
   :header-rows: 1
   :widths: 25 75

   * - Register
     - Counts
   * - CNT_REFUSED_SET
     - first packets refused because both ways of their set are valid
   * - CNT_REFUSED_SEG
     - packets refused by the admission rule
   * - CNT_DUPLICATE
     - packets of a complete message, or whose bit was already set
   * - CNT_MALFORMED
     - packets with inconsistent fields, or a message length that differs from the context's
   * - CNT_RECLAIM
     - reclaims that took effect (not cancelled)
   * - CNT_LEN_MISMATCH
     - packets whose ``ing_pay_last`` was not on exactly their last beat by length, refused and
       dropped packets included, counted once per packet at that beat
   * - CNT_CREDIT_ERROR
     - credit returns at the limit
   * - CNT_READ_ERROR
     - readout requests that failed the check, one for each error beat
   * - CNT_COMPLETED
     - messages completed

Writes to the counters are ignored. They take the same wait states as reads and end with ERROR
under the same conditions.

.. list-table:: STEER[i]
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Function
   * - [3:0]
     - core
     - core for steering index i
   * - [31:4]
     - reserved
     - 0

Every write to CTRL, THRESH or CREDITS, and the end of either reset, starts a settings transfer
to the core. A transfer carries all three registers as they stand when it starts, and goes ahead
of a waiting counter or steering access. Ingress waits for the first transfer after ``rst_n`` and
for enable. The readout waits for the first transfer after ``rst_n``.

Transfers in sequence
---------------------

The block is an AHB-Lite subordinate behind an interconnect. ``ahb_hready`` is the ready of the
subordinate whose data phase is in progress, and the block samples an address phase only in a
cycle where ``ahb_hready`` and ``ahb_hsel`` are high and ``ahb_htrans`` is NONSEQ or SEQ. A
manager normally places the next address phase in the data phase of the last transfer and holds
it through the wait states. While the block has no data phase of its own, ``ahb_hreadyout`` is 1
and ``ahb_hresp`` 0, whatever the other subordinates do. ``ahb_hrdata`` is valid only in the last
cycle of the block's own read data phase.

The wait states of a core-side access depend on the handshake to the core and on the periods of
the two clocks. A request leaves the fabric side at an ``hclk`` edge. Because the clocks are
asynchronous, the first ``clk`` edge after it, where the request's synchronizer takes it, comes
anywhere from 0 to one ``clk`` period later. The core side answers B ``clk`` cycles after that
edge, and the acknowledge's synchronizer takes the answer at the next ``hclk`` edge. Such a round
trip takes n(B) ``hclk`` cycles:

.. math::

   \left\lfloor \frac{B \, T_{clk}}{T_{hclk}} \right\rfloor + 1 \le n(B) \le
   \left\lceil \frac{(B + 1) \, T_{clk}}{T_{hclk}} \right\rceil

.. list-table:: Phases of the handshake
   :header-rows: 1
   :widths: 70 30

   * - Phase
     - Cycles
   * - address phase sampled to request issued
     - 1 ``hclk``
   * - round trip of a counter access or a settings transfer (second synchronizer stage,
       capture, answer)
     - n(3) ``hclk``
   * - round trip of a steering access (as above, with the slot request, the metadata slot, C0
       to C3, the macro read and the result register between capture and answer)
     - n(11) ``hclk``
   * - answer taken to the access's last cycle (second synchronizer stage, request cleared,
       ``ahb_hreadyout`` raised)
     - 3 ``hclk``
   * - request cleared to the next request (the core clears its answer one cycle after its
       second synchronizer stage, then the fabric side's second stage takes it)
     - n(2) + 2 ``hclk``

.. list-table:: Round trips (``hclk`` 2.0 ns)
   :header-rows: 1
   :widths: 40 30 30

   * - Round trip
     - ``clk`` 1.25 ns
     - ``clk`` 1.111 ns
   * - n(2)
     - 2
     - 2
   * - n(3)
     - 2 or 3
     - 2 or 3
   * - n(11)
     - 7 or 8
     - 7

A settings transfer keeps the handshake from its request to the next one for n(3) + n(2) + 4
``hclk`` cycles, and starts one cycle after the data phase of the write that starts it. The next
request after a core-side access can go n(2) cycles after the edge that ends that access.

The round trips of one sequence are not independent. Let d be the time from the ``hclk`` edge
that issues a request to the next ``clk`` edge. The round trip then takes

.. math::

   n(B) = \left\lceil \frac{d + B \, T_{clk}}{T_{hclk}} \right\rceil

``hclk`` cycles, and a request issued k ``hclk`` cycles later has d' = (d - k T_hclk) mod T_clk,
so the first request of a sequence fixes every later round trip. The table below takes the first
request at every d from 0 to T_clk and derives each later one in this way (``scripts/wait_ranges.py``
prints the counts), and not every sum of the round trips' own ranges occurs. At ``clk`` 1.25 ns the first round trip takes n(3) = 2 only
for d below 0.25 ns, and every later round trip of the sequence then takes its longer count. At
``clk`` 1.111 ns two settings writes never give n(3) = 3 for both transfers together with the
longer access round trip, and three writes reach their least count only where d of the first
request is below 2 ps or from 446 to 448 ps. After two settings writes the counts are 23 or 24
(counter) and 28 or 29 (steering) at ``clk`` 1.25 ns, and 21 to 23 and 26 to 28 at 1.111 ns. After
three they are one less.

The conditions in the table are the state of the handshake at the ``hclk`` edge that samples the
access's address phase. The handshake is idle when no settings transfer is waiting or in progress
and no core-side access ends at that edge. Right after a core-side access, the address phase is
sampled at the edge that ends that access. After settings writes, it is sampled in the data phase
of the last of one, two or three writes to CTRL, THRESH or CREDITS in sequence, each address phase
in the data phase of the write before it, the first made with the handshake idle. The first write
starts a transfer, and the later writes share a second one. The access goes after both, and after
three writes the first transfer has started one cycle earlier than after two.

.. list-table:: Wait states of a core-side access (``hclk`` 2.0 ns)
   :header-rows: 1
   :widths: 22 26 13 13 13 13

   * - Condition
     - Wait states
     - Counter, ``clk`` 1.25 ns
     - Steering, ``clk`` 1.25 ns
     - Counter, ``clk`` 1.111 ns
     - Steering, ``clk`` 1.111 ns
   * - handshake idle
     - n(B) + 4
     - 6 or 7
     - 11 or 12
     - 6 or 7
     - 11
   * - right after a core-side access
     - n(2) + n(B) + 3
     - 7 or 8
     - 12 or 13
     - 7 or 8
     - 12
   * - after one settings write
     - n(3) + n(2) + n(B) + 8
     - 15 or 16
     - 20 or 21
     - 14 to 16
     - 19 or 20
   * - after two or three settings writes
     - 2 (n(3) + n(2) + 4) + n(B) + 3 after two, one less after three
     - 22 to 24
     - 27 to 29
     - 20 to 23
     - 25 to 28

B is 3 for a counter access and 11 for a steering access. At most two settings transfers can be
ahead of an access, one in progress and one waiting, and the one in progress started no later than
the access's address phase. No core-side access therefore takes more than 29 wait states at
``clk`` 1.25 ns, or 28 at 1.111 ns, while the core is out of reset. Other periods give other
counts by the same rule.

Wait states are counted as the cycles of the data phase before its last one, so the first cycle of
an ERROR response counts as one. A transfer held through the release of ``hrst_n`` (section Resets
at the ports), with its address phase sampled at edge s (1 or 2) after ``hrst_n`` rises, is
performed at edge 3, where the settings transfer of the release starts. A core-side access ends
with ERROR at once when the core is down at its address phase, that is in reset or not yet
holding the settings since ``rst_n`` rose. An access in progress or waiting when the core reset
comes ends with ERROR from the second ``hclk`` edge after the first edge that samples ``rst_n`` low,
unless it ends with OKAY before. With e the number of ``hclk`` edges from its address phase to that
first edge (e is at least -1), it takes e + 3 wait states, which is at least 2 and at most one
more than its count in the table above.

.. list-table:: Wait states of held transfers and ERROR responses (``hclk`` 2.0 ns)
   :header-rows: 1
   :widths: 46 24 15 15

   * - Transfer
     - Wait states
     - ``clk`` 1.25 ns
     - ``clk`` 1.111 ns
   * - held, fabric register, STATUS or an unmapped address
     - 3 - s
     - 2 or 1
     - 2 or 1
   * - held, counter access, core out of reset (``hrst_n`` alone)
     - count after one settings write + 2 - s
     - 16 or 17 (s = 1), 15 or 16 (s = 2)
     - 15 to 17 (s = 1), 14 to 16 (s = 2)
   * - held, steering access, core out of reset
     - count after one settings write + 2 - s
     - 21 or 22 (s = 1), 20 or 21 (s = 2)
     - 20 or 21 (s = 1), 19 or 20 (s = 2)
   * - held, core-side access, core down
     - 4 - s
     - 3 or 2
     - 3 or 2
   * - core-side access, core down at the address phase
     - 1
     - 1
     - 1
   * - core-side access met by a core reset
     - e + 3
     - 2 to 30
     - 2 to 29

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Sequence
     - Outcome
   * - read of CTRL, THRESH or CREDITS in the data phase of a write to the same register
     - The read returns the written value, through the register's read mask. THRESH[15:8]
       reads 0xFF in the base revision and the written floor in the ECO revision.
   * - read of another register in the data phase of a write
     - The read returns the other register's value, which the write does not change.
   * - read of STATUS in the data phase of a write
     - The read returns STATUS as the synchronizers give it in that cycle. The write does not
       change it.
   * - write after write to one register
     - The register holds the second value from the end of its data phase. The core receives the
       second value in the last settings transfer. Whether the first value also reaches the core
       depends on whether a transfer starts between the two (section Requests on one resource).
   * - counter or steering access in the data phase of a write to CTRL, THRESH or CREDITS
     - The settings transfer that the write starts goes to the core first, and the access
       follows with the extra wait states above. The access sees the core with the new settings.
   * - core-side access after a core-side access
     - The second address phase is sampled in the last cycle of the first access, and the second
       access starts when the handshake is idle. Each is performed once, in order.
   * - transfer presented in the first cycle of an ERROR response
     - It is not sampled, because ``ahb_hready`` is low. The manager can change it to IDLE in
       that cycle, and then nothing is performed. A transfer kept into the second cycle is
       sampled there.
   * - transfer presented in the second cycle of an ERROR response
     - It is sampled and performed as if no ERROR had come before it.
   * - address phase with ``ahb_hsel`` high while ``ahb_hready`` is low
     - It is not sampled. The block samples the phase that the manager holds in the first cycle
       with ``ahb_hready`` high.
   * - transfers to other subordinates (``ahb_hsel`` low) between the block's own
     - They have no effect on the block. Their wait states only delay the block's next address
       phase.

Resets at the ports
-------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Event
     - Seen at the ports
   * - ``rst_n`` asserted
     - ``ing_meta_ready``, ``ing_pay_ready``, ``dma_req_ready``, ``dma_rd_valid`` and
       ``qm_desc_valid`` are 0 from the first ``clk`` edge after ``rst_n`` falls until the core
       leaves reset. Every readout request taken and not yet answered is dropped, and a response
       in progress stops without ``dma_rd_last``. A core-side access in progress or waiting ends
       with ERROR, and a steering write in progress may or may not have been done.
   * - ``rst_n`` released
     - The core leaves reset two ``clk`` edges later. The free list fill (32 cycles) and the
       settings transfer follow. Core-side accesses get ERROR until STATUS[0] reads 1.
   * - ``hrst_n`` asserted
     - ``ahb_hreadyout`` is 1 and ``ahb_hresp`` 0 from the first ``hclk`` edge after ``hrst_n``
       falls until it rises. The core keeps running on its current settings until the transfer
       that follows the reset. A steering access in progress may still take its metadata slot,
       and a steering write in progress may or may not have been done.
   * - ``hrst_n`` released
     - The fabric logic leaves reset two ``hclk`` rising edges after ``hrst_n`` rises. A transfer
       whose address phase is sampled at either of these edges is held with wait states
       (``ahb_hreadyout`` 0, ``ahb_hresp`` 0) and performed at the third edge, with the outcome
       of an address phase at that edge. The reset values are then sent to the core, and the
       metadata channel stops when enable 0 arrives.

Requests on one resource
------------------------

Wherever two requests meet on one address or resource, the table gives the outcome or states that
the order is free. Slots (metadata words, reclaims and steering accesses) are ordered by the cycle
in which they enter the pipeline, and every decision equals that of a model that handles the
slots one at a time in that order, except where the table says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 16 26 58

   * - Resource
     - Requests
     - Outcome
   * - context
     - two packets of one message at distance 1, 2 or 3
     - The later packet sees the earlier one's bitmap, byte count, tail and state through the
       forwards, and beyond distance 3 through the memory. A bit set by the earlier packet makes
       the later one a duplicate. A packet that completes the message makes every later one a
       duplicate.
   * - context
     - first packets of one new message in flight
     - The later packet matches the earlier one's key and takes the context it allocated. A
       message never holds two contexts.
   * - context
     - packet and reclaim of its context
     - Packets ahead of the reclaim slot are in the chain that the walker frees. Packets behind it
       find no context and start a new message. A reclaim whose context completed, was freed or
       changed generation since it was selected is cancelled and has no effect.
   * - context
     - packet and the end of the readout of its message
     - A context free that takes effect up to the cycle before the packet's C2 is seen, and the
       packet finds no context and starts a new message. A free in the cycle of its C2 is ordered
       after the decision, and the packet is dropped as a duplicate. It never joins the freed
       context and never changes the response.
   * - context
     - two readout requests for one context
     - The later request, checked while the context is in the readout, gets an error beat. After
       the free, the old handle's generation no longer matches and it gets an error beat.
   * - context
     - readout request and reclaim
     - They do not meet. A reclaim takes only an incomplete context and a readout only a complete
       one.
   * - ID-table set
     - two new keys in one set at distance 1, 2 or 3
     - The earlier key takes the free way (way 0 when both are free). The later key takes the
       other way, or is refused as a full set when there is none.
   * - ID-table set
     - stale tag
     - A way allocated for another key by a slot one or two ahead does not match, even when the
       packet read the old tag of that way. The packet is handled as a first packet.
   * - segment
     - readout free and allocation
     - A freed segment is not handed out in the cycle it is freed. It goes through the word
       buffer and counts as free once it reaches the free list (Specification, Admission and
       reclaim).
   * - segment
     - reclaim walk and late payload
     - The walker frees a segment only after its landed flag is set. Late beats land in the
       segment before it is freed.
   * - segment
     - reuse and staged beats of its previous owner
     - Beats for one bank pair are written in order, so the new owner's data is written after the
       old. The readout waits until no beat of the segment is staged.
   * - link word
     - write of one slot and read of another
     - The read is repeated in the next cycle and returns the right link. The readout can lose one
       cycle.
   * - link word
     - readout walk and reclaim walk
     - The readout reads first, but a walker read that was refused in one cycle goes ahead of the
       readout in the next, and the readout repeats its read.
   * - steering table
     - bus access and completion
     - They never meet, because the access uses the C3 of its own empty slot. Completions of
       packets ahead of the slot read the old entry, and those behind it read the new one.
   * - metadata slot
     - reclaim and steering access asking in one cycle
     - The steering access takes the slot and the reclaim takes the next one. Each slot is a
       cycle of its own with ``ing_meta_ready`` low, and neither request is lost.
   * - bank pair
     - readout read and staging write
     - The read has the pair unless the staging queue is full. Then the oldest staged beat for the
       pair is written and the readout waits one cycle.
   * - credit counter
     - return at the limit
     - The return is not added and is counted in CNT_CREDIT_ERROR. A return is compared with the
       counter before the decrement of the cycle in which it takes effect, so a return that meets
       a descriptor at the limit is an error and the counter ends one below the limit.
   * - free list word
     - prefetch refill and word write
     - The refill takes the written word from the bypass register.
   * - free list
     - readout free and walker free in one cycle
     - Both are taken, the readout's first.
   * - settings
     - register write during a transfer
     - The transfer carries the older value. The newer value follows in the next transfer.
   * - counter
     - event and read in one cycle
     - The order is free. The value read includes the event or not.
