#!/usr/bin/env python3
# ============================================================================
# test_model.py    Known answers and width checks of the model
# ============================================================================

import os
import random
import unittest

import derive_widths
import gen_cases
import tq_model as model

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
FLAT = model.list_to_weights(model.FLAT_LIST)


def single_level(v, u, level):
    levels = [[0] * 8 for _ in range(8)]
    levels[v][u] = level
    return levels


def nonzero(block):
    return [(v, u, block[v][u]) for v in range(8) for u in range(8) if block[v][u]]


def read_hex(name):
    words = []
    with open(os.path.join(CASES, name)) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                words.append(int(text, 16))
    return words


# ----------------------------------------------------------------------------
# Tables and lists
# ----------------------------------------------------------------------------


class TablesTest(unittest.TestCase):

    def test_zigzag_is_a_permutation(self):
        self.assertEqual(sorted(model.ZIGZAG), list(range(64)))

    def test_flat_weight_gives_quant_scale(self):
        for m in range(6):
            for cls in range(6):
                self.assertEqual(model.quant_multiplier(m, cls, 16), model.QUANT_SCALE[m][cls])

    def test_default_list_registers(self):
        weights = model.list_to_weights(model.DEFAULT_INTRA_8X8)
        self.assertEqual(model.DEFAULT_INTRA_8X8[2], 10)
        self.assertEqual(weights[1][0], 10)
        self.assertEqual(model.DEFAULT_INTRA_8X8[5], 13)
        self.assertEqual(weights[0][2], 13)
        self.assertEqual(weights[2][0], 13)
        self.assertEqual(weights[1][1], 11)
        self.assertEqual(weights[7][7], 42)
        self.assertEqual(model.weights_to_list(weights), model.DEFAULT_INTRA_8X8)

    def test_entry_one_needs_19_bits(self):
        multiplier = model.quant_multiplier(0, 2, 1)
        self.assertEqual(multiplier, 335552)
        self.assertGreaterEqual(multiplier, 1 << 18)
        self.assertLess(multiplier, 1 << 19)

    def test_table_word_layout(self):
        words = model.table_words(gen_cases.LISTS["ramp"])
        weights = model.list_to_weights(gen_cases.LISTS["ramp"])
        address = model.table_address(3, 5, 6)
        word = words[address]
        self.assertEqual(address, 3 * 32 + 3 * 8 + 5)
        self.assertEqual(word & 0x7FFFF, model.quant_multiplier(3, 5, weights[5][6]))
        self.assertEqual((word >> 19) & 0xFF, weights[5][6])
        self.assertEqual((word >> 27) & 0x7FFFF, model.quant_multiplier(3, 1, weights[5][7]))
        self.assertEqual((word >> 46) & 0xFF, weights[5][7])
        self.assertEqual(word >> 54, 0)

    def test_table_files(self):
        for name in ("flat", "default"):
            self.assertEqual(read_hex("table_%s.hex" % name),
                             model.table_words(gen_cases.LISTS[name]))
        self.assertEqual(read_hex("table_flat.hex")[0],
                         13107 | (16 << 19) | (12222 << 27) | (16 << 46))

    def test_list_files(self):
        for name, values in gen_cases.LISTS.items():
            self.assertEqual(read_hex("list_%s.hex" % name), values)

    def test_refused_list_entry(self):
        with self.assertRaises(ValueError):
            model.list_to_weights([0] + [16] * 63)


# ----------------------------------------------------------------------------
# Known answers
# ----------------------------------------------------------------------------


