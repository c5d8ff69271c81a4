#!/usr/bin/env python3
# Area of each unit against the requirements' estimate

import argparse
import collections
import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow"))
sys.path.insert(0, str(ROOT / "scripts"))
from check_tmr import GROUP_PATTERN, RAM_CELLS, RAM_PATTERN, Netlist, check_group, check_memory  # noqa: E402
from units import PREFIXES, UNITS, match_of, unit_of  # noqa: E402

# Count, LUTs and RAMs of each unit in the requirements' table
ESTIMATES = {
    "Link receiver, alignment, CRC": (16, 8000, 16),
    "Crystal correction table": (16, 5600, 16),
    "Bin store, booking, clearing, scrub": (16, 7200, 64),
    "Matcher, prompt and delayed": (8, 11200, 0),
    "Multiples resolver, event merge": (2, 3600, 8),
    "Per-crystal rate counters": (1, 1500, 16),
    "SDRAM burst buffer": (1, 1800, 4),
    "Ethernet, list mode, registers": (1, 3500, 4),
    "Triplicated control, voters": (3, 4800, 0),
}
ESTIMATE_TOTAL = (47200, 128)

# A LUT RAM cell takes four logic LUTs and two of its write port, as the packer counts them
LUT_POSITIONS = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 6}
BLOCK_RAMS = ("DP16KD", "PDPW16KD")

# Cells that hold no logic
NO_LOGIC = ("$scopeinfo",)

# Share of the estimate beyond which a unit gets a line of cause
LARGE = 0.25

# Parts of the units that the causes quote, by hierarchical name
PARTS = {
    "lanes": r"core\.(left|right)_side\.g_lane\[",
    "trainers": r"core\.(left|right)_side\.trainer\.",
    "decoders": r"core\.(left|right)_side\.g_decode\[\d+\]\.decoder\.",
    "parsers": r"core\.(left|right)_side\.g_decode\[\d+\]\.parser\.",
    "joins": r"core\.(left|right)_side\.g_sector\[",
    "correctors": r"core\.(left|right)_side\.g_group\[",
    "marks": r"core\.(left|right)_side\.check\.",
    "single_slices": r"core\.g_single_stage\[",
    "table_syndromes": r"core\.engine\.gen_sector\[\d+\]\.store\.correction_table\.table_syndrome\.",
    "write_data": r"core\.engine\.gen_sector\[\d+\]\.store\.gen_write_data\[",
    "read_syndromes": r"core\.engine\.gen_sector\[\d+\]\.store\.gen_a_syndrome\[",
    "queues": r"core\.engine\.gen_sector\[\d+\]\.store\.queue\.",
    "compares": r"core\.engine\.gen_sector\[\d+\]\.store\.gen_compare\[",
    "block_ports": r"core\.engine\.gen_sector\[\d+\]\.store\.gen_block\[",
    "booking": r"core\.engine\.gen_sector\[\d+\]\.store\.(?!correction_table\.|gen_write_data\[|gen_a_syndrome\[|"
               r"queue\.|gen_compare\[|gen_block\[)",
    "store_common": r"core\.engine\.common\.",
    "search_lanes": r"core\.engine\.gen_matcher\[",
    "seed_buffers": r"core\.engine\.gen_sector\[\d+\]\.gen_buffer\.",
    "resolvers": r"core\.engine\.(prompt|delayed)_resolver\.",
    "collector": r"core\.engine\.collector\.",
    "merge": r"core\.engine\.merge\.",
    "counters": r"core\.engine\.gen_sector\[\d+\]\.rate\.",
    "counter_syndromes": r"core\.engine\.gen_sector\[\d+\]\.rate\.counter_syndrome\.",
    "counter_states": r"core\.engine\.gen_sector\[\d+\]\.rate\.control_reg\.",
    "counter_updates": r"core\.engine\.gen_sector\[\d+\]\.rate\.(?!counter_syndrome\.|control_reg\.)",
    "rate_common": r"core\.engine\.rate_control\.",
    "transmitter": r"core\.network\.transmitter\.",
    "register_bridge": r"core\.network\.bridge\.",
    "framer": r"core\.network\.framer\.",
    "register_protocol": r"core\.network\.registers\.",
    "receive": r"core\.network\.(receiver|rx_fifo|parser)\.",
    "receive_fifo": r"core\.network\.rx_fifo\.",
    "pair_path": r"core\.(pair_fifo|pair_stage)\.",
    "pair_fifo": r"core\.pair_fifo\.",
    "sector_counters": r"core\.engine\.control\.sector_counters\.",
    "engine_level": r"core\.engine\.[^.]+$",
    "search_ports": r"core\.engine\.(store_bin|store_read)_",
}

