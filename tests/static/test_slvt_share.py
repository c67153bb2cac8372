import json

import pytest

from static_helpers import CASES, run_script


def write_netlist(path, module, cells):
    lines = [f"module {module}(clk);", "  input clk;", "  wire clk;"]
    for master, count in cells.items():
        for index in range(count):
            name = f"\\u_group.cell_{index}" if index % 2 else f"_{index}_"
            lines += [f"  {master} {name} (", "    .A(clk)", "  );"]
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")
    return path


def netlists(case_file, tmp_path):
    case = json.loads(case_file.read_text())
    return [option for level, flag in (("atc_slice", "--slice"), ("atc_top", "--top"))
            for option in (flag, write_netlist(tmp_path / f"{level}.v", level, case[level]))]


def test_shares_under_the_limit(tmp_path):
    status, lines = run_script("slvt_share.py", *netlists(CASES / "slvt_pass.json", tmp_path))
    assert status == 0
    assert lines[-1] == ("slvt-share PASS: SLVT atc_slice 15.8%, atc_top 4.8%, flat 13.4% "
                         "of standard cells (limit 35%)")


def test_slice_over_the_limit_fails_while_flat_passes(tmp_path):
    status, lines = run_script("slvt_share.py", *netlists(CASES / "slvt_over.json", tmp_path))
    assert status == 1
    assert "  atc_slice: SLVT 40.0% over 35%" in lines
    assert "flat 34.8%" in lines[-1]
    assert lines[-1].startswith("slvt-share FAIL")


def test_cell_of_unknown_threshold_fails(tmp_path):
    status, lines = run_script("slvt_share.py", *netlists(CASES / "slvt_unknown_cell.json", tmp_path))
    assert status == 1
    assert any("such as 5 BUFx2_ASAP7_75t_SRAM" in line for line in lines)


@pytest.mark.parametrize("module", ["atc_top", "other"])
def test_missing_module_or_file_fails(tmp_path, module):
    slice_netlist = write_netlist(tmp_path / "slice.v", "atc_slice", {"INVx1_ASAP7_75t_R": 3})
    top_netlist = write_netlist(tmp_path / "top.v", module, {"INVx1_ASAP7_75t_R": 3, "atc_slice": 4})
    status, lines = run_script("slvt_share.py", "--slice", slice_netlist, "--top", top_netlist)
    assert status == (0 if module == "atc_top" else 1)
    status, lines = run_script("slvt_share.py", "--slice", tmp_path / "absent.v", "--top", top_netlist)
    assert status == 1
    assert lines[-1].startswith("slvt-share FAIL: missing")