class KnownAnswerTest(unittest.TestCase):

    def test_inverse_order_from_levels(self):
        levels = single_level(1, 1, -1)
        standard = model.reconstruct_residual(levels, 32, FLAT, horizontal_first=True)
        reverse = model.reconstruct_residual(levels, 32, FLAT, horizontal_first=False)
        self.assertEqual((standard[1][6], standard[6][1]), (4, 5))
        self.assertEqual((reverse[1][6], reverse[6][1]), (5, 4))

    def test_inverse_order_block(self):
        source, prediction = gen_cases.split_residual(gen_cases.inverse_order_residual(2.5))
        result = model.process_block(source, prediction, 32, FLAT)
        self.assertEqual(nonzero(result["levels"]), [(1, 1, -1)])
        self.assertEqual(result["dequantized"][1][1], -184)
        self.assertEqual(result["residual_out"][1][6], 4)
        self.assertEqual(result["residual_out"][6][1], 5)

    def test_flat_extremes(self):
        expected = {
            (0, 1023, 0): (13094, 65470, 1023),
            (0, 0, 1023): (-13094, -65470, 0),
            (30, 1023, 0): (409, 65440, 1023),
            (30, 0, 1023): (-409, -65440, 1),
        }
        for (qp, source, prediction), answer in expected.items():
            result = model.process_block(gen_cases.constant(source),
                                         gen_cases.constant(prediction), qp, FLAT)
            self.assertEqual(result["coefficients"][0][0], 64 * (source - prediction))
            self.assertEqual(nonzero(result["levels"]), [(0, 0, answer[0])])
            self.assertEqual(result["dequantized"][0][0], answer[1])
            self.assertEqual(result["reconstructed"], gen_cases.constant(answer[2]))

    def test_list_entry_one(self):
        weights = model.list_to_weights([1] * 64)
        source, prediction = gen_cases.split_residual(gen_cases.basis_pattern(2, 2, 20))
        result = model.process_block(source, prediction, 0, weights)
        coefficient = result["coefficients"][2][2]
        self.assertEqual(coefficient, 720)
        self.assertEqual(result["levels"][2][2], 3686)
        narrow = (coefficient * (335552 & ((1 << 18) - 1)) + model.rounding_offset(0)) >> 16
        self.assertEqual(narrow, 806)

    def test_saturation(self):
        weights = model.list_to_weights([1] * 64)
        source, prediction = gen_cases.split_residual(gen_cases.basis_pattern(2, 2, 1023))
        result = model.process_block(source, prediction, 0, weights)
        self.assertEqual(result["levels"][2][2], 32767)
        source, prediction = gen_cases.split_residual(gen_cases.basis_pattern(2, 2, -1023))
        result = model.process_block(source, prediction, 0, weights)
        self.assertEqual(result["levels"][2][2], -32768)

    def test_rule_reduces_level(self):
        weights = model.list_to_weights(gen_cases.LISTS["w183"])
        source, prediction = gen_cases.split_residual(gen_cases.basis_pattern(2, 2, 1023))
        coefficient = model.forward_2d(model.residual_block(source, prediction))[1][2][2]
        self.assertEqual(model.quantize_one(coefficient, 63, 183, 2), 1)
        self.assertEqual(model.dequantize_one(1, 63, 183, 2), 131760)
        result = model.process_block(source, prediction, 63, weights)
        self.assertEqual(result["levels"][2][2], 0)
        self.assertEqual(result["dequantized"][2][2], 0)

    def test_rule_keeps_level_and_carries(self):
        weights = model.list_to_weights(gen_cases.LISTS["w182"])
        source, prediction = gen_cases.split_residual(gen_cases.basis_pattern(2, 2, 1023))
        result = model.process_block(source, prediction, 63, weights)
        self.assertEqual(result["levels"][2][2], 1)
        self.assertEqual(result["dequantized"][2][2], 131040)
        self.assertEqual(result["transformed"][0][0], 131040)
        self.assertEqual(result["residual_out"][0][0], 2048)
        self.assertEqual(result["reconstructed"][0][0], 1023)

    def test_rule_guard_fires_outside_the_bound(self):
        with self.assertRaises(AssertionError):
            model.quantize_dequantize_one(400000, 63, 255, 2)

    def test_inverse_wrap_when_wrapped(self):
        weights = model.list_to_weights(gen_cases.LISTS["wrap"])
        source, prediction = gen_cases.split_residual(gen_cases.basis_pattern(1, 1, 1023))
        result = model.process_block(source, prediction, 63, weights, range_rule=False)
        self.assertEqual(nonzero(result["dequantized"]), [(1, 1, 73200)])
        wide = model.inverse_2d(result["dequantized"], model.no_wrap)
        self.assertEqual(wide[0][0], 164700)
        self.assertEqual(result["transformed"][0][0], 164700 - (1 << 18))
        self.assertEqual(result["reconstructed"][0][0], 0)
        self.assertEqual(nonzero(result["levels"]), [(1, 1, 1)])

    def test_inverse_wrap_flat_list_when_wrapped(self):
        source, prediction = gen_cases.split_residual(gen_cases.FLAT_WRAP_RESIDUAL)
        result = model.process_block(source, prediction, 62, FLAT, range_rule=False)
        wide = model.inverse_2d(result["dequantized"], model.no_wrap)
        self.assertEqual(wide[3][0], -162876)
        self.assertEqual(model.residual_out(wide)[3][0], -2545)
        self.assertEqual(result["residual_out"][3][0], 1551)
        self.assertEqual(result["reconstructed"][3][0], 1023)


