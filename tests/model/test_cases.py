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

CASES = gen_cases.CASE_FOLDERS["base"]
ECO_CASES = gen_cases.CASE_FOLDERS["eco"]
RUNS = ("workload", "lengths", "short_matches", "decode_errors", "bus_errors", "queue_full", "raw",
        "reset_core", "reset_cfg", "backpressure")


def data_lines(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    return lines[0], lines[1:]


class Cases(unittest.TestCase):
    def check_up_to_date(self, revision, committed):
        with tempfile.TemporaryDirectory() as directory:
            with open(os.devnull, "w") as quiet:
                stdout = sys.stdout
                sys.stdout = quiet
                try:
                    gen_cases.main(["--revision", revision, "--out", directory])
                finally:
                    sys.stdout = stdout
            names = sorted(os.listdir(directory))
            self.assertEqual(names, sorted(os.listdir(committed)))
            match, mismatch, errors = filecmp.cmpfiles(directory, committed, names, shallow=False)
            self.assertEqual(mismatch + errors, [])

    def test_up_to_date(self):
        self.check_up_to_date("base", CASES)

    def test_eco_up_to_date(self):
        self.check_up_to_date("eco", ECO_CASES)

    def test_formats(self):
        for revision, folder in (("base", CASES), ("eco", ECO_CASES)):
            with self.subTest(folder=os.path.basename(folder)):
                self.check_formats(folder, gen_cases.HEADERS[revision])

    def check_formats(self, folder, expected_header):
        total = 0
        for name in RUNS:
            with self.subTest(case=name):
                base = os.path.join(folder, name)
                for suffix in (".mem", ".desc", ".exp", ".msk", ".cmp", ".info"):
                    header, _ = data_lines(base + suffix)
                    self.assertEqual(header, expected_header)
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

    def test_eco_workload(self):
        # the zero page after the zero-tail page: both wait, so both take lane 0 one after the other
        with open(os.path.join(ECO_CASES, "workload.info")) as handle:
            notes = handle.read().splitlines()
        same_lane = [line.split()[1:] for line in notes if line.startswith("eco_same_lane ")]
        self.assertEqual(len(same_lane), 1)
        tail, zero = same_lane[0]
        self.assertIn(f"tag{tail} compress eco zero_tail", notes)
        self.assertIn(f"tag{zero} compress eco zero after zero_tail", notes)
        _, descriptors = data_lines(os.path.join(ECO_CASES, "workload.desc"))
        last = descriptors[-2:]
        self.assertEqual([int(line[:2], 16) for line in last], [int(tail), int(zero)])
        self.assertTrue(all(int(line[28:], 16) & 4 for line in last))
        for name in ("zero", "one_zero", "one_zero_break100", "runs_text1"):
            self.assertTrue(any(line.endswith(f"compress eco {name}") for line in notes), name)


if __name__ == "__main__":
    unittest.main()
