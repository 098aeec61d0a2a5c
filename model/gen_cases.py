#!/usr/bin/env python3
"""Writes the testbench cases into tests/cases/ from the reference model.

    python3 model/gen_cases.py            all cases
    python3 model/gen_cases.py workload   one case
"""

import argparse
import copy
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from case_writer import (  # noqa: E402
    AHB_AFTER_ERROR, AHB_ALLOW_ERROR, AHB_CANCEL, AHB_EXPECT_ERROR, AHB_NO_CHECK, AHB_NO_WAIT,
    AHB_OVER_ERROR, META_MEASURE_META, META_MEASURE_PAY, OP_AHB_READ, OP_AHB_SYNC, OP_AHB_WRITE,
    OP_COUNT_ACCEPTED, OP_DMA_SYNC, OP_EXPECT_READY, OP_READ_RAW, OP_REPORT, OP_WAIT_READ,
    WAIT_AFTER, WAIT_IDLE, WAIT_SETTINGS, WAIT_TWO, CaseError, CaseWriter,
)
from rrb_model import (  # noqa: E402
    ADDR_CREDITS, ADDR_CTRL, ADDR_STATUS, ADDR_STEER, ADDR_THRESH, COUNTERS, CQ_DEPTH, RESET_THRESH,
    packet_count, packet_length, set_index, steer_index,
)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_DIR = os.path.join(ROOT, "tests", "cases")
COMMAND = "python3 model/gen_cases.py"

CASES = {}

# shortest reset: 13 clk cycles, which also covers 8 hclk cycles
RESET_MIN_PS = 16250

# clk edge after rst_n rises at which the readies are first high: two edges of
# the reset synchronizer, 32 fill writes, the fill-done flag and the ready register
READY_EDGE = 2 + 32 + 2


def case(function):
    CASES[function.__name__] = function
    return function


def full_beats_length(rng, count):
    """A message length of count packets whose last packet fills whole beats."""
    return 256 * (count - 1) + 32 * rng.randint(1, 8)


def rotation_steering():
    return {index: index for index in range(16)}


# readout requester and reserved bits

def dma_pipelined(w, percent, depth):
    """Readout requester with up to `depth` requests outstanding."""
    from case_writer import OP_DMA_MODE
    w.op(OP_DMA_MODE, a1=percent, a2=depth)


def ingress_quiet(w, extra=4):
    """Waits until every packet queued so far has been taken and every
    descriptor has come, while readouts go on."""
    from case_writer import OP_QUIET
    if w.model.reclaim_wanted():
        raise CaseError("%s: a reclaim is pending" % w.name)
    w.op(OP_QUIET, flags=1, a1=extra, a4=len(w.records))


def reserved_bit(w):
    """Sets the reserved bit 68 of the metadata word just queued.  The model
    decides the packet from the word without it."""
    from case_writer import OP_META
    if w.ops[-1] >> 248 != OP_META:
        raise CaseError("no metadata word to mark")
    w.ops[-1] |= 1 << 68


# sustained traffic

def sustained(w, windows, bus=None, notes=False):
    """Line-rate traffic in windows that alternate between two halves of the ID
    table.  A window uses each set for at most two messages, and its readouts
    start after its last metadata word, so no set ever holds three live
    messages and the way choice never depends on readout timing.  A window
    starts once the packets before it have been taken, and the readouts of
    the window before run on while its packets arrive."""
    rng = w.rng
    w.init(steering=rotation_steering())
    w.credit_mode(0, delay=2)
    dma_pipelined(w, 100, 16)
    w.skew = 8
    w.latency = True
    halves = [list(range(0, 128, 2)), list(range(1, 128, 2))]
    previous = {0: [], 1: []}
    core = 0
    for number in range(windows):
        half = number % 2
        if previous[half]:
            w.wait_read(previous[half][-1])
        if number >= 1:
            ingress_quiet(w)
        usage = {set_number: 0 for set_number in halves[half]}
        records = []
        w.window = number + 1
        waits_before = w.auto_waits

        def pick_set():
            choices = [s for s, used in usage.items() if used < 2]
            chosen = rng.choice(choices)
            usage[chosen] += 1
            return chosen

        if number % 2 == 0:
            w.window_flags = META_MEASURE_META | META_MEASURE_PAY
            for _ in range(96):
                conn, call = w.new_key(pick_set(), steer=core)
                core = (core + 1) % 16
                record, _ = w.message(conn, call, 32, expect="complete")
                records.append(record)
        else:
            w.window_flags = META_MEASURE_PAY
            budget = 92
            active = []
            while budget > 0 or active:
                while len(active) < 3 and budget > 0:
                    count = min(rng.randint(2, 16), budget)
                    budget -= count
                    conn, call = w.new_key(pick_set(), steer=core)
                    core = (core + 1) % 16
                    msg_len = full_beats_length(rng, count)
                    order = list(range(count))
                    rng.shuffle(order)
                    active.append([conn, call, msg_len, order])
                message = rng.choice(active)
                conn, call, msg_len, order = message
                outcome, record = w.meta(conn, call, order.pop(0), msg_len, expect="admit|complete")
                if not order:
                    active.remove(message)
                    records.append(record)
                if budget > 0 and rng.random() < 0.15:
                    budget -= 1
                    conn, call = w.new_key(pick_set(), steer=core)
                    core = (core + 1) % 16
                    record, _ = w.message(conn, call, 32 * rng.randint(1, 1), expect="complete")
                    records.append(record)
        w.window_flags = 0
        if w.auto_waits != waits_before:
            raise CaseError("workload window %d waits for a readout" % number)
        if bus is not None:
            bus(w, number)
        for record in records:
            w.read(record)
        previous[half] = records
    w.window = 0
    w.latency = False
    w.quiet()
    w.check_counters()
    for name in ("refused_set", "refused_seg", "duplicate", "malformed", "reclaim"):
        if w.model.counters[name]:
            raise CaseError("workload has %s events" % name)
    w.figures(as_notes=notes)


@case
def workload(w):
    sustained(w, windows=8)



# helpers

def random_set(w, avoid=(), roomy=False):
    """A set drawn outside `avoid`; with `roomy`, one with a free way."""
    while True:
        set_number = w.rng.randrange(128)
        full = w.model.ctx[set_number].valid and w.model.ctx[128 | set_number].valid
        if set_number not in avoid and not (roomy and full):
            return set_number


def fillers(w, count, avoid=(), read=True, steer=None):
    """Single-beat messages in sets outside `avoid`, read back at once."""
    records = []
    for _ in range(count):
        conn, call = w.new_key(random_set(w, avoid, roomy=True), steer=steer)
        record, _ = w.message(conn, call, 32, expect="complete")
        records.append(record)
        if read:
            w.read(record)
    return records


def empty_set(w, avoid=()):
    """A set with both ways free in the model."""
    choices = [n for n in range(128) if n not in avoid
               and not w.model.ctx[n].valid and not w.model.ctx[128 | n].valid]
    return w.rng.choice(choices)


def hold_until(w, avoid, wanted, limit=120):
    """Holds single-beat messages until raising the threshold to 240 gives a
    reclaim sequence that `wanted` accepts; returns the held records."""
    for hold in range(limit):
        trial = copy.deepcopy(w)
        fillers(trial, hold, avoid=avoid, read=False)
        trial.quiet()
        trial.write(ADDR_THRESH, 0xFFF0)
        if wanted(trial.model.settle()):
            held = fillers(w, hold, avoid=avoid, read=False)
            w.quiet()
            return held
    raise CaseError("no hold gives the wanted reclaims")


def steer_access(w, index):
    """A steering read and write of entry `index` (rotation value), each after
    a random delay, so that their slots fall at every phase of a reclaim
    sequence and some ask in the cycle a reclaim asks."""
    w.wait_ns(w.rng.randint(0, 11249))
    w.expect(ADDR_STEER + 4 * index, index)
    w.wait_ns(w.rng.randint(0, 11249))
    w.steer(index, index)


def age(w, allocations, avoid=()):
    """Context allocations that complete at once, to move the current epoch."""
    fillers(w, allocations, avoid=avoid)
    w.quiet()


def open_message(w, set_number, msg_len, indices, steer=None, **options):
    conn, call = w.new_key(set_number, steer=steer)
    for index in indices:
        w.meta(conn, call, index, msg_len, expect="admit", **options)
    return conn, call


# packet rules

@case
def packet_rules(w):
    """Duplicates, malformed packets, length mismatch, stale readout handles
    and a random mix of them."""
    rng = w.rng
    w.init(steering=rotation_steering())
    w.credit_mode(0, delay=3)
    w.dma_mode(70)
    w.pay_mode(80)

    # reverse-order segments and their offsets
    w.mark("reverse order")
    conn, call = w.new_key(steer=1)
    record, _ = w.message(conn, call, 600, order=[2, 0, 1], expect="admit|complete")
    w.read(record)
    conn, call = w.new_key(steer=2)
    record, _ = w.message(conn, call, 4096, order=list(range(15, -1, -1)), expect="admit|complete")
    w.read(record)

    # duplicates: bit set, message complete, and after readout a new message
    w.mark("duplicates")
    conn, call = w.new_key(steer=2)
    w.meta(conn, call, 0, 1000, expect="admit")
    w.meta(conn, call, 1, 1000, expect="admit")
    w.meta(conn, call, 1, 1000, expect="duplicate")
    w.meta(conn, call, 2, 1000, expect="admit")
    _, record = w.meta(conn, call, 3, 1000, expect="complete")
    w.meta(conn, call, 2, 1000, expect="duplicate")
    w.meta(conn, call, 3, 1000, expect="duplicate")
    w.read(record)
    w.wait_read(record)
    record, _ = w.message(conn, call, 1000, order=[3, 1, 0, 2], expect="admit|complete")
    w.read(record)

    # malformed by its own fields, and by a length that differs from the context
    w.mark("malformed")
    conn, call = w.new_key(steer=3)
    w.meta(conn, call, 2, 300, expect="malformed")
    w.meta(conn, call, 15, 300, expect="malformed")
    w.meta(conn, call, 0, 300, pay_len=200, expect="malformed")
    w.meta(conn, call, 1, 300, pay_len=45, expect="malformed")
    w.meta(conn, call, 0, 300, pay_len=256, expect="admit")
    w.meta(conn, call, 1, 400, expect="malformed")
    _, record = w.meta(conn, call, 1, 300, expect="complete")
    w.read(record)
    conn, call = w.new_key(steer=4)
    w.meta(conn, call, 0, 32, pay_len=31, expect="malformed")
    w.meta(conn, call, 0, 4096, pay_len=255, expect="malformed")
    record, _ = w.message(conn, call, 4096, expect="admit|complete")
    w.read(record)

    # ing_pay_last disagreeing with the length
    w.mark("length mismatch")
    conn, call = w.new_key(steer=5)
    w.meta(conn, call, 0, 600, last_mode=1, expect="admit")
    w.meta(conn, call, 1, 600, last_mode=2, last_beat=3, expect="admit")
    _, record = w.meta(conn, call, 2, 600, last_mode=1, expect="complete")
    w.read(record)
    conn, call = w.new_key(steer=6)
    _, record = w.meta(conn, call, 0, 20, last_mode=1, expect="complete")
    w.read(record)
    conn, call = w.new_key(steer=6)
    w.meta(conn, call, 0, 96, pay_len=64, last_mode=2, last_beat=0, expect="malformed")
    record, _ = w.message(conn, call, 96, expect="complete")
    w.read(record)
    w.quiet()
    w.check_counters()

    # stale handle after the context is reused, and a handle of an open message
    w.mark("stale handles")
    set_number = 77
    conn, call = w.new_key(set_number, steer=7)
    old, _ = w.message(conn, call, 64, expect="complete")
    w.read(old)
    w.wait_read(old)
    conn, call = w.new_key(set_number, steer=8)
    new, _ = w.message(conn, call, 64, expect="complete")
    if w.records[new]["desc"] & 0xFF != w.records[old]["desc"] & 0xFF:
        raise CaseError("the reused context differs")
    w.read_raw(w.records[old]["handle"])
    w.read(new)
    w.read_raw(w.records[old]["handle"])
    conn, call = w.new_key(78, steer=9)
    w.meta(conn, call, 0, 600, expect="admit")
    number = w.model.find(conn | call << 24)
    w.read_raw(number | w.model.ctx[number].gen << 8 | 599 << 18)
    w.meta(conn, call, 1, 600, expect="admit")
    _, record = w.meta(conn, call, 2, 600, expect="complete")
    w.read(record)
    w.read_raw(number | ((w.model.ctx[number].gen + 1) % 4) << 8 | 599 << 18)
    w.quiet()
    w.check_counters()

    # random mix
    w.mark("random mix")
    active = []
    for _ in range(220):
        if len(active) < 4:
            count = rng.randint(1, 6)
            conn, call = w.new_key(steer=rng.randrange(16))
            msg_len = 256 * (count - 1) + rng.randint(1, 256)
            order = list(range(count))
            rng.shuffle(order)
            active.append([conn, call, msg_len, order, []])
        message = rng.choice(active)
        conn, call, msg_len, order, sent = message
        skew = rng.choice((0, 1, 2, 6, 12))
        gap = rng.choice((0, 0, 0, 1, 3))
        roll = rng.random()
        if roll < 0.08 and sent:
            w.meta(conn, call, rng.choice(sent), msg_len, skew=skew, gap=gap)
            continue
        if roll < 0.14:
            count = packet_count(msg_len)
            index = rng.randrange(16)
            pay_len = rng.randint(1, 256)
            if index < count and pay_len == packet_length(msg_len, index):
                pay_len = pay_len % 256 + 1
            w.meta(conn, call, index, msg_len, pay_len=pay_len, skew=skew, gap=gap)
            continue
        index = order.pop(0)
        last_mode = 1 if rng.random() < 0.05 else 0
        outcome, record = w.meta(conn, call, index, msg_len, skew=skew, gap=gap,
                                 last_mode=last_mode)
        sent.append(index)
        if record is not None:
            w.read(record)
        if not order:
            active.remove(message)
    w.quiet()
    w.check_counters()

    second_requests(w)
    reserved_metadata_bit(w)

    murphi_messages_readout(w)


