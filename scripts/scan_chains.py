#!/usr/bin/env python3
"""Scan chain tracer"""

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"SDF[HL]x\d+_ASAP7_75t_[RLS]L?$")
LOCKUP = re.compile(r"DLLx\d+_ASAP7_75t_[RLS]L?$")
BUFFER = re.compile(r"(BUF|HB\d)\w*_ASAP7_75t_[RLS]L?$")
INVERTER = re.compile(r"(INV|CKINV)\w*_ASAP7_75t_[RLS]L?$")
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def parse_netlist(text):
    """Return the instances on the chain paths, the net aliases and the scan port count."""
    instances = {}
    aliases = []
    chains = 0
    position = 0
    for statement in text.split(";"):
        start = position
        position += len(statement) + 1
        words = statement.split(None, 2)
        if not words:
            continue
        if words[0] == "input" and "scan_in" in statement:
            width = re.search(r"\[(\d+):(\d+)\]\s*scan_in\b", statement)
            chains = abs(int(width.group(1)) - int(width.group(2))) + 1 if width else 1
            continue
        if words[0] == "assign":
            left, right = statement.split("assign", 1)[1].split("=", 1)
            aliases.append((left.strip(), right.strip()))
            continue
        if words[0] in KEYWORDS or len(words) < 3:
            continue
        cell = words[0]
        if not (SCAN_FLOP.match(cell) or LOCKUP.match(cell) or BUFFER.match(cell) or INVERTER.match(cell)):
            continue
        name = words[1]
        pins = {pin: net for pin, net in PIN.findall(statement)}
        instances[name] = {"cell": cell, "pins": pins, "span": (start, start + len(statement))}
    return instances, aliases, chains


def build_loads(instances, aliases):
    """Map each net to the chain-relevant inputs it drives: (kind, instance, next net)."""
    loads = {}

    def add(net, entry):
        loads.setdefault(net, []).append(entry)

    for name, inst in instances.items():
        cell = inst["cell"]
        pins = inst["pins"]
        if SCAN_FLOP.match(cell) and "SI" in pins:
            add(pins["SI"], ("flop", name, pins.get("QN", "")))
        elif LOCKUP.match(cell) and "D" in pins:
            add(pins["D"], ("latch", name, pins.get("Q", "")))
        elif BUFFER.match(cell) and "A" in pins:
            add(pins["A"], ("buffer", name, pins.get("Y", "")))
        elif INVERTER.match(cell) and "A" in pins:
            add(pins["A"], ("inverter", name, pins.get("Y", "")))
    for left, right in aliases:
        add(right, ("alias", left, left))
    return loads


