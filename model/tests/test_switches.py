import random

import pytest

from d2d_model import switches
from d2d_model.adapter import Adapter, module_address
from d2d_model.link import Link
from d2d_model.module import ARM, EVENTS, LATE, REFUSED, RX_MAP, STATUS, TX_MAP, TX_MAP_SHADOW
from d2d_model.remap import encode_map

from dies import LAG, pair, random_schedule, start, train, traffic_errors, write_shadow

TX_BANK = 1 << 6
RX_BANK = 1 << 7
RX_TRAFFIC = 1 << 3


@pytest.mark.parametrize("frame, target, fires, late", [
    (10, 11, False, False),
    (10, 10, True, False),
    (11, 10, True, True),
    (10, 10 + 32767, False, False),
    (10 + 32767, 10, True, True),
    (10 + 32768, 10, False, False),
    (2, 65535, True, True),
    (65535, 2, False, False),
    (0, 0, True, False),
    (65535, 65535, True, False),
])
def test_modulo_rule(frame, target, fires, late):
    assert switches.fires(frame % 65536, target) is fires
    assert switches.is_late(frame % 65536, target) is late


def single(slot, frame):
    adapter = Adapter(module_count=1)
    adapter.counter.slot = slot
    adapter.counter.frame = frame
    return adapter


def run_to_swap(adapter, target, limit=1200):
    adapter.write(module_address(0, ARM), target | switches.TX_SWAP)
    for _ in range(limit):
        slot, frame = adapter.counter.slot, adapter.counter.frame
        adapter.cycle()
        if adapter.read(module_address(0, STATUS)) & TX_BANK:
            return slot, frame
        assert adapter.read(module_address(0, ARM)) == target | switches.TX_SWAP
    raise AssertionError("switch did not fire")


@pytest.mark.parametrize("start, target, fired_at, late", [
    ((5, 10), 12, (0, 12), False),
    ((0, 10), 10, (0, 10), False),
    ((5, 10), 10, (0, 11), True),
    ((5, 10), 9, (0, 11), True),
    ((5, 65534), 1, (0, 1), False),
    ((5, 1), 65530, (0, 2), True),
    ((5, 65535), 65535, (0, 0), True),
])
def test_transmit_swap_firing(start, target, fired_at, late):
    adapter = single(*start)
    assert run_to_swap(adapter, target) == fired_at
    assert adapter.read(module_address(0, ARM)) == target
    assert bool(adapter.read(module_address(0, EVENTS)) & LATE) is late


def test_transmit_map_switch_copies_shadow():
    adapter = single(200, 3)
    new = encode_map((2, 9))
    adapter.write(module_address(0, TX_MAP_SHADOW), new)
    adapter.write(module_address(0, ARM), 4 | switches.TX_MAP)
    while adapter.counter.slot != 0:
        adapter.cycle()
        assert adapter.read(module_address(0, TX_MAP)) == 0x3FF
    adapter.cycle()
    assert adapter.read(module_address(0, TX_MAP)) == new
    assert adapter.read(module_address(0, TX_MAP_SHADOW)) == new


def test_writes_refused_while_armed():
    adapter = single(0, 0)
    arm = module_address(0, ARM)
    adapter.write(arm, 5 | switches.TX_SWAP | switches.RX_MAP)
    adapter.write(arm, 9 | switches.RX_SWAP)
    assert adapter.read(arm) == 5 | switches.TX_SWAP | switches.RX_MAP
    assert adapter.read(module_address(0, EVENTS)) & REFUSED
    adapter.write(module_address(0, EVENTS), REFUSED)

    # a transmit swap is armed, so only the transmit schedule is closed
    adapter.write(module_address(0, 0x400), 0x1234)
    assert adapter.read(module_address(0, 0x400)) is None
    assert adapter.read(module_address(0, EVENTS)) == REFUSED
    adapter.write(module_address(0, 0x600), 0x5678)
    assert adapter.read(module_address(0, 0x600)) == 0x5678

    # the receive map never fires here because no receive count is loaded
    for _ in range(6 * 256):
        adapter.cycle()
    assert adapter.read(arm) == 5 | switches.RX_MAP
    adapter.write(module_address(0, 0x400), 0x1234)
    assert adapter.read(module_address(0, 0x400)) == 0x1234

    # a write of 0 to every enable bit cancels the armed switches
    adapter.write(module_address(0, EVENTS), REFUSED)
    adapter.write(arm, 0)
    assert adapter.read(arm) == 0
    assert not adapter.read(module_address(0, EVENTS)) & REFUSED


