import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "sram_enable_check.py"
CASES = ROOT / "tests" / "cases" / "sram"

sys.path.insert(0, str(ROOT / "scripts"))

from sram_enable_check import analyse_trace  # noqa: E402


def check(name):
    result = subprocess.run([sys.executable, str(SCRIPT), "--trace", str(CASES / name)],
                            capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout.strip().splitlines()[-1]


def counts(name):
    return {macro.label: macro for macro in analyse_trace(CASES / name)}


def test_good_trace_passes():
    status, summary = check("good.trace")
    assert status == 0
    assert summary.startswith("sram-enable-check: PASS")


def test_good_trace_counts():
    macros = counts("good.trace")
    table = macros["u_ep_tab_tx"]
    assert (table.cycles, table.enables, table.writes, table.reads, table.violations) == (4, 3, 1, 2, 0)
    tag = macros["u_slice0.u_tag0"]
    assert (tag.cycles, tag.enables, tag.writes, tag.reads, tag.violations) == (4, 3, 1, 2, 0)


def test_enable_without_access_fails():
    status, summary = check("enable_without_access.trace")
    assert status == 1
    assert summary.startswith("sram-enable-check: FAIL (1 macro cycle")
    assert counts("enable_without_access.trace")["u_ep_tab_tx"].unused_reads == 1


def test_read_cut_by_a_reset_is_no_violation():
    status, _ = check("read_cut_by_reset.trace")
    assert status == 0
    tag = counts("read_cut_by_reset.trace")["u_slice0.u_tag0"]
    assert (tag.reads, tag.cut_by_reset, tag.violations) == (1, 1, 0)


def test_clock_edge_without_enable_fails():
    status, _ = check("clock_without_enable.trace")
    assert status == 1
    assert counts("clock_without_enable.trace")["u_ep_tab_tx"].clock_without_enable == 1


def test_unparsed_line_fails():
    status, summary = check("unparsed.trace")
    assert status == 1
    assert "unparsed line" in summary


def test_trace_without_writes_fails():
    status, summary = check("no_writes.trace")
    assert status == 1
    assert "not even by the init sequence" in summary
