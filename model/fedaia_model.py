import math

# NUMBER HELPERS

def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return low if value < low else high if value > high else value


def sat16(value):
    return sat(value, 16)


def sat23(value):
    return sat(value, 23)


def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def round_shift(value, shift):
    if shift > 0:
        return (value + (1 << (shift - 1))) >> shift
    return value << -shift


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def to_word(sample):
    return ((sample[1] & 0xFFFF) << 16) | (sample[0] & 0xFFFF)


def from_word(word):
    return (wrap(word & 0xFFFF, 16), wrap((word >> 16) & 0xFFFF, 16))


# PA MODEL CONSTANTS (Q1.14, test only)

PA_A1 = (15073, 819)
PA_A3 = (-3277, 655)
PA_B1 = (1638, -819)

# REGISTER RESET VALUES

STEP_RESET = 3
LOAD_SHIFT_RESET = 12
DIAG_THRESH_RESET = 4096
PIVOT_FLOOR_RESET = 10
LOAD_MIN_RESET = 16

# INDEX

def root7(value):
    # seven restoring root steps on a 14-bit radicand, remainder at most 9 bits
    root = 0
    remainder = 0
    for step in range(6, -1, -1):
        remainder = (remainder << 2) | ((value >> (2 * step)) & 3)
        trial = (root << 2) | 1
        root <<= 1
        if remainder >= trial:
            remainder -= trial
            root |= 1
    return root


def index_of(sample):
    power = sample[0] * sample[0] + sample[1] * sample[1]
    if power >= 1 << 30:
        return 127
    return root7(power >> 16)


# TABLE BUILD

UNITY_COEFS = [(4096, 0)] + [(0, 0)] * 23


def horner_gain(coefs, r):
    acc = coefs[4] << 2
    for p in (3, 2, 1, 0):
        acc = ((acc * r + 128) >> 8) + (coefs[p] << 2)
        assert -(1 << 20) <= acc < (1 << 20)
    return sat16(acc)


def horner_cross(coefs, r):
    acc = coefs[7] << 2
    for p in (6, 5):
        acc = ((acc * r + 128) >> 8) + (coefs[p] << 2)
        assert -(1 << 20) <= acc < (1 << 20)
    return sat16((acc * r + 128) >> 8)


def build_tables(coefs):
    tables = []
    for tap in range(3):
        slots = coefs[8 * tap:8 * tap + 8]
        real = [c[0] for c in slots]
        imag = [c[1] for c in slots]
        bank = []
        for i in range(128):
            r = 2 * i + 1
            bank.append((horner_gain(real, r), horner_gain(imag, r),
                         horner_cross(real, r), horner_cross(imag, r)))
        tables.append(bank)
    return tables


def table_word(entry):
    g_i, g_q, c_i, c_q = entry
    return ((c_q & 0xFFFF) << 48) | ((c_i & 0xFFFF) << 32) | ((g_q & 0xFFFF) << 16) | (g_i & 0xFFFF)


def coef_address(state, tap, slot):
    return (state << 5) | (tap << 3) | slot


# ACTUATOR

UNITY_TABLES = [[(16384, 0, 0, 0)] * 128, [(0, 0, 0, 0)] * 128, [(0, 0, 0, 0)] * 128]


class Actuator:
    def __init__(self):
        self.active = UNITY_TABLES
        self.history_x = [(0, 0), (0, 0)]
        self.history_idx = [0, 0]
        self.cross = [(0, 0)] * 3
        self.count = 0
        self.armed = None
        self.now = None
        self.now_primed = False

    def arm(self, tables, sample_number):
        self.armed = (tables, sample_number & 0xFFFF)

    # The next sample reads both banks and the one after it switches, as for a late or refresh swap
    def swap_now(self, tables):
        self.now = tables
        self.now_primed = False

    def step(self, sample):
        number = self.count
        xs = [sample] + self.history_x
        idxs = [index_of(sample)] + self.history_idx

        if self.armed is not None and self.armed[1] == number:
            self.active = self.armed[0]
            self.armed = None
        elif self.now is not None and self.now_primed:
            self.active = self.now
            self.now = None

        # cross halves for the next sample come from the bank it will use
        if self.armed is not None and self.armed[1] == (number + 1) & 0xFFFF:
            next_bank = self.armed[0]
        elif self.now is not None:
            next_bank = self.now
            self.now_primed = True
        else:
            next_bank = self.active

        acc_i = 0
        acc_q = 0
        for tap in range(3):
            word = self.active[tap][idxs[tap]]
            gain = (word[0] + self.cross[tap][0], word[1] + self.cross[tap][1])
            product = cmul(xs[tap], gain)
            acc_i += product[0]
            acc_q += product[1]
        out = (sat16((acc_i + 8192) >> 14), sat16((acc_q + 8192) >> 14))

        self.cross = [(next_bank[tap][idxs[tap]][2], next_bank[tap][idxs[tap]][3]) for tap in range(3)]
        self.history_x = [sample, self.history_x[0]]
        self.history_idx = [idxs[0], self.history_idx[0]]
        self.count = (self.count + 1) & 0xFFFF
        return out


