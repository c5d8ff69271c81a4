#!/usr/bin/env python3
"""Routed delays of the clock crossings against their bound."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from clock_targets import TABLE, TableError, read_table, short_name  # noqa: E402

# Clock pairs of the image and the crossings that make them, as in the pin plan's table.
# A clock name matches the log's name or the last part of its hierarchical name.
IMAGE_CROSSINGS = {
    ("sequence_clk_left", "lane_word_clk[0]"): "left_sync reset, gearbox reset (not synchronized)",
    ("sequence_clk_left", "sys_clk"): "side_lock_sync, status_to_sys",
    ("sequence_clk_right", "lane_word_clk[1]"): "right_sync reset, gearbox reset (not synchronized)",
    ("sequence_clk_right", "sys_clk"): "side_lock_sync, status_to_sys",
    ("sys_clk", "sequence_clk_left"): "restart request (restart_sequence_left.request_sync)",
    ("sys_clk", "sequence_clk_right"): "restart request (restart_sequence_right.request_sync)",
    ("lane_word_clk[0]", "engine_clk"): "sector FIFOs, fifo_bridge, joined_left_to_engine",
    ("lane_word_clk[1]", "engine_clk"): "sector FIFOs, fifo_bridge, joined_right_to_engine",
    ("engine_clk", "lane_word_clk[0]"): "sector FIFOs, fifo_bridge, auto_sync_to_left",
    ("engine_clk", "lane_word_clk[1]"): "sector FIFOs, fifo_bridge, auto_sync_to_right",
    ("engine_clk", "sys_clk"): "pair_fifo, status_to_sys, register bridge",
    ("sys_clk", "engine_clk"): "pair_fifo with its discard count, register bridge, engine_sync reset",
    ("engine_clk", "out_clk"): "global_sync_to_out, time_zero_to_engine",
    ("out_clk", "engine_clk"): "time_zero_to_engine",
    ("lane_word_clk[0]", "out_clk"): "time_zero_to_left, beacon_to_left, left_request, left_executed",
    ("lane_word_clk[1]", "out_clk"): "time_zero_to_right, beacon_to_right, right_request, right_executed",
    ("out_clk", "lane_word_clk[0]"): "time_zero_to_left, beacon_to_left, left_request, left_executed, "
                                     "beacon number",
    ("out_clk", "lane_word_clk[1]"): "time_zero_to_right, beacon_to_right, right_request, right_executed, "
                                     "beacon number",
    ("lane_word_clk[0]", "sys_clk"): "register bridge",
    ("lane_word_clk[1]", "sys_clk"): "register bridge",
    ("out_clk", "sys_clk"): "register bridge",
    ("sys_clk", "lane_word_clk[0]"): "register bridge, left_sync and engine_to_left_sync resets",
    ("sys_clk", "lane_word_clk[1]"): "register bridge, right_sync and engine_to_right_sync resets",
    ("sys_clk", "out_clk"): "register bridge, out_sync reset",
    ("rgmii_rxc", "sys_clk"): "rx_fifo, pause crossing, discard_to_sys",
    ("sys_clk", "rgmii_rxc"): "rx_fifo, pause crossing, discard_to_sys, rx_sync reset",
}

DELAY = re.compile(r"^Info: Max delay (.+?)\s*->\s*(.+?)\s*: (-?[0-9.]+) ns$")
REPORT = re.compile(r"^Info: Critical path report for cross-domain path '([^']+)' -> '([^']+)':$")
STEP = re.compile(r"^Info:\s+\S+\s+-?[0-9.]+\s+-?[0-9.]+ (Source|Sink) (\S+)$")
SINK = re.compile(r"^Info:\s+(Sink) (\S+)$")
TOTAL = re.compile(r"^Info: (-?[0-9.]+) ns logic, (-?[0-9.]+) ns routing$")


def clock_name(text):
    """Clock of a delay line, without the edge and nextpnr's net decorations, or None for ports."""
    text = text.strip()
    if text == "<async>":
        return None
    return short_name(re.sub(r"^(posedge|negedge)\s+", "", text))


