import argparse
import functools
import math
import os
import sys

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np

# Ewald split for a unit box. With alpha = 2 the real-space terms beyond |n| = 3 are
# below erfc(5) = 1.5e-12 and the reciprocal terms beyond |h|^2 = 36 below exp(-91).
ALPHA = 2.0
REAL_REACH = 3
RECIPROCAL_REACH = 6

GRID_POINTS = 11
GRID_STEP = 0.05
TABLE_SCALE = 4096
TABLE_LIMIT = 32767


def lattice(reach, skip_origin=False):
    axis = np.arange(-reach, reach + 1, dtype=np.float64)
    points = np.stack(np.meshgrid(axis, axis, axis, indexing="ij"), axis=-1).reshape(-1, 3)
    if skip_origin:
        points = points[np.any(points != 0, axis=1)]
    return points


def erfc(values):
    return np.vectorize(math.erfc, otypes=[np.float64])(values)


def screened_bracket(x):
    # -erf(x) + 2x/sqrt(pi) exp(-x^2), divided by x^3 (the n = 0 real term minus Newton)
    x = np.asarray(x, dtype=np.float64)
    result = np.empty_like(x)
    small = x < 0.05
    xs = x[small]
    x2 = xs * xs
    result[small] = (2 / math.sqrt(math.pi)) * (
        -2 / 3 + x2 * (2 / 5 + x2 * (-1 / 7 + x2 / 27))
    )
    xl = x[~small]
    erf = 1 - erfc(xl)
    result[~small] = (-erf + 2 * xl / math.sqrt(math.pi) * np.exp(-xl * xl)) / xl ** 3
    return result


def correction(points, alpha=ALPHA, real_reach=REAL_REACH, reciprocal_reach=RECIPROCAL_REACH):
    points = np.atleast_2d(np.asarray(points, dtype=np.float64))
    result = np.zeros_like(points)

    # REAL SPACE, ORIGIN IMAGE LESS NEWTON
    radius = np.sqrt(np.sum(points * points, axis=1))
    result += points * (alpha ** 3 * screened_bracket(alpha * radius))[:, None]

    # REAL SPACE, OTHER IMAGES
    images = lattice(real_reach, skip_origin=True)
    for start in range(0, len(points), 64):
        chunk = points[start:start + 64]
        offset = chunk[:, None, :] + images[None, :, :]
        distance = np.sqrt(np.sum(offset * offset, axis=2))
        scaled = alpha * distance
        weight = (erfc(scaled) + 2 * scaled / math.sqrt(math.pi) * np.exp(-scaled * scaled)) / distance ** 3
        result[start:start + 64] += np.sum(offset * weight[:, :, None], axis=1)

    # RECIPROCAL SPACE
    waves = lattice(reciprocal_reach, skip_origin=True)
    length2 = np.sum(waves * waves, axis=1)
    waves = waves[length2 <= reciprocal_reach ** 2]
    length2 = length2[length2 <= reciprocal_reach ** 2]
    amplitude = 2 * np.exp(-math.pi ** 2 * length2 / alpha ** 2) / length2
    phase = 2 * math.pi * points @ waves.T
    result += (np.sin(phase) * amplitude[None, :]) @ waves
    return result


def newton(points):
    points = np.atleast_2d(np.asarray(points, dtype=np.float64))
    radius = np.sqrt(np.sum(points * points, axis=1))
    with np.errstate(divide="ignore", invalid="ignore"):
        force = points / radius[:, None] ** 3
    force[radius == 0] = 0
    return force


def periodic_force(points, **split):
    return correction(points, **split) + newton(points)


def direct_force(point, reach):
    # Images summed over the cube |n_k| <= reach with a background filling the same cube.
    # The background exerts no force at the cube's centre, but the cells' dipoles leave a
    # surface term of (4 pi / 3) r, which tin-foil Ewald summation does not have.
    images = lattice(reach) + np.asarray(point, dtype=np.float64)
    distance = np.sqrt(np.sum(images * images, axis=1))
    keep = distance > 0
    force = np.sum(images[keep] / distance[keep, None] ** 3, axis=0)
    return force - 4 * math.pi / 3 * np.asarray(point, dtype=np.float64)


