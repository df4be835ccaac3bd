#!/usr/bin/env python3
# Change order budget

import argparse
import re
import sys

COMPONENT = re.compile(
    r"^-\s+(\S+)\s+(\S+)\s.*?\+\s+(PLACED|FIXED|FIRM|COVER|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def fail(message):
    print(f"check eco: FAIL, {message}")
    sys.exit(1)


# Read the size and class of every master
def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"area": 0.0, "block": False}
                elif name and words[0] == "CLASS":
                    masters[name]["block"] = words[1] == "BLOCK"
                elif name and words[0] == "SIZE":
                    masters[name]["area"] = float(words[1]) * float(words[3])
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    if not masters:
        fail("no master found in the LEF files")
    return masters


# Read every placed component of a DEF
def read_def(path):
    components = {}
    with open(path) as def_file:
        text = def_file.read()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"{path} has no COMPONENTS section")
    expected = int(section.group(1))
    for statement in section.group(2).split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        match = COMPONENT.match(statement)
        if not match:
            fail(f"{path}: cannot read the component '{statement[:120]}'")
        name, master, status, x, y, orient = match.groups()
        components[name] = (master, status, int(x), int(y), orient)
    if len(components) != expected:
        fail(f"{path} lists {expected} components, {len(components)} were read")
    print(f"check eco: read {len(components)} components of {path}")
    return components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--hold-limit", type=float, default=10.0)
    args = parser.parse_args()

    masters = read_lefs(args.lefs)
    base = read_def(args.base)
    eco = read_def(args.eco)

    # Compare the macros
    macros = [name for name, (master, *_) in base.items() if masters.get(master, {}).get("block")]
    if not macros:
        fail("the base holds no macro")
    changed_macros = [name for name in macros if eco.get(name) != base[name]]
    for name in changed_macros:
        print(f"check eco: macro {name} was {base[name]}, is {eco.get(name)}")
    print(f"check eco: {len(macros) - len(changed_macros)} of {len(macros)} macros in place")

    # Select the standard cells, without fill, taps and macros
    def is_cell(master):
        if master not in masters:
            fail(f"no LEF gives the master {master}")
        return not masters[master]["block"] and not PHYSICAL.match(master)

    eco_cells = {name: entry for name, entry in eco.items() if is_cell(entry[0])}

    # Measure the hold buffers
    cell_area = sum(masters[master]["area"] for master, *_ in eco_cells.values())
    hold_area = sum(masters[master]["area"] for name, (master, *_) in eco_cells.items()
                    if name.startswith("hold") and master.startswith("BUF"))
    hold_pct = 100.0 * hold_area / cell_area
    print(f"check eco: hold buffers {hold_area:.1f} um2 of {cell_area:.1f} um2 cell area, {hold_pct:.2f} %")

    # Judge
    failures = []
    if changed_macros:
        failures.append(f"{len(changed_macros)} macros moved, turned or removed")
    if hold_pct >= args.hold_limit:
        failures.append(f"hold buffers {hold_pct:.2f} % of cell area, not under {args.hold_limit} %")
    if failures:
        fail("; ".join(failures))
    print(f"check eco: pass, macros in place, hold buffers {hold_pct:.2f} % under {args.hold_limit} %")


if __name__ == "__main__":
    main()
