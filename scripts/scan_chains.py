#!/usr/bin/env python3
"""Scan chain tracer"""

import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--models", nargs="+", required=True)
parser.add_argument("--chains", type=int, default=16)
parser.add_argument("--table", required=True)
parser.add_argument("--flops", required=True)
arguments = parser.parse_args()

identifier = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


# Read output pins of every cell and macro model
outputs = {}
for model in arguments.models:
    text = pathlib.Path(model).read_text()
    for match in re.finditer(r"^\s*module\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);(.*?)^\s*endmodule", text, re.S | re.M):
        name, header, body = match.groups()
        pins = set(re.findall(r"\boutput\s+(?:logic\s+|wire\s+|reg\s+)?(?:\[[^]]*\]\s*)?(\w+)", header))
        for declaration in re.findall(r"^\s*output\s+(?:reg\s+|wire\s+)?(?:\[[^]]*\]\s*)?([\w\s,]+);", body, re.M):
            pins.update(pin.strip() for pin in declaration.split(","))
        outputs[name] = pins
if not outputs:
    sys.exit("scan chains: no cell models read")
print(f"scan chains: {len(outputs)} cell and macro models read")

# Split the netlist into statements
text = pathlib.Path(arguments.netlist).read_text()
body = re.search(r"^\s*module\s+\w+\s*\(.*?\);(.*)^\s*endmodule", text, re.S | re.M)
if body is None:
    sys.exit(f"scan chains: no module in {arguments.netlist}")
statements = re.split(r";\s*\n", body.group(1))

driver = {}
instances = {}
ports = {}
port_pattern = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*$", re.S)
wire_pattern = re.compile(r"^\s*wire\s+")
assign_pattern = re.compile(r"^\s*assign\s+(" + identifier + r")\s*=\s*(" + identifier + r"|\d+'b[01])\s*$", re.S)
instance_pattern = re.compile(r"^\s*(\w+)\s+(" + identifier + r")\s*\((.*)\)\s*$", re.S)
pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)

# Collect ports, assigns and instances
for statement in statements:
    if not statement.strip() or wire_pattern.match(statement):
        continue
    match = port_pattern.match(statement)
    if match:
        direction, high, low, name = match.groups()
        if high is None:
            ports[name] = direction
        else:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = direction
        continue
    match = assign_pattern.match(statement)
    if match:
        target, source = net_name(match.group(1)), net_name(match.group(2))
        driver[target] = ("assign", source, None)
        continue
    match = instance_pattern.match(statement)
    if not match:
        sys.exit(f"scan chains: cannot parse statement: {statement.strip()[:120]}")
    master, name, connections = match.group(1), net_name(match.group(2)), match.group(3)
    if master not in outputs:
        sys.exit(f"scan chains: no model for {master} ({name})")
    pins = {}
    for pin, expression in pin_pattern.findall(connections):
        pins[pin] = expression
        if pin in outputs[master]:
            nets = expression.strip("{} \n").split(",") if expression.startswith("{") else [expression]
            for net in nets:
                if net.strip():
                    driver[net_name(net)] = ("cell", name, pin)
    instances[name] = (master, pins)
print(f"scan chains: {len(instances)} instances, {len(ports)} port bits in {arguments.netlist}")


def base_name(master):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)


# Find the clock root of a flop through buffers, inverters and clock gates
def clock_root(net):
    inversions = 0
    for _ in range(100):
        if ports.get(net) == "input":
            return net, inversions % 2
        entry = driver.get(net)
        if entry is None:
            return f"undriven {net}", inversions % 2
        if entry[0] == "assign":
            net = entry[1]
            continue
        master, pins = instances[entry[1]]
        base = base_name(master)
        if base.startswith(("INV", "CKINV")):
            inversions += 1
            net = net_name(pins["A"])
        elif base.startswith(("BUF", "HB")):
            net = net_name(pins["A"])
        elif base.startswith("ICG"):
            net = net_name(pins["CLK"])
        else:
            return f"{master} {entry[1]}", inversions % 2
    return f"loop at {net}", inversions % 2


