#!/usr/bin/env python3
# Ajloun-HDR test vectors

import copy
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ajloun_hdr as model

HEADER = "// made by model/make_cases.py, rebuild with make cases"

# Sizes of the testbench's arrays
MAX_FRAMES = 20
MAX_SETS = 20
MAX_QUADS = 4096
FRAME_WORDS = 16

CONTROL = 0x01
FRAME_WIDTH = 0x08
GAIN_LONG = 0x0C
TABLE_A = 0x40
TABLE_B = 0x80

# Long, medium and short exposure times relative to the long one, and the
# gains that bring them back to the long scale (four fraction bits)
EXPOSURE_SCALE = (1.0, 1 / 4, 1 / 16)
GAINS = (16, 64, 256)

# Tap targets per window position (k = 0..8), each summing to 64
KERNEL_A = (2, 6, 2, 6, 32, 6, 2, 6, 2)
KERNEL_B = (1, 7, 1, 7, 32, 7, 1, 7, 1)

# Requantized ranges that the shifts case aims for
SHIFT_FEATURES = (20, 200)
SHIFT_CENTRE = (40, 120)
SHIFT_OUTER = (-90, 90)


# Scenes and frames

def smooth_scene(width, height, rng, peak):
    """Radiance per pixel on the long exposure's scale, above 4095 where it saturates."""
    fx = rng.uniform(0.5, 2.0) * 2 * math.pi / (2 * width)
    fy = rng.uniform(0.5, 2.0) * 2 * math.pi / (2 * height)
    ax, ay = rng.uniform(0, 2 * math.pi), rng.uniform(0, 2 * math.pi)
    bx, by = rng.uniform(0, 2 * width), rng.uniform(0, 2 * height)
    radius = max(width, height) * rng.uniform(0.3, 0.6)

    def radiance(px, py):
        wave = 0.5 + 0.3 * math.sin(fx * px + ax) * math.cos(fy * py + ay)
        blob = 0.6 * math.exp(-((px - bx) ** 2 + (py - by) ** 2) / (2 * radius ** 2))
        return peak * (wave + blob)
    return radiance


def paint_edges(frame, levels):
    """Give every edge and every corner of the stripe its own raw value."""
    height, width = len(frame), len(frame[0])
    for y in range(height):
        for x in range(width):
            vertical = "top" if y == 0 else "bottom" if y == height - 1 else ""
            horizontal = "left" if x == 0 else "right" if x == width - 1 else ""
            side = (vertical + " " + horizontal).strip()
            if side:
                frame[y][x] = (levels[side],) * 4
    return frame


def expose(radiance, width, height, phase, rng, black_level=0, noise=6.0):
    frame = []
    for y in range(height):
        row = []
        for x in range(width):
            pixels = []
            for i in range(4):
                px, py = 2 * x + i % 2, 2 * y + i // 2
                exposure = model.pixel_exposure(px, py, phase)
                value = black_level + radiance(px, py) * EXPOSURE_SCALE[exposure] + rng.gauss(0, noise)
                pixels.append(model.clamp(round(value), 0, model.PIXEL_MAX))
            row.append(tuple(pixels))
        frame.append(row)
    return frame


def flat_frame(width, height, value):
    return [[(value,) * 4 for _ in range(width)] for _ in range(height)]


# Weight sets

def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def fit_scale(scale):
    """Multiplier and shift whose ratio M / 2^S is closest to scale."""
    for shift in range(31, -1, -1):
        multiplier = round(scale * (1 << shift))
        if multiplier <= 255:
            return max(multiplier, 1), shift
    return 255, 0


def bias_field(value):
    return model.clamp(round(value), -(1 << 19), (1 << 19) - 1)


def random_weight(rng, spread):
    return model.clamp(round(rng.gauss(0, spread)), -128, 127)


