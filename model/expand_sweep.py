#!/usr/bin/env python3
"""Expand page times of every record form against the pages' own pace, on the top-level bench."""

import argparse
import csv
import glob
import os
import random
import sys
from concurrent.futures import ProcessPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import bounds  # noqa: E402
import record_sweep  # noqa: E402
from gen_cases import Case  # noqa: E402
from lzvn import PAGE_SIZE, encode  # noqa: E402

PAGES_A_CASE = 22

# Matches at new distances whose lengths put three pieces of different sources in one
# output window, when each read serves one window
MIXED_LENGTHS = ((4, 9), (9, 4, 4), (4, 4, 5), (5, 4), (6, 4), (7, 4, 4))
MIXED_LITERALS = (0, 1, 2, 3)
MIXED_CLASSES = ("small", "medium", "large")


def forms(literal_counts, lengths, kinds, mixed):
    """(name, literals, lengths, classes, seed) of every page."""
    for literals in literal_counts:
        for length in lengths:
            for index, kind in enumerate(kinds):
                # a match at the previous distance right after another is one longer match
                if literals == 0 and kind == "previous":
                    continue
                seed = 5000 + 1000 * literals + 10 * length + index
                yield f"form_l{literals}_m{length}_{kind}", literals, (length,), (kind,), seed
    if mixed:
        for literals in MIXED_LITERALS:
            for number, sequence in enumerate(MIXED_LENGTHS):
                for index, kind in enumerate(MIXED_CLASSES):
                    name = "mixed_l{}_m{}_{}".format(literals, "_".join(map(str, sequence)), kind)
                    yield name, literals, sequence, (kind,), 90000 + 100 * literals + 10 * number + index


def made(form):
    name, literals, lengths, classes, seed = form
    try:
        page, records = record_sweep.build(literals, seed, lengths, classes)
    except RuntimeError as error:
        return {"name": name, "error": str(error)}
    return {"name": name, "page": page, "records": len(records)}


def tail_page(seed=1):
    """3,800 random bytes and 296 zero bytes."""
    return {"name": "random3800_zero296", "page": random.Random(seed).randbytes(3800) + bytes(296), "records": 1}


