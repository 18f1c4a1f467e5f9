#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

UTILIZATION = 0.50
# the specification's goal for the die's side
DIE_SIDE = 2280.0
KEEP_OUT = 200.0
BUS_GAP = 130.0
COLUMN_EAST_ROOM = 30.0
MACRO_SPACING = 10.0
# the flow's MACRO_PLACE_HALO
MACRO_HALO = 10.0
ROW = 3.78
SITE = 0.48

# ring: seal ring offset and bond pad, pad length, then room for the TopMetal core ring
SEAL_OFFSET = 70.0
BONDPAD = 70.0
PAD_LENGTH = 180.0
RING_ROOM = 40.0
PAD_WIDTH = 80.0
PAD_FIRST = 13.0

# scan twins of the flops that synthesis maps to
SCAN_TWIN = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}

# pad order per edge: west to east on north and south, south to north on east and west
PADS = {
    "WEST": ["beat_%d" % i for i in range(0, 7)] + ["vdd_west", "iovdd_west", "vss_west"]
    + ["beat_%d" % i for i in range(7, 12)] + ["test_mode", "scan_en"],
    "SOUTH": ["beat_%d" % i for i in range(12, 18)] + ["clk_dac", "vdd_south", "clk_core", "vss_south", "iovss_south"]
    + ["beat_%d" % i for i in range(18, 24)],
    "NORTH": ["beat_%d" % i for i in range(24, 32)] + ["vdd_north", "iovdd_north", "vss_north"]
    + ["spi_sck", "spi_cs_n", "spi_mosi", "spi_miso", "rst_n", "irq"],
    "EAST": ["dac_data_%d" % i for i in range(8)] + ["vdd_east", "iovss_east", "vss_east"]
    + ["dac_sync_n", "dac_ldac_n", "adc_sck", "adc_cnv", "adc_cs_n", "adc_sdo"],
}

MACRO_SIZE = {
    "RM_IHPSG13_1P_256x64_c2_bm_bist": (784.48, 118.78),
    "RM_IHPSG13_1P_256x32_c2_bm_bist": (416.64, 118.78),
    "RM_IHPSG13_2P_256x16_c2_bm_bist": (419.95, 136.97),
}

# Macros by region. The 256 x 64 pair forms the engine shelf around the engine band, the four
# gradient banks a block of two rows over the shelf around the gradient channel, where the north
# cluster would have stood, and the trace pair the east column around the trace channel, level
# with the engine band. Every pair faces its channel: MX has its pins on top, R0 at the bottom.
MACROS = [
    ("u_profile", "RM_IHPSG13_1P_256x64_c2_bm_bist", "MX", "shelf"),
    ("u_loop_state", "RM_IHPSG13_1P_256x64_c2_bm_bist", "R0", "shelf"),
    ("u_grad_bank0", "RM_IHPSG13_1P_256x32_c2_bm_bist", "MX", "gradient west"),
    ("u_grad_bank1", "RM_IHPSG13_1P_256x32_c2_bm_bist", "MX", "gradient east"),
    ("u_grad_bank2", "RM_IHPSG13_1P_256x32_c2_bm_bist", "R0", "gradient west"),
    ("u_grad_bank3", "RM_IHPSG13_1P_256x32_c2_bm_bist", "R0", "gradient east"),
    ("u_trace_metric", "RM_IHPSG13_2P_256x16_c2_bm_bist", "MX", "column"),
    ("u_trace_phase", "RM_IHPSG13_2P_256x16_c2_bm_bist", "R0", "column"),
]
# The engine band takes 380 um, above the 322 um that its logic needs at the placement density, and
# the profile SRAM stands below it. With the band at the plan's 679 um (282 um high), record 018's
# placement put a quarter of the engine's flops, the CORDIC and the multiplier south of the profile
# SRAM, and every net between them and the band went round the SRAM's west end, about 1 mm of wire.
# The gradient and trace channels hold their logic and the pin registers of their macros' functional
# pins at the placement density.
ENGINE_BAND = 380.0
GRADIENT_CHANNEL = 220.0
TRACE_CHANNEL = 130.0


def liberty_areas(path):
    areas = {}
    cell = None
    with open(path) as lib:
        for line in lib:
            found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r"\s*area\s*:\s*([0-9.]+)", line)
            if found and cell and cell not in areas:
                areas[cell] = float(found.group(1))
    return areas


def cell_counts(stat):
    counts = {}
    with open(stat) as report:
        for line in report:
            found = re.match(r"\s*(\d+)\s+\S+\s+(sg13g2_\w+|RM_IHPSG13_\w+)\s*$", line)
            if found:
                counts[found.group(2)] = counts.get(found.group(2), 0) + int(found.group(1))
    if not counts:
        sys.exit("floorplan: no cell counts in %s" % stat)
    return counts


def snap(value, grid):
    return math.floor(value / grid + 1e-6) * grid


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-6) * grid


