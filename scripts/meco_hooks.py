#!/usr/bin/env python3
# Filter test nets of each bank by support and function

import argparse
import gzip
import os
import random
import re
import subprocess
import sys
import time

BANKS = 4
FILTER_BITS = 21
EPOCH_W = 7
PATTERNS = 4096
START = time.time()


def report(message):
    print(f"meco_hooks: {message} ({time.time() - START:.0f} s)", flush=True)


def fail(message):
    print(f"meco_hooks: FAIL, {message}", flush=True)
    sys.exit(1)


# Read pin directions, functions and registers from Liberty
def read_liberty(paths):
    cells = {}
    opener_pattern = re.compile(r"(\w+)\s*\((.*)\)\s*\{")
    attribute_pattern = re.compile(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        stack = []
        cell = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                text = line.strip()
                match = opener_pattern.match(text)
                if match:
                    kind, name = match.group(1), match.group(2).strip().strip('"')
                    target = None
                    if kind == "cell" and len(stack) == 1:
                        cell = {"pins": {}, "state": None, "sequential": False, "file": path}
                        cells.setdefault(name, cell)
                        target = cell
                    elif kind in ("pin", "bus") and cell is not None and len(stack) == 2:
                        target = cell["pins"].setdefault(name, {"direction": None, "function": None})
                    elif kind in ("ff", "latch", "statetable") and cell is not None:
                        cell["sequential"] = True
                        if kind == "ff":
                            cell["state"] = {"variables": [part.strip() for part in name.split(",")], "next": None}
                            target = cell["state"]
                    stack.append((kind, target))
                else:
                    attribute = attribute_pattern.match(text)
                    if attribute and stack:
                        key, value = attribute.groups()
                        kind, target = stack[-1]
                        if kind == "cell" and key == "clock_gating_integrated_cell" and cell is not None:
                            cell["sequential"] = True
                        elif kind in ("pin", "bus") and target is not None and key in ("direction", "function"):
                            target[key] = value.strip()
                        elif kind == "ff" and target is not None and key == "next_state":
                            target["next"] = value.strip()
                for _ in range(text.count("}")):
                    if stack:
                        kind, _ = stack.pop()
                        if kind == "cell":
                            cell = None
    if not cells:
        fail("no cell found in the Liberty files")
    return cells


# Evaluate a Liberty function on bit-parallel integers
def liberty_expression(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_xor()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        node = parse_not()
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", "^", ")", "*", "&", "'")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_not())
        return node

    def parse_not():
        if peek() == "!":
            take()
            return ("not", parse_not())
        node = parse_atom()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def parse_atom():
        token = take()
        if token == "(":
            node = parse_or()
            if take() != ")":
                fail(f"cannot read the function '{text}'")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        return ("var", token)

    tree = parse_or()
    if position != len(tokens):
        fail(f"cannot read the function '{text}'")
    return tree


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return ~evaluate(tree[1], values, mask) & mask
    left = evaluate(tree[1], values, mask)
    right = evaluate(tree[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# Tell whether a register's output pin holds its D value or the complement
def register_polarity(cell, pin):
    state = cell["state"]
    function = cell["pins"][pin]["function"]
    if not state or not state["next"] or function not in state["variables"]:
        return None
    values = {"D": 1, "SE": 0, "SI": 0}
    next_high = evaluate(liberty_expression(state["next"]), values, 1)
    values["D"] = 0
    next_low = evaluate(liberty_expression(state["next"]), values, 1)
    if next_high == next_low:
        return None
    inverted = next_high == 0
    if function == state["variables"][1]:
        inverted = not inverted
    return "inverted" if inverted else "true"


# Read a flat gate-level netlist
class Netlist:
    TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBdDhH][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]")

    def __init__(self, path, liberty):
        self.path = path
        self.liberty = liberty
        self.instances = {}
        self.drivers = {}
        self.loads = {}
        self.ranges = {}
        self.inputs = set()
        self.outputs = set()
        self.aliases = {}
        with open(path) as netlist:
            text = netlist.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = self.TOKEN.findall(text)
        statements = []
        current = []
        for token in tokens:
            if token == ";":
                statements.append(current)
                current = []
            else:
                current.append(token)
        for statement in statements:
            self.read_statement(statement)
        self.link()
        report(f"read {len(self.instances)} instances and {len(self.drivers)} driven nets from {path}")

    def name(self, token):
        return token[1:] if token.startswith("\\") else token

    def read_statement(self, words):
        if not words:
            return
        keyword = words[0]
        if keyword in ("module", "endmodule"):
            if len(words) > 1 and words[0] == "endmodule":
                self.read_statement(words[1:])
            return
        if keyword in ("input", "output", "inout", "wire"):
            index = 1
            width = None
            if words[1] == "[":
                width = (int(words[2]), int(words[4]))
                index = 6
            for word in words[index:]:
                if word == ",":
                    continue
                name = self.name(word)
                if width:
                    self.ranges[name] = width
                bits = self.expand_name(name, width)
                if keyword == "input":
                    self.inputs.update(bits)
                elif keyword == "output":
                    self.outputs.update(bits)
            return
        if keyword == "assign":
            equal = words.index("=")
            left = self.expression(words[1:equal])
            right = self.expression(words[equal + 1:])
            for target, source in zip(left, right):
                self.aliases[target] = source
            return
        master = keyword
        instance = self.name(words[1])
        pins = {}
        index = 3
        while index < len(words):
            if words[index] == ".":
                pin = words[index + 1]
                depth = 0
                end = index + 2
                while True:
                    if words[end] == "(":
                        depth += 1
                    elif words[end] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                pins[pin] = self.expression(words[index + 3:end])
                index = end + 1
            else:
                index += 1
        self.instances[instance] = (master, pins)

    def expand_name(self, name, width):
        if not width:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def expression(self, words):
        if not words:
            return []
        if words[0] == "{":
            result = []
            depth = 0
            part = []
            for word in words[1:-1]:
                if word == "," and depth == 0:
                    result.extend(self.expression(part))
                    part = []
                    continue
                depth += (word == "{") - (word == "}")
                part.append(word)
            result.extend(self.expression(part))
            return result
        if "'" in words[0]:
            size, value = words[0].split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(size)))]
        name = self.name(words[0])
        if len(words) > 1 and words[1] == "[":
            if len(words) > 3 and words[3] == ":":
                return self.expand_name(name, (int(words[2]), int(words[4])))
            return [f"{name}[{words[2]}]"]
        return self.expand_name(name, self.ranges.get(name))

    # Index drivers and loads by the Liberty pin directions
    def link(self):
        unknown = set()
        for instance, (master, pins) in self.instances.items():
            cell = self.liberty.get(master)
            if cell is None:
                unknown.add(master)
                continue
            for pin, nets in pins.items():
                direction = cell["pins"].get(pin, {}).get("direction")
                if direction is None:
                    fail(f"{master} has no pin {pin} in the Liberty files")
                for bit, net in enumerate(nets):
                    net = self.resolve(net)
                    key = (instance, pin, len(nets) - 1 - bit)
                    if direction == "output":
                        self.drivers[net] = key
                    else:
                        self.loads.setdefault(net, []).append(key)
        if unknown:
            fail(f"masters without Liberty: {' '.join(sorted(unknown)[:5])}")

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 100:
            net = self.aliases[net]
            seen += 1
        return net

    def pin_net(self, instance, pin, bit=0):
        nets = self.instances[instance][1][pin]
        return self.resolve(nets[len(nets) - 1 - bit])

    def is_boundary(self, instance):
        master = self.instances[instance][0]
        cell = self.liberty[master]
        if cell["sequential"]:
            return True
        return any(pin["direction"] == "output" and not pin["function"] for pin in cell["pins"].values())


