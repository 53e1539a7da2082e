# ============================================================================
# tmo_model.py
# Bit-exact reference model of the tmo block
# ============================================================================

import os
import sys

import numpy as np

import oetf_table

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

TILE_WIDTH = 8
TILE_HEIGHT = 4
SEGMENT_PIXELS = 256
BURST_BEATS = 64

CSC_Y = 4783
CSC_RV = 6896
CSC_GU = 770
CSC_GV = 2672
CSC_BU = 8799

LUM_R = 17216
LUM_G = 44433
LUM_B = 3886

COUNT_MASK = (1 << 24) - 1
SUM_MASK = (1 << 40) - 1

UNITY_GAIN = 1024
CURVE_POINTS = 256
BINS = 128

RESET_MATRIX = (
    (13603, -4814, -596),
    (-1021, 9281, -68),
    (-149, -824, 9164),
)

# register addresses
REG_CTRL = 0x000
REG_STATUS = 0x001
REG_IRQ_STATUS = 0x002
REG_MATRIX_COMMIT = 0x003
REG_FRAME_COUNT = 0x004
REG_MATRIX = 0x010
REG_PQ = 0x100

# component sizes inside a tile: (columns, rows)
COMPONENT_SHAPES = ((8, 4), (4, 2), (4, 2))


# ----------------------------------------------------------------------------
# Descriptor
# ----------------------------------------------------------------------------

