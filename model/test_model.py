# -----------------------------------------------------------------------------
# test_model.py  Hand-computed checks of the reference model
# -----------------------------------------------------------------------------

import math

import numpy as np

import txseq_model as model

MM = 16384


def line_array_config(**overrides):
    # Element e at (e mm, 0), one ns/mm in the couplant, two in the part
    settings = dict(mode=model.MODE_FOCAL, elem_dx=MM, slow_couplant=64, slow_part=128)
    settings.update(overrides)
    return model.Config(**settings)


# -----------------------------------------------------------------------------
# Positions
# -----------------------------------------------------------------------------

def test_position_rounding():
    assert model.round_position(31) == 0
    assert model.round_position(32) == 1
    assert model.round_position(-32 & 0xFFFFFF) == 0
    assert model.round_position(-33 & 0xFFFFFF) == -1
    assert model.round_position(0x7FFFDF) == 131071
    assert model.round_position(0x7FFFE0) == -131072


def test_element_positions_wrap():
    config = model.Config(elem_x0=-309658, elem_dx=9830, elem_z0=0x7FFFE0, elem_dz=0)
    x, z = model.element_positions(config)
    assert x[0] == -4838 and x[63] == 4838
    assert (z == -131072).all()


def test_surface_point_scaling():
    x, z = model.surface_positions([0x7FFF8000, 0xFFFF0001])
    assert list(x) == [131068, -4]
    assert list(z) == [-131072, 4]


def test_surface_store_overflow():
    stored, overflow = model.store_surface(range(257))
    assert len(stored) == 256 and stored[-1] == 255 and overflow
    stored, overflow = model.store_surface(range(256))
    assert len(stored) == 256 and not overflow


# -----------------------------------------------------------------------------
# Distance and time
# -----------------------------------------------------------------------------

def test_distance_345():
    assert model.distance(0, 0, 768, 1024) == 1280
    assert model.distance(-384, 512, 384, -512) == 1280
    assert model.distance(0, 0, 2, 3) == 3


def test_distance_full_range():
    assert model.distance(-131072, -131072, 131071, 131071) == 370726


def test_isqrt_matches_integer_root():
    roots = np.array([1, 2, 3, 1000, 65535, 65536, 370726, 370727])
    for radicand in np.concatenate([roots ** 2 - 1, roots ** 2, roots ** 2 + 1, [(1 << 37) - 1]]):
        assert model.isqrt(radicand) == math.isqrt(int(radicand))


def test_time_rounds_half_up():
    assert model.travel_time(128, 64) == 1
    assert model.travel_time(127, 64) == 0
    assert model.travel_time(2560, 43156) == 6743


def test_time_saturates():
    assert model.travel_time(65534, 16384) == 65534
    assert model.travel_time(65535, 16384) == 65535
    assert model.travel_time(65536, 16384) == 65535
    assert model.travel_time(370726, 0xFFFF) == 65535


# -----------------------------------------------------------------------------
# Window
# -----------------------------------------------------------------------------

def test_window_clamp_and_floor():
    config = model.Config(win_base=150, win_step=-17997)
    assert [model.window_base(config, c, 200) for c in range(4)] == [136, 79, 9, 0]
    config = model.Config(win_base=-30, win_step=17997)
    assert [model.window_base(config, c, 200) for c in range(4)] == [0, 40, 110, 136]
    assert model.window_base(model.Config(win_base=5), 0, 40) == 0


def test_masked_candidates():
    surface = [model.pack_point(i, 20 * 64) for i in range(40)]
    config = line_array_config(foc_z0=30 * MM)
    sums, base = model.candidate_sums(config, surface, 0, 0)
    assert base == 0
    assert (sums[:, 40:] == 0x1FFFF).all()
    assert (sums[:, :40] < 0x1FFFF).all()


# -----------------------------------------------------------------------------
# Focal law
# -----------------------------------------------------------------------------

