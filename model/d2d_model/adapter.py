from .module import LaneModule
from .remap import PHYSICAL_LANES
from .slots import SlotCounter

ID_VALUE = 0x4D44_0001

ID = 0x0000
PORT_STATUS = 0x0001
SLOT = 0x0002
SLOT_STATUS = 0x0003
TRAIN_START = 0x0004
TRAIN_STATUS = 0x0005
TOP_END = 0x0100

MODULE_BASE = 0x1000
MODULE_STRIDE = 0x800
MODULES = 8

CORE_READY = 1 << 0
DROPPED = 1 << 1
REALIGNED = 1 << 0


def module_address(module, offset):
    return MODULE_BASE + MODULE_STRIDE * module + offset


class Adapter:
    def __init__(self, module_count=MODULES, seg_width=16):
        self.modules = [LaneModule(seg_width) for _ in range(module_count)]
        self.counter = SlotCounter()
        self.core_in_reset = False
        self.dropped = False

    def set_core_reset(self, asserted):
        self.core_in_reset = asserted
        if asserted:
            self.counter.reset()
            self.counter.realigned = False
            for module in self.modules:
                module.core_reset()

    def reg_reset(self):
        self.dropped = False

    def decode(self, address):
        if MODULE_BASE <= address < MODULE_BASE + MODULE_STRIDE * len(self.modules):
            module, offset = divmod(address - MODULE_BASE, MODULE_STRIDE)
            return self.modules[module], offset
        return None, address

    def train_status(self):
        value = 0
        for m, module in enumerate(self.modules):
            value |= module.trained << m | module.failed << (8 + m) | module.training << (16 + m)
        return value

    def read(self, address):
        if address == PORT_STATUS:
            return (not self.core_in_reset) * CORE_READY | self.dropped * DROPPED
        if self.core_in_reset:
            self.dropped = True
            return 0
        module, offset = self.decode(address)
        if module is not None:
            return module.read(offset)
        values = {
            ID: ID_VALUE,
            SLOT: self.counter.slot | self.counter.frame << 16,
            SLOT_STATUS: int(self.counter.realigned) * REALIGNED,
            TRAIN_STATUS: self.train_status(),
        }
        return values.get(address, 0)

    def write(self, address, data):
        if address == PORT_STATUS:
            if data & DROPPED:
                self.dropped = False
            return
        if self.core_in_reset:
            self.dropped = True
            return
        module, offset = self.decode(address)
        if module is not None:
            module.write(offset, data)
        elif address == SLOT_STATUS and data & REALIGNED:
            self.counter.realigned = False
        elif address == TRAIN_START:
            for m, module in enumerate(self.modules):
                if data >> m & 1:
                    module.start_training()

    def cycle(self, frame_start=False, transmit=None, receive=None):
        count = len(self.modules)
        transmit = transmit or [(0, 0)] * count
        receive = receive or [([0] * PHYSICAL_LANES, 0)] * count
        if self.core_in_reset:
            return [([0] * PHYSICAL_LANES, 0)] * count, [(0, 0)] * count

        slot, frame = self.counter.step(frame_start)
        phy = []
        stream = []
        for module, (valid, data), (lanes, ctl) in zip(self.modules, transmit, receive):
            phy.append(module.transmit(slot, frame, valid, data))
            stream.append(module.receive(lanes, ctl))
        return phy, stream
