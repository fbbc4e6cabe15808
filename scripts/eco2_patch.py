#!/usr/bin/env python3
"""ECO 2 patch on spare cells.

Finds the nets that the MUTE change needs in the routed netlist by their logic
function, picks the nearest free spare cells, and writes the connection edits
as a Tcl list for the layout session.

Usage: eco2_patch.py NETLIST DEF LIBERTY_DIR EDITS_TCL REPORT
"""

import collections
import glob
import gzip
import math
import random
import re
import sys

WIDTH = 2048
MASK = (1 << WIDTH) - 1
REACH = 60000
LOCAL = 30000
BUFFER_KINDS = ("buf4", "buf")
TOP_CHANGED_LAYER = 4
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


# Netlist
def read_netlist(path):
    text = open(path).read()
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        fail(f"no module in {path}")
    body = module.group(3)
    inputs = set()
    for names in re.findall(r"^\s*input\s+(?:\[[^\]]*\]\s*)?([^;]+);", body, re.M):
        for name in names.split(","):
            inputs.add(name.strip())
    cells = {}
    pattern = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*?)\);", re.S | re.M)
    for master, name, pins in pattern.findall(body):
        if master in ("input", "output", "wire", "assign", "inout"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins):
            if net and not net.startswith("{"):
                connections[pin] = net
        cells[name.lstrip("\\")] = (master, connections)
    assigns = re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", body, re.M)
    return inputs, cells, assigns


def read_locations(path):
    locations = {}
    in_components = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if in_components:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                name = match.group(1).replace("\\", "")
                locations[name] = (int(match.group(3)), int(match.group(4)))
    if not locations:
        fail(f"no placed components in {path}")
    return locations


def read_top_layers(path):
    """Highest metal of each net's routing, by its wires and vias."""
    top = {}
    current = None
    in_nets = False
    for line in open(path):
        if line.startswith("NETS"):
            in_nets = True
            continue
        if line.startswith("END NETS"):
            break
        if not in_nets:
            continue
        match = re.match(r"\s*-\s+(\S+)", line)
        if match:
            current = match.group(1).replace("\\", "")
            top[current] = 0
        if current is None:
            continue
        for layer in re.findall(r"\bM(\d)\b", line):
            top[current] = max(top[current], int(layer))
        for upper in re.findall(r"\bVIA\d(\d)", line):
            top[current] = max(top[current], int(upper))
    if not top:
        fail(f"no routed nets in {path}")
    return top


# Cell functions
def read_functions(library_dir, masters):
    functions = {}
    sequential = set()
    for path in sorted(glob.glob(f"{library_dir}/*.lib*")):
        if "_SS_" not in path and "fake" not in path:
            continue
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in masters or name in functions:
                continue
            end = text.find("\n  cell (", match.end())
            block = text[match.end(): end if end > 0 else len(text)]
            if re.search(r"\b(ff|latch|clock_gating_integrated_cell)\s*\(", block) or re.search(r"\bmemory\s*\(", block):
                sequential.add(name)
            pins = {}
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", block, re.S):
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin.group(2))
                direction = re.search(r"direction\s*:\s*(\w+)", pin.group(2))
                if direction and direction.group(1) == "output" and function:
                    pins[pin.group(1)] = function.group(1)
            functions[name] = pins
    return functions, sequential


def compile_function(text):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    if not re.fullmatch(r"[\w\s~&|^()]+", expression):
        fail(f"cannot read cell function '{text}'")
    return expression


