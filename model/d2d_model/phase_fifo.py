from dataclasses import dataclass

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


def run_fifo(phase_ps, words=40, wander=None, uncertainty_ps=0, choice="nominal",
             depth=FIFO_DEPTH, margin_ps=0, period=CORE_PERIOD_PS):
    wander = wander or (lambda i: 0)
    start = 8 * period + phase_ps
    writes = [start + i * period + wander(min(i, words - 1)) for i in range(words + depth)]

    # the read point is set once from the first edge and never moved
    first = training_cycle(writes[0], uncertainty_ps, choice, period)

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
