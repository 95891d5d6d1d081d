"""Tests of the ECO scripts: the cone patch on a small netlist, and their failures on bad input."""
import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "eco_cones")
LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef", "sg13g2_stdcell.lef")
LIB = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lib",
                   "sg13g2_stdcell_typ_1p20V_25C.lib")


def run(args):
    return subprocess.run([sys.executable] + args, cwd=ROOT, capture_output=True, text=True)


class Cones(unittest.TestCase):
    def cones(self, changed, layout="layout.v"):
        out = tempfile.mkdtemp()
        result = run(["scripts/eco_cones.py", "--new", os.path.join(CASES, "patched.v"),
                      "--layout", os.path.join(CASES, layout), "--lef", LEF, "--liberty", LIB,
                      "--changed", os.path.join(CASES, changed),
                      "--edits", os.path.join(out, "edits.tsv"), "--report", os.path.join(out, "report.tsv")])
        rows = []
        if result.returncode == 0:
            with open(os.path.join(out, "edits.tsv")) as handle:
                rows = [line.rstrip("\n").split("\t") for line in handle if not line.startswith("#")]
        return result, rows

    def test_patch(self):
        result, rows = self.cones("changed.txt")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        cells = {row[1]: row[2] for row in rows if row[0] == "inst"}
        self.assertEqual(cells.get("r3$_DFF_P_"), "sg13g2_sdfrbpq_1")
        # r1's next state is a OR b: a copied OR gate from the port buffers' outputs
        reconnect = [row for row in rows if row[0] == "reconnect" and row[1] == "r1$_DFF_P_" and row[2] == "D"]
        self.assertEqual(len(reconnect), 1)
        driver = [row[1] for row in rows if row[0] == "connect" and row[3] == reconnect[0][3] and row[2] == "X"]
        self.assertEqual(cells.get(driver[0]), "sg13g2_or2_1")
        inputs = sorted(row[3] for row in rows if row[0] == "connect" and row[1] == driver[0] and row[2] in "AB")
        self.assertEqual(inputs, ["a_buf", "b_buf"])
        # the new register joins r1's clock group; r2 is left alone
        self.assertIn(["clock", "r3$_DFF_P_", "CLK", "r1$_DFF_P_"], rows)
        self.assertFalse([row for row in rows if row[1] == "r2$_DFF_P_"])

    def test_unlisted_change_fails(self):
        result, _ = self.cones("changed_short.txt")
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("match no listed pattern", result.stdout + result.stderr)

    def test_unbuffered_input_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            with open(os.path.join(CASES, "layout.v")) as handle:
                text = handle.read()
            edited = text.replace(".B(b_buf), .X(d1)", ".B(b), .X(d1)").replace(
                "  sg13g2_buf_1 input2 (.A(b), .X(b_buf));\n", "")
            self.assertNotEqual(edited, text)
            path = os.path.join(folder, "layout.v")
            with open(path, "w") as handle:
                handle.write(edited)
            result, _ = self.cones("changed.txt", layout=path)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("no layout net carries input b", result.stdout + result.stderr)

    def test_unread_netlist_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "layout.v")
            with open(os.path.join(CASES, "layout.v")) as handle:
                text = handle.read()
            with open(path, "w") as handle:
                handle.write(text.replace("endmodule", "  assign q2 = c;\nendmodule"))
            result, _ = self.cones("changed.txt", layout=path)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("assign statements are not read", result.stdout + result.stderr)


class Frozen(unittest.TestCase):
    def test_list_and_check(self):
        with tempfile.TemporaryDirectory() as folder:
            out = os.path.join(folder, "frozen.toml")
            cells = os.path.join(CASES, "patch_cells.tsv")
            self.assertEqual(run(["scripts/eco_frozen.py", cells, out]).returncode, 0)
            with open(out) as handle:
                text = handle.read()
            self.assertIn('"_101_"', text)
            self.assertIn('"ANTENNA_7"', text)
            self.assertNotIn("eco__5_", text)
            self.assertEqual(run(["scripts/eco_frozen.py", cells, out, "--check"]).returncode, 0)
            with open(out, "w") as handle:
                handle.write(text.replace('    "_101_",\n', ""))
            result = run(["scripts/eco_frozen.py", cells, out, "--check"])
            self.assertNotEqual(result.returncode, 0)
            self.assertIn("differs", result.stdout + result.stderr)


if __name__ == "__main__":
    unittest.main()
