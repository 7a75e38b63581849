"""The committed bench cases match the model and their formats."""

import filecmp
import os
import re
import sys
import tempfile
import unittest

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_cases  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")
RUNS = ("workload", "lengths", "short_matches", "decode_errors", "bus_errors", "queue_full", "raw",
        "reset_core", "reset_cfg", "backpressure")


def data_lines(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    return lines[0], lines[1:]


class Cases(unittest.TestCase):
    def test_up_to_date(self):
        with tempfile.TemporaryDirectory() as directory:
            with open(os.devnull, "w") as quiet:
                stdout = sys.stdout
                sys.stdout = quiet
                try:
                    gen_cases.main(["--out", directory])
                finally:
                    sys.stdout = stdout
            names = sorted(os.listdir(directory))
            self.assertEqual(names, sorted(os.listdir(CASES)))
            match, mismatch, errors = filecmp.cmpfiles(directory, CASES, names, shallow=False)
            self.assertEqual(mismatch + errors, [])

    def test_formats(self):
        total = 0
        for name in RUNS:
            with self.subTest(case=name):
                base = os.path.join(CASES, name)
                for suffix in (".mem", ".desc", ".exp", ".msk", ".cmp", ".info"):
                    header, _ = data_lines(base + suffix)
                    self.assertEqual(header, gen_cases.HEADER)
                    total += os.path.getsize(base + suffix)
                _, memory = data_lines(base + ".mem")
                _, expected = data_lines(base + ".exp")
                _, mask = data_lines(base + ".msk")
                _, descriptors = data_lines(base + ".desc")
                _, completions = data_lines(base + ".cmp")
                self.assertLessEqual(len(memory), 65536)
                self.assertLessEqual(len(expected), 65536)
                self.assertEqual(len(mask), len(expected))
                self.assertTrue(all(re.fullmatch("[0-9a-f]{64}", line) for line in memory + expected))
                self.assertTrue(all(line in ("0", "1") for line in mask))
                self.assertTrue(all(re.fullmatch("[0-9a-f]{32}", line) for line in descriptors + completions))
                tags = [line[:2] for line in descriptors]
                self.assertEqual(len(tags), len(set(tags)))
                self.assertLessEqual({line[:2] for line in completions}, set(tags))
        self.assertLess(total, 15_000_000)

    def test_run_contents(self):
        def descriptor_count(name):
            return len(data_lines(os.path.join(CASES, name + ".desc"))[1])

        self.assertGreaterEqual(descriptor_count("workload"), 24)
        self.assertGreater(descriptor_count("queue_full"), 8)
        _, descriptors = data_lines(os.path.join(CASES, "workload.desc"))
        self.assertTrue(all(line[2:4] == "01" for line in descriptors[:4]))
        _, completions = data_lines(os.path.join(CASES, "reset_core.cmp"))
        _, descriptors = data_lines(os.path.join(CASES, "reset_core.desc"))
        marked = {line[:2] for line in descriptors if int(line[28:], 16) & 8}
        self.assertTrue(marked)
        self.assertFalse(marked & {line[:2] for line in completions})


if __name__ == "__main__":
    unittest.main()
