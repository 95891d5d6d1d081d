import pathlib
import subprocess
import sys
import unittest

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "slack_table"
SCRIPT = ROOT / "scripts" / "slack_table.py"


def run(*args):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, args)], capture_output=True, text=True)


class SlackTableTest(unittest.TestCase):
    def test_worst_of_each_side(self):
        result = run(CASES / "flow.tsv", CASES / "report.json")
        self.assertEqual(result.returncode, 0, result.stderr)
        row = [line.split() for line in result.stdout.splitlines() if line.startswith("func_a")][0]
        self.assertEqual(row[2:], ["+0.135", "+0.224", "-0.089", "+0.095", "+0.285", "-0.190"])

    def test_unparsed_item_fails(self):
        result = run(CASES / "flow.tsv", CASES / "bad_report.json")
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("unparsed", result.stderr)

    def test_missing_mode_fails(self):
        flow = CASES / "flow.tsv"
        text = flow.read_text().replace("func_a", "func_b")
        other = pathlib.Path(self.id() + ".tsv")
        other.write_text(text)
        try:
            result = run(other, CASES / "report.json")
        finally:
            other.unlink()
        self.assertNotEqual(result.returncode, 0)


if __name__ == "__main__":
    unittest.main()
