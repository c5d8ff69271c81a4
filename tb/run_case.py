#!/usr/bin/env python3
"""Top-level testbench runner"""

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "tb"
MODEL = ROOT / "model"
# BUILD as make passes it, relative to the checkout unless absolute
BUILD = ROOT / (os.environ.get("BUILD") or "build") / "tb"

sys.path.insert(0, str(MODEL))

# Tests that are more than one case file
GROUPS = {
    "policies": ["policies_best", "policies_reject"],
    "r3": ["r3"],
    "r6": ["r6_registers", "r6_full_window"],
    "resets": ["r8_engine", "r8_left", "r8_right", "r8_out", "r8_sys", "r8_rx"],
    "skew": ["skew_smoke", "skew_join", "skew_rejoin", "skew_limit", "skew_peak"],
    "buffer": ["buffer_park", "buffer_r4", "buffer_refresh", "buffer_reset", "pause_race"],
    "pair_fifo": ["pair_fifo_reset", "pair_fifo_stop"],
}
CI_SET = ["smoke", "peak_short", "policies", "delayed", "r3", "r6", "register_outcomes", "buffer", "lane_error",
          "drift_fast", "resets", "rate_upsets", "register_requests", "link_faults", "dmax_limit",
          "rx_fifo_full", "rx_error_led", "pair_fifo", "late_cable", "cable_refused", "phase_left", "phase_right"]
LONG_SET = ["replay", "r2_bins", "r7_restart", "r8_resets", "r9_rejoin", "skew", "buffer_full", "peak_long"]

SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$")
SKIP = re.compile(r"^SKIP (.*)$")

# Set to 1 to run no further case after the first failure: a planted fault needs one
STOP_VARIABLE = "RUN_CASE_STOP_AT_FAILURE"

# Comparisons that a run skipped, as (label, reason)
SKIPPED = []


def log(message):
    print(f"run_case: {message}", flush=True)


RTL_DIR = ROOT / "rtl"
RING_DEFAULT = re.compile(r"(parameter\s+int\s+RING_WORDS\s*=\s*)[0-9_]+")
RING_OVERRIDE = re.compile(r"\.RING_WORDS\s*\(\s*(?!RING_WORDS\s*\))")


def binary_folder(rtl_dir):
    return BUILD if rtl_dir.resolve() == (ROOT / "rtl").resolve() else BUILD / f"rtl_{rtl_dir.resolve().parent.name}"


def build_binary(core, rtl_dir=None, build=None):
    rtl_dir = rtl_dir or RTL_DIR
    build = build or binary_folder(rtl_dir)
    log(f"building the {core} testbench from {rtl_dir}")
    result = subprocess.run(["make", "-s", "-C", str(ROOT / "tb" / "core"), f"CORE={core}", f"BUILD={build}",
                             f"RTL_DIR={rtl_dir.resolve()}"])
    binary = build / f"coinc_tb_{core}"
    if result.returncode != 0 or not binary.exists():
        raise RuntimeError(f"testbench build for the {core} core failed")
    return binary


def ring_variant(words):
    """Copy the RTL with the SDRAM ring size default set to words, and build the testbench on it"""
    folder = binary_folder(RTL_DIR) / f"ring_{words}"
    copy = folder / "rtl"
    if copy.exists():
        shutil.rmtree(copy)
    shutil.copytree(RTL_DIR, copy)
    patched = []
    for path in sorted(copy.rglob("*.sv")):
        text = path.read_text()
        if RING_OVERRIDE.search(text):
            raise RuntimeError(f"{path.relative_to(copy)} sets RING_WORDS on an instance, the variant would not apply")
        new, count = RING_DEFAULT.subn(lambda match: match.group(1) + str(words), text)
        if count:
            # Keep the source's time, so that make rebuilds only when the source changes
            stamp = path.stat()
            path.write_text(new)
            os.utime(path, ns=(stamp.st_atime_ns, stamp.st_mtime_ns))
            patched.append(str(path.relative_to(copy)))
    if not patched:
        raise RuntimeError("no RING_WORDS parameter found in the RTL")
    log(f"SDRAM ring of {words} words set in {', '.join(patched)}")
    return build_binary("real", copy, folder)