def test_focal_law_single_point():
    # One point at (0, 3 mm), focus at (0, 7 mm)
    config = line_array_config(foc_z0=7 * MM)
    law = model.focal_law(config, [model.pack_point(0, 3 * 64)], 0, 0)
    assert law.element_time[0] == 11
    assert law.element_time[4] == 13
    assert law.element_time[63] == 71
    assert law.delay[0] == 60 and law.delay[4] == 58 and law.delay[63] == 0
    assert (law.entry == 0).all()


def test_focal_tie_takes_lower_candidate():
    # Candidates 1 and 2 mirror each other about the element and the focus
    config = line_array_config(elem_dx=0, foc_z0=5 * MM)
    surface = [model.pack_point(-5 * 64, 128), model.pack_point(-64, 128), model.pack_point(64, 128)]
    law = model.focal_law(config, surface, 0, 0)
    assert law.sums[0, 1] == law.sums[0, 2] == 8
    assert law.entry[0] == 1
    assert law.element_time[0] == 8


def test_focal_sum_of_saturated_legs():
    config = line_array_config(elem_dx=0, slow_couplant=0xFFFF, slow_part=0xFFFF, foc_z0=100 * MM)
    law = model.focal_law(config, [model.pack_point(0, -200 * 64)], 0, 0)
    assert law.sums[0, 0] == 131070
    assert (law.sums[0, 1:] == 0x1FFFF).all()
    assert (law.element_time == 131070).all() and (law.delay == 0).all()


# -----------------------------------------------------------------------------
# Hadamard and full-matrix laws
# -----------------------------------------------------------------------------

def test_hadamard_polarity_rows():
    assert list(model.hadamard_polarity(0)[:8]) == [0, 0, 0, 0, 0, 0, 0, 0]
    assert list(model.hadamard_polarity(5)[:8]) == [0, 1, 0, 1, 1, 0, 1, 0]
    assert list(model.hadamard_polarity(63)[:8]) == [0, 1, 1, 0, 1, 0, 0, 1]


def test_hadamard_rows_orthogonal():
    signs = np.array([1 - 2 * model.hadamard_polarity(k) for k in range(64)])
    assert (signs @ signs.T == 64 * np.eye(64, dtype=int)).all()


def test_hadamard_frame_order():
    config = line_array_config(mode=model.MODE_HADAMARD, foc_z0=-3 * MM, foc_dx=63 * MM, foc_dz=-MM,
                               foc_nx=2, foc_nz=2)
    shots = model.frame_shots(config)
    assert len(shots) == 256
    assert shots[0][63] == 0x01BF003C
    assert shots[64][63] == 0x01BF003B
    assert shots[65][3] == 0x00C30001
    assert shots[128][0] == 0x0080003C
    assert shots[128][63] == 0x01BF0000


def test_full_matrix_frame():
    config = model.Config(mode=model.MODE_FMC, foc_nx=3, foc_nz=2)
    words = model.frame(config)
    assert len(words) == 4096
    assert words[5 * 64 + 5] == 0x00850000
    assert words[5 * 64 + 4] == 0x00040000
    assert words[5 * 64 + 63] == 0x013F0000


# -----------------------------------------------------------------------------
# Law words and registers
# -----------------------------------------------------------------------------

def test_pack_word():
    assert model.pack_word(0x1234, 63, 1, 1, 1) == 0x01FF1234
    assert model.pack_word(0, 0, 0, 1, 0) == 0x00800000


def test_register_round_trip():
    config = model.Config(mode=2, elem_x0=-309658, foc_nx=4, foc_nz=3, slow_couplant=43156,
                          slow_part=10811, win_base=-30, win_step=17997)
    writes = config.register_writes()
    assert dict(writes)[model.REG_WINDOW] == 0x464DFFE2
    assert dict(writes)[model.REG_FOC_N] == 0x0203
    assert model.Config.from_registers(writes).register_writes() == writes
