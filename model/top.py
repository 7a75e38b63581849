"""Expected completions and final memory of lzc_top for a list of descriptors."""

from dataclasses import dataclass

from lzvn import PAGE_SIZE, compress, decode

WINDOW_BYTES = 2048 * 1024
BEAT_BYTES = 32

STATUS_CODES = {"OK": 0, "RAW": 1, "DECODE_ERROR": 2, "BUS_ERROR": 3, "DESC_ERROR": 4}

FLAG_READ_ERROR = 1 << 0
FLAG_WRITE_ERROR = 1 << 1
FLAG_WAIT = 1 << 2
FLAG_BEFORE_RESET = 1 << 3


@dataclass
class Descriptor:
    tag: int
    op: int
    length: int
    source: int
    destination: int
    flags: int = 0

    def pack(self):
        return ((self.tag & 0xFF) << 120 | (self.op & 0xFF) << 112 | (self.length & 0xFFFF) << 96
                | (self.source & (1 << 40) - 1) << 56 | (self.destination & (1 << 40) - 1) << 16
                | (self.flags & 0xFFFF))


@dataclass
class Completion:
    tag: int
    status: str
    length: int

    def pack(self):
        return (self.tag & 0xFF) << 120 | STATUS_CODES[self.status] << 112 | (self.length & 0xFFFF) << 96


def check_descriptor(descriptor):
    """True if the top accepts the descriptor (no DESC_ERROR)."""
    op = descriptor.op & 1
    length = descriptor.length & 0x1FFF
    aligned = descriptor.source % BEAT_BYTES == 0 and descriptor.destination % BEAT_BYTES == 0
    if op == 0:
        length_ok = length == PAGE_SIZE
    else:
        length_ok = 1 <= length <= PAGE_SIZE
    return aligned and length_ok


def beats(length):
    return (length + BEAT_BYTES - 1) // BEAT_BYTES


def _inside(start, size):
    return 0 <= start and start + size <= WINDOW_BYTES


def _overlap(first, second):
    return first[0] < second[1] and second[0] < first[1]


def run(memory, descriptors, reset_drops_marked=False, revision="base"):
    """Expected outcome of a descriptor list.

    memory is the initial image of the window. Returns (completions by tag,
    final memory, mask) where mask holds one flag per 32-byte word: False for
    words whose final value is free (destinations of DECODE_ERROR and BUS_ERROR
    pages, and of descriptors lost to a core reset).

    With reset_drops_marked, descriptors with flag bit 3 are taken as lost to a
    core reset: no completion, destination free. Without it they run normally.
    revision selects the lane encoder (see lzvn.encode).
    """
    memory = bytearray(memory)
    if len(memory) > WINDOW_BYTES:
        raise ValueError("memory image larger than the window")
    memory += bytes(WINDOW_BYTES - len(memory))
    final = bytearray(memory)
    free_ranges = []
    completions = {}
    touched = []

    for descriptor in descriptors:
        if descriptor.tag in completions:
            raise ValueError(f"tag {descriptor.tag} used twice")

        if not check_descriptor(descriptor):
            completions[descriptor.tag] = Completion(descriptor.tag, "DESC_ERROR", 0)
            continue

        length = descriptor.length & 0x1FFF
        read_range = (descriptor.source, descriptor.source + beats(length) * BEAT_BYTES)
        write_range = (descriptor.destination, descriptor.destination + PAGE_SIZE)
        if not _inside(read_range[0], read_range[1] - read_range[0]):
            raise ValueError(f"tag {descriptor.tag}: source outside the window")
        if not _inside(write_range[0], PAGE_SIZE):
            raise ValueError(f"tag {descriptor.tag}: destination outside the window")

        # queued descriptors may run in any order, so no page may touch another's data
        waits = descriptor.flags & FLAG_WAIT
        for tag, earlier_read, earlier_write in touched:
            if _overlap(earlier_write, write_range):
                raise ValueError(f"tag {descriptor.tag}: destination overlaps that of tag {tag}")
            if not waits and (_overlap(earlier_write, read_range) or _overlap(earlier_read, write_range)):
                raise ValueError(f"tag {descriptor.tag}: shares memory with tag {tag} without waiting")
        if any(_overlap(free, read_range) for free in free_ranges):
            raise ValueError(f"tag {descriptor.tag}: reads a destination left undefined")
        touched.append((descriptor.tag, read_range, write_range))

        source = bytes(memory[read_range[0]:read_range[0] + length])
        destination = descriptor.destination

        if reset_drops_marked and descriptor.flags & FLAG_BEFORE_RESET:
            free_ranges.append(write_range)
            continue

        if descriptor.flags & (FLAG_READ_ERROR | FLAG_WRITE_ERROR):
            completions[descriptor.tag] = Completion(descriptor.tag, "BUS_ERROR", 0)
            free_ranges.append(write_range)
            continue

        if descriptor.op & 1 == 0:
            status, output = compress(source, revision)
            final[destination:destination + len(output)] = output
            completions[descriptor.tag] = Completion(descriptor.tag, status, len(output))
        elif length == PAGE_SIZE:
            final[destination:destination + PAGE_SIZE] = source
            completions[descriptor.tag] = Completion(descriptor.tag, "OK", PAGE_SIZE)
        else:
            status, output = decode(source, length)
            if status == "OK":
                final[destination:destination + PAGE_SIZE] = output
                completions[descriptor.tag] = Completion(descriptor.tag, "OK", PAGE_SIZE)
            else:
                completions[descriptor.tag] = Completion(descriptor.tag, "DECODE_ERROR", 0)
                free_ranges.append(write_range)

        # a later descriptor that waits sees this result
        memory[destination:destination + PAGE_SIZE] = final[destination:destination + PAGE_SIZE]

    mask = [True] * (WINDOW_BYTES // BEAT_BYTES)
    for start, end in free_ranges:
        for word in range(start // BEAT_BYTES, beats(end)):
            mask[word] = False
    return completions, bytes(final), mask
