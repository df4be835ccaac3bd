#!/usr/bin/env python3
"""Cell growth by flow step"""

import argparse
import collections
import pathlib
import re
import statistics
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--listings", required=True, type=pathlib.Path)
parser.add_argument("--stages", required=True, nargs="+")
parser.add_argument("--endpoints", type=pathlib.Path)
parser.add_argument("--hold", nargs="*", default=[], type=pathlib.Path)
parser.add_argument("--details", type=pathlib.Path)
parser.add_argument("--fanout-limit", type=int, default=32)
arguments = parser.parse_args()

# Steps by stage and name prefix
# The first rule that matches names the step that added or removed a cell.
STEP_RULES = [
    ("2_1_floorplan", r"^rebuffer", "floorplan repair_timing"),
    ("2_1_floorplan", r"^hold", "floorplan repair_timing hold"),
    ("2_1_floorplan", r"^_", "floorplan repair_timing"),
    ("2_3_floorplan_tapcell", r"^(TAP|PHY)", "floorplan taps and end caps"),
    ("3_3_place_gp", r"^(input|output)\d", "placement port buffers"),
    ("3_3_place_gp", r"^rebuffer", "placement timing-driven repair_design"),
    ("3_3_place_gp", r"^scan_", "placement scan stitch"),
    ("3_3_place_gp", r"^(_|hold)", "placement remove_buffers"),
    ("3_4_place_resized", r"^load_slew", "placement repair_design"),
    ("3_5_place_dp", r"_input_buffer$", "placement input port buffers (hook)"),
    ("3_5_place_dp", r"^load_slew", "placement repair_timing setup"),
    ("4_1_cts", r"^clkbuf", "CTS clock buffers"),
    ("4_1_cts", r"^sram_clock_buffer", "CTS SRAM clock buffers (hook)"),
    ("4_1_cts", r"_port_buffer$", "CTS shared output port buffers (hook)"),
    ("4_1_cts", r"_port_buffer_\d+$", "CTS repair_design tie split"),
    ("4_1_cts", r"^load_slew", "CTS repair_design"),
    ("4_1_cts", r"^hold", "CTS repair_timing hold"),
    ("5_1_grt", r"^load_slew", "global route repair_design"),
    ("5_1_grt", r"^hold", "global route repair_timing hold"),
    ("5_2_route", r"^hold", "detailed route repair_routed_timing hold"),
]

# Registers of the return and request paths
CROSSBAR_REGISTERS = re.compile(
    r"^(u_ret_xbar\.|u_req_xbar\.|g_bank\[\d+\]\.u_bank\.(ret_|front_)|g_port\[\d+\]\.u_port\.(cap_|queue_))"
)
CLOCK_PORTS = {"clk_core", "hclk"}
CLASSES = ["port path", "macro pin", "return bus or crossbar", "high-fanout select", "scan", "clock", "other logic"]
ENDPOINT_CLASSES = ["scan link", "macro input", "port path", "clock-domain crossing", "other"]


def fail(message):
    print(f"cell_growth: {message}", file=sys.stderr)
    sys.exit(1)


def step_of(stage, name):
    for rule_stage, pattern, step in STEP_RULES:
        if rule_stage == stage and re.search(pattern, name):
            return step
    return f"{stage} unnamed step"


def prefix_of(name):
    if re.match(r"^_\d+_$", name):
        return "synthesized"
    if re.search(r"[.$\\]", name):
        return "synthesized (named)"
    return re.sub(r"\d+", "N", name)


def plain(name):
    return name.replace("\\", "")


# Read one stage's listing
def read_listing(stage, with_nets):
    path = arguments.listings / f"{stage}.tsv"
    if not path.exists():
        fail(f"listing {path} is missing")
    cells = {}
    nets = {}
    pins = collections.defaultdict(dict)
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "cell" and len(fields) == 8:
                name, master, x, y, kind, net_class, fanout = fields[1:]
                cells[name] = (master, float(x), float(y), kind, net_class, int(fanout))
            elif with_nets and fields[0] == "net" and len(fields) == 3:
                nets.setdefault(fields[1], {"pins": [], "ports": []})["type"] = fields[2]
            elif with_nets and fields[0] == "pin" and len(fields) == 5 and fields[1] in nets:
                nets[fields[1]]["pins"].append((fields[2], fields[3], fields[4]))
                pins[fields[2]][fields[3]] = fields[1]
            elif with_nets and fields[0] == "port" and len(fields) == 4:
                nets.setdefault(fields[1], {"type": "SIGNAL", "pins": [], "ports": []})
                nets[fields[1]]["ports"].append((fields[2], fields[3]))
            else:
                fail(f"{path}:{number}: cannot parse line: {line.rstrip()[:120]}")
    print(f"Growth: read {stage}, {len(cells)} cells{f', {len(nets)} nets' if with_nets else ''}", flush=True)
    return cells, nets, pins