def repeat_request(w, record, distance):
    """The handle of a record that is already being read, sent again exactly
    `distance` cycles after the request before it."""
    handle = w.records[record]["handle"]
    if w.model.readout(handle) is not None:
        raise CaseError("%s: record %d is not in the readout" % (w.name, record))
    w.op(OP_READ_RAW, a2=distance, data=handle)


def second_requests(w):
    """A second request for a context whose readout is running gets an error
    beat, from the cycle after the first request to past the free."""
    w.mark("second request")
    dma_pipelined(w, 100, 8)
    sweeps = (
        (32, range(1, 15)),
        (600, list(range(1, 34)) + [40]),
        (4096, list(range(1, 13)) + list(range(16, 128, 16)) + list(range(128, 150)) + [160]),
    )
    for msg_len, distances in sweeps:
        for distance in distances:
            conn, call = w.new_key(steer=w.rng.randrange(16))
            record, _ = w.message(conn, call, msg_len, expect="admit|complete")
            w.quiet(extra=4)
            w.read(record)
            repeat_request(w, record, distance)
            w.op(OP_DMA_SYNC)
            w.wait_read(record)

    # two contexts, each asked for twice, one request a cycle
    w.mark("second request interleaved")
    records = []
    for msg_len in (32, 64):
        conn, call = w.new_key(steer=w.rng.randrange(16))
        record, _ = w.message(conn, call, msg_len, expect="admit|complete")
        records.append(record)
    w.quiet(extra=4)
    w.read(records[0])
    repeat_request(w, records[0], 1)
    w.read(records[1])
    repeat_request(w, records[0], 1)
    repeat_request(w, records[1], 1)
    w.op(OP_DMA_SYNC)
    w.wait_read(records[1])

    # with back-pressure
    w.mark("second request back-pressure")
    dma_pipelined(w, 40, 8)
    for distance in (1, 2, 5, 9, 30, 80, 150, 250):
        conn, call = w.new_key(steer=w.rng.randrange(16))
        record, _ = w.message(conn, call, 2048, expect="admit|complete")
        w.quiet(extra=4)
        w.read(record)
        repeat_request(w, record, distance)
        w.op(OP_DMA_SYNC)
        w.wait_read(record)
    w.dma_mode(70)
    w.quiet()
    w.check_counters()


def reserved_metadata_bit(w):
    """Bit 68 of the metadata word is reserved and ignored.  It is set on
    packets of every kind, and the outcome must be the one with it clear.  A
    length field of 0xFF with it set would read as 512 bytes, 16 beats, if
    the bit were taken as part of the length."""
    w.mark("reserved bit 68")

    def send(conn, call, index, msg_len, marked=True, **options):
        outcome, record = w.meta(conn, call, index, msg_len, **options)
        if marked:
            reserved_bit(w)
        if record is not None:
            w.read(record)
        return outcome

    # single-packet messages
    for msg_len in (1, 32, 33, 255, 256):
        conn, call = w.new_key(steer=w.rng.randrange(16))
        send(conn, call, 0, msg_len, expect="complete")

    # first, middle and last packets, in order and out of order
    conn, call = w.new_key(steer=w.rng.randrange(16))
    for index in range(3):
        send(conn, call, index, 600, expect="admit|complete")
    conn, call = w.new_key(steer=w.rng.randrange(16))
    order = list(range(16))
    w.rng.shuffle(order)
    for index in order:
        send(conn, call, index, 4096, expect="admit|complete")

    # one marked packet among clear ones
    conn, call = w.new_key(steer=w.rng.randrange(16))
    for index in range(4):
        send(conn, call, index, 1000, marked=index == 2, expect="admit|complete")

    # duplicate and malformed packets, each followed by a clear packet
    conn, call = w.new_key(steer=w.rng.randrange(16))
    send(conn, call, 0, 300, marked=False, expect="admit")
    send(conn, call, 0, 300, expect="duplicate")
    send(conn, call, 1, 300, pay_len=256, expect="malformed")
    send(conn, call, 2, 300, pay_len=256, expect="malformed")
    send(conn, call, 1, 300, marked=False, expect="complete")
    conn, call = w.new_key(steer=w.rng.randrange(16))
    send(conn, call, 0, 32, pay_len=256, expect="malformed")
    send(conn, call, 0, 32, marked=False, expect="complete")
    w.quiet()
    w.check_counters()


# pipeline hazards

@case
def pipeline_hazards(w):
    """Packets of one message at distances 1 to 4 (R7), new messages whose
    packets follow 1, 2 and 3 slots apart (R6), late packets of a reclaimed
    message against a stale tag, and link and free-list words read while
    they are written (R8)."""
    rng = w.rng
    w.init(steering=rotation_steering())
    w.credit_mode(0, delay=2)
    w.skew = 3

    # R6: a new message whose packets follow at distance d, alone, with others
    # between, and two new keys of one set interleaved
    w.mark("R6 new messages")
    for distance in (1, 2, 3):
        for count in (2, 3):
            msg_len = 256 * (count - 1) + 40
            conn, call = w.new_key()
            for index in range(count):
                w.meta(conn, call, index, msg_len, gap=0 if index == 0 else distance - 1)
            w.quiet()
            keys = [w.new_key() for _ in range(distance)]
            for index in range(count):
                for conn, call in keys:
                    w.meta(conn, call, index, msg_len)
            w.quiet()
            set_number = rng.randrange(128)
            pair = [w.new_key(set_number) for _ in range(2)]
            for index in range(count):
                for number, (conn, call) in enumerate(pair):
                    w.meta(conn, call, index, msg_len, gap=0 if number == 0 else distance - 1)
            w.quiet()
            third = w.new_key(set_number)
            w.meta(third[0], third[1], 0, msg_len, expect="refused_set")
            w.quiet()
            w.read_all()

    # three new keys of one set back to back: the third finds the set full
    w.mark("full set")
    set_number = rng.randrange(128)
    trio = [w.new_key(set_number) for _ in range(3)]
    for conn, call in trio:
        w.meta(conn, call, 0, 32)
    w.quiet()
    w.read_all()

    # R7: continuing packets at distances 1 to 4, with idle slots or other packets
    w.mark("R7 distances")
    for distance in (1, 2, 3, 4):
        for between in ("idle", "others"):
            conn, call = w.new_key()
            w.meta(conn, call, 0, 1200, expect="admit")
            w.quiet()
            for index in range(1, 5):
                if between == "idle":
                    w.meta(conn, call, index, 1200, gap=0 if index == 1 else distance - 1)
                else:
                    if index > 1:
                        for _ in range(distance - 1):
                            other = w.new_key(random_set(w))
                            w.meta(other[0], other[1], 0, 32)
                    w.meta(conn, call, index, 1200)
            w.quiet()
            # duplicates at the same distance: a set bit and a complete message
            conn, call = w.new_key()
            w.meta(conn, call, 0, 300, expect="admit")
            w.meta(conn, call, 0, 300, gap=distance - 1, expect="duplicate")
            w.meta(conn, call, 1, 300, gap=distance - 1, expect="complete")
            w.meta(conn, call, 1, 300, gap=distance - 1, expect="duplicate")
            w.meta(conn, call, 0, 300, gap=distance - 1, expect="duplicate")
            w.quiet()
            w.read_all()

    # late packets of reclaimed messages must not join the message that took
    # the way (stale-tag cancel); threshold 240 reclaims the four victims
    w.mark("stale-tag cancel")
    victims = []
    victim_sets = [10, 20, 30, 40]
    for set_number in victim_sets:
        conn, call = w.new_key(set_number)
        w.meta(conn, call, 0, 300, expect="admit")
        victims.append((conn, call))
    completes = fillers(w, 24, avoid=victim_sets, read=False)
    w.write(ADDR_THRESH, 0xFFFF)
    w.quiet()
    for number in range(4):
        if w.model.ctx[victim_sets[number]].valid:
            raise CaseError("victim %d was not reclaimed" % number)
    w.write(ADDR_THRESH, RESET_THRESH)
    for record in completes:
        w.read(record)
    w.quiet()
    for distance, set_number, (conn, call) in zip((1, 2, 3, 4), victim_sets, victims):
        newcomer = w.new_key(set_number)
        w.meta(newcomer[0], newcomer[1], 0, 300, expect="admit")
        w.meta(conn, call, 1, 300, gap=distance - 1, expect="admit")
        w.meta(newcomer[0], newcomer[1], 1, 300, expect="complete")
        w.meta(conn, call, 0, 300, expect="complete")
        w.quiet()
    w.read_all()
    w.check_counters()

    # R8 links: a readout walks the link word that a new packet writes
    w.mark("R8 link words")
    for gap in range(16):
        while w.model.avail[0] % 4 != 0:
            fillers(w, 1, read=False)
        conn, call = w.new_key()
        record, _ = w.message(conn, call, 300, expect="admit|complete")
        w.read(record)
        for number in range(2):
            other = w.new_key()
            w.meta(other[0], other[1], 0, 32, gap=gap if number == 0 else 0)
        w.quiet()
        w.read_all()

    # R8 free list: frees and refills meet on the last words of the ring
    w.mark("R8 free list")
    w.write(ADDR_THRESH, 0xFF01)
    w.quiet()
    held = []
    while w.model.free_count() > 40:
        conn, call = w.new_key()
        record, _ = w.message(conn, call, 256 * 7 + 32, expect="admit|complete")
        held.append(record)
    w.quiet()
    previous = None
    for round_number in range(24):
        if previous is not None:
            w.wait_read(previous)
        previous = held.pop(0)
        w.read(previous)
        for _ in range(rng.randint(1, 3)):
            conn, call = w.new_key()
            record, _ = w.message(conn, call, 256 * rng.randint(0, 3) + 32,
                                  expect="admit|complete")
            held.append(record)
    w.quiet()
    w.read_all()
    w.write(ADDR_THRESH, RESET_THRESH)
    w.quiet()
    w.check_counters()

    murphi_pipeline(w)


# Murphi counterexamples.  Keys A, B and C share ID-table set 0x01, and each
# section starts from a core reset, so that contexts, generations and
# segments are numbered as in the traces (tests/cases/murphi_*.txt).

MURPHI_A = (0x000001, 0)
MURPHI_B = (0x000080, 0)
MURPHI_C = (0x004081, 0)
MURPHI_LEN = 288


def murphi_start(w, name):
    w.mark(name)
    w.restart()
    for conn, call in (MURPHI_A, MURPHI_B, MURPHI_C):
        w.keys.add(conn | call << 24)
        index = steer_index(conn)
        if w.model.steer[index] is None:
            w.write(ADDR_STEER + 4 * index, index % 16)


def murphi_slot(key, index, msg_len=MURPHI_LEN, **options):
    return dict(conn=key[0], call=key[1], index=index, msg_len=msg_len, **options)


def murphi_send(w, key, index, msg_len=MURPHI_LEN, **options):
    return w.meta(key[0], key[1], index, msg_len, **options)


def murphi_context(w, key, number, generation=None):
    """The case's expectation of the context that holds a key."""
    found = w.model.find(key[0] | key[1] << 24)
    if found != number or (generation is not None and w.model.ctx[number].gen != generation):
        raise CaseError("%06x:%08x is in context %r, the Murphi case wants 0x%02x"
                        % (key[0], key[1], found, number))


def murphi_record(w, record, context, generation, tail):
    desc = w.records[record]["desc"]
    if (desc & 0xFF, desc >> 8 & 3, desc >> 10 & 0xFF) != (context, generation, tail):
        raise CaseError("descriptor %016x differs from the Murphi case" % desc)


def murphi_end(w, counters):
    w.quiet()
    for name, value in counters.items():
        if w.model.counters[name] != value:
            raise CaseError("%s is %d, the Murphi case wants %d"
                            % (name, w.model.counters[name], value))
    w.check_counters()


