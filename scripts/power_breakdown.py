#!/usr/bin/env python3
"""Power by class at the workload"""

import argparse
import collections
import gzip
import json
import pathlib
import re
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("signoff", type=pathlib.Path, help="sign-off output folder holding power/, activity/ and report.json")
parser.add_argument("--limits", required=True, type=pathlib.Path, help="limits file with [power] macro_mw")
parser.add_argument("--layout", required=True, type=pathlib.Path, help="routed DEF of the same layout")
parser.add_argument("--scan-enable", default="scan_en", help="scan enable port")
parser.add_argument("--tolerance-mw", type=float, default=0.1)
parser.add_argument("--output", type=pathlib.Path, help="also write the tables to this file")
arguments = parser.parse_args()

MACRO_NAMES = {
    "fakeram7_256x256": "data RAM",
    "fakeregfile_64x64": "tag RAM",
    "fakeram7_64x28": "filter RAM",
}
CLOCK_PIN_NAMES = {"clk": "clock", "rclk": "read clock", "wclk": "write clock"}

# Enable that must be high in a cycle for the macro to use that clock edge
ENABLE_PINS = {
    ("fakeram7_256x256", "clk"): "ce_in",
    ("fakeregfile_64x64", "rclk"): "ren_in",
    ("fakeregfile_64x64", "wclk"): "wen_in",
    ("fakeram7_64x28", "clk"): "ce_in",
}

SYNTHESIZED = re.compile(r"^_\d+_$|[.$]")
HOLD = re.compile(r"^hold\d+$")
PORT_BUFFER = re.compile(r"^(input|output)\d+$|_port_buffer$|_input_buffer$|^scan_out_buffer_\d+$")
REPAIR = re.compile(r"^(rebuffer|load_slew|split|wire|max_cap|max_length|fanout|gain)\d+$")


def fail(message):
    print(f"power breakdown: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def progress(message):
    print(f"power breakdown: {message}", file=sys.stderr, flush=True)


def plain(name):
    return name.replace("\\", "")


def prefix_of(name):
    if SYNTHESIZED.search(name):
        return "synthesized"
    return re.sub(r"\d+", "N", name)


def need(path):
    if not path.is_file():
        fail(f"no file {path}")
    return path


# Check the inputs
power_folder = arguments.signoff / "power"
instances_path = need(power_folder / "instances.tsv")
script_path = need(power_folder / "power.tcl")
activity_path = need(arguments.signoff / "activity" / "activity.tcl")
report_path = need(arguments.signoff / "report.json")
need(arguments.limits)
need(arguments.layout)
if arguments.layout.suffix != ".def":
    fail(f"{arguments.layout} is not a DEF")

# Read sign-off's figures
report = json.loads(report_path.read_text())
figures = report.get("figures", {})
for key in ("power_mw", "macro_power_mw"):
    if key not in figures:
        fail(f"no figure {key} in {report_path}")
progress(f"{report_path}: power_mw {figures['power_mw']:.3f}, macro_power_mw {figures['macro_power_mw']:.3f}")

# Read the specification's macro figures
limits = tomllib.loads(arguments.limits.read_text())
macro_adders = limits.get("power", {}).get("macro_mw")
if not macro_adders:
    fail(f"no [power] macro_mw in {arguments.limits}")
progress(f"{arguments.limits}: macro figures " + ", ".join(f"{cell} {value} mW" for cell, value in macro_adders.items()))

# Find the Liberty files that sign-off read
match = re.search(r"set ::so::libs \[list (.*)\]", script_path.read_text())
if match is None:
    fail(f"no Liberty list in {script_path}")
liberty_paths = [pathlib.Path(path) for path in re.findall(r'"([^"]+)"', match.group(1))]
if not liberty_paths:
    fail(f"empty Liberty list in {script_path}")
for path in liberty_paths:
    need(path)

# Read the power of every instance
instances = {}
with instances_path.open() as table:
    header = table.readline().rstrip("\n").split("\t")
    if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"unexpected header in {instances_path}: {header}")
    for number, line in enumerate(table, start=2):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            fail(f"{instances_path} line {number} has {len(fields)} fields")
        try:
            values = [float(field) * 1000.0 for field in fields[2:]]
        except ValueError:
            fail(f"{instances_path} line {number} is not numeric")
        if abs(values[0] + values[1] + values[2] - values[3]) > 1e-6 + 1e-6 * abs(values[3]):
            fail(f"{instances_path} line {number}: columns do not add up to the total")
        instances[fields[0]] = (fields[1], values)
