#!/usr/bin/env bash
# Line coverage of the top-level testbench
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
output=${BUILD:-$root/build}/coverage
binary=$root/build/tb/coinc_tb_real_coverage

# Build the coverage variant beside the normal binary
echo "coverage: building $binary"
make -s -C tb/core CORE=real COVERAGE=1 BUILD="$root/build/tb"

# Run the CI set, every run writing its own data file
rm -rf "$output"
mkdir -p "$output/runs"
echo "coverage: running the CI set, data in $output/runs"
cases=0
COINC_COVERAGE_DIR="$output/runs" python3 tb/run_case.py --binary "$binary" ci 2>&1 | tee "$output/cases.log" || cases=$?

# Merge and check, also when a run failed, so that its report is written
checked=0
python3 tb/coverage/check_coverage.py --runs "$output/runs" --cases-log "$output/cases.log" --output "$output" \
  $(make -s -C tb/core print-rtl) || checked=$?
echo "coverage: runner exit $cases, check exit $checked, report in $output/report.txt"
[ "$cases" -eq 0 ] && [ "$checked" -eq 0 ]
