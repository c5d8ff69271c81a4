#!/usr/bin/env python3
"""Full-size place and route of the coincidence processor image."""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from clock_targets import TABLE, TableError, check_clocks, read_table  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
DEVICE = ["--85k", "--package", "CABGA554", "--speed", "8"]
LPF = ROOT / "constraints" / "coinc.lpf"

# Seed of the released image, which must meet every clock with at least one of the others
COMMITTED_SEED = 1

# Limit for the whole set of seeds, in seconds
TIME_LIMIT = 4 * 3600


def log(message):
    print(f"pnr: {message}", flush=True)


def rtl_files():
    """Source list in the order the Makefile uses."""
    output = subprocess.run(["make", "-s", "-C", str(ROOT), "print-rtl"], capture_output=True,
                            text=True, check=True).stdout.split()
    if not output:
        raise SystemExit("pnr: empty source list")
    return output


def content_stamp(paths, extra=""):
    """Hash of the inputs' contents, so a stage reruns only when they change."""
    digest = hashlib.sha256(extra.encode())
    for path in paths:
        digest.update(str(path).encode())
        digest.update((ROOT / path).read_bytes())
    return digest.hexdigest()


def tool_versions():
    yosys = subprocess.run(["yosys", "-V"], capture_output=True, text=True).stdout.strip()
    nextpnr = subprocess.run(["nextpnr-ecp5", "--version"], capture_output=True,
                             text=True).stderr.strip()
    return yosys + nextpnr


def synthesize(build, files):
    netlist = build / "coinc_top.json"
    stamp_file = build / "synth.stamp"
    stamp = content_stamp(files + ["flow/synth_units.py", "flow/carry_map.v", "flow/carry_ends.py"], tool_versions())
    if netlist.exists() and stamp_file.exists() and stamp_file.read_text() == stamp:
        log("synthesis inputs unchanged, netlist reused")
        return netlist
    log("synthesizing coinc_top")
    build.mkdir(parents=True, exist_ok=True)
    started = time.time()
    subprocess.run([sys.executable, "flow/synth_units.py", "--output", str(netlist), *files],
                   cwd=ROOT, check=True)
    subprocess.run([sys.executable, "scripts/check_tmr.py", str(netlist)], cwd=ROOT, check=True,
                   stdout=subprocess.DEVNULL)
    stamp_file.write_text(stamp)
    log(f"synthesis took {time.time() - started:.0f} s")
    return netlist


def pre_route_script(copy_regions, floorplan):
    if copy_regions == "none" or not floorplan:
        return []
    if copy_regions == "units":
        return ["--pre-route", str(ROOT / "flow" / "report_placement.py")]
    return ["--pre-route", str(ROOT / "flow" / "hold_regions.py")]


def start_free_placement(build, netlist, seed, placer, threads, timing_driven, lpf=LPF):
    """Placement of a seed without copy regions, from which the unit regions are derived."""
    folder = build / f"seed{seed}"
    folder.mkdir(parents=True, exist_ok=True)
    command = ["nextpnr-ecp5", *DEVICE, "--lpf", str(lpf), "--json", str(netlist),
               "--write", str(folder / "free.json"), "--seed", str(seed),
               "--placer", placer, "--threads", str(threads), "--no-route",
               *([] if timing_driven else ["--no-tmdriv"]),
               "--pre-place", str(ROOT / "flow" / "regions.py"),
               "--log", str(folder / "free.log")]
    log(f"seed {seed}: placing without copy regions")
    stdout = open(folder / "free.out", "w")
    environment = dict(os.environ, PLACE_CENTRAL_REGIONS="0", COPY_REGIONS="none")
    return subprocess.Popen(command, cwd=ROOT, stdout=stdout, stderr=subprocess.STDOUT, env=environment)


