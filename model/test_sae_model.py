# =============================================================================
# test_sae_model.py
# Unit tests of the scatter-add reference model
# =============================================================================

import random
import struct
import unittest
from fractions import Fraction
from pathlib import Path

import gen_vectors
import sae_model
from sae_model import (CANONICAL_NAN, LARGEST_FINITE, NEGATIVE_ZERO, POSITIVE_INFINITY,
                       ROW_ELEMENTS, SIGN_BIT, EngineModel, SliceModel, bf16_to_fp32,
                       fp32_add)

# =============================================================================
# Exact rational reference
# =============================================================================

MIN_NORMAL_EXPONENT = -126
MAX_EXPONENT = 127


def fp32_value(word):
    exponent = (word >> 23) & 0xFF
    fraction = word & 0x7FFFFF
    sign = -1 if word >> 31 else 1
    if exponent == 0:
        return Fraction(0)
    return sign * Fraction((1 << 23) | fraction) * Fraction(2) ** (exponent - 150)


def floor_log2(value):
    exponent = value.numerator.bit_length() - value.denominator.bit_length()
    if Fraction(2) ** exponent > value:
        exponent -= 1
    return exponent


def rounding_remainder(value):
    magnitude = abs(value)
    scaled = magnitude / Fraction(2) ** (floor_log2(magnitude) - 23)
    return scaled - (scaled.numerator // scaled.denominator)


def reference_add(a, b, saturate=False):
    """Round the exact rational sum to binary32, flushing below 2**-126."""
    exp_a, exp_b = (a >> 23) & 0xFF, (b >> 23) & 0xFF
    nan_a = exp_a == 0xFF and a & 0x7FFFFF
    nan_b = exp_b == 0xFF and b & 0x7FFFFF
    if nan_a or nan_b:
        return CANONICAL_NAN
    inf_a, inf_b = exp_a == 0xFF, exp_b == 0xFF
    if inf_a and inf_b:
        return a if a == b else CANONICAL_NAN
    if inf_a:
        return a
    if inf_b:
        return b

    exact = fp32_value(a) + fp32_value(b)
    if exact == 0:
        zero_a = exp_a == 0 and a >> 31
        zero_b = exp_b == 0 and b >> 31
        return SIGN_BIT if zero_a and zero_b else 0

    sign = SIGN_BIT if exact < 0 else 0
    magnitude = abs(exact)
    exponent = floor_log2(magnitude)
    mantissa = round(magnitude / Fraction(2) ** (exponent - 23))
    if mantissa == 1 << 24:
        mantissa >>= 1
        exponent += 1
    if exponent > MAX_EXPONENT:
        return sign | (LARGEST_FINITE if saturate else POSITIVE_INFINITY)
    if exponent < MIN_NORMAL_EXPONENT:
        return sign
    return sign | ((exponent + 127) << 23) | (mantissa - (1 << 23))


# =============================================================================
# Operand generators
# =============================================================================

def make_word(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


def any_word(rng):
    return rng.getrandbits(32)


def close_pair(rng, low=1, high=254, spread=30):
    exp_a = rng.randint(low, high)
    exp_b = min(high, max(low, exp_a + rng.randint(-spread, spread)))
    a = make_word(rng.getrandbits(1), exp_a, rng.getrandbits(23))
    b = make_word(rng.getrandbits(1), exp_b, rng.getrandbits(23))
    return a, b


def tie_pair(rng):
    exp_a = rng.randint(30, 220)
    a = make_word(rng.getrandbits(1), exp_a, rng.getrandbits(23))
    offset = rng.choice((23, 24))
    b = make_word(rng.getrandbits(1), exp_a - offset, 1 << 22 if offset == 23 else 0)
    return a, b


def cancelling_pair(rng):
    exp_a = rng.randint(1, 40) if rng.random() < 0.5 else rng.randint(1, 254)
    fraction = rng.getrandbits(23)
    a = make_word(0, exp_a, fraction)
    nudge = rng.randint(-8, 8)
    b_fraction = min(0x7FFFFF, max(0, fraction + nudge))
    b = make_word(1, exp_a, b_fraction)
    return (a, b) if rng.getrandbits(1) else (b, a)


def subnormal_word(rng):
    return make_word(rng.getrandbits(1), 0, rng.getrandbits(23))


def special_word(rng):
    choices = (0, SIGN_BIT, POSITIVE_INFINITY, POSITIVE_INFINITY | SIGN_BIT,
               CANONICAL_NAN, make_word(1, 0xFF, rng.randint(1, 0x7FFFFF)),
               make_word(0, 0xFF, rng.randint(1, 0x3FFFFF)),
               LARGEST_FINITE, LARGEST_FINITE | SIGN_BIT, subnormal_word(rng),
               make_word(rng.getrandbits(1), 1, rng.getrandbits(23)))
    return rng.choice(choices)


def accumulator_pair(rng):
    exp_a = rng.randint(100, 154)
    a = make_word(rng.getrandbits(1), exp_a, rng.getrandbits(23))
    gradient = (rng.getrandbits(1) << 15) | (min(254, max(1, exp_a + rng.randint(-12, 12))) << 7) \
        | rng.getrandbits(7)
    return a, bf16_to_fp32(gradient)


def overflow_pair(rng):
    return close_pair(rng, low=245, high=254, spread=4)


# =============================================================================
# Floating-point addition
# =============================================================================

def f32(value):
    return struct.unpack(">I", struct.pack(">f", value))[0]


class Fp32AddTest(unittest.TestCase):

    def assert_add(self, a, b, expected, saturate=False):
        for left, right in ((a, b), (b, a)):
            result = fp32_add(left, right, saturate)
            self.assertEqual(result, expected,
                             f"0x{left:08x} + 0x{right:08x} gave 0x{result:08x}, "
                             f"expected 0x{expected:08x}")

    def check_against_reference(self, pairs, saturate=False):
        for a, b in pairs:
            expected = reference_add(a, b, saturate)
            result = fp32_add(a, b, saturate)
            if result != expected:
                self.fail(f"0x{a:08x} + 0x{b:08x} gave 0x{result:08x}, "
                          f"reference 0x{expected:08x}")

    # Directed cases
    def test_ties_to_even(self):
        self.assert_add(f32(1.0), f32(2 ** -24), f32(1.0))
        self.assert_add(0x3F800001, f32(2 ** -24), 0x3F800002)
        self.assert_add(0x3F800002, f32(2 ** -24), 0x3F800002)
        self.assert_add(f32(-1.0), f32(-2 ** -24), f32(-1.0))
        self.assert_add(f32(1.0), f32(-2 ** -25), f32(1.0))
        self.assert_add(f32(2.0 ** 24), f32(1.0), f32(2.0 ** 24))
        self.assert_add(f32(2.0 ** 24 + 2), f32(1.0), f32(2.0 ** 24 + 4))

    def test_near_ties(self):
        self.assert_add(f32(1.0), f32(2 ** -24 + 2 ** -40), 0x3F800001)
        self.assert_add(f32(1.0), f32(2 ** -24 - 2 ** -40), f32(1.0))
        self.assert_add(f32(1.0), f32(-(2 ** -25 + 2 ** -40)), 0x3F7FFFFF)

    def test_carry_out_of_mantissa(self):
        self.assert_add(f32(1.9921875), f32(0.0078125), f32(2.0))
        self.assert_add(0x3FFFFFFF, f32(2 ** -24), f32(2.0))
        self.assert_add(0x3FFFFFFF, 0x3FFFFFFF, 0x407FFFFF)
        self.assert_add(0x3F7FFFFF, f32(2 ** -25), f32(1.0))

    def test_cancellation(self):
        self.assert_add(f32(1.5), f32(-1.4921875), f32(0.0078125))
        self.assert_add(0x3F800001, f32(-1.0), f32(2 ** -23))
        self.assert_add(0x3F800000, 0xBF7FFFFF, f32(2 ** -24))
        self.assert_add(f32(3.140625), f32(-3.140625), 0)
        self.assert_add(f32(-3.140625), f32(3.140625), 0)

    def test_zeros(self):
        self.assert_add(0, 0, 0)
        self.assert_add(SIGN_BIT, SIGN_BIT, SIGN_BIT)
        self.assert_add(0, SIGN_BIT, 0)
        self.assert_add(NEGATIVE_ZERO, f32(-2.5), f32(-2.5))
        self.assert_add(NEGATIVE_ZERO, f32(2.5), f32(2.5))

    def test_subnormal_inputs_flush(self):
        self.assert_add(NEGATIVE_ZERO, 0x00000001, 0)
        self.assert_add(NEGATIVE_ZERO, 0x80000001, SIGN_BIT)
        self.assert_add(NEGATIVE_ZERO, 0x007FFFFF, 0)
        self.assert_add(0x807FFFFF, 0x80000001, SIGN_BIT)
        self.assert_add(f32(1.0), 0x00400000, f32(1.0))
        self.assert_add(0x00800000, 0x807FFFFF, 0x00800000)

    def test_results_below_normal_range_flush(self):
        self.assert_add(0x00810000, 0x80800000, 0)
        self.assert_add(0x80810000, 0x00800000, SIGN_BIT)
        self.assert_add(0x01000000, 0x80C00000, 0)
        self.assert_add(0x00800001, 0x80800000, 0)
        self.assert_add(0x80800001, 0x00800000, SIGN_BIT)
        self.assert_add(0x01000000, 0x80800000, 0x00800000)
        self.assert_add(0x00800000, 0x00800000, 0x01000000)

    def test_infinities(self):
        inf, ninf = POSITIVE_INFINITY, POSITIVE_INFINITY | SIGN_BIT
        self.assert_add(inf, f32(1.0), inf)
        self.assert_add(ninf, LARGEST_FINITE, ninf)
        self.assert_add(inf, inf, inf)
        self.assert_add(ninf, ninf, ninf)
        self.assert_add(inf, ninf, CANONICAL_NAN)
        self.assert_add(inf, f32(1.0), inf, saturate=True)

    def test_nan_is_canonical(self):
        for nan in (0x7FC00001, 0xFFC00000, 0x7F800001, 0xFF812345, 0x7FFFFFFF):
            self.assert_add(nan, f32(1.0), CANONICAL_NAN)
            self.assert_add(nan, POSITIVE_INFINITY, CANONICAL_NAN)
            self.assert_add(nan, 0xFFC00000, CANONICAL_NAN)
            self.assert_add(nan, 0x00000001, CANONICAL_NAN)

    def test_overflow(self):
        inf, ninf = POSITIVE_INFINITY, POSITIVE_INFINITY | SIGN_BIT
        self.assert_add(LARGEST_FINITE, LARGEST_FINITE, inf)
        self.assert_add(LARGEST_FINITE | SIGN_BIT, LARGEST_FINITE | SIGN_BIT, ninf)
        self.assert_add(LARGEST_FINITE, f32(2.0 ** 103), inf)
        self.assert_add(LARGEST_FINITE, f32(2.0 ** 102), LARGEST_FINITE)
        self.assert_add(LARGEST_FINITE, f32(2.0 ** 103), LARGEST_FINITE, saturate=True)
        self.assert_add(LARGEST_FINITE | SIGN_BIT, f32(-2.0 ** 103),
                        LARGEST_FINITE | SIGN_BIT, saturate=True)
        self.assert_add(0x7F7F0000, 0x7F7F0000, inf)
        self.assert_add(0x7F7F0000, 0x7B000000, 0x7F7F8000)

    def test_widening(self):
        self.assertEqual(bf16_to_fp32(0x3F80), 0x3F800000)
        self.assertEqual(bf16_to_fp32(0xFF81), 0xFF810000)
        self.assertEqual(bf16_to_fp32(0x0001), 0x00010000)

    def test_first_add_returns_input(self):
        rng = random.Random(11)
        for _ in range(5000):
            gradient = rng.getrandbits(16)
            widened = bf16_to_fp32(gradient)
            if sae_model.fp32_is_nan(widened):
                expected = CANONICAL_NAN
            else:
                expected = sae_model.flush_subnormal(widened)
            self.assertEqual(fp32_add(NEGATIVE_ZERO, widened), expected)

    # Random cases against the rational reference
    def test_random_any_bits(self):
        rng = random.Random(1)
        self.check_against_reference((any_word(rng), any_word(rng)) for _ in range(20000))

    def test_random_close_exponents(self):
        rng = random.Random(2)
        self.check_against_reference(close_pair(rng) for _ in range(40000))

    def test_random_ties(self):
        rng = random.Random(3)
        pairs = [tie_pair(rng) for _ in range(10000)]
        ties = sum(1 for a, b in pairs
                   if rounding_remainder(fp32_value(a) + fp32_value(b)) == Fraction(1, 2))
        self.assertGreater(ties, 9000)
        self.check_against_reference(pairs)

    def test_random_cancellation(self):
        rng = random.Random(4)
        self.check_against_reference(cancelling_pair(rng) for _ in range(20000))

    def test_random_specials(self):
        rng = random.Random(5)
        pairs = [(special_word(rng), any_word(rng)) for _ in range(5000)]
        pairs += [(special_word(rng), special_word(rng)) for _ in range(5000)]
        self.check_against_reference(pairs)

    def test_random_accumulation(self):
        rng = random.Random(6)
        self.check_against_reference(accumulator_pair(rng) for _ in range(20000))

    def test_random_overflow(self):
        rng = random.Random(7)
        pairs = [overflow_pair(rng) for _ in range(10000)]
        self.check_against_reference(pairs)
        self.check_against_reference(pairs, saturate=True)

    def test_random_bf16_pairs(self):
        rng = random.Random(8)
        self.check_against_reference((bf16_to_fp32(rng.getrandbits(16)),
                                      bf16_to_fp32(rng.getrandbits(16))) for _ in range(20000))

    def test_normal_results_match_host_rounding(self):
        rng = random.Random(12)
        checked = 0
        for _ in range(20000):
            a, b = close_pair(rng, low=2, high=252)
            expected = reference_add(a, b)
            if expected & 0x7FFFFFFF in (0, POSITIVE_INFINITY):
                continue
            # Rounding the double sum again to binary32 stays correct, because
            # a double carries more than 2 x 24 + 2 significant bits.
            host = struct.unpack(">f", struct.pack(">I", a))[0] \
                + struct.unpack(">f", struct.pack(">I", b))[0]
            self.assertEqual(fp32_add(a, b), f32(host), f"0x{a:08x} + 0x{b:08x}")
            checked += 1
        self.assertGreater(checked, 19000)

    def test_random_cases_reach_every_class(self):
        rng = random.Random(9)
        classes = {"tie": 0, "carry": 0, "cancel": 0, "flush": 0, "overflow": 0}
        pairs = [close_pair(rng) for _ in range(20000)] + [tie_pair(rng) for _ in range(2000)] \
            + [cancelling_pair(rng) for _ in range(2000)] + [overflow_pair(rng) for _ in range(2000)]
        for a, b in pairs:
            exact = fp32_value(a) + fp32_value(b)
            result = fp32_add(a, b)
            if exact == 0:
                continue
            if rounding_remainder(exact) == Fraction(1, 2):
                classes["tie"] += 1
            larger_exponent = max((a >> 23) & 0xFF, (b >> 23) & 0xFF)
            result_exponent = (result >> 23) & 0xFF
            if (a >> 31) == (b >> 31) and larger_exponent < result_exponent < 0xFF:
                classes["carry"] += 1
            if (a >> 31) != (b >> 31) and result_exponent + 8 < larger_exponent:
                classes["cancel"] += 1
            if result & 0x7FFFFFFF == 0:
                classes["flush"] += 1
            if result & 0x7FFFFFFF == POSITIVE_INFINITY:
                classes["overflow"] += 1
        for name, count in classes.items():
            self.assertGreater(count, 50, name)

    def test_tiny_results_are_exact(self):
        rng = random.Random(10)
        for _ in range(20000):
            a, b = close_pair(rng, low=1, high=3, spread=2)
            exact = fp32_value(a) + fp32_value(b)
            if exact != 0 and abs(exact) < Fraction(2) ** MIN_NORMAL_EXPONENT:
                self.assertEqual((exact * Fraction(2) ** 149).denominator, 1)
                self.assertEqual(fp32_add(a, b), SIGN_BIT if exact < 0 else 0)


# =============================================================================
# Tag array, eviction and drain
# =============================================================================

def row_of(value):
    return [value] * ROW_ELEMENTS


def index_for(slice_id, set_number, tag):
    return (tag << 5) | (set_number << 2) | slice_id


ONE = 0x3F80


class SliceTest(unittest.TestCase):

    def test_fill_lowest_invalid_way_first(self):
        model = SliceModel(1)
        ways = [model.accept_row(index_for(1, 3, tag), row_of(ONE))[1] for tag in range(4)]
        self.assertEqual(ways, [0, 1, 2, 3])
        self.assertEqual(model.evictions, [])

    def test_miss_evicts_least_recent(self):
        model = SliceModel(0)
        for tag in range(4):
            model.accept_row(index_for(0, 2, tag), row_of(ONE))
        hit, way, victim = model.accept_row(index_for(0, 2, 4), row_of(ONE))
        self.assertFalse(hit)
        self.assertEqual(way, 0)
        self.assertEqual(victim.index, index_for(0, 2, 0))
        self.assertEqual(victim.cause, "eviction")

    def test_hit_makes_way_most_recent(self):
        model = SliceModel(2)
        for tag in range(4):
            model.accept_row(index_for(2, 5, tag), row_of(ONE))
        hit, way, victim = model.accept_row(index_for(2, 5, 0), row_of(ONE))
        self.assertTrue(hit)
        self.assertEqual(way, 0)
        self.assertIsNone(victim)
        _, way, victim = model.accept_row(index_for(2, 5, 9), row_of(ONE))
        self.assertEqual((way, victim.index), (1, index_for(2, 5, 1)))
        _, way, victim = model.accept_row(index_for(2, 5, 10), row_of(ONE))
        self.assertEqual((way, victim.index), (2, index_for(2, 5, 2)))

    def test_allocation_makes_way_most_recent(self):
        model = SliceModel(3)
        for tag in range(7):
            model.accept_row(index_for(3, 0, tag), row_of(ONE))
        victims = [row.index for row in model.evictions]
        self.assertEqual(victims, [index_for(3, 0, tag) for tag in (0, 1, 2)])
        _, way, victim = model.accept_row(index_for(3, 0, 7), row_of(ONE))
        self.assertEqual((way, victim.index), (3, index_for(3, 0, 3)))
        _, way, victim = model.accept_row(index_for(3, 0, 8), row_of(ONE))
        self.assertEqual((way, victim.index), (0, index_for(3, 0, 4)))

    def test_sets_are_independent(self):
        model = SliceModel(0)
        for tag in range(4):
            model.accept_row(index_for(0, 1, tag), row_of(ONE))
        for tag in range(4):
            model.accept_row(index_for(0, 6, tag + 8), row_of(ONE))
        self.assertEqual(model.evictions, [])
        self.assertEqual(len(model.resident()), 8)

    def test_victim_carries_sums(self):
        model = SliceModel(0)
        index = index_for(0, 4, 7)
        model.accept_row(index, row_of(ONE))
        model.accept_row(index, row_of(0x4000))
        for tag in range(4):
            model.accept_row(index_for(0, 4, 100 + tag), row_of(ONE))
        victim = model.evictions[0]
        self.assertEqual(victim.index, index)
        self.assertEqual(victim.words, tuple(row_of(f32(3.0))))

    def test_lru_against_recency_list(self):
        rng = random.Random(21)
        model = SliceModel(1)
        recency = [[] for _ in range(sae_model.SETS)]
        expected_victims = []
        for _ in range(3000):
            set_number = rng.randrange(sae_model.SETS)
            index = index_for(1, set_number, rng.randrange(7))
            order = recency[set_number]
            if index in order:
                order.remove(index)
            elif len(order) == sae_model.WAYS:
                expected_victims.append(order.pop(0))
            order.append(index)
            model.accept_row(index, row_of(0))
        self.assertEqual([row.index for row in model.evictions], expected_victims)

    def test_drain_in_slot_order(self):
        model = SliceModel(0)
        arrivals = [index_for(0, 5, 1), index_for(0, 0, 2), index_for(0, 3, 3),
                    index_for(0, 0, 4)]
        for index in arrivals:
            model.accept_row(index, row_of(ONE))
        drained = model.drain()
        self.assertEqual([row.index for row in drained],
                         [index_for(0, 0, 2), index_for(0, 0, 4), index_for(0, 3, 3),
                          index_for(0, 5, 1)])
        self.assertTrue(all(row.cause == "drain" for row in drained))
        self.assertEqual(model.resident(), {})

    def test_drain_follows_ways_not_arrivals(self):
        model = SliceModel(2)
        for tag in range(4):
            model.accept_row(index_for(2, 7, tag), row_of(ONE))
        model.accept_row(index_for(2, 7, 0), row_of(ONE))
        model.accept_row(index_for(2, 7, 8), row_of(ONE))
        drained = model.drain()
        self.assertEqual([row.index for row in drained],
                         [index_for(2, 7, tag) for tag in (0, 8, 2, 3)])

    def test_allocation_after_drain_starts_at_way_zero(self):
        model = SliceModel(3)
        for tag in range(4):
            model.accept_row(index_for(3, 2, tag), row_of(ONE))
        model.accept_row(index_for(3, 2, 3), row_of(ONE))
        model.drain()
        _, way, victim = model.accept_row(index_for(3, 2, 3), row_of(ONE))
        self.assertEqual((way, victim), (0, None))
        self.assertEqual(model.sets[2][0].words, row_of(f32(1.0)))

    def test_empty_drain(self):
        self.assertEqual(SliceModel(0).drain(), [])

    def test_wrong_slice_rejected(self):
        with self.assertRaises(ValueError):
            SliceModel(0).accept_row(index_for(1, 0, 0), row_of(ONE))


class EngineTest(unittest.TestCase):

    def test_routing_and_counters(self):
        engine = EngineModel()
        for index in (0x000010, 0x000011, 0x000012, 0x000013, 0x000010, 0x000011):
            engine.send_row(index, row_of(ONE))
        self.assertEqual(engine.counters(),
                         {"ROWS_IN": 6, "HITS": 2, "MISSES": 4, "ROWS_OUT": 0})
        for slice_id in range(4):
            self.assertEqual(list(engine.slices[slice_id].resident().values()),
                             [0x000010 + slice_id])
        drained = engine.drain()
        self.assertEqual(len(drained), 4)
        self.assertEqual(engine.counters()["ROWS_OUT"], 4)
        self.assertEqual(drained[0].words, tuple(row_of(f32(2.0))))
        engine.clear_counters()
        self.assertEqual(engine.counters(),
                         {"ROWS_IN": 0, "HITS": 0, "MISSES": 0, "ROWS_OUT": 0})

    def test_index_leaves_in_order(self):
        engine = EngineModel()
        first = index_for(1, 4, 1)
        out = []
        out += engine.send_row(first, row_of(ONE))
        for tag in range(2, 6):
            out += engine.send_row(index_for(1, 4, tag), row_of(ONE))
        out += engine.send_row(first, row_of(0x4000))
        for tag in range(6, 10):
            out += engine.send_row(index_for(1, 4, tag), row_of(ONE))
        copies = [row for row in engine.evictions(1) if row.index == first]
        self.assertEqual([row.words[0] for row in copies], [f32(1.0), f32(2.0)])
        self.assertEqual(out, engine.evictions(1))

    def test_counters_wrap(self):
        engine = EngineModel()
        engine.rows_in = 0xFFFFFFFF
        engine.send_row(0, row_of(ONE))
        self.assertEqual(engine.rows_in, 0)

    def test_saturating_engine(self):
        engine = EngineModel(saturate=True)
        engine.send_row(4, row_of(0x7F7F))
        engine.send_row(4, row_of(0x7F7F))
        self.assertEqual(engine.drain()[0].words, tuple(row_of(LARGEST_FINITE)))

    def test_beat_layout(self):
        gradients = list(range(0x100, 0x100 + ROW_ELEMENTS))
        beats = sae_model.pack_ingress_beats(gradients)
        self.assertEqual(beats[1] & 0xFFFF, 0x110)
        self.assertEqual(beats[3] >> 240, 0x13F)
        self.assertEqual(sae_model.unpack_ingress_beats(beats), gradients)
        words = [0x10000 + e for e in range(ROW_ELEMENTS)]
        beats = sae_model.pack_drain_beats(words)
        self.assertEqual(beats[2] & 0xFFFFFFFF, 0x10010)
        self.assertEqual(beats[7] >> 224, 0x1003F)
        self.assertEqual(sae_model.unpack_drain_beats(beats), words)


# =============================================================================
# ECO revision
# =============================================================================

NEGATIVE_INFINITY = POSITIVE_INFINITY | SIGN_BIT
NEGATIVE_LARGEST = LARGEST_FINITE | SIGN_BIT
TOP_ULP = 0x73800000
WB_THRESHOLD = sae_model.REGISTER_OFFSETS["WB_THRESHOLD"]
CTRL = sae_model.REGISTER_OFFSETS["CTRL"]
ERROR = sae_model.REGISTER_OFFSETS["ERROR"]
DRAIN_START = 0x1
COUNT_CLEAR = 0x2
DRAIN_IGNORED = 0x2


class Eco1Test(unittest.TestCase):

    def assert_revisions(self, a, b, base, eco):
        for left, right in ((a, b), (b, a)):
            self.assertEqual(fp32_add(left, right), base,
                             f"base 0x{left:08x} + 0x{right:08x}")
            self.assertEqual(fp32_add(left, right, saturate=True), eco,
                             f"ECO 1 0x{left:08x} + 0x{right:08x}")

    def test_overflow_saturates_in_both_signs(self):
        self.assert_revisions(LARGEST_FINITE, LARGEST_FINITE, POSITIVE_INFINITY, LARGEST_FINITE)
        self.assert_revisions(NEGATIVE_LARGEST, NEGATIVE_LARGEST, NEGATIVE_INFINITY,
                              NEGATIVE_LARGEST)
        self.assert_revisions(0x7F000000, 0x7F000000, POSITIVE_INFINITY, LARGEST_FINITE)
        self.assert_revisions(0xFF000000, 0xFF000000, NEGATIVE_INFINITY, NEGATIVE_LARGEST)

    def test_tie_above_largest_finite_saturates(self):
        half_ulp = TOP_ULP - (1 << 23)
        self.assert_revisions(LARGEST_FINITE, half_ulp, POSITIVE_INFINITY, LARGEST_FINITE)
        self.assert_revisions(NEGATIVE_LARGEST, half_ulp | SIGN_BIT, NEGATIVE_INFINITY,
                              NEGATIVE_LARGEST)
        self.assert_revisions(0x7F000000, 0x7EFFFFFF, POSITIVE_INFINITY, LARGEST_FINITE)

    def test_one_ulp_below_overflow_is_exact(self):
        self.assert_revisions(LARGEST_FINITE - 1, TOP_ULP, LARGEST_FINITE, LARGEST_FINITE)
        self.assert_revisions(NEGATIVE_LARGEST - 1, TOP_ULP | SIGN_BIT, NEGATIVE_LARGEST,
                              NEGATIVE_LARGEST)
        self.assert_revisions(LARGEST_FINITE, TOP_ULP | SIGN_BIT, LARGEST_FINITE - 1,
                              LARGEST_FINITE - 1)
        below_half_ulp = TOP_ULP - (1 << 23) - 1
        self.assert_revisions(LARGEST_FINITE, below_half_ulp, LARGEST_FINITE, LARGEST_FINITE)

    def test_infinite_operands_stay_infinite(self):
        for finite in (0, SIGN_BIT, f32(1.0), LARGEST_FINITE, NEGATIVE_LARGEST, 0x00000001):
            self.assert_revisions(POSITIVE_INFINITY, finite, POSITIVE_INFINITY, POSITIVE_INFINITY)
            self.assert_revisions(NEGATIVE_INFINITY, finite, NEGATIVE_INFINITY, NEGATIVE_INFINITY)
        self.assert_revisions(POSITIVE_INFINITY, POSITIVE_INFINITY, POSITIVE_INFINITY,
                              POSITIVE_INFINITY)
        self.assert_revisions(NEGATIVE_INFINITY, NEGATIVE_INFINITY, NEGATIVE_INFINITY,
                              NEGATIVE_INFINITY)
        self.assert_revisions(POSITIVE_INFINITY, NEGATIVE_INFINITY, CANONICAL_NAN, CANONICAL_NAN)

    def test_nan_operands_stay_nan(self):
        for nan in (CANONICAL_NAN, 0x7F800001, 0xFFC00000, 0xFFFFFFFF):
            for other in (f32(1.0), LARGEST_FINITE, POSITIVE_INFINITY, NEGATIVE_INFINITY, nan):
                self.assert_revisions(nan, other, CANONICAL_NAN, CANONICAL_NAN)

    def test_revisions_differ_only_on_finite_overflow(self):
        rng = random.Random(12)
        pairs = [overflow_pair(rng) for _ in range(20000)]
        pairs += [(special_word(rng), special_word(rng)) for _ in range(5000)]
        pairs += [(any_word(rng), any_word(rng)) for _ in range(5000)]
        saturated = 0
        for a, b in pairs:
            base = fp32_add(a, b)
            eco = fp32_add(a, b, saturate=True)
            finite = not (sae_model.fp32_exponent(a) == 0xFF or sae_model.fp32_exponent(b) == 0xFF)
            if finite and base & ~SIGN_BIT == POSITIVE_INFINITY:
                self.assertEqual(eco, (base & SIGN_BIT) | LARGEST_FINITE,
                                 f"0x{a:08x} + 0x{b:08x}")
                saturated += 1
            else:
                self.assertEqual(eco, base, f"0x{a:08x} + 0x{b:08x}")
        self.assertGreater(saturated, 1000)

    # A saturated sum stays finite, so later adds into it can leave the
    # largest value, where the base sum stays infinite.
    def test_vector_files_differ_only_on_overflow(self):
        files = {saturate: gen_vectors.parse(Path(gen_vectors.REPOSITORY, path).read_text())
                 for path, saturate in gen_vectors.OUTPUTS}
        self.assertEqual(len(files[False]), len(files[True]))
        changed = 0
        saturated = 0
        for (kind, header, data), (_, eco_header, eco_data) in zip(files[False], files[True]):
            self.assertEqual(header, eco_header)
            if kind != gen_vectors.RECORD_EXPECT:
                self.assertEqual(data, eco_data)
                continue
            base_words = sae_model.unpack_drain_beats(data)
            eco_words = sae_model.unpack_drain_beats(eco_data)
            for base, eco in zip(base_words, eco_words):
                if base != eco:
                    self.assertEqual(base & ~SIGN_BIT, POSITIVE_INFINITY)
                    self.assertNotEqual(sae_model.fp32_exponent(eco), 0xFF)
                    saturated += eco == (base & SIGN_BIT) | LARGEST_FINITE
                    changed += 1
        self.assertGreater(saturated, 0)
        self.assertGreater(changed, saturated)


class Eco2Test(unittest.TestCase):

    def test_base_field_reads_zero_and_never_stops(self):
        engine = EngineModel()
        engine.write_register(WB_THRESHOLD, 0x1F)
        self.assertEqual(engine.read_register(WB_THRESHOLD), 0)
        self.assertFalse(any(engine.threshold_stop(free) for free in range(17)))

    def test_field_reads_back_five_bits(self):
        engine = EngineModel(writeback_threshold=True)
        self.assertEqual(engine.read_register(WB_THRESHOLD), 0)
        for value in (1, 16, 17, 31, 0xFFFFFFE5, 0):
            engine.write_register(WB_THRESHOLD, value)
            self.assertEqual(engine.read_register(WB_THRESHOLD), value & 0x1F)
        engine.write_register(WB_THRESHOLD | 0x3, 9)
        self.assertEqual(engine.read_register(WB_THRESHOLD), 9)

    def test_field_needs_byte_zero(self):
        engine = EngineModel(writeback_threshold=True)
        engine.write_register(WB_THRESHOLD, 5)
        engine.write_register(WB_THRESHOLD, 12, strobe=0xE)
        self.assertEqual(engine.read_register(WB_THRESHOLD), 5)
        engine.write_register(WB_THRESHOLD, 12, strobe=0x1)
        self.assertEqual(engine.read_register(WB_THRESHOLD), 12)

    def test_stop_follows_free_rows(self):
        engine = EngineModel(writeback_threshold=True)
        for threshold in range(32):
            engine.write_register(WB_THRESHOLD, threshold)
            for free in range(17):
                self.assertEqual(engine.threshold_stop(free), free < threshold,
                                 f"threshold {threshold}, {free} rows free")
        engine.write_register(WB_THRESHOLD, 0)
        self.assertFalse(any(engine.threshold_stop(free) for free in range(17)))
        for threshold in (17, 31):
            engine.write_register(WB_THRESHOLD, threshold)
            self.assertTrue(all(engine.threshold_stop(free) for free in range(17)))

    def test_resets(self):
        engine = EngineModel(saturate=True, writeback_threshold=True)
        engine.write_register(WB_THRESHOLD, 7)
        engine.axi_reset()
        self.assertEqual(engine.read_register(WB_THRESHOLD), 7)
        engine.core_reset()
        self.assertEqual(engine.read_register(WB_THRESHOLD), 0)
        engine.write_register(WB_THRESHOLD, 3)
        engine.axi_reset()
        engine.core_reset()
        self.assertEqual(engine.read_register(WB_THRESHOLD), 0)

    def test_other_registers_unchanged(self):
        for revision in (EngineModel(), EngineModel(saturate=True, writeback_threshold=True)):
            revision.write_register(WB_THRESHOLD, 4)
            revision.send_row(0x000010, row_of(ONE))
            revision.send_row(0x000010, row_of(ONE))
            offsets = sae_model.REGISTER_OFFSETS
            self.assertEqual(revision.read_register(offsets["STATUS"]), 16 << 8)
            self.assertEqual(revision.read_register(offsets["STATUS"], free_rows=3,
                                                    drain_busy=True), (3 << 8) | 1)
            self.assertEqual(revision.read_register(offsets["ROWS_IN"]), 2)
            self.assertEqual(revision.read_register(offsets["HITS"]), 1)
            self.assertEqual(revision.read_register(offsets["CTRL"]), 0)
            self.assertEqual(revision.read_register(offsets["ERROR"]), 0)
            self.assertEqual(revision.read_register(0x020), 0)
            drained = revision.write_register(offsets["CTRL"], 0x3)
            self.assertEqual(len(drained), 1)
            self.assertEqual(revision.read_register(offsets["ROWS_OUT"]), 1)
            self.assertEqual(revision.read_register(offsets["ROWS_IN"]), 0)


class Eco3Test(unittest.TestCase):

    def loaded(self, **revision):
        engine = EngineModel(**revision)
        for index in (0x000010, 0x000011, 0x000012):
            engine.send_row(index, row_of(ONE))
        return engine

    def test_base_start_while_busy_has_no_effect(self):
        engine = self.loaded()
        self.assertEqual(engine.write_register(CTRL, DRAIN_START, drain_busy=True), [])
        self.assertEqual(engine.read_register(ERROR), 0)
        self.assertEqual(sum(len(part.resident()) for part in engine.slices), 3)
        self.assertEqual(len(engine.write_register(CTRL, DRAIN_START)), 3)
        self.assertEqual(engine.read_register(ERROR), 0)

    def test_flag_set_only_by_ignored_start(self):
        engine = self.loaded(drain_ignored=True)
        self.assertEqual(engine.read_register(ERROR), 0)
        self.assertEqual(len(engine.write_register(CTRL, DRAIN_START)), 3)
        self.assertEqual(engine.read_register(ERROR), 0)
        engine.write_register(CTRL, COUNT_CLEAR, drain_busy=True)
        engine.write_register(CTRL, 0x0, drain_busy=True)
        engine.write_register(CTRL, DRAIN_START, strobe=0xE, drain_busy=True)
        engine.write_register(WB_THRESHOLD, DRAIN_START, drain_busy=True)
        engine.write_register(ERROR, 0xFFFFFFFF, drain_busy=True)
        self.assertEqual(engine.read_register(ERROR), 0)
        self.assertEqual(engine.write_register(CTRL, DRAIN_START, drain_busy=True), [])
        self.assertEqual(engine.read_register(ERROR), DRAIN_IGNORED)

    def test_ignored_start_drains_nothing(self):
        engine = self.loaded(drain_ignored=True)
        self.assertEqual(engine.write_register(CTRL, DRAIN_START, drain_busy=True), [])
        self.assertEqual(engine.counters()["ROWS_OUT"], 0)
        drained = engine.write_register(CTRL, DRAIN_START)
        self.assertEqual(sorted(row.index for row in drained), [0x000010, 0x000011, 0x000012])
        self.assertEqual(engine.read_register(ERROR), DRAIN_IGNORED)

    def test_flag_is_sticky(self):
        engine = self.loaded(drain_ignored=True)
        engine.write_register(CTRL, DRAIN_START, drain_busy=True)
        engine.write_register(CTRL, DRAIN_START)
        engine.write_register(CTRL, DRAIN_START, drain_busy=True)
        engine.write_register(ERROR, 0x0)
        engine.write_register(ERROR, 0x1)
        engine.write_register(ERROR, 0xFFFFFFFD)
        engine.write_register(ERROR, DRAIN_IGNORED, strobe=0xE)
        engine.send_row(0x000013, row_of(ONE))
        engine.axi_reset()
        self.assertEqual(engine.read_register(ERROR), DRAIN_IGNORED)

    def test_write_one_clears(self):
        for data, drain_busy in ((DRAIN_IGNORED, False), (0x3, True), (0xFFFFFFFF, False)):
            engine = self.loaded(drain_ignored=True)
            engine.write_register(CTRL, DRAIN_START, drain_busy=True)
            engine.write_register(ERROR | 0x3, data, strobe=0x1, drain_busy=drain_busy)
            self.assertEqual(engine.read_register(ERROR), 0, f"data 0x{data:08x}")
            engine.write_register(CTRL, DRAIN_START, drain_busy=True)
            self.assertEqual(engine.read_register(ERROR), DRAIN_IGNORED)

    def test_clear_and_start_in_one_write(self):
        engine = self.loaded(drain_ignored=True)
        drained = engine.write_register(CTRL, DRAIN_START | COUNT_CLEAR, drain_busy=True)
        self.assertEqual(drained, [])
        self.assertEqual(engine.counters(),
                         {"ROWS_IN": 0, "HITS": 0, "MISSES": 0, "ROWS_OUT": 0})
        self.assertEqual(engine.read_register(ERROR), DRAIN_IGNORED)

    def test_resets(self):
        engine = EngineModel(saturate=True, writeback_threshold=True, drain_ignored=True)
        engine.write_register(CTRL, DRAIN_START, drain_busy=True)
        engine.axi_reset()
        self.assertEqual(engine.read_register(ERROR), DRAIN_IGNORED)
        engine.core_reset()
        self.assertEqual(engine.read_register(ERROR), 0)
        engine.write_register(CTRL, DRAIN_START, drain_busy=True)
        engine.axi_reset()
        engine.core_reset()
        self.assertEqual(engine.read_register(ERROR), 0)

    def test_other_registers_unchanged(self):
        offsets = sae_model.REGISTER_OFFSETS
        revisions = (self.loaded(writeback_threshold=True),
                     self.loaded(saturate=True, writeback_threshold=True, drain_ignored=True))
        for engine in revisions:
            engine.write_register(WB_THRESHOLD, 6)
            engine.write_register(CTRL, DRAIN_START, drain_busy=True)
        for name, offset in offsets.items():
            for free_rows, drain_busy in ((16, False), (2, True)):
                reads = [engine.read_register(offset, free_rows, drain_busy)
                         for engine in revisions]
                if name == "ERROR":
                    self.assertEqual(reads, [0, DRAIN_IGNORED])
                else:
                    self.assertEqual(reads[0], reads[1], name)
        self.assertEqual(revisions[1].read_register(0x020), 0)
        self.assertEqual(revisions[1].read_register(WB_THRESHOLD), 6)


# =============================================================================
# Committed vector files
# =============================================================================

class VectorFileTest(unittest.TestCase):

    def test_committed_files_match_generator(self):
        for path, saturate in gen_vectors.OUTPUTS:
            committed = Path(gen_vectors.REPOSITORY, path)
            self.assertTrue(committed.is_file(), f"{path} is missing")
            self.assertEqual(committed.read_text(), gen_vectors.render(path, saturate),
                             f"{path} is stale, rerun model/gen_vectors.py")

    def test_records_replay_through_model(self):
        for path, saturate in gen_vectors.OUTPUTS:
            records = gen_vectors.parse(Path(gen_vectors.REPOSITORY, path).read_text())
            engine = EngineModel(saturate)
            expected = {s: [] for s in range(sae_model.SLICES)}
            received = {s: [] for s in range(sae_model.SLICES)}
            self.assertEqual(records[-1][0], gen_vectors.RECORD_END)
            rows = 0
            for kind, header, data in records:
                index = header[1]
                if kind == gen_vectors.RECORD_SEND:
                    rows += 1
                    gradients = sae_model.unpack_ingress_beats(data[:4])
                    for row in engine.send_row(index, gradients):
                        received[row.slice_id].append((row.index, row.words))
                elif kind == gen_vectors.RECORD_EXPECT:
                    words = tuple(sae_model.unpack_drain_beats(data))
                    expected[index & 3].append((index, words))
                    self.assertEqual(header[3], len(expected[index & 3]) - 1)
                elif kind == gen_vectors.RECORD_DRAIN:
                    for row in engine.drain():
                        received[row.slice_id].append((row.index, row.words))
                    counters = engine.counters()
                    self.assertEqual(header[2:6], [counters[name] for name in
                                                   ("ROWS_IN", "HITS", "MISSES", "ROWS_OUT")])
            self.assertEqual(expected, received)
            self.assertLessEqual(rows, 64)

    def test_vectors_cover_corner_classes(self):
        records = gen_vectors.parse(Path(gen_vectors.REPOSITORY, "tests/cases/numerics.hex")
                                    .read_text())
        outputs = set()
        inputs = set()
        for kind, _, data in records:
            if kind == gen_vectors.RECORD_EXPECT:
                outputs.update(sae_model.unpack_drain_beats(data))
            elif kind == gen_vectors.RECORD_SEND:
                inputs.update(sae_model.unpack_ingress_beats(data[:4]))
        for word in (POSITIVE_INFINITY, POSITIVE_INFINITY | SIGN_BIT, CANONICAL_NAN, 0, SIGN_BIT):
            self.assertIn(word, outputs)
        self.assertTrue(any(0 < value & 0x7FFF < 0x80 for value in inputs))
        self.assertTrue(any(value & 0x7F80 == 0x7F80 and value & 0x7F and value != 0x7FC0
                            for value in inputs))


if __name__ == "__main__":
    unittest.main()
