"""Cycle bounds of one page on one lane, from the lane's first input word to its response."""

from lzvn import PAGE_SIZE

# Latencies on top of the pace, in cycles. The compress one holds up to 64 one-cycle
# stalls of the hash stream at the ends of long matches.
EXPAND_LATENCY = 32
COMPRESS_LATENCY = 104

# The specification's page times: a page must take fewer cycles than these
EXPAND_LIMIT = 580
COMPRESS_LIMIT = 2200

BYTES_PER_CYCLE = 8
COMPRESS_PAIRS = PAGE_SIZE // 2


def opcodes(stream):
    """(input bytes, literals, match bytes) of each opcode of a stream.

    End of stream takes every input byte from its opcode on. A stream that holds an
    undefined opcode or ends inside an opcode raises ValueError.
    """
    stream = bytes(stream)
    position = 0
    while position < len(stream):
        code = stream[position]
        literals = 0
        match = 0
        if code == 0x06:
            yield len(stream) - position, 0, 0
            return
        if code == 0xF0:
            size = 2
            match = stream[position + 1] + 16 if position + 1 < len(stream) else 0
        elif code > 0xF0:
            size = 1
            match = code & 15
        elif code == 0xE0:
            size = 2
            literals = stream[position + 1] + 16 if position + 1 < len(stream) else 0
        elif code > 0xE0:
            size = 1
            literals = code & 15
        elif 0xD0 <= code <= 0xDF or 0x70 <= code <= 0x7F:
            raise ValueError(f"undefined opcode {code:02x} at byte {position}")
        elif 0xA0 <= code <= 0xBF:
            size = 3
            literals = (code >> 3) & 3
            low = stream[position + 1] if position + 1 < len(stream) else 0
            match = (((code & 7) << 2) | (low & 3)) + 3
        elif code & 7 == 7:
            size = 3
            literals = code >> 6
            match = ((code >> 3) & 7) + 3
        elif code & 7 == 6:
            size = 1
            if code not in (0x0E, 0x16):
                if code < 0x40:
                    raise ValueError(f"undefined opcode {code:02x} at byte {position}")
                literals = code >> 6
                match = ((code >> 3) & 7) + 3
        else:
            size = 2
            literals = code >> 6
            match = ((code >> 3) & 7) + 3
        if position + size + literals > len(stream):
            raise ValueError(f"opcode at byte {position} runs past the stream")
        yield size + literals, literals, match
        position += size + literals
    raise ValueError("stream without end of stream")


def records(stream):
    """(input bytes, output bytes) of each record of a stream.

    A record starts at every opcode that carries literals and holds the opcodes
    without literals that follow it, so a literal run and its matches make one
    record. Opcodes ahead of the first literals form a record of their own.
    """
    current = None
    for size, literals, match in opcodes(stream):
        if current is None or literals:
            if current is not None:
                yield tuple(current)
            current = [0, 0]
        current[0] += size
        current[1] += literals + match
    if current is not None:
        yield tuple(current)


def expand_pace(stream):
    """Cycles of the pace alone: each record at 8 bytes a cycle in or out, whichever is more."""
    total = sum(max(taken, given) for taken, given in records(stream))
    return -(-total // BYTES_PER_CYCLE)


def expand_bound(stream):
    return expand_pace(stream) + EXPAND_LATENCY


def compress_bound():
    return COMPRESS_PAIRS + COMPRESS_LATENCY
