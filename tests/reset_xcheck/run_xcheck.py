#!/usr/bin/env python3
"""Four-state reset check of cbc_chip in Icarus Verilog."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

BENCH = Path(__file__).resolve().parent / "cbc_chip_xcheck.sv"
TOP = "cbc_chip_xcheck"

# kit models: cells with their primitives, pads, and the three SRAM macros with their cores
KIT_MODELS = [
    "sg13g2_stdcell/verilog/sg13g2_udp.v",
    "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    "sg13g2_io/verilog/sg13g2_io.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]

VERDICT = re.compile(r"^XCHECK (PASS|FAIL)\b")
UNKNOWN_PORT = re.compile(r"^xcheck: (\S+) unknown in (\d+) samples")


def fail(message):
    print(f"XCHECK FAIL: {message}")
    sys.exit(1)


def kit_models():
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    library = Path(pdk_root) / "ihp-sg13g2" / "libs.ref"
    models = [library / name for name in KIT_MODELS]
    missing = [str(model) for model in models if not model.is_file()]
    if missing:
        fail("kit model missing: " + ", ".join(missing))
    return models


def run(command, log_path, timeout):
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        log_path.write_text(output)
        fail(f"{command[0]} timed out after {timeout} s, log {log_path}")
    log_path.write_text(result.stdout)
    return result.returncode, result.stdout.splitlines()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", nargs="+", help="design files of cbc_chip, RTL or netlist")
    parser.add_argument("--work", required=True, help="build folder of this run")
    parser.add_argument("--expect", choices=["pass", "fail"], default="pass",
                        help="fail: the run passes only when the bench reports the named ports unknown")
    parser.add_argument("--expect-port", action="append", default=[],
                        help="port that must be reported unknown (with --expect fail)")
    parser.add_argument("--cycles", type=int, default=1000, help="clk_core cycles checked")
    parser.add_argument("--timeout", type=int, default=60, help="seconds per tool call")
    options = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    if options.expect == "fail" and not options.expect_port:
        fail("--expect fail needs at least one --expect-port")
    design = [Path(name) for name in options.design]
    missing = [str(name) for name in design if not name.is_file()]
    if missing:
        fail("design file missing: " + ", ".join(missing))

    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    image = work / "xcheck.vvp"
    if image.exists():
        image.unlink()

    # compile, bench first so that its time scale covers the design files
    compile_command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", TOP, "-o", str(image),
                       str(BENCH)] + [str(name) for name in design] + [str(model) for model in kit_models()]
    code, lines = run(compile_command, work / "compile.log", options.timeout)
    if code != 0 or not image.is_file():
        for line in lines:
            if "error" in line.lower():
                print(line)
        fail(f"compile failed, log {work / 'compile.log'}")

    # simulate
    code, lines = run(["vvp", "-n", str(image), f"+cycles={options.cycles}"],
                      work / "simulate.log", options.timeout)
    verdicts = []
    unknown_ports = set()
    for line in lines:
        if line.startswith("xcheck") or VERDICT.match(line):
            print(line)
        match = VERDICT.match(line)
        if match:
            verdicts.append(match.group(1))
        match = UNKNOWN_PORT.match(line)
        if match:
            unknown_ports.add(match.group(1))
    if len(verdicts) != 1:
        fail(f"expected one verdict line from the bench, found {len(verdicts)}, log {work / 'simulate.log'}")
    verdict = verdicts[0]

    if options.expect == "pass":
        if verdict != "PASS" or code != 0:
            sys.exit(1)
        return

    # fault case: the bench must have failed, and on the ports the case names
    if verdict != "FAIL":
        print("XCHECK-FAULT FAIL: the bench passed on the faulty design")
        sys.exit(1)
    absent = [port for port in options.expect_port if port not in unknown_ports]
    if absent:
        print("XCHECK-FAULT FAIL: the bench failed, but not on " + ", ".join(absent))
        sys.exit(1)
    print("XCHECK-FAULT PASS: the bench reported the faulty design unknown on "
          + ", ".join(sorted(unknown_ports)))


if __name__ == "__main__":
    main()
