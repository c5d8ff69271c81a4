# Planted-fault harness

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "plant_faults.py"
sys.path.insert(0, str(ROOT / "scripts"))

import plant_faults  # noqa: E402

RTL_LINES = [
    "module sample (input logic clk, input logic a, input logic [3:0] b, output logic [3:0] q);",
    "  always_ff @(posedge clk) begin",
    "    if (a && b <= 4'd9) q <= b + 4'd1;",
    "    else q <= a ? b : 4'hF;",
    "  end",
    "endmodule",
]


def sites(lines, number):
    found = dict(plant_faults.rtl_line_sites(lines))
    return {operator: [line.strip() for line in mutations] for operator, mutations in found.get(number, {}).items()}


def test_rtl_operators():
    first = sites(RTL_LINES, 2)
    print(first)
    assert first["invert_condition"] == ["if (!(a && b <= 4'd9)) q <= b + 4'd1;"]
    assert first["swap_relational"] == ["if (a && b < 4'd9) q <= b + 4'd1;"]
    assert first["swap_plus_minus"] == ["if (a && b <= 4'd9) q <= b - 4'd1;"]
    assert first["change_literal"] == ["if (a && b <= 4'd10) q <= b + 4'd1;", "if (a && b <= 4'd9) q <= b + 4'd2;"]
    assert first["negate_rhs"] == ["if (a && b <= 4'd9) q <= ~(b + 4'd1);"]
    assert first["zero_rhs"] == ["if (a && b <= 4'd9) q <= '0;"]
    second = sites(RTL_LINES, 3)
    print(second)
    assert second["swap_ternary"] == ["else q <= a ? 4'hF : b;"]
    assert second["change_literal"] == ["else q <= a ? b : 4'hE;"]
    assert 0 not in dict(plant_faults.rtl_line_sites(RTL_LINES)), "a declaration line was offered"


def test_nonblocking_assignment_is_never_swapped():
    found = sites(["    count <= next;"], 0)
    assert "swap_relational" not in found
    assert found["zero_rhs"] == ["count <= '0;"]


def test_flow_operators():
    lines = ["pack: x.json", "\t@echo \"pack\"", "\tnextpnr-ecp5 --85k --speed 8 \\",
             "\t  --json $< --log pack.log"]
    found = dict(plant_faults.flow_line_sites(lines, makefile=True))
    assert 1 not in found
    assert found[2] == {"remove_option": [("--85k", "\tnextpnr-ecp5 --speed 8 \\"),
                                          ("--speed 8", "\tnextpnr-ecp5 --85k \\")]}
    assert found[3] == {"remove_option": [("--json $<", "\t  --log pack.log")]}


def make_row(line, before, after):
    return {"id": "F900", "kind": "constraints", "file": "constraints/coinc.lpf", "line": line,
            "before": before, "after": after, "operator": "halve_frequency", "site": "-",
            "replacement": "", "check": "true", "status": "active"}


def test_locate_follows_a_moved_and_edited_line(tmp_path):
    lpf = tmp_path / "constraints" / "coinc.lpf"
    lpf.parent.mkdir()
    lpf.write_text("# Clocks\n\n# Engine PLL\nFREQUENCY NET \"engine_clock\" 90 MHz;\n\n# System PLL\n")
    row = make_row('FREQUENCY NET "engine_clk" 90 MHz;', ["", "# Engine PLL"], ["", "# System PLL"])
    name, number, how = plant_faults.locate(row, tmp_path)
    print(how)
    assert (name, number) == ("constraints/coinc.lpf", 3)
    assert how.startswith("closest")
    planted, how = plant_faults.plant(row, tmp_path)
    assert planted, how
    assert 'FREQUENCY NET "engine_clock" 45 MHz;' in lpf.read_text()


def test_missing_line_is_reported(tmp_path):
    lpf = tmp_path / "constraints" / "coinc.lpf"
    lpf.parent.mkdir()
    lpf.write_text('LOCATE COMP "led[0]" SITE "AB24";\n')
    row = make_row('FREQUENCY NET "engine_clk" 90 MHz;', ["# Engine PLL"], [""])
    planted, how = plant_faults.plant(row, tmp_path)
    assert not planted
    assert how == "line not found"


