# =============================================================================
# test_model.py   Self-checks of the reference model
# =============================================================================

import math
import os
import random
import sys
import unittest
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gcu_model as gm
import gen_cases

AXIS_BITS_TESTED = (3, 4)


# -----------------------------------------------------------------------------
# Weight grid checks
# -----------------------------------------------------------------------------
def final_weights(phase, scale, bits):
    return list(gm.axis_weights(phase, scale, bits))


def plain_rounding(phase, scale, bits):
    return gm.rounded_weights(phase, scale, bits)


def remainder_to_first(phase, scale, bits):
    weights = gm.rounded_weights(phase, scale, bits)
    weights[0] = (1 << bits) - (sum(weights) - weights[0])
    return weights


def weight_grid_failures(bits, rule):
    """Every phase and scale on both axes: texel weights in range, sum 2^(2A)."""
    full = 1 << bits
    failures = []
    vectors = set()
    for scale in range(1, gm.SCALE_MAX + 1):
        for phase in range(16):
            weights = rule(phase, scale, bits)
            if sum(weights) != full or min(weights) < 0 or max(weights) > full:
                failures.append(("axis", scale, phase, tuple(weights)))
            vectors.add(tuple(weights))

    for weights_x in vectors:
        for weights_y in vectors:
            texel_weights = [wx * wy for wy in weights_y for wx in weights_x]
            if sum(texel_weights) != full * full or min(texel_weights) < 0 \
                    or max(texel_weights) > full * full:
                failures.append(("texel", weights_x, weights_y, sum(texel_weights)))
    return failures


def footprint_failures(scales):
    """Footprints wider than 4 texels or spanning more than 2 x 2 tiles."""
    failures = []
    for scale in scales:
        for position in range(-64, 64):
            coord = position << 16
            first, weights = gm.axis_footprint(coord, scale, 4)
            count = len(weights)
            last = first + count - 1
            if count > 4:
                failures.append(("texels", scale, position, count))
            if (last >> 4) - (first >> 4) > 1 or (last >> 2) - (first >> 2) > 1:
                failures.append(("tiles", scale, position, count))
    return failures


class WeightTests(unittest.TestCase):

    def test_weight_sums_exact_over_phase_grid(self):
        for bits in AXIS_BITS_TESTED:
            with self.subTest(axis_bits=bits):
                self.assertEqual(weight_grid_failures(bits, final_weights), [])

    def test_plain_rounding_is_detected(self):
        # Without the remainder rule the sums drift from 2^(2A) in both directions
        for bits in AXIS_BITS_TESTED:
            failures = weight_grid_failures(bits, plain_rounding)
            texel_sums = [failure[3] for failure in failures if failure[0] == "texel"]
            self.assertTrue(any(total > 1 << 2 * bits for total in texel_sums))
            self.assertTrue(any(total < 1 << 2 * bits for total in texel_sums))

    def test_remainder_on_wrong_tap_is_detected(self):
        for bits in AXIS_BITS_TESTED:
            failures = weight_grid_failures(bits, remainder_to_first)
            self.assertTrue(any(failure[0] == "axis" for failure in failures))

    def test_white_field_over_sum_without_saturation_wraps(self):
        # Weight sum 289/256 on white: 1155, which a 10-bit result wraps to 131
        bits = 4
        scale, largest, _, _ = gen_cases.rounding_search(bits)
        total = (1 << 2 * bits) + largest
        raw = (gm.CHANNEL_MAX * total + (1 << 2 * bits - 1)) >> 2 * bits
        self.assertGreater(raw, gm.CHANNEL_MAX)
        self.assertEqual(min(gm.CHANNEL_MAX, raw), gm.CHANNEL_MAX)

    def test_reciprocal_table_width(self):
        for scale in range(1, gm.SCALE_MAX + 1):
            self.assertLess(gm.reciprocal(scale), 1 << 13)