def calibrate_features(weights, accumulators, first, count):
    # Map the 5th to 95th percentile of each channel onto 0..255
    for n in range(count):
        values = [quad[n] for row in accumulators for quad in row]
        low, high = percentile(values, 0.05), percentile(values, 0.95)
        multiplier, shift = fit_scale(255 / max(high - low, 1))
        weights.bias[first + n] = bias_field(-low)
        weights.multiplier[first + n] = multiplier
        weights.shift[first + n] = shift


def calibrate_taps(weights, accumulators, spread):
    # Centre each tap on its kernel target with a data-driven swing of about spread
    targets = KERNEL_A + KERNEL_B
    for t in range(model.TAPS):
        values = [quad[t] for row in accumulators for quad in row]
        mean = sum(values) / len(values)
        deviation = max(math.sqrt(sum((v - mean) ** 2 for v in values) / len(values)), 1.0)
        multiplier, shift = fit_scale(spread / deviation)
        scale = multiplier / (1 << shift)
        weights.bias[16 + t] = bias_field(targets[t] / scale - mean)
        weights.multiplier[16 + t] = multiplier
        weights.shift[16 + t] = shift


def trained_weights(rng, calibration_v):
    """Random INT8 weights whose requantization is fitted to a calibration frame."""
    weights = model.WeightSet()
    for o in range(model.FEATURES):
        for c in range(model.CHANNELS):
            weights.w1[o][c] = [random_weight(rng, 40) for _ in range(9)]
        weights.w2[o] = [random_weight(rng, 40) for _ in range(9)]
    for t in range(model.TAPS):
        weights.w3[t] = [random_weight(rng, 30) for _ in range(model.FEATURES)]

    act = model.activations(calibration_v)
    calibrate_features(weights, model.layer1_accumulators(act, weights), 0, 8)
    features = model.layer1(act, weights)
    calibrate_features(weights, model.layer2_accumulators(features, weights), 8, 8)
    features = model.layer2(features, weights)
    calibrate_taps(weights, model.layer3_accumulators(features, weights), 3.0)
    return weights


def raw_weights(rng):
    """Unfitted weights and parameters, so that every clamp is reached."""
    weights = model.WeightSet()
    for o in range(model.FEATURES):
        for c in range(model.CHANNELS):
            weights.w1[o][c] = [rng.randint(-128, 127) for _ in range(9)]
        weights.w2[o] = [rng.randint(-128, 127) for _ in range(9)]
    for t in range(model.TAPS):
        weights.w3[t] = [rng.randint(-128, 127) for _ in range(model.FEATURES)]
    for n in range(34):
        weights.bias[n] = rng.randint(-(1 << 19), (1 << 19) - 1)
        weights.multiplier[n] = rng.randint(0, 255)
        weights.shift[n] = rng.randint(8, 24)
    return weights


def weight_words(weights, rng, junk=False):
    spare = [rng.getrandbits(256) for _ in range(model.WORDS - 25)]
    ignored = [rng.getrandbits(64) for _ in range(34)] if junk else None
    return model.encode_words(weights, spare, ignored)


def calibration_frame(rng):
    radiance = smooth_scene(32, 8, rng, 9000)
    return model.subtract_black(expose(radiance, 32, 8, 0, rng, black_level=64), 64)


def describe(weights, v_frame):
    """One line on how the network behaves on a frame."""
    act = model.activations(v_frame)
    features = model.layer1(act, weights)
    flat = [value for row in features for quad in row for value in quad]
    clipped = sum(value in (0, 255) for value in flat) / len(flat)
    taps = model.layer3(model.layer2(features, weights), weights)
    sums = [sum(quad[:9]) for row in taps for quad in row] + [sum(quad[9:]) for row in taps for quad in row]
    return "layer 1 at a limit %.0f%%, kernel sums %d..%d" % (100 * clipped, min(sums), max(sums))


# Requantizer checks

def unclamped(accumulators, parameters):
    return [[[model.rshift(value * parameters[n][1], parameters[n][2]) for n, value in enumerate(quad)]
             for quad in row] for row in accumulators]