# Random simulation of the combinational logic
class Simulator:
    def __init__(self, inputs, cells, assigns, functions, sequential):
        self.cells = cells
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.values = {"1'b0": 0, "1'b1": MASK}
        self.compiled = {}
        generator = random.Random(2)
        for name in inputs:
            self.values[name] = generator.getrandbits(WIDTH)
        for name, (master, pins) in cells.items():
            outputs = functions.get(master)
            if outputs is None and not master.startswith(("TAP", "FILLER", "DECAP")):
                if master.startswith("fake"):
                    outputs = {}
                else:
                    fail(f"no function for {master} ({name})")
            for pin, net in pins.items():
                if outputs is not None and (pin in outputs or (master.startswith("fake") and pin.startswith(("rd", "dout")))):
                    self.driver[net] = (name, pin)
                elif master in sequential and pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
            if master in sequential or master.startswith("fake"):
                for pin, net in pins.items():
                    if self.driver.get(net, (None,))[0] == name:
                        self.values[net] = generator.getrandbits(WIDTH)
        for target, source in assigns:
            self.driver.setdefault(target, ("assign", source))
        self.functions = functions
        self.generator = random.Random(4)
        self.undriven = 0

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                # Memory outputs arrive as buses that the pin map does not split
                self.values[current] = self.generator.getrandbits(WIDTH)
                self.undriven += 1
                stack.pop()
                continue
            name, pin = driver
            if name == "assign":
                if pin in self.values:
                    self.values[current] = self.values[pin]
                    stack.pop()
                else:
                    stack.append(pin)
                continue
            master, pins = self.cells[name]
            needed = [pins[p] for p in pins if p not in OUTPUT_PINS and pins[p] not in self.values]
            if needed:
                stack.extend(needed)
                continue
            key = (master, pin)
            if key not in self.compiled:
                self.compiled[key] = compile_function(self.functions[master][pin])
            scope = {p: self.values.get(n, 0) for p, n in pins.items()}
            self.values[current] = eval(self.compiled[key], {}, scope) & MASK
            stack.pop()
        return self.values[net]