if not instances:
    fail(f"no instances in {instances_path}")
progress(f"{instances_path}: {len(instances)} instances, {sum(v[3] for _, v in instances.values()):.3f} mW")

# Read the layout's instances, ports and nets
components = {}
port_directions = {}
net_pins = {}
pin_nets = {}
section = None
current = None
collecting = False
with arguments.layout.open() as layout:
    for line in layout:
        if line.startswith("END "):
            section = None
            continue
        head = line.split(None, 1)[0] if line.strip() else ""
        if head in ("COMPONENTS", "PINS", "NETS"):
            section = head
            continue
        if section == "COMPONENTS":
            fields = line.split()
            if fields and fields[0] == "-":
                components[plain(fields[1])] = fields[2]
        elif section == "PINS":
            fields = line.split()
            if fields and fields[0] == "-" and "DIRECTION" in fields:
                port_directions[plain(fields[1])] = fields[fields.index("DIRECTION") + 1]
        elif section == "NETS":
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "-":
                current = plain(fields[1])
                net_pins[current] = []
                fields = fields[2:]
                collecting = True
            elif fields[0] != "(":
                collecting = False
            if not collecting:
                continue
            position = 0
            while position < len(fields):
                if fields[position] in ("+", ";"):
                    collecting = False
                    break
                if fields[position] == "(" and position + 3 < len(fields) and fields[position + 3] == ")":
                    owner = plain(fields[position + 1])
                    pin = plain(fields[position + 2])
                    net_pins[current].append((owner, pin))
                    if owner != "PIN":
                        pin_nets[(owner, pin)] = current
                    position += 4
                else:
                    fail(f"cannot parse net {current} in {arguments.layout}")
if not components or not net_pins:
    fail(f"no components or nets in {arguments.layout}")
progress(f"{arguments.layout}: {len(components)} components, {len(port_directions)} ports, {len(net_pins)} nets")

# Match the power table to the layout
missing = [name for name in components if name not in instances]
extra = [name for name in instances if name not in components]
if missing:
    fail(f"{len(missing)} instances of the layout are not in {instances_path}, such as {missing[0]}")
if extra:
    fail(f"{len(extra)} instances of {instances_path} are not in the layout, such as {extra[0]}")
for name, (cell, _) in instances.items():
    if components[name] != cell:
        fail(f"{name} is {cell} in the power table and {components[name]} in the layout")

