# ---------------------------------------------------------------------------
# vpf_model.py : bit-exact reference model of the persistence filter
# ---------------------------------------------------------------------------
import numpy as np

# ---------------------------------------------------------------------------
# Constants
# ---------------------------------------------------------------------------
LANES = 8
NODE_BROADCAST = 15
BRICK = 4
VOXEL_MASK = 0xFFF
TABLE_ENTRIES = 128
MAX_BRICKS = 512

NX_CODES = {0: 8, 1: 16, 2: 32}

# Shift order index gives the tie order
SHIFTS = (
    (0, 0),
    (-2, 0),
    (2, 0),
    (0, -2),
    (0, 2),
    (-2, -2),
    (2, -2),
    (-2, 2),
    (2, 2),
)

# Top registers (node 0)
REG_GEOM_NX = 0x00
REG_GEOM_NY = 0x01
REG_GEOM_NS = 0x02
REG_COMMIT = 0x03
REG_STATE = 0x04
REG_STATUS = 0xFF

# Lane registers (node 1 + lane)
REG_WT_SHADOW = 0x00
REG_WT_WORDS = 0x40
REG_THRESH_SHADOW = 0x40


# ---------------------------------------------------------------------------
# Geometry
# ---------------------------------------------------------------------------
def home_bank(bx, by):
    return (bx + 3 * by) % LANES


