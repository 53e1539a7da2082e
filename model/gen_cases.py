#!/usr/bin/env python3
# ============================================================================
# gen_cases.py
# Writes the test cases and counts their Booth digits
# ============================================================================

import argparse
import json
import os
import sys

import numpy as np

import tmo_model as model

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
CASES_DIR = os.path.join(ROOT, "tests", "cases")
DESIGN = os.path.join(ROOT, "design.json")
GENERATOR = "model/gen_cases.py"

HEADER_REGION = 0x00000
PAYLOAD_REGION = 0x20000
RASTER_REGION = 0x80000
FRAME_HEADER_SPACE = 0x1000
FRAME_PAYLOAD_SPACE = 0x10000
FRAME_RASTER_SPACE = 0x10000

MIDRUN_NONE = 0
MIDRUN_TABLES = 1
MIDRUN_MATRIX = 2


# ----------------------------------------------------------------------------
# PQ tables
# ----------------------------------------------------------------------------

# SMPTE ST 2084 constants
PQ_M1 = 2610 / 16384
PQ_M2 = 2523 / 4096 * 128
PQ_C1 = 3424 / 4096
PQ_C2 = 2413 / 4096 * 32
PQ_C3 = 2392 / 4096 * 32


def pq_nits(code):
    signal = (code / 1023) ** (1 / PQ_M2)
    return 10000 * (max(signal - PQ_C1, 0) / (PQ_C2 - PQ_C3 * signal)) ** (1 / PQ_M1)


def pq_table(peak_nits):
    def linear(code):
        return min(65535.0, pq_nits(code) / peak_nits * 65535)

    words = []
    for segment in range(64):
        base = int(np.floor(linear(16 * segment) + 0.5))
        slope = int(np.floor((linear(16 * segment + 16) - base) / 4 + 0.5))
        slope = max(0, min(slope, 4095))
        words.append(base << 12 | slope)
    return words


def table_writes(tables):
    writes = []
    for component, table in enumerate(tables):
        for index, word in enumerate(table):
            writes.append((model.REG_PQ + 64 * component + index, word))
    return writes


def matrix_writes(matrix):
    writes = []
    for i, row in enumerate(matrix):
        for j, value in enumerate(row):
            # Negative coefficients are written sign extended, as software
            # would, so the ignored upper bits are exercised.
            writes.append((model.REG_MATRIX + 3 * i + j, value & 0xFFFFFFFF))
    return writes


# ----------------------------------------------------------------------------
# Content
# ----------------------------------------------------------------------------

