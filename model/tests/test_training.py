from itertools import combinations

import pytest

from d2d_model.adapter import TRAIN_STATUS, module_address
from d2d_model.link import Link
from d2d_model.module import (DROP_COUNT, EVENTS, MOVED, OFFSET_HELD, RX_MAP, RX_OFFSET, SLIP,
                              SLIP_COUNT, STATUS, TRAIN_RESULT, TX_MAP)
from d2d_model.remap import NO_LANE, PHYSICAL_LANES, encode_map
from d2d_model.slots import ReceiveCounter
from d2d_model.training import (Info, ReceiveTrainer, TransmitTrainer, control_bits,
                                decode_info, info_word, pattern_control, pattern_lanes,
                                pattern_word, track_bits, training_outcome)

from dies import pair, start, train, traffic_errors, trained

TRACK_CASES = [(), (0,), (1,), (0, 1)]
TRAINED, FAILED, TRAINING = 1, 2, 4


def test_information_word():
    info = Info(frame=0xBEEF, done=True, last=False, failed=(4, 17))
    word = info_word(info)
    assert word & 0xFFFF == 0xBEEF
    assert word >> 16 & 1 == 1 and word >> 17 & 1 == 0
    assert word >> 18 & 0x1F == 4 and word >> 23 & 0x1F == 17
    assert word >> 28 == 0
    assert decode_info(word) == info
    assert decode_info(info_word(Info(frame=3))).failed == ()
    assert info_word(Info(frame=0)) >> 18 == NO_LANE | NO_LANE << 5


def test_lane_words():
    info = Info(frame=0x1234, done=True, failed=(2,))
    assert pattern_word(0xA7, 13, info) == 0xA7 << 8 | 13 << 3 | info_word(info) >> 21 & 7
    for slot in (0, 16, 160, 255):
        lanes = pattern_lanes(slot, info)
        assert len(lanes) == PHYSICAL_LANES
        assert all(word >> 8 == slot and word >> 3 & 0x1F == p for p, word in enumerate(lanes))

    # any 16-slot group of any lane carries the whole information word
    for base in (0, 48, 240):
        for lane in (0, 9, 17):
            bits = sum((pattern_word(base + i, lane, info) & 7) << 3 * i for i in range(16))
            assert bits == info_word(info)


def test_control_tracks():
    assert pattern_control(0) == control_bits(valid=0, mark=1) == 0b1010
    assert pattern_control(1) == 0b0101
    assert pattern_control(2) == 0
    for t in (0, 1):
        assert track_bits(0b1001, t) == ((1, 0), (0, 1))[t]


@pytest.mark.parametrize("tracks", TRACK_CASES, ids=lambda t: "tracks" + "".join(map(str, t)))
@pytest.mark.parametrize("count", [0, 1, 2, 3])
def test_outcome(count, tracks):
    for lanes in combinations(range(PHYSICAL_LANES), count):
        outcome = training_outcome(set(lanes), set(tracks))
        result = sum(1 << p for p in lanes) | sum(1 << 18 + t for t in tracks)
        assert outcome.result == result
        if count == 3 or len(tracks) == 2:
            assert outcome.failed and outcome.rx_map is None
            continue
        track = 1 if tracks == (0,) else 0
        assert not outcome.failed and outcome.track == track
        assert outcome.rx_map == encode_map(lanes, track)


def drive_trainer(bad_lanes, bad_tracks, cycles=700, offset=77, broken_from=60):
    counter = ReceiveCounter()
    trainer = ReceiveTrainer(counter)
    for cycle in range(cycles):
        slot = (cycle + offset) % 256
        lanes = pattern_lanes(slot, Info(frame=9))
        ctl = pattern_control(slot)
        if cycle >= broken_from:
            for p in bad_lanes:
                lanes[p] ^= 1 << 3 + cycle % 13
            for t in bad_tracks:
                ctl |= 0b11 << 2 * t
        trainer.step(lanes, ctl)
    return trainer


