import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "power_breakdown.py"
CASE = ROOT / "tests" / "cases" / "power" / "breakdown"

sys.path.insert(0, str(ROOT / "scripts"))

from power_breakdown import read_cells  # noqa: E402
from sram_enable_check import CheckError  # noqa: E402


def split(folder):
    result = subprocess.run([sys.executable, str(SCRIPT), "--runs", str(folder), "--cells", str(folder)],
                            capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout.strip().splitlines()


@pytest.fixture
def case(tmp_path):
    folder = tmp_path / "runs"
    shutil.copytree(CASE, folder)
    return folder


# SPLIT
def test_cells_go_to_their_kind():
    figures = read_cells(CASE / "workload.cells")
    assert figures["atc_top"]["bus stages"] == pytest.approx(2.0)      # the bus flop and its clock gate
    assert figures["atc_top"]["clock gates"] == pytest.approx(0.5)     # an ordinary gate and a root gate
    assert figures["atc_top"]["hold buffers"] == pytest.approx(0.75)
    assert figures["atc_slice x4"]["clock tree"] == pytest.approx(2.0)
    assert figures["atc_slice x4"]["SRAMs"] == pytest.approx(24.0)
    assert figures["design"]["registers"] == pytest.approx(7.0)


def test_good_runs_pass():
    status, lines = split(CASE)
    assert status == 0
    assert "  idle / full load 10.0% (limit 15%)" in lines
    assert lines[-1].startswith("power-breakdown: PASS (full load 24.750 mW")


# BAD INPUTS
def test_missing_dump_fails(case):
    (case / "idle.cells").unlink()
    status, lines = split(case)
    assert status == 1
    assert lines[-1].startswith("power-breakdown: FAIL (missing") and "idle.cells" in lines[-1]


def test_truncated_dump_fails(case):
    path = case / "workload.cells"
    path.write_text("".join(path.read_text().splitlines(keepends=True)[:10]))
    status, lines = split(case)
    assert status == 1
    assert "no END line" in lines[-1]


def test_dump_with_lost_lines_fails(case):
    path = case / "quarter.cells"
    lines = path.read_text().splitlines(keepends=True)
    path.write_text("".join(lines[:3] + lines[4:]))
    with pytest.raises(CheckError, match="END gives"):
        read_cells(path)


def test_truncated_report_fails(case):
    path = case / "workload.rpt"
    text = path.read_text()
    path.write_text(text[:text.index("SECTION macros")])
    status, lines = split(case)
    assert status == 1
    assert "no design section" in lines[-1] or "no macros section" in lines[-1]


def test_missing_report_fails(case):
    (case / "quarter.rpt").unlink()
    status, lines = split(case)
    assert status == 1
    assert "missing" in lines[-1] and "quarter.rpt" in lines[-1]


def test_dump_that_disagrees_with_the_report_fails(case):
    path = case / "idle.cells"
    lines = path.read_text().splitlines(keepends=True)
    lines[5] = lines[5].replace("4.000000e-04", "4.000000e-03")      # _30_ ten times over
    path.write_text("".join(lines))
    status, lines = split(case)
    assert status == 1
    assert "in the cell dump" in lines[-1]


def test_idle_over_its_limit_fails(case):
    for name in ["idle.cells", "idle.rpt"]:
        shutil.copyfile(CASE / name.replace("idle", "quarter"), case / name)
    for name in ["idle.cells", "idle.rpt"]:
        path = case / name
        path.write_text(path.read_text().replace("run quarter", "run idle"))
    status, lines = split(case)
    assert status == 1
    assert "  idle / full load 30.0% (limit 15%) OVER" in lines
    assert lines[-1].startswith("power-breakdown: FAIL")
