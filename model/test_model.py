import math
import random
import sys
import traceback
from fractions import Fraction

import numpy

import scu_model as scu
from fp32 import INFINITY, QUIET_NAN, SIGN_BIT, fma, from_float, to_float

ONE = from_float(1.0)
FINAL = scu.REVISION_FINAL

# c against the exact Huber factor, relative: the plan's bound
FACTOR_BELOW = 3.31e-5
FACTOR_ABOVE = 5e-7

# each inverse fourth root, relative, over every input (the --accuracy sweep)
ROOT_BELOW = 1.642e-5
ROOT_ABOVE = 1.3e-7


def floats(values):
    return [from_float(value) for value in values]


def observation(camera, a0, a1, b0=(1.0, 0.0, 0.0), b1=(0.0, 1.0, 0.0)):
    return scu.Observation([floats(a0), floats(a1)], [floats(b0), floats(b1)], camera)


def block_floats(block):
    return [[to_float(word) for word in row] for row in block]


def cleared_model(damping=1.0):
    model = scu.ScuModel()
    model.request_clear()
    model.write_register(scu.ADDRESS_DAMPING, from_float(damping))
    return model


def snapshot(model):
    return {block: [list(row) for row in rows] for block, rows in model.S.items()}


def nonzero_blocks(model):
    return sorted(block for block, rows in model.S.items() if any(word for row in rows for word in row))


# hand-worked landmarks

def test_seed_table():
    assert scu.SEED_TABLE[0] == 252
    assert scu.SEED_TABLE[63] == 1
    assert all(0 < value < 256 for value in scu.SEED_TABLE)


def test_packed_order():
    assert scu.packed_index(0, 0) == 0
    assert scu.packed_index(0, 15) == 15
    assert scu.packed_index(1, 1) == 16
    assert scu.packed_index(15, 15) == 135
    assert [scu.packed_index(i, j) for i, j in scu.packed_blocks()] == list(range(136))


def test_one_observation_by_hand():
    # v = diag(2, 2, 1), so d = 4, r = 1/4, P = diag(1/2, 1/2, 1) and S(c, c) = U - U/2
    model = cleared_model(damping=1.0)
    model.send_landmark([observation(3, [1, 2, 0, 0, 0, 0], [0, 0, 0, 3, 0, 0])])
    record = model.landmarks[0]
    values = record.values
    assert record.status == "applied"
    assert values.d == from_float(4.0)
    assert values.r_seed == 0x3E7E0000
    assert values.e[0] == from_float(2.0 ** -7)
    assert values.r == from_float(0.25)
    assert block_floats(values.P) == [[0.5, 0, 0], [0, 0.5, 0], [0, 0, 1.0]]
    expected = [[0.0] * 6 for _ in range(6)]
    expected[0][0] = 0.5
    expected[0][1] = expected[1][0] = 1.0
    expected[1][1] = 2.0
    expected[3][3] = 4.5
    assert block_floats(model.block(3, 3)) == expected
    assert nonzero_blocks(model) == [(3, 3)]
    assert model.registers()["LMK_COUNT"] == 1
    assert model.registers()["OBS_COUNT"] == 1


def exact_inverse(matrix):
    m = [[Fraction(value) for value in row] for row in matrix]
    cofactor = [[m[(i + 1) % 3][(j + 1) % 3] * m[(i + 2) % 3][(j + 2) % 3]
                 - m[(i + 1) % 3][(j + 2) % 3] * m[(i + 2) % 3][(j + 1) % 3]
                 for j in range(3)] for i in range(3)]
    determinant = sum(m[0][j] * cofactor[0][j] for j in range(3))
    return numpy.array([[float(cofactor[j][i] / determinant) for j in range(3)] for i in range(3)])


def closed_form(observations, damping):
    """S contribution of a landmark in float64, exact for the small values used here."""
    a = [numpy.array([[to_float(w) for w in row] for row in obs.a]) for obs in observations]
    b = [numpy.array([[to_float(w) for w in row] for row in obs.b]) for obs in observations]
    v = sum(bk.T @ bk for bk in b) + damping * numpy.eye(3)
    p = exact_inverse(v)
    blocks = {}
    for x, obs_x in enumerate(observations):
        for y, obs_y in enumerate(observations):
            if obs_x.camera <= obs_y.camera:
                term = -(a[x].T @ b[x]) @ p @ (a[y].T @ b[y]).T
                if x == y:
                    term = term + a[x].T @ a[x]
                blocks[(obs_x.camera, obs_y.camera)] = term
    return blocks


def test_three_observations_closed_form():
    observations = [
        observation(9, [1, 0, 2, 0, 0, -1], [0, 1, 0, 0, 4, 0]),
        observation(2, [0, 0, 1, 1, 0, 0], [2, 0, 0, 0, 0, 1], b0=(0, 0, 1), b1=(1, 0, 0)),
        observation(5, [1, 1, 0, 0, 0, 0], [0, 0, 0, 0, 1, 1], b0=(0, 1, 0), b1=(0, 0, 1)),
    ]
    # V = 2 I, damped by 2, so P = I/4 exactly
    model = cleared_model(damping=2.0)
    model.send_landmark(observations)
    assert model.landmarks[0].status == "applied"
    assert model.landmarks[0].values.r == from_float(1 / 64)
    assert block_floats(model.landmarks[0].values.P) == (0.25 * numpy.eye(3)).tolist()
    expected = closed_form(observations, 2.0)
    assert nonzero_blocks(model) == sorted(block for block, term in expected.items() if term.any())
    for block, term in expected.items():
        assert block_floats(model.block(*block)) == term.tolist(), block
    assert all(word != 0x80000000 for rows in model.S.values() for row in rows for word in row)


def test_full_inverse_by_hand():
    # v = J + I, so d = 4 and P = (4I - J)/4, with every off-diagonal term of the adjugate in use
    landmark = [observation(6, [1, 0, 2, 0, 0, 1], [0, 3, 0, 1, 0, 0], b0=(1, 1, 1), b1=(0, 0, 0))]
    model = cleared_model(damping=1.0)
    model.send_landmark(landmark)
    values = model.landmarks[0].values
    assert block_floats(values.adj) == [[3, -1, -1], [-1, 3, -1], [-1, -1, 3]]
    assert values.d == from_float(4.0)
    assert block_floats(values.P) == [[0.75, -0.25, -0.25], [-0.25, 0.75, -0.25], [-0.25, -0.25, 0.75]]
    assert block_floats(model.block(6, 6)) == closed_form(landmark, 1.0)[(6, 6)].tolist()