def next_element(net, loads):
    """Follow one net through buffers, inverters and aliases to the next chain elements."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        port = re.fullmatch(r"scan_out\s*\[\s*(\d+)\s*\]", current)
        if port:
            found.append(("port", int(port.group(1)), "", inversions))
        for kind, name, output in loads.get(current, []):
            if kind in ("flop", "latch"):
                found.append((kind, name, output, inversions))
            elif output:
                pending.append((output, inversions + (kind == "inverter")))
    return found


def trace_chain(index, loads):
    """Walk one chain from its scan input; return flops, latches, parity, members and an error."""
    net = f"scan_in[{index}]"
    members = []
    flops = 0
    latches = 0
    inversions = 0
    visited = set()
    while True:
        found = next_element(net, loads)
        if not found:
            return flops, latches, inversions % 2, members, f"ends on net {net} after {flops} flops"
        if len(found) > 1:
            names = ", ".join(str(entry[1]) for entry in found[:4])
            return flops, latches, inversions % 2, members, f"forks on net {net} to {names}"
        kind, name, output, path_inversions = found[0]
        inversions += path_inversions
        if kind == "port":
            if name != index:
                return flops, latches, inversions % 2, members, f"reaches scan_out[{name}]"
            return flops, latches, inversions % 2, members, ""
        if name in visited:
            return flops, latches, inversions % 2, members, f"loops back to {name}"
        visited.add(name)
        members.append(name)
        if kind == "flop":
            flops += 1
            inversions += 1
        else:
            latches += 1
        if not output:
            return flops, latches, inversions % 2, members, f"{name} drives no net"
        net = output


def cut_netlist(text, instances, name, out_path):
    """Write a copy of the netlist with the scan input of one flop tied low."""
    start, end = instances[name]["span"]
    statement = text[start:end]
    cut = re.sub(r"\.SI\s*\(\s*[^()]*?\s*\)", ".SI(1'b0)", statement, count=1)
    copy = text[:start] + cut + text[end:]
    # Leave an unchanged copy alone, so that its time stamp does not force a rebuild.
    try:
        with open(out_path) as handle:
            if handle.read() == copy:
                return
    except OSError:
        pass
    with open(out_path, "w") as handle:
        handle.write(copy)


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a stitched netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--plusargs", help="write the expected length and parity of each chain here")
    parser.add_argument("--cut", type=int, metavar="CHAIN", help="tie low the scan input of the middle flop of CHAIN")
    parser.add_argument("--cut-netlist", help="copy of the netlist with the cut")
    args = parser.parse_args()

    # Parse the netlist
    print(f"scan chains: reading {args.netlist}", flush=True)
    with open(args.netlist) as handle:
        text = handle.read()
    instances, aliases, chains = parse_netlist(text)
    loads = build_loads(instances, aliases)
    # Leave out the spare flops that no change has used: their scan input is
    # still on their own tie net, so no chain passes through them
    spares = [name for name, inst in instances.items() if SCAN_FLOP.match(inst["cell"])
              and name.strip().lstrip("\\").startswith("spare_ff_")
              and inst["pins"].get("SI", "").strip().lstrip("\\") == name.strip().lstrip("\\") + "_lo"]
    flops_total = sum(1 for inst in instances.values() if SCAN_FLOP.match(inst["cell"])) - len(spares)
    print(f"scan chains: {chains} scan inputs, {flops_total} scan flops, {len(spares)} unused spare flops left out",
          flush=True)
    if chains == 0:
        print("scan chains: no scan_in port found")
        return 1

    # Trace each chain from its scan input
    results = []
    for index in range(chains):
        flops, latches, parity, members, error = trace_chain(index, loads)
        results.append((flops, latches, parity, members, error))
        polarity = "inverting" if parity else "non-inverting"
        status = f"broken, {error}" if error else "complete"
        print(f"chain {index:2d}: {flops:5d} flops, {latches} lockup latches, {polarity}, trace {status}")
    chained = sum(result[0] for result in results if not result[4])
    print(f"scan chains: {chained} of {flops_total} scan flops on complete chains")

    # Write the expectations; a broken chain gets length 0, which the testbench fails
    if args.plusargs:
        with open(args.plusargs, "w") as handle:
            for index, (flops, _, parity, _, error) in enumerate(results):
                handle.write(f"+length{index}={0 if error else flops}\n")
                handle.write(f"+parity{index}={parity}\n")

    # Cut one chain in a copy of the netlist
    if args.cut is not None:
        if not 0 <= args.cut < chains or not args.cut_netlist:
            print(f"scan chains: --cut needs a chain from 0 to {chains - 1} and --cut-netlist")
            return 2
        members = [name for name in results[args.cut][3] if SCAN_FLOP.match(instances[name]["cell"])]
        if not members:
            print(f"scan chains: chain {args.cut} has no flop to cut")
            return 1
        victim = members[len(members) // 2]
        cut_netlist(text, instances, victim, args.cut_netlist)
        print(f"scan chains: chain {args.cut} cut at flop {len(members) // 2} ({victim.strip()}), SI tied low")
    return 1 if chained != flops_total else 0


if __name__ == "__main__":
    sys.exit(main())
