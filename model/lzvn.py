#!/usr/bin/env python3
"""Reference model of the lane's LZVN encoder and decoder."""

import argparse
import sys

PAGE_SIZE = 4096
LAST_WINDOW = PAGE_SIZE - 4
HASH_MULTIPLIER = 0x9E3779B1
EMPTY_ENTRY = 0xFFFF
ISSUE_SPACING = 3
LITERAL_BUFFER = 64
SML_D_MAX_DISTANCE = 1535
MED_D_MAX_MATCH = 34
EOS = bytes([0x06, 0, 0, 0, 0, 0, 0, 0])
REVISIONS = ("base", "eco")

# Longest first-opcode match by literal count, with undefined codes left out
PRE_D_MAX = (0, 8, 6, 4)
SML_D_MAX = (10, 8, 6, 4)


# Hash and table

def window(page, position):
    return int.from_bytes(page[position:position + 4], "little")


def window_check(word32):
    """Check bits: the XOR of the window's four bytes, folded to a nibble."""
    folded = (word32 ^ (word32 >> 8) ^ (word32 >> 16) ^ (word32 >> 24)) & 0xFF
    return (folded ^ (folded >> 4)) & 15


def is_run(word32):
    """Whether the window's four bytes are equal."""
    return word32 == (word32 & 0xFF) * 0x01010101


def hash_fields(word32):
    """Return (bank, word, entry, check) of one 32-bit window."""
    h = (word32 * HASH_MULTIPLIER) & 0xFFFFFFFF
    index = h >> 22
    return index >> 9, (index >> 2) & 127, index & 3, window_check(word32)


class HashTable:
    def __init__(self):
        self.words = [[[EMPTY_ENTRY] * 4 for _ in range(128)] for _ in range(2)]
        self.valid = [[False] * 128 for _ in range(2)]

    def lookup(self, bank, word, entry):
        if not self.valid[bank][word]:
            return EMPTY_ENTRY
        return self.words[bank][word][entry]

    def insert(self, bank, word, entry, value):
        if not self.valid[bank][word]:
            self.words[bank][word] = [EMPTY_ENTRY] * 4
            self.valid[bank][word] = True
        self.words[bank][word][entry] = value


def candidate_of(position, fields, table_entry):
    """Distance of the candidate that a looked-up entry gives, or None."""
    check = table_entry >> 12
    earlier = table_entry & 0xFFF
    if check == fields[3] and earlier < position:
        return position - earlier
    return None


# Candidate stream