def natural_frame(width, height, rng, shift=0):
    x = np.arange(width)[None, :] + shift
    y = np.arange(height)[:, None]

    # ramps, bars and edges
    luma = 220 + (x % 512) * 560 // 512 + 6 * y
    bars = (x // 48) % 5
    luma = np.where(bars == 1, 860 - luma // 4, luma)
    luma = np.where(bars == 3, 400 + 40 * ((x // 4) % 2), luma)
    luma = np.where((x // 96) % 7 == 5, 1000, luma)
    luma = np.where((x // 80) % 9 == 4, 20, luma)

    # noise of varying strength
    amplitude = np.array([0, 1, 2, 5, 12, 40])[(x // 40) % 6]
    luma = luma + np.round(rng.normal(0, 1, (height, width)) * amplitude).astype(np.int64)
    luma = np.clip(luma, 0, 1023)

    # chroma at half resolution
    cx = np.arange(width // 2)[None, :] + shift // 2
    cy = np.arange(height // 2)[:, None]
    blue = 512 + ((cx * 3) % 60 - 30) + 4 * cy
    red = 512 + 30 * np.sin(cx / 23.0) + 0 * cy
    red = np.where((cx // 32) % 8 == 2, 660, red)
    blue = np.where((cx // 52) % 9 == 3, 400, blue)
    chroma_noise = np.array([0, 0, 1, 3])[(cx // 24) % 4]
    blue = blue + np.round(rng.normal(0, 1, blue.shape) * chroma_noise)
    red = red + np.round(rng.normal(0, 1, red.shape) * chroma_noise)
    blue = np.clip(np.round(blue), 0, 1023).astype(np.int64)
    red = np.clip(np.round(red), 0, 1023).astype(np.int64)
    return luma.astype(np.int64), blue, red


def noise_frame(width, height, rng):
    return (rng.integers(0, 1024, (height, width), dtype=np.int64),
            rng.integers(0, 1024, (height // 2, width // 2), dtype=np.int64),
            rng.integers(0, 1024, (height // 2, width // 2), dtype=np.int64))


def flat_frame(width, height, rng, variant):
    luma = np.zeros((height, width), dtype=np.int64)
    blue = np.zeros((height // 2, width // 2), dtype=np.int64)
    red = np.zeros((height // 2, width // 2), dtype=np.int64)
    levels = (0, 100, 700, 1023)
    kinds = 8

    for row in range(height // 4):
        for column in range(width // 8):
            kind = (column + row + variant) % kinds
            level = levels[(column // kinds + row + variant) % 4]
            other = levels[(column // kinds + row + variant + 1) % 4]
            luma_tile = np.full((4, 8), level)
            blue_tile = np.full((2, 4), level)
            red_tile = np.full((2, 4), level)

            # flat luma, textured chroma
            if kind == 1:
                blue_tile = rng.integers(0, 1024, (2, 4))
                red_tile = np.full((2, 4), other)

            # textured luma, flat chroma
            elif kind == 2:
                luma_tile = level + rng.integers(-3, 4, (4, 8))

            # three components flat at different levels
            elif kind == 3:
                blue_tile = np.full((2, 4), other)
                red_tile = np.full((2, 4), levels[(level // 100 + 2) % 4])

            # gradient that wraps modulo 1024
            elif kind == 4:
                luma_tile = 1020 + np.arange(8)[None, :] + np.arange(4)[:, None]

            # single step edge inside the tile
            elif kind == 5:
                luma_tile = np.where(np.arange(8)[None, :] < 3, level, other) + 0 * np.arange(4)[:, None]

            # one sample off the flat level
            elif kind == 6:
                luma_tile = np.full((4, 8), level)
                luma_tile[3, 7] = other

            # falling ramp, residuals of -1 and 0 only
            elif kind == 7:
                luma_tile = level - np.arange(8)[None, :] + 0 * np.arange(4)[:, None]
                blue_tile = np.full((2, 4), level) - np.arange(4)[None, :]

            luma[4 * row:4 * row + 4, 8 * column:8 * column + 8] = np.asarray(luma_tile) % 1024
            blue[2 * row:2 * row + 2, 4 * column:4 * column + 4] = np.asarray(blue_tile) % 1024
            red[2 * row:2 * row + 2, 4 * column:4 * column + 4] = np.clip(red_tile, 0, 1023)
    return luma, blue, red


def bin_luma_codes(table):
    codes = np.arange(1024, dtype=np.int64)
    neutral = np.full(512, 512, dtype=np.int64)[None, :]
    red, green, blue = model.convert_colour(codes[None, :], neutral, neutral)
    linear = model.pq_eotf(red[:, ::2], table)
    bins = model.statistics_bin(linear, linear, linear)[0]
    members = {}
    for code, bin_index in zip(codes[::2], bins):
        members.setdefault(int(bin_index), []).append(int(code))
    return members


def samebin_frame(width, height, rng, table):
    members = bin_luma_codes(table)
    usable = sorted(b for b, codes in members.items() if b >= 24)
    chosen = [usable[i] for i in np.linspace(0, len(usable) - 1, 40).astype(int)]

    # runs of 1, 2 and 3 and the pattern x, y, x
    stream = []
    previous = None
    while len(stream) < width * height:
        pattern = rng.integers(0, 4)
        first = previous
        while first == previous:
            first = chosen[rng.integers(0, len(chosen))]
        if pattern < 3:
            stream.extend([first] * (pattern + 1))
            previous = first
        else:
            second = first
            while second == first:
                second = chosen[rng.integers(0, len(chosen))]
            stream.extend([first, second, first])
            previous = first
    stream = stream[:width * height]

    luma = np.zeros((height, width), dtype=np.int64)
    tiles_per_row = width // 8
    for position, bin_index in enumerate(stream):
        tile, pixel = divmod(position, 32)
        row, column = divmod(tile, tiles_per_row)
        codes = members[bin_index]
        luma[4 * row + pixel // 8, 8 * column + pixel % 8] = codes[rng.integers(0, len(codes))]
    neutral = np.full((height // 2, width // 2), 512, dtype=np.int64)
    return luma, neutral, neutral.copy(), stream


# ----------------------------------------------------------------------------
# Frame encoding
# ----------------------------------------------------------------------------

class Frame:

    def __init__(self, planes, forced_width=None, permute_slots=False, wide_fields=()):
        self.planes = planes
        self.forced_width = forced_width
        self.permute_slots = permute_slots
        self.wide_fields = wide_fields
        self.stride_kb = None
        self.header_address = None


def store_frame(memory, frame, index, rng):
    luma, blue, red = frame.planes
    height, width = luma.shape
    header_base = frame.header_address or HEADER_REGION + index * FRAME_HEADER_SPACE
    payload_base = PAYLOAD_REGION + index * FRAME_PAYLOAD_SPACE
    raster_base = RASTER_REGION + index * FRAME_RASTER_SPACE
    stride_kb = frame.stride_kb or width // 256

    tiles_per_row = width // 8
    tile_count = tiles_per_row * height // 4
    slots = np.arange(tile_count)
    if frame.permute_slots:
        slots = rng.permutation(tile_count)
    assert tile_count * 64 <= FRAME_PAYLOAD_SPACE

    width_counts = {}
    for tile in range(tile_count):
        row, column = divmod(tile, tiles_per_row)
        blocks = model.tile_blocks(luma, blue, red, row, column)
        widths, payload = model.encode_tile(blocks, frame.forced_width)
        fields = list(widths)

        # fields above 10 decode as 10
        if tile in frame.wide_fields:
            widths, payload = model.encode_tile(blocks, 10)
            fields = [11 + tile % 5, 15, 12]

        for width_value in widths:
            width_counts[width_value] = width_counts.get(width_value, 0) + 1
        slot = int(slots[tile])
        memory.write32(header_base + 4 * tile, model.header_word(fields, slot))
        address = payload_base + 64 * slot
        for beat in range(model.payload_beats(widths)):
            memory.write_beat(address + 16 * beat, (payload >> (128 * beat)) & ((1 << 128) - 1))

    descriptor = model.Descriptor.for_frame(header_base, payload_base, raster_base,
                                            stride_kb, width, height)
    return descriptor, width_counts


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

def write_hex(path, words, digits, note):
    with open(path, "w") as handle:
        handle.write(f"// generated by {GENERATOR}: {note}\n")
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def write_memory(path, memory):
    with open(path, "w") as handle:
        handle.write(f"// generated by {GENERATOR}: 128-bit words, @ byte address >> 4\n")
        expected = None
        for index in sorted(memory.words):
            if index != expected:
                handle.write(f"@{index:x}\n")
            handle.write(f"{memory.words[index]:032x}\n")
            expected = index + 1


def write_case(name, frames, setup, midrun=(), midrun_frame=None, midrun_kind=MIDRUN_NONE,
               latency=0, incompressible=False, seed=1):
    rng = np.random.default_rng(seed)
    case_dir = os.path.join(settings["out"], name)
    os.makedirs(case_dir, exist_ok=True)

    memory = model.Memory()
    descriptors = []
    widths = {}
    for index, frame in enumerate(frames):
        descriptor, counts = store_frame(memory, frame, index, rng)
        descriptors.append(descriptor)
        for key, value in counts.items():
            widths[key] = widths.get(key, 0) + value
    assert max(memory.words) < 0x10000

    beat_total = sum(d.pixels * d.lines // 4 for d in descriptors)
    info = [
        len(frames),
        len(setup),
        beat_total,
        len(midrun),
        0xFFFFFFFF if midrun_frame is None else midrun_frame,
        midrun_kind,
        latency,
        1 if incompressible else 0,
        descriptors[0].pixels,
        descriptors[0].lines,
    ]

    write_hex(os.path.join(case_dir, "info.hex"), info, 8,
              "frames, setup writes, beats, mid-run writes, mid-run frame, kind, latency, "
              "flags, width, height")
    write_memory(os.path.join(case_dir, "mem.hex"), memory)
    write_hex(os.path.join(case_dir, "regs.hex"), [a << 32 | d for a, d in setup], 12,
              "setup register writes {addr, data}")
    write_hex(os.path.join(case_dir, "regs2.hex"), [a << 32 | d for a, d in midrun], 12,
              "mid-run register writes {addr, data}")
    write_hex(os.path.join(case_dir, "desc.hex"), [d.pack() for d in descriptors], 32,
              "descriptors in frame order")

    beats, frame_beats = model.run_case(case_dir)
    assert len(beats) == beat_total
    write_hex(os.path.join(case_dir, "expect.hex"), [a << 128 | d for a, d in beats], 42,
              "write beats {awaddr, wdata} in issue order")
    write_hex(os.path.join(case_dir, "frames.hex"), frame_beats, 8,
              "write beats per frame")

    shape = ", ".join(f"{d.pixels}x{d.lines}" for d in descriptors)
    histogram = " ".join(f"{k}:{widths[k]}" for k in sorted(widths))
    print(f"{name:10s} frames {shape}  beats {beat_total}  widths {histogram}")


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

DEFAULT_TABLES = [pq_table(1000)] * 3
BRIGHT_TABLES = [pq_table(4000), pq_table(3000), pq_table(2000)]

SWAP_MATRIX = (
    (16000, -4000, -3000),
    (-2000, 3000, 7500),
    (1000, 6000, 1200),
)

# Radix-4 digits of these five, row 0 first. Each row from 1 to 7 holds every
# digit once, and row 0 each of the four that it can hold:
#   24936    0  -2  -1  +2  +1   0  -2  +2
#  -10610   -2   0  +1  -2  -1  +2  +1  -1
#   10311   -1  +2   0  +1   0  -2  -1  +1
#  -25181   -1  +1  -2  -1  +2  -1  +2  -2
#     541   +1  -1  +2   0  -2  +1   0   0
# Row 7 sets the size, and the signs alternate around the cycle, so every row
# of every Booth matrix holds a positive coefficient.
BOOTH_VALUES = (24936, -10610, 10311, -25181, 541)
BOOTH_CASES = 5


def booth_matrix(index):
    return tuple(tuple(BOOTH_VALUES[(index + i + j) % len(BOOTH_VALUES)] for j in range(3))
                 for i in range(3))


def case_basic():
    rng = np.random.default_rng(11)
    first = Frame(natural_frame(256, 8, rng))
    second = Frame(natural_frame(256, 8, rng, shift=37), permute_slots=True)
    second.stride_kb = 2
    write_case("basic", [first, second], table_writes(DEFAULT_TABLES), seed=12)


def case_workload():
    rng = np.random.default_rng(21)
    frames = [Frame(noise_frame(512, 8, rng), forced_width=10),
              Frame(natural_frame(512, 8, rng, shift=200)),
              Frame(noise_frame(512, 8, rng), forced_width=10)]
    write_case("workload", frames, table_writes(DEFAULT_TABLES), latency=200,
               incompressible=True, seed=22)


def case_wide():
    rng = np.random.default_rng(31)
    frames = [Frame(natural_frame(4096, 4, rng, shift=5))]

    # header bursts cross the 64 KB boundary at 0x10000
    frames[0].header_address = 0xFC00
    write_case("wide", frames, table_writes(DEFAULT_TABLES), seed=32)


def case_flat():
    rng = np.random.default_rng(41)
    first = Frame(flat_frame(256, 8, rng, 0), wide_fields=(7, 40))
    second = Frame(flat_frame(256, 8, rng, 3))
    write_case("flat", [first, second], table_writes(DEFAULT_TABLES), seed=42)


def case_samebin():
    rng = np.random.default_rng(51)
    frames = []
    for _ in range(2):
        luma, blue, red, _ = samebin_frame(256, 8, rng, DEFAULT_TABLES[0])
        frames.append(Frame((luma, blue, red)))
    write_case("samebin", frames, table_writes(DEFAULT_TABLES), seed=52)


def case_tables():
    rng = np.random.default_rng(61)
    frames = [Frame(natural_frame(256, 8, rng, shift=64 * i)) for i in range(3)]
    for frame in frames:
        frame.stride_kb = 2
    write_case("tables", frames, table_writes(DEFAULT_TABLES),
               midrun=table_writes(BRIGHT_TABLES), midrun_frame=2,
               midrun_kind=MIDRUN_TABLES, seed=62)


def case_matrix():
    rng = np.random.default_rng(71)
    frames = [Frame(natural_frame(256, 8, rng, shift=90 * i)) for i in range(3)]
    write_case("matrix", frames, table_writes(DEFAULT_TABLES),
               midrun=matrix_writes(SWAP_MATRIX), midrun_frame=1,
               midrun_kind=MIDRUN_MATRIX, seed=72)


def case_odd():
    rng = np.random.default_rng(101)
    frames = [Frame(natural_frame(256, 4, rng)),
              Frame(natural_frame(512, 4, rng, shift=120))]
    write_case("odd", frames, table_writes(DEFAULT_TABLES),
               midrun=matrix_writes(booth_matrix(0)), midrun_frame=0,
               midrun_kind=MIDRUN_MATRIX, seed=102)


def case_booth(index):
    rng = np.random.default_rng(81 + index)
    frames = [Frame(noise_frame(256, 8, rng)),
              Frame(natural_frame(256, 8, rng, shift=50 * index))]
    matrix = [list(row) for row in booth_matrix(index)]
    for i, j, value in settings["drop"]:
        if matrix[i][j] == value:
            matrix[i][j] = 0
    write_case(f"booth_{index + 1}", frames, table_writes(DEFAULT_TABLES),
               midrun=matrix_writes(matrix), midrun_frame=0,
               midrun_kind=MIDRUN_MATRIX, seed=91 + index)


CASES = {
    "basic": case_basic,
    "workload": case_workload,
    "wide": case_wide,
    "flat": case_flat,
    "samebin": case_samebin,
    "tables": case_tables,
    "matrix": case_matrix,
    "odd": case_odd,
}
for booth_index in range(BOOTH_CASES):
    CASES[f"booth_{booth_index + 1}"] = lambda index=booth_index: case_booth(index)

settings = {"out": CASES_DIR, "drop": []}


# ----------------------------------------------------------------------------
# Booth digit count
# ----------------------------------------------------------------------------

# Each multiplier recodes one operand in radix 4 (tmo_booth_encode): the
# coefficient in tmo_gamut (16 bits, 8 rows) and the linear component in
# tmo_gain (zero-extended to 17 bits, 9 rows). The gain itself is the
# multiplicand and is not recoded.
DIGIT_VALUES = (-2, -1, 0, 1, 2)
GAMUT_ROWS = 8
GAIN_ROWS = 9


def booth_digits(values, bits, rows):
    values = np.asarray(values, dtype=np.int64) & ((1 << bits) - 1)
    digits = []
    for row in range(rows):
        below = (values >> (2 * row - 1)) & 1 if row else np.zeros_like(values)
        low = (values >> (2 * row)) & 1
        high = (values >> min(2 * row + 1, bits - 1)) & 1
        digits.append(-2 * high + low + below)
    return digits


def legal_pairs(values, bits, rows):
    return {(row, int(d)) for row, column in enumerate(booth_digits(values, bits, rows))
            for d in np.unique(column)}


def bench_cases():
    with open(DESIGN) as handle:
        runs = json.load(handle)["bench"]["plusargs"]
    names = []
    for run in runs:
        arguments = dict(a[1:].split("=", 1) for a in run.split() if "=" in a)
        found = [arguments.get("case", arguments.get("test"))]
        found += arguments.get("next_case", "").split(",")
        names += [n for n in found if n and n not in names]
    return names


def digit_reach(case_dirs):
    gamut_legal = legal_pairs(np.arange(-32768, 32768), 16, GAMUT_ROWS)
    gain_legal = legal_pairs(np.arange(65536), 17, GAIN_ROWS)
    multipliers = [(f"K_{i}{j}", gamut_legal) for i in range(3) for j in range(3)]
    multipliers += [(f"gain {c}", gain_legal) for c in "RGB"]
    reached = {name: {} for name, _ in multipliers}

    def add(name, digits, mask):
        for row, column in enumerate(digits):
            values, counts = np.unique(column[mask], return_counts=True)
            for d, n in zip(values, counts):
                key = (row, int(d))
                reached[name][key] = reached[name].get(key, 0) + int(n)

    for case_dir in case_dirs:
        frames = []
        model.run_case(case_dir, operands=frames)
        for frame in frames:
            # gain products that do not saturate
            gain = frame["gain"].ravel()
            for c, component in zip("RGB", frame["linear"]):
                component = component.ravel()
                mask = (gain > 0) & (((component * gain + 512) >> 10) < 65535)
                add(f"gain {c}", booth_digits(component, 17, GAIN_ROWS), mask)

            # matrix products whose output row is neither 0 nor full scale
            inputs = [x.ravel() for x in frame["mapped"]]
            for i, row in enumerate(frame["matrix"]):
                total = sum(k * x for k, x in zip(row, inputs))
                output = (total + 4096) >> 13
                inside = (output > 0) & (output < 65535)
                for j, k in enumerate(row):
                    mask = inside & (inputs[j] > 0)
                    digits = [np.full(mask.shape, d) for d in booth_digits([k], 16, GAMUT_ROWS)]
                    add(f"K_{i}{j}", digits, mask)
    return multipliers, reached


def count_digits(out_dir):
    names = bench_cases()
    absent = [n for n in names if not os.path.isdir(os.path.join(out_dir, n))]
    if absent:
        print(f"DIGITS FAIL: cases of the bench not in {out_dir}: {' '.join(absent)}")
        return 1

    multipliers, reached = digit_reach([os.path.join(out_dir, n) for n in names])
    print(f"Booth digits over the bench's cases: {' '.join(names)}")
    print("# reached, . no legal operand has it, ? missing; digits -2 -1 0 +1 +2 by row")
    print(f"{'multiplier':11s} " + " ".join(f"row {r:<2d}" for r in range(GAIN_ROWS))
          + "  pairs      fewest pixels")
    missing = []
    total = 0
    found = 0
    for name, legal in multipliers:
        rows = max(r for r, _ in legal) + 1
        cells = []
        for row in range(rows):
            marks = ""
            for d in DIGIT_VALUES:
                if (row, d) not in legal:
                    marks += "."
                elif reached[name].get((row, d), 0) > 0:
                    marks += "#"
                else:
                    marks += "?"
                    missing.append((name, row, d))
            cells.append(f"{marks:6s}")
        hits = [reached[name].get(pair, 0) for pair in legal]
        have = sum(1 for n in hits if n > 0)
        total += len(legal)
        found += have
        padding = "       " * (GAIN_ROWS - rows)
        print(f"{name:11s} " + " ".join(cells) + padding
              + f"  {have:2d} of {len(legal):2d}   {min(hits)}")
    print(f"{found} of {total} multiplier, row and digit pairs reached")
    if missing:
        print(f"DIGITS FAIL: {len(missing)} pairs missing")
        for name, _ in multipliers:
            rows = {}
            for where, row, d in missing:
                if where == name:
                    rows.setdefault(row, []).append(f"{d:+d}" if d else "0")
            if rows:
                print(f"  {name}: " + ", ".join(f"row {r} {' '.join(ds)}" for r, ds in sorted(rows.items())))
        return 1
    print("DIGITS PASS")
    return 0


def parse_drop(text):
    name, value = text.split("=")
    if len(name) != 4 or not name.startswith("K_"):
        raise argparse.ArgumentTypeError(f"{text}: expected K_ij=VALUE")
    return int(name[2]), int(name[3]), int(value, 0)


def main(arguments):
    parser = argparse.ArgumentParser(description="Writes the test cases and counts their Booth digits")
    parser.add_argument("names", nargs="*", help="cases to write, default all")
    parser.add_argument("--out", default=CASES_DIR, help="folder of the cases")
    parser.add_argument("--drop", action="append", type=parse_drop, default=[],
                        help="K_ij=VALUE: write 0 where a Booth matrix holds VALUE at K_ij")
    parser.add_argument("--count", action="store_true", help="count the digits only, write nothing")
    options = parser.parse_args(arguments)
    for name in options.names:
        if name not in CASES:
            parser.error(f"no case {name}; the cases are {' '.join(CASES)}")

    settings["out"] = options.out
    settings["drop"] = options.drop
    if not options.count:
        for name in options.names or CASES:
            CASES[name]()
    return count_digits(options.out)


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
