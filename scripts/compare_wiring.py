#!/usr/bin/env python3
"""Wiring comparison of two DEFs around a metal-only ECO."""

import argparse
import hashlib
import os
import re
import sys
from collections import Counter, defaultdict

DEFAULT_FROZEN = "M5,M6,M7,M8,M9,V4,V5,V6,V7,V8,V9"
DEFAULT_CHANGED_LAYERS = "M2,M3,M4,V1,V2,V3"
DEFAULT_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                           "platforms/asap7/lef/asap7_tech_1x_201209.lef")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SHOWN = 20


def read_lef_vias(path, vias, cuts):
    """Collects the layers of each fixed via, and which layers are cuts."""
    via = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and via is None and len(words) == 2:
                layer = words[1]
            elif words[0] == "TYPE" and layer is not None and via is None:
                if words[1] == "CUT":
                    cuts.add(layer)
            elif words[0] == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = []
            elif words[0] == "LAYER" and via is not None:
                vias[via].append(words[1].rstrip(";"))
            elif words[0] == "END" and len(words) > 1 and words[1] == via:
                via = None
            elif words[0] == "END" and len(words) > 1 and words[1] == layer:
                layer = None


def sections(path):
    """Yields (section, entry text) for each entry of the sections that carry shapes."""
    wanted = {"COMPONENTS", "PINS", "NETS", "SPECIALNETS", "FILLS", "VIAS"}
    section = None
    entry = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                word = stripped.split(" ", 1)[0]
                if word in wanted:
                    section = word
                continue
            if stripped.startswith("END ") and stripped.split()[1] == section and not entry:
                section = None
                continue
            if not entry and not stripped.startswith("-"):
                continue
            entry.append(stripped)
            if stripped.endswith(";"):
                yield section, " ".join(entry)
                entry = []


def tokens_of(text):
    return text.replace("(", " ( ").replace(")", " ) ").split()


def via_cut(name, vias, cuts):
    for layer in vias.get(name, []):
        if layer in cuts:
            return layer
    return "?" + name


def other_layer(name, layer, vias, cuts):
    metals = [item for item in vias.get(name, []) if item not in cuts]
    if layer in metals and len(metals) == 2:
        return metals[1] if metals[0] == layer else metals[0]
    return layer


def read_point(words, index, previous):
    """Reads ( x y [ext] ) at index; '*' repeats the previous coordinate."""
    values = []
    index += 1
    while words[index] != ")":
        values.append(words[index])
        index += 1
    x = previous[0] if values[0] == "*" else int(values[0])
    y = previous[1] if values[1] == "*" else int(values[1])
    ext = int(values[2]) if len(values) > 2 else None
    return (x, y, ext), index + 1


def parse_wiring(words, start, special, vias, cuts):
    """Turns the routing statements of one net into a list of shape tuples."""
    shapes = []
    index = start
    count = len(words)
    while index < count:
        if words[index] != "+" or index + 1 >= count:
            index += 1
            continue
        keyword = words[index + 1]
        if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"):
            index += 2
            if keyword == "SHIELD":
                index += 1
            index = parse_path(words, index, special, vias, cuts, shapes, keyword)
        elif keyword == "RECT" and special:
            layer = words[index + 2]
            index += 3
            mask = ""
            if words[index] == "+" and words[index + 1] == "MASK":
                mask = words[index + 2]
                index += 3
            low, index = read_point(words, index, (0, 0))
            high, index = read_point(words, index, low)
            shapes.append(("rect", layer, min(low[0], high[0]), min(low[1], high[1]),
                           max(low[0], high[0]), max(low[1], high[1]), mask))
        elif keyword == "POLYGON" and special:
            layer = words[index + 2]
            index += 3
            points = []
            previous = (0, 0)
            while index < count and words[index] == "(":
                point, index = read_point(words, index, previous)
                previous = point
                points.append(point[:2])
            shapes.append(("polygon", layer, tuple(points)))
        elif keyword == "VIA" and special:
            name = words[index + 2]
            index += 3
            orient = ""
            if words[index] in ORIENTS:
                orient = words[index]
                index += 1
            previous = (0, 0)
            while index < count and words[index] == "(":
                point, index = read_point(words, index, previous)
                previous = point
                shapes.append(("via", via_cut(name, vias, cuts), name, point[0], point[1], orient, ""))
        else:
            index += 2
    return shapes


