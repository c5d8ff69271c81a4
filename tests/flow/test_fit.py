"""Device fit of the whole image"""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BUILD = Path(__import__("os").environ.get("BUILD", ROOT / "build"))


def run_fit(log):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "check_fit.py"), str(log)],
                            capture_output=True, text=True)
    print(result.stdout)
    return result.returncode


ROWS = ["TRELLIS_COMB:  80000/  83640    95%", "TRELLIS_FF:  100/  83640     0%",
        "TRELLIS_RAMW:  1/  10455     0%", "DP16KD:  1/    208     0%", "EHXPLLL:  1/  4  25%",
        "TRELLIS_IO:  1/  365  0%", "IOLOGIC:  1/  224  0%", "SIOLOGIC:  1/  141  0%",
        "CLKDIVF:  1/  4  25%", "ECLKSYNCB:  1/  10  10%", "DCCA:  1/  56  1%"]


def pack_log(tmp_path, rows, head=""):
    log = tmp_path / "pack.log"
    log.write_text(head + "Info: Device utilisation:\n" + "".join(f"Info: \t {row}\n" for row in rows))
    return log


def test_fit_check_passes_a_fitting_log(tmp_path):
    assert run_fit(pack_log(tmp_path, ROWS)) == 0


def test_fit_check_rejects_overuse(tmp_path):
    rows = ["TRELLIS_COMB:  90000/  83640   107%"] + ROWS[1:]
    assert run_fit(pack_log(tmp_path, rows)) == 1


def test_fit_check_fails_on_an_ignored_clock_constraint(tmp_path):
    head = "Warning: net 'engine_clock' does not exist in design, ignoring clock constraint\n"
    assert run_fit(pack_log(tmp_path, ROWS, head)) == 1


def fitting_log(path, extra=""):
    rows = ["TRELLIS_COMB:  900/  83640   1%", "TRELLIS_FF:  100/  83640     0%",
            "TRELLIS_RAMW:  1/  10455     0%", "DP16KD:  1/    208     0%", "EHXPLLL:  1/  4  25%",
            "TRELLIS_IO:  1/  365  0%", "IOLOGIC:  1/  224  0%", "SIOLOGIC:  1/  141  0%",
            "CLKDIVF:  1/  4  25%", "ECLKSYNCB:  1/  10  10%", "DCCA:  1/  56  1%"]
    path.write_text(extra + "Info: Device utilisation:\n" + "".join(f"Info: \t {row}\n" for row in rows))


def test_fit_check_rejects_an_ignored_clock_constraint(tmp_path):
    log = tmp_path / "pack.log"
    fitting_log(log)
    assert run_fit(log) == 0
    fitting_log(log, "Warning: net 'engine_clock' does not exist in design, ignoring clock constraint\n")
    assert run_fit(log) != 0


def test_fit_check_refuses_a_log_without_table(tmp_path):
    log = tmp_path / "pack.log"
    log.write_text("Info: nothing here\n")
    assert run_fit(log) == 2


def test_image_fits_the_device():
    log = BUILD / "synth" / "pack.log"
    assert log.is_file(), f"no pack log {log}; run make pack first"
    assert run_fit(log) == 0
