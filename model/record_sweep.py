"""Pages of record forms, each written by the model's encoder exactly as planned.

A record is a run of literals and the match after it. On a mixed page every record has
the same literal count, and its match takes the lengths 4 to 12 and the distance classes
in turn. On a uniform page every record has the same form, with the shortest match, so
that no longer record makes up for time lost on it. A page is laid out record by record
against a copy of the encoder's hash stream, then encoded whole. Where the encoder parses
it otherwise, the page is laid out again from that record on, so the pages follow the
encoder in lzvn.py whatever its rules.
"""

import argparse
import random
import sys

from lzvn import EMPTY_ENTRY, ISSUE_SPACING, LAST_WINDOW, PAGE_SIZE, HashTable, candidate_of, encode_trace, hash_fields, window

LITERAL_COUNTS = range(17)
MATCH_LENGTHS = range(4, 13)
CLASSES = ("small", "medium", "large", "previous")
DISTANCES = {"small": (16, 255), "medium": (256, 1535), "large": (1536, LAST_WINDOW)}
FALLBACK = {"large": "medium", "medium": "small", "previous": "small"}

PREFIX = 64
END_ROOM = 48
TRIES = 32
RELAYS = 40


class Scanner:
    """The encoder's hash stream, pair by pair, as far as the page is known."""

    def __init__(self):
        self.table = HashTable()
        self.pair = 0
        self.previous = None
        self.last_issue = -ISSUE_SPACING
        self.issued = []

    def copy(self):
        other = Scanner.__new__(Scanner)
        other.table = HashTable.__new__(HashTable)
        other.table.words = [[list(entries) for entries in bank] for bank in self.table.words]
        other.table.valid = [list(flags) for flags in self.table.valid]
        other.pair = self.pair
        other.previous = self.previous
        other.last_issue = self.last_issue
        other.issued = list(self.issued)
        return other

    def run(self, page):
        while self.pair < PAGE_SIZE // 2 and 2 * self.pair + 5 <= len(page):
            self.step(page)

    def step(self, page):
        p = 2 * self.pair
        live = [p <= LAST_WINDOW, p + 1 <= LAST_WINDOW]
        fields = [hash_fields(window(page, p + i)) if live[i] else None for i in range(2)]
        skip = [not live[0], not live[1]]
        if live[0] and live[1] and fields[0][0] == fields[1][0] and fields[0][1] != fields[1][1]:
            skip[1] = True

        candidates = [None, None]
        for i in range(2):
            if not skip[i]:
                bank, word, entry, _ = fields[i]
                candidates[i] = candidate_of(p + i, fields[i], self.table.lookup(bank, word, entry))
        for i in range(2):
            if not skip[i]:
                bank, word, entry, check = fields[i]
                self.table.insert(bank, word, entry, (check << 12) | (p + i))

        chosen = None
        if candidates[0] is not None:
            chosen = (p, candidates[0])
        elif candidates[1] is not None:
            chosen = (p + 1, candidates[1])
        if chosen is not None and chosen[1] != self.previous and self.pair - self.last_issue >= ISSUE_SPACING:
            self.issued.append(chosen)
            self.last_issue = self.pair
        self.previous = chosen[1] if chosen is not None else None
        self.pair += 1

    def sources(self):
        """Positions that a lookup can still find, one for each filled table entry."""
        found = []
        for bank in range(2):
            for word in range(128):
                if self.table.valid[bank][word]:
                    found += [value & 0xFFF for value in self.table.words[bank][word] if value != EMPTY_ENTRY]
        return found


def match_length(data, position, distance):
    n = 0
    while position + n < len(data) and data[position + n] == data[position - distance + n]:
        n += 1
    return n


