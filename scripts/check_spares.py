#!/usr/bin/env python3
"""Spare cell check of fext."""

import argparse
import glob
import math
import os
import re
import sys

SET_KINDS = [
    ("inv", "INVx1", 2),
    ("inv4", "INVx4", 1),
    ("buf", "BUFx2", 1),
    ("buf4", "BUFx4f", 1),
    ("nand2", "NAND2x1", 2),
    ("nor2", "NOR2x1", 2),
    ("and2", "AND2x2", 1),
    ("or2", "OR2x2", 1),
    ("aoi22", "AOI22x1", 1),
    ("oai22", "OAI22x1", 1),
    ("ao22", "AO22x1", 1),
    ("xor2", "XOR2x1", 1),
    ("tielo", "TIELOx1", 1),
    ("tiehi", "TIEHIx1", 1),
]
FLOP_CELL = "SDFHx1"
TIE_LOW_CELL = "TIELOx1"
DOMAINS = ["root", "half", "qtr", "reg"]

# clk_reg has no clock gate of its own. Its tree starts at the scan clock mux,
# which passes port clk_reg (A1) in function and scan_clk (B1) in test.
TREE_SOURCES = {
    "u_clkgen.u_root_gate.u_icg": "root",
    "u_clkgen.u_half_gate.u_icg": "half",
    "u_clkgen.u_qtr_gate.u_icg": "qtr",
    "u_clkgen.u_reg_mux.u_mux": "reg",
}
REG_MUX = "u_clkgen.u_reg_mux.u_mux"
TREE_CELLS = ("BUF", "INV", "CKINV", "HB")

SET_NAME = re.compile(r"spare_r(\d+)c(\d+)_([a-z0-9]+?)(?:_(\d+))?$")
FLOP_NAME = re.compile(r"spare_ff_([a-z0-9]+)_(\d+)(_tielo)?$")
PLACEMENT = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


class LayoutError(Exception):
    pass


def lef_files(paths):
    files = []
    for path in paths:
        if os.path.isdir(path):
            files += sorted(glob.glob(os.path.join(path, "*.lef")))
        elif os.path.isfile(path):
            files.append(path)
        else:
            raise LayoutError(f"no LEF file or folder {path}")
    if not files:
        raise LayoutError(f"no LEF files in {' '.join(paths)}")
    return files


