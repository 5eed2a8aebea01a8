import filecmp
import math
import os
import re
import sys

import numpy as np

import codec
import make_cases
import stream
import tables
import transform

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
SCRATCH = os.path.join(ROOT, "build", "model", "regenerated")
PACKAGE = os.path.join(ROOT, "rtl", "arith_tables.sv")
NAMES = ("workload", "planes", "small", "hazard", "faults")


# TABLES

def formula_tables():
    # Written apart from tables.py on purpose: the nearest entry is 0.002 from a
    # rounding tie, far above any difference between the two evaluations.
    log_rate = math.log(0.0375) / 63.0
    lps_range = []
    lps_next = []
    for state in range(64):
        probability = 0.5 * math.exp(state * log_rate)
        lps_range.append([max(6, int(probability * (288 + 64 * quarter) + 0.5)) for quarter in range(4)])
        rate = math.exp(log_rate)
        index = math.log(2.0 * (rate * probability + 1.0 - rate)) / log_rate
        rounded = int(abs(index) + 0.5) * (1 if index >= 0 else -1)
        lps_next.append(min(62, max(0, rounded)))
    return lps_range, lps_next


def package_tables(path):
    text = open(path).read()
    range_bits = int(re.search(r"LPS_RANGE_TABLE\s*=\s*2048'h([0-9a-fA-F]+)", text).group(1), 16)
    next_bits = int(re.search(r"LPS_NEXT_TABLE\s*=\s*384'h([0-9a-fA-F]+)", text).group(1), 16)
    lps_range = [[(range_bits >> (8 * (4 * state + quarter))) & 0xFF for quarter in range(4)] for state in range(64)]
    lps_next = [(next_bits >> (6 * state)) & 0x3F for state in range(64)]
    return lps_range, lps_next


def check_tables():
    failures = list(tables.table_errors(tables.LPS_RANGE, tables.LPS_NEXT))
    reference = formula_tables()
    if (tables.LPS_RANGE, tables.LPS_NEXT) != reference:
        failures.append("model tables differ from the formulas")
    if package_tables(PACKAGE) != reference:
        failures.append("rtl/arith_tables.sv differs from the formulas")
    return failures


# INVERSE TRANSFORM

def shift(value):
    return value >> 12


def clamp(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def inverse_line(line):
    half = len(line) // 2
    low = [clamp(shift(value * transform.K + 2048), 18) for value in line[:half]]
    high = [clamp(shift(value * transform.KINV + 2048), 18) for value in line[half:]]
    for n in range(half):
        low[n] = clamp(low[n] - shift((high[max(n - 1, 0)] + high[n]) * transform.DELTA + 2048), 18)
    for n in range(half):
        high[n] = clamp(high[n] - shift((low[n] + low[min(n + 1, half - 1)]) * transform.GAMMA + 2048), 18)
    for n in range(half):
        low[n] = clamp(low[n] - shift((high[max(n - 1, 0)] + high[n]) * transform.BETA + 2048), 18)
    for n in range(half):
        high[n] = clamp(high[n] - shift((low[n] + low[min(n + 1, half - 1)]) * transform.ALPHA + 2048), 18)
    result = []
    for n in range(half):
        result += [clamp(low[n], 16), clamp(high[n], 16)]
    return result


def check_transform():
    # full-scale random words saturate in every step, small ones stay linear
    generator = np.random.RandomState(5)
    failures = []
    for spread in (32768, 3000):
        for half in (8, 16, 32):
            lines = generator.randint(-spread, spread, (64, 2 * half)).astype(np.int64)
            fast = transform.inverse_lines(lines.copy())
            for row in range(lines.shape[0]):
                if list(fast[row]) != inverse_line([int(value) for value in lines[row]]):
                    failures.append("inverse line differs (length %d, row %d)" % (2 * half, row))
                    break
    return failures


# CASES

def check_cases():
    failures = []
    for name in NAMES:
        stream_words, output, info = stream.read_case(CASES, name)
        expected_output, expected_info, _ = stream.decode_stream(stream_words)
        if output != expected_output:
            failures.append("%s: output beats differ from the decoder" % name)
        if info != expected_info:
            failures.append("%s: info words differ from the decoder" % name)
        if len(output) != 2048 * info[3]:
            failures.append("%s: %d beats for %d tiles" % (name, len(output), info[3]))
    failures += hazard_failures("hazard")
    return failures


def hazard_failures(name):
    stream_words, _, _ = stream.read_case(CASES, name)
    tiles, _ = stream.split_tiles(stream_words)
    trace = []
    codec.decode_tile(tiles[0]["top"], tiles[0]["stop"], tiles[0]["payload"], trace)
    found = make_cases.hazard_events(trace)
    if len(found) != 4:
        return ["%s: same-word hazard in quadrants %s only" % (name, sorted(found))]
    return []


def check_regeneration():
    # the generator re-encodes and round-trips every tile, then must match the committed files
    failures = []
    make_cases.main([SCRATCH], quiet=True)
    for name in NAMES:
        for suffix in (".in.hex", ".out.hex", ".info.hex"):
            committed = os.path.join(CASES, name + suffix)
            if not filecmp.cmp(committed, os.path.join(SCRATCH, name + suffix), shallow=False):
                failures.append("%s%s is not what the generator writes" % (name, suffix))
    if not filecmp.cmp(PACKAGE, os.path.join(SCRATCH, "arith_tables.sv"), shallow=False):
        failures.append("rtl/arith_tables.sv is not what the generator writes")
    return failures


def main():
    failures = []
    passed = 0
    for title, check in (("tables", check_tables), ("transform", check_transform),
                         ("cases", check_cases), ("regeneration", check_regeneration)):
        found = check()
        print("%-13s %s" % (title, "FAIL" if found else "pass"))
        passed += 0 if found else 1
        failures += found
    for failure in failures:
        print("error: " + failure)
    print("selftest: %d passed, %d failed" % (passed, 4 - passed))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
