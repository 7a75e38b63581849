#!/usr/bin/env python3
"""Patch rectangles of regular nets in a DEF, as a Tcl dict for the ECO route scripts.

OpenROAD's Tcl wire decoder cannot return a RECT's offsets, so they are read here, in the
order that the decoder meets them."""

import argparse
import re
import sys

RECT = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(?:TAPER\s+|TAPERRULE\s+\S+\s+)?(?:MASK\s+\d+\s+)?\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--nets", help="file of net names, one a line; default every net")
    arguments = parser.parse_args()
    wanted = None
    if arguments.nets:
        wanted = set(open(arguments.nets).read().split())

    rects = {}
    inside = False
    name = None
    statement = []
    with open(arguments.def_file) as file:
        for line in file:
            if line.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                statement = []
            statement.append(stripped)
            if stripped.endswith(";"):
                text = " ".join(statement)
                if "RECT" in text and (wanted is None or name in wanted):
                    rects[name] = RECT.findall(text)
                statement = []

    with open(arguments.out, "w") as out:
        out.write("set def_rects {\n")
        for name, items in rects.items():
            boxes = " ".join("{" + " ".join(item) + "}" for item in items)
            out.write(f"  {{{name}}} {{{boxes}}}\n")
        out.write("}\n")
    print(f"{sum(len(items) for items in rects.values())} patch rectangles on {len(rects)} nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
