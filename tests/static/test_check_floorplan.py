import subprocess

import pytest

from static_helpers import CASES, ROOT, run_script


def build(case, tmp_path):
    odb_path = tmp_path / f"{case}.odb"
    subprocess.run(["openroad", "-python", "-exit", "-no_splash", str(ROOT / "tests/static/build_ports.py"),
                    str(CASES / f"ports_{case}.json"), str(odb_path)],
                   check=True, capture_output=True, timeout=300)
    return odb_path


@pytest.mark.parametrize("case, failing, problem", [
    ("pass", None, None),
    ("pin_at_channel", "port pins clear of channels", "  south_a (south) at x 33.016 is 3.30 um from the channel 17.72 to 29.72"),
    ("cell_deep", "port cells at the spine edge", "  input_north_a of north_a is 12.73 um into the spine and 0.02 um along it from its pin"),
    ("wire_low_layer", "port wires", "  south_a (south) has guides on M3 over a partition at (43.80, 19.50) to (44.30, 43.60)"),
    ("wire_in_channel", "port wires", "  south_a (south) has guides on M3 in a channel at (28.00, 0.00) to (28.50, 43.60)"),
])
def test_port_cases(tmp_path, case, failing, problem):
    code, lines = run_script("check_floorplan.py", "top", build(case, tmp_path), "--ports-only", "--routed")
    lines = [line for line in lines if not line.startswith("[WARNING")]
    results = [line for line in lines if line.startswith("check ")]
    assert len(results) == 3
    if failing is None:
        assert code == 0
        assert all(": pass" in line for line in results)
        assert lines[-1] == "check_floorplan top: passed"
    else:
        assert code == 1
        assert [line for line in results if "FAIL" in line] == [f"check {failing}: FAIL (1)"]
        assert problem in lines
        assert lines[-1] == "check_floorplan top: FAILED (1 checks)"


def test_unrouted_database_fails_the_wire_rule(tmp_path):
    # A routed run whose port nets carry neither wires nor guides must fail.
    database = build("pass", tmp_path)
    script = tmp_path / "strip.py"
    script.write_text("import odb, sys\n"
                      "db = odb.dbDatabase.create()\n"
                      "odb.read_db(db, sys.argv[1])\n"
                      "for net in db.getChip().getBlock().getNets():\n"
                      "    net.clearGuides()\n"
                      "odb.write_db(db, sys.argv[1])\n")
    subprocess.run(["openroad", "-python", "-exit", "-no_splash", str(script), str(database)],
                   check=True, capture_output=True, timeout=300)
    code, lines = run_script("check_floorplan.py", "top", database, "--ports-only", "--routed")
    assert code == 1
    assert "check port wires: FAIL (3)" in lines
    assert "  north_a has no wires and no guides" in lines


def test_missing_database_fails(tmp_path):
    code, lines = run_script("check_floorplan.py", "top", tmp_path / "absent.odb", "--ports-only")
    assert code == 1
    assert lines[-1:] == [f"check_floorplan: no database {tmp_path / 'absent.odb'}"]
