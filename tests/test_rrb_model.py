import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                                "model"))

from rrb_model import (  # noqa: E402
    Model, handle_fields, pack_meta, packet_count, packet_length, set_index, steer_index,
    unpack_meta,
)


def key_in_set(set_number, serial, conn=0x000102):
    """A key of the given set: slice 7 of the key (call[31:25]) fixes the set."""
    call = serial << 4
    key = conn | call << 24
    call ^= (set_index(key) ^ set_number) << 25
    assert set_index(conn | call << 24) == set_number
    return conn, call


def fresh(threshold=16):
    model = Model()
    model.write(0x004, threshold)
    for index in range(256):
        model.write(0x400 + 4 * index, index % 16)
    return model


def send(model, conn, call, index, msg_len, send_id=1, pay_len=None):
    if pay_len is None:
        pay_len = packet_length(msg_len, index)
    return model.packet(pack_meta(conn, call, index, pay_len, msg_len, tag=send_id), send_id)


def send_message(model, conn, call, msg_len, order=None, first_send=1):
    order = order if order is not None else range(packet_count(msg_len))
    result = None
    for offset, index in enumerate(order):
        result = send(model, conn, call, index, msg_len, first_send + offset)
    return result


def test_fields_and_hashes():
    word = pack_meta(0xABCDEF, 0x12345678, 3, 200, 968, tag=77)
    fields = unpack_meta(word)
    assert fields["key"] == 0x12345678ABCDEF
    assert (fields["index"], fields["pay_len"], fields["msg_len"], fields["tag"]) == (3, 200, 968, 77)
    assert set_index(0) == 0
    assert set_index(1 << 49) == 1
    assert set_index(0x7F | 0x7F << 7) == 0
    assert steer_index(0x010203) == 0x01 ^ 0x02 ^ 0x03
    assert [packet_count(n) for n in (1, 256, 257, 4096)] == [1, 1, 2, 16]
    assert packet_length(968, 3) == 968 - 768
    assert packet_length(968, 1) == 256


def test_single_packet_message():
    model = fresh()
    outcome, completion = send(model, 0x000102, 5, 0, 32, send_id=9)
    assert outcome == "complete"
    assert completion.tail == 0 and completion.gen == 0
    assert completion.ctx == set_index(0x000102 | 5 << 24)
    assert completion.core == steer_index(0x000102) % 16
    assert completion.stream() == [(0, 32, 9, 0, True)]
    assert model.counters["completed"] == 1
    freed = model.readout(completion.handle)
    assert freed == [0]
    assert model.readout(completion.handle) is None
    assert model.counters["read_error"] == 1
    assert model.ctx[completion.ctx].gen == 1


def test_out_of_order_chain_and_offsets():
    model = fresh()
    outcome, completion = send_message(model, 0x000102, 7, 600, order=[2, 0, 1])
    assert outcome == "complete"
    assert completion.chain == [(2, 1), (0, 2), (1, 3)]
    offsets = [beat[0] for beat in completion.stream()]
    assert offsets[:8] == [256 + 32 * b for b in range(8)]
    assert offsets[8:16] == [32 * b for b in range(8)]
    assert offsets[16:] == [512 + 32 * b for b in range(3)]
    assert completion.stream()[-1][1] == 600 - 512 - 64
    assert completion.tail == 2


def test_duplicates_and_malformed():
    model = fresh()
    conn, call = 0x000102, 11
    assert send(model, conn, call, 2, 300)[0] == "malformed"
    assert send(model, conn, call, 0, 300, pay_len=255)[0] == "malformed"
    assert send(model, conn, call, 0, 300)[0] == "admit"
    assert send(model, conn, call, 0, 300)[0] == "duplicate"
    assert send(model, conn, call, 1, 400, pay_len=144)[0] == "malformed"
    assert send(model, conn, call, 1, 300)[0] == "complete"
    assert send(model, conn, call, 1, 300)[0] == "duplicate"
    assert model.counters["malformed"] == 3 and model.counters["duplicate"] == 2


def test_free_list_counts_whole_words():
    model = fresh()
    records = []
    for serial in range(3):
        conn, call = key_in_set(serial, serial)
        records.append(send(model, conn, call, 0, 32)[1])
    assert model.free_count() == 253
    model.readout(records[0].handle)
    assert model.free_count() == 253
    assert model.partial == [0]


