"""Pin check against the real LPF and the planted faults."""

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "check_pins.py"
CASES = ROOT / "tests" / "cases" / "pins"

BAD_CASES = {
    "bank_voltage.lpf": "bank 6 mixes VCCIO levels",
    "lvds_output_b_pin.lpf": "is not the A pin of an A/B pair",
    "missing_port.lpf": "sdram_addr[12] has 0 LOCATE statements",
    "duplicate_pin.lpf": "pin AB24 is already used by led[0]",
    "lvds_input_b_pin.lpf": "lane[5]: LVDS on F3 (PIO D) is not the true pin",
    "ref_clk_complement_pin.lpf": "ref_clk_left: pin C1 is not a PLL input",
    "rxc_not_pclk.lpf": "rgmii_rxc: pin A25 is not a PCLK input",
    "bank8_used.lpf": "which must stay free",
    "bus_iobuf.lpf": "lane[0] has no IO_TYPE",
    "unparsed_line.lpf": "unparsed statement",
    "dropped_frequency.lpf": 'clock $glbnet$engine_clk has no FREQUENCY NET "engine_clk" 90 MHz line',
    "misnamed_clock_net.lpf": "FREQUENCY NET engine_clock sets no clock of the clock table",
    "frequency_differs.lpf": "FREQUENCY NET sys_clk is 100 MHz, the clock table requires 125 MHz",
}


def run_check(*arguments):
    result = subprocess.run([sys.executable, str(SCRIPT), *arguments],
                            capture_output=True, text=True, check=False)
    print(result.stdout)
    print(result.stderr)
    return result


def test_real_lpf_passes():
    result = run_check()
    assert result.returncode == 0
    assert "PASS pin plan" in result.stdout


def test_every_case_is_listed():
    assert sorted(p.name for p in CASES.glob("*.lpf")) == sorted(BAD_CASES)


@pytest.mark.parametrize("case", sorted(BAD_CASES))
def test_bad_case_is_caught(case):
    result = run_check("--lpf", str(CASES / case))
    assert result.returncode == 1
    assert BAD_CASES[case] in result.stdout
    assert "PASS" not in result.stdout


def test_missing_database_fails(tmp_path):
    result = run_check("--iodb", str(tmp_path / "iodb.json"))
    assert result.returncode != 0
    assert "missing input" in result.stdout


def test_missing_clock_table_fails(tmp_path):
    result = run_check("--clock-table", str(tmp_path / "clock_targets.tsv"))
    assert result.returncode != 0
    assert "missing input" in result.stdout


def test_unreadable_clock_table_fails(tmp_path):
    table = tmp_path / "clock_targets.tsv"
    table.write_text("clock\tmhz\tlpf\n$glbnet$engine_clk\tninety\tNET engine_clk\n")
    result = run_check("--clock-table", str(table))
    assert result.returncode != 0
    assert "'ninety' is not a frequency in MHz" in result.stdout


def test_table_row_without_its_line_fails(tmp_path):
    table = tmp_path / "clock_targets.tsv"
    table.write_text((ROOT / "constraints" / "clock_targets.tsv").read_text()
                     + "$glbnet$tx_clk_shifted\t125\tNET tx_clk_shifted\n")
    result = run_check("--clock-table", str(table))
    assert result.returncode == 1
    assert 'clock $glbnet$tx_clk_shifted has no FREQUENCY NET "tx_clk_shifted" 125 MHz line' in result.stdout


# Edits of the image's clock constraints that nextpnr would accept while timing a clock at its default
FREQUENCY_EDITS = {
    "dropped_port_line": ('FREQUENCY PORT "rgmii_rxc" 125 MHz;\n', ""),
    "dropped_net_line": ('FREQUENCY NET "word_clk_left" 100 MHz;\n', ""),
    "misnamed_net": ('FREQUENCY NET "engine_clk" 90 MHz;', 'FREQUENCY NET "engine_clock" 90 MHz;'),
    "other_frequency": ('FREQUENCY NET "sys_clk" 125 MHz;', 'FREQUENCY NET "sys_clk" 100 MHz;'),
}


@pytest.mark.parametrize("edit", sorted(FREQUENCY_EDITS))
def test_frequency_line_against_the_clock_table(edit, tmp_path):
    before, after = FREQUENCY_EDITS[edit]
    text = (ROOT / "constraints" / "coinc.lpf").read_text()
    assert text.count(before) == 1, f"{before.strip()} not found once in the image constraints"
    lpf = tmp_path / f"{edit}.lpf"
    lpf.write_text(text.replace(before, after))
    result = run_check("--lpf", str(lpf))
    assert result.returncode == 1
    assert "PASS" not in result.stdout
