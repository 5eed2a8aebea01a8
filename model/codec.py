import numpy as np

from tables import LPS_NEXT, LPS_RANGE, STATE_MAX

SIZE = 64
PLANES = 13
CONTEXTS = 32
SYNC = 0xA5

KIND_SET = 0          # KIND 0 to 4, set of size 2^(KIND+1)
KIND_COEFF = 5
KIND_SIGN = 6
KIND_REFINE = 7


def quadrant(x, y):
    return 2 * (y >> 5) + (x >> 5)


# ARITHMETIC DECODER

class ArithDecoder:
    def __init__(self, payload_words):
        self.bits = []
        for word in payload_words:
            for position in range(31, -1, -1):
                self.bits.append((word >> position) & 1)
        self.position = 0
        self.state = [0] * CONTEXTS
        self.mps = [0] * CONTEXTS
        self.range = 510
        self.offset = 0
        for _ in range(9):
            self.offset = (self.offset << 1) | self.next_bit()

    def next_bit(self):
        position = self.position
        self.position = position + 1
        if position < len(self.bits):
            return self.bits[position]
        return 0

    def decode(self, context):
        state = self.state[context]
        mps = self.mps[context]
        lps_range = LPS_RANGE[state][(self.range >> 6) & 3]
        self.range -= lps_range
        if self.offset >= self.range:
            value = 1 - mps
            self.offset -= self.range
            self.range = lps_range
            if state == 0:
                self.mps[context] = 1 - mps
            self.state[context] = LPS_NEXT[state]
        else:
            value = mps
            self.state[context] = min(state + 1, STATE_MAX)
        while self.range < 256:
            self.range <<= 1
            self.offset = ((self.offset << 1) | self.next_bit()) & 0x1FF
        return value


# ARITHMETIC ENCODER

class ArithEncoder:
    def __init__(self):
        self.state = [0] * CONTEXTS
        self.mps = [0] * CONTEXTS
        self.low = 0
        self.range = 510
        self.outstanding = 0
        self.first = True
        self.bits = []

    def put(self, bit):
        # the first bit of the low register is always 0 and is not sent
        if self.first:
            self.first = False
        else:
            self.bits.append(bit)
        if self.outstanding:
            self.bits.extend([1 - bit] * self.outstanding)
            self.outstanding = 0

    def encode(self, context, value):
        state = self.state[context]
        mps = self.mps[context]
        lps_range = LPS_RANGE[state][(self.range >> 6) & 3]
        self.range -= lps_range
        if value != mps:
            self.low += self.range
            self.range = lps_range
            if state == 0:
                self.mps[context] = 1 - mps
            self.state[context] = LPS_NEXT[state]
        else:
            self.state[context] = min(state + 1, STATE_MAX)
        while self.range < 256:
            if self.low < 256:
                self.put(0)
            elif self.low >= 512:
                self.low -= 512
                self.put(1)
            else:
                self.low -= 256
                self.outstanding += 1
            self.range <<= 1
            self.low <<= 1

    def finish(self):
        # The interval is at least 256 wide, so it holds a multiple of 256. Sending
        # its top two bits leaves a code value that the zeros read past the payload
        # complete exactly.
        value = ((self.low + 255) >> 8) << 8
        self.put((value >> 9) & 1)
        self.put((value >> 8) & 1)
        words = []
        for start in range(0, len(self.bits), 32):
            chunk = self.bits[start:start + 32]
            word = 0
            for bit in chunk:
                word = (word << 1) | bit
            words.append(word << (32 - len(chunk)))
        while words and words[-1] == 0:
            words.pop()
        return words


# DECISION ORDER