def network_values(v_frame, weights):
    """Requantized values of the three layers after rounding and before the clamp."""
    act = model.activations(v_frame)
    first = unclamped(model.layer1_accumulators(act, weights), weights.layer_parameters(0, 8))
    features = model.layer1(act, weights)
    second = unclamped(model.layer2_accumulators(features, weights), weights.layer_parameters(8, 8))
    features = model.layer2(features, weights)
    third = unclamped(model.layer3_accumulators(features, weights), weights.layer_parameters(16, 18))
    return first, second, third


def entry_values(values, n):
    return [quad[n] for row in values for quad in row]


def wrapped_taps(v_frame, weights, tap):
    """Taps of a block whose negative clamp of one tap wraps instead of saturating."""
    taps = model.network(v_frame, weights)
    for y, row in enumerate(network_values(v_frame, weights)[2]):
        for x, quad in enumerate(row):
            if -255 <= quad[tap] <= -129:
                taps[y][x][tap] = quad[tap] + 256
    return taps


def merged(v_frame, taps, settings):
    estimates = model.kernel_apply(v_frame, taps, settings.phase)
    return [[model.merge_quad(v_frame[y][x], estimates[y][x], model.quad_exposures(x, y, settings.phase),
                              settings.gains, settings.table_a, settings.table_b)
             for x in range(len(v_frame[0]))]
            for y in range(len(v_frame))]


def unclamped_fraction(v_frame, taps, settings):
    estimates = model.kernel_apply(v_frame, taps, settings.phase)
    estimates = [value for row in estimates for quad in row for value in quad]
    return sum(0 < value < model.PIXEL_MAX for value in estimates) / len(estimates)


# Merge tables

def ramp_table(start, stop, over=()):
    table = []
    for index in range(64):
        if index < start:
            table.append(128)
        elif index >= stop:
            table.append(0)
        else:
            table.append(round(128 * (stop - index) / (stop - start)))
    for index, value in enumerate(over):
        table[index] = value
    return table


# Case recording

class Case:

    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.sets = []
        self.words = []
        self.frames = []

    def add_set(self, weights, junk=False):
        self.sets.append(weights)
        self.words.append(weight_words(weights, self.rng, junk))
        return len(self.sets) - 1

    def add_frame(self, raw_frame, settings, set_index):
        self.frames.append((raw_frame, settings, set_index))

    def run(self):
        """Feed the frames to the block model as a host would and return its output."""
        block = model.Block()
        loaded = None
        for raw_frame, settings, set_index in self.frames:
            if set_index != loaded:
                beats = model.words_to_beats(self.words[set_index])
                for n, data in enumerate(beats):
                    block.weight_beat(data, n == model.BEATS - 1)
                loaded = set_index
            values = (settings.width, settings.height, settings.black_level, settings.phase) + settings.gains
            for n, value in enumerate(values):
                block.write(FRAME_WIDTH + n, value)
            for base, table in ((TABLE_A, settings.table_a), (TABLE_B, settings.table_b)):
                for index, value in enumerate(table):
                    block.write(base + index, value)
            block.write(CONTROL, 0b11)
            width = settings.width
            for y, row in enumerate(raw_frame):
                for x, quad in enumerate(row):
                    block.raw_quad(model.pack_quad(quad), x == width - 1, x == 0 and y == 0)

        used = [vars(frame.weights) for frame in block.frames]
        declared = [vars(self.sets[set_index]) for _, _, set_index in self.frames]
        if used != declared:
            raise model.ModelError("%s: a frame ran on another weight set" % self.name)
        return [data for _, _, data in block.output]

    def save(self, root):
        quads = sum(settings.width * settings.height for _, settings, _ in self.frames)
        if len(self.frames) > MAX_FRAMES or len(self.sets) > MAX_SETS or quads > MAX_QUADS:
            raise model.ModelError("%s: too large for the testbench" % self.name)

        index = [len(self.frames), len(self.sets), 0, 0]
        raw, tables, first = [], [], 0
        for raw_frame, settings, set_index in self.frames:
            fields = [settings.width, settings.height, settings.black_level, settings.phase]
            fields += list(settings.gains) + [set_index, first]
            index += fields + [0] * (FRAME_WORDS - len(fields))
            raw += [model.pack_quad(quad) for row in raw_frame for quad in row]
            tables += settings.table_a + settings.table_b
            first += settings.width * settings.height
        beats = [beat for words in self.words for beat in model.words_to_beats(words)]

        directory = os.path.join(root, self.name)
        os.makedirs(directory, exist_ok=True)
        write_hex(os.path.join(directory, "index.hex"), index, 32)
        write_hex(os.path.join(directory, "weights.hex"), beats, 64)
        write_hex(os.path.join(directory, "tables.hex"), tables, 8)
        write_hex(os.path.join(directory, "raw.hex"), raw, 48)
        write_hex(os.path.join(directory, "hdr.hex"), self.run(), 80)
        print("%-13s %d frames, %d sets, %5d quads" % (self.name, len(self.frames), len(self.sets), quads))


