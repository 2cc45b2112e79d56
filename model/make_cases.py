#!/usr/bin/env python3
# Ajloun-HDR test vectors

import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ajloun_hdr as model

HEADER = "// made by model/make_cases.py, rebuild with make cases"

WRITE, READ, WEIGHTS, RAW, DRAIN, RESET_CORE, RESET_CFG = range(1, 8)
LIMITS = {"ops": 512, "weights": 4096, "raw": 4096, "hdr": 4096}
WIDTHS = {"ops": 64, "weights": 65, "raw": 50, "hdr": 82}

CONTROL = 0x01
STATUS = 0x02
IRQ_STATUS = 0x03
IRQ_ENABLE = 0x04
FRAME_COUNT = 0x05
FRAME_WIDTH = 0x08
FRAME_HEIGHT = 0x09
BLACK_LEVEL = 0x0A
ZIGZAG_PHASE = 0x0B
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


def edge_scene(width, height, rng, peak):
    """Smooth inside, with its own level on every edge and corner of the stripe."""
    inside = smooth_scene(width, height, rng, peak)
    levels = {side: rng.uniform(0.05, 1.2) * peak
              for side in ("top", "bottom", "left", "right",
                           "top left", "top right", "bottom left", "bottom right")}

    def radiance(px, py):
        x, y = px // 2, py // 2
        vertical = "top" if y == 0 else "bottom" if y == height - 1 else ""
        horizontal = "left" if x == 0 else "right" if x == width - 1 else ""
        side = (vertical + " " + horizontal).strip()
        return levels[side] if side else inside(px, py)
    return radiance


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


def frame_quads(frame):
    width = len(frame[0])
    return [(model.pack_quad(quad), int(x == width - 1), int(x == 0 and y == 0))
            for y, row in enumerate(frame) for x, quad in enumerate(row)]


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


# Merge tables

def ramp_table(start, stop, rng, over=()):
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
        self.block = model.Block()
        self.ops = []
        self.beats = []
        self.quads = []

    def op(self, code, flags=0, a=0, b=0):
        self.ops.append(code << 60 | flags << 56 | a << 32 | b)

    def write(self, address, data, error=0):
        err = self.block.write(address, data)
        if err != error:
            raise model.ModelError("%s: write 0x%02x gave err %d" % (self.name, address, err))
        self.op(WRITE, err, address, data)

    def read(self, address, expected=None):
        data, err = self.block.read(address)
        if expected is not None and data != expected:
            raise model.ModelError("%s: read 0x%02x gave 0x%x, not 0x%x" % (self.name, address, data, expected))
        self.op(READ, err, address, data)
        return data

    def send_beats(self, beats, background=False):
        self.op(WEIGHTS, int(background), len(self.beats), len(beats))
        for data, last in beats:
            self.beats.append(data | last << 64)
            self.block.weight_beat(data, last)

    def load_set(self, words, background=False):
        beats = model.words_to_beats(words)
        self.send_beats([(data, int(n == model.BEATS - 1)) for n, data in enumerate(beats)], background)

    def send_quads(self, quads, unchecked=False):
        self.op(RAW, int(unchecked), len(self.quads), len(quads))
        for data, last, user in quads:
            self.quads.append(data | last << 48 | user << 49)
            self.block.raw_quad(data, last, user)

    def send_frame(self, frame):
        self.send_quads(frame_quads(frame))

    def drain(self):
        self.op(DRAIN)

    def reset_core(self):
        self.op(RESET_CORE)
        self.block.reset_core()

    def reset_cfg(self):
        self.op(RESET_CFG)

    def configure(self, width, height, black_level=0, phase=0, gains=GAINS,
                  table_a=None, table_b=None, commit=True):
        self.write(FRAME_WIDTH, width)
        self.write(FRAME_HEIGHT, height)
        self.write(BLACK_LEVEL, black_level)
        self.write(ZIGZAG_PHASE, phase)
        for n, gain in enumerate(gains):
            self.write(GAIN_LONG + n, gain)
        for base, table in ((TABLE_A, table_a), (TABLE_B, table_b)):
            if table is not None:
                for index, value in enumerate(table):
                    self.write(base + index, value)
        self.write(CONTROL, 1 | int(commit) << 1)

    def save(self, root):
        directory = os.path.join(root, self.name)
        os.makedirs(directory, exist_ok=True)
        hdr = [data | last << 80 | user << 81 for user, last, data in self.block.output]
        contents = {"ops": self.ops, "weights": self.beats, "raw": self.quads, "hdr": hdr}
        for kind, words in contents.items():
            if len(words) > LIMITS[kind]:
                raise model.ModelError("%s: %d %s words, limit %d" % (self.name, len(words), kind, LIMITS[kind]))
            write_hex(os.path.join(directory, kind + ".hex"), words, WIDTHS[kind])
        write_hex(os.path.join(directory, "index.hex"), [len(contents[kind]) for kind in LIMITS], 32)
        print("%-13s %3d ops %5d beats %5d quads %5d hdr beats, %d frames"
              % (self.name, len(self.ops), len(self.beats), len(self.quads), len(hdr), len(self.block.frames)))


