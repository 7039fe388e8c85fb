#!/usr/bin/env python3
# ============================================================================
# derive_widths.py    Datapath width bounds and the 18-bit level rule
# ============================================================================

import argparse
import math
import random
import sys
import time
from fractions import Fraction

import tq_model as model

RESIDUAL_MAX = model.PIXEL_MAX

# ----------------------------------------------------------------------------
# Bound arithmetic
# ----------------------------------------------------------------------------


class Interval:
    def __init__(self, low, high):
        self.low = low
        self.high = high

    def __add__(self, other):
        return Interval(self.low + other.low, self.high + other.high)

    def __sub__(self, other):
        return Interval(self.low - other.high, self.high - other.low)

    def __neg__(self):
        return Interval(-self.high, -self.low)

    def __rshift__(self, shift):
        return Interval(self.low >> shift, self.high >> shift)

    def bounds(self, ranges=None):
        return self.low, self.high


class Affine:
    """Linear form over independent inputs plus an error interval. A shift
    right of an integer is x / 2^k - t with t in [0, 1 - 2^-k]."""

    def __init__(self, terms, low=Fraction(0), high=Fraction(0)):
        self.terms = terms
        self.low = low
        self.high = high

    @classmethod
    def variable(cls, name):
        return cls({name: Fraction(1)})

    def __add__(self, other):
        terms = dict(self.terms)
        for name, value in other.terms.items():
            terms[name] = terms.get(name, 0) + value
        return Affine(terms, self.low + other.low, self.high + other.high)

    def __neg__(self):
        return Affine({name: -value for name, value in self.terms.items()},
                      -self.high, -self.low)

    def __sub__(self, other):
        return self + (-other)

    def __rshift__(self, shift):
        scale = Fraction(1, 1 << shift)
        return Affine({name: value * scale for name, value in self.terms.items()},
                      self.low * scale - (1 - scale), self.high * scale)

    def bounds(self, ranges):
        low = self.low
        high = self.high
        for name, value in self.terms.items():
            first = value * ranges[name][0]
            second = value * ranges[name][1]
            low += min(first, second)
            high += max(first, second)
        return math.ceil(low), math.floor(high)


def signed_bits(low, high):
    bits = 1
    while low < -(1 << (bits - 1)) or high > (1 << (bits - 1)) - 1:
        bits += 1
    return bits


def magnitude(bounds):
    return max(abs(bounds[0]), abs(bounds[1]))


def grid(function):
    return [[function(v, u) for u in range(8)] for v in range(8)]


# ----------------------------------------------------------------------------
# Forward path
# ----------------------------------------------------------------------------


def forward_symbolic(make_input):
    residual = grid(make_input)
    trace = []
    rows, coefficients = model.forward_2d(residual, trace)
    return rows, coefficients, trace


def forward_bounds():
    box = {(v, u): (-RESIDUAL_MAX, RESIDUAL_MAX) for v in range(8) for u in range(8)}
    result = {}
    for method, make_input in (
            ("interval", lambda v, u: Interval(-RESIDUAL_MAX, RESIDUAL_MAX)),
            ("affine", lambda v, u: Affine.variable((v, u)))):
        rows, coefficients, trace = forward_symbolic(make_input)
        result[method] = {
            "rows": [max(magnitude(rows[v][k].bounds(box)) for v in range(8))
                     for k in range(8)],
            "coefficients": grid(lambda v, u: magnitude(coefficients[v][u].bounds(box))),
            "row_internal": [max(magnitude(trace[0][line][index].bounds(box))
                                 for line in range(8)) for index in range(16)],
            "column_internal": [max(magnitude(trace[1][line][index].bounds(box))
                                    for line in range(8)) for index in range(16)],
            "symbolic": coefficients,
        }
    return result