def write_hex(path, words, bits):
    digits = (bits + 3) // 4
    with open(path, "w") as handle:
        handle.write(HEADER + "\n")
        for word in words:
            handle.write("%0*x\n" % (digits, word))


# Cases

def standard_tables():
    return ramp_table(40, 56, over=(255, 200, 160, 129)), ramp_table(44, 60)


def scene_frame(case, width, height, phase, black_level, peak=12000, noise=6.0):
    radiance = smooth_scene(width, height, case.rng, peak)
    return expose(radiance, width, height, phase, case.rng, black_level, noise)


def trained_set(case, junk=False):
    return case.add_set(trained_weights(case.rng, calibration_frame(case.rng)), junk)


def settings(width, height, black_level=0, phase=0, gains=GAINS, tables=None):
    table_a, table_b = tables or standard_tables()
    return model.FrameSettings(width, height, black_level, phase, gains, table_a, table_b)


def workload():
    case = Case("workload", 101)
    first = trained_set(case)
    frame = scene_frame(case, 256, 4, 0, 64, peak=14000)
    case.add_frame(frame, settings(256, 4, 64, 0), first)
    print("workload      " + describe(case.sets[first], model.subtract_black(frame, 64)))
    return case


def back_to_back():
    case = Case("back_to_back", 102)
    first = trained_set(case)

    # The second set carries random data in every ignored parameter bit
    second = trained_set(case, junk=True)
    case.add_frame(scene_frame(case, 32, 16, 1, 32), settings(32, 16, 32, 1), first)
    tables = ramp_table(32, 60), ramp_table(36, 50, over=(250,))
    case.add_frame(scene_frame(case, 20, 6, 2, 90),
                   settings(20, 6, 90, 2, gains=(18, 60, 230), tables=tables), second)
    return case


def three_frames():
    case = Case("three_frames", 103)
    first = trained_set(case)
    second = trained_set(case)
    for set_index in (first, second, second):
        case.add_frame(scene_frame(case, 8, 4, 2, 16), settings(8, 4, 16, 2), set_index)
    return case


def narrow():
    case = Case("narrow", 104)
    first = trained_set(case)
    case.add_frame(scene_frame(case, 2, 8, 1, 40), settings(2, 8, 40, 1), first)
    return case


def two_rows():
    case = Case("two_rows", 105)
    first = trained_set(case)
    case.add_frame(scene_frame(case, 16, 2, 0, 40), settings(16, 2, 40, 0), first)
    return case


def edge_colors():
    case = Case("edge_colors", 106)
    first = trained_set(case)
    levels = {"top": 4095, "bottom": 0, "left": 1000, "right": 2600,
              "top left": 3300, "top right": 700, "bottom left": 1800, "bottom right": 2200}
    frame = paint_edges(scene_frame(case, 8, 6, 1, 16), levels)
    case.add_frame(frame, settings(8, 6, 16, 1), first)
    return case


