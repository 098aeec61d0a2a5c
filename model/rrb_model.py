"""Message-level reference model of the reassembly block.

The model follows packets, readouts and reclaims in the order in which they
reach the decision stage.  It has no notion of cycles: a reclaim happens when
the caller says so (settle or reclaim_step), so a test that depends on where a
reclaim slot falls runs the model once for each possible position.
"""

from collections import deque
import copy

SEGMENTS = 256
CONTEXTS = 256
SETS = 128
SEGMENT_BYTES = 256
BEAT_BYTES = 32
THRESHOLD_MAX = 232
CQ_DEPTH = 5
EPOCH_ALLOCATIONS = 64
WORD_ENTRIES = 8

ADDR_CTRL = 0x000
ADDR_THRESH = 0x004
ADDR_CREDITS = 0x008
ADDR_STATUS = 0x00C
ADDR_STEER = 0x400

COUNTERS = (
    ("refused_set", 0x010),
    ("refused_seg", 0x014),
    ("duplicate", 0x018),
    ("malformed", 0x01C),
    ("reclaim", 0x020),
    ("len_mismatch", 0x024),
    ("credit_error", 0x028),
    ("read_error", 0x02C),
    ("completed", 0x030),
)

RESET_THRESH = 0x0000FF10
RESET_CREDITS = 4


# fields and hashes

def pack_meta(conn, call, index, pay_len, msg_len, tag=0):
    assert 0 <= conn < 1 << 24 and 0 <= call < 1 << 32
    assert 0 <= index < 16 and 1 <= pay_len <= 256 and 1 <= msg_len <= 4096
    assert 0 <= tag < 1 << 47
    return (conn | call << 24 | index << 56 | (pay_len - 1) << 60
            | (msg_len - 1) << 69 | tag << 81)


def unpack_meta(word):
    return {
        "conn": word & 0xFFFFFF,
        "call": (word >> 24) & 0xFFFFFFFF,
        "key": word & ((1 << 56) - 1),
        "index": (word >> 56) & 0xF,
        "pay_len": ((word >> 60) & 0xFF) + 1,
        "msg_len": ((word >> 69) & 0xFFF) + 1,
        "tag": word >> 81,
    }


def set_index(key):
    value = 0
    for slice_number in range(8):
        value ^= (key >> (7 * slice_number)) & 0x7F
    return value


def steer_index(conn):
    return (conn ^ (conn >> 8) ^ (conn >> 16)) & 0xFF


def packet_count(msg_len):
    return ((msg_len - 1) >> 8) + 1


def packet_length(msg_len, index):
    count = packet_count(msg_len)
    if index < count - 1:
        return SEGMENT_BYTES
    return msg_len - SEGMENT_BYTES * (count - 1)


def beat_count(length):
    return (length + BEAT_BYTES - 1) // BEAT_BYTES


def descriptor(ctx, gen, tail, msg_len, conn):
    return (ctx | gen << 8 | tail << 10 | (msg_len - 1) << 18 | conn << 30)


def handle_fields(handle):
    return {
        "ctx": handle & 0xFF,
        "gen": (handle >> 8) & 0x3,
        "tail": (handle >> 10) & 0xFF,
        "msg_len": ((handle >> 18) & 0xFFF) + 1,
    }


class Context:
    __slots__ = ("valid", "complete", "gen", "epoch", "bitmap", "byte_count",
                 "msg_len", "tail", "key", "chain")

    def __init__(self):
        self.valid = False
        self.complete = False
        self.gen = 0
        self.epoch = 0
        self.bitmap = 0
        self.byte_count = 0
        self.msg_len = 0
        self.tail = 0
        self.key = None
        self.chain = []


class Completion:
    """One expected descriptor and the readout that follows it."""

    def __init__(self, ctx, gen, tail, msg_len, conn, key, core, chain, last_send):
        self.ctx = ctx
        self.gen = gen
        self.tail = tail
        self.msg_len = msg_len
        self.conn = conn
        self.key = key
        self.core = core
        self.chain = chain
        self.last_send = last_send

    @property
    def desc(self):
        return descriptor(self.ctx, self.gen, self.tail, self.msg_len, self.conn)

    @property
    def handle(self):
        return self.desc & ((1 << 30) - 1)

    def stream(self):
        """Readout beats: (offset, bytes, send, beat, last)."""
        beats = []
        count = packet_count(self.msg_len)
        for index, send in reversed(self.chain):
            length = packet_length(self.msg_len, index)
            for beat in range(beat_count(length)):
                beats.append((SEGMENT_BYTES * index + BEAT_BYTES * beat,
                              min(BEAT_BYTES, length - BEAT_BYTES * beat),
                              send, beat, False))
        offset, size, send, beat, _ = beats[-1]
        beats[-1] = (offset, size, send, beat, True)
        assert len(self.chain) == count
        return beats


