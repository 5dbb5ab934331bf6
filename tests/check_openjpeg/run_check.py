#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run_check.py - transcoder model against OpenJPEG decoders
# ----------------------------------------------------------------------------

import argparse
import os
import random
import shutil
import subprocess
import sys
import tempfile
from concurrent.futures import ProcessPoolExecutor

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import codestream as cs                                   # noqa: E402
from htx import ht, t1                                    # noqa: E402
from htx.transcode import SourceBlock, decode_transcoded, transcode    # noqa: E402

TOOLS = ("opj_compress", "opj_decompress")
TIMEOUT = 60

STYLE_NAMES = ((0x02, "RESET"), (0x04, "TERMALL"), (0x08, "VCAUSAL"),
               (0x10, "PTERM"), (0x20, "SEGMARK"))

# Styles without and with VCAUSAL, paired per content
STYLES_PLAIN  = (0x00, 0x02, 0x04, 0x10, 0x20, 0x36)
STYLES_CAUSAL = (0x08, 0x0C, 0x18, 0x28, 0x3E, 0x0A)

CONTENTS = ("dense", "sparse", "smooth", "flat", "spikes", "zero")
CONTENTS_ONE_LEVEL = ("dense", "sparse", "smooth")


# ----------------------------------------------------------------------------
# Test images
# ----------------------------------------------------------------------------

