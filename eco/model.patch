diff --git a/model/case_writer.py b/model/case_writer.py
--- a/model/case_writer.py
+++ b/model/case_writer.py
@@ -496,11 +496,11 @@
 
     # races
 
-    def race(self, trigger, window, suffix):
+    def race(self, trigger, window, suffix, first=0):
         """Trigger packet, then a window of packets sent back to back; the reclaim
         that the trigger requests falls somewhere in the window.  suffix(j) is
         called once for each position j with the model after that case, and must
-        end in a core reset."""
+        end in a core reset.  A slot before position `first` fails the bench."""
         self.sync_reads()
         if self.must_settle:
             raise CaseError("%s: settle before a race" % self.name)
@@ -513,7 +513,9 @@
         base = self.model
         base_read_done = set(self.read_done)
         saved_ops = self.ops
-        for position in range(len(window) + 1):
+        for position in range(first):
+            self.op(OP_ALT, flags=1, a1=race_id, a2=position, a3=0)
+        for position in range(first, len(window) + 1):
             self.model = base.clone()
             self.read_done = set(base_read_done)
             self.scope = (race_id, position)
@@ -619,7 +621,9 @@
             if entry["race"] and entry["alt"] != self.scope[1]:
                 continue
             context = self.model.ctx[entry["desc"] & 0xFF]
-            if (context.valid and context.complete
+            # a record made before a core reset can match a later message
+            # on context, generation and tail alone
+            if (context.valid and context.complete and context.key == entry["key"]
                     and context.gen == (entry["desc"] >> 8) & 3
                     and context.tail == (entry["desc"] >> 10) & 0xFF):
                 self.read(number)
diff --git a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -21,7 +21,7 @@
 )
 from rrb_model import (  # noqa: E402
     ADDR_CREDITS, ADDR_CTRL, ADDR_STATUS, ADDR_STEER, ADDR_THRESH, COUNTERS, CQ_DEPTH, RESET_THRESH,
-    packet_count, packet_length, set_index, steer_index,
+    pack_meta, packet_count, packet_length, set_index, steer_index,
 )
 
 ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
@@ -1348,6 +1348,305 @@
     w.check_counters()
 
 
+# reserve floor
+
+def floor_start(w, floor, value, restart, write, parked=0):
+    """Brings the free count to the threshold in effect with an open victim in
+    context 0 and an open message M of 16 packets; returns both keys."""
+    if restart:
+        w.restart()
+    else:
+        w.drain()
+    if write:
+        w.write(ADDR_THRESH, floor << 8 | value)
+    if w.model.thresh_reg != floor << 8 | value:
+        raise CaseError("floor: THRESH is %04x" % w.model.thresh_reg)
+    threshold = max(w.model.threshold, 1)
+    victim = open_message(w, 0, 600, [0])
+    if w.model.find(victim[0] | victim[1] << 24) != 0:
+        raise CaseError("floor: the victim is not context 0")
+    grow = open_message(w, 1, 4096, [0])
+    held = []
+    while w.model.free_count() > threshold + 40:
+        conn, call = w.new_key()
+        record, _ = w.message(conn, call, 4096, expect="admit|complete")
+        held.append(record)
+    set_free_count(w, threshold, held, parked if threshold >= 8 else None)
+    # a counter read's command carries its address in the bits where a
+    # settings command carries the floor
+    w.check_counters()
+    return victim, grow
+
+
+def floor_suffix(w):
+    def suffix(position):
+        w.mark("alternative %d" % position)
+        w.quiet()
+        w.check_counters()
+        w.restart()
+    return suffix
+
+
+def floor_boundary(w, floor, value, write=True, restart=True, parked=0, follow=0):
+    """One admission boundary of the floor.  A first packet at the threshold
+    opens a message and starts a reclaim of the victim, and the window that
+    follows takes the count down to one below the continuing limit, with a
+    first packet at the counts between.  With `follow` the trigger's own
+    next packet comes that many slots behind it, so that it holds its context
+    through the key match with a slot ahead.  The model frees the victim at
+    the slot and the block some cycles later, so a slot within the window
+    fails the bench."""
+    w.mark("floor %d threshold %d%s" % (floor, value, " follow %d" % follow if follow else ""))
+    _, grow = floor_start(w, floor, value, restart, write, parked)
+    threshold = max(w.model.threshold, 1)
+    limit = max(min(floor, w.model.threshold), 1) if floor else threshold
+    trigger = w.new_key()
+    trial = w.model.clone()
+    outcome, _ = trial.packet(pack_meta(trigger[0], trigger[1], 0, 256, 600), 0)
+    if outcome != "admit":
+        raise CaseError("floor boundary: trigger %s" % outcome)
+
+    window = []
+    seen = set()
+    index = 1
+
+    def send(conn, call, packet, msg_len, length):
+        window.append(dict(conn=conn, call=call, index=packet, msg_len=msg_len))
+        return trial.packet(pack_meta(conn, call, packet, length, msg_len), 0)[0]
+
+    sent_follow = not follow
+    while True:
+        count = trial.free_count()
+        if not sent_follow and len(window) == follow - 1:
+            sent_follow = True
+            want = "admit" if count >= limit else "refused_seg"
+            outcome = send(trigger[0], trigger[1], 1, 600, 256)
+            if outcome != want:
+                raise CaseError("floor boundary: trigger's next packet at %d %s" % (count, outcome))
+            continue
+        if count not in seen and count in (threshold - 1, limit):
+            seen.add(count)
+            other = w.new_key(w.rng.choice([n for n in range(128) if not trial.ctx[n].valid
+                                             or not trial.ctx[128 | n].valid]))
+            outcome = send(other[0], other[1], 0, 300, 256)
+            if outcome != "refused_seg":
+                raise CaseError("floor boundary: first packet at %d %s" % (count, outcome))
+            continue
+        want = "admit" if count >= limit else "refused_seg"
+        outcome = send(grow[0], grow[1], index, 4096, 256)
+        if outcome != want:
+            raise CaseError("floor boundary: continuing packet at %d %s" % (count, outcome))
+        if outcome == "refused_seg" and sent_follow:
+            break
+        index += 1
+    if len(window) > 6:
+        raise CaseError("floor boundary: window of %d packets" % len(window))
+    w.race(dict(conn=trigger[0], call=trigger[1], index=0, msg_len=600), window, floor_suffix(w),
+           first=len(window))
+
+
+def floor_low_threshold(w, floor, value):
+    """Threshold 0 or 1, where the limit is 1 for every packet.  At a count of
+    1 a continuing packet of M is taken, and a first packet and M's next
+    packet behind it are refused.  At threshold 1 the count of 0 starts a
+    reclaim, at 0 the first refusal does."""
+    w.mark("floor %d threshold %d" % (floor, value))
+    _, grow = floor_start(w, floor, value, True, True)
+    if w.model.free_count() != 1:
+        raise CaseError("floor low threshold: count %d" % w.model.free_count())
+    other = w.new_key()
+    packets = [dict(conn=grow[0], call=grow[1], index=1, msg_len=4096),
+               dict(conn=other[0], call=other[1], index=0, msg_len=300),
+               dict(conn=grow[0], call=grow[1], index=2, msg_len=4096)]
+    wanted = ["admit", "refused_seg", "refused_seg"]
+    if value == 0:
+        w.meta(expect=wanted.pop(0), **packets.pop(0))
+    trial = w.model.clone()
+    for packet, want in zip(packets, wanted):
+        fields = pack_meta(packet["conn"], packet["call"], packet["index"], 256, packet["msg_len"])
+        outcome, _ = trial.packet(fields, 0)
+        if outcome != want:
+            raise CaseError("floor low threshold: %s, %s wanted" % (outcome, want))
+    w.race(packets[0], packets[1:], floor_suffix(w), first=len(packets) - 1)
+
+
+def floor_refused_forward(w, floor, value, distance):
+    """A first packet refused between floor and threshold, and its message's
+    next packet `distance` slots behind it, with first packets of other keys
+    between.  The packet ahead holds no context, so the later one is a first
+    packet too and is refused."""
+    w.mark("floor %d threshold %d refused first packet, next at %d" % (floor, value, distance))
+    floor_start(w, floor, value, True, True)
+    trigger = w.new_key()
+    lone = w.new_key()
+    window = [dict(conn=lone[0], call=lone[1], index=0, msg_len=600)]
+    for _ in range(distance - 1):
+        other = w.new_key()
+        window.append(dict(conn=other[0], call=other[1], index=0, msg_len=300))
+    window.append(dict(conn=lone[0], call=lone[1], index=1, msg_len=600))
+    trial = w.model.clone()
+    outcome, _ = trial.packet(pack_meta(trigger[0], trigger[1], 0, 256, 600), 0)
+    if outcome != "admit" or not trial.floor <= trial.free_count() < trial.threshold:
+        raise CaseError("floor refused forward: trigger %s at %d" % (outcome, trial.free_count()))
+    for packet in window:
+        fields = pack_meta(packet["conn"], packet["call"], packet["index"], 256, packet["msg_len"])
+        outcome, _ = trial.packet(fields, 0)
+        if outcome != "refused_seg":
+            raise CaseError("floor refused forward: %s" % outcome)
+    w.race(dict(conn=trigger[0], call=trigger[1], index=0, msg_len=600), window, floor_suffix(w),
+           first=len(window))
+
+
+# window position of the pressure reclaim's slot after a trigger decided at a
+# count one below the threshold, with the window sent back to back
+FLOOR_SLOT = 6
+
+
+def floor_victim_sweep(w):
+    """A continuing packet of the reclaim victim 3 slots ahead of the reclaim
+    slot to 3 behind it, at floor <= F < T.  Ahead of the slot it is taken and
+    freed by the walk, behind it it is a first packet and refused.  The rest of
+    the window are single-beat last packets of open messages, taken through
+    the floor.  The count stays between floor and threshold whenever the
+    victim's segments come back, so every slot position has its outcome, and
+    each trial ends with a probe of the exact free count."""
+    floor, value = 170, 200
+    window_size = FLOOR_SLOT + 4
+    for offset in (-3, -2, -1, 1, 2, 3):
+        place = FLOOR_SLOT + offset if offset < 0 else FLOOR_SLOT + offset - 1
+        w.mark("floor victim %+d" % offset)
+        w.restart()
+        w.write(ADDR_THRESH, floor << 8 | value)
+        victim = open_message(w, 0, 600, [0])
+        if w.model.find(victim[0] | victim[1] << 24) != 0:
+            raise CaseError("floor victim: the victim is not context 0")
+        lasts = [open_message(w, n, 257, [0]) for n in range(1, window_size)]
+        held = []
+        set_free_count(w, value, held)
+        trigger = w.new_key()
+        window = []
+        for slot in range(window_size):
+            if slot == place:
+                window.append(dict(conn=victim[0], call=victim[1], index=2, msg_len=600))
+            else:
+                conn, call = lasts.pop()
+                window.append(dict(conn=conn, call=call, index=1, msg_len=257))
+        trial = w.model.clone()
+        trial.packet(pack_meta(trigger[0], trigger[1], 0, 32, 32), 0)
+        for packet in window:
+            fields = pack_meta(packet["conn"], packet["call"], packet["index"],
+                               packet_length(packet["msg_len"], packet["index"]), packet["msg_len"])
+            trial.packet(fields, 0)
+        if not floor <= trial.free_count() < value - 2:
+            raise CaseError("floor victim: window ends at %d" % trial.free_count())
+
+        w.race(dict(conn=trigger[0], call=trigger[1], index=0, msg_len=32), window,
+               probe_suffix(w))
+
+
+def floor_settings_change(w):
+    """Floor and threshold changed by one write while continuing packets are
+    decided in every cycle.  Floor 4 with T 30 and floor 28 with T 10 both take
+    every packet of the stream, at counts from 30 down to 11, while floor 28
+    with T 30 would refuse those below 28, so a decision that paired the new
+    floor with the old threshold shows at the ports."""
+    old, new = 0x041E, 0x1C0A
+    w.mark("floor and threshold in one write")
+    w.restart()
+    w.write(ADDR_THRESH, old)
+    victim = open_message(w, 0, 600, [0])
+    if w.model.find(victim[0] | victim[1] << 24) != 0:
+        raise CaseError("floor settings change: the victim is not context 0")
+    lasts = [open_message(w, n, 257, [0]) for n in range(1, 21)]
+    set_free_count(w, 30, [])
+    stream = [dict(conn=conn, call=call, index=1, msg_len=257) for conn, call in lasts]
+    for settings in (old, new):
+        trial = w.model.clone()
+        trial.write(ADDR_THRESH, settings)
+        for packet in stream:
+            fields = pack_meta(packet["conn"], packet["call"], 1, 1, 257)
+            outcome, _ = trial.packet(fields, 0)
+            if outcome != "complete":
+                raise CaseError("floor settings change: %s under %04x" % (outcome, settings))
+
+    def suffix(position):
+        w.mark("alternative %d" % position)
+        w.op(OP_AHB_SYNC)
+        w.model.write(ADDR_THRESH, new)
+        w.wait(40)
+        w.quiet()
+        w.check_counters()
+        w.expect(ADDR_THRESH)
+        w.restart()
+
+    # the write is not waited for, so that its transfer reaches the core
+    # while the stream runs
+    w.op(OP_AHB_WRITE, flags=AHB_NO_WAIT, a4=ADDR_THRESH, a5=2, data=new)
+    w.race(stream[0], stream[1:], suffix)
+
+
+def floor_sections(w):
+    """The reserve floor against the threshold: above, equal and below it, one
+    above and below, at 1, off (0) and 255, at the cap and across a
+    part-filled word; threshold 0 and 1; the slot-ahead path; a refused first
+    packet with its message behind it; the victim around the reclaim slot; a
+    write of 0xFF; a floor change in mid-traffic; each reset alone in
+    mid-traffic."""
+    rng = w.rng
+    for floor, value, parked in ((40, 20, 0), (20, 20, 0), (18, 20, 0), (21, 20, 0), (19, 20, 0),
+                                 (1, 3, 0), (0, 2, 0), (0, 3, 0), (255, 20, 0), (230, 240, 0),
+                                 (232, 240, 0), (233, 240, 0), (255, 240, 0), (7, 9, 1),
+                                 (10, 12, 5)):
+        floor_boundary(w, floor, value, parked=parked)
+    for floor, value in ((0, 0), (255, 0), (0, 1), (255, 1)):
+        floor_low_threshold(w, floor, value)
+    for floor, value, follow in ((18, 20, 1), (18, 20, 2), (20, 20, 1)):
+        floor_boundary(w, floor, value, follow=follow)
+    for distance in (1, 2, 3):
+        floor_refused_forward(w, 10, 20, distance)
+    floor_victim_sweep(w)
+    floor_settings_change(w)
+
+    w.mark("floor change in mid-traffic")
+    w.write(ADDR_THRESH, 0x1014)
+    traffic(w, 20)
+    w.write(ADDR_THRESH, 0xFF14, sync=False)
+    traffic(w, 20)
+    w.quiet()
+    w.expect(ADDR_THRESH)
+    floor_boundary(w, 0xFF, 0x14, write=False, restart=False)
+    w.write(ADDR_THRESH, 0xFF14)
+    traffic(w, 20)
+    w.write(ADDR_THRESH, 0x1114, sync=False)
+    traffic(w, 20)
+    w.quiet()
+    w.expect(ADDR_THRESH)
+    floor_boundary(w, 0x11, 0x14, write=False, restart=False)
+
+    w.mark("floor with rst_n alone")
+    w.write(ADDR_THRESH, 0x1214)
+    w.set_lossy()
+    traffic(w, 30)
+    w.wait(rng.randint(40, 200))
+    w.reset(core=True, phase_ps=rng.randint(0, 1999))
+    w.poll_ready()
+    w.credit_load()
+    w.expect(ADDR_THRESH, 0x1214)
+    floor_boundary(w, 0x12, 0x14, write=False, restart=False)
+
+    w.mark("floor with hrst_n alone")
+    w.write(ADDR_THRESH, 0x1214)
+    traffic(w, 30)
+    w.wait(rng.randint(10, 60))
+    w.reset(core=False, fabric=True, phase_ps=rng.randint(0, 1999))
+    w.expect(ADDR_THRESH, RESET_THRESH)
+    w.poll_ready()
+    w.write(ADDR_CTRL, 1, sync=False)
+    w.quiet()
+    floor_boundary(w, 0xFF, 0x10, write=False, restart=False)
+    w.write(ADDR_THRESH, RESET_THRESH)
+
+
 # cycles from queueing a set-full trigger to its reclaim slot's low
 # ing_meta_ready (handshake, C3, request register, select, slot), from a slot
 # to the first cycle of its walk (C3 four cycles later), and from the last
@@ -1413,6 +1712,9 @@
 TRIGGER_TO_WALK_FREE = TRIGGER_TO_SLOT - 1 + SLOT_TO_WALK
 REQUEST_TO_FREE = 5
 
+# cycles from a packet's handshake to its decision in C2
+HANDSHAKE_TO_C2 = 3
+
 
 def walk_free_timing(w):
     """The walker's free of a one-segment victim timed against a readout's
