#!/usr/bin/env python3
"""Times each level of a hand-off set in plain sta sessions and holds it to the sign-off's figures."""

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
from handoff_manifest import cell_revision, sha256  # noqa: E402
SESSION = os.path.join(HERE, "handoff_timing.tcl")
SESSION_END = "handoff timing: session ended"
SESSION_TIMEOUT_S = 3600

# Each level's set folder, with the module it holds and the partition set that a top reads: the
# released levels, the channel-mask ECO top of release 1.1, the low-power levels of release 2.0 and
# the repaired levels of release 2.1
LEVELS = {
    "roi_partition": ("roi_partition", None),
    "fraser_roi": ("fraser_roi", "roi_partition"),
    "fraser_roi_eco": ("fraser_roi", "roi_partition"),
    "roi_partition_lp": ("roi_partition", None),
    "fraser_roi_lp": ("fraser_roi", "roi_partition_lp"),
    "roi_partition_r21": ("roi_partition", None),
    "fraser_roi_r21": ("fraser_roi", "roi_partition_r21"),
}
MODES = {"func_a": ("clk_a", 8.333), "func_b": ("clk_b", 10.416), "scan_shift": ("scan_clk", 40.0)}
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
SRAM_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m55C"}
SRAMS = ("RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist")
TOLERANCE = 0.01
DERATES = {"-early": 0.95, "-late": 1.05}

# A hand-off SDC is read on its own, so it may source, include or compute nothing
NOT_PLAIN = re.compile(r"\b(source|read_sdc|include|exec|open|expr|proc|at_mean_arrival|mean_clock_arrival)\b|::env")


