#!/usr/bin/env python3
# ============================================================================
# check_model.py
# Self-check of the reference model and its cases
# ============================================================================

import os
import sys

import numpy as np

import gen_cases
import tmo_model as model

HERE = os.path.dirname(os.path.abspath(__file__))
CASES_DIR = os.path.join(os.path.dirname(HERE), "tests", "cases")

results = {"passed": 0, "failed": 0}


def check(name, condition):
    if condition:
        results["passed"] += 1
    else:
        results["failed"] += 1
        print(f"FAIL {name}")


def scalar(function, *values):
    return int(function(*[np.array([v], dtype=np.int64) for v in values])[0])


# ----------------------------------------------------------------------------
# Tile format
# ----------------------------------------------------------------------------

def check_tiles():
    rng = np.random.default_rng(5)
    for trial in range(300):
        spread = int(rng.choice([0, 1, 2, 5, 40, 600]))
        level = int(rng.integers(0, 1024))
        blocks = []
        for columns, rows in model.COMPONENT_SHAPES:
            noise = rng.integers(-spread, spread + 1, (rows, columns))
            blocks.append([[int(v) for v in line] for line in (level + noise) % 1024])
        forced = 10 if trial % 7 == 0 else None
        widths, payload = model.encode_tile(blocks, forced)
        header = model.header_word(widths, 0)
        check(f"tile round trip {trial}", model.decode_tile(header, payload) == blocks)
        check(f"tile size {trial}", payload < 1 << model.payload_bits(widths))

    flat = [[[100] * 8 for _ in range(4)], [[700] * 4] * 2, [[1023] * 4] * 2]
    widths, payload = model.encode_tile(flat)
    check("flat widths", widths == [0, 0, 0])
    check("flat payload", payload == 100 | 700 << 10 | 1023 << 20)
    check("flat beats", model.payload_beats(widths) == 1)
    check("widest tile", model.payload_bits([10, 10, 10]) == 480)
    check("widest beats", model.payload_beats([10, 10, 10]) == 4)

    # 1023 followed by 0 is a residual of +1 modulo 1024
    wrap = [[[1023, 0, 1, 2, 3, 4, 5, 6]] * 4, [[0] * 4] * 2, [[0] * 4] * 2]
    check("wrap width", model.encode_tile(wrap)[0] == [2, 0, 0])

    # header fields above 10 decode as 10
    widths, payload = model.encode_tile(flat, 10)
    check("wide fields", model.decode_tile(0xFFF, payload) == flat)

    check("median low corner", model.median3(10, 20, 5) == 20)
    check("median high corner", model.median3(10, 20, 30) == 10)
    check("median plane", model.median3(10, 20, 15) == 15)

    # hand-packed tile: Y ramp of +1 in each row, chroma flat
    bits = 200
    position = 10
    for y in range(4):
        for x in range(8):
            if x or y:
                residual = 1 if x else 0
                bits |= (residual & 3) << position
                position += 2
    bits |= 512 << position | 512 << (position + 10)
    blocks = model.decode_tile(2, bits)
    check("hand tile row", blocks[0][0] == list(range(200, 208)))
    check("hand tile column", [blocks[0][y][0] for y in range(4)] == [200] * 4)
    check("hand tile chroma", blocks[1] == [[512] * 4] * 2 and blocks[2] == [[512] * 4] * 2)


# ----------------------------------------------------------------------------
# Pixel stages
# ----------------------------------------------------------------------------

def csc(y, cb, cr):
    planes = model.convert_colour(np.array([[y, y], [y, y]]), np.array([[cb]]), np.array([[cr]]))
    return tuple(int(p[0, 0]) for p in planes)


