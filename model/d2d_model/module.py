from . import switches
from .crossbar import receive_crossbar, transmit_crossbar
from .remap import MAP_RESET, PHYSICAL_LANES, decode_map, encode_map, map_write_valid
from .remap import receive_remap, transmit_remap
from .slots import ReceiveCounter, SLOTS_PER_FRAME
from .training import (ReceiveTrainer, TransmitTrainer, control_bits, pattern_control,
                       pattern_lanes, track_bits)

STATUS = 0x000
EVENTS = 0x001
SLIP_COUNT = 0x002
DROP_COUNT = 0x003
RX_MAP = 0x004
TX_MAP = 0x005
RX_MAP_SHADOW = 0x006
TX_MAP_SHADOW = 0x007
ARM = 0x008
RX_COUNT = 0x009
TRAIN_RESULT = 0x00A
RX_OFFSET = 0x00B
TX_SCHEDULE = 0x400
RX_SCHEDULE = 0x600
SCHEDULE_END = 0x800

SLIP = 1 << 0
CLOCK = 1 << 1
LATE = 1 << 2
REFUSED = 1 << 3
BAD_MAP = 1 << 4
MOVED = 1 << 5
OFFSET_HELD = 1 << 8

SLIP_COUNT_MAX = 0xFFFF
DROP_COUNT_MAX = 0xFFFF_FFFF


class Schedule:
    def __init__(self):
        # sram contents start unknown, one flag per 32-bit half
        self.words = [0] * SLOTS_PER_FRAME
        self.known = [[False, False] for _ in range(SLOTS_PER_FRAME)]

    def write_half(self, slot, half, data):
        shift = 32 * half
        word = self.words[slot] & ~(0xFFFF_FFFF << shift)
        self.words[slot] = word | (data & 0xFFFF_FFFF) << shift
        self.known[slot][half] = True

    def read_half(self, slot, half):
        if not self.known[slot][half]:
            return None
        return self.words[slot] >> 32 * half & 0xFFFF_FFFF

    def word(self, slot):
        if not all(self.known[slot]):
            raise ValueError(f"schedule word of slot {slot} was never written")
        return self.words[slot]

    def load(self, words):
        for slot, word in enumerate(words):
            self.write_half(slot, 0, word)
            self.write_half(slot, 1, word >> 32)


