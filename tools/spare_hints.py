#!/usr/bin/env python3
"""Name the spare flops of a metal-only change in a copy of gatesyn's ladder.

The metal-only change builds its new registers from spare flops, which keep
their spare names in the hand-off netlist. The stages of the patched RTL's
synthesis name those registers by the synthesized cell, so eqcheck finds no
partner for them. This script rewrites, in a copy of the stages folder, the
'kept' row of each such register so that it names the spare instance that the
change's mapping table (spares.tsv: gate, master, spare) gives it.

The ladder is a hint: eqcheck believes nothing in it, and proves every pairing
it takes from it. The script stops with an error when a flop of the table has
no kept row, a row is claimed twice, or the spare is missing from the netlist
or is of another master, so that a stale table never passes as a hint.

Usage: spare_hints.py --table spares.tsv --ladder STAGES/ladder.txt --netlist NETLIST.v
"""

import argparse
import csv
import re
import sys

# ASAP7 flip-flops: DFFHQNx1, DFFLQNx2, SDFHx1, SDFLx2 and the like
FLOP = re.compile(r"^S?DF[FHL]")


def fail(message):
    print(f"spare hints: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def read_table(path):
    flops = {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        missing = {"gate", "master", "spare"} - set(reader.fieldnames or [])
        if missing:
            fail(f"{path} lacks the column(s) {', '.join(sorted(missing))}")
        for row in reader:
            if not FLOP.match(row["master"]):
                continue
            gate, spare = row["gate"], row["spare"]
            if gate in flops and flops[gate] != (row["master"], spare):
                fail(f"{path} maps {gate} to two spares")
            flops[gate] = (row["master"], spare)
    if not flops:
        fail(f"{path} names no spare flop")
    return flops


def netlist_masters(path, names):
    """Return the master of each named instance in a flat netlist."""
    found = {}
    pattern = re.compile(r"^\s*(\S+)\s+(\\?\S+)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(2).lstrip("\\") in names:
                name = match.group(2).lstrip("\\")
                if name in found:
                    fail(f"{path} holds the instance {name} twice")
                found[name] = match.group(1)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--table", required=True)
    parser.add_argument("--ladder", required=True)
    parser.add_argument("--netlist", required=True)
    args = parser.parse_args()

    flops = read_table(args.table)
    masters = netlist_masters(args.netlist, {spare for _, spare in flops.values()})
    for gate, (master, spare) in sorted(flops.items()):
        if spare not in masters:
            fail(f"the spare {spare} of {gate} is not in {args.netlist}")
        if masters[spare] != master:
            fail(f"the spare {spare} of {gate} is a {masters[spare]} in the netlist, {master} in the table")

    with open(args.ladder) as handle:
        lines = handle.read().split("\n")
    named = {}
    for index, line in enumerate(lines):
        fields = line.split("\t")
        if len(fields) < 6 or fields[0] not in flops:
            continue
        if fields[1] != "kept":
            fail(f"the ladder gives {fields[0]} the fate {fields[1]}, not kept")
        if fields[0] in named:
            fail(f"the ladder has two rows for {fields[0]}")
        was = fields[2]
        fields[2] = flops[fields[0]][1]
        lines[index] = "\t".join(fields)
        named[fields[0]] = was
    unnamed = sorted(set(flops) - set(named))
    if unnamed:
        fail(f"the ladder has no kept row for {', '.join(unnamed)}")
    with open(args.ladder, "w") as handle:
        handle.write("\n".join(lines))
    for gate in sorted(named):
        print(f"spare hints: {gate} ({named[gate]}) is the spare {flops[gate][1]}")
    print(f"spare hints: {len(named)} registers named by their spares in {args.ladder}")


if __name__ == "__main__":
    main()
