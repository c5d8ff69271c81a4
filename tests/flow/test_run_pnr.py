"""Seed summary of the place and route flow"""

import json
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "flow"))

from clock_targets import TABLE  # noqa: E402
from run_pnr import critical_paths  # noqa: E402

CASE = ROOT / "tests" / "cases" / "critical_paths"
BLOCK = ROOT / "tests" / "cases" / "pnr_block"
BLOCK_TABLE = BLOCK / "clock_targets.tsv"


def test_seed_without_sdf_reports_an_error(tmp_path):
    shutil.copy(CASE / "report.json", tmp_path / "report.json")
    shutil.copy(CASE / "routed.json", tmp_path / "routed.json")
    result = critical_paths(tmp_path, TABLE)
    assert result == {"error": "missing routed.sdf"}


def test_seed_missing_an_image_clock_reports_an_error(tmp_path):
    for name in ("report.json", "routed.json", "routed.sdf"):
        shutil.copy(CASE / name, tmp_path / name)
    result = critical_paths(tmp_path, TABLE)
    assert "constrained clock lane_word_clk[0] has no timing" in result["error"]


def synthesize(folder):
    netlist = folder / "pnr_block.json"
    subprocess.run(["yosys", "-q", "-p", f"read_verilog -sv {BLOCK / 'pnr_block.sv'}; "
                    f"synth_ecp5 -top pnr_block -json {netlist}"], check=True)
    return netlist


def run_flow(build, *options, netlist=None, lpf=BLOCK / "pnr_block.lpf", table=BLOCK_TABLE, seeds=("1", "2")):
    netlist = netlist or synthesize(build)
    result = subprocess.run([sys.executable, str(ROOT / "flow" / "run_pnr.py"), "--seeds", *seeds,
                             "--netlist", str(netlist), "--build", str(build), "--no-floorplan",
                             "--router", "router1", "--lpf", str(lpf), "--clock-table", str(table),
                             *options], capture_output=True, text=True, timeout=900)
    print(result.stdout, result.stderr)
    summary_file = build / "summary.json"
    summary = json.loads(summary_file.read_text()) if summary_file.exists() else None
    return result.returncode, result.stdout, summary


@pytest.fixture(scope="module")
def block_run(tmp_path_factory):
    """Two seeds of the test block, both meeting its clock."""
    build = tmp_path_factory.mktemp("pnr_block")
    return build, run_flow(build, "--clock", "clk")


def report_again(block_run, tmp_path, *options, table=BLOCK_TABLE, edit=None):
    """Check a copy of the block run's seed folders again, after an optional edit of one seed's log."""
    build = tmp_path / "pnr"
    shutil.copytree(block_run[0], build)
    (build / "summary.json").unlink()
    if edit:
        seed, old, new = edit
        log = build / f"seed{seed}" / "nextpnr.log"
        text = log.read_text()
        assert old in text, f"seed {seed} log lacks {old}"
        log.write_text(text.replace(old, new))
    return run_flow(build, "--report-only", "--clock", "clk", *options, netlist=build / "pnr_block.json",
                    table=table)


def routed_fmax(block_run, seed):
    """Last 'Max frequency' line of one seed of the block run."""
    text = (block_run[0] / f"seed{seed}" / "nextpnr.log").read_text()
    return [line for line in text.splitlines() if "Max frequency for clock" in line][-1]


def test_flow_on_the_test_block(block_run):
    code, output, summary = block_run[1]
    assert code == 0
    assert summary["committed_seed"] == 1 and summary["passed"]
    for seed in ("1", "2"):
        assert summary[seed]["verdict"] == "meets" and summary[seed]["failures"] == []
        assert summary[seed]["exit_code"] == 0 and summary[seed]["bitstream"]
        assert summary[seed]["hold_violations"] == 0
    paths = summary["1"]["critical_paths"]["clk"]
    assert paths["report_rank"] == 1 and paths["difference"] == 0.0
    assert paths["paths"][0]["delay"] > 0 and paths["hold"]["slack"] > 0
    assert "PASS the committed seed 1 and seed 2 meet every clock and check" in output


