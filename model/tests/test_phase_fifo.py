import pytest

from d2d_model.phase_fifo import (CORE_PERIOD_PS, FIFO_DEPTH, RECEIVE_LATENCY_LIMIT,
                                  TRANSMIT_LATENCY_LIMIT, ReadPoint, edge_cycle, keeps_held_point,
                                  linear_wander, pointer_distance, read_words, run_fifo,
                                  training_cycle, transmit_latency)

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


# retraining

def writes_from(phase_ps, words, shift=None):
    shift = shift or (lambda i: 0)
    start = 8 * T + phase_ps
    return [start + i * T + shift(i) for i in range(words + FIFO_DEPTH)]


def reads_at(point, writes, first_word, words=WORDS):
    window = writes[first_word:]
    return read_words(point + first_word, window, words, FIFO_DEPTH, MARGIN)


NEAR = [p for p in SWEEP if min(p, T - p) <= UNCERTAINTY]


@pytest.mark.parametrize("first, second", [("early", "late"), ("late", "early")])
def test_retraining_keeps_the_read_point_near_a_core_edge(first, second):
    for phase in NEAR:
        writes = writes_from(phase, 3 * WORDS)
        point = ReadPoint()
        before = point.train(writes[0], 0, 40, UNCERTAINTY, first)
        measured = training_cycle(writes[WORDS], UNCERTAINTY, second) - WORDS
        after = point.train(writes[WORDS], WORDS, 40, UNCERTAINTY, second)
        assert measured != before
        assert after == before and point.kept and not point.moved
        assert {r.latency for r in reads_at(before, writes, 0)} == {r.latency for r in reads_at(after, writes, WORDS)}
        assert all(r.safe for r in reads_at(after, writes, WORDS))


def test_retraining_without_the_held_point_moves_the_latency():
    writes = writes_from(2, 3 * WORDS)
    early = training_cycle(writes[0], UNCERTAINTY, "early")
    late = training_cycle(writes[WORDS], UNCERTAINTY, "late") - WORDS
    assert {r.latency for r in reads_at(early, writes, 0)} == {6}
    assert {r.latency for r in reads_at(late, writes, WORDS)} == {7}


@pytest.mark.parametrize("choice", ["nominal", "early", "late"])
@pytest.mark.parametrize("wander_ps", [T, -T, T // 2, -T // 2])
def test_retraining_after_wander_keeps_a_safe_point(choice, wander_ps):
    for phase in SWEEP:
        drift = linear_wander(wander_ps, WORDS)
        writes = writes_from(phase, 3 * WORDS, lambda i: drift(min(i, WORDS - 1)))
        point = ReadPoint()
        before = point.train(writes[0], 0, 7, UNCERTAINTY, choice)
        latency = {r.latency for r in reads_at(before, writes, WORDS)}
        after = point.train(writes[WORDS], WORDS, 7, UNCERTAINTY, choice)
        assert not point.moved
        reads = reads_at(after, writes, WORDS)
        assert all(r.safe for r in reads)
        assert T - UNCERTAINTY <= min(r.age_ps for r in reads)
        assert max(r.age_ps for r in reads) <= 4 * T + UNCERTAINTY
        if after == before:
            assert {r.latency for r in reads} == latency


@pytest.mark.parametrize("wander_ps", [2 * T, -2 * T])
def test_two_cycles_of_phase_change_take_the_new_point(wander_ps):
    writes = writes_from(300, 3 * WORDS, lambda i: wander_ps if i >= WORDS else 0)
    point = ReadPoint()
    point.train(writes[0], 0, 7)
    after = point.train(writes[WORDS], WORDS, 7)
    assert point.moved and not point.kept
    assert after == training_cycle(writes[WORDS]) - WORDS
    assert {r.latency for r in reads_at(after, writes, WORDS)} == {7}


@pytest.mark.parametrize("edges", [1, 2, 3])
def test_lost_edges_keep_the_offset(edges):
    # a lost edge shifts the write pointer, the words keep their times
    writes = writes_from(500, 3 * WORDS)
    point = ReadPoint()
    before = point.train(writes[0], 0, 90)
    offset = point.held_offset
    point.lose_edges(edges)
    after = point.train(writes[WORDS], WORDS, 90)
    assert after == before and not point.kept and not point.moved
    assert point.held_offset == offset


@pytest.mark.parametrize("change", [1, -1, 100])
def test_a_changed_count_is_reported_and_not_restored(change):
    writes = writes_from(500, 3 * WORDS)
    point = ReadPoint()
    before = point.train(writes[0], 0, 90)
    after = point.train(writes[WORDS], WORDS, 90 + change)
    assert after == before and not point.kept and point.moved
    assert point.held_offset == point.offset(90 + change)


def test_a_cleared_offset_is_stored_again():
    writes = writes_from(2, 3 * WORDS)
    point = ReadPoint()
    point.train(writes[0], 0, 40, UNCERTAINTY, "early")
    point.clear()
    after = point.train(writes[WORDS], WORDS, 40, UNCERTAINTY, "late")
    assert after == training_cycle(writes[WORDS], UNCERTAINTY, "late") - WORDS
    assert not point.kept and not point.moved
    assert point.held_offset == point.offset(40)


def test_pointer_distance_wraps_with_the_fifo():
    assert [pointer_distance(c) for c in range(-3, 4)] == [2, -2, -1, 0, 1, 2, -2]
    assert keeps_held_point(1, -1) and keeps_held_point(-1, 1)
    assert not keeps_held_point(1, 1) and not keeps_held_point(0, 1) and not keeps_held_point(2, -2)
