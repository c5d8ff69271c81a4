"""Top-level testbench against the model"""

import re
import shutil
import subprocess
import sys
import warnings
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tb"))
sys.path.insert(0, str(ROOT / "model"))

sys.path.insert(0, str(ROOT / "scripts"))

import gen_secded  # noqa: E402
import run_case  # noqa: E402
from coinc_model import code8b10b, crc, frontend, secded, seeds  # noqa: E402
from coinc_model.cases import PHASES, build_config, quiet_spans, sector_singles  # noqa: E402
from coinc_model.engine import (C, D_MAX, SECTORS, SLICE_BINS, W_MAX, book, candidates, correct,  # noqa: E402
                                process, read_bins, resolve, search_lanes)
from coinc_model.formats import Pair, pair_word  # noqa: E402
from coinc_model.stimulus import Generator  # noqa: E402

CI_TESTS = ["smoke", "peak_short", "policies_best", "policies_reject", "delayed", "r3", "r6_registers",
            "r6_full_window", "register_outcomes", "buffer_park", "buffer_r4", "buffer_refresh",
            "buffer_reset", "pause_race", "lane_error", "drift_fast", "r8_engine", "r8_left", "r8_right", "r8_out",
            "r8_sys", "r8_rx", "rate_upsets", "register_requests", "link_faults", "dmax_last_slice",
            "dmax_limit", "rx_fifo_full", "rx_error_led", "pair_fifo_reset", "pair_fifo_stop", "late_cable", "cable_refused",
            "phase_left", "phase_right"]
LONG_TESTS = ["replay", "r2_bins", "r7_restart", "r8_resets", "r9_rejoin", "skew_smoke", "skew_join",
              "skew_rejoin", "skew_limit", "skew_peak", "buffer_full", "peak_long"]


@pytest.fixture(scope="session")
def selftest():
    print("building the harness self-test", flush=True)
    subprocess.run(["make", "-s", "-C", str(ROOT / "tb" / "core"), f"BUILD={run_case.BUILD}",
                    str(run_case.BUILD / "coinc_selftest")], check=True)
    return run_case.BUILD / "coinc_selftest"


@pytest.fixture(scope="session")
def binary():
    return run_case.build_binary("real")


def test_harness_selftest(selftest):
    result = subprocess.run([str(selftest), str(run_case.BUILD / "selftest_case")], capture_output=True, text=True)
    print(result.stdout)
    assert result.returncode == 0
    assert result.stdout.strip().splitlines()[-1].endswith(" 0 failed")


def test_harness_codes_match_model(selftest):
    lines = subprocess.run([str(selftest), "--tables"], capture_output=True, text=True, check=True).stdout.split("\n")
    compared = 0
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "8b10b":
            symbol, rd, code, after = map(int, fields[1:])
            assert code8b10b.encode(symbol & 0xFF, bool(symbol & 0x100), rd) == (code, after), line
        elif fields[0] == "secded56":
            data, word = map(int, fields[1:])
            assert secded.encode(data, 56, 8) == word, line
        elif fields[0] == "secded29":
            data, word = map(int, fields[1:])
            assert gen_secded.encode(data, 29, 7) == word, line
        elif fields[0] == "decode29":
            word, data, status = map(int, fields[1:])
            assert gen_secded.decode(word, 29, 7) == (data, status == 1, status == 2), line
        elif fields[0] == "crc":
            data, crc8, crc16 = map(int, fields[1:])
            message = data.to_bytes(7, "little")[:6]
            assert (crc.crc8(message), crc.crc16(message)) == (crc8, crc16), line
        compared += 1
    print(f"{compared} encodings agree with the model")
    assert compared > 600


def run(binary, name):
    first = len(run_case.SKIPPED)
    results = run_case.run_named(binary, name)
    failed = [label for label, ok, _ in results if not ok]
    for label, ok, wall in results:
        print(f"{label}: {'pass' if ok else 'FAIL'} in {wall:.1f} s")

    # a comparison the bench skipped shows in the warnings summary
    for label, reason in sorted(set(run_case.SKIPPED[first:])):
        warnings.warn(f"{label}: SKIP {reason}", stacklevel=2)
    assert results and not failed, f"failed: {', '.join(failed)}"


