"""Deterministic test pages and hand-built LZVN streams."""

import random

from lzvn import PAGE_SIZE, decode, encode


# Pages

def zero_page(seed=0):
    return bytes(PAGE_SIZE)


VOCABULARY = ("the", "page", "swap", "memory", "kernel", "of", "and", "to", "a", "process",
              "buffer", "is", "in", "for", "data", "with", "that", "on", "mapped", "file")
PUNCTUATION = (", ", ". ", "; ", "\n", " ", " ", " ", " ")


def text_page(seed=1):
    rng = random.Random(seed)
    out = bytearray()
    while len(out) < PAGE_SIZE:
        word = rng.choice(VOCABULARY)
        if rng.random() < 0.1:
            word = word.capitalize()
        out += word.encode() + rng.choice(PUNCTUATION).encode()
    return bytes(out[:PAGE_SIZE])


def pointer_page(seed=2):
    rng = random.Random(seed)
    regions = [rng.randrange(1 << 20, 1 << 39) & ~0xFFFFF for _ in range(4)]
    out = bytearray()
    for _ in range(PAGE_SIZE // 8):
        if rng.random() < 0.05:
            value = 0
        else:
            value = rng.choice(regions) + 8 * rng.randrange(0x4000)
        out += value.to_bytes(8, "little")
    return bytes(out)


def literal_heavy_page(seed=3):
    """Mostly random bytes, with a short repeat now and then."""
    rng = random.Random(seed)
    out = bytearray(rng.randbytes(16))
    while len(out) < PAGE_SIZE:
        out += rng.randbytes(rng.randint(20, 60))
        length = rng.randint(4, 7)
        distance = rng.randint(length, min(len(out), 2000))
        start = len(out) - distance
        out += out[start:start + length]
    return bytes(out[:PAGE_SIZE])


def short_match_page(seed=4):
    """Many 4- to 6-byte repeats at small distances with a few literals between."""
    rng = random.Random(seed)
    out = bytearray(rng.randbytes(8))
    while len(out) < PAGE_SIZE:
        out += rng.randbytes(rng.randint(1, 3))
        length = rng.randint(4, 6)
        distance = rng.randint(1, min(len(out), 48))
        for _ in range(length):
            out.append(out[-distance])
    return bytes(out[:PAGE_SIZE])


def incompressible_page(seed=5):
    return random.Random(seed).randbytes(PAGE_SIZE)


def codes16_page(seed=6):
    """1,024 32-bit words, each one of 16 random codes."""
    rng = random.Random(seed)
    codes = [rng.getrandbits(32) for _ in range(16)]
    return b"".join(rng.choice(codes).to_bytes(4, "little") for _ in range(PAGE_SIZE // 4))


def values8_page(seed=7):
    """512 64-bit values from a set of eight.

    Every ordered pair of distinct values recurs, but each value is followed by a
    different value than at its previous occurrence, so a match found through the
    last occurrence of a value stops after 8 bytes.
    """
    rng = random.Random(seed)
    values = [rng.getrandbits(64) for _ in range(8)]
    last_successor = [None] * 8
    current = rng.randrange(8)
    out = bytearray()
    for _ in range(PAGE_SIZE // 8):
        out += values[current].to_bytes(8, "little")
        choices = [v for v in range(8) if v != current and v != last_successor[current]]
        successor = rng.choice(choices)
        last_successor[current] = successor
        current = successor
    return bytes(out)


PAGE_KINDS = {
    "zero": zero_page,
    "text": text_page,
    "pointers": pointer_page,
    "literal_heavy": literal_heavy_page,
    "short_matches": short_match_page,
    "incompressible": incompressible_page,
    "codes16": codes16_page,
    "values8": values8_page,
}


def workload_pages(variant=0):
    """One page of every kind, as (name, page). Variant v shifts every seed by 100 v."""
    pages = []
    for index, (name, generator) in enumerate(PAGE_KINDS.items()):
        pages.append((name, generator(index + 100 * variant)))
    return pages


def mixed_page(seed):
    """Page built from 256-byte pieces of random kinds, for round-trip tests."""
    rng = random.Random(seed)
    generators = list(PAGE_KINDS.values())
    out = bytearray()
    while len(out) < PAGE_SIZE:
        piece = rng.choice(generators)(rng.randrange(1 << 30))
        start = rng.randrange(0, PAGE_SIZE - 256, 8)
        out += piece[start:start + rng.choice((64, 128, 256, 512))]
    return bytes(out[:PAGE_SIZE])


# Pages of the late change

def runs_text_page(seed):
    """Text cut by runs of one byte value, from 4 to 300 bytes long."""
    rng = random.Random(seed)
    text = text_page(seed)
    out = bytearray()
    position = 0
    while len(out) < PAGE_SIZE:
        take = rng.randint(16, 200)
        out += text[position:position + take]
        position += take
        value = rng.choice((0, 0, 0x20, 0xFF, rng.randrange(256)))
        out += bytes([value]) * rng.choice((rng.randint(4, 9), rng.randint(10, 80), rng.randint(100, 300)))
    return bytes(out[:PAGE_SIZE])


def one_zero_page(breaks=()):
    """Byte 0 is 1 and the rest is zero, but for a byte of 7 at each position in breaks."""
    page = bytearray(PAGE_SIZE)
    page[0] = 1
    for position in breaks:
        page[position] = 7
    return bytes(page)


def zero_tail_page(seed, zeros=1000):
    """Text that ends in a run of zeros."""
    return text_page(seed)[:PAGE_SIZE - zeros] + bytes(zeros)


def eco_pages():
    """Compress pages of the late change, as (name, page)."""
    return [("zero", zero_page()),
            ("one_zero", one_zero_page()),
            ("one_zero_break100", one_zero_page((100,))),
            ("one_zero_break1000", one_zero_page((1000,)))] + [
            (f"runs_text{seed}", runs_text_page(seed)) for seed in (1, 2, 3, 4)]


def sized_page(target):
    """Page whose encoded stream is exactly target bytes long, or None.

    Random bytes up to a cut, then either zeros or a repeat from 2,000 bytes back.
    The cut is moved until the stream length lands on target. The two tails end
    in opcodes of different sizes, so both odd and even lengths can be reached.
    """
    def build(noise, cut, tail):
        page = bytearray(noise[:cut])
        for i in range(cut, PAGE_SIZE):
            page.append(0 if tail == 0 else page[i - 2000])
        return bytes(page)

    for seed in range(200, 208):
        noise = random.Random(seed).randbytes(PAGE_SIZE)
        for tail in (0, 1):
            low, high = 2100, PAGE_SIZE
            while low < high:
                middle = (low + high) // 2
                if len(encode(build(noise, middle, tail))) < target:
                    low = middle + 1
                else:
                    high = middle
            for cut in range(low - 3, min(PAGE_SIZE, low + 3) + 1):
                page = build(noise, cut, tail)
                if len(encode(page)) == target:
                    return page
    return None


# Hand-built streams

class StreamBuilder:
    """Writes LZVN opcodes one by one and keeps the output they produce."""

    def __init__(self):
        self.stream = bytearray()
        self.output = bytearray()
        self.previous = None
        self.kinds = set()

    def _copy(self, length, distance):
        for _ in range(length):
            self.output.append(self.output[-distance])

    def _literals(self, data):
        self.stream += data
        self.output += data

    def literals(self, data):
        data = bytes(data)
        while data:
            count = min(len(data), 271)
            if 0 < len(data) - count < 16 and count > 16:
                count -= 16
            if count <= 15:
                self.stream.append(0xE0 | count)
                self.kinds.add("sml_l")
            else:
                self.stream += bytes([0xE0, count - 16])
                self.kinds.add("lrg_l")
            self._literals(data[:count])
            data = data[count:]

    def sml_d(self, literals, length, distance):
        l = len(literals)
        self.stream += bytes([(l << 6) | ((length - 3) << 3) | (distance >> 8), distance & 0xFF])
        self._literals(literals)
        self._copy(length, distance)
        self.previous = distance
        self.kinds.add("sml_d")

    def med_d(self, literals, length, distance):
        l = len(literals)
        w = (distance << 2) | ((length - 3) & 3)
        self.stream += bytes([0xA0 | (l << 3) | ((length - 3) >> 2), w & 0xFF, w >> 8])
        self._literals(literals)
        self._copy(length, distance)
        self.previous = distance
        self.kinds.add("med_d")

    def lrg_d(self, literals, length, distance):
        l = len(literals)
        self.stream += bytes([(l << 6) | ((length - 3) << 3) | 7, distance & 0xFF, distance >> 8])
        self._literals(literals)
        self._copy(length, distance)
        self.previous = distance
        self.kinds.add("lrg_d")

    def pre_d(self, literals, length):
        l = len(literals)
        self.stream.append((l << 6) | ((length - 3) << 3) | 6)
        self._literals(literals)
        self._copy(length, self.previous)
        self.kinds.add("pre_d")

    def sml_m(self, length):
        self.stream.append(0xF0 | length)
        self._copy(length, self.previous)
        self.kinds.add("sml_m")

    def lrg_m(self, length):
        self.stream += bytes([0xF0, length - 16])
        self._copy(length, self.previous)
        self.kinds.add("lrg_m")

    def nop(self, code=0x0E):
        self.stream.append(code)
        self.kinds.add("nop")

    def raw(self, data):
        """Bytes that the builder does not interpret (for broken streams)."""
        self.stream += bytes(data)

    def eos(self):
        self.stream += bytes([0x06, 0, 0, 0, 0, 0, 0, 0])

    def checked(self):
        """Stream bytes, after the decoder has been shown to agree with the builder."""
        status, page = decode(self.stream, len(self.stream))
        if status != "OK" or page != bytes(self.output):
            raise AssertionError("hand-built stream does not decode to its own output")
        return bytes(self.stream)


# Longest match of a d-opcode with a literal count, undefined codes left out
D_OPCODE_MAX = (10, 8, 6, 4)
PRE_D_OPCODE_MAX = (0, 8, 6, 4)


def three_byte_stream(seed=20):
    """4 literals, then 1,364 sml_d opcodes of 3 bytes each, then eos at 4,096 bytes."""
    rng = random.Random(seed)
    builder = StreamBuilder()
    builder.literals(rng.randbytes(4))
    while len(builder.output) < PAGE_SIZE:
        distance = rng.randint(1, min(len(builder.output), 1535))
        builder.sml_d(b"", 3, distance)
    builder.eos()
    return builder.checked()


def every_opcode_stream(seed=21):
    """Random mix of every opcode kind, ending with eos at exactly 4,096 bytes."""
    rng = random.Random(seed)
    builder = StreamBuilder()

    # every kind once near the start
    builder.literals(rng.randbytes(40))
    builder.lrg_d(rng.randbytes(1), 7, 33)
    builder.pre_d(rng.randbytes(1), 8)
    builder.nop(0x0E)
    builder.sml_m(9)
    builder.lrg_m(100)
    builder.nop(0x16)
    builder.literals(rng.randbytes(3))
    builder.med_d(rng.randbytes(3), 34, 150)
    builder.sml_d(rng.randbytes(1), 5, 2)
    builder.pre_d(rng.randbytes(3), 4)
    builder.lrg_d(b"", 10, 1)

    while PAGE_SIZE - len(builder.output) > 300:
        room = len(builder.output)
        choice = rng.randrange(10)
        l = rng.randrange(4)
        literals = rng.randbytes(l)
        if choice == 0:
            builder.literals(rng.randbytes(rng.choice((rng.randint(1, 15), rng.randint(16, 271)))))
        elif choice == 1:
            builder.sml_d(literals, rng.randint(3, D_OPCODE_MAX[l]), rng.randint(1, min(room + l, 1535)))
        elif choice == 2:
            builder.med_d(literals, rng.randint(3, 34), rng.randint(1, room + l))
        elif choice == 3:
            builder.lrg_d(literals, rng.randint(3, D_OPCODE_MAX[l]), rng.randint(1, room + l))
        elif choice == 4:
            l = rng.randint(1, 3)
            builder.pre_d(rng.randbytes(l), rng.randint(3, PRE_D_OPCODE_MAX[l]))
        elif choice == 5:
            builder.sml_m(rng.randint(1, 15))
        elif choice == 6:
            builder.lrg_m(rng.randint(16, 271))
        elif choice == 7:
            builder.nop(rng.choice((0x0E, 0x16)))
        else:
            builder.sml_d(literals, rng.randint(3, D_OPCODE_MAX[l]), rng.randint(1, min(room + l, 7)))

    # close on exactly a full page
    remaining = PAGE_SIZE - len(builder.output) - 20
    if remaining >= 16:
        builder.lrg_m(min(remaining, 271))
    else:
        builder.sml_m(remaining)
    builder.literals(rng.randbytes(PAGE_SIZE - len(builder.output)))
    builder.eos()
    return builder.checked()


def main(argv=None):
    import argparse
    import os

    from lzvn import encode_trace, format_trace, write_words64

    parser = argparse.ArgumentParser(description="write workload pages, their streams and traces")
    parser.add_argument("--out", required=True, help="directory for the files")
    parser.add_argument("--variant", type=int, default=0)
    args = parser.parse_args(argv)
    os.makedirs(args.out, exist_ok=True)

    for name, page in workload_pages(args.variant):
        trace = encode_trace(page)
        base = os.path.join(args.out, name)
        write_words64(base + ".page.hex", page)
        write_words64(base + ".stream.hex", trace["stream"])
        with open(base + ".trace.txt", "w") as handle:
            handle.write(format_trace(trace))
        print(f"{name} {trace['summary']['status']} {len(trace['stream'])}")
    write_words64(os.path.join(args.out, "three_byte.stream.hex"), three_byte_stream())
    for seed in (21, 22, 23, 24):
        write_words64(os.path.join(args.out, f"every_opcode_{seed}.stream.hex"), every_opcode_stream(seed))
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
