"""Encoder and decoder of the reference model."""

import contextlib
import io
import os
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import gen_cases  # noqa: E402
import lzvn  # noqa: E402
import pages  # noqa: E402

EOS = bytes.fromhex("0600000000000000")


class RoundTrip(unittest.TestCase):
    def check(self, page):
        stream = lzvn.encode(page)
        self.assertEqual(lzvn.decode(stream, len(stream)), ("OK", page))

    def test_every_kind(self):
        for variant in range(3):
            for name, page in pages.workload_pages(variant):
                with self.subTest(kind=name, variant=variant):
                    self.check(page)

    def test_random_mixes(self):
        for seed in range(50):
            with self.subTest(seed=seed):
                self.check(pages.mixed_page(seed))

    def test_sized_pages(self):
        for target in (4095, 4096, 4097):
            page = pages.sized_page(target)
            self.assertIsNotNone(page)
            self.assertEqual(len(lzvn.encode(page)), target)
        self.assertEqual(lzvn.compress(pages.sized_page(4095))[0], "OK")
        self.assertEqual(lzvn.compress(pages.sized_page(4096)), ("RAW", pages.sized_page(4096)))


class Pages(unittest.TestCase):
    def test_deterministic(self):
        self.assertEqual(pages.workload_pages(0), pages.workload_pages(0))
        self.assertNotEqual(pages.text_page(1), pages.text_page(2))

    def test_values8_order(self):
        page = pages.values8_page(7)
        values = [page[i:i + 8] for i in range(0, 4096, 8)]
        self.assertEqual(len(set(values)), 8)
        following = {}
        pairs = {}
        for first, second in zip(values, values[1:]):
            self.assertNotEqual(following.get(first), second)
            following[first] = second
            pairs[(first, second)] = pairs.get((first, second), 0) + 1
        self.assertEqual(len(pairs), 56)
        self.assertGreaterEqual(min(pairs.values()), 2)

    def test_codes16(self):
        page = pages.codes16_page(6)
        self.assertEqual(len({page[i:i + 4] for i in range(0, 4096, 4)}), 16)


class KnownAnswers(unittest.TestCase):
    def test_hash(self):
        # 0x64636261 * 0x9E3779B1 = 0x630DDE11 mod 2^32: index 396; the bytes
        # XOR to 0x04, so the check is 4
        self.assertEqual(lzvn.hash_fields(0x64636261), (0, 99, 0, 4))
        # 0x62616463 * 0x9E3779B1 = 0xB90E3373: index 740, same bytes, check 4
        self.assertEqual(lzvn.hash_fields(0x62616463), (1, 57, 0, 4))
        # 0x12345678: bytes XOR to 0x08, check 8
        self.assertEqual(lzvn.hash_fields(0x12345678)[3], 8)
        self.assertEqual(lzvn.hash_fields(0), (0, 0, 0, 0))

    def test_zero_page(self):
        # pair 0 sees an empty table, pair 1 finds position 1 at distance 1 from
        # position 2, so 2 literals ride in an sml_d of 6 and 4,088 bytes follow
        # as 15 lrg_m of 271 and one lrg_m of 23
        expected = bytes([0x98, 0x01, 0x00, 0x00]) + bytes([0xF0, 0xFF]) * 15 + bytes([0xF0, 0x07]) + EOS
        self.assertEqual(lzvn.encode(bytes(4096)), expected)

    def test_abcd_page(self):
        # position 4 finds position 0 at distance 4: 4 literals as sml_l, sml_d
        # of 10, then 4,082 bytes as 15 lrg_m of 271 and one lrg_m of 17
        expected = (bytes([0xE4]) + b"abcd" + bytes([0x38, 0x04]) + bytes([0xF0, 0xFF]) * 15
                    + bytes([0xF0, 0x01]) + EOS)
        self.assertEqual(lzvn.encode(b"abcd" * 1024), expected)

    def test_abcd_pairs(self):
        pairs = lzvn.encode_trace(b"abcd" * 1024)["pairs"]
        self.assertEqual(pairs[0]["skip"], [False, False])
        # positions 2 and 3 sit in bank 1, words 57 and 91
        self.assertEqual(pairs[1]["skip"], [False, True])
        self.assertEqual(pairs[2]["entries"][0], 0x4000)
        self.assertEqual(pairs[2]["issued"], (4, 4))

    def test_continuation_rule(self):
        trace = lzvn.encode_trace(bytes(4096))
        self.assertIsNone(trace["pairs"][0]["chosen"])
        self.assertEqual(trace["pairs"][1]["issued"], (2, 1))
        # every later pair chooses distance 1 again, after a pair that chose it
        self.assertEqual(trace["summary"]["issued"], 1)
        self.assertEqual(trace["summary"]["chosen"], 2046)

    def test_last_positions(self):
        pairs = lzvn.encode_trace(bytes(4096))["pairs"]
        self.assertEqual(pairs[2046]["skip"], [False, True])
        self.assertEqual(pairs[2047]["skip"], [True, True])