# The case was chosen for C = 28 and D_MAX = 160 and no longer makes the last-slice read (README, known issues)
DMAX_MISS = pytest.mark.xfail(strict=True, reason="dmax_last_slice no longer makes the read at D_MAX in a seed's "
                              "last slice, and the RTL drops a seed that the model's service reads")


@pytest.mark.parametrize("name", [pytest.param(name, marks=DMAX_MISS) if name == "dmax_last_slice" else name
                                  for name in CI_TESTS])
def test_ci(binary, name):
    run(binary, name)


@pytest.mark.long
@pytest.mark.parametrize("name", LONG_TESTS)
def test_long(binary, name):
    run(binary, name)


# Calibration test of the mark check as the RTL writes it, and the same test opened to -1,024 to 1,023 bits
CALIBRATION_RANGE = ("assign fits = (measured_2[30:7] == '0 && !(measured_2[6:5] == 2'b11 && measured_2[4:0] != '0))\n"
                     "             || measured_2[30:10] == '1;")
OPEN_RANGE = "assign fits = measured_2[30:10] == '0 || measured_2[30:10] == '1;"
SKEW_SECTOR = 11
SKEW_CABLE_PS = 15000
LATENCY = re.compile(r"^(PASS|FAIL) LANE_LATENCY (\d+) reads 0x[0-9a-f]{8}, (valid|not valid) (-?\d+) bits")


def open_calibration_binary():
    """Testbench on a copy of the RTL whose mark check calibrates any L from -1,024 to 1,023 bits"""
    folder = run_case.BUILD / "open_calibration"
    copy = folder / "rtl"
    wanted = {path.relative_to(run_case.RTL_DIR): path.read_text() for path in run_case.RTL_DIR.rglob("*.sv")}
    check = Path("link") / "mark_check.sv"
    count = wanted[check].count(CALIBRATION_RANGE)
    assert count == 1, f"the calibration range test found {count} times in {check}, the copy would not open it"
    wanted[check] = wanted[check].replace(CALIBRATION_RANGE, OPEN_RANGE)

    # Rewrite only the files that differ, so that make rebuilds only after a change
    for relative, text in wanted.items():
        target = copy / relative
        if not target.exists() or target.read_text() != text:
            target.parent.mkdir(parents=True, exist_ok=True)
            target.write_text(text)
    for stale in [path for path in copy.rglob("*.sv") if path.relative_to(copy) not in wanted]:
        stale.unlink()
    print(f"calibration range opened in {copy / check}", flush=True)
    return run_case.build_binary("real", copy, folder)


def run_skewed(binary, label, skew_ps):
    """skew_rejoin with sector 11 behind cables of 15 ns and its lane 23 skew_ps behind lane 22"""
    folder = run_case.build_case("skew_rejoin")
    _, case = run_case.load_case("skew_rejoin")
    bench = dict(case["bench"])
    bench["lane_skew_ps"] = dict(bench["lane_skew_ps"], **{str(SKEW_SECTOR): skew_ps})
    bench["sector_delay_ps"] = {str(SKEW_SECTOR): SKEW_CABLE_PS}
    bench["latency_bits"] = [-1024, 1023]
    flags = ["--case", str(folder)] + run_case.bench_flags(case, bench) + ["--watch-joined-us", "5"]
    print(f"running skew_rejoin on {label} with {skew_ps / 1000:.0f} ns of skew on sector "
          f"{SKEW_SECTOR}: {' '.join(flags)}", flush=True)
    result = subprocess.run([str(binary)] + flags, capture_output=True, text=True, timeout=600)
    print(result.stdout)
    summary = [run_case.SUMMARY.match(line.strip()) for line in result.stdout.splitlines()]
    summary = [match for match in summary if match]
    assert summary, "no summary line"
    latencies = {}
    for line in result.stdout.splitlines():
        match = LATENCY.match(line)
        if match:
            latencies[int(match.group(2))] = (match.group(3) == "valid", int(match.group(4)))
    assert sorted(latencies) == [2 * SKEW_SECTOR, 2 * SKEW_SECTOR + 1], f"latencies read: {latencies}"
    failures = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
    return result.returncode, int(summary[-1].group(2)), failures, latencies, result.stdout