def check_sets(case, expected):
    used = [vars(frame.weights) for frame in case.block.frames]
    if used != [vars(weights) for weights in expected]:
        raise model.ModelError("%s: frames ran on the wrong weight sets" % case.name)


def write_hex(path, words, bits):
    digits = (bits + 3) // 4
    with open(path, "w") as handle:
        handle.write(HEADER + "\n")
        for word in words:
            handle.write("%0*x\n" % (digits, word))


# Cases

def standard_tables(rng):
    return ramp_table(40, 56, rng, over=(255, 200, 160, 129)), ramp_table(44, 60, rng)


def workload():
    case = Case("workload", 101)
    rng = case.rng
    weights = trained_weights(rng, calibration_frame(rng))
    case.load_set(weight_words(weights, rng))
    table_a, table_b = standard_tables(rng)
    case.configure(256, 6, black_level=64, phase=0, table_a=table_a, table_b=table_b)
    frame = expose(smooth_scene(256, 6, rng, 14000), 256, 6, 0, rng, black_level=64)
    case.send_frame(frame)
    case.drain()
    case.read(FRAME_COUNT, 1)
    print("workload      " + describe(weights, model.subtract_black(frame, 64)))
    return case


def back_to_back():
    case = Case("back_to_back", 102)
    rng = case.rng
    first = trained_weights(rng, calibration_frame(rng))
    second = trained_weights(rng, calibration_frame(rng))
    table_a, table_b = standard_tables(rng)

    case.load_set(weight_words(first, rng))
    case.configure(16, 5, black_level=32, phase=1, table_a=table_a, table_b=table_b)
    case.send_frame(expose(smooth_scene(16, 5, rng, 12000), 16, 5, 1, rng, black_level=32))

    # Swap in a set whose ignored parameter bits are all random
    case.load_set(weight_words(second, rng, junk=True))
    case.configure(16, 5, black_level=48, phase=1, gains=(16, 60, 230),
                   table_a=ramp_table(32, 60, rng), table_b=ramp_table(36, 50, rng, over=(250,)))
    case.send_frame(expose(smooth_scene(16, 5, rng, 12000), 16, 5, 1, rng, black_level=48))
    case.drain()
    case.read(FRAME_COUNT, 2)
    return case


def second_set():
    case = Case("second_set", 103)
    rng = case.rng
    first = trained_weights(rng, calibration_frame(rng))
    second = trained_weights(rng, calibration_frame(rng))
    table_a, table_b = standard_tables(rng)
    frames = [expose(smooth_scene(12, 4, rng, 12000), 12, 4, 2, rng, black_level=16) for _ in range(3)]

    case.load_set(weight_words(first, rng))
    case.configure(12, 4, black_level=16, phase=2, table_a=table_a, table_b=table_b)

    # Load the second set in the middle of the first frame
    quads = frame_quads(frames[0])
    case.send_quads(quads[:20])
    case.load_set(weight_words(second, rng))
    case.send_quads(quads[20:])
    case.send_frame(frames[1])
    case.send_frame(frames[2])
    case.drain()
    case.read(STATUS, 0b00100)
    case.read(FRAME_COUNT, 3)
    check_sets(case, [first, second, second])
    return case