def start_seed(build, netlist, seed, placer, router, threads, parallel_refine, timing_driven, alt_weights,
               copy_regions, lpf=LPF, floorplan=True):
    folder = build / f"seed{seed}"
    folder.mkdir(parents=True, exist_ok=True)
    command = ["nextpnr-ecp5", *DEVICE, "--lpf", str(lpf), "--json", str(netlist),
               "--write", str(folder / "routed.json"), "--textcfg", str(folder / "coinc_top.config"),
               "--report", str(folder / "report.json"), "--sdf", str(folder / "routed.sdf"),
               "--seed", str(seed),
               "--placer", placer, "--router", router, "--threads", str(threads),
               *(["--parallel-refine"] if parallel_refine else []),
               *([] if timing_driven else ["--no-tmdriv"]),
               *(["--router2-alt-weights"] if alt_weights else []),
               *(["--pre-place", str(ROOT / "flow" / "regions.py")] if floorplan else []),
               *pre_route_script(copy_regions, floorplan),
               "--log", str(folder / "nextpnr.log")]
    log(f"seed {seed}: starting nextpnr")
    stdout = open(folder / "nextpnr.out", "w")
    environment = dict(os.environ, HOLD_PLACEMENT=str(folder / "placement.json"),
                       PLACE_CENTRAL_REGIONS="1" if copy_regions in ("all", "central") else "0",
                       HOLD_LOCAL_REGIONS="1" if copy_regions in ("all", "stripes") else "0",
                       TMR_CENTRAL_BLOCKS="0" if copy_regions == "stripes" else "1",
                       COPY_REGIONS=copy_regions, COPY_REGION_TABLE=str(folder / "copy_regions.json"),
                       COPY_FREE_PLACEMENT=str(folder / "free.json"))
    return subprocess.Popen(command, cwd=ROOT, stdout=stdout, stderr=subprocess.STDOUT, env=environment)


def placement_command(build, netlist, seed, placer, threads, lpf=LPF, floorplan=True, timing_driven=True):
    folder = build / f"seed{seed}"
    return ["nextpnr-ecp5", *DEVICE, "--lpf", str(lpf), "--json", str(netlist),
            "--write", str(folder / "placed.json"), "--seed", str(seed),
            "--placer", placer, "--threads", str(threads), "--no-route",
            *([] if timing_driven else ["--no-tmdriv"]),
            *(["--pre-place", str(ROOT / "flow" / "regions.py")] if floorplan else []),
            "--log", str(folder / "place.log")]


def placement_stamp(command, netlist, lpf, floorplan):
    """Hash of a placement's options and the contents of its inputs, wherever the build folder lies."""
    paths = {str(netlist), str(lpf)} | {value for value in command if "/" in value}
    digest = hashlib.sha256(" ".join(value for value in command if value not in paths).encode())
    inputs = [Path(netlist), Path(lpf), *([ROOT / "flow" / name for name in ("regions.py", "floorplan.py",
                                                                             "tmr_regions.py")]
                                          if floorplan else [])]
    for path in inputs:
        digest.update(path.read_bytes() if path.exists() else b"missing")
    digest.update(tool_versions().encode())
    return digest.hexdigest()


def placement_reusable(folder, stamp):
    """A written placement whose stamp matches, with the log that names its clocks."""
    files = [folder / name for name in ("placed.json", "place.log", "placed.stamp")]
    return all(path.exists() for path in files) and (folder / "placed.stamp").read_text() == stamp and \
        "Program finished normally" in (folder / "place.log").read_text(errors="replace")


def start_placement(build, netlist, seed, placer, threads, lpf=LPF, floorplan=True, timing_driven=True):
    """Placement of a seed without copy regions, written for a routing run of its own."""
    folder = build / f"seed{seed}"
    folder.mkdir(parents=True, exist_ok=True)
    for name in ("placed.json", "placed.stamp", "place.log", "route.log", "nextpnr.log", "routed.json"):
        (folder / name).unlink(missing_ok=True)
    command = placement_command(build, netlist, seed, placer, threads, lpf, floorplan, timing_driven)
    log(f"seed {seed}: placing {'with' if timing_driven else 'without'} timing")
    stdout = open(folder / "place.out", "w")
    environment = dict(os.environ, PLACE_CENTRAL_REGIONS="0", COPY_REGIONS="none")
    return subprocess.Popen(command, cwd=ROOT, stdout=stdout, stderr=subprocess.STDOUT, env=environment)


