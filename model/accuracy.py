#!/usr/bin/env python3
# ============================================================================
# accuracy.py : bit-exact model against the double-precision reference
# ============================================================================
import sys

import numpy as np

import gce_model as model

# ============================================================================
# Stated figure
# ============================================================================
# error <= FIGURE_LSB + 2^-FIGURE_BITS x largest |circular result| of the tile
FIGURE_LSB  = 1
FIGURE_BITS = 6

SEED        = 20261
TILES       = 8
KEXP_STEPS  = (0, 4, 8, 12)
FULL_SCALE  = (1 << 23) - 1


# ============================================================================
# Tile classes
# ============================================================================
def _empty():
    return np.zeros((16, 16, 16), dtype=np.int64)


def mixed(rng):
    return np.round(rng.normal(0.0, 2.0 ** 18, (16, 16, 16))).astype(np.int64)


def smooth(rng):
    noise = rng.normal(0.0, 1.0, (16, 16, 16))
    blur = np.real(np.fft.ifftn(np.fft.fftn(noise) * np.fft.fftn(model.gaussian_kernel(1.5))))
    return np.round(blur / np.abs(blur).max() * 2.0 ** 21).astype(np.int64)


def clustered(rng):
    tile = _empty()
    for _ in range(6):
        centre = rng.integers(2, 14, 3)
        charge = int(rng.integers(-(1 << 21), 1 << 21))
        for _ in range(12):
            z, y, x = np.clip(centre + rng.integers(-2, 3, 3), 0, 15)
            tile[z, y, x] += charge // 4
    return tile


def small_charge(rng):
    tile = _empty()
    tile[tuple(rng.integers(4, 12, 3))] = 1000
    return tile


def uniform_line(rng):
    tile = _empty()
    y, z = rng.integers(4, 12, 2)
    tile[z, y, :] = FULL_SCALE if rng.integers(0, 2) else -(1 << 23)
    return tile


def full_random(rng):
    return rng.integers(-(1 << 23), 1 << 23, (16, 16, 16))


def halo_only(rng):
    tile = _empty()
    tile[0, :, :] = rng.integers(-(1 << 23), 1 << 23, (16, 16))
    return tile


CLASSES = (
    ("mixed",        mixed),
    ("smooth",       smooth),
    ("clustered",    clustered),
    ("small_charge", small_charge),
    ("uniform_line", uniform_line),
    ("full_random",  full_random),
    ("halo_only",    halo_only),
)


# ============================================================================
# Measurement
# ============================================================================
def circular_peak(charges, octant, kexp, level, top):
    """Largest |value| of the whole circular result, halo included."""
    scale = 2.0 ** (kexp - 15 - (0 if top else level))
    kernel = model.unfold_kernel(octant).astype(np.float64) * scale
    result = np.real(np.fft.ifftn(np.fft.fftn(charges.astype(np.float64)) * kernel))
    return float(np.abs(result).max())


def highest_kexp(charges, octant):
    """Largest KEXP whose whole circular result stays inside 24 bits."""
    peak = circular_peak(charges, octant, 0, 0, 1)
    if peak == 0.0:
        return 0
    return int(np.floor(np.log2((FULL_SCALE - 1) / peak)))


def measure(charges, octant):
    """Rows (kexp, error, largest valid, largest circular) over the KEXP sweep."""
    rows = []
    top_kexp = highest_kexp(charges, octant)
    for step in KEXP_STEPS:
        kexp = top_kexp - step
        if not -128 <= kexp <= 127:
            continue
        potentials, _ = model.convolve_tile(charges, octant, kexp, 0, 1)
        ref = model.reference(charges, octant, kexp, 0, 1)
        error = float(np.abs(potentials - ref).max())
        rows.append((kexp, error, float(np.abs(ref).max()),
                     circular_peak(charges, octant, kexp, 0, 1)))
    return rows


def main():
    rng = np.random.default_rng(SEED)
    octant, _ = model.spectrum_octant(model.msm_kernel())
    failures = 0
    print("class          tiles  err_lsb  err_lsb_2^-12  err/valid_peak  err/circular_peak  figure")
    for name, make in CLASSES:
        worst_lsb = {}
        worst_valid = worst_full = 0.0
        bad = 0
        for _ in range(TILES):
            charges = make(rng)
            top_kexp = highest_kexp(charges, octant)
            for kexp, error, valid, full in measure(charges, octant):
                step = top_kexp - kexp
                worst_lsb[step] = max(worst_lsb.get(step, 0.0), error)
                if valid > 0:
                    worst_valid = max(worst_valid, error / valid)
                if full > 0:
                    worst_full = max(worst_full, error / full)
                if error > FIGURE_LSB + full * 2.0 ** -FIGURE_BITS:
                    bad += 1
        failures += bad
        print("%-14s %5d  %7.0f  %13.2f  %14.3e  %17.3e  %s"
              % (name, TILES, worst_lsb.get(0, 0.0), worst_lsb.get(12, 0.0), worst_valid,
                 worst_full, "met" if bad == 0 else "MISSED"))
    print("err_lsb: KEXP with the circular result just inside 24 bits, err_lsb_2^-12: KEXP 12 lower")
    print("figure: error at most %d LSB plus 2^-%d of the largest |circular result| of the tile"
          % (FIGURE_LSB, FIGURE_BITS))
    print("accuracy %s" % ("met" if failures == 0 else "missed in %d runs" % failures))
    return 1 if failures else 0


