import argparse
import collections
import math

import numpy
import odb

# Fits per-layer wire resistance and capacitance to an extraction of a routed database, and
# measures how far the flow's estimates lie from that extraction. Run as:
# openroad -python -no_init -exit scripts/fit_parasitics.py --odb ROUTED --spef EXTRACTED --lef TECH_LEF
#     [--estimate NAME=SPEF ...] [--tcl OUT]
parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--spef", required=True, help="extraction of the routed database, at the slow corner")
parser.add_argument("--lef", required=True, help="technology LEF, for the resistance of each cut")
parser.add_argument("--scale", type=float, default=1.12, help="the slow corner's capacitance scale")
parser.add_argument("--fast-scale", type=float, default=0.88, help="the fast corner's capacitance scale")
parser.add_argument("--estimate", action="append", default=[], help="NAME=SPEF of an estimate to judge")
parser.add_argument("--tcl", help="layer parasitics to write for the flow")
parser.add_argument("--note", default="", help="where the routed database came from, for the written file")
parser.add_argument("--minimum", type=float, default=20.0, help="shortest net in um that the fit reads")
arguments = parser.parse_args()

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CUTS = ["Via1", "Via2", "Via3", "Via4"]


def fail(message):
    raise SystemExit(f"fit parasitics: FAIL {message}")


def cut_resistance(path):
    """Ohms per cut of every cut layer that the technology LEF gives a resistance."""
    found = {}
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) == 2 and words[0] == "LAYER":
                layer = words[1]
            elif len(words) == 2 and words[0] == "END":
                layer = None
            elif layer and len(words) >= 2 and words[0] == "RESISTANCE" and words[1] != "RPERSQ":
                found[layer] = float(words[1].rstrip(";"))
    missing = [cut for cut in CUTS if cut not in found]
    if missing:
        fail(f"{path} gives no resistance for {' '.join(missing)}")
    return found


def read_spef(path):
    """Total capacitance in pF and total resistance in ohm of every net of a SPEF file."""
    names = {}
    capacitance = {}
    resistance = collections.Counter()
    c_unit = r_unit = None
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_unit = float(value) * {"PF": 1.0, "FF": 1e-3}[unit]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_unit = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit]
            elif line.startswith("*D_NET"):
                token, total = line.split()[1:3]
                net = names.get(token, token).replace("\\", "")
                capacitance[net] = float(total) * c_unit
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif line.startswith("*END"):
                net = None
                section = None
            elif section == "res" and net is not None and line.strip():
                resistance[net] += float(line.split()[3]) * r_unit
            elif net is None and line.startswith("*") and not line.startswith("*NAME_MAP") and line[1].isdigit():
                token, name = line.split()[:2]
                names[token] = name
    if c_unit is None or r_unit is None:
        fail(f"{path} has no C_UNIT or R_UNIT line")
    if not capacitance:
        fail(f"{path} has no net")
    return capacitance, resistance


def routed_geometry(block):
    """Length in um by metal layer and via count by cut layer of every routed signal and clock net."""
    units = block.getDbUnitsPerMicron()
    decoder = odb.dbWireDecoder()
    found = {}
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        lengths = collections.Counter()
        vias = collections.Counter()
        decoder.begin(wire)
        layer = None
        last = None
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                          odb.dbWireDecoder.VWIRE):
                layer = decoder.getLayer()
                last = None
            elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                x, y = decoder.getPoint()[:2]
                if last is not None and layer is not None:
                    lengths[layer.getName()] += (abs(x - last[0]) + abs(y - last[1])) / units
                last = (x, y)
            elif opcode in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
                via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
                bottom, top = via.getBottomLayer(), via.getTopLayer()
                vias[bottom.getUpperLayer().getName()] += 1
                layer = top if layer is not None and layer.getName() == bottom.getName() else bottom
        kind = "clock" if net.getSigType() == "CLOCK" else "signal"
        found[net.getName()] = (kind, lengths, vias)
    if not found:
        fail("no routed net in the database")
    return found


def fit(rows, values):
    solution, residual, rank, _ = numpy.linalg.lstsq(numpy.array(rows), numpy.array(values), rcond=None)
    if rank < len(rows[0]):
        fail(f"fit is singular (rank {rank} of {len(rows[0])})")
    return solution


database = odb.dbDatabase.create()
odb.read_db(database, arguments.odb)
block = database.getChip().getBlock()
geometry = routed_geometry(block)
capacitance, resistance = read_spef(arguments.spef)
via_ohms = cut_resistance(arguments.lef)

