"""Reference model self-check."""

import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import host
import make_cases
import tiles
from lossless_code import LPS, BinDecoder, BinEncoder, decode_tile, encode_tile
from picture import (coefficients_to_pixels, forward_lifting, inverse_lifting,
                     pixels_to_coefficients, ycocg_to_rgb)
from sanetsch_model import CACHE_LOG2, FB_BASE, FRAME_WIDTH, SOT, STATUS_CLEAR, Chip, link_bits, run


def bits_of(value, count):
    return [(value >> position) & 1 for position in range(count - 1, -1, -1)]


def first_difference(got, expected):
    for index, (a, b) in enumerate(zip(got, expected)):
        if a != b:
            return f"entry {index}: {a:#x} instead of {b:#x}"
    if len(got) != len(expected):
        return f"{len(got)} entries instead of {len(expected)}"
    return None


def small_picture(rng, x=0, y=0, slot=0):
    values = [[[rng.randint(-1, 0) for _ in range(16)] for _ in range(16)] for _ in range(3)]
    return host.refinement_packet(slot, True, True, 0, 0, x, y, values)


class ArithmeticCode(unittest.TestCase):
    def test_lps_table(self):
        self.assertEqual(LPS[0], [136, 166, 196, 227])
        for state in range(63):
            for q in range(4):
                self.assertGreaterEqual(LPS[state][q], LPS[state + 1][q])
                self.assertGreaterEqual(LPS[state][q], 6)
        self.assertEqual(LPS[1][0], 129)
        self.assertEqual(LPS[63][0], 6)

    def test_first_bin_by_hand(self):
        # R = 510, q = 3, rLPS = 227, so V = 282 is the MPS and V = 283 the LPS
        decoder = BinDecoder(bits_of(282, 9))
        self.assertEqual(decoder.decode(5), 0)
        self.assertEqual((decoder.range, decoder.offset, decoder.state[5], decoder.mps[5]), (283, 282, 1, 0))

        decoder = BinDecoder(bits_of(283, 9) + [1])
        self.assertEqual(decoder.decode(5), 1)
        self.assertEqual((decoder.range, decoder.offset, decoder.state[5], decoder.mps[5]), (454, 1, 0, 1))

    def test_round_trip(self):
        rng = random.Random(11)
        for trial in range(300):
            count = rng.randint(1, 2500)
            skew = rng.random()
            contexts = [rng.randrange(128) for _ in range(count)]
            bins = [int(rng.random() < skew * (context % 7) / 7) for context in contexts]
            encoder = BinEncoder()
            for context, bin_value in zip(contexts, bins):
                encoder.encode(context, bin_value)
            bits = encoder.finish()

            # Zeros past the end, then junk past the coded length
            self.assertEqual(encoder.coded_length, 9 + encoder.shifts)
            coded = bits + [0] * (encoder.coded_length - len(bits))
            junk = [rng.getrandbits(1) for _ in range(40)]
            for stream in (bits, coded + junk):
                decoder = BinDecoder(stream)
                decoded = [decoder.decode(context) for context in contexts]
                self.assertIsNone(first_difference(decoded, bins), f"trial {trial}")
                self.assertEqual(decoder.position, encoder.coded_length)


