PHYSICAL_LANES = 18
LOGICAL_LANES = 16
NO_LANE = 31
MAP_RESET = 0x3FF


def failed_lanes(f1=NO_LANE, f2=NO_LANE):
    return tuple(lane for lane in (f1, f2) if lane != NO_LANE)


def physical_lane(logical, failed=()):
    if not 0 <= logical < LOGICAL_LANES:
        raise ValueError(f"logical lane {logical} out of range")
    failed = tuple(sorted(failed))
    if len(failed) == 0:
        return logical
    if len(failed) == 1:
        return logical if logical < failed[0] else logical + 1
    if len(failed) == 2:
        f1, f2 = failed
        if logical < f1:
            return logical
        if logical <= f2 - 2:
            return logical + 1
        return logical + 2
    raise ValueError("the remap repairs at most two lanes")


def working_lanes(failed=()):
    return [p for p in range(PHYSICAL_LANES) if p not in failed]


def lane_table(failed=()):
    return [physical_lane(l, failed) for l in range(LOGICAL_LANES)]


def transmit_remap(logical_words, failed=()):
    physical = [0] * PHYSICAL_LANES
    for l, word in enumerate(logical_words):
        physical[physical_lane(l, failed)] = word
    return physical


def receive_remap(physical_words, failed=()):
    return [physical_words[physical_lane(l, failed)] for l in range(LOGICAL_LANES)]


def encode_map(failed=(), track=0):
    failed = sorted(failed)
    f1 = failed[0] if len(failed) > 0 else NO_LANE
    f2 = failed[1] if len(failed) > 1 else NO_LANE
    return f1 | f2 << 5 | track << 10


def decode_map(value):
    f1 = value & 0x1F
    f2 = (value >> 5) & 0x1F
    track = (value >> 10) & 1
    return failed_lanes(f1, f2), track


def map_write_valid(value):
    f1 = value & 0x1F
    f2 = (value >> 5) & 0x1F
    for lane in (f1, f2):
        if lane >= PHYSICAL_LANES and lane != NO_LANE:
            return False
    # one failed lane must sit in f1, so f1 = 31 with f2 named is refused as
    # out of order, and f1 = f2 is refused as not increasing
    if f2 == NO_LANE:
        return True
    return f1 < f2