def arm_both(dies, frame, near_bits, far_bits):
    dies.near.write(module_address(0, ARM), frame | near_bits)
    dies.far.write(module_address(0, ARM), frame | far_bits)


def test_bank_swap_under_traffic():
    dies = pair(offset=100)
    train(dies)
    transmit, receive = random_schedule(random.Random(4))
    write_shadow(dies.near, "tx", transmit)
    write_shadow(dies.far, "rx", receive)
    target = (dies.near.counter.frame + 2) % 65536
    arm_both(dies, target, switches.TX_SWAP, switches.RX_SWAP)

    assert traffic_errors(dies, 4 * 256) == []
    assert dies.near.read(module_address(0, STATUS)) & TX_BANK
    assert dies.far.read(module_address(0, STATUS)) & RX_BANK
    assert not dies.far.read(module_address(0, EVENTS)) & LATE


def test_swap_armed_for_different_frames_is_caught():
    dies = pair(offset=100)
    train(dies)
    transmit, receive = random_schedule(random.Random(5))
    write_shadow(dies.near, "tx", transmit)
    write_shadow(dies.far, "rx", receive)
    target = (dies.near.counter.frame + 2) % 65536
    dies.near.write(module_address(0, ARM), target | switches.TX_SWAP)
    dies.far.write(module_address(0, ARM), (target + 1) % 65536 | switches.RX_SWAP)
    errors = traffic_errors(dies, 5 * 256)
    assert len(errors) > 150


def test_map_change_under_traffic():
    forward = Link(3, lane_faults={5: 0xFFFF})
    dies = pair(offset=100, forward=forward)
    train(dies)
    assert dies.far.read(module_address(0, RX_MAP)) == encode_map((5,))
    assert dies.near.read(module_address(0, TX_MAP)) == encode_map((5,))

    dies.near.write(module_address(0, TX_MAP_SHADOW), encode_map((5, 12)))
    dies.far.write(module_address(0, 0x006), encode_map((5, 12)))
    target = (dies.near.counter.frame + 2) % 65536
    arm_both(dies, target, switches.TX_MAP, switches.RX_MAP)

    # lane 12 breaks once both maps have moved off it
    def break_late(cycle):
        if cycle == 3 * 256 + LAG:
            forward.lane_faults[12] = 0

    assert traffic_errors(dies, 4 * 256, on_cycle=break_late) == []
    assert dies.far.read(module_address(0, RX_MAP)) == encode_map((5, 12))


def test_receive_switch_armed_before_training():
    dies = pair(offset=100)
    dies.far.write(module_address(0, ARM), 0 | switches.RX_SWAP)
    counter = dies.far.modules[0].rx_counter
    start(dies.near)
    start(dies.far)

    first_slot_zero = swapped = delivered = None
    for cycle in range(6000):
        if counter.frame_loaded and counter.slot == 0 and first_slot_zero is None:
            first_slot_zero = cycle
        dies.cycle()
        status = dies.far.read(module_address(0, STATUS))
        if status & RX_BANK and swapped is None:
            swapped = cycle
        if status & RX_TRAFFIC:
            delivered = cycle
            break
    assert swapped == first_slot_zero
    assert delivered - swapped >= 256
    assert dies.far.read(module_address(0, ARM)) == 0


def test_transmit_map_switch_in_the_pattern_holds():
    dies = pair(offset=100)
    new = encode_map((2, 9))
    dies.near.write(module_address(0, TX_MAP_SHADOW), new)
    start(dies.near)
    start(dies.far)
    target = (dies.near.counter.frame + 1) % 65536
    dies.near.write(module_address(0, ARM), target | switches.TX_MAP)
    assert dies.run_until(lambda: dies.near.read(module_address(0, ARM)) == target, 600)
    assert not dies.near.modules[0].far_done
    assert dies.run_until(lambda: dies.near.modules[0].trained and dies.far.modules[0].trained, 6000)
    assert dies.near.read(module_address(0, TX_MAP)) == new

    # a new training loads the far map again
    start(dies.near)
    start(dies.far)
    assert dies.run_until(lambda: dies.near.modules[0].trained and dies.far.modules[0].trained, 6000)
    assert dies.near.read(module_address(0, TX_MAP)) == 0x3FF
