#!/usr/bin/env python3
# Spare cell mapping and reconnection of the metal-only change

import argparse
import gzip
import re
import statistics
import sys
import time

import odb

FLOP_SCAN_PINS = ("SE", "SI")
START = time.time()


def report(message):
    print(f"meco_map: {message} ({time.time() - START:.0f} s)", flush=True)


def fail(message):
    print(f"meco_map: FAIL, {message}", flush=True)
    sys.exit(1)


# Drop comments, but not a "/*" inside an escaped name such as net/*
def strip_comments(text):
    result = []
    index = 0
    while index < len(text):
        if text[index] == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            result.append(text[index:end])
            index = end
        elif text.startswith("//", index):
            end = text.find("\n", index)
            index = len(text) if end < 0 else end
        elif text.startswith("/*", index):
            end = text.find("*/", index + 2)
            if end < 0:
                fail("change netlist: a comment is not closed")
            result.append(" ")
            index = end + 2
        else:
            result.append(text[index])
            index += 1
    return "".join(result)


# Read the change netlist
# Input ports name nets of the layout. Output ports name load pins of the
# layout (instance/pin), or every load of a net (net/*), that the change
# takes over. Every other net is new. A flop's CLK names the clock whose
# spare flops it may take, and a gate may carry a place hint.
class Change:
    TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bB][01]|\d+|[()\[\]{}.,;:=]")

    def __init__(self, path):
        with open(path) as netlist:
            text = strip_comments(netlist.read())

        # Read place hints, (* near = "X Y" *) in microns before a gate
        self.hints = {}
        for match in re.finditer(r'\(\*\s*near\s*=\s*"([-\d.]+)\s+([-\d.]+)"\s*\*\)\s*\S+\s+(\S+)', text):
            gate = match.group(3)[1:] if match.group(3).startswith("\\") else match.group(3)
            self.hints[gate] = (float(match.group(1)), float(match.group(2)))
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        self.inputs = []
        self.outputs = []
        self.gates = {}
        self.assigns = {}
        self.clocks = {}
        statement = []
        for token in self.TOKEN.findall(text):
            if token == ";":
                self.read(statement)
                statement = []
            else:
                statement.append(token)
        if not self.gates:
            fail(f"{path} holds no gate")

    def name(self, words):
        if not words:
            return None
        name = words[0][1:] if words[0].startswith("\\") else words[0]
        if len(words) == 4 and words[1] == "[":
            name = f"{name}[{words[2]}]"
        elif len(words) != 1:
            fail(f"change netlist: cannot read the connection {' '.join(words)}")
        return name

    def read(self, words):
        if words and words[0] == "module":
            if "(" in words:
                words = words[words.index("(") + 1:]
                while words and words[0] in ("input", "output"):
                    kind = words[0]
                    names = []
                    index = 1
                    while index < len(words) and words[index] not in ("input", "output", ")"):
                        if words[index] != ",":
                            names.append(self.name([words[index]]))
                        index += 1
                    (self.inputs if kind == "input" else self.outputs).extend(names)
                    words = words[index:]
            return
        if not words or words[0] in ("endmodule", "wire"):
            return
        if words[0] in ("input", "output"):
            if "[" in words:
                fail("change netlist: write every port as a scalar")
            names = [self.name([word]) for word in words[1:] if word != ","]
            (self.inputs if words[0] == "input" else self.outputs).extend(names)
            return
        if words[0] == "assign":
            equal = words.index("=")
            self.assigns[self.name(words[1:equal])] = self.name(words[equal + 1:])
            return
        master = words[0]
        gate = self.name([words[1]])
        if gate in self.gates:
            fail(f"change netlist: gate {gate} is named twice")
        pins = {}
        index = 3
        while index < len(words):
            if words[index] == ".":
                close = words.index(")", index)
                pins[words[index + 1]] = self.name(words[index + 3:close])
                index = close + 1
            else:
                index += 1
        self.gates[gate] = (master, pins)


# Read input pin capacitance from Liberty, in the library's unit (fF here)
def read_pin_caps(paths):
    caps = {}
    cell = pin = None
    depth = cell_depth = pin_depth = 0
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as liberty:
            for line in liberty:
                cell_match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                pin_match = re.match(r"\s*pin\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", line)
                if cell_match:
                    cell = cell_match.group(1)
                    cell_depth = depth
                elif pin_match and cell:
                    pin = pin_match.group(1)
                    pin_depth = depth
                elif pin and depth == pin_depth + 1:
                    cap_match = re.match(r"\s*capacitance\s*:\s*([\d.eE+-]+)", line)
                    if cap_match:
                        caps.setdefault(cell, {})[pin] = float(cap_match.group(1))
                depth += line.count("{") - line.count("}")
                if pin and depth <= pin_depth:
                    pin = None
                if cell and depth <= cell_depth:
                    cell = None
    if not caps:
        fail("no pin capacitance found in the Liberty files")
    return caps


