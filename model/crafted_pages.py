"""Pages that the testbench's crafted run makes itself, generated the same way here."""

from lzvn import PAGE_SIZE

MASK32 = 0xFFFFFFFF

# Kinds of the bench's make_page
TWO_VALUES = 0
THREE_LETTERS = 1
FAR_COPIES = 2
LONG_RUNS = 3
TWO_VALUE_PERIOD = 4
FAR_TAIL = 5
RUN_TO_END = 6
LAST_WINDOW = 7
RANDOM_BYTES = 8
LAST_WORD = 9
DENSE_TAIL = 10


class Xorshift:
    """The bench's page generator: xorshift32 seeded from the item's seed."""

    def __init__(self, seed):
        self.state = (0x2545F491 ^ (seed * 0x9E3779B9)) & MASK32 or 1

    def __call__(self):
        x = self.state
        x ^= (x << 13) & MASK32
        x ^= x >> 17
        x ^= (x << 5) & MASK32
        self.state = x
        return x


def window_hash(b0, b1, b2, b3):
    return ((b0 | b1 << 8 | b2 << 16 | b3 << 24) * 0x9E3779B1) & MASK32


def dense_tail(random, page):
    tail = 3700 + random() % 360
    b = 0
    while b < PAGE_SIZE:
        literal = b < 64 or random() % 4 < (2 if b < tail else 1)
        if literal:
            count = 1 + random() % 5
            for _ in range(count):
                if b < PAGE_SIZE:
                    page[b] = random() & 0xFF
                    b += 1
        else:
            distance = 1 + random() % min(b, 3000)
            count = 4 + random() % (20 if b >= tail else 36)
            for _ in range(count):
                if b < PAGE_SIZE:
                    page[b] = page[b - distance]
                    b += 1


def make_page(kind, seed):
    random = Xorshift(seed)
    page = bytearray(PAGE_SIZE)

    if kind == TWO_VALUES:
        for b in range(PAGE_SIZE):
            page[b] = random() % 2
    elif kind == THREE_LETTERS:
        for b in range(PAGE_SIZE):
            page[b] = 0x41 + random() % 3
    elif kind == FAR_COPIES:
        for b in range(PAGE_SIZE):
            page[b] = random() & 0xFF
        q = 1900
        k = 0
        while q + 40 < PAGE_SIZE:
            length = 35 + k % 3
            distance = 1540 + random() % 200
            for i in range(length):
                page[q + i] = page[q - distance + i]
            q += 150
            k += 1
    elif kind == FAR_TAIL:
        cut = 3936 + random() % 16
        for b in range(PAGE_SIZE):
            page[b] = random() & 0xFF if b < cut else page[b - 2000]
    elif kind == RUN_TO_END:
        cut = 1000 + random() % 200
        for b in range(PAGE_SIZE):
            page[b] = random() & 0xFF if b < cut else page[b - 1]
    elif kind == RANDOM_BYTES:
        for b in range(PAGE_SIZE):
            page[b] = random() & 0xFF
    elif kind in (LAST_WINDOW, LAST_WORD):
        for b in range(PAGE_SIZE):
            page[b] = random() & 0xFF
        if kind == LAST_WORD:
            last = window_hash(page[4092], page[4093], page[4094], page[4095])
            for value in range(65536):
                h = window_hash(page[4094], page[4095], value & 0xFF, value >> 8)
                if h >> 24 == last >> 24 and (h >> 22) & 3 != (last >> 22) & 3:
                    page[4072], page[4073] = value & 0xFF, value >> 8
                    break
        page[4040:4044] = bytes([page[4094], page[4095], page[4072], page[4073]])
    elif kind == DENSE_TAIL:
        dense_tail(random, page)
    elif kind == TWO_VALUE_PERIOD:
        period = 256 + random() % 768
        for b in range(PAGE_SIZE):
            page[b] = random() % 2 if b < period else page[b - period]
    else:
        b = 0
        while b < PAGE_SIZE:
            for _ in range(8):
                if b < PAGE_SIZE:
                    page[b] = random() & 0xFF
                    b += 1
            value = random() & 0xFF
            length = 270 + random() % 30
            for _ in range(length):
                if b < PAGE_SIZE:
                    page[b] = value
                    b += 1
    return bytes(page)


# Items of the crafted run that the lanes run in full: (tag, operation, kind, seed)
COMPRESS = 0
EXPAND = 1
ITEMS = (
    (5, COMPRESS, TWO_VALUE_PERIOD, 21),
    (6, COMPRESS, FAR_COPIES, 22),
    (7, COMPRESS, LONG_RUNS, 17),
    (8, COMPRESS, TWO_VALUE_PERIOD, 24),
    (9, COMPRESS, FAR_TAIL, 81),
    (10, COMPRESS, FAR_TAIL, 82),
    (11, COMPRESS, FAR_TAIL, 83),
    (12, COMPRESS, FAR_TAIL, 84),
    (13, EXPAND, TWO_VALUES, 31),
    (14, EXPAND, THREE_LETTERS, 32),
    (15, EXPAND, TWO_VALUES, 33),
    (16, EXPAND, THREE_LETTERS, 34),
    (41, COMPRESS, RUN_TO_END, 101),
    (42, COMPRESS, RUN_TO_END, 101),
    (43, COMPRESS, RANDOM_BYTES, 105),
    (44, COMPRESS, LAST_WINDOW, 105),
    (51, COMPRESS, RANDOM_BYTES, 108),
    (52, COMPRESS, LAST_WORD, 108),
    (53, COMPRESS, DENSE_TAIL, 262),
    (54, COMPRESS, DENSE_TAIL, 262),
)