def forward_reached(symbolic):
    """Residual blocks at the vertex that each linear form favors."""
    rows = [0] * 8
    for pattern in range(256):
        x = [RESIDUAL_MAX if (pattern >> i) & 1 else -RESIDUAL_MAX for i in range(8)]
        y = model.forward_1d(x)
        for k in range(8):
            rows[k] = max(rows[k], abs(y[k]))

    coefficients = [[0] * 8 for _ in range(8)]
    blocks = {}
    for v in range(8):
        for u in range(8):
            terms = symbolic[v][u].terms
            for direction in (1, -1):
                block = grid(lambda i, j: direction * RESIDUAL_MAX
                             * (1 if terms.get((i, j), 0) >= 0 else -1))
                value = model.forward_2d(block)[1][v][u]
                if abs(value) > coefficients[v][u]:
                    coefficients[v][u] = abs(value)
                    blocks[(v, u)] = block
    return rows, coefficients, blocks


# ----------------------------------------------------------------------------
# Quantizer, dequantizer and the 18-bit rule
# ----------------------------------------------------------------------------


# The offset register R takes 0 (the standard offset) and 1 to 31. The level
# grows with the offset, and 31 gives the largest one.
ROUNDINGS = (0, 31)


def class_bounds(coefficient_bound):
    bounds = [0] * 6
    for v in range(8):
        for u in range(8):
            cls = model.position_class(v, u)
            bounds[cls] = max(bounds[cls], coefficient_bound[v][u])
    return bounds


def product_bound(coefficient, cls):
    """Largest |c| * MF + f over QP and weight."""
    best = 0
    for qp in range(64):
        for rounding in ROUNDINGS:
            best = max(best, coefficient * model.quant_multiplier(qp % 6, cls, 1)
                       + model.rounding_offset(qp, rounding))
    return best


def low_partial_bound(coefficient):
    """Largest stage-2 low partial sum: |c| times MF[9:0] (slices 0 and 1,
    whose sign corrections only restore |c|) and the offset row."""
    return coefficient * 1023 + max(model.rounding_offset(qp, rounding)
                                    for qp in range(64) for rounding in ROUNDINGS)


def high_partial_bound(coefficient):
    """Largest stage-2 high partial sum: |c| times MF[18:10]."""
    return coefficient * 511


def dequantized_bound(coefficient, cls):
    """Largest and smallest d after the rule over QP, weight and |c| up to
    the bound. d rises with the level and the level with |c|, so the bound
    is reached at the largest |c|."""
    high = 0
    low = 0
    for qp in range(64):
        for weight in range(1, 256):
            for rounding in ROUNDINGS:
                high = max(high, model.quantize_dequantize_one(coefficient, qp, weight, cls,
                                                               rounding)[1])
                low = min(low, model.quantize_dequantize_one(-coefficient, qp, weight, cls,
                                                             rounding)[1])
    return low, high


def check_level_rule(bounds_by_class):
    """One reduction step always suffices. Each (QP, weight, class) is checked
    at the largest level that |c| up to the bound can give, for both signs.
    Every smaller level gives a smaller d, which the same step covers."""
    checked = 0
    reduced = 0
    largest_before = 0
    for cls in range(6):
        for qp in range(64):
            for weight in range(1, 256):
                for coefficient in (bounds_by_class[cls], -bounds_by_class[cls]):
                    for rounding in ROUNDINGS:
                        level = model.quantize_one(coefficient, qp, weight, cls, rounding)
                        before = model.dequantize_one(level, qp, weight, cls)
                        model.quantize_dequantize_one(coefficient, qp, weight, cls, rounding)
                        checked += 1
                        if not model.fits_coefficient(before):
                            reduced += 1
                            largest_before = max(largest_before, abs(before))
    return checked, reduced, largest_before