def print_table(title, header, rows):
    print(f"\n{title}")
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(cell).rjust(width) if i else str(cell).ljust(width) for i, (cell, width) in enumerate(zip(row, widths))))


# Count cells added and removed by step
stages = arguments.stages
final = stages[-1]
previous = None
added_step = {}
growth = collections.Counter()
resized = collections.Counter()
step_order = []
for stage in stages:
    cells, nets, pins = read_listing(stage, stage == final)
    if previous is None:
        synthesized = {name for name, cell in cells.items() if cell[3] not in ("macro", "tap")}
        print(f"Growth: {len(synthesized)} synthesized cells, macros aside")
    else:
        for name in cells.keys() - previous.keys():
            step = step_of(stage, name)
            added_step[name] = step
            growth[(step, prefix_of(name), "added")] += 1
            step_order.append(step)
        for name in previous.keys() - cells.keys():
            step = step_of(stage, name)
            growth[(step, prefix_of(name), "removed")] += 1
            step_order.append(step)
        for name in cells.keys() & previous.keys():
            if cells[name][0] != previous[name][0]:
                resized[stage] += 1
    previous = cells
final_cells, final_nets, final_pins = cells, nets, pins

rows = []
steps = list(dict.fromkeys(step_order))
for step in steps:
    prefixes = sorted({key[1] for key in growth if key[0] == step})
    for prefix in prefixes:
        rows.append([step, prefix, growth[(step, prefix, "added")], growth[(step, prefix, "removed")]])
total_added = sum(count for key, count in growth.items() if key[2] == "added")
total_removed = sum(count for key, count in growth.items() if key[2] == "removed")
rows.append(["total", "", total_added, total_removed])
print_table("Cells added and removed by step", ["step", "name prefix", "added", "removed"], rows)
counted = {name for name, cell in final_cells.items() if cell[3] not in ("macro", "tap")}
print(f"\nGrowth: {len(synthesized)} synthesized, {len(counted)} in {final} (taps and macros aside), net {len(counted) - len(synthesized):+d}")
print_table("Cells given another master", ["stage", "cells"], [[stage, resized[stage]] for stage in stages[1:]])

# Index drivers and loads of the final database
drivers = {}
for net_name, net in final_nets.items():
    for inst, pin, direction in net["pins"]:
        if direction == "OUTPUT":
            drivers[net_name] = ("inst", inst, pin)
    for port, direction in net["ports"]:
        if direction == "INPUT":
            drivers[net_name] = ("port", port, None)


def kind_of(inst):
    return final_cells[inst][3]


def is_repeater(inst):
    return inst in final_cells and kind_of(inst) in ("buffer", "inverter")


def input_net(inst):
    return final_pins[inst].get("A")


def output_net(inst):
    return final_pins[inst].get("Y")


# Follow a repeater chain back to its original driver
origin_cache = {}


def origin(net_name):
    chain = []
    while net_name not in origin_cache:
        driver = drivers.get(net_name)
        if driver and driver[0] == "inst" and is_repeater(driver[1]) and input_net(driver[1]):
            chain.append(net_name)
            net_name = input_net(driver[1])
            continue
        origin_cache[net_name] = (driver, net_name)
    for name in chain:
        origin_cache[name] = origin_cache[net_name]
    return origin_cache[net_name]


# Sum the sinks of a net through its repeaters
SINK_FIELDS = ["count", "clock", "enable", "scan_in", "macro", "port", "crossbar", "data"]
sink_cache = {}


def sinks(net_name):
    order = [net_name]
    pending = [net_name]
    while pending:
        name = pending.pop()
        for inst, pin, direction in final_nets.get(name, {"pins": []})["pins"]:
            if direction == "INPUT" and is_repeater(inst) and output_net(inst) and output_net(inst) not in sink_cache:
                pending.append(output_net(inst))
                order.append(output_net(inst))
    for name in reversed(order):
        if name in sink_cache:
            continue
        total = dict.fromkeys(SINK_FIELDS, 0)
        net = final_nets.get(name, {"pins": [], "ports": [], "type": "SIGNAL"})
        for inst, pin, direction in net["pins"]:
            if direction != "INPUT":
                continue
            if is_repeater(inst):
                below = sink_cache.get(output_net(inst))
                if below:
                    for field in SINK_FIELDS:
                        total[field] += below[field]
                continue
            total["count"] += 1
            kind = kind_of(inst) if inst in final_cells else "logic"
            if pin in ("CLK", "clk", "rclk", "wclk"):
                total["clock"] += 1
            elif kind == "flop" and pin == "SE":
                total["enable"] += 1
            elif kind == "flop" and pin == "SI":
                total["scan_in"] += 1
            elif kind == "macro":
                total["macro"] += 1
            elif kind == "flop":
                total["data"] += 1
            if kind == "flop" and CROSSBAR_REGISTERS.match(plain(inst)):
                total["crossbar"] += 1
        for port, direction in net["ports"]:
            if direction == "OUTPUT":
                total["count"] += 1
                total["port"] += 1
                if port.startswith("scan_out"):
                    total["scan_in"] += 1
        if net["type"] == "CLOCK":
            total["clock"] += 1
        sink_cache[name] = total
    return sink_cache[net_name]