class FootprintTests(unittest.TestCase):

    def test_footprint_fits_4x4_at_clamp(self):
        self.assertEqual(footprint_failures(range(1, gm.SCALE_MAX + 1)), [])

    def test_unclamped_step_is_detected(self):
        # Step 3.4 (54/16) without the clamp needs five texels at some phases
        self.assertNotEqual(footprint_failures([54]), [])

    def test_scale_clamp(self):
        step_3_4 = round(4 * 3.4 * 2 ** 20)
        self.assertEqual(gm.scale_x(step_3_4), gm.SCALE_MAX)
        self.assertEqual(gm.scale_x(-step_3_4), gm.SCALE_MAX)
        self.assertEqual(gm.scale_x(-(1 << 31)), gm.SCALE_MAX)
        self.assertEqual(gm.scale_x(0), 1)
        self.assertEqual(gm.scale_y(round(3.4 * 2 ** 20)), gm.SCALE_MAX)
        self.assertEqual(gm.scale_y(-(1 << 20)), 16)


# -----------------------------------------------------------------------------
# Row setup against direct evaluation
# -----------------------------------------------------------------------------
def direct_value(terms, x, y):
    return sum(terms[i][j] * math.comb(x, i) * math.comb(y, j)
               for i in range(4) for j in range(4))


def exact_terms(store, patch, which):
    """A_ij as exact integers (2^-28 texel), without the 44-bit wrap."""
    terms = [[0] * 4 for _ in range(4)]
    for i in range(4):
        for j in range(4):
            raw = gm.wrap(store.read_field(j, 4 * patch + i, which), gm.FIELD_BITS)
            terms[i][j] = raw << gm.term_shift(i, j)
    return terms


