"""Unit tests of the sector join and the link side register path"""

import concurrent.futures
import hashlib
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
RTL = ROOT / "rtl"
BENCHES = Path(__file__).resolve().parent
BUILD = ROOT / "build" / "rtltests" / "link_units"

BUILD_TIMEOUT = 900
RUN_TIMEOUT = 300

# Bench name, then the design files it needs after the library
LINK_FILES = sorted(path.relative_to(RTL).as_posix() for path in (RTL / "link").glob("*.sv"))
BENCH_FILES = {
    "tb_sector_join": ["link/sector_join.sv"],
    "tb_link_host": LINK_FILES,
}

# Planted faults: bench, file, the line as it is, the line with the fault
FAULTS = {
    "held_frame_dropped": ("tb_sector_join", "link/sector_join.sv",
                           "frame_done & (join_state.passed | {2{join_state.joined}});",
                           "frame_done & {2{join_state.joined}};"),
    "join_after_second_frame": ("tb_sector_join", "link/sector_join.sv",
                                "    if (conflict && !join_state.joined)\n      join_next.passed = '0;\n",
                                ""),
    "latency_write_unchecked": ("tb_link_host", "link/link_side.sv",
                                ".host_write(request_write && request_intact),",
                                ".host_write(request_write),"),
    "latency_answer_unchecked": ("tb_link_host", "link/link_side.sv",
                                 "reg_status <= answer_intact ? STATUS_OK : STATUS_BUSY;",
                                 "reg_status <= STATUS_OK;"),
}


def say(pytestconfig, message):
    capture = pytestconfig.pluginmanager.getplugin("capturemanager")
    with capture.global_and_fixture_disabled():
        print(f"link units: {message}", flush=True)


def sources(rtl, bench):
    # Read the package first, then the library, then the design files
    library = rtl / "lib"
    package = library / "secded_pkg.sv"
    files = [package] + sorted(path for path in library.glob("*.sv") if path != package)
    return files + [rtl / name for name in BENCH_FILES[bench]] + [BENCHES / f"{bench}.sv"]


def build_and_run(rtl, bench, work):
    if shutil.which("verilator") is None:
        return "fail", "verilator not found"
    work.mkdir(parents=True, exist_ok=True)
    objects = work / "obj"
    files = sources(rtl, bench)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "--build-jobs", "2",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1",
               "--top-module", bench, "-Mdir", str(objects), "-o", bench, *map(str, files)]

    # Reuse the last build when neither the sources nor the command changed
    digest = hashlib.sha256(" ".join(command).encode())
    for path in files:
        digest.update(path.read_bytes())
    stamp = objects / "stamp"
    if not (stamp.exists() and stamp.read_text() == digest.hexdigest() and (objects / bench).exists()):
        if objects.exists():
            shutil.rmtree(objects)
        objects.mkdir(parents=True)
        try:
            result = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=BUILD_TIMEOUT)
        except subprocess.TimeoutExpired:
            return "fail", "build timed out"
        (work / "build.log").write_text(result.stdout + result.stderr)
        if result.returncode != 0:
            return "fail", "build failed, see " + str(work / "build.log")
        stamp.write_text(digest.hexdigest())

    try:
        result = subprocess.run([str(objects / bench)], cwd=work, capture_output=True, text=True,
                                timeout=RUN_TIMEOUT)
    except subprocess.TimeoutExpired:
        return "fail", f"{bench} timed out"
    output = result.stdout + result.stderr
    (work / "run.log").write_text(output)
    lines = output.splitlines()
    failures = [line for line in lines if line.startswith("FAIL")]
    passed = f"PASS {bench}" in lines and not failures and result.returncode == 0
    return ("pass" if passed else "fail"), "\n".join(failures[:12] or lines[-12:])


def plant(name, work):
    # Copy the RTL and change exactly one occurrence of the line
    bench, file_name, before, after = FAULTS[name]
    rtl = work / "rtl"
    if rtl.exists():
        shutil.rmtree(rtl)
    shutil.copytree(RTL, rtl)
    path = rtl / file_name
    text = path.read_text()
    if text.count(before) != 1:
        raise RuntimeError(f"{name}: line found {text.count(before)} times in {file_name}")
    path.write_text(text.replace(before, after))
    return rtl


@pytest.fixture(scope="session")
def outcome(pytestconfig):
    results = {}
    say(pytestconfig, f"building {len(BENCH_FILES)} benches and {len(FAULTS)} planted faults")

    def fault_job(name):
        work = BUILD / "faults" / name
        try:
            rtl = plant(name, work)
        except (RuntimeError, OSError) as error:
            return "unplanted", str(error)
        return build_and_run(rtl, FAULTS[name][0], work)

    with concurrent.futures.ThreadPoolExecutor(len(BENCH_FILES) + len(FAULTS)) as pool:
        jobs = {pool.submit(build_and_run, RTL, bench, BUILD / bench): ("bench", bench) for bench in BENCH_FILES}
        jobs.update({pool.submit(fault_job, name): ("fault", name) for name in FAULTS})
        for future in concurrent.futures.as_completed(jobs):
            kind, name = jobs[future]
            results[kind, name] = future.result()
            status = results[kind, name][0]
            if kind == "fault":
                status = "caught" if status == "fail" else f"not caught ({status})"
            say(pytestconfig, f"{kind} {name}: {status}")
    return results


@pytest.mark.parametrize("bench", list(BENCH_FILES))
def test_link_bench(outcome, bench):
    status, message = outcome["bench", bench]
    assert status == "pass", f"{bench}:\n{message}"


@pytest.mark.parametrize("fault", list(FAULTS))
def test_link_fault_is_caught(outcome, fault):
    status, message = outcome["fault", fault]
    assert status == "fail", f"{fault} was not caught ({status}):\n{message}"