def cell_name(pin):
    """Cell of a 'cell.PIN' name from a path report."""
    cell, _, port = pin.rpartition(".")
    return cell if cell and re.fullmatch(r"[A-Z][A-Z0-9_]*", port) else pin


def same_clock(table_name, log_name):
    return log_name == table_name or log_name.endswith("." + table_name)


def routed_section(text):
    """Text of the last timing analysis, the one after routing."""
    routed = max(text.rfind("Routing complete"), text.rfind("Router1 time"), text.rfind("Router2 time"))
    if routed < 0:
        raise ValueError("the log holds no routing")
    return text[routed:]


def read_reports(lines):
    """Start and end cell of the worst path of every clock pair from the cross-domain reports."""
    reports = {}
    current = None
    for line in lines:
        line = line.rstrip()
        match = REPORT.match(line)
        if match:
            current = {"pair": (clock_name(match.group(1)), clock_name(match.group(2))),
                       "start": None, "end": None, "delay_ns": None}
            continue
        if current is None:
            continue
        step = STEP.match(line) or SINK.match(line)
        if step:
            if current["start"] is None:
                current["start"] = cell_name(step.group(2))
            current["end"] = cell_name(step.group(2))
            continue
        total = TOTAL.match(line)
        if total:
            current["delay_ns"] = float(total.group(1)) + float(total.group(2))
            if current["start"] is None:
                raise ValueError(f"cross-domain report without cells: {' -> '.join(map(str, current['pair']))}")
            known = reports.get(current["pair"])
            if known is None or current["delay_ns"] > known["delay_ns"]:
                reports[current["pair"]] = current
            current = None
    return reports


def read_log(path):
    """The worst routed delay of every clock pair and its cross-domain report."""
    section = routed_section(Path(path).read_text(errors="replace"))
    lines = section.splitlines()
    pairs, ports = {}, []
    for line in lines:
        if not line.startswith("Info: Max delay"):
            continue
        match = DELAY.match(line.rstrip())
        if not match:
            raise ValueError(f"crossing line cannot be parsed: {line.strip()}")
        source, destination = clock_name(match.group(1)), clock_name(match.group(2))
        delay = float(match.group(3))
        if source is None or destination is None:
            ports.append({"from": source or "<async>", "to": destination or "<async>", "delay_ns": delay})
            continue
        # Keep the worse edge where both edges of a clock reach the same pair
        known = pairs.get((source, destination))
        if known is None or delay > known["delay_ns"]:
            pairs[(source, destination)] = {"from": source, "to": destination, "delay_ns": delay}
    if not pairs and not ports:
        raise ValueError("the routed analysis has no 'Max delay' section")
    reports = read_reports(lines)
    for crossing in pairs.values():
        report = reports.get((crossing["from"], crossing["to"]))
        crossing["start"] = report["start"] if report else None
        crossing["end"] = report["end"] if report else None
    return list(pairs.values()), ports, bool(reports)


def check(periods, crossings, table, reported):
    """Bound every crossing by the shorter period of its two clocks and match the pairs to the table."""
    failures = []
    for crossing in crossings:
        known = [periods.get(crossing["from"]), periods.get(crossing["to"])]
        if None in known:
            failures.append(f"{crossing['from']} -> {crossing['to']}: a clock has no target")
            crossing["bound_ns"] = None
        else:
            crossing["bound_ns"] = round(min(known), 3)
            if crossing["delay_ns"] > crossing["bound_ns"]:
                failures.append(f"{crossing['from']} -> {crossing['to']}: {crossing['delay_ns']:.2f} ns "
                                f"over its bound of {crossing['bound_ns']:.2f} ns")
        if reported and crossing["start"] is None:
            failures.append(f"{crossing['from']} -> {crossing['to']}: no cross-domain path report")

    # Match the log's pairs to the table in both directions
    if table is not None:
        for crossing in crossings:
            listed = [pair for pair in table
                      if same_clock(pair[0], crossing["from"]) and same_clock(pair[1], crossing["to"])]
            crossing["crossing"] = table[listed[0]] if listed else None
            if not listed:
                failures.append(f"{crossing['from']} -> {crossing['to']}: clock pair not in the crossing table")
        for source, destination in table:
            if not any(same_clock(source, crossing["from"]) and same_clock(destination, crossing["to"])
                       for crossing in crossings):
                failures.append(f"no crossing from {source} to {destination} in the routed analysis")
    return failures