@pytest.mark.parametrize("tracks", TRACK_CASES, ids=lambda t: "tracks" + "".join(map(str, t)))
@pytest.mark.parametrize("lanes", [(), (0,), (17,), (3, 7), (16, 17), (0, 9, 17)],
                         ids=lambda l: "lanes" + "-".join(map(str, l)))
def test_check_finds_broken_lanes(lanes, tracks):
    trainer = drive_trainer(lanes, tracks)
    assert trainer.outcome == training_outcome(set(lanes), set(tracks))
    failed = len(lanes) > 2 or len(tracks) == 2
    assert trainer.state == ("failed" if failed else "far")
    if not failed:
        assert trainer.counter.frame_loaded


def test_seek_waits_for_twelve_lanes():
    # seven lanes broken from the start keep the receiver in seek, so it
    # shows training rather than failed
    trainer = drive_trainer((0, 2, 5, 7, 9, 11, 13), (), cycles=2000, broken_from=0)
    assert trainer.state == "seek" and not trainer.counter.slot_loaded
    trainer = drive_trainer((0, 5, 11), (), cycles=2000, broken_from=0)
    assert trainer.state == "failed"
    trainer = drive_trainer((0, 5), (), cycles=40, broken_from=0)
    assert trainer.state == "check"


def test_leaving_rule():
    trainer = TransmitTrainer()
    trainer.slot_zero(far_done=True, map_loaded=True)
    assert not trainer.last
    trainer.done_pending = True
    frames = []
    for frame in range(8):
        trainer.slot_zero(far_done=frame >= 1, map_loaded=frame >= 1)
        frames.append((trainer.done_sending, trainer.done_frames, trainer.last, trainer.state))
    assert frames[0] == (True, 0, False, "pattern")
    assert frames[1] == (True, 1, False, "pattern")
    assert frames[2] == (True, 2, True, "pattern")
    assert frames[3][3] == "traffic" and not frames[3][2]


def test_leaving_waits_for_far_done():
    trainer = TransmitTrainer()
    trainer.done_pending = True
    for _ in range(6):
        trainer.slot_zero(far_done=False, map_loaded=False)
    assert not trainer.last and trainer.state == "pattern"
    trainer.slot_zero(far_done=True, map_loaded=True)
    assert trainer.last
    trainer.slot_zero(far_done=True, map_loaded=True)
    assert trainer.state == "traffic"


def test_two_dies_with_repairs():
    forward = Link(3, lane_faults={3: 0xFFFF, 7: 0}, track_faults={0: 1})
    backward = Link(3, lane_faults={16: 0x0F0F})
    dies = pair(offset=100, forward=forward, backward=backward)
    train(dies)
    near, far = dies.near, dies.far
    assert far.read(module_address(0, RX_MAP)) == encode_map((3, 7), track=1)
    assert far.read(module_address(0, TRAIN_RESULT)) == 1 << 3 | 1 << 7 | 1 << 18
    assert near.read(module_address(0, TX_MAP)) == encode_map((3, 7))
    assert near.read(module_address(0, RX_MAP)) == encode_map((16,))
    assert far.read(module_address(0, TX_MAP)) == encode_map((16,))
    assert near.read(module_address(0, STATUS)) & 0x3F == 0b111001
    assert near.read(TRAIN_STATUS) == 1
    assert traffic_errors(dies, 600) == []


@pytest.mark.parametrize("seg_width", [16, 32])
def test_two_dies_round_trip(seg_width):
    dies = pair(seg_width=seg_width, offset=201)
    train(dies)
    assert traffic_errors(dies, 300, seed=seg_width) == []


def test_far_die_starts_late():
    dies = pair(offset=30)
    start(dies.near)
    for _ in range(2000):
        dies.cycle(near_word=(1, 5))
    assert dies.near.read(module_address(0, STATUS)) & 7 == TRAINING
    assert dies.near.read(module_address(0, DROP_COUNT)) == 2000
    start(dies.far)
    dies.run_until(lambda: trained(dies.near) and trained(dies.far), 6000)


