#!/usr/bin/env python3
"""Top-level testbench case on the synthesized core"""

import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "tb"))

import run_case  # noqa: E402

BUILD = ROOT / "build" / "netlist"
TOOLS = ["yosys", "yosys-config", "verilator", "make", "g++"]
LUT_CELL = re.compile(r"^\s*LUT4 #\(\s*\n\s*\.INIT\(16'h([0-9a-f]{4})\)\s*\n\s*\) (\S+)\s+\(", re.M)


def log(message):
    print(f"run_netlist: {message}", flush=True)


def rtl_files():
    # Take the sources of the whole image, because its units are synthesized as make synth does
    result = subprocess.run(["make", "-s", "-C", str(ROOT), "print-rtl"], capture_output=True, text=True)
    files = result.stdout.split()
    if result.returncode != 0 or "rtl/top/coinc_top.sv" not in files:
        raise RuntimeError(f"cannot list the core sources: {result.stderr.strip()}")
    return files


def synthesize(netlist, jobs, switches=()):
    log(f"synthesizing coinc_core into {netlist} with {jobs} jobs")
    began = time.time()
    result = subprocess.run([sys.executable, str(ROOT / "tb" / "netlist" / "synth_core.py"), "--jobs", str(jobs),
                             "--output", str(netlist)] + list(switches) + rtl_files(), cwd=ROOT)
    if result.returncode != 0 or not netlist.exists():
        raise RuntimeError("synthesis of the core failed")
    log(f"synthesis took {time.time() - began:.0f} s")


def change_lut(netlist, cell, bit, output):
    """Copy the netlist with one INIT bit of the named LUT4 inverted"""
    text = netlist.read_text()
    matches = [match for match in LUT_CELL.finditer(text) if match.group(2) == cell]
    if len(matches) != 1:
        raise RuntimeError(f"{len(matches)} LUT4 cells named {cell} in {netlist}, need exactly one")
    match = matches[0]
    init = int(match.group(1), 16) ^ (1 << bit)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(text[:match.start(1)] + f"{init:04x}" + text[match.end(1):])
    log(f"LUT4 {cell}: INIT 16'h{match.group(1)} changed to 16'h{init:04x} in {output}")


def build_binary(netlist, build, jobs):
    log(f"building the testbench on {netlist}")
    began = time.time()
    result = subprocess.run(["make", "-s", "-C", str(ROOT / "tb" / "core"), "CORE=netlist", f"BUILD={build}",
                             f"NETLIST={netlist}", f"JOBS={jobs}"])
    binary = build / "coinc_tb_netlist"
    if result.returncode != 0 or not binary.exists():
        raise RuntimeError("testbench build on the netlist failed")
    log(f"testbench build took {time.time() - began:.0f} s")
    return binary


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", nargs="?", default="smoke")
    parser.add_argument("--netlist", type=Path, help="netlist to simulate instead of a fresh synthesis")
    parser.add_argument("--change-lut", nargs=2, metavar=("CELL", "BIT"),
                        help="simulate a copy of the netlist with one INIT bit of this LUT4 inverted")
    parser.add_argument("--build", type=Path, default=BUILD)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--no-carry-map", action="store_true", help="synthesize adders with the stock Yosys map")
    parser.add_argument("--no-carry-ends", action="store_true", help="keep every carry chain end connected")
    arguments = parser.parse_args(argv)

    missing = [tool for tool in TOOLS if not shutil.which(tool)]
    if missing:
        log(f"FAILED: missing tools: {', '.join(missing)}")
        return 1

    build = arguments.build.resolve()
    try:
        # Synthesize unless a netlist is given, which must then exist
        if arguments.netlist:
            netlist = arguments.netlist.resolve()
            if not netlist.exists():
                raise RuntimeError(f"no netlist {netlist}")
        else:
            netlist = build / "coinc_core.v"
            switches = [flag for flag, wanted in (("--no-carry-map", arguments.no_carry_map),
                                                  ("--no-carry-ends", arguments.no_carry_ends)) if wanted]
            synthesize(netlist, arguments.jobs, switches)

        # Plant the changed LUT in a copy under the build folder
        if arguments.change_lut:
            cell, bit = arguments.change_lut
            changed = build / "changed" / "coinc_core.v"
            change_lut(netlist, cell, int(bit), changed)
            netlist, build = changed, build / "changed"

        binary = build_binary(netlist, build / "tb", arguments.jobs)
        folder = run_case.build_case(arguments.case)
        _, case = run_case.load_case(arguments.case)
        flags = ["--case", str(folder)] + run_case.bench_flags(case, case.get("bench", {}))
        ok, wall = run_case.run_binary(binary, flags, f"{arguments.case} on the netlist")
    except RuntimeError as error:
        log(f"FAILED: {error}")
        return 1

    # A comparison that the bench skipped is a check not made
    for label, reason in run_case.SKIPPED:
        log(f"FAILED: {label} skipped {reason}")
    ok = ok and not run_case.SKIPPED
    log(f"{arguments.case} on {netlist}: {'passed' if ok else 'FAILED'} after {wall:.0f} s of simulation")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
