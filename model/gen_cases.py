#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_cases.py - testbench case sets from the reference model
# ----------------------------------------------------------------------------

import argparse
import difflib
import functools
import importlib.util
import multiprocessing
import os
import shutil
import sys
import tempfile
import time
from dataclasses import dataclass, field

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from htx import ht, t1, transcode                          # noqa: E402
from htx.ht_tables import popcount, select_row             # noqa: E402
from htx.mq import Contexts, MqEncoder                     # noqa: E402

SEED = 0x48545801
GENERATOR = "model/gen_cases.py"

# ----------------------------------------------------------------------------
# Packet and record fields
# ----------------------------------------------------------------------------

PACKET_CONFIG = 0x01
PACKET_BLOCK  = 0x02

STATUS_OK       = 0x00
STATUS_SUBBAND  = 0x01
STATUS_BYPASS   = 0x02
STATUS_PLANES   = 0x03
STATUS_PASSES   = 0x04
STATUS_TOO_LONG = 0x05
STATUS_LENGTH   = 0x06
STATUS_SEGMARK  = 0x10

MAX_CODED_PLANES = 12
MAX_BLOCK_BYTES  = 2048
SLOT_BYTES       = 1024

RESET   = t1.STYLE_RESET
TERMALL = t1.STYLE_TERMALL
VCAUSAL = t1.STYLE_VCAUSAL
PTERM   = t1.STYLE_PTERM
SEGMARK = t1.STYLE_SEGMARK
BYPASS  = t1.STYLE_BYPASS

STYLE_LETTERS = ((BYPASS, "B"), (RESET, "R"), (TERMALL, "T"), (VCAUSAL, "V"), (PTERM, "P"),
                 (SEGMARK, "S"))
STYLE_SWITCHES = (RESET, TERMALL, VCAUSAL, PTERM, SEGMARK)

ORIENTATIONS = t1.ORIENTATIONS

# ----------------------------------------------------------------------------
# Subband table
# ----------------------------------------------------------------------------

# index  orientation  Mb
SUBBANDS = (
    (0,  "LL", 12),
    (1,  "HL", 13), (2,  "LH", 13), (3,  "HH", 14),
    (4,  "HL", 12), (5,  "LH", 12), (6,  "HH", 13),
    (7,  "HL", 11), (8,  "LH", 11), (9,  "HH", 12),
    (10, "HL", 10), (11, "LH", 10), (12, "HH", 11),
    (13, "HL",  9), (14, "LH",  9), (15, "HH", 10),
    (16, "HL",  8), (17, "LH",  8), (18, "HH",  9),
    (63, "LL", 14),
)
SUBBAND = {index: (orientation, mb) for index, orientation, mb in SUBBANDS}

# subbands by use
DENSE_SUBBANDS  = (0, 63, 1, 2, 4, 5, 7, 8, 10, 11)
DETAIL_SUBBANDS = (1, 2, 4, 5, 7, 8, 10, 11)
SPARSE_SUBBANDS = (3, 6, 9, 12, 15, 18, 13, 14, 16, 17)
ALL_SUBBANDS    = tuple(index for index, _, _ in SUBBANDS)


# ----------------------------------------------------------------------------
# Random draws
# ----------------------------------------------------------------------------

class Draw:
    """Uniform draws only, since numpy may change the streams of its other samplers."""

    def __init__(self, *seed):
        self.generator = np.random.Generator(np.random.PCG64(np.random.SeedSequence(list(seed))))

    def uniform(self, low=0.0, high=1.0, shape=None):
        return low + (high - low) * self.generator.random(shape)

    def integer(self, low, high):
        return low + min(int(self.generator.random() * (high - low + 1)), high - low)

    def choice(self, items):
        return items[self.integer(0, len(items) - 1)]

    def chance(self, probability):
        return self.generator.random() < probability

    def shuffle(self, items):
        keys = self.generator.random(len(items))
        return [items[k] for k in np.argsort(keys, kind="stable")]

    def pick(self, count, total):
        """A set of count indices out of range(total)."""
        return set(self.shuffle(list(range(total)))[:count])

    def laplace(self, shape):
        u = self.generator.random(shape) - 0.5
        return -np.sign(u) * np.log1p(-2.0 * np.minimum(np.abs(u), 0.4999999))

    def signs(self, shape):
        return np.where(self.generator.random(shape) < 0.5, -1, 1)

    def bytes(self, count):
        return bytes(int(v) for v in self.generator.random(count) * 256)


# ----------------------------------------------------------------------------
# Coefficient fields
# ----------------------------------------------------------------------------

def smooth_field(draw, width, height, terms=3):
    y, x = np.mgrid[0:height, 0:width]
    field = np.zeros((height, width))
    for _ in range(terms):
        fx = draw.uniform(0.0, 0.12)
        fy = draw.uniform(0.0, 0.12)
        phase = draw.uniform(0.0, 2.0 * np.pi)
        field += draw.uniform(0.3, 1.0) * np.cos(2.0 * np.pi * (fx * x + fy * y) + phase)
    return field / max(np.abs(field).max(), 1e-9)


def edge_field(draw, width, height, orientation):
    """Wavelet response of one edge, a signed doublet across it."""
    y, x = np.mgrid[0:height, 0:width]
    spread = draw.uniform(0.7, 1.6)
    if orientation == "HL":
        distance = x - draw.uniform(0, width)
        along = y
    elif orientation == "LH":
        distance = y - draw.uniform(0, height)
        along = x
    else:
        slope = draw.choice((-1.0, 1.0))
        distance = (x - slope * y - draw.uniform(-16, 48)) / np.sqrt(2.0)
        along = x + slope * y
    profile = distance / spread * np.exp(-0.5 * (distance / spread) ** 2)
    modulation = 0.6 + 0.4 * np.cos(2.0 * np.pi * draw.uniform(0.0, 0.08) * along
                                    + draw.uniform(0.0, 2.0 * np.pi))
    return profile * modulation / 0.61


def fit_planes(draw, values, planes):
    """Round, clip to planes bits and make the largest sample need all of them."""
    top = (1 << planes) - 1
    values = np.clip(np.rint(values), -top, top).astype(np.int64)
    if planes == 0:
        return np.zeros_like(values)
    flat = np.abs(values).ravel()
    peak = int(np.argmax(flat))
    if flat[peak] < 1 << (planes - 1):
        sign = -1 if values.ravel()[peak] < 0 else 1
        values.ravel()[peak] = sign * draw.integer(1 << (planes - 1), top)
    return values


def dense_values(draw, width, height, orientation, planes, spread, full_below=None, edges=1):
    """Smooth plus Laplacian field, about spread in the bulk and 2^planes at the peaks."""
    envelope = 0.35 + 0.65 * (smooth_field(draw, width, height) + 1.0) / 2.0
    bulk = draw.laplace((height, width)) * spread * envelope
    if orientation == "LL":
        values = smooth_field(draw, width, height) * draw.uniform(0.55, 0.95) * (1 << planes) + bulk
    else:
        values = bulk
        for _ in range(edges):
            values = values + edge_field(draw, width, height, orientation) \
                * draw.uniform(0.25, 0.7) * (1 << planes)
    values = fit_planes(draw, values, planes)
    if full_below is not None:
        signs = np.where(values < 0, -1, np.where(values > 0, 1, draw.signs(values.shape)))
        values = signs * (np.abs(values) | (1 << full_below))
    return values


def sparse_values(draw, width, height, planes, count):
    values = np.zeros((height, width), dtype=np.int64)
    cells = draw.shuffle(list(range(width * height)))[:count]
    top = (1 << planes) - 1
    for number, cell in enumerate(cells):
        magnitude = draw.integer(1 << (planes - 1), top) if number == 0 else draw.integer(1, top)
        values.ravel()[cell] = magnitude * draw.choice((-1, 1))
    return values


# ----------------------------------------------------------------------------
# Part 1 coding
# ----------------------------------------------------------------------------

@dataclass
class Block:
    """A code-block packet before it is framed."""
    tag: int
    subband: int
    width: int
    height: int
    style: int
    zero_planes: int
    pass_lengths: list
    data: bytes
    label: str = ""

    @property
    def pass_count(self):
        return len(self.pass_lengths)


def as_rows(values):
    return [[int(v) for v in row] for row in np.asarray(values)]


def encode_forced(values, coded_planes, orientation, style, pass_count, wrong_mark=None):
    """Part 1 coding with a given K and an optional wrong segmentation symbol.

    This follows t1.encode_block pass for pass. It is needed for blocks whose top coded planes are
    empty and for a SEGMARK group coded as 1011 in the cleanup pass numbered wrong_mark.
    """
    rows = as_rows(values)
    engine = t1.BitPlaneCoder(len(rows[0]), len(rows), orientation, style, source=rows)
    contexts = Contexts(t1.INITIAL_STATES)
    encoder = MqEncoder(contexts)
    engine.coder = encoder
    schedule = t1.pass_schedule(pass_count, coded_planes)
    segments = []
    committed = []
    cleanups = 0
    for number, (kind, plane) in enumerate(schedule):
        if number > 0 and style & RESET:
            contexts.reset()
        engine.run_pass(kind, plane)
        if kind == t1.PASS_CLEANUP and style & SEGMARK:
            marks = (1, 0, 1, 1) if cleanups == wrong_mark else (1, 0, 1, 0)
            for bit in marks:
                engine.symbol(t1.CONTEXT_UNIFORM, bit)
            cleanups += 1
        if style & TERMALL or number == pass_count - 1:
            segments.append(encoder.flush_predictable() if style & PTERM else encoder.flush())
            encoder.start()
        else:
            committed.append(encoder.committed_bytes())
    data = b"".join(segments)
    if style & TERMALL:
        return [len(segment) for segment in segments], data
    lengths = []
    previous = 0
    for count in committed:
        count = min(count, len(data))
        lengths.append(count - previous)
        previous = count
    lengths.append(len(data) - previous)
    return lengths, data