def start_routing(build, seed, router, threads, lpf=LPF, timing_driven=True):
    """Routing of a written placement."""
    folder = build / f"seed{seed}"
    constraints = routing_constraints(folder, lpf)
    if constraints is None:
        log(f"seed {seed}: the placement log names no clock to constrain")
        return None
    command = ["nextpnr-ecp5", *DEVICE, "--lpf", str(constraints), "--json", str(folder / "placed.json"),
               "--no-pack", "--no-place", *([] if timing_driven else ["--no-tmdriv"]),
               "--write", str(folder / "routed.json"), "--textcfg", str(folder / "coinc_top.config"),
               "--report", str(folder / "report.json"), "--sdf", str(folder / "routed.sdf"),
               "--seed", str(seed), "--router", router, "--threads", str(threads),
               "--log", str(folder / "route.log")]
    log(f"seed {seed}: routing the placement {'with' if timing_driven else 'without'} timing")
    stdout = open(folder / "route.out", "w")
    return subprocess.Popen(command, cwd=ROOT, stdout=stdout, stderr=subprocess.STDOUT)


def routing_constraints(folder, lpf):
    """Pin file of a routing run, with a FREQUENCY line for every clock net of the placement.

    The packer carries each clock constraint to the global net that it makes and derives
    the PLL outputs' constraints, and a run that skips packing does neither, so the
    routing run constrains the packed clock nets by name, at the targets the placement
    was timed against.
    """
    text = (folder / "place.log").read_text(errors="replace") if (folder / "place.log").exists() else ""
    clocks = dict(re.findall(r"Max frequency for clock\s+'([^']+)': [0-9.]+ MHz \((?:PASS|FAIL) at ([0-9.]+) MHz\)",
                             text))
    if not clocks:
        return None
    # Drop the pin file's own FREQUENCY lines, whose nets the packer has replaced
    kept = [line for line in Path(lpf).read_text().splitlines() if not line.lstrip().upper().startswith("FREQUENCY")]
    lines = [f'FREQUENCY NET "{net}" {mhz} MHz;' for net, mhz in sorted(clocks.items())]
    path = folder / "route.lpf"
    path.write_text("\n".join(kept) + "\n\n# Packed clock nets of the placement\n" + "\n".join(lines) + "\n")
    return path


def join_logs(folder):
    """One log of a seed placed and routed in two runs, placement first."""
    parts = [folder / name for name in ("place.log", "route.log") if (folder / name).exists()]
    (folder / "nextpnr.log").write_text("".join(path.read_text(errors="replace") for path in parts))


def stop(process, seed, limit):
    process.kill()
    code = process.wait()
    log(f"seed {seed}: stopped at the {limit:.0f} minute limit")
    return code


def place_then_route(build, netlist, arguments, started):
    """Place every seed, then route each placement as soon as it is written."""
    floorplan = not arguments.no_floorplan
    placing = {}
    routing = {}
    codes = {}
    stamps = {}

    def route(seed):
        process = start_routing(build, seed, arguments.router, arguments.threads, arguments.lpf,
                                arguments.routing_timing == "on")
        if process is None:
            codes[seed] = 1
        else:
            routing[seed] = process

    for seed in arguments.seeds:
        folder = build / f"seed{seed}"
        command = placement_command(build, netlist, seed, arguments.placer, arguments.threads, arguments.lpf,
                                    floorplan, arguments.placement_timing == "on")
        stamps[seed] = placement_stamp(command, netlist, arguments.lpf, floorplan)
        # Keep a placement whose command and inputs are unchanged, and route it again
        if placement_reusable(folder, stamps[seed]):
            log(f"seed {seed}: placement reused from {folder / 'placed.json'}")
            for name in ("route.log", "nextpnr.log", "routed.json"):
                (folder / name).unlink(missing_ok=True)
            route(seed)
        else:
            placing[seed] = start_placement(build, netlist, seed, arguments.placer, arguments.threads,
                                            arguments.lpf, floorplan, arguments.placement_timing == "on")
    while placing or routing:
        time.sleep(1 if arguments.time_limit < 1 else 10)
        over = time.time() - started > arguments.time_limit * 60
        for seed, process in list(placing.items()):
            code = process.poll()
            if code is None and not over:
                continue
            del placing[seed]
            if code is None:
                codes[seed] = stop(process, seed, arguments.time_limit)
            elif code != 0:
                log(f"seed {seed}: placement exit {code}")
                codes[seed] = code
            else:
                log(f"seed {seed}: placed after {(time.time() - started) / 60:.1f} min")
                (build / f"seed{seed}" / "placed.stamp").write_text(stamps[seed])
                route(seed)
        for seed, process in list(routing.items()):
            code = process.poll()
            if code is None and not over:
                continue
            del routing[seed]
            codes[seed] = stop(process, seed, arguments.time_limit) if code is None else code
    for seed in arguments.seeds:
        join_logs(build / f"seed{seed}")
    return codes


