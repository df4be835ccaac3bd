#!/usr/bin/env python3
"""Scan link cut in a netlist copy"""

import pathlib
import re
import sys

netlist, flops, chain, output = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]

# Pick the middle flop of the chain
names = [fields[2] for fields in (line.split() for line in pathlib.Path(flops).open()) if int(fields[0]) == chain]
if not names:
    sys.exit(f"cut scan link: chain {chain} not in {flops}")
flop = names[len(names) // 2]

# Tie its scan input low
text = pathlib.Path(netlist).read_text()
escaped = re.escape("\\" + flop + " ") if re.search(r"[^\w]", flop) else re.escape(flop) + r"\s"
pattern = re.compile(r"(\s" + escaped + r"\s*\([^;]*?\.SI\()[^)]*(\))", re.S)
text, count = pattern.subn(lambda match: match.group(1) + "1'b0" + match.group(2), text)
if count != 1:
    sys.exit(f"cut scan link: {count} matches for {flop}, expected 1")
pathlib.Path(output).write_text(text)
print(f"cut scan link: SI of {flop}, flop {len(names) // 2} of chain {chain}, tied low in {output}")
