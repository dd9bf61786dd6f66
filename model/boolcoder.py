#!/usr/bin/env python3
# VP8 boolean entropy coder

import random
import sys


def split_of(span, prob):
    return 1 + (((span - 1) * prob) >> 8)


class BoolEncoder:
    """Arithmetic encoder of the VP8 Data Format and Decoding Guide, section 7.

    The code value is kept as the emitted bytes followed by `low`, which holds
    `width` bits. A carry out of `low` is added into the emitted bytes.
    """

    def __init__(self):
        self.data = bytearray()
        self.span = 255
        self.low = 0
        self.width = 8
        self.bools = 0

    def _carry(self):
        index = len(self.data) - 1
        while self.data[index] == 0xFF:
            self.data[index] = 0
            index -= 1
        self.data[index] += 1

    def put(self, bit, prob):
        self.bools += 1
        split = split_of(self.span, prob)
        if bit:
            self.low += split
            self.span -= split
        else:
            self.span = split

        # propagate a carry into the emitted bytes
        if self.low >> self.width:
            self.low -= 1 << self.width
            self._carry()

        # renormalize
        while self.span < 128:
            self.span <<= 1
            self.low <<= 1
            self.width += 1

        # emit settled bytes, keeping 16 bits for later carries
        while self.width >= 24:
            self.width -= 8
            self.data.append(self.low >> self.width)
            self.low &= (1 << self.width) - 1

    def put_literal(self, value, bits):
        for shift in range(bits - 1, -1, -1):
            self.put((value >> shift) & 1, 128)

    def put_signed(self, value, bits):
        self.put_literal(abs(value), bits)
        self.put(1 if value < 0 else 0, 128)

    def put_tree(self, tree, probs, symbol, start=0):
        path = tree_path(tree, symbol, start)
        for node, bit in path:
            self.put(bit, probs[node >> 1])

    def finish(self):
        pad = (-self.width) % 8
        low = self.low << pad
        width = self.width + pad
        out = bytearray(self.data)
        while width:
            width -= 8
            out.append((low >> width) & 0xFF)
        return bytes(out)


def tree_path(tree, symbol, start=0):
    """List of (node index, bit) from node `start` to the leaf `symbol`."""
    stack = [(start, [])]
    while stack:
        node, path = stack.pop()
        for bit in (0, 1):
            child = tree[node + bit]
            step = path + [(node, bit)]
            if child <= 0:
                if -child == symbol:
                    return step
            else:
                stack.append((child, step))
    raise ValueError(f"symbol {symbol} not in tree")


class BoolDecoder:
    """Decoder of the VP8 Data Format and Decoding Guide, section 7.3. Bytes past the end read as zero."""

    def __init__(self, data, start=0, end=None):
        self.data = data
        self.position = start
        self.end = len(data) if end is None else end
        self.value = (self._next() << 8) | self._next()
        self.span = 255
        self.count = 0
        self.bools = 0

    def _next(self):
        if self.position < self.end:
            byte = self.data[self.position]
        else:
            byte = 0
        self.position += 1
        return byte

    def get(self, prob):
        self.bools += 1
        split = split_of(self.span, prob)
        threshold = split << 8
        if self.value >= threshold:
            bit = 1
            self.span -= split
            self.value -= threshold
        else:
            bit = 0
            self.span = split
        while self.span < 128:
            self.value <<= 1
            self.span <<= 1
            self.count += 1
            if self.count == 8:
                self.count = 0
                self.value |= self._next()
        return bit

    def get_literal(self, bits):
        value = 0
        for _ in range(bits):
            value = (value << 1) | self.get(128)
        return value

    def get_signed(self, bits):
        magnitude = self.get_literal(bits)
        return -magnitude if self.get(128) else magnitude

    def get_flag_signed(self, bits):
        if self.get(128):
            return self.get_signed(bits)
        return 0

    def get_tree(self, tree, probs, start=0):
        node = start
        while True:
            child = tree[node + self.get(probs[node >> 1])]
            if child <= 0:
                return -child
            node = child


def self_test(rounds=200, seed=1):
    generator = random.Random(seed)
    total = 0
    for round_index in range(rounds):
        length = generator.choice([0, 1, 2, 7, 100, 1000, 20000])
        skew = generator.random()
        bits = []
        probs = []
        for _ in range(length):
            prob = generator.randint(1, 255)
            # draw bits that sometimes fight the probability, to exercise long carries
            bit = 1 if generator.random() < (skew if generator.random() < 0.5 else 1 - prob / 256) else 0
            bits.append(bit)
            probs.append(prob)
        encoder = BoolEncoder()
        for bit, prob in zip(bits, probs):
            encoder.put(bit, prob)
        data = encoder.finish()
        decoder = BoolDecoder(data)
        decoded = [decoder.get(prob) for prob in probs]
        if decoded != bits:
            first = next(i for i, (a, b) in enumerate(zip(decoded, bits)) if a != b)
            print(f"boolcoder: round {round_index} FAILED at bool {first} of {length}")
            return 1
        total += length

    # long runs of 0xFF bytes force carries through several emitted bytes
    encoder = BoolEncoder()
    pattern = [(1, 1)] * 5000 + [(0, 255)] * 10 + [(1, 2)] * 3000
    for bit, prob in pattern:
        encoder.put(bit, prob)
    data = encoder.finish()
    decoder = BoolDecoder(data)
    if [decoder.get(prob) for _, prob in pattern] != [bit for bit, _ in pattern]:
        print("boolcoder: carry pattern FAILED")
        return 1
    total += len(pattern)

    print(f"boolcoder: {rounds} random round trips and a carry pattern pass, {total} bools")
    return 0


if __name__ == "__main__":
    sys.exit(self_test())
