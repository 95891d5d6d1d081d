"""Stream a routed DEF out to GDSII and merge the layouts of its cells, with KLayout.

Usage:
  $PYTHON_EXE scripts/gds_merge.py --lyt LYT --lef LEF... --def DEF --gds GDS... \
      [--allow-empty REGEX] --out OUT.gds

Each cell that the DEF places (standard cells, SRAMs, a partition) is taken from the first
GDS file that draws it, with the cells below it. Cells of the same name in several files, or in a file
and the DEF, are compared shape by shape: equal ones are kept once, a drawn one fills an empty one, and
differing ones are kept apart under a new name, so that no layout is drawn twice and none
is mixed with another. Every cell that the top reaches must have a layout unless its name
matches --allow-empty. Any fault ends the script with exit status 1.
"""
import argparse
import os
import re
import sys

import klayout.db as db


def fail(msg):
    print(f"gds_merge: ERROR: {msg}", file=sys.stderr)
    sys.exit(1)


def has_content(cell):
    return not cell.is_ghost_cell() and not cell.is_empty()


def digest(layout, cell):
    """Content of one cell (not below it): shapes by GDS layer, instances by cell name."""
    shapes = []
    for li in layout.layer_indexes():
        s = cell.shapes(li)
        if s.size():
            info = layout.get_info(li)
            shapes.append(((info.layer, info.datatype), sorted(str(x) for x in s.each())))
    shapes.sort()
    insts = []
    for inst in cell.each_inst():
        a = inst.cell_inst
        name = layout.cell_name(inst.cell_index)
        insts.append((name, str(a.trans) if not a.is_complex() else str(a.cplx_trans),
                      a.is_regular_array() and (str(a.a), str(a.b), a.na, a.nb)))
    insts.sort(key=str)
    return shapes, insts


class Merger:
    def __init__(self, main):
        self.main = main
        self.done = {}          # (file, source cell index) -> main cell index
        self.renamed = []
        self.filled = set()     # main cell indexes drawn from a file
        self.compared = 0

    def layer(self, info):
        li = self.main.find_layer(info.layer, info.datatype)
        if li is None:
            li = self.main.insert_layer(db.LayerInfo(info.layer, info.datatype))
        return li

    def copy_into(self, src, scell, mci, tag):
        mcell = self.main.cell(mci)
        for li in src.layer_indexes():
            s = scell.shapes(li)
            if s.size():
                mcell.shapes(self.layer(src.get_info(li))).insert(s)
        for inst in scell.each_inst():
            child = self.take(src, inst.cell_index, tag)
            a = inst.cell_inst.dup()
            a.cell_index = child
            mcell.insert(a)
        self.filled.add(mci)

    def take(self, src, sci, tag):
        """Main cell index for source cell sci, drawing or comparing it on the way."""
        key = (tag, sci)
        if key in self.done:
            return self.done[key]
        scell = src.cell(sci)
        name = scell.name
        if not has_content(scell):
            # An empty cell in a cell file draws nothing: use the main cell of that name.
            if self.main.has_cell(name):
                mci = self.main.cell_by_name(name)
            else:
                mci = self.main.add_cell(name)
            self.done[key] = mci
            return mci
        if self.main.has_cell(name):
            mci = self.main.cell_by_name(name)
            mcell = self.main.cell(mci)
            if not has_content(mcell):
                self.done[key] = mci
                mcell.clear()
                mcell.ghost_cell = False
                self.copy_into(src, scell, mci, tag)
                return mci
            # Drawn twice: compare after the children are placed, so names line up.
            for inst in scell.each_inst():
                self.take(src, inst.cell_index, tag)
            self.compared += 1
            if digest(self.main, mcell) == digest(src, scell):
                self.done[key] = mci
                return mci
            new = f"{name}${os.path.splitext(os.path.basename(tag))[0]}"
            if self.main.has_cell(new):
                fail(f"cell {name} from {tag} differs from an earlier layout and {new} exists")
            self.renamed.append((name, new, tag))
            mci = self.main.add_cell(new)
            self.done[key] = mci
            self.copy_into(src, scell, mci, tag)
            return mci
        mci = self.main.add_cell(name)
        self.done[key] = mci
        self.copy_into(src, scell, mci, tag)
        return mci