def murphi_pipeline(w):
    """Forwards, key compares, stale-tag cancel and link retry of the
    pipeline model, replayed cycle by cycle."""
    A, B = MURPHI_A, MURPHI_B

    # second packet one slot behind; a duplicate copy between; a second new
    # key of the set one slot behind
    murphi_start(w, "murphi_distance_1")
    murphi_send(w, A, 0, expect="admit")
    _, record = murphi_send(w, A, 1, expect="complete")
    murphi_record(w, record, 0x01, 0, 1)
    w.read(record)
    murphi_end(w, dict(duplicate=0, refused_seg=0, refused_set=0, completed=1))
    w.restart()
    murphi_send(w, A, 0, expect="admit")
    murphi_send(w, A, 0, expect="duplicate")
    _, record = murphi_send(w, A, 1, expect="complete")
    w.read(record)
    murphi_end(w, dict(duplicate=1, completed=1))
    w.restart()
    murphi_send(w, A, 0, expect="admit")
    murphi_send(w, B, 0, expect="admit")
    murphi_context(w, A, 0x01)
    murphi_context(w, B, 0x81)
    _, first = murphi_send(w, B, 1, expect="complete")
    _, second = murphi_send(w, A, 1, expect="complete")
    w.read(first)
    w.read(second)
    murphi_end(w, dict(duplicate=0, completed=2))

    # second packet two and three slots behind
    for distance in (2, 3):
        murphi_start(w, "murphi_distance_%d" % distance)
        murphi_send(w, A, 0, expect="admit")
        _, record = murphi_send(w, A, 1, gap=distance - 1, expect="complete")
        murphi_record(w, record, 0x01, 0, 1)
        w.read(record)
        murphi_end(w, dict(duplicate=0, completed=1))

    # distance 1 ahead of distance 2: the trace's two-packet message with a
    # duplicate, and a three-packet message where the priority decides
    murphi_start(w, "murphi_forward_priority")
    murphi_send(w, A, 0, expect="admit")
    _, record = murphi_send(w, A, 1, expect="complete")
    murphi_send(w, A, 0, expect="duplicate")
    murphi_record(w, record, 0x01, 0, 1)
    w.read(record)
    murphi_end(w, dict(duplicate=1, completed=1))
    w.restart()
    murphi_send(w, A, 0, msg_len=544, expect="admit")
    murphi_send(w, A, 1, msg_len=544, expect="admit")
    _, record = murphi_send(w, A, 2, msg_len=544, expect="complete")
    murphi_record(w, record, 0x01, 0, 2)
    w.read(record)
    murphi_end(w, dict(duplicate=0, completed=1))

    # the readout's last beat is held so that it is taken in cycle L, and the
    # context is freed in cycle L+1; the slots at L-2, L-1 and L count from
    # the first of them
    murphi_start(w, "murphi_key_match_cancel")
    murphi_send(w, A, 0, expect="admit")
    _, record = murphi_send(w, A, 1, expect="complete")
    outcomes = w.read_held(record, 2, [murphi_slot(A, 0), murphi_slot(B, 0), murphi_slot(A, 0)],
                           free_before=1)
    if [outcome for outcome, _ in outcomes] != ["duplicate", "admit", "admit"]:
        raise CaseError("murphi_key_match_cancel gives %r" % outcomes)
    murphi_context(w, B, 0x01, 1)
    murphi_context(w, A, 0x81, 0)
    _, first = murphi_send(w, B, 1, expect="complete")
    _, second = murphi_send(w, A, 1, expect="complete")
    murphi_record(w, first, 0x01, 1, 4)
    murphi_record(w, second, 0x81, 0, 5)
    w.read(first)
    w.read(second)
    murphi_end(w, dict(duplicate=1, refused_seg=0, refused_set=0, completed=3))

    murphi_start(w, "murphi_key_match_valid")
    murphi_send(w, A, 0, expect="admit")
    _, record = murphi_send(w, A, 1, expect="complete")
    outcomes = w.read_held(record, 2, [murphi_slot(A, 0), murphi_slot(A, 0, gap=1)],
                           free_before=1)
    if [outcome for outcome, _ in outcomes] != ["duplicate", "admit"]:
        raise CaseError("murphi_key_match_valid gives %r" % outcomes)
    murphi_context(w, A, 0x01, 1)
    _, record = murphi_send(w, A, 1, expect="complete")
    murphi_record(w, record, 0x01, 1, 3)
    w.read(record)
    murphi_end(w, dict(duplicate=1, completed=2))

    # the trace has a bubble at L-2; a single-beat message of set 0x02 takes
    # it here, because the held beat counts from a handshake
    murphi_start(w, "murphi_stale_tag")
    murphi_send(w, A, 0, expect="admit")
    _, record = murphi_send(w, A, 1, expect="complete")
    filler = w.new_key(0x02)
    slots = [dict(conn=filler[0], call=filler[1], index=0, msg_len=32),
             murphi_slot(B, 0), murphi_slot(A, 0)]
    outcomes = w.read_held(record, 2, slots, free_before=1)
    if [outcome for outcome, _ in outcomes] != ["complete", "admit", "admit"]:
        raise CaseError("murphi_stale_tag gives %r" % outcomes)
    murphi_context(w, B, 0x01, 1)
    murphi_context(w, A, 0x81, 0)
    _, first = murphi_send(w, B, 1, expect="complete")
    _, second = murphi_send(w, A, 1, expect="complete")
    w.read(outcomes[0][1])
    w.read(first)
    w.read(second)
    murphi_end(w, dict(duplicate=0, refused_seg=0, refused_set=0, completed=4))

    # the same with A idx 0 two slots behind B idx 0, where B's C3 meets its C1
    w.restart()
    murphi_send(w, A, 0, expect="admit")
    _, record = murphi_send(w, A, 1, expect="complete")
    filler = w.new_key(0x02)
    slots = [dict(conn=filler[0], call=filler[1], index=0, msg_len=32),
             murphi_slot(B, 0), murphi_slot(A, 0, gap=1)]
    outcomes = w.read_held(record, 2, slots, free_before=1)
    if [outcome for outcome, _ in outcomes] != ["complete", "admit", "admit"]:
        raise CaseError("murphi_stale_tag gives %r" % outcomes)
    murphi_context(w, B, 0x01, 1)
    murphi_context(w, A, 0x81, 0)
    _, first = murphi_send(w, B, 1, expect="complete")
    _, second = murphi_send(w, A, 1, expect="complete")
    w.read(outcomes[0][1])
    w.read(first)
    w.read(second)
    murphi_end(w, dict(duplicate=0, refused_seg=0, refused_set=0, completed=4))

    # B idx 0 handshaken 3 cycles before to 8 cycles after the readout
    # request of A, which is sent 10 cycles after A idx 1; B's segment 2
    # shares link word 0 with A's segments 0 and 1
    for offset in range(-3, 9):
        murphi_start(w, "murphi_link_retry %d" % offset)
        murphi_send(w, A, 0, expect="admit")
        w.hold_request(10)
        _, record = murphi_send(w, A, 1, expect="complete")
        w.read_timed(record)
        murphi_send(w, B, 0, gap=offset + 9, expect="admit")
        murphi_context(w, B, 0x81, 0)
        w.free_timed(record)
        w.op(OP_WAIT_READ, a1=record)
        murphi_end(w, dict(completed=1))
    w.restart()


def murphi_messages_readout(w):
    """Readout handles of the message model: a request repeated after its
    context was reused, up to the third reuse."""
    A, B = MURPHI_A, MURPHI_B

    murphi_start(w, "murphi_readout_generation")
    old, _ = w.message(A[0], A[1], MURPHI_LEN, expect="admit|complete")
    murphi_record(w, old, 0x01, 0, 1)
    w.read(old)
    w.wait_read(old)
    record, _ = w.message(B[0], B[1], MURPHI_LEN, expect="admit|complete")
    murphi_record(w, record, 0x01, 1, 3)
    w.read_raw(w.records[old]["handle"])
    w.read(record)
    murphi_end(w, dict(read_error=1, completed=2))

    murphi_start(w, "murphi_repeat_limit")
    old, _ = w.message(A[0], A[1], MURPHI_LEN, expect="admit|complete")
    w.read(old)
    w.wait_read(old)
    for reuse in (1, 2, 3):
        key = B if reuse % 2 else A
        record, _ = w.message(key[0], key[1], MURPHI_LEN, expect="admit|complete")
        if w.records[record]["desc"] & 0x3FF != 0x01 | reuse << 8:
            raise CaseError("murphi_repeat_limit: reuse %d not in context 0x01" % reuse)
        w.read_raw(w.records[old]["handle"])
        w.read(record)
        w.wait_read(record)
    murphi_end(w, dict(read_error=3, completed=4))
    w.restart()


def murphi_landing(w):
    """Readout requested before any beat of the message has arrived."""
    A = MURPHI_A
    murphi_start(w, "murphi_free_before_landed")
    w.pay_mode(0)
    record, _ = w.message(A[0], A[1], MURPHI_LEN, expect="admit|complete")
    murphi_record(w, record, 0x01, 0, 1)
    w.read(record)
    w.wait(60)
    w.pay_mode(100)
    w.wait_read(record)
    later = w.new_key(0x02)
    other, _ = w.message(later[0], later[1], MURPHI_LEN, expect="admit|complete")
    w.read(other)
    murphi_end(w, dict(completed=2))
    w.restart()


def race_window(w, size, victim, index, msg_len, position, avoid):
    """A window of `size` single-beat messages in sets outside `avoid`, with
    the victim's packet `index` at `position`."""
    packets = []
    for slot in range(size):
        if slot == position:
            packets.append(dict(conn=victim[0], call=victim[1], index=index, msg_len=msg_len))
        else:
            conn, call = w.new_key(random_set(w, avoid))
            packets.append(dict(conn=conn, call=call, index=0, msg_len=32))
    return packets


def probe_suffix(w):
    """Race suffix that settles, probes the exact free count and resets."""
    def suffix(position):
        w.mark("alternative %d" % position)
        w.quiet()
        w.check_counters()
        w.drain()
        w.count_probe()
        w.check_counters()
        w.restart()
    return suffix


def murphi_reclaims(w):
    """Threshold cap, admission at threshold 0, and reclaims of a message
    that completes while the reclaim slot is on its way."""
    A, B, C = MURPHI_A, MURPHI_B, MURPHI_C

    # the largest message alone at the threshold's cap
    murphi_start(w, "murphi_threshold_limit")
    w.write(ADDR_THRESH, 0xFFFF)
    record, _ = w.message(A[0], A[1], 4096, expect="admit|complete")
    if w.must_settle:
        raise CaseError("murphi_threshold_limit starts a reclaim")
    w.read(record)
    murphi_end(w, dict(reclaim=0, refused_seg=0, completed=1))
    w.write(ADDR_THRESH, RESET_THRESH)

    # threshold 0 with every segment held by incomplete messages; the
    # continuing packet of the first message is refused and reclaims the
    # lowest context of the epoch, which is not its own
    murphi_start(w, "murphi_admit_empty")
    w.write(ADDR_THRESH, 0xFF00)
    first = open_message(w, 60, 4096, range(15))
    for set_number in range(16, 31):
        open_message(w, set_number, 4096, range(15))
    for set_number in range(32, 48):
        open_message(w, set_number, MURPHI_LEN, [0])
    w.quiet()
    if w.model.free_count():
        raise CaseError("murphi_admit_empty leaves %d segments" % w.model.free_count())
    w.meta(first[0], first[1], 15, 4096, expect="refused_seg")
    victims = w.quiet()
    if victims != [16]:
        raise CaseError("murphi_admit_empty reclaimed %r" % victims)
    _, record = w.meta(first[0], first[1], 15, 4096, expect="complete")
    w.read(record)
    murphi_end(w, dict(refused_seg=1, reclaim=1, completed=1))
    w.drain()
    w.check_counters()
    w.write(ADDR_THRESH, RESET_THRESH)

    # set-full reclaims with the victim's last packet in the window; the
    # reclaim slot falls before or after it, one set of expectations each
    window_size = 10
    suffix = probe_suffix(w)

    # the victim, one epoch older than the other way, is chosen while
    # incomplete; its completing packet is the first to follow the trigger
    # that can come ahead of the reclaim slot
    for position in range(2, window_size):
        w.mark("murphi_reclaim_check %d" % position)
        victim = open_message(w, 33, MURPHI_LEN, [0])
        age(w, 63, avoid=[33])
        open_message(w, 33, 600, [0])
        w.quiet()
        trigger = w.new_key(33)
        window = race_window(w, window_size, victim, 1, MURPHI_LEN, position, [33])
        w.race(dict(conn=trigger[0], call=trigger[1], index=0, msg_len=32), window, suffix)

    # C and A fill set 0x01 and B's refusal reclaims C, the older; B then
    # takes way 0 and C's late copy, refused, selects A, whose second packet
    # is in the window
    for position in range(2, window_size):
        murphi_start(w, "murphi_reclaim_after_completion %d" % position)
        murphi_send(w, C, 0, expect="admit")
        age(w, 63, avoid=[1])
        murphi_send(w, A, 0, expect="admit")
        age(w, 64, avoid=[1])
        murphi_context(w, C, 0x01)
        murphi_context(w, A, 0x81)
        murphi_send(w, B, 0, expect="refused_set")
        victims = w.quiet()
        if victims != [0x01]:
            raise CaseError("murphi_reclaim_after_completion: first reclaim took %r" % victims)
        murphi_send(w, B, 0, expect="admit")
        murphi_context(w, B, 0x01)
        w.quiet()
        window = race_window(w, window_size, A, 1, MURPHI_LEN, position, [1])
        w.race(murphi_slot(C, 0), window, suffix)


# payload skew

@case
def payload_skew(w):
    """R1: payload 40 and more cycles behind its metadata with an immediate
    readout request, payload held back entirely, and the reclaim of a message
    whose payload is still owed."""
    rng = w.rng
    w.init(steering=rotation_steering())
    w.credit_mode(0, delay=2)

    # skewed payload, request as soon as the descriptor is out
    w.mark("R1 skewed")
    for skew in (40, 44, 48, 60, 90):
        for msg_len in (32, 200, 256, 300, 1000):
            conn, call = w.new_key()
            record, _ = w.message(conn, call, msg_len, skew=skew, expect="admit|complete")
            w.read(record)
            others = fillers(w, rng.randint(0, 3), read=False)
            for other in others:
                w.read(other)
        w.quiet()

    # payload held back: the readout must wait for it
    w.mark("R1 payload held")
    w.pay_mode(0)
    records = []
    for msg_len in (32, 300):
        conn, call = w.new_key()
        record, _ = w.message(conn, call, msg_len, expect="admit|complete")
        w.read(record)
        records.append(record)
    w.wait(300)
    w.pay_mode(100)
    w.quiet()

    # reclaim of a victim whose payload is owed: the walker must wait for it
    w.mark("R1 reclaim owed")
    w.write(ADDR_THRESH, 0xFF01)
    w.quiet()
    held = []
    def available():
        return w.model.free_count() + len(w.model.partial)

    while available() > 2 + 16:
        conn, call = w.new_key()
        record, _ = w.message(conn, call, 4096, expect="admit|complete")
        held.append(record)
    while available() > 2:
        conn, call = w.new_key()
        record, _ = w.message(conn, call, 32, expect="complete")
        held.append(record)
    w.quiet()
    w.pay_mode(0)
    victim = w.new_key(empty_set(w))
    w.meta(victim[0], victim[1], 0, 1000, expect="admit")
    w.meta(victim[0], victim[1], 1, 1000, expect="admit")
    late = w.new_key(empty_set(w))
    w.meta(late[0], late[1], 0, 32, expect="refused_seg", force=True)
    w.wait(300)
    w.pay_mode(100)
    w.quiet()
    if w.model.ctx[w.model.find(victim[0] | victim[1] << 24) or 0].valid and \
            w.model.find(victim[0] | victim[1] << 24) is not None:
        raise CaseError("victim survived")
    record, _ = w.message(late[0], late[1], 32, skew=40, expect="complete")
    w.read(record)
    w.quiet()
    for record in held:
        w.read(record)
    w.quiet()
    w.write(ADDR_THRESH, RESET_THRESH)
    w.quiet()
    w.check_counters()

    murphi_landing(w)


