#!/usr/bin/env python3
# Synthesis and pack flow check

import argparse
import collections
import json
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LIBRARY = ["rtl/lib/tmr_vote.sv", "rtl/lib/tmr_reg.sv", "rtl/lib/tmr_reset_sync.sv"]
DESIGN = "tests/cases/flow/coinc_top.sv"
NO_KEEP = "tests/cases/tmr/tmr_reg_nokeep.sv"
PORTS = ["ref_clk_left", "rst_n", "mdio", "led[0]", "led[1]", "led[2]", "led[3]"]
WIDE_CELLS = {"PFUMX", "L6MUX21"}
PACK_SETTINGS = [["--85k"], ["--package", "CABGA554"], ["--speed", "8"],
                 ["--lpf", "constraints/coinc.lpf"], ["--pack-only"]]
TIME_LIMIT = 300


class Checker:
    def __init__(self):
        self.faults = []

    def fault(self, text):
        self.faults.append(text)
        print(f"  FAULT {text}", flush=True)

    def ok(self, text):
        print(f"  ok    {text}", flush=True)


def run_make(build, rtl_files, targets, dry_run=False):
    command = ["make", "--no-print-directory", f"BUILD={build}", f"RTL_TOP={' '.join(rtl_files)}"]
    if dry_run:
        command += ["-n", "-B"]
    result = subprocess.run(command + targets, cwd=ROOT, stdin=subprocess.DEVNULL, capture_output=True,
                            text=True, timeout=TIME_LIMIT)
    return result.returncode, result.stdout + result.stderr


def has_option(words, option):
    return any(words[index:index + len(option)] == option for index in range(len(words)))


def check_settings(build, checker):
    print("Checking the device and top-level settings", flush=True)
    code, output = run_make(build, LIBRARY + [DESIGN], ["synth", "pack"], dry_run=True)
    if code != 0:
        checker.fault(f"make -n synth pack failed with exit code {code}")
        print(output)
        return
    commands = [shlex.split(line) for line in output.replace("\\\n", " ").splitlines() if line.strip()]

    # Device, package, speed grade, pin file and pack-only stage
    packs = [words for words in commands if words and Path(words[0]).name == "nextpnr-ecp5"]
    if len(packs) != 1:
        checker.fault(f"expected one nextpnr-ecp5 command in the pack recipe, found {len(packs)}")
    else:
        for option in PACK_SETTINGS:
            if has_option(packs[0], option):
                checker.ok(f"pack uses {' '.join(option)}")
            else:
                checker.fault(f"pack command lacks {' '.join(option)}")

    # Top module and settings named in the synthesis script
    synths = [words for words in commands if any(Path(word).name == "synth_units.py" for word in words)]
    if len(synths) != 1:
        checker.fault(f"expected one flow/synth_units.py command in the synthesis recipe, found {len(synths)}")
        return
    script = ROOT / "flow" / "synth_units.py"
    text = script.read_text()
    for needle in ("--top coinc_top", "synth_ecp5 -top coinc_top", "-nowidelut", "-D SYNTHESIS",
                   "lut4_blackbox.v"):
        if needle in text:
            checker.ok(f"synthesis script uses {needle}")
        else:
            checker.fault(f"flow/synth_units.py lacks {needle}")


def cell_counts(netlist):
    document = json.loads(netlist.read_text())
    return collections.Counter(cell["type"] for module in document.get("modules", {}).values()
                               for cell in module.get("cells", {}).values())


def check_good_design(build, checker):
    print(f"Running make synth pack on {DESIGN}", flush=True)
    code, output = run_make(build, LIBRARY + [DESIGN], ["synth", "pack"])
    netlist = build / "synth" / "coinc_top.json"
    if code != 0:
        checker.fault(f"make synth pack failed with exit code {code}")
        print(output[-4000:])
        return
    checker.ok("make synth pack passed")

    # Synthesis outputs
    if not netlist.is_file():
        checker.fault(f"no netlist {netlist}")
        return
    counts = cell_counts(netlist)
    wide = {name: count for name, count in counts.items() if name in WIDE_CELLS}
    if wide:
        checker.fault(f"netlist has wide-LUT cells {wide}, so LUT4 counts are not comparable")
    elif counts.get("LUT4", 0) == 0:
        checker.fault("netlist has no LUT4 cells")
    else:
        checker.ok(f"netlist has {counts['LUT4']} LUT4 and no wide-LUT cells")
    if netlist.with_suffix(".stat").is_file():
        checker.ok("statistics written")
    else:
        checker.fault(f"no statistics file {netlist.with_suffix('.stat')}")
    summary = re.search(r"^check_tmr: (\d+) groups, \d+ bits, (\d+) failing$", output, re.M)
    if summary and summary.group(1) == "3" and summary.group(2) == "0":
        checker.ok("check_tmr ran and found 3 clean groups")
    else:
        checker.fault("check_tmr did not report 3 clean groups on the flow design")

    # Pack log
    log = build / "synth" / "pack.log"
    if not log.is_file():
        checker.fault(f"no pack log {log}")
        return
    text = log.read_text()
    unplaced = [port for port in PORTS if f"pin '{port}$tr_io' constrained to Bel" not in text]
    if unplaced:
        checker.fault(f"pack did not apply the LPF sites of {', '.join(unplaced)}")
    else:
        checker.ok(f"pack applied the LPF sites of all {len(PORTS)} ports")
    if "Device utilisation" not in text:
        checker.fault("pack log has no utilisation table, so no design was packed")
    if re.search(r"^Info: (Placed|Routing|Running router|Running placer|Final Placement)", text, re.M):
        checker.fault("pack stage went on to place or route")


def check_bad_design(build, checker):
    print(f"Running make synth with {NO_KEEP} in place of the library register", flush=True)
    rtl_files = [NO_KEEP if name == "rtl/lib/tmr_reg.sv" else name for name in LIBRARY] + [DESIGN]
    code, output = run_make(build, rtl_files, ["synth"])
    if code == 0:
        checker.fault("make synth passed on merged triplicated registers")
    elif not (build / "synth" / "coinc_top.json").is_file():
        checker.fault(f"make synth failed before writing a netlist (exit code {code})")
        print(output[-4000:])
    elif re.search(r"^check_tmr: \d+ groups, \d+ bits, [1-9]\d* failing$", output, re.M):
        checker.ok("make synth failed in check_tmr as it must")
    else:
        checker.fault("make synth failed, but not in check_tmr")
        print(output[-4000:])


def main():
    parser = argparse.ArgumentParser(description="Check the synthesis and pack flow on a small design")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "faults" / "flow")
    args = parser.parse_args()
    checker = Checker()

    for tool in ("make", "yosys", "yosys-config", "nextpnr-ecp5"):
        if shutil.which(tool) is None:
            print(f"FAIL missing tool {tool}")
            return 2

    # Start from empty folders so that make rebuilds everything
    build = args.build.resolve()
    good = build / "good"
    bad = build / "no_keep"
    for folder in (good, bad):
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)

    try:
        check_settings(good, checker)
        check_good_design(good, checker)
        check_bad_design(bad, checker)
    except subprocess.TimeoutExpired as error:
        checker.fault(f"time-out after {error.timeout} s: {' '.join(error.cmd)}")

    if checker.faults:
        print(f"FAIL {len(checker.faults)} faults")
        return 1
    print("PASS flow")
    return 0


if __name__ == "__main__":
    sys.exit(main())
