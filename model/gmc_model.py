"""Bit-exact reference model of the gain-map composer.

Every function works on plain Python integers and follows the block's integer steps, so
its results are the ones the RTL must produce. Images are lists of rows of (R, G, B)
tuples: HDR components are U5.11 (16 bits) and SDR components U1.11 (12 bits).
"""

from functools import lru_cache

from gen_tables import log2_fixed, exp2_fraction

WEIGHT_R = 13933
WEIGHT_G = 46871
WEIGHT_B = 4732
LUMA_OFFSET = 32

GAIN_MIN = -32768
GAIN_MAX = 32767
SUM_MIN = -(1 << 19)
SUM_MAX = (1 << 19) - 1
ERROR_MAX = (1 << 24) - 1
HIST_BINS = 16
REGION = 4
CODES_PER_BEAT = 8
FRAME_MAX = 8192


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def check_frame(width, height):
    for size in (width, height):
        if size % REGION or not REGION <= size <= FRAME_MAX:
            raise ValueError(f"frame size {width} x {height} is not a multiple of 4 from 4 to 8192")


def check_limits(minimum, maximum):
    for value in (minimum, maximum):
        if not SUM_MIN <= value <= SUM_MAX:
            raise ValueError(f"MIN or MAX {value} is not a 20-bit signed value")


# luma and gain

def luma(red, green, blue):
    return ((WEIGHT_R * red + WEIGHT_G * green + WEIGHT_B * blue + 32768) >> 16) + LUMA_OFFSET


# a frame has few distinct luma values, so the logarithms are cached
log2_cached = lru_cache(maxsize=None)(log2_fixed)


def gain_of_difference(difference):
    return clamp((difference + 16) >> 5, GAIN_MIN, GAIN_MAX)


def gain(luma_hdr, luma_sdr):
    return gain_of_difference(log2_cached(luma_hdr) - log2_cached(luma_sdr))


def check_pixel(hdr_pixel, sdr_pixel):
    if any(not 0 <= c < 1 << 16 for c in hdr_pixel) or any(not 0 <= c < 1 << 12 for c in sdr_pixel):
        raise ValueError(f"pixel out of range: HDR {hdr_pixel}, SDR {sdr_pixel}")


def luma_image(hdr, sdr, width, height):
    """Both lumas of every pixel, as two lists of rows."""
    check_frame(width, height)
    if len(hdr) != height or len(sdr) != height:
        raise ValueError("image height does not match")
    luma_hdr = []
    luma_sdr = []
    for y in range(height):
        if len(hdr[y]) != width or len(sdr[y]) != width:
            raise ValueError(f"line {y} width does not match")
        row_hdr = []
        row_sdr = []
        for hdr_pixel, sdr_pixel in zip(hdr[y], sdr[y]):
            check_pixel(hdr_pixel, sdr_pixel)
            row_hdr.append(luma(*hdr_pixel))
            row_sdr.append(luma(*sdr_pixel))
        luma_hdr.append(row_hdr)
        luma_sdr.append(row_sdr)
    return luma_hdr, luma_sdr


# regions