# Trace each chain back from its output
failures = []
table_rows = []
flop_rows = []
on_chain = set()
for chain in range(arguments.chains):
    net = f"scan_out[{chain}]"
    scan_input = f"scan_in[{chain}]"
    flops = []
    inverters = 0
    buffers = 0
    seen = set()
    error = None
    while net != scan_input:
        if net in seen:
            error = f"loop at net {net}"
            break
        seen.add(net)
        if ports.get(net) == "input":
            error = f"reaches input {net}, not {scan_input}"
            break
        entry = driver.get(net)
        if entry is None:
            error = f"net {net} has no driver"
            break
        if entry[0] == "assign":
            net = entry[1]
            continue
        name = entry[1]
        master, pins = instances[name]
        base = base_name(master)
        if base.startswith("SDFH") and entry[2] == "QN":
            flops.append(name)
            net = net_name(pins.get("SI", ""))
        elif base.startswith(("INV", "CKINV")):
            inverters += 1
            net = net_name(pins.get("A", ""))
        elif base.startswith(("BUF", "HB")):
            buffers += 1
            net = net_name(pins.get("A", ""))
        else:
            error = f"net {net} is driven by {master} {name}, not a scan flop, buffer or inverter"
            break
    if error is not None:
        failures.append(f"chain {chain} broken after {len(flops)} flops from scan_out: {error}")
        print(f"scan chains: chain {chain} BROKEN, {error}")
        continue

    # Record the chain from scan_in to scan_out
    flops.reverse()
    polarity = (len(flops) + inverters) % 2
    clocks = sorted({clock_root(net_name(instances[flop][1].get("CLK", ""))) for flop in flops})
    clock_text = ", ".join(f"{root}{' inverted' if inverted else ''}" for root, inverted in clocks)
    if len(clocks) != 1:
        failures.append(f"chain {chain} has {len(clocks)} clocks: {clock_text}")
    repeated = on_chain.intersection(flops)
    if repeated:
        failures.append(f"chain {chain} shares {len(repeated)} flops with another chain")
    on_chain.update(flops)
    table_rows.append(f"{chain} {len(flops)} {polarity}\n")
    flop_rows.extend(f"{chain} {position} {flop}\n" for position, flop in enumerate(flops))
    spares = sum(1 for flop in flops if flop.startswith("spare_"))
    print(f"scan chains: chain {chain} has {len(flops)} flops ({spares} spare), {inverters} inverters, {buffers} buffers, "
          f"polarity {polarity}, clock {clock_text}")

# Count scan flops left off the chains
scan_flops = [name for name, (master, _) in instances.items() if base_name(master).startswith("SDFH")]
other_sequential = [name for name, (master, _) in instances.items()
                    if base_name(master).startswith(("DFF", "DHL", "DLL", "SDFL"))]
left_off = len(scan_flops) - len(on_chain.intersection(scan_flops))
spare_flops = [name for name in scan_flops if name.startswith("spare_")]
print(f"scan chains: {len(on_chain)} of {len(scan_flops)} scan flops on chains, "
      f"{len(other_sequential)} non-scan flops or latches")
print(f"scan chains: {len(on_chain.intersection(spare_flops))} of {len(spare_flops)} spare flops on chains")
if left_off:
    failures.append(f"{left_off} scan flops are on no chain")
if other_sequential:
    failures.append(f"{len(other_sequential)} flops or latches have no scan, {other_sequential[0]} first")

# Write the tables for the simulation
pathlib.Path(arguments.table).write_text("".join(table_rows))
pathlib.Path(arguments.flops).write_text("".join(flop_rows))
if failures:
    for failure in failures:
        print(f"scan chains: FAIL, {failure}")
    sys.exit(1)
print(f"scan chains: {arguments.chains} chains traced, table in {arguments.table}")