def test_random_landmarks_near_float64():
    rng = random.Random(7)
    model = cleared_model(damping=0.5)
    for _ in range(20):
        cameras = rng.sample(range(16), rng.randint(1, 6))
        landmark = [observation(c, [rng.uniform(-1, 1) for _ in range(6)], [rng.uniform(-1, 1) for _ in range(6)],
                                b0=[rng.uniform(-1, 1) for _ in range(3)], b1=[rng.uniform(-1, 1) for _ in range(3)])
                    for c in cameras]
        model.request_clear()
        model.send_landmark(landmark)
        for block, term in closed_form(landmark, 0.5).items():
            difference = numpy.abs(numpy.array(block_floats(model.block(*block))) - term).max()
            assert difference <= 1e-5 * max(1.0, numpy.abs(term).max()), (block, difference)


def test_landmarks_accumulate_in_order():
    first = [observation(0, [1, 0, 0, 0, 0, 0], [0, 1, 0, 0, 0, 0]), observation(1, [0, 0, 1, 0, 0, 0], [0, 0, 0, 1, 0, 0])]
    second = [observation(1, [0, 0, 1, 0, 0, 0], [0, 0, 0, 0, 1, 0]), observation(3, [0, 1, 0, 0, 0, 0], [1, 0, 0, 0, 0, 0])]
    model = cleared_model(damping=2.0)
    model.send_landmark(first)
    model.send_landmark(second)
    expected = closed_form(first, 2.0)
    for block, term in closed_form(second, 2.0).items():
        expected[block] = expected.get(block, 0) + term
    for block, term in expected.items():
        assert block_floats(model.block(*block)) == term.tolist(), block


# discarded landmarks leave S unchanged

def discard_case(observations, reason, field, damping=1.0):
    model = cleared_model(1.0)
    model.send_landmark([observation(7, [1, 0, 0, 0, 0, 0], [0, 1, 0, 0, 0, 0])])
    before = snapshot(model)
    model.write_register(scu.ADDRESS_DAMPING, from_float(damping))
    model.send_landmark(observations)
    record = model.landmarks[1]
    assert record.status == "discarded", record.status
    assert record.reason == reason, record.reason
    assert snapshot(model) == before
    errors = model.registers()["ERRORS"]
    assert errors == 1 << field, hex(errors)
    assert model.registers()["LMK_COUNT"] == 1
    assert model.descriptors == [model.landmarks[0].descriptor()]
    return model


def test_discard_seventeen_observations():
    observations = [observation(k % 16, [1, 0, 0, 0, 0, 0], [0, 1, 0, 0, 0, 0]) for k in range(17)]
    model = discard_case(observations, scu.TOO_MANY_OBSERVATIONS, 0)
    assert model.registers()["OBS_COUNT"] == 18


def test_discard_truncated():
    observations = [observation(k, [1, 0, 0, 0, 0, 0], [0, 1, 0, 0, 0, 0]) for k in range(3)]
    beats = scu.landmark_beats(observations)[:6]
    model = cleared_model()
    model.beats(beats)
    before = snapshot(model)
    model.send_landmark([observation(4, [0, 1, 0, 0, 0, 0], [0, 0, 1, 0, 0, 0])])
    assert model.landmarks[0].reason == scu.TRUNCATED
    assert model.landmarks[1].status == "applied"
    assert model.registers()["ERRORS"] == 1
    assert before == snapshot(model) | {(4, 4): scu.zero_block()}
    assert nonzero_blocks(model) == [(4, 4)]


def test_discard_repeated_camera():
    observations = [observation(3, [1, 0, 0, 0, 0, 0], [0, 1, 0, 0, 0, 0]), observation(3, [0, 1, 0, 0, 0, 0], [1, 0, 0, 0, 0, 0])]
    discard_case(observations, scu.REPEATED_CAMERA, 8)


def test_discard_camera_outside_window():
    observations = [observation(16, [1, 0, 0, 0, 0, 0], [0, 1, 0, 0, 0, 0])]
    discard_case(observations, scu.CAMERA_OUTSIDE_WINDOW, 16)


def test_discard_priority_outside_over_repeated():
    observations = [observation(200, [1, 0, 0, 0, 0, 0], [0, 1, 0, 0, 0, 0]), observation(200, [0, 1, 0, 0, 0, 0], [1, 0, 0, 0, 0, 0])]
    discard_case(observations, scu.CAMERA_OUTSIDE_WINDOW, 16)


def test_discard_priority_count_over_camera():
    observations = [observation(20, [1, 0, 0, 0, 0, 0], [0, 1, 0, 0, 0, 0]) for _ in range(17)]
    discard_case(observations, scu.TOO_MANY_OBSERVATIONS, 0)


def test_discard_singular():
    observations = [observation(2, [1, 0, 0, 0, 0, 0], [0, 1, 0, 0, 0, 0])]
    model = discard_case(observations, scu.SINGULAR_POINT_BLOCK, 24, damping=0.0)
    assert model.landmarks[1].values.d == 0


def test_discard_not_finite():
    observations = [observation(2, [1, 0, 0, 0, 0, 0], [0, 1, 0, 0, 0, 0], b0=(2.0 ** 100, 0, 0))]
    discard_case(observations, scu.SINGULAR_POINT_BLOCK, 24)


def test_determinant_magnitude_limit():
    zero_b = dict(b0=(0, 0, 0), b1=(0, 0, 0))
    discard_case([observation(2, [1, 0, 0, 0, 0, 0], [0, 0, 0, 0, 0, 0], **zero_b)], scu.SINGULAR_POINT_BLOCK, 24,
                 damping=2.0 ** 42)
    model = cleared_model(damping=1.75 * 2.0 ** 41)
    model.send_landmark([observation(2, [1, 0, 0, 0, 0, 0], [0, 0, 0, 0, 0, 0], **zero_b)])
    assert (model.landmarks[0].values.d >> 23) & 0xFF == 252
    assert model.landmarks[0].status == "applied"


def test_errors_saturate():
    model = cleared_model()
    for _ in range(300):
        model.send_landmark([observation(99, [1, 0, 0, 0, 0, 0], [0, 1, 0, 0, 0, 0])])
    assert model.registers()["ERRORS"] == 255 << 16
    assert model.registers()["OBS_COUNT"] == 300


# framing

def test_misaligned_beat():
    landmark = [observation(k, [1, 0, 0, 0, 0, 0], [0, 1, 0, 0, 0, 0]) for k in range(3)]
    beats = scu.landmark_beats(landmark)
    model = cleared_model()

    # beat 1 of the second observation is lost
    model.beats(beats[:4] + beats[5:])
    registers = model.registers()
    assert registers["FRAME_ERRORS"] == 1
    assert registers["OBS_COUNT"] == 1
    assert model.landmarks[0].status == "open"

    # the next first beat regains framing and truncates the open landmark
    model.send_landmark([observation(5, [1, 0, 0, 0, 0, 0], [0, 1, 0, 0, 0, 0])])
    registers = model.registers()
    assert registers["ERRORS"] == 1
    assert registers["LMK_COUNT"] == 1
    assert registers["OBS_COUNT"] == 2
    assert nonzero_blocks(model) == [(5, 5)]


