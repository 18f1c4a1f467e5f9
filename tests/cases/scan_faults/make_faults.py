#!/usr/bin/env python3
"""Writes a small stitched netlist with the chip's scan structure, and one copy per fault.

Each fault's file name is followed in faults.txt by the FAIL text that the chain check must print.
"""

import argparse
import copy
import os

CHAINS = 8
FLOPS = 4


def escaped(name):
    if name.startswith(("beat[", "dac_data[")) or name.replace("_", "a").isalnum():
        return name
    return f"\\{name} "


class Design:
    def __init__(self):
        self.instances = []

    def add(self, cell, name, **pins):
        self.instances.append([cell, name, dict(pins)])
        return name

    def find(self, name):
        for instance in self.instances:
            if instance[1] == name:
                return instance
        raise KeyError(name)

    def remove(self, name):
        self.instances.remove(self.find(name))

    def write(self, path, truncate=False):
        lines = ["module cbc_chip (beat, dac_data, clk_core, clk_dac, scan_en, test_mode, rst_n);",
                 " input [7:0] beat;", " output [7:0] dac_data;", " input clk_core;", " input clk_dac;",
                 " input scan_en;", " input test_mode;", " input rst_n;", ""]
        nets = sorted({net for _, _, pins in self.instances for net in pins.values()
                       if not net.startswith(("beat[", "dac_data[", "clk_", "scan_en", "test_mode", "rst_n", "1'b"))})
        lines += [f" wire {escaped(net)};" for net in nets]
        for cell, name, pins in self.instances:
            connections = ",\n    ".join(f".{pin}({escaped(net)})" for pin, net in pins.items())
            lines.append(f" {cell} {escaped(name)} ({connections});")
        lines.append("endmodule")
        text = "\n".join(lines) + "\n"
        if truncate:
            text = text[: len(text) // 2]
        with open(path, "w") as handle:
            handle.write(text)


def flop_name(k, index):
    return f"u_core.u_chain_{k}.data[{index}]$_DFF_PN0_"


def build():
    design = Design()
    design.add("sg13g2_IOPadIn", "u_pad_clk_core", pad="clk_core", p2c="clk_core_pad")
    design.add("sg13g2_IOPadIn", "u_pad_clk_dac", pad="clk_dac", p2c="clk_dac_pad")
    design.add("sg13g2_IOPadIn", "u_pad_scan_en", pad="scan_en", p2c="scan_en_pad")
    design.add("sg13g2_IOPadIn", "u_pad_test_mode", pad="test_mode", p2c="test_mode_pad")
    design.add("sg13g2_IOPadIn", "u_pad_rst_n", pad="rst_n", p2c="rst_n_pad")
    for k in range(CHAINS):
        design.add("sg13g2_IOPadIn", f"u_pad_beat_{k}", pad=f"beat[{k}]", p2c=f"beat_pad[{k}]")
        design.add("sg13g2_IOPadOut16mA", f"u_pad_dac_data_{k}", c2p=f"dac_data_pad[{k}]", pad=f"dac_data[{k}]")
        design.add("bondpad_70x70", f"IO_BOND_u_pad_beat_{k}", pad=f"beat[{k}]")

    # stagger counter and group gates
    for bit in range(2):
        design.add("sg13g2_dfrbpq_1", f"u_core.u_clocks.stagger[{bit}]$_DFFE_PN0P_", CLK="clk_core_pad",
                   D=f"stagger_next_{bit}", RESET_B="rst_n_pad", Q=f"u_core.u_clocks.stagger[{bit}]")
        design.add("sg13g2_inv_1", f"stagger_inverter_{bit}", A=f"u_core.u_clocks.stagger[{bit}]",
                   Y=f"stagger_next_{bit}")
    design.add("sg13g2_tielo", "gate_test_enable_tie", L_LO="gate_test_enable")
    branches = {}
    for g in range(4):
        clock = f"u_core.u_clocks.g_group[{g}].u_gate.gated_clock"
        design.add("sg13g2_slgcp_1", f"u_core.u_clocks.g_group[{g}].u_gate.u_cell", CLK="clk_core_pad",
                   GATE=f"u_core.u_clocks.stagger[{g % 2}]", SCE="gate_test_enable", GCLK=clock)
        # each chain has a flop pair on its group's root and a pair on a functional gate
        design.add("sg13g2_slgcp_1", f"u_core.u_unit_{g}.u_gate.u_cell", CLK=clock, GATE="unit_enable",
                   SCE="scan_en_pad", GCLK=f"u_core.u_unit_{g}.gated_clock")
        design.add("sg13g2_buf_2", f"clkbuf_{g}", A=clock, X=f"clknet_{g}")
        branches[g] = [f"clknet_{g}", f"u_core.u_unit_{g}.gated_clock"]
    design.add("sg13g2_mux2_2", "u_core.u_clocks.u_dac_mux.u_cell", A0="clk_dac_pad",
               A1="u_core.u_clocks.g_group[3].u_gate.gated_clock", S="test_mode_pad", X="u_core.dac_clock")
    design.add("sg13g2_tiehi", "unit_enable_tie", L_HI="unit_enable")

    for k in range(CHAINS):
        g = k // 2
        clocks = [branches[g][0], branches[g][0], branches[g][1], branches[g][1]]
        if k == 7:
            clocks[2:] = ["u_core.dac_clock", "u_core.dac_clock"]
        scan_in = f"beat_pad[{k}]"
        for index in range(FLOPS):
            design.add("sg13g2_sdfrbpq_1", flop_name(k, index), CLK=clocks[index],
                       D=f"u_core.u_chain_{k}.next[{index}]", RESET_B="rst_n_pad", SCD=scan_in,
                       SCE="scan_en_pad", Q=f"u_core.u_chain_{k}.data[{index}]")
            design.add("sg13g2_inv_1", f"logic_{k}_{index}", A=f"u_core.u_chain_{k}.data[{index}]",
                       Y=f"u_core.u_chain_{k}.next[{(index + 1) % FLOPS}]")
            scan_in = f"u_core.u_chain_{k}.data[{index}]"
            if index == 1:
                latch = f"scan_lockup_domain_chain{k}_1" if k == 7 else f"scan_lockup_chain{k}_1"
                design.add("sg13g2_dllrq_1", latch, D=scan_in, GATE_N=clocks[1], RESET_B=f"{latch}_reset_n",
                           Q=f"{latch}_q")
                design.add("sg13g2_tiehi", f"{latch}_tie", L_HI=f"{latch}_reset_n")
                scan_in = f"{latch}_q"
        design.add("sg13g2_buf_2", f"u_core.g_scan_out[{k}].u_scan_out", A=scan_in, X=f"u_core.scan_out[{k}]")
        design.add("sg13g2_mux2_1", f"dac_data_mux_{k}", A0=f"u_core.lane_data[{k}]", A1=f"u_core.scan_out[{k}]",
                   S="test_mode_pad", X=f"dac_data_pad[{k}]")
        design.add("sg13g2_tielo", f"lane_tie_{k}", L_LO=f"u_core.lane_data[{k}]")

    # a leaf clone of unit 0's gate, behind a tree buffer of its own, takes chain 0's last flop
    design.add("sg13g2_buf_2", "clkbuf_leaf_clone", A="u_core.u_clocks.g_group[0].u_gate.gated_clock",
               X="clknet_leaf_clone")
    design.add("sg13g2_slgcp_1", "clock_gate_leaf_0", CLK="clknet_leaf_clone", GATE="unit_enable",
               SCE="scan_en_pad", GCLK="clock_gate_leaf_0_net")
    design.find(flop_name(0, FLOPS - 1))[2]["CLK"] = "clock_gate_leaf_0_net"

    # the beat synchronizer of channel 0 at the head of chain 0
    first = design.find(flop_name(0, 0))
    first[2]["D"] = "beat_pad[0]"
    design.remove("logic_0_3")
    design.add("sg13g2_tielo", "logic_0_3", L_LO="u_core.u_chain_0.unused")
    return design


def off_chain(design):
    # chain 3 skips its second flop, whose scan input is left on its own output
    design.find(flop_name(3, 2))[2]["SCD"] = "scan_lockup_chain3_1_q"
    design.find("scan_lockup_chain3_1")[2]["D"] = "u_core.u_chain_3.data[0]"
    design.find(flop_name(3, 1))[2]["SCD"] = "u_core.u_chain_3.data[1]"


def wrong_group(design):
    design.find(flop_name(1, 1))[2]["CLK"] = "clknet_1"


def missing_lockup(design):
    design.remove("scan_lockup_chain2_1")
    design.remove("scan_lockup_chain2_1_tie")
    design.find(flop_name(2, 2))[2]["SCD"] = "u_core.u_chain_2.data[1]"


def clone_other_enable(design):
    design.add("sg13g2_tiehi", "other_enable_tie", L_HI="other_enable")
    design.find("clock_gate_leaf_0")[2]["GATE"] = "other_enable"


def domain_lockup_to_logic(design):
    design.find(f"logic_7_2")[2]["A"] = "scan_lockup_domain_chain7_1_q"


def domain_lockup_enable(design):
    design.add("sg13g2_tiehi", "scan_enable_tie", L_HI="scan_enable_high")
    design.find(flop_name(7, 2))[2]["SCE"] = "scan_enable_high"


def lockup_wrong_clock(design):
    design.find("scan_lockup_chain4_1")[2]["GATE_N"] = "u_core.u_unit_2.gated_clock"


def long_chain(design):
    design.add("sg13g2_sdfrbpq_1", "u_core.u_chain_5.extra$_DFF_PN0_", CLK="u_core.u_unit_2.gated_clock",
               D="u_core.u_chain_5.next[0]", RESET_B="rst_n_pad", SCD="u_core.u_chain_5.data[3]",
               SCE="scan_en_pad", Q="u_core.u_chain_5.extra")
    design.find("u_core.g_scan_out[5].u_scan_out")[2]["A"] = "u_core.u_chain_5.extra"


def wrong_start(design):
    design.find(flop_name(5, 0))[2]["SCD"] = "beat_pad[4]"


def wrong_end(design):
    six = design.find("u_core.g_scan_out[6].u_scan_out")[2]
    seven = design.find("u_core.g_scan_out[7].u_scan_out")[2]
    six["A"], seven["A"] = seven["A"], six["A"]


def ends_on_first_stage(design):
    design.find(flop_name(6, 3))[2]["D"] = "beat_pad[6]"


def cross_domain_end(design):
    # a dac-domain flop at the end of chain 7 samples a core-domain flop directly
    design.find(flop_name(7, 3))[2]["D"] = "u_core.u_chain_6.data[0]"


def fork(design):
    design.find(flop_name(2, 1))[2]["SCD"] = "u_core.u_chain_3.data[0]"


def plain_flop(design):
    flop = design.find(flop_name(6, 2))
    flop[0] = "sg13g2_dfrbpq_1"
    del flop[2]["SCD"], flop[2]["SCE"]


def unknown_cell(design):
    design.add("sg13g2_mystery_1", "spare_cell", A="unit_enable")


def inverted(design):
    design.find(flop_name(1, 3))[2]["SCD"] = "scan_data_inverted"
    design.add("sg13g2_inv_1", "scan_inverter", A="u_core.u_chain_1.data[2]", Y="scan_data_inverted")


def unbalanced_groups(design):
    # group 0's chains stay equal to each other but grow by half
    for k in (0, 1):
        previous = f"u_core.u_chain_{k}.data[3]"
        for extra in range(2):
            name = f"u_core.u_chain_{k}.extra[{extra}]$_DFF_PN0_"
            design.add("sg13g2_sdfrbpq_1", name, CLK="u_core.u_unit_0.gated_clock", D=f"u_core.u_chain_{k}.next[0]",
                       RESET_B="rst_n_pad", SCD=previous, SCE="scan_en_pad", Q=f"u_core.u_chain_{k}.extra[{extra}]")
            previous = f"u_core.u_chain_{k}.extra[{extra}]"
        design.find(f"u_core.g_scan_out[{k}].u_scan_out")[2]["A"] = previous


FAULTS = [
    ("off_chain", off_chain, "is on no chain"),
    ("wrong_group", wrong_group, "not group 0"),
    ("missing_lockup", missing_lockup, "no lockup latch"),
    ("lockup_wrong_clock", lockup_wrong_clock, "not the launching branch"),
    ("clone_other_enable", clone_other_enable, "no lockup latch"),
    ("domain_lockup_to_logic", domain_lockup_to_logic, "not a scan data input"),
    ("domain_lockup_enable", domain_lockup_enable, "whose scan enable is not scan_en"),
    ("long_chain", long_chain, "chains of group 2 differ"),
    ("unbalanced_groups", unbalanced_groups, "groups differ"),
    ("wrong_start", wrong_start, "chain 5: breaks"),
    ("wrong_end", wrong_end, "ends at scan-out buffer"),
    ("ends_on_first_stage", ends_on_first_stage, "ends on synchronizer first stage"),
    ("cross_domain_end", cross_domain_end, "ends on synchronizer first stage"),
    ("fork", fork, "forks"),
    ("plain_flop", plain_flop, "is not a scan flop"),
    ("unknown_cell", unknown_cell, "has no model"),
    ("inverted", inverted, "inverted scan data"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    good = build()
    good.write(os.path.join(arguments.out, "good.v"))
    expected = []
    for name, fault, message in FAULTS:
        design = copy.deepcopy(good)
        fault(design)
        design.write(os.path.join(arguments.out, f"{name}.v"))
        expected.append(f"{name}.v\t{message}")
    good.write(os.path.join(arguments.out, "truncated.v"), truncate=True)
    expected.append("truncated.v\tFAIL")
    with open(os.path.join(arguments.out, "faults.txt"), "w") as handle:
        handle.write("\n".join(expected) + "\n")


if __name__ == "__main__":
    main()