def test_part_filled_word_below_one_word():
    model = fresh(threshold=0)
    large = []
    for serial in range(15):
        conn, call = key_in_set(serial, serial)
        large.append(send_message(model, conn, call, 4096, first_send=100 * serial)[1])
    small = []
    for serial in range(15, 23):
        conn, call = key_in_set(serial, serial)
        small.append(send(model, conn, call, 0, 32)[1])
    assert model.free_count() == 8 and not model.partial
    # frees at a count of 8 wait in a part-filled word
    for record in small[:3]:
        model.readout(record.handle)
    assert model.free_count() == 8 and len(model.partial) == 3
    # the hand-out that leaves 7 hands the word on with it
    conn, call = key_in_set(30, 30)
    assert send(model, conn, call, 0, 32)[0] == "complete"
    assert model.free_count() == 10 and not model.partial
    for serial in range(31, 34):
        conn, call = key_in_set(serial, serial)
        send(model, conn, call, 0, 32)
    assert model.free_count() == 7
    # below one word a freed segment counts at once, from 8 on it waits
    model.readout(small[3].handle)
    assert model.free_count() == 8 and not model.partial
    model.readout(small[4].handle)
    assert model.free_count() == 8 and len(model.partial) == 1
    # eight waiting make a word at any count
    model.readout(large[0].handle)
    assert model.free_count() == 24 and len(model.partial) == 1


def test_admission_threshold_and_refused_set():
    model = fresh(threshold=250)
    assert model.threshold == 232
    admitted = 0
    for serial in range(30):
        conn, call = key_in_set(serial, serial)
        outcome, _ = send(model, conn, call, 0, 32)
        admitted += outcome == "complete"
    assert admitted == 25
    assert model.counters["refused_seg"] == 5
    model = fresh()
    for serial in range(3):
        conn, call = key_in_set(9, serial)
        outcome, _ = send(model, conn, call, 0, 32)
    assert outcome == "refused_set"
    assert model.pending_r10 is None


def test_epoch_advance_and_victim_order():
    model = fresh()
    conn, call = key_in_set(5, 1)
    send(model, conn, call, 0, 600)
    assert model.ctx[5].epoch == 0
    for serial in range(63):
        c, k = key_in_set(10 + serial % 100, 100 + serial)
        send(model, c, k, 0, 32)
    assert model.epoch == 1
    conn2, call2 = key_in_set(3, 2)
    send(model, conn2, call2, 0, 600)
    assert model.ctx[3].epoch == 1
    # the older epoch goes first even with a higher context number
    assert model.select_victim() == 5


def test_threshold_cap_boundary():
    # a value above 232 acts as 232: the last packet is taken at a free count
    # equal to the threshold in effect, the next is refused one below it
    for value in (229, 230, 231, 232, 233, 234, 235, 236, 240, 248, 255):
        model = fresh(threshold=value)
        limit = min(value, 232)
        serial = 0
        while True:
            conn, call = key_in_set(serial % 128, serial)
            before = model.free_count()
            outcome, _ = send(model, conn, call, 0, 32)
            if outcome != "complete":
                break
            assert before >= limit
            serial += 1
        assert outcome == "refused_seg"
        assert before == limit - 1
        assert serial == 256 - limit + 1


def test_victims_by_epoch_then_number():
    # contexts of different epochs in both orders of context number
    model = fresh(threshold=0)
    plan = [[100, 7], [5, 120], [64, 3]]
    filler = 0
    for epoch, sets in enumerate(plan):
        assert model.epoch == epoch
        for set_number in sets:
            conn, call = key_in_set(set_number, 7000 + set_number)
            send(model, conn, call, 0, 600)
            assert model.ctx[set_number].epoch == epoch
        for _ in range(64 - len(sets)):
            c, k = key_in_set(20 + filler % 40, 8000 + filler)
            filler += 1
            outcome, completion = send(model, c, k, 0, 32)
            model.readout(completion.handle)
    order = []
    while model.epoch_count[0] + model.epoch_count[1] + model.epoch_count[2]:
        victim = model.select_victim()
        model._reclaim(victim, model.ctx[victim].gen)
        order.append(victim)
    assert order == [7, 100, 5, 120, 3, 64]


