"""Tests of the hand-off scripts: SPEF corners and their comparison, the SDC with absolute port
budgets and its additions, and the manifest. Each script is also run on a bad input, which must stop it.
Run with: python3 -m unittest discover -s tests -p 'test_handoff.py'
"""
import hashlib
import os
import re
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
NOMINAL = os.path.join(CASES, "handoff_nominal.spef")
MODE_SDC = os.path.join(CASES, "handoff_mode.sdc")
ARRIVAL = os.path.join(CASES, "handoff_arrival.tsv")
ADDITIONS = os.path.join(CASES, "handoff_additions.sdc")

# The top's hand-off additions of each mode, which make a plain timer's check_setup clean
TOP_ADDITIONS = {
    "func_a": ["set_disable_timing -from CLK -to GCLK [get_cells u_clk_ctrl.u_gate_b.u_cell]",
               "set_case_analysis 0 [get_ports scan_clk]",
               "set_input_delay 0.0 -clock clk_a [get_ports rst_n]",
               "set_input_delay 0.0 -clock pclk [get_ports presetn]"],
    "func_b": ["set_disable_timing -from CLK -to GCLK [get_cells u_clk_ctrl.u_gate_a.u_cell]",
               "set_case_analysis 0 [get_ports scan_clk]",
               "set_input_delay 0.0 -clock clk_b [get_ports rst_n]",
               "set_input_delay 0.0 -clock pclk [get_ports presetn]"],
    "scan_shift": ["set_disable_timing -from A0 -to X [get_cells u_clk_ctrl.u_core_mux.u_cell]",
                   "set_case_analysis 0 [get_ports pclk]"],
}


def script(name, *args):
    return subprocess.run([sys.executable, os.path.join(ROOT, "scripts", name), *args],
                          capture_output=True, text=True, cwd=ROOT)


def edited_copy(source, destination, old, new):
    """Copy of a test input with one text replaced; the text must be there."""
    with open(source) as data:
        text = data.read()
    if old not in text:
        raise AssertionError(f"{source} holds no {old!r}")
    with open(destination, "w") as out:
        out.write(text.replace(old, new))
    return destination


def numbers(path, section):
    """The last field of each line in the *CAP or *RES sections, and the *D_NET totals."""
    found = []
    inside = False
    with open(path) as spef:
        for line in spef:
            word = line.split()[0] if line.strip() else ""
            if word == "*D_NET" and section == "*D_NET":
                found.append(float(line.split()[-1]))
            elif word.startswith("*") and not word[1:].isdigit():
                inside = word == section
            elif inside and word:
                found.append(float(line.split()[-1]))
    return found


