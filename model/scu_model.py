import json
import os

from fp32 import INFINITY, ONE, POSITIVE_ZERO, QUIET_NAN, exponent_field, fma, fraction_field, neg

WINDOW = 16
BLOCKS = 136
TILES = 4
TILE_SLOTS = 34
RING_SLOTS = 32
MAX_OBSERVATIONS = 16
READOUT_BEATS = BLOCKS * 6

ID_VALUE = 0x42534355
HUBER_RESET = 0x7F800000
QUARTER = 0x3E800000

REVISION_BASE = 0
REVISION_FINAL = 1
REVISION_ECO1 = 2
REVISION_ECO2 = 3
REVISIONS = (REVISION_BASE, REVISION_FINAL, REVISION_ECO1, REVISION_ECO2)

ADDRESS_ID = 0x000
ADDRESS_CTRL = 0x004
ADDRESS_STATUS = 0x008
ADDRESS_DAMPING = 0x00C
ADDRESS_HUBER_THRESHOLD = 0x010
ADDRESS_OBS_COUNT = 0x014
ADDRESS_LMK_COUNT = 0x018
ADDRESS_ERRORS = 0x01C
ADDRESS_FRAME_ERRORS = 0x020
ADDRESS_REVISION = 0x024

# counters that a write clears in ECO 1
CLEARABLE_COUNTERS = (ADDRESS_OBS_COUNT, ADDRESS_FRAME_ERRORS)

REGISTER_ADDRESSES = {
    "ID": ADDRESS_ID,
    "CTRL": ADDRESS_CTRL,
    "STATUS": ADDRESS_STATUS,
    "DAMPING": ADDRESS_DAMPING,
    "HUBER_THRESHOLD": ADDRESS_HUBER_THRESHOLD,
    "OBS_COUNT": ADDRESS_OBS_COUNT,
    "LMK_COUNT": ADDRESS_LMK_COUNT,
    "ERRORS": ADDRESS_ERRORS,
    "FRAME_ERRORS": ADDRESS_FRAME_ERRORS,
    "REVISION": ADDRESS_REVISION,
}

# discard reasons and their ERRORS field (bit offset)
TOO_MANY_OBSERVATIONS = "too_many_observations"
TRUNCATED = "truncated"
CAMERA_OUTSIDE_WINDOW = "camera_outside_window"
REPEATED_CAMERA = "repeated_camera"
SINGULAR_POINT_BLOCK = "singular_point_block"
ERROR_FIELD = {
    TOO_MANY_OBSERVATIONS: 0,
    TRUNCATED: 0,
    REPEATED_CAMERA: 8,
    CAMERA_OUTSIDE_WINDOW: 16,
    SINGULAR_POINT_BLOCK: 24,
}

LINK_CAMERA_TERM = 0
LINK_PAIR = 1
LINK_CLEAR = 2
LINK_READ = 3

REQUEST_PAIR = 0
REQUEST_CAMERA_TERM = 1

DEFAULT_OWNERSHIP = os.path.join(os.path.dirname(os.path.abspath(__file__)), "ownership_table.json")


# block order

def packed_index(row_camera, column_camera):
    """Packed block index p of S(i, j), i <= j: 0 for S(0,0), 135 for S(15,15)."""
    i, j = row_camera, column_camera
    return i * WINDOW - i * (i - 1) // 2 + (j - i)


def packed_blocks():
    return [(i, j) for i in range(WINDOW) for j in range(i, WINDOW)]


# words and beats

def pack_words(words):
    """FP32 words (bit patterns) into one beat, word i in bits 32*i+31 : 32*i."""
    value = 0
    for index, word in enumerate(words):
        value |= (word & 0xFFFFFFFF) << (32 * index)
    return value


def unpack_words(value, count):
    return [(value >> (32 * index)) & 0xFFFFFFFF for index in range(count)]


