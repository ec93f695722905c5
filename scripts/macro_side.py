"""Nets whose driver lies on the other side of a macro from every load: the driver is below (above, left of,
right of) the macro within its span, and every load is above (below, right of, left of) it, so the net's
wire must go round the macro. Run with openroad -python."""
import argparse
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--list", type=int, default=15)
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
if block is None:
    sys.exit("FAIL no block in " + args.odb)
macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
if not macros:
    sys.exit("FAIL no macro in " + args.odb)

found = []
for net in block.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
        continue
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if len(drivers) != 1:
        continue
    found_pin, x, y = drivers[0].getAvgXY()
    loads = []
    for iterm in net.getITerms():
        if iterm.isInputSignal():
            found_load, lx, ly = iterm.getAvgXY()
            if found_load:
                loads.append((lx, ly))
    if not found_pin or not loads:
        continue
    for macro in macros:
        within_x = macro.xMin() <= x <= macro.xMax() and all(macro.xMin() <= lx <= macro.xMax() for lx, _ in loads)
        within_y = macro.yMin() <= y <= macro.yMax() and all(macro.yMin() <= ly <= macro.yMax() for _, ly in loads)
        across = None
        if within_x and y < macro.yMin() and all(ly > macro.yMax() for _, ly in loads):
            across = macro.yMax() - y
        elif within_x and y > macro.yMax() and all(ly < macro.yMin() for _, ly in loads):
            across = y - macro.yMin()
        elif within_y and x < macro.xMin() and all(lx > macro.xMax() for lx, _ in loads):
            across = macro.xMax() - x
        elif within_y and x > macro.xMax() and all(lx < macro.xMin() for lx, _ in loads):
            across = x - macro.xMin()
        if across is not None:
            # a buffer or inverter whose own input comes from the loads' side, or from beside the macro, could
            # sit on the loads' side; one whose input comes from its own side carries a detour that its input forces
            movable = False
            cell = drivers[0].getInst()
            if cell.getMaster().getName().split("__")[-1].split("_")[0] in ("buf", "inv", "clkbuf", "clkinv"):
                inputs = [iterm for iterm in cell.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]
                sources = [iterm for iterm in inputs[0].getNet().getITerms() if iterm.isOutputSignal()] if inputs else []
                if len(sources) == 1:
                    _, sx, sy = sources[0].getAvgXY()
                    same_side = ((y < macro.yMin() and sy < macro.yMin()) or (y > macro.yMax() and sy > macro.yMax())) \
                        if within_x else ((x < macro.xMin() and sx < macro.xMin()) or (x > macro.xMax() and sx > macro.xMax()))
                    movable = not same_side
            wire = net.getWire()
            found.append((across, net.getName(), drivers[0].getInst().getName(), x / 1000, y / 1000, len(loads),
                          wire.getLength() / 1000 if wire else 0.0, drivers[0].getInst().getMaster().getName(), movable))
            break

found.sort(reverse=True)
print("macro_side: %d nets have their driver across a macro from every load" % len(found))
kinds = {}
for item in found:
    kind = item[7].replace("sky130_fd_sc_hd__", "").rsplit("_", 1)[0]
    kinds[kind] = kinds.get(kind, 0) + 1
print("  of these, %d are buffers or inverters whose input comes from the loads' side or from beside the macro"
      % sum(1 for item in found if item[8]))
print("  drivers by cell: " + ", ".join("%s %d" % (kind, count) for kind, count in sorted(kinds.items(), key=lambda k: -k[1])))
for across, name, driver, x, y, loads, routed, _, _ in found[:args.list]:
    print("  %-44s driver %-40s at (%7.1f, %7.1f) um, %3d loads, %6.1f um across, routed %7.1f um"
          % (name, driver, x, y, loads, across / 1000, routed))