# RTL commit that the causes describe; every figure in them is counted at each run
CAUSES_COMMIT = "775a74e"

# Causes of the large differences. A field names a part above or the unit's own
# row, with the attribute positions, flops, rams, bits or voters.
CAUSES = {
    "Link receiver, alignment, CRC":
        "The estimate allows 500 LUTs a sector. The 32 lane receivers with their aligners take "
        "{lanes.positions:,} positions and the two lane trainers {trainers.positions:,}. The 16 decoders take "
        "{decoders.positions:,}, and the 16 frame and mark parsers with their CRC checks and frame buffers "
        "in LUT RAM {parsers.positions:,}. The 16 sector joins with their SECDED-coded crossing FIFOs take "
        "{joins.positions:,}, their four shared correctors {correctors.positions:,}, the two mark checks "
        "{marks.positions:,} and the 16 single slices into the engine {single_slices.positions:,}. "
        "{row.bits:,} bits of state are triplicated with {row.voters:,} voter LUTs. A FIFO word is a 56-bit "
        "codeword, wider than one 36-bit block, so the joins use {joins.rams} EBRs where the estimate has one "
        "a sector.",
    "Crystal correction table":
        "The table is one block RAM a sector with its syndrome decoder ({table_syndromes.positions:,} "
        "positions in all) and scrub port. The offset addition and the energy window check sit in the store's "
        "booking pipeline (`sector_store.sv`) and are counted under the bin store.",
    "Bin store, booking, clearing, scrub":
        "The estimate allows 450 LUTs a store. Each store merges the booked single into the slot words of its "
        "four blocks ({write_data.positions:,} positions in all), decodes the read port of every block "
        "({read_syndromes.positions:,}), keeps its booking queue in LUT RAM ({queues.positions:,}), compares "
        "the single against the slot keys ({compares.positions:,}) and selects the block addresses "
        "({block_ports.positions:,}). The booking pipeline with the offset addition and energy window check, "
        "the clash and sweep logic and the voters of the store's triplicated state take the other "
        "{booking.positions:,}. The shared slice, clearing and scrub sequencer (`store_common.sv`) takes "
        "{store_common.positions:,}. Each store's multiplier divides by five, where the estimate has none.",
    "Matcher, prompt and delayed":
        "The search lanes take {search_lanes.positions:,} positions. The seed buffers of the eight seed "
        "sectors ({seed_buffers.positions:,} positions and {seed_buffers.rams} EBRs, `seed_buffer.sv`) are "
        "counted here, and the estimate has no memory for them.",
    "Multiples resolver, event merge":
        "The two resolvers take {resolvers.positions:,} positions because they act on one candidate at a time "
        "from the cluster collector ({collector.positions:,}) and hold only the best candidate so far, so "
        "the unit has no block RAM against the estimate's 8. The event merge takes {merge.positions:,}.",
    "Per-crystal rate counters":
        "Each sector's 512 counts are 29-bit words with SECDED check bits in one block, as estimated. "
        "Increments come in two fixed cycles of the slice and the scrub and host reads in a third, so no "
        "read needs a write still in flight and nothing is forwarded. The 16 counters take "
        "{counters.positions:,} positions, of which {counter_syndromes.positions:,} decode the syndrome and "
        "{counter_states.positions:,} vote the triplicated pipeline flags. The other "
        "{counter_updates.positions:,} select the address, correct the word, increment it with saturation, "
        "encode the new word and answer the host read. The shared clearing, read slot and scrub sequencer "
        "(`rate_common.sv`) takes {rate_common.positions:,}.",
    "Ethernet, list mode, registers":
        "{row.bits:,} bits of state are triplicated, which takes {row.voters:,} voter LUTs, and the register "
        "bridge, which carries every access to the four other clock domains, takes "
        "{register_bridge.positions:,} positions. The transmit MAC takes {transmitter.positions:,}, the "
        "register protocol {register_protocol.positions:,}, the receive path {receive.positions:,}, the list "
        "framer {framer.positions:,} and the pair FIFO from the engine clock with its slice "
        "{pair_path.positions:,}. The EBRs are the frame buffer ({framer.rams}), the pair FIFO "
        "({pair_fifo.rams}) and the receive FIFO ({receive_fifo.rams}).",
    "Triplicated control, voters":
        "The {sector_counters.rams} EBRs hold the per-sector event counters of engine control "
        "(`counter_bank`, {sector_counters.positions:,} positions), which the estimate does not list. The "
        "row also holds the {engine_level.positions:,} positions of cells at the engine's own level, of "
        "which {search_ports.positions:,} select the search port of each store between its lanes.",
}