# Capacitance is fitted at nominal rules, the slow corner's scale taken out, and resistance less
# the cuts' share at the technology LEF's resistance per cut.
table = {}
for kind in ("signal", "clock"):
    rows, farads, ohms, used = [], [], [], []
    for name, (each, lengths, vias) in geometry.items():
        if each != kind or name not in capacitance or sum(lengths.values()) < arguments.minimum:
            continue
        rows.append([lengths[layer] for layer in METALS])
        farads.append(capacitance[name] / arguments.scale * 1e3)
        ohms.append(resistance[name] - sum(vias[cut] * via_ohms[cut] for cut in CUTS))
        used.append(name)
    if len(rows) < 50:
        fail(f"only {len(rows)} {kind} nets to fit")
    usage = numpy.array(rows).sum(axis=0)
    columns = [i for i, total in enumerate(usage) if total > 0.002 * usage.sum()]
    reduced = [[row[i] for i in columns] for row in rows]
    per_um_c = dict.fromkeys(METALS, math.nan)
    per_um_r = dict.fromkeys(METALS, math.nan)
    for i, value in zip(columns, fit(reduced, farads)):
        per_um_c[METALS[i]] = value
    for i, value in zip(columns, fit(reduced, ohms)):
        per_um_r[METALS[i]] = value
    share = {METALS[i]: usage[i] / usage.sum() for i in range(len(METALS))}
    table[kind] = (len(rows), per_um_c, per_um_r, share)

print("fit parasitics: routed and extracted nets per kind, nominal rules (slow corner capacitance / %.2f)"
      % arguments.scale)
print("%-8s %-7s %8s %12s %12s" % ("kind", "layer", "share", "fF/um", "ohm/um"))
for kind, (count, per_um_c, per_um_r, share) in table.items():
    for layer in METALS:
        print("%-8s %-7s %7.1f%% %12.4f %12.4f" % (kind, layer, 100 * share[layer], per_um_c[layer], per_um_r[layer]))
    print(f"fit parasitics: {kind} fitted on {count} nets")

# judge each estimate per net against the extraction
for item in arguments.estimate:
    name, path = item.split("=", 1)
    estimated, estimated_r = read_spef(path)
    for kind in ("signal", "clock"):
        for label, low in (("all", 0.0), ("above 0.1 pF", 0.1)):
            pairs = [(estimated[net], capacitance[net], estimated_r[net], resistance[net])
                     for net, (each, lengths, _) in geometry.items()
                     if each == kind and net in estimated and net in capacitance and capacitance[net] > low]
            if not pairs:
                print(f"fit parasitics: {name} {kind} {label}: no nets")
                continue
            est, ext, est_r, ext_r = (numpy.array(column) for column in zip(*pairs))
            ratio = est / numpy.maximum(ext, 1e-6)
            print("fit parasitics: %s %s %s: %d nets, capacitance estimate/extraction total %.3f, "
                  "median %.3f, 10th %.3f, 90th %.3f; resistance total %.3f"
                  % (name, kind, label, len(pairs), est.sum() / ext.sum(), numpy.median(ratio),
                     numpy.percentile(ratio, 10), numpy.percentile(ratio, 90), est_r.sum() / max(ext_r.sum(), 1e-9)))

if arguments.tcl:
    signal = table["signal"]
    clock = table["clock"]
    with open(arguments.tcl, "w") as out:
        out.write("# written by scripts/fit_parasitics.py from a routed database and its extraction %s\n" % arguments.note)
        out.write("# Metal1 and the top layers keep the platform's figures.\n")
        out.write("source $::env(PLATFORM_DIR)/setRC.tcl\n")
        for corner, scale in (("slow", arguments.scale), ("fast", arguments.fast_scale)):
            for layer in METALS:
                c, r = signal[1][layer], signal[2][layer]
                if math.isnan(c) or math.isnan(r) or c <= 0 or r <= 0:
                    continue
                out.write("set_layer_rc -corner %s -layer %s -resistance %.5E -capacitance %.5E\n"
                          % (corner, layer, r * 1e-3, c * scale * 1e-3))
            for cut in CUTS:
                out.write("set_layer_rc -corner %s -via %s -resistance %.5E\n" % (corner, cut, via_ohms[cut] * 1e-3))
            for kind, values in (("signal", signal), ("clock", clock)):
                c = sum(values[3][layer] * values[1][layer] for layer in METALS if not math.isnan(values[1][layer]))
                r = sum(values[3][layer] * values[2][layer] for layer in METALS if not math.isnan(values[2][layer]))
                out.write("set_wire_rc -corner %s -%s -resistance %.5E -capacitance %.5E\n"
                          % (corner, kind, r * 1e-3, c * scale * 1e-3))
    print(f"fit parasitics: wrote {arguments.tcl}")
