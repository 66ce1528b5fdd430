#!/usr/bin/env python3
# Testbench case generator

import argparse
import pathlib
import sys

import numpy as np

from rww_model import TRACKS, Config, HeadTrack, Ports, detector_stream, formatter_stream, run_channel

CASES_DIR = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
FILE_LIMIT = 200_000


def true_head(config, track, shift):
    return HeadTrack(delay=config.programmed_delay(track) + shift)


def verify_cycle(head, wrap_start, position):
    return wrap_start + head.delay + position


def mixed():
    cycles = 6000
    start = 8
    lengths = [520, 548, 600, 512, 640, 560, 584, 536]
    sets = [(0x12FA + i, length) for i, length in enumerate(lengths)]
    set_start = np.cumsum([0] + lengths)

    # program the delays, two of them below the range
    delay = [416 + 64 * t + 7 * (t % 3) for t in range(TRACKS)]
    delay[0] = 200
    delay[8] = 0x0100
    config = Config(delay=delay)

    ports = formatter_stream(cycles, [(start, sets)], seed=11)
    half = config.offsets // 2
    shifts = [(t * 7) % config.offsets - half for t in range(TRACKS)]
    shifts[3] = half - 1
    shifts[12] = -10
    heads = {t: true_head(config, t, shift) for t, shift in enumerate(shifts)}
    rng = np.random.default_rng(12)

    # lock late on track 12, so the jump of +10 passes the end of the first set
    heads[12].gaps.append((verify_cycle(heads[12], start, 0), 474))

    # lock late on track 3 at offset 1, then lose lock near the end of the second set
    heads[3].gaps.append((verify_cycle(heads[3], start, 0), 440))
    heads[3].bursts.append((verify_cycle(heads[3], start, 1017), 80))

    # drift on three tracks
    first = verify_cycle(heads[2], start, 700)
    heads[2].drift += [(first + 400 * i, -1) for i in range(6)]
    first = verify_cycle(heads[9], start, 900)
    heads[9].drift += [(first + 450 * i, +1) for i in range(5)]
    first = verify_cycle(heads[14], start, 1300)
    heads[14].drift += [(first, +1), (first + 500, +1), (first + 1400, -1)]

    # bit errors, clean and burst
    positions = rng.choice(np.arange(set_start[2] + 20, set_start[3] - 20), 5, replace=False)
    heads[1].errors += [verify_cycle(heads[1], start, p) for p in positions]
    positions = rng.choice(np.arange(set_start[4] + 20, set_start[5] - 20), 12, replace=False)
    heads[7].errors += [verify_cycle(heads[7], start, p) for p in positions]

    # a burst, a long burst that loses lock, a dropout and two PHY gaps
    heads[4].bursts.append((verify_cycle(heads[4], start, set_start[3] + 200), 40))
    heads[10].bursts.append((verify_cycle(heads[10], start, set_start[2] + 300), 96))
    heads[11].dropouts.append((verify_cycle(heads[11], start, set_start[5] + 100), 40))
    heads[13].gaps.append((verify_cycle(heads[13], start, set_start[3] + 150), 48))
    heads[6].gaps.append((verify_cycle(heads[6], start, set_start[6] + 50), 10))

    detector_stream(ports, heads, seed=13)
    return ports, config


def bounds():
    cycles = 3700
    start = 8
    lengths = [512] * 6
    sets = [(0x00FD + i, length) for i, length in enumerate(lengths)]

    # program the smallest delay several ways, with bit 14 set on one write
    delay = [0, 415, 416, 417, 300, 0x4000 | 100, 416, 420,
             424, 430, 440, 450, 460, 470, 480, 416]
    config = Config(delay=delay, lock_th=40, loss_th=26, follow_th=3, burst_th=10, drop_th=12,
                    track_enable=0x7FFF)

    # acquire at both ends of the offset range
    half = config.offsets // 2
    shifts = [half, 1 - half, half, 1 - half, half - 2, 2 - half, 8, -8,
              half, 1 - half, 5, -5, half - 4, 4 - half, 0, 3]
    ports = formatter_stream(cycles, [(start, sets)], seed=21)
    heads = {t: true_head(config, t, shifts[t]) for t in range(TRACKS)}
    rng = np.random.default_rng(22)

    # drift toward the smaller delay bound
    for track in (0, 1, 2, 3, 6):
        first = verify_cycle(heads[track], start, 400)
        heads[track].drift += [(first + 180 * i, -1) for i in range(14)]

    # faults, one of them on the disabled track
    heads[5].bursts.append((verify_cycle(heads[5], start, 1700), 24))
    heads[8].dropouts.append((verify_cycle(heads[8], start, 2200), 13))
    heads[12].gaps.append((verify_cycle(heads[12], start, 2600), 12))
    heads[15].bursts.append((verify_cycle(heads[15], start, 1100), 32))
    positions = rng.choice(np.arange(600, 1000), 7, replace=False)
    heads[13].errors += [verify_cycle(heads[13], start, p) for p in positions]

    detector_stream(ports, heads, seed=23)
    return ports, config


