SLOTS_PER_FRAME = 256
FRAME_MODULO = 1 << 16


class SlotCounter:
    def __init__(self, slot=0, frame=0):
        self.slot = slot
        self.frame = frame
        self.realigned = False

    def reset(self):
        self.slot = 0
        self.frame = 0

    def step(self, frame_start=False):
        slot, frame = self.slot, self.frame
        if frame_start and slot != 0:
            slot, frame = 0, (frame + 1) % FRAME_MODULO
            self.realigned = True
        self.slot = (slot + 1) % SLOTS_PER_FRAME
        self.frame = (frame + 1) % FRAME_MODULO if self.slot == 0 else frame
        return slot, frame


class ReceiveCounter:
    def __init__(self):
        self.clear()

    def clear(self):
        self.slot = 0
        self.frame = 0
        self.slot_loaded = False
        self.frame_loaded = False

    def load_slot(self, slot):
        self.slot = slot
        self.slot_loaded = True

    def load_frame(self, frame):
        self.frame = frame
        self.frame_loaded = True

    def advance(self):
        self.slot = (self.slot + 1) % SLOTS_PER_FRAME
        if self.slot == 0:
            self.frame = (self.frame + 1) % FRAME_MODULO