def overlap(a, b, gap=0.0):
    return a[0] < b[2] + gap and b[0] < a[2] + gap and a[1] < b[3] + gap and b[1] < a[3] + gap


def macro_places(width, height):
    """Macro places in core coordinates for a core of the given size."""
    shelf_width, shelf_height = MACRO_SIZE["RM_IHPSG13_1P_256x64_c2_bm_bist"]
    bank_width, bank_height = MACRO_SIZE["RM_IHPSG13_1P_256x32_c2_bm_bist"]
    trace_width, trace_height = MACRO_SIZE["RM_IHPSG13_2P_256x16_c2_bm_bist"]

    # east column, then the bus channel, then the shelf
    column_x = snap(width - COLUMN_EAST_ROOM - trace_width, SITE)
    shelf_x = snap(column_x - BUS_GAP - shelf_width, SITE)
    # The banks' short edges and the loop state SRAM's north edge carry no pins, so these stand
    # two halos apart, with no rows between them.
    bank_x = {"gradient west": shelf_x, "gradient east": snap_up(shelf_x + bank_width + 2 * MACRO_HALO, SITE)}
    north_row_y = snap(height - bank_height, ROW)
    south_row_y = snap(north_row_y - GRADIENT_CHANNEL - bank_height, ROW)
    loop_state_y = snap(south_row_y - 2 * MACRO_HALO - shelf_height, ROW)
    profile_y = snap(loop_state_y - ENGINE_BAND - shelf_height, ROW)
    band_centre = (profile_y + shelf_height + loop_state_y) / 2

    places = []
    for name, master, orient, where in MACROS:
        mw, mh = MACRO_SIZE[master]
        if where == "shelf":
            x, y = shelf_x, profile_y if orient == "MX" else loop_state_y
        elif where == "column":
            x = column_x
            if orient == "MX":
                y = snap(band_centre - TRACE_CHANNEL / 2 - trace_height, ROW)
            else:
                y = snap_up(band_centre + TRACE_CHANNEL / 2, ROW)
        else:
            x, y = bank_x[where], south_row_y if orient == "MX" else north_row_y
        places.append((name, master, orient, x, y, (x, y, x + mw, y + mh)))
    return places