# Name the leaves of one bank's filter tests
def bank_leaves(netlist, bank):
    prefix = f"g_bank[{bank}].u_bank."
    macro = prefix + "u_filter.u_macro"
    if macro not in netlist.instances:
        fail(f"no filter RAM {macro} in {netlist.path}")
    leaves = {}
    for bit in range(FILTER_BITS):
        leaves[netlist.pin_net(macro, "rd_out", bit)] = ("filter_bits", bit, "true")
    for bit in range(EPOCH_W):
        leaves[netlist.pin_net(macro, "rd_out", FILTER_BITS + bit)] = ("filter_epoch", bit, "true")
    pattern = re.compile(re.escape(prefix) + r"(compare_mask|test_mask|test_epoch|test_live)(?:\[(\d+)\])?\$")
    for instance, (master, pins) in netlist.instances.items():
        match = pattern.match(instance)
        if not match:
            continue
        register, bit = match.group(1), int(match.group(2) or 0)
        cell = netlist.liberty[master]
        outputs = [pin for pin in pins if cell["pins"][pin]["direction"] == "output"]
        if len(outputs) != 1:
            fail(f"register {instance} has {len(outputs)} outputs")
        polarity = register_polarity(cell, outputs[0])
        if polarity is None:
            fail(f"cannot tell the polarity of {instance} ({master})")
        leaves[netlist.pin_net(instance, outputs[0])] = (register, bit, polarity)
    counts = {}
    for register, _, _ in leaves.values():
        counts[register] = counts.get(register, 0) + 1
    expected = {"filter_bits": FILTER_BITS, "filter_epoch": EPOCH_W, "compare_mask": FILTER_BITS,
                "test_mask": FILTER_BITS, "test_epoch": EPOCH_W, "test_live": 1}
    if counts != expected:
        fail(f"bank {bank} leaves {counts}, expected {expected}")
    return leaves


