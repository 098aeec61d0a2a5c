"""Builds one bench case: the operation list that the testbench executes and the
descriptors and readouts that it must see, both taken from the reference model."""

import random

from rrb_model import (
    ADDR_CREDITS, ADDR_CTRL, ADDR_STATUS, ADDR_STEER, ADDR_THRESH, COUNTERS,
    Model, pack_meta, packet_count, packet_length, set_index, steer_index,
)

# operation codes, shared with tb/rrb_tb_pkg.sv
OP_HEADER = 0xA5
OP_META = 0x01
OP_QUIET = 0x02
OP_WAIT = 0x03
OP_READ = 0x04
OP_READ_RAW = 0x05
OP_WAIT_READ = 0x06
OP_WAIT_DESC = 0x07
OP_AHB_WRITE = 0x08
OP_AHB_READ = 0x09
OP_RESET = 0x0A
OP_RACE = 0x0B
OP_ALT = 0x0C
OP_CREDIT_MODE = 0x0D
OP_CREDIT_PULSE = 0x0E
OP_CREDIT_LOAD = 0x0F
OP_DMA_MODE = 0x10
OP_PAY_MODE = 0x11
OP_FIGURES = 0x13
OP_LOSSY = 0x14
OP_EXPECT_READY = 0x15
OP_COUNT_ACCEPTED = 0x16
OP_NOT_RECEIVED = 0x17
OP_POLL = 0x18
OP_REPORT = 0x19
OP_WAIT_NS = 0x1A
OP_AHB_SYNC = 0x1B
OP_DMA_SYNC = 0x1C
OP_MARK = 0x1D
OP_META_SYNC = 0x1E
OP_END = 0x1F
OP_BUBBLES = 0x20
OP_EXPECT_RISE = 0x21
OP_AHB_AT = 0x22
OP_DMA_HOLD = 0x23
OP_AHB_MODE = 0x24
OP_AHB_OTHER = 0x25

# flags of OP_META
META_MEASURE_META = 0x02
META_MEASURE_PAY = 0x04
META_LATENCY = 0x08

# flags of AHB operations
AHB_ALLOW_ERROR = 0x01
AHB_EXPECT_ERROR = 0x02
AHB_NO_WAIT = 0x04
AHB_NO_CHECK = 0x08
AHB_WRITE_AT = 0x10
AHB_CANCEL = 0x20
AHB_AFTER_ERROR = 0x40
AHB_OVER_ERROR = 0x80

# wait-state classes of a core-side access, as the bench checks them
WAIT_IDLE = 1
WAIT_AFTER = 2
WAIT_SETTINGS = 3
WAIT_TWO = 4

# flags of OP_RESET
RESET_CORE = 0x01
RESET_FABRIC = 0x02

REPORT_REFUSAL = 1


class CaseError(Exception):
    pass


