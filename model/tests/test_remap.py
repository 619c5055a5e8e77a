import random
from itertools import combinations

import pytest

from d2d_model.remap import (MAP_RESET, NO_LANE, PHYSICAL_LANES, decode_map, encode_map,
                             lane_table, map_write_valid, physical_lane, receive_remap,
                             transmit_remap, working_lanes)

SINGLES = [(f,) for f in range(PHYSICAL_LANES)]
PAIRS = list(combinations(range(PHYSICAL_LANES), 2))
FAILURES = [()] + SINGLES + PAIRS


def failure_id(failed):
    return "none" if not failed else "-".join(map(str, failed))


def round_trip_errors(to_physical, failed):
    errors = []
    table = [to_physical(l, failed) for l in range(16)]
    for l, p in enumerate(table):
        if p in failed or not 0 <= p < PHYSICAL_LANES:
            errors.append(f"logical lane {l} on lane {p}, which is not working")
    if len(set(table)) != 16:
        errors.append("two logical lanes share a physical lane")
    undriven = [p for p in working_lanes(failed)[:16] if p not in table]
    if undriven:
        errors.append(f"working lanes {undriven} are never driven")
    if errors:
        return errors

    # transmit then receive
    words = [0x1000 + l for l in range(16)]
    physical = [0] * PHYSICAL_LANES
    for l, p in enumerate(table):
        physical[p] = words[l]
    for lane in failed:
        physical[lane] = 0xDEAD
    if [physical[p] for p in table] != words:
        errors.append("receive remap does not return the logical lanes")
    return errors


def test_count_definition_matches_table():
    for failed in FAILURES:
        working = working_lanes(failed)
        assert lane_table(failed) == working[:16], failed


def test_table_rows():
    assert lane_table(()) == list(range(16))
    assert lane_table((5,)) == [0, 1, 2, 3, 4] + list(range(6, 17))
    assert lane_table((3, 7)) == [0, 1, 2, 4, 5, 6] + list(range(8, 18))
    assert physical_lane(15, (16, 17)) == 15
    assert physical_lane(15, (0, 1)) == 17


@pytest.mark.parametrize("failed", FAILURES, ids=failure_id)
def test_round_trip(failed):
    assert round_trip_errors(physical_lane, failed) == []

    rng = random.Random(sum(failed) * 31 + len(failed))
    logical = [rng.getrandbits(16) for _ in range(16)]
    physical = transmit_remap(logical, failed)
    spares = set(working_lanes(failed)[16:])
    for lane in set(failed) | spares:
        assert physical[lane] == 0
    for lane in failed:
        physical[lane] = rng.getrandbits(16)
    assert receive_remap(physical, failed) == logical

    # receive then transmit, on the lanes that carry traffic
    incoming = [rng.getrandbits(16) for _ in range(PHYSICAL_LANES)]
    resent = transmit_remap(receive_remap(incoming, failed), failed)
    for lane in working_lanes(failed)[:16]:
        assert resent[lane] == incoming[lane]


def test_old_rule_is_caught():
    def old_rule(l, failed):
        return l + sum(1 for f in failed if f <= l)

    errors = round_trip_errors(old_rule, (3, 7))
    assert "logical lane 6 on lane 7, which is not working" in errors
    assert "working lanes [8] are never driven" in errors
    losing = [pair for pair in PAIRS if round_trip_errors(old_rule, pair)]
    assert len(losing) == 136
    assert not [f for f in SINGLES if round_trip_errors(old_rule, f)]


def test_map_encoding():
    assert encode_map(()) == MAP_RESET
    assert decode_map(MAP_RESET) == ((), 0)
    assert encode_map((9,)) == 9 | NO_LANE << 5
    assert encode_map((12, 4), track=1) == 4 | 12 << 5 | 1 << 10
    for failed in FAILURES:
        assert decode_map(encode_map(failed, 1)) == (tuple(failed), 1)


@pytest.mark.parametrize("f1, f2, valid", [
    (31, 31, True),
    (0, 31, True),
    (17, 31, True),
    (3, 7, True),
    (16, 17, True),
    (7, 3, False),
    (5, 5, False),
    (31, 5, False),
    (18, 31, False),
    (3, 18, False),
    (30, 31, False),
])
def test_map_write_rule(f1, f2, valid):
    assert map_write_valid(f1 | f2 << 5) is valid
