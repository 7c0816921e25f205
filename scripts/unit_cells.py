#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# unit_cells.py    Cells by unit of two hierarchical netlists
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

MODULE = re.compile(r"^module\s+(\\\S+|\w+)\s*\(")
INSTANCE = re.compile(r"^\s*(\\\S+|\w+)\s+(\\\S+|\w+)\s*\(")
LIBERTY_CELL = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)")
LIBERTY_AREA = re.compile(r"^\s*area\s*:\s*([0-9.eE+-]+)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
BUFFER = re.compile(r"^sg13g2_buf_")
FLOP = re.compile(r"^sg13g2_s?df")


def read_areas(path):
    areas = {}
    cell = None
    with open(path) as stream:
        for line in stream:
            match = LIBERTY_CELL.match(line)
            if match:
                cell = match.group(1)
                continue
            match = LIBERTY_AREA.match(line)
            if match and cell and cell not in areas:
                areas[cell] = float(match.group(1))
    if not areas:
        sys.exit(f"unit_cells: no cell areas in {path}")
    return areas


def read_netlist(path):
    """Instances of each module, as (master, instance name) pairs."""
    modules = {}
    current = None
    with open(path) as stream:
        for line in stream:
            match = MODULE.match(line)
            if match:
                current = match.group(1).lstrip("\\")
                modules[current] = []
                continue
            if current is None:
                continue
            if line.startswith("endmodule"):
                current = None
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                modules[current].append((match.group(1).lstrip("\\"), match.group(2).lstrip("\\")))
    if not modules:
        sys.exit(f"unit_cells: no module in {path}")
    return modules


def unit_of(module):
    """Unit kind of a module that Yosys named TYPE$PATH, or the top."""
    return module.split("$", 1)[0]


def count_units(path, top, areas, blocks):
    modules = read_netlist(path)
    if top not in modules:
        sys.exit(f"unit_cells: no module {top} in {path}")
    totals = defaultdict(lambda: [0, 0, 0.0])

    def walk(module, unit):
        for master, _ in modules[module]:
            if master in modules:
                walk(master, unit_of(master))
                continue
            if master in blocks:
                totals["partitions"][0] += 1
                continue
            if master not in areas:
                sys.exit(f"unit_cells: cell {master} of {module} has no Liberty area")
            if BUFFER.match(master):
                continue
            entry = totals[unit if master.startswith("sg13g2_") else "memory macros"]
            entry[0] += 1
            entry[1] += 1 if FLOP.match(master) else 0
            entry[2] += areas[master]

    walk(top, top)
    return totals


def main():
    parser = argparse.ArgumentParser(description="Cells by unit, buffers aside, of a product and a derivative netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--product", nargs=2, metavar=("NETLIST", "TOP"), required=True)
    parser.add_argument("--derivative", nargs=2, metavar=("NETLIST", "TOP"), required=True)
    parser.add_argument("--blocks", nargs="*", default=[], help="hardened blocks, counted without area")
    args = parser.parse_args()

    areas = {}
    for path in args.liberty:
        areas.update(read_areas(path))
    product = count_units(args.product[0], args.product[1], areas, args.blocks)
    derivative = count_units(args.derivative[0], args.derivative[1], areas, args.blocks)

    # The top module's own cells are one unit under either name
    product["top"] = product.pop(args.product[1])
    derivative["top"] = derivative.pop(args.derivative[1])

    row = "{:<26} {:>8} {:>8} {:>8} {:>8} {:>11} {:>11} {:>7}"
    print(row.format("unit", "cells", "flops", "cells", "flops", "area (um2)", "area (um2)", "ratio"))
    print(row.format("", args.product[1], "", args.derivative[1], "", args.product[1], args.derivative[1], ""))
    for unit in sorted(set(product) | set(derivative)):
        before = product.get(unit, [0, 0, 0.0])
        after = derivative.get(unit, [0, 0, 0.0])
        ratio = f"{after[2] / before[2]:.3f}" if before[2] else "-"
        print(row.format(unit, before[0], before[1], after[0], after[1],
                         f"{before[2]:.0f}", f"{after[2]:.0f}", ratio))
    before = [sum(entry[index] for entry in product.values()) for index in range(3)]
    after = [sum(entry[index] for entry in derivative.values()) for index in range(3)]
    print(row.format("total", before[0], before[1], after[0], after[1],
                     f"{before[2]:.0f}", f"{after[2]:.0f}", f"{after[2] / before[2]:.3f}"))


if __name__ == "__main__":
    main()