def test_beat_field_three():
    beat = scu.landmark_beats([observation(1, [1, 0, 0, 0, 0, 0], [0, 1, 0, 0, 0, 0])])[0]
    model = cleared_model()
    model.beat(beat | 3 << 224)
    assert model.registers()["FRAME_ERRORS"] == 0
    model.beat(beat)
    model.beat(beat | 3 << 224)
    assert model.registers()["FRAME_ERRORS"] == 1


def test_frame_errors_saturate():
    beat = scu.landmark_beats([observation(1, [1, 0, 0, 0, 0, 0], [0, 1, 0, 0, 0, 0])])[0]
    model = cleared_model()
    for _ in range(70000):
        model.beat(beat)
        model.beat(beat)
    assert model.registers()["FRAME_ERRORS"] == 0xFFFF


def test_core_reset_mid_landmark():
    landmark = [observation(k, [1, 0, 0, 0, 0, 0], [0, 1, 0, 0, 0, 0]) for k in range(3)]
    beats = scu.landmark_beats(landmark)
    model = cleared_model()
    model.beats(beats[:4])
    model.core_reset()
    assert model.registers()["S_VALID"] == 0
    model.request_clear()

    # the rest of the interrupted landmark is dropped without a count
    model.beats(beats[4:])
    model.send_landmark([observation(6, [1, 0, 0, 0, 0, 0], [0, 1, 0, 0, 0, 0])])
    registers = model.registers()
    assert registers["FRAME_ERRORS"] == 0
    assert registers["ERRORS"] == 0
    assert registers["OBS_COUNT"] == 1
    assert registers["LMK_COUNT"] == 1
    assert registers["S_VALID"] == 1
    assert nonzero_blocks(model) == [(6, 6)]


def test_observation_outside_landmark_dropped():
    beats = scu.observation_beats(observation(1, [1, 0, 0, 0, 0, 0], [0, 1, 0, 0, 0, 0]), first=False, last=True)
    model = cleared_model()
    model.send_landmark([observation(2, [1, 0, 0, 0, 0, 0], [0, 1, 0, 0, 0, 0])])
    model.beats(beats)
    registers = model.registers()
    assert registers["OBS_COUNT"] == 1
    assert registers["FRAME_ERRORS"] == 0
    assert nonzero_blocks(model) == [(2, 2)]


# registers, clear and readout

def test_damping_sampled_at_first_beat():
    landmark = [observation(0, [1, 0, 0, 0, 0, 0], [0, 1, 0, 0, 0, 0]), observation(1, [0, 1, 0, 0, 0, 0], [1, 0, 0, 0, 0, 0])]
    beats = scu.landmark_beats(landmark)
    model = cleared_model(damping=2.0)
    model.beat(beats[0])
    model.write_register(scu.ADDRESS_DAMPING, from_float(8.0))
    model.beats(beats[1:])
    assert model.landmarks[0].damping == from_float(2.0)
    assert model.landmarks[0].values.v[0][0] == from_float(4.0)


def test_register_strobes_and_reset_values():
    model = scu.ScuModel()
    assert model.read_register(scu.ADDRESS_ID) == 0x42534355
    assert model.read_register(scu.ADDRESS_HUBER_THRESHOLD) == 0x7F800000
    assert model.read_register(0x100) == 0
    model.write_register(scu.ADDRESS_DAMPING, 0x11223344, strobe=0b0101)
    assert model.read_register(scu.ADDRESS_DAMPING) == 0x00220044
    model.write_register(scu.ADDRESS_CTRL, 1, strobe=0b0010)
    assert model.registers()["S_VALID"] == 0
    model.write_register(scu.ADDRESS_CTRL, 1, strobe=0b0001)
    assert model.registers()["S_VALID"] == 1
    model.control_reset()
    assert model.read_register(scu.ADDRESS_DAMPING) == 0


def test_readout_order_and_clearing():
    model = cleared_model(damping=1.0)
    model.send_landmark([observation(1, [1, 0, 0, 0, 0, 0], [0, 1, 0, 0, 0, 0]),
                         observation(4, [0, 0, 1, 0, 0, 0], [0, 0, 0, 1, 0, 0])])
    expected = snapshot(model)
    model.request_readout()
    beats = model.readouts[0]
    assert len(beats) == scu.READOUT_BEATS
    for p, block in enumerate(scu.packed_blocks()):
        for row in range(6):
            assert scu.unpack_words(beats[6 * p + row], 6) == expected[block][row]
    assert nonzero_blocks(model) == []
    assert model.registers()["S_VALID"] == 1


def test_readout_waits_for_open_landmark():
    landmark = [observation(0, [1, 0, 0, 0, 0, 0], [0, 1, 0, 0, 0, 0]), observation(3, [0, 1, 0, 0, 0, 0], [1, 0, 0, 0, 0, 0])]
    beats = scu.landmark_beats(landmark)
    model = cleared_model()
    model.beats(beats[:2])
    model.request_readout()
    assert model.readouts == []
    assert model.read_register(scu.ADDRESS_CTRL) == 2
    model.beats(beats[2:])
    assert len(model.readouts) == 1
    assert model.read_register(scu.ADDRESS_CTRL) == 0
    assert any(beat for beat in model.readouts[0])


def test_clear_then_readout_sends_zeros():
    model = cleared_model()
    model.send_landmark([observation(2, [1, 0, 0, 0, 0, 0], [0, 1, 0, 0, 0, 0])])
    model.beats(scu.landmark_beats([observation(3, [1, 0, 0, 0, 0, 0], [0, 1, 0, 0, 0, 0])] * 2)[:3])
    model.request_readout()
    model.request_clear()
    model.beats(scu.landmark_beats([observation(3, [1, 0, 0, 0, 0, 0], [0, 1, 0, 0, 0, 0])] * 2)[3:])
    assert model.readouts[0] == [0] * scu.READOUT_BEATS


def test_readout_after_core_reset_is_undefined():
    model = cleared_model()
    model.core_reset()
    model.request_readout()
    assert all(beat is None for beat in model.readouts[0])
    model.request_readout()
    assert model.readouts[1] == [0] * scu.READOUT_BEATS
    assert model.registers()["S_VALID"] == 0


# partition views

