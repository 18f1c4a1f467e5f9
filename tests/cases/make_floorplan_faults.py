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

# a macro in the wrong orientation, another moved off its place
for macro in facts["macros"]:
    if macro["name"].endswith("u_profile.u_macro"):
        macro["orient"] = "R0"
    if macro["name"].endswith("u_grad_bank2.u_macro"):
        macro["box"] = [value + 20.0 for value in macro["box"]]

# signals allowed onto TopMetal1
facts["settings"] = {"MAX_ROUTING_LAYER": "TopMetal1"}

json.dump(facts, open(sys.argv[2], "w"), indent=1)
