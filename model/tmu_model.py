# ===========================================================================
# tmu_model.py - bit-exact reference model of the sample path
# ===========================================================================

from dataclasses import dataclass

MASK32      = (1 << 32) - 1
MASK64      = (1 << 64) - 1
LINE_BITS   = 34
COORD_BITS  = 28
COORD_MIN   = -(1 << (COORD_BITS - 1))
COORD_MAX   = (1 << (COORD_BITS - 1)) - 1
FRACTION    = 20
LOG2_MAX    = 12

WRAP_REPEAT = 0
WRAP_MIRROR = 1


# ---------------------------------------------------------------------------
# Texture memory as returned by the testbench L2
# ---------------------------------------------------------------------------

# A new generation stands for the texture rewritten in memory
def texel_hash(line, n, generation=0):
    h = (line * 0x9E3779B97F4A7C15 + n * 0xC2B2AE3D27D4EB4F
         + generation * 0x94D049BB133111EB) & MASK64
    h ^= h >> 29
    h = (h * 0xBF58476D1CE4E5B9) & MASK64
    h ^= h >> 32
    return h & MASK32


# ---------------------------------------------------------------------------
# Descriptors
# ---------------------------------------------------------------------------

@dataclass(frozen=True)
class Descriptor:
    base: int
    log2_width: int
    log2_height: int
    last_level: int
    wrap_u: int
    wrap_v: int
    trilinear: bool

    @classmethod
    def from_registers(cls, base, format_word):
        return cls(base=base & MASK32,
                   log2_width=min(format_word & 15, LOG2_MAX),
                   log2_height=min((format_word >> 4) & 15, LOG2_MAX),
                   last_level=(format_word >> 8) & 15,
                   wrap_u=(format_word >> 12) & 3,
                   wrap_v=(format_word >> 14) & 3,
                   trilinear=bool((format_word >> 16) & 1))


# ---------------------------------------------------------------------------
# Levels, lines and texel layout
# ---------------------------------------------------------------------------

def level_log2(desc, level):
    return max(desc.log2_width - level, 0), max(desc.log2_height - level, 0)


def tile_log2(desc, level):
    lw, lh = level_log2(desc, level)
    return max(lw - 2, 0), max(lh - 2, 0)


def level_lines(desc, level):
    a, b = tile_log2(desc, level)
    k = max(min(a, b), 1)
    m = max(a, b)
    return 1 << (2 * k + max(m - k, 0))


def level_offset(desc, level):
    return sum(level_lines(desc, earlier) for earlier in range(level))


def morton(desc, level, tx, ty):
    a, b = tile_log2(desc, level)
    k = max(min(a, b), 1)
    m = max(a, b)
    offset = 0
    for i in range(k):
        offset |= ((tx >> i) & 1) << (2 * i)
        offset |= ((ty >> i) & 1) << (2 * i + 1)
    wider = tx if a > b else ty
    for i in range(k, m):
        offset |= ((wider >> i) & 1) << (k + i)
    return offset


def texel_address(desc, level, x, y):
    """Line address and texel number n = 4 * word + select of texel (x, y)."""
    line = (desc.base << 2) + level_offset(desc, level) + morton(desc, level, x >> 2, y >> 2)
    word = 2 * ((y >> 1) & 1) + ((x >> 1) & 1)
    select = 2 * (y & 1) + (x & 1)
    return line % (1 << LINE_BITS), 4 * word + select


# ---------------------------------------------------------------------------
# Quads
# ---------------------------------------------------------------------------

def pair_beats(beats):
    """Group (coord, tag, desc) beats into quads of two beats."""
    if len(beats) % 2:
        raise ValueError("a quad needs two beats")
    return [(beats[i], beats[i + 1]) for i in range(0, len(beats), 2)]


def quad_coordinates(first, second):
    """FP32 (u, v) bits of pixels (0,0), (1,0), (0,1), (1,1)."""
    pixels = []
    for coord in (first[0], second[0]):
        for sample in range(2):
            word = coord >> (64 * sample)
            pixels.append((word & MASK32, (word >> 32) & MASK32))
    return pixels


# ---------------------------------------------------------------------------
# Coordinate conversion
# ---------------------------------------------------------------------------

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def convert_coordinate(bits, wrap):
    exponent = (bits >> 23) & 0xFF
    if exponent in (0, 255):
        return 0

    mantissa = (bits & 0x7FFFFF) | 0x800000
    if bits >> 31:
        mantissa = -mantissa
    shift = exponent - 150 + FRACTION
    scaled = mantissa << shift if shift >= 0 else mantissa >> -shift

    if wrap in (WRAP_REPEAT, WRAP_MIRROR):
        return to_signed(scaled, COORD_BITS)
    return min(max(scaled, COORD_MIN), COORD_MAX)


# ---------------------------------------------------------------------------
# LOD
# ---------------------------------------------------------------------------

