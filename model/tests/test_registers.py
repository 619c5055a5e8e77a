import pytest

from d2d_model import switches
from d2d_model.adapter import (ID, ID_VALUE, PORT_STATUS, SLOT, SLOT_STATUS, TRAIN_START,
                               TRAIN_STATUS, Adapter, module_address)
from d2d_model.module import (ARM, BAD_MAP, DROP_COUNT, DROP_COUNT_MAX, EVENTS, REFUSED,
                              RX_COUNT, RX_MAP, RX_MAP_SHADOW, RX_OFFSET, SLIP_COUNT,
                              SLIP_COUNT_MAX, STATUS, TRAIN_RESULT, TX_MAP, TX_MAP_SHADOW)

TOP = [
    (ID, "RO", ID_VALUE),
    (PORT_STATUS, "RO, W1C", 1),
    (SLOT, "RO", 0),
    (SLOT_STATUS, "W1C", 0),
    (TRAIN_START, "WO", 0),
    (TRAIN_STATUS, "RO", 0),
]

MODULE = [
    (STATUS, "RO", 0),
    (EVENTS, "W1C", 0),
    (SLIP_COUNT, "RO, write clears", 0),
    (DROP_COUNT, "RO, write clears", 0),
    (RX_MAP, "RO", 0x3FF),
    (TX_MAP, "RO", 0x3FF),
    (RX_MAP_SHADOW, "RW", 0x3FF),
    (TX_MAP_SHADOW, "RW", 0x3FF),
    (ARM, "RW", 0),
    (RX_COUNT, "RO", 0),
    (TRAIN_RESULT, "RO", 0),
    (RX_OFFSET, "RO, write clears", 0),
]

UNUSED = [0x0006, 0x00FF, 0x0100, 0x0FFF, 0x5000, 0xFFFF,
          module_address(0, 0x00C), module_address(3, 0x3FF), module_address(7, 0x0FF)]


@pytest.fixture
def adapter():
    return Adapter()


def test_top_reset_values(adapter):
    # PORT_STATUS reads CORE_READY once the core domain is out of reset
    for address, _, reset in TOP:
        assert adapter.read(address) == reset, hex(address)


@pytest.mark.parametrize("module", range(8))
def test_module_reset_values(adapter, module):
    for offset, _, reset in MODULE:
        assert adapter.read(module_address(module, offset)) == reset, hex(offset)
    assert adapter.read(module_address(module, 0x400)) is None
    assert adapter.read(module_address(module, 0x7FF)) is None


def test_read_only_and_unused(adapter):
    for address, access, reset in TOP + [(module_address(2, o), a, r) for o, a, r in MODULE]:
        if access == "RO":
            adapter.write(address, 0xFFFF_FFFF)
            assert adapter.read(address) == reset, hex(address)
    for address in UNUSED:
        adapter.write(address, 0xFFFF_FFFF)
        assert adapter.read(address) == 0, hex(address)
    assert adapter.read(TRAIN_STATUS) == 0


def test_train_start_is_write_only(adapter):
    adapter.write(TRAIN_START, 0b1000_0100)
    assert adapter.read(TRAIN_START) == 0
    assert adapter.read(TRAIN_STATUS) == 0b1000_0100 << 16
    assert adapter.read(module_address(2, STATUS)) == 1 << 2


def test_events_are_write_one_to_clear(adapter):
    events = module_address(1, EVENTS)
    adapter.write(module_address(1, TX_MAP_SHADOW), 7 | 3 << 5)
    adapter.write(module_address(1, ARM), switches.TX_SWAP)
    adapter.write(module_address(1, ARM), switches.RX_SWAP)
    assert adapter.read(events) == BAD_MAP | REFUSED
    adapter.write(events, REFUSED)
    assert adapter.read(events) == BAD_MAP
    adapter.write(events, 0xFFFF_FFFF)
    assert adapter.read(events) == 0


def test_counters_clear_on_write_and_saturate(adapter):
    module = adapter.modules[0]
    module.drop_count = DROP_COUNT_MAX - 1
    adapter.cycle(transmit=[(1, 0)] * 8)
    adapter.cycle(transmit=[(1, 0)] * 8)
    assert adapter.read(module_address(0, DROP_COUNT)) == DROP_COUNT_MAX
    assert adapter.read(module_address(1, DROP_COUNT)) == 2
    adapter.write(module_address(0, DROP_COUNT), 0)
    assert adapter.read(module_address(0, DROP_COUNT)) == 0
    module.slip_count = SLIP_COUNT_MAX
    adapter.write(module_address(0, SLIP_COUNT), 0x1234)
    assert adapter.read(module_address(0, SLIP_COUNT)) == 0