def control_word(beat, first=False, last=False, camera=0):
    return (beat & 3) | int(first) << 2 | int(last) << 3 | (camera & 0xFF) << 8


class Observation:
    """One observation: camera Jacobian a (2x6), point Jacobian b (2x3), camera index, residuals."""

    def __init__(self, a, b, camera, residual=(POSITIVE_ZERO, POSITIVE_ZERO)):
        self.a = [list(row) for row in a]
        self.b = [list(row) for row in b]
        self.camera = camera
        self.residual = list(residual)

    def __repr__(self):
        return f"Observation(camera={self.camera})"


def observation_beats(observation, first, last):
    """The three 256-bit beats of one observation. Beats 1 and 2 repeat the flags of beat 0."""
    flags = dict(first=first, last=last, camera=observation.camera)
    beat0 = observation.a[0] + [observation.residual[0], control_word(0, **flags)]
    beat1 = observation.a[1] + [observation.residual[1], control_word(1, **flags)]
    beat2 = observation.b[0] + observation.b[1] + [POSITIVE_ZERO, control_word(2, **flags)]
    return [pack_words(beat0), pack_words(beat1), pack_words(beat2)]


def landmark_beats(observations):
    beats = []
    for index, observation in enumerate(observations):
        beats += observation_beats(observation, index == 0, index == len(observations) - 1)
    return beats


def observation_from_beats(beats):
    words = [unpack_words(beat, 8) for beat in beats]
    camera = (words[0][7] >> 8) & 0xFF
    b = [words[2][0:3], words[2][3:6]]
    return Observation([words[0][0:6], words[1][0:6]], b, camera, (words[0][6], words[1][6]))


# point engine arithmetic

def seed_fraction(m):
    return (512 * (127 - 2 * m) + 129 + 2 * m) // (258 + 4 * m)


SEED_TABLE = [seed_fraction(m) for m in range(64)]

STORED_ELEMENTS = [(0, 0), (0, 1), (0, 2), (1, 1), (1, 2), (2, 2)]

ADJUGATE_TERMS = {
    (0, 0): ((1, 1), (2, 2), (1, 2), (1, 2)),
    (0, 1): ((0, 2), (1, 2), (0, 1), (2, 2)),
    (0, 2): ((0, 1), (1, 2), (0, 2), (1, 1)),
    (1, 1): ((0, 0), (2, 2), (0, 2), (0, 2)),
    (1, 2): ((0, 1), (0, 2), (0, 0), (1, 2)),
    (2, 2): ((0, 0), (1, 1), (0, 1), (0, 1)),
}


def symmetric(stored):
    return [[stored[(min(i, j), max(i, j))] for j in range(3)] for i in range(3)]


def reciprocal_seed(d):
    exponent = exponent_field(d)
    m = (fraction_field(d) >> 17) & 0x3F
    return (d & 0x80000000) | (253 - exponent) << 23 | SEED_TABLE[m] << 15


def point_block_is_singular(d):
    exponent = exponent_field(d)
    return exponent == 0 or exponent >= 253


def cross_block(observation):
    a, b = observation.a, observation.b
    return [[fma(a[1][i], b[1][j], fma(a[0][i], b[0][j], POSITIVE_ZERO)) for j in range(3)] for i in range(6)]


def camera_term(observation):
    a = observation.a
    upper = {}
    for i in range(6):
        for j in range(i, 6):
            upper[(i, j)] = fma(a[1][i], a[1][j], fma(a[0][i], a[0][j], POSITIVE_ZERO))
    return [[upper[(min(i, j), max(i, j))] for j in range(6)] for i in range(6)]


class Reduction:
    """Intermediate values of one landmark, as the point engine forms them."""

    def __init__(self):
        self.V = None
        self.v = None
        self.adj = None
        self.d = None
        self.singular = False
        self.r_seed = None
        self.e = []
        self.r_steps = []
        self.r = None
        self.P = None
        self.W = []
        self.Y = []
        self.U = []


