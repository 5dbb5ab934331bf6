# ----------------------------------------------------------------------------
# test_mq.py - MQ coder known answer and round trips
# ----------------------------------------------------------------------------

import random

from htx.mq import Contexts, MqDecoder, MqEncoder

# ITU-T T.88, Annex H.2: MQ test sequence, every decision in one context
# starting at state 0. The coded data there ends with 0xFF 0xAC after the
# flush; the Part 1 flush drops a final 0xFF, so those two bytes are left out.
TEST_INPUT = bytes.fromhex("00020051000000C00352872AAAAAAAAA82C02000FCD79EF6BF7FED904F46A3BF")
TEST_OUTPUT = bytes.fromhex("84C73BFCE1A1430402200000410DBB86F4317FFF88FF37471ADB6ADF")


def decisions_of(data):
    return [(byte >> (7 - k)) & 1 for byte in data for k in range(8)]


def test_known_answer():
    encoder = MqEncoder(Contexts([0]))
    for decision in decisions_of(TEST_INPUT):
        encoder.encode(0, decision)
    assert encoder.flush() == TEST_OUTPUT


def test_known_answer_decode():
    decoder = MqDecoder(TEST_OUTPUT, Contexts([0]))
    decoded = [decoder.decode(0) for _ in range(8 * len(TEST_INPUT))]
    assert decoded == decisions_of(TEST_INPUT)
    assert decoder.symbols == 8 * len(TEST_INPUT)


def round_trip(seed, predictable):
    rng = random.Random(seed)
    initial = [rng.randrange(47) for _ in range(19)]
    bias = [rng.random() for _ in range(19)]
    symbols = []
    for _ in range(rng.randrange(1, 4000)):
        context = rng.randrange(19)
        symbols.append((context, 1 if rng.random() < bias[context] else 0))
    encoder = MqEncoder(Contexts(initial))
    for context, decision in symbols:
        encoder.encode(context, decision)
    data = encoder.flush_predictable() if predictable else encoder.flush()
    decoder = MqDecoder(data, Contexts(initial))
    assert [decoder.decode(context) for context, _ in symbols] == [d for _, d in symbols]


def test_round_trip_default_flush():
    for seed in range(40):
        round_trip(seed, False)


def test_round_trip_predictable_flush():
    for seed in range(40):
        round_trip(1000 + seed, True)
