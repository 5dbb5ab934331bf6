#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# worst_case.py - worst-case MEL, VLC, SigProp and MagRef sizes
# ----------------------------------------------------------------------------

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from htx import ht                                        # noqa: E402
from htx.ht_tables import CXTVLC_TABLES, MEL_EXPONENT    # noqa: E402

SIZE = 32
QUADS = (SIZE // 2) * (SIZE // 2)
INITIAL_PAIRS = SIZE // 4
PLANES = 12
LARGEST = (1 << PLANES) - 1


# ----------------------------------------------------------------------------
# Analytic bounds
# ----------------------------------------------------------------------------

def bytes_for_bits(bits, capacities):
    """Most bytes that bits can take when byte k holds capacities(k) bits."""
    count = 0
    while bits > 0:
        bits -= capacities(count)
        count += 1
    return count


def forward_capacity(index):
    # A byte after 0xFF holds 7 bits and cannot itself be 0xFF.
    return 8 if index % 2 == 0 else 7


def vlc_capacity(index):
    # First byte: 4 bits, or 3 when stuffed; then 8, 7, 8, ... at worst.
    return 3 if index == 0 else (8 if index % 2 == 1 else 7)


def magref_capacity(index):
    return 7 if index % 2 == 0 else 8


def mel_bits_bound(events):
    """Most MEL bits for a number of events, over every event sequence."""
    states = {(0, 0): 0}
    for _ in range(events):
        following = {}
        for (state, run), bits in states.items():
            exponent = MEL_EXPONENT[state]
            if run + 1 == 1 << exponent:
                key, gain = (min(state + 1, 12), 0), 1
            else:
                key, gain = (state, run + 1), 0
            following[key] = max(following.get(key, 0), bits + gain)
            key = (max(state - 1, 0), 0)
            following[key] = max(following.get(key, 0), bits + 1 + exponent)
        states = following
    return max(bits + (1 if run else 0) for (_, run), bits in states.items())


def analytic_bounds():
    longest_codeword = max(row[6] for table in CXTVLC_TABLES for row in table)
    u_bits = 3 + 5                              # prefix 000 and a 5-bit suffix
    vlc_bits = QUADS * (longest_codeword + u_bits)
    vlc_bytes = bytes_for_bits(vlc_bits, vlc_capacity) + 1
    mel_events = QUADS + INITIAL_PAIRS
    mel_bits = mel_bits_bound(mel_events)
    mel_bytes = bytes_for_bits(mel_bits, forward_capacity) + 1

    best_refinement = 0
    for significant in range(1, SIZE * SIZE + 1):
        sigprop = bytes_for_bits(2 * (SIZE * SIZE - significant), forward_capacity) + 1
        magref = bytes_for_bits(significant, magref_capacity)
        best_refinement = max(best_refinement, sigprop + magref)
    return dict(longest_codeword=longest_codeword, vlc_bits=vlc_bits, vlc_bytes=vlc_bytes,
                mel_events=mel_events, mel_bits=mel_bits, mel_bytes=mel_bytes,
                refinement_bytes=best_refinement)


# ----------------------------------------------------------------------------
# Measured patterns
# ----------------------------------------------------------------------------

def sizes(values, cleanup_plane, pass_count):
    block = ht.encode_block(values, cleanup_plane, pass_count, False)
    return block.scup, len(block.refinement), block


def grid(function):
    return [[function(x, y) for x in range(SIZE)] for y in range(SIZE)]


def cleanup_patterns():
    """Blocks coded with the cleanup at plane 0 and 12 coded planes."""
    patterns = {
        "all 4095": grid(lambda x, y: LARGEST),
        "all 2048": grid(lambda x, y: 2048),
        "checkerboard 4095 / 0": grid(lambda x, y: LARGEST if (x + y) % 2 else 0),
        "checkerboard 4095 / 1": grid(lambda x, y: LARGEST if (x + y) % 2 else 1),
        "top row 4095, bottom row 1": grid(lambda x, y: LARGEST if y % 2 == 0 else 1),
        "top row 4095, bottom row 0": grid(lambda x, y: LARGEST if y % 2 == 0 else 0),
        "one sample per quad, 4095": grid(lambda x, y: LARGEST if x % 2 == 0 and y % 2 == 0 else 0),
        "one sample per second quad": grid(
            lambda x, y: LARGEST if x % 4 == 0 and y % 2 == 0 else 0),
        "alternating signs 4095": grid(lambda x, y: LARGEST * (1 - 2 * ((x + y) % 2))),
    }
    rng = random.Random(5)
    patterns["random full range"] = grid(lambda x, y: rng.randint(-LARGEST, LARGEST))
    return patterns


def refinement_patterns():
    """Blocks coded with the cleanup at plane 1, SigProp and MagRef at plane 0."""
    return {
        "single seed, all others -1": grid(lambda x, y: 2 if (x, y) == (0, 0) else -1),
        "all significant, bit 0 set": grid(lambda x, y: 3),
        "checkerboard significant / -1": grid(lambda x, y: 3 if (x + y) % 2 else -1),
        "row pairs significant / -1": grid(lambda x, y: 3 if y % 4 == 0 else -1),
        "nothing significant": grid(lambda x, y: 1),
    }


# ----------------------------------------------------------------------------
# Search
# ----------------------------------------------------------------------------

CLEANUP_ALPHABET = (0, 0, 1, -1, 2, 3, 5, 17, 33, 1025, 2047, 2048, LARGEST, -LARGEST)
REFINEMENT_ALPHABET = (0, 1, -1, 2, 3, -3)


def climb(start, cleanup_plane, pass_count, score, alphabet, steps, seed):
    """Hill climbing over one quad at a time; returns the best block found."""
    rng = random.Random(seed)
    best = [row[:] for row in start]
    best_score = score(*sizes(best, cleanup_plane, pass_count)[:2])
    for _ in range(steps):
        trial = [row[:] for row in best]
        x0 = 2 * rng.randrange(SIZE // 2)
        y0 = 2 * rng.randrange(SIZE // 2)
        for dx in (0, 1):
            for dy in (0, 1):
                if rng.random() < 0.6:
                    trial[y0 + dy][x0 + dx] = rng.choice(alphabet)
        trial_score = score(*sizes(trial, cleanup_plane, pass_count)[:2])
        if trial_score >= best_score:
            best, best_score = trial, trial_score
    return best, best_score


def main():
    parser = argparse.ArgumentParser(description="Worst-case sizes of the slot regions.")
    parser.add_argument("--steps", type=int, default=1500, help="search steps per start")
    arguments = parser.parse_args()

    bounds = analytic_bounds()
    print("Analytic bounds")
    print("  VLC: %d quads x (%d codeword + 8 u bits) = %d bits -> %d bytes with Scup byte"
          % (QUADS, bounds["longest_codeword"], bounds["vlc_bits"], bounds["vlc_bytes"]))
    print("  MEL: %d events -> at most %d bits -> %d bytes"
          % (bounds["mel_events"], bounds["mel_bits"], bounds["mel_bytes"]))
    print("  MEL + VLC bound: %d bytes" % (bounds["mel_bytes"] + bounds["vlc_bytes"]))
    print("  SigProp + MagRef bound: %d bytes" % bounds["refinement_bytes"])
    print("  all four bound: %d bytes"
          % (bounds["mel_bytes"] + bounds["vlc_bytes"] + bounds["refinement_bytes"]))

    print("Patterns, cleanup at plane 0 (one pass)")
    best_cleanup = (0, None, None)
    for name, values in cleanup_patterns().items():
        scup, _, block = sizes(values, 0, 1)
        print("  %-32s MEL %4d  VLC %4d  MEL+VLC %4d  MagSgn %5d"
              % (name, block.mel_bytes, block.vlc_bytes, scup, block.magsgn_bytes))
        if scup > best_cleanup[0]:
            best_cleanup = (scup, name, values)

    print("Patterns, cleanup at plane 1, SigProp and MagRef at plane 0")
    best_refinement = (0, None, None)
    for name, values in refinement_patterns().items():
        scup, lref, block = sizes(values, 1, 3)
        print("  %-32s SigProp %4d  MagRef %4d  Lref %4d  MEL+VLC %4d"
              % (name, block.sigprop_bytes, block.magref_bytes, lref, scup))
        if lref > best_refinement[0]:
            best_refinement = (lref, name, values)

    print("Search (%d steps per start)" % arguments.steps)
    found, score = climb(best_cleanup[2], 0, 1, lambda scup, lref: scup,
                         CLEANUP_ALPHABET, arguments.steps, 1)
    print("  MEL + VLC, one pass:          %4d bytes (start: %s, %d)"
          % (score, best_cleanup[1], best_cleanup[0]))
    found, score_refinement = climb(best_refinement[2], 1, 3, lambda scup, lref: lref,
                                    REFINEMENT_ALPHABET, arguments.steps, 2)
    print("  SigProp + MagRef:             %4d bytes (start: %s, %d)"
          % (score_refinement, best_refinement[1], best_refinement[0]))
    joint_start = [[v * 2 for v in row] for row in best_cleanup[2]]
    joint_start = [[max(-LARGEST, min(LARGEST, v)) for v in row] for row in joint_start]
    found, score_joint = climb(joint_start, 1, 3, lambda scup, lref: scup + lref,
                               CLEANUP_ALPHABET + REFINEMENT_ALPHABET, arguments.steps, 3)
    print("  all four, three passes:       %4d bytes" % score_joint)
    return 0


if __name__ == "__main__":
    sys.exit(main())
