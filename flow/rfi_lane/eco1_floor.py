# ----------------------------------------------------------------------------
# eco1_floor.py    Metal-only MAD floor from the lane's spare gates
# ----------------------------------------------------------------------------

import math
import os
import re
import sys
from collections import defaultdict

import odb
from openroad import Design, Tech

FORMS = ("kmux", "mad0")
PRODUCT_BITS = (4, 5, 6, 7)
MAD_BITS = 12
MAX_FANOUT = 8


def fail(message):
    print(f"[ERROR ECO1] {message}", flush=True)
    sys.exit(1)


def bus(name, bit):
    return f"{name}\\[{bit}\\]"


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def find_net(block, name):
    net = block.findNet(name)
    if net is None:
        fail(f"no net {name.replace(chr(92), '')}")
    return net


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    fail(f"net {net.getName()} has no driver")


def wire_signature(net):
    wire = net.getWire()
    if wire is None:
        return ()
    path_itr = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    shapes = []
    path_itr.begin(wire)
    while path_itr.getNextPath(path):
        while path_itr.getNextShape(path_shape):
            shape = path_shape.shape
            box = shape.getBox()
            if shape.isVia():
                shapes.append(("via", shape.getTechVia().getName(), path_shape.point.getX(), path_shape.point.getY()))
            else:
                shapes.append((shape.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return tuple(shapes)


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

source = os.environ["RFI_ECO1_SOURCE"]
target = os.environ["RFI_ECO1_TARGET"]
report_path = os.environ["RFI_ECO1_REPORT"]
form = os.environ.get("RFI_ECO1_FORM", "kmux")
route = os.environ.get("RFI_ECO1_ROUTE", "1") == "1"
# A deliberately bad run: the held nets are not shown to the router, whose
# shorts to them the check after routing must catch
hide_held = os.environ.get("RFI_ECO1_BREAK", "") == "hold"
if form not in FORMS:
    fail(f"RFI_ECO1_FORM must be one of {', '.join(FORMS)}, not {form}")
if os.path.abspath(source) == os.path.abspath(target):
    fail("the ECO would overwrite its source database")

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
db = tech.getDB()
dbu = block.getDbUnitsPerMicron()
report = open(report_path, "w")


def note(line=""):
    print(line, flush=True)
    report.write(line + "\n")


# ----------------------------------------------------------------------------
# Objects by query
# ----------------------------------------------------------------------------

mad_nets = [find_net(block, bus("mad", bit)) for bit in range(MAD_BITS)]
mad_registers = [driver(net).getInst() for net in mad_nets]
k_nets = {bit: find_net(block, bus("sample_k", bit)) for bit in PRODUCT_BITS}

product_registers = {}
for bit in PRODUCT_BITS:
    register = driver(find_net(block, bus("u_threshold.product_q", bit))).getInst()
    if register.findITerm("D") is None or register.findITerm("D").getNet() is None:
        fail(f"product_q[{bit}] register {register.getName()} has no connected D pin")
    product_registers[bit] = register

sets = defaultdict(dict)
ties = defaultdict(list)
for inst in block.getInsts():
    match = re.fullmatch(r"spare_(\d+)_(tie)?(\d+)", inst.getName())
    if not match:
        continue
    if match.group(2):
        ties[int(match.group(1))].append(inst)
    else:
        sets[int(match.group(1))][int(match.group(3))] = inst
if not sets:
    fail("no spare sets in the database")


def set_centre(number):
    points = [centre(inst) for inst in sets[number].values()]
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def nearest(points, exclude=()):
    x = sum(p[0] for p in points) / len(points)
    y = sum(p[1] for p in points) / len(points)
    ranked = sorted((math.hypot(set_centre(s)[0] - x, set_centre(s)[1] - y), s) for s in sets if s not in exclude)
    return ranked[0][1]


# Metal2 held by other nets around the spare sets. A spare pin under a
# crossing Metal2 wire has no via access, and the router then shorts to it,
# so such gates are passed over.
ACCESS_HALO = 0
metal2 = db.getTech().findLayer("Metal2")


def metal2_shapes(net, window):
    found = []
    wire = net.getWire()
    if wire is None:
        return found
    path_itr = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    path_itr.begin(wire)
    while path_itr.getNextPath(path):
        while path_itr.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                x, y = path_shape.point.getX(), path_shape.point.getY()
                boxes = [(box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)
                         for box in shape.getTechVia().getBoxes() if box.getTechLayer() == metal2]
            elif shape.getTechLayer() == metal2:
                box = shape.getBox()
                boxes = [(box.xMin(), box.yMin(), box.xMax(), box.yMax())]
            else:
                boxes = []
            found += [b for b in boxes if b[0] < window[2] and b[2] > window[0] and b[1] < window[3] and b[3] > window[1]]
    return found


def pin_boxes(iterm):
    return [(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
            for layer, rect in iterm.getGeometries() if layer.getName() == "Metal1"]


# The router takes its access points from the cell alone, so a pin counts as
# free only when no Metal2 of another net comes near any of its shapes
def accessible(inst, blockers):
    for iterm in inst.getITerms():
        if not (iterm.isInputSignal() or iterm.isOutputSignal()):
            continue
        own = iterm.getNet()
        for x0, y0, x1, y1 in pin_boxes(iterm):
            if any(b[0] < x1 + ACCESS_HALO and b[2] > x0 - ACCESS_HALO and b[1] < y1 + ACCESS_HALO
                   and b[3] > y0 - ACCESS_HALO for net, b in blockers if net != own):
                return False
    return True


product_points = [centre(inst) for inst in product_registers.values()]
mad_points = [centre(inst) for inst in mad_registers]


def ranked(points):
    x = sum(p[0] for p in points) / len(points)
    y = sum(p[1] for p in points) / len(points)
    return sorted(sets, key=lambda s: math.hypot(set_centre(s)[0] - x, set_centre(s)[1] - y))


# The selection muxes come from the sets nearest the product registers, the
# zero test from those nearest both register groups
both_points = product_points + mad_points
search = sorted(set(ranked(product_points)[:3] + ranked(both_points)[:3]))
window_sets = [inst for number in search for inst in sets[number].values()]
window = (min(i.getBBox().xMin() for i in window_sets) - 5000, min(i.getBBox().yMin() for i in window_sets) - 5000,
          max(i.getBBox().xMax() for i in window_sets) + 5000, max(i.getBBox().yMax() for i in window_sets) + 5000)
rerouted = {net.getName() for net in mad_nets + list(k_nets.values())}
rerouted |= {register.findITerm("D").getNet().getName() for register in product_registers.values()}
rerouted |= {net.getName() for number in search for tie in ties[number] for net in [tie.findITerm("L_LO").getNet()] if net}
blockers = [(net, box) for net in block.getNets() if not net.isSpecial() and net.getName() not in rerouted
            for box in metal2_shapes(net, window)]
blocked = set()
for number in search:
    for inst in sets[number].values():
        if not accessible(inst, blockers):
            blocked.add(inst.getName())

taken = set()


def take(master):
    order = ranked(product_points) if master == "mux2_1" else ranked(both_points)
    for number in order[:3]:
        for index in sorted(sets[number]):
            inst = sets[number][index]
            if inst.getMaster().getName() == f"sg13g2_{master}" and inst.getName() not in taken | blocked:
                taken.add(inst.getName())
                return inst
    fail(f"no accessible {master} left in the three spare sets nearest its registers")


# ----------------------------------------------------------------------------
# Netlist edit
# ----------------------------------------------------------------------------

changed = set()
used = []
released = 0


def new_net(name):
    net = odb.dbNet_create(block, name)
    if net is None:
        fail(f"net {name} exists already")
    changed.add(net)
    return net


def connect(inst, pins):
    global released
    for pin, net in pins.items():
        iterm = inst.findITerm(pin)
        if iterm is None:
            fail(f"{inst.getMaster().getName()} has no pin {pin}")
        old = iterm.getNet()
        if old is not None:
            changed.add(old)
            iterm.disconnect()
            released += 1
        iterm.connect(net)
        changed.add(net)


def gate(master, name, **pins):
    inst = take(master)
    inst.setDoNotTouch(False)
    output = new_net(f"eco1_{name}")
    output_pin = "X" if master in ("mux2_1", "buf_4") else "Y"
    connect(inst, {**pins, output_pin: output})
    used.append((inst, name))
    return output


# A MAD bit already at the fanout limit of the constraints hands its scan
# load to a spare buffer, which also feeds the zero test
taps = list(mad_nets)
for bit, net in enumerate(mad_nets):
    loads = [iterm for iterm in net.getITerms() if not iterm.isOutputSignal()]
    if len(loads) + 1 <= MAX_FANOUT:
        continue
    scan = [iterm for iterm in loads if iterm.getMTerm().getName() == "SCD"]
    if not scan:
        fail(f"mad[{bit}] is at the fanout limit and has no scan load to hand over")
    taps[bit] = gate("buf_4", f"mad_tap{bit}", A=net)
    scan[0].disconnect()
    scan[0].connect(taps[bit])
    changed.add(net)


# The zero test of the MAD: OR of the bits as NOR, NAND and AOI stages
def any_set(bits, tag):
    nets = [taps[bit] for bit in bits]
    pairs = [gate("nor2_2", f"{tag}_nor{i}", A=nets[2 * i], B=nets[2 * i + 1]) for i in range(4)]
    quads = [gate("nand2_2", f"{tag}_nand{i}", A=pairs[2 * i], B=pairs[2 * i + 1]) for i in range(2)]
    rest = nets[8:]
    return quads, rest


if form == "kmux":
    # mad == 0 selects k_sample into product_q[7:4]; k x 0 leaves those bits 0
    quads, rest = any_set(range(MAD_BITS), "mad")
    high = [gate("inv_4", f"mad_inv{bit}", A=net) for bit, net in zip(range(8, 12), rest)]
    pairs = [gate("nand2_2", f"mad_or{i}", A=high[2 * i], B=high[2 * i + 1]) for i in range(2)]
    low_zero = gate("a21oi_1", "mad_low_zero", A1=quads[0], A2=quads[0], B1=quads[1])
    high_zero = gate("a21oi_1", "mad_high_zero", A1=pairs[0], A2=pairs[0], B1=pairs[1])
    nonzero = gate("a21oi_1", "mad_nonzero", A1=low_zero, A2=high_zero)
    for bit in PRODUCT_BITS:
        d_pin = product_registers[bit].findITerm("D")
        product = d_pin.getNet()
        changed.add(product)
        d_pin.disconnect()
        selected = gate("mux2_1", f"product_d{bit}", A0=k_nets[bit], A1=product, S=nonzero)
        d_pin.connect(selected)
else:
    # mad[0] reads 1 to the product when mad[11:1] is 0
    quads, rest = any_set(range(1, 9), "mad")
    upper = [gate("inv_4", f"mad_inv{bit}", A=taps[bit]) for bit in (9, 10)]
    pair = gate("nand2_2", "mad_or9", A=upper[0], B=upper[1])
    low_zero = gate("a21oi_1", "mad_low_zero", A1=quads[0], A2=quads[0], B1=quads[1])
    high_zero = gate("a21oi_1", "mad_high_zero", A1=pair, A2=pair, B1=taps[11])
    nonzero = gate("a21oi_1", "mad_nonzero", A1=low_zero, A2=high_zero)
    bit0_low = gate("inv_4", "mad_inv0", A=taps[0])
    floored = gate("nand2_2", "mad_floor0", A=bit0_low, B=nonzero)
    for iterm in list(mad_nets[0].getITerms()):
        inst = iterm.getInst()
        if iterm.isOutputSignal() or iterm.getMTerm().getName() == "SCD" or inst in [u[0] for u in used]:
            continue
        iterm.disconnect()
        iterm.connect(floored)
    changed.add(mad_nets[0])

for inst, _ in used:
    inst.setDoNotTouch(True)

for inst, name in used:
    for iterm in inst.getITerms():
        if iterm.isInputSignal() and iterm.getNet() is None:
            fail(f"{inst.getName()} ({name}) input {iterm.getMTerm().getName()} left open")

# A tie whose loads were all taken would be left driving nothing, and a
# netlist reader drops such a cell. It takes over one input of an unused
# spare gate of its set from another tie instead.
used_names = {inst.getName() for inst, _ in used}
rebalanced = []
for net in list(changed):
    if not net.getName().startswith("spare_") or len(net.getITerms()) > 1:
        continue
    number = int(net.getName().split("_")[1])
    donors = [iterm for inst in sets[number].values() if inst.getName() not in used_names | blocked
              for iterm in inst.getITerms()
              if iterm.isInputSignal() and iterm.getNet() is not None and len(iterm.getNet().getITerms()) > 2]
    if not donors:
        fail(f"{net.getName().replace(chr(92), '')} has no load left and set {number} no input to give it")
    iterm = donors[0]
    inst = iterm.getInst()
    changed.add(iterm.getNet())
    inst.setDoNotTouch(False)
    iterm.disconnect()
    iterm.connect(net)
    inst.setDoNotTouch(True)
    rebalanced.append((net.getName(), inst.getName(), iterm.getMTerm().getName()))

changed = sorted(changed, key=lambda net: net.getName())

used_sets = sorted({int(inst.getName().split("_")[1]) for inst, _ in used})
note(f"ECO1 floor, form {form}")
for number in used_sets:
    x, y = set_centre(number)
    note(f"  spare set {number:>3} at ({x / dbu:8.1f}, {y / dbu:7.1f}) um")
for first, second in zip(used_sets, used_sets[1:]):
    distance = math.hypot(*(a - b for a, b in zip(set_centre(first), set_centre(second)))) / dbu
    note(f"  sets {first} and {second} {distance:.1f} um apart")
note(f"  spare gates passed over for blocked pins {len(blocked)}: {' '.join(sorted(blocked))}")
note(f"  spare gates used {len(used)}, tie connections released {released}")
for inst, name in used:
    x, y = centre(inst)
    note(f"    {inst.getName():14s} {inst.getMaster().getName():16s} ({x / dbu:8.1f}, {y / dbu:7.1f}) {name}")
note(f"  tie nets left without loads and given an unused spare input {len(rebalanced)}")
for name, inst_name, pin in rebalanced:
    note(f"    {name}: {inst_name}/{pin}")
note(f"  nets changed {len(changed)}")
for net in changed:
    note(f"    {net.getName().replace(chr(92), '')}")

if not route:
    odb.write_db(db, target)
    sys.exit(0)

# ----------------------------------------------------------------------------
# Routing of the changed nets alone
# ----------------------------------------------------------------------------

# The router reroutes and shifts neighbouring wires even when they are marked
# FIXED, so every other routed net is held as special wiring for the session
# and given back its own wire afterwards.
held = []
signatures = {}
guides = {}
terminals = {}

# The router's patches (RECT in DEF) are not wire paths, and the path
# iterator leaves them out, so they are read from a DEF of the database
patch_def = target + ".patches.def"
design.evalTclString(f"write_def {patch_def}")
patches = defaultdict(list)
net_name = None
in_nets = False
rect = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")
with open(patch_def) as text:
    for line in text:
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            in_nets = False
        elif in_nets:
            start = re.match(r"\s*-\s+(\S+)", line)
            if start:
                net_name = start.group(1)
            for layer, x, y, x0, y0, x1, y1 in rect.findall(line):
                x, y = int(x), int(y)
                patches[net_name].append((layer, x + int(x0), y + int(y0), x + int(x1), y + int(y1)))
os.remove(patch_def)
for net in block.getNets():
    if net.isSpecial() or net in changed or net.getWire() is None:
        continue
    signatures[net.getId()] = wire_signature(net)
    swire = odb.dbSWire_create(net, "ROUTED")
    path_itr = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    path_itr.begin(net.getWire())
    while not hide_held and path_itr.getNextPath(path):
        while path_itr.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                odb.dbSBox_create(swire, shape.getTechVia(), path_shape.point.getX(), path_shape.point.getY(), "NONE")
            else:
                box = shape.getBox()
                odb.dbSBox_create(swire, shape.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), "NONE")
    for layer, x0, y0, x1, y1 in ([] if hide_held else patches.get(net.getName(), [])):
        odb.dbSBox_create(swire, db.getTech().findLayer(layer), x0, y0, x1, y1, "NONE")
    net.setSpecial()

    # Routing destroys the wire of a special net, so the wire is set aside
    wire = net.getWire()
    wire.detach()
    held.append((net, swire, wire))

    # The router finds no access point for a pin of a special net and stops
    # (DRT-0300), so the held nets give up their terminals for the session
    terminals[net.getId()] = list(net.getITerms()), []
    for iterm in terminals[net.getId()][0]:
        untouchable = iterm.getInst().isDoNotTouch()
        iterm.getInst().setDoNotTouch(False)
        iterm.disconnect()
        iterm.getInst().setDoNotTouch(untouchable)

    # The release's route guides would send the router after held nets
    guides[net.getId()] = []
    for guide in net.getGuides():
        box = guide.getBox()
        guides[net.getId()].append((guide.getLayer(), guide.getViaLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()),
                                    guide.isCongested(), guide.isJumper(), guide.isConnectedToTerm()))
    net.clearGuides()

for net in changed:
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
note(f"  nets held as special wiring {len(held)}, with {sum(len(p) for p in patches.values())} patches")

min_layer = os.environ.get("MIN_ROUTING_LAYER", "Metal2")
max_layer = os.environ.get("MAX_ROUTING_LAYER", "Metal5")
drc_report = os.environ.get("RFI_ECO1_DRC_REPORT", target + ".drc.rpt")
design.evalTclString(f"set_thread_count {os.environ.get('RFI_ECO1_THREADS', '4')}")
design.evalTclString(f"set_routing_layers -signal {min_layer}-{max_layer}")
for command in ("global_route -verbose", f"detailed_route -output_drc {drc_report} -verbose 1"):
    outcome = design.evalTclString(f"if {{[catch {{{command}}} message]}} {{set message}} else {{set ok 1}}")
    if outcome != "1":
        fail(f"{command.split()[0]} failed: {outcome}")
violations = int(design.evalTclString("drt::detailed_route_num_drvs"))

for net, swire, wire in held:
    odb.dbSWire_destroy(swire)
    net.clearSpecial()
    wire.attach(net)
    iterms, bterms = terminals[net.getId()]
    for iterm in iterms:
        untouchable = iterm.getInst().isDoNotTouch()
        iterm.getInst().setDoNotTouch(False)
        iterm.connect(net)
        iterm.getInst().setDoNotTouch(untouchable)
    for layer, via_layer, box, congested, jumper, on_term in guides[net.getId()]:
        guide = odb.dbGuide.create(net, layer, via_layer, odb.Rect(*box), congested)
        guide.setIsJumper(jumper)
        guide.setIsConnectedToTerm(on_term)

moved = [net.getName() for net, _, _ in held if wire_signature(net) != signatures[net.getId()]]
open_nets = [net.getName() for net in changed if net.getWire() is None and len(net.getITerms()) + len(net.getBTerms()) > 1]

# The router saw the held nets as special wiring, so the changed nets are
# checked again against them as ordinary nets
check_report = os.environ.get("RFI_ECO1_CHECK_REPORT", target + ".check.rpt")
corners = [(shape[-4], shape[-3], shape[-2], shape[-1]) if shape[0] != "via" else (shape[2], shape[3], shape[2], shape[3])
           for net in changed for shape in wire_signature(net)]
margin = 5 * dbu
area = (min(c[0] for c in corners) - margin, min(c[1] for c in corners) - margin,
        max(c[2] for c in corners) + margin, max(c[3] for c in corners) + margin)
outcome = design.evalTclString(
    f"if {{[catch {{drt::check_drc -box {{{' '.join(str(v) for v in area)}}} -output_file {check_report} "
    f"-marker_name eco1}} message]}} {{set message}} else {{set ok 1}}")
if outcome != "1":
    fail(f"check_drc failed: {outcome}")
changed_names = {net.getName() for net in changed}
with open(check_report) as text:
    sources = re.findall(r"srcs:(.*)", text.read())
conflicts = [line.strip() for line in sources
             if any(name.replace("net:", "") in changed_names for name in line.split())]
note(f"  checked area ({area[0] / dbu:.1f}, {area[1] / dbu:.1f}) to ({area[2] / dbu:.1f}, {area[3] / dbu:.1f}) um")
note(f"  markers on changed nets after the held nets were given back {len(conflicts)}")
for line in conflicts[:20]:
    note(f"    {line}")

# No diode may be added, so an antenna miss on a changed net stops the ECO
antenna_report = os.environ.get("RFI_ECO1_ANTENNA_REPORT", target + ".antenna.rpt")
antenna_nets = int(design.evalTclString(f"check_antennas -report_file {antenna_report}"))

note(f"  router violations {violations}")
note(f"  nets with antenna violations {antenna_nets}")
note(f"  held nets whose wire changed {len(moved)}")
note(f"  changed nets left unrouted {len(open_nets)}")
report.close()

if violations or conflicts or moved or open_nets or antenna_nets:
    fail(f"routing left {violations} violations, {len(conflicts)} markers on changed nets, {antenna_nets} antenna nets, "
         f"{len(moved)} held nets changed, {len(open_nets)} nets open")

odb.write_db(db, target)