def load_case(name):
    path = CASES / f"{name}.json"
    if not path.exists():
        raise RuntimeError(f"no case file {path}")
    return path, json.loads(path.read_text())


def model_stamp(path):
    # The model ignores the bench object, so a bench setting never makes the case be written again
    case = json.loads(path.read_text())
    case.pop("bench", None)
    digest = hashlib.sha256(json.dumps(case, sort_keys=True).encode())
    for source in sorted((MODEL / "coinc_model").glob("*.py")):
        digest.update(source.read_bytes())
    return digest.hexdigest()


def build_case(name):
    path, _ = load_case(name)
    folder = BUILD / "cases" / name
    stamp = folder / "stamp"
    wanted = model_stamp(path)
    if stamp.exists() and stamp.read_text() == wanted:
        log(f"case {name} is up to date")
        return folder

    # Let the model write every phase folder
    log(f"writing case {name} with the model")
    began = time.time()
    environment = dict(os.environ, PYTHONPATH=str(MODEL))
    result = subprocess.run([sys.executable, "-m", "coinc_model.cases", str(path), str(folder)], env=environment)
    if result.returncode != 0:
        raise RuntimeError(f"the model could not write case {name}")
    stamp.write_text(wanted)
    log(f"case {name} written in {time.time() - began:.1f} s")
    return folder


def bench_flags(case, bench):
    flags = ["--end-bin", str(case["end_bin"]),
             "--traffic", str(case["traffic_start_bin"]), str(case["traffic_end_bin"])]
    flags += ["--seed", str(bench.get("lane_delay_seed", case.get("seed", 1)))]
    delay = bench.get("lane_delay_ps", "random")
    flags += ["--lane-delay", str(delay)]
    for sector, skew in sorted(bench.get("lane_skew_ps", {}).items(), key=lambda entry: int(entry[0])):
        flags += ["--lane-skew", str(sector), str(skew)]
    for sector, cable in sorted(bench.get("sector_delay_ps", {}).items(), key=lambda entry: int(entry[0])):
        flags += ["--sector-delay", str(sector), str(cable)]
    for clock, phase in sorted(bench.get("clock_phase_ps", {}).items()):
        flags += ["--clock-phase", clock, str(phase)]
    if "latency_bits" in bench:
        flags += ["--latency-bits"] + [str(value) for value in bench["latency_bits"]]
    if "latency_write" in bench:
        flags += ["--latency-write", str(bench["latency_write"])]
    flags += ["--symbol-offset", str(bench.get("symbol_offset", "random"))]
    flags += ["--drift-ppm", str(bench.get("drift_ppm", 0))]
    flags += ["--rx-ppm", str(bench.get("rx_clk_ppm", 0))]
    for key, option in (("drift_limit_ps", "--drift-limit-ps"), ("train_us", "--train-us"),
                        ("drain_us", "--drain-us"), ("limit_us", "--limit-us"),
                        ("hammer_sector", "--hammer-sector"), ("min_parked", "--min-parked"),
                        ("buffer_capacity", "--buffer-capacity"), ("min_staged_empties", "--min-staged-empties"),
                        ("min_loaded_refreshes", "--min-loaded-refreshes"),
                        ("sdram_extra_read_cycles", "--sdram-extra-read-cycles"),
                        ("reset_domain", "--reset-domain"), ("rate_upsets", "--rate-upsets")):
        if key in bench:
            flags += [option, str(bench[key])]
    for event in bench.get("events", []):
        flags += ["--event", event]
    if bench.get("expect_no_pairs"):
        flags.append("--expect-no-pairs")
    if bench.get("drops_expected"):
        flags.append("--drops-expected")
    if bench.get("watch_stalls"):
        flags.append("--watch-stalls")
    if bench.get("watch_seed_drops"):
        flags.append("--watch-seed-drops")
    flags += ["--test", bench.get("test", "case")]
    return flags


EXTRA_FLAGS = []
FIXED_BINARY = False


