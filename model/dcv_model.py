# ============================================================================
# dcv_model.py   Bit-exact reference model of the deconvolver
# ============================================================================
"""Bit-exact Richardson-Lucy model of dcv_top and dcv_part.

Tile arrays are numpy arrays of 256 rows (y) by 128 columns (x). Kernels
are given as tap lists or as 96-bit kernel beats.

    mirror_index(i, size)        index after mirroring about the pixel edge
    kernel_taps(beat_taps, taps) (taps used, asymmetric flag)
    iterate(estimate, observed, kernels, taps)
    run_tile(kernel_beats, image, iterations, taps)
    ingest_beats(kernel_beats, image)       4,104 beats of 96 bits
    egress_beats(estimate)                  4,096 beats of 128 bits
    parse_ingest(beats, taps), parse_egress(beats)
    partition_frame(array, pos_row, pos_col, taps)
    iterate_partition(est_frame, obs_frame, taps_list, pos_row, pos_col, taps)
"""

import numpy as np

# ---------------------------------------------------------------- sizes
TILE_WIDTH = 128
TILE_HEIGHT = 256
CORE_SIZE = 64
LANES = 8
ROW_WORDS = 10
FRAME_COLUMNS = LANES * ROW_WORDS
KERNEL_BEATS = 8
PIXEL_BEATS = TILE_WIDTH * TILE_HEIGHT // LANES
TILE_BEATS = KERNEL_BEATS + PIXEL_BEATS
PARTITIONS = 8

PIXEL_MAX = (1 << 12) - 1
ESTIMATE_MAX = (1 << 16) - 1
PASS_MAX = (1 << 20) - 1
RATIO_MAX = (1 << 16) - 1
ONE_Q14 = 1 << 14


def radius(taps):
    if taps % 2 == 0 or not 5 <= taps <= 9:
        raise ValueError(f"kernel taps must be odd, 5 to 9: {taps}")
    return (taps - 1) // 2


def frame_rows(taps):
    return CORE_SIZE + 4 * radius(taps)


# ---------------------------------------------------------------- mirror rule
def mirror_index(i, size):
    if i < 0:
        i = -1 - i
    elif i >= size:
        i = 2 * size - 1 - i
    if not 0 <= i < size:
        raise ValueError("index lies beyond one mirror")
    return i


def _mirrored(array, row_indices, column_indices):
    rows = [mirror_index(y, array.shape[0]) for y in row_indices]
    columns = [mirror_index(x, array.shape[1]) for x in column_indices]
    return array[np.ix_(rows, columns)]


# ---------------------------------------------------------------- kernels
def _beat_taps(item, taps):
    if isinstance(item, (int, np.integer)):
        return [(int(item) >> (8 * i)) & 0xFF for i in range(taps)]
    values = [int(v) for v in item]
    if len(values) < taps:
        raise ValueError(f"kernel has {len(values)} taps, {taps} needed")
    return values[:taps]


def kernel_taps(beat_taps, taps=7):
    """Taps 0 to R are kept and mirrored; the flag tells of an asymmetry."""
    r = radius(taps)
    given = _beat_taps(beat_taps, taps)
    if any(not 0 <= v <= 255 for v in given):
        raise ValueError("kernel taps are 8-bit unsigned")
    kept = given[: r + 1] + given[:r][::-1]
    return kept, kept != given


def kernel_beat(tap_list):
    beat = 0
    for i, value in enumerate(tap_list):
        beat |= (int(value) & 0xFF) << (8 * i)
    return beat


# ---------------------------------------------------------------- arithmetic
def _narrow(total, limit):
    return np.minimum(limit, (total + 64) >> 7)


def _vertical(array, kernel):
    span = len(kernel) - 1
    rows = array.shape[0] - span
    total = np.zeros((rows, array.shape[1]), dtype=np.int64)
    for i, tap in enumerate(kernel):
        if tap:
            total += tap * array[i : i + rows]
    return total


def _horizontal(array, kernel):
    span = len(kernel) - 1
    columns = array.shape[1] - span
    total = np.zeros((array.shape[0], columns), dtype=np.int64)
    for j, tap in enumerate(kernel):
        if tap:
            total += tap * array[:, j : j + columns]
    return total