# Read pin directions, functions and energies from the Liberty files
used_cells = set(components.values())
macro_cells = set(macro_adders)
cells = {}
for path in liberty_paths:
    opener = gzip.open if path.suffix == ".gz" else open
    cell = None
    pin = None
    power_edge = None
    values_text = None
    with opener(path, "rt") as liberty:
        for line in liberty:
            if values_text is not None:
                values_text += line
                if ")" in line:
                    numbers = [float(value) for value in re.findall(r"[-+0-9.eE]+", values_text.split("(", 1)[1])]
                    cell["pins"][pin]["energy"].extend(numbers)
                    values_text = None
                continue
            text = line.strip()
            match = re.match(r'^cell\s*\(\s*"?([^")\s]+)"?\s*\)', text)
            if match:
                name = match.group(1)
                cell = None
                if name in used_cells:
                    cell = {"pins": {}, "register": False, "gate": False, "memory": False, "macro": name in macro_cells}
                    cells[name] = cell
                pin = None
                continue
            if cell is None:
                continue
            match = re.match(r'^(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)', text)
            if match:
                pin = match.group(2)
                cell["pins"][pin] = {"direction": None, "clock": False, "function": None, "energy": [],
                                     "bus": match.group(1) == "bus"}
                continue
            if re.match(r"^(ff|latch|ff_bank|latch_bank)\s*\(", text):
                cell["register"] = True
            elif re.match(r"^memory\s*\(", text):
                cell["memory"] = True
            elif text.startswith("clock_gating_integrated_cell"):
                cell["gate"] = True
            elif pin is not None:
                match = re.match(r'^(direction|function|clock)\s*:\s*"?([^";]+)"?\s*;', text)
                if match and match.group(1) == "direction":
                    cell["pins"][pin]["direction"] = match.group(2).strip()
                elif match and match.group(1) == "function":
                    cell["pins"][pin]["function"] = match.group(2).replace(" ", "")
                elif match and match.group(1) == "clock":
                    cell["pins"][pin]["clock"] = match.group(2).strip() == "true"
                elif cell["macro"] and re.match(r"^(rise_power|fall_power)\s*\(", text):
                    power_edge = True
                elif cell["macro"] and power_edge and text.startswith("values"):
                    values_text = text
                    power_edge = None
                    if ")" in text:
                        numbers = [float(value) for value in re.findall(r"[-+0-9.eE]+", text.split("(", 1)[1])]
                        cell["pins"][pin]["energy"].extend(numbers)
                        values_text = None
progress(f"{len(liberty_paths)} Liberty files: {len(cells)} of the {len(used_cells)} cells used")


def inputs_of(cell_name):
    return [name for name, pin in cells[cell_name]["pins"].items() if pin["direction"] == "input"]


def outputs_of(cell_name):
    return [name for name, pin in cells[cell_name]["pins"].items() if pin["direction"] == "output"]


def is_buffer(cell_name):
    if cell_name not in cells:
        return False
    input_pins = inputs_of(cell_name)
    output_pins = outputs_of(cell_name)
    if len(input_pins) != 1 or len(output_pins) != 1:
        return False
    function = (cells[cell_name]["pins"][output_pins[0]]["function"] or "").strip("()")
    source = input_pins[0]
    return function in (source, f"!{source}", f"!({source})", f"({source})'", f"{source}'")


def pin_info(cell_name, pin):
    pins = cells[cell_name]["pins"]
    return pins.get(pin) or pins.get(re.sub(r"\[\d+\]$", "", pin))


# Every macro must have the specification's figure
for name, (cell, _) in instances.items():
    if cell in cells and cells[cell]["memory"] and cell not in macro_cells:
        fail(f"macro {name} ({cell}) has no figure in [power] macro_mw")
for cell in macro_cells:
    if cell in used_cells and cell not in cells:
        fail(f"no Liberty model of macro {cell}")

# Find each net's driver
drivers = {}
for net, pins in net_pins.items():
    for owner, pin in pins:
        if owner == "PIN":
            if port_directions.get(pin) == "INPUT":
                drivers[net] = ("PIN", pin)
        elif components[owner] in cells:
            info = pin_info(components[owner], pin)
            if info is not None and info["direction"] == "output":
                drivers[net] = (owner, pin)


def output_net(owner):
    for pin in outputs_of(components[owner]):
        if (owner, pin) in pin_nets:
            return pin_nets[(owner, pin)]
    return None


def clock_input(owner):
    for pin in inputs_of(components[owner]):
        if cells[components[owner]]["pins"][pin]["clock"]:
            return pin
    return None