class CaseWriter:
    def __init__(self, name, seed, command):
        self.name = name
        self.command = command
        self.rng = random.Random(seed)
        self.model = Model()
        self.shadow = None
        self.ops = []
        self.records = []
        self.next_send = 1
        self.scope = (0, 0)
        self.lossy = False
        self.pending = []
        self.must_settle = False
        self.keys = set()
        self.steer_pool = []
        self.races = 0
        self.latency = False
        self.window = 0
        self.window_flags = 0
        self.skew = 6
        self.max_cycles = 400000
        self.reset_ns = 16.0
        self.auto_waits = 0
        self.read_done = set()
        self.steer_slots = 0

    # operation words

    def op(self, code, flags=0, a1=0, a2=0, a3=0, a4=0, a5=0, data=0):
        for value, width in ((flags, 8), (a1, 16), (a2, 16), (a3, 16), (a4, 32), (a5, 32),
                             (data, 128)):
            if not 0 <= value < 1 << width:
                raise CaseError("field out of range: %r" % (value,))
        word = (code << 248 | flags << 240 | a1 << 224 | a2 << 208 | a3 << 192
                | a4 << 160 | a5 << 128 | data)
        self.ops.append(word)

    # keys

    def new_key(self, set_number=None, steer=None, roomy=True):
        """A fresh key; without a set given, in a set with a free way unless
        roomy is False."""
        if steer is None:
            steer = self.rng.choice(self.steer_pool)
        if set_number is None and roomy:
            choices = [n for n in range(128)
                       if not (self.model.ctx[n].valid and self.model.ctx[128 | n].valid)]
            if choices:
                set_number = self.rng.choice(choices)
        while True:
            low = self.rng.getrandbits(16)
            conn = low | ((low & 0xFF) ^ (low >> 8) ^ steer) << 16
            call = self.rng.getrandbits(32)
            key = conn | call << 24
            if set_number is not None:
                call ^= (set_index(key) ^ set_number) << 25
                key = conn | call << 24
            if key not in self.keys:
                self.keys.add(key)
                assert steer_index(conn) == steer
                assert set_number is None or set_index(key) == set_number
                return conn, call

    # registers

    def write(self, addr, data, flags=0, size=2, sync=True, lost=False):
        """Bus write.  A settings write waits for the queued packets unless sync
        is False, and lets its transfer land; a lost write changes nothing."""
        settings = addr & 0xFFC in (ADDR_CTRL, ADDR_THRESH, ADDR_CREDITS) and sync
        if lost:
            self.op(OP_AHB_WRITE, flags=flags, a4=addr, a5=size, data=data)
            return
        if settings:
            # queued packets are decided under the old settings
            self.op(OP_META_SYNC, a1=8)
        self.op(OP_AHB_WRITE, flags=flags, a4=addr, a5=size, data=data)
        if settings:
            # the transfer to the core lands before the next packet
            self.op(OP_WAIT, a1=40)
        if not flags & AHB_EXPECT_ERROR:
            self._count_slot(addr)
            self.model.write(addr & 0xFFC, data)
            if self.shadow is not None:
                self.shadow.write(addr & 0xFFC, data)
            if self.model.reclaim_wanted():
                self.must_settle = True

    def expect(self, addr, value=None, mask=0xFFFFFFFF, flags=0):
        if value is None:
            value = self.model.read(addr)
        if value is None:
            raise CaseError("no fixed value at 0x%03x" % addr)
        if not flags & AHB_EXPECT_ERROR:
            self._count_slot(addr)
        self.op(OP_AHB_READ, flags=flags, a4=addr, a5=mask, data=value & mask)

    def _count_slot(self, addr):
        if ADDR_STEER <= addr & 0xFFC < ADDR_STEER + 0x400:
            self.steer_slots += 1

    def write_at(self, addr, data, edge, flags=0):
        """Bus write whose address phase is sampled at hclk edge `edge` after
        hrst_n rises; queued while the fabric is in reset.  At edges 1 and 2
        the fabric is still in reset, and the block holds the transfer with
        wait states until it can perform it."""
        self.op(OP_AHB_AT, flags=AHB_WRITE_AT | flags, a3=edge, a4=addr, a5=0xFFFFFFFF, data=data)
        if not flags & AHB_EXPECT_ERROR:
            self._count_slot(addr)
            self.model.write(addr & 0xFFC, data)

    def read_at(self, addr, edge, value=None, flags=0):
        """Bus read timed like write_at."""
        if value is None:
            value = self.model.read(addr)
        if not flags & AHB_EXPECT_ERROR:
            self._count_slot(addr)
        self.op(OP_AHB_AT, flags=flags, a3=edge, a4=addr, a5=0xFFFFFFFF, data=value)

    def transfer(self, write, addr, data=0, flags=0, gap=None, wait_class=0, mask=0xFFFFFFFF,
                 value=None):
        """Bus transfer queued without waiting, so that the next one can take
        its address phase in this one's data phase.  gap is the number of
        IDLE cycles ahead of its address phase (None: drawn by the bench).  A
        write that is cancelled or answered with ERROR changes nothing."""
        a1 = 0 if gap is None else gap + 1
        flags |= AHB_NO_WAIT
        performed = not flags & (AHB_EXPECT_ERROR | AHB_CANCEL)
        if write:
            self.op(OP_AHB_WRITE, flags=flags, a1=a1, a2=wait_class, a4=addr, a5=2, data=data)
            if performed:
                self._count_slot(addr)
                self.model.write(addr & 0xFFC, data)
                if self.model.reclaim_wanted():
                    self.must_settle = True
        else:
            if value is None:
                value = self.model.read(addr & 0xFFC) if performed else 0
            if value is None:
                raise CaseError("no fixed value at 0x%03x" % addr)
            if performed:
                self._count_slot(addr)
            self.op(OP_AHB_READ, flags=flags, a1=a1, a2=wait_class, a4=addr, a5=mask,
                    data=value & mask)

    def other(self, write, addr, data=0, gap=None, waits=None):
        """Transfer to the second subordinate (ahb_hsel low), queued without
        waiting; waits None is drawn by the bench."""
        self.op(OP_AHB_OTHER, flags=int(write) | AHB_NO_WAIT, a1=0 if gap is None else gap + 1,
                a2=0 if waits is None else waits + 1, a4=addr, data=data)

    def bus_sync(self):
        self.op(OP_AHB_SYNC)

    def bus_mode(self, zero_percent=50, gap_max=3, other_percent=0, other_waits=4):
        """Draws of the bench's manager: IDLE gaps, and transfers of the second
        subordinate ahead of queued ones with a drawn gap."""
        self.op(OP_AHB_MODE, a1=zero_percent, a2=gap_max, a3=other_percent, a4=other_waits)

    def poll_ready(self, tries=400):
        self.op(OP_POLL, a1=tries, a4=ADDR_STATUS, a5=3, data=3)

    def steer(self, index, core):
        self.write(ADDR_STEER + 4 * index, core)
        if index not in self.steer_pool:
            self.steer_pool.append(index)

    def check_counters(self):
        self.sync_reads()
        for name, addr in COUNTERS:
            self.expect(addr, self.model.counters[name])

    def init(self, thresh=None, credits=None, steering=None):
        """Software start-up after both resets: steering, settings, enable."""
        self.poll_ready()
        for index, core in (steering or {}).items():
            self.steer(index, core)
        if credits is not None:
            self.write(ADDR_CREDITS, credits)
        if thresh is not None:
            self.write(ADDR_THRESH, thresh)
        self.write(ADDR_CTRL, 1)
        self.credit_load()

    def credit_load(self):
        self.op(OP_CREDIT_LOAD, a1=self.model.credits_reg)

    # agents

    def credit_mode(self, withhold_mask=0, delay=2):
        self.op(OP_CREDIT_MODE, a1=withhold_mask, a2=delay)

    def credit_pulse(self, mask):
        self.op(OP_CREDIT_PULSE, a1=mask)

    def dma_mode(self, percent):
        self.op(OP_DMA_MODE, a1=percent)

    def pay_mode(self, percent):
        self.op(OP_PAY_MODE, a1=percent)

    def wait(self, cycles):
        self.op(OP_WAIT, a1=cycles)

    def wait_ns(self, picoseconds):
        self.op(OP_WAIT_NS, a4=int(picoseconds))

    # packets

    def meta(self, conn, call, index, msg_len, pay_len=None, skew=None, gap=0,
             last_mode=0, last_beat=0, expect=None, flags=0, apply=True, force=False):
        if pay_len is None:
            pay_len = packet_length(msg_len, index)
        key = conn | call << 24
        if apply:
            self._guard(key, force)
        send = self.next_send
        self.next_send += 1
        if send >= 1 << 16:
            raise CaseError("too many packets")
        word = pack_meta(conn, call, index, pay_len, msg_len, tag=send)
        if skew is None:
            skew = self.skew
        flags |= self.window_flags
        if self.latency:
            flags |= META_LATENCY
        self.op(OP_META, flags=flags, a1=skew, a2=gap, a3=last_mode,
                a4=last_beat | self.window << 16, data=word)
        if not apply:
            return word, send
        outcome, record = self._apply(word, send, last_mode)
        if expect is not None and outcome not in expect.split("|"):
            raise CaseError("%s: packet %d of %06x:%08x gave %s, scenario wants %s"
                            % (self.name, index, conn, call, outcome, expect))
        if self.model.reclaim_wanted():
            self.must_settle = True
        return outcome, record

    def _apply(self, word, send, last_mode=0):
        outcome, completion = self.model.packet(word, send)
        if last_mode:
            self.model.counters["len_mismatch"] += 1
        if self.shadow is not None:
            shadow_outcome, shadow_completion = self.shadow.packet(word, send)
            if last_mode:
                self.shadow.counters["len_mismatch"] += 1
            same = shadow_outcome == outcome and (
                completion is None or completion.desc == shadow_completion.desc)
            if not same:
                raise CaseError("%s: outcome of send %d depends on the timing of a readout "
                                "(%s against %s)" % (self.name, send, outcome, shadow_outcome))
        record = None
        if completion is not None:
            record = self._record(completion)
        return outcome, record

    def _guard(self, key, force=False):
        if self.must_settle and not force:
            raise CaseError("%s: a reclaim is pending, the scenario must settle first" % self.name)
        for record, set_number, _ in list(self.pending):
            if set_number == set_index(key):
                self.wait_read(record)
                self.auto_waits += 1

    def _record(self, completion):
        number = len(self.records)
        self.records.append({
            "desc": completion.desc,
            "core": completion.core,
            "chain": list(reversed(completion.chain)),
            "last_send": completion.last_send,
            "race": self.scope[0],
            "alt": self.scope[1],
            "latency": self.latency,
            "lossy": self.lossy,
            "handle": completion.handle,
            "set": completion.ctx & 0x7F,
            "segments": len(completion.chain),
            "key": completion.key,
            "msg_len": completion.msg_len,
        })
        return number

    def message(self, conn, call, msg_len, order=None, expect=None, **options):
        count = packet_count(msg_len)
        if order is None:
            order = list(range(count))
        record = None
        outcomes = []
        for index in order:
            outcome, done = self.meta(conn, call, index, msg_len, expect=expect, **options)
            outcomes.append(outcome)
            if done is not None:
                record = done
        return record, outcomes

    # readout

    def read(self, record):
        """Readout of a record.  The model frees at once; the shadow model keeps
        the state in which the readout has not happened yet, until wait_read."""
        entry = self.records[record]
        self.op(OP_READ, a1=record)
        self.read_done.add(record)
        if self.shadow is None:
            self.shadow = self.model.clone()
        if self.model.readout(entry["handle"]) is None:
            raise CaseError("%s: record %d cannot be read now" % (self.name, record))
        self.pending.append((record, entry["set"], entry["segments"]))

    def wait_read(self, record):
        self.op(OP_WAIT_READ, a1=record)
        # readouts finish in order
        while self.pending:
            done, _, _ = self.pending.pop(0)
            if self.shadow.readout(self.records[done]["handle"]) is None:
                raise CaseError("%s: shadow cannot read record %d" % (self.name, done))
            if done == record:
                break
        if not self.pending:
            self.shadow = None

    def sync_reads(self):
        if self.pending:
            self.wait_read(self.pending[-1][0])

    def read_held(self, record, delay, slots, free_before):
        """Readout whose last beat the bench holds until `delay` cycles after
        the handshake of the first of `slots`.  The slots are metadata words
        (dicts of meta() arguments) sent once the last beat is offered; the
        context is freed in the model before slot `free_before`, as the
        slot timing fixes it.  Returns the outcome of each slot."""
        self.sync_reads()
        self.op(OP_READ, a1=record)
        self.read_done.add(record)
        self.op(OP_DMA_HOLD, a1=2, a2=delay, a3=0)
        outcomes = []
        for number, slot in enumerate(slots):
            if number == free_before:
                self.free_timed(record)
            outcomes.append(self.meta(**slot))
        if free_before >= len(slots):
            self.free_timed(record)
        self.op(OP_WAIT_READ, a1=record)
        return outcomes

    def free_timed(self, record):
        """The model's free of a readout sent with read_timed or read_held."""
        if self.model.readout(self.records[record]["handle"]) is None:
            raise CaseError("%s: held readout cannot be read" % self.name)

    def hold_request(self, delay):
        """The next readout request is sent exactly `delay` cycles after the
        handshake of the next metadata word."""
        self.op(OP_DMA_HOLD, a1=1, a2=delay, a3=0)

    def read_timed(self, record):
        """Readout whose timing the case fixes with hold_request; the case
        calls free_timed where the free falls among its packets."""
        self.sync_reads()
        self.op(OP_READ, a1=record)
        self.read_done.add(record)

    def read_raw(self, handle):
        if self.model.readout(handle) is not None:
            raise CaseError("%s: raw handle %08x would stream" % (self.name, handle))
        if self.shadow is not None and self.shadow.readout(handle) is not None:
            raise CaseError("%s: raw handle %08x would stream" % (self.name, handle))
        self.op(OP_READ_RAW, data=handle)
        # later packets may change the context, so the request goes first
        self.op(OP_DMA_SYNC)

    def bubbles_start(self):
        """Counts the cycles with ing_meta_ready low from here; the case must
        send no metadata until bubbles_check."""
        self.op(OP_BUBBLES, a1=0)
        return self.steer_slots

    def bubbles_check(self, steer_before, victims):
        """Every reclaim and every steering access takes a slot of its own, one
        cycle with ing_meta_ready low.  A set-full request without a victim
        (-1) takes none."""
        slots = self.steer_slots - steer_before + sum(1 for v in victims if v >= 0)
        self.op(OP_BUBBLES, a1=1, a2=slots)
        return slots

    def expect_rise(self, meta_edge=0, request_edge=0):
        """clk edge after rst_n rises at which ing_meta_ready and dma_req_ready
        are first high (0: not checked)."""
        self.op(OP_EXPECT_RISE, a1=meta_edge, a2=request_edge)

    def mark(self, label):
        text = label.encode()
        text = text.ljust(max(16, -(-len(text) // 16) * 16), b" ")
        parts = [text[start:start + 16] for start in range(0, len(text), 16)]
        for number, part in enumerate(parts):
            more = int(number < len(parts) - 1)
            self.op(OP_MARK, flags=more, data=int.from_bytes(part, "big"))

    def wait_desc(self, record):
        self.op(OP_WAIT_DESC, a1=record)

    def not_received(self, record, cycles):
        self.op(OP_NOT_RECEIVED, a1=record, a2=cycles)

    # settling and reclaims

    def quiet(self, extra=60, per_victim=120):
        self.sync_reads()
        victims = self.model.settle()
        extra += per_victim * len(victims)
        self.must_settle = False
        self.op(OP_QUIET, a1=min(extra, 60000), a4=len(self.records))
        return victims

    # races

    def race(self, trigger, window, suffix):
        """Trigger packet, then a window of packets sent back to back; the reclaim
        that the trigger requests falls somewhere in the window.  suffix(j) is
        called once for each position j with the model after that case, and must
        end in a core reset."""
        self.sync_reads()
        if self.must_settle:
            raise CaseError("%s: settle before a race" % self.name)
        self.races += 1
        race_id = self.races
        self.op(OP_RACE, a1=race_id, a2=len(window))
        sends = [self.meta(apply=False, **trigger)]
        for packet in window:
            sends.append(self.meta(apply=False, gap=0, **packet))
        base = self.model
        base_read_done = set(self.read_done)
        saved_ops = self.ops
        for position in range(len(window) + 1):
            self.model = base.clone()
            self.read_done = set(base_read_done)
            self.scope = (race_id, position)
            self.ops = []
            self.must_settle = False
            word, send = sends[0]
            self._apply(word, send)
            if not self.model.reclaim_wanted():
                raise CaseError("%s: the race trigger requests no reclaim" % self.name)
            victim = self.model.select()
            for word, send in sends[1:position + 1]:
                self._apply(word, send)
            self.model.refused_flag = False
            if victim[0] is not None:
                self.model._reclaim(*victim)
            for word, send in sends[position + 1:]:
                self._apply(word, send)
            self.must_settle = self.model.reclaim_wanted()
            suffix(position)
            block = self.ops
            self.ops = saved_ops
            self.op(OP_ALT, a1=race_id, a2=position, a3=len(block))
            self.ops.extend(block)
            saved_ops = self.ops
        self.scope = (0, 0)

    # resets

    def reset(self, core=True, fabric=False, length_ps=16000, phase_ps=0):
        flags = (RESET_CORE if core else 0) | (RESET_FABRIC if fabric else 0)
        if phase_ps:
            self.wait_ns(phase_ps)
        self.op(OP_RESET, flags=flags, a1=0, a4=len(self.records))
        self.wait_ns(length_ps)
        self.op(OP_RESET, flags=flags, a1=1)
        self.pending = []
        self.shadow = None
        self.must_settle = False
        if core:
            self.model.reset_core()
        if fabric:
            self.model.reset_fabric()
        self.lossy = False

    def reset_edge(self, core=False, fabric=False, release=False):
        """One edge of a reset, for checks while it is held."""
        flags = (RESET_CORE if core else 0) | (RESET_FABRIC if fabric else 0)
        self.op(OP_RESET, flags=flags, a1=int(release), a4=len(self.records))
        if not release:
            self.pending = []
            self.shadow = None
            self.must_settle = False
            if core:
                self.model.reset_core()
            if fabric:
                self.model.reset_fabric()
            self.lossy = False

    def restart(self, phase_ps=0, length_ps=16000):
        """Core reset alone; the registers are sent again and the credits reload."""
        self.reset(core=True, length_ps=length_ps, phase_ps=phase_ps)
        self.poll_ready()
        self.credit_load()

    def set_lossy(self):
        self.lossy = True
        self.op(OP_LOSSY, a1=1)

    # measurement

    def figures(self, as_notes=False):
        self.op(OP_FIGURES, a1=int(as_notes))

    # model-driven clean-up

    def drain(self, read=True):
        """Completes every incomplete message and reads every complete one."""
        self.quiet()
        for _ in range(4):
            open_contexts = [(n, c) for n, c in enumerate(self.model.ctx)
                             if c.valid and not c.complete]
            if not open_contexts:
                break
            for number, context in open_contexts:
                if not (context.valid and not context.complete):
                    continue
                conn = context.key & 0xFFFFFF
                call = context.key >> 24
                missing = [i for i in range(packet_count(context.msg_len))
                           if not context.bitmap >> i & 1]
                for index in missing:
                    self.meta(conn, call, index, context.msg_len)
                    if self.must_settle:
                        self.quiet()
            self.quiet()
        if read:
            self.read_all()

    def read_all(self):
        for number, entry in enumerate(self.records):
            if number in self.read_done or entry["race"] not in (0, self.scope[0]):
                continue
            if entry["race"] and entry["alt"] != self.scope[1]:
                continue
            context = self.model.ctx[entry["desc"] & 0xFF]
            if (context.valid and context.complete
                    and context.gen == (entry["desc"] >> 8) & 3
                    and context.tail == (entry["desc"] >> 10) & 0xFF):
                self.read(number)
        self.quiet()

    def capacity_sweep(self):
        """Fills every context and every segment with single-beat messages and
        reads them back; a lost segment or context makes one of them fail."""
        self.drain()
        if self.model.segments_in_use() or any(c.valid for c in self.model.ctx):
            raise CaseError("%s: capacity sweep needs an empty block" % self.name)
        saved = self.model.thresh_reg
        self.write(ADDR_THRESH, 0xFF01)
        self.quiet()
        records = []
        for set_number in range(128):
            for _ in range(2):
                conn, call = self.new_key(set_number)
                record, _ = self.message(conn, call, 32, expect="complete")
                records.append(record)
        self.quiet()
        for record in records:
            self.read(record)
        self.quiet()
        self.write(ADDR_THRESH, saved)
        self.quiet()

    def count_probe(self, steer=None):
        """Checks the block's free count against the model: one packet under a
        threshold of count+1 is refused, the same packet under count is taken."""
        held = []
        while self.model.free_count() > self.model.threshold_max - 4:
            conn, call = self.new_key()
            record, _ = self.message(conn, call, 4096, expect="admit|complete")
            held.append(record)
        self.quiet()
        count = self.model.free_count()
        if self.model.incomplete():
            raise CaseError("%s: count probe needs complete messages only" % self.name)
        saved = self.model.thresh_reg
        conn, call = self.new_key()
        self.write(ADDR_THRESH, 0xFF00 | (count + 1))
        self.meta(conn, call, 0, 32, expect="refused_seg")
        self.write(ADDR_THRESH, 0xFF00 | count)
        record, _ = self.message(conn, call, 32, expect="complete")
        held.append(record)
        self.write(ADDR_THRESH, saved)
        self.quiet()
        for number in held:
            self.read(number)
        self.quiet()

    # output

    def finish(self):
        self.op(OP_END)

    def write_files(self, directory):
        header = (OP_HEADER << 248 | len(self.ops) << 160 | len(self.records) << 128
                  | int(self.reset_ns * 10) << 224 | self.max_cycles)
        lines = ["// generated by %s; do not edit" % self.command,
                 "// case %s: %d operations, %d descriptors" % (self.name, len(self.ops),
                                                                len(self.records))]
        lines.append("%064x" % header)
        lines.extend("%064x" % word for word in self.ops)
        with open("%s/%s.ops.hex" % (directory, self.name), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        lines = ["// generated by %s; do not edit" % self.command,
                 "// case %s: expected descriptors and readouts" % self.name]
        for entry in self.records:
            lines.append("%0128x" % encode_record(entry))
        if not self.records:
            lines.append("%0128x" % 0)
        with open("%s/%s.rec.hex" % (directory, self.name), "w") as handle:
            handle.write("\n".join(lines) + "\n")


def encode_record(entry):
    word = entry["desc"] | entry["core"] << 64 | len(entry["chain"]) << 68
    word |= entry["last_send"] << 80 | entry["race"] << 96 | entry["alt"] << 104
    word |= int(entry["latency"]) << 112 | int(entry["lossy"]) << 113
    for position, (index, send) in enumerate(entry["chain"]):
        word |= (index << 16 | send) << (128 + 20 * position)
    return word
