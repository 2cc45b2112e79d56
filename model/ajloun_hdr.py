# Ajloun-HDR reference model

PIXEL_MAX = 4095
HDR_MAX = (1 << 20) - 1
QUAD_OFFSETS = (0, 1, 1, 2)
NETWORK_OFFSETS = (-1, 0, 1)
APPLY_OFFSETS = (-2, 0, 2)

CHANNELS = 4
FEATURES = 8
TAPS = 18
WORDS = 64
BEATS = 256
MAC_WORDS = 16
PARAMETER_WORD = 16
LANES = 32


class ModelError(Exception):
    pass


# Arithmetic

def rshift(value, shift):
    if shift == 0:
        return value
    magnitude = (abs(value) + (1 << (shift - 1))) >> shift
    return -magnitude if value < 0 else magnitude


def clamp(value, low, high):
    return max(low, min(high, value))


def requantize(accumulator, multiplier, shift, low, high):
    return clamp(rshift(accumulator * multiplier, shift), low, high)


# Zigzag exposures

def pixel_exposure(px, py, phase):
    return (px + py + phase) % 3


def base_exposure(x, y, phase):
    return (2 * x + 2 * y + phase) % 3


def quad_exposures(x, y, phase):
    base = base_exposure(x, y, phase)
    return [(base + offset) % 3 for offset in QUAD_OFFSETS]


# Quad packing

def unpack_quad(word):
    return tuple((word >> (12 * i)) & 0xFFF for i in range(4))


def pack_quad(pixels):
    return sum(p << (12 * i) for i, p in enumerate(pixels))


def pack_hdr(pixels):
    return sum(p << (20 * i) for i, p in enumerate(pixels))


# Edge rules

def neighbour_index(centre, offset, size):
    # Both windows fall back to the centre coordinate along the axis that
    # leaves the stripe. For the network this equals edge replication, and
    # for kernel apply it keeps the neighbour on the same color.
    position = centre + offset
    return position if 0 <= position < size else centre


def window(frame, y, x, offsets):
    height, width = len(frame), len(frame[0])
    return [frame[neighbour_index(y, dy, height)][neighbour_index(x, dx, width)]
            for dy in offsets for dx in offsets]


def frame_map(frame, function):
    return [[function(y, x) for x in range(len(frame[0]))] for y in range(len(frame))]


# Input conditioning

def subtract_black(raw_frame, black_level):
    return [[tuple(max(p - black_level, 0) for p in quad) for quad in row] for row in raw_frame]


def activations(v_frame):
    return [[tuple(min(rshift(p, 4), 255) for p in quad) for quad in row] for row in v_frame]


# Network

class WeightSet:

    def __init__(self):
        self.w1 = [[[0] * 9 for _ in range(CHANNELS)] for _ in range(FEATURES)]
        self.w2 = [[0] * 9 for _ in range(FEATURES)]
        self.w3 = [[0] * FEATURES for _ in range(TAPS)]
        self.bias = [0] * 34
        self.multiplier = [0] * 34
        self.shift = [0] * 34

    # Parameter entries 0-7 are layer 1, 8-15 layer 2 and 16-33 the taps
    def layer_parameters(self, first, count):
        return [(self.bias[n], self.multiplier[n], self.shift[n]) for n in range(first, first + count)]


def layer1_accumulators(act, weights):
    def accumulate(y, x):
        taps = window(act, y, x, NETWORK_OFFSETS)
        return [weights.bias[o] + sum(taps[k][c] * weights.w1[o][c][k]
                                      for c in range(CHANNELS) for k in range(9))
                for o in range(FEATURES)]
    return frame_map(act, accumulate)


def layer2_accumulators(features, weights):
    def accumulate(y, x):
        taps = window(features, y, x, NETWORK_OFFSETS)
        return [weights.bias[8 + j] + sum(taps[k][j] * weights.w2[j][k] for k in range(9))
                for j in range(FEATURES)]
    return frame_map(features, accumulate)


def layer3_accumulators(features, weights):
    def accumulate(y, x):
        g = features[y][x]
        return [weights.bias[16 + t] + sum(g[j] * weights.w3[t][j] for j in range(FEATURES))
                for t in range(TAPS)]
    return frame_map(features, accumulate)


