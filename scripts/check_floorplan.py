#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py    Placed floorplan and settings against their targets
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from levels import (ROOT, LevelError, count, expanded, faces_down, memory_bands, number, partition, read_settings,
                    setting, signoff_config)

# Floorplan targets of the specification. The routed lane is held to 52%
# within one point (the physical plan, section 2.1, gives the reason).
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.01
STRIP_ASPECT = 5.0
ASPECT_TOLERANCE = 0.01
CHANNEL_MAX_UM = 40.0
SCAN_CHAINS = 8

# Signal routing starts on Metal2 at every level. The top layers are the
# sign-off configuration's.
BOTTOM_ROUTING_LAYER = "Metal2"

# Four lanes in every strip, placed as the strip floorplan places them
LANES = ("u_lane0", "u_lane1", "u_lane2", "u_lane3")
STRIP_ORIENTS = ["R0", "R0", "MY", "MY"]

TRANSPARENT = re.compile(r"^sg13g2_(buf_|dlygate)")
CLOCK_REPEATER = re.compile(r"^sg13g2_(buf_|inv_|dlygate)")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_")
LATCH = re.compile(r"^sg13g2_dl[lh]")


class Report:
    def __init__(self):
        self.failures = 0

    def result(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name:<14} {detail}")
        if not passed:
            self.failures += 1


def routing_limits(path):
    """Top signal and supply layers of the level's sign-off configuration."""
    routing = signoff_config(path).get("routing", {})
    missing = [key for key in ("top_layer", "top_supply_layer") if key not in routing]
    if missing:
        raise LevelError(f"{path} gives no [routing] {', '.join(missing)}")
    return {"MIN_ROUTING_LAYER": BOTTOM_ROUTING_LAYER, "MAX_ROUTING_LAYER": routing["top_layer"],
            "supply": routing["top_supply_layer"]}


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


def chain_report_path(odb_path):
    """The stitch writes its report into the reports folder of the run."""
    folder = os.path.dirname(os.path.abspath(odb_path))
    if "/results/" not in folder:
        sys.exit(f"ERROR {odb_path} is not in a flow's results folder, give --chains")
    return os.path.join(folder.replace("/results/", "/reports/", 1), "scan_chains.txt")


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

def check_routing(report, block, settings, wanted):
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


def check_scan(report, block):
    scan, plain, misplaced = [], [], []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not is_flip_flop(master):
            continue
        if master.getName().startswith("sg13g2_sdf"):
            scan.append(inst)
        elif in_synchronizer(inst.getName()):
            plain.append(inst)
        else:
            misplaced.append(inst.getName())
    report.result("scan", scan and not misplaced,
                  f"{len(scan)} scan flip-flops, {len(plain)} synchronizer stages plain, "
                  f"{len(misplaced)} other plain flip-flops"
                  + (f" (first {misplaced[0]})" if misplaced else ""))
    return scan, plain


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

class ChainError(Exception):
    pass


REPORT_HEADER = re.compile(r"^(design)\s+(\S+)$|^(chains|flops|latches|plain)\s+(\d+)$")
REPORT_CHAIN = re.compile(r"^chain\s+(\d+)\s+length\s+(\d+)\s+flops\s+(\d+)\s+latches\s+(\d+)"
                          r"\s+wire_um\s+[\d.]+\s+branches\s+\d+\s+changes\s+\d+\s+domains\s+(\S+)$")
REPORT_PLAIN = re.compile(r"^plain\s+(\S+)\s+(\S+)$")
REPORT_LINK = re.compile(r"^link\s+(\d+)\s+(\d+)\s+(flop|latch|lane)\s+(\S+)\s+(\S+)\s+(\S+)"
                         r"\s+-?[\d.]+\s+-?[\d.]+(?:\s+(\d+))?$")


