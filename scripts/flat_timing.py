#!/usr/bin/env python3
import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "flat_timing.tcl"
SDC = ROOT / "constraints" / "atc_top.sdc"
MODES = ("func", "shift")
CORNERS = ("slow", "fast")
SIGNOFF_CORNERS = {"slow": "SS", "fast": "FF"}

# Liberty groups that the ASAP7 views put on output pins, black boxes for
# cells with no logic, and the two asynchronous clocks without a common period.
ALLOWED_WARNINGS = [
    re.compile(r"Warning 1212: .* timing group from output port\.$"),
    re.compile(r"Warning 198: .* module (TAPCELL|FILLER|DECAP)\w* not found\. Creating black box for \S+\.$"),
    re.compile(r"Warning 1010: No common period was found between clocks (clk and cfg_clk|cfg_clk and clk)\.$"),
]


def inputs(source, corner, args):
    if source == "signoff":
        base = ROOT / "build" / "signoff"
        files = {
            "top_netlist": base / "atc_top" / "layout" / "final.v",
            "slice_netlist": base / "atc_slice" / "layout" / "final.v",
            "top_spef": base / "atc_top" / "parasitics" / f"{SIGNOFF_CORNERS[corner]}.spef",
            "slice_spef": base / "atc_slice" / "parasitics" / f"{SIGNOFF_CORNERS[corner]}.spef",
        }
    else:
        # The flow writes one SPEF, so both corners get the same RC.
        files = {
            "top_netlist": ROOT / "build" / "atc_top" / "results" / "6_final.v",
            "slice_netlist": ROOT / "build" / "atc_slice" / "results" / "6_final.v",
            "top_spef": ROOT / "build" / "atc_top" / "results" / "6_final.spef",
            "slice_spef": ROOT / "build" / "atc_slice" / "results" / "6_final.spef",
        }
    for key in files:
        given = getattr(args, key)
        if given:
            files[key] = Path(given.format(corner=corner))
    return files


def fingerprint(sessions, period):
    digest = hashlib.sha256()
    digest.update(SCRIPT.read_bytes())
    digest.update(SDC.read_bytes())
    digest.update(str(period).encode())
    for mode, corner, files in sessions:
        digest.update(f"{mode} {corner}".encode())
        for path in files.values():
            status = path.stat()
            digest.update(f"{path.resolve()} {status.st_size} {status.st_mtime_ns}".encode())
    return digest.hexdigest()


def run_session(mode, corner, files, out_dir, period):
    report_dir = out_dir / f"{mode}_{corner}"
    log = out_dir / f"{mode}_{corner}.log"
    env = dict(os.environ, ATC_MODE=mode, ATC_CORNER=corner, ATC_REPORT_DIR=str(report_dir),
               ATC_SDC=str(SDC), ATC_TOP_NETLIST=str(files["top_netlist"]),
               ATC_SLICE_NETLIST=str(files["slice_netlist"]), ATC_TOP_SPEF=str(files["top_spef"]),
               ATC_SLICE_SPEF=str(files["slice_spef"]), ATC_CLK_PERIOD=str(period or ""))
    with open(log, "w") as output:
        status = subprocess.run(["sta", "-no_splash", "-exit", str(SCRIPT)], cwd=ROOT, env=env,
                                stdout=output, stderr=subprocess.STDOUT).returncode
    return parse_log(log.read_text(), mode, corner, status)


def parse_log(text, mode, corner, status):
    session = {"mode": mode, "corner": corner, "status": status, "figures": [], "fail": [], "result": None}
    prefix = f"flat {mode} {corner} "
    for line in text.splitlines():
        if line.startswith(prefix):
            words = line[len(prefix):].split()
            if words[0] == "fail":
                session["fail"].append([words[1], " ".join(words[2:])])
            elif words[0] == "result":
                session["result"] = words[1]
            else:
                session["figures"].append(words)
        elif line.startswith(("Warning", "Error")) and not any(p.match(line) for p in ALLOWED_WARNINGS):
            session["fail"].append(["input", line.strip()])
    if session["result"] is None or status not in (0, 1) or (status == 0) != (session["result"] == "PASS"):
        session["fail"].append(["input", f"session ended with status {status} and result {session['result']}"])
    return session


def figure(session, *keys):
    for words in session["figures"]:
        if tuple(words[:len(keys)]) == keys:
            return words[len(keys):]
    return None