class Layout:
    def __init__(self, literals, lengths, classes, seed):
        self.literals = literals
        self.lengths = lengths
        self.classes = classes
        self.rng = random.Random(seed)
        self.page = bytearray()
        self.records = []
        self.scanner = Scanner()

    def byte_other_than(self, *avoided):
        while True:
            value = self.rng.randrange(256)
            if value not in avoided:
                return value

    def restart(self, count):
        """Keep the first count records and lay the rest out anew."""
        del self.records[count:]
        end = PREFIX
        if self.records:
            start, literals, length, _, _ = self.records[-1]
            end = start + literals + length
        del self.page[end:]
        self.scanner = Scanner()
        self.scanner.run(self.page)

    def ending(self):
        """Byte value that would lengthen the last match, or None."""
        if not self.records or not self.records[-1][2]:
            return None
        start, literals, length, distance, _ = self.records[-1]
        return self.page[start + literals + length - distance]

    def previous_distance(self):
        return next((record[3] for record in reversed(self.records) if record[2]), None)

    def distance_for(self, kind, q, sources, chained=0):
        """Distance of the class from q, found in the table. With chained, the source that many bytes on
        must be found too, so that the next record can repeat the distance."""
        if kind == "previous":
            distance = self.previous_distance()
            if distance is None:
                return None
            return distance if q - distance in sources else None
        low, high = DISTANCES[kind]
        usable = [q - s for s in sources if low <= q - s <= high]
        if chained:
            usable = [d for d in usable if q - d + chained in sources] or usable
        return self.rng.choice(usable) if usable else None

    def try_record(self, length, kind, next_kind):
        """Lay out one record; returns whether the hash stream and the parse take it as planned."""
        start = len(self.page)
        q = start + self.literals
        ending = self.ending()
        sources = {s for s in self.scanner.sources() if s >= 1}

        while True:
            chained = length + self.literals if next_kind == "previous" else 0
            distance = self.distance_for(kind, q, sources, chained)
            if distance is not None or kind not in FALLBACK:
                break
            kind = FALLBACK[kind]
        if distance is None:
            return False
        source = q - distance

        # literals end the last match, and the byte ahead of the match differs from the source's
        data = bytearray(self.page)
        for index in range(self.literals):
            avoided = [ending] if index == 0 and ending is not None else []
            if index == self.literals - 1:
                avoided.append(data[source - 1])
            data.append(self.byte_other_than(*avoided))
        if self.literals == 0:
            if ending is not None and data[source] == ending:
                return False
            if data[q - 1] == data[source - 1]:
                return False
        for index in range(length):
            data.append(data[source + index])
        data.append(self.byte_other_than(data[q + length - distance]))
        data += self.rng.randbytes(3)

        trial = self.scanner.copy()
        trial.run(data)
        for position, candidate in trial.issued[len(self.scanner.issued):]:
            if position < start:
                continue
            if position > q:
                break
            if position < q and match_length(data, position, candidate) >= 4:
                return False
            if position == q:
                if candidate != distance or match_length(data, q, distance) != length:
                    return False
                self.page = data[:q + length]
                self.records.append((start, self.literals, length, distance, kind))
                self.scanner.run(self.page)
                return True
        return False

    def planned_class(self, plan_index):
        kind = self.classes[plan_index % len(self.classes)]
        # a match right after a match of the same distance is one longer match
        return "small" if self.literals == 0 and kind == "previous" else kind

    def fill(self, plan_index):
        while len(self.page) + self.literals + max(self.lengths) + END_ROOM <= PAGE_SIZE:
            length = self.lengths[plan_index % len(self.lengths)]
            kind = self.planned_class(plan_index)
            next_kind = self.planned_class(plan_index + 1)
            plan_index += 1
            for _ in range(TRIES):
                if self.try_record(length, kind, next_kind):
                    break
            else:
                # a record that will not lie leaves its literals, and the next one starts after them
                ending = self.ending()
                self.page.append(self.byte_other_than(ending) if ending is not None else self.rng.randrange(256))
                self.page += self.rng.randbytes(7)
                self.records.append((len(self.page) - 8, 8, 0, 0, "literals"))
        return plan_index

    def finish(self):
        ending = self.ending()
        tail = bytearray([self.byte_other_than(ending) if ending is not None else 0])
        tail += self.rng.randbytes(PAGE_SIZE - len(self.page) - 1)
        return bytes(self.page + tail)


def planned_matches(records):
    return [(start + literals, distance, length) for start, literals, length, distance, _ in records if length]


def accepted_matches(page):
    return [(m["position"], m["distance"], m["length"]) for m in encode_trace(page)["matches"]
            if m["result"] == "accepted"]


def build(literals, seed, lengths=MATCH_LENGTHS, classes=CLASSES):
    """Page of records with the given literal count, and its records as (start, literals, match, distance, class)."""
    layout = Layout(literals, tuple(lengths), tuple(classes), seed)
    layout.page += layout.rng.randbytes(PREFIX)
    layout.scanner.run(layout.page)
    plan_index = layout.fill(0)

    for _ in range(RELAYS):
        page = layout.finish()
        planned = planned_matches(layout.records)
        accepted = accepted_matches(page)
        if accepted == planned:
            return page, [r for r in layout.records if r[2]]
        first = next((i for i, pair in enumerate(zip(planned, accepted)) if pair[0] != pair[1]),
                     min(len(planned), len(accepted)))
        with_match = [i for i, record in enumerate(layout.records) if record[2]]
        if first < len(with_match):
            layout.restart(max(with_match[first] - 1, 0))
        else:
            layout.restart(len(layout.records))
        plan_index = layout.fill(plan_index)
    raise RuntimeError(f"literal count {literals}: the encoder parses the page otherwise after {RELAYS} layouts")


def sweep_pages():
    """(name, page, records): a mixed page for every literal count, then a uniform page for every
    literal count and distance class."""
    pages = []
    for literals in LITERAL_COUNTS:
        page, records = build(literals, 1000 + literals)
        pages.append((f"sweep_l{literals}", page, records))
    for literals in LITERAL_COUNTS:
        for index, kind in enumerate(CLASSES):
            if literals == 0 and kind == "previous":
                continue
            length = min(MATCH_LENGTHS)
            page, records = build(literals, 2000 + 4 * literals + index, (length,), (kind,))
            pages.append((f"sweep_l{literals}_m{length}_{kind}", page, records))
    return pages


def main(argv=None):
    parser = argparse.ArgumentParser(description="print the record forms of the sweep pages")
    parser.parse_args(argv)
    for name, page, records in sweep_pages():
        kinds = {}
        for _, _, _, _, kind in records:
            kinds[kind] = kinds.get(kind, 0) + 1
        forms = len({(r[2], r[4]) for r in records})
        print(f"{name}: {len(records)} records, {forms} forms, " + ", ".join(f"{k} {v}" for k, v in sorted(kinds.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
