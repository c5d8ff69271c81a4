#!/usr/bin/env python3
"""Upsets in the seed buffer fronts and heads"""

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tb" / "faults"))
sys.path.insert(0, str(ROOT / "tb"))

import campaign  # noqa: E402

pytestmark = [pytest.mark.faults, pytest.mark.long]

CASES = ["smoke", "peak_short"]
OPTIONS = ["--fault-mode", "ram", "--fault-only", "seed_buffer", "--fault-no-ecc-rise"]

# Failures that a counted loss of the upset seeds brings with it
ALLOWED = [re.compile(r"^FAIL counter PAIRS_(PROMPT|DELAYED) as expected"),
           re.compile(r"^FAIL ECC_UNCORRECTABLE is 0 \(\d+\)"),
           re.compile(r"^FAIL run: .*\(\d+ pairs matched, \d+ missing, 0 extra\)")]
COUNTS = re.compile(r"ECC_CORRECTED (\d+), ECC_UNCORRECTABLE (\d+)")
FLIPS = re.compile(r"^PASS (\d+) of (\d+) planned bit flips applied")
COMPARE = re.compile(r"run: .*\((\d+) pairs matched, (\d+) missing, (\d+) extra\)")


def judge(lines):
    """Problems in a run log, empty if every upset cost at most its own seed"""
    problems = []
    flips = next((FLIPS.match(line) for line in lines if FLIPS.match(line)), None)
    counts = next((COUNTS.search(line) for line in reversed(lines) if COUNTS.search(line)), None)
    compare = next((COMPARE.search(line) for line in lines if COMPARE.search(line)), None)
    summary = next((line for line in reversed(lines) if campaign.run_case.SUMMARY.match(line.strip())), None)
    if summary is None:
        problems.append("no summary line")
    if flips is None or flips.group(1) != flips.group(2) or int(flips.group(1)) == 0:
        problems.append("the planned flips were not all applied")
    if counts is None:
        problems.append("no ECC counter line")
        return problems
    failed_words = int(counts.group(2))
    if failed_words == 0:
        problems.append("no upset met a live word, so nothing was shown")
    if flips is not None and failed_words > int(flips.group(1)):
        problems.append(f"{failed_words} words counted for {flips.group(1)} upsets")

    # Every counted seed may take its prompt and its delayed pair with it
    if compare is not None:
        missing, extra = int(compare.group(2)), int(compare.group(3))
        if extra:
            problems.append(f"{extra} extra pairs")
        if missing > 2 * failed_words:
            problems.append(f"{missing} pairs missing for {failed_words} counted seeds")
    for line in lines:
        if line.startswith("FAIL") and not any(pattern.match(line) for pattern in ALLOWED):
            problems.append(line)
    return problems


def run(binary, case, logs):
    flags = campaign.case_flags(case)
    log_path = logs / f"seed_upsets_{case}.log"
    began = time.time()
    with open(log_path, "w") as output:
        code = subprocess.run([str(binary)] + flags + OPTIONS, stdout=output, stderr=subprocess.STDOUT,
                              timeout=1200).returncode
    lines = log_path.read_text().splitlines()
    problems = judge(lines)
    if code not in (0, 1):
        problems.append(f"exit code {code}")
    print(f"seed_upsets: {case} in {time.time() - began:.0f} s, log {log_path}", flush=True)
    for line in lines:
        if COUNTS.search(line) or COMPARE.search(line):
            print(f"seed_upsets:     {line.strip()}", flush=True)
    for problem in problems:
        print(f"seed_upsets:     {problem}", flush=True)
    return problems


@pytest.fixture(scope="module")
def built():
    campaign.build()
    return campaign.BINARY


@pytest.mark.parametrize("case", CASES)
def test_seed_upsets(built, case):
    logs = campaign.BUILD / "logs"
    logs.mkdir(parents=True, exist_ok=True)
    assert run(built, case, logs) == []


def main(argv=None):
    parser = argparse.ArgumentParser(description="Upset every seed buffer front and head once")
    parser.add_argument("cases", nargs="*", default=CASES)
    parser.add_argument("--binary", type=Path, help="run this testbench binary instead of building one")
    args = parser.parse_args(argv)
    try:
        if not args.binary:
            campaign.build()
    except RuntimeError as error:
        print(f"seed_upsets: {error}", flush=True)
        print("0 passed, 1 failed", flush=True)
        return 1
    binary = args.binary or campaign.BINARY
    logs = binary.parent / "logs"
    logs.mkdir(parents=True, exist_ok=True)
    good = 0
    for case in args.cases:
        problems = run(binary, case, logs)
        print(f"seed_upsets: {case} {'passed' if not problems else 'failed'}", flush=True)
        good += not problems
    print(f"{good} passed, {len(args.cases) - good} failed", flush=True)
    return 0 if good == len(args.cases) else 1


if __name__ == "__main__":
    sys.exit(main())
