#!/usr/bin/env python3
"""Average compressed size of each workload page kind without and with the issue rule."""

import argparse
import statistics
import sys

import lzvn
import pages


def sizes(spacing, variants):
    lzvn.ISSUE_SPACING = spacing
    result = {}
    for variant in range(variants):
        for name, page in pages.workload_pages(variant):
            result.setdefault(name, []).append(min(len(lzvn.encode(page)), lzvn.PAGE_SIZE))
    return result


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--variants", type=int, default=10, help="pages of each kind")
    args = parser.parse_args(argv)

    rule = lzvn.ISSUE_SPACING
    before = sizes(1, args.variants)
    after = sizes(rule, args.variants)
    lzvn.ISSUE_SPACING = rule

    print(f"{args.variants} pages of each kind, stored size (raw pages count 4096)")
    print(f"{'kind':16s} {'no rule':>8s} {'rule':>8s} {'change':>8s}")
    for name in before:
        old = statistics.mean(before[name])
        new = statistics.mean(after[name])
        print(f"{name:16s} {old:8.0f} {new:8.0f} {100 * (new - old) / old:+7.1f}%")
    old = sum(statistics.mean(v) for v in before.values())
    new = sum(statistics.mean(v) for v in after.values())
    print(f"{'all kinds':16s} {old:8.0f} {new:8.0f} {100 * (new - old) / old:+7.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