# Load limit of a spare master, from its drive
# At SS a x1 NAND2 or NOR2 reaches the 90 ps slew limit at about 7 fF and
# the spare flop at about 5 fF, so each drive keeps a margin below that.
def load_limit(master):
    if master.startswith("SDFH"):
        return 4.5
    if master.startswith("BUFx4"):
        return 25.0
    drive = re.search(r"x(\d+)", master)
    strength = int(drive.group(1)) if drive else 1
    return 6.0 if strength == 1 else 12.0


# Find a layout object by a Verilog name
# The DEF escapes brackets inside names but not a bus bit's index.
def def_name(name):
    escaped = name.replace("[", "\\[").replace("]", "\\]")
    return re.sub(r"\\\[(\d+)\\\]$", r"[\1]", escaped)


def find(lookup, name):
    escaped = name.replace("[", "\\[").replace("]", "\\]")
    for candidate in (name, escaped, def_name(name)):
        found = lookup(candidate)
        if found is not None:
            return found
    return None


def center(box):
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


# Follow a clock pin back through the tree's buffers to its port
# A gate or an odd number of inversions on the way gives no port.
def clock_source(net):
    inverted = False
    for _ in range(64):
        if net is None:
            return None
        ports = list(net.getBTerms())
        if ports:
            return None if inverted else ports[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if re.match(r"(INV|CKINV)", master):
            inverted = not inverted
        elif not re.match(r"(BUF|HB)", master):
            return None
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
        if len(inputs) != 1:
            return None
        net = inputs[0].getNet()
    return None


# List the spares and tell which are still free
# A spare gate is free while every input is on a tie cell and its output
# drives nothing. A spare flop is free while its D is on a tie cell.
def spare_inventory(block, prefix):
    spares = {}
    for inst in block.getInsts():
        name = inst.getName()
        if not name.startswith(prefix):
            continue
        master = inst.getMaster()
        if "TIELO" in master.getName():
            continue
        sequential = master.isSequential()
        free = True
        for iterm in inst.getITerms():
            pin = iterm.getMTerm().getName()
            net = iterm.getNet()
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            if sequential and pin in ("CLK", "QN") + FLOP_SCAN_PINS:
                continue
            if iterm.isOutputSignal():
                if net is not None and len([other for other in net.getITerms() if other.isInputSignal()]) > 0:
                    free = False
            elif net is None or not tied_low(net):
                free = False
        cluster = re.match(rf"{re.escape(prefix)}(\d+)_", name)
        spares[name] = {"inst": inst, "master": master.getName(), "free": free,
                        "sequential": sequential, "point": center(inst.getBBox()),
                        "cluster": cluster.group(1) if cluster else name,
                        "clock": clock_source(inst.findITerm("CLK").getNet()) if sequential else None}
    return spares


def tied_low(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal() and "TIELO" in iterm.getInst().getMaster().getName():
            return True
    return False


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# Length of a minimum spanning tree over the points, a floor for the route
def spanning_length(points):
    if len(points) < 2:
        return 0
    joined = [points[0]]
    rest = list(points[1:])
    length = 0
    while rest:
        distance, index = min((min(manhattan(point, other) for other in joined), index)
                              for index, point in enumerate(rest))
        length += distance
        joined.append(rest.pop(index))
    return length


# Place a point between its neighbours
# Between two it takes the midpoint, so a chain of buffers spreads evenly
# along its path, and among more it takes the median of each coordinate,
# where a branch of the wire belongs.
def settle(points):
    if len(points) == 1:
        return points[0]
    if len(points) == 2:
        return ((points[0][0] + points[1][0]) / 2, (points[0][1] + points[1][1]) / 2)
    return (statistics.median(x for x, _ in points), statistics.median(y for _, y in points))


def main():
    parser = argparse.ArgumentParser(description="Spare cell mapping and reconnection of the metal-only change")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the slow corner")
    parser.add_argument("--design", required=True, help="routed DEF of the change order")
    parser.add_argument("--change", required=True, help="structural change netlist of spare masters")
    parser.add_argument("--output", required=True, help="reconnected DEF")
    parser.add_argument("--nets", required=True, help="list of the nets to route")
    parser.add_argument("--table", required=True, help="table of change gate to spare")
    parser.add_argument("--prefix", default="spare_", help="name prefix of the spare cells")
    parser.add_argument("--wire-cap", type=float, default=0.19,
                        help="wire capacitance in fF/um (M4's, the highest of M2 to M5 in the platform's table)")
    arguments = parser.parse_args()

    # Read the layout
    database = odb.dbDatabase.create()
    for lef in arguments.lef:
        odb.read_lef(database, lef)
    odb.read_def(database.getTech(), arguments.design)
    block = database.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()
    change = Change(arguments.change)
    pin_caps = read_pin_caps(arguments.liberty)
    report(f"read {arguments.design} and {len(change.gates)} gates from {arguments.change}")

    # Check the change against the layout
    spares = spare_inventory(block, arguments.prefix)
    free_count = sum(1 for spare in spares.values() if spare["free"])
    report(f"{len(spares)} spare cells, {free_count} free")
    spare_masters = {spare["master"] for spare in spares.values()}
    flop_masters = {spare["master"] for spare in spares.values() if spare["sequential"]}
    for gate, (master, pins) in change.gates.items():
        if master not in spare_masters:
            fail(f"gate {gate} is a {master}, which no spare cell has")
        if master in flop_masters:
            clock = pins.pop("CLK", None)
            if clock is None:
                fail(f"flop {gate} names no clock on CLK")
            change.clocks[gate] = clock
            for pin in FLOP_SCAN_PINS:
                if pins.pop(pin, None):
                    report(f"{gate}/{pin} keeps the spare flop's own connection")
    existing = {}
    for name in change.inputs:
        net = find(block.findNet, name)
        if net is None:
            fail(f"input port {name} names no net of the layout")
        existing[name] = net
    targets = {}
    for port in change.outputs:
        source = change.assigns.get(port)
        if source is None:
            fail(f"output port {port} is not assigned")
        owner, _, pin = port.rpartition("/")
        if pin == "*":
            net = find(block.findNet, owner)
            if net is None:
                fail(f"output port {port} names no net of the layout")
            loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
            if not loads:
                fail(f"output port {port} names a net without loads")
        else:
            inst = find(block.findInst, owner)
            iterm = inst.findITerm(pin) if inst is not None else None
            if iterm is None or not iterm.isInputSignal():
                fail(f"output port {port} names no input pin of the layout")
            loads = [iterm]
        for iterm in loads:
            targets[(iterm.getInst().getName(), iterm.getMTerm().getName())] = (iterm, source)
    for gate, (master, pins) in change.gates.items():
        for pin, net_name in pins.items():
            if net_name is None or net_name.startswith("1'b") or net_name in existing:
                continue
            if find(block.findNet, net_name) is not None:
                fail(f"{gate}/{pin} uses {net_name}, a net of the layout that is not an input port")
    for gate, clock in change.clocks.items():
        if clock not in existing or not list(existing[clock].getBTerms()):
            fail(f"flop {gate} names {clock} as its clock, which is no input port of the layout")

    # Tell each change net's driver and loads
    def is_output(gate, pin):
        master = database.findMaster(change.gates[gate][0])
        mterm = master.findMTerm(pin) if master is not None else None
        if mterm is None:
            fail(f"{change.gates[gate][0]} has no pin {pin} (gate {gate})")
        return mterm.getIoType() == "OUTPUT"

    drivers = {}
    loads = {}
    for gate, (master, pins) in change.gates.items():
        for pin, net_name in pins.items():
            if net_name is None or net_name.startswith("1'b"):
                continue
            if is_output(gate, pin):
                if net_name in drivers or net_name in existing:
                    fail(f"net {net_name} has a second driver in {gate}/{pin}")
                drivers[net_name] = (gate, pin)
            else:
                loads.setdefault(net_name, []).append((gate, pin))
    for net_name, gate_pins in loads.items():
        if net_name not in drivers and net_name not in existing:
            fail(f"net {net_name} at {gate_pins[0][0]}/{gate_pins[0][1]} has no driver")
    target_loads = {}
    for (iterm, source) in targets.values():
        if source not in drivers:
            fail(f"output port source {source} is not driven by a gate of the change")
        target_loads.setdefault(source, []).append(iterm)

    # Look up an input pin's capacitance
    def pin_cap(master, pin):
        cap = pin_caps.get(master, {}).get(pin)
        if cap is None:
            fail(f"no capacitance for {master}/{pin} in the Liberty files")
        return cap

    # Anchor the change at the pins that it joins
    # An existing net is anchored at its driver, and a load that the change
    # takes over at its pin.
    def driver_point(net):
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                return center(iterm.getBBox())
        for bterm in net.getBTerms():
            return center(bterm.getBBox())
        fail(f"net {net.getName()} has no driver")

    anchors = {name: driver_point(net) for name, net in existing.items() if name not in change.clocks.values()}
    neighbours = {}
    for gate, (master, pins) in change.gates.items():
        fixed = []
        movable = []
        for pin, net_name in pins.items():
            if net_name is None or net_name.startswith("1'b"):
                continue
            if is_output(gate, pin):
                movable.extend(other for other, _ in loads.get(net_name, []))
                fixed.extend(center(iterm.getBBox()) for iterm in target_loads.get(net_name, []))
            elif net_name in existing:
                fixed.append(anchors[net_name])
            else:
                movable.append(drivers[net_name][0])
        neighbours[gate] = (fixed, movable)

    # Place every gate between its neighbours
    # A gate with a place hint stays at its hint, and a mapped gate at its
    # spare. The others settle between their neighbours again after each
    # gate is mapped.
    every_anchor = [point for fixed, _ in neighbours.values() for point in fixed]
    if not every_anchor:
        fail("the change joins no pin of the layout")
    middle = (sum(x for x, _ in every_anchor) / len(every_anchor), sum(y for _, y in every_anchor) / len(every_anchor))
    position = {gate: (settle(fixed) if fixed else middle) for gate, (fixed, _) in neighbours.items()}
    for gate, (x, y) in change.hints.items():
        if gate not in change.gates:
            fail(f"place hint for {gate}, which is no gate of the change")
        position[gate] = (x * micron, y * micron)
    mapping = {}

    def relax():
        for _ in range(500):
            moved = 0
            for gate, (fixed, movable) in neighbours.items():
                if gate in mapping or gate in change.hints:
                    continue
                points = fixed + [position[other] for other in movable]
                if not points:
                    continue
                new = settle(points)
                moved = max(moved, manhattan(new, position[gate]))
                position[gate] = new
            if moved < 1:
                break

    relax()
    targets_before = dict(position)

    # Take a free spare of each gate's master
    # Flops go first, on the clock that the change names. A buffer that is a
    # flop's only load takes the spare of its master in the flop's cluster.
    # Then the gate with the most neighbours in place goes next. Each takes
    # the spare nearest its neighbours (its hint, for a hinted gate) among
    # those whose load stays within the master's limit.
    def output_cap(gate):
        master, pins = change.gates[gate]
        cap = 0.0
        points = []
        for pin, net_name in pins.items():
            if net_name and is_output(gate, pin):
                for other, other_pin in loads.get(net_name, []):
                    cap += pin_cap(change.gates[other][0], other_pin)
                    points.append(position[other])
                for iterm in target_loads.get(net_name, []):
                    cap += pin_cap(iterm.getInst().getMaster().getName(), iterm.getMTerm().getName())
                    points.append(center(iterm.getBBox()))
        return cap, points

    def choose(gate):
        master = change.gates[gate][0]
        fixed, movable = neighbours[gate]
        near = [position[gate]] if gate in change.hints else fixed + [position[other] for other in movable]
        cap, load_points = output_cap(gate)
        best = []
        for name, spare in spares.items():
            if not spare["free"] or spare["master"] != master:
                continue
            if gate in change.clocks and spare["clock"] != change.clocks[gate]:
                continue
            cost = sum(manhattan(spare["point"], point) for point in near)
            load = cap + spanning_length([spare["point"]] + load_points) / micron * arguments.wire_cap
            best.append((load > load_limit(master), cost, name))
        return min(best, default=None)

    def take(gate, spare_name):
        spares[spare_name]["free"] = False
        position[gate] = spares[spare_name]["point"]
        mapping[gate] = (spare_name, targets_before[gate], manhattan(spares[spare_name]["point"], targets_before[gate]))

    flop_buffers = {}
    for gate in change.clocks:
        output_net = change.gates[gate][1].get("QN")
        gate_loads = loads.get(output_net, []) if output_net else []
        if len(gate_loads) == 1 and change.gates[gate_loads[0][0]][0].startswith("BUF") \
                and output_net not in target_loads:
            flop_buffers[gate] = gate_loads[0][0]

    def placed_neighbours(gate):
        fixed, movable = neighbours[gate]
        return len(fixed) + sum(1 for other in movable if other in mapping or other in change.hints)

    pending = set(change.gates)
    while pending:
        flops = sorted(gate for gate in pending if gate in change.clocks)
        group = flops or sorted(pending)
        most = max(placed_neighbours(gate) for gate in group)
        choices = []
        for gate in group:
            if flops or placed_neighbours(gate) == most:
                choice = choose(gate)
                if choice is None:
                    clock = change.clocks.get(gate)
                    fail(f"no free {change.gates[gate][0]} is left for gate {gate}" + (f" on {clock}" if clock else ""))
                choices.append((choice, gate))
        (_, _, spare_name), gate = min(choices)
        take(gate, spare_name)
        pending.remove(gate)
        buffer = flop_buffers.get(gate)
        if buffer:
            cluster = spares[spare_name]["cluster"]
            partner = [name for name, spare in spares.items() if spare["cluster"] == cluster
                       and spare["master"] == change.gates[buffer][0]]
            if not partner or not spares[partner[0]]["free"]:
                fail(f"the cluster of {spare_name} has no free {change.gates[buffer][0]} for {buffer}")
            take(buffer, partner[0])
            pending.remove(buffer)
        relax()
    report(f"mapped {len(mapping)} gates onto spares")
    for gate, (spare_name, target, distance) in sorted(mapping.items()):
        print(f"meco_map: {gate:48} {spare_name:22} at ({target[0] / micron:6.1f}, {target[1] / micron:6.1f}) "
              f"{distance / micron:6.1f} um away")

    # Check every spare's load against its limit
    # The load is the input pins that it drives and a spanning tree of its
    # pins at the wire capacitance, and for a flop also its scan hop.
    load_rows = []
    for gate, (spare_name, _, _) in sorted(mapping.items()):
        master, pins = change.gates[gate]
        output_pins = [pin for pin, net_name in pins.items() if net_name and is_output(gate, pin)]
        if not output_pins:
            continue
        net_name = pins[output_pins[0]]
        points = [spares[spare_name]["point"]]
        cap = 0.0
        for other, pin in loads.get(net_name, []):
            points.append(spares[mapping[other][0]]["point"])
            cap += pin_cap(change.gates[other][0], pin)
        for iterm in target_loads.get(net_name, []):
            points.append(center(iterm.getBBox()))
            cap += pin_cap(iterm.getInst().getMaster().getName(), iterm.getMTerm().getName())
        if gate in change.clocks:
            scan_net = spares[spare_name]["inst"].findITerm(output_pins[0]).getNet()
            for iterm in scan_net.getITerms() if scan_net else []:
                if iterm.isInputSignal():
                    points.append(center(iterm.getBBox()))
                    cap += pin_cap(iterm.getInst().getMaster().getName(), iterm.getMTerm().getName())
        wire = spanning_length(points) / micron
        load = cap + wire * arguments.wire_cap
        load_rows.append((gate, load, load_limit(master), wire))
    over = [row for row in load_rows if row[1] > row[2]]
    for gate, load, limit, wire in over:
        print(f"meco_map: {gate} drives {load:.1f} fF ({wire:.1f} um of wire), over the {limit:.1f} fF "
              f"of {mapping[gate][0]}")
    if over:
        fail(f"{len(over)} spares over their load limit, so put a BUFx4 of the same cluster after each")
    loads_by_gate = {gate: (load, limit) for gate, load, limit, _ in load_rows}

    # Report the existing nets that gain loads, to be timed for slew
    for name, net in sorted(existing.items()):
        added = loads.get(name, [])
        if added and name not in change.clocks.values():
            cap = sum(pin_cap(change.gates[gate][0], pin) for gate, pin in added)
            driver = [iterm.getInst().getMaster().getName() for iterm in net.getITerms() if iterm.isOutputSignal()]
            print(f"meco_map: {name} ({' '.join(driver)}) gains {len(added)} loads, {cap:.1f} fF of pins")

    # Record the pins of every net before the change
    def pins_of(net):
        return sorted((iterm.getInst().getName(), iterm.getMTerm().getName()) for iterm in net.getITerms())

    touched = {}

    def touch(net):
        if net is not None and net.getName() not in touched:
            touched[net.getName()] = pins_of(net)

    # Make the change's new nets
    # A flop's QN keeps its scan net, so the change's net on QN becomes
    # that net, and its loads join it.
    change_nets = dict(existing)
    for gate, (spare_name, _, _) in mapping.items():
        master, pins = change.gates[gate]
        inst = spares[spare_name]["inst"]
        if spares[spare_name]["sequential"] and pins.get("QN"):
            scan_net = inst.findITerm("QN").getNet()
            if scan_net is None:
                fail(f"spare flop {spare_name} has no net on QN")
            change_nets[pins["QN"]] = scan_net
    created = []
    for gate, (master, pins) in change.gates.items():
        for net_name in pins.values():
            if net_name is None or net_name.startswith("1'b") or net_name in change_nets:
                continue
            net = odb.dbNet_create(block, def_name(net_name))
            if net is None:
                fail(f"cannot create net {net_name}")
            change_nets[net_name] = net
            created.append(net.getName())

    # Reconnect the spares
    held = []
    for gate, (spare_name, _, _) in mapping.items():
        master, pins = change.gates[gate]
        inst = spares[spare_name]["inst"]
        inst.setDoNotTouch(False)
        sequential = spares[spare_name]["sequential"]
        for iterm in inst.getITerms():
            pin = iterm.getMTerm().getName()
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            if sequential and pin in ("CLK", "QN") + FLOP_SCAN_PINS:
                continue
            net_name = pins.get(pin)
            if net_name is None:
                if iterm.isOutputSignal():
                    continue
                fail(f"gate {gate} leaves input {pin} open")
            if net_name == "1'b0" and not iterm.isOutputSignal():
                continue
            if net_name.startswith("1'b"):
                fail(f"gate {gate} ties {pin} to {net_name}, and the clusters tie low only")
            old_net = iterm.getNet()
            new_net = change_nets[net_name]
            for net in (old_net, new_net):
                touch(net)
                if net is not None and net.isDoNotTouch():
                    held.append(net)
                    net.setDoNotTouch(False)
            if old_net is not None:
                iterm.disconnect()
            iterm.connect(new_net)

    # Move the loads that the change takes over
    for (iterm, source) in targets.values():
        old_net = iterm.getNet()
        new_net = change_nets[source]
        for net in (old_net, new_net):
            touch(net)
            if net is not None and net.isDoNotTouch():
                held.append(net)
                net.setDoNotTouch(False)
        iterm.disconnect()
        iterm.connect(new_net)
    for net in held:
        net.setDoNotTouch(True)

    # List the nets whose pins changed and drop their wiring
    changed = []
    for name, before in sorted(touched.items()):
        net = block.findNet(name)
        if pins_of(net) != before or name in created:
            changed.append(name)
            wire = net.getWire()
            if wire is not None:
                odb.dbWire_destroy(wire)
    for name in created:
        if name not in changed:
            changed.append(name)
    report(f"{len(changed)} nets changed their pins, {len(created)} of them new")

    # Write the table, the net list and the layout
    # The table gives each used spare's connections as the layout names
    # them, so that the spare check can hold the layout to it.
    with open(arguments.table, "w") as table:
        table.write("gate\tmaster\tspare\tx_um\ty_um\tdistance_um\tload_ff\tlimit_ff\tpins\n")
        for gate, (spare_name, target, distance) in sorted(mapping.items()):
            x, y = spares[spare_name]["point"]
            load, limit = loads_by_gate.get(gate, (0.0, load_limit(change.gates[gate][0])))
            connections = []
            for iterm in spares[spare_name]["inst"].getITerms():
                if iterm.getSigType() in ("POWER", "GROUND"):
                    continue
                net = iterm.getNet()
                connections.append(f"{iterm.getMTerm().getName()}={net.getName() if net else '-'}")
            table.write(f"{gate}\t{change.gates[gate][0]}\t{spare_name}\t{x / micron:.3f}\t{y / micron:.3f}\t"
                        f"{distance / micron:.2f}\t{load:.2f}\t{limit:.1f}\t{' '.join(connections)}\n")
            print(f"meco_map: {gate:48} {spare_name:22} drives {load:5.1f} of {limit:4.1f} fF")
    with open(arguments.nets, "w") as net_list:
        net_list.write("".join(f"{name}\n" for name in changed))
    odb.write_def(block, arguments.output)
    report(f"wrote {arguments.output}, {arguments.nets} and {arguments.table}")


if __name__ == "__main__":
    main()
