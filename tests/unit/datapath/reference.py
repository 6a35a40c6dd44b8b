#!/usr/bin/env python3
# ============================================================================
# reference.py   Stimulus and expected results for the datapath benches
# ============================================================================

import argparse
import random
from pathlib import Path

FRAME_COLUMNS = 80
PASS_MAX = (1 << 20) - 1
WORD_MAX = (1 << 16) - 1

# Unique taps 0 to R; the full kernels sum to 129 and 128.
SUM_129_BY_TAPS = {5: [13, 30, 43], 7: [3, 13, 30, 37], 9: [1, 4, 13, 29, 35]}
GAUSSIAN_BY_TAPS = {5: [13, 30, 42], 7: [2, 11, 30, 42], 9: [1, 4, 13, 29, 34]}


def set_kernel_size(taps):
    """Sizes follow KERNEL_TAPS of the package, 7 unless told otherwise."""
    global TAPS, RADIUS, HALO, FRAME_ROWS, FOLD_ROW, SUM_129, GAUSSIAN
    TAPS = taps
    RADIUS = (taps - 1) // 2
    HALO = taps - 1
    FRAME_ROWS = 64 + 2 * HALO
    FOLD_ROW = 64 + HALO
    SUM_129 = SUM_129_BY_TAPS[taps]
    GAUSSIAN = GAUSSIAN_BY_TAPS[taps]


# ---------------------------------------------------------------- arithmetic
def full_kernel(unique):
    return unique[:RADIUS] + [unique[RADIUS]] + unique[:RADIUS][::-1]


def narrow(total, limit):
    return min(limit, (total + 64) >> 7)