def run_actuator(samples, coefs=None):
    actuator = Actuator()
    if coefs is not None:
        actuator.arm(build_tables(coefs), 0)
    return [actuator.step(x) for x in samples]


# PA MODEL

def pa_model(z_stream, a1=PA_A1, a3=PA_A3, b1=PA_B1):
    out = []
    previous = (0, 0)
    for z in z_stream:
        s = (z[0] * z[0] + z[1] * z[1]) >> 15
        gain = (a1[0] + ((a3[0] * s) >> 16), a1[1] + ((a3[1] * s) >> 16))
        main = cmul(z, gain)
        memory = cmul(previous, b1)
        out.append((sat16((main[0] + memory[0] + 8192) >> 14), sat16((main[1] + memory[1] + 8192) >> 14)))
        previous = z
    return out


# CAPTURE AND BASIS

REF_LENGTH = 512
FB_LENGTH = 548
LAG_COUNT = 32
ALIGN_LENGTH = 128


def rpow(k, i):
    return min(4095, ((2 * i + 1) ** k * 4096 + 256 ** k // 2) // 256 ** k)


RPOW = [[4096] * 128] + [[rpow(k, i) for i in range(128)] for k in range(1, 5)]


def to12(sample):
    return (sample[0] >> 4, sample[1] >> 4)


def basis_row(fb, n):
    row = []
    for tap in range(3):
        y12 = to12(fb[n - tap])
        idx = index_of(fb[n - tap])
        idx_prev = index_of(fb[n - tap - 1])
        for q in range(5):
            w = RPOW[q][idx]
            row.append(((y12[0] * w) >> 12, (y12[1] * w) >> 12))
        for q in range(5, 8):
            w = RPOW[q - 4][idx_prev]
            row.append(((y12[0] * w) >> 12, (y12[1] * w) >> 12))
    return row


def reference_energy(ref):
    total = 0
    for z in ref:
        z12 = to12(z)
        total += z12[0] * z12[0] + z12[1] * z12[1]
    return total


# ALIGNMENT, GRAM AND RHS

def conj_mac(acc, a, b):
    return (wrap(acc[0] + a[0] * b[0] + a[1] * b[1], 40), wrap(acc[1] + a[0] * b[1] - a[1] * b[0], 40))


def align(ref, fb):
    best_lag = 0
    best_metric = -1
    metrics = []
    for lag in range(LAG_COUNT):
        acc = (0, 0)
        for t in range(ALIGN_LENGTH):
            acc = conj_mac(acc, to12(ref[t]), to12(fb[t + lag + 3]))
        metric = (acc[0] >> 12) ** 2 + (acc[1] >> 12) ** 2
        metrics.append(metric)
        if metric > best_metric:
            best_metric = metric
            best_lag = lag
    return best_lag, metrics


def gram_entry_index(j, k):
    return 24 * j - j * (j - 1) // 2 + (k - j)


def accumulate(ref, fb, lag):
    rows = [basis_row(fb, t + lag + 3) for t in range(REF_LENGTH)]
    gram = {}
    for j in range(24):
        for k in range(j, 24):
            acc = (0, 0)
            for row in rows:
                acc = conj_mac(acc, row[j], row[k])
            gram[(j, k)] = acc
    rhs = []
    for j in range(24):
        acc = (0, 0)
        for t, row in enumerate(rows):
            acc = conj_mac(acc, row[j], to12(ref[t]))
        rhs.append(acc)
    return gram, rhs


def capture_shift(energy, gram):
    top = max(energy, max(gram[(j, j)][0] for j in range(24)))
    shift = 0
    while (top >> shift) >= 1 << 31:
        shift += 1
    return shift


def neq_entries(gram, rhs, shift):
    entries = [None] * 324
    for (j, k), value in gram.items():
        entries[gram_entry_index(j, k)] = (value[0] >> shift, value[1] >> shift)
    for j in range(24):
        entries[300 + j] = (rhs[j][0] >> shift, rhs[j][1] >> shift)
    for value in entries:
        assert -(1 << 31) <= value[0] < (1 << 31) and -(1 << 31) <= value[1] < (1 << 31)
    return entries


def neq_words(entries):
    words = []
    for w in range(162):
        pair = 0
        for half in range(2):
            value = entries[2 * w + half]
            entry = ((value[1] & 0xFFFFFFFF) << 32) | (value[0] & 0xFFFFFFFF)
            pair |= entry << (64 * half)
        words.append(pair)
    return words


# SWEEP SCHEDULE

SWEEP_LENGTH = 512
SWEEP_PRIME = 3


def sweep_walk(lanes):
    # chained sweeps in walk order: right-hand side, diagonal, off-diagonal (phase, j, k)
    rhs = [("rhs", 8 * m + q, None) for q in range(8) for m in range(3)]
    diag = [("diag", 8 * m + q, 8 * m + q) for q in range(8) for m in range(3)]
    off = []
    for qb in range(8):
        pairs = ([(qb - 1, qb)] if qb else []) + [(qa, qb) for qa in range(qb - 1)] + [(qb, qb)]
        for qa, qc in pairs:
            for ma in range(3):
                for mb in range(3):
                    if qa != qc or ma < mb:
                        j, k = sorted((8 * ma + qa, 8 * mb + qc))
                        off.append(("off", j, k))
    sweeps = []
    for phase in (rhs, diag, off):
        sweeps += [phase[s:s + lanes] for s in range(0, len(phase), lanes)]
    return sweeps


def former_count(lanes):
    return 3 if lanes == 3 else 4


def allocate_formers(sweeps, lanes):
    # A kind stays on its former. A new kind takes a former that neither the sweep before nor the
    # sweep's own earlier entries use, so it can be formed ahead during the last samples of the sweep before.
    formers = former_count(lanes)
    kinds = [0] * formers
    used = set()
    plan = []
    for entries in sweeps:
        following = list(kinds)
        taken = set()
        lane_operands = []
        for phase, j, k in entries:
            operands = []
            for slot in (j,) if k is None else (j, k):
                kind = slot % 8
                former = next((f for f in range(formers) if following[f] == kind), None)
                if former is None:
                    former = next(f for f in range(formers) if f not in used and f not in taken)
                    following[former] = kind
                taken.add(former)
                operands.append((former, slot // 8))
            lane_operands.append(operands)
        plan.append((following, lane_operands))
        kinds, used = following, taken
    return plan


def sweep_issues(sweep_count):
    # (u - lag, form, sweep, i, t) per cycle. Even sweeps run up and odd sweeps down. A turn keeps the
    # window of the sweep before for one cycle and issues the sample that the next formation pairs with.
    issues = [(u, True, None, None, None) for u in range(SWEEP_PRIME)]
    for sweep in range(sweep_count):
        down = sweep % 2 == 1
        for i in range(SWEEP_LENGTH):
            t = SWEEP_LENGTH - 1 - i if down else i
            u = t if down else t + SWEEP_PRIME
            issues.append((u, sweep == 0 or i > 0, sweep, i, t))
    return issues


def accumulate_chained(ref, fb, lag, lanes):
    # The sweep schedule of the RTL on integers: formers, their three-slot chains and the lanes.
    sweeps = sweep_walk(lanes)
    plan = allocate_formers(sweeps, lanes)
    formers = former_count(lanes)

    def form(kind, target, before):
        y12 = to12(fb[lag + target])
        if kind == 0:
            return y12
        index = index_of(fb[lag + (target if kind < 5 else before)])
        weight = RPOW[kind if kind < 5 else kind - 4][index]
        return ((y12[0] * weight) >> 12, (y12[1] * weight) >> 12)

    kinds = list(plan[0][0])
    chains = [[(0, 0)] * 3 for _ in range(formers)]
    newest = previous = 0
    acc = {}
    gram_cycles = 0
    issues = sweep_issues(len(sweeps))
    for u, formed, sweep, i, t in issues:
        if i == SWEEP_LENGTH - 3 and sweep + 1 < len(sweeps):
            kinds = list(plan[sweep + 1][0])
        previous, newest = newest, u
        if formed:
            down = sweep is not None and sweep % 2 == 1
            target, before = (previous, newest) if down else (newest, previous)
            for f in range(formers):
                value = form(kinds[f], target, before)
                chain = chains[f]
                chains[f] = [chain[1], chain[2], value] if down else [value, chain[0], chain[1]]
        if sweep is None:
            continue
        if sweeps[sweep][0][0] != "rhs":
            gram_cycles += 1
        for (phase, j, k), operands in zip(sweeps[sweep], plan[sweep][1]):
            a = chains[operands[0][0]][operands[0][1]]
            if phase == "rhs":
                b = to12(ref[t])
            else:
                b = chains[operands[-1][0]][operands[-1][1]]
            key = (phase, j, k)
            acc[key] = conj_mac((0, 0) if i == 0 else acc[key], a, b)

    gram = {(j, k): value for (phase, j, k), value in acc.items() if phase != "rhs"}
    rhs = [acc[("rhs", j, None)] for j in range(24)]
    return gram, rhs, gram_cycles


# RECIPROCAL SQUARE ROOT

RSQRT_SEED = [math.isqrt((1 << 30) // (2 * idx + 1)) for idx in range(32, 128)]
RSQRT_INPUT_BITS = 34


def rsqrt(x):
    # returns (m, e): 1 / sqrt(x / 2^33) ~ m / 2^22 * 2^e, m in [2^21, 2^22), e in 0..11
    assert 1 <= x < 1 << RSQRT_INPUT_BITS
    width = x.bit_length()
    even_shift = 2 * ((33 - width) // 2)
    xn = x << even_shift if even_shift >= 0 else x >> -even_shift
    exponent = 1 + even_shift // 2

    y = RSQRT_SEED[(xn >> 26) - 32] << 12
    radicand = xn >> 7
    for _ in range(2):
        square = (y * y) >> 24
        scaled = (radicand * square) >> 24
        y = (y * ((3 << 24) - scaled)) >> 25

    mantissa = min((1 << 22) - 1, max(1 << 21, (y + 2) >> 2))
    return mantissa, exponent


# LANES

class Lanes:
    # one logical accumulator per dot product, 40-bit wrap, product << 0 or 11
    def __init__(self):
        self.ops = 0
        self.acc = (0, 0)

    def op(self, a, b, conj_a=False, shift11=False, negate=False, clear=False):
        for v in a + b:
            assert -2048 <= v <= 2047
        if conj_a:
            a = (a[0], -a[1])
        product = cmul(a, b)
        if shift11:
            product = (product[0] << 11, product[1] << 11)
        if negate:
            product = (-product[0], -product[1])
        base = (0, 0) if clear else self.acc
        self.acc = (wrap(base[0] + product[0], 40), wrap(base[1] + product[1], 40))
        self.ops += 1


# SOLVER PROGRAM

def solver_program():
    # data-independent step order; lane_ops() gives the lane ops of every step
    program = [("normalize",)]
    for j in range(24):
        program.append(("pivot", j))
        for i in range(j + 1, 25):
            program.append(("column", j, i))
    for j in range(23, -1, -1):
        program.append(("back", j))
    return program


# operands: ("A", j, i) normalized Gram entry (j <= i), ("B", j) normalized RHS,
# ("L", i, j) factor, ("C", j) solution, ("M", j) rsqrt mantissa, ("R",) extracted residual,
# ("K",) the constant -2048
# lane op: (a, a half, b, b half, conj_a, shift11, negate, clear)

def lane_ops(step):
    ops = []

    def load(a, conj_a):
        ops.append((a, "hi", ("K",), "", conj_a, 1, 1, 1))
        ops.append((a, "lo", ("K",), "", conj_a, 0, 1, 0))

    def mac(a, b):
        ops.append((a, "hi", b, "hi", 1, 1, 1, 0))
        ops.append((a, "hi", b, "lo", 1, 0, 1, 0))
        ops.append((a, "lo", b, "hi", 1, 0, 1, 0))

    def scale(j):
        ops.append((("M", j), "hi", ("R",), "hi", 0, 1, 0, 1))
        ops.append((("M", j), "hi", ("R",), "lo", 0, 0, 0, 0))
        ops.append((("M", j), "lo", ("R",), "hi", 0, 0, 0, 0))

    kind = step[0]
    if kind == "pivot":
        j = step[1]
        load(("A", j, j), 0)
        for k in range(j):
            mac(("L", j, k), ("L", j, k))
    elif kind == "column":
        j, i = step[1], step[2]
        load(("A", j, i) if i < 24 else ("B", j), 1)
        for k in range(j):
            mac(("L", j, k), ("L", i, k))
        scale(j)
    elif kind == "back":
        j = step[1]
        load(("L", 24, j), 1)
        for k in range(j + 1, 24):
            mac(("L", k, j), ("C", k))
        scale(j)
    return ops


def operand_text(ref):
    if ref[0] == "K":
        return "-2048"
    if ref[0] == "R":
        return "R"
    return ref[0] + "".join("[%d]" % v for v in ref[1:])


def write_program(path):
    lines = []
    for step in solver_program():
        lines.append(" ".join(str(v) for v in step))
        for a, a_half, b, b_half, conj_a, shift11, negate, clear in lane_ops(step):
            a_text = "%s.%s" % (operand_text(a), a_half)
            b_text = operand_text(b) + ("." + b_half if b_half else "")
            flags = "".join(flag for flag, on in (("clear ", clear), ("conj ", conj_a), ("shift11 ", shift11), ("negate ", negate)) if on)
            lines.append("  %-10s %-10s %s" % (a_text, b_text, flags.strip()))
        if step[0] == "pivot":
            j = step[1]
            lines.append("  after the ops: p = acc.re - %d; PIVOT if p < max(2^11, (A[%d][%d] << 11) >> PIVOT_FLOOR); (M[%d], E[%d]) = rsqrt(p)"
                         % (PIVOT_BIAS * j, j, j, j, j))
        elif step[0] in ("column", "back"):
            j = step[1]
            terms = j if step[0] == "column" else 23 - j
            target = "L[%d][%d]" % (step[2], j) if step[0] == "column" else "C[%d]" % j
            lines.append("  before the scale ops: R = take(acc - (%d, 0), 12 - E[%d])" % (PRODUCT_BIAS * terms, j))
            lines.append("  after the scale ops: %s = take(acc + (%d, %d), 10)" % (target, SCALE_BIAS, SCALE_BIAS))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# SOLVER

class SolveResult:
    def __init__(self):
        self.status = "ok"
        self.coefs = None
        self.maxdiag = 0
        self.loading = 0
        self.shift = 0
        self.rhs_shift = 0
        self.lane_ops = 0
        self.rsqrt_calls = 0
        self.pivots = []
        self.pivot_floors = []
        self.factor = {}
        self.solution = [None] * 24
        self.inverse = [None] * 24


def high(x):
    return (x[0] >> 11, x[1] >> 11)


def low(x):
    return (x[0] & 0x7FF, x[1] & 0x7FF)


def take(acc, shift):
    return (sat23(round_shift(acc[0], shift)), sat23(round_shift(acc[1], shift)))


# mean of the dropped low-by-low products, in accumulator units: conj(l) * l per pivot term,
# re(conj(la) * lb) per dot-product term, m.lo * r.lo per component of a scale
PIVOT_BIAS = 1364
PRODUCT_BIAS = 1023
SCALE_BIAS = 512


def solve(entries, diag_thresh=DIAG_THRESH_RESET, pivot_floor=PIVOT_FLOOR_RESET,
          load_min=LOAD_MIN_RESET, load_shift=LOAD_SHIFT_RESET):
    result = SolveResult()
    lanes = Lanes()

    # normalization
    maxdiag = max(entries[gram_entry_index(j, j)][0] for j in range(24))
    result.maxdiag = maxdiag
    if maxdiag < diag_thresh:
        result.status = "weak"
        return result
    loading = max(load_min, maxdiag >> load_shift)
    shift = (maxdiag + loading).bit_length() - 22
    rhs_magnitude = max((v if v >= 0 else ~v) for j in range(24) for v in entries[300 + j])
    rhs_shift = max(shift + 3, rhs_magnitude.bit_length() - 22)
    result.loading = loading
    result.shift = shift
    result.rhs_shift = rhs_shift

    factor = result.factor
    solution = result.solution
    inverse = result.inverse
    residual = None

    def operand(ref):
        kind = ref[0]
        if kind == "K":
            return (-2048, 0)
        if kind == "R":
            return residual
        if kind == "A":
            j, i = ref[1], ref[2]
            if i == j:
                return (sat23(round_shift(entries[gram_entry_index(j, j)][0] + loading, shift)), 0)
            value = entries[gram_entry_index(j, i)]
            return (sat23(round_shift(value[0], shift)), sat23(round_shift(value[1], shift)))
        if kind == "B":
            value = entries[300 + ref[1]]
            return (sat23(round_shift(value[0], rhs_shift)), sat23(round_shift(value[1], rhs_shift)))
        if kind == "L":
            return factor[(ref[1], ref[2])]
        if kind == "C":
            return solution[ref[1]]
        return (inverse[ref[1]][0], 0)

    def half(value, which):
        if which == "hi":
            return high(value)
        if which == "lo":
            return low(value)
        return value

    for step in solver_program()[1:]:
        ops = lane_ops(step)
        j = step[1]
        if step[0] == "pivot":
            body = ops
        else:
            body = ops[:-3]
        for a, a_half, b, b_half, conj_a, shift11, negate, clear in body:
            lanes.op(half(operand(a), a_half), half(operand(b), b_half), conj_a, shift11, negate, clear)

        terms = j if step[0] != "back" else 23 - j
        if step[0] == "pivot":
            pivot = lanes.acc[0] - PIVOT_BIAS * terms
            result.pivots.append(pivot)

            # The floor is a fraction of the pivot's own loaded diagonal. Loading lifts every pivot to about
            # the loading, so a fixed floor cannot tell a rank-1 matrix from a well-spread one.
            floor = max(1 << 11, (operand(("A", j, j))[0] << 11) >> pivot_floor)
            result.pivot_floors.append(floor)
            if pivot < floor:
                result.status = "pivot"
                result.lane_ops = lanes.ops
                return result
            inverse[j] = rsqrt(min(pivot, (1 << RSQRT_INPUT_BITS) - 1))
            result.rsqrt_calls += 1
            continue

        residual = take((lanes.acc[0] - PRODUCT_BIAS * terms, lanes.acc[1]), 12 - inverse[j][1])
        for a, a_half, b, b_half, conj_a, shift11, negate, clear in ops[-3:]:
            lanes.op(half(operand(a), a_half), half(operand(b), b_half), conj_a, shift11, negate, clear)
        scaled = take((lanes.acc[0] + SCALE_BIAS, lanes.acc[1] + SCALE_BIAS), 10)
        if step[0] == "column":
            factor[(step[2], j)] = scaled
        else:
            solution[j] = scaled

    # Q3.12 output
    out_shift = 7 - (rhs_shift - shift - 3)
    result.coefs = [(sat16(round_shift(c[0], out_shift)), sat16(round_shift(c[1], out_shift))) for c in solution]
    result.lane_ops = lanes.ops
    return result


# BLEND

def blend(current, new, step=STEP_RESET):
    out = []
    for c, n in zip(current, new):
        if step == 0:
            out.append(n)
            continue
        pair = []
        for old, target in zip(c, n):
            d = sat16(target - old)
            pair.append(sat16(old + ((d + (1 << (step - 1))) >> step)))
        out.append(tuple(pair))
    return out


# SOLVER CYCLE ESTIMATE

SOLVER_TIMING = {
    "read_latency": 2,     # address to operand register
    "acc_latency": 2,      # op issue to accumulator
    "extract": 1,          # accumulator to 23-bit operand register (with the lane reduction)
    "rsqrt": 10,
}


def factor_word(i, j):
    # L[i][j] lives where A[j][i] was, row 24 where B[j] was
    if i == 24:
        return (300 + j) // 2
    return gram_entry_index(j, i) // 2


def estimate_solver_cycles(lanes=4, timing=SOLVER_TIMING):
    # Reference schedule for the cycle budget. Any schedule that keeps the products of
    # each accumulation and the extraction points gives the same bits.
    read_latency = timing["read_latency"]
    chain = timing["acc_latency"] + timing["extract"]
    rsqrt_latency = timing["rsqrt"]
    phases = {"lane_ops": 2, "neq_accesses": 0, "rsqrt_wait": 0}

    # normalization pre-pass: 24 diagonal entries and 12 RHS words
    time = 24 + 12 + read_latency + 3
    phases["normalize"] = time

    # pivot 0
    inverse_ready = time + read_latency + 2 + chain + rsqrt_latency
    column_start = time + read_latency

    # columns: rows j+1..24 and the pivot partial of row j+1 share the batches
    for j in range(24):
        items = [j + 1] + (["pivot"] if j < 23 else []) + list(range(j + 2, 25))
        batches = [items[b:b + lanes] for b in range(0, len(items), lanes)]
        lane_time = 0
        ram = (j + 1) // 2
        for batch in batches:
            rows = [i for i in batch if i != "pivot"]
            lane_time += 2 + 3 * j + 3
            ram += len({factor_word(i, j) for i in rows}) * 2
            if "pivot" in batch:
                ram += 1 + (j + 2) // 2
            for k in range(j):
                words = {factor_word(i, k) for i in rows}
                if "pivot" in batch:
                    words.add(factor_word(j + 1, k))
                ram += len(words)
            phases["lane_ops"] += len(batch) * (2 + 3 * j) + len(rows) * 3
        # batches run in pairs (residual, residual, scale, scale); an unpaired batch waits for its residual
        if len(batches) % 2:
            lane_time += chain
        if j < 23:
            lane_time += 3
            phases["lane_ops"] += 3

        # the first scale needs inv_j, which the previous column started in the background
        first_scale = column_start + (2 + 3 * j) * min(2, len(batches)) + (0 if len(batches) > 1 else chain)
        wait = max(0, inverse_ready - first_scale)
        phases["rsqrt_wait"] += wait
        phases["neq_accesses"] += ram
        first_batch_done = column_start + wait + 2 * (2 + 3 * j) + 6
        inverse_ready = first_batch_done + chain + 3 + chain + 1 + rsqrt_latency
        column_start += wait + max(lane_time, ram) + chain
    phases["cholesky"] = column_start - phases["normalize"]

    # back substitution: the bulk of each dot product overlaps the previous tail
    back = 0
    for j in range(23, -1, -1):
        n = 23 - j
        reads = 2 + len({factor_word(k, j) for k in range(j + 1, 24)}) + len({(300 + k) // 2 for k in range(j + 1, 24)})
        issue = -(-(2 + 3 * n + 3) // lanes)
        tail = 3 + chain + 1 + 3 + chain
        back += max(tail, read_latency + reads, issue + chain)
        phases["lane_ops"] += 2 + 3 * n + 3
    phases["back"] = back
    phases["total"] = column_start + back
    return phases


# LEARNING UPDATE

class UpdateResult:
    pass


def learning_update(ref, fb, current_coefs, step=STEP_RESET, diag_thresh=DIAG_THRESH_RESET,
                    pivot_floor=PIVOT_FLOOR_RESET, load_min=LOAD_MIN_RESET, load_shift=LOAD_SHIFT_RESET):
    update = UpdateResult()
    update.lag, update.metrics = align(ref, fb)
    update.energy = reference_energy(ref)
    gram, rhs = accumulate(ref, fb, update.lag)
    update.gram = gram
    update.rhs_acc = rhs
    update.maxdiag_acc = max(gram[(j, j)][0] for j in range(24))
    update.shift = capture_shift(update.energy, gram)
    update.entries = neq_entries(gram, rhs, update.shift)
    update.solve = solve(update.entries, diag_thresh, pivot_floor, load_min, load_shift)
    if update.solve.status == "ok":
        update.coefs = blend(current_coefs, update.solve.coefs, step)
    else:
        update.coefs = list(current_coefs)
    return update


def feedback_window(f_stream, k0, lag):
    start = k0 - lag - 3
    assert start >= 0
    return f_stream[start:start + FB_LENGTH]


# TEST SIGNALS

class Xorshift:
    def __init__(self, seed):
        self.state = (seed * 0x9E3779B97F4A7C15 + 1) & 0xFFFFFFFFFFFFFFFF

    def next(self):
        x = self.state
        x ^= (x << 13) & 0xFFFFFFFFFFFFFFFF
        x ^= x >> 7
        x ^= (x << 17) & 0xFFFFFFFFFFFFFFFF
        self.state = x
        return x

    def below(self, n):
        return self.next() % n


# INTEGER SINE TABLE

TURN_BITS = 16
SINE_BITS = 30
_quarter_sine = []


def arctan_inverse(n, one):
    power = one // n
    total = power
    k = 1
    while power:
        power //= n * n
        term = power // (2 * k + 1)
        total += -term if k & 1 else term
        k += 1
    return total


def quarter_sine():
    # sin(2 pi m / 2^16) * 2^30 for m = 0 .. 2^14, from Machin's pi and a Taylor series in 96-bit
    # fixed point, so the table is the same on every machine
    if not _quarter_sine:
        bits = 96
        one = 1 << (bits + 16)
        pi = (4 * (4 * arctan_inverse(5, one) - arctan_inverse(239, one))) >> 16
        for m in range((1 << (TURN_BITS - 2)) + 1):
            x = (pi * m) >> (TURN_BITS - 1)
            square = (x * x) >> bits
            term = x
            total = x
            k = 1
            while term:
                term = ((term * square) >> bits) // ((2 * k) * (2 * k + 1))
                total += -term if k & 1 else term
                k += 1
            _quarter_sine.append((total + (1 << (bits - SINE_BITS - 1))) >> (bits - SINE_BITS))
    return _quarter_sine


def sine(angle):
    # angle in 2^-16 turns
    table = quarter_sine()
    quarter = 1 << (TURN_BITS - 2)
    angle &= (1 << TURN_BITS) - 1
    offset = angle & (quarter - 1)
    quadrant = angle >> (TURN_BITS - 2)
    value = table[offset] if quadrant in (0, 2) else table[quarter - offset]
    return value if quadrant < 2 else -value


def cosine(angle):
    return sine(angle + (1 << (TURN_BITS - 2)))


def divide_round(numerator, denominator):
    return (2 * numerator + denominator) // (2 * denominator)


def multitone(count, peak, seed, tones=40, band=100, period=1024):
    # periodic: tones on bins 1..band either side of zero, random phases, peak magnitude = peak
    assert (1 << TURN_BITS) % period == 0 and tones <= 2 * band
    rng = Xorshift(seed)
    bins = []
    while len(bins) < tones:
        k = rng.below(2 * band + 1) - band
        if k != 0 and k not in bins:
            bins.append(k)
    phases = [rng.below(1 << TURN_BITS) for _ in bins]
    step = (1 << TURN_BITS) // period
    raw = []
    for n in range(period):
        re = 0
        im = 0
        for k, phase in zip(bins, phases):
            angle = k * n * step + phase
            re += cosine(angle)
            im += sine(angle)
        raw.append((re, im))

    # ceiling root, so no component exceeds peak
    top = math.isqrt(max(re * re + im * im for re, im in raw) - 1) + 1
    one_period = [(divide_round(re * peak, top), divide_round(im * peak, top)) for re, im in raw]
    return [one_period[n % period] for n in range(count)]


# LEARNING FIGURES (numpy, not bit-exact)

def nmse_db(out, ref):
    import numpy
    f = numpy.array([complex(*v) for v in out])
    x = numpy.array([complex(*v) for v in ref])
    gain = numpy.vdot(x, f) / numpy.vdot(x, x)
    error = f - gain * x
    return 10 * math.log10(numpy.vdot(error, error).real / numpy.vdot(gain * x, gain * x).real)


def acpr_db(out, period=1024, band=100):
    # out-of-band power (bins band+10 .. 2.5 band either side) over in-band power
    import numpy
    f = numpy.array([complex(*v) for v in out[:period * (len(out) // period)]]).reshape(-1, period)
    power = (numpy.abs(numpy.fft.fft(f, axis=1)) ** 2).sum(axis=0)
    k = numpy.abs(numpy.fft.fftfreq(period) * period)
    inside = power[(k >= 1) & (k <= band)].sum()
    outside = power[(k >= band + 10) & (k <= 2.5 * band)].sum()
    return 10 * math.log10(outside / inside)


def convergence_run(updates=8, peak=23170, step=STEP_RESET, load_shift=LOAD_SHIFT_RESET, lag=9, seed=11):
    # capture -> solve -> blend -> rebuild, on a periodic multitone through the PA model
    x = multitone(3072, peak, seed)
    coefs = list(UNITY_COEFS)
    rows = []
    for number in range(updates + 1):
        z = run_actuator(x, coefs)
        f = pa_model(z)
        figures = {"nmse": nmse_db(f[1024:], x[1024:]), "acpr": acpr_db(f[1024:]),
                   "zpeak": max(max(abs(a), abs(b)) for a, b in z), "coefs": coefs}
        if rows:
            rows[-1]["after"] = figures
        if number == updates:
            break
        update = learning_update(z[1536:2048], feedback_window(f, 1536, lag), coefs, step, load_shift=load_shift)
        rows.append({"before": figures, "update": update})
        coefs = update.coefs
    return rows
