#!/usr/bin/env python3
"""Checks the scan chains of a flat gate-level netlist against the Test chapter's rules.

A synchronizer's first stage is taken to be a flop whose D comes, through buffers at most, from
an input pad, a tie cell, or a flop or latch of another clock domain. A flop's domain is the
first clock multiplexer on its clock path, or the core clock where there is none.
"""

import argparse
import glob
import os
import re
import sys

CHAINS = 8
GROUP_LIMIT = 5.0
CHAIN_LIMIT = 1.0
GROUP_GATE = re.compile(r"^u_core\.u_clocks\.g_group\[(\d)\]\.u_gate\.u_cell$")
SCAN_OUT = re.compile(r"^u_core\.g_scan_out\[(\d)\]\.u_scan_out$")
STAGGER = re.compile(r"^u_core\.u_clocks\.stagger\[\d\]")
LOCKUP_CELL = "sg13g2_dllrq_1"
PASS_THROUGH = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv_")
FLOP = re.compile(r"^sg13g2_s?df")
LATCH = re.compile(r"^sg13g2_dl")


class NetlistError(Exception):
    pass


def kit_directions(pdk_root):
    """Port directions of every cell, from the kit's Verilog models."""
    files = []
    for library in ("sg13g2_stdcell", "sg13g2_io", "sg13g2_sram"):
        files += glob.glob(os.path.join(pdk_root, "ihp-sg13g2", "libs.ref", library, "verilog", "*.v"))
    if not files:
        raise NetlistError(f"no cell models under {pdk_root}")
    # the flow's bond pads have a layout and no model
    directions = {"bondpad_70x70": {"pad": "inout"}}
    for path in files:
        with open(path, errors="replace") as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            ports = directions.setdefault(match.group(1), {})
            for declaration in re.finditer(r"\b(input|output|inout)\b\s*(?:wire|reg)?\s*(\[[^\]]*\])?\s*([^;]*);",
                                           match.group(2)):
                for port in declaration.group(3).split(","):
                    port = port.strip()
                    if re.fullmatch(r"\w+", port):
                        ports[port] = declaration.group(1)
    return directions


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text.replace(" ", "")


def split_top(text):
    """Splits a connection list at the commas outside braces and parentheses."""
    parts, depth, start = [], 0, 0
    for index, character in enumerate(text):
        if character in "({":
            depth += 1
        elif character in ")}":
            depth -= 1
        elif character == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part for part in parts if part.strip()]


def tokens_of(text):
    """Escaped identifiers end at white space; everything else is ordinary Verilog."""
    return re.findall(r"\\\S+\s|[\w$.\[\]:']+|[(){},.;=]", text)


