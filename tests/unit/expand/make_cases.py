#!/usr/bin/env python3
"""Write the expand unit bench cases: streams, expected pages and a case list."""

import os
import random
import sys

REPO = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(REPO, "model"))

import lzvn   # noqa: E402
import pages  # noqa: E402

PAGE_SIZE = 4096


def sml_d(literals, match, distance):
    return bytes([len(literals) << 6 | (match - 3) << 3 | distance >> 8, distance & 0xFF]) + literals


def error_streams():
    """Hand-made invalid streams, one per error rule, and a few valid edge cases."""
    rng = random.Random(30)
    head = bytes([0xE0, 0x30]) + rng.randbytes(64)
    cases = {}
    for code in (0xD0, 0xD7, 0xDF, 0x70, 0x7F, 0x1E, 0x26, 0x3E):
        cases[f"undefined_{code:02x}"] = head + bytes([code]) + bytes(7)
    cases["distance_zero_sml_d"] = head + sml_d(b"", 4, 0) + bytes(8)
    cases["distance_zero_med_d"] = head + bytes([0xA0, 0x00, 0x00]) + bytes(8)
    cases["distance_zero_lrg_d"] = head + bytes([0x07, 0x00, 0x00]) + bytes(8)
    cases["no_previous_sml_m"] = head + bytes([0xF4]) + bytes(8)
    cases["no_previous_lrg_m"] = head + bytes([0xF0, 0x05]) + bytes(8)
    cases["no_previous_pre_d"] = head + bytes([0x46, 0x41]) + bytes(8)
    cases["distance_past_start"] = head + sml_d(b"", 4, 65) + bytes(8)
    cases["distance_past_start_lrg_d"] = head + bytes([0x07, 0x00, 0x10]) + bytes(8)
    run = head + bytes([0x01, 0x40])
    while len(run) < 200:
        run += bytes([0xF0, 0xFF])
    cases["output_past_4096"] = run + bytes([0x06]) + bytes(7)
    cases["input_ends_mid_opcode"] = head + bytes([0xA1, 0x04])
    cases["input_ends_mid_literal"] = head + bytes([0xE5, 1, 2, 3])
    cases["input_ends_mid_run"] = head + bytes([0xE0, 0x30]) + bytes(20)
    cases["input_ends_without_eos"] = head + sml_d(b"", 4, 64)
    cases["eos_early"] = head + bytes([0x06]) + bytes(7)
    full = lzvn.encode(pages.zero_page())
    cases["eos_missing_after_full_page"] = full[:-8]
    cases["match_after_full_page"] = full[:-8] + bytes([0xF4, 0x06]) + bytes(7)
    cases["eos_only"] = bytes([0x06])
    return cases


def reservation_streams():
    """Groups with a literal opcode of 9 to 12 literals ahead of an lrg_l.

    Such a literal opcode decodes into two pieces wherever it stands in its group, so the
    group must reserve a queue slot for each. Each page starts with one literal and a
    10-byte copy at distance 1, then sml_m opcodes that set the group's place, then the
    literal opcode, an lrg_l and a copy, and ends with copies to 4,096 bytes.
    """
    def fill(stream, produced):
        left = PAGE_SIZE - produced
        while left > 0:
            if left >= 16 + 255:
                stream += bytes([0xF0, 0xFF])
                left -= 16 + 255
            elif left >= 16:
                stream += bytes([0xF0, left - 16])
                left = 0
            else:
                stream += bytes([0xF0 | left])
                left = 0
        return stream + bytes([0x06]) + bytes(7)

    def shape(ahead, count, run):
        literals = bytes(0x30 + i for i in range(count))
        tail = bytes(0x80 + (i % 0x60) for i in range(run))
        body = bytes([0xF1]) * ahead + bytes([0xE0 | count]) + literals
        body += bytes([0xE0, run - 16]) + tail + bytes([0x00, 0x01])
        return body, ahead + count + run + 3

    cases = {}
    # A valid 170-byte page that expanded with a wrong byte at DECODE_OPS 6, then every
    # count of sml_m ahead
    stream = bytes([0xE1, 0x41, 0x38, 0x01]) + bytes([0xF0, 0xFF]) * 11 + bytes([0xF8])
    body, produced = shape(13, 9, 100)
    cases["reserve_report"] = fill(stream + body, 11 + 11 * 271 + 8 + produced)
    for count in (9, 10, 11, 12):
        for ahead in range(0, 17):
            body, produced = shape(ahead, count, 16 + 7 * (ahead % 3))
            stream = bytes([0xE1, 0x41, 0x38, 0x01]) + body
            cases[f"reserve_l{count}_m{ahead}"] = fill(stream, 11 + produced)
        # every place in one page, one shape after the other
        stream = bytes([0xE1, 0x41, 0x38, 0x01])
        produced = 11
        for ahead in range(0, 17):
            body, size = shape(ahead, count, 16 + (ahead % 5))
            stream += body
            produced += size
        cases[f"reserve_l{count}_all"] = fill(stream, produced)
    return cases


