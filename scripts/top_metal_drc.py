import argparse
import os
import subprocess
import sys

import klayout.db as db
import klayout.rdb as rdb

# Device layers and Metal1 to Via4, with their pin, fill and slit shapes. Signoff's DRC checks them
# with the main rules. The kit's full rules over them took over an hour a tile on this die.
LOWER_LAYERS = {1, 5, 6, 7, 8, 10, 14, 19, 28, 29, 30, 31, 44, 46, 49, 50, 66}

# The kit's bond pad against its I/O cell breaks the pad exit rule, and the bond pad holds TopVia2
# under its opening. Such markers within the 7 um exit length of a bond pad are noted and not counted.
BOND_PAD_RULES = ("Pad.fR", "Pad.kR")
EXIT_LENGTH = 7.0


def cut(source, target, top_name):
    layout = db.Layout()
    layout.read(source)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"top metal drc: FAIL, no cell {top_name} in {source}")
    bond_pads = db.Region()
    for instance in top.each_inst():
        if instance.cell.name.startswith("bondpad"):
            bond_pads.insert(instance.bbox())
    cut_layout = db.Layout()
    cut_layout.dbu = layout.dbu
    cut_top = cut_layout.create_cell(top_name)
    layers = 0
    shapes = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in LOWER_LAYERS:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        cut_top.shapes(cut_layout.layer(info.layer, info.datatype)).insert(region)
        layers += 1
        shapes += region.count()
    if layers == 0:
        sys.exit(f"top metal drc: FAIL, nothing above Via4 in {source}")
    cut_layout.write(target)
    print(f"top metal drc: cut {layers} layers, {shapes} shapes, {bond_pads.count()} bond pads")
    return bond_pads.sized(round(EXIT_LENGTH / layout.dbu)).merged(), layout.dbu


def run_deck(deck, cut_gds, top_name, report, log, threads):
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={cut_gds}", "-rd", f"topcell={top_name}",
               "-rd", f"report={report}", "-rd", f"log={log}", "-rd", f"threads={threads}"]
    try:
        with open(log + ".out", "w") as out:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=3600).returncode
    except subprocess.TimeoutExpired:
        sys.exit(f"top metal drc: FAIL, {os.path.basename(deck)} did not end within 3600 s")
    if status != 0 or not os.path.isfile(report):
        sys.exit(f"top metal drc: FAIL, {os.path.basename(deck)} ended with status {status}, see {log}.out")


def markers(report, bond_pads, dbu):
    database = rdb.ReportDatabase("")
    database.load(report)
    counted = {}
    noted = 0
    for category in database.each_category():
        name = category.name()
        for item in database.each_item_per_category(category.rdb_id()):
            box = db.DBox()
            for value in item.each_value():
                if value.is_box():
                    box += value.box()
                elif value.is_polygon():
                    box += value.polygon().bbox()
                elif value.is_edge_pair():
                    box += value.edge_pair().bbox()
                elif value.is_edge():
                    box += value.edge().bbox()
            inside = db.Region(box.to_itype(dbu)).inside(bond_pads)
            if name.startswith(BOND_PAD_RULES) and not box.empty() and not inside.is_empty():
                noted += 1
                continue
            counted.setdefault(name, []).append(box.center())
    return counted, noted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", default="4")
    options = parser.parse_args()
    options.work = os.path.abspath(options.work)
    os.makedirs(options.work, exist_ok=True)
    decks = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc")
    cut_gds = os.path.join(options.work, "top_metal.gds")
    bond_pads, dbu = cut(options.gds, cut_gds, options.top)
    failed = 0
    own_spacing = os.path.join(os.path.dirname(os.path.abspath(__file__)), "top_metal_spacing.drc")
    for label, deck in (("main", os.path.join(decks, "ihp-sg13g2.drc")),
                        ("maximal", os.path.join(decks, "rule_decks/sg13g2_maximal.drc")),
                        ("spacing", own_spacing)):
        report = os.path.join(options.work, f"{label}.lyrdb")
        run_deck(deck, cut_gds, options.top, report,
                 os.path.join(options.work, f"{label}.log"), options.threads)
        counted, noted = markers(report, bond_pads, dbu)
        total = sum(len(places) for places in counted.values())
        print(f"top metal drc: {label} rules, {total} markers, {noted} in bond pads noted")
        for name, places in sorted(counted.items()):
            shown = ", ".join(f"({place.x:.2f}, {place.y:.2f})" for place in places[:4])
            print(f"top metal drc: {label} {name} {len(places)} at {shown}")
        failed += total
    print(f"top metal drc: {'FAIL' if failed else 'PASS'}, {failed} markers above Via4")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
