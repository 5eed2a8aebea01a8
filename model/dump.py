import os
import sys

import numpy as np

import codec
import stream
import transform

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
OUTPUT = os.environ.get("MODEL_DUMP_DIR", os.path.join(ROOT, "build", "model"))


def transform_stages(partition, stop):
    """Sample words after reconstruction and after each one-dimensional pass."""
    magnitude = np.array(partition.magnitude, dtype=np.int64).reshape(64, 64)
    sign = np.array(partition.sign, dtype=np.int64).reshape(64, 64)
    samples = transform.reconstruct(magnitude, sign, stop)
    stages = [samples.copy()]
    for level in range(transform.LEVELS, 0, -1):
        side = 64 >> (level - 1)
        region = samples[:side, :side]
        region[:, :] = transform.inverse_lines(region.T.copy()).T
        stages.append(samples.copy())
        region[:, :] = transform.inverse_lines(region.copy())
        stages.append(samples.copy())
    return stages


def write_words(path, values, digits):
    mask = (1 << (4 * digits)) - 1
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, int(value) & mask))


def dump_case(name):
    stream_words, _, _ = stream.read_case(CASES, name)
    tiles, _ = stream.split_tiles(stream_words)
    folder = os.path.join(OUTPUT, name)
    os.makedirs(folder, exist_ok=True)
    summary = ["tile top stop payload_words decisions first_decision"]
    first = 0
    for number, tile in enumerate(tiles):
        trace = []
        partition, decisions, samples, _ = stream.decode_payload(tile["top"], tile["stop"], tile["payload"], trace)
        prefix = os.path.join(folder, "tile%d" % number)

        with open(prefix + ".trace.txt", "w") as handle:
            handle.write("index context kind q bin range offset x y plane\n")
            for index, entry in enumerate(trace):
                handle.write("%d %d %d %d %d %d %d %d %d %d\n" % (
                    index, entry.context, entry.kind, entry.quadrant, entry.value,
                    entry.range, entry.offset, entry.x, entry.y, entry.plane))

        banks = codec.bank_words(partition)
        write_words(prefix + ".banks.hex", [word for bank in banks for word in bank], 8)

        stages = transform_stages(partition, tile["stop"])
        if not np.array_equal(stages[-1], samples):
            raise SystemExit("stage dump differs from the decoder on %s tile %d" % (name, number))
        write_words(prefix + ".stages.hex", np.concatenate([stage.reshape(-1) for stage in stages]), 4)
        write_words(prefix + ".samples.hex", samples.reshape(-1), 4)

        summary.append("%d %d %d %d %d %d" % (number, tile["top"], tile["stop"], len(tile["payload"]),
                                              decisions, first))
        first += decisions
    with open(os.path.join(folder, "tiles.txt"), "w") as handle:
        handle.write("\n".join(summary) + "\n")
    print("%s: %d tiles in %s" % (name, len(tiles), os.path.relpath(folder, ROOT)))


def main(names):
    if not names:
        names = sorted(entry[:-len(".in.hex")] for entry in os.listdir(CASES) if entry.endswith(".in.hex"))
    for name in names:
        dump_case(name)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