def stream_of_length(target):
    """The stream of a page of random bytes and then zeros whose stream is exactly target bytes."""
    for seed in range(16):
        for count in range(1, target):
            stream = lzvn.encode(random.Random(seed).randbytes(count) + bytes(PAGE_SIZE - count))
            if len(stream) == target:
                return stream
    raise SystemExit(f"no page of random bytes and zeros gives a stream of {target} bytes")


def main():
    out_dir = sys.argv[1]
    os.makedirs(out_dir, exist_ok=True)
    rng = random.Random(40)
    streams = []

    for variant in range(3):
        for name, page in pages.workload_pages(variant):
            stream = lzvn.encode(page)
            if len(stream) < PAGE_SIZE:
                streams.append((f"{name}_{variant}", stream, "workload"))
    streams.append(("three_byte", pages.three_byte_stream(), "three_byte"))
    streams.append(("every_opcode", pages.every_opcode_stream(), "other"))
    for seed in range(12):
        stream = lzvn.encode(pages.mixed_page(1000 + seed))
        if len(stream) < PAGE_SIZE:
            streams.append((f"mixed_{seed}", stream, "other"))

    # Valid streams with junk after eos and odd lengths
    zero = lzvn.encode(pages.zero_page())
    streams.append(("junk_after_eos", zero + bytes([0xD0, 0x70, 0x00, 0xFF, 0x12]), "other"))
    streams.append(("eos_last_byte", zero[:-7], "other"))
    # Valid streams of 63, 64 and 128 bytes: the decoder holds the input end of its opcode
    # checks to 127 bytes, and these lengths sit at the bit boundaries of that count
    for target in (63, 64, 128):
        streams.append((f"length_{target}", stream_of_length(target), "other"))
    for name, stream in reservation_streams().items():
        streams.append((name, stream, "reserve"))
    for name, stream in error_streams().items():
        streams.append((name, stream, "error"))

    with open(os.path.join(out_dir, "cases.txt"), "w") as listing:
        for name, stream, group in streams:
            status, expanded = lzvn.decode(stream, len(stream))
            if group == "error" and status == "OK":
                raise SystemExit(f"{name}: meant to fail but decodes")
            if group != "error" and status != "OK":
                raise SystemExit(f"{name}: meant to pass but fails")

            # Bytes past the length are don't-care, so fill them with junk
            padded = bytes(stream) + rng.randbytes((-len(stream)) % 8)
            lzvn.write_words64(os.path.join(out_dir, f"{name}.src"), padded)
            lzvn.write_words64(os.path.join(out_dir, f"{name}.exp"), expanded if status == "OK" else bytes(PAGE_SIZE))
            code = 0 if status == "OK" else 2
            listing.write(f"{name} {len(stream)} {code} {group}\n")


if __name__ == "__main__":
    main()
