WORD_BITS = 256
LOGICAL_LANES = 16
SEG_WIDTHS = (16, 32)

FIELD_BITS = {16: 4, 32: 3}


def segment_count(seg_width):
    if seg_width not in SEG_WIDTHS:
        raise ValueError(f"SEG_WIDTH {seg_width} is not 16 or 32")
    return WORD_BITS // seg_width


def field_count(seg_width):
    # one field per logical lane at 16, per lane pair at 32
    return LOGICAL_LANES if seg_width == 16 else LOGICAL_LANES // 2


def unpack_fields(slot_word, seg_width):
    width = FIELD_BITS[seg_width]
    mask = (1 << width) - 1
    return [(slot_word >> (width * i)) & mask for i in range(field_count(seg_width))]


def pack_fields(fields, seg_width):
    width = FIELD_BITS[seg_width]
    if len(fields) != field_count(seg_width):
        raise ValueError("wrong number of fields")
    word = 0
    for i, value in enumerate(fields):
        if not 0 <= value < (1 << width):
            raise ValueError(f"field {i} value {value} does not fit {width} bits")
        word |= value << (width * i)
    return word


def split_segments(word, seg_width):
    mask = (1 << seg_width) - 1
    return [(word >> (seg_width * k)) & mask for k in range(segment_count(seg_width))]


def join_segments(segments, seg_width):
    word = 0
    for k, segment in enumerate(segments):
        word |= segment << (seg_width * k)
    return word


def transmit_crossbar(word, slot_word, seg_width):
    segments = split_segments(word, seg_width)
    fields = unpack_fields(slot_word, seg_width)
    if seg_width == 16:
        return [segments[k] for k in fields]
    lanes = []
    for k in fields:
        lanes.append(segments[k] & 0xFFFF)
        lanes.append(segments[k] >> 16)
    return lanes


def receive_crossbar(lanes, slot_word, seg_width):
    if len(lanes) != LOGICAL_LANES:
        raise ValueError("receive crossbar takes 16 logical lanes")
    fields = unpack_fields(slot_word, seg_width)
    if seg_width == 16:
        segments = [lanes[l] for l in fields]
    else:
        segments = [lanes[2 * j] | lanes[2 * j + 1] << 16 for j in fields]
    return join_segments(segments, seg_width)


def carried_segments(slot_word, seg_width):
    return set(unpack_fields(slot_word, seg_width))


def matching_receive_schedule(slot_word, seg_width):
    # field k names a lane (pair) whose transmit field is k, the lowest one
    # where several carry k; a segment carried by none gets field 0 and
    # arrives as whatever lane 0 holds
    fields = unpack_fields(slot_word, seg_width)
    receive = [0] * segment_count(seg_width)
    for k in range(segment_count(seg_width)):
        carriers = [i for i, value in enumerate(fields) if value == k]
        if carriers:
            receive[k] = carriers[0]
    return pack_fields(receive, seg_width)


def schedules_match(transmit_word, receive_word, seg_width):
    sent = unpack_fields(transmit_word, seg_width)
    received = unpack_fields(receive_word, seg_width)
    for k in carried_segments(transmit_word, seg_width):
        if sent[received[k]] != k:
            return False
    return True