# ----------------------------------------------------------------------------
# Inverse range rule
# ----------------------------------------------------------------------------


def dc_reconstruction(prediction, d00):
    return [[model.clip(prediction[v][u] + ((d00 + 32) >> 6), 0, model.PIXEL_MAX)
             for u in range(8)] for v in range(8)]


def case_blocks(name):
    """(source, prediction, qp, label) of each block of a case file."""
    for case_name, list_name, _, blocks in gen_cases.case_definitions():
        if case_name == name:
            return model.list_to_weights(gen_cases.LISTS[list_name]), blocks
    raise KeyError(name)


class RoundingOffsetTest(unittest.TestCase):

    def test_offset_of_each_value(self):
        for qp in range(64):
            qbits = 16 + qp // 6
            self.assertEqual(model.rounding_offset(qp), (1 << qbits) // 3)
            self.assertEqual(model.rounding_offset(qp, 0), model.rounding_offset(qp))
            for rounding in range(1, 32):
                self.assertEqual(model.rounding_offset(qp, rounding), rounding << (qbits - 5))

    def test_half_step_rounds_to_nearest(self):
        # A magnitude exactly half a step above a level rounds up at R = 16
        qp = 28
        qbits = 16 + qp // 6
        multiplier = model.quant_multiplier(qp % 6, 0, 16)
        for coefficient in range(1, 2000):
            exact = coefficient * multiplier / (1 << qbits)
            level = model.quantize_one(coefficient, qp, 16, 0, 16)
            self.assertEqual(level, int(exact + 0.5))

    def test_largest_dc_sum(self):
        # Flat list, DC magnitude of 65,472 at QP 60 to 63 with R = 31
        levels = [model.quantize_one(65472, qp, 16, 0, 31) for qp in range(60, 64)]
        self.assertEqual(levels, [13, 12, 10, 10])
        # the same sum cut to 26 bits loses a level at QP 60
        multiplier = model.quant_multiplier(0, 0, 16)
        sum0 = 65472 * (multiplier & 127) + model.rounding_offset(60, 31)
        wrapped = ((sum0 & ((1 << 26) - 1)) + 65472 * (multiplier >> 7 << 7)) >> 26
        self.assertEqual(wrapped, 12)


class InverseRangeTest(unittest.TestCase):

    def assert_fallback(self, source, prediction, qp, weights):
        result = model.process_block(source, prediction, qp, weights)
        self.assertTrue(result["overflow"])
        self.assertTrue(result["fallback"])
        d00 = result["dequantized"][0][0]
        level = model.quantize_dequantize_one(result["coefficients"][0][0], qp,
                                              weights[0][0], 0)
        self.assertEqual(level, (result["levels"][0][0], d00))
        self.assertEqual([(v, u) for v, u, _ in nonzero(result["levels"])],
                         [(0, 0)] if level[0] else [])
        self.assertEqual(result["reconstructed"], dc_reconstruction(prediction, d00))
        return result

    def test_inverse_wrap_falls_back(self):
        weights = model.list_to_weights(gen_cases.LISTS["wrap"])
        for amplitude in (1023, -1023):
            source, prediction = gen_cases.split_residual(
                gen_cases.basis_pattern(1, 1, amplitude))
            result = self.assert_fallback(source, prediction, 63, weights)
            self.assertEqual(nonzero(result["levels"]), [])
            self.assertEqual(result["reconstructed"], prediction)

    def test_inverse_wrap_flat_list_falls_back(self):
        source, prediction = gen_cases.split_residual(gen_cases.FLAT_WRAP_RESIDUAL)
        result = self.assert_fallback(source, prediction, 62, FLAT)
        self.assertEqual(result["dequantized"][0][0], 0)
        self.assertEqual(result["reconstructed"][3][0], prediction[3][0])

    def test_range_fallback_blocks(self):
        weights, blocks = case_blocks("range_fallback")
        stages = []
        for source, prediction, qp, label in blocks:
            result = model.process_block(source, prediction, qp, weights)
            stages.append(derive_widths.first_overflow(result["dequantized"]))
            if result["fallback"]:
                self.assert_fallback(source, prediction, qp, weights)
        self.assertEqual(stages, ["horizontal e", "vertical e", "vertical e", "vertical e",
                                  "vertical f", "vertical f", "vertical g", "vertical g", None])
        dc_levels = [model.process_block(source, prediction, qp, weights)["levels"][0][0]
                     for source, prediction, qp, _ in blocks]
        self.assertEqual(dc_levels, [0, 0, 2, -1, 1, -2, 6, -2, 1])

    def test_range_stage_blocks(self):
        weights, blocks = case_blocks("range_stages")
        claimed = [stage for stage, _, _ in gen_cases.RANGE_STAGE_BLOCKS]
        self.assertEqual(claimed, model.OVERFLOW_STAGES)
        for (source, prediction, qp, label), stage in zip(blocks, claimed):
            result = self.assert_fallback(source, prediction, qp, weights)
            self.assertEqual(model.inverse_overflow_stages(result["dequantized"]), [stage])
            self.assertEqual(derive_widths.first_overflow(result["dequantized"]),
                             " ".join(stage.split()[:2]))
            self.assertIn(stage, label)
            wrapped = model.process_block(source, prediction, qp, weights, range_rule=False)
            self.assertNotEqual(wrapped["reconstructed"], result["reconstructed"])

    def test_range_stage_file_names_each_stage(self):
        labels = []
        with open(os.path.join(CASES, "range_stages.hex")) as handle:
            for line in handle:
                if line.startswith("// block "):
                    labels.append(line.split(", ")[2])
        self.assertEqual(labels, ["out of range at %s only" % stage
                                  for stage in model.OVERFLOW_STAGES])

    def test_range_output_blocks(self):
        weights, blocks = case_blocks("range_outputs")
        claimed = [output for output, _, _ in gen_cases.RANGE_OUTPUT_BLOCKS]
        self.assertEqual(claimed, [output for output in model.OVERFLOW_OUTPUTS
                                   if output in claimed])
        self.assertIn("vertical f5", claimed)
        for (source, prediction, qp, label), output in zip(blocks, claimed):
            result = self.assert_fallback(source, prediction, qp, weights)
            self.assertEqual(model.inverse_overflow_outputs(result["dequantized"]), [output])
            self.assertIn(output, label)
            wrapped = model.process_block(source, prediction, qp, weights, range_rule=False)
            self.assertNotEqual(wrapped["levels"], result["levels"])
            self.assertNotEqual(wrapped["reconstructed"], result["reconstructed"])

    def test_range_output_file_names_each_output(self):
        labels = []
        with open(os.path.join(CASES, "range_outputs.hex")) as handle:
            for line in handle:
                if line.startswith("// block "):
                    labels.append(line.split(", ")[2])
        self.assertEqual(labels, ["out of range at %s only" % output
                                  for output, _, _ in gen_cases.RANGE_OUTPUT_BLOCKS])

    def test_outputs_fall_in_their_stages(self):
        weights, blocks = case_blocks("range_stages")
        for source, prediction, qp, _ in blocks:
            dequantized = model.process_block(source, prediction, qp, weights)["dequantized"]
            outputs = model.inverse_overflow_outputs(dequantized)
            self.assertTrue(outputs)
            stages = model.inverse_overflow_stages(dequantized)
            for output in outputs:
                number = model.OVERFLOW_OUTPUTS.index(output)
                index = number % len(model.INVERSE_NAMES)
                self.assertIn("%s %s" % (model.PASS_NAMES[number // len(model.INVERSE_NAMES)],
                                         model.STAGE_KINDS[index]), stages)

    def test_horizontal_e0_and_e2_stay_in_range(self):
        coefficients = derive_widths.forward_symbolic(
            lambda v, u: derive_widths.Affine.variable((v, u)))[1]
        trace = derive_widths.inverse_symbolic(
            lambda v, u: derive_widths.Affine.variable((v, u)))[1]
        gains = derive_widths.largest_gain()
        for index in (0, 2):
            for line in range(8):
                form = trace[0][line][index]
                for direction in (form, -form):
                    bound = derive_widths.output_bound(direction, coefficients, gains)
                    self.assertLess(bound, model.COEF_MAX)

    def test_known_overflow_stages(self):
        weights, blocks = case_blocks("range_fallback")
        stages = [model.inverse_overflow_stages(
            model.process_block(source, prediction, qp, weights)["dequantized"])
            for source, prediction, qp, _ in blocks]
        self.assertEqual(stages[0], ["horizontal e"])
        self.assertEqual(stages[4], ["vertical f sum", "vertical f difference"])
        self.assertEqual(stages[6], ["vertical g sum", "vertical g difference"])
        self.assertEqual(stages[8], [])

    def test_kept_block_next_to_the_limit(self):
        weights, blocks = case_blocks("range_fallback")
        source, prediction, qp, _ = blocks[-1]
        result = model.process_block(source, prediction, qp, weights)
        trace = []
        model.inverse_2d(result["dequantized"], model.no_wrap, True, trace)
        largest = max(abs(value) for one_pass in trace for line in one_pass for value in line)
        self.assertEqual(largest, 130600)
        self.assertFalse(result["fallback"])

    def test_range_limits(self):
        for d00, d04, inside in ((131071, 0, True), (131071, 1, False),
                                 (-131072, 0, True), (-131072, -1, False)):
            block = [[0] * 8 for _ in range(8)]
            block[0][0] = d00
            block[0][4] = d04
            self.assertEqual(model.inverse_in_range(block)[1], inside)
            self.assertEqual(model.inverse_datapath_overflow(block), not inside)

    def test_dc_only_never_overflows(self):
        # Each 1-D pass of a DC-only input gives d00 or 0 at every
        # intermediate, for every d00 the 18-bit rule lets through.
        for d00 in range(model.COEF_MIN, model.COEF_MAX + 1):
            trace = []
            outputs = model.inverse_1d([d00] + [0] * 7, model.no_wrap, trace)
            self.assertEqual(outputs, [d00] * 8)
            self.assertLessEqual(set(trace[0]), {0, d00})
        for d00 in (model.COEF_MIN, -1, 0, 1, 65470, model.COEF_MAX):
            block = single_level(0, 0, d00)
            transformed, inside = model.inverse_in_range(block)
            self.assertTrue(inside)
            self.assertEqual(transformed, [[d00] * 8 for _ in range(8)])

    def test_ordinary_blocks_at_qp_30_keep_their_levels(self):
        for name in ("flat", "default"):
            weights = model.list_to_weights(gen_cases.LISTS[name])
            for source, prediction, qp, _ in gen_cases.random_blocks(31, 24, [30]):
                result = model.process_block(source, prediction, qp, weights)
                self.assertFalse(result["overflow"])
                wrapped = model.process_block(source, prediction, qp, weights, range_rule=False)
                self.assertEqual(result, wrapped)
        result = model.process_block(gen_cases.constant(1023), gen_cases.constant(0), 30, FLAT)
        self.assertFalse(result["fallback"])
        self.assertEqual(result["dequantized"][0][0], 65440)

    def test_datapath_detection_is_exact(self):
        generator = random.Random(8)
        overflows = 0
        for _ in range(400):
            shift = generator.randint(2, 5)
            block = [[generator.randint(model.COEF_MIN, model.COEF_MAX) >> shift
                      for _ in range(8)] for _ in range(8)]
            exact = not model.inverse_in_range(block)[1]
            self.assertEqual(model.inverse_datapath_overflow(block), exact)
            self.assertEqual(bool(model.inverse_overflow_stages(block)), exact)
            overflows += exact
        self.assertGreater(overflows, 100)
        self.assertLess(overflows, 300)

    def test_fallback_matches_a_decoder(self):
        for name in ("inverse_wrap", "inverse_wrap_flat", "range_fallback", "range_stages",
                     "range_outputs"):
            weights, blocks = case_blocks(name)
            for source, prediction, qp, _ in blocks:
                result = model.process_block(source, prediction, qp, weights)
                residual = model.reconstruct_residual(result["levels"], qp, weights)
                self.assertEqual(model.reconstruct(prediction, residual), result["reconstructed"])


# ----------------------------------------------------------------------------
# Random blocks and round trip
# ----------------------------------------------------------------------------


class RandomBlockTest(unittest.TestCase):

    def test_round_trip_qp0_flat(self):
        generator = random.Random(3)
        worst = 0
        for _ in range(200):
            source = [[generator.randint(0, 1023) for _ in range(8)] for _ in range(8)]
            prediction = [[generator.randint(0, 1023) for _ in range(8)] for _ in range(8)]
            result = model.process_block(source, prediction, 0, FLAT)
            worst = max(worst, max(abs(result["reconstructed"][v][u] - source[v][u])
                                   for v in range(8) for u in range(8)))
        self.assertLessEqual(worst, 1)

    def test_ranges_at_extreme_lists(self):
        for name in ("one", "255"):
            weights = model.list_to_weights(gen_cases.LISTS[name])
            for source, prediction, qp, _ in gen_cases.random_blocks(7, 40, [0, 63]):
                result = model.process_block(source, prediction, qp, weights)
                for v in range(8):
                    for u in range(8):
                        self.assertTrue(-32768 <= result["levels"][v][u] <= 32767)
                        self.assertTrue(model.fits_coefficient(result["dequantized"][v][u]))
                        self.assertTrue(0 <= result["reconstructed"][v][u] <= 1023)


# ----------------------------------------------------------------------------
# Widths
# ----------------------------------------------------------------------------


class WidthTest(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.forward = derive_widths.forward_bounds()["affine"]

    def test_row_pass_fits_16_bits(self):
        self.assertLessEqual(max(self.forward["rows"]), 32767)
        self.assertEqual(max(self.forward["rows"]), 8184)

    def test_column_pass_fits_18_bits(self):
        largest = max(max(row) for row in self.forward["coefficients"])
        self.assertEqual(largest, 65472)
        self.assertLessEqual(max(self.forward["column_internal"]), model.COEF_MAX)

    def test_product_fits_34_bits(self):
        by_class = derive_widths.class_bounds(self.forward["coefficients"])
        for cls in range(6):
            self.assertLess(derive_widths.product_bound(by_class[cls], cls), 1 << 34)

    def test_one_step_suffices(self):
        by_class = derive_widths.class_bounds(self.forward["coefficients"])
        checked, reduced, largest = derive_widths.check_level_rule(by_class)
        self.assertEqual(checked, 64 * 255 * 6 * 2 * len(derive_widths.ROUNDINGS))
        self.assertGreater(reduced, 0)
        self.assertLess(largest, 2 * model.COEF_MAX)

    def test_partial_sums_fit_their_registers(self):
        largest = max(max(row) for row in self.forward["coefficients"])
        low = derive_widths.low_partial_bound(largest)
        high = derive_widths.high_partial_bound(largest)
        self.assertEqual(low, 65472 * 1023 + (31 << 21))
        self.assertEqual(high, 65472 * 511)
        self.assertLess(low, 1 << 28)
        self.assertLess(high, 1 << 27)


# ----------------------------------------------------------------------------
# Port words and vectors
# ----------------------------------------------------------------------------


class PortWordTest(unittest.TestCase):

    def test_in_row_fields(self):
        word = model.pack_in_row(list(range(8)), [1023 - i for i in range(8)], 17, 45, 6, 1, 0)
        fields = model.unpack_in_row(word)
        self.assertEqual(fields["source"], list(range(8)))
        self.assertEqual(fields["prediction"], [1023 - i for i in range(8)])
        self.assertEqual((fields["context"], fields["qp"], fields["row"]), (17, 45, 6))
        self.assertEqual((fields["first"], fields["lower"]), (1, 0))
        self.assertLess(word, 1 << 176)

    def test_level_row_is_a_column(self):
        levels = [[8 * v + u - 32 for u in range(8)] for v in range(8)]
        word = model.pack_lvl_row(levels, 3, 9)
        self.assertEqual(model.unpack_fields(word, 16, 8, signed=True),
                         [levels[v][3] for v in range(8)])
        self.assertEqual((word >> 128) & 31, 9)
        self.assertEqual(word >> 133, 3)

    def test_rec_row_fields(self):
        word = model.pack_rec_row([1023] * 8, 31, 7)
        self.assertEqual(word, (1 << 88) - 1)

    def test_case_files_match_the_model(self):
        for name, list_name, _, blocks in gen_cases.case_definitions():
            words = read_hex(name + ".hex")
            self.assertEqual(words[0], len(blocks))
            self.assertEqual(len(words), 1 + 24 * len(blocks))
            weights = model.list_to_weights(gen_cases.LISTS[list_name])
            for index in range(len(blocks)):
                block = words[1 + 24 * index:25 + 24 * index]
                rows = [model.unpack_in_row(word) for word in block[:8]]
                source = [row["source"] for row in rows]
                prediction = [row["prediction"] for row in rows]
                result = model.process_block(source, prediction, rows[0]["qp"], weights)
                context = rows[0]["context"]
                self.assertEqual(block[8:16], model.pack_rec_block(result["reconstructed"], context))
                self.assertEqual(block[16:24], model.pack_lvl_block(result["levels"], context))


# ----------------------------------------------------------------------------
# Neighbor line
# ----------------------------------------------------------------------------


class NeighborLineTest(unittest.TestCase):

    def test_lower_blocks_advance_the_column(self):
        line = model.NeighborLine()
        line.row_seven(4, 1, 0, [1] * 8)
        line.row_seven(4, 0, 1, list(range(100, 108)))
        line.row_seven(4, 0, 1, list(range(200, 208)))
        line.row_seven(5, 1, 1, [7] * 8)
        self.assertEqual(line.columns[4], 2)
        self.assertEqual(line.read(0)[:8], [7] * 8)
        self.assertEqual(line.read(0)[8:], [200, 201, 202, 203])
        self.assertEqual(line.read(1)[:4], [204, 205, 206, 207])
        self.assertEqual(line.read(1)[4:], [None] * 8)

    def test_first_clears_the_column(self):
        line = model.NeighborLine()
        for _ in range(3):
            line.row_seven(2, 0, 1, [5] * 8)
        line.row_seven(2, 1, 1, [9] * 8)
        self.assertEqual(line.columns[2], 1)
        self.assertEqual(line.read(0)[:8], [9] * 8)

    def test_end_of_line(self):
        line = model.NeighborLine()
        line.columns[0] = 1023
        line.row_seven(0, 0, 1, list(range(8)))
        self.assertEqual(line.columns[0], 0)
        self.assertEqual(line.read(682), list(range(8)) + [0] * 4)
        line.columns[0] = 1022
        line.row_seven(0, 0, 1, [3] * 8)
        self.assertEqual(line.read(681), [None] * 4 + [3] * 8)
        for address in (683, 767, 768, 1023):
            self.assertEqual(line.read_word(address), 0)
        self.assertEqual(model.line_bank(682), 2)

    def test_past_the_line_reads_zero(self):
        line = model.NeighborLine()
        line.columns[0] = 1023
        line.row_seven(0, 0, 1, [1023] * 8)
        self.assertEqual(line.pixels[8192:8196], [0] * 4)
        self.assertEqual(line.read_word(682) >> 80, 0)


if __name__ == "__main__":
    unittest.main()
