#!/usr/bin/env python3
"""Four-state run of the core after reset in Icarus"""

import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "flow"))
sys.path.insert(0, str(ROOT / "tb" / "netlist"))

from synth_core import read_core  # noqa: E402
from synth_units import DATDIR, run_yosys  # noqa: E402

HERE = Path(__file__).resolve().parent
BUILD = ROOT / "build" / "four_state"
TOOLS = ["yosys", "yosys-config", "iverilog", "vvp"]
MODELS = [ROOT / "tb" / "netlist" / "logic_cells.v", ROOT / "tb" / "netlist" / "block_cells.v"]
RUN_PS = 25_000_000


def log(message):
    print(f"run_four_state: {message}", flush=True)


def convert(files, output):
    """Elaborate the core as synthesis reads it and write it out after proc, without mapping"""
    script = (f"{read_core(files)}; proc; bwmuxmap; pmuxtree; delete t:$scopeinfo; "
              f"tee -q -o {output.with_suffix('.check')} check; write_verilog -noattr {output}")
    seconds = run_yosys(script, output.with_suffix(".yosys.log"))
    log(f"Yosys wrote {output} in {seconds:.0f} s")

    # Refuse a core with undriven or multiply driven nets, which would show as Z or X
    found = re.search(r"Found and reported (\d+) problems", output.with_suffix(".check").read_text())
    if not found or found.group(1) != "0":
        raise RuntimeError(f"Yosys check: {found.group(0) if found else 'no summary'}, see "
                           f"{output.with_suffix('.check')}")
    log("Yosys check: no undriven or multiply driven net")


def count_registers(netlist):
    """Register bits with and without an initial value, from the reg declarations"""
    declaration = re.compile(r"^\s*reg\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+\s|[^\s\[;=]+)\s*(\[\d+:\d+\])?\s*(=\s*[^;]+)?;",
                             re.M)
    counts = {"initial": 0, "unknown": 0, "memories": 0}
    for match in declaration.finditer(netlist.read_text()):
        high, low, _, array, initial = match.groups()
        if array:
            counts["memories"] += 1
            continue
        width = abs(int(high) - int(low)) + 1 if high else 1
        counts["initial" if initial else "unknown"] += width
    return counts


def unknown_registers(dump):
    """Register bits that are X or Z in a one-time VCD dump, by instance under the core, indices joined"""
    kinds, scopes, counts = {}, [], {}
    with open(dump) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scopes.append((words[1], words[2]))
            elif words[0] == "$upscope":
                scopes.pop()
            elif words[0] == "$var" and words[1] == "reg" and scopes[-1][0] == "module":
                # Leave out the variables of the functions that write_verilog gives each $pmux
                unit = re.sub(r"\[\d+\]", "[*]", scopes[2][1]) if len(scopes) > 2 else "coinc_core"
                kinds.setdefault(words[3], (unit, int(words[2])))
            elif words[0][0] in "bB" and len(words) == 2 and words[1] in kinds:
                unit, width = kinds[words[1]]
                bits = words[0][1:].rjust(width, words[0][1] if words[0][1] in "xXzZ" else "0")
                counts[unit] = counts.get(unit, [0, 0])
                counts[unit][0] += sum(bit in "xXzZ" for bit in bits)
                counts[unit][1] += width
            elif words[0][0] in "01xXzZ" and len(words) == 1 and words[0][1:] in kinds:
                unit, _ = kinds[words[0][1:]]
                counts[unit] = counts.get(unit, [0, 0])
                counts[unit][0] += words[0][0] in "xXzZ"
                counts[unit][1] += 1
    return counts


