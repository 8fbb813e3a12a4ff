#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_fault.py
# Reordered report or cut chain for the negative runs
# ----------------------------------------------------------------------------
import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"SCAN FAULT {message}")
    sys.exit(1)


def chain_lines(path, chain):
    lines = Path(path).read_text().splitlines(keepends=True)
    rows = []
    for number, line in enumerate(lines):
        fields = line.replace(",", " ").split()
        if len(fields) == 3 and fields[1].isdigit() and fields[0] == chain:
            rows.append((number, int(fields[1]), fields[2]))
    if len(rows) < 4:
        fail(f"{path}: chain {chain} has {len(rows)} flops, too few to fault")
    return lines, sorted(rows, key=lambda row: row[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=("swap", "cut"))
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    lines, rows = chain_lines(arguments.chains, arguments.chain)
    middle = len(rows) // 2

    # Two neighbours in the middle of the chain trade places in the report
    if arguments.fault == "swap":
        (first, index_first, name_first), (second, index_second, name_second) = rows[middle], rows[middle + 1]
        lines[first] = lines[first].replace(name_first, name_second)
        lines[second] = lines[second].replace(name_second, name_first)
        Path(arguments.out).write_text("".join(lines))
        print(f"swapped indices {index_first} and {index_second} of chain {arguments.chain}")
        return

    # The scan input of the middle flop is tied low in a copy of the netlist
    if arguments.netlist is None:
        fail("a cut needs --netlist")
    name = rows[middle][2].replace("\\", "")
    text = Path(arguments.netlist).read_text()
    head = re.search(r"^\s*SDFH\w+\s+" + re.escape("\\" + name) + r"\s+\(", text, re.MULTILINE)
    if head is None:
        head = re.search(r"^\s*SDFH\w+\s+" + re.escape(name) + r"\s+\(", text, re.MULTILINE)
    if head is None:
        fail(f"{name} not found in {arguments.netlist}")
    end = text.index(";", head.end())
    instance = text[head.start():end]
    cut = re.sub(r"\.SI\((?:[^()]|\([^()]*\))*\)", ".SI(1'b0)", instance, count=1)
    if cut == instance:
        fail(f"{name} has no SI connection")
    Path(arguments.out).write_text(text[:head.start()] + cut + text[end:])
    print(f"scan input of {name}, index {rows[middle][1]} of chain {arguments.chain}, tied low")


if __name__ == "__main__":
    main()