# Classify a repeater by the chain it sits in
def classify(inst):
    driver, root_net = origin(input_net(inst) or output_net(inst))
    below = sinks(output_net(inst)) if output_net(inst) else dict.fromkeys(SINK_FIELDS, 0)
    driver_kind = kind_of(driver[1]) if driver and driver[0] == "inst" and driver[1] in final_cells else None
    driver_port = driver[1] if driver and driver[0] == "port" else None
    if below["clock"] or driver_port in CLOCK_PORTS or driver_kind == "clock_gate":
        return "clock"
    if below["enable"] or below["scan_in"] or (driver_port or "").startswith("scan_"):
        return "scan"
    if below["macro"] or driver_kind == "macro":
        return "macro pin"
    if driver_port or below["port"]:
        return "port path"
    if below["crossbar"] or (driver_kind == "flop" and CROSSBAR_REGISTERS.match(plain(driver[1]))):
        return "return bus or crossbar"
    if sinks(root_net)["count"] > arguments.fanout_limit:
        return "high-fanout select"
    return "other logic"


# Classify the added repeaters
added = [name for name in final_cells if name not in synthesized and name in added_step and is_repeater(name)]
print(f"\nGrowth: classifying {len(added)} added buffers and inverters of {final}", flush=True)
by_class = collections.Counter()
class_of = {}
for index, name in enumerate(added, 1):
    class_of[name] = classify(name)
    by_class[(added_step[name], class_of[name])] += 1
    if index % 10000 == 0:
        print(f"Growth: {index} of {len(added)} classified", flush=True)
rows = []
for step in steps:
    counts = [by_class[(step, net_class)] for net_class in CLASSES]
    if sum(counts):
        rows.append([step] + counts + [sum(counts)])
rows.append(["total"] + [sum(by_class[(step, net_class)] for step in steps) for net_class in CLASSES] + [len(added)])
print_table(f"Added buffers and inverters in {final} by step and net kind", ["step"] + CLASSES + ["total"], rows)

# Find the endpoints of each hold buffer
# The search goes on through logic cells, so that a buffer in front of a
# gate finds the registers behind it, and stops at 64 endpoints.
flop_cache = {}


def endpoints(net_name, limit=64):
    found = []
    seen = set()
    pending = [net_name]
    while pending and len(found) < limit:
        name = pending.pop()
        if name in seen:
            continue
        seen.add(name)
        net = final_nets.get(name, {"pins": [], "ports": []})
        for inst, pin, direction in net["pins"]:
            if direction != "INPUT":
                continue
            kind = kind_of(inst) if inst in final_cells else "logic"
            if kind == "flop" and pin in ("D", "SI"):
                found.append((f"{inst}/{pin}", kind, pin))
            elif kind == "macro":
                found.append((f"{inst}/{pin}", kind, pin))
            elif kind in ("buffer", "inverter", "logic"):
                for out_pin, out_net in final_pins[inst].items():
                    if out_net != name and any(p == (inst, out_pin, "OUTPUT") for p in final_nets[out_net]["pins"]):
                        pending.append(out_net)
        for port, direction in net["ports"]:
            if direction == "OUTPUT":
                found.append((port, "port", None))
    return found


def clock_root(net_name):
    driver, _ = origin(net_name)
    while driver and driver[0] == "inst" and kind_of(driver[1]) == "clock_gate":
        driver, _ = origin(final_pins[driver[1]]["CLK"])
    return driver[1] if driver else "-"


hold_buffers = [name for name in added if name.startswith("hold")]
hold_ends = {}
for name in hold_buffers:
    hold_ends[name] = endpoints(output_net(name))
end_names = sorted({end[0] for ends in hold_ends.values() for end in ends})
end_kinds = collections.Counter(end[1] + " " + re.sub(r"\[.*", "", end[2] or "") for ends in hold_ends.values() for end in ends)
print(f"\nGrowth: {len(hold_buffers)} hold buffers reach {len(end_names)} endpoints ({dict(end_kinds)})")
if arguments.endpoints:
    arguments.endpoints.write_text("\n".join(end_names) + "\n")
    print(f"Growth: endpoint list written to {arguments.endpoints}")

