# ============================================================================
# tq_model.py    Bit-exact reference model of the lane and line store
# ============================================================================

PIXEL_MAX = 1023
LEVEL_MIN = -32768
LEVEL_MAX = 32767
COEF_BITS = 18
COEF_MIN = -(1 << (COEF_BITS - 1))
COEF_MAX = (1 << (COEF_BITS - 1)) - 1
MF_BITS = 19
WEIGHT_BITS = 8
LEVEL_BITS = 16
CONTEXTS = 32
TABLE_WORDS = 192

LINE_PIXELS = 8192
LINE_WORD_PIXELS = 12
LINE_WORDS = 683
LINE_COLUMN_BITS = 10

# ----------------------------------------------------------------------------
# Constant tables
# ----------------------------------------------------------------------------

QUANT_SCALE = [
    [13107, 11428, 20972, 12222, 16777, 15481],
    [11916, 10826, 19174, 11058, 14980, 14290],
    [10082,  9675, 15978,  9675, 12710, 11985],
    [ 9362,  8943, 14913,  8931, 11984, 11259],
    [ 8192,  7740, 13159,  7825, 10486,  9777],
    [ 7282,  6830, 11570,  6997,  9118,  8640],
]

NORM_ADJUST = [
    [20, 18, 32, 19, 25, 24],
    [22, 19, 35, 21, 28, 26],
    [26, 23, 42, 24, 33, 31],
    [28, 25, 45, 26, 35, 33],
    [32, 28, 51, 30, 40, 38],
    [36, 32, 58, 34, 46, 43],
]

ZIGZAG = [
     0,  1,  8, 16,  9,  2,  3, 10, 17, 24, 32, 25, 18, 11,  4,  5,
    12, 19, 26, 33, 40, 48, 41, 34, 27, 20, 13,  6,  7, 14, 21, 28,
    35, 42, 49, 56, 57, 50, 43, 36, 29, 22, 15, 23, 30, 37, 44, 51,
    58, 59, 52, 45, 38, 31, 39, 46, 53, 60, 61, 54, 47, 55, 62, 63,
]

# Default_8x8_Intra of ITU-T H.264, in zig-zag order
DEFAULT_INTRA_8X8 = [
     6, 10, 10, 13, 11, 13, 16, 16, 16, 16, 18, 18, 18, 18, 18, 23,
    23, 23, 23, 23, 23, 25, 25, 25, 25, 25, 25, 25, 27, 27, 27, 27,
    27, 27, 27, 27, 29, 29, 29, 29, 29, 29, 29, 31, 31, 31, 31, 31,
    31, 33, 33, 33, 33, 33, 36, 36, 36, 36, 38, 38, 38, 40, 40, 42,
]

FLAT_LIST = [16] * 64

# ----------------------------------------------------------------------------
# Bit utilities
# ----------------------------------------------------------------------------


def position_class(v, u):
    if v % 4 == 0 and u % 4 == 0:
        return 0
    if v % 2 == 1 and u % 2 == 1:
        return 1
    if v % 4 == 2 and u % 4 == 2:
        return 2
    if (v % 4 == 0 and u % 2 == 1) or (v % 2 == 1 and u % 4 == 0):
        return 3
    if (v % 4 == 0 and u % 4 == 2) or (v % 4 == 2 and u % 4 == 0):
        return 4
    return 5


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >= 1 << (bits - 1):
        value -= 1 << bits
    return value


def wrap18(value):
    return wrap(value, COEF_BITS)


def no_wrap(value):
    return value


def sign(value):
    return (value > 0) - (value < 0)


def clip(value, low, high):
    return max(low, min(high, value))


def transpose(block):
    return [[block[v][u] for v in range(8)] for u in range(8)]


