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
    # every s in [0, 2^31], a superset of the reachable I^2 + Q^2
    table = numpy.array([root(v) for v in range(1 << 14)], dtype=numpy.float64)
    blocks = 16
    offsets = numpy.arange(blocks << 16, dtype=numpy.float64)
    power = numpy.empty(blocks << 16)
    expected = numpy.empty(blocks << 16)
    mismatches = 0
    for q0 in range(0, 1 << 15, blocks):
        numpy.add(offsets, q0 << 16, out=power)
        numpy.sqrt(power, out=expected)
        numpy.multiply(expected, 1.0 / 256, out=expected)
        numpy.floor(expected, out=expected)
        numpy.minimum(expected, 127, out=expected)
        if q0 < 1 << 14:
            got = numpy.repeat(table[q0:q0 + blocks], 65536)
        else:
            got = numpy.full(blocks << 16, 127.0)
        mismatches += int(numpy.count_nonzero(got != expected))
    assert mismatches == 0, "%d values of s give a wrong index" % mismatches

    # bin edges in integers, so the float reference cannot hide an edge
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
    # on time: sample N takes G and C from the new set; swap_now: C of the first sample is old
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
    taps = [(x[40 - m], fm.index_of(x[40 - m])) for m in range(3)]
    acc = [0, 0]
    for m, (sample, idx) in enumerate(taps):
        product = fm.cmul(sample, new[m][idx][:2])
        acc = [acc[0] + product[0], acc[1] + product[1]]
    assert out[40] == (fm.sat16((acc[0] + 8192) >> 14), fm.sat16((acc[1] + 8192) >> 14))
    assert out[41:] == full[41:]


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
    # against a float solve of the same loaded system, in Q3.12 LSB
    entries, gram, rhs = random_normal_equations(3)
    result = fm.solve(entries)
    assert result.status == "ok"
    exact = numpy.linalg.solve(gram + result.loading * numpy.eye(24), rhs) * 4096
    got = numpy.array([complex(*c) for c in result.coefs])
    assert numpy.max(numpy.abs(got - exact)) < 12, numpy.max(numpy.abs(got - exact))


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


def check_full_scale_rhs():
    # a full-scale tone with 1 dB of expansion: the energy raises the shift so the RHS fits
    ref, fb, update = gen_cases.tone_case(gen_cases.coefficient_sets())
    top_diagonal = update.maxdiag_acc
    assert top_diagonal < 1 << 31 and update.energy >= 1 << 31
    assert max(update.rhs_acc[0]) >= 1 << 31
    assert update.shift == 1
    assert all(-(1 << 31) <= v < (1 << 31) for e in update.entries for v in e)


def check_tone_stays_finite():
    ref, fb, update = gen_cases.tone_case(gen_cases.coefficient_sets())
    assert update.solve.status == "ok"
    assert all(-32768 < v < 32767 for c in update.solve.coefs for v in c)


def check_blend_rounding():
    assert fm.blend([(100, 100)], [(105, 95)], 3) == [(101, 99)]
    c = [(100, 100)]
    for _ in range(6):
        c = fm.blend(c, [(105, 95)], 3)
    assert c == [(102, 99)]
    assert fm.blend([(32767, -32768)], [(-32768, 32767)], 1) == [(16383, -16384)]
    assert fm.blend([(100, 5)], [(-7, 9)], 0) == [(-7, 9)]


def check_convergence():
    # reset registers: every update lowers the error, 8 updates gain more than 5 dB
    rows = fm.convergence_run(updates=8)
    figures = [rows[0]["before"]["nmse"]] + [row["after"]["nmse"] for row in rows]
    assert all(b < a for a, b in zip(figures, figures[1:])), figures
    assert figures[-1] < figures[0] - 5, figures
    assert all(row["update"].lag == 9 and row["update"].solve.status == "ok" for row in rows)


def check_convergence_light_loading():
    rows = fm.convergence_run(updates=1, step=0, load_shift=12)
    assert rows[0]["after"]["nmse"] < -45 and rows[0]["after"]["acpr"] < -55


# GENERATED CASES

def check_cases_current():
    with tempfile.TemporaryDirectory() as first, tempfile.TemporaryDirectory() as second:
        gen_cases.main(first)
        gen_cases.main(second)
        names = sorted(os.listdir(first))
        match, mismatch, errors = filecmp.cmpfiles(first, second, names, shallow=False)
        assert not mismatch and not errors, "generator is not deterministic: %s" % mismatch
        match, mismatch, errors = filecmp.cmpfiles(first, gen_cases.CASES, names, shallow=False)
        assert not mismatch and not errors, "tests/cases is stale: %s" % (mismatch + errors)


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
    check_muted_receiver, check_full_scale_rhs, check_tone_stays_finite, check_blend_rounding,
    check_convergence, check_convergence_light_loading, check_cases_current, check_case_learning,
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