def ratio(observed, convolution):
    o = np.asarray(observed, dtype=np.int64)
    c = np.asarray(convolution, dtype=np.int64)
    safe = np.where(c == 0, 1, c)
    quotient = np.minimum(RATIO_MAX, ((o << 16) + (safe >> 1)) // safe)
    return np.where(c == 0, RATIO_MAX, quotient)


def convolve(array, kernel):
    """Both passes of the convolver; the result is R smaller on each side."""
    v = _narrow(_vertical(array, kernel), PASS_MAX)
    return _narrow(_horizontal(v, kernel), PASS_MAX)


def correlate(ratios, kernel):
    """Both passes of the correlator; the result is R smaller on each side."""
    w = _narrow(_vertical(ratios, kernel), PASS_MAX)
    return _narrow(_horizontal(w, kernel), RATIO_MAX)


def update(estimate, correlation):
    return np.minimum(ESTIMATE_MAX, (estimate * correlation + (1 << 13)) >> 14)


# ---------------------------------------------------------------- whole tile
def _tile_array(array, name):
    out = np.asarray(array, dtype=np.int64)
    if out.shape != (TILE_HEIGHT, TILE_WIDTH):
        raise ValueError(f"{name} must be {TILE_HEIGHT}x{TILE_WIDTH}, not {out.shape}")
    return out


def iterate(estimate, observed, kernels, taps=7):
    """One iteration of the tile, each subtile with its own kernel."""
    r = radius(taps)
    h = 2 * r
    e = _tile_array(estimate, "estimate")
    o = _tile_array(observed, "observed")
    if len(kernels) != PARTITIONS:
        raise ValueError("one kernel for each of the eight subtiles")

    rows = range(-h, TILE_HEIGHT + h)
    columns = range(-h, TILE_WIDTH + h)
    e_ext = _mirrored(e, rows, columns)
    o_ext = _mirrored(o, rows, columns)

    new = np.empty_like(e)
    for p in range(PARTITIONS):
        kernel, _ = kernel_taps(kernels[p], taps)
        y0 = CORE_SIZE * (p // 2)
        x0 = CORE_SIZE * (p % 2)
        block = np.s_[y0 : y0 + CORE_SIZE + 2 * h, x0 : x0 + CORE_SIZE + 2 * h]
        e_block = e_ext[block]
        o_block = o_ext[block]

        # convolution and ratio over the core plus R
        c = convolve(e_block, kernel)
        q = ratio(o_block[r:-r, r:-r], c)

        # correlation and update over the core
        g = correlate(q, kernel)
        new[y0 : y0 + CORE_SIZE, x0 : x0 + CORE_SIZE] = update(e_block[h:-h, h:-h], g)
    return new


def run_tile(kernel_beats, image, iterations, taps=7):
    o = _tile_array(image, "image")
    kernels = [kernel_taps(item, taps)[0] for item in kernel_beats]
    e = 4 * o
    for _ in range(iterations):
        e = iterate(e, o, kernels, taps)
    return e


# ---------------------------------------------------------------- ports
def ingest_beats(kernel_beats, image):
    o = _tile_array(image, "image")
    if len(kernel_beats) != KERNEL_BEATS:
        raise ValueError("eight kernel beats")
    if o.min() < 0 or o.max() > PIXEL_MAX:
        raise ValueError("pixels are 12-bit unsigned")
    beats = []
    for item in kernel_beats:
        beats.append(int(item) if isinstance(item, (int, np.integer)) else kernel_beat(item))
    for row in o:
        for word in row.reshape(-1, LANES):
            beat = 0
            for lane, value in enumerate(word):
                beat |= int(value) << (12 * lane)
            beats.append(beat)
    return beats


def parse_ingest(beats, taps=7):
    if len(beats) != TILE_BEATS:
        raise ValueError(f"a tile is {TILE_BEATS} beats")
    kernels = [_beat_taps(beat, taps) for beat in beats[:KERNEL_BEATS]]
    pixels = [(beat >> (12 * lane)) & PIXEL_MAX for beat in beats[KERNEL_BEATS:] for lane in range(LANES)]
    return kernels, np.array(pixels, dtype=np.int64).reshape(TILE_HEIGHT, TILE_WIDTH)


def egress_beats(estimate):
    e = _tile_array(estimate, "estimate")
    if e.min() < 0 or e.max() > ESTIMATE_MAX:
        raise ValueError("estimates are 16-bit unsigned")
    beats = []
    for row in e:
        for word in row.reshape(-1, LANES):
            beat = 0
            for lane, value in enumerate(word):
                beat |= int(value) << (16 * lane)
            beats.append(beat)
    return beats


def parse_egress(beats):
    if len(beats) != PIXEL_BEATS:
        raise ValueError(f"egress is {PIXEL_BEATS} beats a tile")
    pixels = [(beat >> (16 * lane)) & ESTIMATE_MAX for beat in beats for lane in range(LANES)]
    return np.array(pixels, dtype=np.int64).reshape(TILE_HEIGHT, TILE_WIDTH)


# ---------------------------------------------------------------- partition
def partition_frame(array, pos_row, pos_col, taps=7):
    """Frame of one partition, with every position beyond the tile mirrored."""
    h = 2 * radius(taps)
    a = _tile_array(array, "array")
    rows = range(CORE_SIZE * pos_row - h, CORE_SIZE * pos_row - h + frame_rows(taps))
    columns = range(CORE_SIZE * pos_col - LANES, CORE_SIZE * pos_col - LANES + FRAME_COLUMNS)
    return _mirrored(a, rows, columns)


def _stream_view(frame, pos_row, pos_col, h):
    """The frame as the stream reads it at the south, west and east edges."""
    view = np.array(frame, dtype=np.int64)
    if pos_row == 0:
        view[:h] = view[2 * h - 1 : h - 1 : -1]
    if pos_col == 0:
        view[:, 0:LANES] = view[:, 2 * LANES - 1 : LANES - 1 : -1]
    else:
        last = FRAME_COLUMNS - LANES
        view[:, last:] = view[:, last - 1 : last - LANES - 1 : -1]
    return view


def iterate_partition(est_frame, obs_frame, taps_list, pos_row, pos_col, taps=7):
    """New 64x64 core of one partition, computed from its frame alone."""
    r = radius(taps)
    h = 2 * r
    shape = (frame_rows(taps), FRAME_COLUMNS)
    for name, frame in (("estimate", est_frame), ("observed", obs_frame)):
        if np.shape(frame) != shape:
            raise ValueError(f"{name} frame must be {shape}, not {np.shape(frame)}")
    if not (0 <= pos_row <= 3 and pos_col in (0, 1)):
        raise ValueError("position out of range")

    taps_list = [int(v) for v in taps_list]
    if len(taps_list) == r + 1:
        taps_list = taps_list + taps_list[:r][::-1]
    kernel, _ = kernel_taps(taps_list, taps)

    e = _stream_view(est_frame, pos_row, pos_col, h)
    o = _stream_view(obs_frame, pos_row, pos_col, h)

    # The rows above the north tile edge are rewritten before the stream
    # would reach them, so the convolver folds its own line buffer instead.
    # Those rows are never read, so their contents do not matter here.
    top = CORE_SIZE + h
    if pos_row == 3:
        e[top:] = e[top - 1 : top - 1 - h : -1]

    # columns x = -H to 63+H
    left = LANES - h
    e = e[:, left : left + CORE_SIZE + 2 * h]
    o = o[:, left : left + CORE_SIZE + 2 * h]

    # convolution and ratio, frame rows H-R to 63+H+R
    c = convolve(e, kernel)
    q = ratio(o[r:-r, r:-r], c)
    if pos_row == 3:
        q[CORE_SIZE + r :] = q[CORE_SIZE + r - 1 : CORE_SIZE - 1 : -1]

    # correlation and update of the core
    g = correlate(q, kernel)
    return update(e[h:-h, h:-h], g)