class EcoRevision(unittest.TestCase):
    def test_base_is_the_default(self):
        for name, page in pages.workload_pages(0) + pages.eco_pages():
            with self.subTest(page=name):
                self.assertEqual(lzvn.encode(page), lzvn.encode(page, "base"))
                self.assertFalse(any(any(r["suppressed"]) for r in lzvn.encode_trace(page)["pairs"]))

    def test_pages_without_runs(self):
        # no window of these pages is a run, so the late change leaves them alone
        for page in (pages.text_page(5), pages.incompressible_page(6), pages.codes16_page(7)):
            self.assertFalse(any(lzvn.is_run(lzvn.window(page, p)) for p in range(lzvn.LAST_WINDOW + 1)))
            self.assertEqual(lzvn.encode(page, "eco"), lzvn.encode(page))

    def test_unknown_revision(self):
        with self.assertRaises(ValueError):
            lzvn.encode(bytes(4096), "late")

    def test_is_run(self):
        self.assertTrue(lzvn.is_run(0))
        self.assertTrue(lzvn.is_run(0x41414141))
        self.assertFalse(lzvn.is_run(0x41414140))
        self.assertFalse(lzvn.is_run(0x00000001))

    def test_zero_page(self):
        # pair 0 writes both positions, then both ports hold back every run window: the table keeps
        # position 1, pair k chooses distance 2k - 1 and every third pair issues
        trace = lzvn.encode_trace(bytes(4096), "eco")
        pairs = trace["pairs"]
        self.assertEqual(trace["stream"], lzvn.encode(bytes(4096)))
        self.assertEqual(pairs[0]["suppressed"], [False, False])
        self.assertEqual(pairs[1]["suppressed"], [True, True])
        self.assertEqual(pairs[100]["entries"][0], 0x0001)
        self.assertEqual(pairs[100]["chosen"], (200, 199))
        self.assertEqual(trace["summary"]["suppressed"], 4091)
        self.assertEqual(trace["summary"]["chosen"], 2046)
        self.assertEqual(trace["summary"]["issued"], 682)
        self.assertEqual(trace["summary"]["accepted"], 1)

    def test_one_zero_page(self):
        # the plan's example: position 2 is written and position 3, on the same entry, is held
        # back, so the table keeps position 2 and the output stays 44 bytes
        page = pages.one_zero_page()
        trace = lzvn.encode_trace(page, "eco")
        pairs = trace["pairs"]
        self.assertEqual(pairs[1]["fields"][0][:3], pairs[1]["fields"][1][:3])
        self.assertEqual(pairs[1]["suppressed"], [False, True])
        self.assertEqual(pairs[2]["entries"][0], 0x0002)
        self.assertEqual(pairs[2]["candidates"], [2, 3])
        self.assertEqual(trace["summary"]["issued"], 682)
        self.assertEqual(trace["stream"], lzvn.encode(page))
        self.assertEqual(len(trace["stream"]), 44)

    def test_skipped_position_keeps_flag(self):
        # position 101 is skipped, so port 1 keeps the clear flag of position 99 and writes position 103
        page = pages.one_zero_page((100,))
        pairs = lzvn.encode_trace(page, "eco")["pairs"]
        self.assertEqual(pairs[50]["skip"], [False, True])
        self.assertEqual(pairs[51]["suppressed"], [False, False])
        self.assertEqual(pairs[52]["entries"][0], 0x0067)

    def test_breaks_in_zeros(self):
        # the base drops every distance-1 candidate after the break and goes raw
        page = pages.one_zero_page((100,))
        self.assertEqual(lzvn.compress(page)[0], "RAW")
        self.assertEqual(len(lzvn.encode(page)), 4134)
        stream = lzvn.encode(page, "eco")
        self.assertEqual(len(stream), 57)
        self.assertEqual(lzvn.decode(stream, len(stream)), ("OK", page))

    def test_zero_tail_then_zero_page(self):
        # both ports end the zero-tail page with their flags set, and the next page starts clear
        tail = lzvn.encode_trace(pages.zero_tail_page(7), "eco")["pairs"]
        self.assertEqual(tail[2045]["suppressed"], [True, True])
        zero = lzvn.encode_trace(bytes(4096), "eco")["pairs"]
        self.assertEqual(zero[0]["suppressed"], [False, False])

    def test_runs_text(self):
        for seed in (1, 2, 3, 4):
            with self.subTest(seed=seed):
                page = pages.runs_text_page(seed)
                trace = lzvn.encode_trace(page, "eco")
                self.assertGreater(trace["summary"]["suppressed"], 1000)
                self.assertNotEqual(trace["stream"], lzvn.encode(page))
                self.assertEqual(lzvn.decode(trace["stream"], len(trace["stream"])), ("OK", page))

    def test_round_trip(self):
        for seed in range(20):
            page = pages.mixed_page(seed)
            stream = lzvn.encode(page, "eco")
            self.assertEqual(lzvn.decode(stream, len(stream)), ("OK", page))

    def test_command_line(self):
        directory = os.environ.get("TMPDIR", "/tmp")
        page_path = os.path.join(directory, f"lzvn_eco_{os.getpid()}.bin")
        out_path = page_path + ".lzvn"
        try:
            with open(page_path, "wb") as handle:
                handle.write(pages.runs_text_page(1))
            for revision in lzvn.REVISIONS:
                with contextlib.redirect_stdout(io.StringIO()):
                    self.assertEqual(lzvn.main(["encode", page_path, "-o", out_path, "--revision", revision]), 0)
                with open(out_path, "rb") as handle:
                    self.assertEqual(handle.read(), lzvn.encode(pages.runs_text_page(1), revision))
        finally:
            for path in (page_path, out_path):
                if os.path.exists(path):
                    os.remove(path)