def check_stages():
    check("csc white", csc(940, 512, 512) == (1023, 1023, 1023))
    check("csc black", csc(64, 512, 512) == (0, 0, 0))
    check("csc mid", csc(502, 512, 512) == (511, 511, 511))
    check("csc red", csc(64, 512, 1023) == (860, 0, 0))

    table = [0] * 64
    table[2] = 1000 << 12 | 100
    table[63] = 65500 << 12 | 4095
    check("pq interpolation", scalar(lambda c: model.pq_eotf(c, table), 0x25) == 1125)
    check("pq saturation", scalar(lambda c: model.pq_eotf(c, table), 1023) == 65535)

    bins = {0: 0, 1: 0, 2: 8, 3: 12, 1000: 79, 65535: 127}
    for value, expected in bins.items():
        check(f"bin of {value}", scalar(model.statistics_bin, value, 0, 0) == expected)
    check("bin uses max", scalar(model.statistics_bin, 2, 1000, 3) == 79)
    check("luminance white", scalar(model.luminance, 65535, 65535, 65535) == 65534)
    check("luminance green", scalar(model.luminance, 0, 1000, 0) == 678)

    counts, sums = model.histogram(np.array([0, 1000, 1000]), np.array([0, 0, 0]), np.array([0, 0, 0]))
    check("histogram count", counts[0] == 1 and counts[79] == 2 and sum(counts) == 3)
    check("histogram sum", sums[79] == 2 * 263 and sums[0] == 0)

    # a 4096 x 4096 frame in one bin: the count saturates, the sum is exact
    # and the build divides by a denominator above 0
    full = np.full(1 << 24, 65535, dtype=np.int64)
    counts, sums = model.histogram(full, full, full)
    check("histogram count saturates", counts[127] == (1 << 24) - 1 and sum(counts) == (1 << 24) - 1)
    check("histogram sum of a full frame", sums[127] == 65534 << 24)
    gains = model.bin_gains(counts, sums)
    check("curve of a saturated bin", len(gains) == 128 and min(gains) >= 0)

    # eight pixels in every bin, mean luminance 1000 in bin 64 and 60000 in bin 127
    counts = [8] * 128
    sums = [8 * 500] * 128
    sums[64] = 8 * 1000
    sums[127] = 8 * 60000
    gains = model.bin_gains(counts, sums)
    check("curve bin 64", gains[64] == 17040)
    check("curve bin 127", gains[127] == 1110)
    check("nominal mean", [model.nominal_mean(b) for b in (0, 10, 127)] == [1, 2, 61440])
    check("blend up", model.blend_curve([1024], [2048]) == [1152])
    check("blend down", model.blend_curve([1024], [0]) == [896])
    check("blend equal", model.blend_curve([700], [700]) == [700])
    check("slopes", model.curve_slopes([1024, 1000] + [1000] * 254)[:2] == [-24, 0])
    check("curve word", model.curve_words([1024, 1000] + [1000] * 254)[0] == 1024 << 16 | 0xFFE8)

    unity = [model.UNITY_GAIN] * 256
    check("unity gain", scalar(lambda r: model.apply_gain(r, r, r, unity)[0], 4321) == 4321)
    curve = [1024] * 256
    curve[159] = 2048
    curve[160] = 2048 + 160
    # m = 1000 is point 159 at step 4: gain 2048 + 40
    check("gain point", scalar(lambda r: model.apply_gain(r, r, r, curve)[0], 1000) == 2039)
    check("gain saturation", scalar(lambda r: model.apply_gain(r, r, r, [65535] * 256)[0], 60000) == 65535)

    reset = model.RESET_MATRIX
    check("matrix grey", scalar(lambda x: model.apply_matrix(x, x, x, reset)[0], 1000) == 1000)
    check("matrix floor", scalar(lambda x: model.apply_matrix(0, x, 0, reset)[0], 1000) == 0)
    check("matrix ceiling", scalar(lambda x: model.apply_matrix(x, 0, 0, ((16383, 0, 0),) * 3)[0],
                                   65535) == 65535)

    check("oetf top", scalar(model.encode_bt1886, 65535) == 1023)
    check("oetf one", scalar(model.encode_bt1886, 1) == 10)
    check("oetf zero", scalar(model.encode_bt1886, 0) == 0)
    check("oetf mid", scalar(model.encode_bt1886, 32768) == 767)

    check("pack", int(model.pack_pixels(np.int64(1), np.int64(2), np.int64(3))) == 0xC0300801)


def check_bt1886_table():
    starts = [(1 << (s >> 2)) * (4 + (s & 3)) / 4 for s in range(65)]
    levels = [int(np.floor(4092 * (z / 65535) ** (1 / 2.4) + 0.5)) for z in starts]
    check("bt1886 base", list(model.BT1886_BASE) == levels[:64])
    check("bt1886 slope", list(model.BT1886_SLOPE) == [levels[s + 1] - levels[s] for s in range(64)])
    check("bt1886 width", max(levels) < 4096 and min(model.BT1886_SLOPE) >= 0)


# ----------------------------------------------------------------------------
# Descriptors and raster
# ----------------------------------------------------------------------------

