from collections import deque

from .adapter import Adapter
from .remap import PHYSICAL_LANES


class Link:
    def __init__(self, delay=3, lane_faults=None, track_faults=None):
        self.lane_faults = dict(lane_faults or {})
        self.track_faults = dict(track_faults or {})
        self.line = deque([([0] * PHYSICAL_LANES, 0)] * delay)

    def carry(self, lanes, ctl):
        lanes = list(lanes)
        for lane, value in self.lane_faults.items():
            lanes[lane] = value
        for track, value in self.track_faults.items():
            bits = 0b11 if value else 0
            ctl = ctl & ~(0b11 << 2 * track) | bits << 2 * track
        self.line.append((lanes, ctl))
        return self.line.popleft()


class TwoDies:
    def __init__(self, offset=100, delay=3, seg_width=16, forward=None, backward=None):
        self.near = Adapter(module_count=1, seg_width=seg_width)
        self.far = Adapter(module_count=1, seg_width=seg_width)
        for _ in range(offset):
            self.far.counter.step()
        self.forward = forward or Link(delay)
        self.backward = backward or Link(delay)
        self.into_near = ([0] * PHYSICAL_LANES, 0)
        self.into_far = ([0] * PHYSICAL_LANES, 0)

    def cycle(self, near_word=(0, 0), far_word=(0, 0)):
        near_phy, near_stream = self.near.cycle(transmit=[near_word], receive=[self.into_near])
        far_phy, far_stream = self.far.cycle(transmit=[far_word], receive=[self.into_far])
        self.into_far = self.forward.carry(*near_phy[0])
        self.into_near = self.backward.carry(*far_phy[0])
        return near_stream[0], far_stream[0]

    def run_until(self, condition, limit):
        for cycle in range(limit):
            if condition():
                return cycle
            self.cycle()
        raise TimeoutError(f"condition not met within {limit} cycles")