def parse_path(words, index, special, vias, cuts, shapes, kind):
    """Reads one ROUTED/FIXED statement with its NEW parts; returns the index after it."""
    count = len(words)
    layer = None
    width = ""
    attributes = ""
    previous = None
    mask = ""
    fresh = True
    while index < count:
        word = words[index]
        if fresh:
            layer = word
            index += 1
            width = ""
            attributes = kind
            if special and index < count and words[index].lstrip("-").isdigit():
                width = int(words[index])
                index += 1
            previous = None
            fresh = False
            continue
        if word == "NEW":
            fresh = True
            index += 1
        elif word == "+":
            follow = words[index + 1] if index + 1 < count else ""
            if follow in ("SHAPE", "STYLE"):
                attributes = f"{attributes} {follow} {words[index + 2]}"
                index += 3
            elif follow == "MASK":
                mask = words[index + 2]
                index += 3
            else:
                return index
        elif word in ("TAPER",):
            attributes = f"{attributes} TAPER"
            index += 1
        elif word in ("TAPERRULE", "STYLE"):
            attributes = f"{attributes} {word} {words[index + 1]}"
            index += 2
        elif word == "MASK":
            mask = words[index + 1]
            index += 2
        elif word == "VIRTUAL":
            point, index = read_point(words, index + 1, previous or (0, 0))
            previous = point
        elif word == "RECT":
            values = [int(value) for value in words[index + 2:index + 6]]
            x, y = previous[0], previous[1]
            shapes.append(("rect", layer, x + values[0], y + values[1], x + values[2], y + values[3], mask))
            mask = ""
            index += 7
        elif word == "(":
            point, index = read_point(words, index, previous or (0, 0))
            if previous is not None:
                first, second = previous, point
                if (second[0], second[1]) < (first[0], first[1]):
                    first, second = second, first
                shapes.append(("seg", layer, first[0], first[1], second[0], second[1],
                               first[2], second[2], width, attributes, mask))
                mask = ""
            previous = point
        elif word == ";":
            return index
        elif word == "DO":
            shape = shapes[-1]
            shapes[-1] = shape[:-1] + (f"{shape[-1]} DO {' '.join(words[index + 1:index + 7])}",)
            index += 7
        elif word in ORIENTS and shapes and shapes[-1][0] == "via":
            shape = shapes[-1]
            shapes[-1] = shape[:5] + (word,) + shape[6:]
            index += 1
        else:
            x, y = (previous[0], previous[1]) if previous else (0, 0)
            shapes.append(("via", via_cut(word, vias, cuts), word, x, y, "", mask))
            mask = ""
            layer = other_layer(word, layer, vias, cuts)
            index += 1
    return index


def shape_layer(shape):
    return shape[1]


def digest(shapes):
    text = repr(sorted(shapes, key=repr)).encode()
    return hashlib.blake2b(text, digest_size=16).hexdigest()


