# ----------------------------------------------------------------------------
# test_ht.py - HT code-block round trips and transcoder checks
# ----------------------------------------------------------------------------

import random

from htx import ht, ht_tables, t1
from htx.transcode import STATUS_OK, SourceBlock, decode_transcoded, make_source, transcode

from .test_t1 import random_block


def test_tables():
    ht_tables.check_tables()


def test_cleanup_round_trip():
    rng = random.Random(21)
    for trial in range(120):
        width = rng.choice([32, 32, 31, 7, 3, 2, 1])
        height = rng.choice([32, 32, 30, 5, 3, 2, 1])
        planes = rng.randint(1, 12)
        values = random_block(rng, width, height, planes)
        plane = rng.randrange(planes)
        block = ht.encode_block(values, plane, 1, False)
        decoded = ht.decode_block(block.cleanup, b"", 1, plane, False, width, height)
        expected = [[(abs(v) >> plane << plane) * (-1 if v < 0 else 1) for v in row]
                    for row in values]
        assert decoded == expected, (trial, width, height, plane)


def test_transcode_matches_part1_decode():
    """Every truncation point, HT decode of the transcoded block equals the Part 1 decode."""
    rng = random.Random(22)
    for trial in range(8):
        style = rng.choice([0, t1.STYLE_VCAUSAL, t1.STYLE_TERMALL | t1.STYLE_VCAUSAL,
                            t1.STYLE_RESET | t1.STYLE_SEGMARK])
        orientation = rng.choice(t1.ORIENTATIONS)
        width = rng.choice([32, 32, 13])
        height = rng.choice([32, 32, 11])
        values = random_block(rng, width, height, rng.randint(3, 12))
        full = t1.encode_block(values, 12, orientation, style)
        for passes in range(1, full.pass_count + 1):
            source = make_source(values, 12, orientation, style, passes)
            block = transcode(source)
            assert block.status == STATUS_OK
            assert decode_transcoded(block, source) == block.values, (trial, passes)
            expected_passes = {t1.PASS_CLEANUP: 1, t1.PASS_SIGPROP: 2, t1.PASS_MAGREF: 3}
            assert block.ht_pass_count == expected_passes[block.last_pass]
            assert block.ht_zero_planes == 12 - 1 - block.cleanup_plane


def test_sigprop_membership_equals_part1():
    rng = random.Random(23)
    for trial in range(12):
        style = t1.STYLE_VCAUSAL if trial % 2 else 0
        values = random_block(rng, 32, 32, rng.randint(3, 10))
        full = t1.encode_block(values, 12, "HL", style)
        for passes in range(2, full.pass_count + 1, 3):
            source = make_source(values, 12, "HL", style, passes)
            decoded = t1.decode_block(source.data, source.segment_lengths(), passes,
                                      source.coded_planes, "HL", style)
            members = ht.sigprop_members(decoded.values, decoded.last_plane + 1,
                                         bool(style & t1.STYLE_VCAUSAL))
            assert members == decoded.sigprop_coded


def test_all_2048_block():
    """Equal large indices: a few MQ bytes, over 1,400 bytes of MagSgn."""
    values = [[2048] * 32 for _ in range(32)]
    source = make_source(values, 12, "LL", 0)
    assert source.coded_planes == 12
    block = transcode(source)
    assert block.status == STATUS_OK
    assert len(source.data) < 64
    assert block.streams.magsgn_bytes > 1400
    assert decode_transcoded(block, source) == values


def test_zero_passes_and_rejects():
    empty = SourceBlock(32, 32, "LL", 12, 0, 12, 0, [], b"")
    block = transcode(empty)
    assert (block.status, block.ht_pass_count, block.cleanup, block.refinement) == \
        (STATUS_OK, 0, b"", b"")
    bypass = SourceBlock(32, 32, "LL", 12, t1.STYLE_BYPASS, 0, 1, [3], b"abc")
    assert transcode(bypass).status != STATUS_OK
    planes = SourceBlock(32, 32, "LL", 14, 0, 1, 1, [3], b"abc")
    assert transcode(planes).status != STATUS_OK
    lengths = SourceBlock(32, 32, "LL", 12, 0, 0, 1, [4], b"abc")
    assert transcode(lengths).status != STATUS_OK