def parse_hold(text):
    """Hold violations of the analysis after routing, by clock pair.

    nextpnr-ecp5 checks hold in every timing analysis but prints the count
    only when it is not zero. A log whose routing ended with a timing
    analysis and carries no count therefore has no violation, and a log
    without that analysis gives None.
    """
    routed = max(text.rfind("Routing complete"), text.rfind("Router1 time"), text.rfind("Router2 time"))
    if routed < 0:
        return None, []
    tail = text[routed:]
    if not re.search(r"Max frequency for clock|No Fmax available", tail):
        return None, []
    count = re.search(r"(\d+) Hold/min time violations", tail)
    paths = []
    for match in re.finditer(r"Hold/min time violation for (?:clock '([^']+)'|path '([^']+)' -> '([^']+)'):\n"
                             r"(.*?)\n[^\n]*ns logic, [^\n]*ns routing", tail, re.S):
        totals = re.findall(r"Info:\s+[a-z-]+\s+(-?[0-9.]+)\s+(-?[0-9.]+) ", match.group(4))
        if not totals:
            raise ValueError(f"hold path cannot be parsed: {match.group(0)[:200]}")
        launch = match.group(1) or match.group(2)
        capture = match.group(1) or match.group(3)
        paths.append({"from": launch, "to": capture, "slack_ns": float(totals[-1][1])})
    violations = int(count.group(1)) if count else 0
    if violations and not paths:
        raise ValueError("hold violations counted but no path could be parsed")
    return violations, paths