def list_to_weights(zigzag_list):
    """Raster weights w[v][u] from a list in zig-zag order."""
    if len(zigzag_list) != 64:
        raise ValueError("a scaling list has 64 entries")
    weights = [[0] * 8 for _ in range(8)]
    for entry, value in enumerate(zigzag_list):
        if not 1 <= value <= 255:
            raise ValueError("list entry %d is %d, outside 1..255" % (entry, value))
        raster = ZIGZAG[entry]
        weights[raster // 8][raster % 8] = value
    return weights


def weights_to_list(weights):
    return [weights[ZIGZAG[n] // 8][ZIGZAG[n] % 8] for n in range(64)]


# ----------------------------------------------------------------------------
# Forward transform
# ----------------------------------------------------------------------------


FORWARD_NAMES = ["a%d" % i for i in range(8)] + ["b%d" % i for i in range(8)]


def forward_1d(x, trace=None):
    a0 = x[0] + x[7]
    a1 = x[1] + x[6]
    a2 = x[2] + x[5]
    a3 = x[3] + x[4]
    b0 = a0 + a3
    b1 = a1 + a2
    b2 = a0 - a3
    b3 = a1 - a2

    a4 = x[0] - x[7]
    a5 = x[1] - x[6]
    a6 = x[2] - x[5]
    a7 = x[3] - x[4]
    b4 = a5 + a6 + ((a4 >> 1) + a4)
    b5 = a4 - a7 - ((a6 >> 1) + a6)
    b6 = a4 + a7 - ((a5 >> 1) + a5)
    b7 = a5 - a6 + ((a7 >> 1) + a7)

    y = [None] * 8
    y[0] = b0 + b1
    y[4] = b0 - b1
    y[2] = b2 + (b3 >> 1)
    y[6] = (b2 >> 1) - b3
    y[1] = b4 + (b7 >> 2)
    y[7] = (b4 >> 2) - b7
    y[3] = b5 + (b6 >> 2)
    y[5] = b6 - (b5 >> 2)

    if trace is not None:
        trace.append([a0, a1, a2, a3, a4, a5, a6, a7, b0, b1, b2, b3, b4, b5, b6, b7])
    return y


def residual_block(source, prediction):
    return [[source[v][u] - prediction[v][u] for u in range(8)] for v in range(8)]


def forward_2d(residual, trace=None):
    """Row pass, then column pass. Returns (row pass output, coefficients).
    trace, if given, receives the internal values of both passes."""
    row_trace = [] if trace is not None else None
    column_trace = [] if trace is not None else None
    rows = [forward_1d(residual[v], row_trace) for v in range(8)]
    columns = [forward_1d([rows[v][u] for v in range(8)], column_trace) for u in range(8)]
    if trace is not None:
        trace.append(row_trace)
        trace.append(column_trace)
    return rows, transpose(columns)


# ----------------------------------------------------------------------------
# Quantizer and dequantizer
# ----------------------------------------------------------------------------


def quant_multiplier(m, cls, weight):
    return (QUANT_SCALE[m][cls] * 16 + (weight >> 1)) // weight


def rounding_offset(qp, rounding=0):
    """Offset f of the quantizer: the standard intra offset for R = 0, else
    R / 32 of a quantization step."""
    qbits = 16 + qp // 6
    if rounding:
        return rounding << (qbits - 5)
    return (1 << qbits) // 3


def quantize_one(coefficient, qp, weight, cls, rounding=0):
    qbits = 16 + qp // 6
    multiplier = quant_multiplier(qp % 6, cls, weight)
    magnitude = (abs(coefficient) * multiplier + rounding_offset(qp, rounding)) >> qbits
    return clip(sign(coefficient) * magnitude, LEVEL_MIN, LEVEL_MAX)


def level_scale(qp, weight, cls):
    return weight * NORM_ADJUST[qp % 6][cls]


def dequantize_one(level, qp, weight, cls):
    shift = qp // 6
    scale = level_scale(qp, weight, cls)
    if qp >= 36:
        return (level * scale) << (shift - 6)
    return (level * scale + (1 << (5 - shift))) >> (6 - shift)


def fits_coefficient(value):
    return COEF_MIN <= value <= COEF_MAX


def quantize_dequantize_one(coefficient, qp, weight, cls, rounding=0):
    """Level and dequantized value of one position, with the 18-bit rule."""
    level = quantize_one(coefficient, qp, weight, cls, rounding)
    dequantized = dequantize_one(level, qp, weight, cls)
    if fits_coefficient(dequantized):
        return level, dequantized

    level -= sign(level)
    dequantized = dequantize_one(level, qp, weight, cls)
    if not fits_coefficient(dequantized):
        raise AssertionError(
            "18-bit rule needs a second step: qp %d weight %d class %d coefficient %d"
            % (qp, weight, cls, coefficient))
    return level, dequantized


def quantize_block(coefficients, qp, weights, rounding=0):
    """Levels and dequantized values of a block (both [v][u])."""
    levels = [[0] * 8 for _ in range(8)]
    dequantized = [[0] * 8 for _ in range(8)]
    for v in range(8):
        for u in range(8):
            level, value = quantize_dequantize_one(
                coefficients[v][u], qp, weights[v][u], position_class(v, u), rounding)
            levels[v][u] = level
            dequantized[v][u] = value
    return levels, dequantized


def dequantize_block(levels, qp, weights):
    """Dequantized values of given levels, without the 18-bit rule."""
    return [[dequantize_one(levels[v][u], qp, weights[v][u], position_class(v, u))
             for u in range(8)] for v in range(8)]


# ----------------------------------------------------------------------------
# Inverse transform
# ----------------------------------------------------------------------------

INVERSE_NAMES = (["e%d" % i for i in range(8)] + ["f%d" % i for i in range(8)]
                 + ["g%d" % i for i in range(8)])


def inverse_1d(d, fold=wrap18, trace=None):
    """One I8 pass. fold is applied to every computed result."""
    e = [None] * 8
    e[0] = fold(d[0] + d[4])
    e[1] = fold(-d[3] + d[5] - d[7] - (d[7] >> 1))
    e[2] = fold(d[0] - d[4])
    e[3] = fold(d[1] + d[7] - d[3] - (d[3] >> 1))
    e[4] = fold((d[2] >> 1) - d[6])
    e[5] = fold(-d[1] + d[7] + d[5] + (d[5] >> 1))
    e[6] = fold(d[2] + (d[6] >> 1))
    e[7] = fold(d[3] + d[5] + d[1] + (d[1] >> 1))

    f = [None] * 8
    f[0] = fold(e[0] + e[6])
    f[1] = fold(e[1] + (e[7] >> 2))
    f[2] = fold(e[2] + e[4])
    f[3] = fold(e[3] + (e[5] >> 2))
    f[4] = fold(e[2] - e[4])
    f[5] = fold((e[3] >> 2) - e[5])
    f[6] = fold(e[0] - e[6])
    f[7] = fold(e[7] - (e[1] >> 2))

    g = [None] * 8
    g[0] = fold(f[0] + f[7])
    g[1] = fold(f[2] + f[5])
    g[2] = fold(f[4] + f[3])
    g[3] = fold(f[6] + f[1])
    g[4] = fold(f[6] - f[1])
    g[5] = fold(f[4] - f[3])
    g[6] = fold(f[2] - f[5])
    g[7] = fold(f[0] - f[7])

    if trace is not None:
        trace.append(e + f + g)
    return g


def inverse_2d(dequantized, fold=wrap18, horizontal_first=True, trace=None):
    """Inverse transform. trace, if given, receives two lists (first and
    second pass) of eight lists of the 24 intermediates."""
    first_trace = [] if trace is not None else None
    second_trace = [] if trace is not None else None
    if horizontal_first:
        horizontal = [inverse_1d(dequantized[v], fold, first_trace) for v in range(8)]
        columns = [inverse_1d([horizontal[v][u] for v in range(8)], fold, second_trace)
                   for u in range(8)]
        result = transpose(columns)
    else:
        columns = [inverse_1d([dequantized[v][u] for v in range(8)], fold, first_trace)
                   for u in range(8)]
        vertical = transpose(columns)
        result = [inverse_1d(vertical[v], fold, second_trace) for v in range(8)]
    if trace is not None:
        trace.append(first_trace)
        trace.append(second_trace)
    return result


def inverse_in_range(dequantized):
    """Exact inverse of a block, unwrapped. Returns the vertical output and
    whether every e, f and g of both passes lies in the 18-bit range."""
    trace = []
    transformed = inverse_2d(dequantized, no_wrap, True, trace)
    in_range = all(fits_coefficient(value)
                   for one_pass in trace for line in one_pass for value in line)
    return transformed, in_range


def inverse_checked(dequantized):
    """Inverse as the datapath computes it, 18 bits wide. Returns the wrapped
    vertical output and whether any intermediate left the range, taken from
    the exact values."""
    return inverse_2d(dequantized), not inverse_in_range(dequantized)[1]


def inverse_datapath_overflow(dequantized):
    """Overflow as the datapath sees it: a stage overflows when its result,
    computed from the wrapped results before it, leaves 18 bits."""
    overflow = []

    def fold(value):
        if not fits_coefficient(value):
            overflow.append(value)
        return wrap18(value)

    inverse_2d(dequantized, fold)
    return bool(overflow)


# Butterfly outputs in the order inverse_1d computes them. The datapath
# checks each group with its own logic.
STAGE_KINDS = (["e"] * 8 + ["f sum"] * 4 + ["f difference"] * 4
               + ["g sum"] * 4 + ["g difference"] * 4)
PASS_NAMES = ("horizontal", "vertical")
OVERFLOW_STAGES = ["%s %s" % (name, kind) for name in PASS_NAMES
                   for kind in ("e", "f sum", "f difference", "g sum", "g difference")]


def inverse_overflow_stages(dequantized):
    """Stages whose results leave 18 bits in the datapath, as in
    inverse_datapath_overflow, in pass and stage order."""
    found = set()
    count = [0]

    def fold(value):
        index = count[0]
        count[0] += 1
        if not fits_coefficient(value):
            line = index // len(STAGE_KINDS)
            found.add("%s %s" % (PASS_NAMES[line // 8], STAGE_KINDS[index % len(STAGE_KINDS)]))
        return wrap18(value)

    inverse_2d(dequantized, fold)
    return [stage for stage in OVERFLOW_STAGES if stage in found]


OVERFLOW_OUTPUTS = ["%s %s" % (name, label) for name in PASS_NAMES for label in INVERSE_NAMES]


def inverse_overflow_outputs(dequantized):
    """Butterfly outputs (vertical f5) whose results leave 18 bits in the
    datapath, over every line of their pass, in pass and output order."""
    found = set()
    count = [0]

    def fold(value):
        index = count[0]
        count[0] += 1
        if not fits_coefficient(value):
            line = index // len(INVERSE_NAMES)
            found.add("%s %s" % (PASS_NAMES[line // 8], INVERSE_NAMES[index % len(INVERSE_NAMES)]))
        return wrap18(value)

    inverse_2d(dequantized, fold)
    return [output for output in OVERFLOW_OUTPUTS if output in found]


def dc_only(block):
    result = [[0] * 8 for _ in range(8)]
    result[0][0] = block[0][0]
    return result


def residual_out(transformed):
    # The sum is taken at full width. An 18-bit m near the top of the range
    # (131040 and above) would wrap in 18 bits and flip the residual's sign.
    return [[(transformed[v][u] + 32) >> 6 for u in range(8)] for v in range(8)]


def reconstruct_residual(levels, qp, weights, horizontal_first=True):
    """Residual that a decoder rebuilds from given levels."""
    dequantized = dequantize_block(levels, qp, weights)
    return residual_out(inverse_2d(dequantized, wrap18, horizontal_first))


def reconstruct(prediction, residual):
    return [[clip(prediction[v][u] + residual[v][u], 0, PIXEL_MAX) for u in range(8)]
            for v in range(8)]


# ----------------------------------------------------------------------------
# Whole block
# ----------------------------------------------------------------------------


def process_block(source, prediction, qp, weights, range_rule=True, rounding=0):
    """Everything a lane computes for one block, as a dict of 8x8 arrays.
    With range_rule False the inverse range rule is left out and the block
    is inverted as the wrapped 18-bit datapath gives it."""
    residual = residual_block(source, prediction)
    rows, coefficients = forward_2d(residual)
    levels, dequantized = quantize_block(coefficients, qp, weights, rounding)
    transformed, overflow = inverse_checked(dequantized)
    fallback = range_rule and overflow

    # A block whose exact inverse leaves 18 bits is sent as its DC level
    # alone. Every intermediate of that inverse equals d00, which fits.
    if fallback:
        levels = dc_only(levels)
        transformed = [[dequantized[0][0]] * 8 for _ in range(8)]

    residual_back = residual_out(transformed)
    return {
        "residual": residual,
        "rows": rows,
        "coefficients": coefficients,
        "levels": levels,
        "dequantized": dequantized,
        "overflow": overflow,
        "fallback": fallback,
        "transformed": transformed,
        "residual_out": residual_back,
        "reconstructed": reconstruct(prediction, residual_back),
    }


# ----------------------------------------------------------------------------
# Port words
# ----------------------------------------------------------------------------


def pack_fields(values, width):
    word = 0
    for index, value in enumerate(values):
        word |= (value & ((1 << width) - 1)) << (width * index)
    return word


def unpack_fields(word, width, count, signed=False):
    values = []
    for index in range(count):
        value = (word >> (width * index)) & ((1 << width) - 1)
        if signed:
            value = wrap(value, width)
        values.append(value)
    return values


def pack_in_row(source_row, prediction_row, context, qp, row, first, lower):
    word = pack_fields(source_row, 10)
    word |= pack_fields(prediction_row, 10) << 80
    word |= (context & 31) << 160
    word |= (qp & 63) << 165
    word |= (row & 7) << 171
    word |= (first & 1) << 174
    word |= (lower & 1) << 175
    return word


def unpack_in_row(word):
    return {
        "source": unpack_fields(word, 10, 8),
        "prediction": unpack_fields(word >> 80, 10, 8),
        "context": (word >> 160) & 31,
        "qp": (word >> 165) & 63,
        "row": (word >> 171) & 7,
        "first": (word >> 174) & 1,
        "lower": (word >> 175) & 1,
    }


def pack_in_block(source, prediction, context, qp, first, lower):
    return [pack_in_row(source[v], prediction[v], context, qp, v, first, lower)
            for v in range(8)]


def pack_rec_row(pixels, context, row):
    return pack_fields(pixels, 10) | ((context & 31) << 80) | ((row & 7) << 85)


def pack_rec_block(reconstructed, context):
    return [pack_rec_row(reconstructed[v], context, v) for v in range(8)]


def pack_lvl_row(levels, column, context):
    """Level row k carries column k: field i is the level at (v=i, u=k)."""
    fields = [levels[v][column] for v in range(8)]
    word = pack_fields(fields, LEVEL_BITS)
    return word | ((context & 31) << 128) | ((column & 7) << 133)


def pack_lvl_block(levels, context):
    return [pack_lvl_row(levels, k, context) for k in range(8)]


# ----------------------------------------------------------------------------
# Multiplier table
# ----------------------------------------------------------------------------


def table_address(m, v, u):
    return m * 32 + (u // 2) * 8 + v


def table_words(zigzag_list):
    """The 192 words of a lane table, indexed by address m*32 + b."""
    weights = list_to_weights(zigzag_list)
    words = []
    for m in range(6):
        for beat in range(32):
            v = beat % 8
            u = (beat // 8) * 2
            word = 0
            for half in range(2):
                weight = weights[v][u + half]
                multiplier = quant_multiplier(m, position_class(v, u + half), weight)
                assert multiplier < 1 << MF_BITS
                word |= (multiplier | (weight << MF_BITS)) << ((MF_BITS + WEIGHT_BITS) * half)
            words.append(word)
    assert len(words) == TABLE_WORDS
    return words


# ----------------------------------------------------------------------------
# Neighbor line
# ----------------------------------------------------------------------------


class NeighborLine:
    """Line store as the predictor sees it. A pixel never written reads as
    None, because the SRAMs are not initialized."""

    def __init__(self):
        self.columns = [0] * CONTEXTS
        self.pixels = [None] * (LINE_WORDS * LINE_WORD_PIXELS)

    def reset(self):
        self.columns = [0] * CONTEXTS

    def row_seven(self, context, first, lower, pixels):
        """Row 7 of every block, in issue order."""
        if first:
            self.columns[context] = 0
        if not lower:
            return

        start = 8 * self.columns[context]
        touched = set()
        for index in range(8):
            self.pixels[start + index] = pixels[index]
            touched.add((start + index) // LINE_WORD_PIXELS)

        # Read-merge-write of a word writes the pixels past the line as zero.
        for address in touched:
            for position in range(address * LINE_WORD_PIXELS,
                                  (address + 1) * LINE_WORD_PIXELS):
                if position >= LINE_PIXELS:
                    self.pixels[position] = 0

        self.columns[context] = (self.columns[context] + 1) % (1 << LINE_COLUMN_BITS)

    def read(self, address):
        if address >= LINE_WORDS:
            return [0] * LINE_WORD_PIXELS
        base = address * LINE_WORD_PIXELS
        return self.pixels[base:base + LINE_WORD_PIXELS]

    def read_word(self, address, unknown=0):
        """Packed 120-bit read data, with unknown pixels as the given value."""
        values = [unknown if pixel is None else pixel for pixel in self.read(address)]
        return pack_fields(values, 10)


def line_bank(address):
    return (address >> 8) & 3
