# ---------------------------------------------------------------------------
# test_model.py : reference model against hand-worked values
# ---------------------------------------------------------------------------
import pathlib
import sys

import numpy as np
import pytest

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPOSITORY / "model"))

import vpf_model as model  # noqa: E402

CASES = REPOSITORY / "tests" / "cases"
CASE_NAMES = ["workload", "rate8", "rate16", "stalls", "geometry", "oneslab", "weights", "resets"]


def word(count, value):
    return (count << 12) | value


# ---------------------------------------------------------------------------
# Blend
# ---------------------------------------------------------------------------
def test_blend_rounds_and_floors():
    table = np.zeros(model.TABLE_ENTRIES, dtype=np.int64)
    table[16 * 5 + 3] = 79
    table[16 * 2 + 15] = 200

    # d = 100, q = 5, w = 79: 1000 + (7900 + 128) >> 8 = 1031, count cleared
    assert model.blend(1100, word(3, 1000), table, 4) == word(0, 1031)

    # d = -10, q = 2, w = 200: (-2000 + 128) >> 8 = -8, count stays at 15
    assert model.blend(1990, word(15, 2000), table, 4) == word(15, 1992)


# ---------------------------------------------------------------------------
# Quantization
# ---------------------------------------------------------------------------
def test_quantization_boundaries():
    magnitudes = [0, 3, 4, 7, 8, 15, 16, 31, 32, 63, 64, 127, 128, 255, 256, 4095]
    levels = [0, 0, 1, 1, 2, 2, 3, 3, 4, 4, 5, 5, 6, 6, 7, 7]
    assert list(model.quantize(magnitudes)) == levels


def test_count_update_at_threshold():
    table = np.zeros(model.TABLE_ENTRIES, dtype=np.int64)

    # |d| = 15 is level 2, below T = 3, so the count grows
    assert model.blend(2015, word(5, 2000), table, 3) == word(6, 2000)

    # |d| = 16 is level 3, at T = 3, so the count is cleared
    assert model.blend(2016, word(5, 2000), table, 3) == word(0, 2000)


# ---------------------------------------------------------------------------
# Shift selection
# ---------------------------------------------------------------------------
def striped_slab(nx, ny):
    """History 0, 0, 400, 400 along x; input bricks 400, 400, 0, 0 along x."""
    history = np.zeros((4, 4 * ny, 4 * nx), dtype=np.int64)
    history[:, :, 2::4] = 400
    history[:, :, 3::4] = 400
    voxels = np.zeros_like(history)
    voxels[:, :, 0::4] = 400
    voxels[:, :, 1::4] = 400
    return voxels, history


def uniform_lanes(weight, threshold):
    tables = np.full((model.LANES, model.TABLE_ENTRIES), weight, dtype=np.int64)
    thresholds = np.full(model.LANES, threshold, dtype=np.int64)
    return tables, thresholds


def test_tie_goes_to_lowest_index():
    voxels, history = striped_slab(3, 3)
    tables, thresholds = uniform_lanes(128, 4)
    result, filtered, best, sads = model.filter_slab(voxels, history, tables, thresholds)

    # Centre brick: every shift by 2 in x matches exactly, shift 0 misses by 400
    assert list(sads[1, 1]) == [25600, 0, 0, 25600, 25600, 0, 0, 0, 0]
    assert best[1, 1] == 1
    assert np.array_equal(best, [[2, 1, 1], [2, 1, 1], [2, 1, 1]])
    assert np.array_equal(filtered, voxels)


def test_edge_brick_never_scores_outside_the_slab():
    history = np.zeros((4, 4, 8), dtype=np.int64)
    history[:, :, 0:4] = 1000
    history[:, :, 4:8] = 3000
    voxels = np.zeros_like(history)
    voxels[:, :, 4:8] = 3000
    tables, thresholds = uniform_lanes(128, 4)
    result, filtered, best, sads = model.filter_slab(voxels, history, tables, thresholds)

    # Brick 0 may only stay or look right: 64 x 1000 against 32 x 1000 + 32 x 3000
    assert list(sads[0, 0]) == [64000, -1, 128000, -1, -1, -1, -1, -1, -1]
    assert best[0, 0] == 0

    # d = -1000, q = 7: (128 x -1000 + 128) >> 8 = -500
    assert np.all(result[:, :, 0:4] == word(0, 500))


