#!/usr/bin/env python3
"""Write the lane smoke-test job list from the reference model."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

from lzvn import PAGE_SIZE, decode, encode  # noqa: E402
import pages  # noqa: E402

STATUS = {"OK": 0, "RAW": 1, "DECODE_ERROR": 2}


def words(data):
    data = bytes(data)
    data += bytes(-len(data) % 8)
    return [int.from_bytes(data[i:i + 8], "little") for i in range(0, len(data), 8)]


def job(lines, mode, length, tag, source, expected, status, rsp_length, check_data):
    source_words = words(source)
    expected_words = words(expected)
    lines.append(f"{mode} {length} {tag} {len(source_words)} {len(expected_words)} "
                 f"{status} {rsp_length} {int(check_data)}")
    lines += [f"{w:016x}" for w in source_words]
    lines += [f"{w:016x}" for w in expected_words]


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--kinds", default="text,zero,pointers,literal_heavy,codes16,values8,incompressible")
    args = parser.parse_args(argv)

    kinds = dict(pages.workload_pages())
    lines = []
    tag = 1
    for kind in args.kinds.split(","):
        page = kinds[kind]
        stream = encode(page)
        if len(stream) >= PAGE_SIZE:
            # The lane stops at 512 words and the top stores the raw page
            job(lines, 0, PAGE_SIZE, tag, page, stream[:PAGE_SIZE], STATUS["RAW"], PAGE_SIZE, False)
            tag += 1
            continue
        job(lines, 0, PAGE_SIZE, tag, page, stream, STATUS["OK"], len(stream), True)
        tag += 1
        status, expanded = decode(stream, len(stream))
        assert status == "OK" and expanded == page
        job(lines, 1, len(stream), tag, stream, page, STATUS["OK"], PAGE_SIZE, True)
        tag += 1

    # A stream cut before its end-of-stream opcode ends before its end-of-stream opcode
    stream = encode(kinds["text"])
    cut = len(stream) - 8
    status, _ = decode(stream, cut)
    assert status == "DECODE_ERROR"
    job(lines, 1, cut, tag, stream[:cut], bytes(PAGE_SIZE), STATUS["DECODE_ERROR"], 0, False)

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