def scan_pairs(page, revision="base"):
    """Hash, look up and insert every pair, and apply the continuation rule.

    Returns one record per pair k (positions 2k and 2k+1) with the fields the
    hash unit produces.
    """
    if revision not in REVISIONS:
        raise ValueError(f"unknown revision {revision!r}")
    table = HashTable()
    pairs = []
    run_flags = [False, False]
    previous_chosen_distance = None
    last_issue = -ISSUE_SPACING

    for k in range(PAGE_SIZE // 2):
        p = 2 * k
        live = [p <= LAST_WINDOW, p + 1 <= LAST_WINDOW]
        fields = [hash_fields(window(page, p + i)) if live[i] else None for i in range(2)]

        skip = [not live[0], not live[1]]
        if live[0] and live[1]:
            same_bank = fields[0][0] == fields[1][0]
            if same_bank and fields[0][1] != fields[1][1]:
                skip[1] = True

        # lookups see the table before this pair's inserts
        entries = [None, None]
        candidates = [None, None]
        for i in range(2):
            if not skip[i]:
                bank, word, entry, _ = fields[i]
                entries[i] = table.lookup(bank, word, entry)
                candidates[i] = candidate_of(p + i, fields[i], entries[i])

        # p+1 goes second, so it wins a shared entry. In the ECO revision a run
        # window is not inserted while the last window that its port wrote was
        # a run, and only a written insert moves the port's flag.
        suppressed = [False, False]
        for i in range(2):
            if skip[i]:
                continue
            if revision == "eco":
                run = is_run(window(page, p + i))
                if run and run_flags[i]:
                    suppressed[i] = True
                    continue
                run_flags[i] = run
            bank, word, entry, check = fields[i]
            table.insert(bank, word, entry, (check << 12) | (p + i))

        chosen = None
        if candidates[0] is not None:
            chosen = (p, candidates[0])
        elif candidates[1] is not None:
            chosen = (p + 1, candidates[1])

        issued = None
        dropped = False
        ruled_out = False
        if chosen is not None:
            if chosen[1] == previous_chosen_distance:
                dropped = True
            elif k - last_issue < ISSUE_SPACING:
                ruled_out = True
            else:
                issued = chosen
                last_issue = k
        previous_chosen_distance = chosen[1] if chosen is not None else None

        pairs.append({
            "pair": k,
            "position": p,
            "fields": fields,
            "skip": skip,
            "suppressed": suppressed,
            "entries": entries,
            "candidates": candidates,
            "chosen": chosen,
            "dropped": dropped,
            "ruled_out": ruled_out,
            "issued": issued,
        })
    return pairs


def match_length(page, position, distance):
    n = 0
    source = position - distance
    while position + n < PAGE_SIZE and page[position + n] == page[source + n]:
        n += 1
    return n


def extension_reads(position, length):
    """8-byte reads an extender needs to find the end of this match."""
    reads_to_mismatch = length // 8 + 1
    reads_to_page_end = (PAGE_SIZE - position + 7) // 8
    return min(reads_to_mismatch, reads_to_page_end)


# Opcode emission

class Emitter:
    def __init__(self):
        self.stream = bytearray()
        self.opcodes = []
        self.pending = bytearray()
        self.previous_distance = None

    def _put(self, kind, code, literals=0, match=0, distance=None):
        self.opcodes.append({
            "offset": len(self.stream),
            "kind": kind,
            "bytes": bytes(code),
            "literals": literals,
            "match": match,
            "distance": distance,
        })
        self.stream += bytes(code)

    def _literal_opcode(self, count):
        chunk = bytes(self.pending[:count])
        del self.pending[:count]
        if count <= 15:
            self._put("sml_l", [0xE0 | count], literals=count)
        else:
            self._put("lrg_l", [0xE0, count - 16], literals=count)
        self.stream += chunk

    def literal(self, value):
        self.pending.append(value)
        if len(self.pending) == LITERAL_BUFFER:
            self._literal_opcode(LITERAL_BUFFER)

    def _continuation(self, remaining):
        while remaining > 0:
            if remaining <= 15:
                piece = remaining
                self._put("sml_m", [0xF0 | piece], match=piece)
            elif remaining <= 271:
                piece = remaining
                self._put("lrg_m", [0xF0, piece - 16], match=piece)
            else:
                piece = 271 if remaining - 271 >= 4 else remaining - 4
                self._put("lrg_m", [0xF0, piece - 16], match=piece)
            remaining -= piece

    def match(self, distance, length):
        if len(self.pending) >= 4:
            self._literal_opcode(len(self.pending))
        l = len(self.pending)
        literals = bytes(self.pending)
        self.pending.clear()

        def first_match(maximum):
            if length <= maximum:
                return length
            m1 = min(maximum, length - 4)
            return m1 if m1 >= 3 else None

        sml_ok = distance <= SML_D_MAX_DISTANCE
        repeat = distance == self.previous_distance
        pre_m1 = first_match(PRE_D_MAX[l]) if (repeat and l > 0) else None

        if repeat and l == 0:
            self._continuation(length)
        elif pre_m1 is not None:
            self._put_pre_d(l, pre_m1, literals)
            self._continuation(length - pre_m1)
        elif sml_ok and length <= SML_D_MAX[l]:
            self._put_sml_d(l, length, distance, literals)
        elif length <= MED_D_MAX_MATCH:
            self._put_med_d(l, length, distance, literals)
        elif sml_ok:
            self._put_sml_d(l, SML_D_MAX[l], distance, literals)
            self._continuation(length - SML_D_MAX[l])
        else:
            m1 = min(MED_D_MAX_MATCH, length - 4)
            self._put_med_d(l, m1, distance, literals)
            self._continuation(length - m1)
        self.previous_distance = distance

    def _put_pre_d(self, l, m1, literals):
        self._put("pre_d", [(l << 6) | ((m1 - 3) << 3) | 6], literals=l, match=m1,
                  distance=self.previous_distance)
        self.stream += literals

    def _put_sml_d(self, l, m1, distance, literals):
        code = [(l << 6) | ((m1 - 3) << 3) | (distance >> 8), distance & 0xFF]
        self._put("sml_d", code, literals=l, match=m1, distance=distance)
        self.stream += literals

    def _put_med_d(self, l, m1, distance, literals):
        w = (distance << 2) | ((m1 - 3) & 3)
        code = [0xA0 | (l << 3) | ((m1 - 3) >> 2), w & 0xFF, w >> 8]
        self._put("med_d", code, literals=l, match=m1, distance=distance)
        self.stream += literals

    def finish(self):
        if self.pending:
            self._literal_opcode(len(self.pending))
        self._put("eos", EOS)


# Encoder

def _encode(page, revision):
    page = bytes(page)
    if len(page) != PAGE_SIZE:
        raise ValueError(f"page must be {PAGE_SIZE} bytes, got {len(page)}")

    pairs = scan_pairs(page, revision)
    emitter = Emitter()
    results = []
    cursor = 0

    for record in pairs:
        if record["issued"] is None:
            continue
        q, d = record["issued"]
        if q < cursor:
            results.append({"position": q, "distance": d, "length": None,
                            "reads": 0, "result": "behind"})
            continue
        n = match_length(page, q, d)
        reads = extension_reads(q, n)
        if n < 4:
            results.append({"position": q, "distance": d, "length": n,
                            "reads": reads, "result": "short"})
            continue
        for value in page[cursor:q]:
            emitter.literal(value)
        emitter.match(d, n)
        results.append({"position": q, "distance": d, "length": n,
                        "reads": reads, "result": "accepted"})
        cursor = q + n

    for value in page[cursor:]:
        emitter.literal(value)
    emitter.finish()
    return bytes(emitter.stream), pairs, results, emitter.opcodes


def encode(page, revision="base"):
    """Whole LZVN stream of a 4096-byte page, eos included.

    The caller stores the page raw when the result is 4096 bytes or longer.
    revision "eco" applies the late change's run flags to the table inserts.
    """
    return _encode(page, revision)[0]


def compress(page, revision="base"):
    """Lane compress result as (status, output bytes)."""
    stream = encode(page, revision)
    if len(stream) >= PAGE_SIZE:
        return "RAW", bytes(page)
    return "OK", stream


def encode_trace(page, revision="base"):
    """Encoder internals for RTL debug.

    pairs: per pair k, position p = 2k, fields [(bank, word, entry, check) or None] of
    p and p+1, skip flags, suppressed inserts (ECO revision), looked-up table entries
    (None when not looked up), each
    position's candidate distance, chosen (q, d), dropped by the continuation rule,
    ruled_out by the issue rule, issued (q, d) or None.
    matches: every issued candidate in position order with length, extension reads
    and result ('accepted', 'short' under 4 bytes, or 'behind' the cursor).
    opcodes: every emitted opcode with its stream byte offset.
    """
    stream, pairs, results, opcodes = _encode(page, revision)
    issued = sum(1 for r in pairs if r["issued"] is not None)
    verified = [m for m in results if m["result"] != "behind"]
    accepted = [m for m in results if m["result"] == "accepted"]
    summary = {
        "compressed_size": len(stream),
        "status": "RAW" if len(stream) >= PAGE_SIZE else "OK",
        "chosen": sum(1 for r in pairs if r["chosen"] is not None),
        "suppressed": sum(sum(r["suppressed"]) for r in pairs),
        "ruled_out": sum(1 for r in pairs if r["ruled_out"]),
        "issued": issued,
        "verified": len(verified),
        "accepted": len(accepted),
        "extension_reads": sum(m["reads"] for m in verified),
        "accepted_reads": sum(m["reads"] for m in accepted),
        "matched_bytes": sum(m["length"] for m in accepted),
    }
    return {"stream": stream, "pairs": pairs, "matches": results,
            "opcodes": opcodes, "summary": summary}


# Decoder

def decode(stream, length):
    """Expand the first length bytes of stream. Returns ('OK', 4096 bytes) or ('DECODE_ERROR', b'')."""
    error = ("DECODE_ERROR", b"")
    data = bytes(stream[:length])
    if len(data) < length:
        raise ValueError("stream is shorter than length")
    out = bytearray()
    previous = None
    pos = 0

    while True:
        if pos >= length:
            return error
        opc = data[pos]
        literals = 0
        match = 0
        distance = None
        new_distance = False

        if opc == 0xF0:
            size = 2
            if pos + size > length:
                return error
            match = data[pos + 1] + 16
            distance = previous
        elif opc > 0xF0:
            size = 1
            match = opc & 15
            distance = previous
        elif opc == 0xE0:
            size = 2
            if pos + size > length:
                return error
            literals = data[pos + 1] + 16
        elif opc > 0xE0:
            size = 1
            literals = opc & 15
        elif 0xD0 <= opc <= 0xDF or 0x70 <= opc <= 0x7F:
            return error
        elif 0xA0 <= opc <= 0xBF:
            size = 3
            if pos + size > length:
                return error
            w = data[pos + 1] | (data[pos + 2] << 8)
            literals = (opc >> 3) & 3
            match = ((((opc & 7) << 2) | (w & 3)) + 3)
            distance = w >> 2
            new_distance = True
        elif opc & 7 == 7:
            size = 3
            if pos + size > length:
                return error
            literals = opc >> 6
            match = ((opc >> 3) & 7) + 3
            distance = data[pos + 1] | (data[pos + 2] << 8)
            new_distance = True
        elif opc & 7 == 6:
            if opc == 0x06:
                return ("OK", bytes(out)) if len(out) == PAGE_SIZE else error
            if opc in (0x0E, 0x16):
                pos += 1
                continue
            if opc < 0x40:
                return error
            size = 1
            literals = opc >> 6
            match = ((opc >> 3) & 7) + 3
            distance = previous
        else:
            size = 2
            if pos + size > length:
                return error
            literals = opc >> 6
            match = ((opc >> 3) & 7) + 3
            distance = ((opc & 7) << 8) | data[pos + 1]
            new_distance = True

        # literals
        start = pos + size
        if start + literals > length:
            return error
        if len(out) + literals > PAGE_SIZE:
            return error
        out += data[start:start + literals]
        pos = start + literals

        # match
        if match:
            if distance is None or distance == 0 or distance > len(out):
                return error
            if len(out) + match > PAGE_SIZE:
                return error
            for _ in range(match):
                out.append(out[-distance])
            if new_distance:
                previous = distance


# Files

def write_words64(path, data, comment=None):
    """$readmemh file of 64-bit little-endian words, zero-padded to a whole word."""
    data = bytes(data)
    lines = []
    if comment:
        lines.append(f"// {comment}")
    for offset in range(0, len(data), 8):
        word = data[offset:offset + 8].ljust(8, b"\0")
        lines.append(f"{int.from_bytes(word, 'little'):016x}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_words64(path):
    data = bytearray()
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            data += int(line, 16).to_bytes(8, "little")
    return bytes(data)


def format_trace(trace):
    """Plain-text trace, one line per pair, then matches and opcodes."""
    lines = []

    def position_text(fields, skip, entry, candidate, suppressed):
        if fields is None:
            return "nolive"
        bank, word, slot, check = fields
        text = f"b{bank} w{word:3d} e{slot} c{check:x}"
        if skip:
            return text + " skip"
        text += f" t{entry:04x}"
        text += f" d{candidate}" if candidate is not None else " -"
        return text + (" sup" if suppressed else "")

    lines.append("# pair p | p: bank word entry check table-entry cand | p+1: ... | chosen issued")
    for r in trace["pairs"]:
        parts = [position_text(r["fields"][i], r["skip"][i], r["entries"][i], r["candidates"][i],
                               r["suppressed"][i]) for i in range(2)]
        chosen = f"{r['chosen'][0]}:{r['chosen'][1]}" if r["chosen"] else "-"
        state = "drop" if r["dropped"] else "rule" if r["ruled_out"] else "issue" if r["issued"] else ""
        lines.append(f"pair {r['pair']:4d} {r['position']:4d} | {parts[0]} | {parts[1]} | {chosen} {state}".rstrip())

    lines.append("# match position distance length reads result")
    for m in trace["matches"]:
        length = "-" if m["length"] is None else m["length"]
        lines.append(f"match {m['position']:4d} {m['distance']:4d} {length} {m['reads']} {m['result']}")

    lines.append("# opcode offset kind bytes L M D")
    for op in trace["opcodes"]:
        distance = "-" if op["distance"] is None else op["distance"]
        lines.append(f"opcode {op['offset']:4d} {op['kind']} {op['bytes'].hex()} "
                     f"{op['literals']} {op['match']} {distance}")

    for key, value in trace["summary"].items():
        lines.append(f"summary {key} {value}")
    return "\n".join(lines) + "\n"


def main(argv=None):
    parser = argparse.ArgumentParser(description="LZVN reference model")
    commands = parser.add_subparsers(dest="command", required=True)

    trace_command = commands.add_parser("trace", help="encoder trace of a 4096-byte page")
    trace_command.add_argument("page")
    trace_command.add_argument("--revision", choices=REVISIONS, default="base")

    encode_command = commands.add_parser("encode", help="compress a 4096-byte page")
    encode_command.add_argument("page")
    encode_command.add_argument("-o", "--output", required=True)
    encode_command.add_argument("--words", action="store_true", help="write $readmemh 64-bit words")
    encode_command.add_argument("--revision", choices=REVISIONS, default="base")

    decode_command = commands.add_parser("decode", help="expand a stream")
    decode_command.add_argument("stream")
    decode_command.add_argument("-o", "--output")
    decode_command.add_argument("--length", type=int, help="input length (default: file size)")
    decode_command.add_argument("--words", action="store_true", help="write $readmemh 64-bit words")

    args = parser.parse_args(argv)

    if args.command == "trace":
        with open(args.page, "rb") as handle:
            sys.stdout.write(format_trace(encode_trace(handle.read(), args.revision)))
        return 0

    if args.command == "encode":
        with open(args.page, "rb") as handle:
            stream = encode(handle.read(), args.revision)
        status = "RAW" if len(stream) >= PAGE_SIZE else "OK"
        if args.words:
            write_words64(args.output, stream)
        else:
            with open(args.output, "wb") as handle:
                handle.write(stream)
        print(f"{status} {len(stream)}")
        return 0

    with open(args.stream, "rb") as handle:
        stream = handle.read()
    length = len(stream) if args.length is None else args.length
    status, page = decode(stream, length)
    if args.output and status == "OK":
        if args.words:
            write_words64(args.output, page)
        else:
            with open(args.output, "wb") as handle:
                handle.write(page)
    print(status)
    return 0 if status == "OK" else 1


if __name__ == "__main__":
    sys.exit(main())