def random_store(rng, patches, full_range):
    store = gm.PatchStore()
    for patch in patches:
        for i in range(4):
            for j in range(4):
                for which in (gm.FIELD_U, gm.FIELD_V):
                    limit = 1 << 23 if full_range else 1 << (20 - 3 * (i + j) // 2)
                    store.write_field(j, 4 * patch + i, which, rng.randrange(-limit, limit))
    return store


def seed_mismatches(settings, store, x_shift=gm.shift_x32):
    """Compare row setup and stepper with the patch polynomial evaluated directly.

    At full precision the lane's D0 after m steps (stepping all four 44-bit
    differences) must equal w(x, y) mod 2^44 at x = 32 X_OFFSET + 4m + k, and
    the vertical seed must equal w_v(x, y + 1) - w_v(x, y) mod 2^44. After
    truncation to Q12.20 the 32-bit stepper's D0 may lie below floor(w / 256)
    by at most 1 + 7 + 21 + 35 = 64 LSB (one per truncated seed word and step
    term) and never above it.
    """
    mismatches = []
    rows = gm.row_setup(settings, store, x_shift=x_shift)
    for row, seeds in enumerate(rows):
        total = settings.y_offset + row
        patch = 8 * (settings.patch_row + total // settings.patch_h) + settings.patch_col
        y = total % settings.patch_h
        u_terms = exact_terms(store, patch, gm.FIELD_U)
        v_terms = exact_terms(store, patch, gm.FIELD_V)
        for lane, seed in enumerate(seeds):
            full = {"u": list(seed.u), "v": list(seed.v)}
            for m, (u_word, v_word, _, _) in enumerate(gm.lane_stepper(seed)):
                x = 32 * settings.x_offset + 4 * m + lane
                for name, terms, word in (("u", u_terms, u_word), ("v", v_terms, v_word)):
                    expected = direct_value(terms, x, y)
                    if gm.wrap44(expected) != full[name][0]:
                        mismatches.append((row, lane, m, name, "44-bit"))
                    lag = gm.wrap32((expected >> gm.SEED_SHIFT) - word)
                    if not 0 <= lag <= 64:
                        mismatches.append((row, lane, m, name, "32-bit", lag))
                for state in full.values():
                    state[0] = gm.wrap44(state[0] + state[1])
                    state[1] = gm.wrap44(state[1] + state[2])
                    state[2] = gm.wrap44(state[2] + state[3])
            x = 32 * settings.x_offset + lane
            vertical = direct_value(v_terms, x, y + 1) - direct_value(v_terms, x, y)
            if gm.wrap44(vertical) != seed.sy:
                mismatches.append((row, lane, "sy"))
    return mismatches


def bad_x_shift(terms):
    for j in range(4):
        n0, n1, n2, n3 = (terms[i][j] for i in range(4))
        terms[0][j] = gm.wrap44(n0 + 32 * n1 + 495 * n2 + 4960 * n3)
        terms[1][j] = gm.wrap44(n1 + 32 * n2 + 496 * n3)
        terms[2][j] = gm.wrap44(n2 + 32 * n3)


def crossing_settings():
    return gm.Settings(frame_w=1920, frame_h=1080, border=0, patch_h=5,
                       patch_col=3, patch_row=2, x_offset=7, y_offset=3, stripe_h=9)


class RowSetupTests(unittest.TestCase):

    def test_seeds_match_direct_evaluation_small_terms(self):
        rng = random.Random(11)
        settings = crossing_settings()
        store = random_store(rng, [19, 27, 35], full_range=False)
        self.assertEqual(seed_mismatches(settings, store), [])

    def test_seeds_match_direct_evaluation_full_range(self):
        # Full 24-bit fields wrap the 44-bit state, so only the 44-bit compare holds
        rng = random.Random(12)
        settings = crossing_settings()
        store = random_store(rng, [19, 27, 35], full_range=True)
        mismatches = seed_mismatches(settings, store)
        self.assertEqual([entry for entry in mismatches if entry[-1] != "sy"
                          and entry[4] == "44-bit"], [])
        self.assertEqual([entry for entry in mismatches if entry[-1] == "sy"], [])

    def test_workload_patch_matches_direct_evaluation(self):
        # edge_far_last adds the largest jumps, a wrapped F_00 and a patch row change
        cases = {case.name: case for case in gen_cases.build_cases()}
        for name in ("edge", "edge_far_last"):
            with self.subTest(case=name):
                case = cases[name]
                store = gm.PatchStore()
                for address, data in gen_cases.register_writes(case, gen_cases.case_patches(case)):
                    if address >= gm.REG_PATCH_BASE:
                        offset = address - gm.REG_PATCH_BASE
                        store.write_field(offset >> 10, (offset >> 2) & 0xFF, offset & 3, data)
                settings = case.settings()
                settings.stripe_h = 40
                self.assertEqual(seed_mismatches(settings, store), [])

    def test_seed_message_layout(self):
        seed = gm.LaneSeed(u=(0x123456789AB, -(1 << 8), 5 << 8, 0),
                           v=(-(1 << 43), 7 << 8, 0, -(3 << 8)), sy=0x00FEDCBA9800)
        self.assertEqual(seed.beats(), [0xFFFFFFFF_23456789, 0x00000000_00000005,
                                        0x00000007_00000000, 0xFFFFFFFD_00000000,
                                        0x00000000_FEDCBA98])

    def test_bad_x_shift_is_detected(self):
        rng = random.Random(11)
        settings = crossing_settings()
        store = random_store(rng, [19, 27, 35], full_range=False)
        self.assertNotEqual(seed_mismatches(settings, store, x_shift=bad_x_shift), [])


# -----------------------------------------------------------------------------
# Case files
# -----------------------------------------------------------------------------
def read_hex(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    return lines[0], [line for line in lines[1:] if line.strip()]


class CaseFileTests(unittest.TestCase):

    def case_directories(self):
        # Bench cases are the folders that the model writes; the flow checks'
        # bad inputs share tests/cases and hold no register writes
        names = sorted(name for name in os.listdir(gen_cases.CASES_DIR)
                       if os.path.exists(os.path.join(gen_cases.CASES_DIR, name, "info.txt")))
        self.assertTrue(names, "no generated cases found")
        return [os.path.join(gen_cases.CASES_DIR, name) for name in names]

    def test_cases_replay_through_register_writes(self):
        for directory in self.case_directories():
            with self.subTest(case=os.path.basename(directory)):
                for name in ("regs.hex", "pixels.hex", "info.txt"):
                    header, _ = read_hex(os.path.join(directory, name))
                    self.assertEqual(header, gen_cases.HEADER)

                _, info_lines = read_hex(os.path.join(directory, "info.txt"))
                info = dict(line.split(None, 1) for line in info_lines)

                model = gm.GcuModel()
                for address, data in gm.read_regs_hex(os.path.join(directory, "regs.hex")):
                    model.write(address, data)
                result = model.run(info["texture"])

                _, beats = read_hex(os.path.join(directory, "pixels.hex"))
                self.assertTrue(all(len(beat) == 30 for beat in beats))
                self.assertEqual([int(beat, 16) for beat in beats], result.beats)
                self.assertEqual(int(info["tiles"]), len(result.tiles))
                self.assertEqual(int(info["beats"]), 16 * len(result.tiles))
                self.assertEqual(len(beats), 8 * int(info["stripe_h"]))

    def test_merge_order(self):
        case = {case.name: case for case in gen_cases.build_cases()}["short_b"]
        _, _, result, _ = gen_cases.run_case(case)
        for index, beat in enumerate(result.beats):
            row, n = divmod(index, 8)
            for lane in range(4):
                pixel = result.pixels[32 * row + 4 * n + lane]
                self.assertEqual((pixel.row, pixel.column), (row, 4 * n + lane))
                word = (beat >> (30 * lane)) & ((1 << 30) - 1)
                self.assertEqual(gm.unpack_rgb(word), pixel.rgb)

    def test_grid_positions_share_the_workload_map(self):
        # Each grid position is fitted on its own patch grid, so its lane
        # coordinates differ from the aligned stripe's only by fit rounding.
        # The edge case's own patch is fitted at its origin, 448 columns left
        # of the stripe, and lies up to 0.041 texel off the map there, so the
        # edge positions are held to 1/16 texel of it.
        cases = {case.name: case for case in gen_cases.build_cases()}
        groups = (
            ("workload", 1 << 15, ("grid135", "grid135_y75", "grid135_y120", "grid135_wide")),
            ("edge", 1 << 16, ("edge_far", "edge_far_last", "edge_grid135", "edge_grid135_y120")))
        for reference_name, tolerance, names in groups:
            _, _, aligned, _ = gen_cases.run_case(cases[reference_name])
            reference = {(pixel.row, pixel.column): (pixel.u, pixel.v) for pixel in aligned.pixels}
            for name in names:
                with self.subTest(case=name, reference=reference_name):
                    _, _, result, _ = gen_cases.run_case(cases[name])
                    worst = max(max(abs(pixel.u - reference[pixel.row, pixel.column][0]),
                                    abs(pixel.v - reference[pixel.row, pixel.column][1]))
                                for pixel in result.pixels)
                    self.assertLessEqual(worst, tolerance)

    def test_centred_fits_follow_the_map(self):
        # Patches fitted about the stripe's part of them, far from the origin
        # and with F_00 wrapped, keep the lanes within 1/64 texel of the map
        cases = [case for case in gen_cases.build_cases() if case.centred]
        self.assertTrue(cases, "no case uses the centred fit")
        for case in cases:
            with self.subTest(case=case.name):
                _, _, result, _ = gen_cases.run_case(case)
                x_base, y_base = case.origin()
                worst = max(max(abs(pixel.u / 2 ** 20 - case.warp.u.approx(x_base + pixel.column,
                                                                           y_base + pixel.row)),
                                abs(pixel.v / 2 ** 20 - case.warp.v.approx(x_base + pixel.column,
                                                                           y_base + pixel.row)))
                            for pixel in result.pixels)
                self.assertLessEqual(worst, 1 / 64)

    def test_unit_step_reproduces_texture(self):
        # u = X + 1/2, v = Y + 1/2 puts every box exactly on one texel
        warp = gen_cases.affine_warp(96, 40, Fraction("100.5"), Fraction("52.5"), 1, 0)
        case = gen_cases.Case("unit", warp, 64, 32, 1, 1, 1, 8, 6, "ramp")
        _, _, result, _ = gen_cases.run_case(case)
        for pixel in result.pixels:
            x = 100 + pixel.column
            y = 52 + pixel.row
            self.assertEqual((pixel.x0, pixel.y0, pixel.nx, pixel.ny), (x, y, 1, 1))
            self.assertEqual(pixel.rgb, gm.texel("ramp", x, y))
        self.assertEqual(len(result.tiles), 3 * 2)

    def test_ramp2_swaps_red_and_blue(self):
        for x, y in ((0, 0), (17, 3), (1919, 1079), (640, 811)):
            red, green, blue = gm.texel("ramp", x, y)
            self.assertEqual(gm.texel("ramp2", x, y), (blue, green, red))

    def test_rounding_white_is_full_scale(self):
        scale = gen_cases.rounding_search(4)[0]
        _, _, result, _ = gen_cases.run_case(
            gen_cases.rounding_case("rounding_white", "white", scale))
        self.assertEqual({pixel.rgb for pixel in result.pixels}, {(1023, 1023, 1023)})


if __name__ == "__main__":
    unittest.main()