# Find the fan-in leaves of every net in the forward cone of the given leaves
# A leaf is the output of a register or macro, so a net whose fan-in reaches
# a port is dropped.
def cone_supports(netlist, start_nets):
    support = {}
    dropped = object()

    def fan_in(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in support:
                stack.pop()
                continue
            if current.startswith("1'b"):
                support[current] = frozenset()
                stack.pop()
                continue
            driver = netlist.drivers.get(current)
            if driver is None:
                support[current] = dropped
                stack.pop()
                continue
            if netlist.is_boundary(driver[0]):
                support[current] = frozenset([current])
                stack.pop()
                continue
            master, pins = netlist.instances[driver[0]]
            cell = netlist.liberty[master]
            inputs = [netlist.resolve(input_net) for pin, nets in pins.items()
                      if cell["pins"][pin]["direction"] != "output" for input_net in nets]
            pending = [input_net for input_net in inputs if input_net not in support]
            if pending:
                stack.extend(pending)
                continue
            result = set()
            for input_net in inputs:
                if support[input_net] is dropped:
                    result = dropped
                    break
                result |= support[input_net]
            support[current] = result if result is dropped else frozenset(result)
            stack.pop()
        return support[net]

    # Walk forward through logic cells
    frontier = list(start_nets)
    cone = set()
    while frontier:
        net = frontier.pop()
        for instance, pin, bit in netlist.loads.get(net, []):
            if netlist.is_boundary(instance):
                continue
            master, pins = netlist.instances[instance]
            cell = netlist.liberty[master]
            for out_pin, nets in pins.items():
                if cell["pins"][out_pin]["direction"] == "output":
                    for out_net in nets:
                        out_net = netlist.resolve(out_net)
                        if out_net not in cone:
                            cone.add(out_net)
                            frontier.append(out_net)
    result = {}
    for net in cone:
        leaves = fan_in(net)
        if leaves is not dropped:
            result[net] = leaves
    return result


# Name a register leaf and the polarity of its output
def register_leaf(netlist, net):
    instance, pin, _ = netlist.drivers[net]
    master = netlist.instances[instance][0]
    polarity = register_polarity(netlist.liberty[master], pin)
    if polarity is None:
        return None
    return instance.split("$")[0], polarity


# Write the cells between the leaves and a net
def cone_cells(netlist, net, leaves):
    cells = []
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in leaves or current.startswith("1'b") or current in seen:
            continue
        seen.add(current)
        instance = netlist.drivers[current][0]
        if instance in cells:
            continue
        cells.append(instance)
        master, pins = netlist.instances[instance]
        cell = netlist.liberty[master]
        for pin, nets in pins.items():
            if cell["pins"][pin]["direction"] != "output":
                stack.extend(netlist.resolve(n) for n in nets)
    return cells


# Simulate the cone of a net on random register values
def simulate(netlist, net, mask, memo):
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        if current.startswith("1'b"):
            memo[current] = mask if current.endswith("1") else 0
            stack.pop()
            continue
        instance, out_pin, _ = netlist.drivers[current]
        if netlist.is_boundary(instance):
            fail(f"simulation reached the register or macro {instance}")
        master, pins = netlist.instances[instance]
        cell = netlist.liberty[master]
        inputs = {pin: netlist.resolve(nets[0]) for pin, nets in pins.items()
                  if nets and cell["pins"][pin]["direction"] != "output"}
        pending = [n for n in inputs.values() if n not in memo]
        if pending:
            stack.extend(pending)
            continue
        tree = liberty_expression(cell["pins"][out_pin]["function"])
        memo[current] = evaluate(tree, {pin: memo[n] for pin, n in inputs.items()}, mask)
        stack.pop()
    return memo[net]


def random_registers(seed):
    generator = random.Random(seed)
    columns = {name: [0] * width for name, width in
               (("filter_bits", FILTER_BITS), ("filter_epoch", EPOCH_W), ("compare_mask", FILTER_BITS),
                ("test_mask", FILTER_BITS), ("test_epoch", EPOCH_W), ("test_live", 1))}
    for pattern in range(PATTERNS):
        mask_density = generator.choice((0.05, 0.15, 0.5, 0.9))
        bit_density = generator.choice((0.5, 0.9, 0.97))
        covered = generator.random() < 0.5
        row = {}
        for name in ("compare_mask", "test_mask"):
            row[name] = [int(generator.random() < mask_density) for _ in range(FILTER_BITS)]
        row["filter_bits"] = [int(generator.random() < bit_density) for _ in range(FILTER_BITS)]
        if covered:
            chosen = row["compare_mask"] if pattern % 2 else row["test_mask"]
            row["filter_bits"] = [bit | other for bit, other in zip(row["filter_bits"], chosen)]
        row["filter_epoch"] = [generator.randint(0, 1) for _ in range(EPOCH_W)]
        if generator.random() < 0.2:
            row["test_epoch"] = list(row["filter_epoch"])
        else:
            row["test_epoch"] = [generator.randint(0, 1) for _ in range(EPOCH_W)]
        row["test_live"] = [int(generator.random() < 0.8)]
        for name, bits in row.items():
            for index, bit in enumerate(bits):
                columns[name][index] |= bit << pattern
    return columns


def expected_function(function, columns, mask):
    bits = columns["filter_bits"]
    if function == "filter_positive":
        result = mask
        for index in range(FILTER_BITS):
            result &= ~columns["compare_mask"][index] | bits[index]
        return result & mask
    result = columns["test_live"][0]
    for index in range(FILTER_BITS):
        result &= ~columns["test_mask"][index] | bits[index]
    result &= unsigned_less(columns["test_epoch"], columns["filter_epoch"], mask)
    return result & mask


def unsigned_less(left, right, mask):
    less = 0
    equal = mask
    for index in reversed(range(EPOCH_W)):
        less |= equal & ~left[index] & right[index]
        equal &= ~(left[index] ^ right[index])
    return less & mask


FUNCTIONS = {
    "filter_positive": ("filter_bits", "compare_mask"),
    "test_stale": ("filter_bits", "test_mask", "filter_epoch", "test_epoch", "test_live"),
}
REFERENCE = {
    "filter_positive": "((filter_bits & compare_mask) == compare_mask)",
    "test_stale": "(test_live & ((filter_bits & test_mask) == test_mask) & (test_epoch < filter_epoch))",
}
WIDTHS = {"filter_bits": FILTER_BITS, "filter_epoch": EPOCH_W, "compare_mask": FILTER_BITS,
          "test_mask": FILTER_BITS, "test_epoch": EPOCH_W, "test_live": 1}


# Prove nets against expressions of the RTL registers in Yosys
def prove(netlist, variables, leaves, claims, work_dir, tag):
    net_names = {}

    def wire(net):
        if net.startswith("1'b"):
            return net
        if net not in net_names:
            net_names[net] = f"n{len(net_names)}"
        return net_names[net]

    body = []
    for net, (variable, bit, polarity) in leaves.items():
        if variable in variables:
            invert = "~" if polarity == "inverted" else ""
            body.append(f"  assign {wire(net)} = {invert}{variable}[{bit}];")
    instances = []
    outputs = []
    for index, (net, expression) in enumerate(claims):
        for instance in cone_cells(netlist, net, leaves):
            if instance not in instances:
                instances.append(instance)
        outputs.append(f"  assign proof{index} = ({wire(net)} == ({expression}));")
    used_masters = set()
    for number, instance in enumerate(instances):
        master, pins = netlist.instances[instance]
        used_masters.add(master)
        connections = ", ".join(f".{pin}({wire(netlist.resolve(nets[0]))})" for pin, nets in pins.items() if nets)
        body.append(f"  {master} cell{number} ({connections});")
    ports = [f"input [{width - 1}:0] {name}" for name, width in variables.items()]
    ports += [f"output proof{index}" for index in range(len(claims))]
    lines = [f"module {tag} ({', '.join(ports)});"]
    lines += [f"  wire {name};" for name in net_names.values()]
    lines += body + outputs + ["endmodule"]
    verilog_path = os.path.join(work_dir, f"{tag}.v")
    with open(verilog_path, "w") as verilog:
        verilog.write("\n".join(lines) + "\n")

    # Run one proof a claim
    libraries = sorted({netlist.liberty[master]["file"] for master in used_masters})
    script = [f"read_liberty -ignore_miss_func {path}" for path in libraries]
    script += [f"read_verilog {verilog_path}", f"hierarchy -top {tag}", "flatten", "opt_clean"]
    for index in range(len(claims)):
        script.append(f"tee -o {work_dir}/{tag}_proof{index}.log sat -prove proof{index} 1 -show-inputs")
    script_path = os.path.join(work_dir, f"{tag}.ys")
    with open(script_path, "w") as script_file:
        script_file.write("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-s", script_path], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"yosys stopped on {script_path}: {result.stderr.strip()[:300]}")
    verdicts = []
    for index in range(len(claims)):
        with open(f"{work_dir}/{tag}_proof{index}.log") as log:
            text = log.read()
        if "SUCCESS!" in text and "FAIL" not in text:
            verdicts.append(True)
        elif "FAIL!" in text:
            verdicts.append(False)
        else:
            fail(f"no verdict in {work_dir}/{tag}_proof{index}.log")
    return verdicts


