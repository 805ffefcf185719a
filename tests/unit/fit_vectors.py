#!/usr/bin/env python3
# =============================================================================
# fit_vectors.py  Vectors for the lane, accumulator and solver benches
# =============================================================================

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..",
                                "model"))

import fit  # noqa: E402
import psf  # noqa: E402

TABLE = psf.gaussian_psf_table(1.0)


# -----------------------------------------------------------------------------
# Window contents
# -----------------------------------------------------------------------------

def random_mask(rng):
    kind = rng.random()
    if kind < 0.5:
        return [1] * 256
    if kind < 0.8:
        # Rows cut at the right edge and missing rows at the bottom
        width = rng.randint(0, 16)
        height = rng.randint(0, 16)
        return [1 if (q % 16 < width and q // 16 < height) else 0
                for q in range(256)]
    return [rng.randint(0, 1) for _ in range(256)]


def star_pass(rng):
    flux = rng.choice([300, 1000, 5000, 20000, 50000]) * rng.uniform(0.7, 1.3)
    x = rng.uniform(-2, 18)
    y = rng.uniform(-2, 18)
    background = rng.uniform(0, 4000)
    pixels = psf.star_window(flux, x, y, background)
    est = psf.est_from_counts(rng.uniform(-100, 70000),
                              x + rng.uniform(-2, 2), y + rng.uniform(-2, 2),
                              rng.uniform(-500, 5000))
    est = (fit.saturate(est[0], 24), fit.saturate(est[1], 16),
           fit.saturate(est[2], 16), fit.saturate(est[3], 24))
    words = [fit.psf_word_for(TABLE, q % 16, q // 16, est) for q in range(256)]
    return pixels, random_mask(rng), words, est


def wild_pass(rng):
    # Raw words and extreme operands, for the saturations of the lane
    pixels = [rng.choice([0, 65535, rng.randint(0, 65535)]) for _ in range(256)]
    words = [rng.getrandbits(32) for _ in range(256)]
    est = (rng.choice([-(1 << 23), (1 << 23) - 1, rng.getrandbits(24) - (1 << 23)]),
           rng.getrandbits(16) - (1 << 15),
           rng.getrandbits(16) - (1 << 15),
           rng.choice([-(1 << 23), (1 << 23) - 1, rng.getrandbits(24) - (1 << 23)]))
    return pixels, random_mask(rng), words, est


def directed_star(flux, x, y, background, start):
    pixels = psf.star_window(flux, x, y, background)
    est = psf.est_from_counts(*start)
    words = [fit.psf_word_for(TABLE, q % 16, q // 16, est) for q in range(256)]
    return pixels, [1] * 256, words, est


def sums_of(pixels, valid, words, est):
    flux, _, _, background = est
    fx, fy = fit.fractions(est)
    sums = [0] * 14
    for q in range(256):
        terms = fit.lane_terms(pixels[q], valid[q], words[q], fx, fy,
                               flux, background)
        for k in range(14):
            sums[k] += terms[k]
    return tuple(sums)


# -----------------------------------------------------------------------------
# Synthetic systems for the solver
# -----------------------------------------------------------------------------

def random_rows_system(rng):
    # Sums of random Jacobian rows: any such set is a valid system
    rows = rng.randint(1, 256)
    scale = [rng.choice([1, 16, 4096, 1 << 17]) for _ in range(3)]
    table = []
    for _ in range(rows):
        j0 = rng.randint(-min(4080, scale[0]), min(8167, scale[0]))
        j1 = rng.randint(-scale[1], scale[1] - 1)
        j2 = rng.randint(-scale[2], scale[2] - 1)
        r = rng.randint(-(1 << rng.randint(0, 17)), (1 << 17) - 1)
        table.append((j0, j1, j2, r))
    est = (rng.getrandbits(24) - (1 << 23), rng.getrandbits(16) - (1 << 15),
           rng.getrandbits(16) - (1 << 15), rng.getrandbits(24) - (1 << 23))
    return rows_system(table, est)


def rows_system(rows, est):
    sums = [0] * 14
    for j0, j1, j2, r in rows:
        terms = (j0 * j0, j0 * j1, j0 * j2, j0, j1 * j1, j1 * j2, j1,
                 j2 * j2, j2, 1, j0 * r, j1 * r, j2 * r, r)
        for k in range(14):
            sums[k] += terms[k]
    return tuple(sums), est


def smallest_pivot(sums):
    """Smallest pivot of the factorization, down to 2^8, else None."""
    seen = []
    recorded = fit.reciprocal

    def recording(pivot):
        seen.append(pivot)
        return recorded(pivot)

    saved_min = fit.PIVOT_MIN
    fit.reciprocal = recording
    fit.PIVOT_MIN = 1 << 8
    try:
        _, singular = fit.factor_and_solve(*fit.normalize(sums)[2:])
    finally:
        fit.reciprocal = recorded
        fit.PIVOT_MIN = saved_min
    return None if singular else min(seen)


def near_singular_system(rng):
    # One column nearly a multiple of another, for pivots near the threshold
    est = (64000, 8 << 10, 8 << 10, 6400)
    while True:
        gain = rng.uniform(-3, 3)
        noise = rng.choice([0.5, 2, 8, 32])
        rows = []
        for _ in range(rng.randint(8, 256)):
            j0 = rng.randint(-4080, 8167)
            j1 = max(-(1 << 17), min((1 << 17) - 1,
                                     round(gain * j0 + rng.gauss(0, noise))))
            j2 = rng.randint(-(1 << 15), 1 << 15)
            rows.append((j0, j1, j2, rng.randint(-(1 << 17), (1 << 17) - 1)))
        system = rows_system(rows, est)
        pivot = smallest_pivot(system[0])
        if pivot is not None and pivot < (1 << 13):
            return system


def power_pivot_system():
    # Pivot 0 is exactly 2^20, so its reciprocal mantissa is clamped
    rows = [(1024, 0, 0, 3000), (0, 1024, 0, -200), (0, 0, 1024, 90),
            (0, 0, 0, 7)]
    return rows_system(rows, (64000, 8 << 10, 8 << 10, 0))


def hex_word(value, bits):
    return "%0*x" % ((bits + 3) // 4, value & ((1 << bits) - 1))


# -----------------------------------------------------------------------------
# Writers
# -----------------------------------------------------------------------------

def write_lane_vectors(out_dir, passes):
    with open(os.path.join(out_dir, "lane_pixels.hex"), "w") as pix_file, \
            open(os.path.join(out_dir, "lane_params.hex"), "w") as par_file, \
            open(os.path.join(out_dir, "lane_sums.hex"), "w") as sum_file:
        for pixels, valid, words, est in passes:
            flux, _, _, background = est
            fx, fy = fit.fractions(est)
            for q in range(256):
                pix_file.write(hex_word((valid[q] << 48) | (pixels[q] << 32)
                                        | words[q], 49) + "\n")
            par_file.write(hex_word((1 << 64) | (fx << 56) | (fy << 48)
                                    | ((flux & 0xFFFFFF) << 24)
                                    | (background & 0xFFFFFF), 65) + "\n")
            sum_file.write(hex_word(fit.pack_sums(
                sums_of(pixels, valid, words, est)), 672) + "\n")


def write_solver_vectors(out_dir, systems):
    tally = {"singular": 0, "outside": 0, "small_step": 0}
    with open(os.path.join(out_dir, "solver_vectors.hex"), "w") as out_file:
        for sums, est in systems:
            new_est, singular, outside, small_step = fit.solve(sums, est)
            tally["singular"] += singular
            tally["outside"] += outside
            tally["small_step"] += small_step
            word = (1 << 851) | (fit.pack_sums(sums) << 179) \
                | (fit.pack_est(est) << 91) | (fit.pack_est(new_est) << 3) \
                | (singular << 2) | (outside << 1) | small_step
            out_file.write(hex_word(word, 852) + "\n")
    return tally


def write_fit_cases(out_dir, cases):
    """Whole window fits: start, true position, pixels, estimates, flags."""
    with open(os.path.join(out_dir, "psf_table.hex"), "w") as table_file:
        for word in TABLE:
            table_file.write(hex_word(word, 32) + "\n")
    with open(os.path.join(out_dir, "fit_cases.hex"), "w") as case_file, \
            open(os.path.join(out_dir, "fit_pixels.hex"), "w") as pix_file, \
            open(os.path.join(out_dir, "fit_estimates.hex"), "w") as est_file:
        for flux, x, y, background, start, valid in cases:
            pixels = psf.star_window(flux, x, y, background)
            start_est = psf.est_from_counts(*start)
            estimates, flags = fit.fit_window(pixels, valid, TABLE, start_est)
            word = (1 << 128) | (fit.pack_est(start_est) << 40) \
                | (round(x * 1024) << 24) | (round(y * 1024) << 8) \
                | (flags["converged"] << 7) | (flags["lost"] << 6) \
                | (flags["singular"] << 5) | flags["iterations"]
            case_file.write(hex_word(word, 129) + "\n")
            for q in range(256):
                pix_file.write(hex_word((valid[q] << 16) | pixels[q], 17)
                               + "\n")
            for est in estimates:
                est_file.write(hex_word(fit.pack_est(est), 88) + "\n")
            print("fit F=%g at (%g, %g): %s" % (flux, x, y, flags))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out_dir")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--passes", type=int, default=120)
    parser.add_argument("--systems", type=int, default=2000)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out_dir, exist_ok=True)

    # Directed: faint and bright stars, a window out of the table
    directed = [
        directed_star(300, 7.3, 8.6, 100, (1000, 8.0, 8.0, 0)),
        directed_star(50000, 7.3, 8.6, 100, (1000, 8.0, 8.0, 0)),
        directed_star(50000, 7.3, 8.6, 100, (300, 7.3, 8.6, 100)),
        directed_star(1000, 8.0, 8.0, 100, (1000, 30.0, 8.0, 0)),
    ]
    all_masked = directed_star(1000, 8.0, 8.0, 100, (1000, 8.0, 8.0, 0))
    directed.append((all_masked[0], [0] * 256, all_masked[2], all_masked[3]))
    zero_flux = directed_star(1000, 8.0, 8.0, 100, (0, 8.0, 8.0, 0))
    directed.append(zero_flux)

    # Every term at its extreme, so the widest sums reach 2^42
    corner_word = (4095 << 20) | (0x200 << 10) | 0x200
    directed.append(([0] * 256, [1] * 256, [corner_word] * 256,
                     ((1 << 23) - 1, 0, 0, (1 << 23) - 1)))
    corner_word = (4095 << 20) | (0x1FF << 10) | 0x1FF
    directed.append(([65535] * 256, [1] * 256, [corner_word] * 256,
                     (-(1 << 23), 0, 0, -(1 << 23))))

    passes = list(directed)
    while len(passes) < args.passes:
        passes.append(star_pass(rng) if rng.random() < 0.6 else wild_pass(rng))
    write_lane_vectors(args.out_dir, passes)

    systems = [(sums_of(*one), one[3]) for one in passes]
    # The fits of case 2, iteration by iteration
    for flux in (300, 50000):
        pixels = psf.star_window(flux, 7.3, 8.6, 100)
        estimates, _ = fit.fit_window(pixels, [1] * 256, TABLE,
                                      psf.est_from_counts(1000, 8, 8, 0))
        for est in [psf.est_from_counts(1000, 8, 8, 0)] + estimates[:-1]:
            systems.append((fit.pass_sums(pixels, [1] * 256, TABLE, est), est))
    systems.append(power_pivot_system())
    for _ in range(args.systems // 20):
        systems.append(near_singular_system(rng))
    while len(systems) < args.systems:
        if rng.random() < 0.5:
            systems.append(random_rows_system(rng))
        else:
            one = star_pass(rng)
            systems.append((sums_of(*one), one[3]))
    tally = write_solver_vectors(args.out_dir, systems)

    # Case 2 stars, a star leaving the window and a masked window
    write_fit_cases(args.out_dir, [
        (300, 7.3, 8.6, 100, (1000, 8.0, 8.0, 0), [1] * 256),
        (50000, 7.3, 8.6, 100, (1000, 8.0, 8.0, 0), [1] * 256),
        (5000, 0.4, 0.3, 100, (5000, 1.0, 1.0, 100), [1] * 256),
        (5000, 17.5, 8.0, 100, (5000, 15.5, 8.0, 100), [1] * 256),
        (1000, 8.0, 8.0, 100, (1000, 8.0, 8.0, 0), [0] * 256),
    ])
    print("passes %d, systems %d, singular %d, outside %d, small_step %d"
          % (len(passes), len(systems), tally["singular"], tally["outside"],
             tally["small_step"]))


if __name__ == "__main__":
    main()
