#!/usr/bin/env python3
"""Floorplan and scan check of fext."""

import argparse
import fnmatch
import glob
import os
import re
import sys


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set cfg\((\w+)\)\s+(.*?)\s*$", line)
            if not match:
                continue
            value = match.group(2)
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1]
            settings[match.group(1)] = value
    return settings


def read_lef_sizes(paths):
    sizes = {}
    pin_x = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pin_x[macro] = []
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "USE" and pin is not None and words[1] in ("POWER", "GROUND"):
                    pin = None
                elif words[0] == "RECT" and pin is not None:
                    pin_x[macro].append((float(words[1]) + float(words[3])) / 2)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return sizes, pin_x


def sections(path):
    found = {}
    current = None
    lines = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS"):
                    current = words[0]
                    lines = []
                elif words[0] == "DIEAREA":
                    found["DIEAREA"] = [int(value) for value in re.findall(r"-?\d+", line)]
                elif words[0] == "UNITS":
                    found["UNITS"] = int(words[3])
                elif words[0] == "ROW":
                    found.setdefault("ROWS", []).append(words)
            elif words[0] == "END" and words[1] == current:
                found[current] = " ".join(lines)
                current = None
            else:
                lines.append(line.strip())
    return found


def records(text):
    return [record.strip() for record in text.split(" ;") if record.strip().startswith("-")]


def read_def(path, sizes):
    parts = sections(path)
    design = {"units": parts["UNITS"], "die": parts["DIEAREA"]}
    design["components"] = {}
    for record in records(parts.get("COMPONENTS", "")):
        words = record.split()
        name, master = words[1], words[2]
        match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", record)
        status, x, y, orientation = (match.group(1), int(match.group(2)), int(match.group(3)),
                                     match.group(4)) if match else ("UNPLACED", 0, 0, "N")
        design["components"][name] = (master, status, x, y, orientation)
    design["pins"] = {}
    for record in records(parts.get("PINS", "")):
        words = record.split()
        layer = re.search(r"\+ LAYER (\w+)", record)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", record)
        design["pins"][words[1]] = (layer.group(1) if layer else None,
                                    (int(place.group(2)), int(place.group(3))) if place else None)
    design["blockages"] = []
    for record in records(parts.get("BLOCKAGES", "")):
        match = re.search(r"PLACEMENT.*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", record)
        if match:
            design["blockages"].append(("SOFT" in record, [int(value) for value in match.groups()]))
    design["nets"] = {}
    for record in records(parts.get("NETS", "")):
        name = record.split()[1]
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", record)
    rows = parts.get("ROWS", [])
    units = design["units"]
    row_boxes = []
    for words in rows:
        site = words[2]
        x, y, count_x, count_y, step_x = int(words[3]), int(words[4]), int(words[7]), int(words[9]), int(words[11])
        width, height = sizes[site]
        row_boxes.append((x, y, x + max(count_x * step_x, round(width * units)), y + count_y * round(height * units)))
    design["core"] = (min(box[0] for box in row_boxes), min(box[1] for box in row_boxes),
                      max(box[2] for box in row_boxes), max(box[3] for box in row_boxes))
    return design


class Checker:
    def __init__(self):
        self.failures = 0

    def check(self, condition, text):
        print(("ok    " if condition else "FAIL  ") + text)
        if not condition:
            self.failures += 1


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def macro_box(design, sizes, name):
    master, _, x, y, orientation = design["components"][name]
    width, height = sizes[master]
    units = design["units"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + round(width * units), y + round(height * units))