def summary_timing(sessions):
    parts = []
    for check in ("setup", "hold"):
        worst = None
        for session in sessions:
            words = figure(session, check, "wns")
            if words:
                value = float(words[0])
                if worst is None or value < worst[0]:
                    worst = (value, session["mode"], session["corner"], words[4])
        if worst:
            parts.append(f"{check} WNS {worst[0]:.1f} ps ({worst[1]} {worst[2]}, {worst[3]} violators)")
    worst = None
    for session in sessions:
        for words in session["figures"]:
            if words[:3] == ["round_trip", "setup", "none"]:
                continue
            if words[:2] == ["boundary", "setup"] or words[:2] == ["round_trip", "setup"]:
                slack = float(words[3] if words[0] == "boundary" else words[2])
                if worst is None or slack < worst[0]:
                    worst = (slack, session["mode"], session["corner"])
    if worst:
        parts.append(f"worst boundary setup {worst[0]:.1f} ps ({worst[1]} {worst[2]})")
    return ", ".join(parts)


def summary_skew(sessions):
    worst = None
    for session in sessions:
        words = figure(session, "skew")
        if words:
            if worst is None or float(words[0]) > float(worst[0][0]):
                worst = (words, session["mode"], session["corner"])
    if worst is None:
        return "no skew figure"
    words, mode, corner = worst
    shares = dict(zip(words[3::2], words[4::2]))
    return (f"clk skew {words[0]} ps ({mode} {corner}, limit {words[2]}), shares slice {shares.get('slice')}, "
            f"top {shares.get('top')}, boundary {shares.get('boundary')} ps")


def main():
    parser = argparse.ArgumentParser(description="Flat timing and clk skew of atc_top with its four slices.")
    parser.add_argument("--check", choices=["timing", "skew"], default="timing")
    parser.add_argument("--source", choices=["signoff", "flow"], default="signoff")
    parser.add_argument("--modes", nargs="+", choices=MODES, default=list(MODES))
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=list(CORNERS))
    parser.add_argument("--period", type=float, help="clk period in ps in place of the SDC's")
    parser.add_argument("--top-netlist")
    parser.add_argument("--slice-netlist")
    parser.add_argument("--top-spef", help="may hold {corner}")
    parser.add_argument("--slice-spef", help="may hold {corner}")
    parser.add_argument("--out", default=str(ROOT / "build" / "static" / "flat"))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--fresh", action="store_true", help="rerun even when the last run had the same inputs")
    args = parser.parse_args()
    label = f"flat-{args.check}"

    out_dir = Path(args.out)
    if args.period:
        out_dir = out_dir.with_name(f"{out_dir.name}_period{args.period:g}")
    out_dir.mkdir(parents=True, exist_ok=True)

    planned = [(mode, corner, inputs(args.source, corner, args)) for mode in args.modes for corner in args.corners]
    missing = sorted({str(path) for _, _, files in planned for path in files.values() if not path.is_file()})
    if missing:
        print(f"{label} FAIL: missing {', '.join(missing)}")
        sys.exit(1)

    key = fingerprint(planned, args.period)
    summary_file = out_dir / "summary.json"
    sessions = None
    if summary_file.exists() and not args.fresh:
        previous = json.loads(summary_file.read_text())
        if previous.get("key") == key:
            sessions = previous["sessions"]
    if sessions is None:
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = [pool.submit(run_session, mode, corner, files, out_dir, args.period)
                       for mode, corner, files in planned]
            sessions = [future.result() for future in futures]
        summary_file.write_text(json.dumps({"key": key, "source": args.source, "period": args.period,
                                            "sessions": sessions}, indent=1))

    for session in sessions:
        for kind, text in session["fail"]:
            print(f"  {session['mode']} {session['corner']} {kind}: {text}")
    failed_kinds = {kind for session in sessions for kind, _ in session["fail"]}
    text = summary_timing(sessions) if args.check == "timing" else summary_skew(sessions)
    note = " (flow SPEF, one RC for both corners)" if args.source == "flow" else ""
    failed = "input" in failed_kinds or args.check in failed_kinds
    problems = sum(1 for session in sessions for kind, _ in session["fail"] if kind == "input")
    if problems:
        text += f"; {problems} input problems"
    print(f"{label} {'FAIL' if failed else 'PASS'}: {text}{note}, reports in {out_dir.relative_to(ROOT) if out_dir.is_relative_to(ROOT) else out_dir}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