# Classify a net's cofactors over a few extra registers
# A net qualifies where some values of the extra registers give the function
# or its complement and every other value gives a constant, since a change
# can then join it with one gate.
def qualified_claim(netlist, net, extras, leaf_values, expected, mask, function):
    cofactors = []
    for assignment in range(1 << len(extras)):
        memo = dict(leaf_values)
        for index, (extra_net, (name, polarity)) in enumerate(extras):
            value = (assignment >> index) & 1
            if polarity == "inverted":
                value ^= 1
            memo[extra_net] = mask if value else 0
        value = simulate(netlist, net, mask, memo)
        if value == expected:
            cofactors.append(REFERENCE[function])
        elif value == ~expected & mask:
            cofactors.append(f"~{REFERENCE[function]}")
        elif value == 0:
            cofactors.append("1'b0")
        elif value == mask:
            cofactors.append("1'b1")
        else:
            return None
    if all(cofactor.startswith("1'b") for cofactor in cofactors):
        return None
    expression = cofactors[-1]
    for assignment in reversed(range(len(cofactors) - 1)):
        condition = " & ".join(f"{'' if (assignment >> index) & 1 else '~'}extra{index}[0]"
                               for index in range(len(extras)))
        expression = f"(({condition}) ? {cofactors[assignment]} : {expression})"
    described = []
    for assignment, cofactor in enumerate(cofactors):
        if not cofactor.startswith("1'b"):
            values = ", ".join(f"{name}={(assignment >> index) & 1}" for index, (_, (name, _)) in enumerate(extras))
            described.append(f"{'complement' if cofactor.startswith('~') else 'true'} where {values}")
    constants = sorted({cofactor for cofactor in cofactors if cofactor.startswith("1'b")})
    return expression, "; ".join(described) + f"; else {' or '.join(constants)}"