# Collect the clock sinks: register, clock gate and macro clock pins
sinks = []
for (owner, pin), net in pin_nets.items():
    cell = components[owner]
    if cell in cells:
        info = pin_info(cell, pin)
        if info is not None and info["clock"] and info["direction"] == "input":
            sinks.append((owner, pin, net))
macro_clock_pins = [(owner, pin) for owner, pin, _ in sinks if components[owner] in macro_cells]
progress(f"clock sinks: {len(sinks)} pins, {len(macro_clock_pins)} of them on macros")

# Trace each clock sink back to its root
roots = set()
for owner, pin, net in sinks:
    seen = set()
    while net not in seen:
        seen.add(net)
        driver = drivers.get(net)
        if driver is None or driver[0] == "PIN":
            roots.add(net)
            break
        cell = components[driver[0]]
        if is_buffer(cell):
            net = pin_nets.get((driver[0], inputs_of(cell)[0]))
        elif cells[cell]["gate"]:
            net = pin_nets.get((driver[0], clock_input(driver[0])))
        else:
            roots.add(net)
            break
        if net is None:
            break
progress("clock roots: " + ", ".join(sorted(roots)))

# Walk forward from the roots through buffers and clock gates
clock_nodes = {}
root_of = {}
for root in sorted(roots):
    stack = [root]
    while stack:
        net = stack.pop()
        for owner, pin in net_pins.get(net, []):
            if owner == "PIN" or owner in clock_nodes:
                continue
            cell = components[owner]
            if cell not in cells:
                continue
            if is_buffer(cell) or (cells[cell]["gate"] and cells[cell]["pins"][pin]["clock"]):
                clock_nodes[owner] = "gate" if cells[cell]["gate"] else "buffer"
                root_of[owner] = root
                following = output_net(owner)
                if following is not None:
                    stack.append(following)


# Name the kinds of sink that each clock node reaches
sink_memo = {}


def sink_kinds(owner):
    if owner in sink_memo:
        return sink_memo[owner]
    kinds = set()
    sink_memo[owner] = kinds
    net = output_net(owner)
    for load, pin in net_pins.get(net, []) if net else []:
        if load == "PIN":
            kinds.add("port")
        elif load in clock_nodes:
            kinds |= sink_kinds(load)
        elif components[load] in macro_cells:
            kinds.add("macro")
        elif components[load] in cells and cells[components[load]]["register"]:
            kinds.add("register")
        else:
            kinds.add("other")
    return kinds


# Collect the scan enable network
scan_nodes = set()
stack = [net for net, pins in net_pins.items() if ("PIN", arguments.scan_enable) in pins]
if not stack:
    fail(f"no net on port {arguments.scan_enable}")
while stack:
    net = stack.pop()
    for owner, pin in net_pins.get(net, []):
        if owner == "PIN" or owner in scan_nodes or owner in clock_nodes:
            continue
        if is_buffer(components[owner]):
            scan_nodes.add(owner)
            following = output_net(owner)
            if following is not None:
                stack.append(following)


# Find the buffers on a port's path
port_memo = {}


def feeds_port(owner):
    if owner not in port_memo:
        port_memo[owner] = False
        output = output_net(owner)
        loads = net_pins.get(output, []) if output else []
        port_memo[owner] = any(load == "PIN" or is_buffer(components[load]) and feeds_port(load) for load, _ in loads)
    return port_memo[owner]


def fed_by_port(owner):
    net = pin_nets.get((owner, inputs_of(components[owner])[0]))
    while net is not None:
        driver = drivers.get(net)
        if driver is None:
            return False
        if driver[0] == "PIN":
            return True
        if not is_buffer(components[driver[0]]):
            return False
        net = pin_nets.get((driver[0], inputs_of(components[driver[0]])[0]))
    return False


def on_port_path(owner):
    return fed_by_port(owner) or feeds_port(owner)


