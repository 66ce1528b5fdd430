#!/usr/bin/env python3
# Partition test of rww_quad against the reference model
import argparse
import os
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "unit" / "quad"
sys.path.insert(0, str(ROOT / "model"))

RTL_FILES = [
    "rww_correlator.sv",
    "rww_best_offset.sv",
    "rww_lock_tracker.sv",
    "rww_detector.sv",
    "rww_read_control.sv",
    "rww_track_write.sv",
    "rww_track.sv",
    "rww_write_packer.sv",
    "rww_quad.sv",
]
RANDOM_SEEDS = [1, 2]

# The report of a set closed at det_ cycle n leaves the partition output
# register at cycle n+4, and a loss decided for cycle n pulses lock_lost at n+2.
REPORT_LAG = 4
LOSS_LAG = 2


def fail(message):
    print(f"FAIL: {message}", flush=True)
    sys.exit(1)


def random_scenario(seed):
    import numpy as np
    from rww_model import TRACKS, Config, HeadTrack, detector_stream, formatter_stream

    rng = np.random.default_rng(seed)
    delays = [int(rng.integers(416, 2500)) for _ in range(TRACKS)]
    config = Config(delay=delays, lock_th=int(rng.integers(40, 52)), loss_th=int(rng.integers(16, 30)),
                    follow_th=int(rng.integers(2, 6)), burst_th=int(rng.integers(4, 12)),
                    drop_th=int(rng.integers(8, 24)))

    # two wraps of random sets, each after the last report of the one before
    wraps = []
    start = 8
    for wrap in range(2):
        lengths = [int(rng.integers(512, 900)) for _ in range(int(rng.integers(6, 12)))]
        wraps.append((start, [(0x100 * (wrap + 1) + 7 * i + seed, n) for i, n in enumerate(lengths)], sum(lengths)))
        start += sum(lengths) + max(delays) + 200
    cycles = start + 100
    ports = formatter_stream(cycles, [(first, sets) for first, sets, _ in wraps], seed=seed)

    # drift, bit errors, bursts, dropouts and PHY gaps inside each wrap
    heads = {}
    for track in range(TRACKS):
        head = HeadTrack(delay=config.programmed_delay(track) + int(rng.integers(-15, 16)))
        for first, _, length in wraps:
            base = first + head.delay
            span = length - 600
            for _ in range(int(rng.integers(0, 6))):
                head.drift.append((base + 300 + int(rng.integers(0, span)), int(rng.choice([-1, 1]))))
            head.errors += [base + int(rng.integers(0, length)) for _ in range(int(rng.integers(0, 10)))]
            if rng.random() < 0.4:
                head.bursts.append((base + 200 + int(rng.integers(0, span)), int(rng.integers(10, 120))))
            if rng.random() < 0.3:
                head.dropouts.append((base + 200 + int(rng.integers(0, span)), int(rng.integers(5, 60))))
            if rng.random() < 0.3:
                head.gaps.append((base + int(rng.integers(0, span)), int(rng.integers(1, 500))))
        head.drift.sort()
        heads[track] = head
    detector_stream(ports, heads, seed=seed + 1)
    return ports, config


