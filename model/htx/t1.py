# ----------------------------------------------------------------------------
# t1.py - Part 1 code-block decoder and encoder
# ----------------------------------------------------------------------------

from dataclasses import dataclass, field

from .mq import Contexts, MqDecoder, MqEncoder

# ----------------------------------------------------------------------------
# Code-block style, orientations and pass types
# ----------------------------------------------------------------------------

# Code-block style bits of the COD and COC markers (SPcod)
STYLE_BYPASS  = 0x01
STYLE_RESET   = 0x02
STYLE_TERMALL = 0x04
STYLE_VCAUSAL = 0x08
STYLE_PTERM   = 0x10
STYLE_SEGMARK = 0x20
STYLE_HT      = 0x40

ORIENTATIONS = ("LL", "HL", "LH", "HH")

PASS_CLEANUP = "cleanup"
PASS_SIGPROP = "sigprop"
PASS_MAGREF  = "magref"

# Context labels (ITU-T T.800 | ISO/IEC 15444-1, Annex D, Tables D.1 to D.4)
CONTEXT_SIGN    = 9
CONTEXT_REFINE  = 14
CONTEXT_RUN     = 17
CONTEXT_UNIFORM = 18

# Initial states: zero coding context 0 at 4, run length at 3, uniform at 46
INITIAL_STATES = [4] + [0] * 16 + [3, 46]


def pass_schedule(pass_count, coded_planes):
    """Type and bit-plane of each pass, starting with the top cleanup."""
    schedule = []
    top = coded_planes - 1
    for index in range(pass_count):
        if index == 0:
            schedule.append((PASS_CLEANUP, top))
            continue
        plane = top - (index + 2) // 3
        kind = (PASS_SIGPROP, PASS_MAGREF, PASS_CLEANUP)[(index - 1) % 3]
        schedule.append((kind, plane))
    return schedule


def max_passes(coded_planes):
    return 3 * coded_planes - 2 if coded_planes > 0 else 0


# ----------------------------------------------------------------------------
# Context tables
# ----------------------------------------------------------------------------

def zero_coding_context(orientation, horizontal, vertical, diagonal):
    """Table D.1, from the neighbour significance counts."""
    if orientation == "HL":
        horizontal, vertical = vertical, horizontal
    if orientation == "HH":
        crossed = horizontal + vertical
        if diagonal >= 3:
            return 8
        if diagonal == 2:
            return 7 if crossed >= 1 else 6
        if diagonal == 1:
            return 5 if crossed >= 2 else (4 if crossed == 1 else 3)
        return 2 if crossed >= 2 else crossed
    if horizontal == 2:
        return 8
    if horizontal == 1:
        if vertical >= 1:
            return 7
        return 6 if diagonal >= 1 else 5
    if vertical == 2:
        return 4
    if vertical == 1:
        return 3
    if diagonal >= 2:
        return 2
    return diagonal


ZERO_CODING = {
    orientation: [[[zero_coding_context(orientation, h, v, d) for d in range(5)]
                   for v in range(3)] for h in range(3)]
    for orientation in ORIENTATIONS
}

# Table D.3: (H, V) contributions to (context, XOR bit)
SIGN_CODING = {
    (1, 1):   (13, 0), (1, 0):   (12, 0), (1, -1):  (11, 0),
    (0, 1):   (10, 0), (0, 0):   (9, 0),  (0, -1):  (10, 1),
    (-1, 1):  (11, 1), (-1, 0):  (12, 1), (-1, -1): (13, 1),
}


# ----------------------------------------------------------------------------
# Bit-plane coding engine shared by decoder and encoder
# ----------------------------------------------------------------------------