@pytest.mark.parametrize("value, accepted", [
    (0x3FF, True),
    (4 | 31 << 5, True),
    (3 | 7 << 5, True),
    (3 | 7 << 5 | 1 << 10, True),
    (7 | 3 << 5, False),
    (31 | 4 << 5, False),
    (20 | 31 << 5, False),
    (6 | 6 << 5, False),
])
def test_map_writes(adapter, value, accepted):
    for offset, mask in ((RX_MAP_SHADOW, 0x7FF), (TX_MAP_SHADOW, 0x3FF)):
        adapter.write(module_address(0, EVENTS), BAD_MAP)
        adapter.write(module_address(0, offset), value | 0xF000_0000)
        expected = value & mask if accepted else 0x3FF
        assert adapter.read(module_address(0, offset)) == expected
        assert bool(adapter.read(module_address(0, EVENTS)) & BAD_MAP) is not accepted
    assert adapter.read(module_address(0, RX_MAP)) == 0x3FF


def test_schedule_halves(adapter):
    tx = module_address(4, 0x400)
    adapter.write(tx + 2 * 9 + 1, 0xAAAA_0001)
    assert adapter.read(tx + 2 * 9 + 1) == 0xAAAA_0001
    assert adapter.read(tx + 2 * 9) is None
    adapter.write(tx + 2 * 9, 0x5555_0002)
    adapter.write(tx + 2 * 10, 0x1111_1111)
    adapter.write(tx + 2 * 9 + 1, 0xBBBB_0003)
    assert adapter.read(tx + 2 * 9) == 0x5555_0002
    assert adapter.read(tx + 2 * 9 + 1) == 0xBBBB_0003
    assert adapter.read(tx + 2 * 10 + 1) is None
    assert adapter.modules[4].banks["tx"][1].word(9) == 0xBBBB_0003_5555_0002
    assert adapter.read(module_address(4, 0x600 + 2 * 9)) is None


def test_schedule_reads_follow_the_shadow(adapter):
    address = module_address(0, 0x600 + 2 * 255)
    adapter.write(address, 0x0BAD_CAFE)
    adapter.write(module_address(0, ARM), 0 | switches.RX_SWAP)
    adapter.modules[0].fire(0, switches.RECEIVE_ENABLES)
    assert adapter.read(module_address(0, STATUS)) == 1 << 7
    assert adapter.read(address) is None
    assert adapter.modules[0].active_bank("rx").read_half(255, 0) == 0x0BAD_CAFE
    adapter.write(address, 0x600D)
    assert adapter.read(address) == 0x600D
    assert adapter.modules[0].banks["rx"][0].read_half(255, 0) == 0x600D


def test_core_reset(adapter):
    adapter.write(module_address(5, TX_MAP_SHADOW), 3)
    adapter.write(module_address(5, 0x400), 0x77)
    adapter.write(module_address(5, ARM), 40 | switches.TX_MAP)
    adapter.write(TRAIN_START, 0xFF)
    for _ in range(20):
        adapter.cycle(transmit=[(1, 0)] * 8)

    adapter.set_core_reset(True)
    assert adapter.read(PORT_STATUS) == 0
    assert adapter.read(ID) == 0
    adapter.write(TRAIN_START, 1)
    assert adapter.read(PORT_STATUS) == 2
    adapter.set_core_reset(False)

    assert adapter.read(PORT_STATUS) == 3
    adapter.write(PORT_STATUS, 2)
    assert adapter.read(PORT_STATUS) == 1
    for module in range(8):
        for offset, _, reset in MODULE:
            assert adapter.read(module_address(module, offset)) == reset
    assert adapter.read(module_address(5, 0x400)) == 0x77


def test_register_port_reset_keeps_the_core(adapter):
    adapter.set_core_reset(True)
    adapter.read(ID)
    adapter.set_core_reset(False)
    adapter.write(module_address(0, ARM), 77)
    adapter.reg_reset()
    assert adapter.read(PORT_STATUS) == 1
    assert adapter.read(module_address(0, ARM)) == 77