# stalled cores

@case
def stall(w):
    """Credits withheld: the core queue, the skid buffer and the metadata port
    (R20); programmed credits written before enable; credit errors."""
    rng = w.rng
    credits = 2
    w.init(credits=credits, steering=rotation_steering())
    w.credit_mode(0, delay=2)

    # the programmed credits, not the reset value, are loaded at enable
    w.mark("credits 2")
    w.credit_mode(1 << 5)
    records = fillers(w, 3, read=False, steer=5)
    w.wait_desc(records[0])
    w.wait_desc(records[1])
    w.not_received(records[2], 150)
    w.credit_pulse(1 << 5)
    w.wait_desc(records[2])
    w.credit_mode(0)
    w.quiet()
    for record in records:
        w.read(record)
    w.quiet()

    # a return at the limit is an error and is not added
    w.mark("credit errors")
    w.wait(20)
    w.credit_pulse(1 << 9)
    w.model.counters["credit_error"] += 1
    w.credit_pulse(1 << 9 | 1 << 10)
    w.model.counters["credit_error"] += 2
    w.check_counters()

    # a full core queue alone does not hold the port
    w.mark("full core queue")
    w.credit_mode(1 << 1)
    fillers(w, credits + CQ_DEPTH, read=False, steer=1)
    w.wait(40)
    others = []
    for _ in range(20):
        others += fillers(w, 1, read=False, steer=rng.choice([c for c in range(16) if c != 1]))
    w.op(OP_EXPECT_READY, a1=1, a2=10)
    for record in others:
        w.wait_desc(record)
    w.credit_mode(0)
    w.quiet()
    w.read_all()

    # skid: the stalled core takes CQ_DEPTH descriptors, then the port stops
    w.mark("skid buffer")
    w.credit_mode(1 << 3)
    w.op(OP_COUNT_ACCEPTED, a3=1)
    stalled = fillers(w, 24, read=False, steer=3)
    w.wait(200)
    w.op(OP_EXPECT_READY, a1=0, a2=60)
    w.op(OP_COUNT_ACCEPTED, a1=credits + CQ_DEPTH + 1, a2=credits + CQ_DEPTH + 7)
    w.wait_desc(stalled[credits - 1])
    w.not_received(stalled[credits], 10)
    w.credit_mode(0)
    w.quiet()
    w.read_all()

    # every core in turn: its queue fills, the next completion waits in the
    # skid buffer and holds the metadata port, and nothing is lost on release
    w.mark("every core stalled")
    for core in range(16):
        w.credit_mode(1 << core)
        records = fillers(w, credits + CQ_DEPTH + 3, read=False, steer=core)
        w.wait(80)
        w.op(OP_EXPECT_READY, a1=0, a2=20)
        w.wait_desc(records[credits - 1])
        w.not_received(records[credits], 4)
        w.credit_mode(0)
        w.quiet()
        for record in records:
            w.read(record)
    w.quiet()
    w.check_counters()

    # several cores stalled at once, released one by one
    w.mark("several stalled")
    w.dma_mode(50)
    mask = 0
    for core in range(0, 16, 2):
        mask |= 1 << core
    w.credit_mode(mask)
    records = []
    for _ in range(40):
        records += fillers(w, 1, read=False, steer=rng.randrange(16))
    w.wait(100)
    for core in range(0, 16, 2):
        mask &= ~(1 << core)
        w.credit_mode(mask)
        w.wait(rng.randint(5, 30))
    w.quiet()
    w.read_all()
    w.check_counters()



# pressure and reclaim

def set_free_count(w, target, held, parked=None):
    """Brings the free count to `target` with complete single-segment
    messages: new ones lower it, reading held ones raises it, one at a time
    below a count of 8 and a word of eight at a time from there.  With
    `parked` given, that many freed segments also wait in a part-filled word
    (target 8 or more).  Every message is complete, so no reclaim starts."""
    while True:
        count = w.model.free_count()
        unread = [record for record in held if record not in w.read_done]
        reparking = parked is not None and len(w.model.partial) != parked
        if unread and (count < target or reparking):
            held.remove(unread[0])
            w.read(unread[0])
        elif count > target or reparking:
            # an admission must not depend on when a readout frees
            w.sync_reads()
            conn, call = w.new_key()
            record, _ = w.message(conn, call, 32, expect="complete")
            held.append(record)
        elif count < target:
            raise CaseError("free count %d: nothing held to read back" % count)
        else:
            break
    w.quiet()


def epoch_sweep(w, plan):
    """Opens a one-segment message in every context of plan[e] during epoch e,
    reclaims at threshold 232 and reads the freed segments back in ring
    order.  A context whose epoch is wrong is reclaimed out of its place, and
    its segment comes back in another descriptor."""
    rng = w.rng
    w.restart()
    w.write(ADDR_THRESH, 0xFF00)
    for epoch, group in enumerate(plan):
        if w.model.epoch != epoch:
            raise CaseError("epoch sweep: epoch %d expected, model is in %d" % (epoch, w.model.epoch))
        contexts = list(group)
        rng.shuffle(contexts)
        # way 0 of a set opens before its way 1
        contexts.sort(key=lambda c: c >> 7)
        for number in contexts:
            conn, call = open_message(w, number & 0x7F, 300, [0])
            if w.model.find(conn | call << 24) != number:
                raise CaseError("epoch sweep: context %d not taken" % number)
    w.quiet()
    opened = len(w.model.incomplete())
    if w.model.free_count() < 16:
        raise CaseError("epoch sweep leaves %d segments" % w.model.free_count())
    ranks = {n: (w.model.ctx[n].epoch, n) for n in w.model.incomplete()}
    steer_before = w.bubbles_start()
    w.write(ADDR_THRESH, 0xFFE8)
    for index in range(24):
        steer_access(w, index % 16)
    victims = w.quiet(per_victim=12)
    w.bubbles_check(steer_before, victims)
    if victims != sorted(victims, key=lambda n: ranks[n]) or not 200 <= len(victims) < opened:
        raise CaseError("epoch sweep reclaimed %r" % victims)
    w.mark("sweep %d victims" % len(victims))
    w.write(ADDR_THRESH, 0xFF00)
    fillers(w, w.model.free_count() + 8)
    w.quiet()
    w.check_counters()
    w.drain()
    w.check_counters()


def fill_open(w, segments, sets, msg_len=4096):
    """Incomplete messages that hold `segments` segments, 15 packets each."""
    messages = []
    for set_number in sets:
        if segments <= 0:
            break
        take = min(packet_count(msg_len) - 1, segments)
        conn, call = open_message(w, set_number, msg_len, range(take))
        messages.append((conn, call))
        segments -= take
    if segments > 0:
        raise CaseError("not enough sets to fill")
    return messages


def until_refused(w):
    """Single-segment messages until one is refused; returns the records of
    those taken."""
    records = []
    while True:
        conn, call = w.new_key()
        record, outcomes = w.message(conn, call, 32)
        if outcomes == ["refused_seg"]:
            return records
        records.append(record)


# register values whose admission boundary is taken with a part-filled word
PART_FILLED = (255, 233, 232, 231, 9, 8, 7, 2, 1, 0)


def hold_bulk(w, held, bulk):
    """Reads back sixteen held single-segment messages and takes their
    segments again in one message of 16 packets, so that the held segments
    use fewer contexts."""
    for _ in range(16):
        while True:
            record = held.pop(0)
            if record not in w.read_done:
                break
        w.read(record)
    w.sync_reads()
    conn, call = w.new_key()
    record, _ = w.message(conn, call, 4096, expect="admit|complete")
    bulk.append(record)


def threshold_sweep(w):
    """Every register value from 255 down to 0 at its admission boundary:
    single-segment messages are taken down to a count of one below the
    threshold in effect, and the next one is refused.  At the values of
    PART_FILLED freed segments wait in a part-filled word, from a count equal
    to the threshold, or from 8 where the threshold is lower, so that the
    word is handed on when the count falls below 8."""
    w.mark("threshold sweep")
    w.restart()
    w.write(ADDR_THRESH, 0xFF00)
    held = []
    bulk = []
    for value in range(255, -1, -1):
        limit = max(min(value, 232), 1)
        if len(held) - len(w.read_done.intersection(held)) >= 40:
            hold_bulk(w, held, bulk)
        if value in PART_FILLED:
            w.mark("threshold %d, part-filled word" % value)
            parked = 7 if value >= 231 else w.rng.randint(1, 7)
            set_free_count(w, max(limit, 8), held, parked)
        else:
            parked = 0
            if w.model.free_count() != limit:
                set_free_count(w, limit, held)
        start = w.model.free_count()
        w.write(ADDR_THRESH, 0xFF00 | value)
        records = until_refused(w)
        held.extend(records)
        taken = len(records)
        # below 8 the count takes the part-filled word
        want = start - limit + 1 + (parked if limit <= 8 else 0)
        if taken != want:
            raise CaseError("threshold %d: %d taken from %d, want %d" % (value, taken, start, want))
    w.write(ADDR_THRESH, 0xFF00)
    w.check_counters()
    for record in held + bulk:
        if record not in w.read_done:
            w.read(record)
    w.quiet()
    w.check_counters()


def lone_message(w):
    """A lone message of 16 packets at the largest threshold, with seven freed
    segments waiting uncounted: every packet is taken."""
    w.mark("lone message")
    w.restart()
    w.write(ADDR_THRESH, 0xFF00)
    fillers(w, 7)
    w.quiet()
    for value in (232, 233, 255):
        if w.model.free_count() != 249 or len(w.model.partial) != 7:
            raise CaseError("lone message: count %d with %d waiting"
                            % (w.model.free_count(), len(w.model.partial)))
        w.write(ADDR_THRESH, 0xFF00 | value)
        conn, call = w.new_key()
        record, _ = w.message(conn, call, 4096, expect="admit|complete")
        if record is None:
            raise CaseError("lone message at %d did not complete" % value)
        w.read(record)
        w.quiet()
    w.write(ADDR_THRESH, 0xFF00)
    w.check_counters()


# cycles from queueing a set-full trigger to its reclaim slot's low
# ing_meta_ready (handshake, C3, request register, select, slot), from a slot
# to the first cycle of its walk (C3 four cycles later), and from the last
# cycle of a walk to the next slot (idle, select, slot)
TRIGGER_TO_SLOT = 9
SLOT_TO_WALK = 5
WALK_TO_SLOT = 4


def walk_bound(segments):
    """Longest reclaim walk of `segments` segments under any readout, from the
    specification: each link read waits at most one cycle for the readout and
    three for link writes."""
    return 7 * (segments - 1) + 1


def walk_under_readout(w):
    """A reclaim walk of 15 segments while the readout takes a single-beat
    message in every cycle it can.  Two set-full requests reclaim two
    messages of 15 segments one after the other, and the second reclaim slot
    must come within the bound of the first walk."""
    from case_writer import OP_DMA_MODE
    w.mark("walk under readout")
    w.restart()
    w.write(ADDR_THRESH, 0xFF00)
    sets = (40, 80)
    victims = [open_message(w, set_number, 4096, range(15)) for set_number in sets]
    age(w, 64, avoid=sets)
    newer = []
    for set_number in sets:
        conn, call = w.new_key(set_number)
        record, _ = w.message(conn, call, 32, expect="complete")
        newer.append(record)
    held = fillers(w, 150, avoid=sets, read=False)
    w.quiet()
    w.op(OP_DMA_MODE, a1=100, a2=16)
    steer_before = w.bubbles_start()
    first = w.new_key(sets[0])
    w.meta(first[0], first[1], 0, 32, expect="refused_set")
    # the first reclaim is selected before the second request reaches C3
    numbers = [w.model.find(conn | call << 24) for conn, call in victims]
    if w.model.reclaim_step() != numbers[0]:
        raise CaseError("walk under readout: first victim not taken")
    w.must_settle = False
    second = w.new_key(sets[1])
    w.meta(second[0], second[1], 0, 32, gap=4, expect="refused_set")
    for record in held:
        w.read(record)
    w.wait(TRIGGER_TO_SLOT + SLOT_TO_WALK + walk_bound(15) - 1 + WALK_TO_SLOT + 1)
    w.bubbles_check(steer_before, numbers)
    if w.quiet() != numbers[1:]:
        raise CaseError("walk under readout: second victim not taken")
    w.op(OP_DMA_MODE, a1=100, a2=1)
    for record in newer:
        w.read(record)
    w.quiet()
    w.check_counters()


# cycles from a set-full trigger's handshake to the walker's free of a landed
# one-segment victim, which comes in the first cycle of its walk, and from a
# readout request's handshake to the free of a single-beat message
TRIGGER_TO_WALK_FREE = TRIGGER_TO_SLOT - 1 + SLOT_TO_WALK
REQUEST_TO_FREE = 5