# Sort every instance into its class
STANDARD_CLASSES = [
    "register clock tree buffers",
    "macro clock leaf buffers",
    "macro clock gates",
    "clock gates",
    "registers",
    "combinational logic",
    "hold buffers",
    "scan enable tree buffers",
    "port buffers",
    "repair buffers",
    "taps, fill and decaps",
]
connected = {owner for owner, _ in pin_nets}
members = collections.defaultdict(list)
for name, (cell, values) in instances.items():
    if cell in macro_cells:
        members["macros"].append(name)
    elif cell not in cells:
        if name in connected or values[3] != 0.0:
            fail(f"{name} ({cell}) has signal pins or power but no Liberty model")
        members["taps, fill and decaps"].append(name)
    elif not outputs_of(cell):
        members["taps, fill and decaps"].append(name)
    elif name in clock_nodes and clock_nodes[name] == "gate":
        if "macro" in sink_kinds(name):
            members["macro clock gates"].append(name)
        else:
            members["clock gates"].append(name)
    elif name in clock_nodes:
        if sink_kinds(name) == {"macro"}:
            members["macro clock leaf buffers"].append(name)
        else:
            members["register clock tree buffers"].append(name)
    elif cells[cell]["gate"]:
        members["clock gates"].append(name)
    elif cells[cell]["register"]:
        members["registers"].append(name)
    elif not is_buffer(cell):
        members["combinational logic"].append(name)
    elif name in scan_nodes:
        members["scan enable tree buffers"].append(name)
    elif HOLD.match(name):
        members["hold buffers"].append(name)
    elif PORT_BUFFER.search(name) and on_port_path(name):
        members["port buffers"].append(name)
    elif REPAIR.match(name) or PORT_BUFFER.search(name):
        members["repair buffers"].append(name)
    elif SYNTHESIZED.search(name):
        members["combinational logic"].append(name)
    else:
        fail(f"{name} ({cell}) falls into no class")

# Show how names and connectivity agree
for label in STANDARD_CLASSES:
    names = collections.Counter(prefix_of(name) for name in members[label])
    shown = ", ".join(f"{count} {prefix}" for prefix, count in names.most_common(6))
    more = len(names) - 6
    progress(f"{label}: {len(members[label])} instances ({shown}{f', {more} more name forms' if more > 0 else ''})")
repair_on_ports = sum(1 for name in members["repair buffers"] if on_port_path(name))
moved_port_buffers = sum(1 for name in members["repair buffers"] if PORT_BUFFER.search(name))
progress(f"repair buffers: {repair_on_ports} on a port's path, {moved_port_buffers} port buffers that repair moved off it")
tree_roots = collections.Counter(root_of[name] for name in members["register clock tree buffers"])
progress("register clock tree by root: " + ", ".join(f"{root} {count}" for root, count in sorted(tree_roots.items())))

# Read toggle rates of the macro pins
activity = {}
pattern = re.compile(r'^set\s+"?::so::activity\((.+)\)"?\s+\{(\S+)\s+(\S+)\}')
macro_prefixes = tuple(f"{name}." for name in members["macros"])
with activity_path.open() as lines:
    for line in lines:
        match = pattern.match(line)
        if match is None:
            continue
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        if name.startswith(macro_prefixes):
            activity[name] = (float(match.group(2)), float(match.group(3)))
if not activity:
    fail(f"no macro pin in {activity_path}")
macro_set = set(members["macros"])
progress(f"{activity_path}: {len(activity)} macro pin rates")


def mean(values):
    return sum(values) / len(values)


# Price every macro clock pin and check the macro's internal power
macro_pins = collections.defaultdict(list)
for (owner, pin) in pin_nets:
    if owner in macro_set:
        macro_pins[owner].append(pin)
