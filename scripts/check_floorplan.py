#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py    Placed floorplan and settings against their targets
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

import odb

# Floorplan targets of the specification
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.02
STRIP_ASPECT = 5.0
ASPECT_TOLERANCE = 0.01
CHANNEL_MAX_UM = 40.0
SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
PARTITION = "rfi_lane"
LAYERS = {
    "rfi_lane": {"MIN_ROUTING_LAYER": "Metal2", "MAX_ROUTING_LAYER": "Metal5",
                 "supply": "TopMetal1"},
    "rfi_flagger": {"MIN_ROUTING_LAYER": "Metal2", "MAX_ROUTING_LAYER": "TopMetal1",
                    "supply": "TopMetal2"},
}
LANE_ORIENTS = ["R0", "MX", "R0", "MX"]
STRIP_ORIENTS = ["R0", "R0", "MY", "MY"]
SCAN_CHAINS = (0, 8)

ASSIGNMENT = re.compile(r"^export\s+(\w+)\s*([?+]?)=\s*(.*)$")
ACCEPTED = re.compile(r"^(#.*|include\s+\S+|ifn?eq\s*\(.*\)|ifn?def\s+\w+|else|endif)$")


class Report:
    def __init__(self):
        self.failures = 0

    def result(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name:<14} {detail}")
        if not passed:
            self.failures += 1


def read_settings(paths):
    """Variables of the flow's make files; any other kind of line is refused."""
    settings = {}
    for path in paths:
        try:
            lines = open(path).read().split("\n")
        except OSError as error:
            sys.exit(f"ERROR cannot read settings {path}: {error}")
        pending = ""
        for number, line in enumerate(lines, 1):
            line = pending + line.strip()
            if line.endswith("\\"):
                pending = line[:-1] + " "
                continue
            pending = ""
            if not line:
                continue
            match = ASSIGNMENT.match(line)
            if match:
                name, kind, value = match.group(1), match.group(2), " ".join(match.group(3).split())
                if kind == "+" and name in settings:
                    value = f"{settings[name]} {value}"
                settings[name] = value
            elif not ACCEPTED.match(line):
                sys.exit(f"ERROR {path}:{number}: unparsed settings line: {line}")
    return settings


def setting(settings, name):
    if name not in settings:
        sys.exit(f"ERROR setting {name} is missing")
    return settings[name]


def number(settings, name):
    try:
        return float(setting(settings, name))
    except ValueError:
        sys.exit(f"ERROR setting {name} is not a number: {settings[name]}")


def load_block(path):
    # The reader aborts the process on a missing file, so look first
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        sys.exit(f"ERROR no database at {path}")
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, path)
    except Exception as error:  # the reader raises its own kinds
        sys.exit(f"ERROR cannot read database {path}: {error}")
    if db.getChip() is None or db.getChip().getBlock() is None:
        sys.exit(f"ERROR {path} holds no block")
    return db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def is_flip_flop(master):
    return re.match(r"sg13g2_s?df", master.getName()) is not None


def driver_through_buffers(net):
    """The instance and pin that drive a net, looking through repair buffers."""
    for _ in range(64):
        if net is None:
            return None
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        if not inst.getMaster().getName().startswith("sg13g2_buf_"):
            return drivers[0]
        net = inst.findITerm("A").getNet()
    return None


def in_synchronizer(name):
    parents = re.split(r"[/.]", name)[:-1]
    return any("sync" in parent for parent in parents)


# ----------------------------------------------------------------------------
# Checks for both levels
# ----------------------------------------------------------------------------

def check_routing(report, block, settings, level):
    wanted = LAYERS[level]
    misses = [f"{key} = {settings.get(key)}" for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER")
              if settings.get(key) != wanted[key]]
    report.result("routing", not misses,
                  "settings " + (", ".join(misses) if misses else
                                 f"{wanted['MIN_ROUTING_LAYER']} to {wanted['MAX_ROUTING_LAYER']}"))

    tech = block.getDataBase().getTech()
    top_signal = tech.findLayer(wanted["MAX_ROUTING_LAYER"]).getRoutingLevel()
    high_pins = []
    supply_layers = set()
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                if bterm.getSigType() in ("POWER", "GROUND"):
                    supply_layers.add(layer.getName())
                elif layer.getRoutingLevel() > top_signal:
                    high_pins.append(bterm.getName())
    report.result("routing", not high_pins,
                  f"signal pins above {wanted['MAX_ROUTING_LAYER']}: {len(high_pins)}")
    report.result("routing", supply_layers == {wanted["supply"]},
                  f"supply pins on {sorted(supply_layers) or 'no layer'}, "
                  f"wanted {wanted['supply']}")


