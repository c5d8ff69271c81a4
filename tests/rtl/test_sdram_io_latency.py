"""SDRAM pin latencies of sdram_io with the ECP5 DDR cell models"""

import os
import re
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
BENCH = Path(__file__).resolve().parent / "tb_sdram_io_latency.sv"
SOURCES = [ROOT / "rtl" / "io" / "sdram_io.sv", ROOT / "sim" / "ecp5" / "ODDRX1F.v",
           ROOT / "sim" / "ecp5" / "IDDRX1F.v", BENCH]
BUILD = ROOT / (os.environ.get("BUILD") or "build") / "rtltests" / "sdram_io"
TIMEOUT = 120
RESULT = re.compile(r"^tb_sdram_io_latency: t_out (\d+) ps: WRITE at device edge (-?\d+) with data (\w+), "
                    r"READ at device edge (-?\d+), read word first sampled from dq_in on core edge (-?\d+)$", re.M)

# The core registers WRITE on edge 10 and READ on edge 20 (doc/pins.rst, "Forwarded clocks")
WRITE_EDGE, READ_EDGE = 10, 20


def log(message):
    print(f"sdram_io: {message}", flush=True)


def simulate(t_out):
    if not shutil.which("iverilog") or not shutil.which("vvp"):
        pytest.fail("iverilog is not installed")
    BUILD.mkdir(parents=True, exist_ok=True)
    image = BUILD / f"bench_{t_out}.vvp"
    log(f"simulating with t(out) = {t_out} ps")
    subprocess.run(["iverilog", "-g2012", "-o", str(image), "-P", f"tb_sdram_io_latency.T_OUT={t_out}",
                    "-s", "tb_sdram_io_latency"] + [str(path) for path in SOURCES], check=True, timeout=TIMEOUT)
    output = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, check=True,
                            timeout=TIMEOUT).stdout
    found = RESULT.search(output)
    assert found, f"no result line in the bench output:\n{output}"
    log(found.group(0))
    return int(found.group(2)), found.group(3), int(found.group(4)), int(found.group(5))


@pytest.mark.parametrize("t_out", [1500, 3000, 4500, 6000])
def test_latencies_inside_the_window(t_out):
    write_edge, write_data, read_edge, sample_edge = simulate(t_out)

    # Commands and write data reach the device one cycle after the core registers them
    assert (write_edge, write_data, read_edge) == (WRITE_EDGE + 1, f"beef{WRITE_EDGE:04x}", READ_EDGE + 1)

    # The first read word is at sdram_dq_in from edge n + 6, so a core register takes it on edge n + 7
    assert sample_edge == READ_EDGE + 7


@pytest.mark.parametrize("t_out", [500, 7500])
def test_read_word_lost_outside_the_window(t_out):
    # Below 1.3 ns or above 6.6 ns of output delay the input register samples outside the valid window
    _, _, _, sample_edge = simulate(t_out)
    assert sample_edge == -1