def phases():
    case = Case("phases", 107)
    first = trained_set(case)

    # Keep the scene dark so that noise takes some pixels below the black level
    radiance = smooth_scene(6, 4, case.rng, 800)
    for phase in range(3):
        frame = expose(radiance, 6, 4, phase, case.rng, black_level=120, noise=30.0)
        case.add_frame(frame, settings(6, 4, 120, phase), first)
    return case


def small():
    case = Case("small", 108)
    first = trained_set(case)
    second = trained_set(case)
    frame = scene_frame(case, 4, 3, 0, 24)
    for set_index in (first, second):
        case.add_frame(frame, settings(4, 3, 24, 0), set_index)
    return case


def levels():
    case = Case("levels", 109)
    first = trained_set(case)
    case.add_frame(scene_frame(case, 8, 4, 0, 240, peak=200, noise=20.0), settings(8, 4, 240, 0), first)
    case.add_frame(flat_frame(8, 4, 0), settings(8, 4, 240, 0), first)
    case.add_frame(flat_frame(8, 4, model.PIXEL_MAX), settings(8, 4, 0, 1), first)
    case.add_frame(scene_frame(case, 8, 4, 1, 0, peak=60000), settings(8, 4, 0, 1), first)
    return case


def noise():
    case = Case("noise", 110)
    rng = case.rng
    weights = raw_weights(rng)

    # Give kernel A taps that often land on negative halves
    for t in range(9):
        weights.w3[t] = [0] * model.FEATURES
        weights.w3[t][rng.randrange(model.FEATURES)] = rng.choice((-1, 1))
        weights.bias[16 + t] = rng.randint(-100, 100)
        weights.multiplier[16 + t] = 1
        weights.shift[16 + t] = 1
    first = case.add_set(weights, junk=True)
    tables = [rng.randint(0, 255) for _ in range(64)], [rng.randint(0, 255) for _ in range(64)]
    gains = (rng.randint(0, 4095), 4095, 0)
    frame = [[tuple(rng.randint(0, model.PIXEL_MAX) for _ in range(4)) for _ in range(24)] for _ in range(5)]
    case.add_frame(frame, settings(24, 5, rng.randint(0, 300), 2, gains, tables), first)
    print("noise         " + describe(case.sets[first], frame))
    return case


def gains():
    case = Case("gains", 111)
    rng = case.rng
    first = trained_set(case)

    # Bright scene with large long and short gains
    bright = (rng.randint(2048, 4095), rng.randint(0, 4095), rng.randint(2048, 4095))
    case.add_frame(scene_frame(case, 8, 4, 0, 0, peak=30000), settings(8, 4, 0, 0, bright), first)

    # Random pixels with gains over the whole range, the top bit set in some
    for frame_gains in ((rng.randint(2048, 4095), rng.randint(2048, 4095), rng.randint(2048, 4095)),
                        tuple(rng.randint(0, 4095) for _ in range(3)),
                        (4095, 4095, 4095)):
        frame = [[tuple(rng.randint(0, model.PIXEL_MAX) for _ in range(4)) for _ in range(8)] for _ in range(4)]
        tables = [rng.randint(0, 160) for _ in range(64)], [rng.randint(0, 160) for _ in range(64)]
        case.add_frame(frame, settings(8, 4, 0, rng.randint(0, 2), frame_gains, tables), first)
    return case


def odd():
    case = Case("odd", 112)
    first = trained_set(case)
    second = trained_set(case)

    # Keep the tables, and the set of the first two frames, so that each frame can be queued behind the last
    case.add_frame(scene_frame(case, 5, 3, 0, 48), settings(5, 3, 48, 0), first)
    case.add_frame(scene_frame(case, 7, 5, 2, 20), settings(7, 5, 20, 2, gains=(20, 70, 240)), first)
    case.add_frame(scene_frame(case, 3, 3, 1, 100), settings(3, 3, 100, 1, gains=(16, 60, 250)), second)
    return case