def main():
    p = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    p.add_argument("--lyt", required=True)
    p.add_argument("--lef", action="append", required=True)
    p.add_argument("--def", dest="def_file", required=True)
    p.add_argument("--gds", action="append", required=True)
    p.add_argument("--allow-empty", default=None)
    p.add_argument("--out", required=True)
    args = p.parse_args()
    for f in [args.lyt, args.def_file] + args.lef + args.gds:
        if not os.path.isfile(f):
            fail(f"missing input {f}")

    tech = db.Technology()
    tech.load(args.lyt)
    opts = tech.load_layout_options
    cfg = opts.lefdef_config
    map_file = cfg.map_file
    if map_file and not os.path.isabs(map_file):
        map_file = os.path.join(os.path.dirname(os.path.abspath(args.lyt)), map_file)
    if not map_file or not os.path.isfile(map_file):
        fail(f"layer map of {args.lyt} not found ({cfg.map_file})")
    cfg.map_file = map_file
    cfg.lef_files = [os.path.abspath(f) for f in args.lef]
    cfg.read_lef_with_def = False
    # Cells are placeholders named as in the LEF; their layouts come from the GDS files.
    cfg.macro_resolution_mode = 2

    main_ly = db.Layout()
    main_ly.read(args.def_file, opts)
    tops = main_ly.top_cells()
    if len(tops) != 1:
        fail(f"the DEF gave {len(tops)} top cells")
    top = tops[0]
    print(f"gds_merge: read {args.def_file}: top {top.name}, {main_ly.cells()} cells")

    merger = Merger(main_ly)
    sources = []
    for f in args.gds:
        src = db.Layout()
        src.read(f)
        if abs(src.dbu - main_ly.dbu) > 1e-12:
            fail(f"{f} has database unit {src.dbu}, the DEF {main_ly.dbu}")
        sources.append((f, src))

    # Fill each placeholder that the top reaches, from the first file that draws it.
    for ci in [top.cell_index()] + list(top.called_cells()):
        cell = main_ly.cell(ci)
        if has_content(cell) or ci == top.cell_index():
            continue
        for f, src in sources:
            if src.has_cell(cell.name) and has_content(src.cell(cell.name)):
                merger.take(src, src.cell_by_name(cell.name), f)
                break

    allow = re.compile(args.allow_empty) if args.allow_empty else None
    empty = []
    for ci in top.called_cells():
        cell = main_ly.cell(ci)
        if not has_content(cell) and not (allow and allow.fullmatch(cell.name)):
            empty.append(cell.name)
    if empty:
        fail(f"{len(empty)} cells have no layout: {' '.join(sorted(empty)[:20])}")

    keep = set(top.called_cells()) | {top.cell_index()}
    drop = [ci for ci in range(main_ly.cells()) if ci not in keep and main_ly.is_valid_cell_index(ci)]
    for ci in drop:
        if main_ly.is_valid_cell_index(ci):
            main_ly.delete_cell(ci)

    for name, new, f in merger.renamed:
        print(f"gds_merge: note: {name} in {f} differs from the layout already taken; kept as {new}")
    print(f"gds_merge: {len(merger.filled)} cells drawn from {len(sources)} files, "
          f"{merger.compared} drawn twice and compared, {len(merger.renamed)} kept apart")
    # No time stamps, so that the same inputs give the same bytes.
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    main_ly.write(args.out, save)
    print(f"gds_merge: wrote {args.out}: {len(keep)} cells")


if __name__ == "__main__":
    main()