# Keep the function nets that leave the cone
def leaving_nets(netlist, nets):
    result = []
    for net in nets:
        outside = net in netlist.outputs
        for instance, _, _ in netlist.loads.get(net, []):
            if netlist.is_boundary(instance):
                outside = True
                break
            master, pins = netlist.instances[instance]
            cell = netlist.liberty[master]
            for pin, pin_nets in pins.items():
                if cell["pins"][pin]["direction"] == "output":
                    if any(netlist.resolve(n) not in nets for n in pin_nets):
                        outside = True
        if outside:
            result.append(net)
    return result


def main():
    parser = argparse.ArgumentParser(description="Filter test nets of each bank by support and function")
    parser.add_argument("netlist", help="flat gate-level netlist")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of every master")
    parser.add_argument("--work", required=True, help="folder for the proofs")
    parser.add_argument("--output", required=True, help="table of the nets found")
    parser.add_argument("--banks", type=int, nargs="+", default=list(range(BANKS)))
    parser.add_argument("--max-extra", type=int, default=3,
                        help="extra registers allowed where no net has the exact support")
    parser.add_argument("--prove-rejected", action="store_true",
                        help="also prove one rejected net a bank, which must fail")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    liberty = read_liberty(arguments.liberty)
    report(f"read {len(liberty)} cells from {len(arguments.liberty)} Liberty files")
    netlist = Netlist(arguments.netlist, liberty)
    mask = (1 << PATTERNS) - 1
    columns = random_registers(1)
    rows = []
    missing = []
    wrong_proofs = 0

    for bank in arguments.banks:
        leaves = bank_leaves(netlist, bank)
        leaf_values = {}
        for net, (register, bit, polarity) in leaves.items():
            value = columns[register][bit]
            leaf_values[net] = (~value & mask) if polarity == "inverted" else value

        for function, wanted in FUNCTIONS.items():
            tag = f"bank{bank}_{function}"
            wanted_nets = frozenset(net for net, leaf in leaves.items() if leaf[0] in wanted)
            wanted_leaves = {net: leaf for net, leaf in leaves.items() if net in wanted_nets}
            wanted_values = {net: leaf_values[net] for net in wanted_nets}
            variables = {name: WIDTHS[name] for name in wanted}
            expected = expected_function(function, columns, mask)
            supports = cone_supports(netlist, wanted_nets)

            # Match the nets of exact support in simulation
            candidates = sorted(net for net, support in supports.items() if support == wanted_nets)
            claims = []
            rejected = []
            memo = dict(wanted_values)
            for net in candidates:
                value = simulate(netlist, net, mask, memo)
                if value == expected:
                    claims.append((net, REFERENCE[function], "true"))
                elif value == ~expected & mask:
                    claims.append((net, f"~{REFERENCE[function]}", "complement"))
                else:
                    rejected.append(net)
            report(f"bank {bank} {function}: {len(candidates)} nets of exact support, "
                   f"{len(claims)} match the function in simulation")

            # Prove the matches
            verdicts = []
            if claims:
                verdicts = prove(netlist, variables, wanted_leaves, [(net, expression) for net, expression, _ in claims],
                                 arguments.work, tag)
            proved = {}
            for (net, _, polarity), verdict in zip(claims, verdicts):
                if verdict:
                    proved[net] = polarity
                else:
                    report(f"bank {bank} {function}: {net} matched in simulation but its proof failed")

            # Show that a wrong net fails its proof
            if arguments.prove_rejected and rejected:
                wrong = prove(netlist, variables, wanted_leaves, [(rejected[0], REFERENCE[function])],
                              arguments.work, f"{tag}_rejected")
                if wrong[0]:
                    fail(f"the proof passed the rejected net {rejected[0]}")
                report(f"bank {bank} {function}: proof fails on the rejected net {rejected[0]}, as it must")
                wrong_proofs += 1

            # Qualify by a few registers where no net has the exact support
            # Synthesis can merge a test into the write mask that it feeds,
            # so the nearest nets add a register or two to the support.
            if not proved:
                near = []
                for net, support in supports.items():
                    extra = support - wanted_nets
                    if wanted_nets < support and len(extra) <= arguments.max_extra:
                        named = [(extra_net, register_leaf(netlist, extra_net)) for extra_net in sorted(extra)]
                        if all(leaf is not None for _, leaf in named):
                            near.append((len(extra), net, named))
                report(f"bank {bank} {function}: no net of exact support, {len(near)} nets add at most "
                       f"{arguments.max_extra} registers")
                qualified = []
                for _, net, extras in sorted(near):
                    claim = qualified_claim(netlist, net, extras, wanted_values, expected, mask, function)
                    if claim:
                        qualified.append((net, extras, claim))
                for net, extras, (expression, described) in qualified:
                    extra_leaves = dict(wanted_leaves)
                    extra_variables = dict(variables)
                    for index, (extra_net, (name, polarity)) in enumerate(extras):
                        extra_leaves[extra_net] = (f"extra{index}", 0, polarity)
                        extra_variables[f"extra{index}"] = 1
                    verdict = prove(netlist, extra_variables, extra_leaves, [(net, expression)], arguments.work,
                                    f"{tag}_{net.strip('_')}")
                    if verdict[0]:
                        proved[net] = described
                    else:
                        report(f"bank {bank} {function}: {net} qualified in simulation but its proof failed")

            leaving = leaving_nets(netlist, set(proved))
            if not leaving:
                missing.append(f"bank {bank} {function}")
            for net in leaving:
                instance = netlist.drivers[net][0]
                rows.append((bank, function, net, proved[net], instance, netlist.instances[instance][0],
                             len(netlist.loads.get(net, []))))

    # Write the table
    with open(arguments.output, "w") as output:
        output.write("bank\tfunction\tnet\tpolarity\tdriver\tmaster\tloads\n")
        for row in rows:
            output.write("\t".join(str(value) for value in row) + "\n")
    for bank, function, net, polarity, instance, master, loads in rows:
        print(f"bank {bank}  {function:16} {net:14} {master:24} {loads:3} loads  {polarity}")
    if missing:
        fail(f"no proved net leaves the cone for {', '.join(missing)}")
    if arguments.prove_rejected and wrong_proofs == 0:
        fail("no rejected net was found to prove")
    report(f"wrote {arguments.output}")


if __name__ == "__main__":
    main()
