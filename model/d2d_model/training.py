from dataclasses import dataclass

from .remap import NO_LANE, PHYSICAL_LANES, encode_map, failed_lanes

TRACKS = 2
SEEK_LANES = 12
SEEK_CYCLES = 32
CHECK_CYCLES = 512
GROUP_SLOTS = 16
MAX_FAILED_LANES = 2


@dataclass(frozen=True)
class Info:
    frame: int
    done: bool = False
    last: bool = False
    failed: tuple = ()


def info_word(info):
    failed = sorted(info.failed)
    f1 = failed[0] if len(failed) > 0 else NO_LANE
    f2 = failed[1] if len(failed) > 1 else NO_LANE
    return (info.frame & 0xFFFF) | info.done << 16 | info.last << 17 | f1 << 18 | f2 << 23


def decode_info(word):
    return Info(frame=word & 0xFFFF,
                done=bool(word >> 16 & 1),
                last=bool(word >> 17 & 1),
                failed=failed_lanes(word >> 18 & 0x1F, word >> 23 & 0x1F))


def pattern_word(slot, lane, info):
    group = slot % GROUP_SLOTS
    return (slot & 0xFF) << 8 | lane << 3 | (info_word(info) >> 3 * group) & 7


def pattern_lanes(slot, info):
    return [pattern_word(slot, p, info) for p in range(PHYSICAL_LANES)]


def control_bits(valid, mark):
    track = int(bool(valid)) | int(bool(mark)) << 1
    return track | track << 2


def track_bits(ctl, track):
    return ctl >> 2 * track & 1, ctl >> (2 * track + 1) & 1


def pattern_control(slot):
    return control_bits(valid=slot % 2 == 1, mark=slot == 0)


@dataclass(frozen=True)
class Outcome:
    failed: bool
    lanes: tuple
    tracks: tuple
    track: int
    rx_map: int
    result: int


def training_outcome(bad_lanes, bad_tracks):
    lanes = tuple(sorted(bad_lanes))
    tracks = tuple(sorted(bad_tracks))
    # bit 18 + t of TRAIN_RESULT is control track t
    result = sum(1 << p for p in lanes) | sum(1 << (18 + t) for t in tracks)
    failed = len(lanes) > MAX_FAILED_LANES or len(tracks) == TRACKS
    if failed:
        return Outcome(True, lanes, tracks, None, None, result)
    track = min(t for t in range(TRACKS) if t not in tracks)
    return Outcome(False, lanes, tracks, track, encode_map(lanes, track), result)


class ReceiveTrainer:
    def __init__(self, counter):
        self.counter = counter
        self.restart()

    def restart(self):
        self.state = "seek"
        self.previous = [None] * PHYSICAL_LANES
        self.run = 0
        self.checked = 0
        self.bad_lanes = set()
        self.bad_tracks = set()
        self.outcome = None
        self.group = None
        self.far = None
        self.last_seen = False
        self.loaded = None
        self.counter.clear()

    @property
    def map_done(self):
        return self.state == "far"

    @property
    def lowest_working_lane(self):
        return min(p for p in range(PHYSICAL_LANES) if p not in self.bad_lanes)

    def step(self, lanes, ctl):
        self.loaded = None
        if self.state == "seek":
            self.seek(lanes)
        elif self.state == "check":
            self.check(lanes, ctl)
        elif self.state in ("map", "far"):
            self.read_info(lanes)
        if self.counter.slot_loaded:
            self.counter.advance()

    def seek(self, lanes):
        in_step = []
        for p, word in enumerate(lanes):
            before = self.previous[p]
            if before is not None and word >> 3 & 0x1F == p and word >> 8 == (before >> 8) + 1 & 0xFF:
                in_step.append(p)
        self.previous = list(lanes)

        # the lanes in step may differ from cycle to cycle, only their number counts
        self.run = self.run + 1 if len(in_step) >= SEEK_LANES else 0
        if self.run >= SEEK_CYCLES:
            self.loaded = lanes[in_step[0]] >> 8
            self.counter.load_slot(self.loaded)
            self.state = "check"

    def check(self, lanes, ctl):
        slot = self.counter.slot
        for p, word in enumerate(lanes):
            if word >> 3 != slot << 5 | p:
                self.bad_lanes.add(p)
        for t in range(TRACKS):
            if track_bits(ctl, t) != (slot % 2, int(slot == 0)):
                self.bad_tracks.add(t)

        self.checked += 1
        if self.checked == CHECK_CYCLES:
            self.outcome = training_outcome(self.bad_lanes, self.bad_tracks)
            self.state = "failed" if self.outcome.failed else "map"

    def read_info(self, lanes):
        slot = self.counter.slot
        if slot % GROUP_SLOTS == 0:
            self.group = 0
        if self.group is None:
            return
        self.group |= (lanes[self.lowest_working_lane] & 7) << 3 * (slot % GROUP_SLOTS)
        if slot % GROUP_SLOTS != GROUP_SLOTS - 1:
            return

        info = decode_info(self.group)
        self.group = None

        # the frame is loaded in the group's last slot, so a group of slots 240
        # to 255 moves on to the next frame with the count
        if self.state == "map":
            self.counter.load_frame(info.frame)
            self.state = "far"

        # the group that loads the frame count is also taken for DONE
        if info.done and self.far is None:
            self.far = info
        if info.last:
            self.last_seen = True


class TransmitTrainer:
    def __init__(self):
        self.restart()

    def restart(self):
        self.state = "pattern"
        self.done_pending = False
        self.done_sending = False
        self.done_frames = 0
        self.last = False

    def slot_zero(self, far_done, map_loaded):
        if self.last:
            self.state = "traffic"
            self.last = False
            return
        if self.done_sending:
            self.done_frames += 1
        elif self.done_pending:
            self.done_sending = True
        if self.state == "pattern" and self.done_frames >= 2 and far_done and map_loaded:
            self.last = True

    def info(self, frame, receive_failed):
        # no receive map is sent before DONE, so both fields read 31
        failed = receive_failed if self.done_sending else ()
        return Info(frame, self.done_sending, self.last, tuple(failed))