def slot(bx, by, nx):
    return by * (nx // 8) + bx // 8


class Geometry:
    def __init__(self, nx, ny, ns):
        self.nx = nx
        self.ny = ny
        self.ns = ns

    @property
    def bricks(self):
        return self.nx * self.ny

    def __eq__(self, other):
        return (self.nx, self.ny, self.ns) == (other.nx, other.ny, other.ns)

    def __repr__(self):
        return f"Geometry(nx={self.nx}, ny={self.ny}, ns={self.ns})"


# ---------------------------------------------------------------------------
# Arithmetic
# ---------------------------------------------------------------------------
def quantize(magnitude):
    """Eight levels of |x - h|, works on scalars and arrays."""
    magnitude = np.asarray(magnitude)
    level = np.zeros(magnitude.shape, dtype=np.int64)
    for bound in (4, 8, 16, 32, 64, 128, 256):
        level += (magnitude >= bound)
    return level


def allowed_shifts(bx, by, nx, ny):
    allowed = []
    for dx, dy in SHIFTS:
        if dx < 0 and bx == 0:
            allowed.append(False)
        elif dx > 0 and bx == nx - 1:
            allowed.append(False)
        elif dy < 0 and by == 0:
            allowed.append(False)
        elif dy > 0 and by == ny - 1:
            allowed.append(False)
        else:
            allowed.append(True)
    return allowed


def blend(x, h, table, threshold):
    """Blend voxels x into history words h; returns new history words."""
    x = np.asarray(x, dtype=np.int64)
    h = np.asarray(h, dtype=np.int64)
    table = np.asarray(table, dtype=np.int64)
    value = h & VOXEL_MASK
    count = (h >> 12) & 0xF
    difference = x - value
    level = quantize(np.abs(difference))
    weight = table[level * 16 + count]

    # Arithmetic shift of a signed product is floor division by 256
    filtered = value + ((weight * difference + 128) >> 8)
    assert np.all((filtered >= 0) & (filtered <= VOXEL_MASK))

    new_count = np.where(level >= threshold, 0, np.minimum(count + 1, 15))
    return (new_count << 12) | filtered


# ---------------------------------------------------------------------------
# Slab filter
# ---------------------------------------------------------------------------
def filter_slab(voxels, history, tables, thresholds):
    """Filter one slab.

    voxels and history are grids [z][Y][X] of 4 x 4NY x 4NX values, with
    Y = 4 by + y and X = 4 bx + x. tables is 8 x 128 weights and thresholds
    holds 8 values, both indexed by lane (the home bank of the brick).
    Returns the new history grid, the filtered grid, the best shift index
    per brick [by][bx] and the SADs per brick and shift (-1 where not scored).
    """
    voxels = np.asarray(voxels, dtype=np.int64) & VOXEL_MASK
    history = np.asarray(history, dtype=np.int64)
    planes, height, width = voxels.shape
    assert planes == BRICK and height % BRICK == 0 and width % BRICK == 0
    assert history.shape == voxels.shape
    nx = width // BRICK
    ny = height // BRICK

    # Apron beyond the slab is never scored, so its fill value is arbitrary
    padded = np.zeros((BRICK, height + 4, width + 4), dtype=np.int64)
    padded[:, 2:2 + height, 2:2 + width] = history

    # Scores of every shift
    sads = np.full((ny, nx, len(SHIFTS)), -1, dtype=np.int64)
    for index, (dx, dy) in enumerate(SHIFTS):
        window = padded[:, 2 + dy:2 + dy + height, 2 + dx:2 + dx + width]
        difference = np.abs(voxels - (window & VOXEL_MASK))
        per_brick = difference.reshape(BRICK, ny, BRICK, nx, BRICK).sum(axis=(0, 2, 4))
        sads[:, :, index] = per_brick

    # Edge rule
    for by in range(ny):
        for bx in range(nx):
            for index, allowed in enumerate(allowed_shifts(bx, by, nx, ny)):
                if not allowed:
                    sads[by, bx, index] = -1

    # Best shift, ties to the lowest order index
    best = np.zeros((ny, nx), dtype=np.int64)
    for by in range(ny):
        for bx in range(nx):
            best_sad = None
            for index in range(len(SHIFTS)):
                score = sads[by, bx, index]
                if score < 0:
                    continue
                if best_sad is None or score < best_sad:
                    best_sad = score
                    best[by, bx] = index

    # Blend at the best shift
    new_history = np.zeros_like(history)
    for by in range(ny):
        for bx in range(nx):
            dx, dy = SHIFTS[best[by, bx]]
            lane = home_bank(bx, by)
            rows = slice(2 + 4 * by + dy, 2 + 4 * by + dy + BRICK)
            columns = slice(2 + 4 * bx + dx, 2 + 4 * bx + dx + BRICK)
            target_rows = slice(4 * by, 4 * by + BRICK)
            target_columns = slice(4 * bx, 4 * bx + BRICK)
            new_history[:, target_rows, target_columns] = blend(
                voxels[:, target_rows, target_columns],
                padded[:, rows, columns],
                tables[lane],
                thresholds[lane],
            )

    filtered = new_history & VOXEL_MASK
    return new_history, filtered, best, sads


# ---------------------------------------------------------------------------
# Brick and beat formats
# ---------------------------------------------------------------------------
def slab_bricks(grid):
    """Bricks of a [z][Y][X] grid in arrival order, each [z][16 lanes]."""
    _, height, width = grid.shape
    bricks = []
    for by in range(height // BRICK):
        for bx in range(width // BRICK):
            block = grid[:, 4 * by:4 * by + 4, 4 * bx:4 * bx + 4]
            bricks.append(block.reshape(BRICK, 16))
    return bricks


def bricks_to_grid(bricks, nx, ny):
    grid = np.zeros((BRICK, 4 * ny, 4 * nx), dtype=np.int64)
    for index, brick in enumerate(bricks):
        by, bx = divmod(index, nx)
        grid[:, 4 * by:4 * by + 4, 4 * bx:4 * bx + 4] = np.asarray(brick).reshape(BRICK, 4, 4)
    return grid


def beat_hex(lanes):
    """64 hex digits, beat bit 255 first (lane 15 first)."""
    return "".join(f"{int(word) & 0xFFFF:04x}" for word in reversed(list(lanes)))


def hex_beat(text):
    return [int(text[4 * (15 - lane):4 * (15 - lane) + 4], 16) for lane in range(16)]


def volume_beats(slabs):
    """Beat lines 'FF DATA' of one volume given its slab grids."""
    lines = []
    for slab_index, grid in enumerate(slabs):
        for brick_index, brick in enumerate(slab_bricks(grid)):
            for z in range(BRICK):
                flags = 0
                if z == BRICK - 1:
                    flags |= 1
                if slab_index == 0 and brick_index == 0 and z == 0:
                    flags |= 2
                lines.append(f"{flags:02x} {beat_hex(brick[z])}")
    return lines


# ---------------------------------------------------------------------------
# Register and volume model
# ---------------------------------------------------------------------------
class LaneState:
    def __init__(self):
        self.shadow_table = [None] * TABLE_ENTRIES
        self.shadow_threshold = None
        self.table = None
        self.threshold = None

    def take_up(self, lane):
        if any(entry is None for entry in self.shadow_table) or self.shadow_threshold is None:
            raise ValueError(f"lane {lane}: take-up of a shadow table that was never written")
        self.table = np.array(self.shadow_table, dtype=np.int64)
        self.threshold = self.shadow_threshold


class RingResponse:
    def __init__(self, refused, data):
        self.refused = refused
        self.data = data


class VpfModel:
    """Function of vpf_top at volume granularity.

    Ring writes are applied in order, a volume latches the geometry, takes up
    the shadow tables when COMMIT pends, and is filtered with the fill given
    for it. Timing is not modelled.
    """

    def __init__(self):
        self.lanes = [LaneState() for _ in range(LANES)]
        self.core_reset()

    def core_reset(self):
        # Shadow and working tables keep their contents
        self.nx_code = 0
        self.ny = 64
        self.ns = 1
        self.commit_pending = True
        self.prefill_done = False
        self.volumes = 0

    # Ring access
    def ring_write(self, node, address, data):
        data &= 0xFFFF
        if node == 0:
            return self._top_write(address, data)
        if 1 <= node <= LANES:
            return self._lane_write(node - 1, address, data)
        if node == NODE_BROADCAST:
            responses = [self._lane_write(lane, address, data) for lane in range(LANES)]
            return RingResponse(any(response.refused for response in responses), data)
        raise ValueError(f"node {node} matches no node")

    def _top_write(self, address, data):
        if address == REG_GEOM_NX:
            code = data & 0x3
            if code not in NX_CODES:
                return RingResponse(True, data)
            self.nx_code = code
        elif address == REG_GEOM_NY:
            value = data & 0x7F
            if value == 0 or value > 64:
                return RingResponse(True, data)
            self.ny = value
        elif address == REG_GEOM_NS:
            if data == 0:
                return RingResponse(True, data)
            self.ns = data
        elif address == REG_COMMIT:
            if data & 1:
                self.commit_pending = True
        elif address in (REG_STATE, REG_STATUS):
            pass
        else:
            raise ValueError(f"top register {address:#04x} does not exist")
        return RingResponse(False, data)

    def _lane_write(self, lane, address, data):
        state = self.lanes[lane]
        if REG_WT_SHADOW <= address < REG_WT_SHADOW + REG_WT_WORDS:
            entry = 2 * (address - REG_WT_SHADOW)
            state.shadow_table[entry] = data & 0xFF
            state.shadow_table[entry + 1] = (data >> 8) & 0xFF
        elif address == REG_THRESH_SHADOW:
            state.shadow_threshold = data & 0x7
        elif address == REG_STATUS:
            pass
        else:
            raise ValueError(f"lane register {address:#04x} does not exist")
        return RingResponse(False, data)

    # Volume start
    def latch_geometry(self):
        nx = NX_CODES[self.nx_code]
        ny = min(self.ny, MAX_BRICKS // nx)
        return Geometry(nx, ny, self.ns)

    def take_up_tables(self):
        if self.commit_pending:
            for lane, state in enumerate(self.lanes):
                state.take_up(lane)
            self.commit_pending = False

    def tables(self):
        return np.array([state.table for state in self.lanes], dtype=np.int64)

    def thresholds(self):
        return np.array([state.threshold for state in self.lanes], dtype=np.int64)

    def run_volume(self, geometry, voxel_slabs, fill_slabs):
        """Filter one volume; returns (results, filtered, best, sads) per slab."""
        self.take_up_tables()
        assert len(voxel_slabs) == geometry.ns and len(fill_slabs) == geometry.ns
        tables = self.tables()
        thresholds = self.thresholds()
        outputs = []
        for voxels, history in zip(voxel_slabs, fill_slabs):
            assert voxels.shape == (BRICK, 4 * geometry.ny, 4 * geometry.nx)
            outputs.append(filter_slab(voxels, history, tables, thresholds))
        self.prefill_done = True
        self.volumes += 1
        return outputs


# ---------------------------------------------------------------------------
# DMA memory
# ---------------------------------------------------------------------------
class DmaMemory:
    """History store on the DMA side: fills come from here, spills land here."""

    def __init__(self):
        self.spilled = {}
        self.given = {}

    def give(self, volume, slabs):
        self.given[volume] = [np.array(grid, dtype=np.int64) for grid in slabs]

    def spill(self, volume, slabs):
        self.spilled[volume] = [np.array(grid, dtype=np.int64) for grid in slabs]

    def fill(self, volume, loop_from=None):
        if loop_from is not None:
            return self.spilled[loop_from]
        return self.given[volume]
