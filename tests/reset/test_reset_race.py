import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts/reset_race.py"
CASE = ROOT / "tests/cases/reset/atc_cfg_port_reset_enable.sv"
ENABLE = "if ((state == IDLE) && cfg_req && cfg_rst_n) begin"


def run_race(rtl, work):
    command = [sys.executable, str(SCRIPT), str(rtl), "--work", str(work)]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT, timeout=300)
    return result.returncode, result.stdout + result.stderr


def test_reset_in_held_enable_fails(tmp_path):
    code, output = run_race(CASE, tmp_path)
    assert code == 1, output
    assert "prove FAIL, cover PASS" in output
    assert "late for request_level;" in output
    assert "RESET RACE FAIL: counterexample at step" in output
    assert "held_write_taken" in output or "held_address_taken" in output or "held_data_taken" in output
    assert "RESET RACE PASS" not in output


def test_held_enable_without_reset_passes(tmp_path):
    text = CASE.read_text()
    assert text.count(ENABLE) == 1
    fixed = tmp_path / "atc_cfg_port.sv"
    fixed.write_text(text.replace(ENABLE, "if ((state == IDLE) && cfg_req) begin"))
    code, output = run_race(fixed, tmp_path / "work")
    assert code == 0, output
    assert "prove PASS, cover PASS" in output
    assert output.strip().splitlines()[-1] == "RESET RACE PASS"


def test_port_without_reset_loads_fails(tmp_path):
    stub = tmp_path / "atc_cfg_port.sv"
    stub.write_text(
        "module atc_cfg_port (\n"
        "  input logic cfg_clk, input logic cfg_rst_n, input logic cfg_req, input logic cfg_write,\n"
        "  input logic [15:0] cfg_addr, input logic [63:0] cfg_wdata,\n"
        "  output logic cfg_ack, output logic [63:0] cfg_rdata, output logic request_level,\n"
        "  output logic held_write, output logic [12:0] held_address, output logic [63:0] held_data,\n"
        "  input logic ack_level, input logic active_level, input logic [63:0] read_data);\n"
        "  assign cfg_ack = 1'b0;\n"
        "  assign cfg_rdata = '0;\n"
        "  assign request_level = 1'b0;\n"
        "  assign held_write = 1'b0;\n"
        "  assign held_address = '0;\n"
        "  assign held_data = '0;\n"
        "endmodule\n")
    code, output = run_race(stub, tmp_path / "work")
    assert code == 1, output
    assert "RESET RACE FAIL: no cell reads cfg_rst_n" in output


def test_unreadable_rtl_fails(tmp_path):
    broken = tmp_path / "atc_cfg_port.sv"
    broken.write_text(CASE.read_text().replace("endmodule", ""))
    code, output = run_race(broken, tmp_path / "work")
    assert code == 1, output
    assert "RESET RACE FAIL: yosys prepare failed" in output


def test_missing_rtl_fails(tmp_path):
    code, output = run_race(tmp_path / "absent.sv", tmp_path / "work")
    assert code == 1, output
    assert "does not exist" in output
