import random

import pytest

from d2d_model.crossbar import (field_count, join_segments, matching_receive_schedule,
                                pack_fields, receive_crossbar, schedules_match,
                                segment_count, split_segments, transmit_crossbar,
                                unpack_fields)
from d2d_model.remap import receive_remap, transmit_remap

SEED = 20260


def random_word(rng):
    return rng.getrandbits(256)


def test_segment_counts():
    assert segment_count(16) == 16 and field_count(16) == 16
    assert segment_count(32) == 8 and field_count(32) == 8
    with pytest.raises(ValueError):
        segment_count(8)


def test_field_positions_at_16():
    fields = [0] * 16
    fields[3] = 9
    fields[15] = 0xF
    word = pack_fields(fields, 16)
    assert word >> 12 & 0xF == 9
    assert word >> 60 == 0xF
    assert unpack_fields(word, 16) == fields


def test_field_positions_at_32():
    fields = [0] * 8
    fields[2] = 5
    fields[7] = 7
    word = pack_fields(fields, 32)
    assert word >> 6 & 0x7 == 5
    assert word >> 21 & 0x7 == 7
    assert word < 1 << 24
    # bits 63 to 24 are unused
    assert unpack_fields(word | 0xFFFF_FFFF_FF00_0000, 32) == fields


def test_transmit_lane_contents():
    word = join_segments(list(range(0x100, 0x110)), 16)
    fields = [15 - l for l in range(16)]
    lanes = transmit_crossbar(word, pack_fields(fields, 16), 16)
    assert lanes == [0x100 + 15 - l for l in range(16)]

    word = join_segments([(0xA0 + k) << 16 | (0x50 + k) for k in range(8)], 32)
    segments = split_segments(word, 32)
    lanes = transmit_crossbar(word, pack_fields([3] * 8, 32), 32)
    for j in range(8):
        assert lanes[2 * j] == segments[3] & 0xFFFF
        assert lanes[2 * j + 1] == segments[3] >> 16


@pytest.mark.parametrize("seg_width", [16, 32])
def test_permutation_round_trip(seg_width):
    rng = random.Random(SEED + seg_width)
    count = field_count(seg_width)
    for _ in range(300):
        order = list(range(count))
        rng.shuffle(order)
        transmit = pack_fields(order, seg_width)
        receive = matching_receive_schedule(transmit, seg_width)
        # field k of the receive word names the lane that carries segment k
        assert unpack_fields(receive, seg_width) == sorted(range(count), key=order.__getitem__)
        word = random_word(rng)
        lanes = transmit_crossbar(word, transmit, seg_width)
        assert receive_crossbar(lanes, receive, seg_width) == word


@pytest.mark.parametrize("seg_width", [16, 32])
def test_duplicate_round_trip(seg_width):
    rng = random.Random(SEED + 1 + seg_width)
    count = field_count(seg_width)
    mask = (1 << seg_width) - 1
    for _ in range(300):
        fields = [rng.randrange(count) for _ in range(count)]
        transmit = pack_fields(fields, seg_width)

        # any carrier of a segment may be chosen on the receive side
        receive_fields = [0] * count
        for k in set(fields):
            receive_fields[k] = rng.choice([i for i, value in enumerate(fields) if value == k])
        receive = pack_fields(receive_fields, seg_width)
        assert schedules_match(transmit, receive, seg_width)

        word = random_word(rng)
        result = receive_crossbar(transmit_crossbar(word, transmit, seg_width), receive, seg_width)
        for k in set(fields):
            assert result >> seg_width * k & mask == word >> seg_width * k & mask


@pytest.mark.parametrize("seg_width", [16, 32])
def test_round_trip_through_remap(seg_width):
    rng = random.Random(SEED + 2 + seg_width)
    count = field_count(seg_width)
    for _ in range(100):
        order = rng.sample(range(count), count)
        transmit = pack_fields(order, seg_width)
        receive = matching_receive_schedule(transmit, seg_width)
        failed = tuple(sorted(rng.sample(range(18), rng.randrange(3))))
        word = random_word(rng)
        physical = transmit_remap(transmit_crossbar(word, transmit, seg_width), failed)
        for lane in failed:
            physical[lane] = rng.getrandbits(16)
        logical = receive_remap(physical, failed)
        assert receive_crossbar(logical, receive, seg_width) == word


def test_mismatched_schedule_is_caught():
    order = list(range(16))
    transmit = pack_fields(order, 16)
    order[0], order[1] = order[1], order[0]
    wrong = pack_fields(order, 16)
    assert not schedules_match(transmit, wrong, 16)
    word = random_word(random.Random(SEED))
    assert receive_crossbar(transmit_crossbar(word, transmit, 16), wrong, 16) != word
