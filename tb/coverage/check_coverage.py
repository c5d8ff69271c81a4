#!/usr/bin/env python3
"""Line coverage check of the top-level testbench"""

import argparse
import re
import shutil
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
NO_POINTS = Path(__file__).resolve().parent / "no_points.txt"

# Sign-off figure of the requirements
THRESHOLD = 90.0

RUN_RESULT = re.compile(r"^run_case: (.+?): (passed|FAILED), ")
WRITTEN = re.compile(r"^coverage data written to (\S+)$")
SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$")
TOOL_TOTAL = [re.compile(r"^Total coverage \((\d+)/(\d+)\)"),
              re.compile(r"lines with all attached points covered\s*:\s*[\d.]+%\s*\((\d+)/(\d+)\)")]


class CheckError(Exception):
    pass


def log(message):
    print(f"check_coverage: {message}", flush=True)


def parse_ranges(text):
    lines = set()
    for part in filter(None, text.split(",")):
        first, _, last = part.partition("-")
        if not first.isdigit() or (last and not last.isdigit()):
            raise CheckError(f"unparsed line set '{text}'")
        lines.update(range(int(first), int(last or first) + 1))
    return lines


def read_points(path):
    """Return {source file: {line: [count of every point on the line]}} and the point count"""
    files = defaultdict(lambda: defaultdict(list))
    points = 0
    for number, row in enumerate(path.read_text(errors="replace").splitlines(), 1):
        if not row.strip() or row.startswith("#"):
            continue
        match = re.fullmatch(r"C '(.*)' (\d+)", row)
        if not match:
            raise CheckError(f"{path}:{number}: unparsed line")
        fields = match.group(1).split("\x01")[1:]
        keys = dict(field.split("\x02", 1) for field in fields if "\x02" in field)
        if len(keys) != len(fields) or "f" not in keys or not keys.get("l", "").isdigit():
            raise CheckError(f"{path}:{number}: point without a file or line")
        lines = {int(keys["l"])} | parse_ranges(keys.get("S", ""))
        for line in lines:
            files[keys["f"]][line].append(int(match.group(2)))
        points += 1
    return files, points


def read_info(path):
    """Return {source file: {line: count}} from the lcov file of verilator_coverage"""
    files = defaultdict(dict)
    source = None
    for row in path.read_text().splitlines():
        if row.startswith("SF:"):
            source = row[3:]
        elif row.startswith("DA:"):
            line, count = row[3:].split(",")[:2]
            files[source][int(line)] = int(count)
    return files


def tool(arguments, output=None):
    command = ["verilator_coverage"] + [str(argument) for argument in arguments]
    result = subprocess.run(command, capture_output=True, text=True)
    if output:
        output.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise CheckError(f"{' '.join(command)} exited with {result.returncode}: {result.stderr.strip()[:300]}")
    return result.stdout


def check_runs(runs, cases_log):
    """Every run of the log must have passed and written exactly one data file of the folder"""
    if not cases_log.is_file():
        raise CheckError(f"no case log {cases_log}")
    text = cases_log.read_text().splitlines()
    results = [match.groups() for match in map(RUN_RESULT.match, text) if match]
    written = [Path(match.group(1)).resolve() for match in map(WRITTEN.match, text) if match]
    summaries = [match for match in map(SUMMARY.match, text) if match]
    if not results or not summaries:
        raise CheckError(f"{cases_log} holds no run results")
    failed = [label for label, status in results if status != "passed"]
    passed, failed_count = map(int, summaries[-1].groups())
    if failed or failed_count:
        raise CheckError(f"{failed_count} runs failed: {', '.join(failed) or 'see the log'}")
    if passed != len(results):
        raise CheckError(f"the runner counts {passed} passed runs, the log shows {len(results)}")

    data = sorted(path.resolve() for path in runs.glob("*.dat")) if runs.is_dir() else []
    if not data:
        raise CheckError(f"no coverage data in {runs}")
    missing = sorted(set(written) - set(data))
    extra = sorted(set(data) - set(written))
    if missing:
        raise CheckError(f"written data missing: {', '.join(map(str, missing))}")
    if extra:
        raise CheckError(f"data from no run of the log: {', '.join(map(str, extra))}")
    if len(written) != len(results):
        raise CheckError(f"{len(results)} runs wrote {len(written)} data files")

    # Parse every file before the merge, which passes over lines that it cannot read
    for path in data:
        if not read_points(path)[1]:
            raise CheckError(f"{path} holds no point")
    log(f"{len(results)} runs passed, each wrote its data file")
    return data


def read_no_points(path, root):
    expected = {}
    if not path.is_file():
        raise CheckError(f"no list {path}")
    for row in path.read_text().splitlines():
        if row.strip() and not row.startswith("#"):
            name, _, reason = row.partition(" ")
            if not reason.strip():
                raise CheckError(f"{path}: {name} has no reason")
            expected[(root / name).resolve()] = reason.strip()
    return expected


