#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_blocks.py - coded blocks and expected results for the lane testbench
# ----------------------------------------------------------------------------

"""Writes blocks.hex for tb_decode_lane.sv.

Each block is a record of 528 64-bit words:
  0        pass table word 0 (header)
  1..9     pass length words
  10       {status[7:0], last_plane[3:0], last_type[1:0], two, slot, 16'b0, decisions[31:0]}
  11       {category[7:0], 56'b0}
  16..271  byte buffer words of the block, from its base entry
  272..527 expected coefficient buffer entries (flags zero)
"""

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from htx import t1  # noqa: E402

RECORD_WORDS = 528

STYLE_NAMES = {
    t1.STYLE_RESET: "RESET",
    t1.STYLE_TERMALL: "TERMALL",
    t1.STYLE_VCAUSAL: "VCAUSAL",
    t1.STYLE_PTERM: "PTERM",
    t1.STYLE_SEGMARK: "SEGMARK",
}

# Categories for the cycle figures
CATEGORIES = ("dense", "sparse", "edge", "truncated", "mismarked", "directed")


# ----------------------------------------------------------------------------
# Content
# ----------------------------------------------------------------------------

def dense_values(rng, width, height, scale):
    values = []
    for _ in range(height):
        row = []
        for _ in range(width):
            magnitude = int(rng.expovariate(1.0 / scale))
            row.append(-magnitude if rng.random() < 0.5 else magnitude)
        values.append(row)
    return values


def sparse_values(rng, width, height, density, scale):
    values = []
    for _ in range(height):
        row = []
        for _ in range(width):
            if rng.random() < density:
                magnitude = 1 + int(rng.expovariate(1.0 / scale))
                row.append(-magnitude if rng.random() < 0.5 else magnitude)
            else:
                row.append(0)
        values.append(row)
    return values


def clip_planes(values, planes):
    limit = (1 << planes) - 1
    return [[max(-limit, min(limit, v)) for v in row] for row in values]


# ----------------------------------------------------------------------------
# Block encoding
# ----------------------------------------------------------------------------

def header_word(tag, mb, orientation, width, height, style, zero_planes, pass_count, total):
    word = tag & 0xFFFF
    word |= mb << 16
    word |= orientation << 21
    word |= (width - 1) << 23
    word |= (height - 1) << 28
    word |= style << 33
    word |= zero_planes << 39
    word |= pass_count << 44
    word |= total << 50
    return word


def make_block(rng, tag, values, mb, orientation, style, passes=None, cut=None, signalled_style=None):
    """Encode, optionally cut an unterminated stream after `cut` passes, and decode with the model."""
    height = len(values)
    width = len(values[0])
    band = t1.ORIENTATIONS[orientation]
    encoded = t1.encode_block(values, mb, band, style, passes)
    if encoded.pass_count == 0:
        return None
    data = encoded.data
    lengths = list(encoded.pass_lengths)
    pass_count = encoded.pass_count
    if cut is not None and not style & t1.STYLE_TERMALL and cut < pass_count:
        pass_count = cut
        lengths = lengths[:cut]
        data = data[:sum(lengths)]
    total = sum(lengths)
    if total > 2048:
        return None
    decode_style = style if signalled_style is None else signalled_style
    segments = lengths if decode_style & t1.STYLE_TERMALL else [total]
    decoded = t1.decode_block(data, segments, pass_count, encoded.coded_planes, band, decode_style,
                              width, height)
    kinds = {t1.PASS_CLEANUP: 0, t1.PASS_SIGPROP: 1, t1.PASS_MAGREF: 2}
    return {
        "tag": tag,
        "mb": mb,
        "orientation": orientation,
        "width": width,
        "height": height,
        "style": decode_style,
        "zero_planes": encoded.zero_planes,
        "pass_count": pass_count,
        "lengths": lengths,
        "data": data,
        "values": decoded.values,
        "symbols": decoded.symbols,
        "last_type": kinds[decoded.last_pass],
        "last_plane": decoded.last_plane,
        "status": 0x00 if decoded.marks_ok else 0x10,
    }


