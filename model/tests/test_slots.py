from d2d_model.adapter import SLOT, SLOT_STATUS, Adapter
from d2d_model.slots import SlotCounter


def test_count_and_wrap():
    counter = SlotCounter()
    seen = [counter.step() for _ in range(514)]
    assert seen[0] == (0, 0)
    assert seen[255] == (255, 0)
    assert seen[256] == (0, 1)
    assert seen[513] == (1, 2)
    assert not counter.realigned


def test_frame_wrap():
    counter = SlotCounter(slot=255, frame=0xFFFF)
    assert counter.step() == (255, 0xFFFF)
    assert counter.step() == (0, 0)


def test_strobe_in_agreement_changes_nothing():
    counter = SlotCounter()
    for cycle in range(600):
        slot, frame = counter.step(frame_start=cycle % 256 == 0)
        assert (slot, frame) == (cycle % 256, cycle // 256)
    assert not counter.realigned


def test_realignment():
    counter = SlotCounter()
    for _ in range(100):
        counter.step()
    assert counter.step(frame_start=True) == (0, 1)
    assert counter.realigned
    assert counter.step() == (1, 1)
    for _ in range(254):
        counter.step()
    assert counter.step() == (0, 2)


def test_realignment_at_slot_255():
    counter = SlotCounter(slot=255, frame=7)
    assert counter.step(frame_start=True) == (0, 8)
    assert counter.step() == (1, 8)


def test_count_restarts_after_reset():
    adapter = Adapter(module_count=1)
    for _ in range(300):
        adapter.cycle()
    adapter.cycle(frame_start=True)
    assert adapter.read(SLOT_STATUS) == 1
    adapter.set_core_reset(True)
    adapter.set_core_reset(False)
    assert adapter.read(SLOT) == 0
    assert adapter.read(SLOT_STATUS) == 0
    adapter.cycle()
    adapter.cycle()
    assert adapter.read(SLOT) == 2


def test_realigned_is_write_one_to_clear():
    adapter = Adapter(module_count=1)
    for _ in range(10):
        adapter.cycle()
    adapter.cycle(frame_start=True)
    assert adapter.read(SLOT) == 1 | 1 << 16
    adapter.write(SLOT_STATUS, 0)
    assert adapter.read(SLOT_STATUS) == 1
    adapter.write(SLOT_STATUS, 1)
    assert adapter.read(SLOT_STATUS) == 0