def two_wraps():
    cycles = 6900
    lengths = [560, 600, 616, 624]
    first_start = 8
    second_start = first_start + sum(lengths) + 1000 + 100

    # reuse the low tag bits of the first wrap in the second
    wraps = [
        (first_start, [(0x0A10 + i, length) for i, length in enumerate(lengths)]),
        (second_start, [(0x0B10 + i, length) for i, length in enumerate(lengths)]),
    ]
    delay = [416 + 37 * t for t in range(TRACKS)]
    config = Config(delay=delay)
    ports = formatter_stream(cycles, wraps, seed=31)
    heads = {t: true_head(config, t, (t * 5) % 21 - 10) for t in range(TRACKS)}

    # faults in both wraps
    heads[3].bursts.append((verify_cycle(heads[3], first_start, 1400), 80))
    heads[5].gaps.append((verify_cycle(heads[5], second_start, 900), 64))
    heads[12].dropouts.append((verify_cycle(heads[12], second_start, 1900), 20))
    heads[15].drift += [(verify_cycle(heads[15], second_start, 700 + 300 * i), +1) for i in range(4)]

    detector_stream(ports, heads, seed=33)
    return ports, config


CASES = {"mixed": mixed, "bounds": bounds, "two_wraps": two_wraps}


def stim_lines(ports):
    lines = []
    for c in range(ports.cycles):
        value = (int(ports.fmt_valid[c]) << 80 | int(ports.fmt_tag[c]) << 64
                 | int(ports.fmt_bit[c]) << 48 | int(ports.det_valid[c]) << 32
                 | int(ports.det_dropout[c]) << 16 | int(ports.det_bit[c]))
        lines.append(f"{value:021x}")
    return lines


def config_lines(config, cycles):
    words = list(config.delay) + [config.lock_word, config.classify_word, config.ctrl_word, cycles]
    return [f"{word:08x}" for word in words]


def expect_lines(result):
    lines = [f"{len(result.requests):08x}"]
    lines += [f"{tag << 16 | mask:08x}" for tag, mask in result.request_words()]
    lines += [f"{value:08x}" for counters in result.counter_words() for value in counters]
    return lines


def read_case(folder):
    folder = pathlib.Path(folder)
    stim = [int(line, 16) for line in (folder / "stim.hex").read_text().split()]
    words = [int(line, 16) for line in (folder / "config.hex").read_text().split()]
    expect = (folder / "expect.hex").read_text().split()
    if len(words) != 20 or words[19] != len(stim):
        raise ValueError(f"{folder}: config.hex does not match stim.hex")

    ports = Ports.idle(len(stim))
    for c, value in enumerate(stim):
        ports.fmt_valid[c] = value >> 80 & 1
        ports.fmt_tag[c] = value >> 64 & 0xFFFF
        ports.fmt_bit[c] = value >> 48 & 0xFFFF
        ports.det_valid[c] = value >> 32 & 0xFFFF
        ports.det_dropout[c] = value >> 16 & 0xFFFF
        ports.det_bit[c] = value & 0xFFFF
    config = Config.from_words(words[:16], words[16], words[17], words[18])
    return ports, config, expect


def compare_expect(expected, actual):
    problems = []
    if len(expected) != len(actual):
        problems.append(f"{len(expected)} lines expected, {len(actual)} produced")
    for line, (want, got) in enumerate(zip(expected, actual)):
        if want != got:
            problems.append(f"line {line}: expected {want}, model gives {got}")
    return problems


def build(name):
    ports, config = CASES[name]()
    result = run_channel(ports, config)
    if result.unfinished:
        raise RuntimeError(f"{name}: tracks still in a wrap at the end: {result.unfinished}")
    late = [r for r in result.requests if r.output_cycle is None or r.output_cycle >= ports.cycles]
    if late:
        raise RuntimeError(f"{name}: {len(late)} requests leave after the last cycle")
    return ports, config, result


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases from the reference model.")
    parser.add_argument("names", nargs="*", default=list(CASES), help="cases to write")
    parser.add_argument("--out", type=pathlib.Path, default=CASES_DIR)
    args = parser.parse_args()

    for name in args.names:
        print(f"make_cases: {name}: running the model", flush=True)
        ports, config, result = build(name)
        files = {
            "stim.hex": stim_lines(ports),
            "config.hex": config_lines(config, ports.cycles),
            "expect.hex": expect_lines(result),
        }

        # write the case folder
        folder = args.out / name
        folder.mkdir(parents=True, exist_ok=True)
        for file_name, lines in files.items():
            text = "\n".join(lines) + "\n"
            if len(text) > FILE_LIMIT:
                raise RuntimeError(f"{name}/{file_name} is {len(text)} bytes")
            (folder / file_name).write_text(text)

        classes = [sum(1 for r in result.reports if r.code == code) for code in (1, 2, 3)]
        skipped = sum(1 for r in result.reports if not r.with_bit and r.sequence > 0)
        worst = max((r.latency for r in result.requests), default=0)
        print(f"make_cases: {name}: {ports.cycles} cycles, {len(result.requests)} requests, "
              f"clean/burst/dropout reports {classes[0]}/{classes[1]}/{classes[2]}, "
              f"later sets closed by a jump {skipped}, "
              f"latency at most {worst} cycles", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