def write_cases(name, ports, config):
    from rww_model import simulate_tracks

    _, models = simulate_tracks(ports, config)
    folders = []
    for quad in range(4):
        folder = BUILD / f"{name}_q{quad}"
        folder.mkdir(parents=True, exist_ok=True)

        # one line per cycle, {fmt_valid, fmt_tag, fmt_bit, det_valid, det_dropout, det_bit}
        shift = 4 * quad
        lines = []
        for c in range(ports.cycles):
            value = (int(ports.fmt_valid[c]) << 32 | (int(ports.fmt_tag[c]) & 0xFFFF) << 16
                     | (int(ports.fmt_bit[c]) >> shift & 0xF) << 12
                     | (int(ports.det_valid[c]) >> shift & 0xF) << 8
                     | (int(ports.det_dropout[c]) >> shift & 0xF) << 4
                     | (int(ports.det_bit[c]) >> shift & 0xF))
            lines.append(f"{value:09x}")
        (folder / "stim.hex").write_text("\n".join(lines) + "\n")

        # clamped delays of the four tracks, thresholds and the cycle count
        words = [config.programmed_delay(shift + t) for t in range(4)]
        words += [config.lock_th, config.loss_th, config.follow_th, config.burst_th, config.drop_th, ports.cycles]
        (folder / "config.hex").write_text("\n".join(f"{w:08x}" for w in words) + "\n")

        events = []
        for (track, _), model in models.items():
            if track // 4 != quad:
                continue
            for report in model.reports:
                events.append(f"{report.cycle + REPORT_LAG} R {track % 4} {report.tag:04x} {report.code} {report.errors}")
            for event in model.events:
                if event.kind == "loss":
                    events.append(f"{event.cycle + LOSS_LAG} L {track % 4} 0000 0 0")
        (folder / "expect.txt").write_text("".join(line + "\n" for line in sorted(events)))
        folders.append(folder)
    return folders


def compile_bench(rtl):
    sram = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
    sources = [sram / "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
               sram / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
               ROOT / "rtl" / "common" / "rww_track_ram.sv"]
    sources += [rtl / name for name in RTL_FILES]
    sources.append(ROOT / "tests" / "unit" / "tb_quad.sv")
    command = ["verilator", "--binary", "--timing", "--assert", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "tb_quad", "-Mdir", str(BUILD / "obj")] + [str(s) for s in sources]
    result = subprocess.run(command, capture_output=True, text=True, timeout=900)
    (BUILD / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"compile failed, see {BUILD / 'compile.log'}")


def run_case(folder):
    result = subprocess.run([str(BUILD / "obj" / "Vtb_quad"), f"+case={folder}"],
                            capture_output=True, text=True, timeout=300)
    (folder / "sim.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or "tb_quad:" not in result.stdout:
        return "simulation did not finish"
    if "Assertion failed" in result.stdout + result.stderr:
        return "assertion failed"
    if " 0 unknown values" not in result.stdout:
        return "unknown values on the outputs"
    expected = (folder / "expect.txt").read_text().splitlines()
    actual = sorted((folder / "actual.txt").read_text().splitlines())
    if expected != actual:
        missing = sorted(set(expected) - set(actual))[:3]
        extra = sorted(set(actual) - set(expected))[:3]
        return f"{len(expected)} events expected, {len(actual)} seen, missing {missing}, unexpected {extra}"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", type=pathlib.Path, default=ROOT / "rtl" / "quad",
                        help="folder with the partition RTL")
    args = parser.parse_args()

    # Check the tools, the SRAM models and the model's packages
    if shutil.which("verilator") is None:
        fail("verilator is needed")
    if not os.environ.get("PDK_ROOT"):
        fail("PDK_ROOT is not set")
    try:
        import make_cases
    except ImportError as error:
        fail(f"the reference model cannot be loaded: {error}")

    # Build the cases from the reference model
    if BUILD.exists():
        shutil.rmtree(BUILD)
    BUILD.mkdir(parents=True)
    folders = []
    for name, scenario in make_cases.CASES.items():
        print(f"run_quad: model case {name}", flush=True)
        folders += write_cases(name, *scenario())
    for seed in RANDOM_SEEDS:
        print(f"run_quad: random case {seed}", flush=True)
        folders += write_cases(f"random{seed}", *random_scenario(seed))

    print("run_quad: compiling tb_quad", flush=True)
    compile_bench(args.rtl.resolve())

    # Run every partition of every case
    passed = 0
    failed = 0
    for folder in folders:
        problem = run_case(folder)
        if problem is None:
            passed += 1
            print(f"run_quad: {folder.name} passed", flush=True)
        else:
            failed += 1
            print(f"run_quad: {folder.name} FAILED: {problem}", flush=True)
    print(f"{passed} passed, {failed} failed", flush=True)
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