class Figures:
    """Resources of a group of cells."""

    def __init__(self):
        self.positions = self.flops = self.rams = self.bits = self.voters = 0
        self.labels = set()

    def add(self, kind):
        self.positions += LUT_POSITIONS.get(kind, 0)
        self.flops += kind == "TRELLIS_FF"
        self.rams += kind in BLOCK_RAMS


def log(message):
    print(f"area_table: {message}", file=sys.stderr, flush=True)


def commit_of(path):
    result = subprocess.run(["git", "-C", str(path), "rev-parse", "--short", "HEAD"], capture_output=True,
                            text=True)
    commit = result.stdout.strip() or "unknown"
    sources = ["scripts/area_table.py", "scripts/check_tmr.py", "flow/units.py"]
    changed = subprocess.run(["git", "-C", str(path), "diff", "--quiet", "HEAD", "--", *sources])
    return commit if changed.returncode == 0 else f"{commit} with uncommitted changes to the generator"


def count_cells(netlist):
    """Cell types of every unit, and the figures of every pattern and part."""
    counts = collections.defaultdict(collections.Counter)
    patterns = collections.defaultdict(Figures)
    parts = {name: Figures() for name in PARTS}
    compiled = [(name, re.compile(pattern)) for name, pattern in PARTS.items()]
    for name, cell in netlist.cells.items():
        kind = cell["type"]
        if kind in NO_LOGIC:
            continue
        number, unit, label = match_of(name)
        counts[unit][kind] += 1
        patterns[number].add(kind)
        patterns[number].labels.add(label)
        for part, pattern in compiled:
            if pattern.match(name):
                parts[part].add(kind)
    return counts, patterns, parts


def check_assignment(netlist, counts, parts):
    """Reasons the table would be wrong: a unit without cells, cells outside every unit, an empty part."""
    problems = [f"no cell of {unit} (flow/units.py matches none of its instances)"
                for unit in ESTIMATES if not counts.get(unit)]
    outside = sorted(name for name, cell in netlist.cells.items()
                     if cell["type"] not in NO_LOGIC and unit_of(name)[0] == "Top level")
    if outside:
        problems.append(f"{len(outside)} cells outside every unit, first {outside[0]}")
    problems += [f"part {name} of the causes matches no cell" for name, figures in parts.items()
                 if not figures.positions and not figures.flops and not figures.rams]
    return problems


def count_triplication(netlist):
    """Triplicated bits, voter LUTs and load LUTs of every unit."""
    figures = collections.defaultdict(collections.Counter)
    groups = collections.defaultdict(dict)
    for name, bits in netlist.netnames.items():
        match = GROUP_PATTERN.match(name)
        if match:
            groups[(match["prefix"], match["kind"])][int(match["index"])] = bits
    for (prefix, kind), members in groups.items():
        if sorted(members) != [0, 1, 2]:
            raise SystemExit(f"area_table: {prefix}{kind} has copies {sorted(members)}")
        unit = unit_of(prefix)[0]
        width, _constants, flops, voters, errors = check_group(netlist, kind, [members[0], members[1], members[2]])
        if errors:
            raise SystemExit(f"area_table: triplicated group {prefix}{kind} fails the TMR check: {errors[0]}")
        figures[unit]["bits"] += width
        figures[unit]["voters"] += voters
        loads = set()
        for copy in members.values():
            for bit in copy:
                for driver, _port in netlist.drivers.get(bit, []):
                    cell = netlist.cells[driver]
                    for input_bit in cell["connections"].get("DI", []):
                        for source, _ in netlist.drivers.get(input_bit, []):
                            if netlist.cells[source]["type"] == "LUT4":
                                loads.add(source)
        figures[unit]["loads"] += len(loads)
    memories = collections.defaultdict(lambda: [{}, {}, {}])
    for name, cell in netlist.cells.items():
        match = RAM_PATTERN.match(name)
        if match and cell["type"] in RAM_CELLS:
            memories[match["prefix"]][int(match["index"])][match["part"]] = name
    for prefix, copies in memories.items():
        _read_bits, voters, errors = check_memory(netlist, copies)
        if errors:
            raise SystemExit(f"area_table: triplicated LUT RAM {prefix} fails the TMR check: {errors[0]}")
        unit = unit_of(prefix)[0]
        figures[unit]["voters"] += voters
    return figures