def lod(desc, u, v):
    """LOD in 1/256 units from the four converted pixels, None when M is 0."""
    dux = to_signed(u[1] - u[0], COORD_BITS)
    duy = to_signed(u[2] - u[0], COORD_BITS)
    dvx = to_signed(v[1] - v[0], COORD_BITS)
    dvy = to_signed(v[2] - v[0], COORD_BITS)
    spread = max(abs(dux) << desc.log2_width, abs(duy) << desc.log2_width,
                 abs(dvx) << desc.log2_height, abs(dvy) << desc.log2_height)
    if spread == 0:
        return None

    leading = spread.bit_length() - 1
    below = ((spread << 8) >> leading) & 255
    return (leading - FRACTION) * 256 + below


# ---------------------------------------------------------------------------
# Level selection
# ---------------------------------------------------------------------------

def select_levels(desc, value):
    """Levels of the passes and the trilinear fraction f."""
    last = desc.last_level
    below_zero = value is None or value < 0

    if not desc.trilinear:
        if below_zero:
            return [0], 0
        return [min(max((value + 128) // 256, 0), last)], 0

    if below_zero:
        level, fraction = 0, 0
    else:
        level, fraction = value >> 8, value & 255
        if level >= last:
            level, fraction = last, 0
    return [level, min(level + 1, last)], fraction


# ---------------------------------------------------------------------------
# Level scaling, wrap and footprint
# ---------------------------------------------------------------------------

def scale_level(coordinate, log2_size):
    position = (coordinate >> (LOG2_MAX - log2_size)) - 128
    return position >> 8, position & 255


def wrap(index, log2_size, mode):
    size = 1 << log2_size
    if mode == WRAP_REPEAT:
        return index % size
    if mode == WRAP_MIRROR:
        period = index % (2 * size)
        return period if period < size else 2 * size - 1 - period
    return min(max(index, 0), size - 1)


def footprint(desc, level, u, v):
    """Texels 0 to 3 as (line, n), and the fractions fx and fy."""
    lw, lh = level_log2(desc, level)
    i0, fx = scale_level(u, lw)
    j0, fy = scale_level(v, lh)
    x0 = wrap(i0, lw, desc.wrap_u)
    x1 = wrap(i0 + 1, lw, desc.wrap_u)
    y0 = wrap(j0, lh, desc.wrap_v)
    y1 = wrap(j0 + 1, lh, desc.wrap_v)
    texels = [texel_address(desc, level, x, y) for x, y in ((x0, y0), (x1, y0), (x0, y1), (x1, y1))]
    return texels, fx, fy


# ---------------------------------------------------------------------------
# Filtering
# ---------------------------------------------------------------------------

def filter_bilinear(texels, fx, fy):
    result = 0
    for shift in (0, 8, 16, 24):
        t0, t1, t2, t3 = ((texel >> shift) & 255 for texel in texels)
        top = t0 * (256 - fx) + t1 * fx
        bottom = t2 * (256 - fx) + t3 * fx
        result |= ((top * (256 - fy) + bottom * fy + 32768) >> 16) << shift
    return result


def blend_trilinear(near, far, fraction):
    result = 0
    for shift in (0, 8, 16, 24):
        a = (near >> shift) & 255
        b = (far >> shift) & 255
        result |= ((a * (256 - fraction) + b * fraction + 128) >> 8) << shift
    return result


# ---------------------------------------------------------------------------
# Quad and beat stream
# ---------------------------------------------------------------------------

def convert_quad(desc, pixels):
    u = [convert_coordinate(pu, desc.wrap_u) for pu, _ in pixels]
    v = [convert_coordinate(pv, desc.wrap_v) for _, pv in pixels]
    return u, v


def sample_quad(desc, pixels, memory=texel_hash):
    """RGBA8 results of pixels (0,0), (1,0), (0,1), (1,1)."""
    u, v = convert_quad(desc, pixels)
    levels, fraction = select_levels(desc, lod(desc, u, v))

    results = []
    for p in range(4):
        passes = []
        for level in levels:
            texels, fx, fy = footprint(desc, level, u[p], v[p])
            passes.append(filter_bilinear([memory(line, n) for line, n in texels], fx, fy))
        if desc.trilinear:
            results.append(blend_trilinear(passes[0], passes[1], fraction))
        else:
            results.append(passes[0])
    return results


def descriptors(registers):
    return [Descriptor.from_registers(registers[2 * i], registers[2 * i + 1]) for i in range(8)]


def split_fragment(word):
    return word & ((1 << 128) - 1), (word >> 128) & 0x3FF, (word >> 138) & 7


def run(registers, fragments, memory=texel_hash):
    """Sample words (tag << 64 | sample 1 << 32 | sample 0) for fragment words."""
    table = descriptors(registers)
    samples = []
    for first, second in pair_beats([split_fragment(word) for word in fragments]):
        pixels = quad_coordinates(first, second)
        results = sample_quad(table[first[2]], pixels, memory)
        for beat, tag in enumerate((first[1], second[1])):
            samples.append(tag << 64 | results[2 * beat + 1] << 32 | results[2 * beat])
    return samples