def edges():
    case = Case("edges", 104)
    rng = case.rng
    weights = trained_weights(rng, calibration_frame(rng))
    table_a, table_b = standard_tables(rng)
    case.load_set(weight_words(weights, rng))
    for n, (width, height) in enumerate(((10, 6), (2, 6), (12, 2), (2, 2))):
        tables = (table_a, table_b) if n == 0 else (None, None)
        case.configure(width, height, black_level=20, phase=n % 3, table_a=tables[0], table_b=tables[1])
        case.send_frame(expose(edge_scene(width, height, rng, 12000), width, height, n % 3, rng, black_level=20))
    case.drain()
    case.read(FRAME_COUNT, 4)
    return case


def phases():
    case = Case("phases", 105)
    rng = case.rng
    weights = trained_weights(rng, calibration_frame(rng))
    table_a, table_b = standard_tables(rng)
    case.load_set(weight_words(weights, rng))
    radiance = smooth_scene(6, 4, rng, 15000)
    for phase in range(3):
        tables = (table_a, table_b) if phase == 0 else (None, None)
        case.configure(6, 4, black_level=0, phase=phase, table_a=tables[0], table_b=tables[1])
        case.send_frame(expose(radiance, 6, 4, phase, rng))
    case.drain()
    case.read(FRAME_COUNT, 3)
    return case


def levels():
    case = Case("levels", 106)
    rng = case.rng
    weights = trained_weights(rng, calibration_frame(rng))
    table_a, table_b = standard_tables(rng)
    case.load_set(weight_words(weights, rng))

    # Dark scene whose noise reaches below the black level
    case.configure(8, 4, black_level=240, phase=0, table_a=table_a, table_b=table_b)
    case.send_frame(expose(smooth_scene(8, 4, rng, 200), 8, 4, 0, rng, black_level=240, noise=20.0))
    case.send_frame(flat_frame(8, 4, 0))

    case.configure(8, 4, black_level=0, phase=1)
    case.send_frame(flat_frame(8, 4, model.PIXEL_MAX))
    case.send_frame(expose(smooth_scene(8, 4, rng, 60000), 8, 4, 1, rng))
    case.drain()
    case.read(FRAME_COUNT, 4)
    return case


def stream_rules():
    case = Case("stream_rules", 107)
    rng = case.rng
    sets = [trained_weights(rng, calibration_frame(rng)) for _ in range(3)]
    table_a, table_b = standard_tables(rng)
    frame = expose(smooth_scene(6, 3, rng, 12000), 6, 3, 0, rng)

    # Discard quads without raw_tuser before any weights
    case.send_quads([(data, last, 0) for data, last, _ in frame_quads(frame)[:5]])
    case.drain()
    case.read(IRQ_STATUS, model.RAW_DISCARD)
    case.write(IRQ_STATUS, model.RAW_DISCARD)
    case.read(IRQ_STATUS, 0)

    # Flag and drop a short and a long set
    beats = model.words_to_beats(weight_words(sets[0], rng))
    case.send_beats([(data, int(n == 99)) for n, data in enumerate(beats[:100])])
    case.send_beats([(beats[n % 256], int(n == 259)) for n in range(260)])
    case.drain()
    case.read(IRQ_STATUS, model.SET_LENGTH_ERROR)
    case.read(STATUS, 0)

    # Start a second set before the first frame, which then waits for it
    case.load_set(weight_words(sets[0], rng))
    case.drain()
    case.read(STATUS, 0b01000)
    case.configure(6, 3, phase=0, table_a=table_a, table_b=table_b)
    case.load_set(weight_words(sets[1], rng), background=True)
    case.send_frame(frame)
    case.drain()
    case.read(IRQ_STATUS, model.FRAME_DONE | model.SET_LOADED | model.SET_LENGTH_ERROR)
    case.write(IRQ_STATUS, 0x1F)

    # Overwrite a pending set before it is swapped in
    case.load_set(weight_words(sets[0], rng))
    case.drain()
    case.read(STATUS, 0b01110)
    case.load_set(weight_words(sets[2], rng))

    # Misplace raw_tlast and raw_tuser, which the block flags and counts by position
    quads = frame_quads(expose(smooth_scene(6, 3, rng, 12000), 6, 3, 0, rng))
    data, last, user = quads[5]
    quads[5] = (data, 0, user)
    data, last, user = quads[8]
    quads[8] = (data, 1, user)
    data, last, user = quads[12]
    quads[12] = (data, last, 1)
    case.send_quads(quads)
    case.drain()
    case.read(IRQ_STATUS, model.FRAME_DONE | model.SET_LOADED | model.RAW_FRAMING_ERROR)
    case.read(STATUS, 0b00100)

    # Discard quads without raw_tuser between frames
    case.write(IRQ_STATUS, 0x1F)
    case.send_quads([(data, last, 0) for data, last, _ in frame_quads(frame)[:3]])
    case.drain()
    case.read(IRQ_STATUS, model.RAW_DISCARD)
    case.read(FRAME_COUNT, 2)
    check_sets(case, [sets[1], sets[2]])
    return case