def number(value):
    return f"{value:,}"


def row_figures(cells, tmr):
    row = Figures()
    row.positions = sum(cells[kind] * weight for kind, weight in LUT_POSITIONS.items())
    row.flops = cells["TRELLIS_FF"]
    row.rams = sum(cells[kind] for kind in BLOCK_RAMS)
    row.bits = tmr["bits"]
    row.voters = tmr["voters"]
    return row


def write_table(counts, triplication, patterns, parts, source, commit, stream):
    stream.write("# Area by unit\n\n")
    stream.write(f"Generated by `scripts/area_table.py` at commit {commit} from {source}, synthesized unit by "
                 f"unit with `flow/synth_units.py` as `make synth` does. Do not edit by hand.\n\n")
    stream.write("Cells are assigned to the units of the requirements' table by their hierarchical names "
                 "(`flow/units.py`, listed under Assignment). LUT positions count a LUT4 as one, a CCU2C as two "
                 "and a TRELLIS_DPR16X4 as six, as the packer does, but leave out the carry feed cells that the "
                 "packer adds (`runs/carry-chains.md`). EBRs are DP16KD and PDPW16KD blocks. "
                 "The triplicated figures come from the check in `scripts/check_tmr.py`: bits of "
                 "triplicated registers, the LUTs that read all three copies (voters) and the LUTs "
                 "that drive the copies' data inputs (loads). The estimates are the rows of the "
                 "requirements' table, for all instances of a unit.\n\n")
    stream.write("Resets and clocking have no row in the requirements' table. The resets row holds the reset "
                 "controller and every reset fan-out stage, also the engine's stages that feed one unit each. "
                 "A register slice is counted with the unit it serves: the 16 single slices in front of the "
                 "stores with the link receiver, whose crossing FIFOs they extend and are cleared with, and the "
                 "pair slice with the list mode. The shared sequencers of the bin stores and of the rate "
                 "counters are counted with their units. The generator stops without a table when a unit of "
                 "the requirements' table has no cell, a cell falls outside every unit or a part quoted in "
                 "the causes has no cell.\n\n")
    stream.write("| Unit | Count | LUT4 | CCU2C | LUT RAM | LUT positions | Estimate | Ratio | Flip-flops | EBRs "
                 "| RAM estimate | Multipliers | TMR bits | Voter LUTs | Load LUTs |\n")
    stream.write("|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|\n")
    totals = collections.Counter()
    notes = []
    for unit in UNITS:
        if unit == "Top level":
            continue
        cells = counts.get(unit, collections.Counter())
        tmr = triplication.get(unit, collections.Counter())
        row = row_figures(cells, tmr)
        estimate = ESTIMATES.get(unit)
        count = estimate[0] if estimate else ""
        estimate_luts = f"{number(estimate[1])}" if estimate else ""
        estimate_rams = f"{estimate[2]}" if estimate else ""
        ratio = f"{row.positions / estimate[1]:.2f}" if estimate else ""
        stream.write(f"| {unit} | {count} | {number(cells['LUT4'])} | {number(cells['CCU2C'])} "
                     f"| {number(cells['TRELLIS_DPR16X4'])} | {number(row.positions)} | {estimate_luts} | {ratio} "
                     f"| {number(row.flops)} | {row.rams} | {estimate_rams} | {cells['MULT18X18D']} "
                     f"| {number(tmr['bits'])} | {number(tmr['voters'])} | {number(tmr['loads'])} |\n")
        for key, value in (("LUT4", cells["LUT4"]), ("CCU2C", cells["CCU2C"]),
                           ("DPR", cells["TRELLIS_DPR16X4"]), ("positions", row.positions),
                           ("FF", row.flops), ("EBR", row.rams), ("MULT", cells["MULT18X18D"]),
                           ("bits", tmr["bits"]), ("voters", tmr["voters"]), ("loads", tmr["loads"])):
            totals[key] += value
        if estimate and (abs(row.positions - estimate[1]) > LARGE * estimate[1]
                         or abs(row.rams - estimate[2]) > max(1, LARGE * estimate[2])):
            cause = CAUSES.get(unit, "No cause is written for this difference.").format(row=row, **parts)
            notes.append(f"- **{unit}**: {number(row.positions)} LUT positions against {number(estimate[1])}, "
                         f"{row.rams} EBRs against {estimate[2]}. {cause}")
    stream.write(f"| Total | | {number(totals['LUT4'])} | {number(totals['CCU2C'])} | {number(totals['DPR'])} "
                 f"| {number(totals['positions'])} | {number(ESTIMATE_TOTAL[0])} "
                 f"| {totals['positions'] / ESTIMATE_TOTAL[0]:.2f} | {number(totals['FF'])} | {totals['EBR']} "
                 f"| {ESTIMATE_TOTAL[1]} | {totals['MULT']} | {number(totals['bits'])} | {number(totals['voters'])} "
                 f"| {number(totals['loads'])} |\n")
    if notes:
        stream.write(f"\n## Differences above {int(LARGE * 100)} %\n\n")
        stream.write(f"The causes were written from the RTL of {CAUSES_COMMIT}. Every figure in them is "
                     f"counted from this netlist by hierarchical name (`PARTS` in the script).\n\n")
        stream.write("\n".join(notes) + "\n")

    stream.write("\n## Assignment\n\n")
    stream.write("Each cell goes to the first pattern of `flow/units.py` that matches its hierarchical name. "
                 "Instances counts the distinct labels a pattern gives, for example one per sector.\n\n")
    stream.write("| Unit | Pattern | Instances | LUT positions | Flip-flops | EBRs |\n")
    stream.write("|---|---|---|---|---|---|\n")
    order = sorted(range(len(PREFIXES)), key=lambda index: (UNITS.index(PREFIXES[index][1]), index))
    for index in order:
        pattern, unit, _label = PREFIXES[index]
        figures = patterns.get(index, Figures())
        shown = pattern.replace("|", "\\|")
        stream.write(f"| {unit} | `{shown}` | {len(figures.labels)} | {number(figures.positions)} "
                     f"| {number(figures.flops)} | {figures.rams} |\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", default=str(ROOT / "build" / "synth" / "coinc_top.json"))
    parser.add_argument("--output", default=str(ROOT / "runs" / "area-table.md"))
    parser.add_argument("--source", help="the synthesis run, as the table names it")
    arguments = parser.parse_args()

    log(f"reading {arguments.netlist}")
    try:
        document = json.loads(Path(arguments.netlist).read_text())
        netlist = Netlist(document, "coinc_top")
    except (OSError, ValueError, KeyError) as error:
        print(f"area_table: FAIL: cannot read {arguments.netlist}: {error}", file=sys.stderr)
        return 2
    del document

    # Count the units, patterns and parts
    log(f"{len(netlist.cells)} cells, counting by unit")
    counts, patterns, parts = count_cells(netlist)
    if not counts:
        print("area_table: FAIL: the netlist has no cells", file=sys.stderr)
        return 2

    # Refuse a table with a missing unit or unassigned cells
    problems = check_assignment(netlist, counts, parts)
    for problem in problems:
        print(f"area_table: FAIL: {problem}", file=sys.stderr)
    if problems:
        return 2

    log("counting triplicated registers")
    triplication = count_triplication(netlist)
    if "Top level" in triplication:
        print("area_table: FAIL: triplicated registers outside every unit", file=sys.stderr)
        return 2
    with open(arguments.output, "w") as stream:
        write_table(counts, triplication, patterns, parts, arguments.source or f"`{arguments.netlist}`",
                    commit_of(ROOT), stream)
    log(f"written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