def test_descriptors_and_ring_slots():
    model = cleared_model()
    model.send_landmark([observation(k, [1, 0, 0, 0, 0, 0], [0, 1, 0, 0, 0, 0]) for k in (3, 9, 12)])
    model.send_landmark([observation(99, [1, 0, 0, 0, 0, 0], [0, 1, 0, 0, 0, 0])])
    model.send_landmark([observation(k, [1, 0, 0, 0, 0, 0], [0, 1, 0, 0, 0, 0]) for k in range(15, -1, -1)])
    model.send_landmark([observation(k, [1, 0, 0, 0, 0, 0], [0, 1, 0, 0, 0, 0]) for k in range(14)])
    assert model.descriptors[0] == (3, 0, 0xC93)
    assert model.descriptors[1][:2] == (16, 3)
    assert model.descriptors[1][2] == 0x0123456789ABCDEF
    assert model.descriptors[2][:2] == (14, 19)
    assert model.landmarks[3].observation_slot(13) == 0


def test_pair_answer_beats():
    landmark = [observation(0, [1, 2, 3, 4, 5, 6], [0, 1, 0, 0, 0, 0]), observation(5, [0, 0, 1, 0, 0, 0], [7, 0, 0, 0, 0, 1])]
    model = cleared_model(damping=2.0)
    model.send_landmark(landmark)
    record = model.landmarks[0]
    answer = record.pair_answer(0, 1)
    for m in range(3):
        assert scu.unpack_words(answer[2 * m], 6) == [record.values.Y[0][i][m] for i in range(6)]
        assert scu.unpack_words(answer[2 * m + 1], 6) == [record.values.W[1][i][m] for i in range(6)]
    rows = [scu.unpack_words(beat, 6) for beat in record.camera_term_answer(1)]
    assert rows == record.values.U[1]


def test_tile_link_matches_model():
    landmarks = [
        [observation(c, [1, 0.5, 0, 0, 0.25, 0], [0, 1, 0, 3, 0, 0], b0=(1, 0, 0.5), b1=(0, 1, 0.25)) for c in (0, 8, 11)],
        [observation(c, [0.75, 0, 1, 0, 0, 2], [0, 1, 0, 0.5, 1, 0], b0=(1, 0.5, 0), b1=(0, 0.125, 1)) for c in (8, 0, 3)],
    ]
    model = cleared_model(damping=0.5)
    tiles = [scu.ScatterTileModel() for _ in range(scu.TILES)]
    for tile in tiles:
        tile.link_beat(scu.LINK_CLEAR, 0, 0)
    for landmark in landmarks:
        model.send_landmark(landmark)
        for tile, beats in zip(tiles, model.landmarks[-1].link_beats(model.ownership)):
            tile.link_beats(beats)
    for block, (tile, slot) in model.ownership.items():
        assert tiles[tile].block(slot) == model.block(*block), block
    tile, slot = model.ownership[(0, 8)]
    beats = tiles[tile].link_beat(scu.LINK_READ, slot, 0)
    assert [scu.unpack_words(beat, 6) for beat in beats] == model.block(0, 8)
    assert tiles[tile].block(slot) == scu.zero_block()


def test_ownership_table_shape():
    table = scu.load_ownership()
    assert sorted(table) == scu.packed_blocks()
    for tile in range(scu.TILES):
        assert sorted(slot for owner, slot in table.values() if owner == tile) == list(range(scu.TILE_SLOTS))


# Huber weighting (final revision)

def residual_observation(camera, residual, a0=(1, 0, 2, 0, 0, 1), a1=(0, 3, 0, 1, 0, 0), b0=(1, 0.5, 0),
                         b1=(0, 1, 0.25)):
    return scu.Observation([floats(a0), floats(a1)], [floats(b0), floats(b1)], camera, residual)


def final_model(damping=1.0, threshold=None):
    model = scu.ScuModel(revision=FINAL)
    model.request_clear()
    model.write_register(scu.ADDRESS_DAMPING, from_float(damping))
    if threshold is not None:
        model.write_register(scu.ADDRESS_HUBER_THRESHOLD, threshold)
    return model


def exact_factor(residual, threshold):
    """sqrt(|k| / |r|) above the threshold, else 1, in float64 from the words as the lanes take them."""
    r0, r1, k = (0.0 if (word >> 23) & 0xFF == 0 else to_float(word) for word in (*residual, threshold))
    norm = math.hypot(r0, r1)
    return 1.0 if norm <= abs(k) else math.sqrt(abs(k) / norm)


def factor_of(residual, threshold):
    weighting = scu.Weighting(threshold)
    return scu.huber_factor(scu.residual_square(residual), weighting.threshold_square, weighting.threshold_root)


def outcome(model):
    """Everything seen at the ports: S, counters, readouts, descriptors and every operand answer."""
    records = []
    for record in model.landmarks:
        answers = None
        if record.status == "applied":
            count = len(record.cameras)
            answers = [record.camera_term_answer(a) for a in range(count)]
            answers += [record.pair_answer(a, b) for a in range(count) for b in range(count)]
        records.append((record.status, record.reason, answers))
    return snapshot(model), model.registers(), model.readouts, model.descriptors, records


def special_word(rng):
    return rng.choice([0, SIGN_BIT, 0x00000001, 0x807FFFFF, INFINITY, INFINITY | SIGN_BIT, QUIET_NAN, 0x7F800001,
                       0xFFC00000, from_float(2.0 ** 70), from_float(-2.0 ** -70), from_float(3.0), from_float(-0.5)])


def mixed_landmarks(rng, count):
    """Landmarks with ordinary and special residuals, and a few special row words."""
    landmarks = []
    for index in range(count):
        cameras = rng.sample(range(16), rng.randint(1, 6))
        if index % 9 == 4:
            cameras.append(cameras[0])
        landmark = []
        for camera in cameras:
            residual = tuple(special_word(rng) if rng.random() < 0.4 else from_float(rng.uniform(-30, 30))
                             for _ in range(2))
            rows = [[from_float(rng.uniform(-1, 1)) for _ in range(width)] for width in (6, 6, 3, 3)]
            if index % 7 == 3:
                rows[rng.randrange(4)][0] = special_word(rng)
            landmark.append(scu.Observation(rows[:2], rows[2:], camera, residual))
        landmarks.append(landmark)
    return landmarks


def run_both(landmarks, threshold=None, damping=0.5):
    models = [scu.ScuModel(), scu.ScuModel(revision=FINAL)]
    for model in models:
        model.request_clear()
        model.write_register(scu.ADDRESS_DAMPING, from_float(damping))
        if threshold is not None:
            model.write_register(scu.ADDRESS_HUBER_THRESHOLD, threshold)
        for landmark in landmarks:
            model.send_landmark(landmark)
        model.request_readout()
    return models


def test_root_seed_table():
    table = scu.ROOT_SEED_TABLE
    assert table[0][0] == 510 and table[3][63] == 1
    assert all(1 <= value <= 510 for row in table for value in row)
    for residue in range(4):
        for m in range(64):
            seed = 0.5 * (1 + table[residue][m] / 512)
            for z in (2 ** residue * (1 + m / 64), 2 ** residue * (1 + (m + 1) / 64)):
                assert abs(seed * z ** 0.25 - 1) < 2.57e-3, (residue, m)


