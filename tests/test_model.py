#!/usr/bin/env python3
# Reference model checks

import contextlib
import filecmp
import io
import os
import sys
import tempfile
import unittest

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
sys.path.insert(0, os.path.join(ROOT, "model"))
import ajloun_hdr as model
import make_cases


def flat_weights():
    weights = model.WeightSet()
    weights.multiplier = [1] * 34
    return weights


def tiny_frame(width, height, value):
    return [[(value,) * 4 for _ in range(width)] for _ in range(height)]


# Each test below was run once against a copy of the model with the fault
# named in its comment, and failed there.

class Rounding(unittest.TestCase):

    # Fails when negative halves round toward zero
    def test_half_away_from_zero(self):
        cases = [(5, 1, 3), (-5, 1, -3), (-3, 1, -2), (-6, 2, -2), (-5, 2, -1),
                 (-2, 2, -1), (-1, 2, 0), (6, 2, 2), (7, 0, 7), (-7, 0, -7)]
        for value, shift, expected in cases:
            self.assertEqual(model.rshift(value, shift), expected, (value, shift))

    # Fails when the requantizer drops its clamp
    def test_requantize_saturates(self):
        self.assertEqual(model.requantize(1000, 200, 8, 0, 255), 255)
        self.assertEqual(model.requantize(-1000, 200, 8, 0, 255), 0)
        self.assertEqual(model.requantize(-1000, 200, 8, -128, 127), -128)
        self.assertEqual(model.requantize(300, 100, 8, -128, 127), 117)
        self.assertEqual(model.requantize(-384, 1, 8, -128, 127), -2)


class InputConditioning(unittest.TestCase):

    # Fails when black-level subtraction may go below zero
    def test_black_level(self):
        frame = [[(100, 300, 200, 4095)]]
        self.assertEqual(model.subtract_black(frame, 200), [[(0, 100, 0, 3895)]])

    # Fails when the UINT8 conversion does not saturate at 255
    def test_activation(self):
        frame = [[(4095, 4087, 8, 7)], [(24, 23, 0, 40)]]
        self.assertEqual(model.activations(frame), [[(255, 255, 1, 0)], [(2, 1, 0, 3)]])