def parse_log(path):
    """Clock results, utilization, hold and the exit verdict from a nextpnr log."""
    text = path.read_text(errors="replace") if path.exists() else ""
    clocks = {}
    for match in re.finditer(r"Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)", text):
        clocks[match.group(1)] = {"achieved": float(match.group(2)), "verdict": match.group(3),
                                  "target": float(match.group(4))}
    utilization = {}
    for match in re.finditer(r"Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+(\d+)%", text):
        utilization[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    hold_violations, hold_paths = parse_hold(text)
    crossings = []
    for match in re.finditer(r"Critical path report for cross-domain path '([^']+)' -> '([^']+)':"
                             r"(.*?)Info: ([0-9.]+) ns logic, ([0-9.]+) ns routing", text, re.S):
        crossings.append({"from": match.group(1), "to": match.group(2),
                          "delay_ns": round(float(match.group(4)) + float(match.group(5)), 2)})
    return {"clocks": clocks, "utilization": utilization, "hold_violations": hold_violations,
            "hold_paths": hold_paths, "crossings": crossings, "errors": re.findall(r"ERROR: .*", text)}


def critical_paths(folder, clock_table, clocks=()):
    """Ten worst paths of every clock, from the run's report, SDF and routed netlist."""
    files = [folder / "report.json", folder / "routed.sdf", folder / "routed.json"]
    missing = [path.name for path in files if not path.exists()]
    if missing:
        return {"error": f"missing {', '.join(missing)}"}
    result = subprocess.run([sys.executable, str(ROOT / "flow" / "critical_paths.py"), str(files[0]),
                             "--sdf", str(files[1]), "--netlist", str(files[2]),
                             "--output", str(folder / "critical_paths.md"),
                             "--json", str(folder / "critical_paths.json"),
                             "--clock-table", str(clock_table),
                             *[option for clock in clocks for option in ("--clock", clock)]],
                            capture_output=True, text=True)
    if result.returncode != 0:
        return {"error": result.stderr.strip().splitlines()[-1] if result.stderr.strip() else "failed"}
    paths = json.loads((folder / "critical_paths.json").read_text())
    return {clock: {"achieved": figures["achieved"], "hold": figures.get("hold"),
                    "difference": figures.get("difference"), "report_rank": figures.get("report_rank"),
                    "paths": figures["paths"][:3], "by_start": figures.get("by_start", [])[:5]}
            for clock, figures in paths.items()}


def pack_bitstream(folder):
    config = folder / "coinc_top.config"
    if not config.exists():
        return False
    result = subprocess.run(["ecppack", "--compress", str(config), str(folder / "coinc_top.bit")],
                            capture_output=True, text=True)
    return result.returncode == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3, 4])
    parser.add_argument("--committed-seed", type=int, default=COMMITTED_SEED,
                        help="seed that must meet every clock and check, for a test block")
    parser.add_argument("--clock-table", default=str(TABLE),
                        help="required clock targets under nextpnr's clock names, for a test block")
    parser.add_argument("--build", default=str(ROOT / "build" / "pnr"))
    parser.add_argument("--placer", default="static")
    parser.add_argument("--router", default="router2")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--parallel-refine", action="store_true")
    parser.add_argument("--netlist", help="use this synthesized netlist")
    parser.add_argument("--lpf", default=str(LPF), help="pin and clock constraints, for a test block")
    parser.add_argument("--no-floorplan", action="store_true",
                        help="place without the image's floorplan and copy regions, for a test block")
    parser.add_argument("--clock", action="append", default=[],
                        help="clock the path report must list (default: the clocks of the clock table)")
    parser.add_argument("--no-timing-driven", action="store_true",
                        help="place and route for wire length and congestion alone")
    parser.add_argument("--split-run", action="store_true",
                        help="place, then route each placement in a run of its own, and route an unchanged "
                             "placement again without placing (no copy regions)")
    parser.add_argument("--placement-timing", choices=("on", "off"), default="on",
                        help="timing-driven placement in a split run")
    parser.add_argument("--routing-timing", choices=("on", "off"), default="on",
                        help="timing-driven routing in a split run")
    parser.add_argument("--alt-weights", action="store_true",
                        help="router2 with its alternate congestion weights")
    parser.add_argument("--copy-regions", choices=("all", "central", "stripes", "units", "none"),
                        default="all",
                        help="copies held in their regions: every copy, the central blocks alone, "
                             "every copy in the stripes with no central blocks, three regions beside "
                             "each unit given to the placer, or none (the placement check then fails)")
    parser.add_argument("--time-limit", type=float, default=TIME_LIMIT / 60,
                        help="minutes after which a seed still running is stopped")
    parser.add_argument("--report-only", action="store_true",
                        help="check and report the seed folders of an earlier run without running nextpnr")
    arguments = parser.parse_args()

    build = Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)

    # Refuse a run that could not be signed off before any nextpnr time is spent
    if arguments.committed_seed not in arguments.seeds:
        log(f"FAIL the committed seed {arguments.committed_seed} is not among the seeds "
            f"{' '.join(map(str, arguments.seeds))}")
        return 1
    try:
        arguments.table = read_table(arguments.clock_table)
    except TableError as error:
        log(f"FAIL {error}")
        return 1
    log(f"committed seed {arguments.committed_seed}, {len(arguments.table)} clocks in {arguments.clock_table}")

    if arguments.split_run and (arguments.no_timing_driven or
                                arguments.copy_regions != "none" and not arguments.no_floorplan):
        log("FAIL --split-run takes --placement-timing and --routing-timing, and no copy regions")
        return 1

    if arguments.report_only:
        results = {}
        for seed in arguments.seeds:
            folder = build / f"seed{seed}"
            # Join the logs of a split run that was stopped before it joined them
            if (folder / "route.log").exists() and not (folder / "nextpnr.log").exists():
                join_logs(folder)
            results[seed] = report_seed(build, seed, exit_from_log(folder), None, arguments)
        return summarize(build, results, arguments)
    if arguments.netlist:
        netlist = Path(arguments.netlist)
    else:
        netlist = synthesize(build, rtl_files())

    # Run every seed side by side, since nextpnr uses one core
    started = time.time()

    # Place each seed without regions first, so the unit regions follow its placement
    # A placement newer than the netlist is kept. Delete free.json after a change
    # of the floorplan, the constraints or the placer settings.
    if arguments.copy_regions == "units" and not arguments.no_floorplan:
        placements = {}
        for seed in arguments.seeds:
            free = build / f"seed{seed}" / "free.json"
            if free.exists() and free.stat().st_mtime > netlist.stat().st_mtime:
                log(f"seed {seed}: placement without regions reused from {free}")
                continue
            placements[seed] = start_free_placement(build, netlist, seed, arguments.placer, arguments.threads,
                                                    not arguments.no_timing_driven, arguments.lpf)
        for seed, process in placements.items():
            code = process.wait()
            log(f"seed {seed}: placement without regions exit {code} after "
                f"{(time.time() - started) / 60:.1f} min")
            if code != 0:
                return 1

    if arguments.split_run:
        codes = place_then_route(build, netlist, arguments, started)
        results = {seed: report_seed(build, seed, codes[seed], started, arguments) for seed in arguments.seeds}
        return summarize(build, results, arguments)

    runs = {seed: start_seed(build, netlist, seed, arguments.placer, arguments.router, arguments.threads,
                             arguments.parallel_refine, not arguments.no_timing_driven, arguments.alt_weights,
                             arguments.copy_regions, arguments.lpf, not arguments.no_floorplan)
            for seed in arguments.seeds}
    results = {}
    for seed, process in runs.items():
        remaining = max(60, arguments.time_limit * 60 - (time.time() - started))
        try:
            code = process.wait(timeout=remaining)
        except subprocess.TimeoutExpired:
            process.kill()
            code = process.wait()
            log(f"seed {seed}: stopped at the {arguments.time_limit:.0f} minute limit")
        results[seed] = report_seed(build, seed, code, started, arguments)
    return summarize(build, results, arguments)


