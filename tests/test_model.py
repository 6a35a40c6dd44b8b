# ============================================================================
# test_model.py   Tests of the reference model and case files
# ============================================================================

import re
from pathlib import Path

import numpy as np
import pytest

import gen_cases
from model import (
    egress_beats,
    ingest_beats,
    iterate,
    iterate_partition,
    kernel_beat,
    kernel_taps,
    mirror_index,
    parse_egress,
    parse_ingest,
    partition_frame,
    run_tile,
)
from model import dcv_model

REPO = Path(__file__).resolve().parent.parent
CASES = REPO / "tests" / "cases"
TAP_COUNTS = (5, 7, 9)
POSITIONS = [(row, column) for row in range(4) for column in range(2)]


# ---------------------------------------------------------------- helpers
def symmetric_kernels(taps, seed):
    """Eight kernels with sums near 128, one for each subtile."""
    r = (taps - 1) // 2
    rng = np.random.RandomState(seed)
    kernels = []
    for _ in range(8):
        side = [int(v) for v in rng.randint(0, 64 // r, size=r)]
        centre = 128 - 2 * sum(side)
        kernels.append(side + [centre] + side[::-1])
    return kernels


def delta_kernel(taps):
    kernel = [0] * taps
    kernel[(taps - 1) // 2] = 128
    return kernel


def flat(value):
    return np.full((256, 128), value, dtype=np.int64)


def sample_image(seed):
    image = gen_cases.sequencer_image(seed)
    image[200:220, 10:40] = 0
    return image


def reference_iteration(estimate, observed, kernel, taps):
    """The arithmetic written out over the whole tile, with one kernel."""
    r = (taps - 1) // 2
    k = np.array(kernel, dtype=np.int64)

    def smear(array, axis):
        width = [(r, r) if a == axis else (0, 0) for a in range(2)]
        padded = np.pad(array, width, mode="symmetric")
        return np.apply_along_axis(lambda line: np.convolve(line, k, mode="valid"), axis, padded)

    raw = {}
    e = np.asarray(estimate, dtype=np.int64)
    o = np.asarray(observed, dtype=np.int64)

    raw["v"] = (smear(e, 0) + 64) // 128
    v = np.minimum(raw["v"], 2**20 - 1)
    raw["c"] = (smear(v, 1) + 64) // 128
    c = np.minimum(raw["c"], 2**20 - 1)

    divisor = np.maximum(c, 1)
    raw["r"] = np.where(c == 0, 2**16 - 1, (o * 2**16 + divisor // 2) // divisor)
    q = np.minimum(raw["r"], 2**16 - 1)

    raw["w"] = (smear(q, 0) + 64) // 128
    w = np.minimum(raw["w"], 2**20 - 1)
    raw["g"] = (smear(w, 1) + 64) // 128
    g = np.minimum(raw["g"], 2**16 - 1)

    raw["e"] = (e * g + 2**13) // 2**14
    return np.minimum(raw["e"], 2**16 - 1), raw


# ---------------------------------------------------------------- mirror rule
def test_mirror_index():
    assert mirror_index(-1, 128) == 0
    for k in range(1, 9):
        assert mirror_index(-k, 128) == k - 1
        assert mirror_index(127 + k, 128) == 128 - k
        assert mirror_index(255 + k, 256) == 256 - k
    assert [mirror_index(i, 128) for i in range(128)] == list(range(128))
    with pytest.raises(ValueError):
        mirror_index(-129, 128)


@pytest.mark.parametrize("taps", TAP_COUNTS)
def test_mirror_frame(taps):
    h = taps - 1
    tile = np.arange(256 * 128, dtype=np.int64).reshape(256, 128)
    south_west = partition_frame(tile, 0, 0, taps)
    north_east = partition_frame(tile, 3, 1, taps)
    assert south_west.shape == (64 + 2 * h, 80)

    # x = -k takes k-1, and likewise at the other three edges
    for k in range(1, h + 1):
        assert south_west[h, 8 - k] == tile[0, k - 1]
        assert south_west[h - k, 8] == tile[k - 1, 0]
        assert north_east[63 + h + k, 8] == tile[256 - k, 64]
        assert north_east[h, 71 + k] == tile[192, 128 - k]

    # each mirrored word is one source word, lanes reversed
    assert np.array_equal(south_west[:, 0:8], south_west[:, 8:16][:, ::-1])
    assert np.array_equal(north_east[:, 72:80], north_east[:, 64:72][:, ::-1])
    for x_range, word in ((range(-h, 0), 0), (range(128, 128 + h), 15)):
        sources = [mirror_index(x, 128) for x in x_range]
        assert {x // 8 for x in sources} == {word}
        assert all(x % 8 == 7 - (edge % 8) for x, edge in zip(sources, x_range))

    # mirrored rows at the south and north tile edges
    for fr in range(h):
        assert np.array_equal(south_west[fr], south_west[2 * h - 1 - fr])
        assert np.array_equal(north_east[64 + h + fr], north_east[63 + h - fr])


# ---------------------------------------------------------------- special kernels
@pytest.mark.parametrize("taps", TAP_COUNTS)
def test_delta_kernel_keeps_estimate(taps):
    image = sample_image(3)
    estimate = run_tile([delta_kernel(taps)] * 8, image, 3, taps)
    assert np.array_equal(estimate, 4 * image)


def test_zero_divisor():
    quotient = dcv_model.ratio([0, 1, 4095, 4095, 100], [0, 0, 0, 1, 400])
    assert list(quotient) == [65535, 65535, 65535, 65535, 16384]


def test_zero_kernel_clears_estimate():
    image = sample_image(4)
    kernels = gen_cases.gaussian_set(0)
    kernels[1] = [0] * 7
    estimate = iterate(4 * image, image, kernels)
    assert not estimate[0:64, 64:128].any()
    assert estimate[0:64, 0:64].all()
    assert not iterate(4 * image, image, [[0] * 7] * 8).any()


def test_full_kernel_saturates():
    # Flat tile, so every stage is one value throughout.
    kernel = [255] * 7
    estimate = iterate(flat(16380), flat(4095), [kernel] * 8)
    _, raw = reference_iteration(flat(16380), flat(4095), kernel, 7)
    assert raw["c"][100, 50] == 3185444
    assert raw["r"][100, 50] == 256
    assert raw["g"][100, 50] == 49785
    assert np.all(estimate == 49773)

    kernel = [255] * 9
    estimate = iterate(flat(65535), flat(4095), [kernel] * 8, taps=9)
    _, raw = reference_iteration(flat(65535), flat(4095), kernel, 9)
    assert raw["v"][0, 0] == 1175022
    assert raw["g"][0, 0] == 82297
    assert raw["e"][0, 0] == 262136
    assert np.all(estimate == 65535)

    # A lone bright column on a dim image keeps the later stages below their
    # limits, so a wrapped vertical pass would show in the result.
    start = flat(0)
    start[:, 40] = 65535
    estimate = iterate(start, flat(500), [kernel] * 8, taps=9)
    expected, raw = reference_iteration(start, flat(500), kernel, 9)
    assert raw["v"][100, 40] == 1175022
    assert raw["g"][100, 40] == 9969
    assert estimate[100, 40] == 39875
    assert np.array_equal(estimate, expected)


def test_correlator_vertical_pass_saturates():
    # 2295 x 58500 / 128 lies just above the 20-bit limit.
    ratios = np.zeros((9, 9), dtype=np.int64)
    ratios[:, 4] = 58500
    g = dcv_model.correlate(ratios, [255] * 9)
    assert g.shape == (1, 1)
    assert g[0, 0] == 65535


def test_sum_129_kernel_saturates():
    kernel = gen_cases.SUM_129
    assert sum(kernel) == 129
    estimate = iterate(flat(2000), flat(4095), [kernel] * 8)
    _, raw = reference_iteration(flat(2000), flat(4095), kernel, 7)
    assert raw["r"][255, 127] == 132072
    assert raw["g"][255, 127] == 66563
    assert np.all(estimate == 8000)


def test_estimate_saturates():
    start = flat(4000)
    start[130, 40] = 65535
    kernel = gen_cases.SUM_129
    estimate = iterate(start, flat(4095), [kernel] * 8)
    expected, raw = reference_iteration(start, flat(4095), kernel, 7)
    assert raw["e"][130, 40] > 65535
    assert estimate[130, 40] == 65535
    assert estimate[10, 10] == 16000
    assert np.array_equal(estimate, expected)


# ---------------------------------------------------------------- kernel taps
def test_asymmetric_kernel():
    kept, asymmetric = kernel_taps(gen_cases.ASYMMETRIC)
    assert kept == [4, 14, 30, 40, 30, 14, 4]
    assert asymmetric
    assert kernel_taps([9, 2, 3, 4, 3, 7, 9]) == ([9, 2, 3, 4, 3, 2, 9], True)
    assert kernel_taps(gen_cases.GAUSSIAN[3]) == (gen_cases.GAUSSIAN[3], False)
    assert kernel_taps([1, 2, 3, 2, 9], taps=5) == ([1, 2, 3, 2, 1], True)
    assert kernel_taps([1, 2, 3, 4, 5, 4, 3, 2, 0], taps=9) == ([1, 2, 3, 4, 5, 4, 3, 2, 1], True)

    # bytes above tap T-1 of a beat are ignored
    beat = kernel_beat(gen_cases.GAUSSIAN[3]) | (0xFFFFFFFF << 64)
    assert kernel_taps(beat) == (gen_cases.GAUSSIAN[3], False)

    image = sample_image(5)
    kernels = gen_cases.gaussian_set(2)
    kernels[3] = gen_cases.ASYMMETRIC
    symmetric = list(kernels)
    symmetric[3] = kept
    assert np.array_equal(iterate(4 * image, image, kernels), iterate(4 * image, image, symmetric))


# ---------------------------------------------------------------- decomposition
def estimates(image, seed):
    rng = np.random.RandomState(seed)
    natural = 4 * image + rng.randint(-40, 40, size=image.shape)
    natural = np.clip(natural, 0, 65535)
    natural[10:30, 100:120] = 0
    extreme = rng.randint(0, 65536, size=image.shape)
    return {"natural": natural, "extreme": extreme}


def never_read(frame, pos_row, pos_col, taps, rng):
    """A copy of the frame with every word the stream never reads scrambled."""
    h = taps - 1
    out = np.array(frame)
    junk = rng.randint(0, 65536, size=out.shape)
    mask = np.zeros(out.shape, dtype=bool)
    mask[:, : 8 - h] = True
    mask[:, 72 + h :] = True
    if pos_row == 0:
        mask[:h] = True
    if pos_row == 3:
        mask[64 + h :] = True
    if pos_col == 0:
        mask[:, 0:8] = True
    else:
        mask[:, 72:80] = True
    out[mask] = junk[mask]
    return out


@pytest.mark.parametrize("taps", TAP_COUNTS)
@pytest.mark.parametrize("kind", ["natural", "extreme"])
def test_partition_matches_tile(taps, kind):
    image = sample_image(6)
    estimate = estimates(image, 7)[kind]
    kernels = symmetric_kernels(taps, 8)
    tile = iterate(estimate, image, kernels, taps)
    rng = np.random.RandomState(9)

    for pos_row, pos_col in POSITIONS:
        p = 2 * pos_row + pos_col
        core = tile[64 * pos_row : 64 * pos_row + 64, 64 * pos_col : 64 * pos_col + 64]
        est_frame = partition_frame(estimate, pos_row, pos_col, taps)
        obs_frame = partition_frame(image, pos_row, pos_col, taps)

        mirrored = iterate_partition(est_frame, obs_frame, kernels[p], pos_row, pos_col, taps)
        assert np.array_equal(mirrored, core), (pos_row, pos_col)

        # only the unique taps, as the load bus carries them
        unique = kernels[p][: (taps + 1) // 2]
        est_frame = never_read(est_frame, pos_row, pos_col, taps, rng)
        obs_frame = never_read(obs_frame, pos_row, pos_col, taps, rng)
        folded = iterate_partition(est_frame, obs_frame, unique, pos_row, pos_col, taps)
        assert np.array_equal(folded, core), (pos_row, pos_col)


@pytest.mark.parametrize("taps", TAP_COUNTS)
def test_tile_matches_whole_image(taps):
    image = sample_image(10)
    kernel = symmetric_kernels(taps, 11)[0]
    for estimate in estimates(image, 12).values():
        expected, _ = reference_iteration(estimate, image, kernel, taps)
        assert np.array_equal(iterate(estimate, image, [kernel] * 8, taps), expected)


def test_run_tile_matches_whole_image():
    image = sample_image(13)
    kernel = gen_cases.GAUSSIAN[4]
    expected = 4 * image
    for _ in range(4):
        expected, _ = reference_iteration(expected, image, kernel, 7)
    assert np.array_equal(run_tile([kernel_beat(kernel)] * 8, image, 4), expected)


# ---------------------------------------------------------------- beat packing
def test_ingest_round_trip():
    image = sample_image(14)
    kernels = gen_cases.gaussian_set(1)
    kernels[5] = gen_cases.ASYMMETRIC
    beats = ingest_beats(kernels, image)
    assert len(beats) == 4104
    assert all(0 <= beat < 2**96 for beat in beats)
    assert beats[5] & 0xFF == kernels[5][0]
    assert (beats[5] >> 48) & 0xFF == kernels[5][6]
    assert beats[8] & 0xFFF == image[0, 0]
    assert beats[8 + 16 * 3 + 2] >> 84 == image[3, 23]

    parsed_kernels, parsed_image = parse_ingest(beats)
    assert parsed_kernels == kernels
    assert np.array_equal(parsed_image, image)


def test_egress_round_trip():
    estimate = np.random.RandomState(15).randint(0, 65536, size=(256, 128))
    beats = egress_beats(estimate)
    assert len(beats) == 4096
    assert all(0 <= beat < 2**128 for beat in beats)
    assert beats[0] & 0xFFFF == estimate[0, 0]
    assert beats[17] >> 112 == estimate[1, 15]
    assert np.array_equal(parse_egress(beats), estimate)


# ---------------------------------------------------------------- case files
def test_case_taps_match_package():
    package = (REPO / "rtl" / "dcv_pkg.sv").read_text()
    match = re.search(r"KERNEL_TAPS\s*=\s*(\d+)\s*;", package)
    assert match, "KERNEL_TAPS not found in dcv_pkg.sv"
    assert int(match.group(1)) == gen_cases.TAPS


def test_cases_reproduced(tmp_path):
    gen_cases.write_cases(tmp_path)
    generated = sorted(path.name for path in tmp_path.iterdir())
    committed = sorted(path.name for path in CASES.iterdir())
    assert committed == generated
    for name in generated:
        assert (CASES / name).read_bytes() == (tmp_path / name).read_bytes(), name


def test_case_file_format():
    manifest = (CASES / "manifest.txt").read_text().split("\n")
    assert manifest[-1] == ""
    for line in manifest[:-1]:
        name, tiles, *counts = line.split()
        assert len(counts) == int(tiles)
        assert all(1 <= int(n) <= 16 for n in counts)

        inputs = (CASES / f"{name}.in.hex").read_text().split()
        assert all(re.fullmatch(r"[01][0-9a-f]{24}", beat) for beat in inputs)
        outputs = (CASES / f"{name}.out.hex").read_text().split()
        assert len(outputs) == 4096 * int(tiles)
        assert all(re.fullmatch(r"[0-9a-f]{32}", beat) for beat in outputs)