@@ -1502,6 +1804,153 @@
     w.check_counters()
 
 
+# the floor against a free in the cycle of the hand-out from 8 to 7
+
+FREE_FLOOR = 8
+FREE_THRESHOLD = 9
+REPORT_FLOOR_FREE = 2
+
+# The walk of a one-segment victim ends in cycle 13, and the next reclaim
+# slot comes four cycles later at the earliest, so the packets of a trial are
+# handshaken by cycle 15.
+LAST_HANDSHAKE = 15
+
+
+def floor_free_trial(w, held, hand_out, read_free, parked):
+    """A continuing packet taken through the floor at a count of 8, whose C2
+    falls `hand_out` cycles after a set-full trigger's handshake, against the
+    walker's free of the trigger's one-segment victim (cycle 13) and, with
+    `read_free`, a readout's free in that cycle.  `parked` freed segments wait
+    in the part-filled word.  The packets behind it are continuing packets
+    too, so the first refusal shows the count that the hand-out left.  The
+    model takes each cycle's frees before a decision that is taken at the
+    count of the cycle before, and after one that is refused.  Returns the
+    cycles in which a packet was taken through the floor at 8 with a free,
+    as (all, with a readout's free, with the walker's free).  The segments
+    that the trials do not use stay in the complete messages of `held`."""
+    label = "floor free, hand-out %d, readout %s, %d waiting" % (
+        hand_out, "none" if read_free is None else read_free, parked)
+    w.mark(label)
+    trial_first = len(w.records)
+    set_number = 33
+    set_free_count(w, 40, held)
+    victim = open_message(w, set_number, 600, [0])
+    age(w, 64, avoid=[set_number])
+    other = w.new_key(set_number)
+    w.message(other[0], other[1], 32, expect="complete")
+    reader = w.new_key()
+    readout, _ = w.message(reader[0], reader[1], 32, expect="complete")
+    growing = [open_message(w, random_set(w, [set_number], roomy=True), 257, [0]) for _ in range(6)]
+    w.quiet()
+    set_free_count(w, FREE_THRESHOLD, held, parked)
+    w.write(ADDR_THRESH, FREE_FLOOR << 8 | FREE_THRESHOLD)
+    if w.model.free_count() != FREE_THRESHOLD or len(w.model.partial) != parked:
+        raise CaseError("%s: count %d with %d waiting" % (label, w.model.free_count(),
+                                                            len(w.model.partial)))
+    number = w.model.find(victim[0] | victim[1] << 24)
+    trigger = w.new_key(set_number)
+
+    # handshakes after the trigger's: the first packet that takes the count
+    # from 9 to 8, the hand-out and the packets behind it, none at the
+    # reclaim slot and none after the last handshake
+    slot = TRIGGER_TO_SLOT - 1
+    start = hand_out - HANDSHAKE_TO_C2
+    first = start - 1 if start - 1 != slot else start - 2
+    conn, call = w.new_key(random_set(w, [set_number], roomy=True))
+    packets = [(first, dict(conn=conn, call=call, index=0, msg_len=32), FREE_THRESHOLD)]
+    for offset, (conn, call) in enumerate(growing):
+        handshake = start + offset
+        if handshake > LAST_HANDSHAKE:
+            break
+        packets.append((handshake, dict(conn=conn, call=call, index=1, msg_len=257), FREE_FLOOR))
+    frees = [(TRIGGER_TO_WALK_FREE, 1, "walk")]
+    if read_free is not None:
+        frees.append((read_free, 0, "read"))
+        w.hold_request(read_free - REQUEST_TO_FREE)
+        w.read_timed(readout)
+    w.meta(trigger[0], trigger[1], 0, 32, expect="refused_set")
+
+    hits = [0, 0, 0]
+    refused = False
+    previous = 0
+    for cycle in range(HANDSHAKE_TO_C2, LAST_HANDSHAKE + HANDSHAKE_TO_C2 + 1):
+        freed = [kind for when, _, kind in sorted(frees) if when == cycle]
+        steps = freed
+        decided = [entry for entry in packets if entry[0] + HANDSHAKE_TO_C2 == cycle]
+        if decided:
+            limit = decided[0][2]
+            count = w.model.free_count()
+            through_floor = limit == FREE_FLOOR and count == FREE_FLOOR
+            if through_floor and freed:
+                hits[0] += 1
+                hits[1] += "read" in freed
+                hits[2] += "walk" in freed
+            if cycle == hand_out and not through_floor:
+                raise CaseError("%s: hand-out at a count of %d" % (label, count))
+            steps = freed + ["decision"] if count >= limit else ["decision"] + freed
+        for kind in steps:
+            if kind == "decision":
+                handshake, packet, _ = decided[0]
+                outcome, _ = w.meta(gap=handshake - previous - 1, force=True, **packet)
+                previous = handshake
+                refused = refused or outcome == "refused_seg"
+            elif kind == "read":
+                w.free_timed(readout)
+            elif w.model.reclaim_step() != number:
+                raise CaseError("%s: victim not taken" % label)
+    if not refused:
+        raise CaseError("%s: no packet refused" % label)
+    if read_free is not None:
+        w.op(OP_WAIT_READ, a1=readout)
+    w.quiet()
+    w.op(OP_REPORT, flags=REPORT_FLOOR_FREE, a1=1, a2=hits[0], a3=hits[1], a4=hits[2])
+    w.write(ADDR_THRESH, 0xFF00)
+    w.drain(read=False)
+    for record in range(trial_first, len(w.records)):
+        if record not in held and record not in w.read_done:
+            w.read(record)
+    w.quiet()
+    w.check_counters()
+    return hits
+
+
+def floor_free_timing(w):
+    """The reserve floor against the frees of the free list: a continuing
+    packet at a count of 8, taken through the floor, whose hand-out passes on
+    the freed segments of its own cycle, with the walker's free, a readout's
+    free or both one cycle before, in and one cycle after the cycle of its
+    C2, and the packets behind it through the floor too."""
+    walk = TRIGGER_TO_WALK_FREE
+    trials = [(walk + step, None, 0) for step in (-1, 0, 1)]
+    trials += [(walk - 1, walk - 1, 0), (walk + 1, walk + 1, 0), (walk, walk, 0)]
+    trials += [(walk - 1, walk - 2, 0), (walk + 1, walk + 2, 0), (walk, walk - 1, 0),
+               (walk, walk + 1, 0)]
+    trials += [(walk, None, 1), (walk, walk, 1), (walk - 1, walk - 1, 1), (walk + 1, None, 1)]
+    w.restart()
+    w.write(ADDR_THRESH, 0xFF00)
+    held = []
+    while w.model.free_count() >= 40 + 16:
+        conn, call = w.new_key()
+        record, _ = w.message(conn, call, 4096, expect="admit|complete")
+        held.append(record)
+    w.quiet()
+    total = [0, 0, 0]
+    for hand_out, read_free, parked in trials:
+        w.op(OP_REPORT, flags=REPORT_FLOOR_FREE, a1=0)
+        hits = floor_free_trial(w, held, hand_out, read_free, parked)
+        total = [a + b for a, b in zip(total, hits)]
+    if not total[1] or not total[2]:
+        raise CaseError("floor free: %d hand-outs with a readout's free, %d with the walker's"
+                        % (total[1], total[2]))
+    w.mark("floor free: %d hand-outs with a free, %d with a readout's, %d with the walker's"
+           % tuple(total))
+    for record in held:
+        if record not in w.read_done:
+            w.read(record)
+    w.quiet()
+    w.check_counters()
+
+
 @case
 def pressure(w):
     """R2: thresholds 0, 1 and 240 with the buffer full of incomplete
@@ -1787,10 +2236,12 @@
     w.drain()
     w.check_counters()
 
+    floor_sections(w)
     threshold_sweep(w)
     lone_message(w)
     walk_under_readout(w)
     walk_free_timing(w)
+    floor_free_timing(w)
     w.restart()
 
     # nothing lost: every context and segment still usable
@@ -2185,6 +2636,8 @@
             credit_check(w, step % 16, credits)
             w.check_counters()
 
+    floor_reset_crossing(w, credits)
+
     for step in range(8):
         w.mark("count read %d" % step)
         w.op(OP_AHB_READ, flags=AHB_ALLOW_ERROR | AHB_NO_WAIT | AHB_NO_CHECK, a4=0x030, a5=0xFFFFFFFF)
@@ -2197,6 +2650,31 @@
         w.check_counters()
 
 
+def floor_reset_crossing(w, credits):
+    """Each reset alone and both together, at the minimum length, started 0 to
+    19 ns after a THRESH write whose settings transfer carries a floor, then
+    the floor and threshold in effect, taken at their admission boundary."""
+    rng = w.rng
+    for kind in ("rst_n", "hrst_n", "both"):
+        for step in range(20):
+            w.mark("floor %s step %d" % (kind, step))
+            value = 0xE4E6 if step % 2 == 0 else 0xE3E6
+            w.op(OP_AHB_WRITE, a4=ADDR_THRESH, a5=2, data=value)
+            w.model.write(ADDR_THRESH, value)
+            w.wait_ns(step * 1000 + rng.randint(0, 999))
+            core = kind != "hrst_n"
+            fabric = kind != "rst_n"
+            w.reset(core=core, fabric=fabric, length_ps=RESET_MIN_PS)
+            w.poll_ready()
+            if fabric:
+                w.write(ADDR_CREDITS, credits, sync=False)
+                w.write(ADDR_CTRL, 1, sync=False)
+            if core:
+                w.credit_load()
+            w.expect(ADDR_THRESH)
+            floor_boundary(w, w.model.floor, w.model.thresh_reg & 0xFF, write=False, restart=False)
+
+
 # transfers in sequence
 
 SETTINGS = (ADDR_CTRL, ADDR_THRESH, ADDR_CREDITS)
@@ -2475,9 +2953,9 @@
     w.write(ADDR_CTRL, 0xFFFFFFFE)
     w.expect(ADDR_CTRL, 0)
     w.write(ADDR_THRESH, 0x12345678)
-    w.expect(ADDR_THRESH, 0x0000FF78)
+    w.expect(ADDR_THRESH, 0x00005678)
     w.write(ADDR_THRESH, 0x00000010)
-    w.expect(ADDR_THRESH, 0x0000FF10)
+    w.expect(ADDR_THRESH, 0x00000010)
     w.write(ADDR_THRESH, 0xFFFFFFFF)
     w.expect(ADDR_THRESH, 0x0000FFFF)
     w.write(ADDR_CREDITS, 0xFFFFFFF7)
@@ -2494,7 +2972,7 @@
     w.expect(ADDR_CREDITS + 1, 5)
     w.expect(ADDR_CREDITS, 5)
     w.write(ADDR_THRESH, 0x20, size=0)
-    w.expect(ADDR_THRESH, 0xFF20)
+    w.expect(ADDR_THRESH, 0x0020)
     w.write(ADDR_THRESH, 0x0000FF10, size=1)
     w.expect(ADDR_THRESH, RESET_THRESH)
 
diff --git a/model/rrb_model.py b/model/rrb_model.py
--- a/model/rrb_model.py
+++ b/model/rrb_model.py
@@ -194,7 +194,7 @@
         if addr == ADDR_CTRL:
             self.ctrl_reg = data & 1
         elif addr == ADDR_THRESH:
-            self.thresh_reg = 0xFF00 | (data & 0xFF)
+            self.thresh_reg = data & 0xFFFF
         elif addr == ADDR_CREDITS:
             self.credits_reg = data & 0xF
         elif ADDR_STEER <= addr < ADDR_STEER + 0x400 and addr % 4 == 0:
@@ -221,6 +221,10 @@
     def threshold(self):
         return min(self.thresh_reg & 0xFF, self.threshold_max)
 
+    @property
+    def floor(self):
+        return self.thresh_reg >> 8 & 0xFF
+
     # free list
 
     def free_count(self):
@@ -316,6 +320,7 @@
         msg_len = fields["msg_len"]
         count = packet_count(msg_len)
         admit_level = max(self.threshold, 1)
+        continue_level = max(min(self.floor, self.threshold), 1) if self.floor else admit_level
 
         if index >= count or fields["pay_len"] != packet_length(msg_len, index):
             self.counters["malformed"] += 1
@@ -330,7 +335,7 @@
             if context.complete or context.bitmap >> index & 1:
                 self.counters["duplicate"] += 1
                 return "duplicate", None
-            if self.free_count() < admit_level:
+            if self.free_count() < continue_level:
                 self.counters["refused_seg"] += 1
                 self.refused_flag = True
                 return "refused_seg", None
