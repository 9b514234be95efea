#!/usr/bin/env python3
"""Unit test of itd_detector against the detector of the reference model."""

import argparse
import random
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import itd_model  # noqa: E402

RTL = ["itd_detector", "itd_gamma_buf", "itd_bmu", "itd_acs", "itd_llr", "itd_ext_out",
       "itd_cgate", "itd_rf_metric"]
SIM = ["asap7_icg", "fakeregfile_128x64"]


def channel_case(windows, rng, noise, prior_mean, prior_noise):
    bits = [rng.randrange(2) for _ in range(64 * windows)]
    history = [0, 0, 0]
    z = []
    priors = []
    for bit in bits:
        level = itd_model.branch_level(4 * history[0] + 2 * history[1] + history[2], bit)
        z.append(itd_model.sat(round(8 * level + rng.gauss(0, noise)), 8))
        history = [bit] + history[:2]
        if prior_mean == 0:
            priors.append(0)
        else:
            value = round(itd_model.symbol(bit) * prior_mean + rng.gauss(0, prior_noise))
            priors.append(itd_model.clamp(value, itd_model.PRIOR_MIN, itd_model.PRIOR_MAX))
    return z, priors


def extreme_case(windows, rng):
    z = [rng.choice([-128, 127, rng.randrange(-128, 128)]) for _ in range(64 * windows)]
    priors = [rng.choice([-16, 15, rng.randrange(-16, 16)]) for _ in range(64 * windows)]
    return z, priors


CASES = {
    "n1_channel": (1, lambda rng: channel_case(1, rng, 16, 2, 4)),
    "n2_no_prior": (2, lambda rng: channel_case(2, rng, 20, 0, 0)),
    "n3_channel": (3, lambda rng: channel_case(3, rng, 24, 2, 5)),
    "n5_extreme": (5, lambda rng: extreme_case(5, rng)),
    "n143_channel": (143, lambda rng: channel_case(143, rng, 18, 2, 4)),
    "n144_extreme": (144, lambda rng: extreme_case(144, rng)),
}


def write_case(name, windows, z, priors, folder):
    llr = itd_model.detector(z, priors, windows)
    values = [itd_model.extrinsic(llr[k], priors[k]) for k in range(64 * windows)]
    beats = itd_model.extrinsic_beats(values)
    stimulus = folder / f"{name}.stimulus.hex"
    expected = folder / f"{name}.beats.hex"
    stimulus.write_text("".join(f"{itd_model.to_unsigned(p, 5) << 8 | itd_model.to_unsigned(v, 8):04x}\n"
                                for v, p in zip(z, priors)))
    expected.write_text("".join(f"{beat:03x}\n" for beat in beats))
    saturated = sum(1 for v in values if v in (-32, 31))
    return stimulus, expected, saturated


def build(folder, threads, rtl):
    sources = [str(rtl / f"{name}.v") for name in RTL]
    sources += [str(ROOT / "sim" / f"{name}.v") for name in SIM]
    sources.append(str(Path(__file__).with_name("tb_detector.v")))
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-O2", "-j", str(threads),
               "--build-jobs", str(threads), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "tb_detector", "-Mdir", str(folder / "obj"), "-o", "tb_detector"]
    subprocess.run(command + sources, check=True, stdout=subprocess.DEVNULL)
    return folder / "obj" / "tb_detector"


def runs(pass_lengths):
    """(case, settings) pairs: clean, stalled, held, and reset in many cycles."""
    table = []
    for case in CASES:
        table.append((case, dict(seed=1)))
    for seed, case in enumerate(["n1_channel", "n2_no_prior", "n3_channel", "n5_extreme"], start=10):
        for busy in (20, 50, 80):
            table.append((case, dict(seed=seed + busy, ready_busy=busy, advance_busy=busy // 2)))
    table.append(("n143_channel", dict(seed=7, ready_busy=30, advance_busy=20, passes=1)))

    # ext_ready low through a whole window of LLRs, placed in every phase of the schedule
    for case, windows in (("n2_no_prior", 2), ("n3_channel", 3), ("n5_extreme", 5)):
        for start in range(0, pass_lengths[case], 37):
            table.append((case, dict(seed=start, hold_at=start + 10, hold_length=200, passes=1)))

    # core reset in every cycle of a one-window pass, and in random cycles of longer ones
    for cycle in range(1, pass_lengths["n1_channel"] + 3):
        table.append(("n1_channel", dict(seed=cycle, abort_at=cycle, abort_length=1 + cycle % 20,
                                          passes=1)))
    rng = random.Random(5)
    for case in ("n2_no_prior", "n3_channel", "n5_extreme"):
        for _ in range(25):
            cycle = rng.randrange(1, pass_lengths[case] + 40)
            table.append((case, dict(seed=cycle, abort_at=cycle, abort_length=rng.randrange(1, 25),
                                     ready_busy=rng.choice([30, 85]), advance_busy=20, passes=1)))
    return table


def simulate(binary, folder, case, settings):
    windows = CASES[case][0]
    arguments = [str(binary), f"+windows={windows}", f"+stimulus={folder / (case + '.stimulus.hex')}",
                 f"+beats={folder / (case + '.beats.hex')}"]
    arguments += [f"+{key}={value}" for key, value in settings.items()]
    result = subprocess.run(arguments, capture_output=True, text=True)
    lines = result.stdout.splitlines()
    passed = result.returncode == 0 and "PASS" in lines
    cycles = [int(line.split()[-6]) for line in lines if line.startswith("pass ")]
    full = [int(line.split()[3]) for line in lines if line.startswith("det_full high")]
    return passed, cycles, lines, full[0] if full else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=str(ROOT / "build" / "unit" / "detector"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--rtl", default=str(ROOT / "rtl"))
    options = parser.parse_args()
    folder = Path(options.build)
    folder.mkdir(parents=True, exist_ok=True)

    rng = random.Random(2027)
    for name, (windows, make) in CASES.items():
        z, priors = make(rng)
        _, _, saturated = write_case(name, windows, z, priors, folder)
        print(f"case {name}: N {windows}, {32 * windows} beats, {saturated} saturated extrinsics")

    binary = build(folder, options.threads, Path(options.rtl))

    # clean runs first, to learn the pass lengths for the reset sweep
    pass_lengths = {}
    for case in CASES:
        passed, cycles, lines, _ = simulate(binary, folder, case, dict(seed=1, passes=1))
        if not passed:
            print("\n".join(lines))
            sys.exit(f"clean run of {case} failed")
        pass_lengths[case] = cycles[0]
        print(f"clean {case}: {cycles[0]} cycles from pass_start to det_done")

    failures = 0
    backpressure_runs = 0
    full_cycles = 0
    table = runs(pass_lengths)
    for case, settings in table:
        passed, cycles, lines, full = simulate(binary, folder, case, settings)
        if full:
            backpressure_runs += 1
            full_cycles += full
        if not passed:
            failures += 1
            print(f"FAIL {case} {settings}")
            print("\n".join(lines[-12:]))
    resets = sum(1 for _, settings in table if "abort_at" in settings)
    print(f"{resets} runs with a core reset in mid-pass, {backpressure_runs} runs with det_full raised "
          f"({full_cycles} cycles in all)")
    print(f"{len(table) - failures} of {len(table)} runs passed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