def ratio(observed, conv):
    if conv == 0:
        return WORD_MAX
    return min(WORD_MAX, (observed * 65536 + conv // 2) // conv)


def update(estimate, correlation):
    return min(WORD_MAX, (estimate * correlation + (1 << 13)) >> 14)


def pack_taps(unique):
    return sum(tap << (8 * i) for i, tap in enumerate(unique))


# ---------------------------------------------------------------- frames
def folded(frame, north_edge):
    """Rows the unit is expected to see, None where they are don't-care."""
    rows = [list(row) for row in frame]
    if north_edge:
        for j in range(FRAME_ROWS - FOLD_ROW):
            if j < RADIUS:
                rows[FOLD_ROW + j] = list(rows[FOLD_ROW - 1 - j])
            else:
                rows[FOLD_ROW + j] = None
    return rows


def filter_frame(frame, unique, north_edge, limit):
    """Section 6 passes of one frame, keyed by centre (row, column)."""
    kernel = full_kernel(unique)
    rows = folded(frame, north_edge)
    vertical = {}
    for y in range(RADIUS, FRAME_ROWS - RADIUS):
        window = [rows[y + i - RADIUS] for i in range(TAPS)]
        if any(line is None for line in window):
            continue
        for x in range(FRAME_COLUMNS):
            total = sum(kernel[i] * window[i][x] for i in range(TAPS))
            vertical[y, x] = narrow(total, PASS_MAX)
    result = {}
    for (y, x) in vertical:
        if RADIUS <= x < FRAME_COLUMNS - RADIUS:
            total = sum(kernel[j] * vertical[y, x + j - RADIUS] for j in range(TAPS))
            result[y, x] = narrow(total, limit)
    return result


# ---------------------------------------------------------------- cases
def random_unique(rng):
    return [rng.randrange(256) for _ in range(RADIUS + 1)]


def random_frame(rng, maximum):
    return [[rng.randrange(maximum + 1) for _ in range(FRAME_COLUMNS)] for _ in range(FRAME_ROWS)]


def constant_frame(value):
    return [[value] * FRAME_COLUMNS for _ in range(FRAME_ROWS)]


def conv_cases(rng):
    return [
        ("random", random_unique(rng), False, random_frame(rng, WORD_MAX)),
        ("north fold", GAUSSIAN, True, random_frame(rng, WORD_MAX)),
        ("all-255 taps", [255] * (RADIUS + 1), False, constant_frame(WORD_MAX)),
        ("all-255 taps, random", [255] * (RADIUS + 1), True, random_frame(rng, WORD_MAX)),
        ("129/128 sum", SUM_129, False, random_frame(rng, 4 * 4095)),
        ("zero taps", [0] * (RADIUS + 1), False, random_frame(rng, WORD_MAX)),
        ("random, north fold", random_unique(rng), True, random_frame(rng, WORD_MAX)),
    ]


def corr_cases(rng):
    return [
        ("random", random_unique(rng), False, random_frame(rng, WORD_MAX), random_frame(rng, WORD_MAX)),
        ("north fold", GAUSSIAN, True, random_frame(rng, WORD_MAX), random_frame(rng, WORD_MAX)),
        ("all-255 taps", [255] * (RADIUS + 1), False, random_frame(rng, WORD_MAX), random_frame(rng, WORD_MAX)),
        ("129/128 sum, full ratio", SUM_129, True, constant_frame(WORD_MAX), random_frame(rng, WORD_MAX)),
        ("129/128 sum, unit ratio", SUM_129, False,
         [[rng.randrange(16000, 17000) for _ in range(FRAME_COLUMNS)] for _ in range(FRAME_ROWS)],
         random_frame(rng, WORD_MAX)),
    ]


def divider_vectors(rng, count):
    vectors = []
    for observed in (0, 1, 4095):
        for conv in (0, 1, 2, 3, PASS_MAX, PASS_MAX - 1, 1 << 19, 4095, 4096, 16380):
            vectors.append((observed, conv))
    for _ in range(200):
        observed = rng.randrange(4096)
        boundary = (observed * 65536) // WORD_MAX
        for conv in range(max(0, boundary - 2), boundary + 3):
            vectors.append((observed, conv))
    while len(vectors) < count:
        observed = rng.randrange(4096)
        shape = rng.randrange(4)
        if shape == 0:
            conv = rng.randrange(1 << 20)
        elif shape == 1:
            conv = rng.randrange(1, 64)
        else:
            conv = max(0, observed * 4 + rng.randrange(-4096, 4096))
        vectors.append((observed, conv))
    return vectors


# ---------------------------------------------------------------- output
def write_hex(path, values, digits):
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


def write_conv(folder, rng):
    cases = conv_cases(rng)
    header, pixels, expected = [], [], []
    for _, unique, north_edge, frame in cases:
        header.append((int(north_edge) << (8 * (RADIUS + 1))) | pack_taps(unique))
        result = filter_frame(frame, unique, north_edge, PASS_MAX)
        for row in range(FRAME_ROWS):
            for col in range(FRAME_COLUMNS):
                pixels.append(frame[row][col])
                centre = (row - RADIUS, col - RADIUS)
                expected.append((1 << 20) | result[centre] if centre in result else 0)
    write_hex(folder / "conv_header.hex", header, 2 * RADIUS + 3)
    write_hex(folder / "conv_pixel.hex", pixels, 4)
    write_hex(folder / "conv_expect.hex", expected, 6)
    return [name for name, *_ in cases]


def write_corr(folder, rng):
    cases = corr_cases(rng)
    header, ratios, estimates, expected = [], [], [], []
    for _, unique, north_edge, ratio_frame, estimate_frame in cases:
        header.append((int(north_edge) << (8 * (RADIUS + 1))) | pack_taps(unique))
        correlation = filter_frame(ratio_frame, unique, north_edge, WORD_MAX)
        # Ratio row r arrives tagged r, and the stream runs over the tags the
        # convolver gives: frame row and column minus RADIUS.
        for row in range(FRAME_ROWS):
            for col in range(FRAME_COLUMNS):
                tag = (row - RADIUS, col - RADIUS)
                centre = (tag[0] - RADIUS, tag[1] - RADIUS)
                ratios.append(ratio_frame[tag[0]][tag[1]] if min(tag) >= 0 else rng.randrange(WORD_MAX + 1))
                if min(centre) >= 0:
                    old = estimate_frame[centre[0]][centre[1]]
                else:
                    old = rng.randrange(WORD_MAX + 1)
                estimates.append(old)
                valid = centre in correlation and HALO <= centre[0] < 64 + HALO and HALO <= centre[1] < FRAME_COLUMNS - HALO
                expected.append((1 << 16) | update(old, correlation[centre]) if valid else 0)
    write_hex(folder / "corr_header.hex", header, 2 * RADIUS + 3)
    write_hex(folder / "corr_ratio.hex", ratios, 4)
    write_hex(folder / "corr_estimate.hex", estimates, 4)
    write_hex(folder / "corr_expect.hex", expected, 5)
    return [name for name, *_ in cases]


def write_divider(folder, rng, count):
    vectors = divider_vectors(rng, count)
    write_hex(folder / "divider_stim.hex", [(observed << 20) | conv for observed, conv in vectors], 8)
    write_hex(folder / "divider_expect.hex", [ratio(observed, conv) for observed, conv in vectors], 4)
    return len(vectors)


def main():
    parser = argparse.ArgumentParser(description="Writes the datapath bench data into FOLDER.")
    parser.add_argument("folder", type=Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--taps", type=int, default=7, choices=sorted(SUM_129_BY_TAPS))
    parser.add_argument("--divider-vectors", type=int, default=20000)
    args = parser.parse_args()

    set_kernel_size(args.taps)
    args.folder.mkdir(parents=True, exist_ok=True)
    rng = random.Random(args.seed)
    conv_names = write_conv(args.folder, rng)
    corr_names = write_corr(args.folder, rng)
    vectors = write_divider(args.folder, rng, args.divider_vectors)

    counts = [len(conv_names), len(corr_names), vectors]
    write_hex(args.folder / "counts.hex", counts, 8)
    print(f"conv cases: {'; '.join(conv_names)}")
    print(f"correlator cases: {'; '.join(corr_names)}")
    print(f"divider vectors: {vectors}")


if __name__ == "__main__":
    main()