def check_raster():
    descriptor = model.Descriptor.for_frame(0x1000, 0x20000, 0x80000, 2, 512, 8)
    check("descriptor fields", (descriptor.hdr_base, descriptor.pay_base, descriptor.ras_base,
                                descriptor.width, descriptor.height) == (0x10, 0x200, 0x200, 1, 1))
    again = model.Descriptor.unpack(descriptor.pack())
    check("descriptor round trip", again.pack() == descriptor.pack())
    check("descriptor bits", descriptor.pack() >> 94 == 2 | 1 << 12 | 1 << 16)

    pixels = np.arange(8 * 512, dtype=np.int64).reshape(8, 512)
    beats = model.raster_beats(descriptor, pixels)
    bursts = [address for address, _ in beats[::64]]
    check("beat count", len(beats) == 1024)
    check("burst order", bursts[:5] == [0x80000, 0x80800, 0x81000, 0x81800, 0x80400])
    check("row 1 strip 1 line 2", bursts[14] == 0x83400)
    check("beat data", beats[1][1] == 4 | 5 << 32 | 6 << 64 | 7 << 96)


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def lossy_histogram(bins, lum, forward_depth):
    memory = {}
    results = []
    for i, (b, value) in enumerate(zip(bins, lum)):
        # the write of pixel i - 3 is the last one a read can see
        if i >= 3:
            memory[results[i - 3][0]] = results[i - 3][1]
        base = memory.get(b, (0, 0))
        if forward_depth >= 2 and i >= 2 and results[i - 2][0] == b:
            base = results[i - 2][1]
        if forward_depth >= 1 and i >= 1 and results[i - 1][0] == b:
            base = results[i - 1][1]
        results.append((b, (base[0] + 1, base[1] + int(value))))

    counts = [0] * 128
    sums = [0] * 128
    for b, (count, total) in results:
        counts[b] = count
        sums[b] = total
    return counts, sums


def check_samebin_case():
    case_dir = os.path.join(CASES_DIR, "samebin")
    memory = model.read_memory(os.path.join(case_dir, "mem.hex"))
    descriptors = [model.Descriptor.unpack(w) for w in model.read_hex_words(os.path.join(case_dir, "desc.hex"))]
    tmo = model.TmoModel()
    for word in model.read_hex_words(os.path.join(case_dir, "regs.hex")):
        tmo.write_register(word >> 32, word & 0xFFFFFFFF)

    red, green, blue = tmo.linear_frame(memory, descriptors[0])
    width = descriptors[0].pixels
    order = []
    for row in range(descriptors[0].lines // 4):
        for column in range(width // 8):
            for pixel in range(32):
                order.append((4 * row + pixel // 8, 8 * column + pixel % 8))
    rows, columns = zip(*order)
    bins = model.statistics_bin(red, green, blue)[rows, columns]
    lum = model.luminance(red, green, blue)[rows, columns]
    exact = model.histogram(red, green, blue)
    check("samebin exact histogram", lossy_histogram(bins, lum, 2) == exact)

    runs = {1: 0, 2: 0, 3: 0}
    index = 0
    while index < len(bins):
        length = 1
        while index + length < len(bins) and bins[index + length] == bins[index]:
            length += 1
        runs[min(length, 3)] = runs.get(min(length, 3), 0) + 1
        index += length
    pattern = sum(1 for i in range(len(bins) - 2) if bins[i] == bins[i + 2] != bins[i + 1])
    check("samebin runs", runs[1] > 100 and runs[2] > 100 and runs[3] > 100 and pattern > 100)

    reference = model.build_curve(*exact, [model.UNITY_GAIN] * 256)
    for depth in (0, 1):
        lossy = model.build_curve(*lossy_histogram(bins, lum, depth), [model.UNITY_GAIN] * 256)
        frame1 = tmo.linear_frame(memory, descriptors[1])
        outputs = []
        for gains in (reference, lossy):
            mapped = model.apply_gain(*frame1, gains)
            mapped = model.apply_matrix(*mapped, tmo.active)
            outputs.append(model.pack_pixels(*[model.encode_bt1886(c) for c in mapped]))
        check(f"samebin sees forwarding depth {depth}", not np.array_equal(*outputs))


def check_cases():
    for name in sorted(os.listdir(CASES_DIR)):
        case_dir = os.path.join(CASES_DIR, name)
        beats, frame_beats = model.run_case(case_dir)
        produced = [address << 128 | data for address, data in beats]
        check(f"case {name}", produced == model.read_hex_words(os.path.join(case_dir, "expect.hex")))
        check(f"case {name} frames", frame_beats == model.read_hex_words(os.path.join(case_dir, "frames.hex")))


def main():
    check_tiles()
    check_stages()
    check_bt1886_table()
    check_raster()
    check_samebin_case()
    check_cases()
    check("Booth digits of the bench's cases", gen_cases.count_digits(CASES_DIR) == 0)
    print(f"{results['passed']} passed, {results['failed']} failed")
    return 1 if results["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())
