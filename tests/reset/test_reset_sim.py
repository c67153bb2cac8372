import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts/reset_sim.py"
CASES = ROOT / "tests/cases/reset"


def run_reset(run, work, *options):
    command = [sys.executable, str(SCRIPT), run, "--module", "reset_case", "--work", str(work), *options]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT, timeout=300)
    return result.returncode, result.stdout + result.stderr


def test_good_rtl_passes(tmp_path):
    code, output = run_reset("top", tmp_path, "--rtl", str(CASES / "good.sv"))
    assert code == 0, output
    assert "RESET SIM PASS runs=1 (top rtl) outputs=3" in output


def test_valid_without_reset_fails(tmp_path):
    code, output = run_reset("top", tmp_path, "--rtl", str(CASES / "bad.sv"))
    assert code == 1, output
    assert "both: rsp_valid is x" in output
    assert "rst_n alone: rsp_valid is x" in output
    assert "req_ready is" not in output
    assert "cfg_ack is" not in output
    assert "RESET SIM FAIL" in output


def test_good_netlist_passes(tmp_path):
    code, output = run_reset(f"top={CASES / 'good_netlist.v'}", tmp_path)
    assert code == 0, output
    assert "RESET SIM PASS runs=1 (top netlist) outputs=3" in output


def test_netlist_flop_without_reset_fails(tmp_path):
    text = (CASES / "good_netlist.v").read_text()
    before = "    .D(rsp_next_n),"
    assert text.count(before) == 1
    netlist = tmp_path / "toggle.v"
    netlist.write_text(text.replace(before, "    .D(rsp_valid),"))
    code, output = run_reset(f"top={netlist}", tmp_path / "work")
    assert code == 1, output
    assert "both: rsp_valid is x" in output
    assert "RESET SIM FAIL" in output


def test_missing_netlist_fails(tmp_path):
    code, output = run_reset(f"top={tmp_path / 'absent.v'}", tmp_path)
    assert code == 1, output
    assert "does not exist" in output
