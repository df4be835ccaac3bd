#!/usr/bin/env python3
"""Vt share of a layout or netlist"""

import argparse
import collections
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("layout", help="DEF or Verilog netlist")
parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent")
parser.add_argument("--macros", nargs="*", default=["fakeram7_256x256", "fakeregfile_64x64", "fakeram7_64x28"])
arguments = parser.parse_args()

path = pathlib.Path(arguments.layout)
if not path.is_file():
    sys.exit(f"check vt: FAIL, no file {path}")
print(f"check vt: reading {path}")

# Read each instance's master
masters = []
if path.suffix == ".def":
    in_components = False
    declared = None
    for line in path.open():
        if line.startswith("COMPONENTS"):
            in_components = True
            declared = int(line.split()[1])
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components and line.lstrip().startswith("- "):
            fields = line.split()
            if len(fields) < 3:
                sys.exit(f"check vt: FAIL, cannot parse component line: {line.strip()}")
            masters.append(fields[2])
    if declared is None or declared != len(masters):
        sys.exit(f"check vt: FAIL, {len(masters)} components read, {declared} declared")
elif path.suffix == ".v":
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
    for line in path.open():
        match = instance.match(line)
        if match and match.group(1) not in keywords:
            masters.append(match.group(1))
else:
    sys.exit(f"check vt: FAIL, {path} is neither DEF nor Verilog")
if not masters:
    sys.exit(f"check vt: FAIL, no instances in {path}")

# Count logic cells by flavour, leaving out fill, taps, decaps and macros
flavours = collections.Counter()
excluded = collections.Counter()
for master in masters:
    match = re.match(r"^(\w+)_ASAP7_75t_(R|L|SL)$", master)
    if master in arguments.macros:
        excluded["macro"] += 1
    elif match is None:
        sys.exit(f"check vt: FAIL, unknown master {master}")
    elif match.group(1).startswith(("FILLER", "TAPCELL", "DECAP")):
        excluded[match.group(1).rstrip("x0123456789p")] += 1
    else:
        flavours[match.group(2)] += 1

cells = sum(flavours.values())
if cells == 0:
    sys.exit("check vt: FAIL, no logic cells counted")
excluded_text = ", ".join(f"{count} {name}" for name, count in sorted(excluded.items())) or "none"
print(f"check vt: {cells} cells counted, left out: {excluded_text}")
for flavour, name in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT")):
    print(f"check vt: {name:5s} {flavours[flavour]:7d}  {100.0 * flavours[flavour] / cells:6.2f} %")

share = 100.0 * flavours["SL"] / cells
if share > arguments.limit:
    print(f"check vt: FAIL, SLVT {share:.2f} % of cells, above {arguments.limit:g} %")
    sys.exit(1)
print(f"check vt: pass, SLVT {share:.2f} % of cells, at most {arguments.limit:g} %")