def test_committed_seed_alone_fails(block_run, tmp_path):
    line = routed_fmax(block_run, 2)
    failing = line.split("': ")[0] + "': 95.00 MHz (FAIL at 100.00 MHz)"
    code, output, summary = report_again(block_run, tmp_path, edit=(2, line, failing))
    assert code == 1
    assert summary["1"]["verdict"] == "meets" and summary["2"]["verdict"] == "fails"
    assert "clock $glbnet$clk$TRELLIS_IO_IN reaches 95.00 MHz of 100.00 MHz" in summary["2"]["failures"]
    assert "FAIL no seed but the committed seed 1 meets every clock and check" in output


def test_other_seed_alone_fails(block_run, tmp_path):
    line = routed_fmax(block_run, 1)
    failing = line.split("': ")[0] + "': 95.00 MHz (FAIL at 100.00 MHz)"
    code, output, summary = report_again(block_run, tmp_path, edit=(1, line, failing))
    assert code == 1
    assert summary["1"]["verdict"] == "fails" and summary["2"]["verdict"] == "meets"
    assert "FAIL the committed seed 1 does not meet every clock and check" in output


def test_committed_seed_must_be_run(tmp_path):
    code, output, summary = run_flow(tmp_path, "--committed-seed", "3", netlist=tmp_path / "unused.json")
    assert code == 1 and summary is None
    assert "FAIL the committed seed 3 is not among the seeds 1 2" in output


def test_target_differing_from_the_table_fails(block_run, tmp_path):
    table = tmp_path / "clock_targets.tsv"
    table.write_text(BLOCK_TABLE.read_text().replace("\t100\t", "\t125\t"))
    code, output, summary = report_again(block_run, tmp_path, table=table)
    assert code == 1
    for seed in ("1", "2"):
        assert ("clock $glbnet$clk$TRELLIS_IO_IN is timed at 100.00 MHz, the table requires 125.00 MHz"
                in summary[seed]["failures"])


def test_clock_missing_from_the_table_fails(block_run, tmp_path):
    table = tmp_path / "clock_targets.tsv"
    table.write_text("clock\tmhz\tlpf\n$glbnet$other_clk\t100\tPORT clk\n")
    code, output, summary = report_again(block_run, tmp_path, table=table)
    assert code == 1
    failures = summary["1"]["failures"]
    assert "clock $glbnet$clk$TRELLIS_IO_IN is not in the clock table" in failures
    assert "clock $glbnet$other_clk of the table is not in the timing analysis after routing" in failures


def test_unreadable_table_fails(block_run, tmp_path):
    table = tmp_path / "clock_targets.tsv"
    table.write_text("clock mhz lpf\n")
    code, output, summary = report_again(block_run, tmp_path, table=table)
    assert code == 1
    assert "the first line must be the header" in output


def test_dropped_frequency_line_fails(tmp_path):
    lpf = tmp_path / "pnr_block.lpf"
    lpf.write_text("".join(line for line in (BLOCK / "pnr_block.lpf").read_text().splitlines(True)
                           if not line.startswith("FREQUENCY")))
    code, output, summary = run_flow(tmp_path, lpf=lpf)
    assert code == 1
    for seed in ("1", "2"):
        assert summary[seed]["exit_code"] == 0
        assert summary[seed]["failures"] == [
            "clock $glbnet$clk$TRELLIS_IO_IN is timed at 12.00 MHz, the table requires 100.00 MHz"]


def test_misnamed_frequency_net_fails(tmp_path):
    lpf = tmp_path / "pnr_block.lpf"
    lpf.write_text((BLOCK / "pnr_block.lpf").read_text().replace('FREQUENCY PORT "clk"', 'FREQUENCY NET "clock"'))
    code, output, summary = run_flow(tmp_path, lpf=lpf)
    assert code == 1
    failures = summary["1"]["failures"]
    assert ("nextpnr ignored a constraint: Warning: net 'clock' does not exist in design, ignoring clock constraint"
            in failures)
    assert "clock $glbnet$clk$TRELLIS_IO_IN is timed at 12.00 MHz, the table requires 100.00 MHz" in failures


def test_flow_fails_without_the_path_report(block_run, tmp_path):
    code, output, summary = report_again(block_run, tmp_path, "--clock", "engine_clk")
    assert code != 0
    assert "constrained clock engine_clk has no timing" in summary["1"]["critical_paths"]["error"]


@pytest.fixture(scope="module")
def split_run(tmp_path_factory):
    """Two seeds of the test block, placed with timing and routed in runs of their own."""
    build = tmp_path_factory.mktemp("pnr_split")
    return build, run_flow(build, "--clock", "clk", "--split-run", "--routing-timing", "off")


