#!/usr/bin/env python3
"""Worst register paths of every clock in a routed image.

nextpnr-ecp5 (0.11) puts one critical path per clock pair in its --report
JSON, and its Python API has no timing calls. The ten worst paths of a clock
are therefore found here by a static timing analysis of the SDF file that
nextpnr writes with --sdf: its INTERCONNECT entries are the routed arc delays
and its IOPATH and SETUPHOLD entries the cell delays and checks, the same
values nextpnr's own analysis uses. Cell tiles and clock nets come from the
routed netlist (--write). The delay into the endpoint of the report's path of
each clock is compared with the report, and the difference is printed.

A routed netlist can be given an SDF afterwards with

    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --lpf constraints/coinc.lpf \
        --json routed.json --no-pack --no-place --no-route --sdf routed.sdf

An SDF written that way gives the upper half of each carry slice the delays of
the lower half (up to 0.07 ns more a carry slice), so its paths can be a little
longer than those of the run itself.

Without an SDF only the report's single path per clock is listed.

Each path is the worst one into its endpoint, so the ten paths of a clock end
at ten different flip-flop or block RAM inputs. Clock network delay is taken
from the routed arc into each clock pin, which is zero on a global clock.
"""

import argparse
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from clock_targets import TABLE, TableError, read_table, short_name as short_clock  # noqa: E402
from units import unit_of  # noqa: E402

CLOCK_PINS = {"CLK", "CLKA", "CLKB", "WCK", "CLKW", "CLKR", "CLKI", "SCLK", "ECLK", "PCLK", "RCLK"}
TOLERANCE_NS = 0.02


class PathError(Exception):
    pass


def log(message):
    print(f"critical_paths: {message}", file=sys.stderr, flush=True)


def read_report(path):
    try:
        report = json.loads(Path(path).read_text())
    except FileNotFoundError:
        raise PathError(f"report {path} not found")
    except (OSError, json.JSONDecodeError) as error:
        raise PathError(f"report {path} cannot be read: {error}")
    if not isinstance(report, dict) or not isinstance(report.get("fmax"), dict) \
            or not isinstance(report.get("critical_paths"), list):
        raise PathError(f"report {path} has no fmax or critical_paths section")
    return report


def report_clocks(report, required, targets):
    """Required target and achieved figure of each required clock, keyed by report name."""
    clocks = {}
    names = {short_clock(name): name for name in report["fmax"]}
    for clock in required:
        if clock not in names:
            raise PathError(f"constrained clock {clock} has no timing in the report "
                            f"(report has {', '.join(sorted(names)) or 'no clocks'})")
        if clock not in targets:
            raise PathError(f"clock {clock} has no target in the clock table")
        figures = report["fmax"][names[clock]]
        try:
            clocks[names[clock]] = {"target": targets[clock], "achieved": float(figures["achieved"])}
        except (KeyError, TypeError, ValueError):
            raise PathError(f"fmax entry of {clock} cannot be parsed: {figures}")
    return clocks


def report_path(report, clock):
    """The report's critical path of one clock, as segment list."""
    event = f"posedge {clock}"
    for path in report["critical_paths"]:
        if path.get("from") == event and path.get("to") == event:
            return path["path"]
    raise PathError(f"report has no critical path for clock {short_clock(clock)}")


def tile_distance(first, second):
    if first is None or second is None:
        return None
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def path_from_report(segments):
    """Columns of the report's own path."""
    try:
        logic = sum(s["delay"] for s in segments if s["type"] in ("clk-to-q", "logic", "setup", "source"))
        routing = sum(s["delay"] for s in segments if s["type"] == "routing")
        skew = sum(s["delay"] for s in segments if s["type"] in ("clk-to-clk", "clk-skew"))
        start, end = segments[0]["from"], segments[-1]["to"]
        hops = [(tile_distance(s["from"]["loc"], s["to"]["loc"]), s["delay"])
                for s in segments if s["type"] == "routing"]
        return {"start": start["cell"], "end": f"{end['cell']}.{end['port']}",
                "delay": round(logic + routing + skew, 3), "logic": round(logic, 3),
                "routing": round(routing, 3),
                "levels": sum(1 for s in segments if s["type"] == "logic"),
                "distance": tile_distance(start["loc"], end["loc"]),
                "hop": max(hops, default=(0, 0.0))}
    except (KeyError, TypeError, IndexError) as error:
        raise PathError(f"report path cannot be parsed: {error!r}")


