#!/usr/bin/env python3
# ============================================================================
# gen_cases.py   Writes the bench case files from the model
# ============================================================================

import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import egress_beats, ingest_beats, run_tile  # noqa: E402

CASE_DIR = Path(__file__).resolve().parent / "cases"

# The kernel tables below have seven taps, matching KERNEL_TAPS in dcv_pkg.
TAPS = 7

# ---------------------------------------------------------------- kernels
# Gaussian-like, sigma 0.9 to 1.6 pixels, sums 128 or 129
GAUSSIAN = [
    [0, 5, 31, 57, 31, 5, 0],
    [1, 7, 31, 50, 31, 7, 1],
    [1, 9, 31, 46, 31, 9, 1],
    [2, 11, 30, 42, 30, 11, 2],
    [3, 12, 29, 40, 29, 12, 3],
    [4, 13, 29, 36, 29, 13, 4],
    [5, 14, 28, 34, 28, 14, 5],
    [6, 15, 27, 32, 27, 15, 6],
]

ALL_FULL = [255] * 7
ALL_ZERO = [0] * 7
SUM_129 = [3, 13, 30, 37, 30, 13, 3]
ASYMMETRIC = [4, 14, 30, 40, 30, 14, 9]


def gaussian_set(shift):
    return [GAUSSIAN[(s + shift) % 8] for s in range(8)]


# ---------------------------------------------------------------- images
# Binomial spot profile, peak 20 x 20 = 400 at the centre.
SPOT = np.array([1, 6, 15, 20, 15, 6, 1], dtype=np.int64)
SPOT_PEAK = 400


def add_spot(image, y, x, amplitude):
    profile = np.outer(SPOT, SPOT) * amplitude // SPOT_PEAK
    for dy in range(7):
        for dx in range(7):
            row = y + dy - 3
            column = x + dx - 3
            if 0 <= row < image.shape[0] and 0 <= column < image.shape[1]:
                image[row, column] += profile[dy, dx]


def sequencer_image(seed, spots=160):
    """Dark background with read noise and blurred clusters."""
    rng = np.random.RandomState(seed)
    image = 48 + rng.randint(0, 32, size=(256, 128)).astype(np.int64)
    rows = rng.randint(0, 256, size=spots)
    columns = rng.randint(0, 128, size=spots)
    amplitudes = rng.randint(300, 3400, size=spots)
    for y, x, amplitude in zip(rows, columns, amplitudes):
        add_spot(image, int(y), int(x), int(amplitude))
    return np.minimum(image, 4095)


def add_peaks(image, places, amplitude):
    peaks = np.zeros_like(image)
    for y, x in places:
        add_spot(peaks, y, x, amplitude)
    return np.minimum(np.maximum(image, peaks), 4095)


def kernel_image(seed):
    image = sequencer_image(seed, spots=120)

    # single saturated pixels in s0, s2, s3, s5 and s6
    for y, x in [(20, 30), (40, 10), (90, 20), (100, 50), (80, 100), (150, 90), (220, 40)]:
        image[y, x] = 4095

    # clipped bright clusters in s0, s2 and s7
    return add_peaks(image, [(50, 45), (70, 5), (240, 120)], 12000)