def test_split_run_on_the_test_block(split_run):
    build, (code, output, summary) = split_run
    assert code == 0, "the block placed and routed in two runs must meet its clock on both seeds"
    for seed in (1, 2):
        folder = build / f"seed{seed}"
        assert "routing the placement without timing" in output
        assert (folder / "placed.json").exists() and (folder / "routed.json").exists()
        text = (folder / "nextpnr.log").read_text()
        assert text.index("Max frequency for clock") < text.index("Info: Routing..") < text.rindex("Max frequency for clock")
        assert "ignoring clock constraint" not in text
        assert 'FREQUENCY NET "$glbnet$clk$TRELLIS_IO_IN" 100.00 MHz;' in (folder / "route.lpf").read_text()
        assert summary[str(seed)]["clocks"], f"seed {seed} has no routed clock figure"


def test_split_run_report_again(split_run, tmp_path):
    build = tmp_path / "pnr"
    shutil.copytree(split_run[0], build)
    for seed in (1, 2):
        (build / f"seed{seed}" / "nextpnr.log").unlink()
    code, output, summary = run_flow(build, "--report-only", "--clock", "clk", netlist=build / "pnr_block.json")
    assert code == 0, "the logs of a split run must be joined again for a report"


def test_split_run_with_unfinished_routing_fails(split_run, tmp_path):
    build = tmp_path / "pnr"
    shutil.copytree(split_run[0], build)
    log = build / "seed2" / "route.log"
    log.write_text(log.read_text().split("Info: Routing complete")[0])
    (build / "seed2" / "nextpnr.log").unlink()
    code, output, summary = run_flow(build, "--report-only", "--clock", "clk", netlist=build / "pnr_block.json")
    assert code != 0
    assert summary["2"]["exit_code"] != 0


def test_split_run_reuses_an_unchanged_placement(split_run, tmp_path):
    build = tmp_path / "pnr"
    shutil.copytree(split_run[0], build)
    placed = {seed: (build / f"seed{seed}" / "placed.json").read_bytes() for seed in (1, 2)}
    code, output, summary = run_flow(build, "--clock", "clk", "--split-run", "--routing-timing", "off",
                                     netlist=build / "pnr_block.json")
    assert code == 0
    assert "seed 1: placement reused" in output and "seed 2: placement reused" in output
    assert "seed 1: placing" not in output
    assert all((build / f"seed{seed}" / "placed.json").read_bytes() == placed[seed] for seed in (1, 2))


def test_split_run_places_again_after_a_constraint_change(split_run, tmp_path):
    build = tmp_path / "pnr"
    shutil.copytree(split_run[0], build)
    lpf = tmp_path / "changed.lpf"
    lpf.write_text((BLOCK / "pnr_block.lpf").read_text() + "\n# changed\n")
    code, output, summary = run_flow(build, "--clock", "clk", "--split-run", "--routing-timing", "off",
                                     netlist=build / "pnr_block.json", lpf=lpf)
    assert code == 0
    assert "placement reused" not in output
    assert "seed 1: placing" in output and "seed 2: placing" in output


def test_split_run_stopped_at_its_limit_fails(tmp_path):
    code, output, summary = run_flow(tmp_path, "--clock", "clk", "--split-run", "--routing-timing", "off", "--time-limit", "0.01")
    assert code != 0
    assert "stopped at the 0 minute limit" in output


def test_split_run_refuses_copy_regions(tmp_path):
    result = subprocess.run([sys.executable, str(ROOT / "flow" / "run_pnr.py"), "--seeds", "1", "2",
                             "--netlist", str(tmp_path / "none.json"), "--build", str(tmp_path),
                             "--split-run", "--copy-regions", "units"],
                            capture_output=True, text=True, timeout=60)
    print(result.stdout, result.stderr)
    assert result.returncode != 0
    assert "--split-run takes --placement-timing and --routing-timing, and no copy regions" in result.stdout


def test_split_run_placing_without_timing(split_run, tmp_path):
    build = tmp_path / "pnr"
    shutil.copytree(split_run[0], build)
    code, output, summary = run_flow(build, "--clock", "clk", "--split-run", "--placement-timing", "off",
                                     netlist=build / "pnr_block.json")
    assert code == 0
    assert "placement reused" not in output, "a placement with timing must not stand in for one without"
    assert "seed 1: placing without timing" in output and "seed 1: routing the placement with timing" in output
