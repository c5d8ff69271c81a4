"""RTL library unit tests"""

import concurrent.futures
import dataclasses
import hashlib
import os
import random
import shutil
import subprocess
import sys
import time
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).parent))
import secded_reference  # noqa: E402

ROOT = Path(__file__).resolve().parents[2]
LIBRARY = ROOT / "rtl" / "lib"
BENCHES = Path(__file__).resolve().parent
# BUILD as make passes it, relative to the checkout unless absolute
BUILD = ROOT / (os.environ.get("BUILD") or "build") / "rtltests"

BUILD_TIMEOUT = 600
RUN_TIMEOUT = 300


@dataclasses.dataclass
class Bench:
    name: str
    top: str
    runs: dict
    simulator: str = "verilator"
    parameters: list = dataclasses.field(default_factory=list)


@dataclasses.dataclass
class Fault:
    name: str
    bench: str
    run: str
    file: str
    before: str
    after: str


# Clock periods in ps: 125, 90, 100 and 200 MHz
P125, P90, P100, P200 = "8000", "11111.111", "10000", "5000"

BENCH_LIST = [
    Bench("tmr_reg", "tb_tmr_reg", {"random": []}),
    Bench("tmr_reset_sync", "tb_tmr_reset_sync", {"random": []}),
    Bench("tmr_reset_sync_two_stages", "tb_tmr_reset_sync", {"random": []}, parameters=["-GRELEASE_CLOCKS=2"]),
    Bench("tmr_lutram", "tb_tmr_lutram", {"random": []}),
    Bench("secded", "tb_secded", {"vectors": ["+vectors={vectors}"]}),
    Bench("cdc_fifo", "tb_cdc_fifo", {
        "90_to_125": [f"+wr_period={P90}", f"+rd_period={P125}", "+seed=1"],
        "125_to_90": [f"+wr_period={P125}", f"+rd_period={P90}", "+seed=2"],
        "100_to_90": [f"+wr_period={P100}", f"+rd_period={P90}", "+seed=3"],
        "125_to_125_50ppm": [f"+wr_period={P125}", "+rd_period=8000.4", "+wr_phase=2500", "+seed=4"],
        "200_to_90": [f"+wr_period={P200}", f"+rd_period={P90}", "+seed=5"],
    }),
    Bench("cdc_handshake", "tb_cdc_handshake", {
        "125_to_90": [f"+src_period={P125}", f"+dst_period={P90}", "+seed=1"],
        "90_to_125": [f"+src_period={P90}", f"+dst_period={P125}", "+seed=2"],
        "100_to_90": [f"+src_period={P100}", f"+dst_period={P90}", "+seed=3"],
    }),
    Bench("cdc_pulse", "tb_cdc_pulse", {
        "125_to_90": [f"+src_period={P125}", f"+dst_period={P90}", "+seed=1"],
        "90_to_125": [f"+src_period={P90}", f"+dst_period={P125}", "+seed=2"],
        "100_to_90": [f"+src_period={P100}", f"+dst_period={P90}", "+seed=3"],
    }),
    Bench("reg_bridge", "tb_reg_bridge", {
        "125_to_90": [f"+sys_period={P125}", f"+target_period={P90}", "+seed=1"],
        "125_to_200": [f"+sys_period={P125}", f"+target_period={P200}", "+seed=2"],
        "late_stopped": [f"+sys_period={P100}", f"+target_period={P100}", "+scenario=late_stopped", "+seed=3"],
        "late_running": [f"+sys_period={P100}", f"+target_period={P100}", "+scenario=late_running", "+seed=4"],
    }),
    Bench("ram", "tb_ram", {"random": []}),
    Bench("ram_four_state", "tb_ram", {"random": []}, simulator="icarus"),
]