def edge_image(seed):
    image = sequencer_image(seed, spots=100)
    columns = np.arange(128)
    rows = np.arange(256)

    # south edge, stripes along the edge
    image[0:6] = np.where(rows[0:6, None] % 2 == 0, 4000, 150)

    # north edge, stripes across the edge
    image[250:256] = np.where(columns[None, :] % 2 == 0, 3800, 80)

    # west edge, one-pixel checkerboard
    image[:, 0:8] = np.where((rows[:, None] + columns[None, 0:8]) % 2 == 0, 3000, 100)

    # east edge, two-pixel checkerboard
    image[:, 120:128] = np.where((rows[:, None] // 2 + columns[None, 120:128] // 2) % 2 == 0, 3500, 60)

    # steps across the subtile borders
    image[:, 60:64] = 3900
    image[:, 64:68] = 30
    for border in (64, 128, 192):
        image[border - 3 : border] = 200
        image[border : border + 3] = 3700

    # checkerboards on the subtile corners
    for border in (64, 128, 192):
        block = np.s_[border - 6 : border + 6, 58:70]
        image[block] = np.where((rows[border - 6 : border + 6, None] + columns[None, 58:70]) % 2 == 0, 4095, 0)

    # bright tile corners
    for y, x in [(0, 0), (0, 127), (255, 0), (255, 127)]:
        image[y, x] = 4095
    return image


# ---------------------------------------------------------------- streams
def good_tile(kernels, image):
    beats = ingest_beats(kernels, image)
    return [(beat, index == len(beats) - 1) for index, beat in enumerate(beats)]


class Case:
    def __init__(self, name, content, covers):
        self.name = name
        self.content = content
        self.covers = covers
        self.stream = []
        self.tiles = 0
        self.outputs = []
        self.iterations = []

    def send(self, beats):
        self.stream += beats
        self.tiles += 1

    def expect(self, kernels, image, iterations):
        self.outputs.append(run_tile(kernels, image, iterations, TAPS))
        self.iterations.append(iterations)

    def tile(self, kernels, image, iterations):
        self.send(good_tile(kernels, image))
        self.expect(kernels, image, iterations)


def build_cases():
    cases = []

    case = Case("workload", "sequencer tiles", "sustained run, throughput, activity")
    case.tile(gaussian_set(0), sequencer_image(11), 4)
    case.tile(gaussian_set(3), sequencer_image(12), 4)
    cases.append(case)

    case = Case("stalls", "sequencer tile", "ingest and egress stalls")
    case.tile(gaussian_set(1), sequencer_image(21), 2)
    cases.append(case)

    case = Case("kernels", "extreme kernels, saturated points (2.2)",
                "saturation, zero divisor, asymmetry")
    kernels = [ALL_FULL, ALL_ZERO, SUM_129, ASYMMETRIC] + gaussian_set(4)[4:]
    case.tile(kernels, kernel_image(31), 2)
    cases.append(case)

    case = Case("edges", "stripes, checkerboards, bright corners",
                "mirror at tile edges, halo exchange")
    case.tile(gaussian_set(7), edge_image(41), 3)
    cases.append(case)

    case = Case("iters1", "sequencer tile", "single iteration, no halo exchange")
    case.tile(gaussian_set(2), sequencer_image(51), 1)
    cases.append(case)

    # The four full-scale clusters reach an estimate of 65,535 by iteration 14.
    case = Case("iters16", "sequencer tile, four full-scale clusters",
                "largest iteration count, estimate saturation")
    image = add_peaks(sequencer_image(61), [(30, 30), (100, 90), (160, 20), (220, 100)], 4095)
    case.tile(gaussian_set(5), image, 16)
    cases.append(case)

    case = Case("short", "sequencer tiles", "reset during a tile")
    case.tile(gaussian_set(6), sequencer_image(71), 1)
    case.tile(gaussian_set(1), sequencer_image(72), 1)
    cases.append(case)

    case = Case("framing", "bad in_last, junk beats (2.1)",
                "framing errors, beat dropping")
    abandoned = good_tile(gaussian_set(0), sequencer_image(81))[:2048]
    case.send([(beat, index == 2047) for index, (beat, _) in enumerate(abandoned)])
    case.tile(gaussian_set(2), sequencer_image(82), 1)
    image = sequencer_image(83)
    case.send([(beat, False) for beat, _ in good_tile(gaussian_set(4), image)])
    case.expect(gaussian_set(4), image, 1)
    rng = np.random.RandomState(84)
    junk = [int.from_bytes(rng.bytes(12), "little") for _ in range(5)]
    case.stream += [(beat, index == 4) for index, beat in enumerate(junk)]
    case.tile(gaussian_set(6), sequencer_image(85), 1)
    cases.append(case)

    case = Case("count", "sequencer tiles", "count change between tiles")
    case.tile(gaussian_set(3), sequencer_image(91), 2)
    case.tile(gaussian_set(5), sequencer_image(92), 3)
    cases.append(case)

    return cases


# ---------------------------------------------------------------- files
def simple_table(header, rows):
    widths = [max(len(str(line[i])) for line in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for line in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


README = """\
=======================
Deconvolver bench cases
=======================

.. ------------------------------------------------------------------------
.. README.rst   Bench cases written by the reference model
.. ------------------------------------------------------------------------

The files in this folder are generated by ``tests/gen_cases.py`` from the
reference model, with fixed seeds, and are committed. Running
``python3 tests/gen_cases.py`` regenerates them, and the model's tests check
that the committed files match. Every case runs at ``KERNEL_TAPS`` = 7.

1. Files
========

The following table describes the files.

=================  ==========================================================
file               contents
=================  ==========================================================
``NAME.in.hex``    ingest beats, one a line, 25 hex digits: bit 96 is
                   ``in_last``, bits 95:0 are ``in_data``
``NAME.out.hex``   expected egress beats, one a line, 32 hex digits
                   (``out_data``), every expected tile in order
``manifest.txt``   one line a case: name, expected tiles, then the
                   iteration count of each expected tile
=================  ==========================================================

Images are a dark background (48 to 79) with read noise and blurred
clusters. Kernels are Gaussian-like with sums of 128 or 129 and differ
between subtiles, except where the table says otherwise.

2. Cases
========

The following table lists the cases. The tile count is that of the tiles
sent on ingest, and the iteration count is given for each tile that leaves
on egress.

{table}

2.1 Framing
-----------

Tile A carries ``in_last`` on beat 2,048, so only those beats are in the
file and A is abandoned. Tile B is good. Tile C has ``in_last`` low on beat
4,104 and is processed. Five junk beats follow, the last with ``in_last``
high, and are dropped. Tile D is good. The expected output is B, C and D.

2.2 Kernels
-----------

Subtile s0 has an all-255 kernel, s1 an all-zero kernel, s2 a kernel that
sums to 129 and s3 a kernel whose tap 6 differs from tap 0. Subtiles s4 to
s7 have Gaussian-like kernels. Single pixels at 4,095 sit in s0, s2, s3, s5
and s6, and clipped bright clusters in s0, s2 and s7.
"""


def write_cases(folder):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    cases = build_cases()

    for case in cases:
        with open(folder / f"{case.name}.in.hex", "w") as handle:
            for beat, last in case.stream:
                handle.write(f"{(int(last) << 96) | beat:025x}\n")
        with open(folder / f"{case.name}.out.hex", "w") as handle:
            for estimate in case.outputs:
                for beat in egress_beats(estimate):
                    handle.write(f"{beat:032x}\n")

    with open(folder / "manifest.txt", "w") as handle:
        for case in cases:
            counts = " ".join(str(n) for n in case.iterations)
            handle.write(f"{case.name} {len(case.outputs)} {counts}\n")

    rows = []
    for case in cases:
        iterations = ", ".join(str(n) for n in case.iterations)
        rows.append([case.name, case.tiles, iterations, case.content, case.covers])
    table = simple_table(["case", "tiles", "iterations", "content", "covers"], rows)
    (folder / "README.rst").write_text(README.format(table=table))
    return cases


def main():
    parser = argparse.ArgumentParser(description="Write the bench case files.")
    parser.add_argument("folder", nargs="?", default=str(CASE_DIR))
    arguments = parser.parse_args()
    write_cases(arguments.folder)


if __name__ == "__main__":
    main()