@pytest.mark.parametrize("faults", [
    dict(lane_faults={1: 0, 2: 0, 12: 0}),
    dict(track_faults={0: 0, 1: 1}),
], ids=["three-lanes", "both-tracks"])
def test_failed_training(faults):
    forward = Link(3)
    dies = pair(offset=60, forward=forward)
    start(dies.near)
    start(dies.far)
    dies.run_until(lambda: dies.far.modules[0].receive_trainer.state == "check", 200)
    forward.lane_faults = faults.get("lane_faults", {})
    forward.track_faults = faults.get("track_faults", {})
    dies.run_until(lambda: dies.far.modules[0].failed, 1000)
    for _ in range(3000):
        dies.cycle()
    assert dies.far.read(module_address(0, STATUS)) & 7 == FAILED
    assert dies.far.read(TRAIN_STATUS) == 1 << 8
    assert dies.near.read(module_address(0, STATUS)) & 7 == TRAINING
    assert dies.far.modules[0].transmit(5, 0, 0, 0)[0] == [0] * PHYSICAL_LANES


def test_three_stuck_lanes_fail_training():
    dies = pair(offset=60, forward=Link(3, lane_faults={1: 0, 2: 0, 12: 0}))
    start(dies.near)
    start(dies.far)
    for _ in range(4000):
        dies.cycle()
    assert dies.far.read(module_address(0, STATUS)) & 7 == FAILED
    assert dies.far.read(TRAIN_STATUS) == 1 << 8


def test_seven_stuck_lanes_never_leave_seek():
    faults = {lane: 0 for lane in (0, 2, 4, 6, 8, 10, 12)}
    dies = pair(offset=60, forward=Link(3, lane_faults=faults))
    start(dies.near)
    start(dies.far)
    for _ in range(4000):
        dies.cycle()
    assert dies.far.read(module_address(0, STATUS)) & 7 == TRAINING
    assert dies.far.read(TRAIN_STATUS) == 1 << 16


def test_realignment_is_reported_as_slip():
    dies = pair(offset=10)
    train(dies)
    for _ in range(50):
        dies.cycle()
    dies.near.cycle(frame_start=True)
    for _ in range(300):
        dies.cycle()
    far = dies.far
    assert far.read(module_address(0, EVENTS)) & SLIP
    assert far.read(module_address(0, SLIP_COUNT)) == 1
    assert far.read(module_address(0, STATUS)) & 0b11001 == 0b10000


def retrain(dies):
    for _ in range(50):
        dies.cycle()
    return train(dies)


def test_retraining_keeps_the_receive_offset():
    dies = pair(offset=77)
    train(dies)
    offset = dies.far.read(module_address(0, RX_OFFSET))
    assert offset & OFFSET_HELD
    retrain(dies)
    assert dies.far.read(module_address(0, RX_OFFSET)) == offset
    assert dies.far.read(module_address(0, EVENTS)) & MOVED == 0
    assert traffic_errors(dies, 300) == []


def test_a_far_count_change_is_reported_as_moved():
    dies = pair(offset=77)
    train(dies)
    offset = dies.far.read(module_address(0, RX_OFFSET))
    dies.near.counter.step()
    retrain(dies)
    assert dies.far.read(module_address(0, RX_OFFSET)) == OFFSET_HELD | (offset + 1) & 0xFF
    assert dies.far.read(module_address(0, EVENTS)) & MOVED
    assert traffic_errors(dies, 300) == []


def test_a_cleared_offset_is_taken_afresh():
    dies = pair(offset=77)
    train(dies)
    dies.far.write(module_address(0, RX_OFFSET), 0)
    assert dies.far.read(module_address(0, RX_OFFSET)) == 0
    dies.near.counter.step()
    retrain(dies)
    assert dies.far.read(module_address(0, RX_OFFSET)) & OFFSET_HELD
    assert dies.far.read(module_address(0, EVENTS)) & MOVED == 0
    dies.far.set_core_reset(True)
    dies.far.set_core_reset(False)
    assert dies.far.read(module_address(0, RX_OFFSET)) == 0