# Planted faults, each one line in one library file
FAULTS = [
    Fault("tmr_reg_no_repair", "tmr_reg", "random", "tmr_reg.sv",
          "copy1 <= enable ? d : voted1;", "copy1 <= enable ? d : copy1;"),
    Fault("lutram_stage_not_forwarded", "tmr_lutram", "random", "tmr_lutram.sv",
          "assign read_data = staged[BITS-1] && staged[WIDTH +: ADDRESS_BITS] == read_address ? staged[WIDTH-1:0] : stored;",
          "assign read_data = stored;"),
    Fault("reset_sync_voter_input", "tmr_reset_sync", "random", "tmr_reset_sync.sv",
          ".c(chain2[STAGES-1]),", ".c(chain0[STAGES-1]),"),
    Fault("secded_wrong_column", "secded", "vectors", "secded_pkg.sv",
          "flips[2] = syndrome == 7'b0001101;", "flips[2] = syndrome == 7'b0001110;"),
    Fault("fifo_pointer_bit", "cdc_fifo", "125_to_90", "cdc_fifo.sv",
          ".d(wr_gray),", ".d(wr_gray ^ PTR_BITS'(1)),"),
    Fault("fifo_gray_decode", "cdc_fifo", "90_to_125", "cdc_fifo.sv",
          "result[i] = ^(value >> i);", "result[i] = ^(value >> (i + 1));"),
    Fault("fifo_output_register_not_held", "cdc_fifo", "100_to_90", "cdc_fifo.sv",
          "if (ram_shift) rd_data <= array_data;", "rd_data <= array_data;"),
    Fault("fifo_shared_clear_ignored", "cdc_fifo", "200_to_90", "cdc_fifo.sv",
          "assign wr_clear      = shared_wr_clear;", "assign wr_clear      = 1'b0;"),
    Fault("fifo_far_side_not_cleared", "cdc_fifo", "125_to_90", "cdc_reset_bridge.sv",
          "assign a_clear     = a_caught_up && a_odd && !a_reset;", "assign a_clear     = 1'b0;"),
    Fault("handshake_takes_any_answer", "cdc_handshake", "125_to_90", "cdc_handshake.sv",
          "assign dst_accept = dst_active && dst_answer_valid && (dst_pending || dst_valid);",
          "assign dst_accept = dst_active && dst_answer_valid;"),
    Fault("pulse_open_in_reset", "cdc_pulse", "125_to_90", "cdc_pulse.sv",
          "assign dst_pulse[i] = dst_active && (pulse_seen != pulse_done);",
          "assign dst_pulse[i] = pulse_seen != pulse_done;"),
    Fault("bridge_keeps_late_answer", "reg_bridge", "125_to_90", "reg_bridge.sv",
          ".src_reset(sys_reset || abort),", ".src_reset(sys_reset),"),
    Fault("bridge_early_timeout", "reg_bridge", "125_to_90", "reg_bridge.sv",
          "assign expired  = pending && (timer == TIMER_LAST);",
          "assign expired  = pending && (timer == TIMER_LAST / 2);"),
    Fault("tdp_write_first", "ram", "random", "tdp_ram.sv",
          "else                         a_rdata <= memory[a_address];",
          "else                         a_rdata <= a_write ? a_wdata : memory[a_address];"),
    Fault("tdp_collision_not_unknown", "ram_four_state", "random", "tdp_ram.sv",
          "if (b_write && same_address) a_rdata <= 'x;", "if (b_write && same_address) a_rdata <= memory[a_address];"),
    Fault("sdp_output_not_held", "ram", "random", "sdp_ram.sv",
          "if (rd_enable) rd_data <= memory[rd_address];", "rd_data <= memory[rd_address];"),
]


def say(pytestconfig, message):
    capture = pytestconfig.pluginmanager.getplugin("capturemanager")
    with capture.global_and_fixture_disabled():
        print(f"rtl: {message}", flush=True)


def library_files(folder):
    # Read the package first, then every module of the library
    package = folder / "secded_pkg.sv"
    return [package] + sorted(path for path in folder.glob("*.sv") if path != package)


def build(bench, library, work):
    tool = "verilator" if bench.simulator == "verilator" else "iverilog"
    if shutil.which(tool) is None:
        return False, f"{tool} not found"
    objects = work / "obj"
    sources = [*library_files(library), BENCHES / f"{bench.top}.sv"]
    if bench.simulator == "verilator":
        command = [
            "verilator", "--binary", "--timing", "-Wno-fatal", "--build-jobs", "2",
            "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1",
            "--top-module", bench.top, *bench.parameters, "-Mdir", str(objects), "-o", bench.top, *map(str, sources),
        ]
    else:
        # Icarus needs only the RAMs, and keeps x where the model writes it
        sources = [library / "sdp_ram.sv", library / "tdp_ram.sv", sources[-1]]
        command = ["iverilog", "-g2012", "-s", bench.top, "-o", str(objects / bench.top), *map(str, sources)]

    # Reuse the last build when neither the sources nor the command changed
    digest = hashlib.sha256(" ".join(command).encode())
    for source in sources:
        digest.update(source.read_bytes())
    stamp = objects / "stamp"
    if stamp.exists() and stamp.read_text() == digest.hexdigest() and (objects / bench.top).exists():
        return True, ""

    if objects.exists():
        shutil.rmtree(objects)
    objects.mkdir(parents=True)
    try:
        result = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=BUILD_TIMEOUT)
    except subprocess.TimeoutExpired:
        return False, "build timed out"
    (work / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "%Error" in line or "error" in line]
        return False, "build failed: " + " | ".join(errors[:5])
    stamp.write_text(digest.hexdigest())
    return True, ""


