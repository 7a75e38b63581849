"""Page bounds from streams, and the pages that carry them into the bench."""

import os
import random
import sys
import unittest

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
sys.path.insert(0, os.path.join(ROOT, "model"))

import bounds  # noqa: E402
import crafted_pages  # noqa: E402
import gen_cases  # noqa: E402
import pages  # noqa: E402
from lzvn import PAGE_SIZE, decode, encode  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")


def info_lines(name):
    with open(os.path.join(CASES, name + ".info")) as handle:
        return handle.read().splitlines()[1:]


class Bounds(unittest.TestCase):
    def test_records(self):
        builder = pages.StreamBuilder()
        builder.literals(bytes(range(1, 65)))
        builder.literals(bytes(range(6)))
        builder.sml_d(b"", 8, 20)
        builder.sml_m(4)
        builder.sml_d(b"ab", 6, 30)
        builder.eos()
        stream = bytes(builder.stream)
        # lrg_l of 64, then E6 with its six literals and both matches, then sml_d with two literals and eos
        self.assertEqual(list(bounds.records(stream)), [(66, 64), (10, 18), (12, 8)])
        self.assertEqual(bounds.expand_pace(stream), -(-(66 + 18 + 12) // 8))
        self.assertEqual(bounds.expand_bound(stream), bounds.expand_pace(stream) + bounds.EXPAND_LATENCY)

    def test_random_then_zero_page(self):
        page = random.Random(3800).randbytes(3800) + bytes(296)
        stream = encode(page)
        literal_input = sum(taken for taken, given in bounds.records(stream) if taken > given)
        self.assertGreater(literal_input, 3800)
        self.assertGreater(bounds.expand_pace(stream), 512)

    def test_bad_streams(self):
        stream = encode(pages.text_page(1))
        with self.assertRaises(ValueError):
            bounds.expand_bound(stream[:-8])
        with self.assertRaises(ValueError):
            bounds.expand_bound(bytes([0xE5, 1, 2]))
        with self.assertRaises(ValueError):
            bounds.expand_bound(bytes([0xD7]) + stream)

    def test_compress(self):
        self.assertEqual(bounds.compress_bound(), PAGE_SIZE // 2 + bounds.COMPRESS_LATENCY)

    def test_encoder_stream(self):
        stream = encode(pages.text_page(2))
        self.assertTrue(gen_cases.encoder_stream(stream))
        self.assertFalse(gen_cases.encoder_stream(pages.three_byte_stream()))
        self.assertFalse(gen_cases.encoder_stream(stream[:-8] + bytes([0xE1, 0x41]) + stream[-8:]))

    def test_every_workload_page_bounded(self):
        lines = info_lines("workload")
        bounded = {int(line.split()[1]) for line in lines if line.startswith("page_bound ")}
        with open(os.path.join(CASES, "workload.desc")) as handle:
            tags = {int(line[:2], 16) for line in handle.read().splitlines()[1:]}
        self.assertEqual(bounded, tags)
        self.assertIn(f"expand_cycle_limit {bounds.EXPAND_LIMIT}", lines)
        self.assertIn(f"compress_cycle_limit {bounds.COMPRESS_LIMIT}", lines)

    def test_crafted_pages(self):
        lines = info_lines("crafted")
        bounded = {int(line.split()[1]) for line in lines if line.startswith("page_bound ")}
        self.assertEqual(bounded, {item[0] for item in crafted_pages.ITEMS})
        # the page of two byte values repeated every 494 bytes
        page = crafted_pages.make_page(crafted_pages.TWO_VALUE_PERIOD, 24)
        self.assertEqual(page[:494], page[494:988])
        self.assertNotEqual(page[:493], page[1:494])
        self.assertEqual(set(page), {0, 1})
        self.assertEqual(decode(encode(page), len(encode(page)))[1], page)


if __name__ == "__main__":
    unittest.main()
