from dataclasses import dataclass

from .slots import SLOTS_PER_FRAME

CORE_PERIOD_PS = 943
FIFO_DEPTH = 5
READ_DISTANCE = 3
TRANSMIT_STAGES = ("T0", "T1", "T2", "T3")
RECEIVE_STAGES_AFTER_READ = ("R2", "R3", "R4")
RECEIVE_LATENCY_LIMIT = 9
TRANSMIT_LATENCY_LIMIT = 6


def edge_cycle(time_ps, period=CORE_PERIOD_PS):
    # an edge falls in cycle n when n * period < time <= (n + 1) * period
    return -(-time_ps // period) - 1


def training_cycle(time_ps, uncertainty_ps=0, choice="nominal", period=CORE_PERIOD_PS):
    # within the uncertainty of core edge k, training may take cycle k - 1 or k
    edge = (time_ps + period // 2) // period
    if choice != "nominal" and abs(time_ps - edge * period) <= uncertainty_ps:
        return edge - 1 if choice == "early" else edge
    return edge_cycle(time_ps, period)


def read_time(assigned_cycle, period=CORE_PERIOD_PS):
    return (assigned_cycle + READ_DISTANCE) * period


def delivery_cycle(assigned_cycle):
    return assigned_cycle + READ_DISTANCE + len(RECEIVE_STAGES_AFTER_READ)


def phy_start_cycle(write_time_ps, period=CORE_PERIOD_PS):
    # the phy holds the word for the forwarded period before its edge
    return edge_cycle(write_time_ps - period, period)


def receive_latency(write_time_ps, assigned_cycle, period=CORE_PERIOD_PS):
    return delivery_cycle(assigned_cycle) - phy_start_cycle(write_time_ps, period)


def transmit_latency():
    return len(TRANSMIT_STAGES)


@dataclass
class FifoRead:
    word: int
    held: int
    age_ps: int
    margin_ps: int
    latency: int
    safe: bool


def linear_wander(total_ps, words):
    return lambda i: (total_ps * i) // max(words - 1, 1)


def read_words(first, writes, words, depth=FIFO_DEPTH, margin_ps=0, period=CORE_PERIOD_PS):
    # word i is read at the point of word 0 plus i cycles
    reads = []
    for i in range(words):
        when = read_time(first + i, period)
        entry_writes = writes[i % depth::depth]
        before = [j for j, t in enumerate(entry_writes) if t < when - margin_ps]
        held = i % depth + depth * before[-1] if before else -1
        age = when - writes[i]
        margin = min(age, writes[i + depth] - when)
        safe = held == i and writes[i + depth] > when + margin_ps
        latency = delivery_cycle(first + i) - phy_start_cycle(writes[i], period)
        reads.append(FifoRead(i, held, age, margin, latency, safe))
    return reads


def run_fifo(phase_ps, words=40, wander=None, uncertainty_ps=0, choice="nominal",
             depth=FIFO_DEPTH, margin_ps=0, period=CORE_PERIOD_PS):
    wander = wander or (lambda i: 0)
    start = 8 * period + phase_ps
    writes = [start + i * period + wander(min(i, words - 1)) for i in range(words + depth)]

    # the read point is set once from the first edge and never moved
    first = training_cycle(writes[0], uncertainty_ps, choice, period)
    return read_words(first, writes, words, depth, margin_ps, period)


def pointer_distance(cycles):
    # the read and held pointers are compared as rings of FIFO_DEPTH entries
    return (cycles + FIFO_DEPTH // 2) % FIFO_DEPTH - FIFO_DEPTH // 2


def offset_distance(change):
    return (change + SLOTS_PER_FRAME // 2) % SLOTS_PER_FRAME - SLOTS_PER_FRAME // 2


def keeps_held_point(later, change):
    # later: cycles by which the new read point reads after the held one
    # change: receive offset under the new point less the held offset
    return (later, change) in ((1, -1), (-1, 1))


class ReadPoint:
    # point is the cycle to which training assigns the write of word 0, so that
    # word i is read at read_time(point + i); far_offset is the far die's slot
    # of word 0 less the top's count at cycle 0
    def __init__(self):
        self.point = None
        self.held_offset = None
        self.moved = False
        self.kept = False

    def clear(self):
        self.held_offset = None

    def offset(self, far_offset, point=None):
        point = self.point if point is None else point
        return (far_offset - point - READ_DISTANCE) % SLOTS_PER_FRAME

    def lose_edges(self, count):
        # each later word is written into the entry of the word before it, so
        # the same pointer reads it count cycles sooner
        self.point -= count

    def train(self, write_ps, word, far_offset, uncertainty_ps=0, choice="nominal",
              period=CORE_PERIOD_PS):
        measured = training_cycle(write_ps, uncertainty_ps, choice, period) - word
        offset = self.offset(far_offset, measured)
        self.kept = False
        if self.held_offset is not None and self.point is not None:
            later = pointer_distance(measured - self.point)
            change = offset_distance(offset - self.held_offset)
            if keeps_held_point(later, change):
                self.kept = True
                return self.point
            if change != 0:
                self.moved = True
        self.point = measured
        self.held_offset = offset
        return self.point
