"""Verilator unit benches with planted faults, shared by the unit test files"""

import concurrent.futures
import hashlib
import os
import shutil
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
RTL = ROOT / "rtl"

# BUILD as make passes it, relative to the checkout unless absolute
UNIT_BUILD = ROOT / (os.environ.get("BUILD") or "build") / "rtltests"
BENCHES = Path(__file__).resolve().parent
RUN_TIMEOUT = 300


class UnitBenches:
    """Benches of one test file: bench name to design files, and planted faults"""

    def __init__(self, label, build, bench_files, faults, build_timeout):
        self.label = label
        self.build = build
        self.bench_files = bench_files
        self.faults = faults
        self.build_timeout = build_timeout

    def say(self, pytestconfig, message):
        capture = pytestconfig.pluginmanager.getplugin("capturemanager")
        with capture.global_and_fixture_disabled():
            print(f"{self.label}: {message}", flush=True)

    def sources(self, rtl, bench):
        # Read the package first, then the library, then the design files
        library = rtl / "lib"
        package = library / "secded_pkg.sv"
        files = [package] + sorted(path for path in library.glob("*.sv") if path != package)
        return files + [rtl / name for name in self.bench_files[bench]] + [BENCHES / f"{bench}.sv"]

    def build_and_run(self, rtl, bench, work):
        if shutil.which("verilator") is None:
            return "fail", "verilator not found"
        work.mkdir(parents=True, exist_ok=True)
        objects = work / "obj"
        files = self.sources(rtl, bench)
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
                result = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=self.build_timeout)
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

    def plant(self, name, work):
        # Copy the RTL and change exactly one occurrence of the line
        bench, file_name, before, after = self.faults[name]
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

    def run_all(self, pytestconfig):
        results = {}
        self.say(pytestconfig, f"building {len(self.bench_files)} benches and {len(self.faults)} planted faults")

        def fault_job(name):
            work = self.build / "faults" / name
            try:
                rtl = self.plant(name, work)
            except (RuntimeError, OSError) as error:
                return "unplanted", str(error)
            return self.build_and_run(rtl, self.faults[name][0], work)

        # UNIT_JOBS caps the benches built and run at once, each build taking two compile jobs
        workers = int(os.environ.get("UNIT_JOBS") or 0) or len(self.bench_files) + len(self.faults)
        with concurrent.futures.ThreadPoolExecutor(workers) as pool:
            jobs = {pool.submit(self.build_and_run, RTL, bench, self.build / bench): ("bench", bench)
                    for bench in self.bench_files}
            jobs.update({pool.submit(fault_job, name): ("fault", name) for name in self.faults})
            for future in concurrent.futures.as_completed(jobs):
                kind, name = jobs[future]
                results[kind, name] = future.result()
                status = results[kind, name][0]
                if kind == "fault":
                    status = "caught" if status == "fail" else f"not caught ({status})"
                self.say(pytestconfig, f"{kind} {name}: {status}")
        return results