def walk_free_timing(w):
    """The walker's free of a one-segment victim timed against a readout's
    free at a count of 7, and against the hand-out that passes on a
    part-filled word, alone and with a readout's free.  The order of the
    frees shows in the next descriptors and the count in the packet that is
    refused, so the trials on either side of each boundary prove the cycle
    that they share."""
    w.mark("walk free timing")
    w.restart()
    w.write(ADDR_THRESH, 0xFF00)
    set_number = 33
    walk = TRIGGER_TO_WALK_FREE
    bulk = []

    def trial(label, target, parked=None, delay=None, hand_on=None):
        w.mark("walk free %s" % label)
        first = len(w.records)
        victim = open_message(w, set_number, 600, [0])
        age(w, 64, avoid=[set_number])
        other = w.new_key(set_number)
        w.message(other[0], other[1], 32, expect="complete")
        reader = w.new_key()
        readout, _ = w.message(reader[0], reader[1], 32, expect="complete")
        reader_segment = w.model.ctx[w.model.find(reader[0] | reader[1] << 24)].tail
        while w.model.free_count() >= 16 + 8:
            conn, call = w.new_key()
            record, _ = w.message(conn, call, 4096, expect="admit|complete")
            if len(bulk) < 12:
                bulk.append(record)
        w.quiet()
        set_free_count(w, target, [], parked)
        if w.model.free_count() != target or len(w.model.partial) != (parked or 0):
            raise CaseError("walk free %s: count %d with %d waiting"
                            % (label, w.model.free_count(), len(w.model.partial)))
        number = w.model.find(victim[0] | victim[1] << 24)
        trigger = w.new_key(set_number)

        # the model takes the events in cycle order, and within a cycle the
        # readout's free, the walker's free and the hand-out in that order
        events = [(walk, 1, "walk")]
        if delay is not None:
            # the late packet's link write to the word of the readout's
            # segment, in the cycle of the readout's link read, holds the
            # read and so the free for a cycle
            clash = (hand_on is not None and hand_on == delay - 2
                     and w.model.avail[0] >> 2 == reader_segment >> 2)
            events.append((delay + REQUEST_TO_FREE + int(clash), 0, "read"))
            w.hold_request(delay)
            w.read_timed(readout)
        if hand_on is not None:
            events.append((hand_on + 3, 2, "hand"))
            reader_set = set_index(reader[0] | reader[1] << 24)
            late = w.new_key(empty_set(w, avoid=[set_number, reader_set]))
        w.meta(trigger[0], trigger[1], 0, 32, expect="refused_set")
        for _, _, event in sorted(events):
            if event == "read":
                w.free_timed(readout)
            elif event == "walk":
                if w.model.reclaim_step() != number:
                    raise CaseError("walk free %s: victim not taken" % label)
                w.must_settle = False
            else:
                w.meta(late[0], late[1], 0, 32, gap=hand_on - 1, expect="complete", force=True)
        if delay is not None:
            w.op(OP_WAIT_READ, a1=readout)
        w.quiet()

        until_refused(w)
        w.quiet()
        for record in range(first, len(w.records)):
            if record not in bulk and record not in w.read_done:
                w.read(record)
        w.quiet()

    # the readout's free takes the count from 7 to 8 in the walker's cycle
    # (delay 8), and one to three cycles before and after it
    for delay in range(walk - REQUEST_TO_FREE - 3, walk - REQUEST_TO_FREE + 4):
        trial("readout %d" % delay, 7, delay=delay)

    # a packet handshaken hand_on cycles after the trigger takes the count
    # from 8 to 7 in its C2 and passes on the waiting word in the next cycle,
    # the walker's cycle at 9; the reclaim slot leaves no handshake at 8
    for hand_on in range(walk - 8, walk - 1):
        if hand_on == TRIGGER_TO_SLOT - 1:
            continue
        for delay in (None, walk - REQUEST_TO_FREE):
            trial("hand-on %d%s" % (hand_on, "" if delay is None else " with readout"),
                  8, parked=w.rng.randint(1, 5), delay=delay, hand_on=hand_on)
    for record in bulk:
        w.read(record)
    w.quiet()
    w.check_counters()


def merge_sweep(w, ways):
    """Opens a one-segment message in the given way of sets 8 to 127 (way 1
    behind a complete message held in way 0, way 0 behind two complete
    messages of 16 segments), then later messages in way 0 of sets 0 to 3
    (and way 1 of sets 8 to 11 when the batch is way 0) during a later
    epoch, and takes single-segment messages in sets 4 to 7 until the epoch
    has wrapped and merged the batch on.  The reclaims at threshold 232 must go batch
    first by context number, then the later messages, so a context whose
    merge wrote a wrong epoch is reclaimed out of its place."""
    free_sets = (4, 5, 6, 7)
    avoid = [n for n in range(128) if n not in free_sets]
    w.restart()
    w.write(ADDR_THRESH, 0xFF00)
    held = []
    if ways == 1:
        for set_number in range(8, 128):
            conn, call = w.new_key(set_number)
            record, _ = w.message(conn, call, 32, expect="complete")
            held.append(record)
    else:
        # 32 segments held, so that the reclaims reach the later messages
        # before the free count reaches the threshold
        for set_number in (4, 5):
            conn, call = w.new_key(set_number)
            record, _ = w.message(conn, call, 4096, expect="admit|complete")
            held.append(record)
    batch = [open_message(w, set_number, 300, [0]) for set_number in range(8, 128)]
    step = 192 if ways == 0 else 320
    fillers(w, step - w.model.allocations, avoid=avoid)
    w.quiet()
    later = [open_message(w, set_number, 300, [0]) for set_number in (0, 1, 2, 3)]
    if ways == 0:
        later += [open_message(w, set_number, 300, [0]) for set_number in (8, 9, 10, 11)]
    fillers(w, step + 128 - w.model.allocations, avoid=avoid)
    w.quiet()
    numbers = [w.model.find(conn | call << 24) for conn, call in batch]
    tail = [w.model.find(conn | call << 24) for conn, call in later]
    epochs = {w.model.ctx[n].epoch for n in numbers}
    if len(epochs) != 1 or epochs & {w.model.ctx[n].epoch for n in tail} or \
            w.model.ctx[numbers[0]].epoch != (w.model.epoch + 1) % 4:
        raise CaseError("merge sweep %d: epochs not as planned" % ways)
    w.write(ADDR_THRESH, 0xFFE8)
    victims = w.quiet(per_victim=12)
    if victims != sorted(numbers) + sorted(tail):
        raise CaseError("merge sweep %d reclaimed %r" % (ways, victims))
    w.mark("merge sweep %d" % ways)
    w.write(ADDR_THRESH, 0xFF00)
    for record in held:
        w.read(record)
    w.quiet()
    fillers(w, w.model.free_count() + 8)
    w.quiet()
    w.check_counters()
    w.drain()
    w.check_counters()


def stale_sets(w):
    """R10 with the epoch idle and with its wrap stalled."""
    # R10 with no other traffic: two messages that lost their second packet
    # fill a set in the current epoch, and no allocation follows; the first
    # refusal of a third key marks the set, the second reclaims the older way,
    # and the third copy is taken
    w.mark("R10 idle set")
    w.restart()
    w.write(ADDR_THRESH, RESET_THRESH)
    stale = [open_message(w, 33, 301, [0]) for _ in range(2)]
    newcomer = w.new_key(33)
    outcomes = []
    for copy_number in range(20):
        w.wait(2000)
        outcome, record = w.meta(newcomer[0], newcomer[1], 0, 101,
                                 expect="refused_set|complete")
        outcomes.append(outcome)
        victims = w.quiet()
        if outcome == "complete":
            break
    if outcomes != ["refused_set", "refused_set", "complete"] or victims:
        raise CaseError("R10 idle set gave %r" % outcomes)
    if w.model.find(stale[0][0] | stale[0][1] << 24) is not None:
        raise CaseError("R10 idle set: the older way was not reclaimed")
    w.read(record)
    w.check_counters()
    w.drain()
    w.check_counters()

    # R10 behind a stalled wrap: a message that lost a packet stays open for
    # three epochs, two more fill a set, and other traffic goes on; the wrap
    # into the open message's epoch moves it on, the epoch advances again, and
    # a copy of the third key sent after every 40 messages is taken once the
    # older way is a reclaim victim
    w.mark("R10 stalled wrap")
    w.restart()
    w.write(ADDR_THRESH, RESET_THRESH)
    open_message(w, 90, 301, [0])
    age(w, 202, avoid=[90, 33])
    if w.model.epoch != 3:
        raise CaseError("R10 stalled wrap: epoch %d after 203 allocations" % w.model.epoch)
    stale = [open_message(w, 33, 301, [0]) for _ in range(2)]
    newcomer = w.new_key(33)
    outcomes = []
    for serial in range(800):
        fillers(w, 1, avoid=[90, 33])
        if serial % 40 == 39 and "complete" not in outcomes:
            w.quiet()
            outcome, record = w.meta(newcomer[0], newcomer[1], 0, 101,
                                     expect="refused_set|complete")
            outcomes.append(outcome)
            w.quiet()
            if outcome == "complete":
                w.read(record)
    if outcomes != ["refused_set", "refused_set", "complete"]:
        raise CaseError("R10 stalled wrap gave %r" % outcomes)
    if w.model.ctx[90].epoch == w.model.epoch:
        raise CaseError("R10 stalled wrap: the lost message took the current epoch")
    w.quiet()
    w.check_counters()
    w.drain()
    w.check_counters()


