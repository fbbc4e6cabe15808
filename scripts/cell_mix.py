#!/usr/bin/env python3
"""Cell mix and outline check of fext."""

import argparse
import fnmatch
import glob
import os
import re
import sys

PHYSICAL_CLASSES = {"WELLTAP", "SPACER", "ENDCAP", "ANTENNACELL"}


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set cfg\((\w+)\)\s+(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "area": 0.0}
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    masters[name]["area"] = float(words[1]) * float(words[3])
                elif name and words[0] == "END" and words[1:] == [name]:
                    name = None
    return masters


def read_def(path):
    layout = {"die": None, "rows": [], "components": [], "dbu": 1000.0}
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                layout["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                points = [int(value) for value in re.findall(r"-?\d+", line)]
                xs, ys = points[0::2], points[1::2]
                layout["die"] = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "ROW":
                x, y = int(words[3]), int(words[4])
                count_x, count_y = int(words[7]), int(words[9])
                step_x, step_y = int(words[11]), int(words[12])
                layout["rows"].append((x, y, count_x, count_y, step_x, step_y))
            elif words[0] == "COMPONENTS":
                section = "components"
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                section = None
            elif section == "components" and words[0] == "-":
                layout["components"].append((words[1], words[2]))
    return layout


class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, condition, text):
        if condition:
            self.passed += 1
            print(f"PASS {text}")
        else:
            self.failed += 1
            print(f"FAIL {text}")


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", default="flow/fext.cfg.tcl")
    parser.add_argument("--def", dest="layout", default="build/fext/final.def",
                        help="newest layout, for the cell mix and the die outline")
    parser.add_argument("--floorplan", default="build/fext/2_floorplan.def",
                        help="floorplan, for the starting utilization")
    parser.add_argument("--slvt-max", type=float, default=0.28)
    parser.add_argument("--aspect", type=float, default=1.6)
    parser.add_argument("--aspect-tolerance", type=float, default=0.02)
    parser.add_argument("--utilization", type=float, default=0.53)
    parser.add_argument("--utilization-tolerance", type=float, default=0.02)
    options = parser.parse_args()
    checker = Checker()

    # Read the settings and every cell view of the kit
    settings = read_settings(options.config)
    platform = settings["platform"]
    if "FLOW_HOME" in settings["platform"]:
        home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
        platform = f"{home}/platforms/asap7"
    lefs = sorted(glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_*.lef"))
    lefs += [f"{platform}/lef/{macro}.lef" for macro in settings["macros"].split()]
    masters = read_lef(lefs)
    print(f"Read {len(masters)} cell views from {len(lefs)} LEF files")

    # Count the threshold flavours of the logic cells
    print(f"Reading {options.layout}")
    layout = read_def(options.layout)
    flavours = {"SL": 0, "R": 0, "L": 0, "other": 0}
    unknown = set()
    for _, master in layout["components"]:
        view = masters.get(master)
        if view is None:
            unknown.add(master)
            continue
        kind = view["class"].split()
        if kind[:1] == ["BLOCK"] or kind[-1:] and kind[-1] in PHYSICAL_CLASSES:
            continue
        suffix = master.rsplit("_", 1)[-1]
        flavours[suffix if suffix in flavours else "other"] += 1
    cells = sum(flavours.values())
    checker.check(not unknown, f"{len(unknown)} masters without a LEF view {sorted(unknown)[:3]}")
    checker.check(cells > 0, f"{cells} logic cells, taps, fillers and macros aside")
    if cells:
        share = flavours["SL"] / cells
        print(f"  SLVT {flavours['SL']}, RVT {flavours['R']}, LVT {flavours['L']}, other {flavours['other']}")
        checker.check(share <= options.slvt_max,
                      f"SLVT share {100 * share:.2f}% of {cells} cells, limit {100 * options.slvt_max:.0f}%")

    # Check the die outline
    if layout["die"] is None:
        checker.check(False, "no DIEAREA in the layout")
    else:
        x0, y0, x1, y1 = layout["die"]
        width = (x1 - x0) / layout["dbu"]
        height = (y1 - y0) / layout["dbu"]
        aspect = height / width
        checker.check(abs(aspect / options.aspect - 1) <= options.aspect_tolerance,
                      f"die {width:.3f} x {height:.3f} um, aspect {aspect:.4f}:1, "
                      f"target {options.aspect}:1 within {100 * options.aspect_tolerance:.0f}%")

    # Sum the floorplan's cell area, with each flop to be scanned at its scan twin's area
    print(f"Reading {options.floorplan}")
    floorplan = read_def(options.floorplan)
    scan_area = masters[settings["scan_cell"]]["area"]
    scan_flops = settings["scan_flops"].split()
    unscanned = settings["unscanned"].split()
    cell_area = 0.0
    macro_area = 0.0
    for name, master in floorplan["components"]:
        view = masters.get(master)
        if view is None:
            checker.check(False, f"floorplan master {master} has no LEF view")
            continue
        kind = view["class"].split()
        if kind[:1] == ["BLOCK"]:
            macro_area += view["area"]
        elif kind[-1:] and kind[-1] in PHYSICAL_CLASSES:
            continue
        elif matches(master, scan_flops) and not matches(name, unscanned):
            cell_area += scan_area
        else:
            cell_area += view["area"]

    # Take the core as the rows' bounding box
    if not floorplan["rows"]:
        checker.check(False, "no rows in the floorplan")
    else:
        dbu = floorplan["dbu"]
        rows = floorplan["rows"]
        heights = sorted({row[1] for row in rows})
        row_height = min((upper - lower for lower, upper in zip(heights, heights[1:])), default=0)
        left = min(row[0] for row in rows)
        right = max(row[0] + row[2] * row[4] for row in rows)
        core_width = (right - left) / dbu
        core_height = (heights[-1] + row_height - heights[0]) / dbu
        core_area = core_width * core_height
        utilization = (cell_area + macro_area) / core_area
        print(f"  cells {cell_area:.1f} um2, macros {macro_area:.1f} um2, core {core_width:.3f} x {core_height:.3f} um")
        checker.check(abs(utilization - options.utilization) <= options.utilization_tolerance,
                      f"starting utilization {100 * utilization:.2f}%, target {100 * options.utilization:.0f}% "
                      f"within {100 * options.utilization_tolerance:.0f} points")

    print(f"{checker.passed} passed, {checker.failed} failed")
    return 1 if checker.failed else 0


if __name__ == "__main__":
    sys.exit(main())