def registers():
    case = Case("registers", 108)
    rng = case.rng

    # Check reset values
    resets = {0x00: model.VERSION, CONTROL: 0, STATUS: 0, IRQ_STATUS: 0, IRQ_ENABLE: 0, FRAME_COUNT: 0,
              FRAME_WIDTH: 256, FRAME_HEIGHT: 1080, BLACK_LEVEL: 0, ZIGZAG_PHASE: 0,
              0x0C: 16, 0x0D: 16, 0x0E: 16}
    for address, value in resets.items():
        case.read(address, value)

    # Refuse unlisted addresses, read-only writes and values out of range
    for address in (0x06, 0x07, 0x0F, 0x3F, 0xC0, 0xFF):
        case.read(address, 0)
        case.write(address, 0x5A, error=1)
    for address in (0x00, STATUS, FRAME_COUNT):
        case.write(address, 0, error=1)
    for address, value in ((FRAME_WIDTH, 0), (FRAME_WIDTH, 1), (FRAME_WIDTH, 257),
                           (FRAME_HEIGHT, 0), (FRAME_HEIGHT, 1), (ZIGZAG_PHASE, 3)):
        case.write(address, value, error=1)
    for address, value in resets.items():
        case.read(address, value)

    # Accept the range limits
    for address, value in ((FRAME_WIDTH, 2), (FRAME_WIDTH, 256), (FRAME_HEIGHT, 2),
                           (FRAME_HEIGHT, 4095), (ZIGZAG_PHASE, 2), (BLACK_LEVEL, 4095), (0x0E, 4095)):
        case.write(address, value)
        case.read(address, value)
    case.write(IRQ_ENABLE, 0x1F)
    case.read(IRQ_ENABLE, 0x1F)

    # Run one frame on committed values
    weights = trained_weights(rng, calibration_frame(rng))
    table_a, table_b = standard_tables(rng)
    case.load_set(weight_words(weights, rng))
    case.configure(8, 3, black_level=30, phase=1, table_a=table_a, table_b=table_b)
    case.read(CONTROL, 0b11)
    case.read(TABLE_A + 2, table_a[2])
    case.read(TABLE_B + 63, table_b[63])
    frame = expose(smooth_scene(8, 3, rng, 12000), 8, 3, 1, rng, black_level=30)
    case.send_frame(frame)
    case.drain()
    case.read(CONTROL, 0b01)
    case.read(IRQ_STATUS, model.FRAME_DONE | model.SET_LOADED)
    case.write(IRQ_STATUS, model.FRAME_DONE)
    case.read(IRQ_STATUS, model.SET_LOADED)

    # Change pending values without COMMIT, partly while a frame runs
    quads = frame_quads(frame)
    case.send_quads(quads[:10])
    case.configure(4, 6, black_level=400, phase=2, gains=(20, 50, 300), commit=False)
    case.write(TABLE_A + 0, 17)
    case.send_quads(quads[10:])
    case.drain()
    case.read(BLACK_LEVEL, 400)
    case.read(TABLE_A + 0, 17)
    case.read(CONTROL, 0b01)

    # Commit them for the next frame
    case.write(CONTROL, 0b11)
    case.read(CONTROL, 0b11)
    case.send_frame(expose(smooth_scene(4, 6, rng, 12000), 4, 6, 2, rng, black_level=400))
    case.drain()
    case.read(CONTROL, 0b01)
    case.read(FRAME_COUNT, 3)

    # Writing 0 to COMMIT does not withdraw it
    case.write(CONTROL, 0b11)
    case.write(CONTROL, 0b01)
    case.read(CONTROL, 0b11)
    return case


