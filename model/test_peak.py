import sys
import unittest
from pathlib import Path

from model import cde

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "tests" / "cases"))

import generate  # noqa: E402


def single_scan(words, trials, guard):
    """Runner-up kept in the same scan as the peak, the shortcut that the second scan avoids."""
    best = runner = 0
    peak = 0
    for t in range(trials):
        value = max(words[t])
        if value > best:
            if t - peak > guard:
                runner = max(runner, best)
            best, peak = value, t
        elif t - peak > guard:
            runner = max(runner, value)
    return runner


class PeakCaseTest(unittest.TestCase):
    """The peak unit bench's score stores, against the specification's rules."""

    @classmethod
    def setUpClass(cls):
        cls.cases = generate.peak_cases()

    def result(self, name):
        words, trials, guard, ratio = self.cases[name]
        return cde.peak_and_runner(words[:trials], guard)

    def test_every_store_is_full(self):
        for name, (words, trials, guard, ratio) in self.cases.items():
            self.assertEqual(len(words), 1024, name)
            self.assertTrue(1 <= trials <= 1024, name)
            self.assertTrue(all(0 <= v <= cde.SCORE_MAX for word in words for v in word), name)

    def test_runner_up_needs_the_second_scan(self):
        words, trials, guard, ratio = self.cases["example"]
        self.assertEqual(guard, 10)
        values = [max(word) for word in words]
        self.assertEqual((values[90], values[95], values[104]), (70, 80, 100))
        self.assertEqual(max(v for t, v in enumerate(values) if t not in (90, 95, 104)), 20)
        self.assertEqual(self.result("example"), (104, 100, 70))
        self.assertEqual(single_scan(words, trials, guard), 20)

        # The ratio test decides differently with the single scan's runner-up
        self.assertTrue(100 < cde.threshold(70, ratio))
        self.assertFalse(100 < cde.threshold(20, ratio))

    def test_words_beyond_the_trial_count_take_no_part(self):
        words, trials, guard, ratio = self.cases["stale"]
        self.assertEqual(trials, 201)
        self.assertEqual(self.result("stale"), (200, 1 << 26, 1 << 25))

        # Words 201 to 203 share the last row with trial 200 and are larger
        self.assertGreater(min(max(word) for word in words[201:]), 1 << 26)
        self.assertNotEqual(cde.peak_and_runner(words, guard)[0], 200)

    def test_lowest_trial_wins_ties(self):
        peak, peak_value, runner_value = self.result("ties")
        self.assertEqual(peak, 301)
        self.assertEqual(peak_value, 1 << 22)
        self.assertEqual(runner_value, 1 << 22)

    def test_short_searches_have_no_runner_up(self):
        self.assertEqual(self.result("trials1")[0::2], (0, 0))
        self.assertEqual(self.result("trials3")[0::2], (2, 0))
        self.assertEqual(self.result("wide_guard"), (50, 1 << 21, 0))
        self.assertGreater(self.cases["wide_guard"][2], self.cases["wide_guard"][1])

    def test_guard_is_strict_at_both_ends(self):
        self.assertEqual(self.result("low_end"), (5, 5000, 4800))
        self.assertEqual(self.result("high_end"), (1020, 5000, 4800))

    def test_all_zero_store(self):
        self.assertEqual(self.result("zeros"), (0, 0, 0))

    def test_random_store_against_a_sort(self):
        words, trials, guard, ratio = self.cases["random"]
        values = [max(word) for word in words]
        order = sorted(range(trials), key=lambda t: (-values[t], t))
        peak = order[0]
        runner = next(values[t] for t in order[1:] if abs(t - peak) > guard)
        self.assertEqual(self.result("random"), (peak, values[peak], runner))

    def test_committed_expectations(self):
        for name, (words, trials, guard, ratio) in self.cases.items():
            path = ROOT / "tests" / "cases" / f"peak_{name}_expect.hex"
            lines = path.read_text().split("\n")[1:]
            committed = [int(line, 16) for line in lines if line]
            self.assertEqual(committed, generate.peak_expect(words, trials, guard, ratio), name)


if __name__ == "__main__":
    unittest.main()
