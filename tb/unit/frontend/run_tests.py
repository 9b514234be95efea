#!/usr/bin/env python3
"""Unit test of itd_frontend and itd_prior_buf against the front end of the reference model."""

import argparse
import random
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import channel  # noqa: E402
import itd_model  # noqa: E402
import numpy as np  # noqa: E402

RTL = ["itd_frontend", "itd_sample_load", "itd_sample_fetch", "itd_interp", "itd_equalizer",
       "itd_timing_loop", "itd_ted_search", "itd_prior_buf", "itd_cgate", "itd_sram_sample", "itd_sram_prior"]
SIM = ["asap7_icg", "fakeram7_256x256", "fakeram_256x128"]


class Case:
    def __init__(self, name, windows, beats, samples, phase, freq_init, kp, ki, equalizer="channel",
                 offset=0.0, seed=1):
        self.name = name
        self.windows = windows
        self.beats = beats
        self.samples = samples
        self.phase = phase
        self.freq_init = freq_init
        self.kp = kp
        self.ki = ki
        self.equalizer = equalizer
        self.offset = offset
        self.seed = seed


# phase is (P0, mu0); offset is the channel's frequency offset
CASES = [
    Case("n1_partial_row", 1, 23, "channel", (0, 0x4000), 0, 4, 9, offset=0.002, seed=11),
    Case("n2_start_at_zero", 2, 41, "channel", (0, 0), -131, 5, 10, offset=-0.002, seed=12),
    Case("n3_past_the_load", 3, 30, "random", (100, 0x8000), 900, 3, 8, equalizer="random", seed=13),
    Case("n4_fast", 4, 300, "random", (7, 0x1234), 30000, 2, 6, equalizer="random", seed=14),
    Case("n5_slow", 5, 120, "random", (38, 0xfff0), -30000, 2, 6, equalizer="random", seed=15),
    Case("n7_extreme", 7, 400, "fullscale", (255, 0xffff), 32767, 0, 0, equalizer="extreme", seed=16),
    Case("n8_gains", 8, 160, "channel", (2, 0), 65, 15, 15, offset=0.001, seed=17),
    Case("n143_channel", 143, 2317, "channel", (2, 0xc000), -66, 4, 9, offset=-0.001, seed=18),
    Case("n144_channel", 144, 2330, "channel", (2, 0), 66, 4, 11, offset=0.001, seed=19),
]


def make_equalizer(case, taps, rng):
    if case.equalizer == "channel":
        return channel.design_equalizer(taps)
    if case.equalizer == "extreme":
        return ([rng.choice([-128, 127]) for _ in range(taps)],
                [rng.choice([-128, 127]) for _ in range(taps)])
    return ([rng.randrange(-128, 128) for _ in range(taps)],
            [rng.randrange(-128, 128) for _ in range(taps)])


def make_samples(case, bits, rng):
    count = 4 * case.beats
    if case.samples == "channel":
        generator = np.random.default_rng(case.seed)
        start = case.phase[0] + case.phase[1] / 65536 + 0.05
        track = channel.Track(bits, start, case.offset, generator)
        samples = channel.read_samples(track, count, channel.WORKING_NOISE, generator)
        return [[int(v) for v in reader] for reader in samples]
    if case.samples == "fullscale":
        return [[rng.choice([-32, 31, rng.randrange(-32, 32)]) for _ in range(count)] for _ in (0, 1)]
    return [[rng.randrange(-32, 32) for _ in range(count)] for _ in (0, 1)]


def make_priors(bits, rng):
    priors = []
    for bit in bits:
        value = round(itd_model.symbol(bit) * rng.randrange(0, 12) + rng.gauss(0, 3))
        priors.append(itd_model.clamp(value, itd_model.PRIOR_MIN, itd_model.PRIOR_MAX))
    return priors


def write_hex(path, words, digits):
    path.write_text("".join(f"{w:0{digits}x}\n" for w in words))


