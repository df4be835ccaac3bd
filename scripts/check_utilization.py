#!/usr/bin/env python3
"""Core utilization and aspect ratio of a floorplan"""

import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("layout", help="DEF")
parser.add_argument("--lefs", nargs="+", required=True)
parser.add_argument("--target", type=float, default=46.0, help="utilization in percent")
parser.add_argument("--tolerance", type=float, default=1.0, help="points either side")
parser.add_argument("--aspect", type=float, default=2.0, help="core width over height")
parser.add_argument("--aspect-tolerance", type=float, default=1.0, help="percent either side")
parser.add_argument("--spares-from", help="placed DEF whose spare cells are added to a floorplan that has none yet")
arguments = parser.parse_args()

# Read master and site sizes
sizes = {}
sites = {}
for lef in arguments.lefs:
    current = None
    for line in pathlib.Path(lef).open():
        match = re.match(r"^(MACRO|SITE)\s+(\S+)\s*$", line)
        if match:
            current = match.groups()
            continue
        match = re.match(r"^\s+SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", line)
        if match and current is not None:
            width, height = float(match.group(1)), float(match.group(2))
            if current[0] == "MACRO":
                sizes[current[1]] = width * height
            else:
                sites[current[1]] = (width, height)
            current = None
if not sizes or not sites:
    sys.exit("check utilization: FAIL, no macro or site sizes in the LEF files")

path = pathlib.Path(arguments.layout)
if not path.is_file():
    sys.exit(f"check utilization: FAIL, no file {path}")
print(f"check utilization: reading {path}")


# Read units, rows and components
def read_layout(path):
    units = None
    rows = []
    components = []
    declared = None
    in_components = False
    for line in path.open():
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("ROW "):
            match = re.match(r"ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", line)
            if match is None:
                sys.exit(f"check utilization: FAIL, cannot parse row: {line.strip()}")
            rows.append(match.groups())
        elif line.startswith("COMPONENTS"):
            in_components = True
            declared = int(line.split()[1])
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components and line.lstrip().startswith("- "):
            components.append(tuple(line.split()[1:3]))
    if units is None or not rows:
        sys.exit(f"check utilization: FAIL, no units or rows in {path}")
    if declared != len(components):
        sys.exit(f"check utilization: FAIL, {len(components)} components read in {path}, {declared} declared")
    return units, rows, components


units, rows, components = read_layout(path)

# Take the core as the rows' bounding box, as the placer does
left = bottom = float("inf")
right = top = float("-inf")
for site, x, y, count_x, count_y, step_x, step_y in rows:
    if site not in sites:
        sys.exit(f"check utilization: FAIL, no size for site {site}")
    site_width, site_height = sites[site]
    x = float(x) / units
    y = float(y) / units
    width = max(int(count_x) - 1, 0) * float(step_x) / units + site_width
    height = max(int(count_y) - 1, 0) * float(step_y) / units + site_height
    left, bottom = min(left, x), min(bottom, y)
    right, top = max(right, x + width), max(top, y + height)
core_width = right - left
core_height = top - bottom
core_area = core_width * core_height

# Take the spare cells from the placed layout
# Spares are placed after global placement, so a floorplan has none of its own.
spare_source = path
if arguments.spares_from:
    spare_source = pathlib.Path(arguments.spares_from)
    if not spare_source.is_file():
        sys.exit(f"check utilization: FAIL, no file {spare_source}")
    if any(name.startswith("spare_") for name, master in components):
        sys.exit(f"check utilization: FAIL, {path} has spare cells of its own")
    components += [(name, master) for name, master in read_layout(spare_source)[2] if name.startswith("spare_")]

# Sum cells, spares, taps and macros
areas = {"cells": 0.0, "spares": 0.0, "taps": 0.0, "macros": 0.0, "fill": 0.0}
spare_count = 0
for name, master in components:
    if master not in sizes:
        sys.exit(f"check utilization: FAIL, no LEF size for {master}")
    if name.startswith("spare_"):
        areas["spares"] += sizes[master]
        spare_count += 1
    elif master.startswith("TAPCELL"):
        areas["taps"] += sizes[master]
    elif master.startswith(("FILLER", "DECAP")):
        areas["fill"] += sizes[master]
    elif master.startswith("fake"):
        areas["macros"] += sizes[master]
    else:
        areas["cells"] += sizes[master]
used = areas["cells"] + areas["spares"] + areas["taps"] + areas["macros"]
utilization = 100.0 * used / core_area
aspect = core_width / core_height
print(f"check utilization: core {core_width:.3f} x {core_height:.3f} um, {core_area:.1f} um2, {len(rows)} rows")
print(f"check utilization: cells {areas['cells']:.1f} um2, taps {areas['taps']:.1f} um2, "
      f"macros {areas['macros']:.1f} um2, fill and decap {areas['fill']:.1f} um2 left out")
print(f"check utilization: {spare_count} spare cells of {spare_source}, {areas['spares']:.1f} um2, "
      f"utilization {100.0 * (used - areas['spares']) / core_area:.2f} % without them")

# Hold both to their targets
failed = False
low, high = arguments.target - arguments.tolerance, arguments.target + arguments.tolerance
if low <= utilization <= high:
    print(f"check utilization: pass, utilization {utilization:.2f} % with spares within {low:g} to {high:g} %")
else:
    print(f"check utilization: FAIL, utilization {utilization:.2f} % with spares outside {low:g} to {high:g} %")
    failed = True
error = 100.0 * abs(aspect / arguments.aspect - 1.0)
if error <= arguments.aspect_tolerance:
    print(f"check utilization: pass, aspect {aspect:.4f}:1 within {arguments.aspect_tolerance:g} % of {arguments.aspect:g}:1")
else:
    print(f"check utilization: FAIL, aspect {aspect:.4f}:1 is {error:.2f} % off {arguments.aspect:g}:1")
    failed = True
sys.exit(1 if failed else 0)
