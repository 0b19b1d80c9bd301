#!/usr/bin/env python3
# Ezhou-HIST reference model

import argparse
import os
import sys
from dataclasses import dataclass

RINGS = 16
CRYSTALS = 128
BINS_PER_BANK = 8192
LANES = 4
COUNTER_MAX = 32767
COUNTER_MIN = -32768

REG_XTAL = 0x04
REG_FOLD = 0x05
REG_VIEW = 0x06
REG_TOF = 0x07
REG_RO_LAST = 0x08
REG_CNT_EVENTS = 0x10
REG_CNT_DROPPED = 0x11
REG_CNT_UPDATES = 0x12

DROP_REASONS = ("tof", "lor", "ring", "view", "capacity")


@dataclass
class Config:
    num_banks: int = 8
    xtal_rot: int = 0
    ring_flip: int = 0
    span_half: int = 1
    max_ring_diff: int = 15
    view_lo: int = 0
    view_hi: int = 63
    tof_min: int = 0
    tof_max: int = 15
    ro_last: int = 2047

    @property
    def capacity(self):
        return self.num_banks * BINS_PER_BANK

    @property
    def readout_length(self):
        return (self.ro_last + 1) * LANES * self.num_banks

    def registers(self):
        return {
            REG_XTAL: (self.xtal_rot & 0x7F) | (self.ring_flip & 1) << 8,
            REG_FOLD: (self.span_half & 0x7) | (self.max_ring_diff & 0xF) << 8,
            REG_VIEW: (self.view_lo & 0x3F) | (self.view_hi & 0x3F) << 8,
            REG_TOF: (self.tof_min & 0xF) | (self.tof_max & 0xF) << 8,
            REG_RO_LAST: self.ro_last & 0x7FF,
        }


@dataclass
class Mapping:
    drop: str = None
    bin: int = 0
    bank: int = 0
    address: int = 0
    lane: int = 0
    step: int = 0


def make_event(prompt, tof, ring_a, trans_a, ring_b, trans_b):
    crystal_a = (ring_a & 0xF) << 7 | (trans_a & 0x7F)
    crystal_b = (ring_b & 0xF) << 7 | (trans_b & 0x7F)
    return (prompt & 1) << 26 | (tof & 0xF) << 22 | crystal_b << 11 | crystal_a


def split_event(word):
    crystal_a = word & 0x7FF
    crystal_b = (word >> 11) & 0x7FF
    return {
        "prompt": (word >> 26) & 1,
        "tof": (word >> 22) & 0xF,
        "ring_a": crystal_a >> 7,
        "trans_a": crystal_a & 0x7F,
        "ring_b": crystal_b >> 7,
        "trans_b": crystal_b & 0x7F,
    }


def plane_of(ring_a, ring_b, span_half):
    span = 2 * span_half + 1
    delta = ring_b - ring_a
    sigma = ring_a + ring_b
    magnitude = abs(delta)
    segment = (magnitude + span_half) // span
    if segment == 0:
        return sigma
    z = sigma - (segment * span - span_half)
    planes = 31 - 2 * (segment * span - span_half)
    base = 31 + 2 * (segment - 1) * (31 + 2 * span_half) - 2 * span * segment * (segment - 1)
    if delta > 0:
        return base + z
    return base + planes + z


def map_event(word, config):
    event = split_event(word)

    # Remap crystals
    trans_a = (event["trans_a"] + config.xtal_rot) % CRYSTALS
    trans_b = (event["trans_b"] + config.xtal_rot) % CRYSTALS
    ring_a = event["ring_a"]
    ring_b = event["ring_b"]
    if config.ring_flip:
        ring_a = RINGS - 1 - ring_a
        ring_b = RINGS - 1 - ring_b

    # Apply the TOF window
    if event["tof"] < config.tof_min or event["tof"] > config.tof_max:
        return Mapping(drop="tof")

    # Reject a pair on one transaxial index
    if trans_a == trans_b:
        return Mapping(drop="lor")

    # Order by transaxial index
    if trans_a < trans_b:
        low, ring_low, high, ring_high = trans_a, ring_a, trans_b, ring_b
    else:
        low, ring_low, high, ring_high = trans_b, ring_b, trans_a, ring_a

    # Form view and radial bin
    total = low + high
    difference = high - low
    view = ((total + 64) % 128) >> 1
    if 64 <= total < 192:
        radial = difference - 64
    else:
        radial = 64 - difference
    radial += 63

    # Fold the ring pair
    if abs(ring_high - ring_low) > config.max_ring_diff:
        return Mapping(drop="ring")
    plane = plane_of(ring_low, ring_high, config.span_half)

    # Apply the view window
    if view < config.view_lo or view > config.view_hi:
        return Mapping(drop="view")
    views = config.view_hi - config.view_lo + 1

    # Linearize and check capacity
    bin_index = (plane * views + view - config.view_lo) * 128 + radial
    if bin_index >= config.capacity:
        return Mapping(drop="capacity")

    # Select bank, word and lane
    bank = bin_index % config.num_banks
    index = bin_index // config.num_banks
    step = 1 if event["prompt"] else -1
    return Mapping(bin=bin_index, bank=bank, address=index >> 2, lane=index & 3, step=step)


