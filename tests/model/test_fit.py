# =============================================================================
# test_fit.py  Directed checks of the fit arithmetic model
# =============================================================================

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..",
                                "model"))

import fit  # noqa: E402
import psf  # noqa: E402

TABLE = psf.gaussian_psf_table(1.0)
ALL_VALID = [1] * 256


def fit_star(flux, x, y, background, start):
    pixels = psf.star_window(flux, x, y, background)
    return fit.fit_window(pixels, ALL_VALID, TABLE,
                          psf.est_from_counts(*start))


def position_error(est, x, y):
    return max(abs(est[1] / 1024 - x), abs(est[2] / 1024 - y))


# -----------------------------------------------------------------------------
# Convergence
# -----------------------------------------------------------------------------

def test_star_converges_to_true_position():
    estimates, flags = fit_star(1000, 7.3, 8.6, 100, (1000, 8.0, 8.0, 0))
    assert flags == {"converged": True, "lost": False, "singular": False,
                     "iterations": 8}
    assert position_error(estimates[-1], 7.3, 8.6) < 0.05
    assert abs(estimates[-1][0] / 64 - 1000) < 10


def test_faint_and_bright_stars_converge():
    for flux in (300, 50000):
        estimates, flags = fit_star(flux, 7.3, 8.6, 100,
                                    (1000, 8.0, 8.0, 0))
        assert flags["converged"] and not flags["lost"]
        assert position_error(estimates[-1], 7.3, 8.6) < 0.05
        assert abs(estimates[-1][0] / 64 - flux) < flux / 100


def test_star_near_corner_converges():
    estimates, flags = fit_star(5000, 0.4, 0.3, 100, (5000, 1.0, 1.0, 100))
    assert flags["converged"] and not flags["lost"]
    assert position_error(estimates[-1], 0.4, 0.3) < 0.05


# -----------------------------------------------------------------------------
# Per-unknown scaling
# -----------------------------------------------------------------------------

def test_scaling_keeps_flux_row_at_extremes():
    # A shared exponent loses the flux diagonal at 50,000 counts and the
    # position diagonals at 300 counts; each must keep a full mantissa here.
    for flux in (300, 50000):
        pixels = psf.star_window(flux, 7.3, 8.6, 100)
        est = psf.est_from_counts(flux, 7.5, 8.5, 100)
        sums = fit.pass_sums(pixels, ALL_VALID, TABLE, est)
        _, _, a, c = fit.normalize(sums)
        for k in range(4):
            assert (1 << 20) <= a[(k, k)] < (1 << 22)
        assert max(abs(value) for value in c) >= (1 << 15)


def test_first_step_moves_flux_by_orders_of_magnitude():
    _, flags = fit_star(50000, 7.3, 8.6, 100, (300, 7.3, 8.6, 100))
    pixels = psf.star_window(50000, 7.3, 8.6, 100)
    est = psf.est_from_counts(300, 7.3, 8.6, 100)
    new_est, singular, outside, _ = fit.solve(
        fit.pass_sums(pixels, ALL_VALID, TABLE, est), est)
    assert not singular and not outside
    assert new_est[0] / 64 > 40000
    assert flags["converged"]


# -----------------------------------------------------------------------------
# Addressing and masks
# -----------------------------------------------------------------------------

def test_out_of_range_sample_reads_zero():
    table = [0xFFFFFFFF] * 4096
    est = psf.est_from_counts(1000, 8.0, 8.0, 0)
    # X = 8.0 gives u = 4 * i, so i = 15 reads u = 60 and is in range
    assert fit.psf_sample(15, 0, est) == (60, 0)
    far = psf.est_from_counts(1000, -1.0, 8.0, 0)
    assert fit.psf_sample(15, 0, far) is None
    assert fit.psf_word_for(table, 15, 0, far) == 0
    assert fit.psf_word_for(table, 5, 0, far) == 0xFFFFFFFF


def test_masked_pixel_contributes_nothing():
    assert fit.lane_terms(500, 0, 0xFFF00000, 10, 20, 64000, 6400) \
        == (0,) * 14
    terms = fit.lane_terms(500, 1, 0, 10, 20, 64000, 6400)
    assert terms[9] == 1 and terms[13] == 400


def test_lane_terms_by_hand():
    # P = 2048, DX = -100, DY = 50, fx = 64, fy = 128, F = 1000, B = 10
    word = (2048 << 20) | ((-100 & 0x3FF) << 10) | 50
    terms = fit.lane_terms(700, 1, word, 64, 128, 1000 << 6, 10 << 6)
    pi = 2048 + ((64 * -100 + 128 * 50) >> 6)
    j1 = (1000 * -100) >> 8
    j2 = (1000 * 50) >> 8
    r = 700 - (((1000 * pi) >> 12) + 10)
    assert terms == (pi * pi, pi * j1, pi * j2, pi, j1 * j1, j1 * j2, j1,
                     j2 * j2, j2, 1, pi * r, j1 * r, j2 * r, r)