def test_recorded_move_is_followed(tmp_path, monkeypatch):
    lpf = tmp_path / "constraints" / "coinc.lpf"
    lpf.parent.mkdir()
    lpf.write_text('# Engine\nFREQUENCY PORT "engine_reference" 90 MHz;\n')
    moves = tmp_path / "moves.tsv"
    moves.write_text('id\tfile\tline\treason\nF900\tconstraints/coinc.lpf\tFREQUENCY PORT "engine_reference" 90 MHz;'
                     '\trenamed\n')
    monkeypatch.setattr(plant_faults, "MOVES", moves)
    row = make_row('FREQUENCY NET "clocks.engine" 90 MHz;', ["# PLL"], [""])
    planted, how = plant_faults.plant(row, tmp_path)
    assert planted, how
    assert "recorded move" in how
    assert 'FREQUENCY PORT "engine_reference" 45 MHz;' in lpf.read_text()


def test_table_is_well_formed():
    rows, comments = plant_faults.read_table(plant_faults.TABLE)
    assert any(comment.startswith("# draw --seed") for comment in comments)
    assert len({row["id"] for row in rows}) == len(rows)
    for row in rows:
        assert row["operator"] in plant_faults.OPERATORS[row["kind"]], row["id"]
        assert row["check"], row["id"]
    ids = {row["id"] for row in rows}
    assert set(plant_faults.read_moves()) <= ids, "a recorded move names no row"
    active = [row for row in rows if row["status"] == "active"]
    assert len(active) >= 3
    assert any(row["kind"] in ("constraints", "flow") for row in active)


@pytest.mark.faults
def test_planted_faults_are_caught():
    process = subprocess.Popen([sys.executable, str(SCRIPT), "run"], cwd=ROOT, stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True)
    for line in process.stdout:
        print(line, end="", flush=True)
    assert process.wait() == 0, "a planted fault was not caught, or a check could not run"


def load_run_case():
    import importlib.util
    spec = importlib.util.spec_from_file_location("run_case_under_test", ROOT / "tb" / "run_case.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


@pytest.mark.parametrize("stop", [False, True])
def test_run_case_stops_at_first_failure(monkeypatch, capsys, stop):
    """With RUN_CASE_STOP_AT_FAILURE=1 the runner runs no case after the first failing one."""
    run_case = load_run_case()
    ran = []

    def fake_run(binary, name):
        ran.append(name)
        return [(name, name != "second", 0.0)]

    monkeypatch.setattr(run_case, "build_binary", lambda core, rtl_dir=None, build=None: Path("/nonexistent"))
    monkeypatch.setattr(run_case, "run_named", fake_run)
    if stop:
        monkeypatch.setenv("RUN_CASE_STOP_AT_FAILURE", "1")
    else:
        monkeypatch.delenv("RUN_CASE_STOP_AT_FAILURE", raising=False)
    assert run_case.main(["first", "second", "third", "fourth"]) == 1
    output = capsys.readouterr().out
    if stop:
        assert ran == ["first", "second"]
        assert "2 cases not run: third, fourth" in output
        assert "1 passed, 1 failed" in output
    else:
        assert ran == ["first", "second", "third", "fourth"]
        assert "3 passed, 1 failed" in output


def test_fault_trees_stop_at_first_failure(tmp_path):
    """A planted-fault tree runs its check with the stop switch set, the clean tree without it."""
    check = 'test "${RUN_CASE_STOP_AT_FAILURE:-}" = 1'
    fault = {"folder": tmp_path, "kind": "constraints", "check": check, "row": {"id": "F900"}}
    clean = {"folder": tmp_path, "kind": "constraints", "check": check, "row": None}
    assert plant_faults.run_job(fault, 2)[0] == "passed"
    assert plant_faults.run_job(clean, 2)[0] == "failed"


def test_fault_trees_build_in_their_own_folder(tmp_path, monkeypatch):
    """A tree's check sees BUILD set to the tree's own build folder, whatever BUILD the caller has."""
    monkeypatch.setenv("BUILD", str(tmp_path / "elsewhere"))
    check = f'echo "BUILD=$BUILD"; test "$BUILD" = "{tmp_path / "build"}"'
    job = {"folder": tmp_path, "kind": "constraints", "check": check, "row": None}
    outcome, _, summary = plant_faults.run_job(job, 2)
    print(summary)
    assert outcome == "passed", summary
