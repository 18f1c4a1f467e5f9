import os
import sys

import odb

# Run as: openroad -python -no_init -exit scripts/check_signal_layers.py, with SIGNAL_LAYERS_ODB
# naming the routed database and SIGNAL_LAYERS_CASE, if set, a Python file that alters it in memory.
# The 56 port nets carry the special flag as the grid's nets do. Nets are therefore told apart by
# signal type, and only POWER and GROUND nets are left to the grid.
LOWER = {"Cont", "Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5"}
UPPER = {"TopVia1", "TopMetal1", "TopVia2", "TopMetal2"}
SUPPLY = {"POWER", "GROUND"}
SHOWN = 5


def stop(message):
    print(f"signal layers: FAIL {message}")
    sys.exit(1)


path = os.environ.get("SIGNAL_LAYERS_ODB", "")
if not path or not os.path.isfile(path):
    stop(f"no database at '{path}'")
database = odb.dbDatabase.create()
odb.read_db(database, path)
chip = database.getChip()
block = chip.getBlock() if chip else None
if block is None:
    stop(f"no block in {path}")
tech = database.getTech()
for name in UPPER | {"Metal5"}:
    if tech.findLayer(name) is None:
        stop(f"layer {name} is not in the technology of {path}")
units = block.getDbUnitsPerMicron()

case = os.environ.get("SIGNAL_LAYERS_CASE", "")
if case:
    print(f"signal layers: case {case}")
    exec(open(case).read(), {"odb": odb, "block": block})


def via_layers(via):
    layers = {box.getTechLayer().getName() for box in via.getBoxes() if box.getTechLayer()}
    return layers | {via.getBottomLayer().getName(), via.getTopLayer().getName()}


def inside(box, outer):
    return (outer[0] <= box[0] and outer[1] <= box[1] and box[2] <= outer[2] and box[3] <= outer[3])


# pin shapes of pad and bond pad cells, by layer
def pad_pins(net):
    pins = {}
    for iterm in net.getITerms():
        master = iterm.getInst().getMaster()
        if not (master.isPad() or master.getType().startswith("COVER")):
            continue
        for layer, rect in iterm.getGeometries():
            pins.setdefault(layer.getName(), []).append((rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
    return pins


# A shape above Metal5 belongs to the cell when each of its metal layers lies inside a pin of a pad or
# bond pad cell on the same net. A via's cut layer needs no pin of its own.
def excused(layers, box, pins):
    metals = [name for name in layers if name in UPPER | LOWER and tech.findLayer(name).getType() == "ROUTING"]
    return bool(metals) and all(any(inside(box, pin) for pin in pins.get(name, [])) for name in metals)


def shapes(net):
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        item = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(item):
                shape = item.shape
                box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    yield "via", via_layers(via), box
                else:
                    yield "wire", {shape.getTechLayer().getName()}, box
    for special in net.getSWires():
        for sbox in special.getWires():
            box = (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())
            if sbox.isVia():
                via = sbox.getTechVia() or sbox.getBlockVia()
                yield "via", via_layers(via), box
            else:
                yield "wire", {sbox.getTechLayer().getName()}, box
    for bterm in net.getBTerms():
        for pin in bterm.getBPins():
            for pbox in pin.getBoxes():
                box = (pbox.xMin(), pbox.yMin(), pbox.xMax(), pbox.yMax())
                yield "pin", {pbox.getTechLayer().getName()}, box


# every wire, via and port pin of the signal and clock nets
nets = 0
counts = {"wire": 0, "via": 0, "pin": 0}
left_to_cells = 0
offenders = []
offending_nets = set()
unknown = set()
for net in block.getNets():
    if net.getSigType() in SUPPLY:
        continue
    nets += 1
    pins = None
    for kind, layers, box in shapes(net):
        counts[kind] += 1
        unknown |= layers - LOWER - UPPER
        high = layers & UPPER
        if not high:
            continue
        if pins is None:
            pins = pad_pins(net)
        if excused(layers, box, pins):
            left_to_cells += 1
            continue
        offending_nets.add(net.getName())
        cuts = [name for name in high if tech.findLayer(name).getType() == "CUT"]
        top = cuts[0] if cuts else max(high, key=lambda name: tech.findLayer(name).getNumber())
        offenders.append(f"{net.getName()} {kind} on {top} at {box[0] / units:.3f} {box[1] / units:.3f} um")

if nets == 0:
    stop(f"no signal nets in {path}")
if counts["wire"] == 0:
    stop(f"no routed wire on the {nets} signal nets of {path}")
if unknown:
    stop(f"unknown layers {', '.join(sorted(unknown))} on signal nets")

read = (f"{counts['wire']} wire shapes, {counts['via']} vias and {counts['pin']} port pin "
        f"shapes read, {left_to_cells} above Metal5 inside pad or bond pad pins")
if offenders:
    shown = ", ".join(offenders[:SHOWN])
    more = f" and {len(offenders) - SHOWN} more" if len(offenders) > SHOWN else ""
    print(f"signal layers: FAIL {len(offending_nets)} of {nets} signal nets above Metal5 in {len(offenders)} "
          f"shapes, {shown}{more} ({read})")
    sys.exit(1)
print(f"signal layers: PASS 0 of {nets} signal nets above Metal5 ({read})")