def reduce_landmark(observations, damping):
    """V, W_k, damping, inverse, Y_k and U_k of a landmark. Y_k and P stay None if the block is singular."""
    result = Reduction()

    # point block
    stored = {element: POSITIVE_ZERO for element in STORED_ELEMENTS}
    for observation in observations:
        b = observation.b
        for i, j in STORED_ELEMENTS:
            stored[(i, j)] = fma(b[0][i], b[0][j], stored[(i, j)])
            stored[(i, j)] = fma(b[1][i], b[1][j], stored[(i, j)])
    result.V = symmetric(stored)
    result.W = [cross_block(observation) for observation in observations]
    result.U = [camera_term(observation) for observation in observations]

    # damping
    damped = dict(stored)
    for i in range(3):
        damped[(i, i)] = fma(stored[(i, i)], ONE, damping)
    result.v = symmetric(damped)

    # adjugate and determinant
    adjugate = {}
    for element, (x, y, p, q) in ADJUGATE_TERMS.items():
        adjugate[element] = fma(damped[x], damped[y], neg(fma(damped[p], damped[q], POSITIVE_ZERO)))
    result.adj = symmetric(adjugate)
    d = fma(damped[(0, 0)], adjugate[(0, 0)], POSITIVE_ZERO)
    d = fma(damped[(0, 1)], adjugate[(0, 1)], d)
    d = fma(damped[(0, 2)], adjugate[(0, 2)], d)
    result.d = d
    if point_block_is_singular(d):
        result.singular = True
        return result

    # reciprocal
    r = reciprocal_seed(d)
    result.r_seed = r
    for _ in range(2):
        e = fma(neg(d), r, ONE)
        r = fma(r, e, r)
        result.e.append(e)
        result.r_steps.append(r)
    result.r = r

    # inverse and products
    inverse = {element: fma(adjugate[element], r, POSITIVE_ZERO) for element in STORED_ELEMENTS}
    result.P = symmetric(inverse)
    for cross in result.W:
        product = []
        for i in range(6):
            row = []
            for m in range(3):
                y = fma(cross[i][0], result.P[0][m], POSITIVE_ZERO)
                y = fma(cross[i][1], result.P[1][m], y)
                row.append(fma(cross[i][2], result.P[2][m], y))
            product.append(row)
        result.Y.append(product)
    return result


# Huber weighting (final revision)

def root_seed_fraction(residue, m):
    """u(b, m): the largest u with (2u + 1023)^4 * 2^b * (129 + 2m) <= 2^51."""
    low, high = 0, 511
    while low < high:
        middle = (low + high + 1) // 2
        if (2 * middle + 1023) ** 4 * (1 << residue) * (129 + 2 * m) <= 1 << 51:
            low = middle
        else:
            high = middle - 1
    return low


ROOT_SEED_TABLE = [[root_seed_fraction(residue, m) for m in range(64)] for residue in range(4)]


def root_seed(x):
    """An estimate of x^(-1/4) with nine fraction bits, from the exponent field and fraction bits 22:17 of x."""
    exponent = exponent_field(x)
    m = fraction_field(x) >> 17
    return (158 - ((exponent + 1) >> 2)) << 23 | ROOT_SEED_TABLE[(exponent + 1) & 3][m] << 14


def scaled_root(x, scale):
    """scale * x^(-1/4) by one Newton-Raphson step from the seed. Returns the result and (g, h, t, e, y)."""
    g = root_seed(x)
    h = fma(g, g, POSITIVE_ZERO)
    h_quarter = fma(h, QUARTER, POSITIVE_ZERO)
    t = fma(x, h, POSITIVE_ZERO)
    e = fma(neg(t), h_quarter, QUARTER)
    y = fma(scale, g, POSITIVE_ZERO)
    return fma(y, e, y), (g, h, t, e, y)