def resets():
    case = Case("resets", 109)
    rng = case.rng
    first = trained_weights(rng, calibration_frame(rng))
    second = trained_weights(rng, calibration_frame(rng))
    table_a, table_b = standard_tables(rng)
    frames = [expose(smooth_scene(10, 4, rng, 12000), 10, 4, 1, rng, black_level=8) for _ in range(4)]

    case.load_set(weight_words(first, rng))
    case.configure(10, 4, black_level=8, phase=1, table_a=table_a, table_b=table_b)
    case.send_frame(frames[0])
    case.drain()

    # Cut a weight set and a frame with a core reset
    beats = model.words_to_beats(weight_words(second, rng))
    case.send_beats([(data, 0) for data in beats[:100]])
    quads = frame_quads(frames[1])
    case.send_quads(quads[:15], unchecked=True)
    case.reset_core()
    for address, value in ((CONTROL, 0), (STATUS, 0), (IRQ_STATUS, 0), (FRAME_COUNT, 0),
                           (FRAME_WIDTH, 256), (FRAME_HEIGHT, 1080), (BLACK_LEVEL, 0), (ZIGZAG_PHASE, 0)):
        case.read(address, value)

    # Discard the rest of the cut frame
    case.send_quads(quads[15:])
    case.drain()
    case.read(IRQ_STATUS, model.RAW_DISCARD)

    # Reload and run, with a configuration reset in the middle of a frame
    case.load_set(weight_words(second, rng))
    case.configure(10, 4, black_level=8, phase=1, table_a=table_a, table_b=table_b)
    case.send_frame(frames[2])
    quads = frame_quads(frames[3])
    case.send_quads(quads[:15])
    case.reset_cfg()
    case.send_quads(quads[15:])
    case.drain()
    case.read(FRAME_COUNT, 2)
    case.read(BLACK_LEVEL, 8)
    case.read(STATUS, 0b00110)
    return case


def noise():
    case = Case("noise", 110)
    rng = case.rng
    weights = raw_weights(rng)
    case.load_set(weight_words(weights, rng, junk=True))
    table_a = [rng.randint(0, 255) for _ in range(64)]
    table_b = [rng.randint(0, 255) for _ in range(64)]
    gains = (rng.randint(0, 4095), 4095, 0)
    case.configure(24, 5, black_level=rng.randint(0, 300), phase=2, gains=gains,
                   table_a=table_a, table_b=table_b)
    frame = [[tuple(rng.randint(0, model.PIXEL_MAX) for _ in range(4)) for _ in range(24)] for _ in range(5)]
    case.send_frame(frame)
    case.drain()
    print("noise         " + describe(weights, frame))
    return case


CASES = (workload, back_to_back, second_set, edges, phases, levels, stream_rules, registers, resets, noise)


def main():
    root = sys.argv[1] if len(sys.argv) > 1 else os.path.join(os.path.dirname(__file__), "..", "tests", "cases")
    for build in CASES:
        build().save(root)


if __name__ == "__main__":
    main()
