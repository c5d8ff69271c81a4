#!/usr/bin/env python3
"""Gate-level netlist of coinc_core for the testbench"""

import argparse
import concurrent.futures
import json
import re
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "flow"))

from carry_ends import open_carry_ends  # noqa: E402
from synth_units import DATDIR, UNIT_PATTERNS, file_name, read_command, run_yosys, synth_script  # noqa: E402

UNIT_COUNT = 2 + 16 + 1 + 1

# Cell types that the testbench has a model for
MODELLED = {"LUT4", "PFUMX", "L6MUX21", "CCU2C", "TRELLIS_FF", "TRELLIS_DPR16X4", "DP16KD", "PDPW16KD",
            "MULT18X18D"}


def log(message):
    print(f"synth_core: {message}", flush=True)


def read_core(files):
    return (f"read_slang -D SYNTHESIS --best-effort-hierarchy -v {DATDIR}/ecp5/cells_bb.v "
            f"-v flow/lut4_blackbox.v {' '.join(files)} --top coinc_core")


def is_blackbox(module):
    return str(module.get("attributes", {}).get("blackbox", "0")).strip("0") == "1"


def list_modules(files, build):
    listing = build / "modules.txt"
    run_yosys(f"{read_command(files)}; tee -q -o {listing} ls", build / "elaborate.log")
    return [line.strip() for line in listing.read_text().splitlines()
            if line.strip() and not line.strip().endswith(":") and " " not in line.strip()]


def count_cells(merged, top):
    counts, instances, order = {}, {top: 1}, [top]
    while order:
        name = order.pop()
        for cell in merged["modules"][name]["cells"].values():
            kind = cell["type"]
            if kind in merged["modules"] and not is_blackbox(merged["modules"][kind]):
                instances[kind] = instances.get(kind, 0) + instances[name]
                order.append(kind)
            else:
                counts[kind] = counts.get(kind, 0) + instances[name]
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", required=True, help="Verilog netlist to write")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--no-carry-map", action="store_true", help="map adders with the stock Yosys map")
    parser.add_argument("--no-carry-ends", action="store_true", help="keep every carry chain end connected")
    parser.add_argument("files", nargs="+", help="sources of the whole image, as make synth reads them")
    arguments = parser.parse_args()

    output = Path(arguments.output).resolve()
    build = output.parent / "units"
    build.mkdir(parents=True, exist_ok=True)
    started = time.time()

    # Elaborate the image once to learn the unit modules
    modules = list_modules(arguments.files, build)
    units = [name for name in modules if any(re.match(pattern, name) for pattern in UNIT_PATTERNS)]
    log(f"{len(modules)} modules elaborated, {len(units)} units synthesized apart")
    if len(units) != UNIT_COUNT:
        raise SystemExit(f"synth_core: expected {UNIT_COUNT} units, found {len(units)}: {units}")

    # Synthesize each unit as the image does, and the core with the units as black boxes.
    # The units keep their names under coinc_top, because ABC maps the same logic
    # differently under other names, and these jobs must follow flow/synth_units.py.
    carry_map = not arguments.no_carry_map
    log(f"carry map {'on' if carry_map else 'off'}, chain ends {'kept' if arguments.no_carry_ends else 'opened'}")
    jobs = {}
    for unit in units:
        boxes = "blackbox sector_store$*; " if unit.startswith("engine_top$") else ""
        jobs[unit] = (f"{read_command(arguments.files)}; hierarchy -top {unit}; {boxes}"
                      f"{synth_script(unit, build / (file_name(unit) + '.json'), carry_map)}")
    jobs["coinc_core"] = (f"{read_core(arguments.files)}; blackbox link_side$* engine_top$* net_top$*; "
                          f"{synth_script('coinc_core', build / 'coinc_core.json', carry_map)}")
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {pool.submit(run_yosys, script, build / (file_name(name) + ".log")): name
                   for name, script in jobs.items()}
        for future in concurrent.futures.as_completed(futures):
            log(f"{futures[future]}: {future.result():.0f} s")

    # Join the netlists, each unit replacing its black box under its name in the image
    merged = json.loads((build / "coinc_core.json").read_text())
    for module in merged["modules"].values():
        for cell in module.get("cells", {}).values():
            cell["type"] = cell["type"].replace("$coinc_core.", "$coinc_top.core.")
    for name in [name for name in merged["modules"] if "$coinc_core." in name]:
        del merged["modules"][name]
    for unit in units:
        document = json.loads((build / (file_name(unit) + ".json")).read_text())
        for name, module in document["modules"].items():
            if is_blackbox(module) and name in merged["modules"]:
                continue
            module.get("attributes", {}).pop("top", None)
            merged["modules"][name] = module
    unresolved = [name for name, module in merged["modules"].items()
                  if is_blackbox(module) and name.split("$")[0] in ("link_side", "sector_store", "engine_top",
                                                                     "net_top")]
    if unresolved:
        raise SystemExit(f"synth_core: units left as black boxes: {unresolved}")

    # Refuse a cell that has no simulation model
    counts = count_cells(merged, "coinc_core")
    unknown = sorted(kind for kind in counts if kind not in MODELLED and kind != "$scopeinfo")
    if unknown:
        raise SystemExit(f"synth_core: cells without a testbench model: {unknown}")
    # Open the carry chain ends as the image flow does
    if not arguments.no_carry_ends:
        opened = open_carry_ends(merged)
        log(f"{opened['carry in']} chain carry ins and {opened['carry out']} carry outs disconnected")

    # Give each opened carry out a wire of its own, because write_verilog
    # refuses an output tied to x
    for module in merged["modules"].values():
        cells = module.get("cells", {})
        bits = [bit for cell in cells.values() for port in cell["connections"].values()
                for bit in port if isinstance(bit, int)]
        bits += [bit for net in module.get("netnames", {}).values() for bit in net["bits"] if isinstance(bit, int)]
        bits += [bit for port in module.get("ports", {}).values() for bit in port["bits"] if isinstance(bit, int)]
        spare = max(bits, default=1) + 1
        for cell in cells.values():
            if cell["type"] == "CCU2C" and cell["connections"].get("COUT") == ["x"]:
                cell["connections"]["COUT"] = [spare]
                spare += 1
    joined = build / "coinc_core_joined.json"
    joined.write_text(json.dumps(merged))

    # Write the Verilog netlist without the scope records, its top renamed for the port wrapper
    run_yosys(f"read_json {joined}; hierarchy -top coinc_core; delete t:$scopeinfo; "
              f"rename coinc_core coinc_core_netlist; write_verilog -noattr {output}", build / "write_verilog.log")
    stat = output.with_suffix(".stat")
    stat.write_text("".join(f"{kind} {count}\n" for kind, count in sorted(counts.items())
                            if kind != "$scopeinfo"))
    for kind, count in sorted(counts.items()):
        if kind != "$scopeinfo":
            log(f"{kind:16s} {count}")
    log(f"netlist written to {output} after {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
