import argparse
import os
import re
import subprocess
import sys

import klayout.db as db
import klayout.rdb as rdb

# The kit's antenna deck counts a diode or a driver on a net from the lowest metal, even where only
# a higher metal joins it, and so passes most nets into the SRAMs. In this copy a diode counts on a
# layer only when the metal up to that layer joins it, and a driver's diffusion counts the same way.
SUBSTITUTIONS = (
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", "area(d) > 0.16 ? 0 : area(#{var})"),
)

# cumulative ratio of each rule's layer
CUMULATIVE = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}


def strict_deck(kit_deck, target):
    text = open(kit_deck).read()
    for pattern, replacement in SUBSTITUTIONS:
        text, count = re.subn(pattern, lambda match: replacement, text)
        if count == 0:
            sys.exit(f"strict antenna: FAIL, '{pattern}' is not in {kit_deck}")
    text, count = re.subn(r"^ *script_dir = .*$", f"  script_dir = '{os.path.dirname(kit_deck)}'", text,
                          flags=re.MULTILINE)
    if count != 1:
        sys.exit(f"strict antenna: FAIL, no script_dir line in {kit_deck}")
    with open(target, "w") as out:
        out.write(text)


def judged_markers(report, tolerance):
    database = rdb.ReportDatabase("")
    database.load(report)
    over = []
    standing = 0
    for category in database.each_category():
        name = category.name()
        limit = re.search(r"= *([0-9]+(?:\.[0-9]+)?)\.?$", category.description.strip())
        layer = re.match(r"Ant\.[bdef]_(\w+)$", name)
        for item in database.each_item_per_category(category.rdb_id()):
            place = db.DBox()
            values = {}
            for value in item.each_value():
                if value.is_polygon():
                    place += value.polygon().bbox()
                elif value.is_box():
                    place += value.box()
                elif value.is_float() and value.tag_id:
                    values[database.tag_name(value.tag_id)] = value.float()
            ratio = None
            if layer and limit:
                key = CUMULATIVE.get(layer.group(1))
                if key not in values:
                    sys.exit(f"strict antenna: FAIL, {name} marker without its ratio {key}")
                ratio = values[key]
                if ratio <= float(limit.group(1)) * tolerance:
                    standing += 1
                    continue
            over.append((name, ratio, place.center()))
    return over, standing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", default="4")
    parser.add_argument("--tolerance", type=float, default=1.1)
    parser.add_argument("--timeout", type=int, default=7200)
    options = parser.parse_args()
    work = os.path.abspath(options.work)
    os.makedirs(work, exist_ok=True)
    kit_deck = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc")
    deck = os.path.join(work, "strict.drc")
    strict_deck(kit_deck, deck)
    report = os.path.join(work, "antenna.lyrdb")
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(options.gds)}",
               "-rd", f"topcell={options.top}", "-rd", f"report={report}",
               "-rd", f"log={os.path.join(work, 'antenna.log')}", "-rd", f"threads={options.threads}"]
    try:
        with open(os.path.join(work, "antenna.out"), "w") as out:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=options.timeout).returncode
    except subprocess.TimeoutExpired:
        sys.exit(f"strict antenna: FAIL, the deck did not end within {options.timeout} s")
    if status != 0 or not os.path.isfile(report):
        sys.exit(f"strict antenna: FAIL, the deck ended with status {status}, see {work}/antenna.out")
    over, standing = judged_markers(report, options.tolerance)
    gates = {}
    for name, ratio, place in over:
        gates.setdefault((round(place.x, 2), round(place.y, 2)), []).append((name, ratio))
    for (x, y), rules in sorted(gates.items()):
        name, ratio = rules[0]
        shown = f"ratio {ratio:.1f}" if ratio is not None else "marker"
        print(f"strict antenna: gate at ({x:.2f}, {y:.2f}) {name} {shown}, over on {len(rules)} rules")
    print(f"strict antenna: {'FAIL' if gates else 'PASS'}, {len(gates)} gates over the limit by more than "
          f"{round((options.tolerance - 1) * 100)}%, {standing} markers within it")
    sys.exit(1 if over else 0)


if __name__ == "__main__":
    main()