# SDF reading

DELAY = re.compile(r"^\(([-0-9.]*)(?::([-0-9.]*):([-0-9.]*))?\)$")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(text):
    """Instance and pin of an escaped 'instance/pin' reference."""
    match = re.match(r"^((?:\\.|[^/\\])*)/((?:\\.|[^/\\])+)$", text)
    if not match:
        raise PathError(f"SDF pin reference {text!r} cannot be parsed")
    return unescape(match.group(1)), unescape(match.group(2))


def delay_pair(text, scale):
    """Least and greatest value of an SDF triple, in ns."""
    match = DELAY.match(text)
    if not match:
        raise PathError(f"SDF delay {text!r} cannot be parsed")
    values = [float(value) for value in match.groups() if value]
    if not values:
        return 0.0, 0.0
    return min(values) * scale, max(values) * scale


def read_sdf(path):
    """Arcs and checks of an SDF file written by nextpnr."""
    try:
        handle = open(path)
    except OSError as error:
        raise PathError(f"SDF {path} cannot be read: {error}")
    scale = 1e-3
    nets = []
    cells = defaultdict(list)
    checks = defaultdict(list)
    instance = None
    with handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text == ")":
                continue
            if text.startswith("(TIMESCALE"):
                match = re.match(r"^\(TIMESCALE\s+([0-9.]+)\s*(ps|ns)\)$", text)
                if not match:
                    raise PathError(f"SDF line {number}: timescale {text!r} cannot be parsed")
                scale = float(match.group(1)) * (1e-3 if match.group(2) == "ps" else 1.0)
                continue
            if text.startswith("(INSTANCE"):
                match = re.match(r"^\(INSTANCE\s*(.*?)\s*\)$", text)
                if not match:
                    raise PathError(f"SDF line {number}: {text!r} cannot be parsed")
                instance = unescape(match.group(1))
                continue
            try:
                if text.startswith("(INTERCONNECT"):
                    fields = text[1:-1].split()
                    source, sink = split_pin(fields[1]), split_pin(fields[2])
                    nets.append((source, sink, delay_pair(fields[3], scale)))
                elif text.startswith("(IOPATH"):
                    fields = text[1:-1].split()
                    cells[instance].append((unescape(fields[1]), unescape(fields[2]),
                                            delay_pair(fields[3], scale)))
                elif text.startswith("(SETUPHOLD"):
                    match = re.match(r"^\(SETUPHOLD \((?:posedge|negedge) (\S+)\) \((posedge|negedge) (\S+)\) "
                                     r"(\([^)]*\)) (\([^)]*\))\)$", text)
                    if not match:
                        raise PathError(f"timing check {text!r} cannot be parsed")
                    checks[instance].append((unescape(match.group(1)), unescape(match.group(3)),
                                             match.group(2), delay_pair(match.group(4), scale)[1],
                                             delay_pair(match.group(5), scale)[1]))
                elif re.match(r"^\((DELAYFILE|SDFVERSION|DESIGN|VENDOR|PROGRAM|DIVIDER|CELL|CELLTYPE|"
                              r"DELAY|ABSOLUTE|TIMINGCHECK)\b", text):
                    continue
                else:
                    raise PathError(f"statement {text[:60]!r} is not understood")
            except (IndexError, PathError) as error:
                raise PathError(f"SDF line {number}: {error}")
    if not nets:
        raise PathError(f"SDF {path} has no INTERCONNECT entries")
    return nets, cells, checks


# Routed netlist reading

def flag(value):
    text = str(value)
    return int(text, 2) if text and set(text) <= {"0", "1"} else int(text or 0)


def read_netlist(path):
    """Tile of every cell, the net bit on every clock pin and the bits of every net name."""
    try:
        document = json.loads(Path(path).read_text())
        modules = document["modules"]
        tops = [module for module in modules.values() if flag(module.get("attributes", {}).get("top", 0))]
        if len(tops) != 1:
            raise PathError(f"routed netlist {path} has {len(tops)} top modules")
        top = tops[0]
    except FileNotFoundError:
        raise PathError(f"routed netlist {path} not found")
    except (OSError, json.JSONDecodeError, KeyError, AttributeError, ValueError) as error:
        raise PathError(f"routed netlist {path} cannot be read: {error!r}")
    tiles = {}
    clock_bits = {}
    for name, cell in top.get("cells", {}).items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if bel:
            match = re.match(r"^X(\d+)/Y(\d+)/", bel)
            if not match:
                raise PathError(f"cell {name} has a bel {bel!r} that cannot be parsed")
            tiles[name] = (int(match.group(1)), int(match.group(2)))
        for port, bits in cell.get("connections", {}).items():
            if port in CLOCK_PINS and bits and not isinstance(bits[0], str):
                clock_bits[(name, port)] = bits[0]
    net_bits = {name: net["bits"][0] for name, net in top.get("netnames", {}).items() if net.get("bits")}
    return tiles, clock_bits, net_bits