class Descriptor:

    def __init__(self, hdr_base, pay_base, ras_base, ras_stride, width, height):
        self.hdr_base = hdr_base
        self.pay_base = pay_base
        self.ras_base = ras_base
        self.ras_stride = ras_stride
        self.width = width
        self.height = height

    @classmethod
    def for_frame(cls, hdr_address, pay_address, ras_address, stride_kb, pixels, lines):
        assert hdr_address % 256 == 0 and pay_address % 256 == 0
        assert ras_address % 1024 == 0
        assert pixels % 256 == 0 and 256 <= pixels <= 4096
        assert lines % 4 == 0 and 4 <= lines <= 4096
        return cls(hdr_address >> 8, pay_address >> 8, ras_address >> 10,
                   stride_kb, pixels // 256 - 1, lines // 4 - 1)

    @classmethod
    def unpack(cls, word):
        return cls(word & 0xFFFFFFFF,
                   (word >> 32) & 0xFFFFFFFF,
                   (word >> 64) & 0x3FFFFFFF,
                   (word >> 94) & 0xFFF,
                   (word >> 106) & 0xF,
                   (word >> 110) & 0x3FF)

    def pack(self):
        return (self.hdr_base
                | self.pay_base << 32
                | self.ras_base << 64
                | self.ras_stride << 94
                | self.width << 106
                | self.height << 110)

    @property
    def pixels(self):
        return 256 * (self.width + 1)

    @property
    def lines(self):
        return 4 * (self.height + 1)


# ----------------------------------------------------------------------------
# Memory image
# ----------------------------------------------------------------------------

class Memory:

    def __init__(self):
        self.words = {}

    def read_beat(self, address):
        return self.words.get(address >> 4, 0)

    def write_beat(self, address, value):
        assert address % 16 == 0
        self.words[address >> 4] = value

    def read32(self, address):
        beat = self.read_beat(address)
        return (beat >> (8 * (address & 15))) & 0xFFFFFFFF

    def write32(self, address, value):
        shift = 8 * (address & 15)
        beat = self.read_beat(address) & ~(0xFFFFFFFF << shift)
        self.words[address >> 4] = beat | (value & 0xFFFFFFFF) << shift


# ----------------------------------------------------------------------------
# Tile format
# ----------------------------------------------------------------------------

def effective_width(field):
    return min(field, 10)


def payload_bits(widths):
    return 30 + 31 * widths[0] + 7 * (widths[1] + widths[2])


def payload_beats(widths):
    return (payload_bits(widths) + 127) // 128


def header_word(widths, offset):
    return widths[0] | widths[1] << 4 | widths[2] << 8 | offset << 12


def median3(left, above, corner):
    if corner >= max(left, above):
        return min(left, above)
    if corner <= min(left, above):
        return max(left, above)
    return left + above - corner


def predict(block, x, y):
    if y == 0:
        return block[0][x - 1]
    if x == 0:
        return block[y - 1][0]
    return median3(block[y][x - 1], block[y - 1][x], block[y - 1][x - 1])


def fits_width(value, width):
    if width == 0:
        return value == 0
    return -(1 << (width - 1)) <= value < (1 << (width - 1))


def residual_width(residuals):
    width = 0
    for value in residuals:
        while not fits_width(value, width):
            width += 1
    return width


def encode_component(block, forced_width=None):
    rows = len(block)
    columns = len(block[0])
    residuals = []
    for y in range(rows):
        for x in range(columns):
            if x == 0 and y == 0:
                continue
            difference = (block[y][x] - predict(block, x, y)) & 1023
            if difference >= 512:
                difference -= 1024
            residuals.append(difference)

    width = residual_width(residuals)
    if forced_width is not None:
        assert forced_width >= width
        width = forced_width
    return width, residuals


def encode_tile(blocks, forced_width=None):
    widths = []
    bits = 0
    position = 0
    for block in blocks:
        width, residuals = encode_component(block, forced_width)
        widths.append(width)
        bits |= block[0][0] << position
        position += 10
        for value in residuals:
            bits |= (value & ((1 << width) - 1)) << position
            position += width
    assert position == payload_bits(widths)
    return widths, bits


def decode_tile(header, payload):
    fields = (header & 0xF, (header >> 4) & 0xF, (header >> 8) & 0xF)
    widths = [effective_width(field) for field in fields]
    blocks = []
    position = 0
    for width, (columns, rows) in zip(widths, COMPONENT_SHAPES):
        block = [[0] * columns for _ in range(rows)]
        block[0][0] = (payload >> position) & 1023
        position += 10
        for y in range(rows):
            for x in range(columns):
                if x == 0 and y == 0:
                    continue
                residual = 0
                if width > 0:
                    residual = (payload >> position) & ((1 << width) - 1)
                    if residual >> (width - 1):
                        residual -= 1 << width
                position += width
                block[y][x] = (predict(block, x, y) + residual) & 1023
        blocks.append(block)
    return blocks


def read_payload(memory, address, beats):
    payload = 0
    for beat in range(beats):
        payload |= memory.read_beat(address + 16 * beat) << (128 * beat)
    return payload


def fetch_frame(memory, descriptor):
    width = descriptor.pixels
    height = descriptor.lines
    luma = np.zeros((height, width), dtype=np.int64)
    blue_difference = np.zeros((height // 2, width // 2), dtype=np.int64)
    red_difference = np.zeros((height // 2, width // 2), dtype=np.int64)
    tiles_per_row = width // TILE_WIDTH

    for row in range(height // TILE_HEIGHT):
        for column in range(tiles_per_row):
            tile = row * tiles_per_row + column
            header = memory.read32(descriptor.hdr_base * 256 + 4 * tile)
            widths = [effective_width((header >> (4 * c)) & 0xF) for c in range(3)]
            address = descriptor.pay_base * 256 + 64 * (header >> 12)
            payload = read_payload(memory, address, payload_beats(widths))
            y_block, cb_block, cr_block = decode_tile(header, payload)
            luma[4 * row:4 * row + 4, 8 * column:8 * column + 8] = y_block
            blue_difference[2 * row:2 * row + 2, 4 * column:4 * column + 4] = cb_block
            red_difference[2 * row:2 * row + 2, 4 * column:4 * column + 4] = cr_block

    return luma, blue_difference, red_difference


def tile_blocks(luma, blue_difference, red_difference, row, column):
    return ([list(map(int, line)) for line in luma[4 * row:4 * row + 4, 8 * column:8 * column + 8]],
            [list(map(int, line)) for line in blue_difference[2 * row:2 * row + 2, 4 * column:4 * column + 4]],
            [list(map(int, line)) for line in red_difference[2 * row:2 * row + 2, 4 * column:4 * column + 4]])


# ----------------------------------------------------------------------------
# Pixel arithmetic
# ----------------------------------------------------------------------------

def upsample(plane):
    return np.repeat(np.repeat(plane, 2, axis=0), 2, axis=1)


def convert_colour(luma, blue_difference, red_difference):
    y = luma - 64
    u = upsample(blue_difference) - 512
    v = upsample(red_difference) - 512
    red = np.clip((CSC_Y * y + CSC_RV * v + 2048) >> 12, 0, 1023)
    green = np.clip((CSC_Y * y - CSC_GU * u - CSC_GV * v + 2048) >> 12, 0, 1023)
    blue = np.clip((CSC_Y * y + CSC_BU * u + 2048) >> 12, 0, 1023)
    return red, green, blue


def pq_eotf(code, table):
    words = np.asarray(table, dtype=np.int64)
    word = words[code >> 4]
    base = (word >> 12) & 0xFFFF
    slope = word & 0xFFF
    return np.minimum(base + ((slope * (code & 15) + 2) >> 2), 65535)


def floor_log2(value):
    exponent = np.zeros_like(value)
    for bit in range(1, 17):
        exponent += (value >> bit) > 0
    return exponent


def channel_max(red, green, blue):
    return np.maximum(np.maximum(red, green), blue)


def statistics_bin(red, green, blue):
    peak = channel_max(red, green, blue)
    exponent = floor_log2(peak)
    return 8 * exponent + (((peak << 3) >> exponent) & 7)


def luminance(red, green, blue):
    return (LUM_R * red + LUM_G * green + LUM_B * blue + 32768) >> 16


def histogram(red, green, blue):
    bins = statistics_bin(red, green, blue).ravel()
    lum = luminance(red, green, blue).ravel()
    counts = np.bincount(bins, minlength=BINS)
    sums = np.bincount(bins, weights=lum, minlength=BINS)
    # The count saturates at its width, and the sum can't reach its width.
    return ([min(int(c), COUNT_MASK) for c in counts],
            [int(s) & SUM_MASK for s in sums])


def nominal_mean(bin_index):
    return ((8 + (bin_index & 7)) << (bin_index >> 3)) >> 3


def bin_gains(counts, sums):
    total = sum(counts)
    clip = (total >> 5) + 1
    kept = [min(count, clip) for count in counts]
    spread = (total - sum(kept)) >> 7
    adjusted = [value + spread for value in kept]
    denominator = sum(adjusted)

    gains = []
    below = 0
    for b in range(BINS):
        target = min(((2 * below + adjusted[b]) * 65536 + denominator) // (2 * denominator), 65535)
        below += adjusted[b]
        square = (target * target + 32768) >> 16

        if counts[b] > 0:
            mean = (2 * sums[b] + counts[b]) // (2 * counts[b])
        else:
            mean = nominal_mean(b)
        mean = max(mean, 1)

        gains.append(min((square * 2048 + mean) // (2 * mean), 65535))
    return gains


def curve_candidates(gains):
    candidates = []
    for b in range(BINS):
        candidates.append(gains[b])
        if b < BINS - 1:
            candidates.append((gains[b] + gains[b + 1] + 1) >> 1)
        else:
            candidates.append(gains[b])
    return candidates


def blend_curve(old_gains, candidates):
    return [old + ((new - old + 4) >> 3) for old, new in zip(old_gains, candidates)]


def build_curve(counts, sums, old_gains):
    return blend_curve(old_gains, curve_candidates(bin_gains(counts, sums)))


def curve_slopes(gains):
    slopes = []
    for p in range(CURVE_POINTS - 1):
        slopes.append(max(-32768, min(32767, gains[p + 1] - gains[p])))
    slopes.append(0)
    return slopes


def curve_words(gains):
    return [(g << 16) | (s & 0xFFFF) for g, s in zip(gains, curve_slopes(gains))]


def pixel_gain(red, green, blue, gains):
    peak = channel_max(red, green, blue)
    exponent = floor_log2(peak)
    fraction = ((peak << 8) >> exponent) & 255
    point = 16 * exponent + (fraction >> 4)
    step = fraction & 15
    gain_table = np.asarray(gains, dtype=np.int64)
    slope_table = np.asarray(curve_slopes(gains), dtype=np.int64)
    return np.clip(gain_table[point] + ((slope_table[point] * step + 8) >> 4), 0, 65535)


def apply_gain(red, green, blue, gains):
    gain = pixel_gain(red, green, blue, gains)
    return tuple(np.minimum((channel * gain + 512) >> 10, 65535) for channel in (red, green, blue))


def apply_matrix(red, green, blue, matrix):
    inputs = (red, green, blue)
    outputs = []
    for row in matrix:
        total = row[0] * inputs[0] + row[1] * inputs[1] + row[2] * inputs[2]
        outputs.append(np.clip((total + 4096) >> 13, 0, 65535))
    return tuple(outputs)


BT1886_BASE = oetf_table.BASE
BT1886_SLOPE = oetf_table.SLOPE


def encode_bt1886(value):
    base = np.asarray(BT1886_BASE, dtype=np.int64)
    slope = np.asarray(BT1886_SLOPE, dtype=np.int64)
    exponent = floor_log2(value)
    segment = 4 * exponent + (((value << 2) >> exponent) & 3)
    fraction = ((value << 10) >> exponent) & 255
    level = base[segment] + ((slope[segment] * fraction + 128) >> 8)
    return np.where(value == 0, 0, np.minimum((level + 2) >> 2, 1023))


def pack_pixels(red, green, blue):
    return (3 << 30) | (blue << 20) | (green << 10) | red


def raster_beats(descriptor, pixels):
    beats = []
    stride = descriptor.ras_stride * 1024
    base = descriptor.ras_base * 1024
    for row in range(descriptor.lines // TILE_HEIGHT):
        for strip in range(descriptor.width + 1):
            for line in range(TILE_HEIGHT):
                y = TILE_HEIGHT * row + line
                burst = base + y * stride + strip * 1024
                segment = pixels[y, strip * SEGMENT_PIXELS:(strip + 1) * SEGMENT_PIXELS]
                for beat in range(BURST_BEATS):
                    data = 0
                    for i in range(4):
                        data |= int(segment[4 * beat + i]) << (32 * i)
                    beats.append(((burst + 16 * beat) & ((1 << 40) - 1), data))
    return beats


# ----------------------------------------------------------------------------
# Block state
# ----------------------------------------------------------------------------

def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


class TmoModel:

    def __init__(self):
        self.reset()

    def reset(self):
        self.operands = None
        self.pq_tables = [[0] * 64 for _ in range(3)]
        self.shadow = [list(row) for row in RESET_MATRIX]
        self.active = [list(row) for row in RESET_MATRIX]
        self.gains = [UNITY_GAIN] * CURVE_POINTS
        self.frames_done = 0

    def write_register(self, address, data):
        if REG_PQ <= address < REG_PQ + 192:
            index = address - REG_PQ
            self.pq_tables[index // 64][index % 64] = data & 0xFFFFFFF
        elif REG_MATRIX <= address < REG_MATRIX + 9:
            index = address - REG_MATRIX
            self.shadow[index // 3][index % 3] = to_signed16(data)

    def read_register(self, address):
        if REG_PQ <= address < REG_PQ + 192:
            index = address - REG_PQ
            return self.pq_tables[index // 64][index % 64]
        if REG_MATRIX <= address < REG_MATRIX + 9:
            index = address - REG_MATRIX
            return self.shadow[index // 3][index % 3] & 0xFFFF
        if address == REG_FRAME_COUNT:
            return self.frames_done & 0xFFFF
        return 0

    def commit_matrix(self):
        self.active = [list(row) for row in self.shadow]

    def linear_frame(self, memory, descriptor):
        luma, blue_difference, red_difference = fetch_frame(memory, descriptor)
        codes = convert_colour(luma, blue_difference, red_difference)
        return tuple(pq_eotf(code, table) for code, table in zip(codes, self.pq_tables))

    def run_frame(self, memory, descriptor):
        red, green, blue = self.linear_frame(memory, descriptor)
        counts, sums = histogram(red, green, blue)

        # multiplier operands of the frame
        if self.operands is not None:
            self.operands.append({
                "linear": (red, green, blue),
                "gain": pixel_gain(red, green, blue, self.gains),
                "matrix": [list(row) for row in self.active],
            })

        red, green, blue = apply_gain(red, green, blue, self.gains)
        if self.operands is not None:
            self.operands[-1]["mapped"] = (red, green, blue)
        red, green, blue = apply_matrix(red, green, blue, self.active)
        pixels = pack_pixels(encode_bt1886(red), encode_bt1886(green), encode_bt1886(blue))

        self.gains = build_curve(counts, sums, self.gains)
        self.frames_done += 1
        return raster_beats(descriptor, pixels)


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

def read_hex_words(path):
    words = []
    if not os.path.exists(path):
        return words
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                words.append(int(text, 16))
    return words


def read_memory(path):
    memory = Memory()
    index = 0
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if not text:
                continue
            if text.startswith("@"):
                index = int(text[1:], 16)
                continue
            memory.words[index] = int(text, 16)
            index += 1
    return memory


def run_case(case_dir, trace=None, operands=None):
    info = read_hex_words(os.path.join(case_dir, "info.hex"))
    memory = read_memory(os.path.join(case_dir, "mem.hex"))
    setup = read_hex_words(os.path.join(case_dir, "regs.hex"))
    midrun = read_hex_words(os.path.join(case_dir, "regs2.hex"))
    descriptors = [Descriptor.unpack(word) for word in read_hex_words(os.path.join(case_dir, "desc.hex"))]
    frame_count, midrun_frame, midrun_kind = info[0], info[4], info[5]

    model = TmoModel()
    model.operands = operands
    for word in setup:
        model.write_register(word >> 32, word & 0xFFFFFFFF)

    beats = []
    frame_beats = []
    curves = []
    for frame in range(frame_count):
        if frame == midrun_frame:
            for word in midrun:
                model.write_register(word >> 32, word & 0xFFFFFFFF)
            if midrun_kind == 2:
                model.commit_matrix()
        written = model.run_frame(memory, descriptors[frame])
        beats.extend(written)
        frame_beats.append(len(written))
        curves.append(curve_words(model.gains))
    if trace is not None:
        trace.extend(curves)
    return beats, frame_beats


def write_curves(case_dir, curves):
    path = os.path.join(case_dir, "curves.txt")
    with open(path, "w") as handle:
        for frame, words in enumerate(curves):
            handle.write(f"// curve built from frame {frame}\n")
            for word in words:
                handle.write(f"{word:08x}\n")
    print(f"{path}: {len(curves)} curves")


def main(arguments):
    dump = "--curves" in arguments
    failures = 0
    for case_dir in [a for a in arguments if not a.startswith("--")]:
        curves = []
        beats, frame_beats = run_case(case_dir, curves)
        if dump:
            write_curves(case_dir, curves)
        expected = read_hex_words(os.path.join(case_dir, "expect.hex"))
        counts = read_hex_words(os.path.join(case_dir, "frames.hex"))
        produced = [(address << 128) | data for address, data in beats]
        same = produced == expected and frame_beats == counts
        print(f"{case_dir}: {len(produced)} beats, {'match' if same else 'MISMATCH'}")
        failures += not same
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
