#!/usr/bin/env python3
import json
import sys

facts = json.load(open(sys.argv[1]))
facts["note"] = "written by tests/cases/make_floorplan_faults.py from a placed database; every check below must fail"

# utilization above the window
facts["cell_area"] *= 1.4

# a cell and a Metal3 shape inside the keep-out
facts["keep_out_cells"].append("u_core.u_regs.stray_cell")
facts["keep_out_shapes"].append(["u_core.stray_net", "Metal3"])

# two west pads swapped
pads = {pad["name"]: pad for pad in facts["pads"]}
pads["u_pad_beat_0"]["box"], pads["u_pad_beat_1"]["box"] = pads["u_pad_beat_1"]["box"], pads["u_pad_beat_0"]["box"]

# a macro in the wrong orientation, another moved off its place, and the phase trace macro
# moved south until its pins face 40 um of the trace channel
for macro in facts["macros"]:
    if macro["name"].endswith("u_profile.u_macro"):
        macro["orient"] = "R0"
    if macro["name"].endswith("u_grad_bank2.u_macro"):
        macro["box"] = [value + 20.0 for value in macro["box"]]
boxes = {m["name"].split(".")[-2]: m["box"] for m in facts["macros"]}
shift = boxes["u_trace_phase"][1] - boxes["u_trace_metric"][3] - 40.0
boxes["u_trace_phase"][1] -= shift
boxes["u_trace_phase"][3] -= shift

# grid: a TopMetal1 VDD strap widened to 6 um, the bus channel's VSS straps moved 120 um west,
# and one Metal5 VSS strap over the metric trace macro left out
core = facts["core"]
upright = [s for s in facts["grid"] if s[1] == "TopMetal1" and s[5] - s[3] > s[4] - s[2] and core[0] < s[2] and s[4] < core[2]]
widened = min((s for s in upright if s[0] == "VDD"), key=lambda s: s[2])
widened[4] += 2.0
west = boxes["u_profile"][2]
for moved in [s for s in upright if s[0] == "VSS" and s[2] > west and s[4] < boxes["u_trace_metric"][0]]:
    moved[2] -= 120.0
    moved[4] -= 120.0
trace = boxes["u_trace_metric"]
dropped = next(s for s in facts["grid"] if s[0] == "VSS" and s[1] == "Metal5" and trace[1] <= s[3] and s[5] <= trace[3])
facts["grid"].remove(dropped)

# signals allowed onto TopMetal1
facts["settings"] = {"MAX_ROUTING_LAYER": "TopMetal1"}

json.dump(facts, open(sys.argv[2], "w"), indent=1)
