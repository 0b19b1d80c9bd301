#!/usr/bin/env python3
# Bench vector generator

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from ezhou_model import LANES, Config, Histogram, make_event, map_event  # noqa: E402

BANK_COUNTS = (6, 8, 10)
POOL_SIZE = 150
MAX_TRIES = 200000


def case_configs(rng, num_banks):
    # Draw one configuration per case
    window_lo = rng.randrange(0, 62)
    single_view = rng.randrange(0, 64)
    tof_bin = rng.randrange(0, 16)
    return [
        ("window", Config(num_banks=num_banks, xtal_rot=rng.randrange(128), ring_flip=0,
                          span_half=1, max_ring_diff=rng.randrange(2, 7),
                          view_lo=window_lo, view_hi=window_lo + 1,
                          tof_min=rng.randrange(1, 5), tof_max=rng.randrange(10, 14),
                          ro_last=31), 700),
        ("flip", Config(num_banks=num_banks, xtal_rot=rng.randrange(128), ring_flip=1,
                        span_half=rng.randrange(0, 4), max_ring_diff=15,
                        view_lo=single_view, view_hi=single_view,
                        tof_min=tof_bin, tof_max=tof_bin,
                        ro_last=rng.randrange(40, 64)), 700),
        ("capacity", Config(num_banks=num_banks, xtal_rot=rng.randrange(128), ring_flip=0,
                            span_half=2, max_ring_diff=15, view_lo=0, view_hi=63,
                            tof_min=0, tof_max=15, ro_last=63), 700),
        ("empty", Config(num_banks=num_banks, xtal_rot=rng.randrange(128), ring_flip=0,
                         span_half=1, max_ring_diff=15, view_lo=0, view_hi=63,
                         tof_min=9, tof_max=8, ro_last=7), 64),
        ("span1", Config(num_banks=num_banks, xtal_rot=rng.randrange(128), ring_flip=rng.randrange(2),
                         span_half=0, max_ring_diff=1, view_lo=single_view, view_hi=single_view,
                         tof_min=0, tof_max=15, ro_last=span1_last_word(num_banks)), 120),
    ]


def span1_last_word(num_banks):
    # Sweep the 89 planes of a span of 1 with ring differences up to 1, in one view
    bins = 89 * 128
    return (bins + LANES * num_banks - 1) // (LANES * num_banks) - 1


def random_word(rng):
    return rng.getrandbits(27)


def same_crystal_word(rng, config):
    # Put both crystals on one transaxial index so that no line of response exists
    trans = rng.randrange(128)
    tof = rng.randrange(config.tof_min, 16) if config.tof_min <= config.tof_max else rng.randrange(16)
    return make_event(rng.getrandbits(1), tof, rng.randrange(16), trans, rng.randrange(16), trans)


def window_word(rng, config):
    # Draw lines of response until one lands in a swept word
    if config.tof_min > config.tof_max:
        return None
    for _ in range(MAX_TRIES):
        ring_a = rng.randrange(16)
        ring_b = min(15, max(0, ring_a + rng.randrange(-3, 4)))
        word = make_event(1 if rng.random() < 0.75 else 0,
                          rng.randrange(config.tof_min, config.tof_max + 1),
                          ring_a, rng.randrange(128), ring_b, rng.randrange(128))
        mapping = map_event(word, config)
        if not mapping.drop and mapping.bin < config.readout_length:
            return word
    raise RuntimeError("no event found in the swept window")


def ring_pair_word(rng, config, ring_a, ring_b, a_lower):
    # Draw a line of response in the window for two raw rings, with crystal A on the lower or higher index
    for _ in range(MAX_TRIES):
        trans_a = rng.randrange(128)
        trans_b = rng.randrange(128)
        rotated_a = (trans_a + config.xtal_rot) % 128
        rotated_b = (trans_b + config.xtal_rot) % 128
        if (rotated_a < rotated_b) != a_lower:
            continue
        word = make_event(1 if rng.random() < 0.75 else 0, rng.randrange(16), ring_a, trans_a, ring_b, trans_b)
        mapping = map_event(word, config)
        if not mapping.drop and mapping.bin < config.readout_length:
            return word
    raise RuntimeError("no event found for the ring pair")


def ring_pair_events(rng, config):
    # Put every ring on both crystals with each kept neighbour, before and after the ordering swap
    events = []
    for ring_a in range(16):
        for ring_b in range(max(0, ring_a - config.max_ring_diff), min(15, ring_a + config.max_ring_diff) + 1):
            for a_lower in (True, False):
                events.append(ring_pair_word(rng, config, ring_a, ring_b, a_lower))
    return events


def case_events(rng, config, count):
    pool = []
    for _ in range(POOL_SIZE):
        word = window_word(rng, config)
        if word is not None:
            pool.append(word)
    events = []
    for _ in range(count):
        draw = rng.random()
        if draw < 0.30 or not pool:
            events.append(random_word(rng))
        elif draw < 0.35:
            events.append(same_crystal_word(rng, config))
        elif draw < 0.55:
            events.append(pool[rng.randrange(min(8, len(pool)))])
        else:
            events.append(pool[rng.randrange(len(pool))])
    return events


def write_file(path, seed, num_banks, cases):
    with open(path, "w") as handle:
        handle.write(f"// Generated by model/gen_vectors.py --seed {seed}, do not edit\n")
        handle.write(f"// {num_banks} banks, {len(cases)} cases\n")
        handle.write(f"{num_banks:08x}\n")
        handle.write(f"{len(cases):08x}\n")
        for name, config, events, counters, readout in cases:
            registers = config.registers()
            handle.write(f"// case {name}: xtal, fold, view, tof, ro_last\n")
            for address in sorted(registers):
                handle.write(f"{registers[address]:08x}\n")
            handle.write("// events, readout length, expected CNT_EVENTS, CNT_DROPPED, CNT_UPDATES\n")
            handle.write(f"{len(events):08x}\n")
            handle.write(f"{len(readout):08x}\n")
            for _, value in sorted(counters.items()):
                handle.write(f"{value:08x}\n")
            handle.write(f"// events of case {name}\n")
            for word in events:
                handle.write(f"{word:08x}\n")
            handle.write(f"// expected readout of case {name}\n")
            for value in readout:
                handle.write(f"{value & 0xFFFF:08x}\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description="write the bench's vector files")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "..", "tests", "cases"))
    args = parser.parse_args(argv)

    os.makedirs(args.out, exist_ok=True)
    for num_banks in BANK_COUNTS:
        rng = random.Random(args.seed * 1000 + num_banks)
        histogram = Histogram(num_banks)
        cases = []
        for name, config, count in case_configs(rng, num_banks):
            events = case_events(rng, config, count)
            if name == "span1":
                events += ring_pair_events(rng, config) * 2
                rng.shuffle(events)

            # Run the frame through the model, from cleared banks as after CTRL.CLEAR
            histogram.clear()
            histogram.start_frame()
            for word in events:
                histogram.add(word, config)
            readout = histogram.readout(config.ro_last)
            cases.append((name, config, events, histogram.counter_registers(), readout))
            print(f"{num_banks} banks, case {name}: {histogram.events} events, "
                  f"{histogram.dropped} dropped {histogram.drops}, {histogram.updates} updates, "
                  f"{len(readout)} counters read out")

        path = os.path.join(args.out, f"vectors_nb{num_banks}.hex")
        write_file(path, args.seed, num_banks, cases)
        print(f"wrote {os.path.normpath(path)}")


if __name__ == "__main__":
    main()