# ============================================================================
# Outside the measured classes
# ============================================================================
def checkerboard():
    z, y, x = np.meshgrid(np.arange(16), np.arange(16), np.arange(16), indexing="ij")
    return np.where((x + y + z) % 2 == 0, FULL_SCALE, -FULL_SCALE).astype(np.int64)


def alternating_line():
    tile = _empty()
    tile[15, 15, :] = np.where(np.arange(16) % 2 == 0, FULL_SCALE, -FULL_SCALE)
    return tile


def uniform_with_point(base, point):
    """base at every point, point at (8, 8, 8)."""
    tile = np.full((16, 16, 16), base, dtype=np.int64)
    tile[8, 8, 8] = point
    return tile


# (charge everywhere, charge at (8, 8, 8)) of the uniform tiles
UNIFORM_POINT = ((200000, -8388607), (100000, -4000000), (1000000, -8388607), (2000000, -1000000))

NYQUIST_ENTRY = 30000


def worst_swept(charges, octant):
    """Largest error / largest circular value over the KEXP sweep of measure()."""
    return max((error / full for _, error, _, full in measure(charges, octant) if full > 0), default=0.0)


def error_ratio(charges, octant, kexp, top):
    potentials, _ = model.convolve_tile(charges, octant, kexp, 0, top)
    ref = model.reference(charges, octant, kexp, 0, top)
    peak = circular_peak(charges, octant, kexp, 0, top)
    return float(np.abs(potentials - ref).max()) / peak if peak > 0 else None


def outside():
    """Worst error / largest circular value for octants loaded small, for
    tiles whose strongest content the kernel suppresses, and for tiles whose
    strongest content the kernel passes beside strong isolated charges; both
    polarities."""
    kernels = (("intermediate", model.msm_kernel()), ("top", model.gaussian_kernel()))
    print("case                                                 kernel        octant max  err/circular_peak")
    for name, kernel in kernels:
        spectrum = np.real(np.fft.fftn(kernel))[:model.OCTANT, :model.OCTANT, :model.OCTANT]
        for largest in (16384, 8191, 4095):
            octant = np.round(spectrum / np.abs(spectrum).max() * largest).astype(np.int64)
            rng = np.random.default_rng(SEED)
            worst = 0.0
            for _, make in CLASSES:
                for _ in range(TILES):
                    for _, error, _, full in measure(make(rng), octant):
                        if full > 0:
                            worst = max(worst, error / full)
            print("%-52s %-13s %10d  %.3e" % ("seven classes, KEXP swept", name, largest, worst))
    for name, kernel in kernels:
        octant, _ = model.spectrum_octant(kernel)
        largest = int(np.abs(octant).max())
        ratios = []
        for sign in (1, -1):
            charges = sign * checkerboard()
            for kexp in range(-4, 3):
                if circular_peak(charges, octant, kexp, 0, 1) < FULL_SCALE:
                    ratios.append(error_ratio(charges, octant, kexp, 1))
        ratios = [ratio for ratio in ratios if ratio is not None]
        if ratios:
            print("%-52s %-13s %10d  %.3e to %.3e" % ("checkerboard", name, largest, min(ratios), max(ratios)))
        else:
            print("%-52s %-13s %10d  result 0" % ("checkerboard", name, largest))
        ratios = []
        for sign in (1, -1):
            charges = sign * checkerboard()
            charges[8, 8, 8] = 4194304
            for top in (0, 1):
                ratios.append(error_ratio(charges, octant, 0, top))
        print("%-52s %-13s %10d  %.3e to %.3e" % ("checkerboard, 4,194,304 at (8,8,8), KEXP 0", name, largest,
                                                  min(ratios), max(ratios)))
        ratios = [error_ratio(sign * alternating_line(), octant, -2, 1) for sign in (1, -1)]
        print("%-52s %-13s %10d  %.3e to %.3e" % ("line y = z = 15 alternating, KEXP -2", name, largest,
                                                  min(ratios), max(ratios)))
        for base, point in UNIFORM_POINT:
            ratios = [worst_swept(sign * uniform_with_point(base, point), octant) for sign in (1, -1)]
            print("%-52s %-13s %10d  %.3e to %.3e" % ("%d everywhere, %d at (8,8,8), KEXP swept"
                                                      % (base, point), name, largest, min(ratios), max(ratios)))
    # random 16-bit octants whose Nyquist entry passes the checkerboard,
    # with one to four charges of random size at random points
    rng = np.random.default_rng(SEED)
    ratios = []
    largest = 0
    for tile in range(4 * TILES):
        octant = rng.integers(-(1 << 15), 1 << 15, (model.OCTANT,) * 3)
        octant[-1, -1, -1] = NYQUIST_ENTRY
        largest = max(largest, int(np.abs(octant).max()))
        charges = checkerboard() * (1 if rng.integers(0, 2) else -1)
        for _ in range(1 + tile % 4):
            charges[tuple(rng.integers(0, 16, 3))] = int(rng.integers(-(1 << 23), 1 << 23))
        ratios.append(worst_swept(charges, octant))
    print("%-52s %-13s %10d  %.3e to %.3e" % ("checkerboard, 1 to 4 random charges, KEXP swept",
                                              "random", largest, min(ratios), max(ratios)))
    return 0


if __name__ == "__main__":
    sys.exit(outside() if sys.argv[1:] == ["--outside"] else main())
