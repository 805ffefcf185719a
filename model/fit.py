# =============================================================================
# fit.py  Bit-exact model of the PSF fit arithmetic
# =============================================================================

ITERATIONS = 8

SUM_NAMES = ("A00", "A01", "A02", "A03", "A11", "A12", "A13",
             "A22", "A23", "A33", "b0", "b1", "b2", "b3")

# Position of A(i, j) in the sum vector, for i <= j
A_INDEX = {(0, 0): 0, (0, 1): 1, (0, 2): 2, (0, 3): 3, (1, 1): 4,
           (1, 2): 5, (1, 3): 6, (2, 2): 7, (2, 3): 8, (3, 3): 9}
B_INDEX = (10, 11, 12, 13)

# Solver formats
MANTISSA_FRAC = 22
RHS_FRAC = 16
L_FRAC = 17
PIVOT_MIN = 1 << 10
RECIP_MAX = (1 << 23) - 1
STEP_LIMIT = 1 << 25
POSITION_STEP_LIMIT = 1024
SMALL_STEP = 16
WINDOW_EDGE = 16 << 10


# -----------------------------------------------------------------------------
# Integer helpers
# -----------------------------------------------------------------------------

def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def saturate(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def clamp(value, low, high):
    return max(low, min(high, value))


def shift_right(value, amount):
    """floor(value / 2**amount); a negative amount shifts left."""
    if amount >= 0:
        return value >> amount
    return value << -amount


def magnitude_bits(value):
    """Bits needed beside the sign: value lies in [-2**n, 2**n)."""
    return (value if value >= 0 else ~value).bit_length()


# -----------------------------------------------------------------------------
# Estimate packing
# -----------------------------------------------------------------------------

def pack_est(est):
    flux, x, y, background = est
    return ((flux & 0xFFFFFF)
            | (x & 0xFFFF) << 24
            | (y & 0xFFFF) << 40
            | (background & 0xFFFFFF) << 56)


def unpack_est(word):
    return (to_signed(word, 24),
            to_signed(word >> 24, 16),
            to_signed(word >> 40, 16),
            to_signed(word >> 56, 24))


def pack_sums(sums):
    word = 0
    for index, value in enumerate(sums):
        word |= (value & ((1 << 48) - 1)) << (48 * index)
    return word


def unpack_sums(word):
    return tuple(to_signed(word >> (48 * index), 48) for index in range(14))


# -----------------------------------------------------------------------------
# PSF addressing
# -----------------------------------------------------------------------------

def psf_sample(i, j, est):
    """Sample (u, v) of window pixel (i, j), or None when out of range."""
    _, x, y, _ = est
    u = 32 + 4 * i - (x >> 8)
    v = 32 + 4 * j - (y >> 8)
    if 0 <= u <= 63 and 0 <= v <= 63:
        return u, v
    return None


def psf_word_for(psf_table, i, j, est):
    sample = psf_sample(i, j, est)
    if sample is None:
        return 0
    u, v = sample
    return psf_table[v * 64 + u]


def fractions(est):
    _, x, y, _ = est
    return x & 255, y & 255


# -----------------------------------------------------------------------------
# Lane
# -----------------------------------------------------------------------------

def lane_terms(pixel, valid, psf_word, fx, fy, flux, background):
    """The 14 terms of one pixel, in sum order (A00 first)."""
    if not valid:
        return (0,) * 14

    p_value = (psf_word >> 20) & 0xFFF
    dx = to_signed(psf_word >> 10, 10)
    dy = to_signed(psf_word, 10)

    p_interp = p_value + ((fx * dx + fy * dy) >> 6)
    flux_counts = flux >> 6
    background_counts = background >> 6

    j0 = p_interp
    j1 = saturate((flux_counts * dx) >> 8, 18)
    j2 = saturate((flux_counts * dy) >> 8, 18)
    model = ((flux_counts * p_interp) >> 12) + background_counts
    r = saturate(pixel - model, 18)

    return (j0 * j0, j0 * j1, j0 * j2, j0,
            j1 * j1, j1 * j2, j1,
            j2 * j2, j2,
            1,
            j0 * r, j1 * r, j2 * r, r)


def pass_sums(window_pixels, valid, psf_table, est):
    """Sums of one pass over a 16 x 16 window (raster order, i fastest)."""
    flux, _, _, background = est
    fx, fy = fractions(est)
    sums = [0] * 14
    for q in range(256):
        i, j = q % 16, q // 16
        word = psf_word_for(psf_table, i, j, est)
        terms = lane_terms(window_pixels[q], valid[q], word, fx, fy,
                           flux, background)
        for k in range(14):
            sums[k] += terms[k]
    return tuple(to_signed(value, 48) for value in sums)


# -----------------------------------------------------------------------------
# Solver
# -----------------------------------------------------------------------------

def sum_a(sums, i, j):
    return sums[A_INDEX[(min(i, j), max(i, j))]]


def normalize(sums):
    """Per-unknown exponents s, right-hand side exponent t, mantissas."""
    s = [(magnitude_bits(sum_a(sums, k, k)) - 21) >> 1 for k in range(4)]

    a = {}
    for (i, j) in A_INDEX:
        value = shift_right(sum_a(sums, i, j), s[i] + s[j])
        assert -(1 << 22) <= value < (1 << 22)
        a[(i, j)] = value

    b = [sums[B_INDEX[k]] for k in range(4)]
    t = max(magnitude_bits(b[k]) - s[k] for k in range(4)) - RHS_FRAC
    c = []
    for k in range(4):
        value = shift_right(b[k], s[k] + t)
        assert -(1 << RHS_FRAC) <= value < (1 << RHS_FRAC)
        c.append(value)
    return s, t, a, c


def reciprocal(pivot):
    """Mantissa and exponent h of 1/pivot; pivot is Q22, at least PIVOT_MIN."""
    h = pivot.bit_length()
    normalized = pivot << (23 - h)
    mantissa = min(RECIP_MAX, (1 << 45) // normalized)
    return mantissa, h


def mul_scale(coefficient, data, shift):
    return saturate((coefficient * data) >> shift, 24)


def mul_sub(base, coefficient, data):
    return saturate(base - ((coefficient * data) >> L_FRAC), 24)


def factor_and_solve(a, c):
    """LDL^T factorization and the three solve steps, in the fixed order.

    Returns (x, singular). x is Q16 in the normalized unknowns.
    """
    w = {}
    for i in range(4):
        for j in range(i + 1):
            w[(i, j)] = a[(j, i)]
    ell = {}
    recip = [None] * 4
    singular = False

    for j in range(4):
        for k in range(j):
            w[(j, j)] = mul_sub(w[(j, j)], ell[(j, k)], w[(j, k)])
        pivot = w[(j, j)]
        if pivot < PIVOT_MIN:
            singular = True
            break
        recip[j] = reciprocal(pivot)
        for i in range(j + 1, 4):
            for k in range(j):
                w[(i, j)] = mul_sub(w[(i, j)], ell[(i, k)], w[(j, k)])
            mantissa, h = recip[j]
            ell[(i, j)] = mul_scale(w[(i, j)], mantissa, h + 5)

    if singular:
        return None, True

    z = list(c)
    for i in range(4):
        for k in range(i):
            z[i] = mul_sub(z[i], ell[(i, k)], z[k])

    x = [0] * 4
    for i in range(4):
        mantissa, h = recip[i]
        x[i] = mul_scale(z[i], mantissa, h)

    for i in range(3, -1, -1):
        for k in range(3, i, -1):
            x[i] = mul_sub(x[i], ell[(k, i)], x[k])
    return x, False


# Exponent offsets from the Q16 normalized unknowns to estimate units
UNIT_OFFSET = (-4, -12, -12, -16)


def steps_from_solution(x, s, t):
    steps = []
    for k in range(4):
        exponent = t - s[k] + UNIT_OFFSET[k]
        step = clamp(shift_right(x[k], -exponent), -STEP_LIMIT, STEP_LIMIT - 1)
        steps.append(step)
    return steps


def is_outside(est):
    flux, x, y, _ = est
    return (flux <= 0 or not 0 <= x < WINDOW_EDGE
            or not 0 <= y < WINDOW_EDGE)


def solve(sums, est, last_iter=False):
    """One Gauss-Newton update: (new_est, singular, outside, small_step)."""
    s, t, a, c = normalize(sums)
    x, singular = factor_and_solve(a, c)
    if singular:
        return est, True, is_outside(est), False

    d_flux, d_x, d_y, d_background = steps_from_solution(x, s, t)
    d_x = clamp(d_x, -POSITION_STEP_LIMIT, POSITION_STEP_LIMIT)
    d_y = clamp(d_y, -POSITION_STEP_LIMIT, POSITION_STEP_LIMIT)

    flux, pos_x, pos_y, background = est
    new_est = (saturate(flux + d_flux, 24),
               saturate(pos_x + d_x, 16),
               saturate(pos_y + d_y, 16),
               saturate(background + d_background, 24))
    small_step = abs(d_x) < SMALL_STEP and abs(d_y) < SMALL_STEP
    return new_est, False, is_outside(new_est), small_step


# -----------------------------------------------------------------------------
# Window fit
# -----------------------------------------------------------------------------

def fit_window(window_pixels, valid, psf_table, start_est):
    """Eight iterations with the lost-star freeze.

    Returns (estimates, flags): estimates[k] is the estimate after
    iteration k, flags holds converged, lost, singular and iterations.
    """
    est = tuple(start_est)
    estimates = []
    lost = False
    singular_seen = False
    converged = False
    applied = 0

    for iteration in range(ITERATIONS):
        last = iteration == ITERATIONS - 1
        sums = pass_sums(window_pixels, valid, psf_table, est)
        new_est, singular, outside, small_step = solve(sums, est, last)
        if not lost:
            if singular or outside:
                lost = True
                singular_seen = singular
            else:
                est = new_est
                applied += 1
                if last:
                    converged = small_step
        estimates.append(est)

    flags = {"converged": converged, "lost": lost,
             "singular": singular_seen, "iterations": applied}
    return estimates, flags
