#!/usr/bin/env python3
"""Worst path of each clock pair, from sign-off's timing tables and the own sessions' paths."""
import argparse
import os
import re
import sys

RELATED = ["clk_root", "clk_half", "clk_qtr"]


def read_signoff(path, check):
    """Return {(launch, capture): (slack_ps, start, end)} for one mode and corner."""
    if not os.path.exists(path):
        sys.exit(f"no timing table {path}")
    clock_of = {}
    slacks = []
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "sink":
                clock_of[fields[2].rsplit("/", 1)[0]] = fields[1]
            elif fields[0] == "slack" and fields[2] == check:
                slacks.append((float(fields[4]) * 1000.0, fields[6], fields[5]))
    if not clock_of or not slacks:
        sys.exit(f"{path} holds no sinks or no {check} slacks")
    worst = {}
    for slack, start, end in slacks:
        launch = clock_of.get(start.rsplit("/", 1)[0], "port")
        capture = clock_of.get(end.rsplit("/", 1)[0], "port")
        key = (launch, capture)
        if key not in worst or slack < worst[key][0]:
            worst[key] = (slack, start, end)
    return worst


def read_own(path):
    """Return {(from, to): lines} of the own session's worst path per pair."""
    paths = {}
    if not os.path.exists(path):
        return paths
    current = None
    with open(path) as text:
        for line in text:
            match = re.match(r"^(\S+) to (\S+): ", line)
            if match:
                current = (match.group(1), match.group(2))
                paths[current] = [line.rstrip()]
            elif current and line.startswith("  "):
                paths[current].append(line.rstrip())
    return paths


def read_ends(path, check):
    """Return {end pin: (slack_ps, start pin)} of sign-off's table for one mode and corner."""
    if not os.path.exists(path):
        sys.exit(f"no timing table {path}")
    ends = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[2] == check:
                ends[fields[5]] = (float(fields[4]) * 1000.0, fields[6])
    if not ends:
        sys.exit(f"{path} holds no {check} slacks")
    return ends


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off's timing folder of the run")
    parser.add_argument("--own", required=True, help="folder of the own sessions' paths_MODE_CORNER.txt")
    parser.add_argument("--modes", default="func shift")
    options = parser.parse_args()

    for mode in options.modes.split():
        for corner, tag, check in (("slow", "SS", "setup"), ("fast", "FF", "hold")):
            ends = read_ends(os.path.join(options.signoff, mode, tag, "sta.tsv"), check)
            own_file = os.path.join(options.own, f"paths_{mode}_{corner}.txt")
            own = read_own(own_file)
            if not own:
                sys.exit(f"no paths in {own_file}")
            print(f"{mode} mode, {check} at {tag}")
            print()
            for (source, target), lines in own.items():
                print("  " + lines[0])
                if len(lines) < 3:
                    continue
                start = lines[1].split(":", 1)[1].strip().split(" ")[0]
                end = lines[2].split(":", 1)[1].strip()
                match = [(pin, value) for pin, value in ends.items() if pin.rsplit("/", 1)[0] == end or pin == end]
                if match:
                    pin, (slack, first) = match[0]
                    same = first.rsplit("/", 1)[0] == start or first == start
                    where = "from the same start point" if same else f"from {first}"
                    print(f"    sign-off's worst path to this end: {slack:.1f} ps, {where}")
                else:
                    print("    sign-off's table has no slack at this end")
                for line in lines[1:]:
                    print("  " + line)
            print()


if __name__ == "__main__":
    main()