def grid_points():
    index = np.arange(GRID_POINTS ** 3)
    gx = index % GRID_POINTS
    gy = (index // GRID_POINTS) % GRID_POINTS
    gz = index // GRID_POINTS ** 2
    return np.stack([gx, gy, gz], axis=1)


def hold_symmetry_planes(values):
    # No force crosses a face (x = 0.5) or an axis plane (x = 0) of the box.
    grid = grid_points()
    points = grid * GRID_STEP
    radius = np.sqrt(np.sum(points * points, axis=1))
    held = values.copy()
    for axis in range(3):
        face = grid[:, axis] == GRID_POINTS - 1
        held[face, axis] = -points[face, axis] / radius[face] ** 3
        held[grid[:, axis] == 0, axis] = 0
    return held


@functools.lru_cache(maxsize=None)
def exact_table():
    values = hold_symmetry_planes(correction(grid_points() * GRID_STEP))
    values.setflags(write=False)
    return values


@functools.lru_cache(maxsize=None)
def quantized_table():
    stored = np.floor(TABLE_SCALE * exact_table() + 0.5)
    stored = np.clip(stored, -TABLE_LIMIT - 1, TABLE_LIMIT).astype(np.int64)
    stored[0] = 0
    return tuple(tuple(int(value) for value in row) for row in stored)


def check():
    failures = []

    def report(name, value, limit):
        verdict = "pass" if value <= limit else "FAIL"
        print(f"{name:58s} {value:10.3e}  limit {limit:8.1e}  {verdict}")
        if value > limit:
            failures.append(name)

    rng = np.random.default_rng(7)
    probe = rng.uniform(-0.5, 0.5, size=(200, 3))

    # SPLIT INDEPENDENCE
    wide = correction(probe, alpha=3.0, real_reach=4, reciprocal_reach=9)
    narrow = correction(probe)
    scale = np.max(np.abs(periodic_force(probe)))
    report("alpha 2 against alpha 3, max |dc| / max |F|", np.max(np.abs(wide - narrow)) / scale, 1e-9)

    # HALF BOX
    for point in ([0.5, 0, 0], [0, 0.5, 0], [0, 0, 0.5], [0.5, 0.5, 0.5], [0.5, 0.5, 0]):
        force = periodic_force([point])[0]
        report(f"|F_periodic{tuple(point)}|", np.max(np.abs(force)), 1e-10)
    cx = correction([[0.5, 0, 0]])[0][0]
    report("|c_x(0.5, 0, 0) + 4|", abs(cx + 4), 1e-10)

    # ODD AND EVEN SYMMETRY
    base = correction(probe)
    worst = 0.0
    for flip in range(1, 8):
        sign = np.array([-1 if flip >> k & 1 else 1 for k in range(3)], dtype=np.float64)
        mirrored = correction(probe * sign)
        worst = max(worst, np.max(np.abs(mirrored - base * sign)))
    report("odd in own axis, even in others, max |dc|", worst, 1e-12)
    swapped = correction(probe[:, [1, 0, 2]])[:, [1, 0, 2]]
    report("axis exchange x <-> y, max |dc|", np.max(np.abs(swapped - base)), 1e-12)

    # DIRECT SUM OF IMAGES
    points = [[0.1, 0.2, 0.3], [0.45, -0.05, 0.2], [0.3, 0.3, 0.3], [0.05, 0.0, 0.0], [0.5, 0.0, 0.0]]
    ewald = periodic_force(points)
    for reach in (20, 40, 80):
        error = max(np.max(np.abs(direct_force(point, reach) - ewald[n])) for n, point in enumerate(points))
        report(f"direct cube sum |n| <= {reach} against Ewald, max |dF|", error, 2e-3 * (20 / reach) ** 2)
    # Richardson step on the 1/reach^2 tail
    error = 0.0
    for n, point in enumerate(points):
        near = direct_force(point, 40)
        far = direct_force(point, 80)
        error = max(error, np.max(np.abs((4 * far - near) / 3 - ewald[n])))
    report("direct sums 40 and 80 extrapolated in 1/reach^2, max |dF|", error, 1e-6)

    # TABLE
    table = np.array(quantized_table())
    exact = exact_table()
    computed = correction(grid_points() * GRID_STEP)
    report("symmetry planes held, max change of c", np.max(np.abs(exact - computed)), 1e-10)
    report("table entries at (10,0,0): |cx + 16384|", abs(table[10][0] + 16384), 0)
    report("table at origin, max |c|", np.max(np.abs(table[0])), 0)
    grid = grid_points()
    permuted = {}
    for row, (gx, gy, gz) in enumerate(grid):
        permuted[(gx, gy, gz)] = table[row]
    asymmetry = 0
    for (gx, gy, gz), value in permuted.items():
        other = permuted[(gy, gx, gz)]
        asymmetry = max(asymmetry, abs(other[1] - value[0]), abs(other[0] - value[1]), abs(other[2] - value[2]))
    report("table x <-> y exchange, max |dC| (LSB)", asymmetry, 0)
    fraction = TABLE_SCALE * exact + 0.5
    margin = np.min(np.abs(fraction - np.round(fraction))[np.abs(exact) > 0])
    print(f"{'closest rounding decision, distance to an integer (LSB)':58s} {margin:10.3e}")
    report("largest |c| in the table", np.max(np.abs(exact)), 8)

    if failures:
        print("FAILED: " + ", ".join(failures))
        return 1
    print("Ewald checks passed")
    return 0


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true")
    arguments = parser.parse_args()
    if arguments.check:
        sys.exit(check())
    for row in quantized_table():
        print(*row)