def scalar_slab(voxels, history, tables, thresholds):
    """Voxel by voxel transcription of the function, for cross-checking."""
    _, height, width = voxels.shape
    nx, ny = width // 4, height // 4
    result = np.zeros_like(history)
    for by in range(ny):
        for bx in range(nx):
            best_index, best_sad = None, None
            for index, (dx, dy) in enumerate(model.SHIFTS):
                if (dx < 0 and bx == 0) or (dx > 0 and bx == nx - 1):
                    continue
                if (dy < 0 and by == 0) or (dy > 0 and by == ny - 1):
                    continue
                sad = 0
                for z in range(4):
                    for y in range(4):
                        for x in range(4):
                            h = int(history[z, 4 * by + y + dy, 4 * bx + x + dx])
                            sad += abs(int(voxels[z, 4 * by + y, 4 * bx + x]) - (h & 0xFFF))
                if best_sad is None or sad < best_sad:
                    best_index, best_sad = index, sad
            dx, dy = model.SHIFTS[best_index]
            lane = (bx + 3 * by) % 8
            for z in range(4):
                for y in range(4):
                    for x in range(4):
                        h = int(history[z, 4 * by + y + dy, 4 * bx + x + dx])
                        value, count = h & 0xFFF, h >> 12
                        d = int(voxels[z, 4 * by + y, 4 * bx + x]) - value
                        a = abs(d)
                        q = sum(a >= bound for bound in (4, 8, 16, 32, 64, 128, 256))
                        w = int(tables[lane][16 * q + count])
                        filtered = value + (w * d + 128) // 256
                        count = 0 if q >= thresholds[lane] else min(count + 1, 15)
                        result[z, 4 * by + y, 4 * bx + x] = (count << 12) | filtered
    return result


def test_slab_matches_scalar_transcription():
    generator = np.random.default_rng(7)
    base = generator.integers(500, 3500, (4, 12, 32))
    history = (generator.integers(0, 16, base.shape) << 12) | base
    voxels = np.clip(np.roll(base, (1, 2), axis=(1, 2)) + generator.integers(-40, 40, base.shape), 0, 4095)
    tables = generator.integers(0, 256, (model.LANES, model.TABLE_ENTRIES))
    thresholds = generator.integers(0, 8, model.LANES)
    result, _, best, _ = model.filter_slab(voxels, history, tables, thresholds)
    assert len(set(best.ravel())) > 3
    assert np.array_equal(result, scalar_slab(voxels, history, tables, thresholds))


# ---------------------------------------------------------------------------
# Lane of a brick
# ---------------------------------------------------------------------------
def test_weight_table_of_home_lane():
    history = np.full((4, 8, 32), word(0, 1000), dtype=np.int64)
    voxels = np.full_like(history, 1100)
    tables = np.zeros((model.LANES, model.TABLE_ENTRIES), dtype=np.int64)
    for lane in range(model.LANES):
        tables[lane, 16 * 5] = 32 * lane
    thresholds = np.full(model.LANES, 7, dtype=np.int64)
    result, filtered, best, sads = model.filter_slab(voxels, history, tables, thresholds)

    # Brick (bx, by) lives in bank bx + 3 by mod 8: 1000 + (32 lane x 100 + 128) >> 8
    for by in range(2):
        for bx in range(8):
            lane = (bx + 3 * by) % 8
            expected = 1000 + ((32 * lane * 100 + 128) >> 8)
            assert np.all(filtered[:, 4 * by:4 * by + 4, 4 * bx:4 * bx + 4] == expected)


