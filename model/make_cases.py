import os
import sys

import numpy as np

import codec
import images
import stream
import tables
import transform

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

TARGET_BITS = 8192            # 2 bits per pixel
MIN_WORKLOAD_DECISIONS = 8000
MAX_PLANES_DECISIONS = 40000


# TILE CONSTRUCTION

class Tile:
    def __init__(self, name, seed, noise, stop, top=None):
        self.label = "%s/%d" % (name, seed)
        self.pixels = images.scene(name, seed, noise)
        self.coefficients = transform.quantise(transform.forward_transform(self.pixels))
        self.top = codec.top_plane(self.coefficients) if top is None else top
        self.stop = min(stop, self.top)
        self.noise = noise
        self.words, self.decisions = codec.encode_tile(self.coefficients, self.top, self.stop)
        self.check_round_trip()

    def check_round_trip(self):
        partition, decisions = codec.decode_tile(self.top, self.stop, self.words)
        expected = codec.expected_coefficients(self.coefficients, self.stop)
        decoded = list(zip(partition.magnitude, partition.sign))
        if decisions != self.decisions or decoded != expected:
            raise SystemExit("round trip failed on tile %s" % self.label)

    def bits_per_pixel(self):
        return 32.0 * len(self.words) / 4096.0

    def stream(self):
        words = [stream.header(self.top, self.stop, len(self.words))] + self.words
        return [(0, word) for word in words[:-1]] + [(1, words[-1])]


def tuned_tile(name, seed, stop, measure, target, high=400.0):
    """Bisect the noise deviation until measure(tile) is nearest the target."""
    low_noise = 0.0
    high_noise = high
    best = None
    for _ in range(14):
        noise = 0.5 * (low_noise + high_noise)
        tile = Tile(name, seed, noise, stop)
        if best is None or abs(measure(tile) - target) < abs(measure(best) - target):
            best = tile
        if measure(tile) < target:
            low_noise = noise
        else:
            high_noise = noise
    return best


def concatenate(tiles):
    result = []
    for tile in tiles:
        result.extend(tile.stream())
    return result


# CASES

def workload():
    plan = [("gradient", 11, 4), ("edges", 12, 4), ("texture", 13, 6), ("checker", 14, 5),
            ("noise", 15, 5), ("edges", 16, 5), ("texture", 17, 5), ("gradient", 18, 5)]
    tiles = []
    for name, seed, stop in plan:
        tile = tuned_tile(name, seed, stop, lambda item: 32 * len(item.words), TARGET_BITS)
        if tile.decisions < MIN_WORKLOAD_DECISIONS:
            raise SystemExit("workload tile %s has only %d decisions" % (tile.label, tile.decisions))
        tiles.append(tile)
    return concatenate(tiles), tiles


def small_tile(name, seed, low, high, noise=0.0):
    """Highest STOP whose decision count lies in [low, high]."""
    pixels_tile = Tile(name, seed, noise, 0)
    for stop in range(pixels_tile.top, -1, -1):
        tile = Tile(name, seed, noise, stop)
        if low <= tile.decisions <= high:
            return tile
    raise SystemExit("no STOP gives %d to %d decisions for %s/%d" % (low, high, name, seed))


def small():
    tile = small_tile("gradient", 21, 200, 700)
    return concatenate([tile]), [tile]


def planes():
    tiles = []
    for name, seed, target in (("spot", 31, 28000), ("spot", 32, 34000)):
        tile = tuned_tile(name, seed, 0, lambda item: item.decisions, target, high=60.0)
        if tile.top != 12 or tile.stop != 0 or tile.decisions >= MAX_PLANES_DECISIONS:
            raise SystemExit("planes tile %s: TOP %d STOP %d, %d decisions"
                             % (tile.label, tile.top, tile.stop, tile.decisions))
        tiles.append(tile)
    return concatenate(tiles), tiles


def hazard_events(trace):
    """Quadrants in which a coefficient at even x turns significant and negative,
    and its x+1 neighbour turns significant, in three consecutive decisions."""
    found = {}
    for index in range(len(trace) - 2):
        first, second, third = trace[index], trace[index + 1], trace[index + 2]
        if (first.kind == codec.KIND_COEFF and first.value and first.x % 2 == 0
                and second.kind == codec.KIND_SIGN and second.value
                and (second.x, second.y) == (first.x, first.y)
                and third.kind == codec.KIND_COEFF and third.value
                and (third.x, third.y) == (first.x + 1, first.y)):
            found.setdefault(first.quadrant, index)
    return found