def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        macro = None
        site = None
        pin = None
        properties = False
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS" or properties:
                    properties = words != ["END", "PROPERTYDEFINITIONS"]
                    continue
                if macro is None:
                    if words[0] == "MACRO":
                        macro = words[1]
                        masters[macro] = {"class": "", "size": (0.0, 0.0), "pins": {}}
                    elif words[0] == "SITE":
                        site = words[1]
                    elif words[0] == "SIZE" and site:
                        sites[site] = (float(words[1]), float(words[3]))
                    elif words[0] == "END" and words[1:] == [site]:
                        site = None
                    continue
                view = masters[macro]
                if words[0] == "CLASS" and pin is None:
                    view["class"] = words[1]
                elif words[0] == "SIZE":
                    view["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    view["pins"][pin] = "INPUT"
                elif words[0] == "DIRECTION" and pin:
                    view["pins"][pin] = words[1]
                elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                    view["pins"].pop(pin, None)
                elif words[0] == "END" and words[1:] == [pin]:
                    pin = None
                elif words[0] == "END" and words[1:] == [macro]:
                    macro = None
    return masters, sites


def read_def(path, masters, sites):
    if not os.path.isfile(path):
        raise LayoutError(f"no layout {path}")
    layout = {"dbu": None, "rows": [], "sections": [], "components": {}, "places": {},
              "nets": {}, "pin_net": {}, "ports": {}}
    blocks = {name for name, master in masters.items() if master["class"] == "BLOCK"}
    section = None
    record = ""
    collecting = False
    ended = False
    net = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue

            # Nets, their pins ahead of the first property
            if section == "NETS":
                if text.startswith("- "):
                    net = text.split(None, 2)[1]
                    layout["nets"][net] = []
                    collecting = True
                elif text.startswith("END NETS"):
                    section = None
                    continue
                elif not text.startswith("("):
                    collecting = False
                if collecting:
                    head = text.split(" + ", 1)
                    for instance, pin in CONNECTION.findall(head[0]):
                        layout["nets"][net].append((instance, pin))
                        layout["pin_net"][(instance, pin)] = net
                    if len(head) > 1 or text.endswith(";"):
                        collecting = False
                continue

            # Components and ports, one record up to its semicolon
            if section in ("COMPONENTS", "PINS"):
                if text.startswith("END "):
                    if record:
                        raise LayoutError(f"{path}:{number}: {section} record without its end")
                    section = None
                    continue
                record = f"{record} {text}" if record else text
                if not record.endswith(";"):
                    continue
                words = record.split()
                if words[0] != "-" or len(words) < 3:
                    raise LayoutError(f"{path}:{number}: unreadable {section} record")
                if section == "COMPONENTS":
                    name, master = words[1], words[2]
                    if name in layout["components"]:
                        raise LayoutError(f"{path}:{number}: {name} placed twice")
                    layout["components"][name] = master
                    if name.startswith("spare_") or master in blocks:
                        place = PLACEMENT.search(record)
                        if not place:
                            raise LayoutError(f"{path}:{number}: {name} is not placed")
                        layout["places"][name] = (int(place.group(1)), int(place.group(2)), place.group(3))
                else:
                    direction = re.search(r"\+ DIRECTION (\w+)", record)
                    layout["ports"][words[1]] = direction.group(1) if direction else "INPUT"
                record = ""
                continue

            words = text.split()
            if words[0] == "UNITS":
                layout["dbu"] = int(words[3])
            elif words[0] == "ROW":
                if len(words) < 13 or words[2] not in sites:
                    raise LayoutError(f"{path}:{number}: unreadable row or unknown site")
                layout["rows"].append((words[2], int(words[3]), int(words[4]), int(words[7]),
                                       int(words[9]), int(words[11])))
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
                layout["sections"].append(section)
            elif words[:2] == ["END", "DESIGN"]:
                ended = True

    if not ended:
        raise LayoutError(f"{path} ends before END DESIGN")
    for needed in ("COMPONENTS", "NETS"):
        if needed not in layout["sections"]:
            raise LayoutError(f"{path} has no {needed} section")
    if not layout["dbu"] or not layout["rows"]:
        raise LayoutError(f"{path} has no units or no rows")
    return layout


def core_box(layout, sites):
    dbu = layout["dbu"]
    boxes = []
    for site, x, y, count_x, count_y, step_x in layout["rows"]:
        width, height = sites[site]
        boxes.append((x, y, x + max(count_x * step_x, round(width * dbu)), y + count_y * round(height * dbu)))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def cell_box(layout, masters, name):
    x, y, orientation = layout["places"][name]
    width, height = masters[layout["components"][name]]["size"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    dbu = layout["dbu"]
    return (x, y, x + round(width * dbu), y + round(height * dbu))


def signal_pins(masters, master, direction):
    return [pin for pin, kind in masters[master]["pins"].items() if kind == direction]


def driver(layout, masters, net):
    for instance, pin in layout["nets"].get(net, []):
        if instance == "PIN":
            if layout["ports"].get(pin) == "INPUT":
                return instance, pin
            continue
        master = masters.get(layout["components"].get(instance))
        if master and master["pins"].get(pin) == "OUTPUT":
            return instance, pin
    return None


def trace_clock(layout, masters, net):
    """Walk a clock net back through the tree to its source."""
    path = []
    while net is not None and net not in path:
        path.append(net)
        source = driver(layout, masters, net)
        if source is None:
            return None, f"net {net} has no driver"
        instance, pin = source
        if instance == "PIN":
            return None, f"reaches port {pin}"
        if instance in TREE_SOURCES:
            return TREE_SOURCES[instance], f"from {instance} {pin}, depth {len(path)}"
        master = layout["components"][instance]
        if master.startswith("ICG"):
            net = layout["pin_net"].get((instance, "CLK"))
        elif master.startswith(TREE_CELLS):
            inputs = signal_pins(masters, master, "INPUT")
            net = layout["pin_net"].get((instance, inputs[0])) if len(inputs) == 1 else None
        else:
            return None, f"stops at {instance} ({master})"
    return None, "loops or ends on an open input"


def trace_to_port(layout, masters, instance, pin):
    net = layout["pin_net"].get((instance, pin))
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        source = driver(layout, masters, net)
        if source is None:
            return None
        if source[0] == "PIN":
            return source[1]
        master = layout["components"][source[0]]
        inputs = signal_pins(masters, master, "INPUT")
        if not master.startswith(TREE_CELLS) or len(inputs) != 1:
            return None
        net = layout["pin_net"].get((source[0], inputs[0]))
    return None


def usage(layout, masters, name, tie_net, skip=()):
    """Pins of a spare that have left its tie net, and its connected outputs."""
    master = layout["components"][name]
    taken = []
    for pin in signal_pins(masters, master, "INPUT"):
        if pin in skip:
            continue
        net = layout["pin_net"].get((name, pin))
        if net == tie_net:
            continue
        source = driver(layout, masters, net) if net else None
        taken.append(f"{pin}={net or 'open'}" + (f" (from {' '.join(source)})" if source else ""))
    for pin in signal_pins(masters, master, "OUTPUT"):
        net = layout["pin_net"].get((name, pin))
        if net is not None:
            taken.append(f"{pin}={net} ({len(layout['nets'][net]) - 1} loads)")
    return taken


def tie_usage(layout, masters, name, tie_net, own):
    """A tie cell is taken when its output leaves the tie net or the net has other loads."""
    master = layout["components"][name]
    outputs = signal_pins(masters, master, "OUTPUT")
    if not outputs:
        return ["no output pin"]
    net = layout["pin_net"].get((name, outputs[0]))
    if net != tie_net:
        return [f"{outputs[0]}={net or 'open'}"]
    if net is None:
        return []
    foreign = [f"{instance}/{pin}" for instance, pin in layout["nets"][net] if instance not in own]
    return [f"{net} also feeds {', '.join(foreign)}"] if foreign else []


def coverage(core, holes, centres, step):
    """Largest distance from the grid to its nearest centre, and for each centre the largest once it is gone."""
    steps_x = math.ceil((core[2] - core[0]) / step)
    steps_y = math.ceil((core[3] - core[1]) / step)
    xs = [min(core[0] + i * step, core[2]) for i in range(steps_x + 1)]
    ys = [min(core[1] + j * step, core[3]) for j in range(steps_y + 1)]
    worst = (-1.0, None, None)
    fallback = [0.0] * len(centres)
    points = 0
    for x in xs:
        across = [(x - cx) ** 2 for cx, _ in centres]
        for y in ys:
            if any(box[0] < x < box[2] and box[1] < y < box[3] for box in holes):
                continue
            points += 1
            first = second = math.inf
            nearest = None
            for index, (_, cy) in enumerate(centres):
                distance = across[index] + (y - cy) ** 2
                if distance < first:
                    first, second, nearest = distance, first, index
                elif distance < second:
                    second = distance
            if nearest is None:
                continue
            if first > worst[0]:
                worst = (first, (x, y), nearest)
            fallback[nearest] = max(fallback[nearest], second)
    largest = math.sqrt(worst[0]) if worst[1] else math.inf
    return points, largest, worst[1], worst[2], [math.sqrt(value) for value in fallback]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="final DEF")
    parser.add_argument("--lef", action="append",
                        help="LEF file or folder of the kit, may be repeated")
    parser.add_argument("--target", type=float, default=25.0,
                        help="largest distance, in um, from the cell area to a complete set")
    parser.add_argument("--step", type=float, default=1.0, help="grid step of the distance map, in um")
    parser.add_argument("--used", action="store_true",
                        help="a layout after a change: report the distance without judging it")
    options = parser.parse_args()
    if not options.lef:
        options.lef = [os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")]
    passed = 0
    failed = 0

    def check(condition, text):
        nonlocal passed, failed
        if condition:
            passed += 1
        else:
            failed += 1
        print(f"{'PASS' if condition else 'FAIL'} {text}")

    # Read the kit and the layout
    try:
        files = lef_files(options.lef)
        print(f"Reading {len(files)} LEF files")
        masters, sites = read_lef(files)
        print(f"Reading {options.layout}")
        layout = read_def(options.layout, masters, sites)
        unknown = sorted(set(layout["components"].values()) - set(masters))
        if unknown:
            raise LayoutError(f"no LEF view of {', '.join(unknown[:4])}")
    except (LayoutError, OSError, ValueError, IndexError) as error:
        print(f"FAIL cannot read the layout: {error}")
        print("0 passed, 1 failed")
        return 1
    dbu = layout["dbu"]
    core = core_box(layout, sites)
    macros = [cell_box(layout, masters, name) for name in layout["places"] if not name.startswith("spare_")]
    print(f"  {len(layout['components'])} components, {len(layout['nets'])} nets, {len(macros)} macros, "
          f"core {(core[2] - core[0]) / dbu:.3f} x {(core[3] - core[1]) / dbu:.3f} um")

    # Sort the spares into sets and flops
    kinds = {kind: (cell, count) for kind, cell, count in SET_KINDS}
    sets = {}
    flops = {}
    flop_ties = {}
    strangers = []
    for name in sorted(layout["places"]):
        if not name.startswith("spare_"):
            continue
        flop = FLOP_NAME.match(name)
        member = SET_NAME.match(name)
        if flop:
            key = (flop.group(1), int(flop.group(2)))
            (flop_ties if flop.group(3) else flops)[key] = name
        elif member and member.group(3) in kinds:
            tag = f"spare_r{member.group(1)}c{member.group(2)}"
            sets.setdefault(tag, []).append((member.group(3), name))
        else:
            strangers.append(name)
    print(f"  {sum(len(members) for members in sets.values())} cells in {len(sets)} logic sets, "
          f"{len(flops)} spare flops, {len(flop_ties)} flop tie cells")

    # Judge each set and find its centre
    present = {kind: 0 for kind in kinds}
    untouched = {kind: 0 for kind in kinds}
    used = []
    centres = {}
    spreads = {}
    states = {}
    for tag in sorted(sets):
        members = sets[tag]
        tie_net = f"{tag}_lo"
        own = {name for _, name in members}
        problems = []
        for kind, (cell, count) in kinds.items():
            found = [name for member_kind, name in members if member_kind == kind]
            present[kind] += len(found)
            if len(found) != count:
                problems.append(f"{len(found)} {kind} of {count}")
            for name in found:
                master = layout["components"][name]
                if not master.startswith(cell + "_"):
                    problems.append(f"{name} is {master}")
                    continue
                if kind in ("tielo", "tiehi"):
                    taken = tie_usage(layout, masters, name, tie_net if kind == "tielo" else None, own)
                else:
                    taken = usage(layout, masters, name, tie_net)
                if taken:
                    used.append((name, master, taken))
                    problems.append(f"{kind} used")
                else:
                    untouched[kind] += 1
        points = []
        for _, name in members:
            box = cell_box(layout, masters, name)
            points.append(((box[0] + box[2]) / 2 / dbu, (box[1] + box[3]) / 2 / dbu))
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        centres[tag] = (x, y)
        spreads[tag] = max(math.hypot(point[0] - x, point[1] - y) for point in points)
        states[tag] = "incomplete: " + ", ".join(sorted(set(problems))) if problems else "complete"
    complete = [tag for tag in sorted(sets) if states[tag] == "complete"]

    # Trace each spare flop's clock back to its tree source
    print("\nSpare flops")
    by_domain = {domain: {"named": 0, "traced": 0, "untouched": 0, "used": 0} for domain in DOMAINS}
    wrong_domain = []
    malformed = []
    for key in sorted(set(flops) | set(flop_ties)):
        named = key[0]
        name = flops.get(key)
        tie = flop_ties.get(key)
        if name is None or tie is None:
            malformed.append(f"{name or tie} without its {'tie cell' if name else 'flop'}")
            continue
        master = layout["components"][name]
        tie_master = layout["components"][tie]
        if not master.startswith(FLOP_CELL + "_") or not tie_master.startswith(TIE_LOW_CELL + "_"):
            malformed.append(f"{name} is {master} with {tie_master}")
            continue
        domain, route = trace_clock(layout, masters, layout["pin_net"].get((name, "CLK")))
        tie_net = f"{name}_lo"
        taken = usage(layout, masters, name, tie_net, skip=("CLK",))
        taken += tie_usage(layout, masters, tie, tie_net, {name, tie})
        if named in by_domain:
            by_domain[named]["named"] += 1
        if domain in by_domain:
            by_domain[domain]["traced"] += 1
            by_domain[domain]["used" if taken else "untouched"] += 1
        if taken:
            used.append((name, master, taken))
        if domain != named:
            wrong_domain.append(f"{name} on {'clk_' + domain if domain else 'no tree'}")
        print(f"  {name:<18} clk_{domain or '?':<5} {'used' if taken else 'untouched':<10} {route}")

    # Confirm the source of the clk_reg tree
    reg_inputs = {pin: trace_to_port(layout, masters, REG_MUX, pin) for pin in ("A1", "B1")}
    print(f"clk_reg tree source {REG_MUX} Y, fed by port {reg_inputs['A1']} (A1) and port {reg_inputs['B1']} (B1)")

    # Map the distance from the cell area to the nearest complete set
    print(f"\nDistance to the nearest complete set, on a {options.step:g} um grid over the core less the macros")
    points, largest, where, nearest, fallback = coverage(
        [value / dbu for value in core], [[value / dbu for value in box] for box in macros],
        [centres[tag] for tag in complete], options.step)
    if where is None:
        print(f"  no complete set for the {points} grid points")
    else:
        tag = complete[nearest]
        print(f"  {points} grid points, largest distance {largest:.2f} um at ({where[0]:.2f}, {where[1]:.2f}) um, "
              f"nearest set {tag} at ({centres[tag][0]:.2f}, {centres[tag][1]:.2f}) um")
    if_used = dict(zip(complete, fallback))
    critical = [tag for tag in complete if if_used[tag] > options.target]
    print(f"  {len(critical)} sets would each, once used, leave a point farther than {options.target:g} um "
          f"from a complete set")

    # List every set, with the largest distance once it is used
    print("\nSets")
    print(f"  {'set':<14} {'x um':>8} {'y um':>8} {'spread':>7} {'if used':>8}  state")
    for tag in sorted(sets):
        after = f"{if_used[tag]:8.2f}" if tag in if_used else f"{'':8}"
        print(f"  {tag:<14} {centres[tag][0]:8.2f} {centres[tag][1]:8.2f} {spreads[tag]:7.2f} {after}  {states[tag]}")
    print(f"{len(complete)} complete sets of {len(sets)}")

    # List the spares that a change has taken
    print(f"\nUsed spares: {len(used)}")
    for name, master, taken in used:
        print(f"  {name} ({master}): {'; '.join(taken)}")

    # Print the summary tables
    print("\nSummary")
    print(f"  {'kind':<8} {'cell':<10} {'per set':>7} {'present':>8} {'untouched':>10} {'used':>5}")
    for kind, (cell, count) in kinds.items():
        print(f"  {kind:<8} {cell:<10} {count:>7} {present[kind]:>8} {untouched[kind]:>10} "
              f"{present[kind] - untouched[kind]:>5}")
    print(f"  {'clock':<8} {'named':>6} {'traced':>7} {'untouched':>10} {'used':>5}")
    for domain, counts in by_domain.items():
        print(f"  clk_{domain:<4} {counts['named']:>6} {counts['traced']:>7} {counts['untouched']:>10} {counts['used']:>5}")
    print(f"  complete sets {len(complete)} of {len(sets)}, "
          f"largest distance {'none' if where is None else f'{largest:.2f} um'}, target {options.target:g} um")

    # Judge the layout
    missing = [kind for kind in kinds if present[kind] == 0]
    missing += [f"clk_{domain} flops" for domain in DOMAINS if by_domain[domain]["named"] == 0]
    if len(missing) == len(kinds) + len(DOMAINS):
        check(False, "no spare cells in the layout (is it from before the spares were added?)")
    else:
        check(not missing, "every spare kind present" + (f", none of {', '.join(missing)}" if missing else ""))
    check(not strangers, "every spare_* instance of a known kind" +
          (f", not {', '.join(strangers[:4])}" if strangers else ""))
    check(not malformed, f"every spare flop an {FLOP_CELL} with its own tie cell" +
          (f", not {', '.join(malformed[:4])}" if malformed else ""))
    check(not wrong_domain, f"{len(flops)} spare flops on the clock tree of their name" +
          (f", not {', '.join(wrong_domain[:4])}" if wrong_domain else ""))
    check(reg_inputs["A1"] == "clk_reg", f"clk_reg tree starts at {REG_MUX}, fed by port clk_reg")
    if options.used:
        # A change uses spares, so some sets are no longer complete; the target is the base's
        print(f"NOTE largest distance to a complete set "
              f"{'none' if where is None else f'{largest:.2f} um'} after the change, not judged "
              f"({len(complete)} complete sets of {len(sets)})")
    elif where is None:
        check(False, f"no complete set, so no cell is within {options.target:g} um of one")
    else:
        check(largest <= options.target,
              f"largest distance to a complete set {largest:.2f} um, target {options.target:g} um "
              f"({len(complete)} complete sets of {len(sets)})")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