def is_nan(bits):
    return exponent_field(bits) == 0xFF and fraction_field(bits) != 0


def residual_square(residual):
    return fma(residual[1], residual[1], fma(residual[0], residual[0], POSITIVE_ZERO))


def huber_factor(square, threshold_square, threshold_root):
    """The factor c applied to an observation's rows, from s, k^2 and sqrt|k| (all non-negative or NaN)."""
    if threshold_square == INFINITY:
        return ONE
    if is_nan(square) or is_nan(threshold_square):
        return QUIET_NAN
    if square <= threshold_square:
        return ONE
    if threshold_square == POSITIVE_ZERO or square == INFINITY:
        return POSITIVE_ZERO
    factor, _ = scaled_root(square, threshold_root)
    return min(factor, ONE)


class Weighting:
    """Huber weighting of one landmark: the threshold terms, and s, c and the weighted rows of each observation."""

    def __init__(self, threshold):
        self.threshold = threshold
        self.threshold_square = fma(threshold, threshold, POSITIVE_ZERO)
        self.threshold_root, _ = scaled_root(self.threshold_square, threshold & 0x7FFFFFFF)
        self.squares = []
        self.factors = []
        self.observations = []

    def weigh(self, observation):
        square = residual_square(observation.residual)
        factor = huber_factor(square, self.threshold_square, self.threshold_root)
        a = [[fma(word, factor, POSITIVE_ZERO) for word in row] for row in observation.a]
        b = [[fma(word, factor, POSITIVE_ZERO) for word in row] for row in observation.b]
        self.squares.append(square)
        self.factors.append(factor)
        self.observations.append(Observation(a, b, observation.camera, observation.residual))


def weigh_landmark(observations, threshold):
    weighting = Weighting(threshold)
    for observation in observations:
        weighting.weigh(observation)
    return weighting


# updates of one block

def zero_block():
    return [[POSITIVE_ZERO] * 6 for _ in range(6)]


def apply_camera_term(block, U):
    """Add U to a 6x6 block in place. A row that is None (undefined) stays undefined."""
    for r in range(6):
        if block[r] is None:
            continue
        for j in range(6):
            block[r][j] = fma(U[r][j], ONE, block[r][j])


def apply_pair(block, Y_a, W_b):
    """Subtract Y_a W_b^T from a 6x6 block in place, m = 0, 1, 2 in order for every element."""
    for r in range(6):
        if block[r] is None:
            continue
        for j in range(6):
            value = block[r][j]
            for m in range(3):
                value = fma(neg(Y_a[r][m]), W_b[j][m], value)
            block[r][j] = value


def camera_term_beats(U):
    """Six 192-bit beats: rows 0 to 5 of U."""
    return [pack_words(U[r]) for r in range(6)]


def pair_beats(Y_a, W_b):
    """Six 192-bit beats: y0, w0, y1, w1, y2, w2 (column m of Y_a, then of W_b)."""
    beats = []
    for m in range(3):
        beats.append(pack_words([Y_a[i][m] for i in range(6)]))
        beats.append(pack_words([W_b[i][m] for i in range(6)]))
    return beats


def block_updates(cameras):
    """Updates of one landmark in issue order: ('camera_term', k, k) then ('pair', a, b) with c(a) <= c(b)."""
    updates = [("camera_term", k, k) for k in range(len(cameras))]
    for a in range(len(cameras)):
        for b in range(len(cameras)):
            if cameras[a] <= cameras[b]:
                updates.append(("pair", a, b))
    return updates


# block ownership

def load_ownership(path=DEFAULT_OWNERSHIP):
    """Dict (row_camera, column_camera) -> (tile, slot)."""
    with open(path) as handle:
        table = json.load(handle)
    return {(entry["row_camera"], entry["column_camera"]): (entry["tile"], entry["slot"]) for entry in table["blocks"]}


