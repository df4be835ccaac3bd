#!/usr/bin/env python3
# Held nets and wiring splice for the metal-only change

import argparse
import re
import sys
import time

SECTION_NAMES = ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS")
WIRING_KEYWORDS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
START = time.time()


def report(message):
    print(f"meco_def: {message} ({time.time() - START:.0f} s)", flush=True)


def fail(message):
    print(f"meco_def: FAIL, {message}", flush=True)
    sys.exit(1)


# Read layer widths and via layers from LEF
def read_lef(paths):
    widths = {}
    via_layers = {}
    for path in paths:
        block_kind = None
        block_name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if words[0] in ("LAYER", "VIA") and block_kind is None and len(words) in (2, 3):
                    block_kind = words[0]
                    block_name = words[1]
                    if block_kind == "VIA":
                        via_layers[block_name] = []
                elif block_kind and words[0] == "END" and len(words) > 1 and words[1] == block_name:
                    block_kind = None
                elif block_kind == "LAYER" and words[0] == "WIDTH" and len(words) >= 3 and words[2] == ";":
                    widths.setdefault(block_name, round(float(words[1]) * 1000))
                elif block_kind == "VIA" and words[0] == "LAYER":
                    via_layers[block_name].append(words[1].rstrip(";"))
    if not widths:
        fail("no layer width found in the LEF files")
    return widths, via_layers


# Split a DEF into its text before, inside and after each section
class Def:
    def __init__(self, path):
        self.path = path
        with open(path) as def_file:
            self.text = def_file.read()
        self.sections = {}
        for name in SECTION_NAMES:
            match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", self.text, re.S | re.M)
            if match:
                self.sections[name] = match
        if "NETS" not in self.sections:
            fail(f"{path} has no NETS section")

    def body(self, name):
        match = self.sections.get(name)
        return match.group(2) if match else ""

    def statements(self, name):
        parts = re.split(r"(?m)^(?=\s*- )", self.body(name))
        if parts and parts[0].strip():
            fail(f"{self.path}: text before the first statement of {name}")
        result = {}
        for part in parts[1:]:
            net = part.split(None, 2)[1]
            if net in result:
                fail(f"{self.path}: {net} appears twice in {name}")
            result[net] = part
        declared = int(self.sections[name].group(1))
        if len(result) != declared:
            fail(f"{self.path}: {name} declares {declared} statements and holds {len(result)}")
        return result

    def via_definitions(self):
        result = {}
        for part in re.split(r"(?m)^(?=\s*- )", self.body("VIAS"))[1:]:
            result[part.split(None, 2)[1]] = part
        return result

    def nondefault_widths(self):
        rules = {}
        for part in re.split(r"(?m)^(?=\s*- )", self.body("NONDEFAULTRULES"))[1:]:
            words = part.split()
            rule = rules.setdefault(words[1], {})
            for index, word in enumerate(words):
                if word == "LAYER" and words[index + 2] == "WIDTH":
                    rule[words[index + 1]] = int(words[index + 3])
        return rules


# Take a net statement apart into name, connections, attributes and wiring
def split_statement(statement):
    words = statement.split()
    if words[0] != "-" or words[-1] != ";":
        fail(f"cannot read the statement '{statement[:100]}'")
    name = words[1]
    words = words[2:-1]
    index = 0
    while index < len(words) and words[index] != "+":
        index += 1
    connections = words[:index]
    attributes = []
    paths = []
    while index < len(words):
        keyword = words[index + 1]
        end = index + 2
        while end < len(words) and words[end] != "+":
            end += 1
        if keyword in WIRING_KEYWORDS:
            path = []
            for word in words[index + 2:end]:
                if word == "NEW":
                    paths.append(path)
                    path = []
                else:
                    path.append(word)
            paths.append(path)
        else:
            attributes.append(words[index + 1:end])
        index = end
    return name, connections, attributes, paths