def test_huber_reset_threshold_is_base():
    rng = random.Random(31)
    landmarks = mixed_landmarks(rng, 60)
    base, final = run_both(landmarks)
    assert outcome(final) == outcome(base)
    assert any(record.status == "applied" for record in final.landmarks)
    assert any(record.reason == scu.SINGULAR_POINT_BLOCK for record in final.landmarks)
    assert all(factor == ONE for record in final.landmarks if record.weighting for factor in record.weighting.factors)

    # thresholds whose square is infinite act as the reset value
    for threshold in (INFINITY | SIGN_BIT, from_float(2.0 ** 64), from_float(-3e38)):
        base, final = run_both(landmarks[:20], threshold)
        assert outcome(final) == outcome(base), hex(threshold)


def test_huber_below_at_and_above_threshold():
    k = from_float(5.0)
    cases = [
        ((from_float(1.0), from_float(2.0)), ONE),
        ((from_float(3.0), from_float(4.0)), ONE),
        ((from_float(-4.0), from_float(3.0)), ONE),
        ((from_float(3.0), 0x40800001), None),
        ((from_float(5.0), 0), ONE),
        ((0x40A00001, 0), None),
        ((from_float(30.0), from_float(-40.0)), None),
        ((from_float(5e6), 0), None),
    ]
    for residual, expected in cases:
        c = factor_of(residual, k)
        if expected is not None:
            assert c == expected, (residual, hex(c))
        else:
            error = to_float(c) / exact_factor(residual, k) - 1
            assert -FACTOR_BELOW <= error <= FACTOR_ABOVE, (residual, error)
            assert c < ONE
    assert abs(to_float(factor_of((from_float(30.0), from_float(40.0)), k)) - math.sqrt(0.1)) < 1e-5
    assert factor_of((from_float(3.0), 0x40800001), k) > 0x3F7FFF00

    # the weighted rows reach V, W, U and Y
    observations = [residual_observation(2, (from_float(30.0), from_float(40.0))),
                    residual_observation(9, (from_float(1.0), 0), b0=(0, 1, 0), b1=(0, 0, 1))]
    model = final_model(damping=1.0, threshold=k)
    model.send_landmark(observations)
    record = model.landmarks[0]
    c = record.weighting.factors[0]
    assert record.weighting.factors[1] == ONE
    weighted = record.weighting.observations[0]
    assert weighted.a == [[fma(word, c, 0) for word in row] for row in observations[0].a]
    assert weighted.b == [[fma(word, c, 0) for word in row] for row in observations[0].b]
    assert record.values.U[0] == scu.camera_term(weighted)
    assert record.values.W[0] == scu.cross_block(weighted)
    reference = [scu.Observation([[word for word in row] for row in weighted.a], weighted.b, 2),
                 observations[1]]
    expected = cleared_model(damping=1.0)
    expected.send_landmark(reference)
    assert snapshot(model) == snapshot(expected)

    # against float64 with the exact weight on both rows
    scale = exact_factor((from_float(30.0), from_float(40.0)), k)
    scaled = [scu.Observation([floats([to_float(w) * scale for w in row]) for row in observations[0].a],
                              [floats([to_float(w) * scale for w in row]) for row in observations[0].b], 2),
              observations[1]]
    for block, term in closed_form(scaled, 1.0).items():
        difference = numpy.abs(numpy.array(block_floats(model.block(*block))) - term).max()
        assert difference <= 1e-4 * max(1.0, numpy.abs(term).max()), (block, difference)


def test_huber_special_residuals():
    k = from_float(2.0)
    assert factor_of((0, 0), k) == ONE
    assert factor_of((SIGN_BIT, 0x00000001), k) == ONE
    assert factor_of((0x007FFFFF, from_float(1.0)), k) == ONE
    assert factor_of((INFINITY, 0), k) == 0
    assert factor_of((from_float(1.0), INFINITY | SIGN_BIT), k) == 0
    assert factor_of((from_float(2.0 ** 70), 0), k) == 0
    assert factor_of((from_float(1.5 * 2.0 ** 63), from_float(1.5 * 2.0 ** 63)), k) == 0
    assert factor_of((QUIET_NAN, 0), k) == QUIET_NAN
    assert factor_of((0, 0xFF800001), k) == QUIET_NAN

    # an infinite residual removes the observation, a NaN discards the landmark
    model = final_model(damping=1.0, threshold=k)
    model.send_landmark([residual_observation(4, (INFINITY, 0))])
    assert model.landmarks[0].status == "applied"
    assert nonzero_blocks(model) == []
    assert block_floats(model.landmarks[0].values.v) == numpy.eye(3).tolist()
    model.send_landmark([residual_observation(5, (from_float(1.0), 0)), residual_observation(6, (0, QUIET_NAN))])
    assert model.landmarks[1].reason == scu.SINGULAR_POINT_BLOCK
    assert model.registers()["ERRORS"] == 1 << 24
    assert nonzero_blocks(model) == []


def test_huber_special_thresholds():
    residual = (from_float(3.0), from_float(4.0))
    assert factor_of(residual, 0) == 0
    assert factor_of(residual, SIGN_BIT) == 0
    assert factor_of(residual, 0x00400000) == 0
    assert factor_of(residual, from_float(2.0 ** -70)) == 0
    assert factor_of((0, 0), 0) == ONE
    assert factor_of(residual, QUIET_NAN) == QUIET_NAN
    assert factor_of((0, 0), 0xFF800001) == QUIET_NAN
    assert factor_of(residual, from_float(-2.0)) == factor_of(residual, from_float(2.0)) < ONE
    assert factor_of(residual, from_float(-5.0)) == ONE

    # a negative threshold weighs exactly as its magnitude
    landmark = [residual_observation(c, (from_float(0.5 * c), from_float(-1.0))) for c in (1, 6, 12)]
    results = []
    for threshold in (from_float(2.5), from_float(-2.5), INFINITY):
        model = final_model(threshold=threshold)
        model.send_landmark(landmark)
        results.append(snapshot(model))
    assert results[0] == results[1] != results[2]

    # a zero threshold leaves only the damping; a NaN threshold discards every landmark
    model = final_model(damping=2.0, threshold=0)
    model.send_landmark(landmark)
    assert model.landmarks[0].status == "applied" and nonzero_blocks(model) == []
    model = final_model(threshold=QUIET_NAN)
    model.send_landmark([residual_observation(3, (0, 0))])
    assert model.landmarks[0].reason == scu.SINGULAR_POINT_BLOCK


def random_word(rng, low, high):
    """A word of either sign with an exponent field from low to high and a random fraction."""
    return rng.getrandbits(1) << 31 | rng.randint(max(low, 64), min(high, 188)) << 23 | rng.getrandbits(23)


