"""Tests of scripts/handoff_timing.py on a small hand-off set of every level, timed by a stand-in
timer (tests/cases/handoff_fake_sta.py). Each top must read its own partition's set and sign-off.
Run with: python3 -m unittest discover -s tests -p 'test_handoff_timing.py'
"""
import json
import os
import shutil
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import handoff_timing  # noqa: E402

FAKE_STA = os.path.join(ROOT, "tests", "cases", "handoff_fake_sta.py")
SRAMS = ("RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist")
TOPS = {"fraser_roi": "roi_partition", "fraser_roi_eco": "roi_partition", "fraser_roi_lp": "roi_partition_lp",
        "fraser_roi_r21": "roi_partition_r21"}


def mode_sdc(clock):
    return "\n".join([
        f"create_clock -name {clock} -period 8.333 [get_ports {clock}]",
        f"set_clock_uncertainty -setup 0.25 {clock}",
        f"set_clock_uncertainty -hold 0.1 {clock}",
        "set_timing_derate -early 0.95",
        "set_timing_derate -late 1.05",
        f"set_input_delay 1.0 -clock [get_clocks {{{clock}}}] -max [get_ports {{data_in}}]",
    ]) + "\n"


class HandoffTiming(unittest.TestCase):
    """One mode and corner (func_a, slow) of a set whose every session reads 0.5 ns setup and
    0.1 ns hold slack, against sign-off runs that agree unless a test changes them."""

    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        base = self.folder.name
        self.set = os.path.join(base, "handoff")
        self.signoff = os.path.join(base, "signoff")
        self.log = os.path.join(base, "sessions.tsv")

        # Cell and SRAM Liberty, only their names and the cells' revision are read
        self.flow_home = os.path.join(base, "flow")
        cells = os.path.join(self.flow_home, "platforms", "ihp-sg13g2", "lib")
        os.makedirs(cells)
        with open(os.path.join(cells, "sg13g2_stdcell_slow_1p08V_125C.lib"), "w") as out:
            out.write('library (sg13g2_stdcell_slow_1p08V_125C) {\n  revision : "$Revision: 0.1.3 $";\n}\n')
        self.kit = os.path.join(base, "kit")
        os.makedirs(os.path.join(self.kit, "sg13g2_sram", "lib"))
        for sram in SRAMS:
            with open(os.path.join(self.kit, "sg13g2_sram", "lib", f"{sram}_slow_1p08V_125C.lib"), "w") as out:
                out.write(f"library ({sram}) {{\n}}\n")

        for level, (module, partition) in handoff_timing.LEVELS.items():
            self.level_set(level, module, cells, "clk_a" if partition else "clk")
            self.signoff_run(level, 0.5, "clk_a" if partition else "clk")

    def tearDown(self):
        self.folder.cleanup()

    def level_set(self, level, module, cells, clock):
        folder = os.path.join(self.set, level)
        os.makedirs(folder)
        files = {f"{level}.v": f"module {module};\nendmodule\n", f"{level}_slow.spef": f'*DESIGN "{module}"\n',
                 f"{level}_func_a_slow.sdc": mode_sdc(clock),
                 f"{level}_func_a_slow.lib": f'library ({level}_func_a_slow) {{\n  cell ("{module}") {{\n  }}\n}}\n'}
        for name, text in files.items():
            with open(os.path.join(folder, name), "w") as out:
                out.write(text)
        result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "handoff_manifest.py"), folder, *files,
                                 "--run", "test", "--layout", os.path.join(folder, f"{level}.v"), "--cell-liberty", cells],
                                capture_output=True, text=True)
        self.assertEqual(result.returncode, 0, result.stderr)

    def signoff_run(self, level, setup, clock):
        folder = os.path.join(self.signoff, level)
        os.makedirs(os.path.join(folder, "timing", "func_a", "slow_1p08V_125C"), exist_ok=True)
        with open(os.path.join(folder, "report.json"), "w") as out:
            json.dump({"figures": {"setup_slack_func_a_slow_1p08V_125C_ns": setup,
                                   "hold_slack_func_a_slow_1p08V_125C_ns": 0.1}}, out)
        with open(os.path.join(folder, "timing", "func_a", "slow_1p08V_125C", "effective.sdc"), "w") as out:
            out.write(mode_sdc(clock))

    def run_check(self, *levels):
        environment = dict(os.environ, FLOW_HOME=self.flow_home, FAKE_STA_LOG=self.log)
        arguments = [sys.executable, os.path.join(ROOT, "scripts", "handoff_timing.py"), "--set", self.set,
                     "--signoff", self.signoff, "--out", os.path.join(self.folder.name, "out"), "--kit", self.kit,
                     "--sta", FAKE_STA, "--mode", "func_a", "--corner", "slow", "--jobs", "2"]
        for level in levels:
            arguments += ["--level", level]
        return subprocess.run(arguments, capture_output=True, text=True, env=environment, cwd=ROOT)

    def sessions(self):
        with open(self.log) as log:
            return sorted(tuple(line.rstrip("\n").split("\t")) for line in log)

    def test_every_level_passes(self):
        result = self.run_check(*handoff_timing.LEVELS)
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("handoff timing: PASS, 11 sessions", result.stdout)

    def test_each_top_reads_its_own_partition(self):
        result = self.run_check("fraser_roi_eco", "fraser_roi_lp", "fraser_roi_r21")
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertEqual(self.sessions(), [
            ("fraser_roi_eco", "fraser_roi", "roi_partition", "liberty", "func_a", "slow"),
            ("fraser_roi_eco", "fraser_roi", "roi_partition", "netlist", "func_a", "slow"),
            ("fraser_roi_lp", "fraser_roi", "roi_partition_lp", "liberty", "func_a", "slow"),
            ("fraser_roi_lp", "fraser_roi", "roi_partition_lp", "netlist", "func_a", "slow"),
            ("fraser_roi_r21", "fraser_roi", "roi_partition_r21", "liberty", "func_a", "slow"),
            ("fraser_roi_r21", "fraser_roi", "roi_partition_r21", "netlist", "func_a", "slow")])

    def test_partition_alone(self):
        result = self.run_check("roi_partition_lp")
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertEqual(self.sessions(), [("roi_partition_lp", "roi_partition", "", "netlist", "func_a", "slow")])

    def test_set_files(self):
        self.assertEqual(handoff_timing.set_files("s", "fraser_roi_lp", "liberty", "func_b", "fast"),
                         ["s/fraser_roi_lp/fraser_roi_lp.v", "s/fraser_roi_lp/fraser_roi_lp_fast.spef",
                          "s/fraser_roi_lp/fraser_roi_lp_func_b_fast.sdc", "s/roi_partition_lp/roi_partition_lp_func_b_fast.lib"])
        for top, partition in TOPS.items():
            files = handoff_timing.set_files("s", top, "netlist", "func_a", "slow")
            self.assertEqual(files[3:], [f"s/{partition}/{partition}.v", f"s/{partition}/{partition}_slow.spef"])

    def test_flat_top_held_to_its_own_partition(self):
        # Only the low-power partition's sign-off reads lower, so only the low-power top's flat
        # session may come out above its partition's figure
        self.signoff_run("roi_partition_lp", 0.3, "clk")
        result = self.run_check("fraser_roi_eco", "fraser_roi_lp")
        self.assertEqual(result.returncode, 0, result.stdout)
        remarks = [line for line in result.stdout.splitlines() if line.startswith("flat top:")]
        self.assertEqual(len(remarks), 1, result.stdout)
        self.assertIn("fraser_roi_lp/netlist/func_a/slow: setup 0.5000 ns is above the partition's 0.3000 ns", remarks[0])

    def test_missing_partition_set_fails(self):
        shutil.rmtree(os.path.join(self.set, "roi_partition_lp"))
        result = self.run_check("fraser_roi_lp")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("roi_partition_lp/MANIFEST.tsv", result.stdout)
        self.assertIn("missing", result.stdout)

    def test_missing_signoff_run_fails(self):
        shutil.rmtree(os.path.join(self.signoff, "fraser_roi_eco"))
        result = self.run_check("fraser_roi_eco")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("signoff/fraser_roi_eco/", result.stdout)
        self.assertIn("No such file", result.stdout)

    def test_slack_off_sign_off_fails(self):
        self.signoff_run("fraser_roi_lp", 0.6, "clk_a")
        result = self.run_check("fraser_roi_lp")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("setup 0.5000 ns against 0.6000 ns at sign-off", result.stdout)

    def test_changed_file_fails(self):
        # Same size, other content
        with open(os.path.join(self.set, "fraser_roi_eco", "fraser_roi_eco_slow.spef"), "w") as out:
            out.write('*DESIGN "fraser_rox"\n')
        result = self.run_check("fraser_roi_eco")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("fraser_roi_eco/fraser_roi_eco_slow.spef does not match its SHA-256", result.stdout)

    def test_unknown_level_refused(self):
        result = self.run_check("fraser_roi_lp2")
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("invalid choice", result.stderr)


if __name__ == "__main__":
    unittest.main()
