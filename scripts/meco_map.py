#!/usr/bin/env python3
# Spare cell mapping and reconnection of the metal-only change

import argparse
import re
import sys
import time

import odb

FLOP_KEPT_PINS = ("CLK", "SE", "SI")
START = time.time()


def report(message):
    print(f"meco_map: {message} ({time.time() - START:.0f} s)", flush=True)


def fail(message):
    print(f"meco_map: FAIL, {message}", flush=True)
    sys.exit(1)


# Read the change netlist
# Input ports name nets of the layout. Output ports name load pins of the
# layout (instance/pin), or every load of a net (net/*), that the change
# takes over. Every other net is new.
class Change:
    TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bB][01]|\d+|[()\[\]{}.,;:=]")

    def __init__(self, path):
        with open(path) as netlist:
            text = netlist.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.inputs = []
        self.outputs = []
        self.gates = {}
        self.assigns = {}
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
        if not words or words[0] in ("module", "endmodule", "wire"):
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


def net_points(net):
    points = [center(iterm.getBBox()) for iterm in net.getITerms()]
    for bterm in net.getBTerms():
        box = bterm.getBBox()
        points.append(center(box))
    return points


def average(points):
    return (sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points))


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
            if sequential and pin in FLOP_KEPT_PINS + ("QN",):
                continue
            if iterm.isOutputSignal():
                if net is not None and len([other for other in net.getITerms() if other.isInputSignal()]) > 0:
                    free = False
            elif net is None or not tied_low(net):
                free = False
        spares[name] = {"inst": inst, "master": master.getName(), "free": free,
                        "sequential": sequential, "point": center(inst.getBBox())}
    return spares


def tied_low(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal() and "TIELO" in iterm.getInst().getMaster().getName():
            return True
    return False


def main():
    parser = argparse.ArgumentParser(description="Spare cell mapping and reconnection of the metal-only change")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--design", required=True, help="routed DEF of the change order")
    parser.add_argument("--change", required=True, help="structural change netlist of spare masters")
    parser.add_argument("--output", required=True, help="reconnected DEF")
    parser.add_argument("--nets", required=True, help="list of the nets to route")
    parser.add_argument("--table", required=True, help="table of change gate to spare")
    parser.add_argument("--prefix", default="spare_", help="name prefix of the spare cells")
    arguments = parser.parse_args()

    # Read the layout
    database = odb.dbDatabase.create()
    for lef in arguments.lef:
        odb.read_lef(database, lef)
    odb.read_def(database.getTech(), arguments.design)
    block = database.getChip().getBlock()
    change = Change(arguments.change)
    report(f"read {arguments.design} and {len(change.gates)} gates from {arguments.change}")

    # Check the change against the layout
    spares = spare_inventory(block, arguments.prefix)
    free_count = sum(1 for spare in spares.values() if spare["free"])
    report(f"{len(spares)} spare cells, {free_count} free")
    spare_masters = {spare["master"] for spare in spares.values()}
    flop_masters = {spare["master"] for spare in spares.values() if spare["sequential"]}
    for gate, (master, pins) in change.gates.items():
        if master in flop_masters:
            for pin in FLOP_KEPT_PINS:
                if pins.pop(pin, None):
                    report(f"{gate}/{pin} keeps the spare flop's own connection")
    for gate, (master, pins) in change.gates.items():
        if master not in spare_masters:
            fail(f"gate {gate} is a {master}, which no spare cell has")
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

    # Place each gate on the nearest free spare
    # Gates are taken in order of how many of their nets have a place, and
    # a new net takes its place from the spares and pins already on it.
    located = {name: average(net_points(net)) for name, net in existing.items() if net_points(net)}
    target_points = {}
    for (iterm, source) in targets.values():
        target_points.setdefault(source, []).append(center(iterm.getBBox()))
    new_points = {name: list(points) for name, points in target_points.items()}
    mapping = {}
    pending = set(change.gates)

    def known(gate):
        return [net for net in change.gates[gate][1].values() if net in located or new_points.get(net)]

    while pending:
        gate = max(sorted(pending), key=lambda name: len(known(name)))
        nets = known(gate)
        if not nets:
            fail(f"gate {gate} joins no net with a place")
        points = [located[net] if net in located else average(new_points[net]) for net in nets]
        target = average(points)
        master = change.gates[gate][0]
        choices = [(abs(spare["point"][0] - target[0]) + abs(spare["point"][1] - target[1]), name)
                   for name, spare in spares.items() if spare["free"] and spare["master"] == master]
        if not choices:
            fail(f"no free {master} is left for gate {gate}")
        distance, spare_name = min(choices)
        spares[spare_name]["free"] = False
        mapping[gate] = (spare_name, target, distance)
        for net in change.gates[gate][1].values():
            if net is not None and not net.startswith("1'b") and net not in located:
                new_points.setdefault(net, []).append(spares[spare_name]["point"])
        pending.remove(gate)
    report(f"mapped {len(mapping)} gates onto spares")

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
            if sequential and pin in FLOP_KEPT_PINS:
                continue
            if sequential and pin == "QN":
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
        if source not in change_nets:
            fail(f"output port source {source} is not a net of the change")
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
    with open(arguments.table, "w") as table:
        table.write("gate\tmaster\tspare\tx_um\ty_um\tdistance_um\n")
        for gate, (spare_name, target, distance) in sorted(mapping.items()):
            x, y = spares[spare_name]["point"]
            table.write(f"{gate}\t{change.gates[gate][0]}\t{spare_name}\t{x / 1000:.3f}\t{y / 1000:.3f}\t"
                        f"{distance / 1000:.2f}\n")
            print(f"meco_map: {gate:32} {change.gates[gate][0]:22} {spare_name:24} {distance / 1000:7.2f} um")
    with open(arguments.nets, "w") as net_list:
        net_list.write("".join(f"{name}\n" for name in changed))
    odb.write_def(block, arguments.output)
    report(f"wrote {arguments.output}, {arguments.nets} and {arguments.table}")


if __name__ == "__main__":
    main()