class SpefCorner(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.out = os.path.join(self.folder.name, "slow.spef")

    def tearDown(self):
        self.folder.cleanup()

    def test_capacitance_scaled_resistance_kept(self):
        result = script("spef_corner.py", NOMINAL, self.out, "--scale", "1.12", "--corner", "slow")
        self.assertEqual(result.returncode, 0, result.stderr)
        for section, factor in (("*D_NET", 1.12), ("*CAP", 1.12), ("*RES", 1.0)):
            for before, after in zip(numbers(NOMINAL, section), numbers(self.out, section)):
                self.assertAlmostEqual(after, before * factor, places=12)
        with open(self.out) as spef:
            text = spef.read()
        self.assertIn('*DATE ""', text)
        self.assertTrue(text.splitlines()[1].startswith("// slow corner, written by scripts/spef_corner.py"))

    def test_matches_a_scaled_unit(self):
        # Sign-off scales the C_UNIT instead of the values; the two must compare equal.
        script("spef_corner.py", NOMINAL, self.out, "--scale", "1.12", "--corner", "slow")
        unit = edited_copy(NOMINAL, os.path.join(self.folder.name, "unit.spef"), "*C_UNIT 1 PF", "*C_UNIT 1.12 PF")
        result = script("spef_compare.py", self.out, unit)
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("spef_compare: match", result.stdout)

    def test_other_unit_refused(self):
        bad = edited_copy(NOMINAL, os.path.join(self.folder.name, "ff.spef"), "*C_UNIT 1 PF", "*C_UNIT 1 FF")
        result = script("spef_corner.py", bad, self.out, "--scale", "1.12", "--corner", "slow")
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("C_UNIT", result.stderr)
        self.assertFalse(os.path.exists(self.out))


class SpefCompare(unittest.TestCase):
    def test_changed_net_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            changed = edited_copy(NOMINAL, os.path.join(folder, "changed.spef"), "*D_NET *3 0.004", "*D_NET *3 0.00404")
            result = script("spef_compare.py", changed, NOMINAL)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("largest net capacitance change: 1.00e-02 (n1)", result.stdout)

    def test_same_file_matches(self):
        result = script("spef_compare.py", NOMINAL, NOMINAL)
        self.assertEqual(result.returncode, 0, result.stdout)


class HandoffSdc(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.out = os.path.join(self.folder.name, "mode.sdc")

    def tearDown(self):
        self.folder.cleanup()

    def convert(self, sdc=MODE_SDC, arrival=ARRIVAL, add=None):
        extra = ["--add", add] if add else []
        return script("handoff_sdc.py", sdc, arrival, self.out, "--corner", "slow", *extra)

    def additions(self, old, new):
        return edited_copy(ADDITIONS, os.path.join(self.folder.name, "additions.sdc"), old, new)

    def variant(self, old, new):
        return edited_copy(MODE_SDC, os.path.join(self.folder.name, "variant.sdc"), old, new)

    def test_budgets_absolute(self):
        result = self.convert()
        self.assertEqual(result.returncode, 0, result.stderr)
        with open(self.out) as sdc:
            lines = sdc.read().splitlines()
        self.assertIn("set_input_delay -clock core -max 5.3000 $data_in", lines)
        self.assertIn("set_input_delay -clock core -min 1.1000 $data_in", lines)
        self.assertIn("set_output_delay -clock core -max 2.2000 [get_ports out]", lines)
        self.assertIn("set_output_delay -clock core -min -0.6000 [get_ports out]", lines)
        self.assertIn("set_input_delay 0.0 -clock core [get_ports sel]", lines)
        self.assertFalse([line for line in lines if re.search(r"source|at_mean_arrival|\{\*\}", line)])
        clock = lines.index("create_clock -name core -period 10.0 [get_ports clk]")
        self.assertEqual(lines[clock + 2], "set_propagated_clock [all_clocks]")
        self.assertTrue(lines[0].startswith("# Written by scripts/handoff_sdc.py"))

    def test_budget_without_side_fails(self):
        result = self.convert(self.variant("{*}$edge -max 4.0", "{*}$edge 4.0"))
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("-max or -min", result.stderr)

    def test_other_use_of_the_arrival_fails(self):
        result = self.convert(self.variant("set data_in [get_ports {in*}]", "set data_in [get_ports {in*}]\nputs $edge"))
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("$edge", result.stderr)

    def test_other_source_fails(self):
        result = self.convert(self.variant("source /opt/signoff/sdc.tcl", "source /opt/signoff/sdc.tcl\nsource extra.tcl"))
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("sources a file", result.stderr)

    def test_additions_at_the_end_with_reasons(self):
        result = self.convert(add=ADDITIONS)
        self.assertEqual(result.returncode, 0, result.stderr)
        with open(self.out) as sdc:
            lines = sdc.read().splitlines()
        added = ["set_disable_timing -from CLK -to GCLK [get_cells u_gate.u_cell]",
                 "set_case_analysis 0 [get_ports test_clk]",
                 "set_input_delay 0.0 -clock core [get_ports rst_n]"]
        places = [lines.index(line) for line in added]
        self.assertEqual(places, sorted(places))
        self.assertGreater(places[0], lines.index("set_input_delay 0.0 -clock core [get_ports sel]"))
        self.assertEqual(lines[-1], added[-1])
        self.assertEqual([lines[place - 1] for place in places],
                         ["# The off gate's clock network would reach the registers.",
                          "# test_clk is unused in this mode.", "# rst_n is released through a synchronizer."])
        self.assertNotIn("# tiny, func: lines for the hand-off SDC alone, written for tests/test_handoff.py", lines)
        self.assertIn(ADDITIONS, "\n".join(lines[:2]))

    def test_addition_without_reason_fails(self):
        result = self.convert(add=self.additions("# test_clk is unused in this mode.\n", ""))
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("no reason", result.stderr)
        self.assertFalse(os.path.exists(self.out))

    def test_addition_of_an_exception_fails(self):
        result = self.convert(add=self.additions("set_case_analysis 0 [get_ports test_clk]",
                                                 "set_false_path -from [get_ports test_clk]"))
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("may be added", result.stderr)

    def test_addition_of_a_budget_fails(self):
        result = self.convert(add=self.additions("set_input_delay 0.0 -clock", "set_input_delay 0.5 -clock"))
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("zero set_input_delay", result.stderr)

    def test_committed_top_additions(self):
        arrival = os.path.join(self.folder.name, "arrival.tsv")
        with open(arrival, "w") as out:
            for clock in ("clk_a", "clk_b", "pclk", "scan_clk"):
                out.write(f"{clock}\t1.0\t0.9\t1.1\tu_reg/CLK\n")
        for mode, added in TOP_ADDITIONS.items():
            with self.subTest(mode=mode):
                sdc = os.path.join(ROOT, "constraints", "fraser_roi", f"{mode}.sdc")
                add = os.path.join(ROOT, "constraints", "fraser_roi", "handoff", f"{mode}.sdc")
                result = self.convert(sdc, arrival, add)
                self.assertEqual(result.returncode, 0, result.stderr)
                with open(self.out) as out:
                    lines = out.read().splitlines()
                commands = [line for line in lines[lines.index(f"# from {add}"):] if line and not line.startswith("#")]
                self.assertEqual(commands, added)
                for line in added:
                    reason = lines[lines.index(line) - 1]
                    self.assertRegex(reason, r"^# \S.{20,}\.$")

    def test_missing_clock_fails(self):
        arrival = os.path.join(self.folder.name, "arrival.tsv")
        with open(arrival, "w") as out:
            out.write("other\t1.0\t0.9\t1.1\tu_reg/CLK\n")
        result = self.convert(arrival=arrival)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("no arrival for clock core", result.stderr)
        self.assertFalse(os.path.exists(self.out))


class Manifest(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        for name, text in (("a.lef", "lef\n"), ("a.v", "module a; endmodule\n")):
            with open(os.path.join(self.folder.name, name), "w") as out:
                out.write(text)
        self.cells = tempfile.TemporaryDirectory()
        for corner in ("slow_1p08V_125C", "fast_1p32V_m40C"):
            self.cell_liberty(corner, "0.1.3")

    def tearDown(self):
        self.folder.cleanup()
        self.cells.cleanup()

    def cell_liberty(self, corner, revision):
        with open(os.path.join(self.cells.name, f"sg13g2_stdcell_{corner}.lib"), "w") as out:
            out.write(f'library (sg13g2_stdcell_{corner}) {{\n  revision : "$Revision: {revision} $";\n}}\n')

    def manifest(self, *files):
        return script("handoff_manifest.py", self.folder.name, *files, "--run", "test", "--layout", NOMINAL,
                      "--cell-liberty", self.cells.name)

    def test_rows(self):
        result = self.manifest("a.lef", "a.v")
        self.assertEqual(result.returncode, 0, result.stderr)
        with open(os.path.join(self.folder.name, "MANIFEST.tsv")) as manifest:
            lines = manifest.read().splitlines()
        self.assertTrue(lines[0].startswith("# Written by scripts/handoff_manifest.py"))
        self.assertEqual(lines[2], f"# cell Liberty {self.cells.name}, revision 0.1.3")
        self.assertEqual(lines[3].split("\t")[:3], ["file", "bytes", "sha256"])
        rows = [line.split("\t") for line in lines[4:]]
        self.assertEqual([row[0] for row in rows], ["a.lef", "a.v"])
        self.assertEqual(rows[0][1:3], ["4", hashlib.sha256(b"lef\n").hexdigest()])
        self.assertRegex(rows[0][3], r"^\S+$")
        self.assertEqual(rows[0][4], "test")

    def test_stray_file_fails(self):
        with open(os.path.join(self.folder.name, "old.lib"), "w") as out:
            out.write("stale\n")
        result = self.manifest("a.lef", "a.v")
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("old.lib", result.stderr)

    def test_missing_file_fails(self):
        result = self.manifest("a.lef", "a.v", "a.gds")
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("a.gds", result.stderr)

    def test_mixed_cell_revisions_fail(self):
        self.cell_liberty("typ_1p20V_25C", "0.1.4")
        result = self.manifest("a.lef", "a.v")
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("revisions differ", result.stderr)
        self.assertFalse(os.path.exists(os.path.join(self.folder.name, "MANIFEST.tsv")))

    def test_cell_liberty_without_revision_fails(self):
        with open(os.path.join(self.cells.name, "sg13g2_stdcell_typ_1p20V_25C.lib"), "w") as out:
            out.write("library (sg13g2_stdcell_typ_1p20V_25C) {\n}\n")
        result = self.manifest("a.lef", "a.v")
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("no revision", result.stderr)


if __name__ == "__main__":
    unittest.main()