class LaneModule:
    def __init__(self, seg_width=16):
        self.seg_width = seg_width
        self.banks = {"tx": [Schedule(), Schedule()], "rx": [Schedule(), Schedule()]}
        self.rx_counter = ReceiveCounter()
        self.receive_trainer = ReceiveTrainer(self.rx_counter)
        self.transmit_trainer = TransmitTrainer()
        self.core_reset()

    def core_reset(self):
        # the shadow maps return to no failure along with the active maps
        self.active = {"tx": 0, "rx": 0}
        self.tx_map = MAP_RESET
        self.rx_map = MAP_RESET
        self.tx_map_shadow = MAP_RESET
        self.rx_map_shadow = MAP_RESET
        self.arm = 0
        self.events = 0
        self.slip_count = 0
        self.drop_count = 0
        self.train_result = 0
        self.held_offset = None
        self.top_slot = 0
        self.training = False
        self.failed = False
        self.tx_traffic = False
        self.rx_traffic = False
        self.tx_sending = False
        self.rx_training = False
        self.far_done = False
        self.outcome_taken = False
        self.tx_map_committed = False
        self.receive_trainer.restart()

    # status

    @property
    def trained(self):
        return self.tx_traffic and self.rx_traffic

    def status(self):
        bits = (self.trained, self.failed, self.training, self.rx_traffic, self.tx_traffic,
                self.far_done, self.active["tx"], self.active["rx"])
        return sum(int(bool(bit)) << i for i, bit in enumerate(bits))

    def shadow(self, direction):
        return self.banks[direction][1 - self.active[direction]]

    def active_bank(self, direction):
        return self.banks[direction][self.active[direction]]

    # configuration bus

    def read(self, offset):
        if TX_SCHEDULE <= offset < SCHEDULE_END:
            direction = "tx" if offset < RX_SCHEDULE else "rx"
            slot, half = divmod(offset & 0x1FF, 2)
            return self.shadow(direction).read_half(slot, half)
        values = {
            STATUS: self.status(),
            EVENTS: self.events,
            SLIP_COUNT: self.slip_count,
            DROP_COUNT: self.drop_count,
            RX_MAP: self.rx_map,
            TX_MAP: self.tx_map,
            RX_MAP_SHADOW: self.rx_map_shadow,
            TX_MAP_SHADOW: self.tx_map_shadow,
            ARM: self.arm,
            RX_COUNT: self.rx_counter.slot | self.rx_counter.frame << 16,
            TRAIN_RESULT: self.train_result,
            RX_OFFSET: 0 if self.held_offset is None else self.held_offset | OFFSET_HELD,
        }
        return values.get(offset, 0)

    def write(self, offset, data):
        data &= 0xFFFF_FFFF
        if TX_SCHEDULE <= offset < SCHEDULE_END:
            direction = "tx" if offset < RX_SCHEDULE else "rx"
            swap = switches.TX_SWAP if direction == "tx" else switches.RX_SWAP
            if self.arm & swap:
                self.events |= REFUSED
                return
            slot, half = divmod(offset & 0x1FF, 2)
            self.shadow(direction).write_half(slot, half, data)
        elif offset == EVENTS:
            self.events &= ~data
        elif offset == SLIP_COUNT:
            self.slip_count = 0
        elif offset == DROP_COUNT:
            self.drop_count = 0
        elif offset == RX_OFFSET:
            self.held_offset = None
        elif offset in (RX_MAP_SHADOW, TX_MAP_SHADOW):
            # an armed map switch does not close the shadow map, so the switch
            # copies whatever the shadow holds when it fires
            if not map_write_valid(data):
                self.events |= BAD_MAP
            elif offset == RX_MAP_SHADOW:
                self.rx_map_shadow = data & 0x7FF
            else:
                self.tx_map_shadow = data & 0x3FF
        elif offset == ARM:
            if self.arm & switches.ENABLES and not data & switches.ENABLES:
                self.arm = 0
            elif self.arm & switches.ENABLES:
                self.events |= REFUSED
            else:
                self.arm = data & (switches.TARGET_MASK | switches.ENABLES)

    # armed switches

    def fire(self, frame, enables):
        target = self.arm & switches.TARGET_MASK
        for enable in enables:
            if not self.arm & enable or not switches.fires(frame, target):
                continue
            if enable == switches.TX_SWAP:
                self.active["tx"] ^= 1
            elif enable == switches.RX_SWAP:
                self.active["rx"] ^= 1
            elif enable == switches.TX_MAP:
                self.tx_map = self.tx_map_shadow
                self.tx_map_committed = True
            else:
                self.rx_map = self.rx_map_shadow
            self.arm &= ~enable
            if switches.is_late(frame, target):
                self.events |= LATE

    # training

    def start_training(self):
        self.training = True
        self.failed = False
        self.tx_traffic = False
        self.rx_traffic = False
        self.tx_sending = True
        self.rx_training = True
        self.far_done = False
        self.outcome_taken = False
        self.tx_map_committed = False
        self.transmit_trainer.restart()
        self.receive_trainer.restart()

    def update_training(self):
        trainer = self.receive_trainer
        outcome = trainer.outcome
        if outcome is not None and not self.outcome_taken:
            self.outcome_taken = True
            self.train_result = outcome.result
            if outcome.failed:
                self.failed = True
                self.training = False
                self.tx_sending = False
                self.rx_training = False
            else:
                self.rx_map = outcome.rx_map
        if trainer.map_done:
            self.transmit_trainer.done_pending = True
        # a transmit map switch committed since training started holds off the far map (revision 1.2)
        if trainer.far is not None and not self.far_done:
            self.far_done = True
            if not self.tx_map_committed:
                self.tx_map = encode_map(trainer.far.failed)
        if self.training and self.trained:
            self.training = False

    # core cycle

    def hold_offset(self, slot):
        # the word-level link has no forwarded phase, so a retraining always finds
        # the held read point, and only a changed count moves the offset
        offset = (slot - self.top_slot) % SLOTS_PER_FRAME
        if self.held_offset is not None and offset != self.held_offset:
            self.events |= MOVED
        self.held_offset = offset

    def transmit(self, slot, frame, valid, data):
        self.top_slot = slot
        if slot == 0:
            self.fire(frame, switches.TRANSMIT_ENABLES)
            if self.tx_sending:
                self.transmit_trainer.slot_zero(self.far_done, self.far_done)
                self.tx_traffic = self.transmit_trainer.state == "traffic"
        self.update_training()

        if self.tx_traffic:
            schedule = self.active_bank("tx").word(slot)
            logical = transmit_crossbar(data, schedule, self.seg_width)
            failed, _ = decode_map(self.tx_map)
            return transmit_remap(logical, failed), control_bits(valid, slot == 0)

        # words are dropped while the transmit side is out of traffic, which also
        # covers the time after a slip when the module is untrained but sending
        if valid:
            self.drop_count = min(self.drop_count + 1, DROP_COUNT_MAX)
        if self.tx_sending:
            failed, _ = decode_map(self.rx_map)
            info = self.transmit_trainer.info(frame, failed)
            return pattern_lanes(slot, info), pattern_control(slot)
        return [0] * PHYSICAL_LANES, 0

    def receive(self, lanes, ctl):
        counter = self.rx_counter
        if counter.frame_loaded and counter.slot == 0:
            self.fire(counter.frame, switches.RECEIVE_ENABLES)
            if self.rx_training and self.receive_trainer.last_seen:
                self.rx_training = False
                self.rx_traffic = True

        if self.rx_traffic:
            slot = counter.slot
            failed, track = decode_map(self.rx_map)
            valid, mark = track_bits(ctl, track)
            logical = receive_remap(lanes, failed)
            data = receive_crossbar(logical, self.active_bank("rx").word(slot), self.seg_width)
            counter.advance()

            # the word of the mismatching slot is still delivered, valid drops from the next
            if mark != (slot == 0):
                self.rx_traffic = False
                self.events |= SLIP
                self.slip_count = min(self.slip_count + 1, SLIP_COUNT_MAX)
            self.update_training()
            return valid, data

        if self.rx_training:
            self.receive_trainer.step(lanes, ctl)
            if self.receive_trainer.loaded is not None:
                self.hold_offset(self.receive_trainer.loaded)
        self.update_training()
        return 0, 0