@pytest.mark.long
def test_skew_beyond_limit_fails(binary):
    # The image refuses L above 96 bits, about 250 ns of skew behind a short cable, and skew_rejoin loses a frame
    # only beyond about 500 ns. The skew is therefore tried on a copy with the calibration range opened.
    opened = open_calibration_binary()
    early, late = 2 * SKEW_SECTOR, 2 * SKEW_SECTOR + 1

    # Within the limit the copy passes the case
    code, failed, failures, latencies, _ = run_skewed(opened, "the opened copy", 100000)
    assert code == 0 and failed == 0, f"the opened copy fails with 100 ns of skew: {failures[:3]}"
    assert latencies[early][0] and latencies[late][0]

    # With 1 us both lanes calibrate, and sector 11 misses mark 3 and joins at the next mark
    code, failed, failures, latencies, output = run_skewed(opened, "the opened copy", 1000000)
    assert code != 0 and failed > 0
    assert latencies[early][0] and latencies[late][0], f"a lane of sector {SKEW_SECTOR} did not calibrate"
    assert abs(latencies[late][1] - latencies[early][1] - 400) <= 1, f"latencies {latencies} are not 400 bits apart"
    assert f"FAIL sector {SKEW_SECTOR} joined after mark 3 (SECTOR_JOINED 0xf7ff)" in failures
    assert f"SINGLES_ACCEPTED[{SKEW_SECTOR}] is" in output, f"the loss is not the one of sector {SKEW_SECTOR}"
    assert "PASS every sector joined at the end (SECTOR_JOINED 0xffff)" in output
    assert "PASS LATE_SINGLES is 0 in every sector (total 0)" in output
    print(f"opened copy: lanes {early} and {late} calibrated to {latencies[early][1]} and {latencies[late][1]} bits, "
          f"sector {SKEW_SECTOR} missed mark 3 and joined later", flush=True)

    # The image refuses the late lane at calibration instead
    code, failed, failures, latencies, _ = run_skewed(binary, "the image", 1000000)
    assert code != 0
    assert latencies[early][0] and not latencies[late][0], f"the image took latencies {latencies}"
    assert f"FAIL LANE_LATENCY {late} reads" in "\n".join(failures)
    print(f"image: lane {late} left without a latency, lane {early} at {latencies[early][1]} bits", flush=True)


def test_reset_access_needs_its_tries(binary):
    # With one reset the access of r8_engine is sent before the crossing is active, so the run must fail
    folder = run_case.build_case("r8_engine")
    _, case = run_case.load_case("r8_engine")
    flags = ["--case", str(folder)] + run_case.bench_flags(case, case["bench"]) + ["--reset-tries", "1"]
    print(f"running r8_engine with one reset: {' '.join(flags)}", flush=True)
    result = subprocess.run([str(binary)] + flags, capture_output=True, text=True, timeout=600)
    print(result.stdout)
    assert result.returncode != 0
    assert "FAIL access handed over in the first active cycle after the engine reset (1 resets)" in result.stdout


def test_case_writer_refuses_an_open_rejoin_mark(tmp_path):
    # A scan phase span of 20 to 100 us lets the lane be ready on either side of mark 3
    import json
    import os

    _, case = run_case.load_case("lane_error")
    case["events"][0]["scan_phase_us"] = [20, 100]
    path = tmp_path / "lane_error_open.json"
    path.write_text(json.dumps(case))
    print("writing lane_error with a scan phase span of 20 to 100 us", flush=True)
    environment = dict(os.environ, PYTHONPATH=str(ROOT / "model"))
    result = subprocess.run([sys.executable, "-m", "coinc_model.cases", str(path), str(tmp_path / "out")],
                            capture_output=True, text=True, env=environment, timeout=300)
    print(result.stderr)
    assert result.returncode != 0
    assert "mark 3 is not the clear rejoin mark" in result.stderr


