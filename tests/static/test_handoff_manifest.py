import shutil
import subprocess
import sys

import pytest

from static_helpers import ROOT, run_script

LEVEL_FILES = ["{level}.odb", "{level}.gds", "{level}.v", "{level}.lef", "{level}_slow.lib", "{level}_typical.lib",
               "{level}_fast.lib", "{level}_SS.spef", "{level}_TT.spef", "{level}_FF.spef", "{level}_func.sdc",
               "{level}_shift.sdc"]
REPORTS = ["atc_slice_ir_VDD.log", "atc_slice_ir_VSS.log", "atc_top_ir_VDD.log", "atc_top_ir_VSS.log",
           "power-ratio.txt", "power-breakdown.txt", "ir-sum.txt", "ir-map.txt"]


@pytest.fixture
def handoff(tmp_path):
    folder = tmp_path / "handoff"
    for level in ["atc_slice", "atc_top"]:
        (folder / level).mkdir(parents=True)
        for name in LEVEL_FILES:
            (folder / level / name.format(level=level)).write_text(f"{level} {name}\n")
    for corner in ["slow", "typical", "fast"]:
        (folder / "atc_slice" / f"atc_slice_latency_{corner}.txt").write_text("400.5\n")
    (folder / "reports").mkdir()
    for name in REPORTS:
        (folder / "reports" / name).write_text(f"{name}\n")
    return folder


def manifest(folder):
    return run_script("handoff_manifest.py", folder, "--allow-modified")


def test_complete_handoff_passes(handoff):
    status, lines = manifest(handoff)
    assert status == 0
    assert lines[0].startswith("commit ")
    rows = {line.split()[0]: line.split()[1] for line in lines[2:-1]}
    assert rows["atc_top/atc_top.gds"] == "top-final"
    assert rows["atc_slice/atc_slice_TT.spef"] == "signoff-slice"
    assert rows["atc_top/atc_top_typical.lib"] == "top-abstract"
    assert rows["atc_top/atc_top_shift.sdc"] == "signoff-top"
    assert rows["reports/power-breakdown.txt"] == "power-breakdown"
    assert lines[-1].startswith("handoff-manifest: PASS (35 files")


def test_missing_view_fails(handoff):
    (handoff / "atc_top" / "atc_top_fast.lib").unlink()
    status, lines = manifest(handoff)
    assert status == 1
    assert "  atc_top/atc_top_fast.lib: missing" in lines


def test_missing_corner_of_the_parasitics_fails(handoff):
    (handoff / "atc_slice" / "atc_slice_FF.spef").unlink()
    status, lines = manifest(handoff)
    assert status == 1
    assert "  atc_slice/atc_slice_FF.spef: missing" in lines


def test_unknown_file_fails(handoff):
    (handoff / "atc_top" / "notes.txt").write_text("x\n")
    status, lines = manifest(handoff)
    assert status == 1
    assert "  atc_top/notes.txt: no make target known for this file" in lines


def test_empty_file_fails(handoff):
    (handoff / "reports" / "ir-sum.txt").write_text("")
    status, lines = manifest(handoff)
    assert status == 1
    assert "  reports/ir-sum.txt: empty" in lines


def test_missing_folder_fails(tmp_path):
    status, lines = manifest(tmp_path / "none")
    assert status == 1
    assert lines[-1].startswith("handoff-manifest: FAIL (no folder")


def checkout_with_script(tmp_path):
    checkout = tmp_path / "checkout"
    (checkout / "scripts").mkdir(parents=True)
    (checkout / "runs").mkdir()
    shutil.copy(ROOT / "scripts" / "handoff_manifest.py", checkout / "scripts")
    (checkout / "runs" / "signoff.csv").write_text("run,figure\n")
    (checkout / "flow.tcl").write_text("global_route\n")
    for command in (["init", "-q"], ["add", "-A"],
                    ["-c", "user.name=build", "-c", "user.email=build@localhost", "commit", "-q", "-m", "sources"]):
        subprocess.run(["git", *command], cwd=checkout, check=True)
    return checkout


def strict_manifest(checkout, folder):
    result = subprocess.run([sys.executable, str(checkout / "scripts" / "handoff_manifest.py"), str(folder)],
                            cwd=checkout, capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout.splitlines()


def test_recorded_figures_leave_the_commit_valid(tmp_path, handoff):
    checkout = checkout_with_script(tmp_path)
    (checkout / "runs" / "signoff.csv").write_text("run,figure\nclosing,1\n")
    status, lines = strict_manifest(checkout, handoff)
    assert status == 0
    assert lines[-1].startswith("handoff-manifest: PASS")


def test_changed_source_fails(tmp_path, handoff):
    checkout = checkout_with_script(tmp_path)
    (checkout / "flow.tcl").write_text("global_route -verbose\n")
    status, lines = strict_manifest(checkout, handoff)
    assert status == 1
    assert "tracked files differ from commit" in lines[-1]