@case
def pressure(w):
    """R2: thresholds 0, 1 and 240 with the buffer full of incomplete
    messages; R19: reclaim order across epochs; R10: two stale messages in one
    set; a capacity sweep after all of it."""
    w.init(steering=rotation_steering())
    w.credit_mode(0, delay=2)
    w.skew = 2
    sets = list(range(0, 128, 3))

    # threshold 0: every segment held, then a first packet is refused and one
    # reclaim frees the oldest message
    w.mark("threshold 0")
    w.write(ADDR_THRESH, 0xFF00)
    fill_open(w, 256, sets)
    w.quiet()
    w.check_counters()
    conn, call = w.new_key(empty_set(w))
    w.meta(conn, call, 0, 32, expect="refused_seg")
    victims = w.quiet()
    if len(victims) != 1:
        raise CaseError("threshold 0 reclaimed %r" % victims)
    record, _ = w.message(conn, call, 32, expect="complete")
    w.read(record)
    w.check_counters()
    w.drain()
    w.check_counters()

    # threshold 1: the last free segment starts a reclaim by itself
    w.mark("threshold 1")
    w.restart()
    w.write(ADDR_THRESH, 0xFF01)
    fill_open(w, 255, sets[1:])
    conn, call = w.new_key(empty_set(w))
    w.meta(conn, call, 0, 600, expect="admit")
    if not w.must_settle:
        raise CaseError("threshold 1 starts no reclaim")
    w.quiet()
    w.check_counters()
    w.drain()
    w.check_counters()

    # threshold 240 over a nearly full buffer: reclaims until the threshold is free
    w.mark("threshold 240")
    w.restart()
    w.write(ADDR_THRESH, 0xFF00)
    fill_open(w, 216, sets[2:])
    w.quiet()
    w.write(ADDR_THRESH, 0xFFF0)
    victims = w.quiet()
    if len(victims) < 10:
        raise CaseError("threshold 240 reclaimed only %r" % victims)
    w.check_counters()
    conn, call = w.new_key(empty_set(w))
    record, _ = w.message(conn, call, 32, expect="complete")
    w.quiet()
    w.read(record)
    w.write(ADDR_THRESH, 0xFF00)
    w.drain()
    w.check_counters()

    # R19: victims go by epoch, oldest first from current+1, then by context
    # number; the advance into an epoch that still holds a message moves its
    # messages on to the next epoch, which stays the oldest
    w.mark("R19 order")
    w.restart()
    w.write(ADDR_THRESH, 0xFF00)
    special = [100, 5, 90, 10, 50, 3, 70, 60, 20, 110, 40]
    plan = {0: [(100, 3), (5, 2)], 1: [(90, 4), (10, 5), (50, 3)], 2: [(3, 6)], 3: [(70, 2), (60, 4)]}
    opened = []
    for epoch in range(4):
        if w.model.epoch != epoch:
            raise CaseError("epoch %d expected, model is in %d" % (epoch, w.model.epoch))
        for set_number, count in plan[epoch]:
            conn, call = open_message(w, set_number, 4096, range(count))
            opened.append((conn, call, count))
        used = len(plan[epoch])
        age(w, 64 - used, avoid=special)
    # the wrap into epoch 0 merged its open messages into epoch 1
    if w.model.epoch != 0 or w.model.epoch_count[0]:
        raise CaseError("the wrap into epoch 0 kept its messages (epoch %d)" % w.model.epoch)
    for set_number, count in ((20, 3), (110, 2)):
        conn, call = open_message(w, set_number, 4096, range(count))
        opened.append((conn, call, count))
    age(w, 6, avoid=special)
    # one epoch-0 message completes, the other stays open
    conn, call, count = opened[1]
    for index in range(count, 16):
        w.meta(conn, call, index, 4096)
    w.quiet()
    w.read_all()
    # hold enough segments that a threshold of 240 stops the reclaims midway,
    # so that the survivors show the order
    open_count = len(w.model.incomplete())
    held = hold_until(w, special, lambda victims: 3 <= len(victims) <= open_count - 3)
    steer_before = w.bubbles_start()
    w.write(ADDR_THRESH, 0xFFF0)
    # steering accesses take slots while the reclaims take theirs
    for index in range(6):
        steer_access(w, index)
    victims = w.quiet()
    w.bubbles_check(steer_before, victims)
    if not 3 <= len(victims) <= open_count - 3:
        raise CaseError("reclaims took %r of %d" % (victims, open_count))
    w.mark("order %s" % ",".join(str(v) for v in victims))
    w.check_counters()
    for record in held:
        w.read(record)
    w.quiet()
    w.write(ADDR_THRESH, 0xFF10)
    w.drain()
    w.check_counters()

    # a message four epochs old stays the oldest: the wrap moves it on with
    # the next epoch, later epochs keep their order behind it, and reclaims
    # for pressure take the open message first and then the older of two
    # messages opened an epoch apart, though its context number is higher
    w.mark("epoch merge")
    w.restart()
    w.write(ADDR_THRESH, 0xFF00)
    open_message(w, 9, 600, [0])
    for _ in range(4):
        age(w, 64, avoid=[9, 120, 2])
    if w.model.epoch != 0 or w.model.ctx[9].epoch != 1:
        raise CaseError("epoch merge: the wrap did not move the open message on")
    open_message(w, 120, 4096, range(8))
    age(w, 63, avoid=[9, 120, 2])
    open_message(w, 2, 4096, range(8))
    if w.model.epoch != 1 or w.model.ctx[9].epoch != 2:
        raise CaseError("epoch merge: epochs not as planned")
    held = hold_until(w, [9, 120, 2], lambda victims: len(victims) == 2)
    w.write(ADDR_THRESH, 0xFFF0)
    victims = w.quiet()
    if victims != [9, 120]:
        raise CaseError("epoch merge reclaimed %r" % victims)
    w.check_counters()
    for record in held:
        w.read(record)
    w.quiet()
    w.write(ADDR_THRESH, 0xFF10)
    w.drain()
    w.check_counters()

    # register values around the cap, each at its admission boundary: a
    # packet is taken at a free count equal to the threshold in effect and
    # refused one below; the values flip every bit of the compare with 232
    w.mark("threshold cap")
    w.restart()
    w.write(ADDR_THRESH, 0xFF00)
    held = []
    for value in (235, 234, 233, 232, 236, 240, 248, 255, 231, 230, 229):
        limit = min(value, 232)
        set_free_count(w, limit, held)
        w.write(ADDR_THRESH, 0xFF00 | value)
        conn, call = w.new_key()
        record, _ = w.message(conn, call, 32, expect="complete")
        held.append(record)
        conn, call = w.new_key()
        w.meta(conn, call, 0, 32, expect="refused_seg")
        w.write(ADDR_THRESH, 0xFF00)
    w.quiet()
    w.check_counters()
    for record in held:
        if record not in w.read_done:
            w.read(record)
    w.quiet()
    w.write(ADDR_THRESH, RESET_THRESH)

    # about a hundred one-segment victims while steering accesses take slots
    w.mark("dense reclaims")
    w.restart()
    w.write(ADDR_THRESH, 0xFF00)
    for set_number in range(128):
        for _ in range(1 if set_number % 4 else 0):
            open_message(w, set_number, 300, [0])
    w.quiet()
    steer_before = w.bubbles_start()
    w.write(ADDR_THRESH, 0xFFF0)
    for round_number in range(6):
        for index in range(16):
            steer_access(w, index)
    victims = w.quiet()
    w.bubbles_check(steer_before, victims)
    if len(victims) < 60:
        raise CaseError("dense reclaims took only %d" % len(victims))
    w.check_counters()
    w.write(ADDR_THRESH, 0xFF10)
    w.drain()
    w.check_counters()

    # epochs decide the victims: 240 one-segment messages opened in planned
    # epochs, reclaimed at 232 while steering accesses take slots; the order of
    # the reclaims is the order of their segments on the free list, which the
    # next single-packet messages show in their descriptors
    rng = w.rng
    order = list(range(128))
    rng.shuffle(order)
    first, second = order[:64], order[64:]
    left_first = rng.sample(second, 16)
    left_second = rng.sample(first, 16)
    for number, (plan, left) in enumerate((
            ([first, second, [128 | s for s in first], [128 | s for s in second]], left_first),
            ([second, first, [128 | s for s in second], [128 | s for s in first]], left_second))):
        w.mark("epoch sweep %d" % number)
        epoch_sweep(w, [[c for c in group if c & 0x7F not in left or c < 128] for group in plan])

    # R10: two stale incomplete messages fill a set; a new key is refused and
    # the older way is reclaimed; a complete older way is left alone
    w.mark("R10 stale set")
    w.restart()
    open_message(w, 33, 600, [0])
    age(w, 64, avoid=[33, 44])
    open_message(w, 33, 600, [0])
    done = w.new_key(44)
    complete_record, _ = w.message(done[0], done[1], 32, expect="complete")
    age(w, 63, avoid=[33, 44])
    open_message(w, 44, 600, [0])
    age(w, 64, avoid=[33, 44])
    newcomer = w.new_key(33)
    w.meta(newcomer[0], newcomer[1], 0, 32, expect="refused_set")
    victims = w.quiet()
    if victims != [33]:
        raise CaseError("set-full reclaim took %r" % victims)
    record, _ = w.message(newcomer[0], newcomer[1], 32, expect="complete")
    w.read(record)
    other = w.new_key(44)
    w.meta(other[0], other[1], 0, 32, expect="refused_set")
    if w.quiet():
        raise CaseError("a complete older way was reclaimed")
    w.check_counters()
    w.read(complete_record)
    w.drain()
    w.check_counters()

    # the same with way 1 older than way 0: way 0 opens again one epoch after
    # way 1, and the set-full reclaim takes way 1
    w.mark("R10 way 1 older")
    w.restart()
    placeholder = w.new_key(33)
    first_record, _ = w.message(placeholder[0], placeholder[1], 32, expect="complete")
    older = open_message(w, 33, 600, [0])
    w.read(first_record)
    age(w, 64, avoid=[33])
    newer = open_message(w, 33, 600, [0])
    age(w, 64, avoid=[33])
    if w.model.find(older[0] | older[1] << 24) != 128 | 33 or \
            w.model.find(newer[0] | newer[1] << 24) != 33:
        raise CaseError("R10 way 1 older: ways not as planned")
    newcomer = w.new_key(33)
    w.meta(newcomer[0], newcomer[1], 0, 32, expect="refused_set")
    victims = w.quiet()
    if victims != [128 | 33]:
        raise CaseError("set-full reclaim with way 1 older took %r" % victims)
    record, _ = w.message(newcomer[0], newcomer[1], 32, expect="complete")
    w.read(record)
    w.check_counters()
    w.drain()
    w.check_counters()

    stale_sets(w)

    # a refusal for lack of a segment while every message is complete is
    # kept until the next reclaim, so a message that opens later is reclaimed
    w.mark("idle refusal")
    w.restart()
    w.write(ADDR_THRESH, 0xFF00)
    full = []
    for set_number in range(16):
        conn, call = w.new_key(set_number)
        record, _ = w.message(conn, call, 4096, expect="admit|complete")
        full.append(record)
    w.quiet()
    conn, call = w.new_key(empty_set(w))
    w.meta(conn, call, 0, 32, expect="refused_seg")
    w.quiet()
    w.read(full[0])
    w.quiet()
    conn, call = w.new_key(empty_set(w))
    w.meta(conn, call, 0, 600, expect="admit")
    w.quiet()
    w.check_counters()
    for record in full[1:]:
        w.read(record)
    w.drain()
    w.check_counters()

    threshold_sweep(w)
    lone_message(w)
    walk_under_readout(w)
    walk_free_timing(w)
    w.restart()

    # nothing lost: every context and segment still usable
    w.mark("capacity sweep")
    w.capacity_sweep()
    w.check_counters()

    # every context's merge: way 0 and then way 1 of sets 8 to 127 open in
    # the first epochs and are merged on by the wrap, so each is reclaimed in
    # its place only if its merge wrote the right epoch
    for ways in (0, 1):
        merge_sweep(w, ways)


# reclaim races

@case
def reclaim_race(w):
    """R4: a set-full reclaim of a message whose next packet is in each stage
    around the reclaim slot; a reclaim selected just before its message
    completes. Each trial ends with a probe of the free count and a core
    reset, so that every position of the slot has its own expectations."""
    w.init(steering=rotation_steering())
    w.credit_mode(0, delay=2)
    w.skew = 2
    window_size = 10

    def setup(victim_packets):
        set_number = 33
        victim = open_message(w, set_number, 1000, range(victim_packets))
        age(w, 63, avoid=[set_number])
        open_message(w, set_number, 600, [0])
        w.quiet()
        if w.model.epoch != 1:
            raise CaseError("victim is not one epoch old")
        trigger = w.new_key(set_number)
        return set_number, victim, trigger

    suffix = probe_suffix(w)

    for title, packets_before, index, positions in (
            ("R4 next packet", 2, 2, range(window_size)),
            ("R4 completing", 3, 3, range(2, window_size))):
        for position in positions:
            w.mark("%s %d" % (title, position))
            set_number, victim, trigger = setup(packets_before)
            window = race_window(w, window_size, victim, index, 1000, position, [set_number])
            w.race(dict(conn=trigger[0], call=trigger[1], index=0, msg_len=32), window, suffix)

    murphi_reclaims(w)



# refusal rate of the two-way table

@case
def random_keys(w):
    """R21: random keys against the two-way table.  The refusals must equal the
    model's exactly; the run also reports the rate against 1 - exp(-L)(1 + L)."""
    w.init(steering=rotation_steering())
    w.credit_mode(0, delay=2)
    held = []
    live = 0
    for target in (64, 128):
        w.mark("fill to %d" % target)
        while live < target:
            conn, call = w.new_key(roomy=False)
            outcome, record = w.meta(conn, call, 0, 32)
            if record is not None:
                held.append(record)
                live += 1
        w.quiet()
        full_sets = sum(1 for n in range(128)
                        if w.model.ctx[n].valid and w.model.ctx[128 | n].valid)
        w.mark("probe L=%d" % target)
        before = w.model.counters["refused_set"]
        attempts = 300
        for _ in range(attempts):
            conn, call = w.new_key(roomy=False)
            outcome, record = w.meta(conn, call, 0, 32)
            if record is not None:
                w.read(record)
                w.wait_read(record)
        refused = w.model.counters["refused_set"] - before
        w.check_counters()
        load = live / 128.0
        formula = 1.0 - math.exp(-load) * (1.0 + load)
        w.op(OP_REPORT, a1=int(round(load * 100)), a3=full_sets, a4=attempts, a5=refused,
             data=int(round(formula * 1e6)))
    for record in held:
        w.read(record)
    w.quiet()
    w.check_counters()


# resets

def traffic(w, count, read=True):
    rng = w.rng
    records = []
    for _ in range(count):
        conn, call = w.new_key()
        count_packets = rng.randint(1, 4)
        msg_len = 256 * (count_packets - 1) + rng.randint(1, 256)
        order = list(range(count_packets))
        rng.shuffle(order)
        record, _ = w.message(conn, call, msg_len, order=order, expect="admit|complete",
                              skew=rng.choice((0, 2, 5)))
        records.append(record)
        if read:
            w.read(record)
    return records


def credit_check(w, core, credits):
    """R5: the core takes exactly the loaded number of credits."""
    w.credit_mode(1 << core)
    records = fillers(w, credits + 1, read=False, steer=core)
    for record in records[:credits]:
        w.wait_desc(record)
    w.not_received(records[credits], 100)
    w.credit_mode(0)
    w.quiet()
    for record in records:
        w.read(record)
    w.quiet()


def first_accesses(w, stale, bus_addr, bus_value=None, bus_error=False):
    """A packet, a readout request and a bus access from the first cycle after
    a reset ends.  Without a stale handle the first readout request after the
    reset is the one that the caller sends for the returned record."""
    # the request goes first, so that it does not wait for the packet
    if stale is not None:
        w.op(OP_READ_RAW, data=stale)
        if w.model.readout(stale) is not None:
            raise CaseError("stale handle streams")
    conn, call = w.new_key()
    record, _ = w.message(conn, call, 32, expect="complete")
    if bus_error:
        w.expect(bus_addr, 0, flags=AHB_EXPECT_ERROR)
    else:
        w.expect(bus_addr, bus_value)
    if stale is not None:
        w.op(OP_DMA_SYNC)
    return record


def early_kinds(edge, core_down=False):
    """Bus transfers tried with the address phase at one hclk edge after
    hrst_n rises: a write and a read of each fabric register that the core
    uses, an unmapped page, and a steering write or a counter read."""
    kinds = ["write_thresh", "write_credits", "read_thresh"]
    if edge == 1:
        kinds += ["write_unmapped", "read_unmapped"]
    kinds.append("read_counter" if core_down else "write_steer")
    return kinds


def early_access(w, kind, edge, core_down):
    """One transfer of early_kinds, queued while the fabric is in reset."""
    value = 0x30 + edge
    if kind == "write_thresh":
        w.write_at(ADDR_THRESH, 0xFF00 | value, edge)
    elif kind == "write_credits":
        w.write_at(ADDR_CREDITS, 0xFFFFFFF0 | (edge + 5), edge)
    elif kind == "read_thresh":
        w.read_at(ADDR_THRESH, edge)
    elif kind == "write_unmapped":
        # decoded as CTRL, it would set enable
        w.write_at(0x800, 0xFFFFFFFF, edge)
    elif kind == "read_unmapped":
        w.read_at(0x804, edge)
    elif kind == "write_steer":
        w.write_at(ADDR_STEER + 4 * 7, 12 + edge, edge)
    elif kind == "read_counter":
        w.read_at(0x030, edge, value=0, flags=AHB_EXPECT_ERROR)
    else:
        raise CaseError("unknown early access %s" % kind)


def early_check(w, kind):
    """Reads back what early_access changed, and undoes a steering write."""
    if kind in ("write_unmapped", "read_unmapped"):
        w.expect(ADDR_CTRL)
        w.expect(ADDR_THRESH)
    elif kind == "write_credits":
        w.expect(ADDR_CREDITS)
    elif kind == "write_steer":
        w.expect(ADDR_STEER + 4 * 7)
        w.steer(7, 7)
    else:
        w.expect(ADDR_THRESH)