class Zigzag(unittest.TestCase):

    # Fails when the quad base exposure uses x + y instead of 2x + 2y
    def test_quad_exposures(self):
        self.assertEqual(model.quad_exposures(0, 0, 0), [0, 1, 1, 2])
        self.assertEqual(model.quad_exposures(1, 0, 0), [2, 0, 0, 1])
        self.assertEqual(model.quad_exposures(0, 1, 0), [2, 0, 0, 1])
        self.assertEqual(model.quad_exposures(1, 1, 0), [1, 2, 2, 0])
        self.assertEqual(model.quad_exposures(0, 0, 1), [1, 2, 2, 0])
        self.assertEqual(model.quad_exposures(0, 0, 2), [2, 0, 0, 1])

    # Fails with the same fault, because the pixel formula is independent
    def test_quads_follow_pixels(self):
        for phase in range(3):
            for y in range(4):
                for x in range(5):
                    pixels = [model.pixel_exposure(2 * x + i % 2, 2 * y + i // 2, phase) for i in range(4)]
                    self.assertEqual(model.quad_exposures(x, y, phase), pixels)

    # Fails when d is taken as (b - t) mod 3
    def test_exposure_sample(self):
        quad = (100, 200, 301, 400)
        self.assertEqual(model.exposure_sample(quad, 1, 1), 100)
        self.assertEqual(model.exposure_sample(quad, 1, 2), 251)
        self.assertEqual(model.exposure_sample(quad, 1, 0), 400)


class EdgeRules(unittest.TestCase):

    # Fails when the network pads with zeros instead of replicating
    def test_network_replicates(self):
        weights = flat_weights()
        weights.w1[0][0][0] = 1
        weights.w1[1][0][8] = 1
        act = [[(10, 0, 0, 0), (20, 0, 0, 0), (30, 0, 0, 0)],
               [(40, 0, 0, 0), (50, 0, 0, 0), (60, 0, 0, 0)]]
        features = model.layer1(act, weights)
        self.assertEqual([[quad[0] for quad in row] for row in features], [[10, 10, 20], [10, 10, 20]])
        self.assertEqual([[quad[1] for quad in row] for row in features], [[50, 60, 60], [50, 60, 60]])

        # Depthwise layer, top-right neighbour
        weights.w2[0][2] = 1
        features = [[[value] + [0] * 7 for value in row] for row in ((10, 20, 30), (40, 50, 60))]
        self.assertEqual([[quad[0] for quad in row] for row in model.layer2(features, weights)],
                         [[20, 30, 30], [20, 30, 30]])

    # Fails when kernel apply replicates the edge quad as the network does
    def test_apply_keeps_parity(self):
        v_frame = [[(100 * (3 * y + x) + 10, 100 * (3 * y + x) + 20, 100 * (3 * y + x) + 31,
                     100 * (3 * y + x) + 40) for x in range(3)] for y in range(3)]
        taps = [0] * 18
        taps[0] = 64
        taps[9 + 8] = 64
        estimates = model.kernel_apply(v_frame, [[taps] * 3] * 3, 0)
        self.assertEqual(estimates[1][1][0], 426)
        self.assertEqual(estimates[1][2][0], 340)
        self.assertEqual(estimates[1][1][1], 440)
        self.assertEqual(estimates[0][0][1], 810)

    # Fails when the estimate is not clamped to 12 bits
    def test_apply_saturates(self):
        taps = [0] * 18
        taps[4] = 127
        taps[13] = -128
        estimates = model.kernel_apply(tiny_frame(2, 2, 4000), [[taps] * 2] * 2, 0)
        self.assertEqual(estimates[0][0][:2], [4095, 0])


class Merge(unittest.TestCase):

    # Fails when table entries above 128 are used as they are
    def test_blend(self):
        table_a = [0] * 64
        table_b = [0] * 64
        table_a[15] = 100
        table_b[4] = 64
        self.assertEqual(model.merge_pixel([1000, 300, 50], (16, 64, 256), table_a, table_b), 922)
        table_b[4] = 200
        self.assertEqual(model.merge_pixel([1000, 300, 50], (16, 64, 256), table_a, table_b), 1044)

    # Fails when the gain product is truncated instead of rounded
    def test_gain_rounding(self):
        full = [128] * 64
        self.assertEqual(model.merge_pixel([3, 0, 0], (24, 16, 16), full, full), 5)
        self.assertEqual(model.merge_pixel([1, 0, 0], (8, 16, 16), full, full), 1)

    # Fails when estimates A and B are swapped between the missing exposures
    def test_estimates_by_exposure(self):
        estimates = (101, 102, 103, 104, 105, 106, 107, 108)
        gains = (16, 16, 16)
        full, empty = [128] * 64, [0] * 64
        quad = (11, 22, 33, 44)
        exposures = [2, 0, 0, 1]
        self.assertEqual(model.merge_quad(quad, estimates, exposures, gains, full, full), (101, 22, 33, 108))
        self.assertEqual(model.merge_quad(quad, estimates, exposures, gains, full, empty), (11, 104, 106, 107))


class WeightLayout(unittest.TestCase):

    def numbered_set(self):
        weights = model.WeightSet()
        for o in range(8):
            for c in range(4):
                weights.w1[o][c] = [(o * 36 + c * 9 + k) % 256 - 128 for k in range(9)]
            weights.w2[o] = [(o * 9 + k + 77) % 256 - 128 for k in range(9)]
        for t in range(18):
            weights.w3[t] = [(t * 8 + j + 151) % 256 - 128 for j in range(8)]
        weights.bias = [-5 + 1000 * n for n in range(34)]
        weights.multiplier = [n + 100 for n in range(34)]
        weights.shift = [n % 32 for n in range(34)]
        return weights

    # Fails when lane L is taken as group L mod 4 and lane L div 4
    def test_mac_bytes(self):
        weights = self.numbered_set()
        words = model.encode_words(weights)

        def byte(word, lane):
            return model.signed((words[word] >> (8 * lane)) & 0xFF, 8)
        self.assertEqual(byte(0, 0), weights.w1[0][0][0])
        self.assertEqual(byte(3, 13), weights.w1[5][1][3])
        self.assertEqual(byte(10, 26), weights.w2[2][7])
        self.assertEqual(byte(11, 4), weights.w2[4][8])
        self.assertEqual(byte(11, 20), weights.w3[1][4])
        self.assertEqual(byte(14, 15), weights.w3[12][7])
        self.assertEqual(byte(15, 23), weights.w3[17][7])
        self.assertEqual(byte(15, 31), 0)

    # Fails when a weight is placed twice or left out
    def test_every_weight_once(self):
        slots = [model.mac_slot(c, lane) for c in range(16) for lane in range(32)]
        used = [slot for slot in slots if slot is not None]
        self.assertEqual(len(used), 504)
        self.assertEqual(len(set(used)), 504)

    # Fails when parameter entries are packed from the top of the word
    def test_parameter_entry(self):
        weights = self.numbered_set()
        beats = model.words_to_beats(model.encode_words(weights))
        entry = beats[4 * 20 + 1]
        self.assertEqual(entry & 0xFFFFF, (weights.bias[17]) & 0xFFFFF)
        self.assertEqual((entry >> 32) & 0xFF, weights.multiplier[17])
        self.assertEqual((entry >> 40) & 0x1F, weights.shift[17])
        self.assertEqual(beats[64] & 0xFFFFF, 0xFFFFB)

    # Fails when the ignored bits or the spare words reach the decoded set
    def test_ignored_bits(self):
        weights = self.numbered_set()
        words = model.encode_words(weights, [(1 << 256) - 1] * 39, [(1 << 64) - 1] * 34)
        self.assertEqual(vars(model.decode_words(words)), vars(weights))


class FrameRules(unittest.TestCase):

    def weight_beats(self, block, words, count=model.BEATS, last=None):
        beats = model.words_to_beats(words)
        last = count - 1 if last is None else last
        for n in range(count):
            block.weight_beat(beats[n % model.BEATS], n == last)

    def numbered_words(self, seed):
        weights = flat_weights()
        for t in range(18):
            weights.bias[16 + t] = seed + t
        return model.encode_words(weights)

    def ready_block(self):
        block = model.Block()
        for address, value in ((0x08, 2), (0x09, 2), (0x01, 3)):
            block.write(address, value)
        for n in range(64):
            block.write(0x40 + n, 128)
            block.write(0x80 + n, 128)
        return block

    def send_frame(self, block, value=1000, width=2, height=2):
        for n in range(width * height):
            block.raw_quad(model.pack_quad((value,) * 4), n % width == width - 1, n == 0)

    # Fails when a quad without raw_tuser starts a frame while idle
    def test_discard_while_idle(self):
        block = self.ready_block()
        block.raw_quad(0, 0, 0)
        self.assertEqual(block.irq_status, model.RAW_DISCARD)
        self.assertIsNone(block.frame)

    # Fails when the first beat of a set leaves the pending flag set
    def test_pending_flag(self):
        block = self.ready_block()
        self.weight_beats(block, self.numbered_words(0))
        self.assertEqual(block.read(0x02), (0b01000, 0))
        self.weight_beats(block, self.numbered_words(0), count=1, last=-1)
        self.assertEqual(block.read(0x02), (0b10000, 0))

    # Fails when a set of the wrong length is marked complete
    def test_length_errors(self):
        block = self.ready_block()
        self.weight_beats(block, self.numbered_words(0), count=100)
        self.weight_beats(block, self.numbered_words(0), count=257)
        self.assertEqual(block.irq_status, model.SET_LENGTH_ERROR)
        self.assertEqual(block.read(0x02), (0, 0))
        with self.assertRaises(model.ModelError):
            self.send_frame(block)

    # Fails when a newer set does not replace a pending one
    def test_newest_set_runs(self):
        block = self.ready_block()
        self.weight_beats(block, self.numbered_words(10))
        self.weight_beats(block, self.numbered_words(20))
        self.send_frame(block)
        self.assertEqual(block.frames[0].weights.bias[16], 20)
        self.assertEqual(block.read(0x02), (0b00110, 0))

    # Fails when frame registers apply at the write rather than at COMMIT
    def test_commit_at_frame_start(self):
        block = self.ready_block()
        self.weight_beats(block, self.numbered_words(0))
        self.send_frame(block, value=1100)
        block.write(0x0A, 100)
        self.assertEqual(block.read(0x01), (0b01, 0))
        self.send_frame(block, value=1100)
        block.write(0x01, 0b11)
        self.assertEqual(block.read(0x01), (0b11, 0))
        self.send_frame(block, value=1100)
        self.assertEqual(block.read(0x01), (0b01, 0))
        self.assertEqual([f.settings.black_level for f in block.frames], [0, 0, 100])

    # Fails when misplaced raw_tlast changes the number of quads in a frame
    def test_framing_counts_by_position(self):
        block = self.ready_block()
        self.weight_beats(block, self.numbered_words(0))
        for n in range(4):
            block.raw_quad(0, 0, int(n == 0))
        self.assertEqual(len(block.frames), 1)
        self.assertEqual(len(block.output), 4)
        self.assertTrue(block.irq_status & model.RAW_FRAMING_ERROR)

    # Fails when the core reset keeps a bank marked complete
    def test_reset_clears_banks(self):
        block = self.ready_block()
        for seed in (0, 20):
            self.weight_beats(block, self.numbered_words(seed))
            self.send_frame(block)
        self.assertEqual(block.read(0x02), (0b00100, 0))
        block.reset_core()
        self.assertEqual(block.read(0x02), (0, 0))
        self.assertEqual(block.read(0x08), (256, 0))

    # Fails when reg_irq ignores IRQ_ENABLE
    def test_interrupt_level(self):
        block = model.Block()
        block.raw_quad(0, 0, 0)
        self.assertFalse(block.irq())
        block.write(0x04, model.RAW_DISCARD)
        self.assertTrue(block.irq())
        block.write(0x03, model.RAW_DISCARD)
        self.assertFalse(block.irq())

    # Fails when an out-of-range write is stored
    def test_refused_accesses(self):
        block = model.Block()
        self.assertEqual(block.write(0x08, 257), 1)
        self.assertEqual(block.write(0x0B, 3), 1)
        self.assertEqual(block.write(0x00, 0), 1)
        self.assertEqual(block.read(0x06), (0, 1))
        self.assertEqual(block.read(0x08), (256, 0))
        self.assertEqual(block.read(0x0B), (0, 0))

    # Fails when the black level is left in the pixels
    def test_flat_frame(self):
        block = self.ready_block()
        block.write(0x0A, 100)
        block.write(0x0C, 32)
        block.write(0x01, 3)

        # Fixed taps from the biases alone, 1.25 on the centre and a corner
        weights = flat_weights()
        for first in (16, 25):
            weights.bias[first + 4] = 64
            weights.bias[first + 0] = 16
        self.weight_beats(block, model.encode_words(weights))
        self.send_frame(block, value=1100)
        self.assertEqual(block.output[0][2], model.pack_hdr((2000, 2500, 2500, 2500)))


class Vectors(unittest.TestCase):

    # Fails when the model or the generator changed without make cases
    def test_vectors_current(self):
        committed = os.path.join(ROOT, "tests", "cases")
        with tempfile.TemporaryDirectory() as fresh:
            with contextlib.redirect_stdout(io.StringIO()):
                make_cases.main([fresh])
            names = sorted(build.__name__ for build in make_cases.CASES)
            self.assertEqual(sorted(n for n in os.listdir(committed) if n != "README.rst"), names)
            for name in names:
                comparison = filecmp.dircmp(os.path.join(fresh, name), os.path.join(committed, name))
                self.assertEqual(comparison.left_only + comparison.right_only, [], name)
                files = sorted(comparison.common_files)
                self.assertEqual(len(files), 5, name)
                match, mismatch, errors = filecmp.cmpfiles(comparison.left, comparison.right, files, shallow=False)
                self.assertEqual(mismatch + errors, [], name)


if __name__ == "__main__":
    result = unittest.main(verbosity=2, exit=False).result
    sys.exit(0 if result.wasSuccessful() else 1)