def drop_reset(netlist, module, register, output):
    """Copy the netlist with the synchronous reset of one register removed"""
    text = netlist.read_text()
    start = text.find(f"\nmodule \\{module}")
    if start < 0:
        start = text.find(f"\nmodule {module}")
    end = text.find("\nendmodule", start)
    if start < 0 or end < 0:
        raise RuntimeError(f"no module {module} in {netlist}")
    body = text[start:end]

    # Follow the register's next state back through plain assigns to the reset select
    loads = re.findall(rf"^\s*{re.escape(register)} <= (\S+);", body, re.M)
    if len(loads) != 1:
        raise RuntimeError(f"{len(loads)} loads of {register} in {module}, need exactly one")
    net = loads[0]
    for _ in range(8):
        match = re.search(rf"^  assign {re.escape(net)} = (.+);$", body, re.M)
        if not match:
            raise RuntimeError(f"{register}: no assign of {net} in {module}")
        select = re.fullmatch(r"(\S+) \? (\S+) : (\S+)", match.group(1))
        if select:
            break
        net = match.group(1)
    else:
        raise RuntimeError(f"{register}: no reset select within 8 assigns")
    condition, reset_value, next_state = select.groups()
    source = re.search(rf"^  assign {re.escape(condition)} = (\S+);$", body, re.M)
    reset_name = source.group(1) if source else condition
    if "reset" not in reset_name:
        raise RuntimeError(f"{register}: select {condition} ({reset_name}) is not a reset")

    body = body[:match.start()] + f"  assign {net} = {next_state};" + body[match.end():]
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(text[:start] + body + text[end:])
    log(f"{module}.{register}: reset {reset_name} to {reset_value} removed in {output}")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="*", help="sources of coinc_core, as make lint reads them")
    parser.add_argument("--build", type=Path, default=BUILD)
    parser.add_argument("--netlist", type=Path, help="converted core to run instead of a fresh conversion")
    parser.add_argument("--drop-reset", nargs=2, metavar=("MODULE", "REGISTER"),
                        help="run a copy with the reset of this register removed")
    parser.add_argument("--run-ps", type=int, default=RUN_PS)
    parser.add_argument("--final-dump", action="store_true",
                        help="dump the core's state at the end and count its unknown register bits")
    arguments = parser.parse_args(argv)

    missing = [tool for tool in TOOLS if not shutil.which(tool)]
    if missing:
        log(f"FAILED: missing tools: {', '.join(missing)}")
        return 1
    build = arguments.build.resolve()
    build.mkdir(parents=True, exist_ok=True)
    started = time.time()

    try:
        # Convert the core unless a converted copy is given
        if arguments.netlist:
            netlist = arguments.netlist.resolve()
            if not netlist.exists():
                raise RuntimeError(f"no converted core {netlist}")
        else:
            if not arguments.files:
                raise RuntimeError("no source files given")
            netlist = build / "coinc_core.v"
            convert(arguments.files, netlist)
        counts = count_registers(netlist)
        log(f"{counts['initial']} register bits start at their initial value, {counts['unknown']} start "
            f"unknown, {counts['memories']} memory arrays")

        # Plant the missing reset in a copy
        if arguments.drop_reset:
            module, register = arguments.drop_reset
            changed = build / "dropped_reset" / "coinc_core.v"
            drop_reset(netlist, module, register, changed)
            netlist, build = changed, changed.parent

        # Compile with the cell models that the RTL instantiates under SYNTHESIS
        binary = build / "four_state.vvp"
        began = time.time()
        result = subprocess.run(["iverilog", "-g2012", "-I", f"{DATDIR}/ecp5", "-s", "four_state_tb",
                                 "-o", str(binary)] + [str(model) for model in MODELS]
                                + [str(netlist), str(HERE / "four_state_tb.sv")],
                                capture_output=True, text=True)
        if result.returncode != 0:
            raise RuntimeError(f"iverilog failed:\n{result.stdout}{result.stderr}")
        log(f"iverilog compiled {netlist.name} in {time.time() - began:.0f} s")

        # Run and keep the log
        began = time.time()
        run_log = build / "four_state.log"
        with open(run_log, "w") as handle:
            dump = build / "final.vcd"
            plusargs = [f"+run_ps={arguments.run_ps}"] + ([f"+final_dump={dump}"] if arguments.final_dump else [])
            process = subprocess.Popen(["vvp", "-n", str(binary)] + plusargs,
                                       stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            for line in process.stdout:
                handle.write(line)
                print(line, end="", flush=True)
            process.wait()
        log(f"vvp ran {arguments.run_ps / 1e6:.1f} us in {time.time() - began:.0f} s")

        # Count the register bits left unknown, by instance
        if arguments.final_dump:
            counts = unknown_registers(dump)
            total = [sum(count[0] for count in counts.values()), sum(count[1] for count in counts.values())]
            log(f"{total[0]} of {total[1]} register bits unknown at the end of the run")
            for unit, (unknown, width) in sorted(counts.items(), key=lambda item: -item[1][0]):
                if unknown:
                    log(f"  {unit:40s} {unknown:6d} of {width}")
    except RuntimeError as error:
        log(f"FAILED: {error}")
        return 1

    text = run_log.read_text()
    passed = process.returncode == 0 and re.search(r"^four_state: PASS ", text, re.M) is not None \
        and "FAIL" not in text
    log(f"{'passed' if passed else 'FAILED'} after {time.time() - started:.0f} s, log in {run_log}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