def parse_pair(text):
    source, separator, destination = text.partition(":")
    if not separator or not source or not destination:
        raise argparse.ArgumentTypeError(f"expected FROM:TO, got {text}")
    return source, destination


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs="+", help="nextpnr logs of routed runs")
    parser.add_argument("--no-image-crossings", action="store_true",
                        help="do not match the pairs to the image's table, for a test block")
    parser.add_argument("--pair", action="append", type=parse_pair, default=[], metavar="FROM:TO",
                        help="expect this clock pair instead of the image's table, for a test block")
    parser.add_argument("--output", help="write the table here as Markdown")
    parser.add_argument("--clock-table", default=str(TABLE), help="required clock targets, which set the bounds")
    arguments = parser.parse_args()

    # Take the bounds from the required targets, not from the log
    try:
        periods = {clock_name(clock): 1000.0 / row["mhz"] for clock, row in read_table(arguments.clock_table).items()}
    except TableError as error:
        print(f"crossings: FAIL {error}")
        return 1

    if arguments.pair:
        table = {pair: "given" for pair in arguments.pair}
    else:
        table = None if arguments.no_image_crossings else IMAGE_CROSSINGS
    lines = ["| Log | From | To | Routed ns | Bound ns | | Start cell | End cell | Crossing |",
             "|---|---|---|---|---|---|---|---|---|"]
    failed = False
    for path in arguments.logs:
        print(f"crossings: reading {path}", flush=True)
        try:
            crossings, ports, reported = read_log(path)
        except (OSError, ValueError) as error:
            print(f"crossings: FAIL {path}: {error}")
            failed = True
            continue
        if reported:
            print("crossings: the routed log has cross-domain path reports, so every pair must have one")
        else:
            print("crossings: the routed log has no cross-domain path reports, so no start or end cell is given")
        failures = check(periods, crossings, table, reported)
        for crossing in sorted(crossings, key=lambda item: (item["from"], item["to"])):
            bound = crossing["bound_ns"]
            verdict = "over" if bound is None or crossing["delay_ns"] > bound else "within"
            start, end = crossing["start"] or "", crossing["end"] or ""
            listed = crossing.get("crossing") or ("not listed" if table is not None else "")
            lines.append(f"| {Path(path).parent.name} | {crossing['from']} | {crossing['to']} | "
                         f"{crossing['delay_ns']:.2f} | {'' if bound is None else f'{bound:.2f}'} | {verdict} | "
                         f"{start} | {end} | {listed} |")
            print(f"crossings:   {crossing['from']:28s} -> {crossing['to']:28s} {crossing['delay_ns']:6.2f} ns "
                  f"bound {bound} ns {verdict}")
            if start:
                print(f"crossings:     from {start}")
                print(f"crossings:     to   {end}")
        for port in ports:
            print(f"crossings:   port path {port['from']} -> {port['to']} {port['delay_ns']:.2f} ns (not bounded here)")
        for failure in failures:
            print(f"crossings: FAIL {failure}")
        failed |= bool(failures)
        print(f"crossings: {path}: {len(crossings)} clock pairs, {len(failures)} failing", flush=True)
    if arguments.output:
        Path(arguments.output).write_text("\n".join(lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