class Emission(unittest.TestCase):
    def emit(self, steps, previous=None):
        emitter = lzvn.Emitter()
        emitter.previous_distance = previous
        for step in steps:
            if isinstance(step, bytes):
                for value in step:
                    emitter.literal(value)
            else:
                emitter.match(*step)
        return bytes(emitter.stream)

    def test_literal_chunks(self):
        literals = bytes(range(100, 170))
        stream = self.emit([literals, (3, 4)])
        self.assertEqual(stream, bytes([0xE0, 0x30]) + literals[:64] + bytes([0xE6]) + literals[64:]
                         + bytes([0x08, 0x03]))

    def test_lrg_l(self):
        literals = bytes(range(20))
        self.assertEqual(self.emit([literals, (5, 4)]), bytes([0xE0, 4]) + literals + bytes([0x08, 0x05]))

    def test_pre_d(self):
        # 2 literals, repeat distance, 6 bytes: pre_d 0x9E
        self.assertEqual(self.emit([b"xy", (7, 6)], previous=7), bytes([0x9E]) + b"xy")

    def test_pre_d_split(self):
        # 3 literals, repeat distance, 9 bytes: pre_d of 4 and sml_m of 5
        self.assertEqual(self.emit([b"xyz", (7, 9)], previous=7), bytes([0xCE]) + b"xyz" + bytes([0xF5]))

    def test_pre_d_too_short_to_split(self):
        # 3 literals, 5 bytes: pre_d could carry only 1 and sml_d only 4, so med_d
        self.assertEqual(self.emit([b"xyz", (7, 5)], previous=7), bytes([0xB8, 0x1E, 0x00]) + b"xyz")

    def test_repeat_without_literals(self):
        self.assertEqual(self.emit([(7, 20)], previous=7), bytes([0xF0, 0x04]))

    def test_med_d(self):
        # distance 2,000, 5 bytes, 1 literal: w = 2000 << 2 | 2
        self.assertEqual(self.emit([b"q", (2000, 5)]), bytes([0xA8, 0x42, 0x1F]) + b"q")

    def test_med_d_long(self):
        # 40 bytes at distance 2,000: med_d of 34 and sml_m of 6
        self.assertEqual(self.emit([(2000, 40)]), bytes([0xA7, 0x43, 0x1F, 0xF6]))

    def test_sml_d_long(self):
        # 40 bytes at distance 600: sml_d of 10 and lrg_m of 30
        self.assertEqual(self.emit([(600, 40)]), bytes([0x3A, 0x58, 0xF0, 0x0E]))

    def test_continuation_pieces(self):
        # 10 + 275: 271 leaves 4; 10 + 274: 271 would leave 3, so 270 and 4
        self.assertEqual(self.emit([(600, 285)]), bytes([0x3A, 0x58, 0xF0, 0xFF, 0xF4]))
        self.assertEqual(self.emit([(600, 284)]), bytes([0x3A, 0x58, 0xF0, 0xFE, 0xF4]))

    def test_end_literals(self):
        emitter = lzvn.Emitter()
        for value in b"ab":
            emitter.literal(value)
        emitter.finish()
        self.assertEqual(bytes(emitter.stream), bytes([0xE2]) + b"ab" + EOS)