class Netlist:
    def __init__(self, path, directions):
        self.cells = {}        # instance -> cell
        self.pins = {}         # instance -> {pin: net}
        self.drivers = {}      # net -> (instance, pin)
        self.loads = {}        # net -> [(instance, pin)]
        self.ports = {}        # port net -> direction
        alias = {}
        with open(path, errors="replace") as handle:
            text = handle.read()
        text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
        modules = re.findall(r"\bmodule\s+(\\\S+|\w+)\s*(.*?)\bendmodule\b", text, re.S)
        if len(modules) != 1:
            raise NetlistError(f"{path}: expected one flat module, found {len(modules)}")
        body = modules[0][1]
        statements = self.statements(body)
        for statement in statements[1:]:
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ("input", "output", "inout"):
                match = re.fullmatch(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)", statement, re.S)
                if not match:
                    raise NetlistError(f"unparsed port declaration: {statement[:80]}")
                for name in split_top(match.group(5)):
                    name = net_name(name)
                    if match.group(2):
                        high, low = int(match.group(3)), int(match.group(4))
                        for bit in range(min(high, low), max(high, low) + 1):
                            self.ports[f"{name}[{bit}]"] = keyword
                    self.ports[name] = keyword
                continue
            if keyword in ("wire", "supply0", "supply1", "tri"):
                continue
            if keyword == "assign":
                match = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement, re.S)
                if not match:
                    raise NetlistError(f"unparsed assign: {statement[:80]}")
                alias[net_name(match.group(1))] = net_name(match.group(2))
                continue
            match = re.fullmatch(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)", statement, re.S)
            if not match:
                raise NetlistError(f"unparsed statement: {statement[:80]}")
            cell, instance, connections = match.group(1), net_name(match.group(2)), match.group(3)
            if cell not in directions:
                raise NetlistError(f"{instance}: cell {cell} has no model with port directions")
            if instance in self.cells:
                raise NetlistError(f"instance {instance} appears twice")
            self.cells[instance] = cell
            pins = {}
            for connection in split_top(connections):
                pin_match = re.fullmatch(r"\s*\.(\w+)\s*\((.*)\)\s*", connection, re.S)
                if not pin_match:
                    raise NetlistError(f"{instance}: unparsed connection {connection.strip()[:60]}")
                pin, value = pin_match.group(1), pin_match.group(2).strip()
                if pin not in directions[cell]:
                    raise NetlistError(f"{instance}: cell {cell} has no pin {pin}")
                if value.startswith("{"):
                    bits = [net_name(bit) for bit in split_top(value.strip()[1:-1])]
                    width = len(bits)
                    for position, bit in enumerate(bits):
                        pins[f"{pin}[{width - 1 - position}]"] = bit
                elif value:
                    pins[pin] = net_name(value)
            self.pins[instance] = pins
        self.alias = alias
        for instance, pins in self.pins.items():
            cell = self.cells[instance]
            for pin, net in pins.items():
                net = self.resolve(net)
                pins[pin] = net
                direction = directions[cell][pin.split("[")[0]]
                if direction == "output":
                    if net in self.drivers:
                        raise NetlistError(f"net {net} has two drivers")
                    self.drivers[net] = (instance, pin)
                elif direction == "input":
                    self.loads.setdefault(net, []).append((instance, pin))

    @staticmethod
    def statements(body):
        statements, current = [], []
        for token in tokens_of(body):
            if token == ";":
                statements.append(" ".join(current))
                current = []
            else:
                current.append(token.rstrip() + (" " if token.startswith("\\") else ""))
        if " ".join(current).strip():
            raise NetlistError("netlist ends inside a statement")
        return statements

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def pin(self, instance, pin):
        return self.pins[instance].get(pin)


