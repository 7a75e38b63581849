"""The sweep pages hold the record forms they were laid out for."""

import os
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import record_sweep  # noqa: E402
from lzvn import ISSUE_SPACING, encode_trace  # noqa: E402


class Sweep(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.sweep = record_sweep.sweep_pages()

    def test_records_as_laid_out(self):
        for name, page, records in self.sweep:
            with self.subTest(page=name):
                self.assertEqual(record_sweep.accepted_matches(page), record_sweep.planned_matches(records))
                self.assertGreaterEqual(len(records), 150)

    def test_literal_runs(self):
        for name, page, records in self.sweep:
            literals = records[0][1]
            # A record shorter than the issue spacing cannot follow another at once, because
            # the next candidate is not issued, so at most every other record keeps its form.
            shortest = literals + min(record[2] for record in records)
            expected = len(records) - 8
            if shortest < 2 * ISSUE_SPACING:
                expected = expected // 2
            with self.subTest(page=name):
                opcodes = encode_trace(page)["opcodes"]
                if literals >= 4:
                    runs = [op["literals"] for op in opcodes if op["kind"] in ("sml_l", "lrg_l")]
                    self.assertGreaterEqual(runs.count(literals), expected)
                else:
                    carried = [op["literals"] for op in opcodes if op["kind"] in ("sml_d", "med_d", "pre_d")]
                    self.assertGreaterEqual(carried.count(literals), expected)

    def test_forms(self):
        forms = {(r[1], r[2], r[4]) for _, _, records in self.sweep for r in records}
        kinds = {kind for _, _, kind in forms}
        self.assertEqual(kinds, set(record_sweep.CLASSES))
        lengths = {length for _, length, _ in forms}
        self.assertEqual(lengths, set(record_sweep.MATCH_LENGTHS))
        literal_counts = {literals for literals, _, _ in forms}
        self.assertEqual(literal_counts, set(record_sweep.LITERAL_COUNTS))
        self.assertGreaterEqual(len(forms), 580)

    def test_detects_a_wrong_record(self):
        name, page, records = self.sweep[6]
        start, literals, length, distance, kind = records[40]
        wrong = bytearray(page)
        wrong[start + literals + length - 1] ^= 0xFF
        self.assertNotEqual(record_sweep.accepted_matches(bytes(wrong)), record_sweep.planned_matches(records))


if __name__ == "__main__":
    unittest.main()