def check_scan(report, block, settings):
    chains = int(number(settings, "RFI_SCAN_CHAINS"))
    if chains not in SCAN_CHAINS:
        report.result("scan", False, f"RFI_SCAN_CHAINS = {chains}, wanted one of {SCAN_CHAINS}")
        return
    scan, plain, misplaced = [], 0, []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not is_flip_flop(master):
            continue
        if master.getName().startswith("sg13g2_sdf"):
            scan.append(inst)
        elif in_synchronizer(inst.getName()):
            plain += 1
        else:
            misplaced.append(inst.getName())
    report.result("scan", scan and not misplaced,
                  f"{len(scan)} scan flip-flops, {plain} synchronizer stages plain, "
                  f"{len(misplaced)} other plain flip-flops"
                  + (f" (first {misplaced[0]})" if misplaced else ""))
    if not scan:
        return

    if chains == 0:
        # Unstitched: each scan input holds its own flip-flop's output
        loose = []
        for inst in scan:
            source = driver_through_buffers(inst.findITerm("SCD").getNet())
            if source is None or source.getInst().getName() != inst.getName():
                loose.append(inst.getName())
        report.result("scan", not loose,
                      f"chains not stitched yet, {len(loose)} scan inputs not on their own output")
        return

    lengths = []
    seen = set()
    for index in range(chains):
        port = block.findBTerm(f"scan_in[{index}]")
        net = port.getNet() if port else None
        length = 0
        while net is not None:
            following = [iterm for iterm in net.getITerms()
                         if iterm.getMTerm().getName() == "SCD"]
            if len(following) != 1:
                break
            inst = following[0].getInst()
            if inst.getName() in seen:
                break
            seen.add(inst.getName())
            length += 1
            net = inst.findITerm("Q").getNet()
        ends_at_port = net is not None and any(
            bterm.getName() == f"scan_out[{index}]" for bterm in net.getBTerms())
        lengths.append(length if ends_at_port else -1)
    broken = [index for index, length in enumerate(lengths) if length < 0]
    balanced = not broken and max(lengths) - min(lengths) <= 1
    report.result("scan", balanced and len(seen) == len(scan),
                  f"{chains} chains of {lengths}, {len(seen)} of {len(scan)} flip-flops,"
                  f" broken chains {broken}")


# ----------------------------------------------------------------------------
# Lane
# ----------------------------------------------------------------------------

def check_lane(report, block, settings):
    report.result("utilization", number(settings, "RFI_UTILIZATION") == UTILIZATION,
                  f"setting RFI_UTILIZATION = {settings['RFI_UTILIZATION']}, target {UTILIZATION}")
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    cells = macros = 0.0
    memories = []
    for inst in block.getInsts():
        master = inst.getMaster()
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if master.isBlock():
            macros += area
            if master.getName() == SRAM:
                memories.append(inst)
        elif not master.isFiller():
            cells += area
    utilization = (cells + macros) / core_area
    report.result("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                  f"{100 * utilization:.1f}% of {core_area:.0f} um2 "
                  f"(target {100 * UTILIZATION:.0f} +/- {100 * UTILIZATION_TOLERANCE:.0f})")

    if len(memories) != 4:
        report.result("macros", False, f"{len(memories)} memories, wanted 4")
        return

    # North to south: R0 pins down, MX pins up, back to back, R0, MX
    column = sorted(memories, key=lambda inst: -inst.getBBox().yMax())
    orients = [inst.getOrient() for inst in column]
    report.result("macros", orients == LANE_ORIENTS,
                  f"orientations north to south {orients}, wanted {LANE_ORIENTS}")
    west = {inst.getBBox().xMin() for inst in column}
    report.result("macros", west == {core.xMin()},
                  f"column at x = {sorted(microns(block, x) for x in west)} um, core edge at "
                  f"{microns(block, core.xMin())} um")
    facing = []
    for inst in column:
        box = inst.getBBox()
        pin = inst.findITerm("A_DOUT[0]").getBBox()
        facing.append("down" if pin.yMin() == box.yMin() else
                      "up" if pin.yMax() == box.yMax() else "side")
    report.result("macros", facing == ["down", "up", "down", "up"],
                  f"pin edges north to south {facing}")
    band_a = microns(block, column[0].getBBox().yMin() - column[1].getBBox().yMax())
    back = microns(block, column[1].getBBox().yMin() - column[2].getBBox().yMax())
    band_b = microns(block, column[2].getBBox().yMin() - column[3].getBBox().yMax())
    halo = number(settings, "RFI_MACRO_HALO")
    report.result("macros", band_a > 2 * halo and band_b > 2 * halo and 0 <= back <= halo,
                  f"pin band A {band_a:.1f} um, back to back {back:.1f} um, pin band B {band_b:.1f} um")

    # Halos: no row and no cell within a memory's keep-out
    halo_dbu = int(round(halo * block.getDbUnitsPerMicron()))
    keepouts = [inst.getBBox() for inst in memories]
    intruders = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        for keepout in keepouts:
            if (box.xMin() < keepout.xMax() + halo_dbu and keepout.xMin() - halo_dbu < box.xMax()
                    and box.yMin() < keepout.yMax() + halo_dbu
                    and keepout.yMin() - halo_dbu < box.yMax()):
                intruders += 1
    rows = 0
    for row in block.getRows():
        box = row.getBBox()
        for keepout in keepouts:
            if (box.xMin() < keepout.xMax() and keepout.xMin() < box.xMax()
                    and box.yMin() < keepout.yMax() and keepout.yMin() < box.yMax()):
                rows += 1
    report.result("halos", intruders == 0 and rows == 0,
                  f"{halo} um keep-out: {intruders} cells and {rows} rows inside")

    # Metal5 straps cross every memory's supply pins
    uncovered = []
    for inst in memories:
        box = inst.getBBox()
        nets = set()
        for net in block.getNets():
            if net.getSigType() not in ("POWER", "GROUND"):
                continue
            for swire in net.getSWires():
                for wire in swire.getWires():
                    if (not wire.isVia() and wire.getTechLayer().getName() == "Metal5"
                            and wire.xMin() < box.xMax() and box.xMin() < wire.xMax()
                            and wire.yMin() < box.yMax() and box.yMin() < wire.yMax()):
                        nets.add(net.getName())
        if nets != {"VDD", "VSS"}:
            uncovered.append(inst.getName())
    report.result("grid", not uncovered,
                  f"Metal5 straps of VDD and VSS over {4 - len(uncovered)} of 4 memories")

    # Signal pins on the south edge, within the logic column
    die = block.getDieArea()
    logic_west = column[0].getBBox().xMax() + halo_dbu
    astray = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = bterm.getBBox()
        if box.yMin() != die.yMin() or box.xMin() < logic_west or box.xMax() > core.xMax():
            astray.append(bterm.getName())
    report.result("pins", not astray,
                  f"{len(astray)} signal pins off the south edge of the logic column"
                  + (f" (first {astray[0]})" if astray else ""))