def test_advance_merges_the_oldest_epoch():
    model = fresh()
    conn, call = key_in_set(1, 1)
    send(model, conn, call, 0, 600)
    for serial in range(63):
        c, k = key_in_set(20 + serial % 100, 200 + serial)
        outcome, completion = send(model, c, k, 0, 32)
        model.readout(completion.handle)
    assert model.epoch == 1
    conn2, call2 = key_in_set(2, 2)
    send(model, conn2, call2, 0, 600)
    # three more advances: the wrap into epoch 0 moves the open message on
    # to epoch 1, which stays the oldest
    for serial in range(64 * 3 - 1):
        c, k = key_in_set(20 + serial % 100, 400 + serial)
        outcome, completion = send(model, c, k, 0, 32)
        model.readout(completion.handle)
    assert model.epoch == 0
    assert model.ctx[1].epoch == 1 and model.ctx[2].epoch == 1
    assert model.epoch_count == [0, 2, 0, 0]
    assert model.select_victim() == 1


def test_idle_set_full_reclaim():
    # two stale messages fill a set in the current epoch with nothing else
    # going on; the second refusal of the set reclaims the older way
    model = fresh()
    for serial in (1, 2):
        conn, call = key_in_set(7, serial)
        assert send(model, conn, call, 0, 300)[0] == "admit"
    conn_k, call_k = key_in_set(7, 3)
    assert send(model, conn_k, call_k, 0, 100)[0] == "refused_set"
    assert model.pending_r10 is None and model.settle() == []
    assert send(model, conn_k, call_k, 0, 100)[0] == "refused_set"
    assert model.pending_r10 == (7, True)
    assert model.settle() == [7]
    assert send(model, conn_k, call_k, 0, 100)[0] == "complete"
    assert model.counters["refused_set"] == 2


def test_set_full_reclaim():
    model = fresh()
    conn_v, call_v = key_in_set(7, 1)
    send(model, conn_v, call_v, 0, 600)
    for serial in range(63):
        c, k = key_in_set(20 + serial % 100, 300 + serial)
        outcome, completion = send(model, c, k, 0, 32)
        model.readout(completion.handle)
    conn_w, call_w = key_in_set(7, 2)
    send(model, conn_w, call_w, 0, 600)
    conn_k, call_k = key_in_set(7, 3)
    assert send(model, conn_k, call_k, 0, 32)[0] == "refused_set"
    assert model.pending_r10 == (7, False)
    assert model.settle() == [7]
    assert model.counters["reclaim"] == 1
    assert send(model, conn_k, call_k, 0, 32)[0] == "complete"


def test_pressure_reclaim_at_threshold_zero():
    model = fresh(threshold=0)
    for serial in range(16):
        conn, call = key_in_set(serial, serial)
        for index in range(15):
            send(model, conn, call, index, 4096)
    conn, call = key_in_set(20, 20)
    for index in range(15):
        assert send(model, conn, call, index, 4096)[0] == "admit"
    assert model.free_count() == 1
    conn, call = key_in_set(21, 21)
    assert send(model, conn, call, 0, 32)[0] == "complete"
    assert not model.reclaim_wanted()
    conn, call = key_in_set(22, 22)
    assert send(model, conn, call, 0, 32)[0] == "refused_seg"
    assert model.settle() == [0]
    # below one word each freed segment is handed on at once, then the rest wait
    assert model.free_count() == 8
    assert len(model.partial) == 7


def test_refusal_record_with_nothing_incomplete():
    for keep in (True, False):
        model = fresh(threshold=0)
        model.keep_idle_refusal = keep
        records = []
        for serial in range(16):
            conn, call = key_in_set(serial, serial)
            records.append(send_message(model, conn, call, 4096, first_send=100 * serial)[1])
        assert model.free_count() == 0
        conn, call = key_in_set(50, 999)
        assert send(model, conn, call, 0, 32)[0] == "refused_seg"
        assert not model.reclaim_wanted()
        model.readout(records[0].handle)
        conn, call = key_in_set(0, 1000)
        assert send(model, conn, call, 0, 600)[0] == "admit"
        # the specification keeps the record, so the new message is reclaimed
        assert model.reclaim_wanted() == keep


def test_handle_fields():
    fields = handle_fields(0x3FFFFFFF)
    assert fields == {"ctx": 255, "gen": 3, "tail": 255, "msg_len": 4096}


if __name__ == "__main__":
    sys.exit(pytest.main([__file__, "-q"]))
