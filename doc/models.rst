Murphi models
=============

Two Murphi models check the rules that decide where a packet's payload goes and when a segment or a
context can be used again. ``model/murphi/messages.m`` holds the message rules with every step
atomic, and ``model/murphi/pipeline.m`` holds the C0 to C3 pipeline cycle by cycle with its tables
and memories. Both run at the smallest size at which requests collide: one ID-table set of two ways,
two segments and messages of two packets.

``make -f model/murphi/model.mk model`` translates each model with rumur (Debian package ``rumur``),
compiles the verifier with ``-O2 -mcx16`` on two threads and runs it in ``build/model/``. A run that
finds an error, that cannot be built, or that has no result within 300 s fails the target. The same
target then runs every broken variant on one thread, so that its trace is repeatable, and fails
unless the variant is caught with the expected report. ``run.sh`` sets a variant by editing the
model's constants (``FAULT``, and ``SEGMENTS`` and ``RECLAIMS`` for the link run) in a copy under
``build/model/`` and writes the condensed trace of each error to ``build/model/NAME.trace``.
``make -f model/murphi/model.mk model-traces`` copies the traces of the broken variants to
``model/murphi/traces/``, where they are kept with the models.

Message model
-------------

Three call keys share the set. The transport can send or resend any packet of a call that is not yet
delivered, and every copy in flight can arrive in any order, so duplicates, reordering and copies
that arrive after their message was read out are all covered. A key is used for a new call only when
no copy of its old call is in flight and no context holds it. The decision of each packet follows the
Specification, Decision, as one step, and the write path lands each admitted packet's payload at any
later step. The reclaim unit, the walker, the readout and the DMA engine are separate rules, so every
interleaving of their steps with the packets is explored.

The state is the context flops and words, the free list in ring order, the landed flag and link slot
of each segment, the reclaim unit (refusal record, the set's refused flag, set-full request with the
flag it recorded, victim, walk), the readout and the DMA engine's handles. The checker adds to each
segment the context, generation, key and index of the packet it holds.

.. list-table:: Checks of the message model
   :header-rows: 1
   :widths: 22 78

   * - Property
     - Check
   * - ownership
     - A segment is held by at most one message or is in the free list, the free count equals the
       free segments, a segment is never freed twice, by a message that does not own it, or before
       its payload has landed, and a payload never lands on a segment that does not expect it.
   * - data
     - A readout returns only segments of its own context and generation, each packet of the call
       once, and all n of them. A live context's bitmap names exactly the segments it holds.
   * - order
     - The readout follows the chain from the tail and every beat's offset is that of its own
       packet index.
   * - progress
     - From every reachable state, a state in which every call has been delivered and every segment
       is free can still be reached (a rumur liveness property).

Pipeline model
--------------

One rule firing is one clock cycle. In each cycle a slot enters the metadata register (a packet of
either of two keys with either index, a reclaim slot, or a bubble), the readout waits, starts or
streams one segment, and the walker waits or frees one segment. The reclaim victim is any valid
incomplete context at the handshake cycle, with its generation, which covers every victim that the
reclaim unit can choose. The readout can start in the cycle after the completing packet's C3, earlier
than the ports allow, so every time at which a readout can free a context relative to the packets is
covered.

.. list-table:: Pipeline state
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Contents
   * - C0 to C3 registers
     - kind, key and index of the slot, or victim and generation of a reclaim slot. C1 holds the tag
       compares and both context words read at the end of C0. C2 adds the key compares with the slots
       in C2 and C3 and the capture of the C3 write register (distance 2). C3 is the write register.
   * - ID table, context memory
     - one word per way, written at the end of C3
   * - flops
     - valid and complete per way, written at the end of C3 and by the readout's free
   * - free list
     - ring order, head and count
   * - link memory
     - one slot per segment, all in one 64-bit word, written by mask at the end of C3
   * - readout and walker
     - the segment they read next and the segments left