def encode(values, mb, orientation, style, passes=None, cut=False, extend_to=None):
    """Zero planes, pass lengths and bytes of a block.

    With cut the full stream is coded and then truncated after the given passes at the bytes
    committed so far, as a rate allocator does, and extend_to keeps further bytes of the same
    segment in the last pass. Otherwise the coder terminates the segment after the last pass.
    """
    rows = as_rows(values)
    if not cut:
        encoded = t1.encode_block(rows, mb, orientation, style, passes)
        return encoded.zero_planes, list(encoded.pass_lengths), encoded.data
    encoded = t1.encode_block(rows, mb, orientation, style)
    count = encoded.pass_count if passes is None else min(passes, encoded.pass_count)
    if extend_to is not None:
        while count > 1 and sum(encoded.pass_lengths[:count]) > extend_to:
            count -= 1
    lengths = list(encoded.pass_lengths[:count])
    total = sum(lengths)
    if extend_to is not None and count and not style & TERMALL:
        extra = min(extend_to, len(encoded.data)) - total
        if extra > 0:
            lengths[-1] += extra
            total += extra
    return encoded.zero_planes, lengths, encoded.data[:total]


def make_block(tag, subband, values, style, passes=None, cut=False, extend_to=None, label="", entry=None):
    """The BYPASS bit is only signalled, for rejected packets; the bytes are coded without it."""
    orientation, mb = entry or SUBBAND[subband]
    values = np.asarray(values)
    zero_planes, lengths, data = encode(values, mb, orientation, style & ~BYPASS, passes, cut, extend_to)
    return Block(tag, subband, values.shape[1], values.shape[0], style, zero_planes, lengths, data,
                 label)


def make_forced(tag, subband, values, coded_planes, style, passes, wrong_mark=None, label=""):
    orientation, mb = SUBBAND[subband]
    values = np.asarray(values)
    lengths, data = encode_forced(values, coded_planes, orientation, style, passes, wrong_mark)
    return Block(tag, subband, values.shape[1], values.shape[0], style, mb - coded_planes, lengths,
                 data, label)


def empty_block(tag, subband, width, height, style, zero_planes, label="empty"):
    return Block(tag, subband, width, height, style, zero_planes, [], b"", label)


def check_forced_encoder():
    """encode_forced must equal the model encoder wherever both apply."""
    draw = Draw(SEED, 99)
    for combination in range(32):
        style = sum(bit for k, bit in enumerate(STYLE_SWITCHES) if combination >> k & 1)
        values = dense_values(draw, 9, 6, ORIENTATIONS[combination % 4], 5, 2.0)
        passes = draw.integer(1, 13)
        encoded = t1.encode_block(as_rows(values), 12, ORIENTATIONS[combination % 4], style, passes)
        lengths, data = encode_forced(values, encoded.coded_planes, ORIENTATIONS[combination % 4],
                                      style, encoded.pass_count)
        if (lengths, data) != (list(encoded.pass_lengths), encoded.data):
            raise AssertionError("encode_forced differs from t1.encode_block, style 0x%02x" % style)


# ----------------------------------------------------------------------------
# Packets
# ----------------------------------------------------------------------------

def pack_bytes(data):
    words = []
    for start in range(0, len(data), 8):
        words.append(int.from_bytes(data[start:start + 8].ljust(8, b"\0"), "little"))
    return words


def config_packet(first, entries):
    """entries: (orientation, Mb) pairs from entry first on."""
    codes = bytes(mb | ORIENTATIONS.index(orientation) << 5 for orientation, mb in entries)
    return [PACKET_CONFIG | first << 8 | len(entries) << 16] + pack_bytes(codes)


def table_packets():
    """The common table: entries 0 to 18 in one packet, entry 63 in another."""
    return [config_packet(0, [SUBBAND[index] for index in range(19)]), config_packet(63, [SUBBAND[63]])]


def block_packet(block, ignored_bits=False):
    beats = [PACKET_BLOCK | block.subband << 8 | block.tag << 16 | (block.width - 1) << 32
             | (block.height - 1) << 40 | block.style << 48 | block.zero_planes << 56,
             block.pass_count]
    if ignored_bits:
        beats[0] |= 0xE0C0_C0E0_0000_C000
        beats[1] |= 0x5A5A_5A5A_5A5A_5A00
    for start in range(0, block.pass_count, 4):
        word = 0
        for offset, length in enumerate(block.pass_lengths[start:start + 4]):
            word |= length << 16 * offset
        beats.append(word)
    return beats + pack_bytes(block.data)


# ----------------------------------------------------------------------------
# Ingest model
# ----------------------------------------------------------------------------

@dataclass
class Parsed:
    """One code-block packet as the ingest sees it."""
    tag: int
    status: int
    source: transcode.SourceBlock = None