class Output:
    """A generated file that keeps its date when its text is unchanged, so the flow does not rerun."""

    def __init__(self, path):
        self.path = path
        self.parts = []

    def write(self, text):
        self.parts.append(text)

    def __enter__(self):
        return self

    def __exit__(self, *error):
        text = "".join(self.parts)
        if os.path.exists(self.path) and open(self.path).read() == text:
            return
        with open(self.path, "w") as out:
            out.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stat", required=True, help="synthesis statistics with cell counts")
    parser.add_argument("--liberty", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--core", type=float, help="core side in um, in place of the measured area")
    args = parser.parse_args()

    areas = liberty_areas(args.liberty)
    counts = cell_counts(args.stat)

    # cell area without synthesis buffers, which the flow removes, plus scan growth
    logic = 0.0
    scan = 0.0
    flops = 0
    for cell, count in counts.items():
        if not cell.startswith("sg13g2_") or cell.startswith("sg13g2_IOPad") or cell.startswith("sg13g2_buf_"):
            continue
        if cell not in areas:
            sys.exit("floorplan: %s has no area in %s" % (cell, args.liberty))
        logic += count * areas[cell]
        if cell in SCAN_TWIN:
            scan += count * (areas[SCAN_TWIN[cell]] - areas[cell])
            flops += count
    macros = 0.0
    for name, master, _, _ in MACROS:
        width, height = MACRO_SIZE[master]
        macros += width * height
    used = {m: 0 for m in MACRO_SIZE}
    for _, master, _, _ in MACROS:
        used[master] += 1
    for master, count in used.items():
        if counts.get(master, 0) != count:
            sys.exit("floorplan: the netlist has %d of %s, the plan %d" % (counts.get(master, 0), master, count))

    # 50% utilization, counted as cells with their scan growth plus macros over the core less the
    # keep-out, in a core no larger than the die's goal leaves inside the pad ring. The pin
    # registers and collars of record 018 took the 50% core to 1,603 um and the die to 2,324 um, so
    # the goal now sets the core, and utilization rises to 53% by this count.
    margin = SEAL_OFFSET + BONDPAD + PAD_LENGTH + RING_ROOM
    if args.core:
        side = args.core
    else:
        side = math.sqrt((logic + scan + macros) / UTILIZATION + KEEP_OUT * KEEP_OUT)
    largest = DIE_SIDE - 2 * margin
    width = min(snap_up(side, 2 * SITE * 10), snap(largest, 2 * SITE * 10))
    height = min(snap_up(side, 2 * ROW), snap(largest, 2 * ROW))
    die = snap_up(max(width, height) + 2 * margin, 1.0)
    x0 = snap_up((die - width) / 2, SITE)
    y0 = snap_up((die - height) / 2, ROW)
    places = macro_places(width, height)
    keep_out = (width - KEEP_OUT, height - KEEP_OUT, width, height)
    problems = []
    for i, (name, _, _, _, _, box) in enumerate(places):
        if box[0] < 0 or box[1] < 0 or box[2] > width + 1e-6 or box[3] > height + 1e-6:
            problems.append("%s leaves the core" % name)
        if overlap(box, keep_out, MACRO_SPACING):
            problems.append("%s reaches the keep-out" % name)
        for other in places[i + 1:]:
            if overlap(box, other[5], MACRO_SPACING):
                problems.append("%s and %s are closer than %.0f um" % (name, other[0], MACRO_SPACING))
    if problems:
        sys.exit("floorplan: core of %.1f um does not hold the plan: %s" % (width, "; ".join(problems)))

    os.makedirs(args.out, exist_ok=True)
    total = width * height - KEEP_OUT * KEEP_OUT
    with Output(os.path.join(args.out, "floorplan.mk")) as mk:
        mk.write("# written by flow/floorplan.py\n")
        mk.write("export DIE_AREA = 0 0 %.2f %.2f\n" % (die, die))
        mk.write("export CORE_AREA = %.2f %.2f %.2f %.2f\n" % (x0, y0, x0 + width, y0 + height))
        mk.write("export FLOORPLAN_KEEP_OUT = %.2f %.2f %.2f %.2f\n" % (
            x0 + keep_out[0], y0 + keep_out[1], x0 + keep_out[2], y0 + keep_out[3]))
        mk.write("export FLOORPLAN_TARGET_UTILIZATION = %.2f\n" % UTILIZATION)

    # pad ring
    pitch = round((width - 2 * PAD_FIRST) / 16)
    with Output(os.path.join(args.out, "pad.tcl")) as tcl:
        tcl.write("# written by flow/floorplan.py\n")
        tcl.write("add_global_connection -net VDD -pin_pattern {^vdd$} -power\n")
        tcl.write("add_global_connection -net VSS -pin_pattern {^vss$} -ground\n")
        tcl.write("add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power\n")
        tcl.write("add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground\n\n")
        tcl.write("make_fake_io_site -name IOLibSite -width 1 -height %.0f\n" % PAD_LENGTH)
        tcl.write("make_fake_io_site -name IOLibCSite -width %.0f -height %.0f\n" % (PAD_LENGTH, PAD_LENGTH))
        tcl.write("make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset %.0f\n\n"
                  % (SEAL_OFFSET + BONDPAD))
        for edge, names in PADS.items():
            if len(names) != 17:
                sys.exit("floorplan: %s edge holds %d pads" % (edge, len(names)))
            start = x0 if edge in ("NORTH", "SOUTH") else y0
            first = round(start + PAD_FIRST - PAD_WIDTH / 2)
            tcl.write("# %s edge\n" % edge.lower())
            for index, name in enumerate(names):
                tcl.write("place_pad -row IO_%s -location %d u_pad_%s\n" % (edge, first + index * pitch, name))
            tcl.write("\n")
        tcl.write("place_corners sg13g2_Corner\n")
        tcl.write("# Fillers close every gap, so each supply pad has a filler on both sides.\n")
        for edge in PADS:
            tcl.write("place_io_fill -row IO_%s sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 "
                      "sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200\n" % edge)
        tcl.write("connect_by_abutment\n")
        tcl.write("place_bondpad -bond bondpad_70x70 u_pad_* -offset {5.0 -%.1f}\n" % BONDPAD)
        tcl.write("remove_io_rows\n")

    # macros, found by name among the block instances
    with Output(os.path.join(args.out, "macro.tcl")) as tcl:
        tcl.write("# written by flow/floorplan.py\n")
        tcl.write("proc place_planned_macro {name x y orientation} {\n")
        tcl.write("  set found {}\n")
        tcl.write("  foreach inst [[ord::get_db_block] getInsts] {\n")
        tcl.write("    if {[[$inst getMaster] isBlock] && [regexp \"(^|\\\\.)${name}(\\\\.|\\$)\" [$inst getName]]} { lappend found $inst }\n")
        tcl.write("  }\n")
        tcl.write("  if {[llength $found] != 1} { error \"macro $name matches [llength $found] instances\" }\n")
        tcl.write("  place_macro -macro_name [[lindex $found 0] getName] -location [list $x $y] -orientation $orientation -exact\n")
        tcl.write("  [lindex $found 0] setPlacementStatus FIRM\n")
        tcl.write("}\n\n")
        for name, master, orient, x, y, _ in places:
            tcl.write("place_planned_macro %s %.2f %.2f %s\n" % (name, x0 + x, y0 + y, orient))

    print("floorplan: logic %.0f um2 (%d flops, scan growth %.0f um2), macros %.0f um2" % (logic, flops, scan, macros))
    print("floorplan: core %.2f x %.2f um, die %.0f um, utilization %.3f, pad pitch %d um"
          % (width, height, die, (logic + scan + macros) / total, pitch))


if __name__ == "__main__":
    main()