def clamp_set(base, tap):
    """Taps fixed by their biases, with one tap driven to -150..-214 before the clamp."""
    weights = copy.deepcopy(base)
    first = tap - tap % 9
    centre = first + 4
    targets = list(KERNEL_A + KERNEL_B)

    # Keep the kernel near unity gain with the tap at -128
    for t in range(first, first + 9):
        targets[t] = 127 if t == centre else 24 if tap == centre else 10
    for t in range(model.TAPS):
        weights.w3[t] = [0] * model.FEATURES
        weights.bias[16 + t] = targets[t]
        weights.multiplier[16 + t] = 1
        weights.shift[16 + t] = 0

    # Keep the tap above -256, because larger magnitudes take the overflow flag and not the sign path
    weights.w3[tap][tap % model.FEATURES] = -1
    weights.bias[16 + tap] = -600
    weights.shift[16 + tap] = 2
    return weights


def check_clamp(raw_frame, settings, weights, tap):
    v_frame = model.subtract_black(raw_frame, settings.black_level)
    values = network_values(v_frame, weights)[2]
    wrapped = [sum(-255 <= value <= -129 for value in entry_values(values, t)) for t in range(model.TAPS)]
    if not wrapped[tap]:
        raise model.ModelError("clamp: tap %d never falls in -255..-129" % tap)
    if sum(wrapped) != wrapped[tap]:
        raise model.ModelError("clamp: a tap other than %d falls in -255..-129" % tap)

    # Compare with a block whose clamp wraps the tap
    correct = merged(v_frame, model.network(v_frame, weights), settings)
    faulty = merged(v_frame, wrapped_taps(v_frame, weights, tap), settings)
    changed = sum(a != b for row, other in zip(correct, faulty) for quad, wrong in zip(row, other)
                  for a, b in zip(quad, wrong))
    if not changed:
        raise model.ModelError("clamp: a wrapped tap %d leaves the output unchanged" % tap)
    print("clamp         tap %2d below -128 in %d of %d quads, %d of %d pixels change if it wraps"
          % (tap, wrapped[tap], len(entry_values(values, tap)), changed, 4 * settings.width * settings.height))


def clamp():
    case = Case("clamp", 113)
    base = trained_weights(case.rng, calibration_frame(case.rng))
    tables = [64] * 64, [64] * 64
    for tap in range(model.TAPS):
        weights = clamp_set(base, tap)
        set_index = case.add_set(weights)

        # Cut the frame from a wider scene to keep neighbouring quads alike
        radiance = smooth_scene(32, 24, case.rng, 2400)
        frame = expose(radiance, 4, 3, tap % 3, case.rng, black_level=32)
        frame_settings = settings(4, 3, 32, tap % 3, tables=tables)
        check_clamp(frame, frame_settings, weights, tap)
        case.add_frame(frame, frame_settings, set_index)
    return case


def shift_weights(rng):
    """Small weights with narrow accumulator ranges, so that a shift of 1 does not saturate."""
    weights = model.WeightSet()
    for o in range(model.FEATURES):
        weights.w1[o][o % model.CHANNELS][4] = 1
        for _ in range(2):
            weights.w1[o][rng.randrange(model.CHANNELS)][rng.randrange(9)] = rng.choice((-1, 1))
    for j in range(model.FEATURES):
        weights.w2[j][4] = 1
        weights.w2[j][rng.choice((0, 1, 2, 3, 5, 6, 7, 8))] = rng.choice((-1, 1))

    # Pair the outer taps on one feature with opposite signs to hold the kernel sums near the centre tap
    for first in (0, 9):
        weights.w3[first + 4][rng.randrange(model.FEATURES)] = 1
        for k in range(4):
            j = rng.randrange(model.FEATURES)
            weights.w3[first + k][j] = 1
            weights.w3[first + 8 - k][j] = -1
    return weights