clock_rows = collections.defaultdict(lambda: {"pins": 0, "mw": 0.0, "rates": [], "pin_mw": [], "enables": []})
macro_clock_total = 0.0
bus_total = 0.0
worst_gap = 0.0
for owner in members["macros"]:
    cell = components[owner]
    clock_mw = 0.0
    pins_mw = 0.0
    for pin in macro_pins[owner]:
        info = pin_info(cell, pin)
        if info is None or info["direction"] != "input" or not info["energy"]:
            continue
        rate = activity.get(f"{owner}.{pin}")
        if rate is None:
            fail(f"no toggle rate for {owner}/{pin} in {activity_path}")
        energy = mean(info["energy"])
        power_mw = rate[0] * energy * 1e-12 * 1e3
        # Sign-off's power run applies no bus-level internal power to the bits, so keep bus pins out of the check.
        if info["bus"]:
            bus_total += power_mw
        elif info["clock"]:
            row = clock_rows[(cell, pin)]
            row["pins"] += 1
            row["mw"] += power_mw
            row["rates"].append(rate[0])
            row["pin_mw"].append(power_mw)
            enable = ENABLE_PINS.get((cell, pin))
            if enable is not None:
                if f"{owner}.{enable}" not in activity:
                    fail(f"no toggle rate for {owner}/{enable} in {activity_path}")
                row["enables"].append(activity[f"{owner}.{enable}"][1])
            clock_mw += power_mw
        else:
            pins_mw += power_mw
    internal_mw = instances[owner][1][0]
    gap = internal_mw - clock_mw - pins_mw
    if abs(gap) > 0.01 * internal_mw + 1e-3:
        fail(f"{owner}: clock pins {clock_mw:.4f} and other pins {pins_mw:.4f} mW against {internal_mw:.4f} mW internal")
    worst_gap = max(worst_gap, abs(gap))
    macro_clock_total += clock_mw
if not clock_rows:
    fail("no macro clock pin priced")
progress(f"macro bus pins: {bus_total:.3f} mW at their models' energy, which sign-off's power run does not count")
progress(f"macro clock pins: {sum(row['pins'] for row in clock_rows.values())} pins, {macro_clock_total:.3f} mW, "
         f"Liberty pins against instances.tsv within {worst_gap * 1000:.2f} uW a macro")

# Check the macros against sign-off's figure
liberty_mw = [sum(instances[name][1][column] for name in members["macros"]) for column in range(4)]
adders_mw = 0.0
adder_counts = collections.Counter(components[name] for name in members["macros"])
for cell, count in adder_counts.items():
    adders_mw += count * float(macro_adders[cell])
macro_mw = liberty_mw[3] + adders_mw
if abs(macro_mw - figures["macro_power_mw"]) > arguments.tolerance_mw:
    fail(f"macro Liberty power {liberty_mw[3]:.3f} + figures {adders_mw:.3f} = {macro_mw:.3f} mW, sign-off gives "
         f"{figures['macro_power_mw']:.3f}")
progress(f"macros: Liberty {liberty_mw[3]:.3f} + specification's figures {adders_mw:.3f} = {macro_mw:.3f} mW, "
         f"sign-off's macro_power_mw {figures['macro_power_mw']:.3f}")

# Order macro rows as data, tag and filter RAMs
def macro_order(item):
    cell, pin = item[0]
    return (list(MACRO_NAMES).index(cell) if cell in MACRO_NAMES else len(MACRO_NAMES), cell, pin)


# Build the rows
rows = []
for (cell, pin), row in sorted(clock_rows.items(), key=macro_order):
    label = f"{MACRO_NAMES.get(cell, cell)} {CLOCK_PIN_NAMES.get(pin, pin)} pins ({pin})"
    rows.append((label, row["pins"], row["mw"], 0.0, 0.0, row["mw"]))
rest_internal = liberty_mw[0] - macro_clock_total
rows.append(("macro data pins, outputs and leakage", len(members["macros"]), rest_internal, liberty_mw[1], liberty_mw[2],
             rest_internal + liberty_mw[1] + liberty_mw[2]))