class Model:
    # the specification's bound on the threshold, and whether a refusal for
    # lack of a segment is kept while no message is incomplete
    threshold_max = THRESHOLD_MAX
    keep_idle_refusal = False

    def __init__(self):
        self.thresh_reg = RESET_THRESH
        self.credits_reg = RESET_CREDITS
        self.ctrl_reg = 0
        self.steer = [None] * 256
        self.reset_core()

    # resets and registers

    def reset_core(self):
        self.ctx = [Context() for _ in range(CONTEXTS)]
        self.avail = deque(range(SEGMENTS))
        self.partial = []
        self.refused_flag = False
        self.pending_r10 = None
        self.refused_sets = set()
        self.epoch = 0
        self.allocations = 0
        self.epoch_count = [0, 0, 0, 0]
        self.counters = {name: 0 for name, _ in COUNTERS}
        self.owner = {}

    def reset_fabric(self):
        self.thresh_reg = RESET_THRESH
        self.credits_reg = RESET_CREDITS
        self.ctrl_reg = 0

    def write(self, addr, data):
        if addr == ADDR_CTRL:
            self.ctrl_reg = data & 1
        elif addr == ADDR_THRESH:
            self.thresh_reg = 0xFF00 | (data & 0xFF)
        elif addr == ADDR_CREDITS:
            self.credits_reg = data & 0xF
        elif ADDR_STEER <= addr < ADDR_STEER + 0x400 and addr % 4 == 0:
            self.steer[(addr - ADDR_STEER) >> 2] = data & 0xF

    def read(self, addr):
        """Expected read data, or None where the value is not fixed."""
        if addr == ADDR_CTRL:
            return self.ctrl_reg
        if addr == ADDR_THRESH:
            return self.thresh_reg
        if addr == ADDR_CREDITS:
            return self.credits_reg
        if addr == ADDR_STATUS:
            return 3
        for name, counter_addr in COUNTERS:
            if addr == counter_addr:
                return self.counters[name]
        if ADDR_STEER <= addr < ADDR_STEER + 0x400:
            return self.steer[(addr - ADDR_STEER) >> 2]
        return 0

    @property
    def threshold(self):
        return min(self.thresh_reg & 0xFF, self.threshold_max)

    # free list

    def free_count(self):
        return len(self.avail)

    def take_segment(self):
        segment = self.avail.popleft()
        self._move_partial()
        return segment

    def free_segment(self, segment):
        assert segment not in self.avail and segment not in self.partial
        self.partial.append(segment)
        if len(self.partial) == WORD_ENTRIES:
            self.avail.extend(self.partial)
            self.partial = []
        self._move_partial()

    def _move_partial(self):
        # after every free and every hand-out, a count below one word takes
        # the part-filled word
        if len(self.avail) < WORD_ENTRIES and self.partial:
            self.avail.extend(self.partial)
            self.partial = []

    def segments_in_use(self):
        return SEGMENTS - len(self.avail) - len(self.partial)

    # contexts

    def find(self, key):
        set_number = set_index(key)
        for way in (0, 1):
            number = way << 7 | set_number
            context = self.ctx[number]
            if context.valid and context.key == key:
                return number
        return None

    def epoch_order(self):
        return [(self.epoch + step) % 4 for step in (1, 2, 3, 4)]

    def incomplete(self):
        return [n for n, c in enumerate(self.ctx) if c.valid and not c.complete]

    def select_victim(self):
        order = self.epoch_order()
        for epoch in order:
            if self.epoch_count[epoch]:
                for number, context in enumerate(self.ctx):
                    if context.valid and not context.complete and context.epoch == epoch:
                        return number
                raise AssertionError("epoch count without a context")
        return None

    def _allocate(self, way, set_number, key, msg_len):
        number = way << 7 | set_number
        context = self.ctx[number]
        context.valid = True
        context.complete = False
        context.epoch = self.epoch
        context.bitmap = 0
        context.byte_count = 0
        context.msg_len = msg_len
        context.tail = 0
        context.key = key
        context.chain = []
        self.epoch_count[self.epoch] += 1
        self.allocations += 1
        self.refused_sets.discard(set_number)
        # the 64th allocation is made in the old epoch; the next epoch, the
        # oldest, joins the one after it
        if self.allocations % EPOCH_ALLOCATIONS == 0:
            following = (self.epoch + 1) % 4
            merged = (self.epoch + 2) % 4
            for context in self.ctx:
                if context.epoch == following and context is not self.ctx[number]:
                    context.epoch = merged
            self.epoch_count[merged] += self.epoch_count[following]
            self.epoch_count[following] = 0
            self.epoch = following
        return number

    def _release(self, number):
        context = self.ctx[number]
        context.valid = False
        context.gen = (context.gen + 1) % 4

    # packets

    def packet(self, word, send):
        """Apply one metadata word; returns (outcome, completion or None)."""
        fields = unpack_meta(word)
        key = fields["key"]
        index = fields["index"]
        msg_len = fields["msg_len"]
        count = packet_count(msg_len)
        admit_level = max(self.threshold, 1)

        if index >= count or fields["pay_len"] != packet_length(msg_len, index):
            self.counters["malformed"] += 1
            return "malformed", None

        number = self.find(key)
        if number is not None:
            context = self.ctx[number]
            if context.msg_len != msg_len:
                self.counters["malformed"] += 1
                return "malformed", None
            if context.complete or context.bitmap >> index & 1:
                self.counters["duplicate"] += 1
                return "duplicate", None
            if self.free_count() < admit_level:
                self.counters["refused_seg"] += 1
                self.refused_flag = True
                return "refused_seg", None
            return self._admit(number, fields, send)

        set_number = set_index(key)
        way0 = self.ctx[set_number]
        way1 = self.ctx[128 | set_number]
        if way0.valid and way1.valid:
            self.counters["refused_set"] += 1
            repeat = set_number in self.refused_sets
            self.refused_sets.add(set_number)
            older = self._older_way(set_number)
            context = self.ctx[older]
            if (self.pending_r10 is None and not context.complete
                    and (context.epoch != self.epoch or repeat)):
                self.pending_r10 = (set_number, repeat)
            return "refused_set", None
        if self.free_count() < admit_level:
            self.counters["refused_seg"] += 1
            self.refused_flag = True
            self._drop_idle_refusal()
            return "refused_seg", None
        way = 0 if not way0.valid else 1
        number = self._allocate(way, set_number, key, msg_len)
        return self._admit(number, fields, send)

    def _older_way(self, set_number):
        order = self.epoch_order()
        rank0 = order.index(self.ctx[set_number].epoch)
        rank1 = order.index(self.ctx[128 | set_number].epoch)
        return set_number if rank0 <= rank1 else 128 | set_number

    def _admit(self, number, fields, send):
        context = self.ctx[number]
        segment = self.take_segment()
        self.owner[segment] = (number, send)
        context.bitmap |= 1 << fields["index"]
        context.byte_count += fields["pay_len"]
        context.tail = segment
        context.chain.append((fields["index"], send, segment))
        if context.bitmap != (1 << packet_count(context.msg_len)) - 1:
            return "admit", None
        context.complete = True
        self.epoch_count[context.epoch] -= 1
        self.counters["completed"] += 1
        self._drop_idle_refusal()
        core = self.steer[steer_index(fields["conn"])]
        if core is None:
            raise ValueError("steering entry %d used before it was written"
                             % steer_index(fields["conn"]))
        completion = Completion(number, context.gen, segment, context.msg_len,
                                fields["conn"], context.key, core,
                                [(index, sent) for index, sent, _ in context.chain],
                                send)
        return "complete", completion

    # readout

    def readout(self, handle):
        """Returns the list of freed segments, or None for an error beat."""
        fields = handle_fields(handle)
        context = self.ctx[fields["ctx"]]
        if not (context.valid and context.complete and context.gen == fields["gen"]):
            self.counters["read_error"] += 1
            return None
        freed = [segment for _, _, segment in reversed(context.chain)]
        for segment in freed:
            del self.owner[segment]
            self.free_segment(segment)
        self._release(fields["ctx"])
        return freed

    # reclaim

    def reclaim_wanted(self):
        if self.pending_r10 is not None:
            return True
        pressure = self.free_count() < self.threshold or self.refused_flag
        return pressure and bool(self.incomplete())

    def reclaim_step(self):
        """Run the next reclaim if one would start; returns its victim, -1
        for a cancelled one, or None when none starts."""
        self._drop_idle_refusal()
        victim = self.select()
        if victim is None:
            return None
        self.refused_flag = False
        if victim[0] is None:
            return -1
        return self._reclaim(*victim)

    def _drop_idle_refusal(self):
        if not self.keep_idle_refusal and self.refused_flag and not self.incomplete():
            self.refused_flag = False

    def select(self):
        """Victim of the next reclaim: (number, generation), (None, None) for a
        set-full request that finds no victim, or None when no reclaim starts."""
        if self.pending_r10 is not None:
            set_number, repeat = self.pending_r10
            self.pending_r10 = None
            older = self._older_way(set_number)
            context = self.ctx[older]
            if (context.valid and not context.complete
                    and (context.epoch != self.epoch or repeat)):
                return older, context.gen
            return None, None
        if not ((self.free_count() < self.threshold or self.refused_flag)
                and self.incomplete()):
            return None
        number = self.select_victim()
        return number, self.ctx[number].gen

    def _reclaim(self, number, gen):
        context = self.ctx[number]
        if not context.valid or context.complete or context.gen != gen:
            return -1
        self.epoch_count[context.epoch] -= 1
        self.counters["reclaim"] += 1
        self._release(number)
        for _, _, segment in reversed(context.chain):
            del self.owner[segment]
            self.free_segment(segment)
        return number

    def settle(self):
        victims = []
        while True:
            victim = self.reclaim_step()
            if victim is None:
                return victims
            victims.append(victim)
            if len(victims) > 4 * CONTEXTS:
                raise AssertionError("reclaim does not converge")

    def clone(self):
        return copy.deepcopy(self)