def ceil_div(a, b):
    return -(-a // b)


class Ingest:
    """Subband table and packet checks in the order of the interface specification."""

    def __init__(self):
        self.table = [None] * 64

    def packet(self, beats):
        kind = beats[0] & 0xFF
        if kind == PACKET_CONFIG:
            self.configure(beats)
            return None
        if kind == PACKET_BLOCK:
            return self.code_block(beats)
        return None

    def configure(self, beats):
        first = beats[0] >> 8 & 0x3F
        count = beats[0] >> 16 & 0x7F
        for j in range(count):
            beat = 1 + j // 8
            if beat >= len(beats):
                break
            if first + j <= 63:
                code = beats[beat] >> 8 * (j % 8) & 0xFF
                self.table[first + j] = (ORIENTATIONS[code >> 5 & 3], code & 0x1F)

    def code_block(self, beats):
        head = beats[0]
        tag = head >> 16 & 0xFFFF
        subband = head >> 8 & 0x3F
        width = (head >> 32 & 0x1F) + 1
        height = (head >> 40 & 0x1F) + 1
        style = head >> 48 & 0x3F
        zero_planes = head >> 56 & 0x1F
        entry = self.table[subband]

        # beat 0
        if entry is None:
            return Parsed(tag, STATUS_SUBBAND)
        orientation, mb = entry
        if style & BYPASS:
            return Parsed(tag, STATUS_BYPASS)
        coded_planes = mb - zero_planes
        if coded_planes > MAX_CODED_PLANES or zero_planes > mb:
            return Parsed(tag, STATUS_PLANES)
        if len(beats) < 2:
            return Parsed(tag, STATUS_LENGTH)

        # beat 1 and lengths
        count = beats[1] & 0xFF
        if count > 0 and (coded_planes == 0 or count > 3 * coded_planes - 2):
            return Parsed(tag, STATUS_PASSES)
        if len(beats) < 2 + ceil_div(count, 4):
            return Parsed(tag, STATUS_LENGTH)
        lengths = [beats[2 + i // 4] >> 16 * (i % 4) & 0xFFFF for i in range(count)]
        total = sum(lengths)
        if total > MAX_BLOCK_BYTES:
            return Parsed(tag, STATUS_TOO_LONG)
        if len(beats) != 2 + ceil_div(count, 4) + ceil_div(total, 8):
            return Parsed(tag, STATUS_LENGTH)

        data = b"".join(word.to_bytes(8, "little") for word in beats[2 + ceil_div(count, 4):])
        source = transcode.SourceBlock(width, height, orientation, mb, style, zero_planes, count,
                                       lengths, data[:total])
        return Parsed(tag, STATUS_OK, source)


# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------

@dataclass
class Outcome:
    """Expected record of one code-block packet with what the checks need."""
    tag: int
    status: int
    beats: list
    symbols: int = 0
    source: transcode.SourceBlock = None
    result: transcode.TranscodedBlock = None


def short_record(tag, status):
    return [tag | status << 16, tag << 48]


def transcode_packet(parsed):
    source = parsed.source
    if source.pass_count == 0:
        return Outcome(parsed.tag, STATUS_OK, short_record(parsed.tag, STATUS_OK), 0, source)

    result = transcode.transcode(source)
    if result.status != transcode.STATUS_OK:
        raise AssertionError("tag 0x%04x: model rejects an accepted block (%s)" % (parsed.tag, result.status))
    decoded = t1.decode_block(source.data, source.segment_lengths(), source.pass_count,
                              source.coded_planes, source.orientation, source.style,
                              source.width, source.height)
    if decoded.values != result.values or decoded.symbols != result.mq_symbols:
        raise AssertionError("tag 0x%04x: transcoder and Part 1 decoder disagree" % parsed.tag)
    status = STATUS_OK if decoded.marks_ok else STATUS_SEGMARK

    payload = result.cleanup + result.refinement
    trailer = (result.cleanup_length | result.refinement_length << 16 | result.ht_pass_count << 32
               | result.ht_zero_planes << 40 | parsed.tag << 48)
    beats = [parsed.tag | status << 16] + pack_bytes(payload) + [trailer]
    return Outcome(parsed.tag, status, beats, decoded.symbols, source, result)


# ----------------------------------------------------------------------------
# Set assembly
# ----------------------------------------------------------------------------

@dataclass
class CaseSet:
    name: str
    title: str
    packets: list = field(default_factory=list)     # beat lists
    labels: list = field(default_factory=list)      # one per packet

    def config(self, packets, label="configuration"):
        for packet in packets:
            self.packets.append(packet)
            self.labels.append(label)

    def block(self, block, ignored_bits=False):
        self.packets.append(block_packet(block, ignored_bits))
        self.labels.append(block.label)

    def raw(self, beats, label):
        self.packets.append(list(beats))
        self.labels.append(label)


def style_text(style):
    return "".join(letter if style & bit else "-" for bit, letter in STYLE_LETTERS)


def last_pass_text(count, coded_planes):
    if count == 0:
        return "-"
    kind, plane = t1.pass_schedule(count, coded_planes)[-1]
    return "%s@%d" % ({"cleanup": "CU", "sigprop": "SP", "magref": "MR"}[kind], plane)


def build(case_set):
    """Run the packets through the ingest model and the transcoder."""
    ingest = Ingest()
    outcomes = []
    for beats in case_set.packets:
        item = ingest.packet(beats)
        if item is None:
            outcomes.append(None)
        elif item.status == STATUS_OK:
            outcomes.append(transcode_packet(item))
        else:
            outcomes.append(Outcome(item.tag, item.status, short_record(item.tag, item.status)))
    return outcomes


def hex_lines(values, digits):
    return "".join("%0*x\n" % (digits, value) for value in values)


def render(case_set, outcomes):
    """File name to text for one set."""
    in_lines = []
    for beats in case_set.packets:
        for number, beat in enumerate(beats):
            in_lines.append((1 if number == len(beats) - 1 else 0) << 64 | beat)
    expect_lines = []
    block_lines = []
    for outcome in outcomes:
        if outcome is None:
            continue
        for number, beat in enumerate(outcome.beats):
            expect_lines.append((1 if number == len(outcome.beats) - 1 else 0) << 64 | beat)
        block_lines.append(outcome.tag << 32 | outcome.symbols)
    records = len(block_lines)
    symbols = sum(line & 0xFFFFFFFF for line in block_lines)
    meta = [len(in_lines), len(expect_lines), records, symbols]
    files = {
        "in.hex":     hex_lines(in_lines, 17),
        "expect.hex": hex_lines(expect_lines, 17),
        "blocks.hex": hex_lines(block_lines, 12),
        "meta.hex":   hex_lines(meta, 8),
        "info.txt":   info_text(case_set, outcomes, meta),
    }
    return files, meta


def info_text(case_set, outcomes, meta):
    statuses = {}
    for outcome in outcomes:
        if outcome is not None:
            statuses[outcome.status] = statuses.get(outcome.status, 0) + 1
    lines = [
        "Generated by %s (seed 0x%08x); do not edit." % (GENERATOR, SEED),
        "",
        "%s: %s" % (case_set.name, case_set.title),
        "input beats %d, expected beats %d, records %d, MQ decisions %d" % tuple(meta),
        "packets %d, records by status: %s" % (len(case_set.packets), ", ".join(
            "0x%02x %d" % (status, statuses[status]) for status in sorted(statuses))),
        "",
        "%4s %6s %3s %5s %6s %3s %3s %3s %6s %5s %6s %5s %5s %6s %7s %5s %7s  %s" % (
            "pkt", "tag", "sb", "size", "style", "P", "K", "n", "last", "T", "status",
            "Lcup", "Lref", "MagSgn", "MEL+VLC", "beats", "MQ", "content"),
    ]
    for number, (beats, label, outcome) in enumerate(zip(case_set.packets, case_set.labels, outcomes)):
        kind = beats[0] & 0xFF
        if outcome is None:
            lines.append("%4d %6s %-60s  %s" % (number, "-", "type 0x%02x, %d beats" % (kind, len(beats)),
                                                label))
            continue
        head = beats[0]
        width = (head >> 32 & 0x1F) + 1
        height = (head >> 40 & 0x1F) + 1
        zero_planes = head >> 56 & 0x1F
        count = beats[1] & 0xFF if len(beats) > 1 else 0
        source = outcome.source
        coded = "%3d" % source.coded_planes if source else "  -"
        last = last_pass_text(count, source.coded_planes) if source else "-"
        total = "%5d" % sum(source.pass_lengths) if source else "    -"
        result = outcome.result
        if result:
            streams = result.streams
            sizes = "%5d %5d %6d %7d" % (result.cleanup_length, result.refinement_length,
                                         streams.magsgn_bytes, streams.mel_bytes + streams.vlc_bytes)
        else:
            sizes = "%5s %5s %6s %7s" % ("-", "-", "-", "-")
        lines.append("%4d 0x%04x %3d %5s %6s %3d %s %3d %6s %s   0x%02x %s %5d %7d  %s" % (
            number, outcome.tag, head >> 8 & 0x3F, "%dx%d" % (width, height), style_text(head >> 48 & 0x3F),
            zero_planes, coded, count, last, total, outcome.status, sizes, len(outcome.beats),
            outcome.symbols, label))
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Checks on the written files
# ----------------------------------------------------------------------------

def parse_hex(text, digits):
    values = []
    for number, line in enumerate(text.splitlines()):
        if len(line) != digits:
            raise AssertionError("line %d has %d digits, not %d" % (number + 1, len(line), digits))
        values.append(int(line, 16))
    return values


def split_frames(values):
    frames = []
    current = []
    for value in values:
        current.append(value & ((1 << 64) - 1))
        if value >> 64 & 1:
            frames.append(current)
            current = []
    if current:
        raise AssertionError("the file ends inside a frame")
    return frames


def verify(files):
    """Check a set from its file texts alone; returns the counts."""
    in_values = parse_hex(files["in.hex"], 17)
    expect_values = parse_hex(files["expect.hex"], 17)
    block_values = parse_hex(files["blocks.hex"], 12)
    meta = parse_hex(files["meta.hex"], 8)
    if any(value >> 65 for value in in_values) or any(value >> 66 for value in expect_values):
        raise AssertionError("a beat has bits above tlast and tuser set")
    packets = split_frames(in_values)
    records = split_frames(expect_values)

    ingest = Ingest()
    parsed = [p for p in (ingest.packet(beats) for beats in packets) if p is not None]
    if not len(parsed) == len(records) == len(block_values) == meta[2]:
        raise AssertionError("%d code-block packets, %d records, %d blocks.hex lines, meta %d"
                             % (len(parsed), len(records), len(block_values), meta[2]))
    if meta != [len(in_values), len(expect_values), len(records), sum(v & 0xFFFFFFFF for v in block_values)]:
        raise AssertionError("meta.hex does not match the files")
    if len({p.tag for p in parsed}) != len(parsed):
        raise AssertionError("a tag is used twice")

    decoded_count = 0
    for item, record, line in zip(parsed, records, block_values):
        tag = item.tag
        header, trailer = record[0], record[-1]
        if line >> 32 != tag or header & 0xFFFF != tag or trailer >> 48 != tag:
            raise AssertionError("tag 0x%04x: tags of blocks.hex, header and trailer differ" % tag)
        if header >> 24 or header >> 16 & 0xFF not in (item.status, STATUS_SEGMARK):
            raise AssertionError("tag 0x%04x: header 0x%016x, status 0x%02x expected" % (tag, header, item.status))
        status = header >> 16 & 0xFF
        source = item.source
        if item.status != STATUS_OK or source.pass_count == 0:
            if len(record) != 2 or trailer != tag << 48 or line & 0xFFFFFFFF:
                raise AssertionError("tag 0x%04x: error or empty record is not header and tag" % tag)
            continue

        # record fields
        cleanup_length = trailer & 0xFFFF
        refinement_length = trailer >> 16 & 0xFFFF
        pass_count = trailer >> 32 & 0xFF
        zero_planes = trailer >> 40 & 0xFF
        payload = b"".join(word.to_bytes(8, "little") for word in record[1:-1])
        total = cleanup_length + refinement_length
        if len(record) != 2 + ceil_div(total, 8) or any(payload[total:]):
            raise AssertionError("tag 0x%04x: data beats do not hold Lcup + Lref bytes" % tag)

        # HT passes from the last input pass
        kind, plane = t1.pass_schedule(source.pass_count, source.coded_planes)[-1]
        cleanup_plane = plane if kind == t1.PASS_CLEANUP else plane + 1
        expected_count = {t1.PASS_CLEANUP: 1, t1.PASS_SIGPROP: 2, t1.PASS_MAGREF: 3}[kind]
        if pass_count != expected_count or zero_planes != source.mb - 1 - cleanup_plane:
            raise AssertionError("tag 0x%04x: HT pass count or P' wrong" % tag)

        # HT decode against Part 1 decode
        part1 = t1.decode_block(source.data, source.segment_lengths(), source.pass_count,
                                source.coded_planes, source.orientation, source.style,
                                source.width, source.height)
        values = ht.decode_block(payload[:cleanup_length], payload[cleanup_length:total], pass_count,
                                 source.mb - 1 - zero_planes, bool(source.style & VCAUSAL),
                                 source.width, source.height)
        if values != part1.values:
            raise AssertionError("tag 0x%04x: HT decode differs from the Part 1 decode" % tag)
        if (status == STATUS_SEGMARK) == part1.marks_ok:
            raise AssertionError("tag 0x%04x: status 0x%02x but SEGMARK check %s" % (tag, status, part1.marks_ok))
        if line & 0xFFFFFFFF != part1.symbols:
            raise AssertionError("tag 0x%04x: blocks.hex gives %d MQ decisions, decoder %d"
                                 % (tag, line & 0xFFFFFFFF, part1.symbols))
        decoded_count += 1
    return {"packets": len(packets), "blocks": len(parsed), "in_beats": meta[0], "out_beats": meta[1],
            "symbols": meta[3], "decoded": decoded_count}


# ----------------------------------------------------------------------------
# Set: workload
# ----------------------------------------------------------------------------

def workload_set():
    draw = Draw(SEED, 1)
    case_set = CaseSet("workload", "cinema block mix for the throughput figure")
    case_set.config(table_packets())

    # kinds, dense blocks at both ends to fill and drain the lanes
    kinds = ["dense"] * 77 + ["sparse"] * 48 + ["edge"] * 29 + ["truncated"] * 29 + ["empty"] * 9
    ends = kinds[:16]
    middle = draw.shuffle(kinds[16:])
    kinds = ends[:8] + middle + ends[8:]
    total = len(kinds)

    # style switches: a third, a third, a quarter each, VCAUSAL on half of the truncated blocks
    truncated = [n for n, kind in enumerate(kinds) if kind == "truncated"]
    others = [n for n, kind in enumerate(kinds) if kind != "truncated"]
    styles = [0] * total
    for bit, share in ((TERMALL, 3), (RESET, 3), (PTERM, 4), (SEGMARK, 4)):
        for n in draw.pick(round(total / share), total):
            styles[n] |= bit
    causal = set(draw.shuffle(truncated)[:len(truncated) // 2])
    causal |= set(draw.shuffle(others)[:round(total / 4) - len(causal)])
    for n in causal:
        styles[n] |= VCAUSAL

    dense_numbers = [n for n, kind in enumerate(kinds) if kind == "dense"]
    two_slot = draw.shuffle(dense_numbers[8:-8])[:4]
    low_band = set(two_slot[:2])
    full_significance = set(draw.shuffle(sorted(set(dense_numbers) - set(two_slot)))[:8])

    for number, kind in enumerate(kinds):
        style = styles[number]
        if kind == "dense":
            block = workload_dense(draw, number, style, number in two_slot, number in full_significance,
                                   number in low_band)
        elif kind == "sparse":
            block = workload_sparse(draw, number, style)
        elif kind == "edge":
            block = workload_edge(draw, number, style)
        elif kind == "truncated":
            block = workload_truncated(draw, number, style)
        else:
            subband = draw.choice(ALL_SUBBANDS)
            mb = SUBBAND[subband][1]
            zero_planes = mb if draw.chance(0.3) else mb - draw.integer(1, min(mb, 12))
            block = empty_block(number, subband, 32, 32, style, zero_planes)
        case_set.block(block)
    return case_set


def sized_dense(draw, tag, subband, width, height, style, planes, spread, low, high, full_below=None,
                label="dense"):
    """Redraw with a wider or narrower bulk until T lies in [low, high]."""
    orientation = SUBBAND[subband][0]
    for _ in range(40):
        values = dense_values(draw, width, height, orientation, planes, spread, full_below)
        block = make_block(tag, subband, values, style, label=label)
        total = len(block.data)
        if low <= total <= high:
            return block
        spread *= 0.8 if total > high else 1.25
    raise AssertionError("tag 0x%04x: no dense block of %d to %d bytes" % (tag, low, high))


def workload_dense(draw, tag, style, two_slot, full, low_band=False):
    """LL blocks carry a large smooth field in every sample, so they are the two-slot kind."""
    if low_band:
        subband = draw.choice((0, 63))
    else:
        subband = draw.choice(DETAIL_SUBBANDS)
    orientation, mb = SUBBAND[subband]
    if low_band or two_slot:
        planes = draw.integer(10, min(12, mb))
        return sized_dense(draw, tag, subband, 32, 32, style, planes, 60.0, SLOT_BYTES + 1, MAX_BLOCK_BYTES,
                           label="dense %s, two slots" % orientation)
    planes = min(draw.choice((8, 8, 8, 8, 8, 9, 9, 9, 10, 10, 11, 12)), mb)
    if full:
        return sized_dense(draw, tag, subband, 32, 32, style, planes, 1.5, 1, SLOT_BYTES,
                           full_below=1, label="dense %s, all significant in planes 1 and 0"
                           % orientation)
    return sized_dense(draw, tag, subband, 32, 32, style, planes, draw.uniform(0.15, 0.5), 1, SLOT_BYTES,
                       label="dense %s" % orientation)


def workload_sparse(draw, tag, style):
    subband = draw.choice(SPARSE_SUBBANDS)
    orientation, mb = SUBBAND[subband]
    planes = draw.integer(2, 5)
    values = sparse_values(draw, 32, 32, planes, draw.integer(3, 24))
    return make_block(tag, subband, values, style, label="sparse %s" % orientation)


def edge_size(draw):
    short = draw.choice((1, 2, 3, 5, 8, 12, 16, 17, 20, 24, 28, 31))
    other = 32 if draw.chance(0.8) else draw.integer(short, 31)
    return (short, other) if draw.chance(0.5) else (other, short)


def workload_edge(draw, tag, style):
    width, height = edge_size(draw)
    subband = draw.choice(ALL_SUBBANDS)
    orientation, mb = SUBBAND[subband]
    planes = draw.integer(3, min(8, mb))
    values = dense_values(draw, width, height, orientation, planes, draw.uniform(1.0, 3.0))
    return make_block(tag, subband, values, style, label="edge %s %dx%d" % (orientation, width, height))


def workload_truncated(draw, tag, style):
    if draw.chance(0.65):
        subband = draw.choice(DENSE_SUBBANDS)
        orientation, mb = SUBBAND[subband]
        planes = draw.integer(6, min(9, mb))
        values = dense_values(draw, 32, 32, orientation, planes, draw.uniform(1.5, 4.0))
        content = "dense"
    else:
        subband = draw.choice(SPARSE_SUBBANDS)
        orientation, mb = SUBBAND[subband]
        planes = draw.integer(3, 5)
        values = sparse_values(draw, 32, 32, planes, draw.integer(6, 30))
        content = "sparse"
    planes_done = draw.integer(planes // 3, max(planes // 3, 2 * planes // 3 - 1))
    passes = 3 * planes_done + draw.choice((2, 3))
    cut = bool(tag & 1)
    kind = "SigProp" if passes % 3 == 2 else "MagRef"
    return make_block(tag, subband, values, style, passes, cut,
                      label="%s %s, ends in %s, %s" % (content, orientation, kind,
                                                       "cut" if cut else "terminated"))


# ----------------------------------------------------------------------------
# Set: directed
# ----------------------------------------------------------------------------

DIRECTED_SIZES = ((1, 1), (1, 32), (32, 1), (3, 5), (7, 32), (32, 32))


def directed_set():
    draw = Draw(SEED, 2)
    case_set = CaseSet("directed", "style combinations, sizes, truncation points and edge cases")
    case_set.config(table_packets())
    tag = 0x0400

    # wrong segmentation symbols first, while every slot is free, so that each lane gives a
    # status 0x10 record
    mark_draw = Draw(SEED, 41)
    for lane in range(4):
        values = dense_values(mark_draw, 8, 8, "HL", 3, 1.5)
        style = SEGMARK | (TERMALL if lane % 2 else 0)
        case_set.block(make_forced(0x04F0 + lane, 13, values, 3, style, 4, wrong_mark=lane % 2,
                                   label="8x8, SEGMARK 1011, lane %d" % lane))

    # every style combination, sizes in turn
    for combination in range(32):
        style = sum(bit for k, bit in enumerate(STYLE_SWITCHES) if combination >> k & 1)
        width, height = DIRECTED_SIZES[combination % len(DIRECTED_SIZES)]
        subband = ALL_SUBBANDS[combination % len(ALL_SUBBANDS)]
        orientation, mb = SUBBAND[subband]
        planes = draw.integer(1, min(mb, 9))
        values = dense_values(draw, width, height, orientation, planes, draw.uniform(0.5, 3.0))
        passes = None if combination % 3 == 0 else draw.integer(1, 3 * planes - 2)
        case_set.block(make_block(tag, subband, values, style, passes, cut=combination % 3 == 2,
                                  label="style %s %dx%d %s" % (style_text(style), width, height, orientation)))
        tag += 1

    # truncation after each pass type at several planes
    base = dense_values(draw, 32, 32, "HL", 6, 2.0)
    for causal in (0, VCAUSAL):
        for passes in (1, 2, 3, 4, 8, 9, 10, 14, 15, 16):
            style = causal | (TERMALL if passes % 2 else 0)
            case_set.block(make_block(tag, 7, base, style, passes, cut=passes > 8,
                                      label="truncation %s, n %d" % (style_text(style), passes)))
            tag += 1

    # stripe ends with VCAUSAL
    for width, height in ((7, 32), (3, 5), (32, 6), (5, 9)):
        values = dense_values(draw, width, height, "LH", 5, 2.0)
        for passes in (5, 6):
            case_set.block(make_block(tag, 8, values, VCAUSAL | SEGMARK, passes,
                                      label="VCAUSAL %dx%d, n %d" % (width, height, passes)))
            tag += 1

    # K = 12
    values = dense_values(draw, 32, 32, "LL", 12, 0.6)
    values[np.abs(values) < 1 << 9] //= 64
    case_set.block(make_block(tag, 63, values, RESET | SEGMARK, label="K 12 on Mb 14, all passes"))
    tag += 1
    values = sparse_values(draw, 32, 32, 12, 40)
    case_set.block(make_block(tag, 0, values, TERMALL, label="K 12 on Mb 12, sparse"))
    tag += 1
    case_set.block(make_block(tag, 4, values, VCAUSAL | PTERM, 21,
                              label="K 12 on Mb 12, sparse, ends in MagRef"))
    tag += 1

    # wrong segmentation symbols
    values = dense_values(draw, 16, 16, "HH", 5, 1.5)
    case_set.block(make_forced(tag, 12, values, 5, SEGMARK, 13, wrong_mark=2,
                               label="SEGMARK 1011 in the third cleanup"))
    tag += 1
    case_set.block(make_forced(tag, 12, values, 5, SEGMARK | TERMALL | RESET, 9, wrong_mark=0,
                               label="SEGMARK 1011 in the first cleanup, TERMALL"))
    tag += 1

    # all-zero coefficients with passes, empty top planes
    zeros = np.zeros((32, 32), dtype=np.int64)
    case_set.block(make_forced(tag, 10, zeros, 3, SEGMARK, 7, label="all zero, K 3, all passes"))
    tag += 1
    case_set.block(make_forced(tag, 10, zeros, 1, TERMALL, 1, label="all zero, K 1, one cleanup"))
    tag += 1
    case_set.block(make_forced(tag, 11, zeros[:5, :7], 4, VCAUSAL, 6, label="all zero 7x5, ends in MagRef"))
    tag += 1
    values = sparse_values(draw, 32, 32, 3, 12)
    case_set.block(make_forced(tag, 9, values, 6, 0, 16,
                               label="three empty top planes, K 6"))
    tag += 1

    # smallest streams
    values = np.array([[1]])
    block = make_block(tag, 16, values, 0, label="1x1, one pass")
    case_set.block(block)
    tag += 1
    values = np.array([[-5, 0, 0]])
    block = None
    for passes in range(1, 8):
        candidate = make_block(tag, 13, values, 0, passes=passes, cut=True,
                               label="3x1, T 0 with %d passes" % passes)
        if candidate.data:
            break
        block = candidate
    if block is None:
        raise AssertionError("no pass count gives T = 0")
    case_set.block(block)
    tag += 1

    # empty blocks
    case_set.block(empty_block(tag, 5, 32, 32, 0, 12, label="empty, P = Mb"))
    tag += 1
    case_set.block(empty_block(tag, 16, 1, 1, TERMALL | SEGMARK, 3, label="empty 1x1"))
    tag += 1

    # packet corners
    values = dense_values(draw, 32, 8, "HL", 7, 2.0)
    case_set.block(make_block(tag, 1, values, PTERM, label="ignored header bits set"), ignored_bits=True)
    tag += 1
    values = dense_values(draw, 12, 32, "LL", 8, 1.5)
    case_set.block(make_block(tag, 63, values, TERMALL | PTERM, label="subband 63"))
    values = dense_values(draw, 32, 32, "HH", 6, 2.0)
    case_set.block(make_block(0xFFFF, 3, values, SEGMARK | VCAUSAL, 11, label="tag 0xffff"))
    return case_set


# ----------------------------------------------------------------------------
# Set: reject
# ----------------------------------------------------------------------------

def reject_set():
    draw = Draw(SEED, 3)
    case_set = CaseSet("reject", "one packet per status code among good blocks")
    case_set.config(table_packets())
    tags = iter(range(0x0500, 0x0600))

    def good():
        subband = draw.choice(ALL_SUBBANDS)
        orientation = SUBBAND[subband][0]
        values = dense_values(draw, 32, draw.choice((8, 16, 32)), orientation, draw.integer(3, 7), 1.5)
        style = draw.choice((0, TERMALL, RESET | SEGMARK, VCAUSAL | PTERM))
        case_set.block(make_block(next(tags), subband, values, style, label="good %s" % orientation))

    def sample(subband, planes=5, style=0):
        orientation = SUBBAND[subband][0]
        values = dense_values(draw, 16, 16, orientation, planes, 1.5)
        return make_block(next(tags), subband, values, style)

    def reject(block, label, beats=None):
        beats = block_packet(block) if beats is None else beats
        case_set.raw(beats, label)
        good()

    good()

    # beat 0 checks
    block = sample(7)
    block.subband = 40
    reject(block, "0x01 subband 40 not loaded")
    reject(sample(7, style=BYPASS | TERMALL), "0x02 BYPASS")
    block = sample(3)
    block.zero_planes = 1
    reject(block, "0x03 K 13 on Mb 14")
    block = sample(16)
    block.zero_planes = 9
    reject(block, "0x03 P 9 over Mb 8")
    block = sample(7, style=BYPASS)
    block.subband = 41
    reject(block, "0x01 before 0x02: subband 41 not loaded, BYPASS")
    block = sample(3, style=BYPASS)
    block.zero_planes = 0
    reject(block, "0x02 before 0x03: BYPASS, K 14")
    reject(empty_block(next(tags), 3, 32, 32, 0, 1), "0x03 K 13 with zero passes")

    # beat 1 checks
    block = sample(10, planes=3)
    block.pass_lengths = block.pass_lengths + [1]
    block.data = block.data + b"\x55"
    reject(block, "0x04 n 8 over 3K - 2 = 7")
    block = sample(16, planes=2)
    block.zero_planes = 8
    reject(block, "0x04 K 0 with passes")
    block = sample(10, planes=3)
    block.pass_lengths = block.pass_lengths + [0, 0]
    reject(block, "0x04 before 0x06: n 9 over 7, ends on beat 1", block_packet(block)[:2])

    # configuration in between: entry 40 becomes valid
    case_set.config([config_packet(40, [("HL", 10)])], "configuration: entry 40 HL Mb 10")
    block = make_block(next(tags), 10, dense_values(draw, 16, 16, "HL", 5, 1.5), TERMALL,
                       label="good on subband 40")
    block.subband = 40
    case_set.block(block)

    # length checks
    lengths = [700, 700, 649]
    block = Block(next(tags), 7, 32, 32, TERMALL, SUBBAND[7][1] - 2, lengths, draw.bytes(sum(lengths)))
    reject(block, "0x05 T 2049, all data beats")
    block = Block(next(tags), 7, 32, 32, 0, SUBBAND[7][1] - 4, [2000, 49, 0, 0, 0, 1], draw.bytes(2050))
    reject(block, "0x05 T 2050, ends after the lengths", block_packet(block)[:4])
    block = sample(7)
    reject(block, "0x06 ends on beat 0", block_packet(block)[:1])
    block = sample(7)
    reject(block, "0x06 ends on beat 1, lengths missing", block_packet(block)[:2])
    block = sample(7, planes=6)
    reject(block, "0x06 ends inside the lengths", block_packet(block)[:3])
    block = sample(7)
    reject(block, "0x06 one data beat short", block_packet(block)[:-1])
    block = sample(7)
    reject(block, "0x06 one beat long", block_packet(block) + [0x0102_0304_0506_0702])
    block = sample(7, style=TERMALL)
    reject(block, "0x06 sent twice in one packet", block_packet(block) * 2)
    block = empty_block(next(tags), 7, 32, 32, 0, 3)
    reject(block, "0x06 zero passes, one beat long", block_packet(block) + [0])
    block = sample(7, planes=1)
    block.pass_lengths = [0]
    block.data = b""
    reject(block, "0x06 T 0, one beat long", block_packet(block) + [0xFF])

    # other packet types
    case_set.raw([0x00], "type 0x00, one beat")
    case_set.raw([0xFF, 0x02, 0x0000_0000_0000_0702, 0x01], "type 0xff, block headers inside")
    case_set.raw([0x03 | 0x7 << 8 | 0x0500 << 16] + [0] * 9, "type 0x03, ten beats")
    good()

    # empty records between rejects
    case_set.block(empty_block(next(tags), 9, 32, 32, VCAUSAL, 12, label="zero passes, P = Mb"))
    case_set.raw(block_packet(sample(15, style=BYPASS)), "0x02 BYPASS")
    case_set.block(empty_block(next(tags), 9, 16, 16, 0, 5, label="zero passes"))
    good()
    good()

    # burst of short rejects, whose records arrive twice as fast as the output sends them, so
    # that the bypass queue fills
    for index in range(32):
        if index % 4 == 3:
            case_set.block(empty_block(next(tags), 9, 32, 32, 0, 6, label="burst: zero passes"))
            continue
        block = Block(next(tags), 7 if index % 2 else 41, 32, 32, 0, 6, [], b"")
        status = "0x06 ends on beat 0" if index % 2 else "0x01 subband 41, one beat"
        case_set.raw(block_packet(block)[:1], "burst: " + status)
    good()
    return case_set


# ----------------------------------------------------------------------------
# Set: zeropass
# ----------------------------------------------------------------------------

def zeropass_set():
    draw = Draw(SEED, 4)
    case_set = CaseSet("zeropass", "zero-pass blocks while every lane is busy")
    case_set.config(table_packets())
    tags = iter(range(0x0600, 0x0700))

    def dense(planes, label):
        subband = draw.choice(DENSE_SUBBANDS[2:])
        style = draw.choice((0, TERMALL, SEGMARK | RESET))
        return sized_dense(draw, next(tags), subband, 32, 32, style, planes, 2.0, 1, SLOT_BYTES,
                           label="dense %s, %s" % (SUBBAND[subband][0], label))

    for lane in range(4):
        case_set.block(dense(9, "lane %d" % lane))
    case_set.block(empty_block(next(tags), 3, 32, 32, 0, 14, label="zero passes, P = Mb"))
    case_set.block(empty_block(next(tags), 7, 32, 32, TERMALL, 3, label="zero passes, K 8"))
    case_set.block(empty_block(next(tags), 18, 8, 32, VCAUSAL | SEGMARK, 7, label="zero passes 8x32"))
    case_set.block(empty_block(next(tags), 0, 1, 1, RESET | PTERM, 0, label="zero passes 1x1, K 12"))
    case_set.block(dense(8, "after the zero-pass blocks"))
    case_set.block(dense(8, "after the zero-pass blocks"))
    case_set.block(empty_block(next(tags), 13, 32, 32, 0, 9, label="zero passes, P = Mb"))
    values = sparse_values(draw, 32, 32, 4, 10)
    case_set.block(make_block(next(tags), 15, values, 0, label="sparse HH"))
    case_set.block(dense(10, "last dense"))
    case_set.block(empty_block(next(tags), 5, 32, 32, 0, 2, label="zero passes, last block"))
    return case_set


# ----------------------------------------------------------------------------
# Set: large
# ----------------------------------------------------------------------------

def refinement_candidates(draw):
    """Cleanup at plane 1 with one or a few significant samples; every other sample
    becomes significant in the SigProp pass of plane 0 (every bit 1 with a negative sign)."""
    candidates = []
    for seeds, sign_kind in (((0, 0),), "negative"), (((0, 0),), "random"), (((16, 16),), "negative"), \
            (((0, 0), (31, 31)), "negative"):
        values = -np.ones((32, 32), dtype=np.int64)
        if sign_kind == "random":
            values = values * draw.signs((32, 32))
        for x, y in seeds:
            values[y][x] = 3
        candidates.append(values)
    return candidates


def cleanup_candidates(draw):
    """Cleanup-only blocks at plane 0 with varied quad patterns and exponents."""
    candidates = []
    for family in range(48):
        values = np.zeros((32, 32), dtype=np.int64)
        mode = family % 4
        probability = draw.uniform(0.15, 0.95)
        for y in range(0, 32, 2):
            for x in range(0, 32, 2):
                if mode == 1 and (x // 2 + y // 2) % 2:
                    continue
                if mode == 2:
                    cells = [draw.choice(((0, 0), (1, 0), (0, 1), (1, 1)))]
                else:
                    cells = [(dx, dy) for dx in (0, 1) for dy in (0, 1) if draw.chance(probability)]
                for dx, dy in cells:
                    exponent = draw.integer(1, 12) if mode != 3 else draw.choice((1, 12))
                    magnitude = draw.integer((1 << (exponent - 1)) // 2 + 1, 1 << (exponent - 1))
                    values[y + dy][x + dx] = magnitude * draw.choice((-1, 1))
        values = np.clip(values, -2047, 2047)
        candidates.append(values)
    return candidates


def redraw_quad(draw, values, x, y):
    """Random significance with large exponents in the top row and mostly small ones below,
    so that kappa of the next line pair stays small."""
    rho = draw.integer(0, 15)
    for n, (dx, dy) in enumerate(((0, 0), (0, 1), (1, 0), (1, 1))):
        value = 0
        if rho >> n & 1:
            exponent = draw.choice((1, 1, 2, 3, 5, 6, 12, 12)) if dy else draw.choice((6, 8, 12, 12, 12))
            value = min(draw.integer((1 << (exponent - 1)) // 2 + 1, 1 << (exponent - 1)), 2047)
            value *= draw.choice((-1, 1))
        values[y + dy][x + dx] = value


def worst_streams(draw, steps=250):
    """Largest MEL + VLC and SigProp + MagRef blocks of a small candidate search and hill climb."""
    best = max(cleanup_candidates(draw), key=lambda values: sum_streams(values, 0, 1)[0])
    score = sum_streams(best, 0, 1)[0]
    for _ in range(steps):
        values = best.copy()
        for _ in range(draw.integer(1, 4)):
            redraw_quad(draw, values, 2 * draw.integer(0, 15), 2 * draw.integer(0, 15))
        trial = sum_streams(values, 0, 1)[0]
        if trial >= score:
            best, score = values, trial
    best_refinement = max(refinement_candidates(draw), key=lambda values: sum_streams(values, 1, 3)[1])
    return best, best_refinement


def joint_values(draw, cleanup_values):
    """The MEL + VLC pattern one plane up, with plane 0 set and negative wherever it was zero."""
    values = cleanup_values * 2
    low = np.where(values == 0, -1, values + np.sign(values) * (draw.uniform(0, 1, values.shape) < 0.5))
    return low.astype(np.int64)


def sum_streams(values, cleanup_plane, pass_count, causal=False):
    block = ht.encode_block(as_rows(values), cleanup_plane, pass_count, causal)
    return block.mel_bytes + block.vlc_bytes, block.sigprop_bytes + block.magref_bytes


def sized_block(draw, tag, subband, style, target):
    """A dense 32x32 block of exactly target bytes.

    Full coding of 32x32 samples at 12 planes gives at most about 1,780 bytes, so larger targets get
    further bytes of another block's MQ codeword in the last segment. The decoder reads them in place
    of the 0xFF fill, and the expected record follows whatever it decodes.
    """
    orientation = SUBBAND[subband][0]
    spread = 40.0
    block = None
    for _ in range(12):
        values = dense_values(draw, 32, 32, orientation, 12, spread)
        block = make_block(tag, subband, values, style, cut=True, extend_to=target,
                           label="dense %s, T %d" % (orientation, target))
        if len(block.data) >= target - 8:
            break
        spread *= 1.6
    missing = target - len(block.data)
    if missing > 0:
        filler = make_block(tag, subband, (draw.uniform(0, 4096, (32, 32)).astype(np.int64)
                                           * draw.signs((32, 32))), 0).data
        block.data += filler[16:16 + missing]
        block.pass_lengths[-1] += missing
        block.label += ", %d coded and %d further bytes" % (target - missing, missing)
    if len(block.data) != target or sum(block.pass_lengths) != target:
        raise AssertionError("tag 0x%04x: no block of %d bytes" % (tag, target))
    return block


def large_set():
    draw = Draw(SEED, 5)
    case_set = CaseSet("large", "largest HT records and two-slot blocks")
    case_set.config(table_packets())
    tags = iter(range(0x0700, 0x0800))

    # all-2048 blocks, 12 planes
    values = np.full((32, 32), 2048, dtype=np.int64)
    case_set.block(make_block(next(tags), 0, values, 0, label="all 2048, K 12, all passes"))
    values = values * draw.signs((32, 32))
    case_set.block(make_block(next(tags), 63, values, TERMALL | SEGMARK, label="all +-2048, K 12 on Mb 14"))

    # dense blocks by size
    for target, style in ((1000, 0), (SLOT_BYTES, RESET), (SLOT_BYTES + 1, PTERM), (2000, VCAUSAL | SEGMARK),
                          (MAX_BLOCK_BYTES, TERMALL)):
        case_set.block(sized_block(draw, next(tags), draw.choice((1, 2, 4, 5)), style, target))
    values = dense_values(draw, 32, 32, "HL", 11, 300.0)
    case_set.block(make_block(next(tags), 4, values, TERMALL | RESET, passes=30,
                              label="dense HL, ends in MagRef, two slots"))

    # largest MEL + VLC and SigProp + MagRef of the candidate search
    cleanup_values, refinement_values = worst_streams(draw)
    block = make_block(next(tags), 0, cleanup_values, 0, label="largest MEL + VLC of the search")
    if len(block.data) > MAX_BLOCK_BYTES:
        raise AssertionError("the MEL + VLC block needs %d bytes" % len(block.data))
    case_set.block(block)
    values = joint_values(draw, cleanup_values)
    planes = t1.significant_planes(as_rows(values))
    case_set.block(make_block(next(tags), 0, values, SEGMARK, passes=3 * planes - 3,
                              label="both searched patterns, ends in MagRef"))
    case_set.block(make_block(next(tags), 16, refinement_values, 0, passes=3,
                              label="largest SigProp + MagRef of the search"))
    case_set.block(make_block(next(tags), 17, refinement_values, VCAUSAL, passes=3,
                              label="largest SigProp + MagRef of the search, VCAUSAL"))
    return case_set


# ----------------------------------------------------------------------------
# Set: reload
# ----------------------------------------------------------------------------

def reload_set():
    draw = Draw(SEED, 6)
    case_set = CaseSet("reload", "subband table changes between blocks")
    case_set.config(table_packets())
    table = dict(SUBBAND)
    tags = iter(range(0x0800, 0x0900))

    def load(first, entries, label, beats=None):
        case_set.config([config_packet(first, entries) if beats is None else beats], label)
        for offset, entry in enumerate(entries):
            if first + offset <= 63:
                table[first + offset] = entry

    def block_on(subband, planes, label, style=0):
        values = dense_values(draw, 32, 16, table[subband][0], planes, 1.5)
        return make_block(next(tags), subband, values, style, label=label, entry=table[subband])

    def copy(block, label, zero_planes=None):
        zero_planes = block.zero_planes if zero_planes is None else zero_planes
        return Block(next(tags), block.subband, block.width, block.height, block.style, zero_planes,
                     block.pass_lengths, block.data, label)

    # entry 7: HL Mb 11, then LH Mb 12
    first = [block_on(7, planes, "entry 7 HL Mb 11", style) for planes, style in ((7, 0), (9, TERMALL), (5, VCAUSAL))]
    for block in first:
        case_set.block(block)
    load(7, [("LH", 12)], "configuration: entry 7 LH Mb 12")
    for planes, style in ((7, 0), (12, SEGMARK), (4, RESET)):
        case_set.block(block_on(7, planes, "entry 7 LH Mb 12", style))
    case_set.block(copy(first[0], "first block sent again, now LH Mb 12"))

    # entry 10: Mb 6 makes P 7 too large, then Mb 10 again
    case_set.block(block_on(10, 3, "entry 10 HL Mb 10, K 3"))
    late = block_on(10, 3, "")
    load(10, [("HL", 6)], "configuration: entry 10 HL Mb 6")
    case_set.block(copy(late, "P 7 over Mb 6"))
    load(10, [("HL", 10)], "configuration: entry 10 HL Mb 10")
    case_set.block(copy(late, "same packet with Mb 10 again"))

    # entries past 63, a short packet, beats past the N-th entry
    load(62, [("HH", 9), ("LL", 10), ("HL", 11), ("LH", 12)], "configuration: entries 62 to 65, 64 and 65 ignored")
    case_set.block(block_on(62, 6, "entry 62 HH Mb 9"))
    case_set.block(block_on(63, 10, "entry 63 LL Mb 10"))
    entries = [("LH", 8 + k % 4) for k in range(12)]
    load(20, entries[:8], "configuration: N 12 from entry 20, ends after 8", config_packet(20, entries)[:2])
    case_set.block(block_on(27, 6, "entry 27 LH Mb 11"))
    blocked = block_on(27, 6, "entry 28 still invalid")
    blocked.subband = 28
    case_set.block(blocked)
    load(30, [("HH", 10), ("HL", 9)], "configuration: N 2 from entry 30, two further beats ignored",
         config_packet(30, [("HH", 10), ("HL", 9)]) + [0x2A2A_2A2A_2A2A_2A2A, 0x4B4B_4B4B_4B4B_4B4B])
    case_set.block(block_on(31, 5, "entry 31 HL Mb 9"))
    blocked = block_on(31, 5, "entry 32 still invalid")
    blocked.subband = 32
    case_set.block(blocked)

    # change right behind a block on the same entry
    case_set.block(block_on(30, 8, "entry 30 HH Mb 10, table changes right after"))
    load(30, [("LL", 12)], "configuration: entry 30 LL Mb 12")
    case_set.block(block_on(30, 11, "entry 30 LL Mb 12"))
    return case_set


# ----------------------------------------------------------------------------
# Sets: traffic and after_reset
# ----------------------------------------------------------------------------

def mixed_blocks(draw, case_set, first_tag, mix):
    kinds = draw.shuffle([kind for kind, count in mix for _ in range(count)])
    for number, kind in enumerate(kinds):
        tag = first_tag + number
        style = sum(bit for bit in STYLE_SWITCHES if draw.chance(0.3))
        if kind == "dense":
            block = workload_dense(draw, tag, style, False, False)
        elif kind == "sparse":
            block = workload_sparse(draw, tag, style)
        elif kind == "edge":
            block = workload_edge(draw, tag, style)
        elif kind == "truncated":
            block = workload_truncated(draw, tag, style)
        elif kind == "empty":
            block = empty_block(tag, 7, 32, 32, style, 4)
        else:
            block = make_block(tag, 9, sparse_values(draw, 32, 32, 4, 8), style | BYPASS, label="BYPASS")
        case_set.block(block)


def traffic_set():
    draw = Draw(SEED, 7)
    case_set = CaseSet("traffic", "mixed blocks for the reset and back-pressure runs")
    case_set.config(table_packets())
    mix = (("dense", 10), ("sparse", 7), ("edge", 5), ("truncated", 5), ("empty", 2), ("error", 1))
    mixed_blocks(draw, case_set, 0x1000, mix)
    return case_set


def after_reset_set():
    draw = Draw(SEED, 8)
    case_set = CaseSet("after_reset", "table reload and mixed blocks after a reset")
    case_set.config(table_packets())
    mix = (("dense", 4), ("sparse", 3), ("edge", 2), ("truncated", 2), ("empty", 1))
    mixed_blocks(draw, case_set, 0x2000, mix)
    return case_set


# ----------------------------------------------------------------------------
# Set: vlc_rows
# ----------------------------------------------------------------------------

VLC_ROWS_BLOCK_COST = 400


@functools.lru_cache(maxsize=None)
def vlc_rom():
    """Index to row of the CxtVLC ROM, from the generator of rtl/ht_cxt_vlc_table.sv."""
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts", "gen_cxt_vlc_table.py")
    spec = importlib.util.spec_from_file_location("gen_cxt_vlc_table", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module.build()[1]


@functools.lru_cache(maxsize=None)
def rom_index(initial, context, rho, eps):
    """ROM index of a lookup, checked against the row that the model codes."""
    index = (0 if initial else 1) << 11 | context << 8 | rho << 4 | eps
    coded = select_row(initial, context, rho, 1 if eps else 0, eps)
    if vlc_rom().get(index) != coded:
        raise AssertionError("CxtVLC ROM entry 0x%03x is %s, the model codes %s"
                             % (index, vlc_rom().get(index), coded))
    return index


def lookup_rows(values, cleanup_plane):
    return {rom_index(*lookup) for lookup in ht.cleanup_lookups(values, cleanup_plane)}


def reached_rows(outcomes):
    rows = set()
    for outcome in outcomes:
        if outcome is not None and outcome.result is not None and outcome.result.values:
            rows |= lookup_rows(outcome.result.values, outcome.result.cleanup_plane)
    return rows


def magnitude_for(draw, exponent, top):
    """A magnitude mu with E_n = exponent."""
    if exponent == 1:
        return 1
    return draw.integer((1 << (exponent - 2)) + 1, min(1 << (exponent - 1), top))


def plan_rows(draw, targets, height, planes):
    """Magnitudes of a 32-wide block whose quads take rows out of targets.

    Quads are planned in coding order, so the context and kappa of each quad are known from the
    quads above and to the left. A quad takes a target row of its context that kappa allows, or
    else becomes a filler of unit magnitudes.
    """
    width = 32
    top = (1 << planes) - 1
    mu = np.zeros((height, width), dtype=np.int64)
    remaining = set(targets)

    def significant(x, y):
        return 1 if 0 <= x < width and 0 <= y < height and mu[y][x] else 0

    def exponent_at(x, y):
        return ht.exponent(int(mu[y][x])) if 0 <= x < width and 0 <= y < height else 0

    def initial_context(rho):
        return (rho & 1) | (rho >> 1 & 1) | (rho >> 1 & 6)

    def waiting(table, context):
        return sum(1 for index in remaining if index >> 8 == table << 3 | context)

    def onward(x0, y0, rho):
        """Rows waiting for the context that rho gives the next quad."""
        if x0 + 2 >= width:
            return 0
        if y0 == 0:
            return waiting(0, initial_context(rho))
        north = significant(x0 + 1, y0 - 1) | significant(x0 + 2, y0 - 1)
        east = significant(x0 + 3, y0 - 1) | significant(x0 + 4, y0 - 1)
        return waiting(1, north | (rho >> 2 & 1 | rho >> 3 & 1) << 1 | east << 2)

    for y0 in range(0, height, 2):
        initial = y0 == 0
        previous = 0
        for x0 in range(0, width, 2):

            # context and kappa of a quad of two or more samples
            if initial:
                context = initial_context(previous)
                kappa_many = 1
            else:
                north = significant(x0 - 1, y0 - 1) | significant(x0, y0 - 1)
                west = significant(x0 - 1, y0) | significant(x0 - 1, y0 + 1)
                east = significant(x0 + 1, y0 - 1) | significant(x0 + 2, y0 - 1)
                context = north | west << 1 | east << 2
                kappa_many = max(1, max(exponent_at(x0 + dx, y0 - 1) for dx in (-1, 0, 1, 2)) - 1)

            # target row, or a filler
            table = 0 if initial else 1
            choices = []
            for index in sorted(remaining):
                if index >> 8 != table << 3 | context:
                    continue
                rho, eps = index >> 4 & 15, index & 15
                kappa = kappa_many if popcount(rho) >= 2 else 1
                if eps == 0 or kappa < planes + 1:
                    choices.append((index, kappa))
            if choices:
                choices = draw.shuffle(choices)
                choices.sort(key=lambda item: -onward(x0, y0, item[0] >> 4 & 15))
                index, kappa = choices[0]
                remaining.discard(index)
                rho, eps = index >> 4 & 15, index & 15
                bound = kappa + 1 if draw.chance(0.6) else draw.integer(kappa + 1, planes + 1)
            else:
                rho = max(draw.shuffle(list(range(16))), key=lambda value: (onward(x0, y0, value), -popcount(value)))
                eps = 0
                kappa = 1

            # magnitudes
            for n, (dx, dy) in enumerate(ht.QUAD_OFFSETS):
                if not rho >> n & 1:
                    continue
                if eps >> n & 1:
                    exponent = bound
                elif eps:
                    exponent = draw.integer(1, bound - 1)
                else:
                    exponent = draw.integer(1, kappa)
                mu[y0 + dy][x0 + dx] = magnitude_for(draw, exponent, top)
            previous = rho
    return mu


def vlc_rows_set(reached):
    """Blocks that reach the CxtVLC rows which the other sets miss.

    Each round plans candidates of several heights and keeps the one with the most new rows per
    MQ decision, the rows being those of the model's own lookups on the transcoded block.
    """
    draw = Draw(SEED, 9)
    case_set = CaseSet("vlc_rows", "CxtVLC rows that the other sets do not reach")
    case_set.config(table_packets())
    targets = set(vlc_rom()) - set(reached)
    tags = iter(range(0x3000, 0x3100))
    styles = (0, TERMALL, SEGMARK, VCAUSAL | RESET, PTERM)
    idle_rounds = 0
    while targets and idle_rounds < 3:
        best = None
        for height in (2, 4, 8):
            for _ in range(2):
                planes = draw.integer(3, 5)
                subband = draw.choice(ALL_SUBBANDS)
                mu = plan_rows(draw, targets, height, planes)
                values = mu * draw.signs(mu.shape)
                block = make_block(0, subband, values, draw.choice(styles))
                if not block.pass_count:
                    continue
                orientation, mb = SUBBAND[subband]
                source = transcode.SourceBlock(block.width, block.height, orientation, mb, block.style,
                                               block.zero_planes, block.pass_count, block.pass_lengths, block.data)
                result = transcode.transcode(source)
                rows = lookup_rows(result.values, result.cleanup_plane) & targets
                score = len(rows) / (result.mq_symbols + VLC_ROWS_BLOCK_COST)
                if rows and (best is None or score > best[0]):
                    best = (score, block, rows, orientation, mb - block.zero_planes)
        if best is None:
            idle_rounds += 1
            continue
        idle_rounds = 0
        _, block, rows, orientation, planes = best
        block.tag = next(tags)
        block.label = "%dx%d %s, K %d, %d new CxtVLC rows" % (block.width, block.height, orientation,
                                                             planes, len(rows))
        case_set.block(block)
        targets -= rows
    if targets:
        raise AssertionError("CxtVLC rows not reached: %s" % " ".join("0x%03x" % index for index in sorted(targets)))
    return case_set


def order_set():
    """Record order: error and empty packets between small blocks, each record at its first boundary.

    With the source at one beat per cycle and the sink always ready, small blocks keep the encoder
    busy, so an error record has to take a record boundary between their records.
    """
    draw = Draw(SEED, 10)
    case_set = CaseSet("order", "error and empty records between small blocks, in packet order")
    entry = ("LL", 3)
    case_set.config([config_packet(0, [entry] * 64)], "configuration: all 64 entries Mb 3, LL")
    tags = iter(range(0x0100, 0x0200))

    def small():
        values = np.zeros((32, 32), dtype=int)
        values[draw.integer(0, 31), draw.integer(0, 31)] = draw.choice((-3, -2, 2, 3))
        block = make_block(next(tags), draw.integer(0, 63), values, 0, passes=1,
                           label="32x32 LL, one sample, K 2, one pass", entry=entry)
        case_set.block(block)

    for _ in range(10):
        small()
    bypass = Block(next(tags), 0, 32, 32, BYPASS, 1, [10, 10, 10], bytes(draw.bytes(30)), "")
    case_set.raw(block_packet(bypass), "0x02 BYPASS, n 3, lengths 10, 10, 10")
    for _ in range(10):
        small()
    case_set.block(empty_block(next(tags), 5, 32, 32, 0, 1, label="empty, K 2"))
    for _ in range(6):
        small()
    return case_set


# A 14x11 block of subband 6 under entry byte 0x49 (Mb 9, LH), VCAUSAL, 23 passes: a cleanup line
# that ends on a single-quad pair with 14 or more VLC bits, as its packet beats
PACKER_BEATS = (
    0x00080a0d010c0602, 0x0000000000000017, 0x000300080007000b, 0x000400040006000b,
    0x000a0007000a000a, 0x0004000300030003, 0x0009000700040007, 0x0000000f00030006,
    0x580c4a55179c2da4, 0x57ea06aeb485dd71, 0x28bbda7ac76a3088, 0xa8cdf15bc1d982d2,
    0xa590639e4c50392a, 0x654b2cb55d64a610, 0xf19bf705501303e6, 0x65ae6303505dadb1,
    0x52bf5f4522142f26, 0xb05feead0f43b289, 0xa3bca7973729a860, 0xa20648b11d13b429,
    0x5d324d8e53dae403, 0x6f327019f5d8f76f, 0x22afd1d0db6c9fde, 0x5bc3780f43c47002,
    0xfd339af39fe24ff9, 0x9984f7c237f48da2, 0xab64eb1880b01826, 0x00000000004b9682,
)


def packer_set():
    """Blocks whose cleanup lines end on a single-quad pair with a long VLC codeword."""
    draw = Draw(SEED, 11)
    case_set = CaseSet("packer", "VLC words emitted in the cycle of a long last-pair codeword")
    entry = ("LH", 9)
    case_set.config([config_packet(0, [entry] * 64)], "configuration: all 64 entries 0x49, Mb 9, LH")
    case_set.raw(PACKER_BEATS, "14x11 LH, VCAUSAL, 23 passes, single-quad pair ends a line")
    tags = iter(range(0x0110, 0x0200))
    for width in (13, 14, 17, 21, 25, 29):
        for height in (7, 11):
            values = dense_values(draw, width, height, "LH", draw.integer(6, 9), 2.0)
            block = make_block(next(tags), draw.integer(0, 63), values, VCAUSAL,
                               label="%dx%d LH, VCAUSAL" % (width, height), entry=entry)
            case_set.block(block)
    return case_set


# ----------------------------------------------------------------------------
# Set: visits
# ----------------------------------------------------------------------------

# plane q of the pair's last passes, significant samples, style; every block is 32x32 with four coded planes
VISITS_PAIRS = (
    (0, 1,  0),
    (1, 3,  TERMALL),
    (0, 6,  VCAUSAL | RESET),
    (2, 2,  TERMALL | PTERM | SEGMARK),
    (1, 12, VCAUSAL),
    (0, 4,  RESET | TERMALL | VCAUSAL),
)
VISITS_PLANES = 4


def visits_set():
    """Sparse 32x32 blocks in pairs: the same coefficients cut after the SigProp pass of plane q
    and after the MagRef pass of the same plane, so the second block of a pair adds one MagRef pass."""
    draw = Draw(SEED, 12)
    case_set = CaseSet("visits", "sparse blocks in pairs, cut after the SigProp and the MagRef pass of one plane")
    case_set.config(table_packets())
    tags = iter(range(0x4000, 0x4100))
    for plane, count, style in VISITS_PAIRS:
        subband = draw.choice(SPARSE_SUBBANDS)
        orientation, _ = SUBBAND[subband]
        values = sparse_values(draw, 32, 32, VISITS_PLANES, count)
        step = VISITS_PLANES - 1 - plane
        for passes, kind in ((3 * step - 1, "SigProp"), (3 * step, "MagRef")):
            case_set.block(make_block(next(tags), subband, values, style, passes,
                                      label="sparse %s, %d samples, ends in %s at plane %d"
                                      % (orientation, count, kind, plane)))
    return case_set


# ----------------------------------------------------------------------------
# Driver
# ----------------------------------------------------------------------------

SETS = (
    ("workload",    workload_set),
    ("directed",    directed_set),
    ("reject",      reject_set),
    ("zeropass",    zeropass_set),
    ("large",       large_set),
    ("reload",      reload_set),
    ("traffic",     traffic_set),
    ("after_reset", after_reset_set),
    ("vlc_rows",    vlc_rows_set),
    ("order",       order_set),
    ("packer",      packer_set),
    ("visits",      visits_set),
)

# Sets whose CxtVLC rows the vlc_rows set builds on
ROW_SOURCES = ("workload", "directed", "reject", "zeropass", "large", "reload", "traffic", "after_reset")


def make_set(name, reached=None):
    """Files of one set, checked, and its CxtVLC rows; runs in a worker process."""
    case_set = vlc_rows_set(reached) if name == "vlc_rows" else dict(SETS)[name]()
    outcomes = build(case_set)
    files, _ = render(case_set, outcomes)
    counts = verify(files)
    return name, files, counts, reached_rows(outcomes)


def generate(folder, names, jobs):
    """The vlc_rows set depends on the rows of the sets before it, so they are made first, written or not."""
    check_forced_encoder()
    os.makedirs(folder, exist_ok=True)
    first = [name for name, _ in SETS
             if name != "vlc_rows" and (name in names or ("vlc_rows" in names and name in ROW_SOURCES))]
    if jobs > 1:
        with multiprocessing.Pool(jobs) as pool:
            results = pool.map(make_set, first, chunksize=1)
    else:
        results = [make_set(name) for name in first]
    if "vlc_rows" in names:
        results.append(make_set("vlc_rows", set().union(*(rows for name, _, _, rows in results
                                                             if name in ROW_SOURCES))))
    results = sorted((result for result in results if result[0] in names), key=lambda result: names.index(result[0]))
    for name, files, counts, _ in results:
        target = os.path.join(folder, name)
        if os.path.isdir(target):
            shutil.rmtree(target)
        os.makedirs(target)
        for file_name, text in files.items():
            with open(os.path.join(target, file_name), "w") as handle:
                handle.write(text)
    return results


def report(results):
    print("%-12s %7s %7s %8s %9s %10s %8s" % ("set", "packets", "blocks", "in beats", "out beats",
                                              "MQ", "HT check"))
    for name, _, counts, _ in results:
        print("%-12s %7d %7d %8d %9d %10d %8d" % (name, counts["packets"], counts["blocks"], counts["in_beats"],
                                                  counts["out_beats"], counts["symbols"], counts["decoded"]))
    reached = set().union(*(rows for _, _, _, rows in results))
    print("CxtVLC ROM rows reached by these sets: %d of %d" % (len(reached), len(vlc_rom())))


def compare(reference, fresh, names):
    """Differences between the committed sets and a fresh run."""
    problems = []
    for name in names:
        old_folder = os.path.join(reference, name)
        new_folder = os.path.join(fresh, name)
        if not os.path.isdir(old_folder):
            problems.append("%s: set folder missing" % old_folder)
            continue
        old_files = set(os.listdir(old_folder))
        new_files = set(os.listdir(new_folder))
        for file_name in sorted(old_files - new_files):
            problems.append("%s/%s: not made by the generator" % (old_folder, file_name))
        for file_name in sorted(new_files - old_files):
            problems.append("%s/%s: missing" % (old_folder, file_name))
        for file_name in sorted(old_files & new_files):
            with open(os.path.join(old_folder, file_name)) as handle:
                old_text = handle.read()
            with open(os.path.join(new_folder, file_name)) as handle:
                new_text = handle.read()
            if old_text == new_text:
                continue
            diff = list(difflib.unified_diff(old_text.splitlines(), new_text.splitlines(),
                                             "committed", "generated", n=0, lineterm=""))
            problems.append("%s/%s: differs from the generator output\n    %s"
                            % (old_folder, file_name, "\n    ".join(diff[2:8])))
    return problems


def verify_folder(folder, names):
    failures = 0
    for name in names:
        files = {}
        try:
            for file_name in ("in.hex", "expect.hex", "blocks.hex", "meta.hex"):
                with open(os.path.join(folder, name, file_name)) as handle:
                    files[file_name] = handle.read()
            counts = verify(files)
        except Exception as error:
            print("VERIFY FAIL %s: %s" % (name, error))
            failures += 1
            continue
        print("VERIFY PASS %s: %d records, %d decoded by the HT decoder equal the Part 1 decode"
              % (name, counts["blocks"], counts["decoded"]))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Write or check the testbench case sets.")
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--out", help="folder to write the sets into")
    mode.add_argument("--check", help="folder of committed sets to compare with a fresh run")
    mode.add_argument("--verify", help="folder of sets to check from their files alone")
    parser.add_argument("--sets", default=",".join(name for name, _ in SETS), help="comma-separated set names")
    parser.add_argument("--jobs", type=int, default=2, choices=(1, 2))
    args = parser.parse_args()
    names = args.sets.split(",")
    unknown = [name for name in names if name not in dict(SETS)]
    if unknown:
        parser.error("unknown set %s" % ", ".join(unknown))

    start = time.time()
    if args.verify:
        return verify_folder(args.verify, names)
    if args.out:
        results = generate(args.out, names, args.jobs)
        report(results)
        print("wrote %d sets to %s in %.1f s" % (len(results), args.out, time.time() - start))
        return 0

    with tempfile.TemporaryDirectory(prefix="gen_cases_") as scratch:
        results = generate(scratch, names, args.jobs)
        report(results)
        problems = compare(args.check, scratch, names)
    for problem in problems:
        print("CHECK FAIL " + problem)
    if problems:
        print("CHECK FAIL %d difference(s); run python3 %s --out %s" % (len(problems), GENERATOR, args.check))
        return 1
    print("CHECK PASS %d sets in %s match the generator (%.1f s)" % (len(names), args.check, time.time() - start))
    return 0


if __name__ == "__main__":
    sys.exit(main())