# Read hold slack by mode and corner
slack = collections.defaultdict(dict)
start = {}
for path in arguments.hold:
    if not path.exists():
        fail(f"hold result {path} is missing")
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 8 or fields[0] != "hold":
            fail(f"{path}:{number}: cannot parse line: {line.rstrip()[:120]}")
        _, mode, corner, end, value, startpoint, start_clock, end_clock = fields
        if value != "untimed":
            slack[end][f"{mode} {corner}"] = float(value)
            start.setdefault(end, (startpoint, start_clock, end_clock))
if not arguments.hold:
    sys.exit(0)
scenarios = sorted({scenario for values in slack.values() for scenario in values})
print(f"Growth: hold slack read for {len(slack)} endpoints in {', '.join(scenarios)}")


# Name the class of a hold endpoint
def endpoint_class(end, kind, pin):
    startpoint, start_clock, end_clock = start.get(end, ("-", "-", "-"))
    if pin == "SI":
        return "scan link"
    if kind == "macro":
        return "macro input"
    if kind == "port" or "/" not in startpoint:
        return "port path"
    if start_clock != end_clock:
        return "clock-domain crossing"
    return "other"


# Tabulate hold buffers by endpoint class and the scenario that binds
# Scan inputs count in shift mode alone, although the timer also checks
# them in functional mode, since the flop's hold check on SI has no condition.
by_end_class = collections.Counter()
binding = collections.Counter()
end_class_of = {}
distances = []
for name in hold_buffers:
    classes = set()
    for end, kind, pin in hold_ends[name]:
        end_class_of[end] = endpoint_class(end, kind, pin)
        classes.add(end_class_of[end])
    chosen = next((c for c in ENDPOINT_CLASSES if c in classes), "none found")
    by_end_class[(added_step[name], chosen)] += 1
    worst = None
    for end, _, pin in hold_ends[name]:
        for scenario, value in slack.get(end, {}).items():
            if pin == "SI" and not scenario.startswith("shift"):
                continue
            if worst is None or value < worst[1]:
                worst = (scenario, value)
    binding[(chosen, worst[0] if worst else "untimed")] += 1
rows = []
for step in steps:
    counts = [by_end_class[(step, c)] for c in ENDPOINT_CLASSES + ["none found"]]
    if sum(counts):
        rows.append([step] + counts + [sum(counts)])
print_table("Hold buffers by step and endpoint class", ["step"] + ENDPOINT_CLASSES + ["none found", "total"], rows)
rows = [[c] + [binding[(c, s)] for s in scenarios + ["untimed"]] for c in ENDPOINT_CLASSES + ["none found"]]
print_table("Hold buffers by endpoint class and the mode and corner of least slack", ["class"] + scenarios + ["untimed"], rows)

# Tabulate endpoint slack by class
rows = []
for end_class in ENDPOINT_CLASSES:
    ends = [end for end, c in end_class_of.items() if c == end_class]
    row = [end_class, len(ends)]
    for scenario in scenarios:
        values = [slack[end][scenario] for end in ends if scenario in slack[end]]
        row.append(f"{min(values):.1f} / {statistics.median(values):.1f} ({len(values)})" if values else "untimed")
    rows.append(row)
print_table("Hold slack of hold buffer endpoints, worst / median (timed count), ps", ["class", "ends"] + scenarios, rows)

# Measure scan links from launching to capturing flop
for end, end_class in end_class_of.items():
    if end_class != "scan link":
        continue
    inst = end.rsplit("/", 1)[0]
    driver, _ = origin(final_pins[inst]["SI"])
    if driver and driver[0] == "inst" and kind_of(driver[1]) == "flop":
        launch = final_cells[driver[1]]
        capture = final_cells[inst]
        distances.append(abs(launch[1] - capture[1]) + abs(launch[2] - capture[2]))
if distances:
    distances.sort()
    quantiles = [distances[int(q * (len(distances) - 1))] for q in (0.1, 0.5, 0.9)]
    print(f"\nScan links with hold buffers: {len(distances)}, launch to capture distance 10/50/90% {quantiles[0]:.1f} / {quantiles[1]:.1f} / {quantiles[2]:.1f} um, longest {distances[-1]:.1f} um")
    for limit in (2, 5, 10, 20):
        print(f"  links under {limit} um: {sum(1 for d in distances if d < limit)}")

# Write one line per hold buffer
if arguments.details:
    with open(arguments.details, "w") as details:
        for name in hold_buffers:
            for end, kind, pin in hold_ends[name] or [("-", "-", "-")]:
                values = slack.get(end, {})
                details.write("\t".join([name, added_step[name], class_of[name], end, end_class_of.get(end, "-")]
                                        + [f"{values[s]:.2f}" if s in values else "-" for s in scenarios]) + "\n")
    print(f"Growth: details written to {arguments.details}")