class Checker:
    def __init__(self, netlist):
        self.netlist = netlist
        self.failures = []
        self.clock_cache = {}
        self.chains = {}       # chain -> (flops, group), for chains that reach their scan-out
        self.orders = {}       # chain -> its flops from scan-in to scan-out

    def fail(self, text):
        self.failures.append(text)

    def trace_clock(self, net):
        """Group, branch and domain of a clock net as shifting sees it."""
        if net in self.clock_cache:
            return self.clock_cache[net]
        netlist = self.netlist
        branch, domain, start = None, "core", net
        for _ in range(64):
            source = netlist.drivers.get(net)
            if source is None:
                break
            instance, _ = source
            cell = netlist.cells[instance]
            gate = GROUP_GATE.match(instance)
            if gate:
                result = (int(gate.group(1)), branch or instance, domain)
                self.clock_cache[start] = result
                return result
            if cell.startswith("sg13g2_slgcp"):
                branch = branch or self.gate_family(instance)
                net = netlist.pin(instance, "CLK")
            elif cell.startswith("sg13g2_mux2"):
                branch = branch or instance
                domain = instance if domain == "core" else domain
                net = netlist.pin(instance, "A1")
            elif PASS_THROUGH.match(cell) or INVERTER.match(cell):
                net = netlist.pin(instance, "A")
            else:
                break
        self.clock_cache[start] = (None, None, None)
        return (None, None, None)

    def gate_family(self, gate):
        """The gate that stands for every clock gate with the same enable and test enable sources.
        The flow clones each functional gate into leaf gates that share its enable, test enable
        and clock, and the tree and repair buffers may then part their nets."""
        netlist = self.netlist
        if not hasattr(self, "families"):
            members = {}
            for instance, cell in netlist.cells.items():
                if cell.startswith("sg13g2_slgcp") and not GROUP_GATE.match(instance):
                    key = tuple(self.data_source(netlist.pin(instance, pin)) for pin in ("GATE", "SCE"))
                    members.setdefault(key if None not in key else instance, []).append(instance)
            self.families = {}
            for names in members.values():
                named = sorted(name for name in names if not name.startswith("clock_gate_leaf_"))
                for name in names:
                    self.families[name] = (named or sorted(names))[0]
        return self.families.get(gate, gate)

    def check_domain_lockups(self):
        """A lockup latch between clock domains may feed, through buffers, only scan data inputs
        whose scan enable comes from the scan_en pad. With scan_en low, as in func and mbist mode,
        no flop takes the latch's output, which is the proof behind the functional constraints'
        false hold path through these latches."""
        netlist = self.netlist
        latches = sorted(instance for instance, cell in netlist.cells.items()
                         if cell == LOCKUP_CELL and instance.startswith("scan_lockup_domain_"))
        for latch in latches:
            pending = [netlist.pin(latch, "Q")]
            while pending:
                for instance, pin in netlist.loads.get(pending.pop(), []):
                    cell = netlist.cells[instance]
                    if PASS_THROUGH.match(cell) and pin == "A":
                        pending.append(netlist.pin(instance, "X"))
                    elif not FLOP.match(cell) or pin != "SCD":
                        self.fail(f"FAIL domain lockup latch {latch} feeds {instance}/{pin}, not a scan data input")
                    elif (self.data_source(netlist.pin(instance, "SCE")) or ("",))[0] != "u_pad_scan_en":
                        self.fail(f"FAIL domain lockup latch {latch} feeds {instance}, whose scan enable is not scan_en")
        print(f"scan check: {len(latches)} domain lockup latches feed scan data inputs enabled by scan_en alone")

    def data_source(self, net):
        """The cell that drives a net through buffers, and its pin."""
        netlist = self.netlist
        for _ in range(64):
            source = netlist.drivers.get(net)
            if source is None:
                return None
            instance, pin = source
            if PASS_THROUGH.match(netlist.cells[instance]):
                net = netlist.pin(instance, "A")
                continue
            return source
        return None

    def first_stage(self, flop, domain_of):
        netlist = self.netlist
        source = self.data_source(netlist.pin(flop, "D"))
        if source is None:
            return netlist.pin(flop, "D") in netlist.ports
        instance, _ = source
        cell = netlist.cells[instance]
        if cell.startswith("sg13g2_IOPad") or cell.startswith("sg13g2_tie"):
            return True
        return instance in domain_of and domain_of[instance] != domain_of[flop]

    def scan_sinks(self, net):
        """Loads of a net that carry the shifted bit on: scan inputs, lockup D, scan-out, buffers."""
        netlist = self.netlist
        sinks = []
        for instance, pin in netlist.loads.get(net, []):
            cell = netlist.cells[instance]
            if pin == "SCD":
                sinks.append((instance, "flop"))
            elif cell == LOCKUP_CELL and pin == "D" and "scan_lockup" in instance:
                sinks.append((instance, "lockup"))
            elif SCAN_OUT.match(instance) and pin == "A":
                sinks.append((instance, "out"))
            elif PASS_THROUGH.match(cell) and pin == "A" and self.leads_to_scan(netlist.pin(instance, "X")):
                sinks.append((instance, "buffer"))
            elif INVERTER.match(cell) and pin == "A" and self.leads_to_scan(netlist.pin(instance, "Y")):
                sinks.append((instance, "inverter"))
        return sinks

    def leads_to_scan(self, net, depth=0):
        netlist = self.netlist
        for instance, pin in netlist.loads.get(net, []):
            cell = netlist.cells[instance]
            if pin == "SCD" or (cell == LOCKUP_CELL and pin == "D") or (SCAN_OUT.match(instance) and pin == "A"):
                return True
            if depth < 16 and pin == "A" and (PASS_THROUGH.match(cell) or INVERTER.match(cell)):
                output = netlist.pin(instance, "X") or netlist.pin(instance, "Y")
                if self.leads_to_scan(output, depth + 1):
                    return True
        return False

    def reaches_pad(self, net, pad, depth=0):
        """The scan-out buffer reaches the dac_data pad through combinational cells."""
        netlist = self.netlist
        for instance, pin in netlist.loads.get(net, []):
            if instance == pad and pin == "c2p":
                return True
            cell = netlist.cells[instance]
            if depth < 4 and not FLOP.match(cell) and not LATCH.match(cell) and not cell.startswith("sg13g2_IOPad"):
                for output_pin in ("X", "Y"):
                    output = netlist.pin(instance, output_pin)
                    if output and self.reaches_pad(output, pad, depth + 1):
                        return True
        return False

    def run(self):
        netlist = self.netlist
        scan_flops, other_flops = [], []
        for instance, cell in netlist.cells.items():
            if FLOP.match(cell):
                (scan_flops if "SCD" in netlist.pins[instance] else other_flops).append(instance)
        stagger = [flop for flop in other_flops if STAGGER.match(flop)]
        for flop in other_flops:
            if not STAGGER.match(flop):
                self.fail(f"FAIL flop {flop} ({netlist.cells[flop]}) is not a scan flop")
        if len(stagger) != 2:
            self.fail(f"FAIL found {len(stagger)} stagger counter flops outside the chains, expected 2")
        if not scan_flops:
            self.fail("FAIL no scan flops in the netlist")

        group_of, branch_of, domain_of = {}, {}, {}
        for instance, cell in netlist.cells.items():
            clock_pin = "CLK" if FLOP.match(cell) else "GATE_N" if cell == LOCKUP_CELL else None
            if clock_pin is None:
                continue
            group, branch, domain = self.trace_clock(netlist.pin(instance, clock_pin))
            if group is None and instance not in stagger:
                self.fail(f"FAIL {instance}: clock does not trace back to a group gate")
            group_of[instance], branch_of[instance], domain_of[instance] = group, branch, domain

        pads = {}
        for k in range(CHAINS):
            pad = f"u_pad_beat_{k}"
            if pad not in netlist.cells or netlist.pin(pad, "p2c") is None:
                self.fail(f"FAIL chain {k}: pad {pad} or its core-side net not found")
            else:
                pads[k] = netlist.pin(pad, "p2c")

        on_chain = {}
        lengths = {}
        group_counts = [0] * 4
        for k in range(CHAINS):
            if k not in pads:
                continue
            group = k // 2
            net, previous, flops, lockups, latch, end = pads[k], None, [], 0, None, None
            polarity = 0
            visited = set()
            while True:
                sinks = self.scan_sinks(net)
                if len(sinks) == 0:
                    self.fail(f"FAIL chain {k}: breaks at net {net} after {len(flops)} flops")
                    break
                if len(sinks) > 1:
                    self.fail(f"FAIL chain {k}: forks at net {net} into {', '.join(s for s, _ in sinks)}")
                    break
                instance, kind = sinks[0]
                if instance in visited:
                    self.fail(f"FAIL chain {k}: loops back to {instance}")
                    break
                visited.add(instance)
                if kind == "out":
                    end = instance
                    break
                if kind in ("buffer", "inverter"):
                    polarity ^= kind == "inverter"
                    net = netlist.pin(instance, "X") or netlist.pin(instance, "Y")
                    continue
                if kind == "lockup":
                    if latch is not None:
                        self.fail(f"FAIL chain {k}: two lockup latches in a row at {instance}")
                    latch = instance
                    lockups += 1
                    net = netlist.pin(instance, "Q")
                    continue
                # a scan flop
                if instance in on_chain:
                    self.fail(f"FAIL chain {k}: {instance} is already on chain {on_chain[instance]}")
                    break
                on_chain[instance] = k
                if polarity:
                    self.fail(f"FAIL chain {k}: inverted scan data reaches {instance}")
                    polarity = 0
                if group_of.get(instance) != group:
                    self.fail(f"FAIL chain {k}: {instance} is clocked from group {group_of.get(instance)}, "
                              f"not group {group}")
                if previous is not None:
                    crossing = branch_of[previous] != branch_of[instance]
                    if crossing and latch is None:
                        self.fail(f"FAIL chain {k}: no lockup latch from {previous} ({branch_of[previous]}) "
                                  f"to {instance} ({branch_of[instance]})")
                    if latch is not None and branch_of[latch] != branch_of[previous]:
                        self.fail(f"FAIL chain {k}: lockup latch {latch} is gated by {branch_of[latch]}, "
                                  f"not the launching branch {branch_of[previous]}")
                elif latch is not None:
                    self.fail(f"FAIL chain {k}: lockup latch {latch} before the first flop")
                latch = None
                flops.append(instance)
                previous = instance
                net = netlist.pin(instance, "Q")
                if net is None:
                    self.fail(f"FAIL chain {k}: {instance} has no Q net")
                    break
            lengths[k] = len(flops)
            group_counts[group] += len(flops)
            if end is not None:
                number = int(SCAN_OUT.match(end).group(1))
                if number != k:
                    self.fail(f"FAIL chain {k}: ends at scan-out buffer {number}")
                elif not self.reaches_pad(netlist.pin(end, "X"), f"u_pad_dac_data_{k}"):
                    self.fail(f"FAIL chain {k}: scan-out buffer does not reach u_pad_dac_data_{k}")
                else:
                    self.chains[k] = (len(flops), group)
                    self.orders[k] = flops
                if latch is not None:
                    self.fail(f"FAIL chain {k}: lockup latch {latch} after the last flop")
                if polarity:
                    self.fail(f"FAIL chain {k}: inverted scan data reaches the scan-out buffer")
            if flops and self.first_stage(flops[-1], domain_of):
                self.fail(f"FAIL chain {k}: ends on synchronizer first stage {flops[-1]}")
            print(f"scan check: chain {k} group {group} flops {len(flops)} lockups {lockups} "
                  f"first {flops[0] if flops else '-'} last {flops[-1] if flops else '-'}")

        for flop in scan_flops:
            if flop not in on_chain:
                self.fail(f"FAIL scan flop {flop} is on no chain")
        self.check_domain_lockups()
        if len(lengths) == CHAINS:
            # groups within 5%, and the two chains of each group within 1%
            sets = [("groups", group_counts, GROUP_LIMIT)]
            sets += [("chains of group %d" % g, [lengths[2 * g], lengths[2 * g + 1]], CHAIN_LIMIT)
                     for g in range(CHAINS // 2)]
            for label, values, limit in sets:
                spread = 100.0 * (max(values) - min(values)) / max(max(values), 1)
                print(f"scan check: {label} {' '.join(map(str, values))} spread {spread:.2f}% (limit {limit:g}%)")
                if spread > limit:
                    self.fail(f"FAIL {label} differ by {spread:.2f}%, above {limit:g}%")
        return not self.failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", ""))
    arguments = parser.parse_args()
    try:
        netlist = Netlist(arguments.netlist, kit_directions(arguments.pdk_root))
        checker = Checker(netlist)
        passed = checker.run()
    except (NetlistError, OSError) as error:
        print(f"FAIL {error}")
        print("scan check: FAIL")
        return 1
    for failure in checker.failures[:200]:
        print(failure)
    if len(checker.failures) > 200:
        print(f"FAIL and {len(checker.failures) - 200} more")
    print("scan check: PASS" if passed else "scan check: FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
