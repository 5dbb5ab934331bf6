# ----------------------------------------------------------------------------
# test_t1.py - Part 1 code-block round trips
# ----------------------------------------------------------------------------

import random

from htx import t1

STYLE_SWITCHES = (t1.STYLE_RESET, t1.STYLE_TERMALL, t1.STYLE_VCAUSAL, t1.STYLE_PTERM,
                  t1.STYLE_SEGMARK)


def random_block(rng, width, height, planes):
    largest = (1 << planes) - 1
    kind = rng.randrange(3)
    rows = []
    for _ in range(height):
        row = []
        for _ in range(width):
            if kind == 0:
                value = rng.randint(-largest, largest)
            elif kind == 1:
                value = rng.choice([0, 0, 0, 1, -1, rng.randint(-largest, largest)])
            else:
                value = rng.choice([0] * 30 + [rng.randint(-largest, largest)])
            row.append(value)
        rows.append(row)
    rows[rng.randrange(height)][rng.randrange(width)] = rng.choice([largest, -largest])
    return rows


def expected_after(values, schedule):
    """Values known after the passes of schedule, by sample and plane."""
    kind, plane = schedule[-1]
    lowest = plane
    if kind != t1.PASS_CLEANUP:
        lowest = plane + 1
    known = [[(abs(v) >> lowest << lowest) for v in row] for row in values]
    if kind == t1.PASS_CLEANUP:
        return [[k if v >= 0 else -k for k, v in zip(krow, vrow)]
                for krow, vrow in zip(known, values)]
    return None


def test_all_style_combinations():
    rng = random.Random(11)
    for combination in range(32):
        style = sum(bit for k, bit in enumerate(STYLE_SWITCHES) if combination >> k & 1)
        for orientation in t1.ORIENTATIONS:
            width = rng.choice([32, 32, 17, 4, 1])
            height = rng.choice([32, 32, 9, 4, 2, 1])
            planes = rng.randint(1, 12)
            values = random_block(rng, width, height, planes)
            encoded = t1.encode_block(values, 12, orientation, style)
            decoded = t1.decode_block(encoded.data, encoded.segment_lengths, encoded.pass_count,
                                      encoded.coded_planes, orientation, style, width, height)
            assert decoded.values == values, (style, orientation)
            assert decoded.symbols == encoded.symbols
            assert decoded.marks_ok
            assert sum(encoded.pass_lengths) == len(encoded.data)


def test_truncated_cleanup_passes():
    rng = random.Random(12)
    for trial in range(30):
        style = rng.choice([0, t1.STYLE_TERMALL, t1.STYLE_PTERM, t1.STYLE_VCAUSAL | t1.STYLE_RESET])
        values = random_block(rng, 32, 32, rng.randint(2, 12))
        full = t1.encode_block(values, 12, "HH", style)
        cleanups = [k + 1 for k, (kind, _) in enumerate(full.schedule) if kind == t1.PASS_CLEANUP]
        passes = rng.choice(cleanups)
        truncated = t1.encode_block(values, 12, "HH", style, passes)
        decoded = t1.decode_block(truncated.data, truncated.segment_lengths, passes,
                                  truncated.coded_planes, "HH", style)
        assert decoded.values == expected_after(values, truncated.schedule)


def test_termall_prefix_decodes():
    """With TERMALL the first k segments of the full stream decode k passes."""
    rng = random.Random(13)
    for trial in range(10):
        style = t1.STYLE_TERMALL | rng.choice([0, t1.STYLE_PTERM, t1.STYLE_RESET])
        values = random_block(rng, 32, 32, 10)
        full = t1.encode_block(values, 12, "LL", style)
        passes = rng.randrange(1, full.pass_count + 1)
        truncated = t1.encode_block(values, 12, "LL", style, passes)
        prefix = full.data[:sum(full.segment_lengths[:passes])]
        from_full = t1.decode_block(prefix, full.segment_lengths[:passes], passes,
                                    full.coded_planes, "LL", style)
        alone = t1.decode_block(truncated.data, truncated.segment_lengths, passes,
                                truncated.coded_planes, "LL", style)
        assert from_full.values == alone.values


def test_bypass_rejected():
    try:
        t1.decode_block(b"", [0], 1, 1, "LL", t1.STYLE_BYPASS)
    except ValueError:
        return
    raise AssertionError("BYPASS accepted")
