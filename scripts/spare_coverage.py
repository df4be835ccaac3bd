#!/usr/bin/env python3
"""Spare cluster coverage"""

import argparse
import math
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("layout", help="placed DEF")
parser.add_argument("--lefs", nargs="+", required=True)
parser.add_argument("--limit", type=float, default=30.0, help="farthest a logic cell may be from a cluster, in um")
arguments = parser.parse_args()

# Read master sizes and classes
masters = {}
for lef in arguments.lefs:
    name = None
    kind = None
    for line in pathlib.Path(lef).open():
        match = re.match(r"^MACRO\s+(\S+)\s*$", line)
        if match:
            name = match.group(1)
            kind = None
            continue
        match = re.match(r"^\s+CLASS\s+([^;]*?)\s*;", line)
        if match and name is not None:
            kind = match.group(1)
            continue
        match = re.match(r"^\s+SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", line)
        if match and name is not None:
            masters[name] = (kind, float(match.group(1)), float(match.group(2)))
            name = None
if not masters:
    sys.exit("spare coverage: FAIL, no cell sizes in the LEF files")

path = pathlib.Path(arguments.layout)
if not path.is_file():
    sys.exit(f"spare coverage: FAIL, no file {path}")
print(f"spare coverage: reading {path}")

# Read the placed components
text = path.read_text()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
if units is None or section is None:
    sys.exit(f"spare coverage: FAIL, no units or components in {path}")
units = float(units.group(1))
placement = re.compile(r"^-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
logic = []
spares = {}
for statement in section.group(1).split(";"):
    match = placement.match(statement.strip())
    if match is None:
        continue
    name, master, x, y, orient = match.groups()
    if master not in masters:
        sys.exit(f"spare coverage: FAIL, no LEF size for {master}")
    kind, width, height = masters[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    centre = (int(x) / units + width / 2, int(y) / units + height / 2)
    cluster = re.match(r"spare_(\d+)_", name)
    if cluster:
        spares.setdefault(int(cluster.group(1)), []).append(centre)
    elif kind == "CORE":
        logic.append((name, centre))
if not spares or not logic:
    sys.exit(f"spare coverage: FAIL, {len(spares)} spare clusters and {len(logic)} logic cells in {path}")

# Take each cluster's centre
clusters = [(sum(x for x, y in cells) / len(cells), sum(y for x, y in cells) / len(cells)) for cells in spares.values()]
sizes = sorted({len(cells) for cells in spares.values()})
print(f"spare coverage: {len(clusters)} clusters of {', '.join(map(str, sizes))} cells, {len(logic)} logic cells")

# Measure each logic cell's distance to its nearest cluster
distances = []
for name, centre in logic:
    distances.append((min(math.dist(centre, cluster) for cluster in clusters), name))

# Print the histogram and the farthest cells
step = 5.0
last = int(arguments.limit // step)
bins = [0] * (last + 1)
for distance, name in distances:
    bins[min(int(distance // step), last)] += 1
for index, count in enumerate(bins):
    low = index * step
    label = f"{low:g} um and over" if index == last else f"{low:g} to {low + step:g} um"
    print(f"spare coverage: {label:>16} {count:7d} cells")
distances.sort(reverse=True)
for distance, name in distances[:3]:
    print(f"spare coverage: {distance:.1f} um from {name}")
worst = distances[0][0]
over = sum(1 for distance, name in distances if distance > arguments.limit)
if over:
    print(f"spare coverage: FAIL, {over} logic cells over {arguments.limit:g} um from a cluster, worst {worst:.1f} um")
    sys.exit(1)
print(f"spare coverage: pass, every logic cell within {worst:.1f} um of a cluster (limit {arguments.limit:g} um)")