def main(argv=None):
    parser = argparse.ArgumentParser(description="Merge the testbench's line coverage and check it")
    parser.add_argument("rtl", nargs="+", type=Path, help="RTL files that the testbench compiles")
    parser.add_argument("--runs", type=Path, required=True, help="folder of the runs' coverage data")
    parser.add_argument("--cases-log", type=Path, required=True, help="output of tb/run_case.py")
    parser.add_argument("--output", type=Path, required=True, help="folder for the merged data and annotation")
    parser.add_argument("--root", type=Path, default=ROOT)
    parser.add_argument("--no-points", type=Path, default=NO_POINTS, help="files expected to hold no point")
    parser.add_argument("--threshold", type=float, default=THRESHOLD)
    parser.add_argument("--lowest", type=int, default=12, help="files listed with their uncovered lines")
    args = parser.parse_args(argv)
    root = args.root.resolve()

    try:
        if not shutil.which("verilator_coverage"):
            raise CheckError("verilator_coverage not found")
        rtl = [path.resolve() for path in args.rtl]
        absent = [str(path) for path in rtl if not path.is_file()]
        if absent:
            raise CheckError(f"RTL files missing: {', '.join(absent)}")
        data = check_runs(args.runs, args.cases_log)

        # Merge, annotate and write the lcov file
        args.output.mkdir(parents=True, exist_ok=True)
        merged = args.output / "merged.dat"
        info = args.output / "merged.info"
        log(f"merging {len(data)} data files into {merged}")
        tool(["--write", merged] + data, args.output / "merge.log")
        annotation = tool(["--annotate", args.output / "annotated", "--annotate-all", "--annotate-min", "1", merged],
                          args.output / "annotate.log")
        tool(["--write-info", info, merged], args.output / "info.log")
        tool_total = None
        for line in annotation.splitlines():
            for pattern in TOOL_TOTAL:
                match = pattern.search(line)
                if match:
                    tool_total = tuple(map(int, match.groups()))
        if tool_total is None:
            raise CheckError(f"no total in the output of verilator_coverage --annotate: {annotation.strip()[:200]}")

        # Count lines per file
        files, points = read_points(merged)
        if not points:
            raise CheckError(f"{merged} holds no point")
        counted = {Path(name).resolve(): lines for name, lines in files.items()}
        recorded = {Path(name).resolve(): name for name in files}
        outside = sorted(str(path) for path in counted if path not in rtl)
        if outside:
            raise CheckError(f"points in files that the testbench does not compile: {', '.join(outside)}")
        expected_empty = read_no_points(args.no_points, root)
        unlisted = [path for path in rtl if path not in counted and path not in expected_empty]
        if unlisted:
            raise CheckError("no coverage points in " + ", ".join(str(path.relative_to(root)) for path in unlisted))
        stale = [path for path in expected_empty if path in counted or path not in rtl]
        if stale:
            raise CheckError(f"{args.no_points} lists files with points or not compiled: "
                             + ", ".join(str(path) for path in stale))

        # Compare with the lcov lines, where a line counts as executed when any of its points is
        executed_info = read_info(info)
        rows = []
        for path in sorted(counted):
            lines = counted[path]
            covered = sum(1 for counts in lines.values() if min(counts) > 0)
            executed = sum(1 for counts in lines.values() if max(counts) > 0)
            info_lines = executed_info.get(recorded[path], {})
            if len(info_lines) != len(lines) or sum(1 for count in info_lines.values() if count) != executed:
                raise CheckError(f"{path}: lcov file of verilator_coverage disagrees on the lines")
            rows.append((str(path.relative_to(root)), len(lines), covered, executed))

        total = sum(row[1] for row in rows)
        covered = sum(row[2] for row in rows)
        executed = sum(row[3] for row in rows)
        if (covered, total) != tool_total:
            raise CheckError(f"line count {covered}/{total} differs from verilator_coverage "
                             f"{tool_total[0]}/{tool_total[1]}")

        # Report per file
        report = [f"{'file':44s} {'lines':>6s} {'covered':>8s} {'%':>6s} {'executed':>9s} {'%':>6s}"]
        for name, lines, hit, run in rows:
            report.append(f"{name:44s} {lines:6d} {hit:8d} {100 * hit / lines:6.1f} {run:9d} {100 * run / lines:6.1f}")
        report.append(f"{'total':44s} {total:6d} {covered:8d} {100 * covered / total:6.1f} "
                      f"{executed:9d} {100 * executed / total:6.1f}")
        for path, reason in sorted(expected_empty.items()):
            report.append(f"no points: {path.relative_to(root)} ({reason})")
        report.append("")
        report.append(f"lowest {args.lowest} files, lines with a point never hit")
        lowest = sorted((row for row in rows if row[2] < row[1]), key=lambda row: row[2] / row[1])
        for name, lines, hit, _ in lowest[:args.lowest]:
            missed = sorted(line for line, counts in counted[(root / name).resolve()].items() if min(counts) == 0)
            report.append(f"  {name} ({lines - hit}): {compress(missed)}")
        (args.output / "report.txt").write_text("\n".join(report) + "\n")
        print("\n".join(report), flush=True)

        percent = 100 * covered / total
        log(f"{points} points on {total} lines in {len(rows)} files, annotation in {args.output / 'annotated'}")
        if percent < args.threshold:
            raise CheckError(f"line coverage {percent:.2f} % ({covered}/{total}) is below {args.threshold:g} %")
        log(f"line coverage {percent:.2f} % ({covered}/{total}) meets {args.threshold:g} %")
    except (CheckError, OSError, ValueError) as error:
        log(f"FAIL {error}")
        return 1
    log("PASS")
    return 0


def compress(lines):
    spans = []
    for line in lines:
        if spans and line == spans[-1][1] + 1:
            spans[-1][1] = line
        else:
            spans.append([line, line])
    return ",".join(str(first) if first == last else f"{first}-{last}" for first, last in spans)


if __name__ == "__main__":
    sys.exit(main())