class Failure(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise Failure(f"{path}: {error.strerror}") from error


# The set

def set_files(set_dir, level, view, mode, corner):
    """Files of the set that one session reads."""
    files = [f"{set_dir}/{level}/{level}.v", f"{set_dir}/{level}/{level}_{corner}.spef",
             f"{set_dir}/{level}/{level}_{mode}_{corner}.sdc"]
    partition = LEVELS[level][1]
    if partition and view == "netlist":
        files += [f"{set_dir}/{partition}/{partition}.v", f"{set_dir}/{partition}/{partition}_{corner}.spef"]
    if partition and view == "liberty":
        files.append(f"{set_dir}/{partition}/{partition}_{mode}_{corner}.lib")
    return files


MANIFEST_CELLS = re.compile(r"^# cell Liberty (\S+), revision (\S+)$")


def set_revision(set_dir, level):
    """Revision of the cell Liberty that the level's set was written with, from its manifest."""
    path = f"{set_dir}/{level}/MANIFEST.tsv"
    for line in read_lines(path):
        match = MANIFEST_CELLS.match(line)
        if match:
            return match.group(2)
    raise Failure(f"{path}: names no cell Liberty revision")


def check_manifest(set_dir, level, needed):
    """Every file of MANIFEST.tsv has its size and SHA-256, and lists every file a session reads."""
    path = f"{set_dir}/{level}/MANIFEST.tsv"
    rows = [line.split("\t") for line in read_lines(path) if line and not line.startswith("#")]
    if not rows or rows[0][:3] != ["file", "bytes", "sha256"]:
        raise Failure(f"{path}: no header of file, bytes and sha256")
    problems, listed = [], set()
    for row in rows[1:]:
        if len(row) < 3 or not row[1].isdigit():
            raise Failure(f"{path}: unparsed row: {row}")
        name, size, digest = row[:3]
        listed.add(name)
        file = f"{set_dir}/{level}/{name}"
        if not os.path.isfile(file):
            problems.append(f"{level}/{name} is listed but missing")
            continue
        if os.path.getsize(file) != int(size):
            problems.append(f"{level}/{name} has {os.path.getsize(file)} bytes, MANIFEST says {size}")
            continue
        if sha256(file) != digest:
            problems.append(f"{level}/{name} does not match its SHA-256 in MANIFEST.tsv")
    for file in sorted(needed):
        if os.path.dirname(file) == f"{set_dir}/{level}" and os.path.basename(file) not in listed:
            problems.append(f"{level}/{os.path.basename(file)} is not in MANIFEST.tsv")
    return problems


def plain_sdc_problems(path):
    problems = []
    for number, line in enumerate(read_lines(path), start=1):
        code = line.split("#", 1)[0]
        if NOT_PLAIN.search(code):
            problems.append(f"{os.path.basename(path)}:{number} is not plain SDC: {line.strip()}")
        delay = re.match(r"^\s*(set_input_delay|set_output_delay)\s+(.*)$", code)
        if delay and not re.search(r"(^|\s)-?[0-9]*\.?[0-9]+(\s|$)", delay.group(2)):
            problems.append(f"{os.path.basename(path)}:{number} gives no budget as a number: {line.strip()}")
    return problems


# Constraints as the timer holds them

def sdc_commands(path):
    """Commands of a write_sdc file, continuation lines joined."""
    commands, current = [], ""
    for line in read_lines(path):
        if line.startswith("#") and not current:
            continue
        current += line.rstrip("\\").strip() + " "
        if not line.endswith("\\"):
            if current.strip():
                commands.append(re.sub(r"\s+", " ", current.strip()))
            current = ""
    return commands


DELAY = re.compile(r"^(set_input_delay|set_output_delay) (-?[0-9.e+-]+) (.*)$")


def budget_keys(command):
    """(command, clock, edge, side, port) of each port that a delay command names, without its value."""
    match = DELAY.match(command)
    words = re.sub(r"-reference_pin \[get_pins \{[^}]*\}\]", "", match.group(3))
    clock = re.search(r"-clock \[get_clocks \{([^}]*)\}\]", words)
    edge = "fall" if "-clock_fall" in words else "rise"
    sides = [side for side in ("-min", "-max") if re.search(rf"(^| ){side}( |$)", words)] or ["-min", "-max"]
    ports = re.findall(r"get_ports \{([^}]*)\}", words)
    if not ports:
        raise Failure(f"unparsed delay command: {command}")
    return {(match.group(1), clock.group(1) if clock else "", edge, side, port) for side in sides for port in ports}


def constraint_view(path, capacitance_scale=1.0):
    """Port budgets as keys with their values, and every other command as text."""
    budgets, others = {}, set()
    for command in sdc_commands(path):
        if DELAY.match(command):
            value = float(DELAY.match(command).group(2))
            budgets.update((key, value) for key in budget_keys(command))
        elif command.startswith("set_load"):
            value = re.match(r"^set_load (-pin_load |-wire_load )?(-?[0-9.e+-]+) (.*)$", command)
            if not value:
                raise Failure(f"{path}: unparsed load: {command}")
            others.add(f"set_load {value.group(1) or ''}{float(value.group(2)) * capacitance_scale:.6f} {value.group(3)}")
        elif not command.startswith("current_design"):
            others.add(command)
    return budgets, others


def handoff_additions(budgets, others, signoff_budgets, signoff_others):
    """Commands of the set that sign-off does without and a plain timer needs: disabled arcs, pins
    held constant, and zero input delays on ports that sign-off gives no budget at all."""
    free_ports = {key[4] for key in budgets} - {key[4] for key in signoff_budgets}
    delays = {key for key in set(budgets) - set(signoff_budgets)
              if key[0] == "set_input_delay" and key[4] in free_ports and budgets[key] == 0.0}
    commands = {command for command in others - signoff_others
                if re.match(r"^(set_disable_timing|set_case_analysis [01]) ", command)}
    return delays, commands


def check_constraints(read_sdc, signoff_sdc, mode):
    """The set's SDC as read against the sign-off's own, derates and uncertainty named."""
    problems, notes = [], []
    budgets, others = constraint_view(read_sdc)
    # sta writes loads in the kit's pF, the sign-off's timer in fF
    signoff_budgets, signoff_others = constraint_view(signoff_sdc, capacitance_scale=1e-3)
    added_delays, added_commands = handoff_additions(budgets, others, signoff_budgets, signoff_others)
    if added_delays:
        ports = sorted({key[4] for key in added_delays})
        notes.append(f"hand-off adds a zero input delay on {', '.join(ports)}")
    for command in sorted(added_commands):
        notes.append(f"hand-off adds {command}")
    budgets = set(budgets) - added_delays
    others = others - added_commands
    signoff_budgets = set(signoff_budgets)
    for keys, text in ((signoff_budgets - budgets, "no {} {} on {} ports (clock {}), which sign-off has"),
                       (budgets - signoff_budgets, "{} {} on {} ports (clock {}), which sign-off does not have")):
        groups = {}
        for command, clock, edge, side, port in sorted(keys):
            groups.setdefault((side, command, clock), []).append(port)
        for (side, command, clock), ports in groups.items():
            problems.append(text.format(side, command, len(ports), clock) + f": {', '.join(ports[:3])}"
                            + (", ..." if len(ports) > 3 else ""))
    for command in sorted(signoff_others - others)[:5]:
        problems.append(f"sign-off has, the set not: {command}")
    for command in sorted(others - signoff_others)[:5]:
        problems.append(f"the set has, sign-off not: {command}")

    derates = {}
    for command in others:
        match = re.match(r"^set_timing_derate (-early|-late) ([0-9.]+)( -cell_delay| -net_delay)?$", command)
        if match:
            derates.setdefault(match.group(1), set()).add(float(match.group(2)))
    for side, value in DERATES.items():
        if derates.get(side) != {value}:
            problems.append(f"derate {side} is {sorted(derates.get(side, []))}, not {value}")

    clock, period = MODES[mode]
    created, uncertainty = {}, {}
    for command in others:
        match = re.match(r"^create_clock -name (\S+) -period ([0-9.]+) ", command)
        if match:
            created[match.group(1)] = float(match.group(2))
        match = re.match(r"^set_clock_uncertainty (-setup|-hold) ([0-9.]+) (\S+)$", command)
        if match:
            uncertainty[(match.group(3), match.group(1))] = float(match.group(2))
    # The partition's one clock is called clk in every mode
    name = clock if clock in created else "clk"
    if abs(created.get(name, 0.0) - period) > 1e-6:
        problems.append(f"no clock {name} of {period:g} ns")
    elif (name, "-setup") not in uncertainty or (name, "-hold") not in uncertainty:
        problems.append(f"{name} has no setup or no hold uncertainty")
    else:
        notes.append(f"{name} {period:g} ns, uncertainty {uncertainty[(name, '-setup')]:g}/"
                     f"{uncertainty[(name, '-hold')]:g} ns, derate {DERATES['-early']}/{DERATES['-late']}")
    return problems, notes


# Sign-off figures

def signoff_figures(signoff_dir, level):
    report = os.path.join(signoff_dir, level, "report.json")
    try:
        with open(report) as handle:
            return json.load(handle)["figures"]
    except (OSError, ValueError, KeyError) as error:
        raise Failure(f"{report}: {error}") from error


def signoff_slack(signoff_dir, level, check, mode, corner):
    key = f"{check}_slack_{mode}_{CORNERS[corner]}_ns"
    figures = signoff_figures(signoff_dir, level)
    if key not in figures:
        raise Failure(f"{signoff_dir}/{level}/report.json: no {key}")
    return figures[key]


# One session

def run_session(job, arguments):
    level, view, mode, corner = job
    out = os.path.join(arguments.out, level, view, f"{mode}_{corner}")
    os.makedirs(out, exist_ok=True)
    for name in os.listdir(out):
        os.remove(os.path.join(out, name))
    cells = [f"{arguments.cell_dir}/sg13g2_stdcell_{CORNERS[corner]}.lib"]
    srams = [f"{arguments.kit}/sg13g2_sram/lib/{sram}_{SRAM_CORNERS[corner]}.lib" for sram in SRAMS]
    inputs = cells + srams + set_files(arguments.set, level, view, mode, corner)
    missing = [path for path in inputs if not os.path.isfile(path) or os.path.getsize(path) == 0]
    if missing:
        return {"error": f"missing {', '.join(missing)}"}

    module, partition = LEVELS[level]
    environment = dict(os.environ, HANDOFF_SET=arguments.set, HANDOFF_LEVEL=level, HANDOFF_MODULE=module,
                       HANDOFF_PARTITION=partition or "", HANDOFF_VIEW=view, HANDOFF_MODE=mode,
                       HANDOFF_CORNER=corner, HANDOFF_OUT=out, HANDOFF_CELL_DIR=arguments.cell_dir)
    start = time.monotonic()
    try:
        with open(os.path.join(out, "sta.log"), "w") as log:
            status = subprocess.run([arguments.sta, "-no_init", "-no_splash", "-threads", "1", "-exit", SESSION],
                                    stdout=log, stderr=subprocess.STDOUT, env=environment,
                                    timeout=SESSION_TIMEOUT_S).returncode
    except subprocess.TimeoutExpired:
        return {"error": f"sta took over {SESSION_TIMEOUT_S} s, see {out}/sta.log"}
    except OSError as error:
        return {"error": f"can't run {arguments.sta}: {error.strerror}"}
    seconds = time.monotonic() - start
    try:
        result = judge_session(out, status, job, arguments)
    except Failure as error:
        return {"error": str(error), "seconds": seconds}
    result["seconds"] = seconds
    return result


def judge_session(out, status, job, arguments):
    level, view, mode, corner = job
    problems = []

    # Tool log: the session prints nothing but its last line
    log = read_lines(f"{out}/sta.log")
    problems += [f"sta.log: {line.strip()}" for line in log if line != SESSION_END]
    if status != 0:
        problems.insert(0, f"sta exited with {status}")
    elif SESSION_END not in log:
        problems.insert(0, "the session did not reach its end")
    if problems:
        raise Failure("; ".join(problems[:4]))

    # check_setup, every class: each warning with its first few pins
    findings = []
    for line in read_lines(f"{out}/check_setup.rpt"):
        if line.startswith("Warning"):
            findings.append([line.removeprefix("Warning: ").rstrip(".")])
        elif line.strip() and findings:
            findings[-1].append(line.strip())
        elif line.strip():
            findings.append([line.strip()])
    for warning, *pins in findings:
        shown = ", ".join(pins[:3]) + (", ..." if len(pins) > 3 else "")
        problems.append(f"check_setup: {warning} ({shown})" if pins else f"check_setup: {warning}")

    # Parasitics
    counts = {}
    for line in read_lines(f"{out}/annotation.rpt"):
        match = re.match(r"^Found (\d+) (unannotated|partially unannotated) drivers\.$", line)
        if match:
            counts[match.group(2)] = int(match.group(1))
        elif not re.match(r"^ \S+$", line):
            problems.append(f"annotation.rpt: unparsed line: {line}")
    if set(counts) != {"unannotated", "partially unannotated"}:
        problems.append("annotation.rpt: no driver counts")
    elif counts["partially unannotated"]:
        problems.append(f"{counts['partially unannotated']} partially unannotated drivers")
    loaded = read_lines(f"{out}/unannotated_loaded.rpt")
    if loaded:
        problems.append(f"{len(loaded)} drivers with loads have no parasitics, first {loaded[0]}")

    # Constraints against the sign-off's
    problems += plain_sdc_problems(f"{arguments.set}/{level}/{level}_{mode}_{corner}.sdc")
    signoff_sdc = os.path.join(arguments.signoff, level, "timing", mode, CORNERS[corner], "effective.sdc")
    sdc_problems, notes = check_constraints(f"{out}/read.sdc", signoff_sdc, mode)
    problems += sdc_problems

    # Worst slack against the sign-off's. Sign-off times the top with the partitions' Liberty views,
    # so the flat top, which also holds the partitions' own register paths, is held to the worse of
    # the partition's and the top's figures. The flat top may still come out above the partition's
    # figure, up to the top's own, where the partition's worst path starts or ends at a port: that
    # path is timed to the port's budget there and through the real top path here (func_b slow
    # setup, rst_n to a reset recovery check).
    worst = {}
    for line in read_lines(f"{out}/worst.rpt"):
        match = re.match(r"^worst slack (max|min) (-?[0-9.]+(?:e[-+]?\d+)?)$", line)
        if not match:
            raise Failure(f"worst.rpt: unparsed line: {line}")
        worst[match.group(1)] = float(match.group(2))
    if set(worst) != {"max", "min"}:
        raise Failure("worst.rpt: no setup or no hold figure")
    _, period = MODES[mode]
    limit = TOLERANCE * period
    result = {"notes": notes, "limit": limit, "above": []}
    partition = LEVELS[level][1]
    flat = view == "netlist" and partition is not None
    for side, check in (("max", "setup"), ("min", "hold")):
        own = signoff_slack(arguments.signoff, level, check, mode, corner)
        reference = min(own, signoff_slack(arguments.signoff, partition, check, mode, corner)) if flat else own
        difference = worst[side] - reference
        result[check] = (worst[side], reference, difference)
        if flat and reference + limit < worst[side] <= own + limit:
            result["above"].append(f"{check} {worst[side]:.4f} ns is above the partition's {reference:.4f} ns "
                                   f"and within 1% of the top's {own:.4f} ns")
        elif abs(difference) > limit:
            problems.append(f"{check} {worst[side]:.4f} ns against {reference:.4f} ns at sign-off, "
                            f"{difference:+.4f} ns is over {limit:.4f} ns (1% of {period:g} ns)")
    result["problems"] = problems
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    build = os.environ.get("FLOW_BUILD", "build")
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    parser.add_argument("--set", default=f"{build}/handoff", help="hand-off set, one folder a level")
    parser.add_argument("--signoff", default=f"{build}/signoff", help="sign-off runs, one folder a level")
    parser.add_argument("--out", default=f"{build}/handoff_timing")
    parser.add_argument("--kit", default=kit)
    parser.add_argument("--cells", choices=("signoff", "kit"), default="signoff",
                        help="cell Liberty: sign-off's (the flow platform's), or the kit's for information")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--jobs", type=int, default=4, help="sessions side by side")
    parser.add_argument("--level", choices=tuple(LEVELS), action="append")
    parser.add_argument("--view", choices=("netlist", "liberty"), action="append")
    parser.add_argument("--mode", choices=tuple(MODES), action="append")
    parser.add_argument("--corner", choices=tuple(CORNERS), action="append")
    arguments = parser.parse_args()
    for name in ("set", "signoff", "out", "kit"):
        setattr(arguments, name, os.path.abspath(getattr(arguments, name)))
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
    arguments.cell_dir = f"{platform}/lib" if arguments.cells == "signoff" else f"{arguments.kit}/sg13g2_stdcell/lib"

    jobs = []
    for level in arguments.level or LEVELS:
        views = ("netlist", "liberty") if LEVELS[level][1] else ("netlist",)
        for view in views:
            if arguments.view and view not in arguments.view:
                continue
            for mode in arguments.mode or MODES:
                for corner in arguments.corner or CORNERS:
                    jobs.append((level, view, mode, corner))
    if not jobs:
        print("handoff timing: FAIL, no session selected")
        return 1
    os.makedirs(arguments.out, exist_ok=True)
    start = time.monotonic()

    # Set against its manifests, with the cell Liberty revision it was written for
    failures = []
    needed = {file for job in jobs for file in set_files(arguments.set, job[0], *job[1:])}
    revisions = {}
    for level in sorted({os.path.basename(os.path.dirname(file)) for file in needed}):
        try:
            failures += check_manifest(arguments.set, level, needed)
            revisions[level] = set_revision(arguments.set, level)
        except Failure as error:
            failures.append(str(error))
    try:
        revision = cell_revision(arguments.cell_dir)
    except RuntimeError as error:
        print(f"handoff timing: FAIL, {error}")
        return 1
    other = sorted({f"{level} {value}" for level, value in revisions.items() if value != revision})

    # Sessions
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = dict(zip(jobs, pool.map(lambda job: run_session(job, arguments), jobs)))
    elapsed = time.monotonic() - start

    # Table
    header = ("level", "view", "mode", "corner", "setup", "sign-off", "diff", "hold", "sign-off", "diff",
              "limit", "verdict")
    rows, notes, remarks = [], {}, []
    for job, result in results.items():
        level, view, mode, corner = job
        name = "/".join(job)
        if "error" in result:
            rows.append((level, view, mode, corner) + ("-",) * 7 + ("FAIL",))
            failures.append(f"{name}: {result['error']}")
            continue
        setup, hold = result["setup"], result["hold"]
        verdict = "FAIL" if result["problems"] else "pass"
        if result["above"]:
            verdict += ", by the top's figure"
            remarks += [f"{name}: {text}" for text in result["above"]]
        rows.append((level, view, mode, corner, f"{setup[0]:.4f}", f"{setup[1]:.4f}", f"{setup[2]:+.4f}",
                     f"{hold[0]:.4f}", f"{hold[1]:.4f}", f"{hold[2]:+.4f}", f"{result['limit']:.4f}", verdict))
        failures += [f"{name}: {problem}" for problem in result["problems"]]
        for note in result["notes"]:
            notes.setdefault(note, []).append(name)

    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    print("\n".join("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()
                    for row in [header] + rows))
    with open(os.path.join(arguments.out, "summary.tsv"), "w") as handle:
        handle.write(f"# written by scripts/handoff_timing.py for {arguments.set}, cells from {arguments.cell_dir} "
                     f"(revision {revision})\n")
        handle.write("\n".join("\t".join(row) for row in [header] + rows) + "\n")
    print("Slack in ns against the sign-off run's report.json, which must agree within 1% of the mode's period.")
    print("The flat top is held to the worse of the partition's and the top's figures, and may reach the top's.")
    print(f"Cell Liberty {arguments.cell_dir}, revision {revision}.")
    for note in sorted(notes):
        count = len(notes[note])
        print(f"constraints: {note}, in {count} session{'s' if count > 1 else ''}")
    for remark in remarks:
        print(f"flat top: {remark}")
    for failure in failures:
        print(f"  {failure}")
    sessions = f"{len(jobs)} session{'s' if len(jobs) > 1 else ''}"

    # Cells of another revision than the set's give figures for information, never a verdict
    if other:
        print(f"handoff timing: INFORMATION ONLY, cell Liberty revision {revision}, the set was written for "
              f"{', '.join(other)}; {len(failures)} findings in {sessions} ({elapsed:.0f} s)")
        return 2
    if failures:
        print(f"handoff timing: FAIL, {len(failures)} problems in {sessions} ({elapsed:.0f} s)")
        return 1
    print(f"handoff timing: PASS, {sessions} clean and within 1% of sign-off, cell Liberty revision {revision} "
          f"({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