def test_rate_counter_mismatch_fails(binary):
    # Raise one counted crystal of the smoke case by one; the comparison must name it
    import shutil

    source = run_case.build_case("smoke")
    folder = run_case.BUILD / "cases" / "smoke_rate_mismatch"
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(source, folder)
    changed = None
    for rates in sorted(folder.glob("p*/rates.txt")):
        lines = rates.read_text().splitlines()
        kind, sector, crystal, value = lines[0].split()
        lines[0] = f"{kind} {sector} {crystal} {int(value) + 1}"
        rates.write_text("\n".join(lines) + "\n")
        changed = f"sector {sector} crystal {crystal} holds"
    assert changed, "the smoke case counts no crystal"

    _, case = run_case.load_case("smoke")
    flags = ["--case", str(folder)] + run_case.bench_flags(case, case.get("bench", {}))
    print(f"running smoke with {changed.rsplit(' ', 1)[0]} raised by one", flush=True)
    result = subprocess.run([str(binary)] + flags, capture_output=True, text=True, timeout=600)
    print(result.stdout)
    if "SKIP rate counters" in result.stdout:
        pytest.skip("no rate counter memory in the build, so the comparison cannot fail yet")
    assert result.returncode != 0
    assert changed in result.stdout, "the raised counter is not reported"


DROP_LINE = re.compile(r"seed drop 1: lane \((\d+), (\d+)\), .* seed of slice (\d+) \(bin \d+, fine \d+, "
                       r"crystal (\d+), doi (\d+)\)")


def r2_bins_run(binary, extra=(), folder=None):
    folder = folder or run_case.build_case("r2_bins")
    _, case = run_case.load_case("r2_bins")
    flags = ["--case", str(folder)] + run_case.bench_flags(case, case["bench"]) + list(extra)
    print(f"running r2_bins: {' '.join(flags)}", flush=True)
    result = subprocess.run([str(binary)] + flags, capture_output=True, text=True, timeout=600)
    print(result.stdout)
    return result


@pytest.mark.long
def test_seed_watch_misses_no_drop(binary):
    # With its first drop left out, the watch no longer accounts for SEED_DROPS
    result = r2_bins_run(binary, ["--seed-watch-ignore", "1"])
    assert "seed drop left out of the watch" in result.stdout, "r2_bins dropped no seed"
    assert "FAIL the seed watch accounts for SEED_DROPS (0 counted from 0 drops, the register reads" in result.stdout


@pytest.mark.long
def test_seed_drop_explains_missing_pairs(binary, tmp_path):
    # Expect one pair of the seed that r2_bins drops and one pair that no drop explains
    result = r2_bins_run(binary)
    match = DROP_LINE.search(result.stdout)
    assert match, "r2_bins dropped no seed"
    sector, partner, slice_number, crystal, doi = map(int, match.groups())
    dropped = Pair(sector, partner, crystal, (crystal + 1) % 512, doi, 0, 5, False, False, slice_number)
    stray = Pair(sector, partner, (crystal + 2) % 512, 0, doi, 0, 5, False, False, slice_number)
    folder = tmp_path / "r2_bins"
    shutil.copytree(run_case.build_case("r2_bins"), folder)
    for expected in folder.glob("p*/expected.txt"):
        lines = expected.read_text()
        extra = "".join(f"pair {slice_number} {pair_word(pair):016x}\n" for pair in (dropped, stray))
        expected.write_text(extra + lines)

    result = r2_bins_run(binary, folder=folder)
    assert result.returncode != 0
    assert "lost by seed drop 1" in result.stdout, "the pair of the dropped seed was not traced to it"
    assert "FAIL run: 1 of 2 differing pairs lost by a seed drop that the watch saw" in result.stdout


@pytest.mark.long
def test_seed_drop_the_model_does_not_expect_fails(binary, tmp_path):
    # Remove the model's drop of r2_bins, so that the RTL's drop is no longer expected
    folder = tmp_path / "r2_bins"
    shutil.copytree(run_case.build_case("r2_bins"), folder)
    for expected in folder.glob("p*/expected.txt"):
        lines = [line for line in expected.read_text().splitlines() if not line.startswith("seed_drop ")]
        lines = ["count SEED_DROPS 0 0" if line.startswith("count SEED_DROPS ") else line for line in lines]
        expected.write_text("\n".join(lines) + "\n")

    result = r2_bins_run(binary, folder=folder)
    assert result.returncode != 0
    assert "FAIL SEED_DROPS is the model's 0 (1)" in result.stdout
    assert "FAIL the seed watch saw the model's seed drops (1 seen, 0 in the model)" in result.stdout
    assert "RTL only: lane (8, 15), seed of slice 1067" in result.stdout
    assert "FAIL status words follow every time mark" in result.stdout