def write_case(case, taps, folder):
    rng = random.Random(case.seed)
    count = 64 * case.windows
    bits = [rng.randrange(2) for _ in range(count)]
    eq_a, eq_b = make_equalizer(case, taps, rng)
    samples_a, samples_b = make_samples(case, bits, rng)
    priors = make_priors(bits, rng)

    config = itd_model.Config(taps=taps, eq_a=eq_a, eq_b=eq_b, load_beats=case.beats,
                              windows=case.windows, pointer_init=case.phase[0],
                              fraction_init=case.phase[1], freq_init=case.freq_init,
                              kp=case.kp, ki=case.ki)
    config.check()
    memory = itd_model.SampleMemory()
    beats = itd_model.pack_sample_beats(samples_a, samples_b)
    memory.load(beats)
    passes = [itd_model.front_end(memory, config), itd_model.front_end(memory, config, priors)]

    u = itd_model.to_unsigned
    words = [case.beats, case.windows, (case.phase[0] << 16) | case.phase[1], u(case.freq_init, 16),
             case.kp, case.ki, u(passes[0].freq_last, 16), u(passes[1].freq_last, 16)]
    words += [u(g, 8) for g in eq_a] + [u(g, 8) for g in eq_b]
    prefix = f"{folder / case.name}.t{taps}"
    write_hex(Path(prefix + ".config.hex"), words, 8)
    write_hex(Path(prefix + ".samples.hex"), beats, 12)
    write_hex(Path(prefix + ".priors.hex"), itd_model.pack_prior_beats(priors), 10)
    for number, front in enumerate(passes, start=1):
        used = priors if number == 2 else [0] * count
        write_hex(Path(f"{prefix}.bits{number}.hex"),
                  [(u(p, 5) << 8) | u(z, 8) for z, p in zip(front.z, used)], 4)
        # step -1 sits one sample before PHASE_INIT with f at zero; the model traces from step 0
        steps = [((case.phase[0] - 1) % 32768 << 16) | case.phase[1]]
        steps += [(u(f, 16) << 31) | (p << 16) | m for p, m, f in zip(front.pointer, front.fraction, front.freq)]
        write_hex(Path(f"{prefix}.steps{number}.hex"), steps, 12)
    jumps = sum(1 for a, b in zip(passes[0].pointer, passes[0].pointer[1:]) if b - a == 2)
    beyond = sum(1 for p in passes[0].pointer if p + 2 >= 4 * case.beats)
    return prefix, jumps, beyond


def build(folder, taps, threads):
    sources = [str(ROOT / "rtl" / f"{name}.v") for name in RTL]
    sources += [str(ROOT / "sim" / f"{name}.v") for name in SIM]
    sources.append(str(Path(__file__).with_name("tb_frontend.v")))
    obj = folder / f"obj_t{taps}"
    command = ["verilator", "--binary", "--timing", "-O2", "-j", str(threads),
               "--build-jobs", str(threads), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               f"-GEQ_TAPS={taps}", "--top-module", "tb_frontend", "-Mdir", str(obj),
               "-o", "tb_frontend"]
    subprocess.run(command + sources, check=True, stdout=subprocess.DEVNULL)
    return obj / "tb_frontend"


# stall settings: sample valid gaps, prior valid gaps, prior start delay, det_full, core reset in pass 1
RUNS = [
    dict(seed=1),
    dict(seed=2, sample_busy=40, prior_busy=40, full_busy=30),
    dict(seed=3, prior_busy=92, full_busy=10),
    dict(seed=4, prior_delay=300, full_busy=50),
    dict(seed=5, sample_busy=20, full_busy=20, abort_at=150),
]


def simulate(binary, prefix, settings):
    arguments = [str(binary), f"+prefix={prefix}"]
    arguments += [f"+{key}={value}" for key, value in settings.items()]
    result = subprocess.run(arguments, capture_output=True, text=True)
    lines = result.stdout.splitlines()
    passed = result.returncode == 0 and "PASS" in lines
    return passed, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=str(ROOT / "build" / "unit" / "frontend"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--taps", type=int, nargs="*", default=[4, 6, 10])
    parser.add_argument("--quick", action="store_true", help="short cases and the first two runs only")
    options = parser.parse_args()
    folder = Path(options.build)
    folder.mkdir(parents=True, exist_ok=True)

    failures = 0
    total = 0
    for taps in options.taps:
        binary = build(folder, taps, options.threads)
        for case in CASES:
            if options.quick and case.windows > 8:
                continue
            prefix, jumps, beyond = write_case(case, taps, folder)
            runs = RUNS[:2] if options.quick or taps != options.taps[0] else RUNS
            for settings in runs:
                total += 1
                passed, lines = simulate(binary, prefix, settings)
                figures = " ".join(line for line in lines if line.startswith("figure"))
                status = "ok  " if passed else "FAIL"
                print(f"{status} EQ_TAPS {taps} {case.name} {settings} jumps {jumps} "
                      f"steps near or past the load {beyond}")
                print(f"     {figures}")
                if not passed:
                    failures += 1
                    print("\n".join(lines[-15:]))
    print(f"{total - failures} of {total} runs passed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