@case
def resets(w):
    """R3, R5: rst_n alone in mid-traffic, hrst_n alone, both together, each at
    the minimum length of 16 ns from a random phase; the first access on the
    ingress, readout and bus ports after each; bus transfers whose address
    phase falls in each of the first three hclk cycles after hrst_n rises;
    accesses cut by a reset."""
    rng = w.rng
    credits = 3
    thresh = 0xFF18
    w.init(credits=credits, thresh=thresh, steering=rotation_steering())
    w.credit_mode(0, delay=2)
    w.dma_mode(80)
    w.mark("before resets")
    records = traffic(w, 20)
    w.quiet()
    w.check_counters()
    credit_check(w, 7, credits)
    stale = w.records[records[-1]]["handle"] | 3 << 8

    for trial in range(3):
        w.mark("rst_n alone %d" % trial)
        w.set_lossy()
        traffic(w, 30)
        w.wait(rng.randint(40, 200))
        w.reset(core=True, phase_ps=rng.randint(0, 1999))
        w.credit_load()
        # the last trial's first readout request is a full message
        record = first_accesses(w, stale if trial < 2 else None, 0x01C, bus_error=True)
        w.poll_ready()
        w.read(record)
        w.expect(ADDR_THRESH, thresh)
        credit_check(w, 4 + trial, credits)
        traffic(w, 10)
        w.quiet()
        w.check_counters()

    w.mark("hrst_n alone")
    w.credit_mode(1 << 9)
    held = fillers(w, credits + 1, read=False, steer=9)
    for record in held[:credits]:
        w.wait_desc(record)
    records = traffic(w, 30)
    w.wait(rng.randint(10, 60))
    w.reset(core=False, fabric=True, phase_ps=rng.randint(0, 1999))
    w.expect(ADDR_THRESH, RESET_THRESH)
    w.expect(ADDR_CREDITS, 4)
    w.expect(ADDR_CTRL, 0)
    w.wait(40)
    w.op(OP_EXPECT_READY, a1=0, a2=40)
    w.not_received(held[credits], 10)
    w.write(ADDR_CREDITS, credits, sync=False)
    w.write(ADDR_THRESH, thresh, sync=False)
    w.write(ADDR_CTRL, 1, sync=False)
    w.not_received(held[credits], 60)
    w.credit_mode(0)
    w.quiet()
    for record in held:
        w.read(record)
    w.quiet()
    w.check_counters()

    for trial in range(2):
        w.mark("both resets %d" % trial)
        w.set_lossy()
        traffic(w, 30)
        w.wait(rng.randint(40, 200))
        w.reset(core=True, fabric=True, phase_ps=rng.randint(0, 1999))
        record = first_accesses(w, stale if trial == 0 else None, ADDR_THRESH)
        w.poll_ready()
        w.write(ADDR_CREDITS, credits, sync=False)
        w.write(ADDR_THRESH, thresh, sync=False)
        w.write(ADDR_CTRL, 1, sync=False)
        w.credit_load()
        w.read(record)
        w.expect(ADDR_STEER + 4 * 5, 5)
        credit_check(w, 11 + trial, credits)
        traffic(w, 10)
        w.quiet()
        w.check_counters()

    # release timing.  Counted from the first clk edge after rst_n rises: the
    # synchronizer releases the core at edge 2, the free list is filled at
    # edges 3 to 34, and ing_meta_ready and dma_req_ready are first high in
    # the cycle that ends at edge 36, which takes the packet and the request
    # waiting since the reset.  After hrst_n rises the fabric leaves reset at
    # hclk edge 2, and an address phase at edge 1 or 2 is held until edge 3.
    w.mark("release timing")
    length = RESET_MIN_PS
    for phase in (7, 137, 267, 397, 527):
        w.wait(3)
        w.wait_ns(phase)
        w.reset_edge(core=True)
        w.wait_ns(length)
        w.op(OP_READ_RAW, data=stale)
        if w.model.readout(stale) is not None:
            raise CaseError("stale handle streams")
        conn, call = w.new_key()
        record, _ = w.message(conn, call, 32, expect="complete")
        w.reset_edge(core=True, release=True)
        w.credit_load()
        w.expect_rise(READY_EDGE, READY_EDGE)
        w.op(OP_DMA_SYNC)
        w.poll_ready()
        w.read(record)
        w.quiet()
    for edge in (1, 2, 3, 4):
        for kind in early_kinds(edge):
            w.wait(3)
            w.wait_ns(edge * 131 + 7)
            w.reset_edge(fabric=True)
            # queued an hclk period before the release, for the bus agent to see it in reset
            w.wait_ns(length - 2500)
            early_access(w, kind, edge, core_down=False)
            w.wait_ns(2500)
            w.reset_edge(fabric=True, release=True)
            w.op(OP_AHB_SYNC)
            early_check(w, kind)
    for edge in (1, 2, 3):
        for kind in early_kinds(edge, core_down=True):
            w.wait(3)
            w.wait_ns(edge * 211 + 7)
            w.reset_edge(core=True, fabric=True)
            w.wait_ns(length - 2500)
            early_access(w, kind, edge, core_down=True)
            w.op(OP_READ_RAW, data=stale)
            w.model.readout(stale)
            w.wait_ns(2500)
            w.reset_edge(core=True, fabric=True, release=True)
            w.expect_rise(0, READY_EDGE)
            w.op(OP_AHB_SYNC)
            early_check(w, kind)
            w.op(OP_DMA_SYNC)
            w.poll_ready()
    w.write(ADDR_CREDITS, credits, sync=False)
    w.write(ADDR_THRESH, thresh, sync=False)
    w.write(ADDR_CTRL, 1, sync=False)
    w.credit_load()
    traffic(w, 10)
    w.quiet()
    w.check_counters()

    w.mark("reset in access")
    for delay in (1000, 2500, 4000):
        w.op(OP_AHB_READ, flags=AHB_EXPECT_ERROR | AHB_NO_WAIT, a4=0x030, a5=0xFFFFFFFF)
        w.wait_ns(delay)
        w.reset(core=True)
        w.op(OP_AHB_SYNC)
        w.poll_ready()
        w.credit_load()
    w.op(OP_AHB_WRITE, flags=AHB_ALLOW_ERROR | AHB_NO_WAIT, a4=ADDR_STEER + 4 * 6, a5=2, data=6)
    w.wait_ns(1500)
    w.reset(core=True)
    w.op(OP_AHB_SYNC)
    w.poll_ready()
    w.credit_load()
    w.expect(ADDR_STEER + 4 * 6, 6)
    traffic(w, 10)
    w.quiet()
    w.check_counters()


@case
def reset_crossing(w):
    """Each reset alone and both together, 16 ns long, started 0 to 19 ns
    after a settings write (each cycle of its transfer) and during a counter read, then probes of the settings
    that the core holds (threshold and credits)."""
    rng = w.rng
    credits = 2
    w.init(credits=credits, steering=rotation_steering())
    w.credit_mode(0, delay=2)

    def probe():
        records = []
        for _ in range(18):
            conn, call = w.new_key()
            outcome, record = w.meta(conn, call, 0, 32)
            if record is not None:
                records.append(record)
        w.quiet()
        for record in records:
            w.read(record)
        w.quiet()

    for kind in ("rst_n", "hrst_n", "both"):
        for step in range(20):
            w.mark("%s step %d" % (kind, step))
            value = 0xFFF0 if step % 2 == 0 else 0xFF14
            w.op(OP_AHB_WRITE, a4=ADDR_THRESH, a5=2, data=value)
            w.model.write(ADDR_THRESH, value)
            w.wait_ns(step * 1000 + rng.randint(0, 999))
            core = kind != "hrst_n"
            fabric = kind != "rst_n"
            w.reset(core=core, fabric=fabric)
            w.poll_ready()
            if fabric:
                w.write(ADDR_CREDITS, credits, sync=False)
                w.write(ADDR_CTRL, 1, sync=False)
            if core:
                w.credit_load()
            w.expect(ADDR_THRESH)
            probe()
            credit_check(w, step % 16, credits)
            w.check_counters()

    for step in range(8):
        w.mark("count read %d" % step)
        w.op(OP_AHB_READ, flags=AHB_ALLOW_ERROR | AHB_NO_WAIT | AHB_NO_CHECK, a4=0x030, a5=0xFFFFFFFF)
        w.wait_ns(step * 1000 + rng.randint(0, 999))
        w.reset(core=True)
        w.op(OP_AHB_SYNC)
        w.poll_ready()
        w.credit_load()
        probe()
        w.check_counters()


# transfers in sequence

SETTINGS = (ADDR_CTRL, ADDR_THRESH, ADDR_CREDITS)


def counter_addr(w):
    return w.rng.choice(COUNTERS)[1]


def steer_entry(w):
    """A steering entry that no packet of the case uses."""
    return ADDR_STEER + 4 * w.rng.randrange(16, 256)


def settled(w, cycles=40):
    """Lets the settings transfers of the writes just made reach the core."""
    w.bus_sync()
    w.wait(cycles)


def reads_in_write(w):
    """A read in the data phase of a write: of the same register, of another
    and of STATUS.  Every register ends as it started."""
    w.mark("read in the data phase of a write")
    start = {addr: w.model.read(addr) for addr in SETTINGS}
    values = {ADDR_CTRL: (0xFFFFFFFE, 0x00000001, 0x80000000, start[ADDR_CTRL]),
              ADDR_THRESH: (0x12345678, 0xA5C3FF20, 0x000000E8, 0x0000FFFF, start[ADDR_THRESH]),
              ADDR_CREDITS: (0xFFFFFFF7, 0x5A5A5A53, 0x00000010, start[ADDR_CREDITS])}
    for addr in SETTINGS:
        for value in values[addr]:
            w.transfer(True, addr, value)
            w.transfer(False, addr, gap=0)
    for addr in SETTINGS:
        for other_addr in SETTINGS + (ADDR_STATUS, 0x0FC, 0x800):
            if other_addr == addr:
                continue
            w.transfer(True, addr, w.rng.getrandbits(32))
            w.transfer(False, other_addr, gap=0)
            w.transfer(True, addr, start[addr], gap=0)
            w.transfer(False, addr, gap=0)
    settled(w)


def write_pairs(w):
    """Write after write to one register, read back in the data phase of the
    second.  What the core takes is seen through admission (THRESH), the
    metadata channel (CTRL) and the credits loaded at the next core reset
    (CREDITS)."""
    w.mark("write after write, THRESH")
    held = []
    while w.model.free_count() > w.model.threshold_max - 4:
        conn, call = w.new_key()
        record, _ = w.message(conn, call, 4096, expect="admit|complete")
        held.append(record)
    w.quiet()
    count = w.model.free_count()
    saved = w.model.thresh_reg
    for first, second in ((count + 1, count), (count, count + 1), (count + 1, count + 1),
                          (count, count)):
        w.transfer(True, ADDR_THRESH, 0xFF00 | first)
        w.transfer(True, ADDR_THRESH, 0xFF00 | second, gap=0)
        w.transfer(False, ADDR_THRESH, gap=0)
        settled(w)
        conn, call = w.new_key()
        outcome, record = w.meta(conn, call, 0, 32, expect="complete" if second <= count
                                 else "refused_seg")
        if record is not None:
            held.append(record)
        w.quiet()
        count = w.model.free_count()
    w.write(ADDR_THRESH, saved)
    w.quiet()
    for record in held:
        w.read(record)
    w.quiet()

    w.mark("write after write, CTRL")
    for first, second in ((0, 1), (1, 0), (0, 0), (1, 1)):
        w.transfer(True, ADDR_CTRL, first)
        w.transfer(True, ADDR_CTRL, second, gap=0)
        w.transfer(False, ADDR_CTRL, gap=0)
        settled(w)
        w.op(OP_EXPECT_READY, a1=second, a2=40)
    w.write(ADDR_CTRL, 1)
    conn, call = w.new_key()
    record, _ = w.message(conn, call, 32, expect="complete")
    w.read(record)
    w.quiet()

    w.mark("write after write, CREDITS")
    for first, second in ((6, 3), (2, 3)):
        w.transfer(True, ADDR_CREDITS, first)
        w.transfer(True, ADDR_CREDITS, second, gap=0)
        w.transfer(False, ADDR_CREDITS, gap=0)
        settled(w)
    w.restart()
    credit_check(w, 5, 3)


def accesses_behind_settings(w):
    """A counter or steering access in the data phase of one or two settings
    writes goes after their transfers, and ends with the core holding the new
    settings, which the metadata channel shows for CTRL."""
    w.mark("core-side access behind settings writes")
    for trial in range(4):
        for access in ("counter", "steering read", "steering write"):
            addr = counter_addr(w) if access == "counter" else steer_entry(w)
            write = access == "steering write"
            data = w.rng.randrange(16)

            w.wait(70)
            w.transfer(True, ADDR_CTRL, 0)
            w.transfer(write, addr, data, gap=0, wait_class=WAIT_SETTINGS)
            w.bus_sync()
            w.op(OP_EXPECT_READY, a1=0, a2=8)
            w.wait(70)
            w.transfer(True, ADDR_CTRL, 1)
            w.transfer(write, addr, data, gap=0, wait_class=WAIT_SETTINGS)
            w.bus_sync()
            w.op(OP_EXPECT_READY, a1=1, a2=8)

            w.wait(70)
            first, second = w.rng.sample(SETTINGS, 2)
            w.transfer(True, first, w.model.read(first))
            w.transfer(True, second, w.model.read(second), gap=0)
            w.transfer(write, addr, data, gap=0, wait_class=WAIT_TWO)
            w.transfer(False, addr, gap=0, wait_class=WAIT_AFTER)
            w.bus_sync()

            w.wait(70)
            for register in SETTINGS:
                w.transfer(True, register, w.model.read(register), gap=0)
            w.transfer(write, addr, data, gap=0, wait_class=WAIT_TWO)
            w.bus_sync()
    w.wait(70)


