#!/usr/bin/env python3
"""Seed buffer upset bench"""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / (os.environ.get("BUILD") or "build") / "rtltests" / "seed_buffer"
SOURCES = ["lib/secded_pkg.sv", "engine/engine_pkg.sv", "engine/seed_buffer.sv", "engine/search_lane.sv",
           "lib/sdp_ram.sv", "lib/tmr_reg.sv", "lib/tmr_vote.sv"]
SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$")


def run_bench(rtl=ROOT / "rtl", build=BUILD):
    """Build and run the bench, return its output lines"""
    build.mkdir(parents=True, exist_ok=True)
    print(f"test_seed_buffer: building from {rtl}", flush=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "tb_seed_buffer", "-Mdir", str(build), "-o", "sim"]
    command += [str(rtl / source) for source in SOURCES] + [str(Path(__file__).parent / "tb_seed_buffer.sv")]
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    if result.returncode != 0:
        print(result.stdout[-3000:] + result.stderr[-3000:], flush=True)
        raise RuntimeError("seed buffer bench did not build")
    result = subprocess.run([str(build / "sim")], capture_output=True, text=True, timeout=120)
    lines = result.stdout.splitlines()
    for line in lines:
        if not line.startswith("-"):
            print(line, flush=True)
    return lines


def passed(lines):
    summary = next((SUMMARY.match(line.strip()) for line in reversed(lines) if SUMMARY.match(line.strip())), None)
    return summary is not None and int(summary.group(1)) > 0 and summary.group(2) == "0"


def test_seed_buffer():
    assert passed(run_bench())


def main(argv=None):
    parser = argparse.ArgumentParser(description="Run the seed buffer upset bench")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="RTL folder to build from")
    parser.add_argument("--build", type=Path, default=BUILD)
    args = parser.parse_args(argv)
    try:
        ok = passed(run_bench(args.rtl.resolve(), args.build.resolve()))
    except (RuntimeError, subprocess.TimeoutExpired) as error:
        print(f"test_seed_buffer: {error}", flush=True)
        ok = False
    print(f"test_seed_buffer: {'passed' if ok else 'failed'}", flush=True)
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