C2 follows the Specification, Decision: the key match with the nearest slot ahead that holds a
context, the tag hit less the stale-tag cancel, the flops with the C3 slot's effect applied, and the
word forwarded from C3 (distance 1), from the C1 capture (distance 2), or read in C0 through the
memory's bypass (distance 3), in that priority. A read of a word that is written in the same cycle,
where no bypass covers the bits, makes the read data undefined, and any decision that uses it fails
the run. The contents of every memory are undefined after reset, and an ID-table word never written
reads as a miss. A link read that meets a slot write in the same word is repeated in the next cycle.

The checker keeps each context's key, bitmap and tail as decided in C2 and checks that C2 sees exactly
these, that a packet never joins the context of another key or misses the context of its own, that
the memories and the C3 register hold every live context, and that the flops with the C3 slot's
effect equal the decided state. Ownership, data and order are checked as in the message model, and
the liveness property is that every segment can return to the free list.

At two segments no segment is free while a two-segment chain is read, so a link write cannot meet the
readout's link read. A second run of the same model (``pipeline_links``) therefore has three segments
and no reclaim slots.

Decisions taken in the models
-----------------------------

- Generations are kept as the lag of each handle behind its context (mod 4) and epochs as ages from
  the current epoch, because only equality and order are used. This removes states that differ only
  in the absolute values.
- The epoch advances at every allocation (64 in the design), after the new context has taken the
  current epoch. The contexts of the oldest epoch join the epoch after it at each advance, so ages
  stop at three and the advance never waits.
- The set's refused flag is left undefined while a way is free. It is read only while both ways are
  valid, and the allocation that fills the set clears it.
- The message model runs at threshold 1. Its reclaim start is a rule that may fire whenever the
  condition holds, so threshold 1 allows every reclaim that threshold 0 allows, and admission is
  F >= 1 at both. The admission variant runs at threshold 0.
- A freed segment is counted in the free list at once. The word buffer's delay (up to seven segments
  uncounted) is left out, because it only lowers F.
- A waiting set-full request is taken, and a refusal forgotten while every message is complete, at
  the end of the step that makes the reclaim unit idle or completes the last message. The design does
  both within a cycle. When one way has been freed before the request is taken, the model takes the
  valid way as the older one.
- The DMA engine keeps the handle of its last request and may repeat it at any time, and stops
  repeating it at the fourth free of its context, when the 2-bit generation would match again.
- The first segment of a message has no defined previous segment in the models (the design links it
  to itself), so a walk that reads past it fails the run.

What the models leave out
-------------------------

Malformed packets, the message length check and the byte count, steering and the completion queues,
credits, payload beats, banks and the staging queue (only the landed flag is kept), steering-access
slots, the decision queue's back-pressure, resets and the settings are not modelled. The pipeline
model has no full-set refusal, because it has only two keys, and treats every payload as landed. The
message model has no pipeline timing. Neither model has more than one ID-table set, so the epoch never
advances through traffic in other sets.

Results
-------

Measured by ``make -f model/murphi/model.mk model`` with rumur 2025.02.02 on two threads (the
variants on one), with the liveness proof included in each time.

.. list-table:: Runs on the design
   :header-rows: 1
   :widths: 24 28 16 16 16

   * - Run
     - Size
     - States
     - Rules fired
     - Time (s)
   * - messages
     - 2 ways, 2 segments, 3 keys
     - 3,935,385
     - 29,503,562
     - 125
   * - pipeline
     - 2 ways, 2 segments, 2 keys
     - 906,053
     - 6,782,215
     - 99
   * - pipeline_links
     - 2 ways, 3 segments, no reclaim
     - 231,163
     - 1,642,815
     - 27

No run on the design finds an error.