def check_level_rule_every_coefficient(bounds_by_class):
    """The same check at every |c| from 0 to the bound (numpy)."""
    import numpy

    weights = numpy.arange(1, 256, dtype=numpy.int64)[:, None]
    checked = 0
    reduced = 0
    for cls in range(6):
        coefficients = numpy.arange(0, bounds_by_class[cls] + 1, dtype=numpy.int64)[None, :]
        for qp in range(64):
            m = qp % 6
            shift = qp // 6
            multipliers = (model.QUANT_SCALE[m][cls] * 16 + (weights >> 1)) // weights
            scales = weights * model.NORM_ADJUST[m][cls]
            for rounding, direction in ((r, d) for r in ROUNDINGS for d in (1, -1)):
                magnitudes = ((coefficients * multipliers + model.rounding_offset(qp, rounding))
                              >> (16 + shift))
                if direction > 0:
                    levels = numpy.minimum(magnitudes, model.LEVEL_MAX)
                else:
                    levels = -numpy.minimum(magnitudes, -model.LEVEL_MIN)
                for attempt in range(2):
                    if qp >= 36:
                        values = (levels * scales) << (shift - 6)
                    else:
                        values = (levels * scales + (1 << (5 - shift))) >> (6 - shift)
                    outside = (values < model.COEF_MIN) | (values > model.COEF_MAX)
                    if attempt == 0:
                        reduced += int(outside.sum())
                        levels = levels - numpy.sign(levels) * outside
                    elif outside.any():
                        raise AssertionError("qp %d class %d needs a second step" % (qp, cls))
                checked += levels.size
    return checked, reduced


# ----------------------------------------------------------------------------
# Inverse path
# ----------------------------------------------------------------------------


def inverse_symbolic(make_input):
    trace = []
    transformed = model.inverse_2d(grid(make_input), model.no_wrap, True, trace)
    return transformed, trace


def inverse_bounds(ranges):
    """Largest magnitude of each named intermediate of each pass."""
    result = {}
    for method, make_input in (
            ("interval", lambda v, u: Interval(*ranges[(v, u)])),
            ("affine", lambda v, u: Affine.variable((v, u)))):
        transformed, trace = inverse_symbolic(make_input)
        table = {}
        for number, name in ((0, "horizontal"), (1, "vertical")):
            for index, label in enumerate(model.INVERSE_NAMES):
                table[(name, label)] = max(
                    magnitude(trace[number][line][index].bounds(ranges)) for line in range(8))
        output = [trace[1][line][16 + k].bounds(ranges) for line in range(8) for k in range(8)]
        table["output"] = (min(item[0] for item in output), max(item[1] for item in output))
        result[method] = table
        if method == "affine":
            result["symbolic"] = trace
    return result


def linear_forms(trace):
    """Float coefficients over the 64 dequantized values of every intermediate."""
    forms = []
    for number, name in ((0, "horizontal"), (1, "vertical")):
        for line in range(8):
            for index, label in enumerate(model.INVERSE_NAMES):
                terms = trace[number][line][index].terms
                vector = [float(terms.get((v, u), 0)) for v in range(8) for u in range(8)]
                forms.append(((name, line, label), number, line, index, vector))
    return forms


def extreme_values(coefficients, qp):
    """For each position, the largest and smallest dequantized value that
    some weight gives, with that weight."""
    extremes = []
    for v in range(8):
        for u in range(8):
            cls = model.position_class(v, u)
            values = [(model.quantize_dequantize_one(coefficients[v][u], qp, weight, cls)[1],
                       weight) for weight in range(1, 256)]
            extremes.append((min(values), max(values)))
    return extremes


def evaluate(weights, residual, qp):
    coefficients = model.forward_2d(residual)[1]
    dequantized = model.quantize_block(coefficients, qp, weights)[1]
    trace = []
    model.inverse_2d(dequantized, model.no_wrap, True, trace)
    return dequantized, trace


