#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pin_order.py    Lane pin table in every placed orientation
# ----------------------------------------------------------------------------

import argparse
import re
import sys
import textwrap
from pathlib import Path

import odb

SUPPLY = ("POWER", "GROUND")
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}
BIT = re.compile(r"^(.*)\[(\d+)\]$")
# The four lanes as the strip floorplan places them, stated when no strip
# database is given
ORIENTATIONS = {"u_lane0": "R0", "u_lane1": "R0", "u_lane2": "MY", "u_lane3": "MY"}
TOLERANCE = 0.001


class PinError(Exception):
    pass


def load(path, what):
    if not Path(path).is_file():
        raise PinError(f"missing {what}: {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise PinError(f"no block in {what} {path}")
    return chip.getBlock()


# ----------------------------------------------------------------------------
# Shapes in the lane's frame
# ----------------------------------------------------------------------------

class Shape:
    def __init__(self, layer, box, scale):
        self.layer = layer
        self.x_min, self.y_min = box.xMin() / scale, box.yMin() / scale
        self.x_max, self.y_max = box.xMax() / scale, box.yMax() / scale


def orient(shape, orientation, width, height):
    """The shape as it stands in a footprint placed with this orientation."""
    x_min, x_max, y_min, y_max = shape.x_min, shape.x_max, shape.y_min, shape.y_max
    if orientation in ("MY", "R180"):
        x_min, x_max = width - x_max, width - x_min
    if orientation in ("MX", "R180"):
        y_min, y_max = height - y_max, height - y_min
    if orientation not in ("R0", "MY", "MX", "R180"):
        raise PinError(f"orientation {orientation} is not handled")
    return x_min, x_max, y_min, y_max


def locate(box, width, height):
    """Edge, offset of the center along it, and width along it."""
    x_min, x_max, y_min, y_max = box
    if abs(y_min) < TOLERANCE:
        return "south", (x_min + x_max) / 2, x_max - x_min
    if abs(y_max - height) < TOLERANCE:
        return "north", (x_min + x_max) / 2, x_max - x_min
    if abs(x_min) < TOLERANCE:
        return "west", (y_min + y_max) / 2, y_max - y_min
    if abs(x_max - width) < TOLERANCE:
        return "east", (y_min + y_max) / 2, y_max - y_min
    if y_max - y_min >= x_max - x_min:
        return "face, vertical", (x_min + x_max) / 2, x_max - x_min
    return "face, horizontal", (y_min + y_max) / 2, y_max - y_min


# ----------------------------------------------------------------------------
# Rows of the table
# ----------------------------------------------------------------------------

def pin_shapes(block, scale):
    shapes = {}
    for bterm in block.getBTerms():
        found = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                found.append(Shape(box.getTechLayer().getName(), box, scale))
        if not found:
            raise PinError(f"pin {bterm.getName()} has no shape")
        shapes[bterm.getName()] = (bterm, found)
    return shapes


def spacing(offsets):
    if len(offsets) < 2:
        return ""
    steps = [abs(b - a) for a, b in zip(offsets, offsets[1:])]
    if max(steps) - min(steps) < TOLERANCE:
        return f"{steps[0]:,.2f}"
    return f"{min(steps):,.2f} to {max(steps):,.2f}"


def span(offsets):
    if len(offsets) == 1:
        return f"{offsets[0]:,.2f}"
    return f"{offsets[0]:,.2f} to {offsets[-1]:,.2f}"


def describe(members, orientations, width, height):
    """One row for a group of bits or straps with one layer, edge and width."""
    layer = members[0][1].layer
    placed = {}
    for orientation in orientations:
        located = [locate(orient(shape, orientation, width, height), width, height)
                   for _, shape in members]
        edges = {edge for edge, _, _ in located}
        widths = {round(size, 3) for _, _, size in located}
        if len(edges) != 1 or len(widths) != 1:
            return None
        placed[orientation] = (edges.pop(), [offset for _, offset, _ in located], widths.pop())
    if len({shape.layer for _, shape in members}) != 1:
        return None
    return layer, placed


def group_rows(shapes, orientations, width, height):
    signal, supply = {}, {}
    for name, (bterm, found) in shapes.items():
        if bterm.getSigType() in SUPPLY:
            supply[name] = (bterm, found)
            continue
        if len(found) != 1:
            raise PinError(f"signal pin {name} has {len(found)} shapes")
        match = BIT.match(name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        signal.setdefault(base, []).append((index, found[0], bterm))

    rows = []
    reference = orientations[0]
    for base, bits in signal.items():
        bits.sort(key=lambda bit: -1 if bit[0] is None else bit[0])
        members = [(bit[0], bit[1]) for bit in bits]
        direction = DIRECTIONS.get(bits[0][2].getIoType(), bits[0][2].getIoType().lower())
        described = describe(members, orientations, width, height)
        if described is None:
            # Bits that do not share one edge, layer and width get a row each
            for index, shape, bterm in bits:
                name = base if index is None else f"{base}[{index}]"
                rows.append(row(name, 1, direction,
                                *describe([(index, shape)], orientations, width, height)))
            continue
        indices = [bit[0] for bit in bits]
        if indices == [None]:
            name = base
        elif indices == list(range(indices[0], indices[-1] + 1)):
            name = f"{base}[{indices[-1]}:{indices[0]}]"
        else:
            name = f"{base}[{','.join(map(str, reversed(indices)))}]"
        rows.append(row(name, len(bits), direction, *described))
    rows.sort(key=lambda item: (item["placed"][reference][0], min(item["placed"][reference][1])))

    supply_rows = []
    for name, (bterm, found) in sorted(supply.items()):
        members = sorted(((None, shape) for shape in found),
                         key=lambda member: (member[1].x_min, member[1].y_min))
        described = describe(members, orientations, width, height)
        if described is None:
            raise PinError(f"supply pin {name} has straps of several layers, edges or widths")
        layer, placed = described
        for orientation, (edge, offsets, size) in placed.items():
            placed[orientation] = (edge, sorted(offsets), size)
        item = row(name, len(found), "inout", layer, placed)
        item["straps"] = True
        supply_rows.append(item)
    return rows, supply_rows


def row(name, count, direction, layer, placed):
    return {"name": name, "count": count, "direction": direction, "layer": layer,
            "placed": placed, "straps": False}


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def table(rows, orientations, first_column):
    reference = orientations[0]
    header = [first_column, "bits" if not rows or not rows[0]["straps"] else "straps",
              "dir", "layer", "width (um)", "pitch (um)"]
    for orientation in orientations:
        header += [f"edge, {orientation}", f"offset, {orientation} (um)"]
    widths = [20, 6, 6, 10, 8, 8] + [9, 19] * len(orientations)
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    lines.append("   * - " + header[0])
    lines += [f"     - {cell}" for cell in header[1:]]
    for item in rows:
        edge, offsets, size = item["placed"][reference]
        cells = [f"``{item['name']}``", str(item["count"]), item["direction"], item["layer"],
                 f"{size:,.2f}", spacing(offsets)]
        for orientation in orientations:
            edge, offsets, _ = item["placed"][orientation]
            cells += [edge, span(offsets)]
        lines.append("   * - " + cells[0])
        lines += [f"     - {cell}" if cell else "     -" for cell in cells[1:]]
    return lines


def placement(instances):
    by_orientation = {}
    for name, orientation in sorted(instances.items()):
        by_orientation.setdefault(orientation, []).append(f"``{name}``")
    parts = []
    for orientation, names in sorted(by_orientation.items(), key=lambda item: item[1][0]):
        listed = names[0] if len(names) == 1 else ", ".join(names[:-1]) + " and " + names[-1]
        parts.append(f"{listed} in {orientation}")
    return ", ".join(parts[:-1]) + " and " + parts[-1] if len(parts) > 1 else parts[0]


def write_table(path, lane, run, database_name, read_from, rows, supply_rows, orientations, instances,
                width, height):
    signal_bits = sum(item["count"] for item in rows)
    straps = sum(item["count"] for item in supply_rows)
    introduction = (
        f"The pins of ``{lane}`` in run {run} are listed in the tables below, on a die of "
        f"{width:,.2f} x {height:,.2f} um. The strip places {placement(instances)} ({read_from}). "
        "Offsets are those of the shape's center in the placed footprint, along the south and "
        "north edges from its west corner and along the west and east edges from its south "
        "corner. A bus is given from its lowest bit to its highest. The "
        f"{len(rows)} rows hold all {signal_bits} signal pins.")
    supply = (f"The supply pins are {straps} straps on the lane's face, listed in the table "
              "below from the westmost to the eastmost.")
    lines = [
        ".. lane_pins.rst    generated by scripts/pin_order.py, do not edit",
        f".. from the routed lane database ({database_name}) of run {run}",
        "",
    ]
    lines += textwrap.wrap(introduction, 76) + [""]
    lines += table(rows, orientations, "port")
    lines += [""] + textwrap.wrap(supply, 76) + [""]
    lines += table(supply_rows, orientations, "net")
    Path(path).write_text("\n".join(lines) + "\n")
    return signal_bits, straps


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Table of the lane's pins in R0 and as placed in the strip")
    parser.add_argument("--level", required=True, help="the lane's design name")
    parser.add_argument("--odb", required=True, help="routed lane database")
    parser.add_argument("--top-odb", help="strip database, for the lanes' orientations")
    parser.add_argument("--run", required=True, help="run name of the lane database")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        if not args.run.strip():
            raise PinError("no run name")
        block = load(args.odb, "lane database")
        if block.getName() != args.level:
            raise PinError(f"{args.odb} holds {block.getName()}, not {args.level}")
        scale = block.getDbUnitsPerMicron()
        die = block.getDieArea()
        if die.xMin() != 0 or die.yMin() != 0:
            raise PinError("the lane's die does not start at the origin")
        width, height = die.xMax() / scale, die.yMax() / scale

        if args.top_odb:
            top = load(args.top_odb, "strip database")
            instances = {inst.getName(): inst.getOrient() for inst in top.getInsts()
                         if inst.getMaster().getName() == args.level}
            if not instances:
                raise PinError(f"no {args.level} instance in {args.top_odb}")
            read_from = "read from the strip database"
        else:
            instances = dict(ORIENTATIONS)
            read_from = "as its floorplan states, no strip database read"
        orientations = ["R0"] + sorted(set(instances.values()) - {"R0"})

        shapes = pin_shapes(block, scale)
        rows, supply_rows = group_rows(shapes, orientations, width, height)
        signal_bits = sum(item["count"] for item in rows)
        supply_pins = len(supply_rows)
        if signal_bits + supply_pins != len(shapes):
            raise PinError(f"{len(shapes)} pins, {signal_bits + supply_pins} in the table")

        signal_bits, straps = write_table(args.out, args.level, args.run, Path(args.odb).name, read_from, rows,
                                          supply_rows, orientations, instances, width, height)
        print(f"pin_order: {signal_bits} signal pins in {len(rows)} rows, {supply_pins} supply pins "
              f"with {straps} straps, orientations {' '.join(orientations)}, written to {args.out}")
        return 0
    except PinError as error:
        print(f"pin_order: ERROR {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