def core_accesses_in_sequence(w):
    """Core-side accesses back to back, each address phase in the last cycle
    of the access before it, after one with the handshake idle."""
    w.mark("core-side accesses back to back")
    for trial in range(8):
        w.wait(70)
        w.wait_ns(w.rng.randrange(10000))
        entry = steer_entry(w)
        w.transfer(False, counter_addr(w), wait_class=WAIT_IDLE)
        w.transfer(False, counter_addr(w), gap=0, wait_class=WAIT_AFTER)
        w.transfer(False, entry, gap=0, wait_class=WAIT_AFTER)
        w.transfer(True, entry, trial, gap=0, wait_class=WAIT_AFTER)
        w.transfer(False, entry, gap=0, wait_class=WAIT_AFTER)
        w.transfer(True, entry, 15 - trial, gap=0, wait_class=WAIT_AFTER)
        w.transfer(True, entry, trial + 1, gap=0, wait_class=WAIT_AFTER)
        w.transfer(False, entry, gap=0, wait_class=WAIT_AFTER)
        w.transfer(False, counter_addr(w), gap=0, wait_class=WAIT_AFTER)
        w.transfer(False, ADDR_STATUS, gap=0)
        w.transfer(False, counter_addr(w), gap=0)
        w.bus_sync()

    w.mark("core-side accesses, handshake idle")
    for trial in range(12):
        w.wait(4)
        w.wait_ns(w.rng.randrange(10000))
        w.transfer(False, counter_addr(w), wait_class=WAIT_IDLE)
        w.bus_sync()
        w.wait(4)
        w.wait_ns(w.rng.randrange(10000))
        entry = steer_entry(w)
        if trial % 2:
            w.transfer(True, entry, w.model.read(entry), wait_class=WAIT_IDLE)
        else:
            w.transfer(False, entry, wait_class=WAIT_IDLE)
        w.bus_sync()


def second_subordinate(w):
    """Transfers to the second subordinate between the block's own, with the
    block's address phase held while the second subordinate's wait states hold
    ahb_hready low.  The second subordinate's writes go to the addresses of
    the block's registers with data that the block would keep."""
    w.mark("second subordinate")
    entry = steer_entry(w)
    for waits in range(6):
        value = 0xFF00 | (0x11 + waits)
        w.other(True, ADDR_THRESH, 0xFFFFFF00 | waits, waits=waits)
        w.transfer(False, ADDR_THRESH, gap=0)
        w.other(False, ADDR_CTRL, gap=0, waits=waits)
        w.transfer(True, ADDR_THRESH, value, gap=0)
        w.other(True, ADDR_CREDITS, 0xF, gap=0, waits=waits)
        w.transfer(False, ADDR_THRESH, gap=0)
        w.other(True, ADDR_CTRL, 0, gap=0, waits=waits)
        w.transfer(False, counter_addr(w), gap=0)
        w.other(True, entry, 0xF, gap=0, waits=waits)
        w.transfer(True, entry, waits, gap=0)
        w.other(False, entry, gap=0, waits=waits)
        w.transfer(False, entry, gap=0)
        w.other(True, ADDR_THRESH, 0xFFFFFFFF, gap=0, waits=waits)
        w.transfer(False, ADDR_CTRL, gap=0)
        w.bus_sync()
        w.wait(70)

    w.mark("both subordinates, drawn gaps and wait states")
    w.bus_mode(other_percent=40)
    for trial in range(80):
        kind = w.rng.randrange(6)
        if kind == 0:
            w.transfer(True, ADDR_THRESH, 0xFF00 | w.rng.randrange(0x10, 0x20))
        elif kind == 1:
            w.transfer(False, w.rng.choice(SETTINGS + (ADDR_STATUS,)))
        elif kind == 2:
            w.transfer(False, counter_addr(w))
        elif kind == 3:
            entry = steer_entry(w)
            w.transfer(True, entry, w.rng.randrange(16))
            w.transfer(False, entry)
        elif kind == 4:
            w.other(w.rng.randrange(2), w.rng.randrange(0, 0x1000, 4), w.rng.getrandbits(32))
        else:
            w.transfer(False, steer_entry(w))
    w.bus_sync()
    w.bus_mode()
    w.write(ADDR_THRESH, RESET_THRESH)


def error_sequences(w):
    """Transfers around the two-cycle ERROR of core-side accesses while the core
    is held in reset: presented in the first cycle and kept, or cancelled to
    IDLE there, and presented in the second cycle."""
    w.mark("transfers around ERROR responses")
    error = AHB_EXPECT_ERROR
    w.transfer(False, 0x010, flags=error)
    w.transfer(True, ADDR_THRESH, 0xFF21, gap=0, flags=AHB_OVER_ERROR)
    w.transfer(False, ADDR_THRESH, gap=0)
    w.transfer(False, 0x014, flags=error)
    w.transfer(True, ADDR_THRESH, 0xFF22, gap=0, flags=AHB_CANCEL)
    w.transfer(False, ADDR_THRESH)
    w.transfer(False, 0x018, flags=error)
    w.transfer(True, ADDR_THRESH, 0xFF23, flags=AHB_AFTER_ERROR)
    w.transfer(False, ADDR_THRESH, gap=0)

    w.transfer(True, ADDR_STEER + 4 * 9, 1, flags=error)
    w.transfer(False, 0x030, gap=0, flags=error | AHB_OVER_ERROR)
    w.transfer(True, ADDR_STEER, 0, flags=error | AHB_AFTER_ERROR)
    w.transfer(False, 0x020, flags=error | AHB_AFTER_ERROR)
    w.transfer(False, ADDR_STATUS, flags=AHB_AFTER_ERROR, value=0)
    w.transfer(False, 0x02C, gap=0, flags=error)
    w.transfer(False, 0x010, gap=0, flags=error | AHB_CANCEL)
    w.transfer(True, ADDR_CREDITS, 9)
    w.transfer(False, ADDR_STEER + 4 * 3, flags=error)
    w.transfer(True, ADDR_CREDITS, 2, gap=0, flags=AHB_CANCEL)
    w.transfer(False, ADDR_CREDITS)
    w.transfer(False, 0x024, flags=error)
    w.transfer(False, ADDR_STATUS, gap=0, flags=AHB_OVER_ERROR, value=0)
    w.transfer(True, ADDR_THRESH, RESET_THRESH, gap=0)
    w.transfer(True, ADDR_CREDITS, 4, gap=0)
    w.transfer(False, ADDR_CREDITS, gap=0)
    w.bus_sync()


# bus

@case
def ahb(w):
    """Every register: reset values, reserved bits, the THRESH floor field,
    read-only and unmapped addresses, unaligned and narrow accesses, the
    steering table, counters, and accesses during and after each reset."""
    w.poll_ready()
    w.mark("reset values")
    w.expect(ADDR_CTRL, 0)
    w.expect(ADDR_THRESH, RESET_THRESH)
    w.expect(ADDR_CREDITS, 4)
    w.expect(ADDR_STATUS, 3)
    for _, addr in COUNTERS:
        w.expect(addr, 0)

    w.mark("masks")
    w.write(ADDR_CTRL, 0xFFFFFFFE)
    w.expect(ADDR_CTRL, 0)
    w.write(ADDR_THRESH, 0x12345678)
    w.expect(ADDR_THRESH, 0x0000FF78)
    w.write(ADDR_THRESH, 0x00000010)
    w.expect(ADDR_THRESH, 0x0000FF10)
    w.write(ADDR_THRESH, 0xFFFFFFFF)
    w.expect(ADDR_THRESH, 0x0000FFFF)
    w.write(ADDR_CREDITS, 0xFFFFFFF7)
    w.expect(ADDR_CREDITS, 7)
    w.write(ADDR_STATUS, 0, lost=True)
    w.expect(ADDR_STATUS, 3)
    for _, addr in COUNTERS:
        w.write(addr, 0xFFFFFFFF, lost=True)
        w.expect(addr, 0)
    for addr in (0x034, 0x038, 0x0FC, 0x100, 0x3FC, 0x800, 0xBFC, 0xFFC):
        w.write(addr, 0xFFFFFFFF, lost=True)
        w.expect(addr, 0)
    w.write(ADDR_CREDITS + 2, 5)
    w.expect(ADDR_CREDITS + 1, 5)
    w.expect(ADDR_CREDITS, 5)
    w.write(ADDR_THRESH, 0x20, size=0)
    w.expect(ADDR_THRESH, 0xFF20)
    w.write(ADDR_THRESH, 0x0000FF10, size=1)
    w.expect(ADDR_THRESH, RESET_THRESH)

    w.mark("steering table")
    for index in range(256):
        w.steer(index, (index * 5 + 3) % 16)
    for index in range(256):
        w.expect(ADDR_STEER + 4 * index, (index * 5 + 3) % 16)
    for index in range(0, 256, 17):
        w.write(ADDR_STEER + 4 * index, 0xFFFFFFF0 | index % 16)
        w.expect(ADDR_STEER + 4 * index, index % 16)
    for index in range(16):
        w.steer(index, index)
    w.steer_pool = list(range(16))

    w.mark("counters")
    w.write(ADDR_CREDITS, 4)
    w.write(ADDR_CTRL, 1)
    w.credit_load()
    w.credit_mode(0, delay=2)
    conn, call = w.new_key(steer=1)
    w.meta(conn, call, 0, 600, expect="admit")
    w.meta(conn, call, 0, 600, expect="duplicate")
    w.meta(conn, call, 5, 600, expect="malformed")
    w.meta(conn, call, 1, 600, last_mode=1, expect="admit")
    _, record = w.meta(conn, call, 2, 600, expect="complete")
    w.read(record)
    w.wait_read(record)
    w.read_raw(w.records[record]["handle"])
    trio = [w.new_key(90) for _ in range(3)]
    for conn, call in trio:
        w.meta(conn, call, 0, 32)
    w.quiet()
    w.wait(20)
    w.credit_pulse(1 << 3)
    w.model.counters["credit_error"] += 1
    w.write(ADDR_THRESH, 0xFFF0)
    for _ in range(20):
        conn, call = w.new_key()
        w.meta(conn, call, 0, 32)
    w.quiet()
    w.write(ADDR_THRESH, RESET_THRESH)
    w.quiet()
    w.check_counters()
    w.read_all()
    w.check_counters()

    reads_in_write(w)
    write_pairs(w)
    accesses_behind_settings(w)
    core_accesses_in_sequence(w)
    second_subordinate(w)
    w.check_counters()

    w.mark("core reset held")
    w.reset_edge(core=True)
    w.wait_ns(8000)
    w.expect(ADDR_THRESH, RESET_THRESH)
    w.expect(ADDR_STATUS, 0)
    w.expect(0x030, 0, flags=AHB_EXPECT_ERROR)
    w.write(0x030, 0, flags=AHB_EXPECT_ERROR, lost=True)
    w.write(ADDR_STEER, 0, flags=AHB_EXPECT_ERROR, lost=True)
    error_sequences(w)
    w.wait_ns(8000)
    w.reset_edge(core=True, release=True)
    w.expect(0x030, 0, flags=AHB_EXPECT_ERROR)
    w.poll_ready()
    w.credit_load()
    w.expect(0x030, 0)
    w.expect(ADDR_STEER, 0)

    w.mark("fabric reset")
    w.reset(fabric=True, core=False)
    w.write(ADDR_CREDITS, 9, sync=False)
    w.expect(ADDR_CREDITS, 9)
    w.expect(ADDR_CTRL, 0)
    w.reset(fabric=True, core=False)
    w.expect(ADDR_THRESH, RESET_THRESH)
    w.expect(ADDR_CREDITS, 4)
    w.poll_ready()
    w.write(ADDR_CTRL, 1, sync=False)
    w.check_counters()
    conn, call = w.new_key(steer=2)
    record, _ = w.message(conn, call, 32, expect="complete")
    w.read(record)
    w.quiet()
    w.check_counters()


def bus_during(w, number):
    """Steering reads and writes, STATUS and the second subordinate, queued
    with drawn gaps, so that they run pipelined while the packets arrive."""
    for index in range(4):
        entry = (number * 4 + index) % 16
        w.transfer(False, ADDR_STEER + 4 * entry)
        w.transfer(True, ADDR_STEER + 4 * entry, entry)
        w.other(index % 2, 0x100 * index + 4 * number, number)
    w.transfer(True, ADDR_STEER + 4 * (200 + number), number % 16)
    w.transfer(False, ADDR_STEER + 4 * (200 + number), gap=0)
    w.transfer(False, ADDR_STATUS, gap=0)
    w.bus_sync()


@case
def ahb_workload(w):
    """R9: steering reads and writes during the sustained workload, pipelined
    with the second subordinate's transfers; every descriptor still comes 7
    cycles after its metadata."""
    w.bus_mode(other_percent=30)
    sustained(w, windows=6, bus=bus_during, notes=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("cases", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--out", default=CASE_DIR)
    arguments = parser.parse_args()
    names = arguments.cases or sorted(CASES)
    os.makedirs(arguments.out, exist_ok=True)
    for seed, name in enumerate(sorted(CASES)):
        if name not in names:
            continue
        writer = CaseWriter(name, seed=1000 + seed, command=COMMAND)
        CASES[name](writer)
        writer.finish()
        writer.write_files(arguments.out)
        print("%-16s %6d operations %5d descriptors" % (name, len(writer.ops), len(writer.records)))


if __name__ == "__main__":
    main()