def read_chain_report(path, design):
    """Header, chain summaries, plain stages and links of a stitch's report."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ChainError(f"cannot read chain report {path}: {error}")
    if not lines or not lines[0].startswith("# Generated by scan_stitch.tcl"):
        raise ChainError(f"{path} is not a chain report of scan_stitch.tcl")

    header, chains, links, plain = {}, {}, {}, {}
    for line_number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        if match := REPORT_HEADER.match(line):
            header[match.group(1) or match.group(3)] = match.group(2) or match.group(4)
        elif match := REPORT_CHAIN.match(line):
            chains[int(match.group(1))] = {
                "length": int(match.group(2)), "flops": int(match.group(3)),
                "latches": int(match.group(4)), "domains": match.group(5).split(",")}
        elif match := REPORT_LINK.match(line):
            links.setdefault(int(match.group(1)), []).append({
                "position": int(match.group(2)), "kind": match.group(3), "name": match.group(4),
                "clock": match.group(5),
                "length": int(match.group(7)) if match.group(7) else None})
        elif match := REPORT_PLAIN.match(line):
            plain[match.group(1)] = match.group(2)
        else:
            raise ChainError(f"{path}:{line_number}: unparsed line: {line}")

    missing = [key for key in ("design", "chains", "flops", "latches", "plain") if key not in header]
    if missing:
        raise ChainError(f"{path} has no {', '.join(missing)} line")
    if header["design"] != design:
        raise ChainError(f"{path} is the report of {header['design']}, not of {design}")
    count = int(header["chains"])
    if sorted(chains) != list(range(count)) or sorted(links) != list(range(count)):
        raise ChainError(f"{path} announces {count} chains but describes {sorted(chains)}")
    for index, rows in links.items():
        if [row["position"] for row in rows] != list(range(1, len(rows) + 1)):
            raise ChainError(f"{path}: the links of chain {index} are not numbered in order")
        if any((row["kind"] == "lane") != (row["length"] is not None) for row in rows):
            raise ChainError(f"{path}: chain {index} has a lane row without its length")
    if int(header["plain"]) != len(plain):
        raise ChainError(f"{path} announces {header['plain']} plain stages but lists {len(plain)}")
    return {"header": header, "chains": chains, "links": links, "plain": plain}


def plain_name(name):
    return name.replace("\\", "")


def output_net(inst):
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    return outputs[0].getNet() if len(outputs) == 1 else None


def input_net(inst):
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    return inputs[0].getNet() if len(inputs) == 1 else None


def clock_domain(iterm):
    """The clock port behind a clock pin, through the tree and its clock gates."""
    net = iterm.getNet() if iterm is not None else None
    for _ in range(64):
        if net is None:
            return None
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        drivers = [pin for pin in net.getITerms() if pin.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if CLOCK_GATE.match(master):
            net = inst.findITerm("CLK").getNet()
        elif CLOCK_REPEATER.match(master):
            net = input_net(inst)
        else:
            return None
    return None


def chain_loads(net, lane):
    """Scan inputs, latch inputs, lane scan inputs and ports that a net reaches
    through buffers and delay cells."""
    found = []
    pending, visited = [net], set()
    while pending:
        net = pending.pop()
        if net is None or net.getId() in visited:
            continue
        visited.add(net.getId())
        found += [("port", bterm) for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if TRANSPARENT.match(master):
                pending.append(output_net(inst))
            elif master.startswith("sg13g2_sdf") and pin == "SCD":
                found.append(("flop", iterm))
            elif LATCH.match(master) and pin == "D":
                found.append(("latch", iterm))
            elif master == lane and pin.startswith("scan_in["):
                found.append(("lane", iterm))
    return found


def trace_chain(block, index, seen, lane):
    """Elements of chain index from its scan_in port to its scan_out port."""
    elements = []
    port = block.findBTerm(f"scan_in[{index}]")
    if port is None:
        return elements, f"no port scan_in[{index}]"
    net = port.getNet()
    where = f"scan_in[{index}]"
    while True:
        if net is None:
            return elements, f"no net after {where}"
        loads = chain_loads(net, lane)
        links = [(kind, item) for kind, item in loads
                 if kind != "port" or item.getName().startswith("scan_out[")]
        if len(links) != 1:
            names = [item.getName() if kind == "port" else
                     f"{plain_name(item.getInst().getName())}/{item.getMTerm().getName()}"
                     for kind, item in links]
            return elements, f"{len(links)} chain links after {where} {names[:3]}"
        kind, item = links[0]
        if kind == "port":
            if item.getName() != f"scan_out[{index}]":
                return elements, f"{where} reaches {item.getName()}"
            return elements, None
        inst = item.getInst()
        name = plain_name(inst.getName())
        if kind == "lane":
            if item.getMTerm().getName() != f"scan_in[{index}]":
                return elements, f"{where} reaches {name}/{item.getMTerm().getName()}"
            elements.append({"kind": "lane", "name": name, "inst": inst,
                             "clock": clock_domain(inst.findITerm("clk"))})
            net = inst.findITerm(f"scan_out[{index}]").getNet()
            where = f"{name}/scan_out[{index}]"
            continue
        if name in seen:
            return elements, f"{name} is reached twice"
        seen.add(name)
        clock_pin = inst.findITerm("CLK" if kind == "flop" else "GATE_N")
        elements.append({"kind": kind, "name": name, "inst": inst, "clock": clock_domain(clock_pin)})
        net = inst.findITerm("Q").getNet()
        where = name


def first_stages(plain):
    """Synchronizer stages whose data does not come from a stage of their own
    synchronizer."""
    stages = {inst.getName(): inst for inst in plain}
    first = set()
    for name, inst in stages.items():
        parent = re.split(r"[/.]", name)[:-1]
        source = driver_through_buffers(inst.findITerm("D").getNet())
        if source is None or source.getInst().getName() not in stages \
                or re.split(r"[/.]", source.getInst().getName())[:-1] != parent:
            first.add(plain_name(name))
    return first


def check_chains(report, block, settings, scan, plain, paths):
    wanted = int(number(settings, "RFI_SCAN_CHAINS"))
    ports = 0
    while block.findBTerm(f"scan_in[{ports}]") is not None:
        ports += 1
    outputs = sum(block.findBTerm(f"scan_out[{index}]") is not None for index in range(ports))
    level = block.getName()
    lane = partition(settings)
    try:
        chain_report = read_chain_report(paths["chains"], level)
        lane_report = read_chain_report(paths["lane_chains"], lane) if lane else None
    except ChainError as error:
        report.result("chains", False, str(error))
        return
    announced = int(chain_report["header"]["chains"])
    report.result("chains", wanted == ports == outputs == announced == SCAN_CHAINS,
                  f"RFI_SCAN_CHAINS = {wanted}, {ports} scan inputs, {outputs} scan outputs, "
                  f"{announced} chains in the report, wanted {SCAN_CHAINS}")

    # Chains as the nets run
    seen = set()
    traced, breaks = [], []
    for index in range(ports):
        elements, fault = trace_chain(block, index, seen, lane)
        traced.append(elements)
        if fault:
            breaks.append(f"chain {index}: {fault}")
    lane_lengths = {}
    if lane_report:
        lane_lengths = {index: chain["length"] for index, chain in lane_report["chains"].items()}
    lengths = []
    for index, elements in enumerate(traced):
        lanes = [element for element in elements if element["kind"] == "lane"]
        if lanes and index not in lane_lengths:
            breaks.append(f"chain {index}: no lane chain {index} in {paths['lane_chains']}")
        lengths.append(sum(element["kind"] == "flop" for element in elements)
                       + len(lanes) * lane_lengths.get(index, 0))
    scan_names = {plain_name(inst.getName()) for inst in scan}
    report.result("chains", not breaks and seen >= scan_names,
                  f"traced {len(seen & scan_names)} of {len(scan_names)} scan flip-flops"
                  + (f", {len(breaks)} broken ({breaks[0]})" if breaks else ""))
    report.result("chains", bool(lengths) and max(lengths) - min(lengths) <= 1,
                  f"lengths {' '.join(map(str, lengths))}"
                  + (f", lane segments of {' '.join(str(lane_lengths[index]) for index in sorted(lane_lengths))}"
                     if lane_lengths else ""))

    # Lane order at the top
    if lane:
        misordered = []
        for index, elements in enumerate(traced):
            kinds = [element["kind"] for element in elements]
            names = [element["name"] for element in elements if element["kind"] == "lane"]
            own = kinds[2:-2]
            if names != list(LANES) or kinds[:2] != ["lane", "lane"] or kinds[-2:] != ["lane", "lane"] \
                    or not own or "lane" in own:
                misordered.append(index)
        report.result("chains", not misordered,
                      f"chain j threads {', '.join(LANES[:2])}, the top's segment j, "
                      f"{', '.join(LANES[2:])}: {len(traced) - len(misordered)} of {len(traced)} chains"
                      + (f" (first miss chain {misordered[0]})" if misordered else ""))

    # Against the report: every link, the lane segments and the summaries
    mismatches = []
    for index, elements in enumerate(traced):
        rows = chain_report["links"].get(index, [])
        listed = [(row["kind"], row["name"]) for row in rows]
        found = [(element["kind"], element["name"]) for element in elements]
        if listed != found:
            position = next((number for number, (a, b) in enumerate(zip(listed, found), 1) if a != b),
                            min(len(listed), len(found)) + 1)
            mismatches.append(f"chain {index} link {position}")
            continue
        summary = chain_report["chains"][index]
        if summary["length"] != lengths[index] \
                or summary["latches"] != sum(kind == "latch" for kind, _ in found):
            mismatches.append(f"chain {index} summary")
        for row in rows:
            if row["kind"] == "lane" and row["length"] != lane_lengths.get(index):
                mismatches.append(f"chain {index} {row['name']} length {row['length']}")
    header = chain_report["header"]
    latches = sum(element["kind"] == "latch" for elements in traced for element in elements)
    if int(header["flops"]) != len(scan_names) or int(header["latches"]) != latches:
        mismatches.append(f"header of {header['flops']} flip-flops and {header['latches']} latches")
    if set(chain_report["plain"]) != {plain_name(inst.getName()) for inst in plain}:
        mismatches.append("plain stages")
    report.result("chains", not mismatches,
                  f"traced links against {paths['chains']}: {len(mismatches)} mismatches"
                  + (f" (first {mismatches[0]})" if mismatches else ""))

    # Lockup latches at every change of clock, each other clock in one segment
    counts = {}
    for elements in traced:
        for element in elements:
            if element["kind"] != "latch":
                counts[element["clock"]] = counts.get(element["clock"], 0) + 1
    main_clock = max(counts, key=counts.get) if counts else None
    faults = []
    masters = set()
    for index, elements in enumerate(traced):
        clocks = [element["clock"] for element in elements if element["kind"] != "latch"]
        runs = [clock for position, clock in enumerate(clocks) if position == 0 or clock != clocks[position - 1]]
        faults += [f"chain {index} holds {clock} in {runs.count(clock)} segments"
                   for clock in sorted(set(runs) - {main_clock}, key=str) if runs.count(clock) > 1]
        for position, element in enumerate(elements):
            before = elements[position - 1] if position else None
            after = elements[position + 1] if position + 1 < len(elements) else None
            if element["clock"] is None:
                faults.append(f"chain {index} {element['name']} has no clock port")
            elif element["kind"] == "latch":
                inst = element["inst"]
                masters.add(inst.getMaster().getName())
                tie = driver_through_buffers(inst.findITerm("RESET_B").getNet())
                if tie is None or not tie.getInst().getMaster().getName().startswith("sg13g2_tiehi"):
                    faults.append(f"{element['name']} RESET_B is not tied high")
                if before is None or before["kind"] == "latch" or before["clock"] != element["clock"]:
                    faults.append(f"{element['name']} is not gated by the launching clock")
                if before is None or after is None or after["kind"] == "latch" \
                        or after["clock"] == before["clock"]:
                    faults.append(f"{element['name']} stands where the clock does not change")
            elif before is not None and before["kind"] != "latch" and before["clock"] != element["clock"]:
                faults.append(f"chain {index} changes from {before['clock']} to {element['clock']} "
                              f"at {element['name']} without a latch")
    others = {clock: count for clock, count in counts.items() if clock != main_clock}
    for clock in sorted(others, key=str):
        holders = [index for index, elements in enumerate(traced)
                   if any(element["clock"] == clock and element["kind"] != "latch" for element in elements)]
        if len(holders) > 1:
            faults.append(f"{clock} is spread over chains {', '.join(map(str, holders))}")
    report.result("lockup", not faults,
                  f"{latches} lockup latches ({', '.join(sorted(masters)) or 'none'}), "
                  f"main clock {main_clock}, other clocks "
                  + (", ".join(f"{clock} {count} flip-flops" for clock, count in sorted(others.items(), key=str))
                     or "none")
                  + (f", {len(faults)} faults ({faults[0]})" if faults else ""))

    # No chain ends on a synchronizer stage, at a lane's scan input or the port
    first = first_stages(plain)
    stages = {plain_name(inst.getName()) for inst in plain}
    ends = []
    for index, elements in enumerate(traced):
        for position, element in enumerate(elements):
            following = elements[position + 1] if position + 1 < len(elements) else None
            if element["kind"] != "lane" and (following is None or following["kind"] == "lane"):
                ends.append(element["name"])
    port_drivers = []
    for index in range(ports):
        port = block.findBTerm(f"scan_out[{index}]")
        source = driver_through_buffers(port.getNet()) if port else None
        if source is not None and source.getInst().getMaster().getName() != lane:
            port_drivers.append(plain_name(source.getInst().getName()))
    bad_ends = [name for name in ends + port_drivers if name in first or name in stages]
    report.result("chain ends", not bad_ends and len(ends) >= ports,
                  f"{len(ends)} segment ends, {len(first)} synchronizer first stages, "
                  f"{len(bad_ends)} ends on a synchronizer stage"
                  + (f" (first {bad_ends[0]})" if bad_ends else ""))


# ----------------------------------------------------------------------------
# Lane
# ----------------------------------------------------------------------------

def is_routed(block):
    return any(net.getWire() is not None for net in block.getNets()
               if net.getSigType() not in ("POWER", "GROUND"))


def dictionary_order(name):
    return [int(part) if part.isdigit() else part.lower() for part in re.split(r"(\d+)", name)]


def check_lane(report, block, settings):
    wanted = (number(settings, "RFI_LANE_CORE_WIDTH"), number(settings, "RFI_LANE_CORE_HEIGHT"))
    site = next(iter(block.getRows())).getSite()
    steps = (site.getWidth(), site.getHeight())
    on_grid = all(round(size * block.getDbUnitsPerMicron()) % step == 0 for size, step in zip(wanted, steps))
    report.result("outline", on_grid,
                  f"setting {wanted[0]:.2f} x {wanted[1]:.2f} um, on the site grid of "
                  f"{microns(block, steps[0]):.2f} x {microns(block, steps[1]):.2f} um")
    core = block.getCoreArea()
    measured = (round(microns(block, core.dx()), 2), round(microns(block, core.dy()), 2))
    report.result("outline", measured == wanted,
                  f"database core {measured[0]:.2f} x {measured[1]:.2f} um")
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    sram = setting(settings, "SRAM_NAME")
    cells = macros = 0.0
    memories = []
    for inst in block.getInsts():
        master = inst.getMaster()
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if master.isBlock():
            macros += area
            if master.getName() == sram:
                memories.append(inst)
        elif not master.isFiller():
            cells += area
    utilization = (cells + macros) / core_area
    figure = (f"{100 * utilization:.1f}% ({cells:.0f} um2 of cells, {macros:.0f} um2 of memories "
              f"over {core_area:.0f} um2)")
    if is_routed(block):
        report.result("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                      f"routed {figure}, target {100 * UTILIZATION:.0f} +/- "
                      f"{100 * UTILIZATION_TOLERANCE:.0f}")
    else:
        report.result("utilization", utilization <= UTILIZATION + UTILIZATION_TOLERANCE,
                      f"placed {figure}, at most {100 * (UTILIZATION + UTILIZATION_TOLERANCE):.0f} "
                      f"before the tree and repair; the routed database is held to the target")

    memory_count = count(settings, "RFI_MEMORY_COUNT")
    if len(memories) != memory_count:
        report.result("macros", False, f"{len(memories)} memories, wanted {memory_count}")
        return

    # Memory column, north to south
    column = sorted(memories, key=lambda inst: -inst.getBBox().yMax())
    orients = [inst.getOrient() for inst in column]
    planned = setting(settings, "RFI_MEMORY_ORIENTS").split()
    report.result("macros", orients == planned, f"orientations north to south {orients}, wanted {planned}")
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
    report.result("macros", facing == ["down" if faces_down(orient) else "up" for orient in orients],
                  f"pin edges north to south {facing}")

    # Pin bands and back-to-back gaps, north to south
    halo = number(settings, "RFI_MACRO_HALO")
    entries = [{"name": inst.getName(), "orient": inst.getOrient(),
                "y_min": inst.getBBox().yMin(), "y_max": inst.getBBox().yMax()}
               for inst in sorted(memories, key=lambda inst: dictionary_order(inst.getName()))]
    bands = {(low, high): letter for letter, _, low, high in memory_bands(entries, (core.yMin(), core.yMax()))}
    edges = [core.yMax()] + [y for inst in column for y in (inst.getBBox().yMax(), inst.getBBox().yMin())] \
        + [core.yMin()]
    gaps, spaced = [], True
    for index in range(0, len(edges), 2):
        high, low = edges[index], edges[index + 1]
        size = microns(block, high - low)
        if (low, high) in bands:
            gaps.append(f"pin band {bands.pop((low, high))} {size:.1f} um")
            spaced &= size > 2 * halo
        elif 0 < index < len(edges) - 2:
            gaps.append(f"back to back {size:.1f} um")
            spaced &= 0 <= size <= halo
    report.result("macros", spaced and not bands,
                  ", ".join(gaps) + (f", {len(bands)} bands off the column" if bands else ""))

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
                  f"Metal5 straps of VDD and VSS over {len(memories) - len(uncovered)} of {len(memories)} memories")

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
    wanted = (number(settings, "RFI_STRIP_WIDTH"), number(settings, "RFI_STRIP_HEIGHT"))
    die = block.getDieArea()
    measured = (round(microns(block, die.dx()), 2), round(microns(block, die.dy()), 2))
    report.result("outline", measured == wanted,
                  f"die {measured[0]:.2f} x {measured[1]:.2f} um, setting "
                  f"{wanted[0]:.2f} x {wanted[1]:.2f} um")
    aspect = die.dx() / die.dy()
    report.result("aspect", abs(aspect / STRIP_ASPECT - 1) <= ASPECT_TOLERANCE,
                  f"{microns(block, die.dx()):.1f} x {microns(block, die.dy()):.1f} um, "
                  f"{aspect:.3f}:1")

    lanes = sorted((inst for inst in block.getInsts()
                    if inst.getMaster().getName() == partition(settings)),
                   key=lambda inst: inst.getBBox().xMin())
    names = [inst.getName() for inst in lanes]
    report.result("lanes", names == list(LANES), f"west to east {names}")
    if len(lanes) != len(LANES):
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
    parser.add_argument("--level", required=True, help="the level's design name")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--signoff-config", help="sign-off configuration with the level's top layers "
                        "(default: signoff/LEVEL.toml)")
    parser.add_argument("--chains", help="chain report of the stitch (default: beside the database's reports)")
    parser.add_argument("--lane-chains", help="the lane's chain report, at the top (default: RFI_LANE_SCAN_REPORT)")
    parser.add_argument("--scan-only", action="store_true", help="the scan and chain checks alone")
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        if setting(settings, "DESIGN_NAME") != args.level:
            sys.exit(f"ERROR the settings are those of {settings['DESIGN_NAME']}, not of {args.level}")
        lane = partition(settings)
        paths = {"chains": args.chains or chain_report_path(args.odb), "lane_chains": args.lane_chains}
        if lane and not paths["lane_chains"]:
            paths["lane_chains"] = expanded(settings, "RFI_LANE_SCAN_REPORT")
        routing = None
        if not args.scan_only:
            routing = routing_limits(args.signoff_config or ROOT / "signoff" / f"{args.level}.toml")
        block = load_block(args.odb)
        if block.getName() != args.level:
            sys.exit(f"ERROR {args.odb} holds {block.getName()}, not {args.level}")

        report = Report()
        print(f"{'Scan chains' if args.scan_only else 'Floorplan'} of {block.getName()} from {args.odb}")
        if not args.scan_only:
            check_routing(report, block, settings, routing)
        scan, plain = check_scan(report, block)
        check_chains(report, block, settings, scan, plain, paths)
        if not args.scan_only:
            check_level = check_strip if lane else check_lane
            check_level(report, block, settings)
    except LevelError as error:
        sys.exit(f"ERROR {error}")
    print(f"{report.failures} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
