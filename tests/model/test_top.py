"""Descriptor rules of the top model."""

import os
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import lzvn  # noqa: E402
import pages  # noqa: E402
import top  # noqa: E402
from top import Descriptor  # noqa: E402

PAGE = 4096


class TopRules(unittest.TestCase):
    def setUp(self):
        self.memory = bytearray(top.WINDOW_BYTES)
        self.text = pages.text_page(1)
        self.stream = lzvn.encode(self.text)
        self.memory[0:PAGE] = self.text
        self.memory[PAGE:PAGE + len(self.stream)] = self.stream
        self.random = pages.incompressible_page(5)
        self.memory[2 * PAGE:3 * PAGE] = self.random
        # destinations start out filled, so a write of zeros shows
        self.memory[16 * PAGE:32 * PAGE] = b"\xa5" * (16 * PAGE)

    def run_one(self, descriptor, **options):
        completions, final, mask = top.run(self.memory, [descriptor], **options)
        return completions, final, mask

    def destination_words(self, address):
        return range(address // 32, (address + PAGE) // 32)

    def test_desc_error(self):
        cases = [(0, 1000, 0, 16), (0, 4095, 0, 16), (0, 4097, 0, 16), (0, 0, 0, 16),
                 (1, 0, 1, 16), (1, 4097, 1, 16), (0, PAGE, 16, 16), (0, PAGE, 0, 16 * PAGE + 16),
                 (1, len(self.stream), PAGE + 16, 16 * PAGE), (1, PAGE, 2 * PAGE, 16 * PAGE + 48)]
        for op, length, source, destination in cases:
            with self.subTest(op=op, length=length, source=source, destination=destination):
                if destination == 16:
                    destination = 16 * PAGE
                descriptor = Descriptor(7, op, length, source, destination)
                completions, final, mask = self.run_one(descriptor)
                self.assertEqual(completions[7], top.Completion(7, "DESC_ERROR", 0))
                self.assertEqual(final, bytes(self.memory))
                self.assertTrue(all(mask))

    def test_compress_ok(self):
        completions, final, mask = self.run_one(Descriptor(1, 0, PAGE, 0, 16 * PAGE))
        self.assertEqual(completions[1], top.Completion(1, "OK", len(self.stream)))
        self.assertEqual(final[16 * PAGE:16 * PAGE + len(self.stream)], self.stream)
        # bytes past the stream keep their old value, also inside the last beat
        self.assertEqual(final[16 * PAGE + len(self.stream):17 * PAGE],
                         b"\xa5" * (PAGE - len(self.stream)))
        self.assertTrue(all(mask))

    def test_compress_raw(self):
        completions, final, _ = self.run_one(Descriptor(1, 0, PAGE, 2 * PAGE, 16 * PAGE))
        self.assertEqual(completions[1], top.Completion(1, "RAW", PAGE))
        self.assertEqual(final[16 * PAGE:17 * PAGE], self.random)

    def test_expand_ok(self):
        completions, final, _ = self.run_one(Descriptor(1, 1, len(self.stream), PAGE, 16 * PAGE))
        self.assertEqual(completions[1], top.Completion(1, "OK", PAGE))
        self.assertEqual(final[16 * PAGE:17 * PAGE], self.text)

    def test_expand_decode_error(self):
        completions, final, mask = self.run_one(Descriptor(1, 1, len(self.stream) - 8, PAGE, 16 * PAGE))
        self.assertEqual(completions[1], top.Completion(1, "DECODE_ERROR", 0))
        self.assertFalse(any(mask[word] for word in self.destination_words(16 * PAGE)))
        self.assertEqual(sum(1 for flag in mask if not flag), PAGE // 32)

    def test_raw_expand(self):
        completions, final, _ = self.run_one(Descriptor(1, 1, PAGE, 2 * PAGE, 16 * PAGE))
        self.assertEqual(completions[1], top.Completion(1, "OK", PAGE))
        self.assertEqual(final[16 * PAGE:17 * PAGE], self.random)

    def test_bus_errors(self):
        for flags in (top.FLAG_READ_ERROR, top.FLAG_WRITE_ERROR):
            for op, length, source in ((0, PAGE, 0), (1, len(self.stream), PAGE), (1, PAGE, 2 * PAGE),
                                       (0, PAGE, 2 * PAGE)):
                with self.subTest(flags=flags, op=op, length=length):
                    completions, _, mask = self.run_one(Descriptor(3, op, length, source, 16 * PAGE, flags))
                    self.assertEqual(completions[3], top.Completion(3, "BUS_ERROR", 0))
                    self.assertFalse(any(mask[word] for word in self.destination_words(16 * PAGE)))

    def test_bus_error_on_invalid_descriptor(self):
        completions, _, mask = self.run_one(Descriptor(3, 0, 1000, 0, 16 * PAGE, top.FLAG_READ_ERROR))
        self.assertEqual(completions[3].status, "DESC_ERROR")
        self.assertTrue(all(mask))

    def test_core_reset(self):
        descriptors = [Descriptor(1, 0, PAGE, 0, 16 * PAGE, top.FLAG_BEFORE_RESET),
                       Descriptor(2, 1, len(self.stream), PAGE, 17 * PAGE)]
        completions, final, mask = top.run(self.memory, descriptors, reset_drops_marked=True)
        self.assertEqual(set(completions), {2})
        self.assertFalse(any(mask[word] for word in self.destination_words(16 * PAGE)))
        self.assertTrue(all(mask[word] for word in self.destination_words(17 * PAGE)))
        completions, _, mask = top.run(self.memory, descriptors)
        self.assertEqual(set(completions), {1, 2})
        self.assertTrue(all(mask))

    def test_dependent_descriptor(self):
        compress = Descriptor(1, 0, PAGE, 0, 16 * PAGE)
        expand = Descriptor(2, 1, len(self.stream), 16 * PAGE, 17 * PAGE)
        with self.assertRaises(ValueError):
            top.run(self.memory, [compress, expand])
        expand.flags = top.FLAG_WAIT
        completions, final, _ = top.run(self.memory, [compress, expand])
        self.assertEqual(completions[2], top.Completion(2, "OK", PAGE))
        self.assertEqual(final[17 * PAGE:18 * PAGE], self.text)

    def test_overlap_and_window(self):
        first = Descriptor(1, 0, PAGE, 0, 16 * PAGE)
        with self.assertRaises(ValueError):
            top.run(self.memory, [first, Descriptor(2, 0, PAGE, 0, 16 * PAGE + 2048)])
        with self.assertRaises(ValueError):
            top.run(self.memory, [first, Descriptor(2, 0, PAGE, 2 * PAGE, 0)])
        with self.assertRaises(ValueError):
            top.run(self.memory, [Descriptor(1, 0, PAGE, 0, top.WINDOW_BYTES - 2048)])
        with self.assertRaises(ValueError):
            top.run(self.memory, [first, Descriptor(1, 0, PAGE, 0, 20 * PAGE)])

    def test_packing(self):
        descriptor = Descriptor(0xAB, 1, 4097, 0x12_3456_7880, 0x9A_BCDE_F000, 0x000B)
        self.assertEqual(f"{descriptor.pack():032x}", "ab01100112345678809abcdef000000b")
        self.assertEqual(f"{top.Completion(0xAB, 'DECODE_ERROR', 0).pack():032x}", "ab02" + "0" * 28)
        self.assertEqual(f"{top.Completion(5, 'OK', 2386).pack():032x}", "05000952" + "0" * 24)


if __name__ == "__main__":
    unittest.main()
