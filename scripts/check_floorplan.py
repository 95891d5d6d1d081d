#!/usr/bin/env python3
"""Holds a level's floorplan and placed DEF, and its flow settings, to the floorplan and scan targets."""

import argparse
import os
import re
import sys
import tomllib

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
KIT_LEFS = [
    f"{KIT}/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
    f"{KIT}/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef",
    f"{KIT}/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef",
]
SRAM_256 = "RM_IHPSG13_2P_256x32_c2_bm_bist"
SRAM_512 = "RM_IHPSG13_2P_512x32_c2_bm_bist"
PLAIN_FLOP = "sg13g2_dfrbpq_1"
SCAN_FLOP = "sg13g2_sdfrbpq_1"

UTILIZATION_TOLERANCE = 0.01
SRAM_CHANNEL_TOLERANCE = 0.5
TM2_WIDE = 5.0
TM2_SPACING = 5.0
TM2_RUN = 50.0


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def flow_settings(levels):
    settings = {}
    for level in levels:
        for line in open(f"flow/{level}/setup.tcl"):
            match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


class Def:
    def __init__(self, path):
        text = open(path).read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        box = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()
        self.die = [self.um(value) for value in box]
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, _, count, _, step, _ = match.groups()
            self.rows.append((self.um(x), self.um(y), self.um(x) + int(count) * self.um(step)))
        self.components = {}
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
        for match in re.finditer(r"- (\S+) (\S+)(.*?);", section, re.S):
            name, master, rest = match.groups()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            location = (self.um(place.group(2)), self.um(place.group(3)), place.group(4)) if place else None
            self.components[name] = (master, location)
        self.pins = {}
        section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
        for block in section.split("\n    - ")[1:]:
            name = block.split()[0]
            if "+ SPECIAL" in block:
                continue
            layer = re.search(r"\+ LAYER (\S+)", block)
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
            if layer and place:
                self.pins[name.replace("\\", "")] = (layer.group(1), self.um(place.group(2)), self.um(place.group(3)))
            else:
                self.pins[name.replace("\\", "")] = None
        self.nets = {}
        nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
        if nets:
            for match in re.finditer(r"- (\S+)((?: \( [^)]* \))*)", re.sub(r"\s+", " ", nets.group(1))):
                self.nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
        self.special = []
        special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
        if special:
            for match in re.finditer(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE \S+ \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", special.group(1)):
                layer, width, x1, y1, x2, y2 = match.groups()
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                self.special.append((layer, self.um(width), self.um(x1), self.um(y1), self.um(x2), self.um(y2)))

    def um(self, value):
        return int(value) / self.units

    def core(self):
        return (min(row[0] for row in self.rows), min(row[1] for row in self.rows),
                max(row[2] for row in self.rows), max(row[1] for row in self.rows))


def box_of(component, sizes):
    master, (x, y, orientation) = component
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


class Checker:
    def __init__(self):
        self.failures = 0

    def expect(self, good, text):
        print(("ok    " if good else "FAIL  ") + text)
        if not good:
            self.failures += 1


def utilization(layout, sizes):
    area = 0.0
    for master, _ in layout.components.values():
        width, height = sizes[master]
        if master == PLAIN_FLOP:
            width = sizes[SCAN_FLOP][0]
        area += width * height
    x1, y1, x2, y2 = layout.core()
    row_height = sizes[PLAIN_FLOP][1]
    return area / ((x2 - x1) * (y2 + row_height - y1))


def check_halo(check, layout, sizes, macros, halo):
    for name in macros:
        mx1, my1, mx2, my2 = box_of(layout.components[name], sizes)
        mx1, my1, mx2, my2 = mx1 - halo, my1 - halo, mx2 + halo, my2 + halo
        inside = 0
        for other, component in layout.components.items():
            if other in macros or component[1] is None:
                continue
            x1, y1, x2, y2 = box_of(component, sizes)
            if x1 < mx2 and x2 > mx1 and y1 < my2 and y2 > my1:
                inside += 1
        check.expect(inside == 0, f"halo {halo} um around {name}: {inside} cells inside")


def check_scan(check, layout, allowed_plain):
    plain = [name for name, (master, _) in layout.components.items() if re.match(r"sg13g2_dfrbp", master)]
    stray = [name for name in plain if not re.match(allowed_plain, name.replace("\\", ""))]
    scan = [name for name, (master, _) in layout.components.items() if re.match(r"sg13g2_sdfrbp", master)]
    check.expect(len(scan) > 0 and not stray,
                 f"scan flops: {len(scan)} (sizes of {SCAN_FLOP}), {len(plain)} plain ({len(stray)} outside the mux control)")

    # Nets by pin, and buffer inputs by output net, so that repair buffers are looked through
    net_of = {}
    buffer_input = {}
    for net, connections in layout.nets.items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net
    for net, connections in layout.nets.items():
        for instance, pin in connections:
            master = layout.components.get(instance, ("", None))[0]
            if master.startswith("sg13g2_buf_") and pin == "X":
                buffer_input[net] = (net_of.get((instance, "A")), 0)
            elif master.startswith("sg13g2_inv_") and pin == "Y":
                buffer_input[net] = (net_of.get((instance, "A")), 1)

    def source(net):
        inverted = 0
        for _ in range(64):
            if net not in buffer_input:
                break
            net, flip = buffer_input[net]
            inverted ^= flip
        return net if not inverted else f"~{net}"

    unenabled = [name for name in scan if source(net_of.get((name, "SCE"))) != "scan_en"]
    check.expect(not unenabled, f"scan enable on every scan flop: {len(unenabled)} without")
    stitched = sum(1 for name in scan if source(net_of.get((name, "SCD"))) != source(net_of.get((name, "Q"))))
    print(f"info  chains: {stitched} of {len(scan)} scan inputs stitched")


def check_partition(check, settings, limits, floorplan, placed, sizes):
    target = float(settings["utilization"])
    start = utilization(floorplan, sizes)
    check.expect(abs(start - target) <= UTILIZATION_TOLERANCE,
                 f"starting utilization {100 * start:.1f}% against {100 * target:.0f}% +- {100 * UTILIZATION_TOLERANCE:.0f}")
    print(f"info  placed utilization {100 * utilization(placed, sizes):.1f}%")

    srams = sorted((name for name, (master, _) in placed.components.items() if master.startswith("RM_IHPSG13")),
                   key=lambda name: placed.components[name][1][1])
    masters = [placed.components[name][0] for name in srams]
    check.expect(masters == [SRAM_256, SRAM_512, SRAM_512], f"SRAM stack south to north: {masters}")
    orientations = [placed.components[name][1][2] for name in srams]
    check.expect(orientations == ["FS", "FS", "N"], f"SRAM orientations south to north: {orientations}")
    core_x = placed.core()[0]
    west = [placed.components[name][1][0] for name in srams]
    check.expect(all(abs(x - float(settings["core_margin_x"])) < 0.01 for x in west), f"SRAMs on the west edge at x {west}")
    boxes = [box_of(placed.components[name], sizes) for name in srams]
    channels = [boxes[i + 1][1] - boxes[i][3] for i in range(len(boxes) - 1)]
    channel = float(settings["sram_channel"])
    check.expect(all(abs(value - channel) <= SRAM_CHANNEL_TOLERANCE for value in channels),
                 f"SRAM channels {['%.2f' % value for value in channels]} um against {channel}")
    check_halo(check, placed, sizes, srams, float(settings["macro_halo"]))

    die_x1, die_y1, die_x2, die_y2 = placed.die
    adc = re.compile(r"adc_")
    wrong = []
    for name, pin in placed.pins.items():
        if pin is None:
            wrong.append(f"{name} unplaced")
            continue
        layer, x, y = pin
        if layer != settings["pin_layer"]:
            wrong.append(f"{name} on {layer}")
        if adc.match(name):
            if abs(y - die_y1) > 1 or x < die_x2 - float(settings["adc_span"]):
                wrong.append(f"{name} at ({x}, {y})")
        elif abs(y - die_y2) > 1:
            wrong.append(f"{name} at ({x}, {y})")
    clock = placed.pins.get(settings["clock_pin"])
    if clock and abs(clock[1] - float(settings["clock_pin_x"])) > 0.5:
        wrong.append(f"clock pin at x {clock[1]}")
    check.expect(not wrong, f"pin sides and layer: {len(wrong)} wrong {wrong[:4]}")

    top = settings["signal_layers"].split("-")[1]
    check.expect(top == limits["routing"]["top_layer"], f"top routing layer {top} against {limits['routing']['top_layer']}")
    check_scan(check, placed, r"$^")


def check_top(check, settings, limits, floorplan, placed, sizes):
    die_x1, die_y1, die_x2, die_y2 = placed.die
    ratio = (die_x2 - die_x1) / (die_y2 - die_y1)
    check.expect(abs(ratio - float(settings["aspect"])) < 0.01, f"die {die_x2:.1f} x {die_y2:.1f} um, ratio {ratio:.3f}")
    partitions = sorted((name for name, (master, _) in placed.components.items() if master == "roi_partition"),
                        key=lambda name: placed.components[name][1][0])
    check.expect(len(partitions) == 4, f"partitions: {partitions}")
    boxes = [box_of(placed.components[name], sizes) for name in partitions]
    margin = float(settings["edge_margin"])
    channels = [boxes[i + 1][0] - boxes[i][2] for i in range(len(boxes) - 1)]
    check.expect(all(value <= float(settings["partition_channel"]) + 0.01 for value in channels),
                 f"channels between partitions {['%.2f' % value for value in channels]} um, at most {settings['partition_channel']}")
    check.expect(abs(boxes[0][0] - margin) < 0.5 and abs(die_x2 - boxes[-1][2] - margin) < 0.5,
                 f"west and east margins {boxes[0][0]:.2f} and {die_x2 - boxes[-1][2]:.2f} um")
    check.expect(all(abs(box[1] - float(settings["south_strip"])) < 0.5 for box in boxes), "partitions in a row above the south strip")
    orientations = [placed.components[name][1][2] for name in partitions]
    check.expect(all(value == "N" for value in orientations), f"partition orientations {orientations}")
    check_halo(check, placed, sizes, partitions, float(settings["partition_halo"]))

    band_bottom = boxes[0][3]
    wrong = []
    for name, pin in placed.pins.items():
        if pin is None:
            wrong.append(f"{name} unplaced")
            continue
        layer, x, y = pin
        group = re.match(r"adc(\d)_", name)
        if group:
            box = boxes[int(group.group(1))]
            if abs(y - die_y1) > 1 or not box[0] <= x <= box[2]:
                wrong.append(f"{name} at ({x}, {y})")
        elif re.match(r"(prim|wave)_", name):
            middle = die_x2 / 2
            if abs(y - die_y2) > 1 or abs(x - middle) > float(settings["stream_span"]) / 2:
                wrong.append(f"{name} at ({x}, {y})")
        elif abs(x - die_x1) > 1 or y < band_bottom:
            wrong.append(f"{name} at ({x}, {y})")
    check.expect(not wrong, f"pin sides: {len(wrong)} wrong {wrong[:4]}")

    top = settings["signal_layers"].split("-")[1]
    check.expect(top == limits["routing"]["top_layer"], f"top routing layer {top} against {limits['routing']['top_layer']}")

    lines = [shape for shape in placed.special if shape[0] == "TopMetal2"]
    close = 0
    for i, a in enumerate(lines):
        for b in lines[i + 1:]:
            if max(a[1], b[1]) <= TM2_WIDE:
                continue
            if a[3] == a[5] and b[3] == b[5]:
                run = min(max(a[2], a[4]), max(b[2], b[4])) - max(min(a[2], a[4]), min(b[2], b[4]))
                gap = abs(a[3] - b[3]) - (a[1] + b[1]) / 2
            elif a[2] == a[4] and b[2] == b[4]:
                run = min(max(a[3], a[5]), max(b[3], b[5])) - max(min(a[3], a[5]), min(b[3], b[5]))
                gap = abs(a[2] - b[2]) - (a[1] + b[1]) / 2
            else:
                continue
            if run > TM2_RUN and 0 < gap < TM2_SPACING:
                close += 1
    check.expect(len(lines) > 0 and close == 0,
                 f"TopMetal2 spacing: {len(lines)} lines, {close} pairs closer than {TM2_SPACING} um (TM2.bR)")
    check_scan(check, placed, r"u_clk_ctrl\.")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["roi_partition", "fraser_roi", "roi_partition_lp", "fraser_roi_lp",
                                          "roi_partition_r21", "fraser_roi_r21"])
    parser.add_argument("--build", default="build")
    parser.add_argument("--floorplan", help="floorplan DEF, default BUILD/LEVEL/floorplan.def")
    parser.add_argument("--placed", help="placed DEF, default BUILD/LEVEL/place.def")
    args = parser.parse_args()

    floorplan_path = args.floorplan or f"{args.build}/{args.level}/floorplan.def"
    placed_path = args.placed or f"{args.build}/{args.level}/place.def"
    for path in (floorplan_path, placed_path):
        if not os.path.exists(path):
            print(f"FAIL  {path} is missing")
            return 1
    # A respin level has the released level's targets and limits, with its own settings read after
    # the released level's, as its layout reads them. Release 2.1 reads release 2.0's in between.
    released = re.sub(r"_(lp|r21)$", "", args.level)
    release = args.level[len(released) + 1:]
    levels = [released] + {"": [], "lp": [args.level], "r21": [f"{released}_lp", args.level]}[release]
    lefs = list(KIT_LEFS)
    if released == "fraser_roi":
        partition = f"roi_partition_{release}" if release else "roi_partition"
        lefs.append(f"{args.build}/{partition}/{partition}.lef")
    sizes = lef_sizes(lefs)
    settings = flow_settings(levels)
    with open(f"signoff/{released}.limits.toml", "rb") as file:
        limits = tomllib.load(file)

    check = Checker()
    floorplan = Def(floorplan_path)
    placed = Def(placed_path)
    if released == "roi_partition":
        check_partition(check, settings, limits, floorplan, placed, sizes)
    else:
        check_top(check, settings, limits, floorplan, placed, sizes)
    print(f"{args.level}: {check.failures} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
