"""Seed rule and clock targets of the place and route sign-off"""

import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
BLOCK = ROOT / "tests" / "cases" / "pnr_block"
TABLE = BLOCK / "clock_targets.tsv"
CLOCK = "$glbnet$clk$TRELLIS_IO_IN"
RESULT_LINE = re.compile(r"(Max frequency for clock '[^']+': )([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")


def say(pytestconfig, message):
    capture = pytestconfig.pluginmanager.getplugin("capturemanager")
    with capture.global_and_fixture_disabled():
        print(f"signoff: {message}", flush=True)


def run_pnr(build, *options, lpf=BLOCK / "pnr_block.lpf"):
    result = subprocess.run([sys.executable, str(ROOT / "flow" / "run_pnr.py"), "--build", str(build),
                             "--no-floorplan", "--router", "router1", "--lpf", str(lpf), "--clock", "clk",
                             *options], capture_output=True, text=True, timeout=600)
    output = result.stdout + result.stderr
    print(output)
    assert "Traceback" not in output, "run_pnr.py crashed"
    return result.returncode, output


def block_netlist(folder):
    netlist = folder / "pnr_block.json"
    subprocess.run(["yosys", "-q", "-p", f"read_verilog -sv {BLOCK / 'pnr_block.sv'}; "
                    f"synth_ecp5 -top pnr_block -json {netlist}"], check=True)
    return netlist


@pytest.fixture(scope="module")
def routed(tmp_path_factory, pytestconfig):
    """The block placed and routed on seeds 1 and 2, and the exit status of that run."""
    folder = tmp_path_factory.mktemp("signoff")
    netlist = block_netlist(folder)
    say(pytestconfig, "placing and routing the test block on seeds 1 and 2")
    code, _ = run_pnr(folder / "run", "--seeds", "1", "2", "--committed-seed", "1", "--clock-table", str(TABLE),
                      "--netlist", str(netlist))
    say(pytestconfig, f"test block run exit {code}")
    return {"folder": folder / "run", "netlist": netlist, "code": code}


def copy_run(routed, tmp_path, seeds=(1, 2)):
    """Seed folders of the block run, with seed 2 copied to any further seed."""
    assert routed["code"] == 0, "the test block run on two seeds must pass before a bad case can be judged"
    build = tmp_path / "run"
    for seed in seeds:
        shutil.copytree(routed["folder"] / f"seed{min(seed, 2)}", build / f"seed{seed}")
    return build


def report(build, seeds, committed=1, table=TABLE):
    return run_pnr(build, "--report-only", "--seeds", *map(str, seeds), "--committed-seed", str(committed),
                   "--clock-table", str(table))


def edit_log(build, seed, change):
    log = build / f"seed{seed}" / "nextpnr.log"
    text = log.read_text()
    edited = change(text)
    assert edited != text, f"the edit left the log of seed {seed} unchanged"
    log.write_text(edited)


def fail_clock(text):
    # Lower every result of the clock below its 100 MHz target
    return RESULT_LINE.sub(lambda match: f"{match.group(1)}92.00 MHz (FAIL at {match.group(4)} MHz)", text)


def test_block_meets_on_both_seeds(routed):
    assert routed["code"] == 0


def test_report_only_repeats_the_verdict(routed, tmp_path):
    build = copy_run(routed, tmp_path, seeds=(1, 2, 3))
    code, output = report(build, (1, 2, 3))
    assert code == 0, output


def test_only_one_seed_meeting_fails(routed, tmp_path):
    build = copy_run(routed, tmp_path)
    edit_log(build, 2, fail_clock)
    code, _ = report(build, (1, 2))
    assert code != 0


def test_committed_seed_failing_fails(routed, tmp_path):
    build = copy_run(routed, tmp_path, seeds=(1, 2, 3))
    edit_log(build, 1, fail_clock)
    code, _ = report(build, (1, 2, 3))
    assert code != 0


def test_committed_seed_not_run_fails(routed, tmp_path):
    build = copy_run(routed, tmp_path, seeds=(1, 2, 3))
    code, _ = report(build, (2, 3))
    assert code != 0


def test_differing_target_in_the_log_fails(routed, tmp_path):
    # The clock meets its achieved figure, but nextpnr timed it at 90 MHz against the table's 100
    build = copy_run(routed, tmp_path)
    for seed in (1, 2):
        edit_log(build, seed, lambda text: RESULT_LINE.sub(
            lambda match: f"{match.group(1)}{match.group(2)} MHz (PASS at 90.00 MHz)", text))
    code, _ = report(build, (1, 2))
    assert code != 0


def test_differing_target_in_the_table_fails(routed, tmp_path):
    build = copy_run(routed, tmp_path)
    table = tmp_path / "clock_targets.tsv"
    table.write_text(TABLE.read_text().replace(f"{CLOCK}\t100\t", f"{CLOCK}\t110\t"))
    assert table.read_text() != TABLE.read_text()
    code, _ = report(build, (1, 2), table=table)
    assert code != 0


def test_table_clock_missing_from_the_report_fails(routed, tmp_path):
    build = copy_run(routed, tmp_path)
    table = tmp_path / "clock_targets.tsv"
    table.write_text(TABLE.read_text() + "other_clk\t50\tNET other_clk\n")
    code, _ = report(build, (1, 2), table=table)
    assert code != 0


def test_reported_clock_missing_from_the_table_fails(routed, tmp_path):
    build = copy_run(routed, tmp_path)
    for seed in (1, 2):
        edit_log(build, seed, lambda text: RESULT_LINE.sub(
            lambda match: match.group(0) + "\nInfo: " + match.group(1).replace(CLOCK, "$glbnet$spare_clk")
            + "300.00 MHz (PASS at 12.00 MHz)", text))
    code, _ = report(build, (1, 2))
    assert code != 0


def test_ignored_clock_constraint_fails(routed, tmp_path):
    build = copy_run(routed, tmp_path)
    for seed in (1, 2):
        edit_log(build, seed, lambda text: "Warning: net 'clock' does not exist in design, ignoring clock "
                                           "constraint\n" + text)
    code, _ = report(build, (1, 2))
    assert code != 0


def test_renamed_frequency_line_fails_in_a_real_run(routed, tmp_path, pytestconfig):
    # nextpnr drops the constraint, times the clock at its 12 MHz default and reports PASS
    assert routed["code"] == 0, "the test block run on two seeds must pass before a bad case can be judged"
    lpf = tmp_path / "renamed.lpf"
    text = (BLOCK / "pnr_block.lpf").read_text()
    lpf.write_text(text.replace('FREQUENCY PORT "clk"', 'FREQUENCY PORT "clock"'))
    assert lpf.read_text() != text
    say(pytestconfig, "placing and routing the test block with its FREQUENCY line renamed")
    code, _ = run_pnr(tmp_path / "run", "--seeds", "1", "2", "--committed-seed", "1", "--clock-table", str(TABLE),
                      "--netlist", str(routed["netlist"]), lpf=lpf)
    log = (tmp_path / "run" / "seed1" / "nextpnr.log").read_text()
    assert "ignoring clock constraint" in log and "(PASS at 12.00 MHz)" in log, "nextpnr did not drop the constraint"
    assert code != 0