class LosslessSyntax(unittest.TestCase):
    def check(self, pixels, cache_log2, choose=None):
        bits, bins = encode_tile(pixels, cache_log2, choose)
        decoded, decoded_bins = decode_tile(bits, cache_log2)
        self.assertIsNone(first_difference(decoded, pixels))
        self.assertEqual(decoded_bins, bins)
        return bits, bins

    def test_tiles_round_trip(self):
        rng = random.Random(12)
        makers = [tiles.noise_tile, tiles.palette_tile, tiles.text_tile, tiles.photo_tile]
        for trial in range(40):
            for cache_log2 in range(5):
                pixels = makers[trial % 4](rng)
                choose = tiles.random_coding(rng) if trial % 2 else None
                self.check(pixels, cache_log2, choose)

    def test_bin_counts(self):
        # One bin for a repeat, 2 + k for a hit and 26 for a literal
        pixels = [0x102030] * 2 + [0] + [0x102030]
        pixels += [0] * (256 - len(pixels))
        _, bins = self.check(pixels, 0)
        self.assertEqual(bins, 26 + 1 + 26 + 26 + 26 + 251)
        for cache_log2 in range(1, 5):
            _, bins = self.check(pixels, cache_log2)
            self.assertEqual(bins, 26 + 1 + 3 * (2 + cache_log2) + 251)

    def test_cache_shift_beyond_reach(self):
        # Entries past 2^k still shift, so a color pushed out of reach comes back
        rng = random.Random(13)
        colors = [rng.getrandbits(24) for _ in range(6)]
        pixels = (colors * 43)[:256]
        for cache_log2 in range(5):
            self.check(pixels, cache_log2, tiles.random_coding(rng, repeat=0.0, hit=0.9))

    def test_leftover_payload_ignored(self):
        rng = random.Random(14)
        pixels = tiles.text_tile(rng)
        bits, _ = encode_tile(pixels, 4)
        words = host.bits_to_link_words(bits)
        junk = [rng.getrandbits(16) for _ in range(6)]
        packet = host.header(2, 4 + len(words) + len(junk)) + host.position(0, 0) + words + junk
        beats, error = run(packet)
        self.assertFalse(error)
        self.assertIsNone(first_difference(beats[1:], pixels))


class Transform(unittest.TestCase):
    def test_lifting_by_hand(self):
        self.assertEqual(inverse_lifting([4] + [0] * 15), [4, 2] + [0] * 14)
        self.assertEqual(inverse_lifting([0, 8] + [0] * 14), [-4, 5, -2, -1] + [0] * 12)
        self.assertEqual(ycocg_to_rgb(100, 20, -10), (115 << 16) | (95 << 8) | 95)
        self.assertEqual(ycocg_to_rgb(300, 0, 0), 0xFFFFFF)
        self.assertEqual(ycocg_to_rgb(-5, 0, 0), 0)

    def test_lifting_round_trip(self):
        rng = random.Random(15)
        for _ in range(2000):
            values = [rng.randrange(-32768, 32768) for _ in range(16)]
            self.assertEqual(inverse_lifting(forward_lifting(values)), values)
            self.assertEqual(forward_lifting(inverse_lifting(values)), values)

    def test_pictures_round_trip(self):
        rng = random.Random(16)
        makers = [tiles.noise_tile, tiles.photo_tile, tiles.text_tile]
        for trial in range(60):
            pixels = makers[trial % 3](rng)
            self.assertIsNone(first_difference(coefficients_to_pixels(pixels_to_coefficients(pixels)), pixels))


class Packets(unittest.TestCase):
    def test_refinement_payload_every_width(self):
        rng = random.Random(17)
        for width_log2 in range(5):
            n = 1 << width_log2
            for shift in (0, 5, 15):
                values = [[[rng.randrange(-(1 << (n - 1)), 1 << (n - 1)) for _ in range(16)]
                           for _ in range(16)] for _ in range(3)]
                chip = Chip().receive(host.refinement_packet(3, True, False, shift, width_log2, 0, 0, values))
                self.assertFalse(chip.status_error)
                for p in range(3):
                    for r in range(16):
                        for k in range(16):
                            self.assertEqual(chip.slots[3][p][r][k], (values[p][r][k] << shift) & 0xFFFF)

    def test_payload_layout_by_hand(self):
        # Word 1 with n = 1 is lane 1 (Y, row 1), chunk i in bits 2i+1:2i for group i
        values = [[[0] * 16 for _ in range(16)] for _ in range(3)]
        values[0][1][2] = -1
        words = host.refinement_payload(values, 0)
        self.assertEqual(words[1], 0b01 << 2)
        self.assertEqual(sum(1 for word in words if word), 1)

    def test_exact_picture(self):
        rng = random.Random(18)
        pixels = tiles.photo_tile(rng)
        coefficients = pixels_to_coefficients(pixels)
        value_sets, reached = host.quantize(coefficients, [(3, 6), (3, 0)])
        self.assertEqual(reached, coefficients)
        stream = host.config_packet([(1, 20), (2, 0x1000)])
        stream += host.refinement_packet(2, True, False, 6, 3, 9, 9, value_sets[0])
        stream += host.refinement_packet(2, False, True, 0, 3, 3, 2, value_sets[1])
        beats, error = run(stream)
        self.assertFalse(error)
        self.assertEqual(beats[0], SOT | (0x1000 + 256 * (2 * 20 + 3)))
        self.assertIsNone(first_difference(beats[1:], pixels))

    def test_link_bit_order(self):
        self.assertEqual(link_bits([0x00018000]), [1] + [0] * 15 + [0] * 15 + [1])