class Partition:
    """Significance state, lists and sign-magnitude coefficients of one tile."""

    def __init__(self):
        self.significant = bytearray(SIZE * SIZE)
        self.magnitude = [0] * (SIZE * SIZE)
        self.sign = [0] * (SIZE * SIZE)
        self.swaps = 0

    def run(self, top, stop, decide):
        current = [[] for _ in range(5)]
        current[4] = [0, 1, 2, 3]
        for plane in range(top, stop - 1, -1):
            self.coefficient_pass(plane, decide)
            following = [[] for _ in range(5)]
            for size_class in range(5):
                for index in current[size_class]:
                    self.visit_set(size_class + 1, index, plane, decide, following)
            current = following
            self.swaps += 1

    def coefficient(self, x, y, plane, decide):
        position = y * SIZE + x
        if decide(KIND_COEFF, x, y, plane):
            self.magnitude[position] |= 1 << plane
            self.significant[position] = 1
            if decide(KIND_SIGN, x, y, plane):
                self.sign[position] = 1

    def coefficient_pass(self, plane, decide):
        significant = self.significant
        for group in range(1024):
            x = 2 * (group % 32)
            y = 2 * (group // 32)
            base = y * SIZE + x
            if not (significant[base] or significant[base + 1]
                    or significant[base + SIZE] or significant[base + SIZE + 1]):
                continue
            for dx, dy in ((0, 0), (1, 0), (0, 1), (1, 1)):
                position = base + dy * SIZE + dx
                if significant[position]:
                    if decide(KIND_REFINE, x + dx, y + dy, plane):
                        self.magnitude[position] |= 1 << plane
                else:
                    self.coefficient(x + dx, y + dy, plane, decide)

    def visit_set(self, k, index, plane, decide, following):
        width = SIZE >> k
        x = (index % width) << k
        y = (index // width) << k
        if not decide(k - 1, x, y, plane):
            following[k - 1].append(index)
            return
        half = 1 << (k - 1)
        for dx, dy in ((0, 0), (1, 0), (0, 1), (1, 1)):
            child_x = x + dx * half
            child_y = y + dy * half
            if k == 1:
                self.coefficient(child_x, child_y, plane, decide)
            else:
                child_index = (child_y >> (k - 1)) * (SIZE >> (k - 1)) + (child_x >> (k - 1))
                self.visit_set(k - 1, child_index, plane, decide, following)


# TILE DECODE

class Decision:
    __slots__ = ("context", "kind", "quadrant", "value", "range", "offset", "x", "y", "plane")


def decode_tile(top, stop, payload_words, trace=None):
    """Decode one tile; returns (Partition, decision count)."""
    decoder = ArithDecoder(payload_words)
    partition = Partition()
    count = [0]

    def decide(kind, x, y, plane):
        context = 4 * kind + quadrant(x, y)
        if trace is not None:
            entry = Decision()
            entry.context = context
            entry.kind = kind
            entry.quadrant = quadrant(x, y)
            entry.range = decoder.range
            entry.offset = decoder.offset
            entry.x = x
            entry.y = y
            entry.plane = plane
        value = decoder.decode(context)
        count[0] += 1
        if trace is not None:
            entry.value = value
            trace.append(entry)
        return value

    partition.run(top, stop, decide)
    return partition, count[0]


# TILE ENCODE

def set_maxima(coefficients):
    magnitude = np.abs(coefficients.astype(np.int64))
    maxima = []
    for k in range(1, 6):
        side = SIZE >> k
        blocks = magnitude.reshape(side, 1 << k, side, 1 << k).max(axis=(1, 3))
        maxima.append([int(value) for value in blocks.reshape(-1)])
    return maxima


def top_plane(coefficients):
    peak = int(np.abs(coefficients).max())
    return max(peak.bit_length() - 1, 0)


def encode_tile(coefficients, top, stop):
    """Encode quantised coefficients (64 x 64 ints, index [y][x]); returns (words, decisions)."""
    values = [int(value) for value in np.asarray(coefficients).reshape(-1)]
    maxima = set_maxima(np.asarray(coefficients))
    encoder = ArithEncoder()
    partition = Partition()
    count = [0]

    def decide(kind, x, y, plane):
        position = y * SIZE + x
        if kind == KIND_REFINE:
            value = (abs(values[position]) >> plane) & 1
        elif kind == KIND_COEFF:
            value = 1 if abs(values[position]) >> plane else 0
        elif kind == KIND_SIGN:
            value = 1 if values[position] < 0 else 0
        else:
            k = kind + 1
            value = 1 if maxima[kind][(y >> k) * (SIZE >> k) + (x >> k)] >> plane else 0
        encoder.encode(4 * kind + quadrant(x, y), value)
        count[0] += 1
        return value

    partition.run(top, stop, decide)
    return encoder.finish(), count[0]


def expected_coefficients(coefficients, stop):
    """Sign-magnitude pairs that a full decode down to STOP must give."""
    mask = ~((1 << stop) - 1)
    result = []
    for value in np.asarray(coefficients).reshape(-1):
        magnitude = abs(int(value)) & mask
        result.append((magnitude, 1 if (value < 0 and magnitude) else 0))
    return result


def bank_words(partition):
    """Per quadrant, 512 words of two sign-magnitude coefficients."""
    banks = [[0] * 512 for _ in range(4)]
    for y in range(SIZE):
        for x in range(SIZE):
            position = y * SIZE + x
            half = partition.magnitude[position] | (partition.sign[position] << 15)
            address = 16 * (y % 32) + (x % 32) // 2
            banks[quadrant(x, y)][address] |= half << (16 * (x & 1))
    return banks