# ---------------------------------------------------------------------------
# Beat format
# ---------------------------------------------------------------------------
def test_beat_lane_order():
    lanes = [0] * 16
    lanes[0] = 0x0001
    lanes[15] = 0xABCD
    assert model.beat_hex(lanes) == "abcd" + "0000" * 14 + "0001"
    assert model.hex_beat(model.beat_hex(lanes)) == lanes


# ---------------------------------------------------------------------------
# Registers
# ---------------------------------------------------------------------------
def load_tables(core, weight, threshold):
    for lane in range(model.LANES):
        for address in range(model.REG_WT_WORDS):
            core.ring_write(1 + lane, address, weight | (weight << 8))
        core.ring_write(1 + lane, model.REG_THRESH_SHADOW, threshold)


def test_take_up_only_at_commit():
    core = model.VpfModel()
    load_tables(core, 10, 4)
    core.take_up_tables()
    assert core.tables()[0, 0] == 10

    # Shadow writes without COMMIT leave the working tables alone
    load_tables(core, 99, 2)
    core.take_up_tables()
    assert core.tables()[0, 0] == 10 and core.thresholds()[0] == 4

    core.ring_write(0, model.REG_COMMIT, 1)
    core.take_up_tables()
    assert core.tables()[0, 0] == 99 and core.thresholds()[0] == 2


def test_geometry_refusal_and_clamp():
    core = model.VpfModel()
    assert core.latch_geometry() == model.Geometry(8, 64, 1)
    assert core.ring_write(0, model.REG_GEOM_NX, 3).refused
    assert core.ring_write(0, model.REG_GEOM_NY, 0).refused
    assert core.ring_write(0, model.REG_GEOM_NS, 0).refused
    assert core.latch_geometry() == model.Geometry(8, 64, 1)
    core.ring_write(0, model.REG_GEOM_NX, 2)
    assert core.latch_geometry() == model.Geometry(32, 16, 1)