def run(bench, work, run_name):
    arguments = [argument.format(vectors=BUILD / "vectors") for argument in bench.runs[run_name]]
    command = [str(work / "obj" / bench.top)]
    if bench.simulator == "icarus":
        command = ["vvp", "-n", *command]
    try:
        result = subprocess.run([*command, *arguments], cwd=work,
                                capture_output=True, text=True, timeout=RUN_TIMEOUT)
    except subprocess.TimeoutExpired:
        return "timeout", f"{bench.name} {run_name} timed out"
    output = result.stdout + result.stderr
    (work / f"{run_name}.log").write_text(output)
    lines = output.splitlines()
    failures = [line for line in lines if line.startswith("FAIL")]
    passed = f"PASS {bench.top}" in lines and not failures and result.returncode == 0
    return ("pass" if passed else "fail"), "\n".join(failures[:12] or lines[-12:])


def write_vectors():
    folder = BUILD / "vectors"
    folder.mkdir(parents=True, exist_ok=True)
    rng = random.Random(2024)
    for k, r in secded_reference.SIZES:
        secded_reference.write_vectors(folder / f"secded_{k}.txt", k, r, rng)


def plant(fault, work):
    # Copy the library and change exactly one occurrence of the line
    library = work / "lib"
    if library.exists():
        shutil.rmtree(library)
    shutil.copytree(LIBRARY, library)
    path = library / fault.file
    text = path.read_text()
    if text.count(fault.before) != 1:
        raise RuntimeError(f"{fault.name}: '{fault.before}' found {text.count(fault.before)} times in {fault.file}")
    path.write_text(text.replace(fault.before, fault.after))
    return library