class Decoder(unittest.TestCase):
    def test_error_streams(self):
        for name, stream, length in gen_cases.decode_error_streams():
            with self.subTest(case=name):
                length = len(stream) if length is None else length
                self.assertEqual(lzvn.decode(stream, length), ("DECODE_ERROR", b""))

    def test_small_errors(self):
        start = bytes([0xE4]) + b"abcd"
        cases = {
            "empty": b"",
            "undefined d0": start + bytes([0xD0]),
            "undefined 70": start + bytes([0x70, 0x00]),
            "undefined 1e": start + bytes([0x1E]),
            "undefined 3e": start + bytes([0x3E]),
            "sml_d distance 0": start + bytes([0x08, 0x00]),
            "distance past start": start + bytes([0x08, 0x05]),
            "pre_d no distance": start + bytes([0x46, 0x55]),
            "med_d cut": start + bytes([0xA0, 0x11]),
            "lrg_l cut": start + bytes([0xE0]),
            "literal cut": start + bytes([0xE3, 0x01]),
            "eos early": start + EOS,
        }
        for name, stream in cases.items():
            with self.subTest(case=name):
                self.assertEqual(lzvn.decode(stream, len(stream))[0], "DECODE_ERROR")

    def test_distance_equal_to_output(self):
        stream = bytes([0xE4]) + b"abcd" + bytes([0x38, 0x04]) + bytes([0xF0, 0xFF]) * 15 + bytes([0xF0, 0x01])
        self.assertEqual(lzvn.decode(stream + EOS, len(stream) + 8), ("OK", b"abcd" * 1024))

    def test_eos_padding_not_needed(self):
        stream = lzvn.encode(b"abcd" * 1024)
        self.assertEqual(lzvn.decode(stream, len(stream) - 7)[0], "OK")
        self.assertEqual(lzvn.decode(stream, len(stream) - 8)[0], "DECODE_ERROR")

    def test_nop_and_trailing_bytes(self):
        stream = lzvn.encode(bytes(4096))
        stream = bytes([0x0E, 0x16]) + stream[:-8] + bytes([0x16]) + stream[-8:] + b"\xd0\xd0"
        self.assertEqual(lzvn.decode(stream, len(stream)), ("OK", bytes(4096)))

    def test_hand_built_streams(self):
        streams = [pages.three_byte_stream()] + [pages.every_opcode_stream(seed) for seed in range(21, 31)]
        for stream in streams:
            self.assertEqual(lzvn.decode(stream, len(stream))[0], "OK")

    def test_every_opcode_kind(self):
        stream = pages.every_opcode_stream(21)
        kinds = set()
        position = 0
        while stream[position] != 0x06:
            opc = stream[position]
            kind, size, literals = opcode_shape(opc, stream[position + 1] if opc in (0xE0,) else 0)
            kinds.add(kind)
            position += size + literals
        self.assertEqual(kinds, {"sml_l", "lrg_l", "sml_m", "lrg_m", "sml_d", "med_d", "lrg_d",
                                 "pre_d", "nop"})

    def test_three_byte_stream(self):
        stream = pages.three_byte_stream()
        self.assertEqual(stream[0], 0xE4)
        opcodes = stream[5:-8]
        self.assertEqual(len(opcodes), 2 * 1364)
        self.assertTrue(all(opcodes[i] & 0xF8 == 0 and opcodes[i] & 7 <= 5 for i in range(0, len(opcodes), 2)))


def opcode_shape(opc, next_byte):
    """(kind, opcode bytes, literal bytes) from the opcode table, written out separately."""
    if opc == 0xF0:
        return "lrg_m", 2, 0
    if opc > 0xF0:
        return "sml_m", 1, 0
    if opc == 0xE0:
        return "lrg_l", 2, next_byte + 16
    if opc > 0xE0:
        return "sml_l", 1, opc & 15
    if 0xA0 <= opc <= 0xBF:
        return "med_d", 3, (opc >> 3) & 3
    if opc & 7 == 7:
        return "lrg_d", 3, opc >> 6
    if opc in (0x0E, 0x16):
        return "nop", 1, 0
    if opc & 7 == 6:
        return "pre_d", 1, opc >> 6
    return "sml_d", 2, opc >> 6


class Files(unittest.TestCase):
    def test_write_words64(self):
        path = os.path.join(os.environ.get("TMPDIR", "/tmp"), f"lzvn_words_{os.getpid()}.hex")
        try:
            lzvn.write_words64(path, bytes(range(10)))
            with open(path) as handle:
                self.assertEqual(handle.read().split(), ["0706050403020100", "0000000000000908"])
            self.assertEqual(lzvn.read_words64(path), bytes(range(10)) + bytes(6))
        finally:
            os.remove(path)


if __name__ == "__main__":
    unittest.main()
