#!/usr/bin/env python3
"""Stand-in timer for tests/test_handoff_timing.py: writes one session's reports as
scripts/handoff_timing.tcl would, and logs what the session was asked to read."""

import os
import shutil

out = os.environ["HANDOFF_OUT"]
set_dir = os.environ["HANDOFF_SET"]
level = os.environ["HANDOFF_LEVEL"]
mode = os.environ["HANDOFF_MODE"]
corner = os.environ["HANDOFF_CORNER"]

with open(os.environ["FAKE_STA_LOG"], "a") as log:
    log.write("\t".join([level, os.environ["HANDOFF_MODULE"], os.environ["HANDOFF_PARTITION"],
                         os.environ["HANDOFF_VIEW"], mode, corner]) + "\n")

shutil.copy(f"{set_dir}/{level}/{level}_{mode}_{corner}.sdc", f"{out}/read.sdc")
with open(f"{out}/check_setup.rpt", "w"):
    pass
with open(f"{out}/unannotated_loaded.rpt", "w"):
    pass
with open(f"{out}/annotation.rpt", "w") as report:
    report.write("Found 0 unannotated drivers.\nFound 0 partially unannotated drivers.\n")
with open(f"{out}/worst.rpt", "w") as report:
    report.write("worst slack max 0.500000\nworst slack min 0.100000\n")
print("handoff timing: session ended")