@pytest.mark.long
def test_seed_service_makes_the_drop(binary, tmp_path):
    # The model's seed service must drop the seed that r2_bins drops, and no other
    result = r2_bins_run(binary)
    log = tmp_path / "r2_bins.log"
    log.write_text(result.stdout)
    tool = [sys.executable, str(ROOT / "tb" / "seed_service.py"), "r2_bins"]
    agreed = subprocess.run(tool + [str(log)], capture_output=True, text=True)
    print(agreed.stdout)
    assert agreed.returncode == 0 and "1 drops in both, 0 in the RTL only, 0 in the model only" in agreed.stdout

    # Without the drop in the log the tool must disagree
    lines = [line for line in result.stdout.splitlines() if not line.startswith("[") or "seed drop 1:" not in line]
    blind = "\n".join(lines).replace("seed watch: 1 drops by search lanes", "seed watch: 0 drops by search lanes")
    log.write_text(blind)
    disagreed = subprocess.run(tool + [str(log)], capture_output=True, text=True)
    print(disagreed.stdout)
    assert disagreed.returncode == 1 and "1 in the model only" in disagreed.stdout


def run_edited(binary, name, edit):
    # Run a case with its bench events changed by edit, which returns the new list
    folder = run_case.build_case(name)
    _, case = run_case.load_case(name)
    bench = dict(case["bench"])
    bench["events"] = edit(list(bench["events"]))
    flags = ["--case", str(folder)] + run_case.bench_flags(case, bench)
    print(f"running {name} with edited events: {' '.join(flags)}", flush=True)
    result = subprocess.run([str(binary)] + flags, capture_output=True, text=True, timeout=600)
    print(result.stdout)
    return result


def test_link_faults_need_their_errors(binary):
    # Without the injected symbols no sector is masked, no lane counts an error and no sync is asked for
    result = run_edited(binary, "link_faults", lambda events: [e for e in events if not e.startswith("lane_symbols")])
    assert result.returncode != 0
    for line in ("FAIL LANE_ERRORS of lane 6 went from 0 at bin 1000 to 0 at bin 150000, expected a rise of 3",
                 "FAIL read of 0x0014 answered OK with 0x0000ffff, expected OK with 0x0000cb24",
                 "FAIL 0 addressed syncs sent to sector 0 by bin 150000, expected 1"):
        assert line in result.stdout, f"missing: {line}"


def test_link_faults_refuse_a_cut_mark(binary):
    # An injection that starts on a start mark would cut it, so the run must fail
    result = run_edited(binary, "link_faults", lambda events: events + ["lane_symbols 22 65536 1FB 01 1FD"])
    assert result.returncode != 0
    assert "injected at bin 65536 replaces" in result.stdout


def test_register_requests_check_their_answers(binary):
    # Each kind of event given an outcome that the board must not give
    wrong = {"request 2000 write 0010 3 BAD_VALUE 0": "request 2000 write 0010 3 OK",
             "request 2000 read 0013 0 OK 1": "request 2000 read 0013 0 OK 0",
             "request 2000 read 0000 0 BAD_REQUEST 0 5248": "request 2000 read 0000 0 OK 43505231 5248",
             "rx_error 20000 3": "rx_error 20000 2000",
             "long_request 22000 200": "long_request 22000 200 NONE",
             "local_address 24000 0212 34567890 C0A80177": "local_address 24000 0200 00000001 C0A8010A",
             "engine_upset 30000 read 00A0 0 BUSY": "engine_upset 30000 read 00A0 0 OK"}
    result = run_edited(binary, "register_requests", lambda events: [wrong.get(e, e) for e in events])
    assert result.returncode != 0
    for line in ("FAIL write of 0x00000003 to 0x0010 answered BAD_VALUE",
                 "FAIL read of 0x0013 answered OK with 0x00000001, expected OK with 0x00000000",
                 "FAIL read of 0x0000 with magic 0x5248 answered BAD_REQUEST",
                 "FAIL read with RX_ER on line byte 2000 got OK, expected no answer",
                 "FAIL read of BOARD_ID in a 200-byte UDP payload answered OK",
                 "FAIL read sent to the old MAC address got OK, expected no answer",
                 "FAIL read of 0x00a0 upset in its held address while the engine waits answered BUSY, expected OK"):
        assert line in result.stdout, f"missing: {line}"


