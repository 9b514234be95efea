import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import channel  # noqa: E402
import gen_cases  # noqa: E402
import itd_model as model  # noqa: E402

CASES_DIR = os.path.join(ROOT, "tests", "cases")


def read_words(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


def design_taps():
    # the cases are written at the design's EQ_TAPS
    return read_words(os.path.join(CASES_DIR, "workload", "meta.hex"))[0]


def test_interpolator_table_is_cubic_lagrange():
    assert model.INTERP_TABLE == model.lagrange_table()
    for row in model.INTERP_TABLE:
        assert sum(row) == 64


def test_soft_symbol_table_is_rounded_tanh():
    for prior in range(model.PRIOR_MIN, model.PRIOR_MAX + 1):
        assert model.SOFT_SYMBOL[prior] == model.soft_symbol_rule(prior)


def test_round_half_up():
    assert model.rhu(5, 1) == 3
    assert model.rhu(-5, 1) == -2
    assert model.rhu(-6, 2) == -1
    assert model.rhu(-7, 2) == -2
    assert model.rhu(6, 2) == 2
    assert model.rhu(-3, 0) == -3
    assert model.rhu(16 * 100, 4) == 100


def test_saturate_and_wrap():
    assert model.sat(200, 8) == 127
    assert model.sat(-200, 8) == -128
    assert model.sat(-32, 6) == -32
    assert model.sat(32, 6) == 31
    assert model.sat(40000, 16) == 32767
    assert model.wrap(255, 8) == -1
    assert model.wrap(128, 8) == -128
    assert model.wrap(127, 8) == 127


def test_slicer_levels():
    assert model.slice_target(7) == 0
    assert model.slice_target(8) == 16
    assert model.slice_target(-8) == 0
    assert model.slice_target(-9) == -16
    assert model.slice_target(127) == 48
    assert model.slice_target(-128) == -48


def test_modulo_compare_takes_the_smaller_sum():
    assert model.compare(250, 260) == 250
    assert model.compare(260, 250) == 250
    assert model.compare(300, 300 + 127) == 300


def test_spread_bound_fires_on_a_wide_compare():
    try:
        model.compare(0, 128)
    except model.SpreadError:
        return
    raise AssertionError("a difference of 128 passed the spread check")


def clamp_63_metrics(z, prior):
    gammas = []
    for s in range(model.STATES):
        row = []
        for b in (0, 1):
            distance = z - 8 * model.BRANCH_LEVEL[s][b]
            row.append(min(63, distance * distance // 32))
        gammas.append(row)
    return gammas


def test_spread_bound_fires_on_a_bad_branch_metric():
    # clamping the branch metric at 63 instead of 31 lets two sums drift 128 apart
    case = next(c for c in gen_cases.CASES if c.name == "fullscale")
    rng = np.random.default_rng(case.seed)
    bits = rng.integers(0, 2, model.WINDOW * case.windows)
    samples_a, samples_b = gen_cases.make_samples(case, bits, rng)
    memory = model.SampleMemory()
    memory.load(model.pack_sample_beats([int(v) for v in samples_a], [int(v) for v in samples_b]))
    config = gen_cases.make_config(case, 6, channel.design_equalizer(6))
    model.run_pass(memory, config)
    try:
        model.run_pass(memory, config, metrics=clamp_63_metrics)
    except model.SpreadError:
        return
    raise AssertionError("a branch metric of 63 passed the spread check")


def test_samples_past_the_loaded_length_read_zero():
    memory = model.SampleMemory()
    long_load = [(s % 64) - 32 for s in range(400)]
    memory.load(model.pack_sample_beats(long_load, long_load))
    short_load = [5] * 44
    memory.load(model.pack_sample_beats(short_load, short_load))
    assert memory.length == 44
    assert memory.read(0, 43) == 5
    assert memory.read(1, 44) == 0
    assert memory.read(0, 100) == 0
    assert memory.read(0, -1) == 0


def test_beat_packing():
    assert model.extrinsic_beats([-1, 1]) == [0x07F]
    assert model.extrinsic_beats([-32, 31]) == [0x7E0]
    priors = [-16, 15, 0, 1, -1, 2, 3, 4]
    word = model.pack_prior_beats(priors)[0]
    unpacked = [model.wrap((word >> (5 * i)) & 0x1F, 5) for i in range(8)]
    assert unpacked == priors


def test_loop_locks_onto_a_frequency_offset():
    # with true soft symbols and KI 9 the loop must pull FREQ_INIT 0 onto a 0.1% offset
    rng = np.random.default_rng(7)
    windows = 40
    bits = rng.integers(0, 2, model.WINDOW * windows)
    offset = 0.001
    track = channel.Track(bits, 2.1, offset, rng)
    beats = 680
    samples_a, samples_b = channel.read_samples(track, 4 * beats, channel.WORKING_NOISE, rng)
    memory = model.SampleMemory()
    memory.load(model.pack_sample_beats([int(v) for v in samples_a], [int(v) for v in samples_b]))
    equalizer = channel.design_equalizer(6)
    config = model.Config(taps=6, eq_a=equalizer[0], eq_b=equalizer[1], load_beats=beats,
                          windows=windows, pointer_init=2, fraction_init=0x1999, kp=4, ki=9)
    priors = [int(v) for v in 12 * channel.symbols(bits)]
    front = model.front_end(memory, config, priors)
    phase = np.array(front.pointer) + np.array(front.fraction) / 65536
    error = phase - (2.1 + np.arange(len(phase)) * (1 + offset))
    assert np.abs(error[1000:]).max() < 0.2
    assert abs(front.freq_last - offset * 65536) < 20


def first_pass_lock(seed, slicer, taps):
    # 0.1% frequency offset with FREQ_INIT 50 ppm short of it, at working noise and the reset gains
    start = 2.1
    offset = 0.001
    beats = 2330
    windows = 144
    rng = np.random.default_rng(seed)
    bits = rng.integers(0, 2, model.WINDOW * windows)
    track = channel.Track(bits, start, offset, rng)
    samples_a, samples_b = channel.read_samples(track, 4 * beats, channel.WORKING_NOISE, rng)
    memory = model.SampleMemory()
    memory.load(model.pack_sample_beats([int(v) for v in samples_a], [int(v) for v in samples_b]))
    equalizer = channel.design_equalizer(taps)
    phase = int(round(start * 65536))
    config = model.Config(taps=taps, eq_a=equalizer[0], eq_b=equalizer[1], load_beats=beats,
                          windows=windows, pointer_init=phase >> 16, fraction_init=phase & 0xFFFF,
                          freq_init=int(np.floor((offset - 0.00005) * 65536 + 0.5)))
    front = model.front_end(memory, config, slicer=slicer)
    theta = np.array(front.pointer) + np.array(front.fraction) / 65536
    error = theta - (start + np.arange(len(theta)) * (1 + offset))
    # mean f over the second half of the codeword, against the offset of 65.5 LSB
    settled = np.mean(front.freq[len(bits) // 2:len(bits)])
    return np.abs(error[:len(bits)]).max(), settled - offset * 65536


def test_first_pass_holds_lock_with_the_search():
    # lock is held while the phase error stays under 0.5 UI over the whole codeword
    seeds = range(200, 208)
    taps = design_taps()
    search = [first_pass_lock(seed, False, taps) for seed in seeds]
    slicer = [first_pass_lock(seed, True, taps) for seed in seeds]
    assert max(e for e, _ in search) < 0.5, f"search lost lock: {search}"
    assert max(e for e, _ in slicer) >= 0.5, f"the slicer held every seed: {slicer}"


def test_first_pass_frequency_converges_at_working_noise():
    # FREQ_INIT starts 3.3 LSB short, and the integral path must close the gap at KI 11
    taps = design_taps()
    for seed in range(200, 208):
        _, gap = first_pass_lock(seed, False, taps)
        assert abs(gap) < 2.0, f"seed {seed}: mean f {gap:+.1f} LSB from the offset"


def clean_case_pass():
    case = next(c for c in gen_cases.CASES if c.name == "clean")
    rng = np.random.default_rng(case.seed)
    bits = rng.integers(0, 2, model.WINDOW * case.windows)
    samples_a, samples_b = gen_cases.make_samples(case, bits, rng)
    memory = model.SampleMemory()
    memory.load(model.pack_sample_beats([int(v) for v in samples_a], [int(v) for v in samples_b]))
    taps = design_taps()
    config = gen_cases.make_config(case, taps, channel.design_equalizer(taps))
    return case, config, model.front_end(memory, config)


def test_integral_path_pulls_in_a_clean_channel():
    # FREQ_INIT 0 against a 0.1% offset (65.5 LSB) with no noise: most errors lie where
    # rhu(e, KI) is zero, so only an exact integral term moves f
    case, config, front = clean_case_pass()
    assert config.freq_init == 0
    half = 1 << (config.ki - 1)
    dead = sum(1 for e in front.error if -half <= e < half) / len(front.error)
    assert dead > 0.75, f"only {dead:.0%} of the errors are below 2^(KI-1)"
    assert abs(front.freq_last - case.offset * 65536) <= 4, f"FREQ_LAST {front.freq_last}"


def test_bit_0_uses_the_sample_before_phase_init():
    # z(0) takes y(-1) on the last tap, interpolated one sample before PHASE_INIT
    case = next(c for c in gen_cases.CASES if c.name == "precursor")
    rng = np.random.default_rng(case.seed)
    bits = rng.integers(0, 2, model.WINDOW * case.windows)
    samples_a, samples_b = gen_cases.make_samples(case, bits, rng)
    memory = model.SampleMemory()
    memory.load(model.pack_sample_beats([int(v) for v in samples_a], [int(v) for v in samples_b]))
    taps = design_taps()
    config = gen_cases.make_config(case, taps, channel.design_equalizer(taps))
    assert config.pointer_init >= 2 and taps == 4
    front = model.front_end(memory, config)
    steps = [(config.pointer_init - 1, config.fraction_init)]
    steps += list(zip(front.pointer[:3], front.fraction[:3]))
    assert steps[1] == (config.pointer_init, config.fraction_init)
    total = 0
    for j in range(taps):
        pointer, fraction = steps[3 - j]
        for reader, gains in ((0, config.eq_a), (1, config.eq_b)):
            total += gains[j] * model.interpolate(memory, reader, pointer, fraction)
    assert front.z[0] == model.sat(model.rhu(total, 6), 8)
    pointer, fraction = steps[0]
    without = total - sum(gains[3] * model.interpolate(memory, reader, pointer, fraction)
                          for reader, gains in ((0, config.eq_a), (1, config.eq_b)))
    assert abs(front.z[0] - model.sat(model.rhu(without, 6), 8)) >= 8, "y(-1) hardly moves z(0)"


def test_search_spread_bound_fires_on_a_wide_cost():
    # with the cost clamped at 63 instead of 31 the look-ahead values drift 128 apart
    def cost_63(z, level):
        distance = z - 8 * level
        return min(63, distance * distance // 32)

    case = next(c for c in gen_cases.CASES if c.name == "fullscale")
    rng = np.random.default_rng(case.seed)
    bits = rng.integers(0, 2, model.WINDOW * case.windows)
    samples_a, samples_b = gen_cases.make_samples(case, bits, rng)
    memory = model.SampleMemory()
    memory.load(model.pack_sample_beats([int(v) for v in samples_a], [int(v) for v in samples_b]))
    taps = design_taps()
    config = gen_cases.make_config(case, taps, channel.design_equalizer(taps))
    model.front_end(memory, config)
    try:
        model.front_end(memory, config, cost=cost_63)
    except model.SearchSpreadError:
        return
    raise AssertionError("a level cost of 63 passed the search spread check")


def test_regenerated_cases_equal_the_committed_ones():
    _, results = gen_cases.build_all(design_taps())
    assert len(results) == len(gen_cases.CASES)
    for case, files, _ in results:
        for name, text in files.items():
            with open(os.path.join(CASES_DIR, case.name, name)) as handle:
                assert handle.read() == text, f"{case.name}/{name} differs"


def test_second_case_does_not_depend_on_the_first():
    taps = read_words(os.path.join(CASES_DIR, "second", "meta.hex"))[0]
    case = next(c for c in gen_cases.CASES if c.name == "second")
    files, _ = gen_cases.build(case, taps, channel.design_equalizer(taps))
    with open(os.path.join(CASES_DIR, "second", "ext1.hex")) as handle:
        assert handle.read() == files["ext1.hex"]


if __name__ == "__main__":
    passed = 0
    failed = 0
    for name, test in sorted(globals().items()):
        if name.startswith("test_") and callable(test):
            try:
                test()
                passed += 1
            except Exception as error:
                failed += 1
                print(f"FAILED {name}: {error!r}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