class BitPlaneCoder:
    """Block state and the three coding passes over a bordered grid."""

    def __init__(self, width, height, orientation, style, source=None):
        self.width = width
        self.height = height
        self.stride = width + 2
        self.zero_coding = ZERO_CODING[orientation]
        self.causal = bool(style & STYLE_VCAUSAL)
        size = self.stride * (height + 2)
        self.significant = [0] * size
        self.negative = [0] * size
        self.visited = [0] * size
        self.refined = [0] * size
        self.magnitude = [0] * size
        # The encoder gets signed coefficients and forms the decisions from them.
        self.source_magnitude = None
        self.source_negative = None
        if source is not None:
            self.source_magnitude = [0] * size
            self.source_negative = [0] * size
            for y in range(height):
                for x in range(width):
                    value = int(source[y][x])
                    index = self.index(x, y)
                    self.source_magnitude[index] = abs(value)
                    self.source_negative[index] = 1 if value < 0 else 0
        self.coder = None

    def index(self, x, y):
        return (y + 1) * self.stride + x + 1

    def symbol(self, context, decision=None):
        if self.source_magnitude is None:
            return self.coder.decode(context)
        self.coder.encode(context, decision)
        return decision

    def below_masked(self, y):
        return self.causal and (y & 3) == 3

    # neighbourhood
    def counts(self, index, y):
        significant = self.significant
        stride = self.stride
        horizontal = significant[index - 1] + significant[index + 1]
        vertical = significant[index - stride]
        diagonal = significant[index - stride - 1] + significant[index - stride + 1]
        if not self.below_masked(y):
            vertical += significant[index + stride]
            diagonal += significant[index + stride - 1] + significant[index + stride + 1]
        return horizontal, vertical, diagonal

    def zero_context(self, index, y):
        horizontal, vertical, diagonal = self.counts(index, y)
        return self.zero_coding[horizontal][vertical][diagonal]

    def contribution(self, index):
        if not self.significant[index]:
            return 0
        return -1 if self.negative[index] else 1

    def sign_context(self, index, y):
        stride = self.stride
        horizontal = self.contribution(index - 1) + self.contribution(index + 1)
        vertical = self.contribution(index - stride)
        if not self.below_masked(y):
            vertical += self.contribution(index + stride)
        horizontal = max(-1, min(1, horizontal))
        vertical = max(-1, min(1, vertical))
        return SIGN_CODING[(horizontal, vertical)]

    def refine_context(self, index, y):
        if self.refined[index]:
            return CONTEXT_REFINE + 2
        horizontal, vertical, diagonal = self.counts(index, y)
        return CONTEXT_REFINE + (1 if horizontal + vertical + diagonal else 0)

    # sample steps
    def plane_bit(self, index, plane):
        return (self.source_magnitude[index] >> plane) & 1 if self.source_magnitude is not None else None

    def code_sign(self, index, y, plane):
        context, xor_bit = self.sign_context(index, y)
        decision = None
        if self.source_negative is not None:
            decision = self.source_negative[index] ^ xor_bit
        negative = self.symbol(context, decision) ^ xor_bit
        self.significant[index] = 1
        self.negative[index] = negative
        self.magnitude[index] |= 1 << plane

    def code_significance(self, index, y, plane):
        bit = self.symbol(self.zero_context(index, y), self.plane_bit(index, plane))
        if bit:
            self.code_sign(index, y, plane)

    def stripes(self):
        for top in range(0, self.height, 4):
            rows = range(top, min(top + 4, self.height))
            for x in range(self.width):
                yield x, rows

    # passes
    def sigprop_pass(self, plane):
        for x, rows in self.stripes():
            for y in rows:
                index = self.index(x, y)
                if self.significant[index]:
                    continue
                horizontal, vertical, diagonal = self.counts(index, y)
                if horizontal + vertical + diagonal == 0:
                    continue
                self.visited[index] = 1
                self.code_significance(index, y, plane)

    def magref_pass(self, plane):
        for x, rows in self.stripes():
            for y in rows:
                index = self.index(x, y)
                if not self.significant[index] or self.visited[index]:
                    continue
                bit = self.symbol(self.refine_context(index, y), self.plane_bit(index, plane))
                self.magnitude[index] |= bit << plane
                self.refined[index] = 1

    def cleanup_pass(self, plane):
        for x, rows in self.stripes():
            start = 0
            indices = [self.index(x, y) for y in rows]

            # run mode
            if len(indices) == 4 and all(
                    not self.significant[i] and not self.visited[i]
                    and self.zero_context(i, y) == 0 for i, y in zip(indices, rows)):
                first = None
                if self.source_magnitude is not None:
                    hits = [r for r, i in enumerate(indices) if self.plane_bit(i, plane)]
                    first = hits[0] if hits else 4
                if not self.symbol(CONTEXT_RUN, None if first is None else int(first < 4)):
                    continue
                high = self.symbol(CONTEXT_UNIFORM, None if first is None else first >> 1)
                low = self.symbol(CONTEXT_UNIFORM, None if first is None else first & 1)
                start = 2 * high + low
                self.code_sign(indices[start], rows[start], plane)
                start += 1

            for offset in range(start, len(indices)):
                index = indices[offset]
                if self.significant[index] or self.visited[index]:
                    continue
                self.code_significance(index, rows[offset], plane)

        for index in range(len(self.visited)):
            self.visited[index] = 0

    def segment_mark(self):
        marks = [self.symbol(CONTEXT_UNIFORM, bit) for bit in (1, 0, 1, 0)]
        return marks == [1, 0, 1, 0]

    def run_pass(self, kind, plane):
        if kind == PASS_CLEANUP:
            self.cleanup_pass(plane)
        elif kind == PASS_SIGPROP:
            self.sigprop_pass(plane)
        else:
            self.magref_pass(plane)

    def signed_values(self):
        values = []
        for y in range(self.height):
            row = []
            for x in range(self.width):
                index = self.index(x, y)
                row.append(-self.magnitude[index] if self.negative[index] else self.magnitude[index])
            values.append(row)
        return values


# ----------------------------------------------------------------------------
# Decoder
# ----------------------------------------------------------------------------