def serve_sector(keyed, sector, config):
    """Cycles of every seed's reads in each lane of a sector, from the model's seed service.

    The service returns only the cycle at which each seed was shown, so the reads are
    placed again from it with the lane's grant pattern, as the service places them.
    """
    queues = ([], [])
    for single, link, key in keyed:
        status, item = correct(single, config)
        if status == "ok":
            queues[link].append((item.slice, (key, item)))
    merged = seeds.merge_queues(queues)
    if not merged:
        return []
    slices = np.fromiter((entry[0] for entry in merged), dtype=np.int64, count=len(merged))
    lanes = [lane for lane in search_lanes() if lane[0] == sector]
    waits, shown = seeds.serve_seeds(slices, slices + 2 + C, lanes, 2 if config.delayed_enable else 1)

    served = []
    for (_, partner), wait in zip(lanes, waits):
        first_grant = seeds.grant_finder(sector, partner)
        for index, (slice_number, _, (key, item)) in enumerate(merged):
            if wait[index] < 0:
                served.append((partner, key, item, None, None))
                continue
            prompt = first_grant(int(shown[index]) + 1)
            assert prompt // seeds.SLICE_CYCLES - (slice_number + 2 + C) == wait[index], \
                f"lane ({sector}, {partner}): prompt read placed in another slice than the service's"
            delayed = first_grant(prompt + 2) if config.delayed_enable else None
            served.append((partner, key, item, prompt, delayed))
    return served


def last_slice_reads(case, phase):
    """Delayed reads that the model's seed service makes in the last slice of a seed's wait"""
    assert not case.get("events"), "the check does not follow lane errors"
    config = build_config(case)
    generator = Generator(case)
    generator.set_corrections(config.correction)
    singles, _ = generator.generate(quiet=quiet_spans(case))

    # forward and serve every sector as the case writer does
    forwarded, drops, served, streams = [], set(), [], []
    for sector in range(SECTORS):
        stream = frontend.encode_sector(singles, sector, case["end_bin"], phases=(phase, phase))
        streams.append(stream)
        arrivals = sector_singles(stream, [], phase)
        first = len(forwarded)
        forwarded += [single for single, _ in arrivals]
        keyed = [(single, link, first + number) for number, (single, link) in enumerate(arrivals)]
        sector_drops = seeds.sector_drops(keyed, sector, config)
        sector_served = serve_sector(keyed, sector, config)
        assert {(partner, key) for partner, key, _, prompt, _ in sector_served if prompt is None} == sector_drops
        drops |= sector_drops
        served += sector_served
    result = process(forwarded, config, drops)

    # book each partner store and note when the front end finishes each single's frame
    accepted = [[] for _ in range(SECTORS)]
    for single in forwarded:
        status, item = correct(single, config)
        if status == "ok":
            accepted[single.sector].append(item)
    stores = [book(items)[0] for items in accepted]
    frame_end = {}
    for stream in streams:
        for lane in stream.lanes:
            for frame in lane.frames:
                for single in frame.singles:
                    frame_end[single] = lane.end_bit(frame) // 2

    reads = []
    for partner, key, item, prompt, delayed in served:
        last_slice = item.slice + 3 + C + W_MAX
        if delayed is None or delayed // seeds.SLICE_CYCLES != last_slice:
            continue
        reference = item.bin - config.delayed_offset
        oldest = read_bins(reference, item.fine)[0]
        chosen, _ = resolve(candidates(item, stores[partner], reference, config), config.policy)
        words = [pair_word(Pair(item.sector, partner, item.single.crystal, other.single.crystal, item.single.doi,
                                other.single.doi, dt, True, multiple, item.slice))
                 for dt, other, multiple in chosen if other.bin == oldest]
        aliases = [other for other in accepted[partner] if other.bin == oldest + 1024]
        reads.append({
            "lane": (item.sector, partner), "slice": item.slice, "bin": item.bin, "fine": item.fine,
            "offset": config.delayed_offset, "last_slice": last_slice,
            "prompt": divmod(prompt, seeds.SLICE_CYCLES), "delayed": divmod(delayed, seeds.SLICE_CYCLES),
            "prompt_in_timeout_cycle": prompt - 1 == seeds.timeout_cycle(item.slice),
            "oldest": oldest, "words": words,
            "expected": all(result.pairs.get(item.slice, {}).get(word, 0) > 0 for word in words),
            "alias_frame_end": min((frame_end[other.single] for other in aliases), default=None)})
    return reads


