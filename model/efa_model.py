import argparse
import math
import os
import pathlib
import re
import sys

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import efa_tables  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
MANTISSA_BITS = 17
WORD_MASK = (1 << 32) - 1
ACC_BITS = 40
ACC_MAX = (1 << (ACC_BITS - 1)) - 1
ACC_MIN = -(1 << (ACC_BITS - 1))
ACC_MASK = (1 << ACC_BITS) - 1
TERM_LIMIT = 23
PARTITIONS = 8
GRID_POINTS = 11
BANK_WORDS = 256
WEIGHT_ONE = 1 << 16
RSQRT_BASE, RSQRT_DELTA = efa_tables.rsqrt_tables()


def read_slots_per_partition(package=ROOT / "rtl" / "efa_pkg.sv"):
    text = pathlib.Path(package).read_text()
    match = re.search(r"localparam\s+int\s+N_I\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise RuntimeError(f"no N_I in {package}")
    return int(match.group(1))


N_I = read_slots_per_partition()
N_PARTICLE = PARTITIONS * N_I


# REDUCED-PRECISION FLOAT
# A float is (sign, exponent, mantissa) worth (-1)^sign * mantissa * 2^(exponent - 16),
# with mantissa[16] = 1, or None for zero.

def norm(x, e0):
    if x == 0:
        return None
    sign = x < 0
    magnitude = -x if sign else x
    length = magnitude.bit_length()
    if length > MANTISSA_BITS:
        mantissa = magnitude >> (length - MANTISSA_BITS)
    else:
        mantissa = magnitude << (MANTISSA_BITS - length)
    exponent = e0 + length - 1
    assert -512 <= exponent <= 511
    return (sign, exponent, mantissa)


def mul(a, b):
    if a is None or b is None:
        return None
    product = norm(a[2] * b[2], a[1] + b[1] - 32)
    return (a[0] ^ b[0], product[1], product[2])


def add(a, b):
    if a is None:
        return b
    if b is None:
        return a
    if b[1] > a[1]:
        a, b = b, a
    shift = a[1] - b[1]
    aligned = b[2] >> shift if shift < MANTISSA_BITS else 0
    total = (-a[2] if a[0] else a[2]) + (-aligned if b[0] else aligned)
    return norm(total, a[1] - 16)


def rsqrt3(s):
    sign, exponent, mantissa = s
    assert not sign
    parity = exponent & 1
    half = exponent >> 1
    index = 64 * parity + ((mantissa >> 10) & 63)
    fraction = mantissa & 1023
    y = RSQRT_BASE[index] - ((RSQRT_DELTA[index] * fraction) >> 10)
    return norm(y, -19 - 3 * half)


def value(a):
    if a is None:
        return 0.0
    return (-1.0 if a[0] else 1.0) * math.ldexp(a[2], a[1] - 16)


# CORRECTION TABLE IN BANKS

def bank_address(gx, gy, gz):
    bank = (gz & 1) << 2 | (gy & 1) << 1 | (gx & 1)
    word = (gx >> 1) * 36 + (gy >> 1) * 6 + (gz >> 1)
    return bank, word


def load_banks(table):
    # table[gx + 11 gy + 121 gz] = (cx, cy, cz), signed 16-bit
    banks = [[0] * BANK_WORDS for _ in range(8)]
    for gz in range(GRID_POINTS):
        for gy in range(GRID_POINTS):
            for gx in range(GRID_POINTS):
                components = table[gx + GRID_POINTS * gy + GRID_POINTS ** 2 * gz]
                data = 0
                for position, component in enumerate(components):
                    assert -32768 <= component <= 32767
                    data |= (component & 0xFFFF) << (16 * position)
                bank, word = bank_address(gx, gy, gz)
                banks[bank][word] = data
    return banks


def read_corners(banks, gx, gy, gz):
    # BANK READS
    outputs = []
    for bank in range(8):
        column = (gx >> 1) + ((gx & 1) & ~bank & 1)
        row = (gy >> 1) + ((gy & 1) & ~(bank >> 1) & 1)
        layer = (gz >> 1) + ((gz & 1) & ~(bank >> 2) & 1)
        outputs.append(banks[bank][column * 36 + row * 6 + layer])

    # STEERING, x then y then z level
    for bit, parity in ((1, gx & 1), (2, gy & 1), (4, gz & 1)):
        if parity:
            outputs = [outputs[corner ^ bit] for corner in range(8)]
    return outputs


def signed16(word, position):
    field = (word >> (16 * position)) & 0xFFFF
    return field - 0x10000 if field & 0x8000 else field


def lerp(a, b, weight):
    return a + (((b - a) * weight) >> 16)


def cell_and_weight(magnitude):
    scaled = 20 * magnitude
    cell = scaled >> 32
    weight = (scaled >> 16) & 0xFFFF
    if cell == GRID_POINTS - 1:
        cell = GRID_POINTS - 2
        weight = WEIGHT_ONE
    return cell, weight


def correction_branch(banks, d):
    cells = []
    weights = []
    for component in d:
        cell, weight = cell_and_weight(abs(component))
        cells.append(cell)
        weights.append(weight)
    corners = read_corners(banks, *cells)

    result = []
    for axis in range(3):
        value_at = [signed16(word, axis) for word in corners]
        plane = [lerp(value_at[z * 4 + y * 2], value_at[z * 4 + y * 2 + 1], weights[0])
                 for z in (0, 1) for y in (0, 1)]
        line = [lerp(plane[z * 2], plane[z * 2 + 1], weights[1]) for z in (0, 1)]
        interpolated = lerp(line[0], line[1], weights[2])
        assert -32768 <= interpolated <= 32767
        result.append(-interpolated if d[axis] < 0 else interpolated)
    return result


# PAIR

def wrapped(j, i):
    difference = (j - i) & WORD_MASK
    return difference - (1 << 32) if difference >> 31 else difference


def newtonian_branch(d, softening):
    fixed = [norm(component, -32) for component in d]
    squares = [mul(component, component) for component in fixed]
    total = add(add(squares[0], squares[1]), add(squares[2], softening))
    if total is None:
        return [None, None, None]
    y = rsqrt3(total)
    return [mul(component, y) for component in fixed]


def pair_terms(banks, softening, scale, i_particle, j_particle):
    xi, yi, zi = i_particle
    xj, yj, zj, mass = j_particle
    d = (wrapped(xj, xi), wrapped(yj, yi), wrapped(zj, zi))
    newton = newtonian_branch(d, softening)
    correction = correction_branch(banks, d)
    weight = norm(mass, -32)
    terms = []
    for axis in range(3):
        merged = add(newton[axis], norm(correction[axis], -12))
        scaled = mul(merged, weight)
        terms.append(to_fixed(scaled, scale))
    return terms


def to_fixed(u, scale):
    # returns (term, saturated)
    if u is None:
        return 0, False
    shift = u[1] + scale
    if shift >= TERM_LIMIT:
        magnitude = ACC_MAX
        saturated = True
    elif shift >= 0:
        magnitude = u[2] << shift
        saturated = False
    else:
        magnitude = u[2] >> -shift
        saturated = False
    return (-magnitude if u[0] else magnitude), saturated


# BATCH

class Slot:
    def __init__(self, particle):
        self.particle = particle
        self.acc = [0, 0, 0]
        self.sat = False
        self.term_saturated = False
        self.sum_clamped = False

    def accumulate(self, terms):
        for axis, (term, saturated) in enumerate(terms):
            total = self.acc[axis] + term
            clamped = total > ACC_MAX or total < ACC_MIN
            self.acc[axis] = min(max(total, ACC_MIN), ACC_MAX)
            self.term_saturated |= saturated
            self.sum_clamped |= clamped
            self.sat |= saturated or clamped


def result_beat(number, slot):
    fx, fy, fz = (component & ACC_MASK for component in slot.acc)
    return int(slot.sat) << 127 | number << 120 | fz << 80 | fy << 40 | fx


def run_batch(eps2, scale, i_particles, j_particles, table, banks=None, slots_out=None):
    # i_particles: (x, y, z); j_particles: (x, y, z, m); scale: -32 to 31
    assert 0 <= eps2 <= WORD_MASK
    assert -32 <= scale <= 31
    assert len(j_particles) >= 1
    if banks is None:
        banks = load_banks(table)
    softening = norm(eps2, -40)
    slots = [Slot(particle) for particle in i_particles[:N_PARTICLE]]
    for j_particle in j_particles:
        for slot in slots:
            slot.accumulate(pair_terms(banks, softening, scale, slot.particle, j_particle))
    if slots_out is not None:
        slots_out.extend(slots)
    return [result_beat(number, slot) for number, slot in enumerate(slots)]


def unpack_result(beat):
    def signed40(field):
        return field - (1 << ACC_BITS) if field >> (ACC_BITS - 1) else field

    return {
        "sat": beat >> 127,
        "k": (beat >> 120) & 0x7F,
        "fx": signed40(beat & ACC_MASK),
        "fy": signed40((beat >> 40) & ACC_MASK),
        "fz": signed40((beat >> 80) & ACC_MASK),
    }


# STREAM

def i_beat(particle):
    x, y, z = particle
    return z << 64 | y << 32 | x


def j_beat(particle):
    x, y, z, m = particle
    return m << 96 | z << 64 | y << 32 | x


def run_stream(beats, configurations, table):
    # beats: (s_data, s_last) in order; configurations: (E, S) copied at each batch's
    # first i-beat. Returns (m_data, m_last) beats and the overflow flag of each batch.
    banks = load_banks(table)
    results = []
    overflows = []
    settings = iter(configurations)
    i_particles = []
    j_particles = []
    in_j_packet = False
    overflow = False
    for data, last in beats:
        if not in_j_packet:
            if not i_particles and not overflow:
                eps2, scale = next(settings)
            if len(i_particles) < N_PARTICLE:
                i_particles.append(((data & WORD_MASK), (data >> 32) & WORD_MASK, (data >> 64) & WORD_MASK))
            else:
                overflow = True
            in_j_packet = bool(last)
            continue
        j_particles.append((data & WORD_MASK, (data >> 32) & WORD_MASK, (data >> 64) & WORD_MASK, data >> 96))
        if last:
            beats_out = run_batch(eps2, scale, i_particles, j_particles, table, banks=banks)
            results += [(beat, number == len(beats_out) - 1) for number, beat in enumerate(beats_out)]
            overflows.append(overflow)
            i_particles = []
            j_particles = []
            in_j_packet = False
            overflow = False
    if i_particles or j_particles:
        raise ValueError("stream ends inside a batch")
    return results, overflows


# SELF-TEST

def self_test():
    import numpy as np

    import efa_ewald

    failures = []

    def report(name, figure, limit, where=""):
        verdict = "pass" if figure <= limit else "FAIL"
        print(f"{name:64s} {figure:10.3e}  limit {limit:8.1e}  {verdict}  {where}")
        if figure > limit:
            failures.append(name)

    print(f"N_I = {N_I} from rtl/efa_pkg.sv")

    # RSQRT3, every mantissa of both parities
    worst = 0.0
    worst_at = None
    for parity in (0, 1):
        for mantissa in range(1 << 16, 1 << 17):
            for exponent in (parity - 10, parity, parity + 6):
                s = (False, exponent, mantissa)
                exact = value(s) ** -1.5
                error = abs(value(rsqrt3(s)) - exact) / exact
                if error > worst:
                    worst = error
                    worst_at = s
    report("rsqrt3 relative error, all mantissas", worst, 1.5e-4,
           f"at q = {worst_at[2] / 65536 * 2 ** (worst_at[1] & 1):.6f}")

    # FLOAT OPERATIONS AGAINST EXACT TRUNCATION
    rng = np.random.default_rng(11)
    worst_mul = worst_add = 0.0
    for _ in range(20000):
        a = norm(int(rng.integers(1, 2 ** 40)) * int(rng.choice([-1, 1])), int(rng.integers(-60, 20)))
        b = norm(int(rng.integers(1, 2 ** 40)) * int(rng.choice([-1, 1])), int(rng.integers(-60, 20)))
        product = value(mul(a, b))
        exact = value(a) * value(b)
        assert abs(product) <= abs(exact) and math.copysign(1, product) == math.copysign(1, exact)
        worst_mul = max(worst_mul, abs(product - exact) / abs(exact))
        total = value(add(a, b))
        exact = value(a) + value(b)
        if exact != 0:
            worst_add = max(worst_add, abs(total - exact) / max(abs(value(a)), abs(value(b))))
    report("mul truncation, relative", worst_mul, 2 ** -16)
    report("add truncation, relative to the larger operand", worst_add, 2 ** -15)

    # BANK MAP AND STEERING against direct look-up, any table content
    table = [tuple(int(v) for v in rng.integers(-32768, 32768, size=3)) for _ in range(GRID_POINTS ** 3)]
    banks = load_banks(table)
    mismatches = 0
    for gz in range(10):
        for gy in range(10):
            for gx in range(10):
                corners = read_corners(banks, gx, gy, gz)
                for corner in range(8):
                    ox, oy, oz = corner & 1, corner >> 1 & 1, corner >> 2 & 1
                    expected = table[(gx + ox) + GRID_POINTS * (gy + oy) + GRID_POINTS ** 2 * (gz + oz)]
                    got = tuple(signed16(corners[corner], axis) for axis in range(3))
                    mismatches += got != expected
    report("bank map and steering, corners read wrong", mismatches, 0)

    # PAIRS AGAINST FLOAT64
    table = efa_ewald.quantized_table()
    banks = load_banks(table)
    stored = np.array(table, dtype=np.float64).reshape(GRID_POINTS, GRID_POINTS, GRID_POINTS, 3) / 4096
    cases = []
    for number in range(3000):
        magnitude = np.exp2(rng.uniform(-30, -1, size=3)) if number % 2 else rng.uniform(0, 0.5, size=3)
        d = [int(v) for v in np.floor(magnitude * 2 ** 32 * rng.choice([-1, 1], size=3))]
        d = [min(max(v, -2 ** 31), 2 ** 31 - 1) for v in d]
        if not any(d):
            continue
        eps2 = 0 if number % 3 == 0 else int(np.exp2(rng.uniform(0, 32))) & WORD_MASK
        mass = int(rng.integers(1, 2 ** 32))
        cases.append((d, eps2, mass))
    points = np.array([case[0] for case in cases], dtype=np.float64) / 2 ** 32
    exact_correction = efa_ewald.correction(points)

    names = ("newton", "table", "ewald", "merge", "total", "strong")
    worst = {name: (0.0, None) for name in names}

    def keep_worst(name, error, case):
        if error > worst[name][0]:
            worst[name] = (error, case)

    for number, (d, eps2, mass) in enumerate(cases):
        r = points[number]
        m = mass / 2 ** 32
        newton_exact = r / (np.dot(r, r) + eps2 / 2 ** 40) ** 1.5
        newton_model = np.array([value(n) for n in newtonian_branch(d, norm(eps2, -40))])
        keep_worst("newton", np.linalg.norm(newton_model - newton_exact) / np.linalg.norm(newton_exact), number)

        # stored table interpolated in float64; the table is ordered gz, gy, gx
        folded = np.abs(r) * 20
        cell = np.minimum(np.floor(folded).astype(int), 9)
        fraction = folded - cell
        interpolated = np.zeros(3)
        for corner in range(8):
            offset = np.array([corner & 1, corner >> 1 & 1, corner >> 2 & 1])
            weight = np.prod(np.where(offset == 1, fraction, 1 - fraction))
            index = cell + offset
            interpolated += weight * stored[index[2], index[1], index[0]]
        interpolated *= np.where(r < 0, -1, 1)
        correction_model = np.array(correction_branch(banks, d), dtype=np.float64) / 4096
        keep_worst("table", np.max(np.abs(correction_model - interpolated)) * 4096, number)
        keep_worst("ewald", np.max(np.abs(correction_model - exact_correction[number])), number)

        size = m * (np.linalg.norm(newton_exact) + np.linalg.norm(exact_correction[number]))
        scale = int(np.clip(36 - 16 - math.floor(math.log2(size)), -32, 31))
        slot = Slot((0, 0, 0))
        slot.accumulate(pair_terms(banks, norm(eps2, -40), scale, (0, 0, 0),
                                   (d[0] & WORD_MASK, d[1] & WORD_MASK, d[2] & WORD_MASK, mass)))
        if slot.sat:
            continue
        model_force = np.array(slot.acc, dtype=np.float64) / 2 ** (16 + scale)
        own_terms = m * (newton_model + correction_model)
        own_size = m * (np.linalg.norm(newton_model) + np.linalg.norm(correction_model))
        keep_worst("merge", np.linalg.norm(model_force - own_terms) / own_size, number)
        exact_force = m * (newton_exact + exact_correction[number])
        keep_worst("total", np.linalg.norm(model_force - exact_force) / size, number)
        if np.linalg.norm(exact_force) >= 10 * m:
            keep_worst("strong", np.linalg.norm(model_force - exact_force) / np.linalg.norm(exact_force), number)

    def where(name):
        d, eps2, mass = cases[worst[name][1]]
        return f"at d = ({', '.join(f'{v / 2 ** 32:.4g}' for v in d)}), eps2 = {eps2 / 2 ** 40:.3g}"

    print(f"pairs checked: {len(cases)}")
    report("Newtonian branch against float64, |dn| / |n|", worst["newton"][0], 3e-4, where("newton"))
    # three floor shifts of at most one LSB each, and 16-bit weights
    report("correction against the table interpolated in float64 (LSB)", worst["table"][0], 4, where("table"))
    report("correction against exact Ewald, max |dc|", worst["ewald"][0], 0.05, where("ewald"))
    report("merge, mass and term against float64, |dF| / (m (|n| + |c|))", worst["merge"][0], 1e-4,
           where("merge"))
    report("pair force against float64 Newton and exact Ewald,", worst["total"][0], 3e-2, where("total"))
    print("  |dF| / (m (|n| + |c|))")
    report("pair force against float64 where |F| >= 10 m, |dF| / |F|", worst["strong"][0], 3e-3, where("strong"))

    # DIRECTED
    centre = (1 << 31, 1 << 31, 1 << 31)
    half = run_batch(0, 16, [centre], [(0, 1 << 31, 1 << 31, WORD_MASK)], table)
    fields = unpack_result(half[0])
    report("|F| at d = (-0.5, 0, 0), mass near 1, S = 16 (LSB)", abs(fields["fx"]), 2 ** 16 * 2 ** 16 * 1e-3)
    near = run_batch(0, 0, [centre], [(centre[0] + 1, centre[1], centre[2], WORD_MASK)], table)
    report("one-LSB pair with eps2 = 0 saturates (sat missing)", 1 - unpack_result(near[0])["sat"], 0)
    same = run_batch(0, 0, [centre], [centre + (WORD_MASK,)], table)
    report("d = 0 with eps2 = 0 adds nothing (|beat|)", same[0], 0)

    # STREAM FRAMING, an overflowing i-packet and upper i-beat bits set
    i_first = [tuple(int(v) for v in rng.integers(0, 2 ** 32, size=3)) for _ in range(N_PARTICLE + 2)]
    j_first = [tuple(int(v) for v in rng.integers(0, 2 ** 32, size=4)) for _ in range(3)]
    i_second = [tuple(int(v) for v in rng.integers(0, 2 ** 32, size=3)) for _ in range(N_I + 1)]
    j_second = [tuple(int(v) for v in rng.integers(0, 2 ** 32, size=4)) for _ in range(2)]
    beats = []
    for i_particles, j_particles in ((i_first, j_first), (i_second, j_second)):
        beats += [(0xDEAD_BEEF << 96 | i_beat(p), n == len(i_particles) - 1) for n, p in enumerate(i_particles)]
        beats += [(j_beat(p), n == len(j_particles) - 1) for n, p in enumerate(j_particles)]
    results, overflows = run_stream(beats, [(1 << 20, 3), (0, -2)], table)
    expected = run_batch(1 << 20, 3, i_first, j_first, table) + run_batch(0, -2, i_second, j_second, table)
    framing = [beat for beat, _ in results] != expected
    framing |= [last for _, last in results] != [n in (N_PARTICLE - 1, N_PARTICLE + N_I) for n in range(len(results))]
    framing |= overflows != [True, False]
    report("stream framing against separate batches (mismatch)", int(framing), 0)

    if failures:
        print("FAILED: " + ", ".join(failures))
        return 1
    print("self-test passed")
    return 0


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if not arguments.self_test:
        parser.error("nothing to do; the model is imported by gen_cases.py")
    sys.exit(self_test())