class ErrorRules(unittest.TestCase):
    def setUp(self):
        self.rng = random.Random(19)
        self.follower = small_picture(self.rng, 1, 1, slot=4)

    def expect_dropped(self, link_words):
        good_beats, _ = run(self.follower)
        beats, error = run(link_words + self.follower)
        self.assertTrue(error)
        self.assertIsNone(first_difference(beats, good_beats))

    def test_odd_length(self):
        # Length 7 occupies four 32-bit words, sent as eight link words
        body = host.config_packet([(1, 5)])
        self.expect_dropped(host.header(2, 7) + host.position(0, 0) + body)
        self.expect_dropped(host.header(1, 1))

    def test_unknown_type(self):
        for packet_type in (0, 4, 15):
            self.expect_dropped(host.header(packet_type, 6) + [0x1234] * 4)
        self.expect_dropped([0, 0])

    def test_short_lengths(self):
        self.expect_dropped(host.header(1, 0))
        self.expect_dropped(host.header(2, 4) + host.position(0, 0))
        self.expect_dropped(host.header(2, 2))
        self.expect_dropped(host.header(3, 2, host.refinement_fields(0, 1, 1, 0, 0)))

    def test_refinement_length(self):
        packet = small_picture(self.rng)
        wrong = host.header(3, 54, host.refinement_fields(0, 1, 1, 0, 0)) + packet[2:] + [0, 0]
        self.expect_dropped(wrong)
        wide = host.header(3, 100, host.refinement_fields(0, 1, 1, 0, 0)) + packet[2:] + [0] * 48
        self.expect_dropped(wide)

    def test_width_above_4(self):
        packet = small_picture(self.rng)
        for width_log2 in (5, 6, 7):
            self.expect_dropped(host.header(3, 52, host.refinement_fields(0, 1, 1, 0, width_log2)) + packet[2:])

    def test_no_tile_in_slot(self):
        values = [[[0] * 16 for _ in range(16)] for _ in range(3)]
        self.expect_dropped(host.refinement_packet(2, False, True, 0, 0, 0, 0, values))
        done = small_picture(self.rng, slot=2)
        beats, _ = run(done)
        stream = done + host.refinement_packet(2, False, False, 0, 0, 0, 0, values) + self.follower
        all_beats, error = run(stream)
        self.assertTrue(error)
        self.assertEqual(len(all_beats), 2 * 257)
        self.assertIsNone(first_difference(all_beats[:257], beats))

    def test_configuration_writes(self):
        chip = Chip().receive(host.config_packet([(1, 7), (0, 1), (3, 5), (2, 0x123456), (4, 0), (3, 7), (0xFF, 2), (3, 2)]))
        self.assertTrue(chip.status_error)
        self.assertEqual((chip.frame_width, chip.fb_base, chip.cache_log2), (7, 0x123456, 2))
        chip = Chip().receive(host.config_packet([(1, 0x1234FF), (3, 0)]))
        self.assertFalse(chip.status_error)
        self.assertEqual((chip.frame_width, chip.cache_log2), (0xFF, 0))

    def test_error_cleared_by_reset(self):
        chip = Chip().receive(host.header(0, 0))
        self.assertTrue(chip.status_error)
        chip.reset()
        self.assertFalse(chip.status_error)