# Turn one regular wiring path into rectangles and vias
# The ends of a regular wire extend by half its width unless the point gives
# its own extension, and TAPER returns a nondefault net to the layer's width.
def path_shapes(path, width_of, via_layers):
    layer = path[0]
    index = 1
    taper = False
    if index < len(path) and path[index] == "TAPER":
        taper = True
        index += 1
    if index < len(path) and path[index] in ("TAPERRULE", "STYLE", "MASK", "VIRTUAL"):
        fail(f"wiring keyword {path[index]} is not handled")
    rectangles = []
    vias = []
    previous = None
    x = y = None
    while index < len(path):
        word = path[index]
        if word == "(":
            close = path.index(")", index)
            values = path[index + 1:close]
            x = x if values[0] == "*" else int(values[0])
            y = y if values[1] == "*" else int(values[1])
            width = width_of(layer, taper)
            extension = int(values[2]) if len(values) > 2 else width // 2
            point = (x, y, extension)
            if previous is not None:
                rectangles.append((layer, segment_box(previous, point, width)))
            previous = point
            index = close + 1
        elif word == "RECT":
            close = path.index(")", index)
            dx1, dy1, dx2, dy2 = (int(value) for value in path[index + 2:close])
            rectangles.append((layer, (x + dx1, y + dy1, x + dx2, y + dy2)))
            index = close + 1
        elif word in ("MASK", "VIRTUAL"):
            fail(f"wiring keyword {word} is not handled")
        else:
            vias.append((layer, word, x, y))
            index += 1
            if index < len(path) and path[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                fail(f"rotated via {word} is not handled")
            if index < len(path):
                layers = [name for name in via_layers.get(word, []) if name in width_of.layers]
                others = [name for name in layers if name != layer]
                if len(others) != 1:
                    fail(f"cannot tell the layer after via {word}")
                layer = others[0]
                previous = (x, y, width_of(layer, taper) // 2)
    return rectangles, vias


def segment_box(start, end, width):
    (x1, y1, extension1), (x2, y2, extension2) = start, end
    half = width // 2
    if y1 == y2:
        if x1 > x2:
            (x1, extension1), (x2, extension2) = (x2, extension2), (x1, extension1)
        return (x1 - extension1, y1 - half, x2 + extension2, y1 + half)
    if x1 == x2:
        if y1 > y2:
            (y1, extension1), (y2, extension2) = (y2, extension2), (y1, extension1)
        return (x1 - half, y1 - extension1, x1 + half, y2 + extension2)
    fail(f"diagonal segment ({x1} {y1}) ({x2} {y2})")


class WidthTable:
    def __init__(self, widths, nondefault_rules):
        self.widths = widths
        self.layers = set(widths)
        self.rules = nondefault_rules
        self.rule = None

    def __call__(self, layer, taper):
        if layer not in self.widths:
            fail(f"layer {layer} has no width in the LEF")
        if self.rule and not taper:
            return self.rules[self.rule].get(layer, self.widths[layer])
        return self.widths[layer]


# Write a routed net as a special net of the same shapes
def special_statement(name, connections, attributes, paths, widths, via_layers):
    widths.rule = None
    for attribute in attributes:
        if attribute[0] == "NONDEFAULTRULE":
            widths.rule = attribute[1]
    lines = [f"    - {name} {' '.join(connections)}".rstrip()]
    for attribute in attributes:
        if attribute[0] == "USE":
            lines.append(f"      + USE {attribute[1]}")
    shape_count = 0
    via_lines = []
    for path in paths:
        rectangles, vias = path_shapes(path, widths, via_layers)
        for layer, (x1, y1, x2, y2) in rectangles:
            lines.append(f"      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
        for layer, via, x, y in vias:
            via_lines.append(f"{layer} 0 ( {x} {y} ) {via}")
        shape_count += len(rectangles) + len(vias)
    if via_lines:
        lines.append(f"      + ROUTED {via_lines[0]}")
        lines.extend(f"      NEW {line}" for line in via_lines[1:])
    lines[-1] += " ;"
    return "\n".join(lines) + "\n", shape_count


def read_net_list(path):
    with open(path) as list_file:
        names = [line.split()[0] for line in list_file if line.strip() and not line.startswith("#")]
    if not names:
        fail(f"{path} names no net")
    if len(set(names)) != len(names):
        fail(f"{path} names a net twice")
    return names


def replace_section(text, match, count, body):
    name = match.group(0).split()[0]
    return text[:match.start()] + f"{name} {count} ;\n{body}END {name}\n" + text[match.end():]


# Make every net but the listed ones special, and drop the listed nets' wiring
def hold(arguments):
    widths_by_layer, via_layers = read_lef(arguments.lef)
    source = Def(arguments.design)
    for name, definition in source.via_definitions().items():
        layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", definition)
        if layers:
            via_layers[name] = [layers.group(1), layers.group(2)]
        else:
            via_layers[name] = sorted(set(re.findall(r"RECT (\S+)", definition)))
    widths = WidthTable(widths_by_layer, source.nondefault_widths())
    nets = source.statements("NETS")
    listed = read_net_list(arguments.nets)
    missing = [name for name in listed if name not in nets]
    if missing:
        fail(f"listed nets missing from {arguments.design}: {' '.join(missing[:5])}")
    report(f"read {len(nets)} nets from {arguments.design}, {len(listed)} listed to route")

    # Convert the held nets
    listed_set = set(listed)
    held = []
    routed_bodies = []
    shape_total = 0
    for name, statement in nets.items():
        name, connections, attributes, paths = split_statement(statement)
        if name in listed_set:
            kept = [f"+ {' '.join(attribute)}" for attribute in attributes]
            routed_bodies.append(f"    - {name} {' '.join(connections + kept)} ;\n")
            continue
        text, shape_count = special_statement(name, connections, attributes, paths, widths, via_layers)
        held.append(text)
        shape_total += shape_count
    report(f"held {len(held)} nets as special wiring ({shape_total} shapes)")

    # Write the scratch DEF
    specials = source.sections.get("SPECIALNETS")
    text = source.text
    net_match = source.sections["NETS"]
    text = replace_section(text, net_match, len(routed_bodies), "".join(routed_bodies))
    if specials:
        special_count = int(specials.group(1)) + len(held)
        text = replace_section(text, specials, special_count, specials.group(2) + "".join(held))
    else:
        section = f"SPECIALNETS {len(held)} ;\n{''.join(held)}END SPECIALNETS\n"
        text = text[:net_match.start()] + section + text[net_match.start():]
    with open(arguments.output, "w") as output:
        output.write(text)
    report(f"wrote {arguments.output}")


# Splice the listed nets' new wiring into a copy of the original DEF
def splice(arguments):
    original = Def(arguments.design)
    routed = Def(arguments.routed)
    listed = read_net_list(arguments.nets)
    original_nets = original.statements("NETS")
    routed_nets = routed.statements("NETS")
    report(f"read {len(original_nets)} nets from {arguments.design} and {len(routed_nets)} from {arguments.routed}")
    unexpected = sorted(set(routed_nets) - set(listed))
    if unexpected:
        fail(f"{arguments.routed} routed nets that are not listed: {' '.join(unexpected[:5])}")

    # Check the held nets' pins against the original
    held = routed.statements("SPECIALNETS")
    checked = 0
    for name, statement in original_nets.items():
        if name in routed_nets:
            continue
        if name not in held:
            fail(f"{name} is neither routed nor held in {arguments.routed}")
        if sorted(pin_pairs(statement)) != sorted(pin_pairs(held[name])):
            fail(f"{name} changed its pins but is not listed")
        checked += 1
    report(f"{checked} held nets kept their pins")

    # Replace the listed nets
    replaced = 0
    added = []
    result = []
    for name, statement in original_nets.items():
        if name in listed:
            if name not in routed_nets:
                fail(f"{name} is listed but missing from {arguments.routed}")
            statement = routed_nets[name]
            replaced += 1
        result.append(statement)
    for name in listed:
        if name not in original_nets:
            if name not in routed_nets:
                fail(f"new net {name} is missing from {arguments.routed}")
            added.append(routed_nets[name])
    unrouted = [name for name in listed if "+ ROUTED" not in routed_nets[name] and len(pin_pairs(routed_nets[name])) > 1]
    if unrouted:
        fail(f"listed nets left without wiring: {' '.join(unrouted[:5])}")
    report(f"replaced {replaced} nets and added {len(added)}")

    # Add the vias that the router made
    known_vias = set(original.via_definitions())
    lef_vias = set(read_lef(arguments.lef)[1])
    routed_vias = routed.via_definitions()
    new_vias = []
    for name in listed:
        for via in via_names(routed_nets[name]):
            if via not in known_vias and via not in lef_vias:
                if via not in routed_vias:
                    fail(f"via {via} has no definition")
                new_vias.append(routed_vias[via])
                known_vias.add(via)
    # Add the routing rules that the router gave the nets
    known_rules = set(statement_names(original.body("NONDEFAULTRULES")))
    routed_rules = dict(zip(statement_names(routed.body("NONDEFAULTRULES")),
                            re.split(r"(?m)^(?=\s*- )", routed.body("NONDEFAULTRULES"))[1:]))
    new_rules = []
    for name in listed:
        for rule in re.findall(r"\+ NONDEFAULTRULE (\S+)", routed_nets[name]):
            if rule not in known_rules:
                if rule not in routed_rules:
                    fail(f"rule {rule} has no definition")
                new_rules.append(routed_rules[rule])
                known_rules.add(rule)

    # Write the sections from the end of the file backwards
    text = original.text
    net_match = original.sections["NETS"]
    text = replace_section(text, net_match, len(result) + len(added), "".join(result + added))
    if new_rules:
        rule_match = original.sections.get("NONDEFAULTRULES")
        if rule_match is None:
            fail(f"{arguments.design} has no NONDEFAULTRULES section to add {len(new_rules)} rules to")
        text = replace_section(text, rule_match, int(rule_match.group(1)) + len(new_rules),
                               rule_match.group(2) + "".join(new_rules))
    if new_vias:
        via_match = original.sections["VIAS"]
        text = replace_section(text, via_match, int(via_match.group(1)) + len(new_vias), via_match.group(2) + "".join(new_vias))
    report(f"added {len(new_vias)} via definitions and {len(new_rules)} routing rules")
    with open(arguments.output, "w") as output:
        output.write(text)
    report(f"wrote {arguments.output}")


def statement_names(body):
    return [part.split(None, 2)[1] for part in re.split(r"(?m)^(?=\s*- )", body)[1:]]


def pin_pairs(statement):
    header = statement.split("+", 1)[0]
    return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header)


# List the vias of a net's wiring
def via_names(statement):
    names = []
    for path in split_statement(statement)[3]:
        index = 1
        while index < len(path):
            word = path[index]
            if word == "(":
                index = path.index(")", index) + 1
            elif word == "RECT":
                index = path.index(")", index) + 1
            elif word == "TAPER":
                index += 1
            else:
                names.append(word)
                index += 1
    return names


# Sum a net's wire length by layer
def wire_lengths(statement):
    lengths = {}
    for path in split_statement(statement)[3]:
        layer = path[0]
        points = []
        index = 1
        while index < len(path):
            word = path[index]
            if word == "(":
                close = path.index(")", index)
                values = path[index + 1:close]
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
                if points:
                    lengths[layer] = lengths.get(layer, 0) + abs(x - points[-1][0]) + abs(y - points[-1][1])
                points.append((x, y))
                index = close + 1
            elif word == "RECT":
                index = path.index(")", index) + 1
            else:
                index += 1
    return lengths


# Compare two DEFs section by section and net by net
def diff(arguments):
    before = Def(arguments.before)
    after = Def(arguments.after)
    allowed = set(read_net_list(arguments.nets)) if arguments.nets else None
    problems = []

    # Compare the text outside the net sections
    outside_before = before.text[:before.sections["NETS"].start()] + before.text[before.sections["NETS"].end():]
    outside_after = after.text[:after.sections["NETS"].start()] + after.text[after.sections["NETS"].end():]
    for name in SECTION_NAMES[:-1]:
        if before.body(name) != after.body(name):
            if name in ("VIAS", "NONDEFAULTRULES") and after.body(name).startswith(before.body(name)):
                report(f"{name} section gained definitions")
                continue
            problems.append(f"section {name} differs")
    for name in SECTION_NAMES[:-1]:
        if name in before.sections:
            outside_before = outside_before.replace(before.sections[name].group(0), "")
        if name in after.sections:
            outside_after = outside_after.replace(after.sections[name].group(0), "")
    if outside_before != outside_after:
        problems.append("text outside the sections differs")

    # Compare the nets
    nets_before = before.statements("NETS")
    nets_after = after.statements("NETS")
    changed = [name for name in nets_before if name in nets_after and nets_before[name] != nets_after[name]]
    removed = [name for name in nets_before if name not in nets_after]
    added = [name for name in nets_after if name not in nets_before]
    identical = len(nets_before) - len(changed) - len(removed)
    report(f"{identical} nets byte-identical, {len(changed)} changed, {len(added)} added, {len(removed)} removed")
    if allowed is not None:
        for name in changed + added + removed:
            if name not in allowed:
                problems.append(f"net {name} changed but is not listed")
        for name in sorted(allowed - set(changed) - set(added)):
            report(f"listed net {name} is unchanged")

    # Tabulate the changed wiring
    rows = []
    layers_changed = set()
    layer_before = {}
    layer_after = {}
    for name in changed + added:
        old = wire_lengths(nets_before[name]) if name in nets_before else {}
        new = wire_lengths(nets_after[name])
        layers_changed.update(old)
        layers_changed.update(new)
        for layer, length in old.items():
            layer_before[layer] = layer_before.get(layer, 0) + length
        for layer, length in new.items():
            layer_after[layer] = layer_after.get(layer, 0) + length
        rows.append((name, sum(old.values()) / 1000, sum(new.values()) / 1000,
                     " ".join(sorted(old)), " ".join(sorted(new))))
    if rows:
        print(f"{'net':60} {'before um':>10} {'after um':>10}  layers before / after")
        for name, old, new, old_layers, new_layers in rows:
            print(f"{name:60} {old:10.1f} {new:10.1f}  {old_layers} / {new_layers}")
        print(f"layers with changed wiring: {' '.join(sorted(layers_changed))}")
        print(f"{'layer':8} {'before um':>10} {'after um':>10}")
        for layer in sorted(layers_changed):
            print(f"{layer:8} {layer_before.get(layer, 0) / 1000:10.1f} {layer_after.get(layer, 0) / 1000:10.1f}")
        print(f"{'all':8} {sum(layer_before.values()) / 1000:10.1f} {sum(layer_after.values()) / 1000:10.1f}")
    for problem in problems[:20]:
        print(f"meco_def: {problem}")
    if problems:
        fail(f"{len(problems)} differences outside the listed nets")
    report("only the listed nets differ")


# Compare the checks of the spliced and the original layout
# A marker that only the spliced layout has and that names a changed net
# becomes a keepout on its layer, widened by twice the layer's wire width,
# for the next routing round.
MARKER = re.compile(r"violation type: (.*?)\n\s*srcs: (.*?)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)")


def read_markers(path):
    with open(path) as report_file:
        text = report_file.read()
    markers = set()
    for match in MARKER.finditer(text):
        kind, sources = match.group(1), " ".join(sorted(match.group(2).split()))
        box = tuple(float(value) for value in match.group(3, 4, 5, 6))
        markers.add((kind, match.group(7), box, sources))
    return markers


def markers(arguments):
    widths = read_lef(arguments.lef)[0]
    listed = set(read_net_list(arguments.nets))
    after = read_markers(arguments.after)
    before = read_markers(arguments.before)
    new = sorted(after - before)
    report(f"{len(after)} markers around the changed nets, {len(before)} in the same places before, {len(new)} new")
    keepouts = []
    for kind, layer, (x1, y1, x2, y2), sources in new:
        names = [source[4:] for source in sources.split() if source.startswith("net:")]
        touches = any(name in listed for name in names)
        print(f"meco_def: new marker {kind} on {layer} at ({x1:.3f}, {y1:.3f}) between {sources}"
              f"{'' if touches else ', no changed net'}")
        if touches and layer in widths:
            margin = 2 * widths[layer] / 1000
            keepouts.append(f"{layer} {x1 - margin:.4f} {y1 - margin:.4f} {x2 + margin:.4f} {y2 + margin:.4f}\n")
    with open(arguments.keepouts, "a") as keepout_file:
        keepout_file.write("".join(keepouts))
    if new:
        fail(f"{len(new)} new markers, {len(keepouts)} keepouts added to {arguments.keepouts}")
    report("no new marker around the changed nets")


def main():
    parser = argparse.ArgumentParser(description="Held nets and wiring splice for the metal-only change")
    commands = parser.add_subparsers(dest="command", required=True)
    hold_parser = commands.add_parser("hold", help="make every net but the listed ones special")
    hold_parser.add_argument("--design", required=True, help="routed DEF")
    hold_parser.add_argument("--nets", required=True, help="file of the nets to route, one a line")
    hold_parser.add_argument("--lef", nargs="+", required=True, help="technology LEF (widths and vias)")
    hold_parser.add_argument("--output", required=True, help="scratch DEF")
    splice_parser = commands.add_parser("splice", help="splice the listed nets into a copy of the DEF")
    splice_parser.add_argument("--design", required=True, help="original routed DEF")
    splice_parser.add_argument("--routed", required=True, help="DEF written by the scratch session")
    splice_parser.add_argument("--nets", required=True, help="file of the routed nets")
    splice_parser.add_argument("--lef", nargs="+", required=True, help="technology LEF (vias)")
    splice_parser.add_argument("--output", required=True, help="spliced DEF")
    diff_parser = commands.add_parser("diff", help="list the nets whose wiring differs")
    diff_parser.add_argument("before")
    diff_parser.add_argument("after")
    diff_parser.add_argument("--nets", help="fail where a net outside this list differs")
    markers_parser = commands.add_parser("markers", help="compare the checks around the changed nets")
    markers_parser.add_argument("--after", required=True, help="markers of the spliced layout")
    markers_parser.add_argument("--before", required=True, help="markers of the original layout in the same boxes")
    markers_parser.add_argument("--nets", required=True, help="file of the routed nets")
    markers_parser.add_argument("--lef", nargs="+", required=True, help="technology LEF (widths)")
    markers_parser.add_argument("--keepouts", required=True, help="keepout file that new markers are added to")
    arguments = parser.parse_args()
    {"hold": hold, "splice": splice, "diff": diff, "markers": markers}[arguments.command](arguments)


if __name__ == "__main__":
    main()
