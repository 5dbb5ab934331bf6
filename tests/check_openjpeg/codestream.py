# ----------------------------------------------------------------------------
# codestream.py - JPEG 2000 codestream reader and writer, one block per band
# ----------------------------------------------------------------------------

import struct
from dataclasses import dataclass

MARKER_SOC = 0xFF4F
MARKER_CAP = 0xFF50
MARKER_SIZ = 0xFF51
MARKER_COD = 0xFF52
MARKER_QCD = 0xFF5C
MARKER_SOT = 0xFF90
MARKER_SOD = 0xFF93
MARKER_EOC = 0xFFD9

STYLE_TERMALL = 0x04
STYLE_HT      = 0x40


BANDS = ("LL", "HL", "LH", "HH")


@dataclass
class Image:
    """One component and tile, 0 or 1 wavelet level, one code-block per subband."""
    width: int
    height: int
    depth: int
    guard_bits: int
    exponents: list         # epsilon per subband in BANDS order (reversible, no quantization)
    style: int              # code-block style byte of COD
    levels: int = 0

    @property
    def bands(self):
        return BANDS[:1 + 3 * self.levels]

    def mb(self, band):
        return self.guard_bits + self.exponents[band] - 1

    def packets(self):
        """Subband indices of each packet, lowest resolution first."""
        return [[0]] if self.levels == 0 else [[0], [1, 2, 3]]


@dataclass
class BlockContribution:
    zero_planes: int
    pass_count: int
    segment_lengths: list
    data: bytes


# ----------------------------------------------------------------------------
# Packet header bit I/O (B.10.1, bit stuffing after 0xFF)
# ----------------------------------------------------------------------------

class HeaderReader:
    def __init__(self, data):
        self.data = data
        self.position = 0
        self.byte = 0
        self.count = 0
        self.previous = 0

    def bit(self):
        if self.count == 0:
            self.count = 7 if self.previous == 0xFF else 8
            self.byte = self.data[self.position]
            self.previous = self.byte
            self.position += 1
        self.count -= 1
        return (self.byte >> self.count) & 1

    def bits(self, count):
        value = 0
        for _ in range(count):
            value = (value << 1) | self.bit()
        return value

    def length(self):
        """Bytes of the header after byte alignment."""
        return self.position + (1 if self.previous == 0xFF else 0)


class HeaderWriter:
    def __init__(self):
        self.output = bytearray()
        self.byte = 0
        self.count = 0
        self.room = 8

    def bit(self, value):
        self.byte = (self.byte << 1) | value
        self.count += 1
        if self.count == self.room:
            self.emit()

    def emit(self):
        self.output.append(self.byte)
        self.room = 7 if self.byte == 0xFF else 8
        self.byte = 0
        self.count = 0

    def bits(self, value, count):
        for shift in range(count - 1, -1, -1):
            self.bit((value >> shift) & 1)

    def finish(self):
        if self.count:
            self.byte <<= self.room - self.count
            self.emit()
        if self.output and self.output[-1] == 0xFF:
            self.output.append(0)
        return bytes(self.output)


def floor_log2(value):
    return value.bit_length() - 1


# ----------------------------------------------------------------------------
# Packet of one code-block (B.10)
# ----------------------------------------------------------------------------

def read_pass_count(reader):
    if not reader.bit():
        return 1
    if not reader.bit():
        return 2
    value = reader.bits(2)
    if value != 3:
        return 3 + value
    value = reader.bits(5)
    if value != 31:
        return 6 + value
    return 37 + reader.bits(7)


def write_pass_count(writer, count):
    if count == 1:
        writer.bit(0)
    elif count == 2:
        writer.bits(0b10, 2)
    elif count <= 5:
        writer.bits(0b11, 2)
        writer.bits(count - 3, 2)
    elif count <= 36:
        writer.bits(0b1111, 4)
        writer.bits(count - 6, 5)
    else:
        writer.bits(0b111111111, 9)
        writer.bits(count - 37, 7)


def segment_passes(pass_count, style):
    """Passes in each codeword segment of a first contribution."""
    if style & STYLE_HT:
        return [1] if pass_count == 1 else [1, pass_count - 1]
    if style & STYLE_TERMALL:
        return [1] * pass_count
    return [pass_count]


def read_packet(data, style, blocks):
    """Contributions of a packet with one code-block per subband, and its length."""
    reader = HeaderReader(data)
    contributions = [BlockContribution(0, 0, [], b"") for _ in range(blocks)]
    if not reader.bit():
        return contributions, reader.length()
    for block in range(blocks):
        if not reader.bit():
            continue
        zero_planes = 0
        while not reader.bit():
            zero_planes += 1
        pass_count = read_pass_count(reader)
        length_bits = 3
        while reader.bit():
            length_bits += 1
        lengths = [reader.bits(length_bits + floor_log2(passes))
                   for passes in segment_passes(pass_count, style)]
        contributions[block] = BlockContribution(zero_planes, pass_count, lengths, b"")
    position = reader.length()
    for contribution in contributions:
        size = sum(contribution.segment_lengths)
        contribution.data = data[position:position + size]
        position += size
    return contributions, position


def write_packet(contributions, style):
    writer = HeaderWriter()
    if not any(contribution.pass_count for contribution in contributions):
        writer.bit(0)
        return writer.finish()
    writer.bit(1)
    for contribution in contributions:
        if contribution.pass_count == 0:
            writer.bit(0)
            continue
        writer.bit(1)
        for _ in range(contribution.zero_planes):
            writer.bit(0)
        writer.bit(1)
        write_pass_count(writer, contribution.pass_count)
        passes = segment_passes(contribution.pass_count, style)
        needed = max(max(length.bit_length() - floor_log2(count), 0)
                     for length, count in zip(contribution.segment_lengths, passes))
        increment = max(needed - 3, 0)
        writer.bits((1 << (increment + 1)) - 2, increment + 1)
        for length, count in zip(contribution.segment_lengths, passes):
            writer.bits(length, 3 + increment + floor_log2(count))
    return writer.finish() + b"".join(bytes(c.data) for c in contributions)