@dataclass
class DecodedBlock:
    values: list            # signed magnitudes, row major, bit b is bit-plane b
    symbols: int            # MQ decisions decoded
    last_pass: str          # type of the last pass decoded, None if none
    last_plane: int         # bit-plane of the last pass decoded, -1 if none
    marks_ok: bool = True   # every SEGMARK symbol group read as 1010
    sigprop_coded: set = field(default_factory=set)   # (x, y) coded by the last SigProp pass


def decode_block(data, segment_lengths, pass_count, coded_planes, orientation,
                 style, width=32, height=32):
    if style & STYLE_BYPASS:
        raise ValueError("BYPASS code-block style is not supported")
    engine = BitPlaneCoder(width, height, orientation, style)
    if pass_count == 0:
        return DecodedBlock(engine.signed_values(), 0, None, -1)

    terminate_all = bool(style & STYLE_TERMALL)
    expected_segments = pass_count if terminate_all else 1
    if len(segment_lengths) != expected_segments or sum(segment_lengths) > len(data):
        raise ValueError("segment lengths do not match the pass count and data")
    offsets = [sum(segment_lengths[:k]) for k in range(len(segment_lengths) + 1)]

    contexts = Contexts(INITIAL_STATES)
    decoder = MqDecoder(data[offsets[0]:offsets[1]], contexts)
    engine.coder = decoder
    marks_ok = True
    schedule = pass_schedule(pass_count, coded_planes)
    for number, (kind, plane) in enumerate(schedule):
        if number > 0:
            if style & STYLE_RESET:
                contexts.reset()
            if terminate_all:
                decoder.start(data[offsets[number]:offsets[number + 1]])
        engine.run_pass(kind, plane)
        if kind == PASS_CLEANUP and style & STYLE_SEGMARK:
            marks_ok &= engine.segment_mark()
    kind, plane = schedule[-1]
    coded = set()
    if kind != PASS_CLEANUP:
        coded = {(x, y) for y in range(height) for x in range(width)
                 if engine.visited[engine.index(x, y)]}
    return DecodedBlock(engine.signed_values(), decoder.symbols, kind, plane, marks_ok, coded)


# ----------------------------------------------------------------------------
# Encoder
# ----------------------------------------------------------------------------

@dataclass
class EncodedBlock:
    data: bytes
    pass_lengths: list          # bytes per pass, summing to len(data)
    segment_lengths: list       # one per pass with TERMALL, else one
    pass_count: int
    zero_planes: int            # P, so coded_planes = Mb - P
    coded_planes: int
    symbols: int
    schedule: list = field(default_factory=list)


def significant_planes(values):
    largest = max((abs(int(v)) for row in values for v in row), default=0)
    return largest.bit_length()


def encode_block(values, mb, orientation, style, pass_count=None):
    """Code signed coefficients with Mb magnitude bit-planes.

    pass_count truncates after that many passes, with the segment terminated
    there, so the stream holds exactly the passes that are signalled.
    """
    if style & STYLE_BYPASS:
        raise ValueError("BYPASS code-block style is not supported")
    height = len(values)
    width = len(values[0])
    coded_planes = significant_planes(values)
    if coded_planes > mb:
        raise ValueError("coefficient needs more than Mb bit-planes")
    zero_planes = mb - coded_planes
    available = max_passes(coded_planes)
    if pass_count is None:
        pass_count = available
    pass_count = min(pass_count, available)
    if pass_count == 0:
        return EncodedBlock(b"", [], [], 0, zero_planes, coded_planes, 0)

    engine = BitPlaneCoder(width, height, orientation, style, source=values)
    contexts = Contexts(INITIAL_STATES)
    encoder = MqEncoder(contexts)
    engine.coder = encoder
    terminate_all = bool(style & STYLE_TERMALL)
    predictable = bool(style & STYLE_PTERM)
    schedule = pass_schedule(pass_count, coded_planes)

    segments = []
    committed = []
    symbols = 0
    for number, (kind, plane) in enumerate(schedule):
        if number > 0 and style & STYLE_RESET:
            contexts.reset()
        engine.run_pass(kind, plane)
        if kind == PASS_CLEANUP and style & STYLE_SEGMARK:
            engine.segment_mark()
        last = number == pass_count - 1
        if terminate_all or last:
            symbols += encoder.symbols
            segments.append(encoder.flush_predictable() if predictable else encoder.flush())
            encoder.start()
        else:
            committed.append(encoder.committed_bytes())

    data = b"".join(segments)
    segment_lengths = [len(segment) for segment in segments]
    if terminate_all:
        pass_lengths = list(segment_lengths)
    else:
        # Lengths of intermediate passes in one segment are the bytes committed
        # by the end of each pass; the last pass takes the remainder.
        pass_lengths = []
        previous = 0
        for count in committed:
            count = min(count, len(data))
            pass_lengths.append(count - previous)
            previous = count
        pass_lengths.append(len(data) - previous)
    return EncodedBlock(data, pass_lengths, segment_lengths, pass_count, zero_planes,
                        coded_planes, symbols, schedule)