def fit_entry(weights, n, values, shift, low, high):
    """Spread one entry's accumulators over low..high at a fixed shift."""
    least, most = min(values), max(values)
    multiplier = model.clamp((high - low) * (1 << shift) // max(most - least, 1), 1, 255)

    # Use an odd multiplier, because M = 2^(S+1) m would give only even values
    multiplier -= 1 - multiplier % 2
    weights.bias[n] = bias_field((low + high) * (1 << shift) / (2 * multiplier) - (least + most) / 2)
    weights.multiplier[n] = multiplier
    weights.shift[n] = shift


def fit_shifts(base, v_frame, rotation):
    weights = copy.deepcopy(base)
    shifts = [1 + (n + rotation) % 5 for n in range(34)]

    # Fit each layer on the output of the one before
    act = model.activations(v_frame)
    accumulators = model.layer1_accumulators(act, weights)
    for n in range(8):
        fit_entry(weights, n, entry_values(accumulators, n), shifts[n], *SHIFT_FEATURES)

    features = model.layer1(act, weights)
    accumulators = model.layer2_accumulators(features, weights)
    for n in range(8):
        fit_entry(weights, 8 + n, entry_values(accumulators, n), shifts[8 + n], *SHIFT_FEATURES)

    features = model.layer2(features, weights)
    accumulators = model.layer3_accumulators(features, weights)
    for t in range(model.TAPS):
        low, high = SHIFT_CENTRE if t % 9 == 4 else SHIFT_OUTER
        fit_entry(weights, 16 + t, entry_values(accumulators, t), shifts[16 + t], low, high)
    return weights


def check_shifts(v_frame, settings, weights, frame):
    limits = ((0, 255), (0, 255), (-128, 127))
    distinct = []
    for layer, values in enumerate(network_values(v_frame, weights)):
        low, high = limits[layer]
        counts = []
        for n in range(len(values[0][0])):
            entry = entry_values(values, n)
            if min(entry) < low or max(entry) > high:
                raise model.ModelError("shifts: frame %d, layer %d entry %d saturates" % (frame, layer + 1, n))
            if len(set(entry)) < 4 or len({value % 2 for value in entry}) < 2:
                raise model.ModelError("shifts: frame %d, layer %d entry %d barely varies" % (frame, layer + 1, n))
            counts.append(len(set(entry)))
        distinct.append("%d..%d" % (min(counts), max(counts)))
    inside = unclamped_fraction(v_frame, model.network(v_frame, weights), settings)
    print("shifts        frame %d: %s, %s and %s distinct values per entry by layer, %.0f%% of estimates "
          "clear of 0 and 4095" % ((frame,) + tuple(distinct) + (100 * inside,)))


def shifts():
    case = Case("shifts", 114)
    rng = case.rng
    base = shift_weights(rng)
    for rotation in range(5):
        black_level = rng.randint(0, 64)
        frame = scene_frame(case, 8, 4, rotation % 3, black_level, peak=900, noise=4.0)
        tables = [rng.randint(24, 104) for _ in range(64)], [rng.randint(24, 104) for _ in range(64)]
        frame_settings = settings(8, 4, black_level, rotation % 3, tables=tables)
        v_frame = model.subtract_black(frame, black_level)
        weights = fit_shifts(base, v_frame, rotation)
        check_shifts(v_frame, frame_settings, weights, rotation)
        case.add_frame(frame, frame_settings, case.add_set(weights))
    return case


def commit():
    case = Case("commit", 115)
    first = trained_set(case)
    frame = scene_frame(case, 3, 2, 1, 32)
    for frame_gains in (GAINS, (40, 28, 200)):
        case.add_frame(frame, settings(3, 2, 32, 1, gains=frame_gains), first)

    # Make every quad tell the two gain settings apart
    outputs = case.run()
    if any(outputs[q] == outputs[q + 6] for q in range(6)):
        raise model.ModelError("commit: a quad is the same under both gain settings")
    return case


CASES = (workload, back_to_back, three_frames, narrow, two_rows, edge_colors, phases, small, levels, noise,
         gains, odd, clamp, shifts, commit)


def main(arguments):
    root = arguments[0] if arguments else os.path.join(os.path.dirname(__file__), "..", "tests", "cases")
    for build in CASES:
        build().save(root)


if __name__ == "__main__":
    main(sys.argv[1:])
