import json
import shutil

from static_helpers import CASES, run_script


def test_budget_split_meets_the_limit():
    status, lines = run_script("ir_sum.py", "--reports", CASES / "ir_budget")
    assert status == 0
    assert lines[-1].startswith("ir-sum PASS: VDD 3.000%")


def test_rail_over_the_limit_fails():
    status, lines = run_script("ir_sum.py", "--reports", CASES / "ir_over")
    assert status == 1
    assert "  VDD: 3.188% over 3.0%" in lines
    assert lines[-1].startswith("ir-sum FAIL: VDD 3.188%")


def test_level_without_ir_check_fails():
    status, lines = run_script("ir_sum.py", "--reports", CASES / "ir_not_run")
    assert status == 1
    assert any("atc_slice: the ir check did not run" in line for line in lines)
    assert lines[-1] == "ir-sum FAIL: no sum, a figure is missing"


def test_unread_drop_item_fails(tmp_path):
    shutil.copytree(CASES / "ir_budget", tmp_path / "reports")
    path = tmp_path / "reports" / "atc_top" / "report.json"
    report = json.loads(path.read_text())
    report["checks"]["ir"]["items"][1]["text"] = "no figure"
    path.write_text(json.dumps(report))
    status, lines = run_script("ir_sum.py", "--reports", tmp_path / "reports")
    assert status == 1
    assert any("unread item drop/VSS" in line for line in lines)


def test_missing_report_fails(tmp_path):
    status, lines = run_script("ir_sum.py", "--reports", tmp_path)
    assert status == 1
    assert "cannot read" in lines[0]
