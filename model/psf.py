# =============================================================================
# psf.py  Gaussian PSF table and synthetic star windows
# =============================================================================

import math


def gaussian_psf_table(sigma=1.0, peak=1.0):
    """4096 PSF words for a Gaussian of the given peak, index v * 64 + u."""
    table = []
    for v in range(64):
        for u in range(64):
            offset_x = (u - 32) / 4.0
            offset_y = (v - 32) / 4.0
            value = peak * math.exp(-(offset_x ** 2 + offset_y ** 2)
                                    / (2.0 * sigma ** 2))
            # Derivative with respect to the star position, per pixel
            slope_x = offset_x / sigma ** 2 * value
            slope_y = offset_y / sigma ** 2 * value
            p_word = min(4095, round(4096 * value))
            dx_word = max(-512, min(511, round(256 * slope_x)))
            dy_word = max(-512, min(511, round(256 * slope_y)))
            table.append((p_word << 20) | ((dx_word & 0x3FF) << 10)
                         | (dy_word & 0x3FF))
    return table


def star_window(flux, x, y, background, sigma=1.0):
    """256 pixel values of a star at (x, y) pixels, flux and background
    in counts, clipped to 16 bits."""
    pixels = []
    for j in range(16):
        for i in range(16):
            value = background + flux * math.exp(
                -((i - x) ** 2 + (j - y) ** 2) / (2.0 * sigma ** 2))
            pixels.append(max(0, min(65535, round(value))))
    return pixels


def est_from_counts(flux, x, y, background):
    """Estimate tuple (F Q.6, X Q.10, Y Q.10, B Q.6) from real values."""
    return (round(flux * 64), round(x * 1024), round(y * 1024),
            round(background * 64))