def pin_edge(design, sizes, pin_x, name):
    master, _, _, _, orientation = design["components"][name]
    width = sizes[master][0]
    mean = sum(pin_x[master]) / len(pin_x[master])
    left = mean < width / 2
    if orientation in ("FN", "MY", "S", "R180"):
        left = not left
    return "west" if left else "east"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", default="flow/fext.cfg.tcl")
    parser.add_argument("--floorplan", required=True, help="DEF written at the floorplan")
    parser.add_argument("--placed", required=True, help="DEF written after global placement")
    arguments = parser.parse_args()

    settings = read_settings(arguments.config)
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    for flavour in settings["flavours"].split():
        lefs += glob.glob(os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_*.lef"))
    for macro in settings["macros"].split():
        lefs.append(os.path.join(platform, "lef", f"{macro}.lef"))
    print("Reading cell sizes")
    sizes, pin_x = read_lef_sizes(lefs)
    sizes[settings["site"]] = (0.054, 0.27)
    checker = Checker()

    # Utilization, aspect and inset at the floorplan
    print(f"Reading {arguments.floorplan}")
    floorplan = read_def(arguments.floorplan, sizes)
    units = floorplan["units"]
    core = floorplan["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units / units
    cell_area = 0.0
    for master, *_ in floorplan["components"].values():
        if master == settings["tap_cell"] or master.startswith(("FILLER", "DECAP")):
            continue
        width, height = sizes[master]
        cell_area += width * height
    utilization = cell_area / core_area
    target = float(settings["utilization"])
    checker.check(abs(utilization - target) <= 0.02,
                  f"utilization {utilization:.3f} at the floorplan, target {target:.2f} +- 0.02")
    die = floorplan["die"]
    die_width = (die[2] - die[0]) / units
    die_height = (die[3] - die[1]) / units
    aspect = float(settings["aspect"])
    checker.check(abs(die_height / die_width / aspect - 1) <= 0.02,
                  f"die {die_width:.3f} x {die_height:.3f} um, aspect {die_height / die_width:.3f}, target {aspect} +- 2%")
    inset = min(core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3]) / units
    margin = float(settings["core_margin"])
    checker.check(margin <= inset + 1e-6 and inset < margin + 0.27,
                  f"core inset {inset:.3f} um, target {margin} um")

    # Macros, keep-outs and channels after global placement
    print(f"Reading {arguments.placed}")
    placed = read_def(arguments.placed, sizes)
    units = placed["units"]
    core = placed["core"]
    macros = {name: entry for name, entry in placed["components"].items() if entry[0] in settings["macros"].split()}
    checker.check(len(macros) == 12, f"{len(macros)} macros, 12 planned")
    middle_y = (core[1] + core[3]) / 2
    middle_x = (core[0] + core[2]) / 2
    plan = []
    for name in macros:
        if "u_err_buf" in name:
            plan.append((name, "MY", "east", "west", lambda box: box[1] >= middle_y))
        elif "u_est_buf" in name:
            plan.append((name, "MY", "east", "west", lambda box: box[3] <= middle_y))
        elif "u_hist_lo" in name or "u_hist_hi" in name:
            plan.append((name, "MY", "east", "centre", lambda box: box[0] < middle_x < box[2]))
        elif "u_coef_a" in name or "u_coef_b" in name:
            plan.append((name, "R0", "west", "east", lambda box: True))
        else:
            checker.check(False, f"macro {name} has no place in the plan")
    keepout = float(settings["pin_keepout"]) * units
    for name, orientation, facing, edge, where in plan:
        entry = macros[name]
        box = macro_box(placed, sizes, name)
        checker.check(entry[1] in ("FIXED", "FIRM"), f"{name} is {entry[1]}")
        checker.check(entry[4] in ({orientation, "FN"} if orientation == "MY" else {orientation, "N"}),
                      f"{name} orientation {entry[4]}, planned {orientation}")
        checker.check(pin_edge(placed, sizes, pin_x, name) == facing, f"{name} pins face {facing}")
        if edge == "west":
            checker.check(box[0] == core[0], f"{name} stands on the west core edge")
        elif edge == "east":
            checker.check(core[2] - box[2] < 0.054 * units * 2, f"{name} stands on the east core edge")
        checker.check(where(box), f"{name} lies in its planned part of the core")
        front = [rect for soft, rect in placed["blockages"]
                 if (rect[0] == box[2] if facing == "east" else rect[2] == box[0])
                 and rect[2] - rect[0] >= keepout - 1 and rect[1] <= box[1] and rect[3] >= box[3]]
        checker.check(len(front) > 0, f"{name} has a keep-out of {keepout / units:.1f} um in front of its pins")
    channel = float(settings["channel"]) * units
    stacks = [("u_hist_lo", "u_hist_hi")]
    stacks += [(f"u_bank[^0-9]*{bank}[^0-9].*u_coef_a", f"u_bank[^0-9]*{bank}[^0-9].*u_coef_b")
               for bank in range(sum(1 for name in macros if "u_coef_a" in name))]
    for upper_pattern, lower_pattern in stacks:
        upper = [name for name in macros if re.search(upper_pattern, name)]
        lower = [name for name in macros if re.search(lower_pattern, name)]
        if len(upper) != 1 or len(lower) != 1:
            checker.check(False, f"stack {upper_pattern} over {lower_pattern} not found")
            continue
        upper_box = macro_box(placed, sizes, upper[0])
        lower_box = macro_box(placed, sizes, lower[0])
        gap = upper_box[1] - lower_box[3]
        blocked = any(soft and rect[1] <= lower_box[3] and rect[3] >= upper_box[1] for soft, rect in placed["blockages"])
        checker.check(gap >= channel and blocked,
                      f"channel of {gap / units:.2f} um with a soft blockage between {upper[0]} and {lower[0]}")

    # Ports on their edges, on the signal layers
    layers = [f"M{index}" for index in range(1, 10)]
    signal_layers = layers[layers.index(settings["min_layer"]):layers.index(settings["max_layer"]) + 1]
    checker.check(settings["min_layer"] == "M1" and settings["max_layer"] == "M7",
                  f"signal layers {settings['min_layer']} to {settings['max_layer']} in the settings")
    die = placed["die"]
    edges = {"west": ["line_*", "clk_root", "clk_sync", "rst_n"],
             "north": ["clk_reg", "rst_reg_n", "reg_*"],
             "south": ["scan_*"]}
    wrong = []
    for name, (layer, location) in placed["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        expected = [edge for edge, patterns in edges.items() if matches(name, patterns)]
        if not expected or location is None:
            wrong.append(f"{name} (no edge planned or not placed)")
            continue
        x, y = location
        actual = {"west": x <= die[0] + units, "north": y >= die[3] - units, "south": y <= die[1] + units}
        if not actual[expected[0]] or layer not in signal_layers:
            wrong.append(f"{name} at ({x / units:.2f}, {y / units:.2f}) on {layer}")
    checker.check(not wrong, f"every port on its edge ({len(placed['pins']) - 2} ports)" +
                  ("" if not wrong else ": " + ", ".join(wrong[:8])))
    line_in = [placed["pins"][name][1][1] for name in placed["pins"]
               if matches(name, ["line_dec*", "line_err*", "line_in_valid", "line_block_start"])]
    line_out = [placed["pins"][name][1][1] for name in placed["pins"] if matches(name, ["line_est*"])]
    clock_unit = [placed["pins"][name][1][1] for name in ("clk_root", "clk_sync", "rst_n")]
    checker.check(max(line_out) < min(clock_unit) and max(clock_unit) < min(line_in),
                  "clock unit ports lie between the line output and line input groups")
    checker.check(not any(layer not in signal_layers for layer, _ in placed["pins"].values() if layer),
                  "no port above the top signal layer")

    # Scan flops and chains
    unscanned = settings["unscanned"].split()
    scan_flops = settings["scan_flops"].split()
    scan_cell = settings["scan_cell"]
    plain = [name for name, entry in placed["components"].items()
             if matches(entry[0], scan_flops) and not matches(name, unscanned)]
    # Spare flops hold no state until a change uses them, so no chain passes them
    spares = {name for name, entry in placed["components"].items()
              if entry[0] == scan_cell and name.startswith("spare_ff_")}
    scanned = {name for name, entry in placed["components"].items() if entry[0] == scan_cell} - spares
    checker.check(not plain, f"{len(scanned)} scan flops, {len(plain)} functional flops left unscanned, "
                  f"{len(spares)} spare flops off the chains" + ("" if not plain else ": " + ", ".join(plain[:5])))
    net_of = {}
    loads = {}
    for net, connections in placed["nets"].items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net
            loads.setdefault(net, []).append((instance, pin))
    chains = int(settings["scan_chains"])
    lockup = settings["lockup_cell"]
    seen = set()
    complete = 0
    for index in range(chains):
        net = net_of.get(("PIN", f"scan_in[{index}]"))
        length = 0
        latches = 0
        ended = False
        while net is not None and length + latches <= len(scanned) + chains:
            if ("PIN", f"scan_out[{index}]") in loads.get(net, []):
                ended = True
                break
            step = [(instance, pin) for instance, pin in loads.get(net, [])
                    if (pin == "SI" and instance in scanned) or
                    (pin == "D" and placed["components"].get(instance, ("",))[0] == lockup)]
            if len(step) != 1 or step[0][0] in seen:
                break
            instance = step[0][0]
            seen.add(instance)
            if instance in scanned:
                length += 1
                net = net_of.get((instance, "QN"))
            else:
                latches += 1
                net = net_of.get((instance, "Q"))
        complete += ended
        checker.check(ended and length > 0,
                      f"chain {index}: scan_in[{index}] to scan_out[{index}], {length} flops, {latches} lockup latches")
    checker.check(complete == chains and len(seen & scanned) == len(scanned),
                  f"{complete} complete chains of {chains}, {len(seen & scanned)} of {len(scanned)} scan flops on them")

    print(f"Floorplan check: {checker.failures} failed" if checker.failures else "Floorplan check: all passed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
