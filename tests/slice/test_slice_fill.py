import os
import shutil
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "tb/slice/run_slice_fill.sh"
QUEUE = "rtl/slice/atc_miss_queue.sv"
RECORD = "      fill_dropped <= fill_drop;\n"


def copy_rtl(tmp_path):
    shutil.copytree(ROOT / "rtl", tmp_path / "rtl")
    return tmp_path


def run_bench(rtl_root, build, depth="8"):
    env = dict(os.environ, SLICE_RTL_ROOT=str(rtl_root), SLICE_FILL_BUILD=str(build), BENCH_JOBS="2")
    result = subprocess.run(["bash", str(SCRIPT), depth], capture_output=True, text=True, cwd=ROOT,
                            env=env, timeout=600)
    return result.returncode, result.stdout + result.stderr


def test_drop_flag_never_set_fails(tmp_path):
    rtl_root = copy_rtl(tmp_path / "src")
    queue = rtl_root / QUEUE
    text = queue.read_text()
    assert text.count(RECORD) == 1
    queue.write_text(text.replace(RECORD, "      ;\n"))
    code, output = run_bench(rtl_root, tmp_path / "build")
    assert code == 1, output
    assert "slice fill: MISSQ_DEPTH 8 FAIL" in output
    assert "fill for free entry 0: fill_dropped high for 0 cycles, 1 expected" in output
    assert "PASS" not in output


def test_drop_flag_on_every_fill_fails(tmp_path):
    rtl_root = copy_rtl(tmp_path / "src")
    queue = rtl_root / QUEUE
    text = queue.read_text()
    queue.write_text(text.replace(RECORD, "      fill_dropped <= fill_held;\n"))
    code, output = run_bench(rtl_root, tmp_path / "build")
    assert code == 1, output
    assert "after its walk: fill_dropped high for 1 cycles, 0 expected" in output


def test_missing_rtl_file_fails(tmp_path):
    rtl_root = copy_rtl(tmp_path / "src")
    (rtl_root / QUEUE).unlink()
    code, output = run_bench(rtl_root, tmp_path / "build")
    assert code == 1, output
    assert "slice fill: missing" in output


def test_unreadable_rtl_fails(tmp_path):
    rtl_root = copy_rtl(tmp_path / "src")
    (rtl_root / QUEUE).write_text("module atc_miss_queue (\n")
    code, output = run_bench(rtl_root, tmp_path / "build")
    assert code == 1, output
    assert "build failed at MISSQ_DEPTH 8" in output
