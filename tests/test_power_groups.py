import pathlib
import subprocess
import sys
import unittest

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "power_groups"
SCRIPT = ROOT / "scripts" / "power_groups.py"


def run(*args):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, args)], capture_output=True, text=True)


class PowerGroupsTest(unittest.TestCase):
    def test_groups(self):
        result = run(CASES / "before.tsv", CASES / "after.tsv", "--threshold", "0.001")
        self.assertEqual(result.returncode, 0, result.stderr)
        rows = {tuple(line.split()[:2]): line.split() for line in result.stdout.splitlines()}
        self.assertEqual(rows[("(level)", "clock")][3:], ["1", "0.01", "2", "0.01"])
        self.assertEqual(rows[("u_map", "flops")][2:], ["1", "0.01", "1", "0.00"])
        total = [line for line in result.stdout.splitlines() if line.startswith("total")][0].split()
        self.assertEqual(total[1:], ["0.02", "0.01"])

    def test_bad_header_fails(self):
        result = run(CASES / "before.tsv", CASES / "bad_header.tsv")
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("header", result.stderr)

    def test_bad_number_fails(self):
        result = run(CASES / "before.tsv", CASES / "bad_number.tsv")
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("no number", result.stderr)

    def test_missing_file_fails(self):
        result = run(CASES / "before.tsv", CASES / "missing.tsv")
        self.assertNotEqual(result.returncode, 0)


if __name__ == "__main__":
    unittest.main()