def exit_from_log(folder):
    """Exit status of a seed's finished nextpnr run, read from its log (the routing run's of a split run)."""
    path = folder / "route.log" if (folder / "route.log").exists() else folder / "nextpnr.log"
    text = path.read_text(errors="replace") if path.exists() else ""
    if "Program finished normally" in text:
        return 0
    return 1


def report_seed(build, seed, code, started, arguments):
    """Bitstream, placement, crossing and path checks of one seed's folder."""
    folder = build / f"seed{seed}"
    try:
        result = parse_log(folder / "nextpnr.log")
    except ValueError as error:
        result = {"clocks": {}, "hold_violations": None, "errors": [f"log not parsed: {error}"]}
    # Compare every routed clock with the table
    text = (folder / "nextpnr.log").read_text(errors="replace") if (folder / "nextpnr.log").exists() else ""
    result["clock_failures"] = check_clocks(text, arguments.table)
    result["exit_code"] = code
    result["minutes"] = round((time.time() - started) / 60, 1) if started else None
    # A run that misses a clock still writes its configuration, which is
    # packed so that the record can say whether the image packs
    result["bitstream"] = pack_bitstream(folder)
    # Check the routed placement, or the one handed to the router when routing failed
    placed = folder / "routed.json"
    for handed in ("placed.json", "placement.json"):
        if not placed.exists():
            placed = folder / handed
    if placed.exists():
        table = (["--regions", str(folder / "copy_regions.json")]
                 if arguments.copy_regions == "units" else [])
        check = subprocess.run([sys.executable, str(ROOT / "flow" / "check_placement.py"),
                                str(placed), *table, "--picture",
                                str(folder / "placement.png")], capture_output=True, text=True,
                               env=dict(os.environ, TMR_CENTRAL_BLOCKS="0" if arguments.copy_regions
                                        == "stripes" else "1"))
        result["placement"] = check.stdout.strip().splitlines()
        result["placement_ok"] = check.returncode == 0
        log(f"seed {seed}: placement check {'passes' if result['placement_ok'] else 'fails'}")
        for line in result["placement"]:
            log(f"seed {seed}:   {line}")
    # Bound the routed delay of every clock crossing
    if code == 0 or (folder / "routed.json").exists():
        check = subprocess.run([sys.executable, str(ROOT / "flow" / "crossings.py"), str(folder / "nextpnr.log"),
                                "--output", str(folder / "crossings.md"), "--clock-table", arguments.clock_table,
                                *(["--no-image-crossings"] if arguments.no_floorplan else [])],
                               capture_output=True, text=True)
        result["crossings_check"] = check.stdout.strip().splitlines()
        result["crossings_ok"] = check.returncode == 0
        if check.returncode != 0:
            log(f"seed {seed}: crossing check failed")
    # Keep the worst paths of every clock with the seed
    if code == 0 or (folder / "routed.json").exists():
        result["critical_paths"] = critical_paths(folder, arguments.clock_table, arguments.clock)
        if "error" in result["critical_paths"]:
            log(f"seed {seed}: critical path report failed: {result['critical_paths']['error']}")
    log(f"seed {seed}: exit {code}, {result['minutes']} min, bitstream {result['bitstream']}")
    for clock, figures in sorted(result["clocks"].items()):
        required = arguments.table.get(clock, {}).get("mhz")
        log(f"seed {seed}:   {clock:40s} {figures['achieved']:7.2f} MHz "
            f"target {figures['target']:6.2f} {figures['verdict']}, "
            f"{'not in the table' if required is None else f'table {required:.2f}'}")
    for failure in result["clock_failures"]:
        log(f"seed {seed}:   clock check: {failure}")
    hold = result["hold_violations"]
    log(f"seed {seed}:   hold violations {'not analysed' if hold is None else hold}")
    for path in result.get("hold_paths", []):
        log(f"seed {seed}:     hold {path['from']} -> {path['to']} slack {path['slack_ns']:.2f} ns")
    for clock, figures in sorted(result.get("critical_paths", {}).items()):
        if clock == "error" or not figures["paths"]:
            continue
        worst = figures["paths"][0]
        hold = figures["hold"]["slack"] if figures.get("hold") else None
        log(f"seed {seed}:   {clock:24s} worst {worst['delay']:6.2f} ns over {worst['distance']} tiles "
            f"from {worst['start']}, least hold slack {hold} ns")
    return result


