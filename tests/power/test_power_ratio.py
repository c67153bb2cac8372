import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "power_ratio.py"
CASES = ROOT / "tests" / "cases" / "power"

sys.path.insert(0, str(ROOT / "scripts"))

from power_ratio import read_report, saif_window  # noqa: E402
from sram_enable_check import CheckError  # noqa: E402


def judge(case):
    result = subprocess.run([sys.executable, str(SCRIPT), "--reports", str(CASES / case)],
                            capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout.strip().splitlines()[-1]


# ACTIVITY WINDOW
def test_window_is_the_difference_of_the_two_stops(tmp_path):
    window = tmp_path / "window.saif"
    duration, toggles = saif_window(CASES / "window_early.saif", CASES / "window_late.saif", window,
                                    1.818, 10.908, "atc_tb/dut")
    assert (duration, toggles) == (9090, 20)
    text = window.read_text()
    assert "(DURATION 9090)" in text
    assert "(lkp_valid (T0 6363) (T1 2727) (TZ 0) (TX 0) (TB 0) (TC 6))" in text
    assert "(busy (T0 1818) (T1 7272) (TZ 0) (TX 0) (TB 0) (TC 2))" in text


def test_diverged_runs_fail(tmp_path):
    with pytest.raises(CheckError, match="diverged"):
        saif_window(CASES / "window_early.saif", CASES / "window_diverged.saif", tmp_path / "window.saif",
                    1.818, 10.908, "atc_tb/dut")


def test_window_other_than_the_bench_figures_fails(tmp_path):
    with pytest.raises(CheckError, match="activity window"):
        saif_window(CASES / "window_early.saif", CASES / "window_late.saif", tmp_path / "window.saif",
                    1.818, 11.817, "atc_tb/dut")


def test_missing_clock_fails(tmp_path):
    with pytest.raises(CheckError, match="no activity"):
        saif_window(CASES / "window_early.saif", CASES / "window_late.saif", tmp_path / "window.saif",
                    1.818, 10.908, "atc_tb/dut/u_netlist")


# REPORTS
def test_good_reports_pass():
    status, summary = judge("good")
    assert status == 0
    assert summary.startswith("power-ratio: PASS")


def test_good_report_figures():
    figures = read_report(CASES / "good" / "idle.rpt")
    assert figures["run"] == "idle"
    assert figures["window_ns"] == pytest.approx(2727.0)
    assert figures["macro_mw"] == pytest.approx(20 * 0.5)
    assert figures["cells_mw"] == pytest.approx(1.0)


def test_idle_over_its_limit_fails():
    status, summary = judge("idle_over_limit")
    assert status == 1
    assert re.search(r"FAIL \(idle 16\.0% of full load, over its limit of 15%", summary)


def test_pins_without_activity_fail():
    status, summary = judge("missing_activity")
    assert status == 1
    assert "pins without activity" in summary


def test_report_without_its_macro_section_fails():
    status, summary = judge("no_macro_section")
    assert status == 1
    assert "no macros section" in summary
