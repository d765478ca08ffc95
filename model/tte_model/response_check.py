import argparse
import random
import sys

import numpy as np

WIDTH = 12
PAYLOAD_BITS = 20
POLY = 0x391
INIT = 0xFFF
REQUIRED_DISTANCE = 4

EXAMPLE_PAYLOAD = 0x80001
EXAMPLE_CHECK = 0x767

ACK = 8
NACK = 9
MESSAGE_TYPES = (1, 2, 3)


def check(payload, poly=POLY, init=INIT):
    """CRC-12 of response bits [31:12], most significant bit first, no reflection, no final XOR."""
    remainder = init
    for bit in range(PAYLOAD_BITS - 1, -1, -1):
        feedback = ((remainder >> (WIDTH - 1)) ^ (payload >> bit)) & 1
        remainder = (remainder << 1) & ((1 << WIDTH) - 1)
        if feedback:
            remainder ^= poly
    return remainder


def word(payload, poly=POLY, init=INIT):
    return (payload << WIDTH) | check(payload, poly, init)


def check_table(poly, init):
    # the check is affine in the payload, so every payload bit adds its own column to the check
    table = np.array([check(0, poly, init)], dtype=np.uint32)
    for bit in range(PAYLOAD_BITS):
        table = np.concatenate([table, table ^ np.uint32(check(1 << bit, poly, 0))])
    return table


def weights(bits):
    table = np.zeros(1, dtype=np.uint8)
    for _ in range(bits):
        table = np.concatenate([table, table + 1])
    return table


def legacy_payloads():
    """Bits [31:12] of every valid response of release 1.1, whose bits [11:0] are zero."""
    return np.array([(code << 16) | (lane << 12) | (sequence << 4) | kind
                     for code in (ACK, NACK)
                     for lane in range(4)
                     for sequence in range(256)
                     for kind in MESSAGE_TYPES], dtype=np.uint32)


def agrees_with_serial(table, poly, init):
    generator = random.Random(12)
    samples = [0, EXAMPLE_PAYLOAD, (1 << PAYLOAD_BITS) - 1]
    samples += [1 << bit for bit in range(PAYLOAD_BITS)]
    samples += [generator.getrandbits(PAYLOAD_BITS) for _ in range(4096)]
    return all(int(table[payload]) == check(payload, poly, init) for payload in samples)


def hexadecimal(text):
    value = int(text, 0)
    if not 0 <= value < (1 << WIDTH):
        raise argparse.ArgumentTypeError("%s is not a 12-bit value" % text)
    return value


def main():
    parser = argparse.ArgumentParser(description="Check the response code by enumerating every payload.")
    parser.add_argument("--poly", type=hexadecimal, default=POLY,
                        help="generator polynomial without the x^12 term (default 0x%03x)" % POLY)
    parser.add_argument("--init", type=hexadecimal, default=INIT,
                        help="initial value (default 0x%03x)" % INIT)
    options = parser.parse_args()
    poly = options.poly
    init = options.init
    failures = []

    print("code: polynomial 0x%03x, initial value 0x%03x" % (poly, init))
    table = check_table(poly, init)
    if not agrees_with_serial(table, poly, init):
        print("FAIL table: the enumerated checks differ from the serial CRC")
        failures.append("table")

    # example
    example = int(table[EXAMPLE_PAYLOAD])
    print("example: payload 0x%05x, check 0x%03x, word 0x%08x"
          % (EXAMPLE_PAYLOAD, example, (EXAMPLE_PAYLOAD << WIDTH) | example))
    if (poly, init) == (POLY, INIT) and example != EXAMPLE_CHECK:
        print("FAIL example: check 0x%03x, specified 0x%03x" % (example, EXAMPLE_CHECK))
        failures.append("example")

    # minimum distance
    # The difference of two response words is the word of the difference of their payloads under
    # initial value 0, so the minimum distance is the least weight over the nonzero payloads.
    linear = check_table(poly, 0)
    distance = weights(PAYLOAD_BITS)[1:].astype(np.int32) + weights(WIDTH)[linear[1:]]
    minimum = int(distance.min())
    nearest = int(np.count_nonzero(distance == minimum))
    print("minimum distance: %d, with %d words at that distance from every word" % (minimum, nearest))
    if minimum < REQUIRED_DISTANCE:
        difference = int(np.argmin(distance)) + 1
        print("FAIL distance: %d below %d, for example 0x%08x and 0x%08x"
              % (minimum, REQUIRED_DISTANCE, word(0, poly, init), word(difference, poly, init)))
        failures.append("distance")

    # release 1.1 words
    legacy = legacy_payloads()
    passing = legacy[table[legacy] == 0]
    print("release 1.1 words passing: %d of %d" % (len(passing), len(legacy)))
    # a 1.1 word passes when its linear part equals the contribution of the initial value
    offsets = np.array([check(0, poly, start) for start in range(1 << WIDTH)], dtype=np.uint32)
    rejecting = np.count_nonzero(~np.isin(offsets, linear[legacy]))
    print("initial values that reject every release 1.1 word with this polynomial: %d of %d"
          % (rejecting, 1 << WIDTH))
    if len(passing):
        listed = " ".join("0x%08x" % (int(payload) << WIDTH) for payload in passing[:16])
        more = " and %d more" % (len(passing) - 16) if len(passing) > 16 else ""
        print("FAIL legacy: %s%s" % (listed, more))
        failures.append("legacy")

    if failures:
        print("RESPONSE CODE FAIL (%s)" % ", ".join(failures))
        return 1
    print("RESPONSE CODE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
