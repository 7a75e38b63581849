#!/usr/bin/env python3
"""Cells of a start placement that a later one moved or removed, from the two DEFs."""

import argparse
import fnmatch
import gzip
import re
import sys


def components(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as file:
        text = file.read()
    start = re.search(r"^COMPONENTS\s+(\d+)\s*;", text, re.M)
    end = text.find("END COMPONENTS", start.end() if start else 0)
    if not start or end < 0:
        raise ValueError(f"{path} has no COMPONENTS section")
    cells = {}
    for statement in text[start.end():end].split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        match = re.match(r"- (\S+) (\S+)", statement)
        if not match:
            raise ValueError(f"{path}: cannot read component '{statement[:80]}'")
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        cells[match.group(1)] = (match.group(2), place.groups()[1:] if place else None)
    if len(cells) != int(start.group(1)):
        raise ValueError(f"{path}: {len(cells)} components read, the header gives {start.group(1)}")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF of the start placement")
    parser.add_argument("final", help="DEF of the later placement")
    parser.add_argument("--ignore", nargs="*", default=["FILLER*", "DECAP*"],
                        help="masters left out of the count (fill that each placement lays anew)")
    parser.add_argument("--max-moved", type=int, help="fail when more cells moved")
    parser.add_argument("--list", help="file for the names of the moved and removed cells")
    arguments = parser.parse_args()

    start = components(arguments.start)
    final = components(arguments.final)
    ignored = lambda master: any(fnmatch.fnmatchcase(master, pattern) for pattern in arguments.ignore)
    counted = {name: cell for name, cell in start.items() if not ignored(cell[0])}
    moved = sorted(name for name, cell in counted.items() if name in final and final[name][1] != cell[1])
    removed = sorted(name for name in counted if name not in final)
    added = sorted(name for name, cell in final.items() if name not in start and not ignored(cell[0]))
    resized = sorted(name for name, cell in counted.items() if name in final and final[name][0] != cell[0])

    print(f"start cells {len(counted)}")
    print(f"cells_moved {len(moved)}")
    print(f"cells_removed {len(removed)}")
    print(f"cells_added {len(added)}")
    print(f"cells_resized {len(resized)}")
    if arguments.list:
        with open(arguments.list, "w") as file:
            for name in moved:
                file.write(f"moved {name}\n")
            for name in removed:
                file.write(f"removed {name}\n")
    if arguments.max_moved is not None and len(moved) > arguments.max_moved:
        print(f"FAIL: {len(moved)} cells moved, more than {arguments.max_moved}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
