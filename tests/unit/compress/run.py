#!/usr/bin/env python3
"""Compress engine unit test: model pages in, engine words compared bit for bit."""

import argparse
import pathlib
import random
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import lzvn  # noqa: E402
import pages  # noqa: E402

BUILD = ROOT / "build" / "unit" / "compress"
CYCLE_LIMIT = 2200
VERBOSE = False

# src and dst busy percentages of the stalled runs: moderate, then heavy enough
# that the literal store fills and dst holds the stream
STALL_MODES = ((45, 60, 7), (20, 8, 11))

SOURCES = [
    "rtl/models/fakeregfile_128x64.sv",
    "rtl/common/lzc_icg.sv",
    "rtl/common/lzc_rf128x64.sv",
    "rtl/lane/lzc_carry_save.sv",
    "rtl/lane/lzc_compress_engine.sv",
    "rtl/lane/lzc_cost_selector.sv",
    "rtl/lane/lzc_hash_multiplier.sv",
    "rtl/lane/lzc_hash_unit.sv",
    "rtl/lane/lzc_match_extender.sv",
    "rtl/lane/lzc_packer.sv",
    "rtl/lane/lzc_page_buffer.sv",
    "tests/unit/compress/tb_compress_engine.sv",
]


def build(threads, icarus):
    BUILD.mkdir(parents=True, exist_ok=True)
    if icarus:
        binary = BUILD / "tb_compress_engine.vvp"
        command = ["iverilog", "-g2012", "-s", "tb_compress_engine", "-o", str(binary)]
        command += [str(ROOT / source) for source in SOURCES]
        subprocess.run(command, check=True, stderr=subprocess.DEVNULL)
        return ["vvp", "-n", str(binary)]
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "tb_compress_engine", "-j", str(threads),
               "-Mdir", str(BUILD / "obj"), "-o", "tb_compress_engine"]
    command += [str(ROOT / source) for source in SOURCES]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return [str(BUILD / "obj" / "tb_compress_engine")]


def repeated(block):
    return (block * (lzvn.PAGE_SIZE // len(block) + 1))[:lzvn.PAGE_SIZE]


def adversarial_pages():
    """Pages that issue a candidate at nearly every pair or start long matches often."""
    cases = [("zero", bytes(lzvn.PAGE_SIZE)), ("random", random.Random(9).randbytes(lzvn.PAGE_SIZE))]
    for seed in range(3):
        rng = random.Random(100 + seed)
        cases.append((f"two_values_{seed}", bytes(rng.randrange(2) for _ in range(lzvn.PAGE_SIZE))))
        for period in (494, 947):
            rng = random.Random(period + seed)
            cases.append((f"two_values_{period}_{seed}", repeated(bytes(rng.randrange(2) for _ in range(period)))))
    for period in range(1, 17):
        rng = random.Random(400 + period)
        cases.append((f"period_{period}", repeated(rng.randbytes(period))))
        cases.append((f"two_values_period_{period}", repeated(bytes(rng.randrange(2) for _ in range(period)))))
    for letters in (3, 4, 8):
        rng = random.Random(600 + letters)
        cases.append((f"alphabet_{letters}", bytes(rng.randrange(letters) for _ in range(lzvn.PAGE_SIZE))))
    for count, width in ((2, 4), (4, 4), (8, 8), (16, 4), (4, 8), (8, 12), (8, 16), (3, 6)):
        rng = random.Random(700 + count * width)
        values = [rng.randbytes(width) for _ in range(count)]
        page = b"".join(rng.choice(values) for _ in range(lzvn.PAGE_SIZE // width + 1))
        cases.append((f"values_{count}x{width}", page[:lzvn.PAGE_SIZE]))
    return cases


def page_set(quick, mixed, adversarial):
    if adversarial:
        return adversarial_pages()
    cases = []
    for variant in (0,) if quick else (0, 1, 2):
        for name, page in pages.workload_pages(variant):
            cases.append((f"{name}_{variant}", page))
    for seed in range(2 if quick else mixed):
        cases.append((f"mixed_{seed}", pages.mixed_page(1000 + seed)))
    if not quick:
        for target in (4088, 4095, 4096, 4103):
            page = pages.sized_page(target)
            if page is not None:
                cases.append((f"sized_{target}", page))
    return cases


def run_case(binary, name, page, src_percent, dst_percent, seed):
    stream = lzvn.encode(page)
    if len(stream) >= lzvn.PAGE_SIZE:
        status, length, words = 1, lzvn.PAGE_SIZE, stream[:lzvn.PAGE_SIZE]
    else:
        status, length, words = 0, len(stream), stream
    page_path = BUILD / f"{name}.page.mem"
    expect_path = BUILD / f"{name}.expect.mem"
    lzvn.write_words64(page_path, page)
    lzvn.write_words64(expect_path, words)
    command = binary + [f"+page={page_path}", f"+expect={expect_path}",
               f"+words={(len(words) + 7) // 8}", f"+status={status}", f"+length={length}",
               f"+src_percent={src_percent}", f"+dst_percent={dst_percent}", f"+verilator+seed+{seed}"]
    result = subprocess.run(command, capture_output=True, text=True)
    found = re.search(r"^PASS cycles (\d+)", result.stdout, re.MULTILINE)
    if found is None:
        print(f"{name:24s} FAIL")
        print("\n".join(result.stdout.splitlines()[:12]))
        return False, None, None
    stalls = re.search(r"^STALLS (.*)$", result.stdout, re.MULTILINE)
    if stalls and VERBOSE:
        print(f"{name:24s} {stalls.group(1)}")
    most = re.search(r"queue_most (\d+)", result.stdout)
    return True, int(found.group(1)), int(most.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--quick", action="store_true", help="one variant of each page kind")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--only", help="run the cases whose name contains this")
    parser.add_argument("--verbose", action="store_true", help="print stall counts")
    parser.add_argument("--mixed", type=int, default=12, help="number of mixed pages")
    parser.add_argument("--adversarial", action="store_true",
                        help="pages that stress the candidate queue instead of the workload set")
    parser.add_argument("--icarus", action="store_true",
                        help="four-state simulation with Icarus instead of Verilator")
    args = parser.parse_args()
    global VERBOSE
    VERBOSE = args.verbose

    binary = build(args.threads, args.icarus)
    failures = 0
    longest = (0, "")
    most = (0, "")
    print(f"{'case':24s} {'result':6s} {'cycles':>6s} {'queue':>5s} {'stalled':>7s}")
    for name, page in page_set(args.quick, args.mixed, args.adversarial):
        if args.only and args.only not in name:
            continue
        passed, cycles, queue = run_case(binary, name, page, 100, 100, 1)
        if not passed:
            failures += 1
            continue
        slow = cycles >= CYCLE_LIMIT
        failures += slow
        longest = max(longest, (cycles, name))
        most = max(most, (queue, name))
        passed_stalled = True
        for src_percent, dst_percent, seed in STALL_MODES:
            passed, _, _ = run_case(binary, f"{name}_stall{seed}", page, src_percent, dst_percent, seed)
            passed_stalled &= passed
        failures += not passed_stalled
        verdict = "SLOW" if slow else "PASS"
        stalled = "PASS" if passed_stalled else "FAIL"
        print(f"{name:24s} {verdict:6s} {cycles:6d} {queue:5d} {stalled:>7s}")

    print(f"longest page {longest[0]} cycles ({longest[1]}), candidate queue at most {most[0]} ({most[1]})")
    print("all passed" if failures == 0 else f"{failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