def record_words(block, slot, category):
    words = [0] * RECORD_WORDS
    total = len(block["data"])
    two = 1 if total > 1024 else 0
    words[0] = header_word(block["tag"], block["mb"], block["orientation"], block["width"],
                           block["height"], block["style"], block["zero_planes"],
                           block["pass_count"], total)
    for index, length in enumerate(block["lengths"]):
        words[1 + index // 4] |= length << (16 * (index % 4))
    words[10] = (block["symbols"] | (slot << 48) | (two << 49) | (block["last_type"] << 50)
                 | (block["last_plane"] << 52) | (block["status"] << 56))
    words[11] = CATEGORIES.index(category) << 56
    data = block["data"]
    for index in range((total + 7) // 8):
        chunk = data[8 * index:8 * index + 8]
        words[16 + index] = int.from_bytes(chunk.ljust(8, b"\0"), "little")
    for y, row in enumerate(block["values"]):
        for x, value in enumerate(row):
            entry = (y // 4) * 32 + x
            field = ((1 << 15) if value < 0 else 0) | ((abs(value) & 0xFFF) << 3)
            words[272 + entry] |= field << (16 * (y % 4))
    return words


# ----------------------------------------------------------------------------
# Block set
# ----------------------------------------------------------------------------

def random_style(rng):
    style = 0
    for bit in STYLE_NAMES:
        if rng.random() < 0.3:
            style |= bit
    return style


def block_set(rng, count):
    blocks = []
    tag = 0

    def add(category, *args, **kwargs):
        nonlocal tag
        block = make_block(rng, tag, *args, **kwargs)
        if block is not None:
            blocks.append((category, block))
            tag += 1

    # Directed: every style switch alone and all together, 1x1 to 32x32
    for style in [0] + list(STYLE_NAMES) + [sum(STYLE_NAMES)]:
        for width, height in ((1, 1), (32, 32), (3, 5), (32, 1), (1, 32), (17, 30)):
            values = clip_planes(dense_values(rng, width, height, 40.0), 10)
            add("directed", values, 10, rng.randrange(4), style)

    while len(blocks) < count:
        pick = rng.random()
        orientation = rng.randrange(4)
        style = random_style(rng)
        if pick < 0.30:
            values = clip_planes(dense_values(rng, 32, 32, rng.choice((8.0, 30.0, 120.0, 600.0))), 11)
            add("dense", values, rng.randrange(11, 14), orientation, style)
        elif pick < 0.55:
            values = sparse_values(rng, 32, 32, rng.choice((0.01, 0.05, 0.15)), rng.choice((4.0, 40.0)))
            add("sparse", clip_planes(values, 8), rng.randrange(8, 13), orientation, style)
        elif pick < 0.70:
            width = rng.randrange(1, 33)
            height = rng.randrange(1, 33)
            values = dense_values(rng, width, height, rng.choice((5.0, 60.0)))
            add("edge", clip_planes(values, 11), 12, orientation, style)
        elif pick < 0.92:
            values = clip_planes(dense_values(rng, 32, 32, rng.choice((10.0, 100.0))), 10)
            planes = t1.significant_planes(values)
            total = t1.max_passes(planes)
            if total < 2:
                continue
            passes = rng.randrange(1, total)
            if rng.random() < 0.5:
                add("truncated", values, 11, orientation, style, passes=passes)
            else:
                add("truncated", values, 11, orientation, style, cut=passes)
        else:
            # SEGMARK signalled on a stream coded without it: the marks read wrong
            values = clip_planes(dense_values(rng, 16, 16, 20.0), 10)
            base = style & ~t1.STYLE_SEGMARK & ~t1.STYLE_TERMALL
            add("mismarked", values, 10, orientation, base, signalled_style=base | t1.STYLE_SEGMARK)
    return blocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--count", type=int, default=120)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    blocks = block_set(rng, args.count)
    with open(args.out, "w") as handle:
        for index, (category, block) in enumerate(blocks):
            slot = 0 if len(block["data"]) > 1024 else index % 2
            for word in record_words(block, slot, category):
                handle.write(f"{word:016x}\n")
    print(f"{len(blocks)} blocks, {sum(b['symbols'] for _, b in blocks)} decisions")


if __name__ == "__main__":
    main()