# ----------------------------------------------------------------------------
# Strip
# ----------------------------------------------------------------------------

def check_strip(report, block, settings):
    die = block.getDieArea()
    aspect = die.dx() / die.dy()
    report.result("aspect", abs(aspect / STRIP_ASPECT - 1) <= ASPECT_TOLERANCE,
                  f"{microns(block, die.dx()):.1f} x {microns(block, die.dy()):.1f} um, "
                  f"{aspect:.3f}:1")

    lanes = sorted((inst for inst in block.getInsts()
                    if inst.getMaster().getName() == PARTITION),
                   key=lambda inst: inst.getBBox().xMin())
    names = [inst.getName() for inst in lanes]
    wanted_names = [f"u_lane{index}" for index in range(4)]
    report.result("lanes", names == wanted_names, f"west to east {names}")
    if len(lanes) != 4:
        return
    orients = [inst.getOrient() for inst in lanes]
    report.result("lanes", orients == STRIP_ORIENTS,
                  f"orientations {orients}, wanted {STRIP_ORIENTS}")
    first = microns(block, lanes[1].getBBox().xMin() - lanes[0].getBBox().xMax())
    second = microns(block, lanes[3].getBBox().xMin() - lanes[2].getBBox().xMax())
    report.result("channels", 0 < first <= CHANNEL_MAX_UM and 0 < second <= CHANNEL_MAX_UM,
                  f"u_lane0/u_lane1 {first:.1f} um, u_lane2/u_lane3 {second:.1f} um "
                  f"(at most {CHANNEL_MAX_UM:.0f})")

    shared_west = lanes[1].getBBox().xMax()
    shared_east = lanes[2].getBBox().xMin()
    sides = {"north": [], "south": [], "west": []}
    astray = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = bterm.getBBox()
        over_shared = shared_west <= box.xMin() and box.xMax() <= shared_east
        if name.startswith("bf_"):
            placed = box.yMax() == die.yMax() and over_shared
            side = "north"
        elif name.startswith("pk_"):
            placed = box.yMin() == die.yMin() and over_shared
            side = "south"
        else:
            placed = box.xMin() == die.xMin()
            side = "west"
        sides[side].append(name)
        if not placed:
            astray.append(name)
    report.result("pins", not astray,
                  f"north {len(sides['north'])}, south {len(sides['south'])}, "
                  f"west {len(sides['west'])}, misplaced {len(astray)}"
                  + (f" (first {astray[0]})" if astray else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=sorted(LAYERS), required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--settings", nargs="+", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    block = load_block(args.odb)
    report = Report()
    print(f"Floorplan of {block.getName()} from {args.odb}")
    check_routing(report, block, settings, args.level)
    check_scan(report, block, settings)
    if args.level == "rfi_lane":
        check_lane(report, block, settings)
    else:
        check_strip(report, block, settings)
    print(f"{report.failures} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