class Layout:
    def __init__(self, path, vias, cuts, frozen, keep):
        self.path = path
        self.nets = {}
        self.pins = {}
        self.components = {}
        self.frozen = Counter()
        self.frozen_owner = defaultdict(Counter)
        self.kept = {}
        self.vias = dict(vias)
        self.cuts = cuts
        self.read(frozen, keep)

    def read(self, frozen, keep):
        for section, text in sections(self.path):
            if section == "VIAS":
                self.read_via(text)
            elif section == "COMPONENTS":
                words = text.split()
                self.components[words[1]] = " ".join(words[2:])
            elif section == "PINS":
                words = tokens_of(text)
                self.pins[words[1]] = " ".join(words[2:])
                self.count_pin(words, frozen)
            elif section in ("NETS", "SPECIALNETS"):
                self.read_net(section, text, frozen, keep)
            elif section == "FILLS":
                self.read_fill(text, frozen)

    def read_via(self, text):
        words = tokens_of(text)
        name = words[1]
        layers = []
        for index, word in enumerate(words):
            if word == "LAYERS":
                layers = words[index + 1:index + 4]
            elif word == "RECT" and words[index + 1] not in layers:
                layers.append(words[index + 1])
        self.vias[name] = layers

    def count_pin(self, words, frozen):
        for index, word in enumerate(words[:-1]):
            if word == "LAYER" and words[index + 1] in frozen:
                self.frozen[("pin", words[1], words[index + 1], " ".join(words[index + 2:index + 12]))] += 1

    def read_net(self, section, text, frozen, keep):
        words = tokens_of(text)
        name = words[1]
        special = section == "SPECIALNETS"
        index = 2
        connections = []
        while index < len(words) and words[index] == "(":
            closing = words.index(")", index)
            connections.append(" ".join(words[index + 1:closing]))
            index = closing + 1
        shapes = parse_wiring(words, index, special, self.vias, self.cuts)
        key = (section, name)
        self.nets[key] = (frozenset(connections), digest(shapes), len(shapes))
        for shape in shapes:
            if shape_layer(shape) in frozen:
                self.frozen[shape] += 1
                self.frozen_owner[name][shape] += 1
        if name in keep:
            self.kept[key] = shapes

    def read_fill(self, text, frozen):
        words = tokens_of(text)
        if words[1] == "LAYER":
            layer = words[2]
            index = 3
            previous = (0, 0)
            points = []
            while index < len(words):
                if words[index] == "(":
                    point, index = read_point(words, index, previous)
                    previous = point
                    points.append(point[:2])
                else:
                    index += 1
            for first in range(0, len(points) - 1, 2):
                shape = ("fill", layer) + points[first] + points[first + 1]
                if layer in frozen:
                    self.frozen[shape] += 1
        elif words[1] == "VIA":
            name = words[2]
            cut = via_cut(name, self.vias, self.cuts)
            for index, word in enumerate(words):
                if word == "(":
                    point, _ = read_point(words, index, (0, 0))
                    shape = ("fillvia", cut, name, point[0], point[1])
                    if cut in frozen:
                        self.frozen[shape] += 1