def describe(read):
    text = (f"lane {read['lane']}: seed of slice {read['slice']} (bin {read['bin']}, fine {read['fine']}), "
            f"prompt read in cycle {read['prompt'][1]} of slice {read['prompt'][0]}, delayed read at offset "
            f"{read['offset']} in cycle {read['delayed'][1]} of slice {read['delayed'][0]} "
            f"(n + {read['delayed'][0] - read['slice']}), oldest bin {read['oldest']} "
            f"(20 n - {SLICE_BINS * read['slice'] - read['oldest']}), {len(read['words'])} pairs there")
    if read["alias_frame_end"] is not None:
        end = read["alias_frame_end"]
        text += (f", bin {read['oldest'] + 1024} of sector {read['lane'][1]} sent by bin {end} "
                 f"(slice {end // SLICE_BINS})")
    return text


def at_the_limit(read):
    # The worst case of the specification: seed in bin 20 n with fine < 64, so the read reaches bin 20 n - D - 1
    return (read["offset"] == D_MAX and read["prompt_in_timeout_cycle"] and read["words"] and read["expected"]
            and read["oldest"] == SLICE_BINS * read["slice"] - D_MAX - 1 and read["alias_frame_end"] is not None)


def check_last_slice_read(case):
    for phase in PHASES:
        reads = last_slice_reads(case, phase)
        print(f"phase {phase}: {len(reads)} delayed reads in the last slice of a seed's wait", flush=True)
        for read in reads:
            print(f"  {'limit ' if at_the_limit(read) else ''}{describe(read)}", flush=True)
        assert any(at_the_limit(read) for read in reads), \
            f"phase {phase}: no delayed read at D_MAX in a seed's last slice reaches bin 20 n - D_MAX - 1"


# Cases of the last-slice read
LAST_SLICE_CASES = [pytest.param("dmax_last_slice", marks=DMAX_MISS), "dmax_limit"]


@pytest.mark.parametrize("name", LAST_SLICE_CASES)
def test_last_slice_read_in_the_model(name):
    _, case = run_case.load_case(name)
    check_last_slice_read(case)


# Pair rates at which phase 0 has no read at the limit
@pytest.mark.parametrize("name, rate", [("dmax_last_slice", 20e6), ("dmax_limit", 10e6)])
def test_last_slice_read_check_fails_without_the_burst(name, rate):
    _, case = run_case.load_case(name)
    case["true_pair_rate"] = rate
    with pytest.raises(AssertionError, match="no delayed read at D_MAX"):
        check_last_slice_read(case)


@pytest.mark.parametrize("name", LAST_SLICE_CASES)
def test_last_slice_pair_missing_fails(binary, tmp_path, name):
    # Remove the expected pairs of the last-slice reads; the RTL must then show them as extra
    _, case = run_case.load_case(name)
    folder = tmp_path / name
    shutil.copytree(run_case.build_case(name), folder)
    removed = 0
    for phase in PHASES:
        words = {f"pair {read['slice']} {word:016x}"
                 for read in last_slice_reads(case, phase) if at_the_limit(read) for word in read["words"]}
        expected = folder / f"p{phase}" / "expected.txt"
        lines = expected.read_text().splitlines()
        kept = [line for line in lines if line not in words]
        removed += len(lines) - len(kept)
        expected.write_text("\n".join(kept) + "\n")
    assert removed, "no expected pair of a last-slice read was found to remove"

    flags = ["--case", str(folder)] + run_case.bench_flags(case, case["bench"])
    print(f"running {name} without {removed} expected pairs: {' '.join(flags)}", flush=True)
    result = subprocess.run([str(binary)] + flags, capture_output=True, text=True, timeout=600)
    print(result.stdout)
    assert result.returncode != 0
    assert re.search(r"FAIL run: \d+ slices agree, [1-9]\d* differ \(\d+ pairs matched, 0 missing, [1-9]\d* extra\)",
                     result.stdout), "the removed pairs did not show as extra"