class ScatterTileModel:
    """One scatter tile at its link and readout ports. A row that is None is undefined (never cleared)."""

    def __init__(self):
        self.rows = [[None] * 6 for _ in range(TILE_SLOTS)]
        self._group = []

    def block(self, slot):
        return self.rows[slot]

    def link_beat(self, op, slot, data):
        """Apply one accepted link beat. Returns the rdo beats of a read (six ints, None if undefined), else []."""
        if op in (LINK_CAMERA_TERM, LINK_PAIR):
            if self._group and (self._group[0][0] != op or self._group[0][1] != slot):
                raise ValueError("an operand group changed op or slot before its sixth beat")
            self._group.append((op, slot, data))
            if len(self._group) == 6:
                words = [unpack_words(beat, 6) for _, _, beat in self._group]
                self._group = []
                if op == LINK_CAMERA_TERM:
                    apply_camera_term(self.rows[slot], words)
                else:
                    Y_a = [[words[2 * m][i] for m in range(3)] for i in range(6)]
                    W_b = [[words[2 * m + 1][i] for m in range(3)] for i in range(6)]
                    apply_pair(self.rows[slot], Y_a, W_b)
            return []
        if self._group:
            raise ValueError("a clear or read arrived inside an operand group")
        if op == LINK_CLEAR:
            self.rows = [zero_block() for _ in range(TILE_SLOTS)]
            return []
        beats = [None if row is None else pack_words(row) for row in self.rows[slot]]
        self.rows[slot] = zero_block()
        return beats

    def link_beats(self, beats):
        """Apply (op, slot, data) beats in order; returns every rdo beat produced."""
        output = []
        for op, slot, data in beats:
            output += self.link_beat(op, slot, data)
        return output


def link_operation(kind, block_slot, beats):
    op = LINK_CAMERA_TERM if kind == "camera_term" else LINK_PAIR
    return [(op, block_slot, beat) for beat in beats]


# landmarks as seen at the ports

class LandmarkRecord:
    """What happened to one landmark. values holds its Reduction when the checks reached the determinant."""

    def __init__(self, number, damping, huber_threshold):
        self.number = number
        self.observations = []
        self.damping = damping
        self.huber_threshold = huber_threshold
        self.status = "open"
        self.reason = None
        self.ring_slot = None
        self.values = None
        self.weighting = None

    @property
    def cameras(self):
        return [observation.camera for observation in self.observations]

    def descriptor(self):
        """(lmk_count, lmk_slot, lmk_cameras) of an applied landmark. Camera bits at k >= n are zero."""
        cameras = 0
        for k, camera in enumerate(self.cameras):
            cameras |= (camera & 0xF) << (4 * k)
        return len(self.observations), self.ring_slot, cameras

    def observation_slot(self, k):
        return (self.ring_slot + k) % RING_SLOTS

    def camera_term_answer(self, a):
        return camera_term_beats(self.values.U[a])

    def pair_answer(self, a, b):
        return pair_beats(self.values.Y[a], self.values.W[b])

    def tile_items(self, ownership):
        """Per tile, the items in issue order: (kind, a, b, ring slot a, ring slot b, block slot)."""
        items = [[] for _ in range(TILES)]
        cameras = self.cameras
        for kind, a, b in block_updates(cameras):
            tile, block_slot = ownership[(cameras[a], cameras[b])]
            items[tile].append((kind, a, b, self.observation_slot(a), self.observation_slot(b), block_slot))
        return items

    def operand_requests(self, ownership):
        """Per tile, the operand requests in order: (opr_req_kind, opr_req_slot_a, opr_req_slot_b, opr_req_tag)."""
        kinds = {"pair": REQUEST_PAIR, "camera_term": REQUEST_CAMERA_TERM}
        requests = []
        for tile, items in enumerate(self.tile_items(ownership)):
            requests.append([(kinds[kind], slot_a, slot_b, tile) for kind, _, _, slot_a, slot_b, _ in items])
        return requests

    def link_beats(self, ownership):
        """Per tile, the (op, slot, data) link beats of this landmark in order."""
        per_tile = []
        for items in self.tile_items(ownership):
            beats = []
            for kind, a, b, _, _, block_slot in items:
                answer = self.camera_term_answer(a) if kind == "camera_term" else self.pair_answer(a, b)
                beats += link_operation(kind, block_slot, answer)
            per_tile.append(beats)
        return per_tile