def layer_counts(counter):
    counts = Counter()
    for shape, number in counter.items():
        counts[shape[1] if shape[0] != "pin" else shape[2]] += number
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="DEF before the routing step")
    parser.add_argument("after", help="DEF after the routing step")
    parser.add_argument("--changed", help="file with the changed nets, one a line")
    parser.add_argument("--nets", nargs="*", default=[], help="changed nets on the command line")
    parser.add_argument("--lef", action="append", help="LEF with the layers and fixed vias")
    parser.add_argument("--frozen", default=DEFAULT_FROZEN, help="layers that must keep every shape")
    parser.add_argument("--changed-layers", default=DEFAULT_CHANGED_LAYERS,
                        help="layers and cuts that the changed nets may use")
    arguments = parser.parse_args()

    changed = set(arguments.nets)
    if arguments.changed:
        with open(arguments.changed) as handle:
            changed.update(line.strip() for line in handle if line.strip())
    frozen = set(arguments.frozen.split(","))
    allowed = set(arguments.changed_layers.split(","))

    # Read the fixed vias and both layouts
    vias = {}
    cuts = set()
    for path in arguments.lef or [DEFAULT_LEF]:
        read_lef_vias(path, vias, cuts)
    print(f"Reading {arguments.before}", flush=True)
    before = Layout(arguments.before, vias, cuts, frozen, changed)
    print(f"Reading {arguments.after}", flush=True)
    after = Layout(arguments.after, vias, cuts, frozen, changed)
    failures = 0

    # Compare every net that is not changed
    print(f"Changed nets: {len(changed)}")
    names_before = {name for _, name in before.nets}
    names_after = {name for _, name in after.nets}
    missing = sorted(changed - names_before - names_after)
    if missing:
        print(f"FAIL: changed nets in neither DEF: {' '.join(missing[:SHOWN])}")
        failures += 1
    differing = []
    for key in sorted(set(before.nets) | set(after.nets)):
        if key[1] in changed:
            continue
        old = before.nets.get(key)
        new = after.nets.get(key)
        if old is None or new is None:
            differing.append((key, "only in " + ("after" if old is None else "before")))
        elif old[0] != new[0]:
            differing.append((key, "connections differ"))
        elif old[1] != new[1]:
            differing.append((key, f"wiring differs ({old[2]} shapes before, {new[2]} after)"))
    held = len([key for key in set(before.nets) | set(after.nets) if key[1] not in changed])
    if differing:
        print(f"FAIL: {len(differing)} of {held} unchanged nets differ")
        for (section, name), reason in differing[:SHOWN]:
            print(f"  {section} {name}: {reason}")
        failures += 1
    else:
        print(f"Unchanged nets: {held}, wiring and connections identical")

    # Check the layers of the changed nets
    for name in sorted(changed):
        for key, shapes in after.kept.items():
            if key[1] != name:
                continue
            layers = Counter(shape_layer(shape) for shape in shapes)
            outside = sorted(layer for layer in layers if layer not in allowed)
            used = " ".join(f"{layer}:{layers[layer]}" for layer in sorted(layers))
            if outside:
                print(f"FAIL: changed net {name} uses {' '.join(outside)} ({used})")
                failures += 1
            elif not shapes and len(after.nets[key][0]) > 1:
                print(f"FAIL: changed net {name} has no wiring")
                failures += 1
    routed = sum(1 for key, shapes in after.kept.items() if shapes)
    print(f"Changed nets with wiring after: {routed} of {len(changed)}")
    used = Counter(shape_layer(shape) for shapes in after.kept.values() for shape in shapes)
    if used:
        print("Shapes of the changed nets by layer: "
              + " ".join(f"{layer}:{used[layer]}" for layer in sorted(used)))

    # Compare the frozen layers shape by shape, across all nets, pins and fill
    added = after.frozen - before.frozen
    removed = before.frozen - after.frozen
    counts_before = layer_counts(before.frozen)
    counts_after = layer_counts(after.frozen)
    counts_added = layer_counts(added)
    counts_removed = layer_counts(removed)
    print(f"{'layer':6} {'before':>9} {'after':>9} {'added':>7} {'removed':>8}")
    for layer in sorted(frozen, key=lambda name: (name[0], int(name[1:]) if name[1:].isdigit() else 0)):
        print(f"{layer:6} {counts_before[layer]:9d} {counts_after[layer]:9d} "
              f"{counts_added[layer]:7d} {counts_removed[layer]:8d}")
    if added or removed:
        print(f"FAIL: frozen layers changed, {sum(added.values())} shapes added, "
              f"{sum(removed.values())} removed")
        owners = Counter()
        for name, shapes in after.frozen_owner.items():
            if shapes - before.frozen_owner.get(name, Counter()):
                owners[name] += 1
        for name, shapes in before.frozen_owner.items():
            if shapes - after.frozen_owner.get(name, Counter()):
                owners[name] += 1
        if owners:
            print(f"  nets involved: {' '.join(sorted(owners)[:SHOWN])}")
        failures += 1
    else:
        print("Frozen layers: no shape added or removed")

    # Compare the cells and the pins
    moved = [name for name in set(before.components) | set(after.components)
             if before.components.get(name) != after.components.get(name)]
    if moved:
        print(f"FAIL: {len(moved)} components differ, e.g. {' '.join(sorted(moved)[:5])}")
        failures += 1
    else:
        print(f"Components: {len(before.components)}, identical")
    pins = [name for name in set(before.pins) | set(after.pins)
            if before.pins.get(name) != after.pins.get(name)]
    if pins:
        print(f"FAIL: {len(pins)} pins differ, e.g. {' '.join(sorted(pins)[:5])}")
        failures += 1
    else:
        print(f"Pins: {len(before.pins)}, identical")

    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
