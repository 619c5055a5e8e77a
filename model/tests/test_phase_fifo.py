import pytest

from d2d_model.phase_fifo import (CORE_PERIOD_PS, FIFO_DEPTH, RECEIVE_LATENCY_LIMIT,
                                  TRANSMIT_LATENCY_LIMIT, edge_cycle, linear_wander,
                                  run_fifo, training_cycle, transmit_latency)

T = CORE_PERIOD_PS
WORDS = 24
UNCERTAINTY = 40
MARGIN = 30

# both sides of the core edge, and of the half period where a 2-or-3 choice once split
THRESHOLDS = [0, 1, 2, 20, 39, 40, 41, 462, 471, 472, 481, 902, 903, 904, 923, 941, 942]
SWEEP = sorted(set(range(0, T, 7)) | set(THRESHOLDS))


def sweep(wander_ps=0, choice="nominal", depth=FIFO_DEPTH, margin=MARGIN, phases=SWEEP):
    reads = []
    for phase in phases:
        wander = linear_wander(wander_ps, WORDS)
        reads += run_fifo(phase, WORDS, wander, UNCERTAINTY, choice, depth, margin)
    return reads


def test_edge_cycle_boundaries():
    assert edge_cycle(10 * T) == 9
    assert edge_cycle(10 * T + 1) == 10
    assert edge_cycle(11 * T) == 10
    assert training_cycle(10 * T + 5, 40, "early") == 9
    assert training_cycle(10 * T - 5, 40, "late") == 10
    assert training_cycle(10 * T + 500, 40, "early") == 10


def test_nominal_latency_is_seven_at_every_phase():
    reads = sweep()
    assert {read.latency for read in reads} == {7}
    assert all(read.safe and read.held == read.word for read in reads)
    assert min(read.age_ps for read in reads) >= 2 * T
    assert max(read.age_ps for read in reads) < 3 * T


@pytest.mark.parametrize("phase", THRESHOLDS)
def test_no_spread_across_thresholds(phase):
    assert {read.latency for read in run_fifo(phase, WORDS)} == {7}


@pytest.mark.parametrize("wander_ps", [T, -T, T // 2, -T // 2])
def test_one_cycle_of_wander(wander_ps):
    reads = sweep(wander_ps)
    latencies = {read.latency for read in reads}
    assert latencies <= {6, 7, 8}
    assert 7 in latencies
    assert all(read.safe and read.held == read.word for read in reads)
    assert min(read.age_ps for read in reads) >= T
    assert max(read.age_ps for read in reads) < 4 * T


@pytest.mark.parametrize("choice, expected", [("early", {6, 7}), ("late", {7, 8})])
def test_near_coincident_edges(choice, expected):
    near = [p for p in SWEEP if min(p, T - p) <= UNCERTAINTY]
    reads = sweep(choice=choice, phases=near)
    assert {read.latency for read in reads} == expected
    assert all(read.safe for read in reads)
    assert 2 * T - UNCERTAINTY <= min(read.age_ps for read in reads)
    assert max(read.age_ps for read in reads) <= 3 * T + UNCERTAINTY


@pytest.mark.parametrize("choice", ["nominal", "early", "late"])
@pytest.mark.parametrize("wander_ps", [T, -T])
def test_wander_with_either_choice_stays_within_limit(choice, wander_ps):
    reads = sweep(wander_ps, choice)
    assert max(read.latency for read in reads) <= RECEIVE_LATENCY_LIMIT
    assert all(read.safe and read.held == read.word for read in reads)
    assert min(read.margin_ps for read in reads) >= T - UNCERTAINTY


def test_transmit_latency():
    assert transmit_latency() == 4
    assert transmit_latency() <= TRANSMIT_LATENCY_LIMIT


def test_four_entries_are_caught():
    reads = sweep(-T, depth=4)
    assert not all(read.safe for read in reads)


def test_two_cycles_of_wander_are_caught():
    assert not all(read.safe for read in sweep(2 * T))
    assert not all(read.safe for read in sweep(-2 * T))


def test_late_choice_with_early_wander_reaches_the_limit():
    # an edge just before a core edge counted in the later cycle reads at
    # 8 cycles, and a full cycle of wander then adds the ninth
    near = [p for p in SWEEP if T - p <= UNCERTAINTY]
    assert max(read.latency for read in sweep(choice="late", phases=near)) == 8
    assert max(read.latency for read in sweep(-T, "late", phases=near)) == RECEIVE_LATENCY_LIMIT