class Histogram:
    def __init__(self, num_banks=8):
        self.num_banks = num_banks
        self.banks = [[0] * BINS_PER_BANK for _ in range(num_banks)]
        self.events = 0
        self.dropped = 0
        self.updates = 0
        self.drops = {reason: 0 for reason in DROP_REASONS}

    def start_frame(self):
        self.events = 0
        self.dropped = 0
        self.updates = 0
        self.drops = {reason: 0 for reason in DROP_REASONS}

    def counter_registers(self):
        return {
            REG_CNT_EVENTS: self.events & 0xFFFFFFFF,
            REG_CNT_DROPPED: self.dropped & 0xFFFFFFFF,
            REG_CNT_UPDATES: self.updates & 0xFFFFFFFF,
        }

    def clear(self):
        self.banks = [[0] * BINS_PER_BANK for _ in range(self.num_banks)]

    def add(self, word, config):
        mapping = map_event(word, config)
        self.events += 1
        if mapping.drop:
            self.dropped += 1
            self.drops[mapping.drop] += 1
            return mapping
        counters = self.banks[mapping.bank]
        index = mapping.address * LANES + mapping.lane
        counters[index] = max(COUNTER_MIN, min(COUNTER_MAX, counters[index] + mapping.step))
        self.updates += 1
        return mapping

    def readout(self, ro_last):
        # Send each word's counters lane by lane across the banks, then clear the word
        values = []
        for address in range(ro_last + 1):
            for lane in range(LANES):
                for bank in range(self.num_banks):
                    values.append(self.banks[bank][address * LANES + lane])
            for bank in range(self.num_banks):
                for lane in range(LANES):
                    self.banks[bank][address * LANES + lane] = 0
        return values


def to_hex16(value):
    return f"{value & 0xFFFF:04x}"


def parse_int(text):
    return int(text, 0)


def config_from_args(args):
    return Config(
        num_banks=args.num_banks,
        xtal_rot=args.xtal_rot,
        ring_flip=args.ring_flip,
        span_half=args.span_half,
        max_ring_diff=args.max_ring_diff,
        view_lo=args.view_lo,
        view_hi=args.view_hi,
        tof_min=args.tof_min,
        tof_max=args.tof_max,
        ro_last=args.ro_last,
    )


def command_map(args):
    config = config_from_args(args)
    for text in args.events:
        word = parse_int(text)
        mapping = map_event(word, config)
        if mapping.drop:
            print(f"{word:07x} drop {mapping.drop}")
        else:
            sign = "+1" if mapping.step > 0 else "-1"
            print(f"{word:07x} bin {mapping.bin} bank {mapping.bank} "
                  f"address {mapping.address} lane {mapping.lane} {sign}")


def command_frame(args):
    config = config_from_args(args)
    histogram = Histogram(config.num_banks)
    with open(args.file) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                histogram.add(int(text, 16), config)
    counters = histogram.counter_registers()
    print(f"// CNT_EVENTS {counters[REG_CNT_EVENTS]} CNT_DROPPED {counters[REG_CNT_DROPPED]} "
          f"CNT_UPDATES {counters[REG_CNT_UPDATES]}")
    for value in histogram.readout(config.ro_last):
        print(to_hex16(value))


def command_vectors(args):
    import gen_vectors
    gen_vectors.main(["--seed", str(args.seed), "--out", args.out])


def main(argv=None):
    parser = argparse.ArgumentParser(description="Ezhou-HIST reference model")
    commands = parser.add_subparsers(dest="command", required=True)

    # Add configuration options
    def add_config(sub):
        defaults = Config()
        sub.add_argument("--num-banks", type=int, default=defaults.num_banks, choices=(6, 8, 10))
        sub.add_argument("--xtal-rot", type=parse_int, default=defaults.xtal_rot)
        sub.add_argument("--ring-flip", type=parse_int, default=defaults.ring_flip)
        sub.add_argument("--span-half", type=parse_int, default=defaults.span_half)
        sub.add_argument("--max-ring-diff", type=parse_int, default=defaults.max_ring_diff)
        sub.add_argument("--view-lo", type=parse_int, default=defaults.view_lo)
        sub.add_argument("--view-hi", type=parse_int, default=defaults.view_hi)
        sub.add_argument("--tof-min", type=parse_int, default=defaults.tof_min)
        sub.add_argument("--tof-max", type=parse_int, default=defaults.tof_max)
        sub.add_argument("--ro-last", type=parse_int, default=defaults.ro_last)

    sub = commands.add_parser("map", help="map event words to bank, word and lane")
    add_config(sub)
    sub.add_argument("events", nargs="+", help="27-bit event words (0x... or decimal)")
    sub.set_defaults(handler=command_map)

    sub = commands.add_parser("frame", help="histogram an event file and print the readout")
    add_config(sub)
    sub.add_argument("file", help="event words in hex, one a line")
    sub.set_defaults(handler=command_frame)

    sub = commands.add_parser("vectors", help="write the bench's test vectors")
    sub.add_argument("--seed", type=int, default=1)
    sub.add_argument("--out", default="tests/cases")
    sub.set_defaults(handler=command_vectors)

    args = parser.parse_args(argv)
    args.handler(args)


if __name__ == "__main__":
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    main()