def sampled_case(rng, index):
    """(residual, k) with |k| and every nonzero residual word between 2^-63 and 2^62, often near the threshold."""
    k = random_word(rng, 64, 188)
    exponent = (k >> 23) & 0xFF
    kind = index % 4
    if kind == 0:
        residual = (random_word(rng, 64, 188), random_word(rng, 64, 188) if rng.random() < 0.8 else 0)
    elif kind == 1:
        residual = (random_word(rng, exponent - 4, exponent + 6), random_word(rng, exponent - 4, exponent + 6))
    elif kind == 2:
        residual = ((k & 0x7FFFFFFF) + rng.randint(-16, 16), 0)
    else:
        residual = (0, random_word(rng, exponent - 1, exponent))
    return residual, k


def test_huber_sampled_accuracy():
    rng = random.Random(57)
    for index in range(4000):
        residual, k = sampled_case(rng, index)
        error = to_float(factor_of(residual, k)) / exact_factor(residual, k) - 1
        assert -FACTOR_BELOW <= error <= FACTOR_ABOVE, ([hex(word) for word in residual], hex(k), error)


def test_huber_factor_at_seed_interval_edge():
    # s crosses into the next seed interval here, so the larger residual gets the larger factor. Any change to
    # the seed table or the step moves these words.
    below, above = (0x401460BD, 0), (0x401460BE, 0)
    assert scu.residual_square(below) == 0x40ABFFFE
    assert scu.residual_square(above) == 0x40AC0000
    assert factor_of(below, ONE) == 0x3F28205D
    assert factor_of(above, ONE) == 0x3F2820D2


def test_huber_threshold_sampled_at_first_beat():
    landmark = [residual_observation(0, (from_float(4.0), 0)), residual_observation(3, (from_float(4.0), 0))]
    beats = scu.landmark_beats(landmark)
    model = final_model(threshold=from_float(1.0))
    model.beat(beats[0])
    model.write_register(scu.ADDRESS_HUBER_THRESHOLD, from_float(16.0))
    model.beats(beats[1:4])
    model.control_reset()
    model.beats(beats[4:])
    record = model.landmarks[0]
    assert record.huber_threshold == from_float(1.0)
    assert record.weighting.factors[0] == record.weighting.factors[1] < ONE
    assert model.read_register(scu.ADDRESS_HUBER_THRESHOLD) == INFINITY
    assert model.read_register(scu.ADDRESS_REVISION) == 1


# counter clears (ECO 1)

ECO1 = scu.REVISION_ECO1
SINGLE = observation(2, [1, 0, 0, 0, 0, 0], [0, 1, 0, 0, 0, 0])


def eco1_model():
    model = scu.ScuModel(revision=ECO1)
    model.request_clear()
    model.write_register(scu.ADDRESS_DAMPING, from_float(1.0))
    return model


def misaligned(model, count=1):
    """count misaligned beats: a first beat 0, then a beat 2 where beat 1 is due."""
    beat0, _, beat2 = scu.landmark_beats([SINGLE])
    for _ in range(count):
        model.beats([beat0, beat2])


def counted(model, observations=1):
    for _ in range(observations):
        model.send_landmark([SINGLE])


def counter_clear_findings(make_model):
    """What a model does against the ECO 1 counter clears that the interface manual forbids; empty if nothing."""
    findings = []

    def expect(what, seen, wanted):
        if seen != wanted:
            findings.append(f"{what}: {seen}, expected {wanted}")

    model = make_model()
    expect("REVISION", model.read_register(scu.ADDRESS_REVISION), 2)

    # byte enables: none does nothing, any single one clears, whatever the data
    counted(model, 3)
    misaligned(model, 2)
    model.write_register(scu.ADDRESS_OBS_COUNT, 0xFFFFFFFF, strobe=0)
    model.write_register(scu.ADDRESS_FRAME_ERRORS, 0xFFFFFFFF, strobe=0)
    expect("OBS_COUNT after a write without byte enables", model.read_register(scu.ADDRESS_OBS_COUNT), 3)
    expect("FRAME_ERRORS after a write without byte enables", model.read_register(scu.ADDRESS_FRAME_ERRORS), 2)
    for strobe, data in ((0x1, 0), (0x2, 0x00000100), (0x4, 0xFFFFFFFF), (0x8, 0x12345678)):
        counted(model)
        misaligned(model)
        model.write_register(scu.ADDRESS_OBS_COUNT, data, strobe)
        expect(f"OBS_COUNT after strobe {strobe:x}", model.read_register(scu.ADDRESS_OBS_COUNT), 0)
        model.write_register(scu.ADDRESS_FRAME_ERRORS, data, strobe)
        expect(f"FRAME_ERRORS after strobe {strobe:x}", model.read_register(scu.ADDRESS_FRAME_ERRORS), 0)

    # a write to one counter leaves the other, and a read clears nothing
    counted(model, 2)
    misaligned(model, 3)
    model.write_register(scu.ADDRESS_OBS_COUNT, 0)
    expect("FRAME_ERRORS after a clear of OBS_COUNT", model.read_register(scu.ADDRESS_FRAME_ERRORS), 3)
    counted(model)
    model.write_register(scu.ADDRESS_FRAME_ERRORS, 0)
    expect("OBS_COUNT after a clear of FRAME_ERRORS", model.read_register(scu.ADDRESS_OBS_COUNT), 1)
    expect("OBS_COUNT read twice", model.read_register(scu.ADDRESS_OBS_COUNT), 1)

    # events at W or earlier, at W+1 or W+2, and at W+3
    for address, event in ((scu.ADDRESS_OBS_COUNT, counted), (scu.ADDRESS_FRAME_ERRORS, misaligned)):
        name = "OBS_COUNT" if address == scu.ADDRESS_OBS_COUNT else "FRAME_ERRORS"
        event(model)
        model.write_register(address, 0, held=True)
        expect(f"{name} after an event at W", model.read_register(address), 0)
        event(model)
        event(model)
        model.release_counters()
        expect(f"{name} after events at W+1 and W+2", model.read_register(address), 0)
        event(model)
        expect(f"{name} after an event at W+3", model.read_register(address), 1)

    # FRAME_ERRORS cleared at 65535 counts again
    misaligned(model, 0x10000)
    expect("FRAME_ERRORS saturated", model.read_register(scu.ADDRESS_FRAME_ERRORS), 0xFFFF)
    model.write_register(scu.ADDRESS_FRAME_ERRORS, 0)
    misaligned(model)
    expect("FRAME_ERRORS counting again", model.read_register(scu.ADDRESS_FRAME_ERRORS), 1)

    # a core reset inside the loads: 0 after it, and the first event counts 1
    counted(model, 2)
    model.write_register(scu.ADDRESS_OBS_COUNT, 0, held=True)
    model.core_reset()
    model.release_counters()
    model.request_clear()
    counted(model)
    expect("OBS_COUNT after a core reset inside the loads", model.read_register(scu.ADDRESS_OBS_COUNT), 1)

    # CTRL.CLEAR changes neither counter, and a counter clear requests nothing
    misaligned(model, 2)
    model.request_clear()
    expect("OBS_COUNT after CTRL.CLEAR", model.read_register(scu.ADDRESS_OBS_COUNT), 1)
    expect("FRAME_ERRORS after CTRL.CLEAR", model.read_register(scu.ADDRESS_FRAME_ERRORS), 2)
    model.write_register(scu.ADDRESS_OBS_COUNT, 0)
    expect("CTRL after a counter clear", model.read_register(scu.ADDRESS_CTRL), 0)
    return findings