def hazard():
    for seed in range(41, 61):
        tile = small_tile("noise", seed, 1500, 5000, noise=300.0)
        trace = []
        codec.decode_tile(tile.top, tile.stop, tile.words, trace)
        found = hazard_events(trace)
        if len(found) == 4:
            return concatenate([tile]), [tile], found
    raise SystemExit("no hazard tile found")


def faults():
    good = [small_tile(name, seed, 300, 3000) for name, seed in
            (("edges", 51), ("texture", 52), ("edges", 53), ("gradient", 54), ("edges", 55), ("texture", 56))]
    body = Tile("noise", 57, 40.0, 5)
    result = []
    notes = []

    result += good[0].stream()

    bad_sync = body.stream()
    bad_sync[0] = (0, stream.header(body.top, body.stop, len(body.words), sync=0x5A))
    bad_sync[2] = (0, stream.header(10, 4, 3))
    result += bad_sync
    notes.append("bad SYNC, a good-looking header inside its dropped words")

    result += good[1].stream()

    top_13 = good[2].stream()
    top_13[0] = (0, stream.header(13, good[2].stop, len(good[2].words)))
    result += top_13
    notes.append("TOP 13")

    stop_above = good[3].stream()
    stop_above[0] = (0, stream.header(good[3].top, good[3].top + 1, len(good[3].words)))
    result += stop_above
    notes.append("STOP above TOP")

    result += good[2].stream()

    short = body.stream()
    cut = len(body.words) // 2
    short = short[:cut + 1]
    short[-1] = (1, short[-1][1])
    result += short
    notes.append("short tile, tlast after %d of %d payload words" % (cut, len(body.words)))

    result += good[3].stream()

    long_tile = good[4].stream()
    long_tile[-1] = (0, long_tile[-1][1])
    long_tile += [(0, 0x12345678), (0, stream.header(10, 5, 1)), (1, 0xDEADBEEF)]
    result += long_tile
    notes.append("long tile, three extra words")

    result += good[5].stream()

    result += [(1, stream.header(9, 3, 0))]
    notes.append("LENGTH 0 with TOP 9, STOP 3")

    # The good tile after it would be taken as payload if tlast on the header were missed.
    result += [(1, stream.header(11, 7, 40))]
    notes.append("short tile, tlast on a header with LENGTH 40, TOP 11, STOP 7")

    result += good[1].stream()

    # A block that takes the next word as a header would decode one tile more.
    result += [(0, stream.header(12, 10, 0)),
               (0, stream.header(8, 4, 1)), (0, 0x0F1E2D3C), (1, 0x4B5A6978)]
    notes.append("long tile, LENGTH 0 without tlast, TOP 12, STOP 10, three extra words")

    result += good[0].stream()
    return result, good + [body], notes


# MAIN

def build_case(directory, name, stream_words):
    output, info, decoded = stream.decode_stream(stream_words)
    stream.write_case(directory, name, stream_words, output, info)
    return info, decoded


def main(arguments, quiet=False):
    # an optional folder takes the cases and the table package in place of the repository
    if arguments:
        directory = arguments[0]
        package = os.path.join(directory, "arith_tables.sv")
    else:
        directory = CASES
        package = os.path.join(ROOT, "rtl", "arith_tables.sv")
    os.makedirs(directory, exist_ok=True)
    tables.write_package(package)

    report = []
    for name, maker in (("workload", workload), ("planes", planes), ("small", small),
                        ("hazard", hazard), ("faults", faults)):
        made = maker()
        info, decoded = build_case(directory, name, made[0])
        report.append("%s: %d input words, %d beats, %d decisions, %d tiles, errors %d/%d/%d"
                      % (name, info[0], info[1], info[2], info[3], info[4], info[5], info[6]))
        for tile in decoded:
            report.append("  TOP %2d STOP %2d  %5d payload words  %6d decisions  %.2f bits per pixel"
                          % (tile["top"], tile["stop"], len(tile["payload"]), tile["decisions"],
                             32.0 * len(tile["payload"]) / 4096))
        if name == "hazard":
            report.append("  hazard at decisions " + ", ".join(
                "q%d:%d" % (q, index) for q, index in sorted(made[2].items())))
        if name == "faults":
            for note in made[2]:
                report.append("  fault: " + note)
    if not quiet:
        print("\n".join(report))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