# -----------------------------------------------------------------------------
# Lost stars
# -----------------------------------------------------------------------------

def test_all_masked_window_is_singular():
    pixels = psf.star_window(1000, 8.0, 8.0, 100)
    estimates, flags = fit.fit_window(pixels, [0] * 256, TABLE,
                                      psf.est_from_counts(1000, 8, 8, 0))
    assert flags == {"converged": False, "lost": True, "singular": True,
                     "iterations": 0}
    assert estimates[-1] == psf.est_from_counts(1000, 8, 8, 0)


def test_star_out_of_table_is_singular():
    # Every sample out of range: P = 0 on every pixel, so A00 = 0
    est = psf.est_from_counts(1000, 30.0, 8.0, 0)
    pixels = psf.star_window(1000, 8.0, 8.0, 100)
    sums = fit.pass_sums(pixels, ALL_VALID, TABLE, est)
    assert sums[0] == 0
    new_est, singular, outside, small_step = fit.solve(sums, est)
    assert singular and outside and not small_step
    assert new_est == est


def test_zero_flux_start_is_singular():
    pixels = psf.star_window(1000, 8.0, 8.0, 100)
    est = (63, 8 << 10, 8 << 10, 0)
    new_est, singular, _, _ = fit.solve(
        fit.pass_sums(pixels, ALL_VALID, TABLE, est), est)
    assert singular and new_est == est


def test_negative_flux_is_outside():
    # A dark hole in a bright background drives the flux step below zero
    pixels = [2000] * 256
    pixels[8 * 16 + 8] = 0
    est = psf.est_from_counts(1000, 8.0, 8.0, 2000)
    new_est, singular, outside, _ = fit.solve(
        fit.pass_sums(pixels, ALL_VALID, TABLE, est), est)
    assert not singular
    assert new_est[0] <= 0 and outside


def test_lost_estimate_is_frozen():
    # The estimate leaves the window towards a star beyond the edge
    pixels = psf.star_window(5000, 17.5, 8.0, 100)
    estimates, flags = fit.fit_window(pixels, ALL_VALID, TABLE,
                                      psf.est_from_counts(5000, 15.5, 8.0,
                                                          100))
    assert flags["lost"] and not flags["singular"]
    assert not flags["converged"]
    applied = flags["iterations"]
    assert applied < 8
    assert all(est == estimates[applied - 1] for est in estimates[applied:])
    assert estimates[-1][1] < 16 << 10


# -----------------------------------------------------------------------------
# Solver details
# -----------------------------------------------------------------------------

def test_reciprocal_definition():
    assert fit.reciprocal(1 << 22) == ((1 << 23) - 1, 23)
    assert fit.reciprocal((1 << 23) - 1) == ((1 << 45) // ((1 << 23) - 1),
                                             23)
    assert fit.reciprocal(1 << 10) == ((1 << 23) - 1, 11)
    mantissa, h = fit.reciprocal(3 << 20)
    assert h == 22 and mantissa == (1 << 45) // (3 << 21)


def test_pivot_threshold():
    identity = {key: 0 for key in fit.A_INDEX}
    for k in range(4):
        identity[(k, k)] = 1 << 21
    identity[(3, 3)] = (1 << 10) - 1
    _, singular = fit.factor_and_solve(identity, [1 << 15, 0, 0, 0])
    assert singular
    identity[(3, 3)] = 1 << 10
    x, singular = fit.factor_and_solve(identity, [1 << 15, 0, 0, 0])
    # The clamped reciprocal of 2^21 leaves 0.5 / 0.5 one step short of 1.0
    assert not singular and x == [(1 << 16) - 1, 0, 0, 0]


def test_estimate_packing_round_trip():
    est = (-5, 16383, -32768, 8388607)
    assert fit.unpack_est(fit.pack_est(est)) == est
    sums = tuple((-1) ** k * (k << 40) for k in range(14))
    assert fit.unpack_sums(fit.pack_sums(sums)) == sums


if __name__ == "__main__":
    failures = 0
    names = [name for name in sorted(globals()) if name.startswith("test_")]
    for name in names:
        try:
            globals()[name]()
        except AssertionError as error:
            failures += 1
            print("FAIL", name, error)
    print("%d passed, %d failed" % (len(names) - failures, failures))
    sys.exit(1 if failures else 0)
