#!/usr/bin/env python3
"""Writes MANIFEST.tsv of one level's hand-off folder: each file with its size and SHA-256."""

import argparse
import glob
import hashlib
import os
import re
import subprocess
import sys

NAME = "MANIFEST.tsv"
REVISION = re.compile(r'^\s*revision\s*:\s*"\$Revision:\s*(\S+)\s*\$"')


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit():
    # Untracked files do not count as dirty, since the build folders are untracked.
    result = subprocess.run(["git", "describe", "--always", "--dirty", "--abbrev=40"],
                            capture_output=True, text=True)
    if result.returncode:
        raise RuntimeError(f"git describe: {result.stderr.strip()}")
    return result.stdout.strip()


def cell_revision(folder):
    """Revision of the cell Liberty in a folder, which every corner's file must share."""
    revisions = {}
    for path in sorted(glob.glob(os.path.join(folder, "sg13g2_stdcell_*.lib"))):
        with open(path) as lines:
            for _, line in zip(range(100), lines):
                match = REVISION.match(line)
                if match:
                    revisions[os.path.basename(path)] = match.group(1)
                    break
            else:
                raise RuntimeError(f"{path}: no revision in its header")
    if not revisions:
        raise RuntimeError(f"{folder}: no cell Liberty")
    if len(set(revisions.values())) > 1:
        raise RuntimeError(f"{folder}: revisions differ: {revisions}")
    return next(iter(revisions.values()))


def manifest(folder, files, run, layout, cell_liberty):
    present = set(os.listdir(folder)) - {NAME}
    missing = sorted(set(files) - present)
    extra = sorted(present - set(files))
    if missing:
        raise RuntimeError(f"{folder}: missing {' '.join(missing)}")
    if extra:
        raise RuntimeError(f"{folder}: holds files that are not in the set: {' '.join(extra)}")

    version = commit()
    lines = [f"# Written by scripts/handoff_manifest.py for {folder}",
             f"# layout {layout}, SHA-256 {sha256(layout)}",
             f"# cell Liberty {cell_liberty}, revision {cell_revision(cell_liberty)}",
             "\t".join(["file", "bytes", "sha256", "commit", "run"])]
    for name in sorted(files):
        path = os.path.join(folder, name)
        lines.append("\t".join([name, str(os.path.getsize(path)), sha256(path), version, run]))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("files", nargs="+")
    parser.add_argument("--run", required=True, help="the layout run the set came from")
    parser.add_argument("--layout", required=True, help="the level's final DEF")
    parser.add_argument("--cell-liberty", required=True, help="folder of the cell Liberty that the views were timed with")
    args = parser.parse_args()
    try:
        text = manifest(args.folder, args.files, args.run, args.layout, args.cell_liberty)
    except (OSError, RuntimeError) as error:
        sys.exit(f"handoff_manifest: {error}")

    path = os.path.join(args.folder, NAME)
    if os.path.exists(path):
        with open(path) as old:
            if old.read() == text:
                print(f"handoff_manifest: {path} unchanged")
                return
    with open(path + ".partial", "w") as out:
        out.write(text)
    os.replace(path + ".partial", path)
    print(f"handoff_manifest: {path}, {len(args.files)} files")


if __name__ == "__main__":
    main()
