# ----------------------------------------------------------------------------
# transcode.py - Part 1 to HT code-block transcoder
# ----------------------------------------------------------------------------

from dataclasses import dataclass, field

from . import ht, t1

MAX_CODED_PLANES = 12
MAX_SOURCE_BYTES = 2048

STATUS_OK            = "ok"
STATUS_BYPASS        = "bypass style"
STATUS_PLANES        = "more than 12 coded planes"
STATUS_LENGTHS       = "inconsistent lengths"
STATUS_TOO_LONG      = "more than 2048 coded bytes"


# ----------------------------------------------------------------------------
# Block records
# ----------------------------------------------------------------------------

@dataclass
class SourceBlock:
    """Fields of a Part 1 code-block as the ingest receives them."""
    width: int
    height: int
    orientation: str            # LL, HL, LH or HH
    mb: int                     # magnitude bit-planes of the subband
    style: int                  # code-block style byte (SPcod)
    zero_planes: int            # P
    pass_count: int
    pass_lengths: list          # bytes per pass
    data: bytes

    @property
    def coded_planes(self):
        return self.mb - self.zero_planes

    def segment_lengths(self):
        if self.style & t1.STYLE_TERMALL:
            return list(self.pass_lengths)
        return [sum(self.pass_lengths)] if self.pass_count else []


@dataclass
class TranscodedBlock:
    """Fields of the HT output record, with the decoded values for checking."""
    status: str
    ht_pass_count: int = 0
    ht_zero_planes: int = 0
    cleanup: bytes = b""
    refinement: bytes = b""
    values: list = field(default_factory=list)
    mq_symbols: int = 0
    last_pass: str = None
    last_plane: int = -1
    cleanup_plane: int = -1
    streams: ht.HtBlock = None

    @property
    def cleanup_length(self):
        return len(self.cleanup)

    @property
    def refinement_length(self):
        return len(self.refinement)


# ----------------------------------------------------------------------------
# Source side
# ----------------------------------------------------------------------------

def make_source(values, mb, orientation, style, pass_count=None):
    """Part 1 code a block of signed coefficients, optionally truncated."""
    encoded = t1.encode_block(values, mb, orientation, style, pass_count)
    return SourceBlock(len(values[0]), len(values), orientation, mb, style,
                       encoded.zero_planes, encoded.pass_count, list(encoded.pass_lengths),
                       encoded.data)


def check_source(source):
    if source.style & t1.STYLE_BYPASS:
        return STATUS_BYPASS
    if source.pass_count and source.coded_planes > MAX_CODED_PLANES:
        return STATUS_PLANES
    if len(source.data) > MAX_SOURCE_BYTES:
        return STATUS_TOO_LONG
    if (source.zero_planes > source.mb or len(source.pass_lengths) != source.pass_count
            or sum(source.pass_lengths) != len(source.data)
            or source.pass_count > t1.max_passes(source.coded_planes)):
        return STATUS_LENGTHS
    return STATUS_OK


# ----------------------------------------------------------------------------
# Transcoder
# ----------------------------------------------------------------------------

def ht_passes_for(last_pass, last_plane):
    """(cleanup plane, HT pass count) for the last source pass."""
    if last_pass == t1.PASS_CLEANUP:
        return last_plane, 1
    if last_pass == t1.PASS_SIGPROP:
        return last_plane + 1, 2
    return last_plane + 1, 3


def transcode(source):
    status = check_source(source)
    if status != STATUS_OK:
        return TranscodedBlock(status)
    if source.pass_count == 0:
        empty = [[0] * source.width for _ in range(source.height)]
        return TranscodedBlock(STATUS_OK, values=empty)

    decoded = t1.decode_block(source.data, source.segment_lengths(), source.pass_count,
                              source.coded_planes, source.orientation, source.style,
                              source.width, source.height)
    cleanup_plane, pass_count = ht_passes_for(decoded.last_pass, decoded.last_plane)
    causal = bool(source.style & t1.STYLE_VCAUSAL)
    streams = ht.encode_block(decoded.values, cleanup_plane, pass_count, causal)
    return TranscodedBlock(
        STATUS_OK,
        ht_pass_count=pass_count,
        ht_zero_planes=source.mb - 1 - cleanup_plane,
        cleanup=streams.cleanup,
        refinement=streams.refinement,
        values=decoded.values,
        mq_symbols=decoded.symbols,
        last_pass=decoded.last_pass,
        last_plane=decoded.last_plane,
        cleanup_plane=cleanup_plane,
        streams=streams)


def decode_transcoded(block, source):
    """Values an HT decoder gets from the transcoded block, by the model decoder."""
    causal = bool(source.style & t1.STYLE_VCAUSAL)
    return ht.decode_block(block.cleanup, block.refinement, block.ht_pass_count,
                           block.cleanup_plane, causal, source.width, source.height)