def seed_failures(result, arguments):
    """Reasons why one seed does not meet every clock and check."""
    failures = []
    if result["exit_code"] != 0:
        failures.append(f"nextpnr exit {result['exit_code']}")
    failures += result.get("clock_failures", ["clocks not checked"])
    if result["hold_violations"] != 0:
        failures.append("hold not analysed" if result["hold_violations"] is None
                        else f"{result['hold_violations']} hold violations")
    if not result.get("crossings_ok"):
        failures.append("crossing check fails or did not run")
    if not (result.get("placement_ok") or arguments.no_floorplan):
        failures.append("placement check fails or did not run")
    paths = result.get("critical_paths", {"error": "not run"})
    if "error" in paths:
        failures.append(f"critical path report: {paths['error']}")
    return failures


def summarize(build, results, arguments):
    """Pass when the committed seed and at least one other meet every clock and check."""
    committed = arguments.committed_seed
    for seed, result in results.items():
        result["failures"] = seed_failures(result, arguments)
        result["verdict"] = "fails" if result["failures"] else "meets"
    met = [seed for seed, result in results.items() if result["verdict"] == "meets"]
    others = [seed for seed in met if seed != committed]
    passed = committed in met and bool(others)
    summary = {"committed_seed": committed, "passed": passed, **{str(seed): result for seed, result in results.items()}}
    (build / "summary.json").write_text(json.dumps(summary, indent=2))
    for seed, result in results.items():
        role = "committed seed" if seed == committed else "seed"
        log(f"{role} {seed} {result['verdict']}")
        for reason in result["failures"]:
            log(f"  {reason}")
    log(f"seeds meeting every clock and check: {' '.join(map(str, met)) or 'none'}")
    if committed not in met:
        log(f"FAIL the committed seed {committed} does not meet every clock and check")
    elif not others:
        log(f"FAIL no seed but the committed seed {committed} meets every clock and check")
    else:
        log(f"PASS the committed seed {committed} and seed {' '.join(map(str, others))} meet every clock and check")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