adder_text = ", ".join(f"{count} x {float(macro_adders[cell]):g}" for cell, count in adder_counts.items())
rows.append((f"specification's macro figures ({adder_text})", len(members["macros"]), None, None, None, adders_mw))
macro_rows = len(rows)
class_mw = {}
for label in STANDARD_CLASSES:
    sums = [sum(instances[name][1][column] for name in members[label]) for column in range(4)]
    rows.append((label, len(members[label]), *sums))
    class_mw[label] = sums[3]

total_mw = sum(row[5] for row in rows)
residue = figures["power_mw"] - total_mw
if abs(residue) > arguments.tolerance_mw:
    fail(f"rows add up to {total_mw:.3f} mW, sign-off gives {figures['power_mw']:.3f}")
standard_mw = sum(row[5] for row in rows[macro_rows:])
progress(f"rows: {total_mw:.3f} mW against power_mw {figures['power_mw']:.3f}, residue {residue:+.4f} mW")

# Compare with sign-off's own groups
clock_mw = sum(class_mw[label] for label in STANDARD_CLASSES[:4])
if "clock_power_mw" in figures:
    progress(f"clock_power_mw: sign-off {figures['clock_power_mw']:.3f}, clock buffers and gates here {clock_mw:.3f}")
if "sequential_power_mw" in figures:
    progress(f"sequential_power_mw: sign-off {figures['sequential_power_mw']:.3f}, "
             f"registers here {class_mw['registers']:.3f}")


# Write the tables
def cell_text(value, digits=3):
    return "" if value is None else f"{value:,.{digits}f}"


def table(header, body):
    widths = [max(len(str(line[column])) for line in [header, *body]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for line in body:
        lines.append("  ".join(str(text).ljust(width) for text, width in zip(line, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


body = []
for index, (label, count, internal, switching, leakage, total) in enumerate(rows):
    body.append([label, f"{count:,}", cell_text(internal), cell_text(switching), cell_text(leakage), cell_text(total)])
    if index == macro_rows - 1:
        body.append(["macros", "", "", "", "", cell_text(macro_mw)])
body.append(["standard cells", "", "", "", "", cell_text(standard_mw)])
body.append(["total", "", "", "", "", cell_text(total_mw)])
body.append(["sign-off's power_mw", "", "", "", "", cell_text(figures["power_mw"])])
header = ["Class at the workload, TT", "Count", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)"]
output = [table(header, body)]


def span(values, unit=1.0):
    low = f"{min(values) / unit:.3f}"
    high = f"{max(values) / unit:.3f}"
    return low if low == high else f"{low} to {high}"


# Bound what gating each macro clock on its enable would save
# A gated pin still toggles in every cycle whose enable is high, so the enable's duty bounds its rate from below.
gating = []
for (cell, pin), row in sorted(clock_rows.items(), key=macro_order):
    if not row["enables"]:
        continue
    gated = sum(mw * duty for mw, duty in zip(row["pin_mw"], row["enables"]))
    label = f"{MACRO_NAMES.get(cell, cell)} {CLOCK_PIN_NAMES.get(pin, pin)} ({pin}, {ENABLE_PINS[(cell, pin)]})"
    gating.append([label, f"{row['pins']}", span(row["rates"], 1e9), span(row["enables"]), cell_text(row["mw"]),
                   cell_text(gated), cell_text(row["mw"] - gated)])
header = ["Macro clock (pin, enable)", "Pins", "Edges (1e9/s)", "Enable high", "Now (mW)", "On enable (mW)",
          "Saving at most (mW)"]
output.append(table(header, gating))

text = "\n\n".join(output) + "\n"
print(text, end="")
if arguments.output:
    arguments.output.write_text(text)
    progress(f"tables written to {arguments.output}")
progress(f"pass, {total_mw:.3f} mW in {len(rows)} classes, macros {macro_mw:.3f}, standard cells {standard_mw:.3f}")