def make_image(content, depth, seed, size):
    rng = np.random.default_rng(seed)
    top = (1 << depth) - 1
    middle = 1 << (depth - 1)
    if content == "dense":
        image = rng.integers(0, top + 1, (size, size))
    elif content == "sparse":
        image = np.full((size, size), middle)
        mask = rng.random((size, size)) < 0.06
        image[mask] = rng.integers(0, top + 1, mask.sum())
    elif content == "smooth":
        y, x = np.mgrid[0:size, 0:size]
        image = middle + (x - size // 2) * (top // (2 * size + 16)) \
            + (y - size // 2) * (top // (4 * size - 8))
        image = image + rng.integers(-2, 3, (size, size))
    elif content == "flat":
        image = np.full((size, size), top)
    elif content == "spikes":
        image = np.full((size, size), middle)
        for _ in range(5):
            image[rng.integers(0, size), rng.integers(0, size)] = rng.choice([0, top])
    else:
        image = np.full((size, size), middle)
    return np.clip(image, 0, top).astype(int)


def style_name(style):
    names = [name for bit, name in STYLE_NAMES if style & bit]
    return "+".join(names) if names else "default"


# ----------------------------------------------------------------------------
# OpenJPEG runs
# ----------------------------------------------------------------------------

def run_tool(arguments):
    result = subprocess.run(arguments, capture_output=True, text=True, timeout=TIMEOUT)
    message = (result.stdout + result.stderr).strip().splitlines()
    problems = [line for line in message if "ERROR" in line or "WARNING" in line]
    return result.returncode, problems


def decode_file(codestream_bytes, work, name):
    path = os.path.join(work, name + ".j2k")
    image_path = os.path.join(work, name + ".pgm")
    with open(path, "wb") as handle:
        handle.write(codestream_bytes)
    code, problems = run_tool(["opj_decompress", "-i", path, "-o", image_path])
    if code != 0:
        return None, problems or ["opj_decompress exit code %d" % code]
    return np.array(cs.read_pgm(image_path)), problems


# ----------------------------------------------------------------------------
# One source image and its truncation points
# ----------------------------------------------------------------------------

def truncation_sets(header, contributions, rng, every_point):
    """Pass counts per subband: all passes, then points ending in each pass type."""
    full = [c.pass_count for c in contributions]
    if every_point and len(full) == 1:
        return [[count] for count in range(full[0], 0, -1)] or [[0]]
    sets = [full]
    for kind in (t1.PASS_SIGPROP, t1.PASS_MAGREF, t1.PASS_CLEANUP):
        points = []
        for band, contribution in enumerate(contributions):
            schedule = t1.pass_schedule(contribution.pass_count,
                                        header.mb(band) - contribution.zero_planes)
            candidates = [k + 1 for k, (pass_kind, _) in enumerate(schedule)
                          if pass_kind == kind and k + 1 != contribution.pass_count]
            points.append(rng.choice(candidates) if candidates else contribution.pass_count)
        if points != full:
            sets.append(points)
    return sets


def truncate(header, contribution, passes):
    """Part 1 contribution of the first passes, with the lengths of each pass."""
    if header.style & cs.STYLE_TERMALL:
        lengths = contribution.segment_lengths[:passes]
        pass_lengths = list(lengths)
    else:
        lengths = [len(contribution.data)] if passes else []
        pass_lengths = [0] * (passes - 1) + lengths
    data = contribution.data[:sum(lengths)]
    return cs.BlockContribution(contribution.zero_planes, passes, lengths, data), pass_lengths


def flip_first_bit(data):
    if not data:
        return data
    return bytes([data[0] ^ 1]) + data[1:]


def check_source(job):
    content, depth, style, seed, work_root, fault, every_point, levels = job
    label = "%s-%d%s %s" % (content, depth, " 1-level" if levels else "", style_name(style))
    try:
        return check_source_points(job, label)
    except Exception as error:                      # a crash counts as a failure
        return [(False, "FAIL %s: %s: %s" % (label, type(error).__name__, error))]


def check_source_points(job, label):
    content, depth, style, seed, work_root, fault, every_point, levels = job
    work = tempfile.mkdtemp(dir=work_root)
    causal = bool(style & t1.STYLE_VCAUSAL)
    lines = []

    size = 32 << levels
    image = make_image(content, depth, seed, size)
    source_path = os.path.join(work, "source.pgm")
    coded_path = os.path.join(work, "source.j2k")
    cs.write_pgm(source_path, image.tolist(), depth)
    arguments = ["opj_compress", "-i", source_path, "-o", coded_path, "-n", str(levels + 1),
                 "-b", "32,32"]
    if style:
        arguments += ["-M", str(style)]
    code, problems = run_tool(arguments)
    if code != 0:
        return [(False, "FAIL %s: opj_compress failed: %s" % (label, "; ".join(problems)))]
    with open(coded_path, "rb") as handle:
        header, contributions = cs.read_codestream(handle.read())

    rng = random.Random(seed)
    for passes in truncation_sets(header, contributions, rng, every_point):
        name = "%s passes %s" % (label, ",".join(
            "%d/%d" % (p, c.pass_count) for p, c in zip(passes, contributions)))
        failures = []

        # Part 1 reference through OpenJPEG
        truncated = [truncate(header, c, p) for c, p in zip(contributions, passes)]
        part1 = cs.write_codestream(header, [t for t, _ in truncated])
        reference, problems = decode_file(part1, work, "part1")
        if reference is None:
            lines.append((False, "FAIL %s: Part 1 decode failed: %s" % (name, "; ".join(problems))))
            continue
        if passes == [c.pass_count for c in contributions] and not np.array_equal(reference, image):
            failures.append("Part 1 round trip differs from the source image")

        # transcode every code-block by the model
        ht_contributions = []
        notes = []
        for band, ((part, pass_lengths), count) in enumerate(zip(truncated, passes)):
            orientation = cs.BANDS[band]
            source = SourceBlock(32, 32, orientation, header.mb(band), header.style,
                                 part.zero_planes, count, pass_lengths, part.data)
            block = transcode(source)
            if block.status != "ok":
                failures.append("%s: model status %s" % (orientation, block.status))
                ht_contributions.append(cs.BlockContribution(0, 0, [], b""))
                continue
            if decode_transcoded(block, source) != block.values:
                failures.append("%s: model HT decode differs from the Part 1 decode" % orientation)
            cleanup = flip_first_bit(block.cleanup) if fault else block.cleanup
            lengths = [len(cleanup)] if block.ht_pass_count else []
            if block.ht_pass_count > 1:
                lengths.append(len(block.refinement))
            ht_contributions.append(cs.BlockContribution(
                block.ht_zero_planes, block.ht_pass_count, lengths, cleanup + block.refinement))
            note = "%s %s@%d ht %d P' %d Lcup %d Lref %d" % (
                orientation, block.last_pass, block.last_plane, block.ht_pass_count,
                block.ht_zero_planes, len(cleanup), len(block.refinement))

            # SigProp coverage
            if block.last_pass in (t1.PASS_SIGPROP, t1.PASS_MAGREF):
                decoded = t1.decode_block(part.data, source.segment_lengths(), count,
                                          source.coded_planes, orientation, header.style)
                members = ht.sigprop_members(block.values, block.cleanup_plane, causal)
                missing = decoded.sigprop_coded - members
                if missing:
                    failures.append("%s: Part 1 SigProp coded %d samples outside the HT "
                                    "membership, first %s" % (orientation, len(missing),
                                                              sorted(missing)[0]))
                note += " sigprop %d/%d%s" % (len(decoded.sigprop_coded), len(members),
                                              " equal" if decoded.sigprop_coded == members else "")
            notes.append(note)

        # HT decode through OpenJPEG
        ht_header = cs.Image(header.width, header.height, depth, header.guard_bits,
                             header.exponents, cs.STYLE_HT | (header.style & t1.STYLE_VCAUSAL),
                             header.levels)
        decoded, problems = decode_file(cs.write_codestream(ht_header, ht_contributions),
                                        work, "ht")
        if decoded is None:
            failures.append("HT decode failed: " + "; ".join(problems))
        else:
            if problems:
                failures.append("HT decode reported: " + "; ".join(problems))
            if not np.array_equal(decoded, reference):
                differing = int(np.sum(decoded != reference))
                y, x = [int(k[0]) for k in np.nonzero(decoded != reference)]
                failures.append("%d samples differ, first at (%d, %d): HT %d, Part 1 %d"
                                % (differing, x, y, decoded[y, x], reference[y, x]))

        summary = name + (": " + "; ".join(notes) if notes else ": no coded block")
        if failures:
            lines.append((False, "FAIL " + summary + " | " + " | ".join(failures)))
        else:
            lines.append((True, "PASS " + summary))
    shutil.rmtree(work, ignore_errors=True)
    return lines


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check transcoded code-blocks with OpenJPEG.")
    parser.add_argument("--jobs", type=int, default=3, help="worker processes (default 3)")
    parser.add_argument("--fault", action="store_true",
                        help="flip bit 0 of every transcoded cleanup segment (the check must fail)")
    parser.add_argument("--every-point", action="store_true",
                        help="check every truncation point of every source")
    parser.add_argument("--rounds", type=int, default=1,
                        help="source image sets, each with new random content (default 1)")
    arguments = parser.parse_args()

    missing = [tool for tool in TOOLS if shutil.which(tool) is None]
    if missing:
        print("missing tool: %s" % ", ".join(missing))
        print("0 passed, 1 failed")
        return 2

    work_root = tempfile.mkdtemp(prefix="htx_check_")
    jobs = []
    seed = 100
    for round_number in range(arguments.rounds):
        for depth in (8, 12):
            for levels, contents in ((0, CONTENTS), (1, CONTENTS_ONE_LEVEL)):
                # With a wavelet level, 12-bit noise needs 13 planes in HH, which is rejected.
                if levels and depth == 12:
                    continue
                for index, content in enumerate(contents):
                    for styles in (STYLES_PLAIN, STYLES_CAUSAL):
                        style = styles[(index + depth + round_number + levels) % len(styles)]
                        jobs.append((content, depth, style, seed, work_root, arguments.fault,
                                     arguments.every_point, levels))
                        seed += 1

    passed = failed = 0
    try:
        with ProcessPoolExecutor(max_workers=arguments.jobs) as pool:
            for lines in pool.map(check_source, jobs):
                for ok, line in lines:
                    print(line, flush=True)
                    passed += ok
                    failed += not ok
    finally:
        shutil.rmtree(work_root, ignore_errors=True)
    if passed + failed == 0:
        failed = 1
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
