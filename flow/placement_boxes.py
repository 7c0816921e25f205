# ----------------------------------------------------------------------------
# placement_boxes.py    Instance boxes of a placed database
# ----------------------------------------------------------------------------

# Run in openroad -python; writes one line per box, in um:
# kind x0 y0 x1 y1, with kind die, macro, flop, clockgate, buffer, logic or pin.

import sys

import odb

database_path, boxes_path = sys.argv[1], sys.argv[2]
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
unit = block.getDbUnitsPerMicron()


def line(kind, box):
    return f"{kind} {box.xMin() / unit:.3f} {box.yMin() / unit:.3f} {box.xMax() / unit:.3f} {box.yMax() / unit:.3f}\n"


def kind_of(master):
    name = master.getName()
    if master.isBlock():
        return "macro"
    if master.isFiller() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
        return None
    if "dfr" in name or "sdfr" in name or "dllr" in name:
        return "flop"
    if "gcp" in name:
        return "clockgate"
    if "buf" in name or "inv" in name:
        return "buffer"
    return "logic"


with open(boxes_path, "w") as output:
    output.write(line("die", block.getDieArea()))
    for instance in block.getInsts():
        kind = kind_of(instance.getMaster())
        if kind:
            output.write(line(kind, instance.getBBox()))
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in term.getBPins():
            for box in pin.getBoxes():
                output.write(line("pin", box))