def region_sums(hdr, sdr, width, height):
    """Sum of the 16 gains of every 4 x 4 region, as RH rows of RW sums."""
    luma_hdr, luma_sdr = luma_image(hdr, sdr, width, height)
    sums = [[0] * (width // REGION) for _ in range(height // REGION)]
    for y in range(height):
        row = sums[y // REGION]
        for x in range(width):
            row[x // REGION] += gain(luma_hdr[y][x], luma_sdr[y][x])
    for row in sums:
        for value in row:
            assert SUM_MIN <= value <= SUM_MAX
    return sums


# map code

def code_range(minimum, maximum):
    return max(maximum - minimum, 0)


def reciprocal(span):
    return 0 if span == 0 else (255 << 24) // span


def map_code_exact(offset, span):
    if span == 0:
        return 0
    return (510 * offset + span) // (2 * span)


def map_code_block(offset, span, recip):
    """The quantizer's reciprocal guess with its one correction step."""
    if span == 0:
        return 0
    guess = (offset * recip + (1 << 23)) >> 24
    if 2 * span * (guess + 1) <= 510 * offset + span:
        guess += 1
    return guess


def map_code(region_sum, minimum, maximum):
    span = code_range(minimum, maximum)
    offset = clamp(region_sum - minimum, 0, span)
    exact = map_code_exact(offset, span)
    block = map_code_block(offset, span, reciprocal(span))
    assert exact == block, f"code mismatch: a={offset} D={span} exact={exact} block={block}"
    assert 0 <= exact <= 255
    return exact


def pack_map_row(codes):
    """map_out beats of one map row: region column 8j+i in bits [8i+7:8i]."""
    beats = []
    for start in range(0, len(codes), CODES_PER_BEAT):
        word = 0
        for index, code in enumerate(codes[start:start + CODES_PER_BEAT]):
            word |= code << (8 * index)
        beats.append(word)
    return beats


def unpack_map(beats, width, height):
    """Map codes from map beats, dropping the padding of each row's last beat."""
    columns = width // REGION
    per_row = -(-columns // CODES_PER_BEAT)
    if len(beats) != per_row * (height // REGION):
        raise ValueError("map beat count does not match the frame")
    codes = []
    for row in range(height // REGION):
        row_beats = beats[row * per_row:(row + 1) * per_row]
        codes.append([(row_beats[c // 8] >> (8 * (c % 8))) & 0xFF for c in range(columns)])
    return codes


# verify steps

def step_size(span):
    return (span * 256) // 255


def upsample_position(position, regions):
    """Left and right region index and the right one's weight in eighths."""
    left = (2 * position - 3) >> 3
    weight = (2 * position - 3) - 8 * left
    return clamp(left, 0, regions - 1), clamp(left + 1, 0, regions - 1), weight


def upsample(codes, x, y):
    rows = len(codes)
    columns = len(codes[0])
    c0, c1, wx = upsample_position(x, columns)
    r0, r1, wy = upsample_position(y, rows)
    top = (8 - wx) * codes[r0][c0] + wx * codes[r0][c1]
    bottom = (8 - wx) * codes[r1][c0] + wx * codes[r1][c1]
    return (8 - wy) * top + wy * bottom


def dequantize(scaled_code, minimum, step):
    return clamp((minimum * (1 << 14) + scaled_code * step + (1 << 17)) >> 18, GAIN_MIN, GAIN_MAX)


def exp2(gain_value):
    """Exponent n and mantissa m, with 2^(g/2^11) = m * 2^(n-15)."""
    exponent = gain_value >> 11
    return exponent, exp2_fraction(gain_value & 0x7FF)


def predict(luma_sdr, gain_value):
    exponent, mantissa = exp2(gain_value)
    product = luma_sdr * mantissa
    assert product < 1 << 30
    shift = 15 - exponent
    if shift == 0:
        return product
    return (product + (1 << (shift - 1))) >> shift


def luma_error(predicted, luma_hdr):
    return min(abs(predicted - luma_hdr), ERROR_MAX)


def hist_bin(error):
    if error == 0:
        return 0
    return min(HIST_BINS - 1, error.bit_length())


# passes

def measure(hdr, sdr, width, height):
    """Measure pass: (smallest region sum, largest region sum, pixels)."""
    sums = region_sums(hdr, sdr, width, height)
    flat = [value for row in sums for value in row]
    return min(flat), max(flat), width * height


def encode(hdr, sdr, width, height, minimum, maximum):
    """Encode pass: (map codes as rows, map_out beats in order)."""
    check_limits(minimum, maximum)
    sums = region_sums(hdr, sdr, width, height)
    codes = [[map_code(value, minimum, maximum) for value in row] for row in sums]
    beats = [beat for row in codes for beat in pack_map_row(row)]
    return codes, beats


def verify(hdr, sdr, codes, width, height, minimum, maximum):
    """Verify pass: (largest luma error, histogram of 16 bins, pixels)."""
    check_limits(minimum, maximum)
    luma_hdr, luma_sdr = luma_image(hdr, sdr, width, height)
    if len(codes) != height // REGION or any(len(row) != width // REGION for row in codes):
        raise ValueError("map size does not match the frame")
    step = step_size(code_range(minimum, maximum))
    worst = 0
    hist = [0] * HIST_BINS
    for y in range(height):
        for x in range(width):
            gain_value = dequantize(upsample(codes, x, y), minimum, step)
            error = luma_error(predict(luma_sdr[y][x], gain_value), luma_hdr[y][x])
            worst = max(worst, error)
            hist[hist_bin(error)] += 1
    return worst, hist, width * height
