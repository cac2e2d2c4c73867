import random
import sys
import traceback
from fractions import Fraction

import numpy

import scu_model as scu
from fp32 import from_float, to_float

ONE = from_float(1.0)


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
    sys.exit(main())