def requantize_frame(accumulators, parameters, low, high):
    return [[[requantize(value, parameters[n][1], parameters[n][2], low, high)
              for n, value in enumerate(quad)]
             for quad in row] for row in accumulators]


def layer1(act, weights):
    return requantize_frame(layer1_accumulators(act, weights), weights.layer_parameters(0, 8), 0, 255)


def layer2(features, weights):
    return requantize_frame(layer2_accumulators(features, weights), weights.layer_parameters(8, 8), 0, 255)


def layer3(features, weights):
    return requantize_frame(layer3_accumulators(features, weights), weights.layer_parameters(16, 18), -128, 127)


def network(v_frame, weights):
    return layer3(layer2(layer1(activations(v_frame), weights), weights), weights)


# Kernel apply

def exposure_sample(quad, base, exposure):
    d = (exposure - base) % 3
    if d == 0:
        return quad[0]
    if d == 1:
        return rshift(quad[1] + quad[2], 1)
    return quad[3]


def kernel_apply(v_frame, taps_frame, phase):
    height, width = len(v_frame), len(v_frame[0])

    def estimate(y, x):
        positions = [(neighbour_index(y, dy, height), neighbour_index(x, dx, width))
                     for dy in APPLY_OFFSETS for dx in APPLY_OFFSETS]
        taps = taps_frame[y][x]
        estimates = []
        for exposure in quad_exposures(x, y, phase):
            for first_tap, missing in ((0, 1), (9, 2)):
                target = (exposure + missing) % 3
                total = sum(taps[first_tap + k]
                            * exposure_sample(v_frame[ny][nx], base_exposure(nx, ny, phase), target)
                            for k, (ny, nx) in enumerate(positions))
                estimates.append(clamp(rshift(total, 6), 0, PIXEL_MAX))
        return estimates
    return frame_map(v_frame, estimate)


# Exposure merge

def merge_pixel(values, gains, table_a, table_b):
    linear = [min(rshift(values[e] * gains[e], 4), HDR_MAX) for e in range(3)]
    weight_a = min(table_a[values[0] >> 6], 128)
    medium = rshift(weight_a * linear[0] + (128 - weight_a) * linear[1], 7)
    weight_b = min(table_b[values[1] >> 6], 128)
    return min(rshift(weight_b * medium + (128 - weight_b) * linear[2], 7), HDR_MAX)


def merge_quad(quad, estimates, exposures, gains, table_a, table_b):
    result = []
    for i, own in enumerate(exposures):
        values = [0, 0, 0]
        values[own] = quad[i]
        values[(own + 1) % 3] = estimates[2 * i]
        values[(own + 2) % 3] = estimates[2 * i + 1]
        result.append(merge_pixel(values, gains, table_a, table_b))
    return tuple(result)


class FrameSettings:

    def __init__(self, width, height, black_level=0, phase=0, gains=(16, 16, 16),
                 table_a=None, table_b=None):
        self.width = width
        self.height = height
        self.black_level = black_level
        self.phase = phase
        self.gains = tuple(gains)
        self.table_a = table_a
        self.table_b = table_b


def reconstruct(raw_frame, weights, settings):
    v_frame = subtract_black(raw_frame, settings.black_level)
    taps = network(v_frame, weights)
    estimates = kernel_apply(v_frame, taps, settings.phase)
    return [[merge_quad(v_frame[y][x], estimates[y][x], quad_exposures(x, y, settings.phase),
                        settings.gains, settings.table_a, settings.table_b)
             for x in range(len(raw_frame[0]))]
            for y in range(len(raw_frame))]


# Weight set layout

def mac_slot(cycle, lane):
    """Weight held by lane in MAC word cycle, as (array, indices), or None."""
    group, j = divmod(lane, 8)
    if cycle <= 8:
        return "w1", (j, group, cycle)
    if cycle <= 10:
        return "w2", (j, 4 * (cycle - 9) + group)
    if cycle == 11 and group == 0:
        return "w2", (j, 8)
    if cycle == 11:
        return "w3", (group - 1, j)
    tap = 3 + 4 * (cycle - 12) + group
    # Group 3 in cycle 15 would take tap 18, which does not exist
    if tap >= TAPS:
        return None
    return "w3", (tap, j)


def slot_weight(weights, slot):
    array, indices = slot
    value = getattr(weights, array)
    for index in indices:
        value = value[index]
    return value