class StatusClear(unittest.TestCase):
    def levels(self, chip):
        return [level for _, level, _ in chip.flag_changes]

    def test_clear_after_refused_write(self):
        # Link words 2 and 3 hold the refused write, 6 and 7 the clear
        chip = Chip().receive(host.config_packet([(0x05, 0)]) + host.config_packet([(STATUS_CLEAR, 1)]))
        self.assertFalse(chip.status_error)
        self.assertEqual(chip.flag_changes, [(3, 1, 0), (7, 0, 0)])

    def test_clear_with_flag_low(self):
        chip = Chip().receive(host.config_packet([(STATUS_CLEAR, 1), (STATUS_CLEAR, 0xFFFFFF)]))
        self.assertFalse(chip.status_error)
        self.assertEqual(chip.flag_changes, [])

    def test_write_of_zero(self):
        chip = Chip().receive(host.config_packet([(STATUS_CLEAR, 0)]))
        self.assertEqual((chip.status_error, chip.flag_changes), (False, []))
        chip.receive(host.config_packet([(0x05, 0), (STATUS_CLEAR, 0), (STATUS_CLEAR, 0xFFFFFE)]))
        self.assertTrue(chip.status_error)
        self.assertEqual(self.levels(chip), [1])
        chip.receive(host.config_packet([(STATUS_CLEAR, 0xABCDE1)]))
        self.assertEqual(self.levels(chip), [1, 0])

    def test_link_order_in_one_packet(self):
        chip = Chip().receive(host.config_packet([(0x00, 0), (STATUS_CLEAR, 1), (CACHE_LOG2, 5)]))
        self.assertTrue(chip.status_error)
        self.assertEqual(chip.flag_changes, [(3, 1, 0), (5, 0, 0), (7, 1, 0)])
        chip.receive(host.config_packet([(STATUS_CLEAR, 1)]) + host.config_packet([(0x80, 0), (STATUS_CLEAR, 1)]))
        self.assertFalse(chip.status_error)
        self.assertEqual(self.levels(chip), [1, 0, 1, 0, 1, 0])

    def test_clear_keeps_registers(self):
        chip = Chip().receive(host.config_packet([(FRAME_WIDTH, 7), (FB_BASE, 0x1200), (CACHE_LOG2, 2), (0x05, 0)]))
        chip.receive(host.config_packet([(STATUS_CLEAR, 0xFFFFFF)]))
        self.assertFalse(chip.status_error)
        self.assertEqual((chip.frame_width, chip.fb_base, chip.cache_log2), (7, 0x1200, 2))

    def test_clear_in_dropped_packet(self):
        # An odd length drops the whole packet, its clear included
        clear = host.split((STATUS_CLEAR << 24) | 1)
        chip = Chip().receive(host.header(1, 5) + clear + [0, 0])
        self.assertTrue(chip.status_error)
        self.assertEqual(chip.flag_changes, [(1, 1, 0)])
        chip.receive(host.header(0, 6) + host.config_packet([(STATUS_CLEAR, 1)]))
        self.assertTrue(chip.status_error)
        self.assertEqual(len(chip.flag_changes), 1)

    def test_clear_behind_dropped_packet(self):
        rng = random.Random(23)
        dropped = host.header(2, 7) + host.position(0, 0) + [0x1234] * 4
        stream = dropped + host.config_packet([(STATUS_CLEAR, 1)]) + small_picture(rng)
        chip = Chip().receive(stream)
        self.assertFalse(chip.status_error)
        self.assertEqual(chip.flag_changes, [(1, 1, 0), (11, 0, 0)])
        self.assertEqual(len(chip.beats), 257)

    def test_next_tile_of_a_change(self):
        rng = random.Random(24)
        stream = small_picture(rng) + host.config_packet([(0x05, 0)]) + small_picture(rng, 1, 0, 1)
        chip = Chip().receive(stream)
        self.assertEqual(chip.flag_changes, [(len(stream) - 52 - 1, 1, 1)])

    def test_flag_entries(self):
        stream = host.config_packet([(0x05, 0)]) + host.config_packet([(STATUS_CLEAR, 1)])
        self.assertEqual(make_cases.flag_entries(stream, [0, 4, 8]),
                         [0x80000000, 0x10000003, 0x90000004, 0x00000007, 0x80000008])