# ----------------------------------------------------------------------------
# Main header and tile-part
# ----------------------------------------------------------------------------

def read_codestream(data):
    """Returns the image parameters and the contribution of each subband."""
    if struct.unpack(">H", data[0:2])[0] != MARKER_SOC:
        raise ValueError("missing SOC")
    position = 2
    fields = {}
    while True:
        marker, length = struct.unpack(">HH", data[position:position + 4])
        body = data[position + 4:position + 2 + length]
        if marker == MARKER_SIZ:
            width, height, origin_x, origin_y = struct.unpack(">IIII", body[2:18])
            fields["width"] = width - origin_x
            fields["height"] = height - origin_y
            components = struct.unpack(">H", body[34:36])[0]
            if components != 1:
                raise ValueError("expected one component")
            fields["depth"] = (body[36] & 0x7F) + 1
        elif marker == MARKER_COD:
            if body[5] > 1:
                raise ValueError("expected at most one wavelet level")
            if body[6] != 3 or body[7] != 3:
                raise ValueError("expected 32x32 code-blocks")
            fields["levels"] = body[5]
            fields["style"] = body[8]
        elif marker == MARKER_QCD:
            if body[0] & 0x1F != 0:
                raise ValueError("expected reversible coding without quantization")
            fields["guard_bits"] = body[0] >> 5
            fields["exponents"] = [value >> 3 for value in body[1:]]
        elif marker == MARKER_SOT:
            tile_part_length = struct.unpack(">I", body[2:6])[0]
            tile_end = position + tile_part_length
            position += 2 + length
            break
        position += 2 + length
    if struct.unpack(">H", data[position:position + 2])[0] != MARKER_SOD:
        raise ValueError("missing SOD")
    image = Image(fields["width"], fields["height"], fields["depth"], fields["guard_bits"],
                  fields["exponents"], fields["style"], fields["levels"])
    if image.width > 32 << image.levels or image.height > 32 << image.levels:
        raise ValueError("expected one code-block per subband")
    contributions = []
    position += 2
    for bands in image.packets():
        packet, length = read_packet(data[position:tile_end], image.style, len(bands))
        contributions += packet
        position += length
    return image, contributions


def marker(code, body):
    return struct.pack(">HH", code, len(body) + 2) + body


def magnitude_bits_code(mb):
    """MAGB field of the Part 15 capability word."""
    if mb <= 8:
        return 0
    if mb < 28:
        return mb - 8
    if mb < 48:
        return 13 + (mb >> 2)
    return 31


def write_codestream(image, contributions):
    ht = bool(image.style & STYLE_HT)
    profile = 0x4000 if ht else 0
    siz = struct.pack(">HIIIIIIIIH", profile, image.width, image.height, 0, 0,
                      image.width, image.height, 0, 0, 1)
    siz += bytes([image.depth - 1, 1, 1])
    header = struct.pack(">H", MARKER_SOC) + marker(MARKER_SIZ, siz)
    if ht:
        largest = max(image.mb(band) for band in range(len(image.bands)))
        header += marker(MARKER_CAP, struct.pack(">IH", 0x00020000, magnitude_bits_code(largest)))
    cod = bytes([0, 0]) + struct.pack(">H", 1) + bytes([0, image.levels, 3, 3, image.style, 1])
    header += marker(MARKER_COD, cod)
    header += marker(MARKER_QCD, bytes([image.guard_bits << 5])
                     + bytes(e << 3 for e in image.exponents[:len(image.bands)]))

    packets = b""
    for bands in image.packets():
        packets += write_packet([contributions[band] for band in bands], image.style)
    tile_part_length = 12 + 2 + len(packets)
    sot = struct.pack(">HIBB", 0, tile_part_length, 0, 1)
    return (header + marker(MARKER_SOT, sot) + struct.pack(">H", MARKER_SOD) + packets
            + struct.pack(">H", MARKER_EOC))


# ----------------------------------------------------------------------------
# Sample files
# ----------------------------------------------------------------------------

def write_pgm(path, samples, depth):
    height = len(samples)
    width = len(samples[0])
    maximum = (1 << depth) - 1
    body = bytearray()
    for row in samples:
        for value in row:
            body += struct.pack(">H", value) if maximum > 255 else bytes([value])
    with open(path, "wb") as handle:
        handle.write(b"P5\n%d %d\n%d\n" % (width, height, maximum) + bytes(body))


def read_pgm(path):
    with open(path, "rb") as handle:
        data = handle.read()
    tokens = []
    position = 0
    while len(tokens) < 4:
        while data[position:position + 1].isspace():
            position += 1
        if data[position:position + 1] == b"#":
            while data[position:position + 1] not in (b"\n", b""):
                position += 1
            continue
        start = position
        while not data[position:position + 1].isspace():
            position += 1
        tokens.append(data[start:position])
    position += 1
    if tokens[0] != b"P5":
        raise ValueError("expected a binary PGM file")
    width, height, maximum = int(tokens[1]), int(tokens[2]), int(tokens[3])
    size = 2 if maximum > 255 else 1
    samples = []
    for y in range(height):
        row = []
        for x in range(width):
            offset = position + (y * width + x) * size
            chunk = data[offset:offset + size]
            row.append(struct.unpack(">H", chunk)[0] if size == 2 else chunk[0])
        samples.append(row)
    return samples