# Timing graph

class Graph:
    def __init__(self, nets, cells, checks, clock_nets):
        self.index = {}
        self.pins = []
        self.fanout = []
        self.launch = {}
        self.endpoints = []
        self.clock_latency = {}

        clock_pins = set()
        for instance, entries in checks.items():
            for _data, clock, _edge, _setup, _hold in entries:
                clock_pins.add((instance, clock))
        for instance, arcs in cells.items():
            for source, _sink, _delay in arcs:
                if source in CLOCK_PINS:
                    clock_pins.add((instance, source))

        for source, sink, delay in nets:
            if sink in clock_pins:
                self.clock_latency[sink] = delay
                continue
            self.fanout_of(source).append((self.node(sink), delay))
        for instance, arcs in cells.items():
            for source, sink, delay in arcs:
                if (instance, source) in clock_pins:
                    clock = clock_nets.get((instance, source))
                    if clock is None:
                        raise PathError(f"clock pin {instance}.{source} has no net in the routed netlist")
                    self.launch.setdefault(self.node((instance, sink)), []).append(
                        (clock, delay, self.clock_latency.get((instance, source), (0.0, 0.0))))
                else:
                    self.fanout_of((instance, source)).append((self.node((instance, sink)), delay))
        # Merge the rising and falling data checks of each input
        endpoints = {}
        for instance, entries in checks.items():
            for data, clock, edge, setup, hold in entries:
                if edge != "posedge":
                    continue
                net = clock_nets.get((instance, clock))
                if net is None:
                    raise PathError(f"clock pin {instance}.{clock} has no net in the routed netlist")
                key = (self.node((instance, data)), net)
                latency = self.clock_latency.get((instance, clock), (0.0, 0.0))
                known = endpoints.get(key, (setup, hold, latency))
                endpoints[key] = (max(setup, known[0]), max(hold, known[1]), latency)
        self.endpoints = [(number, net, *figures) for (number, net), figures in endpoints.items()]
        self.order = self.topological_order()

    def node(self, pin):
        number = self.index.get(pin)
        if number is None:
            number = self.index[pin] = len(self.pins)
            self.pins.append(pin)
            self.fanout.append([])
        return number

    def fanout_of(self, pin):
        return self.fanout[self.node(pin)]

    def topological_order(self):
        indegree = [0] * len(self.pins)
        for arcs in self.fanout:
            for sink, _delay in arcs:
                indegree[sink] += 1
        ready = [number for number, count in enumerate(indegree) if count == 0]
        order = []
        while ready:
            number = ready.pop()
            order.append(number)
            for sink, _delay in self.fanout[number]:
                indegree[sink] -= 1
                if indegree[sink] == 0:
                    ready.append(sink)
        if len(order) != len(self.pins):
            raise PathError(f"{len(self.pins) - len(order)} pins of the SDF sit on combinational loops")
        return order

    def propagate(self, clock, excluded=()):
        """Latest and earliest arrival at every pin from the registers of one clock."""
        size = len(self.pins)
        latest = [-math.inf] * size
        earliest = [math.inf] * size
        previous = [-1] * size
        for number, launches in self.launch.items():
            for net, delay, latency in launches:
                if net != clock or instance_of(self.pins[number][0]) in excluded:
                    continue
                if delay[1] + latency[1] > latest[number]:
                    latest[number] = delay[1] + latency[1]
                earliest[number] = min(earliest[number], delay[0] + latency[0])
        for number in self.order:
            late, early = latest[number], earliest[number]
            if late == -math.inf:
                continue
            for sink, delay in self.fanout[number]:
                if late + delay[1] > latest[sink]:
                    latest[sink] = late + delay[1]
                    previous[sink] = number
                if early + delay[0] < earliest[sink]:
                    earliest[sink] = early + delay[0]
        return latest, earliest, previous

    def trace(self, number, previous):
        chain = [number]
        while previous[chain[-1]] != -1:
            chain.append(previous[chain[-1]])
        return list(reversed(chain))