class ScuModel:
    """Bushlark-SCU at its ports, one event at a time, without cycle timing. revision is REVISION_BASE,
    REVISION_FINAL (Huber weighting), REVISION_ECO1 (the final revision with counter clears) or REVISION_ECO2
    (ECO 1 with OBS_COUNT stopping at 0xFFFFFFFF).

    Events: beat(data), write_register(address, value, strobe), read_register(address), core_reset(),
    control_reset(). A clear or readout requested through CTRL runs at once if the input is at a
    landmark boundary, else when it reaches one. Readouts land in self.readouts (816 beats each, None
    for a row that is undefined), landmarks in self.landmarks, descriptors in self.descriptors.

    A counter clear in ECO 1 loads 0 at the two edges after the write's, and an event at either of them is
    lost. The caller that places events there writes with held=True, which keeps the counter at 0 until
    release_counters(), and events in between are not counted. Without it the loads are over before the
    next event, as when software waits for the write's response.
    """

    def __init__(self, ownership=None, revision=REVISION_BASE):
        if revision not in REVISIONS:
            raise ValueError(f"unknown revision {revision}")
        self.ownership = ownership if ownership is not None else load_ownership()
        self.revision = revision
        self.huber_weighting = revision != REVISION_BASE
        self.counter_clears = revision in (REVISION_ECO1, REVISION_ECO2)
        self.obs_count_stops = revision == REVISION_ECO2
        self.held_counters = set()
        self.S = {block: [None] * 6 for block in packed_blocks()}
        self.readouts = []
        self.landmarks = []
        self.descriptors = []
        self.damping = POSITIVE_ZERO
        self.huber_threshold = HUBER_RESET
        self.pending_clear = False
        self.pending_readout = False
        self._reset_core_state()

    def _reset_core_state(self):
        self.s_valid = False
        self.obs_count = 0
        self.lmk_count = 0
        self.errors = [0, 0, 0, 0]
        self.frame_errors = 0
        self.searching = True
        self.position = 0
        self.partial = []
        self.partial_orphan = False
        self.sampled = None
        self.open_landmark = None
        self.ring_pointer = 0

    # registers

    def write_register(self, address, value, strobe=0xF, held=False):
        """AXI4-Lite write; address is a byte address or a register name."""
        address = REGISTER_ADDRESSES.get(address, address) & 0xFFC
        if address in CLEARABLE_COUNTERS:
            if self.counter_clears and strobe & 0xF:
                self.clear_counter(address, held)
            return
        if address == ADDRESS_CTRL:
            if strobe & 1:
                self.request(clear=bool(value & 1), readout=bool(value & 2))
            return
        mask = 0
        for byte in range(4):
            if strobe >> byte & 1:
                mask |= 0xFF << (8 * byte)
        if address == ADDRESS_DAMPING:
            self.damping = (self.damping & ~mask | value & mask) & 0xFFFFFFFF
        elif address == ADDRESS_HUBER_THRESHOLD:
            self.huber_threshold = (self.huber_threshold & ~mask | value & mask) & 0xFFFFFFFF

    def read_register(self, address):
        address = REGISTER_ADDRESSES.get(address, address) & 0xFFC
        values = {
            ADDRESS_ID: ID_VALUE,
            ADDRESS_CTRL: int(self.pending_clear) | int(self.pending_readout) << 1,
            ADDRESS_STATUS: int(self.s_valid) | int(self.idle) << 1,
            ADDRESS_DAMPING: self.damping,
            ADDRESS_HUBER_THRESHOLD: self.huber_threshold,
            ADDRESS_OBS_COUNT: self.obs_count,
            ADDRESS_LMK_COUNT: self.lmk_count,
            ADDRESS_ERRORS: self.errors[0] | self.errors[1] << 8 | self.errors[2] << 16 | self.errors[3] << 24,
            ADDRESS_FRAME_ERRORS: self.frame_errors,
            ADDRESS_REVISION: self.revision,
        }
        return values.get(address, 0)

    def clear_counter(self, address, held=False):
        """The loads of a counter clear. With held, events are lost until release_counters()."""
        address = REGISTER_ADDRESSES.get(address, address) & 0xFFC
        if address == ADDRESS_OBS_COUNT:
            self.obs_count = 0
        elif address == ADDRESS_FRAME_ERRORS:
            self.frame_errors = 0
        else:
            raise ValueError(f"no counter clear at {address:03x}")
        if held:
            self.held_counters.add(address)

    def release_counters(self):
        """The edge after the last load of every clear has passed."""
        self.held_counters.clear()

    def registers(self):
        names = ["OBS_COUNT", "LMK_COUNT", "ERRORS", "FRAME_ERRORS", "DAMPING", "HUBER_THRESHOLD"]
        values = {name: self.read_register(name) for name in names}
        values["S_VALID"] = int(self.s_valid)
        return values

    @property
    def idle(self):
        return self.open_landmark is None and not (self.pending_clear or self.pending_readout)

    # clear and readout

    def request(self, clear=False, readout=False):
        self.pending_clear |= clear
        self.pending_readout |= readout
        self._run_pending()

    def request_clear(self):
        self.request(clear=True)

    def request_readout(self):
        self.request(readout=True)

    def at_landmark_boundary(self):
        return self.open_landmark is None and (self.searching or self.position == 0)

    def _run_pending(self):
        if not self.at_landmark_boundary():
            return
        if self.pending_clear:
            for block in self.S:
                self.S[block] = zero_block()
            self.s_valid = True
            self.pending_clear = False
        if self.pending_readout:
            beats = []
            for block in packed_blocks():
                beats += [None if row is None else pack_words(row) for row in self.S[block]]
                self.S[block] = zero_block()
            self.readouts.append(beats)
            self.pending_readout = False

    # resets

    def core_reset(self):
        """S keeps its storage but is undefined for software. Pending requests run after the reset."""
        self._reset_core_state()
        for block in self.S:
            self.S[block] = [None] * 6
        self._run_pending()

    def control_reset(self):
        self.damping = POSITIVE_ZERO
        self.huber_threshold = HUBER_RESET

    # observation input

    def beat(self, data):
        """One beat accepted on obs_data (256-bit int)."""
        control = (data >> 224) & 0xFFFFFFFF
        position = control & 3
        first = bool(control >> 2 & 1)

        # search for a first beat
        if self.searching:
            if position != 0 or not first:
                return
            self.searching = False
            self.position = 0

        # framing
        if position != self.position:
            if ADDRESS_FRAME_ERRORS not in self.held_counters:
                self.frame_errors = min(self.frame_errors + 1, 0xFFFF)
            self.partial = []
            self.sampled = None
            self.searching = True
            self.position = 0
            self._run_pending()
            return
        if position == 0:
            self.partial_orphan = not first and self.open_landmark is None
            if first:
                self.sampled = (self.damping, self.huber_threshold)
        self.partial.append(data)
        self.position = (position + 1) % 3
        if self.position == 0:
            self._observation_complete()
        self._run_pending()

    def beats(self, beats):
        for data in beats:
            self.beat(data)

    def send_landmark(self, observations):
        self.beats(landmark_beats(observations))

    def _observation_complete(self):
        beats = self.partial
        self.partial = []
        if self.partial_orphan:
            return
        control = (beats[0] >> 224) & 0xFFFFFFFF
        first = bool(control >> 2 & 1)
        last = bool(control >> 3 & 1)
        if ADDRESS_OBS_COUNT not in self.held_counters:
            if self.obs_count_stops:
                self.obs_count = min(self.obs_count + 1, 0xFFFFFFFF)
            else:
                self.obs_count = (self.obs_count + 1) & 0xFFFFFFFF
        if first:
            if self.open_landmark is not None:
                self._close(self.open_landmark, truncated=True)
            damping, huber_threshold = self.sampled
            self.open_landmark = LandmarkRecord(len(self.landmarks), damping, huber_threshold)
            self.landmarks.append(self.open_landmark)
        self.open_landmark.observations.append(observation_from_beats(beats))
        if last:
            self._close(self.open_landmark, truncated=False)

    # landmark checks and reduction

    def _discard(self, record, reason):
        record.status = "discarded"
        record.reason = reason
        field = ERROR_FIELD[reason] // 8
        self.errors[field] = min(self.errors[field] + 1, 255)

    def _close(self, record, truncated):
        self.open_landmark = None
        cameras = record.cameras
        if len(cameras) > MAX_OBSERVATIONS:
            return self._discard(record, TOO_MANY_OBSERVATIONS)
        if truncated:
            return self._discard(record, TRUNCATED)
        if any(camera >= WINDOW for camera in cameras):
            return self._discard(record, CAMERA_OUTSIDE_WINDOW)
        if len(set(cameras)) != len(cameras):
            return self._discard(record, REPEATED_CAMERA)
        observations = record.observations
        if self.huber_weighting:
            record.weighting = weigh_landmark(observations, record.huber_threshold)
            observations = record.weighting.observations
        record.values = reduce_landmark(observations, record.damping)
        if record.values.singular:
            return self._discard(record, SINGULAR_POINT_BLOCK)

        # applied
        record.status = "applied"
        record.ring_slot = self.ring_pointer
        self.ring_pointer = (self.ring_pointer + len(cameras)) % RING_SLOTS
        self.lmk_count = (self.lmk_count + 1) & 0xFFFFFFFF
        self.descriptors.append(record.descriptor())
        values = record.values
        for kind, a, b in block_updates(cameras):
            block = self.S[(cameras[a], cameras[b])]
            if kind == "camera_term":
                apply_camera_term(block, values.U[a])
            else:
                apply_pair(block, values.Y[a], values.W[b])

    # views

    def block(self, row_camera, column_camera):
        return self.S[(row_camera, column_camera)]

    def tile_block(self, tile, slot):
        for block, owner in self.ownership.items():
            if owner == (tile, slot):
                return self.S[block]
        raise KeyError((tile, slot))


def run_events(events, ownership=None, revision=REVISION_BASE):
    """Run a list of events and return the outcome.

    Each event is a tuple: ("beat", data), ("landmark", [Observation, ...]),
    ("write", address, value[, strobe[, held]]), ("release_counters",), ("clear",), ("readout",), ("core_reset",),
    ("control_reset",).
    """
    model = ScuModel(ownership, revision)
    for event in events:
        kind = event[0]
        if kind == "beat":
            model.beat(event[1])
        elif kind == "landmark":
            model.send_landmark(event[1])
        elif kind == "write":
            model.write_register(*event[1:])
        elif kind == "release_counters":
            model.release_counters()
        elif kind == "clear":
            model.request_clear()
        elif kind == "readout":
            model.request_readout()
        elif kind == "core_reset":
            model.core_reset()
        elif kind == "control_reset":
            model.control_reset()
        else:
            raise ValueError(f"unknown event {kind}")
    return {
        "readouts": model.readouts,
        "registers": model.registers(),
        "landmarks": [(record.number, record.status, record.reason) for record in model.landmarks],
        "model": model,
    }
