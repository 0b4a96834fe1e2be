#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gen_lane_case.py : memory images for the lane slab bench
# ---------------------------------------------------------------------------
import argparse
import pathlib
import sys

import numpy as np

REPOSITORY = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(REPOSITORY / "model"))

import vpf_model as model  # noqa: E402

NX_CODE = {8: 0, 16: 1, 32: 2}
ADDRESSES = 256
TIE_LEVEL = 2000
TIE_STEP = 37


def history_region(slab):
    return (-slab) % 3


def results_region(slab):
    return (1 - slab) % 3


def packed(values, bits):
    word = 0
    for index, value in enumerate(values):
        word |= (int(value) & ((1 << bits) - 1)) << (bits * index)
    return word


def write_hex(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


# ---------------------------------------------------------------------------
# Scene
# ---------------------------------------------------------------------------
def make_slab(rng, nx, ny, ties):
    height = 4 * ny
    width = 4 * nx
    history = rng.integers(0, 4096, size=(4, height, width))
    if ties:
        # Stripes two voxels wide around a flat brick give equal sums at
        # every shift but different history at the horizontal shifts.
        stripe = (np.arange(width) // 2) % 2
        history = np.broadcast_to(TIE_LEVEL - TIE_STEP + 2 * TIE_STEP * stripe, (4, height, width)).copy()
    history |= rng.integers(0, 16, size=(4, height, width)) << 12
    voxels = np.zeros((4, height, width), dtype=np.int64)
    value = history & 0xFFF
    padded = np.pad(value, ((0, 0), (2, 2), (2, 2)), mode="edge")
    for by in range(ny):
        for bx in range(nx):
            rows = slice(4 * by, 4 * by + 4)
            columns = slice(4 * bx, 4 * bx + 4)
            choice = rng.integers(0, 10)
            if ties and choice % 2 == 0:
                voxels[:, rows, columns] = TIE_LEVEL
                continue
            if choice == 9:
                voxels[:, rows, columns] = rng.integers(0, 4096, size=(4, 4, 4))
                continue
            dx, dy = model.SHIFTS[choice]
            source = padded[:, 2 + 4 * by + dy:6 + 4 * by + dy, 2 + 4 * bx + dx:6 + 4 * bx + dx]
            noise = rng.integers(-40, 41, size=(4, 4, 4))
            voxels[:, rows, columns] = np.clip(source + noise, 0, 4095)
    return voxels, history


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--nx", type=int, default=8)
    parser.add_argument("--ny", type=int, default=4)
    parser.add_argument("--slabs", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--ties", action="store_true")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    rng = np.random.default_rng(arguments.seed)
    nx = arguments.nx
    ny = arguments.ny
    slabs = arguments.slabs
    out = arguments.out
    out.mkdir(parents=True, exist_ok=True)

    tables = rng.integers(0, 256, size=(8, 128))
    thresholds = rng.integers(0, 8, size=8)

    fill = [0] * (slabs * 8 * ADDRESSES)
    expect = [0] * (slabs * 8 * ADDRESSES)
    infos = []
    planes = []
    filtered_beats = []
    best_counts = np.zeros(9, dtype=np.int64)

    for slab in range(slabs):
        voxels, history = make_slab(rng, nx, ny, arguments.ties)
        new_history, filtered, best, _ = model.filter_slab(voxels, history, tables, thresholds)
        best_counts += np.bincount(best.ravel(), minlength=9)
        first_seen = set()
        for index, (brick, result, old) in enumerate(zip(model.slab_bricks(voxels),
                                                        model.slab_bricks(new_history),
                                                        model.slab_bricks(history))):
            by, bx = divmod(index, nx)
            lane = model.home_bank(bx, by)
            slot = model.slot(bx, by, nx)
            take_up = 1 if (slab == 0 and lane not in first_seen) else 0
            first_seen.add(lane)
            info = slot | (history_region(slab) << 6) | ((slab % 8) << 8) | (bx << 11)
            info |= (by << 16) | (NX_CODE[nx] << 22) | (ny << 24) | (take_up << 31)
            infos.append(info)
            for z in range(4):
                planes.append(packed(brick[z], 12))
                filtered_beats.append(packed(result[z] & 0xFFF, 12))
                base = (slab * 8 + lane) * ADDRESSES + 4 * slot + z
                fill[base] = packed(old[z], 16)
                expect[base] = packed(result[z], 16)

    write_hex(out / "params.hex", [NX_CODE[nx], ny, slabs, slabs * nx * ny], 8)
    write_hex(out / "fill.hex", fill, 64)
    write_hex(out / "expect.hex", expect, 64)
    write_hex(out / "info.hex", infos, 8)
    write_hex(out / "planes.hex", planes, 48)
    write_hex(out / "filtered.hex", filtered_beats, 48)
    write_hex(out / "table.hex", [packed(tables[lane][2 * word:2 * word + 2], 8)
                                  for lane in range(8) for word in range(64)], 4)
    write_hex(out / "threshold.hex", list(thresholds), 2)
    print("best shift counts", " ".join(str(count) for count in best_counts))


if __name__ == "__main__":
    main()