def write(entries, directory):
    """Bench cases of up to PAGES_A_CASE expands and one compress, and a list of the pages."""
    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, "pages.csv"), "w", newline="") as handle:
        table = csv.writer(handle)
        table.writerow(["name", "records", "stream_bytes", "pace"])
        for entry in entries:
            table.writerow([entry["name"], entry["records"], len(entry["stream"]), bounds.expand_pace(entry["stream"])])

    # cases of even size, so that each keeps all four lanes busy
    cases = -(-len(entries) // PAGES_A_CASE)
    for index in range(cases):
        batch = entries[index * len(entries) // cases:(index + 1) * len(entries) // cases]
        case_directory = os.path.join(directory, f"case{index:02d}")
        os.makedirs(case_directory, exist_ok=True)
        case = Case("workload", 11 + index)
        for entry in batch:
            case.expand(entry["stream"], note=f"expand {entry['name']}")
        # the bench checks its own encoder against a compress page of every case
        case.compress(batch[0]["page"], note=f"compress {batch[0]['name']}")
        case.write(case_directory)


def report(directory):
    """Page times from the bench logs (caseNN.log beside caseNN/) against the pages' pace.
    Returns the count of pages that are untimed, over their bound or not under the limit."""
    with open(os.path.join(directory, "pages.csv")) as handle:
        pages = {row["name"]: row for row in csv.DictReader(handle)}
    times = {}
    for case_directory in sorted(glob.glob(os.path.join(directory, "case*/"))):
        case_directory = case_directory.rstrip("/")
        log = case_directory + ".log"
        if not os.path.exists(log):
            continue
        with open(log) as handle:
            for line in handle:
                words = line.split()
                # page tag 3 (expand form_l4_m4_small) on lane 2 took 530 cycles, bound 554
                if line.startswith("page tag ") and words[3] == "(expand" and words[4].rstrip(")") in pages:
                    times[words[4].rstrip(")")] = int(words[9])

    missed = 0
    rows = []
    for name, row in pages.items():
        cycles = times.get(name)
        pace = int(row["pace"])
        bad = cycles is None or cycles >= bounds.EXPAND_LIMIT or cycles > pace + bounds.EXPAND_LATENCY
        missed += bad
        rows.append((name, row, cycles, pace, bad))

    print(f"{'page':28s} {'records':>7s} {'stream':>6s} {'pace':>5s} {'cycles':>6s} {'excess':>6s}")
    for name, row, cycles, pace, bad in rows:
        shown = "none" if cycles is None else str(cycles)
        excess = "" if cycles is None else str(cycles - pace)
        print(f"{name:28s} {row['records']:>7s} {row['stream_bytes']:>6s} {pace:5d} {shown:>6s} {excess:>6s}"
              + ("  MISS" if bad else ""))

    timed = [(name, cycles, pace) for name, _, cycles, pace, _ in rows if cycles is not None]
    if timed:
        longest = max(timed, key=lambda item: item[1])
        largest = max(timed, key=lambda item: item[1] - item[2])
        print(f"longest page {longest[0]}, {longest[1]} cycles; largest excess over the pace "
              f"{largest[1] - largest[2]} cycles, {largest[0]} ({largest[1]} against {largest[2]})")
        for prefix in ("form_", "mixed_", "random"):
            chosen = [item for item in timed if item[0].startswith(prefix)]
            if chosen:
                print(f"  {prefix.rstrip('_'):7s} {len(chosen):4d} pages, longest {max(c for _, c, _ in chosen)}, "
                      f"excess {min(c - p for _, c, p in chosen)} to {max(c - p for _, c, p in chosen)}")
    print(f"{len(pages) - missed} of {len(pages)} pages under {bounds.EXPAND_LIMIT} cycles and within "
          f"their pace and EXPAND_LATENCY {bounds.EXPAND_LATENCY}")
    return missed


def parse_list(text):
    values = []
    for part in text.split(","):
        low, _, high = part.partition("-")
        values.extend(range(int(low), int(high or low) + 1))
    return values


def main(argv=None):
    parser = argparse.ArgumentParser(description="record-form pages for expand timing")
    parser.add_argument("--out", help="write the pages and bench cases here")
    parser.add_argument("--report", help="folder of pages and bench logs to report on")
    parser.add_argument("--literals", default="0-16", help="literal counts, e.g. 0-16 or 0,4,13")
    parser.add_argument("--lengths", default="4-12", help="match lengths")
    parser.add_argument("--kinds", default=",".join(record_sweep.CLASSES))
    parser.add_argument("--no-mixed", action="store_true", help="leave out the pages of mixed lengths")
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args(argv)

    if args.report:
        return 1 if report(args.report) else 0
    if not args.out:
        parser.error("give --out or --report")

    wanted = list(forms(parse_list(args.literals), parse_list(args.lengths), args.kinds.split(","), not args.no_mixed))
    with ProcessPoolExecutor(max_workers=args.jobs) as pool:
        entries = list(pool.map(made, wanted))
    entries.append(tail_page())

    kept = []
    for entry in entries:
        if "error" in entry:
            print(f"{entry['name']:28s} left out: {entry['error']}")
            continue
        entry["stream"] = encode(entry["page"])
        # a stream of a page or more is stored raw and never expanded
        if len(entry["stream"]) >= PAGE_SIZE:
            print(f"{entry['name']:28s} left out: its stream of {len(entry['stream'])} bytes is stored raw")
            continue
        kept.append(entry)
    write(kept, args.out)
    print(f"{len(kept)} pages in {-(-len(kept) // PAGES_A_CASE)} cases")
    return 0


if __name__ == "__main__":
    sys.exit(main())