def instance_of(cell):
    """Instance path of a cell, which groups the bits and copies of one register."""
    return cell.rsplit(".", 1)[0] if "." in cell else cell


def describe(graph, chain, latest, setup, tiles):
    """Columns of one traced path."""
    logic = latest[chain[0]] + setup
    routing = 0.0
    levels = 0
    hop = (0, 0.0)
    for first, second in zip(chain, chain[1:]):
        delay = latest[second] - latest[first]
        (source, _), (sink, _) = graph.pins[first], graph.pins[second]
        if source == sink:
            logic += delay
            levels += 1
        else:
            routing += delay
            distance = tile_distance(tiles.get(source), tiles.get(sink))
            if distance is not None and (distance, delay) > hop:
                hop = (distance, round(delay, 3))
    start, end = graph.pins[chain[0]], graph.pins[chain[-1]]
    return {"start": start[0], "end": f"{end[0]}.{end[1]}", "delay": round(latest[chain[-1]] + setup, 3),
            "logic": round(logic, 3), "routing": round(routing, 3), "levels": levels,
            "distance": tile_distance(tiles.get(start[0]), tiles.get(end[0])), "hop": hop}


def endpoint_slacks(graph, clock, period, latest, earliest):
    setup_rows = []
    worst_hold = None
    for number, net, setup, hold, latency in graph.endpoints:
        if net != clock or latest[number] == -math.inf:
            continue
        setup_rows.append((period + latency[0] - setup - latest[number], number, setup))
        hold_slack = earliest[number] - latency[1] - hold
        if worst_hold is None or hold_slack < worst_hold[0]:
            worst_hold = (hold_slack, graph.pins[number])
    setup_rows.sort()
    return setup_rows, worst_hold


def worst_paths(graph, clock, period, count, tiles, report_end):
    """Worst path into each of the worst endpoints, and the worst path of each of the worst launching
    instances, found by leaving out the instances already listed."""
    latest, earliest, previous = graph.propagate(clock)
    setup_rows, worst_hold = endpoint_slacks(graph, clock, period, latest, earliest)
    report_rank = next(((rank, latest[number] + setup) for rank, (_, number, setup) in enumerate(setup_rows, 1)
                        if graph.pins[number] == report_end), None)
    paths = []
    for slack, number, setup in setup_rows[:count]:
        path = describe(graph, graph.trace(number, previous), latest, setup, tiles)
        path["slack"] = round(slack, 3)
        paths.append(path)
    hold = None
    if worst_hold:
        hold = {"slack": round(worst_hold[0], 3), "end": f"{worst_hold[1][0]}.{worst_hold[1][1]}"}

    by_start = paths[:1]
    excluded = set()
    while by_start and len(by_start) < count:
        excluded.add(instance_of(by_start[-1]["start"]))
        later, early, previous = graph.propagate(clock, excluded)
        rows, _ = endpoint_slacks(graph, clock, period, later, early)
        if not rows:
            break
        slack, number, setup = rows[0]
        path = describe(graph, graph.trace(number, previous), later, setup, tiles)
        path["slack"] = round(slack, 3)
        by_start.append(path)
    return paths, by_start, hold, len(setup_rows), report_rank


# Output

def label(cell):
    unit, short = unit_of(cell)
    return short or unit


def write_rows(paths, stream):
    stream.write("\n| # | Slack ns | Delay ns | Start | Start unit | End | End unit | Levels | Logic ns "
                 "| Routing ns | Tiles start to end | Longest hop tiles (ns) |\n")
    stream.write("|---|---|---|---|---|---|---|---|---|---|---|---|\n")
    for rank, path in enumerate(paths, 1):
        slack = "" if path.get("slack") is None else f"{path['slack']:.3f}"
        stream.write(f"| {rank} | {slack} | {path['delay']:.3f} | `{path['start']}` | {label(path['start'])} "
                     f"| `{path['end']}` | {label(path['end'])} | {path['levels']} | {path['logic']:.3f} "
                     f"| {path['routing']:.3f} | {path['distance']} | {path['hop'][0]} ({path['hop'][1]:.2f}) |\n")