def search_overflow(forms, residual, qp):
    """Best list for one intermediate, choosing each position's weight for its
    own term. The linear estimate ranks the intermediates and the model
    evaluates the best one exactly."""
    coefficients = model.forward_2d(residual)[1]
    extremes = extreme_values(coefficients, qp)
    best = None
    for key, number, line, index, vector in forms:
        for direction in (1, -1):
            estimate = 0.0
            for position in range(64):
                factor = direction * vector[position]
                if factor > 0:
                    estimate += factor * extremes[position][1][0]
                elif factor < 0:
                    estimate += factor * extremes[position][0][0]
            if best is None or estimate > best[0]:
                best = (estimate, key, number, line, index, vector, direction)

    estimate, key, number, line, index, vector, direction = best
    weights = [[16] * 8 for _ in range(8)]
    for position in range(64):
        factor = direction * vector[position]
        if factor != 0:
            choice = extremes[position][1 if factor > 0 else 0]
            weights[position // 8][position % 8] = choice[1]
    trace = evaluate(weights, residual, qp)[1]
    return trace[number][line][index], key, weights


def sign_pattern(symbolic, v, u):
    terms = symbolic[v][u].terms
    return grid(lambda i, j: RESIDUAL_MAX * (1 if terms.get((i, j), 0) >= 0 else -1))


# ----------------------------------------------------------------------------
# Inverse range rule
# ----------------------------------------------------------------------------

STAGES = ("e", "f", "g")
QP_BANDS = tuple((low, low + 7) for low in range(0, 64, 8))


def first_overflow(dequantized):
    """Pass and stage where the exact inverse first leaves 18 bits, in the
    datapath's order, or None."""
    trace = []
    model.inverse_2d(dequantized, model.no_wrap, True, trace)
    for number, name in ((0, "horizontal"), (1, "vertical")):
        for stage, label in enumerate(STAGES):
            for line in trace[number]:
                if not all(model.fits_coefficient(value)
                           for value in line[8 * stage:8 * stage + 8]):
                    return "%s %s" % (name, label)
    return None


def check_block(source, prediction, qp, weights):
    """The lane's result for one block, checked against the rule. Returns the
    result and the stage of the first overflow."""
    result = model.process_block(source, prediction, qp, weights)
    stage = first_overflow(result["dequantized"])
    if result["fallback"] != (stage is not None):
        raise AssertionError("fallback differs from the exact range check at qp %d" % qp)
    if model.inverse_datapath_overflow(result["dequantized"]) != result["fallback"]:
        raise AssertionError("datapath detection differs from the exact check at qp %d" % qp)
    if result["fallback"]:
        sent = model.dequantize_block(result["levels"], qp, weights)
        if sent != model.dc_only(result["dequantized"]):
            raise AssertionError("fallback levels do not dequantize to d00 alone at qp %d" % qp)
        if not model.inverse_in_range(sent)[1]:
            raise AssertionError("fallback block leaves the range at qp %d" % qp)
        decoded = model.reconstruct(prediction, model.reconstruct_residual(
            result["levels"], qp, weights))
        if decoded != result["reconstructed"]:
            raise AssertionError("fallback reconstruction differs from a decoder at qp %d" % qp)
    return result, stage


def survey_blocks(generator, count, symbolic):
    """Random pixels, random residuals of +/-1023, and the sign pattern of
    every forward basis with both signs."""
    blocks = []
    for _ in range(count):
        source = grid(lambda v, u: generator.randint(0, RESIDUAL_MAX))
        prediction = grid(lambda v, u: generator.randint(0, RESIDUAL_MAX))
        blocks.append(("pixels", source, prediction))
    for _ in range(count):
        signs = grid(lambda v, u: generator.choice((-1, 1)))
        source = grid(lambda v, u: RESIDUAL_MAX if signs[v][u] > 0 else 0)
        prediction = grid(lambda v, u: 0 if signs[v][u] > 0 else RESIDUAL_MAX)
        blocks.append(("extreme", source, prediction))
    for v in range(8):
        for u in range(8):
            pattern = sign_pattern(symbolic, v, u)
            for direction in (1, -1):
                source = grid(lambda i, j: RESIDUAL_MAX if direction * pattern[i][j] > 0 else 0)
                prediction = grid(lambda i, j: RESIDUAL_MAX - source[i][j])
                blocks.append(("basis", source, prediction))
    return blocks


def fallback_survey(symbolic, qp_from, count):
    """Fallback counts by list, block kind and QP band, and the stage of the
    first overflow. Every block is checked against the rule."""
    generator = random.Random(5)
    fixed = {"flat": model.list_to_weights(model.FLAT_LIST),
             "default": model.list_to_weights(model.DEFAULT_INTRA_8X8)}
    counts = {}
    stages = {}
    for qp in range(qp_from, 64):
        band = [band for band in QP_BANDS if band[0] <= qp <= band[1]][0]
        for list_name in ("flat", "default", "random"):
            for kind, source, prediction in survey_blocks(generator, count, symbolic):
                if list_name == "random":
                    weights = model.list_to_weights(
                        [generator.randint(1, 255) for _ in range(64)])
                else:
                    weights = fixed[list_name]
                result, stage = check_block(source, prediction, qp, weights)
                entry = counts.setdefault((list_name, kind, band), [0, 0])
                entry[0] += result["fallback"]
                entry[1] += 1
                if stage is not None:
                    stages[stage] = stages.get(stage, 0) + 1
    return counts, stages


# ----------------------------------------------------------------------------
# Single-output overflow blocks
# ----------------------------------------------------------------------------


def largest_gain():
    """Largest d / |c| of each class over QP and weight. A level L >= 1 needs
    |c| * MF >= (L - 1/3) * 2^qbits, so d / |c| stays below 1.5 times this."""
    gains = []
    for cls in range(6):
        gains.append(max(Fraction(weight * model.NORM_ADJUST[m][cls]
                                  * model.quant_multiplier(m, cls, weight), 1 << 22)
                         for m in range(6) for weight in range(1, 256)))
    return gains


def output_bound(form, coefficients, gains):
    """Upper bound of one inverse linear form over every legal block. Each
    term a * d is at most 1.5 * gain * a * c where a * c > 0 and at most zero
    elsewhere, so the bound is the largest sum over subsets of terms."""
    import numpy

    slopes = []
    errors = []
    for (v, u), factor in form.terms.items():
        scale = 1.5 * float(gains[model.position_class(v, u)] * factor)
        coefficient = coefficients[v][u]
        slopes.append([scale * float(coefficient.terms.get((i, j), 0))
                       for i in range(8) for j in range(8)])
        errors.append(max(scale * float(coefficient.low), scale * float(coefficient.high), 0)
                      + abs(float(factor)))
    subsets = (numpy.arange(1 << len(slopes))[:, None] >> numpy.arange(len(slopes))) & 1
    totals = (numpy.abs(subsets @ numpy.array(slopes)).sum(axis=1) * RESIDUAL_MAX
              + subsets @ numpy.array(errors))
    return totals.max() + float(form.high)


def dequantize_array(coefficient, qp, weight, cls):
    import numpy

    multiplier = model.quant_multiplier(qp % 6, cls, weight)
    magnitude = (numpy.abs(coefficient) * multiplier + model.rounding_offset(qp)) >> (16 + qp // 6)
    level = numpy.where(coefficient < 0, -numpy.minimum(magnitude, -model.LEVEL_MIN),
                        numpy.minimum(magnitude, model.LEVEL_MAX))
    value = model.dequantize_one(level, qp, weight, cls)
    outside = (value < model.COEF_MIN) | (value > model.COEF_MAX)
    return model.dequantize_one(level - numpy.sign(level) * outside, qp, weight, cls)


def output_excess(residuals, qp, weights):
    """Distance past the 18-bit range of every butterfly result as the
    datapath computes it, [block, pass, line, output], for a batch of
    residual blocks. The model's own passes run on numpy columns."""
    import numpy

    blocks = numpy.asarray(residuals, dtype=numpy.int64)
    coefficients = model.forward_2d(grid(lambda v, u: blocks[:, v, u]))[1]
    dequantized = grid(lambda v, u: dequantize_array(
        coefficients[v][u], qp, weights[v][u], model.position_class(v, u)))
    raw = []

    def fold(value):
        raw.append(value)
        return ((value - model.COEF_MIN) & ((1 << model.COEF_BITS) - 1)) + model.COEF_MIN

    model.inverse_2d(dequantized, fold)
    raw = numpy.stack(raw, axis=1).reshape(len(blocks), 2, 8, len(model.INVERSE_NAMES))
    return numpy.maximum(raw - model.COEF_MAX, model.COEF_MIN - raw)


def output_search(name, seconds, weights, starts, seed):
    """Random climb from a listed or a random residual towards a block whose
    only out-of-range output is the named one. Moves that keep the score are
    taken, because most moves change no level at high QP."""
    import numpy

    number = model.PASS_NAMES.index(name.split()[0])
    index = model.INVERSE_NAMES.index(name.split()[1])
    generator = random.Random(seed)

    def score(residuals, qp):
        excess = output_excess(residuals, qp, weights)
        reach = excess[:, number, :, index].max(axis=1)
        others = numpy.maximum(excess, 0)
        others[:, number, :, index] = 0
        penalty = others.sum(axis=(1, 2, 3))
        return reach - 4 * penalty, reach, penalty

    began = time.time()
    while time.time() - began < seconds:
        qp = generator.randint(46, 62)
        if generator.random() < 0.5:
            current = numpy.array(generator.choice(starts), dtype=numpy.int64)
        else:
            current = numpy.array(grid(lambda v, u: generator.choice(
                (RESIDUAL_MAX, -RESIDUAL_MAX))), dtype=numpy.int64)
        best = score(current[None], qp)[0][0]
        for _ in range(250):
            batch = numpy.repeat(current[None], 48, axis=0)
            for candidate in batch:
                candidate[generator.randrange(8), generator.randrange(8)] = generator.choice(
                    (RESIDUAL_MAX, -RESIDUAL_MAX, generator.randint(-RESIDUAL_MAX, RESIDUAL_MAX)))
            value, reach, penalty = score(batch, qp)
            done = numpy.nonzero((reach > 0) & (penalty == 0))[0]
            if done.size:
                return qp, batch[done[0]].tolist(), time.time() - began
            if value.max() >= best:
                best = value.max()
                ties = numpy.nonzero(value == best)[0]
                current = batch[ties[generator.randrange(ties.size)]]
    return None, None, time.time() - began


def range_outputs(seconds, names):
    """Bound of every butterfly output where the subsets stay few, and a
    search for the outputs that have no block yet."""
    import gen_cases

    weights = model.list_to_weights(gen_cases.LISTS["large"])
    have = {name for name, _, _ in gen_cases.RANGE_OUTPUT_BLOCKS}
    coefficients = forward_symbolic(lambda v, u: Affine.variable((v, u)))[1]
    trace = inverse_symbolic(lambda v, u: Affine.variable((v, u)))[1]
    gains = largest_gain()
    print("%-14s %9s %s" % ("output", "bound", "block"))
    for name in names or model.OVERFLOW_OUTPUTS:
        number = model.PASS_NAMES.index(name.split()[0])
        index = model.INVERSE_NAMES.index(name.split()[1])
        forms = [trace[number][line][index] for line in range(8)]
        bound = None
        if max(len(form.terms) for form in forms) <= 16:
            bound = max(max(output_bound(form, coefficients, gains),
                            output_bound(-form, coefficients, gains)) for form in forms)
        text = "%9d" % bound if bound is not None else "%9s" % "-"
        if name in have:
            print("%-14s %s listed" % (name, text))
        elif bound is not None and bound < -model.COEF_MIN:
            print("%-14s %s none can exist" % (name, text))
        else:
            starts = [residual for _, _, residual in gen_cases.RANGE_OUTPUT_BLOCKS]
            qp, residual, spent = output_search(name, seconds, weights, starts, len(name))
            if qp is None:
                print("%-14s %s none found in %.0f s" % (name, text, spent))
            else:
                print("%-14s %s found at qp %d in %.0f s: %s" % (name, text, qp, spent, residual))
        sys.stdout.flush()


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------


def print_rule(title):
    print()
    print(title)
    print("-" * len(title))


def main():
    parser = argparse.ArgumentParser(description="Width bounds of the lane datapath")
    parser.add_argument("--every-coefficient", action="store_true",
                        help="also check the level rule at every |c| (numpy, about three minutes)")
    parser.add_argument("--search", action="store_true",
                        help="count inverse range fallbacks and search for the largest "
                        "inverse intermediate (about two minutes)")
    parser.add_argument("--qp-from", type=int, default=24)
    parser.add_argument("--blocks", type=int, default=256,
                        help="random blocks of each kind per list and QP")
    parser.add_argument("--range-outputs", type=float, metavar="SECONDS",
                        help="bound every inverse butterfly output and search SECONDS for a "
                        "block that leaves 18 bits at that output alone, where none is listed")
    parser.add_argument("--output", action="append", default=[],
                        help="limit --range-outputs to this output (vertical f5), repeatable")
    arguments = parser.parse_args()

    if arguments.range_outputs is not None:
        range_outputs(arguments.range_outputs, arguments.output)
        return 0

    forward = forward_bounds()
    rows_reached, coefficients_reached, _ = forward_reached(forward["affine"]["symbolic"])

    print_rule("Forward row pass (|value|)")
    print("%-6s %10s %10s %10s %5s" % ("output", "interval", "affine", "reached", "bits"))
    for k in range(8):
        bound = forward["affine"]["rows"][k]
        print("%-6s %10d %10d %10d %5d" % ("y%d" % k, forward["interval"]["rows"][k],
                                         bound, rows_reached[k], signed_bits(-bound, bound)))
    for label, key in (("row pass", "row_internal"), ("column pass", "column_internal")):
        internal = forward["affine"][key]
        worst = max(range(16), key=lambda index: internal[index])
        print("%s internal maximum: %s = %d (interval %d), %d bits" % (
            label, model.FORWARD_NAMES[worst], internal[worst],
            forward["interval"][key][worst], signed_bits(-internal[worst], internal[worst])))

    coefficient_bound = forward["affine"]["coefficients"]
    print_rule("Forward column pass, affine bound of |c| per position (v down, u across)")
    for v in range(8):
        print(" ".join("%6d" % coefficient_bound[v][u] for u in range(8)))
    print("reached at the favored vertex:")
    for v in range(8):
        print(" ".join("%6d" % coefficients_reached[v][u] for u in range(8)))
    worst = max(max(row) for row in forward["interval"]["coefficients"])
    print("interval bound maximum %d, affine maximum %d, %d bits" % (
        worst, max(max(row) for row in coefficient_bound),
        signed_bits(-worst, worst)))

    by_class = class_bounds(coefficient_bound)
    print_rule("Quantizer and dequantizer per class")
    print("%-5s %8s %14s %5s %9s %9s %5s" % ("class", "|c| max", "|c|*MF+f max", "bits",
                                             "d low", "d high", "bits"))
    dequantized_range = {}
    for cls in range(6):
        product = product_bound(by_class[cls], cls)
        low, high = dequantized_bound(by_class[cls], cls)
        dequantized_range[cls] = (low, high)
        print("%-5d %8d %14d %5d %9d %9d %5d" % (cls, by_class[cls], product,
                                                  product.bit_length(), low, high,
                                                  signed_bits(low, high)))

    largest_coefficient = max(by_class)
    low = low_partial_bound(largest_coefficient)
    high = high_partial_bound(largest_coefficient)
    print("stage-2 low partial sum at |c| %d, MF[9:0] 1023 and R 31: %d, %d bits"
          % (largest_coefficient, low, low.bit_length()))
    print("stage-2 high partial sum at |c| %d and MF[18:10] 511: %d, %d bits"
          % (largest_coefficient, high, high.bit_length()))

    start = time.time()
    checked, reduced, largest = check_level_rule(by_class)
    print_rule("18-bit level rule")
    print("checked %d cases of (qp, weight, class, sign, R of 0 and 31) at the largest level, "
          "%d needed the step, largest d before it %d, one step sufficed in every case "
          "(%.1f s)" % (checked, reduced, largest, time.time() - start))
    if arguments.every_coefficient:
        start = time.time()
        checked, reduced = check_level_rule_every_coefficient(by_class)
        print("every |c|: checked %d cases, %d needed the step, one step sufficed in every case "
              "(%.1f s)" % (checked, reduced, time.time() - start))

    position_ranges = {}
    for v in range(8):
        for u in range(8):
            cls = model.position_class(v, u)
            low, high = dequantized_bound(coefficient_bound[v][u], cls)
            position_ranges[(v, u)] = (low, high)
    full_ranges = {(v, u): (model.COEF_MIN, model.COEF_MAX) for v in range(8) for u in range(8)}
    legal = inverse_bounds(position_ranges)
    full = inverse_bounds(full_ranges)

    print_rule("Dequantized |d| bound per position (v down, u across)")
    for v in range(8):
        print(" ".join("%6d" % magnitude(position_ranges[(v, u)]) for u in range(8)))

    print_rule("Inverse intermediates, |value| bound")
    print("%-10s %-4s %10s %10s %10s %5s" % ("pass", "name", "interval", "affine",
                                             "any 18-bit", "bits"))
    for pass_name in ("horizontal", "vertical"):
        for label in model.INVERSE_NAMES:
            key = (pass_name, label)
            bound = legal["affine"][key]
            print("%-10s %-4s %10d %10d %10d %5d" % (
                pass_name, label, legal["interval"][key], bound, full["affine"][key],
                signed_bits(-bound, bound)))
    low, high = legal["affine"]["output"]
    print("vertical output m in [%d, %d], so m + 32 needs %d bits and (m + 32) >> 6 lies in "
          "[%d, %d]" % (low, high, signed_bits(low, high + 32), (low + 32) >> 6, (high + 32) >> 6))

    if not arguments.search:
        return 0

    symbolic = forward["affine"]["symbolic"]
    print_rule("Inverse range rule: blocks sent as their DC level")
    start = time.time()
    counts, stages = fallback_survey(symbolic, arguments.qp_from, arguments.blocks)
    bands = [band for band in QP_BANDS if band[1] >= arguments.qp_from]
    print("%-8s %-8s %s" % ("list", "blocks", " ".join(
        "%17s" % ("QP %d-%d" % (max(band[0], arguments.qp_from), band[1])) for band in bands)))
    total = [0, 0]
    for list_name in ("flat", "default", "random"):
        for kind in ("pixels", "extreme", "basis"):
            cells = []
            for band in bands:
                taken, checked = counts[(list_name, kind, band)]
                total[0] += taken
                total[1] += checked
                cells.append("%17s" % ("%d/%d %.2f%%" % (taken, checked, 100.0 * taken / checked)))
            print("%-8s %-8s %s" % (list_name, kind, " ".join(cells)))
    print("%d of %d blocks take the fallback (%.1f s). In every one the DC-only levels "
          "stay in range and reconstruct as a decoder does, and the datapath's detection "
          "matches the exact check in every block." % (total[0], total[1], time.time() - start))
    print("first overflow by pass and stage:", ", ".join(
        "%s %d" % (stage, stages.get(stage, 0))
        for stage in ("%s %s" % (name, label) for name in ("horizontal", "vertical")
                      for label in STAGES)))
    sys.stdout.flush()

    print_rule("Largest inverse intermediate over searched lists")
    forms = linear_forms(legal["symbolic"])
    candidates = [("basis (%d,%d)" % (v, u), sign_pattern(symbolic, v, u))
                  for v in range(8) for u in range(8)]
    generator = random.Random(1)
    for number in range(8):
        candidates.append(("random %d" % number,
                           grid(lambda v, u: generator.choice((-1, 1)) * RESIDUAL_MAX)))
    overall = None
    searched = [0, 0]
    for qp in range(max(arguments.qp_from, 48), 64):
        for name, residual in candidates:
            value, key, weights = search_overflow(forms, residual, qp)
            source = grid(lambda v, u: max(residual[v][u], 0))
            prediction = grid(lambda v, u: max(-residual[v][u], 0))
            result = check_block(source, prediction, qp, weights)[0]
            searched[0] += result["fallback"]
            searched[1] += 1
            if overall is None or abs(value) > abs(overall[0]):
                overall = (value, key, weights, name, residual, qp)
        print("up to qp %d: largest %d at %s %s line %d, residual %s, fallback in %d of %d" % (
            qp, overall[0], overall[1][0], overall[1][2], overall[1][1], overall[3],
            searched[0], searched[1]))
        sys.stdout.flush()

    value, key, weights, name, residual, qp = overall
    print("qp %d, residual %s, intermediate %s %s of line %d = %d" % (
        qp, name, key[0], key[2], key[1], value))
    print("list (zig-zag order):", model.weights_to_list(weights))
    print("residual rows:")
    for row in residual:
        print(" ", row)
    return 0


if __name__ == "__main__":
    sys.exit(main())
