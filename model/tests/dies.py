import random

from d2d_model.adapter import TRAIN_START, module_address
from d2d_model.crossbar import field_count, matching_receive_schedule, pack_fields
from d2d_model.link import Link, TwoDies

DELAY = 3
LAG = DELAY + 1


def identity(seg_width=16):
    return pack_fields(list(range(field_count(seg_width))), seg_width)


def random_schedule(rng, seg_width=16):
    count = field_count(seg_width)
    transmit = [pack_fields(rng.sample(range(count), count), seg_width) for _ in range(256)]
    receive = [matching_receive_schedule(word, seg_width) for word in transmit]
    return transmit, receive


def load_banks(die, direction, words, banks=(0, 1)):
    for bank in banks:
        die.modules[0].banks[direction][bank].load(words)


def write_shadow(die, direction, words):
    base = module_address(0, 0x400 if direction == "tx" else 0x600)
    for slot, word in enumerate(words):
        die.write(base + 2 * slot + 1, word >> 32)
        die.write(base + 2 * slot, word & 0xFFFF_FFFF)


def pair(seg_width=16, offset=100, forward=None, backward=None):
    dies = TwoDies(offset=offset, delay=DELAY, seg_width=seg_width,
                   forward=forward or Link(DELAY), backward=backward or Link(DELAY))
    for die in (dies.near, dies.far):
        for direction in ("tx", "rx"):
            load_banks(die, direction, [identity(seg_width)] * 256)
    return dies


def trained(die):
    return die.modules[0].trained


def start(die):
    die.write(TRAIN_START, 1)


def train(dies, limit=6000):
    start(dies.near)
    start(dies.far)
    return dies.run_until(lambda: trained(dies.near) and trained(dies.far), limit)


def traffic_errors(dies, cycles, seed=1, on_cycle=None):
    rng = random.Random(seed)
    sent = []
    received = []
    for cycle in range(cycles + LAG):
        if on_cycle:
            on_cycle(cycle)
        word = (rng.random() < 0.8, rng.getrandbits(256))
        sent.append(word)
        received.append(dies.cycle(near_word=word)[1])
    errors = []
    for cycle in range(cycles):
        valid, data = sent[cycle]
        got_valid, got_data = received[cycle + LAG]
        if got_valid != valid or (valid and got_data != data):
            errors.append(cycle)
    return errors