def run_binary(binary, flags, label):
    flags = flags + EXTRA_FLAGS
    log(f"{label}: {binary.name} {' '.join(flags)}")
    began = time.time()
    process = subprocess.Popen([str(binary)] + flags, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    summary = None
    for line in process.stdout:
        print(line, end="", flush=True)
        match = SUMMARY.match(line.strip())
        if match:
            summary = (int(match.group(1)), int(match.group(2)))
        skipped = SKIP.match(line.strip())
        if skipped:
            SKIPPED.append((label, skipped.group(1)))
    code = process.wait()
    wall = time.time() - began
    if summary is None:
        log(f"{label}: no summary line (exit code {code})")
        summary = (0, 1)
    ok = code == 0 and summary[1] == 0 and summary[0] > 0
    log(f"{label}: {'passed' if ok else 'FAILED'}, {summary[0]} checks passed, {summary[1]} failed, "
        f"{wall:.1f} s wall")
    return ok, wall


def register_script(folder):
    """Out-of-range writes must be refused and leave the old value"""
    from coinc_model.engine import Config

    fields = {0x0020: "prompt_window", 0x0021: "delayed_offset", 0x0026: "policy"}
    trials = {
        0x0020: [32, 0, 64, 65, 100, 0xFFFFFFFF],
        0x0021: [4, 120, 3, 121, 160, 0, 1000],
        0x0026: [1, 2, 0, 3, 7],
    }
    current = {0x0020: 64, 0x0021: 40, 0x0023: 127 << 8, 0x0026: 0}
    lines = ["# writes answered from the model's Config.validate"]
    for address, values in trials.items():
        for value in values:
            try:
                Config(**{fields[address]: value}).validate()
                status = "OK"
                current[address] = value
            except ValueError:
                status = "BAD_VALUE"
            lines.append(f"W {address:04X} {value:08X} {status}")
            lines.append(f"R {address:04X} {current[address]:08X}")

    # Energy sum: low in bits 6:0, high in bits 14:8
    for low, high in ((10, 100), (0, 127), (50, 50), (51, 50), (0, 128), (128, 127), (127, 0)):
        value = (low & 0x7F) | (high & 0x7F) << 8 if low < 128 and high < 128 else low | high << 8
        try:
            Config(energy_sum_low=low, energy_sum_high=high).validate()
            status = "OK"
            current[0x0023] = value
        except ValueError:
            status = "BAD_VALUE"
        if low >= 128 or high >= 128:
            continue
        lines.append(f"W 0023 {value:08X} {status}")
        lines.append(f"R 0023 {current[0x0023]:08X}")

    # Configuration is refused while running
    lines.append("START")
    lines.append("W 0020 00000010 BAD_VALUE")
    lines.append(f"R 0020 {current[0x0020]:08X}")
    lines.append("W 0026 00000001 BAD_VALUE")
    lines.append(f"R 0026 {current[0x0026]:08X}")
    lines.append("STOP")
    folder.mkdir(parents=True, exist_ok=True)
    script = folder / "r6_registers.txt"
    script.write_text("\n".join(lines) + "\n")
    return script


def run_named(binary, name):
    """Run one test by name and return a list of (label, ok, wall)"""
    if name == "r6_registers":
        script = register_script(BUILD / "scripts")
        return [(name,) + run_binary(binary, ["--test", "script", "--script", str(script), "--train-us", "5"], name)]
    if name in ("replay", "register_outcomes"):
        return [(name,) + run_binary(binary, ["--test", name, "--train-us", "5"], name)]
    if name == "r3":
        # One stimulus and one expected file under two phase and drift settings
        results = []
        folder = build_case("r3_phase_a")
        for setting in ("r3_phase_a", "r3_phase_b"):
            _, case = load_case(setting)
            flags = ["--case", str(folder)] + bench_flags(case, case.get("bench", {}))
            results.append((f"r3 {setting}",) + run_binary(binary, flags, f"r3 {setting}"))
        return results
    folder = build_case(name)
    _, case = load_case(name)
    bench = case.get("bench", {})
    if "ring_words" in bench:
        if FIXED_BINARY:
            raise RuntimeError("the case builds its own ring variant, which --binary cannot replace")
        binary = ring_variant(bench["ring_words"])

    # Play the case once in each symbol offset that it lists
    if "symbol_offsets" in bench:
        results = []
        for offset in bench["symbol_offsets"]:
            label = f"{name} offset {offset}"
            flags = ["--case", str(folder)] + bench_flags(case, dict(bench, symbol_offset=offset))
            results.append((label,) + run_binary(binary, flags, label))
        return results

    # Play the case once for each entry of runs, whose settings replace the bench's own
    if "runs" in bench:
        results = []
        for run, settings in bench["runs"].items():
            label = f"{name} {run}"
            flags = ["--case", str(folder)] + bench_flags(case, dict(bench, **settings))
            results.append((label,) + run_binary(binary, flags, label))
        return results
    flags = ["--case", str(folder)] + bench_flags(case, bench)
    return [(name,) + run_binary(binary, flags, name)]


def expand(names):
    expanded = []
    for name in names:
        if name == "ci":
            expanded += expand(CI_SET)
        elif name == "long":
            expanded += expand(LONG_SET)
        else:
            expanded += GROUPS.get(name, [name])
    return expanded


def main(argv=None):
    parser = argparse.ArgumentParser(description="Run top-level testbench cases against the core")
    parser.add_argument("tests", nargs="+", help="case names, groups (policies, r3, r6, resets, skew, buffer, pair_fifo), ci or long")
    parser.add_argument("--core", default="real", choices=("real", "stub"))
    parser.add_argument("--rtl", type=Path, help="RTL folder to build from instead of rtl/")
    parser.add_argument("--sdram-extra-read-cycles", type=int, default=0,
                        help="return SDRAM read data this many cycles later than doc/pins.rst gives")
    parser.add_argument("--no-build", action="store_true", help="use the testbench binary as it is")
    parser.add_argument("--binary", type=Path, help="run this testbench binary as it is, for example a coverage build")
    parser.add_argument("--zero-init", action="store_true",
                        help="start the design from zero instead of random state (skips the reset check)")
    parser.add_argument("--stop-at-failure", action="store_true",
                        help=f"run no further case after the first that fails (also set by {STOP_VARIABLE}=1)")
    args = parser.parse_args(argv)
    stop_at_failure = args.stop_at_failure or os.environ.get(STOP_VARIABLE) == "1"
    if args.zero_init:
        EXTRA_FLAGS.append("--no-random-init")
    if args.sdram_extra_read_cycles:
        EXTRA_FLAGS.extend(["--sdram-extra-read-cycles", str(args.sdram_extra_read_cycles)])

    results = []
    try:
        global RTL_DIR
        if args.rtl:
            RTL_DIR = args.rtl.resolve()
        if args.binary:
            global FIXED_BINARY
            FIXED_BINARY = True
            binary = args.binary.resolve()
            if not binary.is_file():
                raise RuntimeError(f"no testbench binary {binary}")
        elif args.no_build:
            binary = binary_folder(RTL_DIR) / f"coinc_tb_{args.core}"
        else:
            binary = build_binary(args.core, RTL_DIR)
        names = expand(args.tests)
        for index, name in enumerate(names):
            try:
                results += run_named(binary, name)
            except RuntimeError as error:
                log(f"{name}: {error}")
                results.append((name, False, 0.0))
            if stop_at_failure and not all(ok for _, ok, _ in results) and index + 1 < len(names):
                log(f"stopped at the first failure, {len(names) - index - 1} cases not run: "
                    f"{', '.join(names[index + 1:])}")
                break
    except RuntimeError as error:
        log(str(error))
        results.append(("build", False, 0.0))

    log("results:")
    for label, ok, wall in results:
        log(f"  {label:28s} {'pass' if ok else 'FAIL'} {wall:8.1f} s")
    reasons = sorted({reason for _, reason in SKIPPED})
    if reasons:
        log(f"skipped in {len({label for label, _ in SKIPPED})} runs:")
        for reason in reasons:
            log(f"  SKIP {reason}")
    passed = sum(1 for _, ok, _ in results if ok)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed", flush=True)
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