def test_eco1_counter_clears():
    findings = counter_clear_findings(eco1_model)
    assert not findings, findings


def test_eco1_counter_clear_planted_faults():
    # Each fault below must be found by the check above, which is otherwise not known to see anything.
    class HeldEventsCount(scu.ScuModel):
        def clear_counter(self, address, held=False):
            super().clear_counter(address, False)

    class StrobeIgnored(scu.ScuModel):
        def write_register(self, address, value, strobe=0xF, held=False):
            super().write_register(address, value, 0xF, held)

    class BothCleared(scu.ScuModel):
        def clear_counter(self, address, held=False):
            super().clear_counter(scu.ADDRESS_OBS_COUNT, held)
            super().clear_counter(scu.ADDRESS_FRAME_ERRORS, held)

    class StaysSaturated(scu.ScuModel):
        def clear_counter(self, address, held=False):
            if self.frame_errors != 0xFFFF or address != scu.ADDRESS_FRAME_ERRORS:
                super().clear_counter(address, held)

    for fault in (HeldEventsCount, StrobeIgnored, BothCleared, StaysSaturated):
        def make(fault=fault):
            model = fault(revision=ECO1)
            model.request_clear()
            return model
        assert counter_clear_findings(make), fault.__name__

    # the final revision has no counter clears at all, and reads 1
    final_findings = counter_clear_findings(lambda: scu.ScuModel(revision=FINAL))
    assert "REVISION: 1, expected 2" in final_findings


def test_eco1_is_final_otherwise():
    rng = random.Random(41)
    landmarks = mixed_landmarks(rng, 30)
    final, eco1 = scu.ScuModel(revision=FINAL), scu.ScuModel(revision=ECO1)
    for model in (final, eco1):
        model.request_clear()
        model.write_register(scu.ADDRESS_HUBER_THRESHOLD, from_float(2.0))
        for landmark in landmarks:
            model.send_landmark(landmark)
        model.request_readout()
    assert outcome(final) == outcome(eco1)
    assert eco1.read_register(scu.ADDRESS_REVISION) == 2


def test_counter_writes_ignored_before_eco1():
    for revision in (scu.REVISION_BASE, FINAL):
        model = scu.ScuModel(revision=revision)
        model.request_clear()
        counted(model, 2)
        misaligned(model)
        model.write_register(scu.ADDRESS_OBS_COUNT, 0)
        model.write_register(scu.ADDRESS_FRAME_ERRORS, 0, held=True)
        counted(model)
        misaligned(model)
        assert model.read_register(scu.ADDRESS_OBS_COUNT) == 3
        assert model.read_register(scu.ADDRESS_FRAME_ERRORS) == 2
        assert model.read_register(scu.ADDRESS_REVISION) == revision


def test_eco1_events_against_held_clear():
    model = eco1_model()
    counted(model, 4)
    misaligned(model, 4)

    # a held clear of one counter loses only that counter's events
    model.write_register(scu.ADDRESS_OBS_COUNT, 0, held=True)
    counted(model)
    misaligned(model)
    model.release_counters()
    assert model.registers()["OBS_COUNT"] == 0
    assert model.registers()["FRAME_ERRORS"] == 5

    # a lost observation is still applied to S
    assert model.landmarks[-1].status == "applied"
    assert model.registers()["LMK_COUNT"] == 5

    # two clears back to back, an event between them
    model.write_register(scu.ADDRESS_FRAME_ERRORS, 0, held=True)
    model.release_counters()
    misaligned(model)
    model.write_register(scu.ADDRESS_FRAME_ERRORS, 0, held=True)
    model.release_counters()
    misaligned(model)
    assert model.registers()["FRAME_ERRORS"] == 1
    assert run_events([("write", "OBS_COUNT", 0, 0xF, True), ("landmark", [SINGLE]), ("release_counters",),
                       ("landmark", [SINGLE])], revision=ECO1)["registers"]["OBS_COUNT"] == 1


def run_events(events, revision):
    return scu.run_events([("clear",)] + events, revision=revision)


# saturating OBS_COUNT (ECO 2)

ECO2 = scu.REVISION_ECO2
MAXIMUM = 0xFFFFFFFF


def eco2_model():
    model = scu.ScuModel(revision=ECO2)
    model.request_clear()
    model.write_register(scu.ADDRESS_DAMPING, from_float(1.0))
    return model


def saturation_findings(make_model):
    """What a model does at the maximum of OBS_COUNT that the ECO 2 table forbids; empty if nothing. The counter is
    loaded directly, as the wrapper of the bench loads it."""
    findings = []

    def expect(what, wanted):
        seen = model.read_register(scu.ADDRESS_OBS_COUNT)
        if seen != wanted:
            findings.append(f"{what}: {seen:08x}, expected {wanted:08x}")

    model = make_model()
    if model.read_register(scu.ADDRESS_REVISION) != 3:
        findings.append(f"REVISION: {model.read_register(scu.ADDRESS_REVISION)}, expected 3")

    # three events from 0xFFFFFFFD, then a read at the maximum
    model.obs_count = MAXIMUM - 2
    for wanted in (MAXIMUM - 1, MAXIMUM, MAXIMUM):
        counted(model)
        expect("OBS_COUNT after an event near the maximum", wanted)
    expect("OBS_COUNT read again at the maximum", MAXIMUM)

    # a clear at the maximum loses the events at W+1 and W+2, and W+3 counts 1
    model.write_register(scu.ADDRESS_OBS_COUNT, 0, held=True)
    counted(model)
    counted(model)
    model.release_counters()
    expect("OBS_COUNT after a clear at the maximum", 0)
    counted(model)
    expect("OBS_COUNT counting again after the clear", 1)

    # a core reset at the maximum
    model.obs_count = MAXIMUM
    model.core_reset()
    model.request_clear()
    counted(model)
    expect("OBS_COUNT after a core reset at the maximum", 1)

    # one event after each value with a single bit clear
    for bit in range(32):
        model.obs_count = MAXIMUM - (1 << bit)
        counted(model)
        expect(f"OBS_COUNT after an event at {MAXIMUM - (1 << bit):08x}", MAXIMUM - (1 << bit) + 1)
    return findings


