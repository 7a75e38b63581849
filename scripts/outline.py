#!/usr/bin/env python3
"""Die and core outline of a level from its synthesised cell area and its macros.

With --fixed FILE the outline is the committed one, and the script only reports the
netlist's utilisation in it and fails if that exceeds the target or the lanes do not fit.
"""

import math
import os
import re
import sys

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def synth_cells(stat_path):
    cells = {}
    pattern = re.compile(r"^\s+(\d+)\s+(\S+)\s+(\S+)$")
    with open(stat_path) as stat:
        for line in stat:
            match = pattern.match(line)
            if match and match.group(3) not in ("wires", "ports", "cells"):
                cells[match.group(3)] = int(match.group(1))
    return cells


def round_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def read_outline(path):
    boxes = {}
    with open(path) as outline:
        for line in outline:
            match = re.match(r"set (die_area|core_area) \{([-0-9. ]+)\}", line)
            if match:
                boxes[match.group(1)] = [float(word) for word in match.group(2).split()]
    if set(boxes) != {"die_area", "core_area"}:
        sys.exit(f"outline: {path} does not set die_area and core_area")
    return boxes["die_area"], boxes["core_area"]


def main():
    env = os.environ
    fixed = None
    if len(sys.argv) == 3 and sys.argv[1] == "--fixed":
        fixed = sys.argv[2]
    elif len(sys.argv) != 1:
        sys.exit("usage: outline.py [--fixed FILE]")
    design = env["DESIGN"]
    cells = synth_cells(os.path.join(env["BLOCK_DIR"], "synth_stat.txt"))
    sizes = lef_sizes(env["CELL_LEFS"].split() + env["MACRO_LEFS"].split())

    def area(name):
        width, height = sizes[name]
        return width * height

    # standard cells as they stand after the floorplan's buffer removal and scan swap
    cell_area = 0.0
    buffer_area = 0.0
    scan_growth = 0.0
    macro_area = 0.0
    flops = 0
    for name, count in cells.items():
        if name not in sizes:
            sys.exit(f"outline: no LEF size for {name}")
        width, height = sizes[name]
        if width * height > 50:
            macro_area += count * area(name)
            continue
        cell_area += count * area(name)
        if name.startswith("BUF"):
            buffer_area += count * area(name)
        scan = re.match(r"DFFHQN(x\d)(_ASAP7_75t_\w+)$", name)
        if scan:
            flops += count
            scan_growth += count * (area("SDFH" + scan.group(1) + scan.group(2)) - area(name))
    placed_area = cell_area - buffer_area + scan_growth

    utilisation = float(env["CORE_UTILISATION"]) / 100
    aspect = float(env["CORE_ASPECT"])
    margin = float(env["CORE_MARGIN"])
    tap_area = area(env["TAP_CELL_NAME"])

    # Taps: two end caps a row and one tap every 25 um of row in alternate rows, and none
    # under the macros.
    taps = 0.0
    for _ in range(3):
        core_area = (placed_area + macro_area + taps) / utilisation
        width = math.sqrt(core_area / aspect)
        height = width * aspect
        rows = height / ROW_HEIGHT
        taps = rows * (2 + width / 50) * tap_area * (1 - macro_area / core_area)

    # The top's core must hold its row of lanes with a margin at either end.
    min_width = 0.0
    if env.get("LANE_GAP"):
        lane_width = sizes["lzc_lane"][0]
        min_width = 4 * lane_width + 3 * float(env["LANE_GAP"]) + 2 * float(env["LANE_ROW_MARGIN"])
        if width < min_width:
            width = min_width
            height = max(core_area / width, width / float(env["MAX_WIDE_ASPECT"]))

    width = round_up(width, SITE_WIDTH)
    height = round_up(height, ROW_HEIGHT)
    used = placed_area + macro_area + taps

    if fixed:
        die, core = read_outline(fixed)
        core_width = core[2] - core[0]
        core_height = core[3] - core[1]
        rows = core_height / ROW_HEIGHT
        taps = rows * (2 + core_width / 50) * tap_area * (1 - macro_area / (core_width * core_height))
        used = placed_area + macro_area + taps
        fixed_use = 100 * used / (core_width * core_height)
        print(f"# {design} outline, fixed in {fixed}")
        print(f"# placed cells {placed_area:.0f} um2, macros {macro_area:.0f} um2, taps about {taps:.0f} um2")
        print(f"# die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um ({(die[2] - die[0]) * (die[3] - die[1]):.0f} um2), "
              f"utilisation {fixed_use:.1f}% (at most {env['CORE_UTILISATION']}%)")
        print(f"set die_area {{{' '.join(f'{value:.3f}' for value in die)}}}")
        print(f"set core_area {{{' '.join(f'{value:.3f}' for value in core)}}}")
        if fixed_use > float(env["CORE_UTILISATION"]) + 1e-6:
            sys.exit(f"outline: the netlist fills {fixed_use:.1f}% of the fixed core, over {env['CORE_UTILISATION']}%")
        if min_width and core_width < min_width - 1e-6:
            sys.exit(f"outline: the lane row needs {min_width:.2f} um, the fixed core is {core_width:.2f} um wide")
        return
    die_width = width + 2 * margin
    die_height = height + 2 * margin

    print(f"# {design} outline, derived from {env['BLOCK_DIR']}/synth_stat.txt")
    print(f"# synthesised cells {sum(c for n, c in cells.items() if area(n) <= 50)}, area {cell_area:.0f} um2, flops {flops}")
    print(f"# buffers removed at the floorplan {buffer_area:.0f} um2, scan swap adds {scan_growth:.0f} um2")
    print(f"# placed cells {placed_area:.0f} um2, macros {macro_area:.0f} um2, taps about {taps:.0f} um2")
    if min_width:
        print(f"# lane row with margins {min_width:.2f} um")
    print(f"# core {width:.3f} x {height:.3f} um ({height / width:.3f} high for 1 wide), "
          f"utilisation {100 * used / (width * height):.1f}% (target {env['CORE_UTILISATION']}%)")
    print(f"set die_area {{0 0 {die_width:.3f} {die_height:.3f}}}")
    print(f"set core_area {{{margin:.3f} {margin:.3f} {margin + width:.3f} {margin + height:.3f}}}")


if __name__ == "__main__":
    main()
