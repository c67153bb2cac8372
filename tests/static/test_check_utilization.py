import subprocess

import pytest

from static_helpers import ROOT, load_script, run_script

utilization = load_script("check_utilization.py")
Block = utilization.Block


def top_blocks():
    # Partitions 155 x 116 um in two rows around a 100 um spine, 12 um apart,
    # with each port's two table macros 12 um apart in the spine.
    return [Block("NW", 0, 216, 155, 332, "partition"), Block("NE", 167, 216, 322, 332, "partition"),
            Block("SW", 0, 0, 155, 116, "partition"), Block("SE", 167, 0, 322, 116, "partition"),
            Block("ep_tx", 24, 124, 40.72, 208), Block("rgn_tx", 52.72, 124, 69.44, 208),
            Block("rgn_rx", 252.56, 124, 269.28, 208), Block("ep_rx", 281.28, 124, 298, 208)]


def test_top_channels_leave_the_spine_out():
    found = {(west, east): round(gap, 3) for west, east, _, gap in utilization.channels(top_blocks())}
    assert found[("NW", "NE")] == 12.0
    assert found[("SW", "SE")] == 12.0
    assert found[("ep_tx", "rgn_tx")] == 12.0
    assert found[("rgn_rx", "ep_rx")] == 12.0
    assert ("ep_tx", "NW") not in found         # a macro beside a partition
    assert ("SW", "NW") not in found            # the spine, with macros in it
    assert ("rgn_tx", "rgn_rx") not in found    # the spine centre, wider than either macro


def test_blocks_apart_in_both_axes_form_no_channel():
    assert utilization.channels([Block("a", 0, 0, 10, 10), Block("b", 12, 12, 20, 20)]) == []


def build(case, tmp_path):
    odb_path = tmp_path / f"{case}.odb"
    subprocess.run(["openroad", "-python", "-exit", "-no_splash", str(ROOT / "tests/static/build_layout.py"),
                    str(ROOT / f"tests/cases/static/layout_{case}.json"), str(odb_path)],
                   check=True, capture_output=True, timeout=300)
    return odb_path


@pytest.mark.parametrize("case, status, problem", [
    ("pass", 0, None),
    ("wide_channel", 1, "  slice: channel u_macro1 | u_macro2 is 13.000 um"),
    ("low_utilization", 1, "  slice: utilization 39.61% outside 50 to 56%"),
])
def test_layout_cases(tmp_path, case, status, problem):
    code, lines = run_script("check_utilization.py", "--levels", "slice", "--slice", build(case, tmp_path))
    assert code == status
    assert lines[-1].startswith(f"utilization {'PASS' if status == 0 else 'FAIL'}: slice utilization")
    if problem:
        assert problem in lines


def test_missing_database_fails(tmp_path):
    code, lines = run_script("check_utilization.py", "--levels", "slice", "--slice", tmp_path / "absent.odb")
    assert code == 1
    assert f"  slice: missing {tmp_path / 'absent.odb'}" in lines
    assert lines[-1].startswith("utilization FAIL: no slice layout")