def test_eco2_saturation():
    findings = saturation_findings(eco2_model)
    assert not findings, findings


def test_eco2_saturation_planted_faults():
    class DetectMissesBit(scu.ScuModel):
        def _observation_complete(self):
            before = self.obs_count
            super()._observation_complete()
            if before | 1 << 13 == MAXIMUM:
                self.obs_count = before

    def make():
        model = DetectMissesBit(revision=ECO2)
        model.request_clear()
        return model

    assert saturation_findings(make) == ["OBS_COUNT after an event at ffffdfff: ffffdfff, expected ffffe000"]

    # ECO 1 wraps and reads 2
    findings = saturation_findings(eco1_model)
    assert "REVISION: 2, expected 3" in findings
    assert "OBS_COUNT after an event near the maximum: 00000000, expected ffffffff" in findings


def test_eco2_is_eco1_below_the_maximum():
    assert counter_clear_findings(eco2_model) == ["REVISION: 3, expected 2"]
    rng = random.Random(43)
    landmarks = mixed_landmarks(rng, 30)
    eco1, eco2 = scu.ScuModel(revision=ECO1), scu.ScuModel(revision=ECO2)
    for model in (eco1, eco2):
        model.request_clear()
        model.write_register(scu.ADDRESS_HUBER_THRESHOLD, from_float(2.0))
        for landmark in landmarks:
            model.send_landmark(landmark)
        model.request_readout()
    assert outcome(eco1) == outcome(eco2)
    assert eco2.read_register(scu.ADDRESS_REVISION) == 3


# exhaustive sweep of the two inverse fourth roots

def vector_root(x, scale):
    """scaled_root for arrays of FP32 bit patterns, in 64-bit-significand arithmetic where every step but the
    rounding to FP32 is exact, for inputs whose intermediate values are all normal."""
    table = numpy.array(scu.ROOT_SEED_TABLE, dtype=numpy.uint32)
    exponent = (x >> 23) & 0xFF
    seed = (158 - ((exponent + 1) >> 2)) << 23 | table[(exponent + 1) & 3, (x >> 17) & 63] << 14
    wide = numpy.longdouble

    def rounded(value):
        return value.astype(numpy.float32).astype(wide)

    g = seed.view(numpy.float32).astype(wide)
    h = g * g
    t = rounded(x.view(numpy.float32).astype(wide) * h)
    e = rounded(0.25 - t * (h / 4))
    y = rounded(scale.view(numpy.float32).astype(wide) * g)

    # y + y e can need more than 64 bits: round the wide sum, then settle FP32 ties by the part it lost
    product = y * e
    total = y + product
    lost = product - (total - y)
    result = total.astype(numpy.float32)
    gap = total - result.astype(wide)
    toward = numpy.where(gap > 0, numpy.float32(numpy.inf), numpy.float32(-numpy.inf))
    neighbour = numpy.nextafter(result, toward)
    spacing = numpy.abs(neighbour.astype(wide) - result.astype(wide))
    tie = (gap != 0) & (numpy.abs(gap) * 2 == spacing) & (lost != 0) & (numpy.sign(lost) == numpy.sign(gap))
    result[tie] = neighbour[tie]
    return result.view(numpy.uint32)


def root_sweep(first, last, scale_of, exact_of, chunk=1 << 22):
    low, high = 0.0, 0.0
    for start in range(first, last, chunk):
        x = numpy.arange(start, min(start + chunk, last), dtype=numpy.uint32)
        argument, scale = scale_of(x)
        errors = vector_root(argument, scale).view(numpy.float32).astype(numpy.longdouble) / exact_of(x) - 1
        low, high = min(low, float(errors.min())), max(high, float(errors.max()))
    return low, high


def accuracy():
    """Every input of each inverse fourth root, and a sample of whole cases. Returns 0 if within the bounds."""
    failed = 0

    def threshold_square(k):
        square = (k.view(numpy.float32).astype(numpy.float64) ** 2).astype(numpy.float32).view(numpy.uint32)
        return square, k

    # the vector form against the model, with scale 1 and as for the threshold
    rng = numpy.random.default_rng(5)
    x = rng.integers(1, 254, 20000, dtype=numpy.uint32) << 23 | rng.integers(0, 1 << 23, 20000, dtype=numpy.uint32)
    cases = [(x, numpy.full(20000, ONE, dtype=numpy.uint32))]
    cases.append(threshold_square(rng.integers(0x20000000, 0x5F000000, 20000, dtype=numpy.uint32)))
    differ = 0
    for argument, scale in cases:
        vector = vector_root(argument, scale)
        differ += sum(int(v) != scu.scaled_root(int(word), int(a))[0] for word, a, v in zip(argument, scale, vector))
    print(f"vector form against the model: {differ} of 40000 differ")
    failed += differ != 0

    # s: every x in [1, 16), where the error repeats every fourth binade
    low, high = root_sweep(0x3F800000, 0x41800000, lambda x: (x, numpy.full(len(x), ONE, dtype=numpy.uint32)),
                           lambda x: x.view(numpy.float32).astype(numpy.longdouble) ** numpy.longdouble(-0.25))
    print(f"root of s, every x in [1, 16): {low:.4e} to {high:.4e}")
    failed += not (-ROOT_BELOW <= low and high <= ROOT_ABOVE)

    # sqrt|k| from k^2: every k in [1, 4), where the error repeats every second binade of k
    low, high = root_sweep(0x3F800000, 0x40800000, threshold_square,
                           lambda k: numpy.sqrt(k.view(numpy.float32).astype(numpy.longdouble)))
    print(f"root of k, every k in [1, 4): {low:.4e} to {high:.4e}")
    failed += not (-ROOT_BELOW <= low and high <= ROOT_ABOVE)

    # whole cases through the model
    sample = random.Random(71)
    low, high = 0.0, 0.0
    count = 300000
    for index in range(count):
        residual, k = sampled_case(sample, index)
        error = to_float(factor_of(residual, k)) / exact_factor(residual, k) - 1
        low, high = min(low, error), max(high, error)
    print(f"c, {count} sampled cases: {low:.4e} to {high:.4e}")
    failed += not (-FACTOR_BELOW <= low and high <= FACTOR_ABOVE)
    print("accuracy within the bounds" if not failed else "FAIL accuracy")
    return 1 if failed else 0


def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_") and callable(function)]
    passed = 0
    failed = 0
    for name, function in tests:
        try:
            function()
            passed += 1
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc(limit=2)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(accuracy() if sys.argv[1:] == ["--accuracy"] else main())
