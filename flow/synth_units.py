#!/usr/bin/env python3
"""Whole-image synthesis, one Yosys process per large unit, merged into one netlist.

A flat synthesis of the whole image runs ABC on one very large module and takes
more than an hour. Each large unit instance is synthesized on its own here, in
parallel, and the top level is synthesized with those units as black boxes. The
netlists are then joined into one hierarchical JSON netlist, which nextpnr reads
directly. The units are the same instances, elaborated from the same sources, so
the result is the image as written.
"""

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

from carry_ends import open_carry_ends

ROOT = Path(__file__).resolve().parent.parent
DATDIR = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True,
                        check=True).stdout.strip()

# Instances synthesized on their own, as module-name patterns after elaboration
UNIT_PATTERNS = [
    r"^link_side\$coinc_top\.core\.(left|right)_side$",
    r"^sector_store\$coinc_top\.core\.engine\.gen_sector\[\d+\]\.store$",
    r"^engine_top\$coinc_top\.core\.engine$",
    r"^net_top\$coinc_top\.core\.network$",
]


def log(message):
    print(f"synth: {message}", flush=True)


def read_command(files):
    return (f"read_slang -D SYNTHESIS --best-effort-hierarchy -v {DATDIR}/ecp5/cells_bb.v "
            f"-v flow/lut4_blackbox.v {' '.join(files)} --top coinc_top")


def synth_script(top, output, carry_map=True):
    """Unit synthesis with the carry map, as the image's units are built."""
    if not carry_map:
        return f"synth_ecp5 -top {top} -nowidelut -json {output}"
    return (f"synth_ecp5 -top {top} -nowidelut -run :map_gates; techmap -map flow/carry_map.v; "
            f"synth_ecp5 -top {top} -nowidelut -run map_gates: -json {output}")


def run_yosys(script, log_file):
    started = time.time()
    result = subprocess.run(["yosys", "-q", "-l", str(log_file), "-p", script], cwd=ROOT,
                            env=dict(os.environ, TMPDIR="/tmp"), capture_output=True, text=True)
    if result.returncode != 0:
        tail = "\n".join(Path(log_file).read_text(errors="replace").splitlines()[-15:])
        raise RuntimeError(f"yosys failed, see {log_file}\n{tail}")
    return time.time() - started


def list_modules(files, build):
    listing = build / "modules.txt"
    script = f"{read_command(files)}; tee -q -o {listing} ls"
    run_yosys(script, build / "elaborate.log")
    names = []
    for line in listing.read_text().splitlines():
        name = line.strip()
        if name and not name.endswith(":") and " " not in name:
            names.append(name)
    return names


def file_name(module):
    return re.sub(r"[^A-Za-z0-9_.-]", "_", module)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", required=True)
    parser.add_argument("--jobs", type=int, default=os.cpu_count() or 4)
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()

    output = Path(arguments.output)
    build = output.parent / "units"
    build.mkdir(parents=True, exist_ok=True)
    started = time.time()

    # Elaborate once to learn the instance modules
    modules = list_modules(arguments.files, build)
    units = [name for name in modules if any(re.match(pattern, name) for pattern in UNIT_PATTERNS)]
    stores = [name for name in units if name.startswith("sector_store$")]
    log(f"{len(modules)} modules elaborated, {len(units)} units synthesized apart")
    expected = 2 + 16 + 1 + 1
    if units and len(units) != expected:
        raise SystemExit(f"synth: expected {expected} units, found {len(units)}: {units}")

    # Synthesize each unit, and the top level with the units as black boxes
    jobs = {}
    for unit in units:
        boxes = "blackbox sector_store$*; " if unit.startswith("engine_top$") else ""
        jobs[unit] = (f"{read_command(arguments.files)}; hierarchy -top {unit}; {boxes}"
                      f"{synth_script(unit, build / (file_name(unit) + '.json'))}")
    boxes = "blackbox link_side$* engine_top$* net_top$*; " if units else ""
    jobs["coinc_top"] = (f"{read_command(arguments.files)}; {boxes}"
                         f"synth_ecp5 -top coinc_top -nowidelut -run :map_gates; techmap -map flow/carry_map.v; "
                         f"synth_ecp5 -top coinc_top -nowidelut -run map_gates: -json {build / 'coinc_top.json'}")

    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {pool.submit(run_yosys, script, build / (file_name(name) + ".log")): name
                   for name, script in jobs.items()}
        for future in concurrent.futures.as_completed(futures):
            name = futures[future]
            log(f"{name}: {future.result():.0f} s")

    # Join the netlists, each unit replacing its black box
    merged = json.loads((build / "coinc_top.json").read_text())
    for unit in units:
        document = json.loads((build / (file_name(unit) + ".json")).read_text())
        for name, module in document["modules"].items():
            blackbox = str(module.get("attributes", {}).get("blackbox", "0")).strip("0") == "1"
            if blackbox and name in merged["modules"]:
                continue
            module.get("attributes", {}).pop("top", None)
            merged["modules"][name] = module
    # Internal cells that nextpnr takes as they are: pad tristates and scope records
    passed = {"$_TBUF_", "$scopeinfo"}
    missing = sorted({cell["type"] for module in merged["modules"].values()
                      if str(module.get("attributes", {}).get("blackbox", "0")).strip("0") != "1"
                      for cell in module.get("cells", {}).values()
                      if "$" in cell["type"] and cell["type"] not in merged["modules"]
                      and cell["type"] not in passed})
    if missing:
        raise SystemExit(f"synth: cell types without a module: {missing[:5]}")
    unresolved = [name for name, module in merged["modules"].items()
                  if str(module.get("attributes", {}).get("blackbox", "0")).strip("0") == "1"
                  and name.split("$")[0] in ("link_side", "sector_store", "engine_top", "net_top")]
    if unresolved:
        raise SystemExit(f"synth: units left as black boxes: {unresolved}")
    # Open the carry chain ends that would need feed cells
    opened = open_carry_ends(merged)
    log(f"{opened['carry in']} chain carry ins and {opened['carry out']} carry outs disconnected")

    output.write_text(json.dumps(merged))
    log(f"netlist written to {output} after {time.time() - started:.0f} s")

    # Count cells of the whole image
    counts = {}
    instances = {"coinc_top": 1}
    order = ["coinc_top"]
    while order:
        name = order.pop()
        for cell in merged["modules"][name]["cells"].values():
            kind = cell["type"]
            if kind in merged["modules"] and merged["modules"][kind].get("cells") is not None \
                    and str(merged["modules"][kind].get("attributes", {}).get("blackbox", "0")).strip("0") != "1":
                instances[kind] = instances.get(kind, 0) + instances[name]
                order.append(kind)
            else:
                counts[kind] = counts.get(kind, 0) + instances[name]
    summary = output.with_suffix(".stat")
    summary.write_text("".join(f"{kind} {count}\n" for kind, count in sorted(counts.items())))
    for kind in ("LUT4", "CCU2C", "TRELLIS_FF", "DP16KD", "PDPW16KD", "TRELLIS_DPR16X4", "EHXPLLL"):
        log(f"{kind:16s} {counts.get(kind, 0)}")


if __name__ == "__main__":
    sys.exit(main())
