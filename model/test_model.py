import filecmp
import math
import os
import random
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import numpy
import fedaia_model as fm
import gen_cases

# INDEX

def check_index_exhaustive(root=fm.root7):
    # every s in [0, 2^31], a superset of the reachable I^2 + Q^2. The index is isqrt(s) / 256,
    # which never decreases with s, so a block of s sharing s >> 16 is right when both of its ends are.
    mismatches = 0
    for high in range(1 << 15):
        got = root(high) if high < 1 << 14 else 127
        for power in (high << 16, ((high + 1) << 16) - 1):
            if got != min(127, math.isqrt(power) // 256):
                mismatches += 1
    assert mismatches == 0, "%d block ends give a wrong index" % mismatches

    # bin edges
    for v in range(1, 129):
        edge = (256 * v) ** 2
        below = root((edge - 1) >> 16) if edge - 1 < 1 << 30 else 127
        at = root(edge >> 16) if edge < 1 << 30 else 127
        assert below == min(127, v - 1) and at == min(127, v), "edge %d" % v


def check_index_samples(index=fm.index_of):
    rng = random.Random(8)
    pairs = [(i, 0) for i in range(-32768, 32768)] + [(0, q) for q in range(-32768, 32768, 7)]
    pairs += [(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)) for _ in range(200000)]
    pairs += [(-32768, -32768), (32767, 32767), (23170, 23170), (23171, 23170)]
    for i, q in pairs:
        assert index((i, q)) == min(127, math.isqrt(i * i + q * q) // 256), (i, q)


# TABLE BUILD

def check_horner():
    # each rounding step adds at most 1/2 LSB and later steps scale it by r/256 < 1,
    # so G is within 2 LSB and C within 1.5 LSB of the exact polynomial
    rng = random.Random(3)
    coefficient_sets = gen_cases.coefficient_sets()
    for _ in range(40):
        coefficient_sets.append([(rng.randrange(-4096, 4096), rng.randrange(-4096, 4096)) for _ in range(24)])
    worst_gain = 0.0
    worst_cross = 0.0
    for coefs in coefficient_sets:
        tables = fm.build_tables(coefs)
        for tap in range(3):
            slots = coefs[8 * tap:8 * tap + 8]
            for i in range(128):
                r = (2 * i + 1) / 256
                for part in range(2):
                    a = [c[part] for c in slots]
                    gain = sum(a[p] * 4 * r ** p for p in range(5))
                    cross = sum(a[5 + p] * 4 * r ** (p + 1) for p in range(3))
                    got_gain = tables[tap][i][part]
                    got_cross = tables[tap][i][2 + part]
                    if -32768 <= gain <= 32767:
                        worst_gain = max(worst_gain, abs(got_gain - gain))
                    else:
                        assert got_gain == (32767 if gain > 0 else -32768)
                    if -32768 <= cross <= 32767:
                        worst_cross = max(worst_cross, abs(got_cross - cross))
                    else:
                        assert got_cross == (32767 if cross > 0 else -32768)
    assert worst_gain < 2.0 and worst_cross < 1.5, (worst_gain, worst_cross)


# ACTUATOR

def check_actuator_unity():
    x = gen_cases.input_stream()[:2000]
    assert fm.run_actuator(x) == x
    assert fm.run_actuator(x, fm.UNITY_COEFS) == x


def check_actuator_swap():
    # on time: sample N takes G and C from the new set; swap_now: the next sample still runs on the
    # old set and reads the new C, and the one after runs on the new set whole
    x = fm.multitone(64, 20000, 4)
    new = fm.build_tables(gen_cases.coefficient_sets()[3])
    reference = fm.Actuator()
    reference.arm(new, 0)
    full = [reference.step(v) for v in x]

    actuator = fm.Actuator()
    actuator.arm(new, 40)
    out = [actuator.step(v) for v in x]
    assert out[:40] == x[:40] and out[40:] == full[40:]

    actuator = fm.Actuator()
    out = [actuator.step(v) for v in x[:40]]
    actuator.swap_now(new)
    out += [actuator.step(v) for v in x[40:]]
    assert out[:41] == x[:41] and out[41:] == full[41:]


# RSQRT AND SOLVER

def check_rsqrt():
    rng = random.Random(5)
    inputs = [1 << 11, (1 << 34) - 1, (1 << 31) - 1, 1 << 31, (1 << 33) - 1, 1 << 33]
    inputs += [((32 + k) << 26) + d for k in range(96) for d in (0, (1 << 26) - 1)]
    inputs += [rng.randrange(1 << 11, 1 << 34) for _ in range(20000)]
    for x in inputs:
        mantissa, exponent = fm.rsqrt(x)
        assert (1 << 21) <= mantissa < (1 << 22) and 0 <= exponent <= 11
        exact = 1 / math.sqrt(x / 2 ** 33)
        assert abs(mantissa / 2 ** 22 * 2 ** exponent / exact - 1) < 2 ** -21, x


def random_normal_equations(seed):
    rng = numpy.random.default_rng(seed)
    scale = numpy.array([300.0 / (1 + q) for q in range(24)])
    basis = (rng.standard_normal((512, 24)) + 1j * rng.standard_normal((512, 24))) * scale
    target = basis @ (0.3 * (rng.standard_normal(24) + 1j * rng.standard_normal(24)))
    gram = basis.conj().T @ basis
    rhs = basis.conj().T @ target
    entries = [None] * 324
    for j in range(24):
        for k in range(j, 24):
            entries[fm.gram_entry_index(j, k)] = (int(round(gram[j, k].real)), int(round(gram[j, k].imag)))
        entries[300 + j] = (int(round(rhs[j].real)), int(round(rhs[j].imag)))
    return entries, gram, rhs


def check_solver_accuracy():
    # against a float solve of the same loaded system, in Q3.12 LSB; the error grows with the
    # condition number, about 190 at LOAD_SHIFT 8 and 590 at 12 on these systems
    for seed in (3, 4):
        entries, gram, rhs = random_normal_equations(seed)
        for load_shift in (8, fm.LOAD_SHIFT_RESET):
            result = fm.solve(entries, load_shift=load_shift)
            assert result.status == "ok"
            loaded = gram + result.loading * numpy.eye(24)
            exact = numpy.linalg.solve(loaded, rhs) * 4096
            got = numpy.array([complex(*c) for c in result.coefs])
            error = numpy.max(numpy.abs(got - exact))
            assert error < numpy.linalg.cond(loaded) / 16, (seed, load_shift, error)


def check_solver_program():
    entries, gram, rhs = random_normal_equations(4)
    result = fm.solve(entries)
    expected_ops = sum(len(fm.lane_ops(step)) for step in fm.solver_program())
    assert result.lane_ops == expected_ops == fm.estimate_solver_cycles()["lane_ops"]
    assert result.rsqrt_calls == 24


# LEARNING CASES

def check_muted_receiver():
    ref = fm.multitone(512, 16384, 3)
    update = fm.learning_update(ref, [(0, 0)] * fm.FB_LENGTH, fm.UNITY_COEFS)
    assert update.solve.status == "weak" and update.coefs == fm.UNITY_COEFS
    sets = gen_cases.coefficient_sets()
    update = gen_cases.muted_case(sets)
    assert update.solve.status == "weak" and update.coefs == sets[gen_cases.LEARN_STATE]


def check_full_scale_rhs():
    # a full-scale tone with 1 dB of expansion: the energy raises the shift so the RHS fits
    ref, fb, update = gen_cases.tone_case(gen_cases.coefficient_sets())
    top_diagonal = update.maxdiag_acc
    assert top_diagonal < 1 << 31 and update.energy >= 1 << 31
    assert max(update.rhs_acc[0]) >= 1 << 31
    assert update.shift == 1
    assert all(-(1 << 31) <= v < (1 << 31) for e in update.entries for v in e)


def slow_tone(count, amplitude, step):
    scale = 1 << fm.SINE_BITS
    return [(fm.divide_round(amplitude * fm.cosine(step * n), scale), fm.divide_round(amplitude * fm.sine(step * n), scale))
            for n in range(count)]


def tone_windows(sets, full_scale):
    # the full-scale case, the testbench tone and a slow tone, the last two through state 2 and the PA model
    windows = [(full_scale.entries, "full-scale case")]
    inputs = {"fs/4": [gen_cases.tone(11585, n) for n in range(2200)], "slow": slow_tone(2200, 12000, 1000)}
    for name, x in inputs.items():
        z = fm.run_actuator(x, sets[gen_cases.LEARN_STATE])
        f = fm.pa_model(z)
        update = fm.learning_update(z[1600:2112], fm.feedback_window(f, 1600, 5), sets[gen_cases.LEARN_STATE])
        windows.append((update.entries, name))
    return windows


def check_tone_dropped():
    # dropped with PIVOT at the reset floor and still at half of it
    sets = gen_cases.coefficient_sets()
    ref, fb, update = gen_cases.tone_case(sets)
    assert update.solve.status == "pivot" and update.coefs == sets[gen_cases.LEARN_STATE]
    for entries, name in tone_windows(sets, update):
        for floor in (fm.PIVOT_FLOOR_RESET, fm.PIVOT_FLOOR_RESET + 1):
            assert fm.solve(entries, pivot_floor=floor).status == "pivot", (name, floor)


def normal_windows():
    x = gen_cases.input_stream()
    sets = gen_cases.coefficient_sets()
    tables = [fm.build_tables(c) for c in sets]
    z, ref, fb, update = gen_cases.learning_case(x, sets, tables)
    windows = [(update.entries, "learning case")]
    for seed, peak, state, lag in ((5, 23170, 3, 17), (19, 11585, 6, 22)):
        x = fm.multitone(2200, peak, seed)
        z = fm.run_actuator(x, sets[state])
        f = fm.pa_model(z)
        update = fm.learning_update(z[1600:2112], fm.feedback_window(f, 1600, lag), sets[state])
        assert update.lag == lag
        windows.append((update.entries, "seed %d" % seed))
    return windows


def check_normal_not_dropped():
    # passes at the reset floor and at four times it
    for entries, name in normal_windows():
        for floor in (fm.PIVOT_FLOOR_RESET, fm.PIVOT_FLOOR_RESET - 2):
            result = fm.solve(entries, pivot_floor=floor)
            assert result.status == "ok", (name, floor)


def check_blend_rounding():
    assert fm.blend([(100, 100)], [(105, 95)], 3) == [(101, 99)]
    c = [(100, 100)]
    for _ in range(6):
        c = fm.blend(c, [(105, 95)], 3)
    assert c == [(102, 99)]
    assert fm.blend([(32767, -32768)], [(-32768, 32767)], 1) == [(16383, -16384)]
    assert fm.blend([(100, 5)], [(-7, 9)], 0) == [(-7, 9)]


CONVERGENCE_GAIN_DB = 7.0


def check_convergence():
    # reset registers: every update lowers the error, 8 updates gain at least CONVERGENCE_GAIN_DB
    rows = fm.convergence_run(updates=8)
    figures = [rows[0]["before"]["nmse"]] + [row["after"]["nmse"] for row in rows]
    assert all(b < a for a, b in zip(figures, figures[1:])), figures
    assert figures[-1] < figures[0] - CONVERGENCE_GAIN_DB, figures
    assert all(row["update"].lag == 9 and row["update"].solve.status == "ok" for row in rows)


def check_convergence_one_shot():
    rows = fm.convergence_run(updates=1, step=0)
    assert rows[0]["after"]["nmse"] < -45 and rows[0]["after"]["acpr"] < -55


# ALIGNMENT

def rotate(samples, angle):
    c = fm.cosine(angle)
    s = fm.sine(angle)
    half = 1 << (fm.SINE_BITS - 1)
    return [(fm.sat16((v[0] * c - v[1] * s + half) >> fm.SINE_BITS), fm.sat16((v[0] * s + v[1] * c + half) >> fm.SINE_BITS))
            for v in samples]


def alignment_windows(count=24, seed=7):
    # oversampled multitone through the PA model, random level, lag, window start and loop phase
    rng = fm.Xorshift(seed)
    windows = []
    for _ in range(count):
        tone_seed = rng.below(1000)
        peak = 8192 + rng.below(23170 - 8192)
        lag = rng.below(fm.LAG_COUNT)
        phase = rng.below(1 << fm.TURN_BITS)
        k0 = 1024 + rng.below(1024)
        z = fm.run_actuator(fm.multitone(k0 + 600, peak, tone_seed))
        f = rotate(fm.pa_model(z), phase)
        windows.append((z[k0:k0 + fm.REF_LENGTH], fm.feedback_window(f, k0, lag), lag))
    return windows


def sum_metric_lag(ref, fb):
    best = (-1, 0)
    for lag in range(fm.LAG_COUNT):
        acc = (0, 0)
        for t in range(fm.ALIGN_LENGTH):
            acc = fm.conj_mac(acc, fm.to12(ref[t]), fm.to12(fb[t + lag + 3]))
        best = max(best, (abs(acc[0]) + abs(acc[1]), -lag))
    return -best[1]


def check_alignment():
    # the squared metric finds every true lag; |re| + |im| misses some, so the set exercises the fault
    windows = alignment_windows()
    missed = [lag for ref, fb, lag in windows if fm.align(ref, fb)[0] != lag]
    assert not missed, "lags missed: %s" % missed
    assert any(sum_metric_lag(ref, fb) != lag for ref, fb, lag in windows)


def check_alignment_ties():
    # a constant feedback ties every lag; a period-4 tone ties half of them through the rounding
    lag, metrics = fm.align([(9000, 3000)] * fm.REF_LENGTH, [(5000, -7000)] * fm.FB_LENGTH)
    assert len(set(metrics)) == 1 and metrics[0] > 0 and lag == 0
    ref = [gen_cases.tone(9000, t) for t in range(fm.REF_LENGTH)]
    for delay in range(4):
        fb = [gen_cases.tone(9000, u - delay) for u in range(fm.FB_LENGTH)]
        lag, metrics = fm.align(ref, fb)
        assert metrics.count(max(metrics)) > 1 and lag == metrics.index(max(metrics)), delay


def check_chained_sweeps():
    # The chained schedule gives every entry of the direct sums at each lane count, with the Gram in
    # 512 cycles a sweep. Full-scale random windows reach every index bin and both signs.
    rng = random.Random(12)
    for lanes in range(3, 7):
        ref = [(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)) for _ in range(fm.REF_LENGTH)]
        fb = [(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)) for _ in range(fm.FB_LENGTH)]
        lag = rng.randrange(fm.LAG_COUNT) if lanes > 3 else fm.LAG_COUNT - 1
        gram, rhs = fm.accumulate(ref, fb, lag)
        chained_gram, chained_rhs, gram_cycles = fm.accumulate_chained(ref, fb, lag, lanes)
        assert chained_gram == gram and chained_rhs == rhs, lanes
        sweeps = -(-24 // lanes) + -(-276 // lanes)
        assert gram_cycles == fm.SWEEP_LENGTH * sweeps, (lanes, gram_cycles)
    assert fm.SWEEP_LENGTH * (-(-24 // 4) + -(-276 // 4)) == 38400


# TEST SIGNAL

def check_sine_table():
    table = fm.quarter_sine()
    assert table[0] == 0 and table[-1] == 1 << fm.SINE_BITS and table[1 << 13] == 759250125
    for angle in range(0, 1 << fm.TURN_BITS, 7):
        exact = math.sin(2 * math.pi * angle / (1 << fm.TURN_BITS)) * (1 << fm.SINE_BITS)
        assert abs(fm.sine(angle) - exact) < 0.5001, angle
        assert fm.cosine(angle) == fm.sine(angle + (1 << (fm.TURN_BITS - 2)))


# GENERATED CASES

def check_cases_current():
    # tests/cases must equal a fresh generation bit for bit, with no extra file
    with tempfile.TemporaryDirectory() as first, tempfile.TemporaryDirectory() as second:
        gen_cases.main(first)
        gen_cases.main(second)
        names = sorted(os.listdir(first))
        match, mismatch, errors = filecmp.cmpfiles(first, second, names, shallow=False)
        assert not mismatch and not errors, "generator is not deterministic: %s" % mismatch
        match, mismatch, errors = filecmp.cmpfiles(first, gen_cases.CASES, names, shallow=False)
        assert not mismatch and not errors, "tests/cases is stale: %s" % (mismatch + errors)
        # Hand-written cases share the folder; a leftover generated file does not.
        extra = [name for name in sorted(set(os.listdir(gen_cases.CASES)) - set(names))
                 if "model/gen_cases.py" in open(os.path.join(gen_cases.CASES, name), errors="replace").readline()]
        assert not extra, "tests/cases holds generated files the generator no longer writes: %s" % extra


def check_case_learning():
    def read(name):
        with open(os.path.join(gen_cases.CASES, name)) as handle:
            return [int(line, 16) for line in handle if not line.startswith("//")]
    ref = [fm.from_word(w) for w in read("learn_ref.hex")]
    fb = [fm.from_word(w) for w in read("learn_fb.hex")]
    base = 32 * gen_cases.LEARN_STATE
    start = [fm.from_word(w) for w in read("coef_ram.hex")[base:base + 24]]
    update = fm.learning_update(ref, fb, start)
    assert update.lag == gen_cases.LEARN_LAG
    assert [fm.to_word(c) for c in update.solve.coefs] == read("learn_cnew.hex")
    assert [fm.to_word(c) for c in update.coefs] == read("learn_blended.hex")
    assert fm.neq_words(update.entries) == read("learn_neq.hex")


# RUN

CHECKS = [
    check_index_exhaustive, check_index_samples, check_horner, check_actuator_unity,
    check_actuator_swap, check_rsqrt, check_solver_accuracy, check_solver_program,
    check_muted_receiver, check_full_scale_rhs, check_tone_dropped, check_normal_not_dropped,
    check_blend_rounding, check_convergence, check_convergence_one_shot, check_alignment,
    check_alignment_ties, check_chained_sweeps, check_sine_table, check_cases_current, check_case_learning,
]


def main():
    passed = 0
    failed = 0
    for check in CHECKS:
        try:
            check()
            passed += 1
            print("PASS", check.__name__)
        except Exception as error:
            failed += 1
            print("FAIL", check.__name__, repr(error))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