def write_text(results, stream):
    for clock, result in results.items():
        stream.write(f"\n## {short_clock(clock)}\n\n")
        stream.write(f"Target {result['target']:.2f} MHz ({result['period']:.3f} ns), "
                     f"nextpnr {result['achieved']:.2f} MHz. {result['method']}\n")
        if result.get("hold"):
            hold = result["hold"]
            stream.write(f"Least hold slack {hold['slack']:.3f} ns at {hold['end']} "
                         f"(clock skew from the routed clock arcs only).\n")
        stream.write("\nWorst path into each of the worst endpoints:\n")
        write_rows(result["paths"], stream)
        if result.get("by_start"):
            stream.write("\nWorst path of each of the worst launching instances, each found with the "
                         "instances above it left out:\n")
            write_rows(result["by_start"], stream)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report", help="nextpnr --report JSON of a routed run")
    parser.add_argument("--sdf", help="nextpnr --sdf file of the same run")
    parser.add_argument("--netlist", help="routed netlist (nextpnr --write), needed with --sdf")
    parser.add_argument("--clock", action="append",
                        help="clock that must be reported, by net name (default: every clock of the table)")
    parser.add_argument("--clock-table", default=str(TABLE), help="required clock targets")
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--output", help="write the table here as well as to stdout")
    parser.add_argument("--json", help="write the paths as JSON")
    arguments = parser.parse_args()

    try:
        report = read_report(arguments.report)
        try:
            targets = {short_clock(clock): row["mhz"] for clock, row in read_table(arguments.clock_table).items()}
        except TableError as error:
            raise PathError(str(error))
        clocks = report_clocks(report, arguments.clock or list(targets), targets)
        own = {clock: path_from_report(report_path(report, clock)) for clock in clocks}
        graph = tiles = None
        if arguments.sdf:
            if not arguments.netlist:
                raise PathError("--sdf needs --netlist for the cell tiles and clock nets")
            log(f"reading {arguments.netlist}")
            tiles, clock_bits, net_bits = read_netlist(arguments.netlist)
            missing = [short_clock(clock) for clock in clocks if clock not in net_bits]
            if missing:
                raise PathError(f"clock nets {missing} are not in the routed netlist")
            log(f"reading {arguments.sdf}")
            nets, cells, checks = read_sdf(arguments.sdf)
            log(f"{len(nets)} routed arcs, {len(cells)} cells with delays, "
                f"{sum(len(entries) for entries in checks.values())} timing checks")
            graph = Graph(nets, cells, checks, clock_bits)
            del nets, cells, checks
        results = {}
        for clock, figures in clocks.items():
            period = 1000.0 / figures["target"]
            result = dict(figures, period=period)
            if graph is None:
                result["paths"] = [dict(own[clock], slack=round(period - own[clock]["delay"], 3))]
                result["method"] = ("Only the report's single path is listed, because no SDF was given.")
            else:
                log(f"analysing {short_clock(clock)}")
                report_end = tuple(own[clock]["end"].rsplit(".", 1))
                paths, by_start, hold, endpoints, report_rank = worst_paths(
                    graph, net_bits[clock], period, arguments.count, tiles, report_end)
                if not paths:
                    raise PathError(f"the SDF has no register path of clock {short_clock(clock)}")
                if report_rank is None:
                    raise PathError(f"the endpoint {own[clock]['end']} of the report's {short_clock(clock)} path "
                                    f"is not an endpoint of that clock in the SDF")

                # Compare the delay into the report's own endpoint
                rank, delay = report_rank
                difference = round(delay - own[clock]["delay"], 3) + 0.0
                agreement = ("agrees with" if abs(difference) <= TOLERANCE_NS else "DIFFERS from")
                if rank > 1:
                    agreement = f"(rank {rank} here) " + agreement
                result["paths"] = paths
                result["by_start"] = by_start
                result["hold"] = hold
                result["difference"] = round(difference, 3)
                result["report_rank"] = rank
                result["method"] = (f"{len(paths)} worst of {endpoints} endpoints from the SDF. The endpoint of "
                                    f"nextpnr's critical path {agreement} its report ({difference:+.3f} ns).")
            results[clock] = result
    except PathError as error:
        print(f"critical_paths: FAIL: {error}", file=sys.stderr)
        return 2

    write_text(results, sys.stdout)
    if arguments.output:
        with open(arguments.output, "w") as stream:
            write_text(results, stream)
    if arguments.json:
        Path(arguments.json).write_text(json.dumps({short_clock(c): r for c, r in results.items()}, indent=1))
    return 0


if __name__ == "__main__":
    sys.exit(main())
