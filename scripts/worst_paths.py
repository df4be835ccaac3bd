#!/usr/bin/env python3
"""Worst path tables"""

import argparse
import pathlib
import re
import sys

PATH_LINE = re.compile(
    r"path (?P<rank>\d+) start (?P<start>\S+) end (?P<end>\S+)"
    r" slack (?P<slack>-?[0-9.]+) arrival (?P<arrival>-?[0-9.]+)"
    r" cell (?P<cell>-?[0-9.]+) wire (?P<wire>-?[0-9.]+) macro (?P<macro>-?[0-9.]+)"
    r" port (?P<port>-?[0-9.]+) launch (?P<launch>-?[0-9.]+) capture (?P<capture>-?[0-9.]+)"
    r" skew (?P<skew>-?[0-9.]+) uncertainty (?P<uncertainty>-?[0-9.]+)"
    r" crpr (?P<crpr>-?[0-9.]+) library (?P<library>-?[0-9.]+)$"
)
HEADER_LINE = re.compile(r"(?P<key>mode|corner|check) (?P<value>\S+)$")
COLUMNS = ["start", "end", "slack ps", "cell ps", "wire ps", "macro ps", "port ps", "clock skew ps", "crpr ps", "dominant term"]


def dominant_term(path, check):
    # The clock counts by its skew net of reconvergence pessimism, and only
    # where it costs slack: a late capture clock helps setup and hurts hold.
    if check == "setup":
        clock_cost = -(path["skew"] + path["crpr"])
    else:
        clock_cost = path["skew"] - path["crpr"]
    terms = {
        "cell": path["cell"],
        "wire": path["wire"],
        "macro": path["macro"],
        "port": path["port"],
        "clock": clock_cost,
    }
    return max(terms, key=terms.get)


def read_session(file_name):
    header = {}
    paths = []
    for number, line in enumerate(file_name.read_text().splitlines(), start=1):
        header_match = HEADER_LINE.match(line)
        path_match = PATH_LINE.match(line)
        if header_match:
            header[header_match["key"]] = header_match["value"]
        elif path_match:
            path = {key: path_match[key] for key in ("start", "end")}
            for key, value in path_match.groupdict().items():
                if key not in ("start", "end"):
                    path[key] = float(value)
            paths.append(path)
        else:
            sys.exit(f"worst_paths: {file_name}:{number}: line not understood: {line}")
    for key in ("mode", "corner", "check"):
        if key not in header:
            sys.exit(f"worst_paths: {file_name}: no {key} line")
    if len(paths) != 5:
        sys.exit(f"worst_paths: {file_name}: {len(paths)} paths, expected 5")
    return header, paths


def table(header, paths):
    rows = []
    for path in paths:
        rows.append([
            f"``{path['start']}``",
            f"``{path['end']}``",
            f"{path['slack']:.1f}",
            f"{path['cell']:.1f}",
            f"{path['wire']:.1f}",
            f"{path['macro']:.1f}",
            f"{path['port']:.1f}",
            f"{path['skew']:.1f}",
            f"{path['crpr']:.1f}",
            dominant_term(path, header["check"]),
        ])
    widths = [max(len(column), *(len(row[index]) for row in rows)) for index, column in enumerate(COLUMNS)]
    rule = " ".join("=" * width for width in widths)
    lines = [
        f"{header['check'].capitalize()}, mode {header['mode']}, corner {header['corner']}",
        "",
        rule,
        " ".join(column.ljust(width) for column, width in zip(COLUMNS, widths)).rstrip(),
        rule,
    ]
    for row in rows:
        lines.append(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Gather worst path sessions into tables")
    parser.add_argument("folder", type=pathlib.Path, help="folder of worst_paths_<mode>_<corner>.txt files")
    parser.add_argument("--output", type=pathlib.Path, help="table file, printed when absent")
    arguments = parser.parse_args()

    # Read every session
    session_files = sorted(arguments.folder.glob("worst_paths_*_*.txt"))
    if not session_files:
        sys.exit(f"worst_paths: no session files in {arguments.folder}")
    tables = []
    for file_name in session_files:
        print(f"worst_paths: reading {file_name.name}", file=sys.stderr)
        header, paths = read_session(file_name)
        tables.append(table(header, paths))

    # Write the tables
    text = "\n\n".join(tables) + "\n"
    if arguments.output:
        arguments.output.write_text(text)
        print(f"worst_paths: wrote {len(tables)} tables to {arguments.output}", file=sys.stderr)
    else:
        print(text, end="")


if __name__ == "__main__":
    main()