.. list-table:: Broken variants
   :header-rows: 1
   :widths: 28 36 24 12

   * - Variant
     - Change and first report
     - Test case (``tests/cases/``)
     - States
   * - messages, ``FAULT_RECLAIM_NO_CHECK``
     - no C2 check of the reclaim. A set-full reclaim of a way whose message completes before the
       slot's C2 frees it, and its readout finds the context freed.
     - murphi_reclaim_after_completion
     - 34,942
   * - messages, ``FAULT_READOUT_NO_GENERATION``
     - readout check without the generation. A repeated request after reuse streams from its old
       tail into another message.
     - murphi_readout_generation
     - 38,259
   * - messages, ``FAULT_FREE_BEFORE_LANDED``
     - readout and walker ignore the landed flag. A segment is freed before its payload lands.
     - murphi_free_before_landed
     - 375
   * - messages, ``FAULT_ADMIT_EMPTY``
     - admission on F >= T at threshold 0. A continuing packet is admitted with no segment.
     - murphi_admit_empty
     - 227
   * - messages, ``FAULT_REPEAT_UNLIMITED``
     - the DMA engine repeats a request after four reuses. The generation matches and the readout
       walks past the start of another message's chain.
     - murphi_repeat_limit
     - 3,006,054
   * - messages, ``FAULT_THRESHOLD_TOO_HIGH``
     - threshold 2 with two segments. No two-packet message can complete, and the liveness property
       fails.
     - murphi_threshold_limit
     - 1,000
   * - pipeline, ``FAULT_NO_FORWARD_1``
     - no distance-1 forward. The second packet of a new message uses the word read in C0.
     - murphi_distance_1
     - 438
   * - pipeline, ``FAULT_NO_FORWARD_2``
     - no distance-2 forward. Same, two slots apart.
     - murphi_distance_2
     - 1,688
   * - pipeline, ``FAULT_NO_BYPASS``
     - no bypass on the ID table and context memory. The tag read three slots behind an allocation is
       undefined.
     - murphi_distance_3
     - 7,058
   * - pipeline, ``FAULT_FORWARD_PRIORITY``
     - distance 2 ahead of distance 1. C2 sees the older word.
     - murphi_forward_priority
     - 2,938
   * - pipeline, ``FAULT_NO_KEY_COMPARE``
     - no key compare in C1. The second packet of a new message misses its context.
     - murphi_distance_1
     - 438
   * - pipeline, ``FAULT_NO_STALE_TAG_CANCEL``
     - no stale-tag cancel. A packet joins the message that was allocated one slot ahead in the way
       that held its own old tag.
     - murphi_stale_tag
     - 46,293
   * - pipeline, ``FAULT_NO_RECLAIM_CHECK``
     - no C2 check of the reclaim. A reclaim chosen before its victim completed frees segments that
       the readout then frees again.
     - murphi_reclaim_check
     - 24,118
   * - pipeline, ``FAULT_KEY_MATCH_NO_VALID``
     - a key match takes the context of the slot ahead without the valid flop. A packet joins a
       context freed in between.
     - murphi_key_match_valid
     - 32,393
   * - pipeline, ``FAULT_KEY_MATCH_NO_CANCEL``
     - a key match with the slot two ahead is kept when the slot one ahead allocated that context for
       another key after a readout freed it. A packet joins the other key's message.
     - murphi_key_match_cancel
     - 53,493
   * - pipeline, ``FAULT_NO_FLOP_FORWARD``
     - C2 reads the flops without the C3 slot's effect. The second packet of a new message misses its
       context.
     - murphi_distance_1
     - 438
   * - pipeline_links, ``FAULT_LINK_NO_RETRY``
     - a link read that meets a slot write in its word is used. The readout follows an undefined link.
     - murphi_link_retry
     - 46,813

Every test case in the table is replayed on the RTL as a directed section of a testbench run
(Testbench, Murphi counterexamples), and the design gives the reference model's outcome in
each of them.

The two key-match variants show that the key match of Decision item 2 needs both conditions: the
context taken from a slot ahead must still be valid in C2, and a match with the slot two ahead must
give way when the slot one ahead allocated the same context. Without either, a late copy of a
delivered message joins a freed context or another key's message. ``FAULT_NO_BYPASS`` and the link
run show that the bypass covers the distance-3 forward for the whole-word writes, while the link
memory's slot writes need the repeated read.

In the message model the epoch merge and the set's refused flag run with every other rule, and
every property holds. A set-full request records the flag as it was before its own refusal, a
refusal that finds a request waiting records nothing, and the flag is never read while it is
undefined. The model cannot show the case that the flag is for. With one allocation per epoch step
a context leaves the current epoch at its own allocation, so the older way is never in the current
epoch when a request is taken, and the recorded flag never changes the outcome. Nor can the
liveness property show that a new key of a set whose ways hold stale messages is admitted, because
the transport can always resend the missing packets of those messages. The bound of two set-full
refusals is not checked by the models.
