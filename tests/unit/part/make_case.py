#!/usr/bin/env python3
# ============================================================================
# make_case.py   Stimulus and expected egress for the partition testbench
# ============================================================================
"""Writes one tile case as hex files for tb_part.sv.

    make_case.py --case random --out build/unit-part/random --iterations 2
"""

import argparse
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model import dcv_model  # noqa: E402

TAPS = 7
RADIUS = (TAPS - 1) // 2


# ---------------------------------------------------------------- kernels
def full_kernel(unique):
    return list(unique) + list(unique[:RADIUS])[::-1]


def random_unique(rng, total=128):
    weights = rng.random(RADIUS + 1) + 0.05
    weights = weights / (2 * weights[:RADIUS].sum() + weights[RADIUS])
    unique = [int(round(w * total)) for w in weights]
    return [min(255, max(0, v)) for v in unique]


def case_kernels(name, rng):
    kernels = [random_unique(rng) for _ in range(8)]
    if name == "edges":
        kernels[0] = [255] * (RADIUS + 1)
        kernels[1] = [0] * (RADIUS + 1)
        kernels[2] = [0] * RADIUS + [129]
        kernels[5] = [1, 2, 20, 83]
        kernels[7] = [0, 0, 0, 128]
    return kernels


# ---------------------------------------------------------------- images
def case_image(name, rng):
    if name == "random":
        return rng.integers(0, 4096, size=(256, 128), dtype=np.int64)
    image = np.full((256, 128), 300, dtype=np.int64)
    image[:, 60:70] = 4000
    image[120:136, :] = 3500
    image[0:3, :] = 4095
    image[-3:, :] = 0
    image[:, 0:2] = 4095
    image[:, -2:] = 1
    image[200, 100] = 4095
    image[10, 5] = 4095
    image[250, 125] = 4095
    noise = rng.integers(0, 64, size=image.shape, dtype=np.int64)
    return np.clip(image + noise, 0, 4095)


# ---------------------------------------------------------------- files
def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{int(value):0{digits}x}\n")


def unique_word(unique):
    word = 0
    for i, tap in enumerate(unique):
        word |= tap << (8 * i)
    return word


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--case", choices=["random", "edges"], required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--iterations", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    kernels = case_kernels(args.case, rng)
    image = case_image(args.case, rng)

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    beats = dcv_model.ingest_beats([full_kernel(k) for k in kernels], image)
    write_hex(out / "pixels.hex", beats[8:], 24)
    write_hex(out / "kernels.hex", [unique_word(k) for k in kernels], 8)

    full = [full_kernel(k) for k in kernels]
    for count in sorted({1, args.iterations}):
        estimate = dcv_model.run_tile(full, image, count, TAPS)
        write_hex(out / f"expected_{count}.hex", dcv_model.egress_beats(estimate), 32)


if __name__ == "__main__":
    main()
