import numpy as np

import codec
import transform

HEADER_SYNC = 0xA5
MAX_TOP = 12


def header(top, stop, length, sync=HEADER_SYNC):
    return (sync << 24) | (length << 8) | (stop << 4) | top


def header_fields(word):
    return (word >> 24) & 0xFF, (word >> 8) & 0xFFFF, (word >> 4) & 0xF, word & 0xF


def header_good(word):
    sync, _, stop, top = header_fields(word)
    return sync == HEADER_SYNC and top <= MAX_TOP and stop <= top


def split_tiles(stream):
    """Apply the interface's tile rules to (tlast, word) pairs.

    Returns the tiles that are decoded, as dicts with top, stop and payload, and
    the header, short-tile and long-tile counts.
    """
    tiles = []
    counts = {"header": 0, "short": 0, "long": 0}
    position = 0
    while position < len(stream):
        last, word = stream[position]
        position += 1
        if not header_good(word):
            counts["header"] += 1
            while not last and position < len(stream):
                last, _ = stream[position]
                position += 1
            continue
        _, length, stop, top = header_fields(word)
        payload = []
        ended = last
        while not ended and len(payload) < length and position < len(stream):
            last, data = stream[position]
            position += 1
            payload.append(data)
            ended = last
        if len(payload) < length:
            counts["short"] += 1
        elif not ended:
            # missing tlast: drop up to and including the next one
            counts["long"] += 1
            while not last and position < len(stream):
                last, _ = stream[position]
                position += 1
        tiles.append({"top": top, "stop": stop, "payload": payload})
    return tiles, counts


def decode_payload(top, stop, payload, trace=None):
    """Full tile decode; returns partition, decisions, final sample words and pixels."""
    partition, decisions = codec.decode_tile(top, stop, payload, trace)
    magnitude = np.array(partition.magnitude, dtype=np.int64).reshape(64, 64)
    sign = np.array(partition.sign, dtype=np.int64).reshape(64, 64)
    samples = transform.inverse_transform(transform.reconstruct(magnitude, sign, stop))
    return partition, decisions, samples, transform.pixels(samples)


def decode_stream(stream):
    """Expected output beats and the eight info words of a case."""
    tiles, counts = split_tiles(stream)
    output = []
    decisions = 0
    for tile in tiles:
        _, count, _, pixel_array = decode_payload(tile["top"], tile["stop"], tile["payload"])
        tile["decisions"] = count
        decisions += count
        output.extend(transform.beats(pixel_array))
    info = [len(stream), len(output), decisions, len(tiles),
            counts["header"], counts["short"], counts["long"],
            len(tiles)]
    return output, info, tiles


def write_case(directory, name, stream, output, info):
    with open("%s/%s.in.hex" % (directory, name), "w") as handle:
        for last, word in stream:
            handle.write("%d%08x\n" % (last, word))
    with open("%s/%s.out.hex" % (directory, name), "w") as handle:
        for word in output:
            handle.write("%08x\n" % word)
    with open("%s/%s.info.hex" % (directory, name), "w") as handle:
        for value in info:
            handle.write("%08x\n" % (value & 0xFFFFFFFF))


def read_case(directory, name):
    stream = []
    with open("%s/%s.in.hex" % (directory, name)) as handle:
        for line in handle:
            line = line.strip()
            if line:
                stream.append((int(line[0], 16), int(line[1:], 16)))
    with open("%s/%s.out.hex" % (directory, name)) as handle:
        output = [int(line, 16) for line in handle if line.strip()]
    with open("%s/%s.info.hex" % (directory, name)) as handle:
        info = [int(line, 16) for line in handle if line.strip()]
    return stream, output, info