def main():
    if len(sys.argv) != 6:
        fail("usage: eco2_patch.py NETLIST DEF LIBERTY_DIR EDITS_TCL REPORT")
    netlist, def_file, library_dir, edits_path, report_path = sys.argv[1:]
    inputs, cells, assigns = read_netlist(netlist)
    locations = read_locations(def_file)
    top_layers = read_top_layers(def_file)
    print(f"Netlist: {len(cells)} cells, {len(locations)} placed")
    masters = {master for master, _ in cells.values()}
    functions, sequential = read_functions(library_dir, masters)
    simulator = Simulator(inputs, cells, assigns, functions, sequential)
    report = []

    def find_cell(pattern, flops_only=False):
        found = [name for name in cells if re.fullmatch(pattern, name)
                 and (not flops_only or cells[name][0] in sequential)]
        if len(found) != 1:
            fail(f"{len(found)} cells match {pattern}")
        return found[0]

    def flop_q(pattern):
        name = find_cell(pattern, True)
        return MASK & ~simulator.value(cells[name][1]["QN"])

    def inputs_net(name):
        if name not in inputs:
            fail(f"no input {name}")
        return name

    def flop_qn_net(pattern):
        return cells[find_cell(pattern, True)][1]["QN"]

    # Bias the register port's state, so that each decode is often true
    # Uniform random states would almost never hit one address.
    regs = r"u_regs\."
    generator = random.Random(3)
    chosen = [generator.choice((0, 7, 0, 7, generator.randrange(256))) for _ in range(WIDTH)]
    for i in range(8):
        bits = sum(((value >> i) & 1) << k for k, value in enumerate(chosen))
        simulator.values[flop_qn_net(regs + re.escape(f"req_addr[{i}]") + r"\$.*")] = MASK & ~bits
    for pattern in (r"root_state\[0\]", r"root_state\[1\]"):
        bits = generator.getrandbits(WIDTH) | generator.getrandbits(WIDTH)
        simulator.values[flop_qn_net(regs + pattern + r"\$.*")] = bits

    # Hold the port side mostly out of reset and in PORT_WAIT with the acknowledge seen
    for pattern, mostly_one in ((r"u_rstgen\.reg_sync\[1\]", True), (r"u_rstgen\.seen_sync\[1\]", True),
                                (regs + r"port_state\[0\]", True), (regs + r"port_state\[1\]", False),
                                (regs + r"u_ack_sync\.q", True)):
        first, second = generator.getrandbits(WIDTH), generator.getrandbits(WIDTH)
        q = (first | second) if mostly_one else (first & second)
        simulator.values[flop_qn_net(pattern + r"\$.*")] = MASK & ~q

    # Register values
    addr = [flop_q(regs + re.escape(f"req_addr[{i}]") + r"\$.*") for i in range(8)]
    write = flop_q(regs + r"req_write\$.*")
    seen = flop_q(regs + r"u_req_sync\.q\$.*")
    state = [flop_q(regs + re.escape(f"root_state[{i}]") + r"\$.*") for i in range(2)]
    reset_net = flop_qn_net(r"u_rstgen\.root_sync\[1\]\$.*")
    reset = simulator.value(reset_net)

    def address_is(value):
        result = MASK
        for i in range(8):
            result &= addr[i] if (value >> i) & 1 else MASK & ~addr[i]
        return result

    idle = MASK & ~state[0] & ~state[1]
    ctrl_write = idle & seen & write & address_is(0)

    # The port side captures root_rdata in PORT_WAIT once the acknowledge is seen
    port = [flop_q(regs + re.escape(f"port_state[{i}]") + r"\$.*") for i in range(2)]
    reg_reset = simulator.value(flop_qn_net(r"u_rstgen\.reg_sync\[1\]\$.*"))
    root_in_reset = simulator.value(flop_qn_net(r"u_rstgen\.seen_sync\[1\]\$.*"))
    ack_seen = flop_q(regs + r"u_ack_sync\.q\$.*")
    capture = MASK & ~reg_reset & port[0] & ~port[1] & ~root_in_reset & ack_seen
    ctrl_read = capture & ~write & address_is(0)
    id_read = capture & ~write & address_is(7)
    for name, bits in (("ctrl_write", ctrl_write), ("ctrl_read", ctrl_read), ("id_read", id_read)):
        ones = bin(bits).count("1")
        if ones == 0:
            fail(f"{name} is never true in {WIDTH} random states, so it cannot be found by its function")

    # Nets by function
    print("Simulating every net")
    by_value = collections.defaultdict(list)
    for net in list(simulator.driver):
        by_value[simulator.value(net)].append(net)
    for net in inputs:
        by_value[simulator.values[net]].append(net)

    def position(net):
        driver = simulator.driver.get(net)
        if driver and driver[0] in locations:
            return locations[driver[0]]
        return None

    def low(net):
        return top_layers.get(net, 0) <= TOP_CHANGED_LAYER

    def nearest(nets, point):
        placed = [(math.dist(position(net), point), net) for net in nets if position(net) and low(net)]
        return min(placed)[1] if placed else None

    def net_with(bits, point, label, required=True):
        direct = by_value.get(bits, [])
        inverse = by_value.get(MASK & ~bits, [])
        chosen = nearest(direct, point)
        if chosen:
            report.append(f"{label}: net {chosen} ({len(direct)} nets carry it)")
            return chosen, True
        chosen = nearest(inverse, point)
        if chosen:
            report.append(f"{label}: inverse on net {chosen} ({len(inverse)} nets carry it)")
            return chosen, False
        if required:
            fail(f"no net carries {label} or its inverse")
        return None, None

    ctrl_flop = find_cell(regs + r"ctrl\[0\]\$.*")
    regs_point = locations[ctrl_flop]
    port_point = locations[find_cell(regs + re.escape("reg_rdata[8]") + r"\$.*", True)]
    clamp = {i: find_cell(re.escape(f"u_line_clamp.g_bit[{i}].u_and")) for i in range(41)}
    # Find each clamp gate's open pin, since repair may have swapped the inputs
    sync_qn = simulator.value(flop_qn_net(r"u_rstgen\.qtr_sync\[1\]\$.*"))
    open_value = MASK & ~sync_qn & simulator.value(inputs_net("rst_n"))
    open_pin = {}
    for i in range(41):
        pins = [pin for pin in ("A", "B") if simulator.value(cells[clamp[i]][1][pin]) == open_value]
        if len(pins) != 1:
            fail(f"clamp bit {i} has {len(pins)} pins that carry the clamp's open signal")
        open_pin[i] = pins[0]
    open_net = cells[clamp[40]][1][open_pin[40]]
    clamp_point = locations[clamp[20]]

    # Spare cells
    spares = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        match = re.fullmatch(r"spare_r(\d\d)c(\d\d)_(\w+?)_(\d+)", name)
        if match and name in locations:
            tie = f"spare_r{match.group(1)}c{match.group(2)}_lo"
            if all(net == tie for pin, net in pins.items() if pin not in OUTPUT_PINS) and \
                    not any(pin in OUTPUT_PINS for pin in pins):
                spares[match.group(3)].append(name)
        match = re.fullmatch(r"spare_ff_(\w+)_(\d+)", name)
        if match and pins.get("D") == f"{name}_lo":
            spares["ff_" + match.group(1)].append(name)
    for kind in ("nor2", "ao22", "or2", "and2", "inv", "buf4", "ff_root", "ff_qtr"):
        if not spares[kind]:
            fail(f"no free spare of kind {kind}")
    used = set()

    def take(kind, point, label):
        kinds = BUFFER_KINDS if kind == "buffer" else (kind,)
        free = [(math.dist(locations[name], point), name) for k in kinds for name in spares[k] if name not in used]
        if not free:
            fail(f"no free spare {kind} for {label}")
        distance, name = min(free)
        used.add(name)
        report.append(f"{label}: {name} ({cells[name][0]}), {distance / 1000:.1f} um from its logic")
        return name

    edits = []
    new_nets = []

    def new_net(name):
        new_nets.append(name)
        return name

    relaxed = {"on": False}
    relaxed_loads = set()

    def connect(cell, pin, net):
        if relaxed["on"] and pin not in OUTPUT_PINS:
            relaxed_loads.add(len(edits))
        edits.append((cell, pin, net))

    repeaters = set()
    repeated_nets = set()

    def repeated(net, start, end, label):
        """Carry a net from start to end through spare buffers at most REACH apart."""
        length = abs(end[0] - start[0]) + abs(end[1] - start[1])
        stages = int(length // REACH)
        for stage in range(1, stages + 1):
            fraction = stage / (stages + 1)
            point = (start[0] + fraction * (end[0] - start[0]), start[1] + fraction * (end[1] - start[1]))
            buffer = take("buffer", point, f"{label} repeater {stage}")
            repeaters.add(buffer)
            out = new_net(f"eco2_{label}_{stage}")
            repeated_nets.add(out)
            connect(buffer, "A", net)
            connect(buffer, "Y", out)
            net = out
        return net

    # Find the nets the change reads
    write_net, write_true = net_with(ctrl_write, regs_point, "CTRL write enable")
    products = {}

    def product_net(factors, point, label):
        """A net with the AND of the factors, or its inverse: found whole, or built from found factors."""
        total = MASK
        for bits, _ in factors:
            total &= bits
        if total in products:
            return products[total]
        net, positive = net_with(total, point, label, required=False)
        if not net:
            if len(factors) == 1:
                fail(f"no net carries {label} or its inverse")
            # Join the product of all but the last factor and the last one with a NAND2
            name = "_".join(word for word in re.split(r"\W+", factors[-1][1].lower()) if word)
            head, head_positive = product_net(factors[:-1], point, " and ".join(f[1] for f in factors[:-1]))
            tail, tail_positive = product_net(factors[-1:], point, factors[-1][1])
            if not head_positive:
                head = inverted(head, point, f"and_{name}_head")
            if not tail_positive:
                tail = inverted(tail, point, f"and_{name}_tail")
            gate = take("nand2", point, f"{label} select")
            net = new_net(f"eco2_and_{name}_n")
            positive = False
            connect(gate, "A", head)
            connect(gate, "B", tail)
            connect(gate, "Y", net)
        products[total] = (net, positive)
        return net, positive

    capture_factors = [(MASK & ~write, "read"), (port[0] & ~port[1], "PORT_WAIT"), (ack_seen, "acknowledge seen"),
                       (MASK & ~root_in_reset, "root out of reset"), (MASK & ~reg_reset, "port out of reset")]
    read_factors = capture_factors + [(address_is(0), "CTRL address")]
    id_factors = capture_factors + [(address_is(7), "ID address")]
    open_inverse = None
    candidates = by_value.get(MASK & ~open_value, [])
    if candidates:
        open_inverse = nearest(candidates, clamp_point)
    if open_inverse:
        report.append(f"clamp open inverse: net {open_inverse}")
    reset_near = nearest(by_value[reset], regs_point)
    report.append(f"root reset: net {reset_near}")

    def inverted(net, point, label):
        gate = take("inv", point, label)
        out = new_net(f"eco2_{label}")
        connect(gate, "A", net)
        connect(gate, "Y", out)
        return out

    write_positive = write_net if write_true else inverted(write_net, regs_point, "write_enable")
    relaxed["on"] = True
    read_net, read_true = product_net(read_factors, port_point, "CTRL read capture")
    id_net, id_true = product_net(id_factors, port_point, "ID read capture")
    read_negative = read_net if not read_true else inverted(read_net, port_point, "ctrl_read_n")
    relaxed["on"] = False
    if open_inverse is None:
        open_inverse = inverted(open_net, clamp_point, "line_open_n")

    # MUTE registers, their qtr copies and the victim clamps
    for bit in range(4):
        wdata_qn = flop_qn_net(regs + re.escape(f"req_wdata[{8 + bit}]") + r"\$.*")
        mute = take("ff_root", regs_point, f"MUTE[{bit}] register")
        mute_point = locations[mute]
        mute_qn = new_net(f"eco2_mute_n_{bit}")
        hold = new_net(f"eco2_mute_hold_{bit}")
        select = take("ao22", mute_point, f"MUTE[{bit}] select")
        clear = take("nor2", mute_point, f"MUTE[{bit}] reset")
        write_negative = inverted(write_positive, mute_point, f"write_enable_n_{bit}")
        connect(select, "A1", write_positive)
        connect(select, "A2", wdata_qn)
        connect(select, "B1", write_negative)
        connect(select, "B2", mute_qn)
        connect(select, "Y", hold)
        next_state = new_net(f"eco2_mute_next_{bit}")
        connect(clear, "A", reset_near)
        connect(clear, "B", hold)
        connect(clear, "Y", next_state)
        connect(mute, "D", next_state)
        connect(mute, "QN", mute_qn)

        # Qtr register, which holds the inverse of MUTE
        victim_point = locations[clamp[10 * bit + 5]]
        passing = take("ff_qtr", victim_point, f"line_pass[{bit}] register")
        pass_qn = new_net(f"eco2_pass_n_{bit}")
        connect(passing, "D", repeated(mute_qn, locations[mute], locations[passing], f"mute_far_{bit}"))
        connect(passing, "QN", pass_qn)
        gate = take("nor2", victim_point, f"victim {bit} open")
        victim_open = new_net(f"eco2_victim_open_{bit}")
        connect(gate, "A", open_inverse)
        connect(gate, "B", repeated(pass_qn, locations[passing], locations[gate], f"pass_far_{bit}"))
        connect(gate, "Y", victim_open)
        for i in range(10 * bit, 10 * bit + 10):
            pins = cells[clamp[i]][1]
            if low(pins[open_pin[i]]):
                connect(clamp[i], open_pin[i], victim_open)
                continue
            # Gate the data pin instead where the open net reaches the held masks
            data_pin = "B" if open_pin[i] == "A" else "A"
            gate = take("and2", locations[clamp[i]], f"clamp bit {i} data gate")
            gated = new_net(f"eco2_line_data_{i}")
            connect(gate, "A", pins[data_pin])
            connect(gate, "B", victim_open)
            connect(gate, "Y", gated)
            connect(clamp[i], data_pin, gated)

        # Read-back into reg_rdata[8 + bit] on the port side
        relaxed["on"] = True
        target = find_cell(regs + re.escape(f"reg_rdata[{8 + bit}]") + r"\$.*", True)
        old = cells[target][1]["D"]
        term = new_net(f"eco2_mute_read_{bit}")
        gate = take("nor2", locations[target], f"MUTE[{bit}] read")
        connect(gate, "A", read_negative)
        connect(gate, "B", mute_qn)
        connect(gate, "Y", term)
        merge = take("or2", locations[target], f"reg_rdata[{8 + bit}] merge")
        merged = new_net(f"eco2_rdata_next_{8 + bit}")
        connect(merge, "A", old)
        connect(merge, "B", term)
        connect(merge, "Y", merged)
        connect(target, "D", merged)
        relaxed["on"] = False

    # ID 0xFE02: clear bit 0 and set bit 1 on an ID read, on the port side
    relaxed["on"] = True
    id_positive = id_net if id_true else inverted(id_net, port_point, "id_read")
    id_negative = id_net if not id_true else inverted(id_net, port_point, "id_read_n")
    target = find_cell(regs + re.escape("reg_rdata[0]") + r"\$.*", True)
    gate = take("and2", locations[target], "ID bit 0")
    net = new_net("eco2_rdata_next_0")
    connect(gate, "A", cells[target][1]["D"])
    connect(gate, "B", id_negative)
    connect(gate, "Y", net)
    connect(target, "D", net)
    target = find_cell(regs + re.escape("reg_rdata[1]") + r"\$.*", True)
    gate = take("or2", locations[target], "ID bit 1")
    net = new_net("eco2_rdata_next_1")
    connect(gate, "A", cells[target][1]["D"])
    connect(gate, "B", id_positive)
    connect(gate, "Y", net)
    connect(target, "D", net)
    relaxed["on"] = False

    # Stitch each new flop into the chain of its own clock tree, ahead of the
    # nearest chain flop of that tree
    def tree_source(net):
        seen = set()
        while net not in seen:
            seen.add(net)
            driver = simulator.driver.get(net)
            if driver is None or driver[0] == "assign":
                return net
            master = cells[driver[0]][0]
            if not master.startswith(("BUF", "INV", "CKINV", "HB")):
                return driver[0]
            net = cells[driver[0]][1]["A"]
        return net

    chain_flops = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        if master.startswith("SDFH") and not name.startswith("spare_") and name in locations and "SI" in pins:
            chain_flops[tree_source(pins["CLK"])].append(name)
    taken = set()
    for flop in sorted(name for name in used if name.startswith("spare_ff_")):
        source = tree_source(cells[flop][1]["CLK"])
        candidates = [(math.dist(locations[name], locations[flop]), name)
                      for name in chain_flops.get(source, []) if name not in taken
                      and low(cells[name][1]["SI"]) and low(cells[name][1]["SE"])]
        if not candidates:
            fail(f"no chain flop on the tree of {flop} ({source})")
        distance, follower = min(candidates)
        taken.add(follower)
        scan_in = cells[follower][1]["SI"]
        scan_enable = cells[follower][1]["SE"]
        output = [net for cell, pin, net in edits if cell == flop and pin == "QN"]
        if len(output) != 1:
            fail(f"{flop} has no output net")
        connect(flop, "SI", scan_in)
        connect(flop, "SE", scan_enable)
        connect(follower, "SI", output[0])
        report.append(f"scan: {flop} stitched ahead of {follower}, {distance / 1000:.1f} um apart, tree {source}")

    # Drive far loads through a spare buffer beside the driver
    # A new load far from its driver would slow the net's old paths and give
    # slow edges on the weak spare cells, so the far loads of each net move to
    # a buffer next to the driver, with repeaters beyond it where they are far.
    outputs = {}
    for cell, pin, net in edits:
        if pin in OUTPUT_PINS:
            outputs[net] = locations[cell]
    far = collections.defaultdict(list)
    for index, (cell, pin, net) in enumerate(edits):
        if pin in OUTPUT_PINS or cell in repeaters or net in repeated_nets:
            continue
        source = outputs.get(net) or position(net)
        if source is None:
            fail(f"no driver location for net {net}")
        if math.dist(source, locations[cell]) > LOCAL:
            far[net].append(index)
    # The port side runs on the 20 ns clk_reg period, so its own nets keep their far loads
    flop_outputs = {net for cell, pin, net in edits if pin == "QN"}
    for net, indexes in sorted(far.items()):
        if net not in flop_outputs and all(index in relaxed_loads for index in indexes):
            continue
        source = outputs.get(net) or position(net)
        label = re.sub(r"\W", "_", net).strip("_")
        buffer = take("buffer", source, f"{label} far loads")
        driven = new_net(f"eco2_far_{label}")
        connect(buffer, "A", net)
        connect(buffer, "Y", driven)
        points = [locations[edits[index][0]] for index in indexes]
        centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        driven = repeated(driven, locations[buffer], centre, f"far_{label}")
        for index in indexes:
            cell, pin, _ = edits[index]
            edits[index] = (cell, pin, driven)

    # Every net that gains or loses a pin is routed again, so none may reach the held masks
    changed = set()
    for cell, pin, net in edits:
        changed.add(net)
        if pin in cells[cell][1]:
            changed.add(cells[cell][1][pin])
    changed -= set(new_nets)
    high = sorted(net for net in changed if top_layers.get(net, 0) > TOP_CHANGED_LAYER)
    report.append(f"existing nets changed: {len(changed)}, new nets: {len(new_nets)}")
    if high:
        fail("nets routed above M%d would change: %s" % (TOP_CHANGED_LAYER, " ".join(high)))

    # Write the edits
    with open(edits_path, "w") as handle:
        handle.write("# ECO 2 connection edits, generated by scripts/eco2_patch.py\n")
        handle.write("set eco2_new_nets {\n" + "".join(f"  {{{n}}}\n" for n in new_nets) + "}\n")
        handle.write("set eco2_edits {\n" + "".join(f"  {{{c}}} {p} {{{n}}}\n" for c, p, n in edits) + "}\n")
        handle.write("set eco2_spares {\n" + "".join(f"  {{{n}}}\n" for n in sorted(used)) + "}\n")
    with open(report_path, "w") as handle:
        handle.write("\n".join(report) + "\n")
        handle.write(f"spares used: {len(used)}, connections: {len(edits)}, new nets: {len(new_nets)}\n")
    print("\n".join(report))
    print(f"Spares used: {len(used)}, connections: {len(edits)}, new nets: {len(new_nets)}")


if __name__ == "__main__":
    main()