# ---------------------------------------------------------------------------
# Committed cases
# ---------------------------------------------------------------------------
def read_lines(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    assert lines[0].startswith("# generated by tests/gen_cases.py")
    return [line for line in lines if not line.startswith("#")]


def read_beats(path):
    beats = []
    for line in read_lines(path):
        flags, data = line.split()
        assert len(flags) == 2 and len(data) == 64
        beats.append((int(flags, 16), [int(data[4 * (15 - lane):4 * (16 - lane)], 16) for lane in range(16)]))
    return beats


def read_meta(path):
    meta = {}
    for line in read_lines(path):
        key, _, value = line.partition(" ")
        meta.setdefault(key, []).append(value)
    return meta


def beats_to_slabs(beats, geometry):
    slabs = []
    per_slab = 4 * geometry.bricks
    for slab in range(geometry.ns):
        chunk = beats[slab * per_slab:(slab + 1) * per_slab]
        bricks = [[chunk[4 * brick + z][1] for z in range(4)] for brick in range(geometry.bricks)]
        slabs.append(model.bricks_to_grid(bricks, geometry.nx, geometry.ny))
    return slabs


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_matches_model(name):
    folder = CASES / name
    meta = read_meta(folder / "meta.txt")
    volumes = int(meta["volumes"][0])
    shapes = [[int(value) for value in meta[key][0].split()] for key in ("nx", "ny", "ns")]
    ring = [line.split() for line in read_lines(folder / "ring.txt")]
    vol = read_beats(folder / "vol.txt")
    fill = read_beats(folder / "fill.txt")
    filt = read_beats(folder / "filt.txt")
    spill = read_beats(folder / "spill.txt")
    assert len(vol) == len(fill) == len(filt) == len(spill)

    core = model.VpfModel()
    position = 0
    previous_spill = None
    for volume in range(volumes):
        for line in ring:
            if int(line[0]) == volume:
                core.ring_write(int(line[2], 16), int(line[3], 16), int(line[4], 16))
        geometry = core.latch_geometry()
        assert [geometry.nx, geometry.ny, geometry.ns] == [shape[volume] for shape in shapes]
        count = 4 * geometry.bricks * geometry.ns

        # Flags: tuser on the first beat of the volume, tlast on every fourth
        for stream in (vol, fill, filt, spill):
            flags = [beat[0] for beat in stream[position:position + count]]
            assert flags[0] == 2
            assert all(flag & 1 == (index % 4 == 3) for index, flag in enumerate(flags))
            assert all(flag & 2 == 0 for flag in flags[1:])

        voxels = beats_to_slabs(vol[position:position + count], geometry)
        history = beats_to_slabs(fill[position:position + count], geometry)
        source = meta["fill"][0].split()[volume]
        if source == "spill":
            assert all(np.array_equal(a, b) for a, b in zip(history, previous_spill))
        outputs = core.run_volume(geometry, voxels, history)

        expected_filt = beats_to_slabs(filt[position:position + count], geometry)
        expected_spill = beats_to_slabs(spill[position:position + count], geometry)
        for (result, filtered, _, _), want_filt, want_spill in zip(outputs, expected_filt, expected_spill):
            assert np.array_equal(filtered, want_filt)
            assert np.array_equal(result, want_spill)
        previous_spill = expected_spill
        position += count
    assert position == len(vol)


# ---------------------------------------------------------------------------
# Column bricks of rate16
# ---------------------------------------------------------------------------
def column_bricks(voxels, history, best, sads):
    """(home lane, column, bit 7 of the input) of every brick whose x shift
    wins at sum 0 against 512 for (0, 0), where the two windows differ by 128
    in one voxel."""
    padded = np.zeros((4, history.shape[1] + 4, history.shape[2] + 4), dtype=np.int64)
    padded[:, 2:-2, 2:-2] = history & model.VOXEL_MASK
    found = set()
    ny, nx = best.shape
    for by in range(ny):
        for bx in range(nx):
            chosen = best[by, bx]
            if chosen not in (1, 2) or sads[by, bx, chosen] != 0 or sads[by, bx, 0] != 512:
                continue
            dx, _ = model.SHIFTS[chosen]
            window = padded[:, 2 + 4 * by:6 + 4 * by, 2 + 4 * bx:6 + 4 * bx]
            brick = voxels[:, 4 * by:4 * by + 4, 4 * bx:4 * bx + 4]
            moved = padded[:, 2 + 4 * by:6 + 4 * by, 2 + 4 * bx + dx:6 + 4 * bx + dx]
            assert np.array_equal(brick, moved)
            differs = np.argwhere(np.any(window != brick, axis=0))
            if len(differs) != 1:
                continue
            y, x = differs[0]
            if np.all(np.abs(window[:, y, x] - brick[:, y, x]) == 128):
                bits = set((brick[:, y, x] >> 7) & 1)
                if len(bits) == 1:
                    found.add((model.home_bank(bx, by), 4 * y + x, bits.pop()))
    return found


def test_rate16_holds_column_bricks():
    folder = CASES / "rate16"
    meta = read_meta(folder / "meta.txt")
    geometry = model.Geometry(*[int(meta[key][0].split()[0]) for key in ("nx", "ny", "ns")])
    core = model.VpfModel()
    for line in read_lines(folder / "ring.txt"):
        fields = line.split()
        core.ring_write(int(fields[2], 16), int(fields[3], 16), int(fields[4], 16))
    core.take_up_tables()
    voxels = beats_to_slabs(read_beats(folder / "vol.txt"), geometry)
    history = beats_to_slabs(read_beats(folder / "fill.txt"), geometry)
    found = set()
    for voxel_grid, history_grid in zip(voxels, history):
        _, _, best, sads = model.filter_slab(voxel_grid, history_grid, core.tables(), core.thresholds())
        found |= column_bricks(voxel_grid, history_grid, best, sads)
    assert {(lane, column) for lane, column, _ in found} == {(lane, column) for lane in range(8) for column in range(16)}
    assert {(column, bit) for _, column, bit in found} == {(column, bit) for column in range(16) for bit in (0, 1)}