def set_slot_weight(weights, slot, value):
    array, indices = slot
    target = getattr(weights, array)
    for index in indices[:-1]:
        target = target[index]
    target[indices[-1]] = value


def signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) else value


def encode_words(weights, spare_words=None, ignored_bits=None):
    """Pack a weight set into 64 words of 256 bits.

    spare_words fills words 25 to 63 and ignored_bits (34 values) fills the
    zero fields of the parameter entries, both of which the block must ignore.
    """
    words = [0] * WORDS
    for cycle in range(MAC_WORDS):
        for lane in range(LANES):
            slot = mac_slot(cycle, lane)
            if slot is not None:
                words[cycle] |= (slot_weight(weights, slot) & 0xFF) << (8 * lane)
    for n in range(34):
        entry = (weights.bias[n] & 0xFFFFF) | (weights.multiplier[n] << 32) | (weights.shift[n] << 40)
        if ignored_bits is not None:
            entry |= ignored_bits[n] & ((0xFFF << 20) | (0x7FFFF << 45))
        words[PARAMETER_WORD + n // 4] |= entry << (64 * (n % 4))
    if spare_words is not None:
        for w in range(PARAMETER_WORD + 9, WORDS):
            words[w] = spare_words[w - PARAMETER_WORD - 9]
    return words


def decode_words(words):
    weights = WeightSet()
    for cycle in range(MAC_WORDS):
        for lane in range(LANES):
            slot = mac_slot(cycle, lane)
            if slot is not None:
                set_slot_weight(weights, slot, signed((words[cycle] >> (8 * lane)) & 0xFF, 8))
    for n in range(34):
        entry = (words[PARAMETER_WORD + n // 4] >> (64 * (n % 4))) & ((1 << 64) - 1)
        weights.bias[n] = signed(entry & 0xFFFFF, 20)
        weights.multiplier[n] = (entry >> 32) & 0xFF
        weights.shift[n] = (entry >> 40) & 0x1F
    return weights


def words_to_beats(words):
    return [(words[b // 4] >> (64 * (b % 4))) & ((1 << 64) - 1) for b in range(BEATS)]


# Block state at the ports

VERSION = 0x10000
FRAME_REGISTERS = {
    0x08: (0x1FF, 2, 256, 256),
    0x09: (0xFFF, 2, 4095, 1080),
    0x0A: (0xFFF, 0, 4095, 0),
    0x0B: (0x3, 0, 2, 0),
    0x0C: (0xFFF, 0, 4095, 16),
    0x0D: (0xFFF, 0, 4095, 16),
    0x0E: (0xFFF, 0, 4095, 16),
}

FRAME_DONE = 1 << 0
SET_LOADED = 1 << 1
SET_LENGTH_ERROR = 1 << 2
RAW_FRAMING_ERROR = 1 << 3
RAW_DISCARD = 1 << 4


class Frame:

    def __init__(self, settings, weights, bank):
        self.settings = settings
        self.weights = weights
        self.bank = bank
        self.quads = []


class Block:
    """Frame-level behaviour of the block, one port event at a time."""

    def __init__(self):
        self.output = []
        self.frames = []
        self.banks = [[0] * WORDS, [0] * WORDS]
        self.reset_core()

    def reset_core(self):
        self.pending = {address: field[3] for address, field in FRAME_REGISTERS.items()}
        self.active = dict(self.pending)
        self.pending_tables = [None] * 64, [None] * 64
        self.active_tables = [None] * 64, [None] * 64
        self.enable = 0
        self.commit = 0
        self.irq_status = 0
        self.irq_enable = 0
        self.frame_count = 0

        # Bank contents survive, but no bank holds a complete set
        self.bank_complete = [False, False]
        self.active_bank = 0
        self.set_pending = False
        self.set_beats = None

        self.frame = None

    # Register port

    def status(self):
        return ((self.frame is not None)
                | self.active_bank << 1
                | self.bank_complete[self.active_bank] << 2
                | self.set_pending << 3
                | (self.set_beats is not None) << 4)

    def irq(self):
        return bool(self.irq_status & self.irq_enable)

    def read(self, address):
        """Return (data, err) of a register read."""
        if address in FRAME_REGISTERS:
            return self.pending[address], 0
        if 0x40 <= address < 0xC0:
            value = self.pending_tables[address >= 0x80][address & 0x3F]
            if value is None:
                raise ModelError("read of table entry 0x%02x before it was written" % address)
            return value, 0
        fixed = {
            0x00: VERSION,
            0x01: self.enable | self.commit << 1,
            0x02: self.status(),
            0x03: self.irq_status,
            0x04: self.irq_enable,
            0x05: self.frame_count,
        }
        if address in fixed:
            return fixed[address], 0
        return 0, 1

    def write(self, address, data):
        """Apply a register write and return its err bit."""
        if address in FRAME_REGISTERS:
            mask, low, high, _ = FRAME_REGISTERS[address]
            value = data & mask
            if not low <= value <= high:
                return 1
            self.pending[address] = value
            return 0
        if 0x40 <= address < 0xC0:
            self.pending_tables[address >= 0x80][address & 0x3F] = data & 0xFF
            return 0
        if address == 0x01:
            self.enable = data & 1
            self.commit |= (data >> 1) & 1
            return 0
        if address == 0x03:
            self.irq_status &= ~data & 0x1F
            return 0
        if address == 0x04:
            self.irq_enable = data & 0x1F
            return 0
        return 1

    # Weight stream

    def weight_beat(self, data, last):
        inactive = 1 - self.active_bank
        if self.set_beats is None:
            self.set_pending = False
            self.bank_complete[inactive] = False
            self.set_beats = 0
        if self.set_beats < BEATS:
            word, part = divmod(self.set_beats, 4)
            mask = ((1 << 64) - 1) << (64 * part)
            bank = self.banks[inactive]
            bank[word] = (bank[word] & ~mask) | (data << (64 * part))
        self.set_beats += 1
        if not last:
            return
        if self.set_beats == BEATS:
            self.bank_complete[inactive] = True
            self.set_pending = True
            self.irq_status |= SET_LOADED
        else:
            self.irq_status |= SET_LENGTH_ERROR
        self.set_beats = None

    # Raw stream

    def raw_quad(self, data, last, user):
        if self.frame is None and not user:
            self.irq_status |= RAW_DISCARD
            return
        if self.frame is None:
            self.start_frame()
        frame = self.frame
        position = len(frame.quads)
        width = frame.settings.width
        if (user and position > 0) or bool(last) != (position % width == width - 1):
            self.irq_status |= RAW_FRAMING_ERROR
        frame.quads.append(unpack_quad(data))
        if len(frame.quads) == width * frame.settings.height:
            self.finish_frame()

    def start_frame(self):
        # The port would hold the quad here. The model is fed in order, so a
        # frame that cannot start now would wait for ever.
        if not self.enable:
            raise ModelError("frame offered while CONTROL.ENABLE is 0")
        if self.set_pending:
            self.active_bank = 1 - self.active_bank
            self.set_pending = False
        if self.commit:
            self.active = dict(self.pending)
            self.active_tables = list(self.pending_tables[0]), list(self.pending_tables[1])
            self.commit = 0
        if not self.bank_complete[self.active_bank]:
            raise ModelError("frame offered with no complete weight set")
        if None in self.active_tables[0] or None in self.active_tables[1]:
            raise ModelError("frame offered before both merge tables were committed")
        settings = FrameSettings(
            width=self.active[0x08],
            height=self.active[0x09],
            black_level=self.active[0x0A],
            phase=self.active[0x0B],
            gains=(self.active[0x0C], self.active[0x0D], self.active[0x0E]),
            table_a=self.active_tables[0],
            table_b=self.active_tables[1])
        weights = decode_words(self.banks[self.active_bank])
        self.frame = Frame(settings, weights, self.active_bank)

    def finish_frame(self):
        frame = self.frame
        width = frame.settings.width
        raw_frame = [frame.quads[y * width:(y + 1) * width] for y in range(frame.settings.height)]
        hdr = reconstruct(raw_frame, frame.weights, frame.settings)
        for y, row in enumerate(hdr):
            for x, pixels in enumerate(row):
                self.output.append((int(x == 0 and y == 0), int(x == width - 1), pack_hdr(pixels)))
        self.frames.append(frame)
        self.irq_status |= FRAME_DONE
        self.frame_count = (self.frame_count + 1) & 0xFFFF
        self.frame = None