@pytest.fixture(scope="session")
def results(pytestconfig):
    benches = {bench.name: bench for bench in BENCH_LIST}
    outcome = {}
    start = time.monotonic()
    BUILD.mkdir(parents=True, exist_ok=True)
    write_vectors()
    say(pytestconfig, f"building {len(benches)} benches and {len(FAULTS)} planted faults")

    def bench_job(bench):
        work = BUILD / bench.name
        built, message = build(bench, LIBRARY, work)
        if not built:
            return {run_name: ("fail", message) for run_name in bench.runs}
        with concurrent.futures.ThreadPoolExecutor(min(len(bench.runs), workers)) as pool:
            runs = {name: pool.submit(run, bench, work, name) for name in bench.runs}
            return {name: future.result() for name, future in runs.items()}

    def fault_job(fault):
        bench = benches[fault.bench]
        work = BUILD / "faults" / fault.name
        try:
            library = plant(fault, work)
        except (RuntimeError, OSError) as error:
            return "unplanted", str(error)
        built, message = build(bench, library, work)
        if not built:
            return "unbuilt", message
        return run(bench, work, fault.run)

    # UNIT_JOBS caps the benches built and run at once, each build taking two compile jobs
    workers = int(os.environ.get("UNIT_JOBS") or 0) or max(2, (os.cpu_count() or 2) // 2)
    with concurrent.futures.ThreadPoolExecutor(workers) as pool:
        jobs = {pool.submit(bench_job, bench): ("bench", bench.name) for bench in BENCH_LIST}
        jobs.update({pool.submit(fault_job, fault): ("fault", fault.name) for fault in FAULTS})
        for future in concurrent.futures.as_completed(jobs):
            kind, name = jobs[future]
            outcome[kind, name] = future.result()
            if kind == "bench":
                summary = ", ".join(f"{run_name} {result[0]}" for run_name, result in outcome[kind, name].items())
                for run_name, (status, message) in outcome[kind, name].items():
                    if status != "pass":
                        say(pytestconfig, f"{name} {run_name}: {message.splitlines()[0] if message else status}")
            else:
                summary = "caught" if outcome[kind, name][0] == "fail" else f"not caught ({outcome[kind, name][0]})"
            say(pytestconfig, f"{time.monotonic() - start:5.0f} s  {kind} {name}: {summary}")
    return outcome


@pytest.mark.parametrize("bench,run_name", [(bench.name, run_name) for bench in BENCH_LIST for run_name in bench.runs])
def test_bench(results, bench, run_name):
    status, message = results["bench", bench][run_name]
    assert status == "pass", f"{bench} {run_name}:\n{message}"


@pytest.mark.parametrize("fault", [fault.name for fault in FAULTS])
def test_planted_fault_is_caught(results, fault):
    status, message = results["fault", fault]
    assert status == "fail", f"{fault} was not caught ({status}):\n{message}"


# Harness for the corrector proof, with the function of the device LUT4
CORRECTOR_PAIR = """\
module corrector_pair (
    input  logic [55:0] codeword,
    output logic        differ
);
    logic [47:0] expected;
    logic [47:0] actual;
    logic        corrected;
    logic        uncorrectable;

    secded_decode #(.K(48), .R(8)) decoder (.codeword, .data(expected), .corrected, .uncorrectable);
    single_corrector corrector (.codeword, .data(actual));

    assign differ = expected != actual;
endmodule

module LUT4 #(parameter logic [15:0] INIT = 16'h0000) (input logic A, B, C, D, output logic Z);
    assign Z = INIT[{D, C, B, A}];
endmodule
"""


def prove_corrector(join_file, define, work):
    """Run a SAT proof that single_corrector equals secded_decode on every codeword."""
    if shutil.which("yosys") is None:
        return False, "yosys not found"
    work.mkdir(parents=True, exist_ok=True)
    harness = work / "corrector_pair.sv"
    harness.write_text(CORRECTOR_PAIR)
    script = (f"read_slang {define} {LIBRARY / 'secded_pkg.sv'} {LIBRARY / 'secded_decode.sv'} {join_file} "
              f"{harness} --top corrector_pair; hierarchy -top corrector_pair; proc; "
              f"flatten; opt; tee -o {work / 'sat.log'} sat -prove differ 0 -verify corrector_pair")
    try:
        result = subprocess.run(["yosys", "-q", "-p", script], cwd=work, capture_output=True, text=True,
                                timeout=RUN_TIMEOUT, env={**os.environ, "TMPDIR": "/tmp"})
    except subprocess.TimeoutExpired:
        return False, "proof timed out"
    report = (work / "sat.log").read_text() if (work / "sat.log").exists() else ""
    return result.returncode == 0 and "SUCCESS!" in report, (result.stdout + result.stderr)[-2000:]


@pytest.mark.parametrize("define", ["-U SYNTHESIS", "-D SYNTHESIS"])
def test_sector_corrector_matches_decoder(pytestconfig, define):
    # The sector join corrects with its own nibble lines, which must equal the library decoder
    join_file = ROOT / "rtl" / "link" / "sector_join.sv"
    name = define.split()[0].strip("-")
    proved, message = prove_corrector(join_file, define, BUILD / "corrector" / name)
    say(pytestconfig, f"corrector proof {define}: {'passed' if proved else 'failed'}")
    assert proved, message

    # The same proof must fail with one flip LUT or one line changed
    planted = {"-D SYNTHESIS": ("16'h6AAA", "16'h6A2A"),
               "-U SYNTHESIS": ("syndrome[2:0] == 3'(value);", "syndrome[2:0] == 3'(value + 1);")}[define]
    text = join_file.read_text()
    assert text.count(planted[0]) == 1, f"planted fault line {planted[0]} not found once"
    bad_file = BUILD / "corrector" / f"{name}_planted" / "sector_join.sv"
    bad_file.parent.mkdir(parents=True, exist_ok=True)
    bad_file.write_text(text.replace(*planted))
    proved, _ = prove_corrector(bad_file, define, bad_file.parent)
    say(pytestconfig, f"corrector proof {define} with a planted fault: {'passed' if proved else 'failed'}")
    assert not proved, "the proof did not catch a planted corrector fault"


def test_secded_reference_rule():
    # Check the reference itself on the code rule before trusting its vectors
    rng = random.Random(7)
    for k, r in secded_reference.SIZES:
        columns = secded_reference.data_columns(k, r)
        assert len(set(columns)) == k and all(bin(column).count("1") == 3 for column in columns)
        assert columns == sorted(columns)
        secded_reference.self_check(k, r, [0, (1 << k) - 1, rng.getrandbits(k)])