class Ordering(unittest.TestCase):
    def test_configuration_at_last_header(self):
        rng = random.Random(20)
        values = [[[rng.randint(-2, 1) for _ in range(16)] for _ in range(16)] for _ in range(3)]
        stream = host.config_packet([(1, 4), (2, 0x100)])
        stream += host.refinement_packet(1, True, False, 0, 1, 0, 0, values)
        stream += host.config_packet([(1, 8), (2, 0x200)])
        stream += host.refinement_packet(1, False, True, 0, 1, 2, 1, values)
        stream += host.config_packet([(2, 0xFFFF00)])
        stream += small_picture(rng, 3, 0)
        beats, _ = run(stream)
        self.assertEqual(beats[0], SOT | (0x200 + 256 * (1 * 8 + 2)))
        self.assertEqual(beats[257], SOT | ((0xFFFF00 + 256 * 3) & 0xFFFFFF))

    def test_restart_and_reuse(self):
        rng = random.Random(21)
        a = [[[rng.randint(-8, 7) for _ in range(16)] for _ in range(16)] for _ in range(3)]
        b = [[[rng.randint(-8, 7) for _ in range(16)] for _ in range(16)] for _ in range(3)]
        only_b, _ = run(host.refinement_packet(0, True, True, 2, 2, 0, 0, b))
        restarted, _ = run(host.refinement_packet(0, True, False, 2, 2, 0, 0, a)
                           + host.refinement_packet(0, False, False, 0, 2, 0, 0, a)
                           + host.refinement_packet(0, True, True, 2, 2, 0, 0, b))
        self.assertIsNone(first_difference(restarted, only_b))
        reused, _ = run(host.refinement_packet(0, True, True, 2, 2, 0, 0, a)
                        + host.refinement_packet(0, True, True, 2, 2, 0, 0, b))
        self.assertIsNone(first_difference(reused[257:], only_b))

    def test_beat_format(self):
        rng = random.Random(22)
        beats, _ = run(host.config_packet([(2, 0xABCDEF)]) + small_picture(rng))
        self.assertEqual(len(beats), 257)
        self.assertEqual(beats[0], SOT | 0xABCDEF)
        self.assertTrue(all(beat < (1 << 24) for beat in beats[1:]))


class Cases(unittest.TestCase):
    @staticmethod
    def read_hex(path):
        lines = [line.strip() for line in path.read_text().splitlines()]
        values = [int(line, 16) for line in lines if line and not line.startswith("//")]
        assert values[0] == len(values) - 1, f"{path.name}: count {values[0]} for {len(values) - 1} entries"
        return values[1:]

    def test_cases_match_model(self):
        for name, maker in make_cases.CASE_MAKERS.items():
            with self.subTest(case=name):
                link_words, points = make_cases.case_stream(maker)
                chip = Chip().receive(link_words)
                self.assertIsNone(first_difference(self.read_hex(make_cases.CASES / f"{name}.rx.hex"), link_words))
                self.assertIsNone(first_difference(self.read_hex(make_cases.CASES / f"{name}.pix.hex"), chip.beats))
                flags = self.read_hex(make_cases.CASES / f"{name}.flags.hex")
                self.assertEqual(flags, make_cases.flag_entries(link_words, points))
                last = [entry for entry in flags if not entry >> 31][-1:]
                self.assertEqual(bool(last and last[0] >> 28 & 1), chip.status_error)

    def test_status_clear_case(self):
        link_words, points = make_cases.case_stream(make_cases.status_clear)
        chip = Chip().receive(link_words)
        levels = [level for _, level, _ in chip.flag_changes]
        self.assertEqual(levels, [1, 0] * 7)
        self.assertGreater(len(points), 20)
        writes = [event[2] & 1 for event in chip.events if event[:2] == ("config", STATUS_CLEAR)]
        self.assertEqual((writes.count(0), writes.count(1)), (4, 9))


if __name__ == "__main__":
    unittest.main(verbosity=2)
