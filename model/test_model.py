# ===========================================================================
# test_model.py - hand-computed checks of the reference model
# ===========================================================================

import struct

import pytest

import tmu_model as model

BASE = 0x10


def f32(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def format_word(log2_width, log2_height, last_level, wrap_u, wrap_v, trilinear=0):
    return (log2_width | log2_height << 4 | last_level << 8 | wrap_u << 12 | wrap_v << 14
            | trilinear << 16)


# R = 16 * n, G = n, B = line[7:0], A = 255
def ramp(line, n):
    return 0xFF000000 | (line & 0xFF) << 16 | n << 8 | 16 * n


def run_quad(format_value, pixels, memory=ramp):
    registers = [BASE, format_value] + [0] * 14
    beats = []
    for beat in range(2):
        coord = 0
        for sample in range(2):
            u, v = pixels[2 * beat + sample]
            coord |= (f32(v) << 32 | f32(u)) << (64 * sample)
        beats.append(coord | (beat + 1) << 128)
    return model.run(registers, beats, memory)


def check_samples(got, expected):
    assert len(got) == len(expected)
    for beat, (word, pixels) in enumerate(zip(got, expected)):
        assert word >> 64 == beat + 1, f"beat {beat} tag"
        assert word & model.MASK32 == pixels[0], f"beat {beat} sample 0 {word & model.MASK32:08x}"
        assert (word >> 32) & model.MASK32 == pixels[1], f"beat {beat} sample 1"


# ---------------------------------------------------------------------------
# Filtering and wrap on a 4x4 texture at level 0
# ---------------------------------------------------------------------------

def test_texel_centre_magnified():
    # Texel (1, 2) is word 2, select 1, so n = 9
    got = run_quad(format_word(2, 2, 0, 0, 0), [(0.375, 0.625)] * 4)
    check_samples(got, [(0xFF400990, 0xFF400990)] * 2)


def test_half_texel_blend():
    # Texels (1, 2) and (2, 2) at fx = 128: R (144 + 192) / 2, G 10.5 rounds up
    got = run_quad(format_word(2, 2, 0, 0, 0), [(0.5, 0.625)] * 4)
    check_samples(got, [(0xFF400BA8, 0xFF400BA8)] * 2)


def test_clamp_both_edges():
    # u = -0.3 gives texel column 0 and u = 1.5 column 3, whatever fx is
    pixels = [(-0.3, 0.625), (1.5, 0.625)] * 2
    got = run_quad(format_word(2, 2, 0, 2, 3), pixels)
    check_samples(got, [(0xFF400880, 0xFF400DD0)] * 2)


def test_mirror_at_minus_0_3():
    # X = -436: i0 = -2 and i1 = -1 mirror to columns 1 and 0, fx = 76
    got = run_quad(format_word(2, 2, 0, 1, 0), [(-0.3, 0.625)] * 4)
    check_samples(got, [(0xFF40098B, 0xFF40098B)] * 2)


def test_wrong_value_is_caught():
    got = run_quad(format_word(2, 2, 0, 0, 0), [(0.375, 0.625)] * 4)
    with pytest.raises(AssertionError):
        check_samples(got, [(0xFF400990, 0xFF400991)] * 2)


# ---------------------------------------------------------------------------
# Trilinear
# ---------------------------------------------------------------------------

def test_trilinear_blend_at_half():
    near = 0x0AFF0064
    far = 0x14FFFFC9
    assert model.blend_trilinear(near, far, 128) == 0x0FFF8097


def test_trilinear_quad_between_levels():
    # M = 1.5 * 2^20 gives LOD 128, levels 0 and 1 at lines 0x40 and 0x44
    pixels = [(0.0, 0.5), (0.375, 0.5)] * 2
    got = run_quad(format_word(2, 2, 1, 0, 0, 1), pixels)
    for word in got:
        assert word & 0xFFFF0000 == 0xFF420000
        assert (word >> 32) & 0xFFFF0000 == 0xFF420000


def test_trilinear_quad_beyond_last_level():
    # LOD 384 is past level 1, so f = 0 and only line 0x44 is seen
    pixels = [(0.0, 0.5), (0.75, 0.5)] * 2
    got = run_quad(format_word(2, 2, 1, 0, 0, 1), pixels)
    for word in got:
        assert word & 0xFFFF0000 == 0xFF440000


# ---------------------------------------------------------------------------
# LOD and level selection
# ---------------------------------------------------------------------------

SQUARE_64 = model.Descriptor(0, 6, 6, 6, 0, 0, False)
SINGLE_TEXEL = model.Descriptor(0, 0, 0, 0, 0, 0, False)


@pytest.mark.parametrize("step, expected", [
    (1 << 14, 0),
    (1 << 15, 256),
    (3 << 13, 128),
    (1 << 13, -256),
])
def test_lod_of_axis_aligned_quad(step, expected):
    u = [0, step, 0, step]
    v = [0, 0, step, step]
    assert model.lod(SQUARE_64, u, v) == expected


def test_lod_small_and_zero_spread():
    assert model.lod(SQUARE_64, [7] * 4, [9] * 4) is None
    assert model.lod(SINGLE_TEXEL, [0, 5, 0, 5], [0] * 4) == -4544
    assert model.lod(SINGLE_TEXEL, [model.COORD_MAX, model.COORD_MIN, model.COORD_MAX,
                                    model.COORD_MIN], [0] * 4) == -5120


@pytest.mark.parametrize("value, levels", [
    (None, [0]), (-300, [0]), (0, [0]), (127, [0]), (128, [1]), (383, [1]),
    (384, [2]), (5000, [6]),
])
def test_bilinear_level(value, levels):
    assert model.select_levels(SQUARE_64, value) == (levels, 0)


@pytest.mark.parametrize("value, levels, fraction", [
    (None, [0, 1], 0), (-1, [0, 1], 0), (128, [0, 1], 128), (300, [1, 2], 44),
    (1480, [5, 6], 200), (1546, [6, 6], 0),
])
def test_trilinear_levels(value, levels, fraction):
    desc = model.Descriptor(0, 6, 6, 6, 0, 0, True)
    assert model.select_levels(desc, value) == (levels, fraction)


# ---------------------------------------------------------------------------
# Coordinate conversion
# ---------------------------------------------------------------------------

@pytest.mark.parametrize("bits", [
    0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00001, 0x00000001, 0x807FFFFF, 0x80000000,
])
def test_special_values_convert_to_zero(bits):
    for mode in range(4):
        assert model.convert_coordinate(bits, mode) == 0


@pytest.mark.parametrize("value, repeat, clamp", [
    (1.0, 1 << 20, 1 << 20),
    (-2.0, -(2 << 20), -(2 << 20)),
    (3.0, 3 << 20, 3 << 20),
    (200.0, -(56 << 20), model.COORD_MAX),
    (128.0, model.COORD_MIN, model.COORD_MAX),
    (1e6, 64 << 20, model.COORD_MAX),
    (1e30, 0, model.COORD_MAX),
    (-1e30, 0, model.COORD_MIN),
    (-0.3, -314573, -314573),
])
def test_conversion(value, repeat, clamp):
    bits = f32(value)
    assert model.convert_coordinate(bits, model.WRAP_REPEAT) == repeat
    assert model.convert_coordinate(bits, model.WRAP_MIRROR) == repeat
    assert model.convert_coordinate(bits, 2) == clamp


def test_smallest_normals():
    assert model.convert_coordinate(0x00800000, 0) == 0
    assert model.convert_coordinate(0x80800000, 0) == -1


# ---------------------------------------------------------------------------
# Texture layout
# ---------------------------------------------------------------------------

def test_layout():
    square = model.Descriptor(0, 6, 6, 6, 0, 0, False)
    assert model.texel_address(square, 0, 5, 6) == (3, 9)
    assert model.level_offset(square, 1) == 256

    wide = model.Descriptor(0x100, 12, 8, 12, 0, 0, False)
    assert model.level_lines(wide, 0) == 65536
    assert model.texel_address(wide, 0, 512, 4)[0] == 0x400 + 8194

    top = model.Descriptor(0xFFFFFFFF, 2, 2, 1, 0, 0, False)
    assert model.texel_address(top, 1, 0, 0) == (0, 0)

    assert model.texel_hash(0, 0) == 0


# Line numbers below are worked out by hand from the tile numbering of the specification
@pytest.mark.parametrize("level, tx, ty, line", [
    (0, 8, 0, 32), (0, 15, 3, 63), (0, 5, 2, 25), (1, 7, 1, 79), (1, 4, 0, 72),
    (2, 3, 0, 85), (3, 1, 0, 89), (4, 0, 0, 92), (6, 0, 0, 100),
])
def test_layout_wide(level, tx, ty, line):
    wide = model.Descriptor(0, 6, 4, 6, 0, 0, False)
    assert model.texel_address(wide, level, 4 * tx, 4 * ty)[0] == line


@pytest.mark.parametrize("level, tx, ty, line", [
    (0, 0, 8, 32), (0, 3, 15, 63), (0, 2, 5, 22), (1, 1, 7, 79), (2, 0, 3, 86),
    (3, 0, 1, 90), (5, 0, 0, 96),
])
def test_layout_tall(level, tx, ty, line):
    tall = model.Descriptor(0, 4, 6, 6, 0, 0, False)
    assert model.texel_address(tall, level, 4 * tx, 4 * ty)[0] == line


def test_level_sizes_of_non_square_chains():
    for log2_width, log2_height in ((6, 4), (4, 6)):
        desc = model.Descriptor(0, log2_width, log2_height, 6, 0, 0, False)
        assert [model.level_lines(desc, level) for level in range(7)] == [64, 16, 8, 4, 4, 4, 4]
        assert [model.level_offset(desc, level) for level in range(7)] == [0, 64, 80, 88, 92, 96, 100]


def test_layout_with_base():
    # 64x16 at BASE 0x00E00000, tile (8, 0) of level 0
    wide = model.Descriptor(0x00E00000, 6, 4, 6, 0, 0, False)
    assert model.texel_address(wide, 0, 32, 0)[0] == 0x3800020

    # 1024x1024: tiles 16 apart across or 8 apart down share set 0
    large = model.Descriptor(0, 10, 10, 0, 0, 0, False)
    lines = [model.texel_address(large, 0, 4 * tx, 4 * ty)[0] for tx, ty in
             ((16, 0), (0, 8), (16, 8), (0, 16))]
    assert lines == [256, 128, 384, 512]


def test_generation_changes_every_texel():
    for n in range(16):
        assert model.texel_hash(0x3000000, n, 0) == model.texel_hash(0x3000000, n)
        assert model.texel_hash(0x3000000, n, 1) != model.texel_hash(0x3000000, n)
