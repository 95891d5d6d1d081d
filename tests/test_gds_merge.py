"""Tests of scripts/gds_merge.py on a small DEF (tests/cases/gds_merge.def) with two macros.

The macros' layouts are written here: both draw a cell S the same way and a cell T
differently, and MACRO_B names an empty cell. A merge that adds up cells of one name
(as the layout tool's own GDS writer did) draws S twice and T mixed, and fails these tests.
Run with the Python that has KLayout's module: $PYTHON_EXE -m unittest discover -s tests
"""
import os
import subprocess
import sys
import tempfile
import unittest

import klayout.db as db

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
M1, M2 = (8, 0), (10, 0)


def macro_gds(path, macro, t_box, empty=None):
    ly = db.Layout()
    ly.dbu = 0.001
    m1 = ly.layer(*M1)
    m2 = ly.layer(*M2)
    top = ly.create_cell(macro)
    s = ly.create_cell("S")
    s.shapes(m1).insert(db.Box(0, 0, 1000, 1000))
    t = ly.create_cell("T")
    t.shapes(m2).insert(db.Box(*t_box))
    top.insert(db.CellInstArray(s.cell_index(), db.Trans(100, 100)))
    top.insert(db.CellInstArray(t.cell_index(), db.Trans(0, 0)))
    if empty:
        e = ly.create_cell(empty)
        top.insert(db.CellInstArray(e.cell_index(), db.Trans(0, 0)))
    ly.write(path)


def flat_count(layout, layer):
    li = layout.find_layer(*layer)
    if li is None:
        return 0
    return sum(1 for _ in layout.top_cell().begin_shapes_rec(li).each())


class GdsMergeTest(unittest.TestCase):
    def setUp(self):
        self.tmp = tempfile.TemporaryDirectory()
        self.a = os.path.join(self.tmp.name, "a.gds")
        self.b = os.path.join(self.tmp.name, "b.gds")
        macro_gds(self.a, "MACRO_A", (0, 2000, 3000, 2400))
        macro_gds(self.b, "MACRO_B", (0, 3000, 3000, 3400), empty="E_EMPTY")
        self.out = os.path.join(self.tmp.name, "out.gds")

    def tearDown(self):
        self.tmp.cleanup()

    def merge(self, gds, allow="E_.*"):
        cmd = [sys.executable, os.path.join(ROOT, "scripts", "gds_merge.py"),
               "--lyt", os.path.join(PLATFORM, "sg13g2.lyt"),
               "--lef", os.path.join(PLATFORM, "lef", "sg13g2_tech.lef"),
               "--lef", os.path.join(CASES, "gds_merge.lef"),
               "--def", os.path.join(CASES, "gds_merge.def"), "--out", self.out]
        for g in gds:
            cmd += ["--gds", g]
        if allow:
            cmd += ["--allow-empty", allow]
        return subprocess.run(cmd, capture_output=True, text=True)

    def test_each_cell_once(self):
        r = self.merge([self.a, self.b])
        self.assertEqual(r.returncode, 0, r.stdout + r.stderr)
        ly = db.Layout()
        ly.read(self.out)
        self.assertEqual(ly.top_cell().name, "tiny")
        # S once in each of the three macros placed; T of A once, T of B in both copies of B;
        # and the routed wire.
        self.assertEqual(flat_count(ly, M1), 3)
        self.assertEqual(flat_count(ly, M2), 4)
        names = {ly.cell(c).name for c in ly.top_cell().called_cells()}
        self.assertIn("S", names)
        self.assertNotIn("S$b", names)
        self.assertIn("T$b", names)
        self.assertIn("kept as T$b", r.stdout)

    def test_missing_layout_fails(self):
        r = self.merge([self.a])
        self.assertEqual(r.returncode, 1, r.stdout + r.stderr)
        self.assertIn("have no layout: MACRO_B", r.stderr)

    def test_empty_cell_not_allowed_fails(self):
        r = self.merge([self.a, self.b], allow=None)
        self.assertEqual(r.returncode, 1, r.stdout + r.stderr)
        self.assertIn("E_EMPTY", r.stderr)

    def test_missing_file_fails(self):
        r = self.merge([self.a, os.path.join(self.tmp.name, "none.gds")])
        self.assertEqual(r.returncode, 1, r.stdout + r.stderr)
        self.assertIn("missing input", r.stderr)


if __name__ == "__main__":
    unittest.main()
