#!/usr/bin/env python3
import argparse
import re
import shutil
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from sram_enable_check import (BUILD, PERIOD_NS, ROOT, SLICES, THREADS, CheckError,  # noqa: E402
                               add_view_arguments, bench_verdict, build_simulation, given_views, liberty_files,
                               macro_liberty_files, prepare_design, rel, run, simulate)

LOADS = ["workload", "quarter", "idle"]
LIMITS = {"idle": 0.15, "quarter": 0.40}     # share of the full-load standard-cell power
GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]
MACRO_COUNT = 20
NET = re.compile(r"(\s*)\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)")


# ACTIVITY WINDOW
def saif_window(early, late, output, start_ns, end_ns, scope):
    """Activity between two stops of the same deterministic run: late minus early."""
    stack = []
    clock_toggles = None
    duration = None
    with open(early) as first, open(late) as second, open(output, "w") as out:
        for number, (line_a, line_b) in enumerate(zip(first, second), start=1):
            net_a = NET.match(line_a)
            if net_a:
                net_b = NET.match(line_b)
                if not net_b or net_b.group(2) != net_a.group(2):
                    raise CheckError(f"{late}:{number}: activity files differ in structure")
                values = [int(b) - int(a) for a, b in zip(net_a.groups()[2:], net_b.groups()[2:])]
                if min(values) < 0:
                    raise CheckError(f"{late}:{number}: {net_a.group(2)} has less activity at the later stop, "
                                     "so the two runs diverged")
                if stack == scope.split("/") and net_a.group(2) == "clk":
                    clock_toggles = values[5]
                out.write(f"{net_a.group(1)}({net_a.group(2)} (T0 {values[0]}) (T1 {values[1]}) (TZ {values[2]}) "
                          f"(TX {values[3]}) (TB {values[4]}) (TC {values[5]}))\n")
                continue
            found = re.match(r"\(DURATION (\d+)\)", line_a.strip())
            if found:
                late_duration = re.match(r"\(DURATION (\d+)\)", line_b.strip())
                if not late_duration:
                    raise CheckError(f"{late}:{number}: no DURATION")
                duration = int(late_duration.group(1)) - int(found.group(1))
                out.write(f"(DURATION {duration})\n")
                continue
            if line_a != line_b:
                raise CheckError(f"{late}:{number}: activity files differ in structure")
            instance = re.match(r"\s*\(INSTANCE (\S+)", line_a)
            if instance:
                stack.append(instance.group(1))
            elif line_a.strip() == ")" and stack and len(line_a) - len(line_a.lstrip()) == len(stack):
                stack.pop()
            out.write(line_a)
        if first.readline() or second.readline():
            raise CheckError(f"{early} and {late} differ in length")

    # the window must hold exactly the bench's cycles
    if duration is None:
        raise CheckError(f"{late}: no DURATION")
    window_ps = round((end_ns - start_ns) * 1000)
    if abs(duration - window_ps) > 2:
        raise CheckError(f"activity window is {duration} ps, the bench's is {window_ps} ps")
    if clock_toggles is None:
        raise CheckError(f"{late}: no activity for {scope}/clk")
    expected = 2 * (end_ns - start_ns) / PERIOD_NS
    if abs(clock_toggles - expected) > 2:
        raise CheckError(f"clk toggles {clock_toggles} times in the window, {expected:.0f} expected")
    return duration, clock_toggles


# TIMING AND POWER
def sta_script(design, window, report_dir):
    lines = [f"read_liberty {path}" for path in liberty_files() + macro_liberty_files()]
    lines += [
        f"read_verilog {BUILD / 'sim' / design.key / 'netlists.v'}",
        "link_design atc_top",
        "set ::SIGNOFF_MODE func",
        f"read_sdc {ROOT / 'constraints' / 'atc_top.sdc'}",
    ]
    if design.top_view.spef:
        lines.append(f"read_spef {report_dir / 'atc_top.spef'}")
    if design.slice_view.spef:
        lines += [f"read_spef -path {instance} {report_dir / 'atc_slice.spef'}" for instance in SLICES]
    lines += [
        f"read_saif -scope {design.scope} {window}",
        'set macros [get_cells -hierarchical -filter "ref_name =~ fakeram_*"]',
        'puts "MACROS [llength $macros]"',
        'puts "SECTION annotation"',
        "report_activity_annotation -report_unannotated",
        'puts "SECTION design"',
        "report_power -digits 6",
        'puts "SECTION macros"',
        "report_power -instances $macros -digits 6",
        'puts "SECTION end"',
        "",
    ]
    return "\n".join(lines)


def section(text, name, path):
    found = re.search(rf"^SECTION {name}\n(.*?)^SECTION ", text, re.M | re.S)
    if not found:
        raise CheckError(f"{path}: no {name} section")
    return found.group(1)


def read_report(path):
    """Figures of one run from its STA report, or the reason it can't be read."""
    text = Path(path).read_text()
    header = dict(re.findall(r"^(run|window_ns|top|slice) (.*)$", text, re.M))
    for key in ["run", "window_ns"]:
        if key not in header:
            raise CheckError(f"{path}: no '{key}' line")

    # annotation
    annotation = section(text, "annotation", path)
    annotated = re.search(r"^\s*saif\s+(\d+)\s*$", annotation, re.M)
    missing = re.search(r"^\s*unannotated\s+(\d+)\s*$", annotation, re.M)
    if not annotated or not missing:
        raise CheckError(f"{path}: annotation counts not found")
    if int(missing.group(1)) != 0 or int(annotated.group(1)) == 0:
        pins = [line.strip() for line in annotation.splitlines()
                if line.strip() and not re.match(r"^\s*(saif|unannotated|Unannotated pins|Annotated|-+)\b", line)]
        raise CheckError(f"{path}: {missing.group(1)} pins without activity from the simulation"
                         + (f" ({', '.join(pins[:4])})" if pins else ""))

    # groups of the whole design
    design = section(text, "design", path)
    groups = {}
    for name in GROUPS:
        row = re.search(rf"^{name}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s", design, re.M)
        if not row:
            raise CheckError(f"{path}: no {name} row in the power report")
        try:
            groups[name] = [float(value) for value in row.groups()]
        except ValueError:
            raise CheckError(f"{path}: unparsed {name} row '{row.group(0).strip()}'")

    # macros, taken out of the standard-cell figure
    count = re.search(r"^MACROS (\d+)$", text, re.M)
    if not count or int(count.group(1)) != MACRO_COUNT:
        raise CheckError(f"{path}: {count.group(1) if count else 'no'} macro instances, {MACRO_COUNT} expected")
    macro_rows = re.findall(r"^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S*fakeram\S*|\S*u_macro\S*)\s*$",
                            section(text, "macros", path), re.M)
    if len(macro_rows) != MACRO_COUNT:
        raise CheckError(f"{path}: {len(macro_rows)} macro rows in the instance report, {MACRO_COUNT} expected")
    try:
        macro_total = sum(float(row[3]) for row in macro_rows)
    except ValueError:
        raise CheckError(f"{path}: unparsed macro row")

    start, end = (float(value) for value in header["window_ns"].split())
    cell_total = groups["Total"][3] - macro_total
    if cell_total <= 0:
        raise CheckError(f"{path}: standard-cell power {cell_total} W is not positive")
    return {
        "run": header["run"],
        "window_ns": end - start,
        "cells_mw": cell_total * 1e3,
        "sequential_mw": groups["Sequential"][3] * 1e3,
        "combinational_mw": groups["Combinational"][3] * 1e3,
        "clock_mw": groups["Clock"][3] * 1e3,
        "macro_mw": macro_total * 1e3,
        "top": header.get("top", "-"),
        "slice": header.get("slice", "-"),
    }


def wire_kind(text):
    for kind in ["extracted", "estimated"]:
        if kind in text:
            return kind
    if "wire load from " in text:
        return "from the given SPEF"
    return "none"


def judge(reports):
    figures = {}
    for load in LOADS:
        if load not in reports:
            raise CheckError(f"no report for run {load}")
        figures[load] = read_report(reports[load])
        if figures[load]["run"] != load:
            raise CheckError(f"{reports[load]}: report of run {figures[load]['run']}, expected {load}")

    print(f"  {'run':<10} {'window ns':>10} {'cells mW':>9} {'seq':>8} {'comb':>8} {'clock':>8} {'macros mW':>10}")
    for load in LOADS:
        item = figures[load]
        print(f"  {load:<10} {item['window_ns']:>10.1f} {item['cells_mw']:>9.3f} {item['sequential_mw']:>8.3f} "
              f"{item['combinational_mw']:>8.3f} {item['clock_mw']:>8.3f} {item['macro_mw']:>10.3f}")
    print("  macros are left out of the standard-cell figure")
    print(f"  top:   {figures['workload']['top']}")
    print(f"  slice: {figures['workload']['slice']}")

    full = figures["workload"]["cells_mw"]
    results = []
    failed = False
    for load, limit in LIMITS.items():
        ratio = figures[load]["cells_mw"] / full
        over = ratio > limit
        failed |= over
        print(f"  {load} / full load: {100 * ratio:.1f}% (limit {100 * limit:.0f}%){'  OVER' if over else ''}")
        results.append(f"{load} {100 * ratio:.1f}% of full load, {'over its' if over else 'within the'} "
                       f"limit of {100 * limit:.0f}%")
    results.append(f"wire load top {wire_kind(figures['workload']['top'])}, "
                   f"slice {wire_kind(figures['workload']['slice'])}")
    return failed, "; ".join(results)


# RUNS
def measure(design, binary, folder):
    """Bench runs on the flat netlist, their activity windows and their STA reports."""
    folder.mkdir(parents=True, exist_ok=True)
    for view, name in [(design.top_view, "atc_top"), (design.slice_view, "atc_slice")]:
        if view.spef:
            shutil.copyfile(view.spef, folder / f"{name}.spef")

    def full_run(load):
        log = folder / f"{load}.log"
        status, lines, figures = simulate(binary, load, log)
        bench_verdict(status, lines, log)
        for name in ["load_start_ns", "load_end_ns"]:
            if name not in figures:
                raise CheckError(f"run {load} printed no FIGURE {name}, see {rel(log)}")
        return figures["load_start_ns"], figures["load_end_ns"]

    def stop_run(item):
        load, stop_ns, name = item
        saif = folder / f"{load}_{name}.saif"
        log = folder / f"{load}_{name}.log"
        status, lines, _ = simulate(binary, load, log, [f"+activity={saif}", f"+activity_stop_ns={stop_ns}"])
        stopped = [line for line in lines if line.startswith("PROBE activity stop")]
        if status != 0 or not stopped or not saif.exists():
            raise CheckError(f"activity run {load} to {stop_ns} ns failed, see {rel(log)}")
        return saif

    with ThreadPoolExecutor(max_workers=THREADS) as pool:
        windows = dict(zip(LOADS, pool.map(full_run, LOADS)))
        stops = [(load, windows[load][index], name) for load in LOADS for index, name in [(0, "start"), (1, "end")]]
        saifs = list(pool.map(stop_run, stops))

    reports = {}
    for load in LOADS:
        start, end = windows[load]
        window = folder / f"{load}_window.saif"
        saif_window(saifs[2 * LOADS.index(load)], saifs[2 * LOADS.index(load) + 1], window, start, end,
                    design.scope)
        for path in saifs[2 * LOADS.index(load):2 * LOADS.index(load) + 2]:
            path.unlink()
        script = folder / f"{load}.tcl"
        script.write_text(sta_script(design, window, folder))
        reports[load] = folder / f"{load}.rpt"

    def sta_run(load):
        log = folder / f"{load}.sta.log"
        status = run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(folder / f"{load}.tcl")], log)
        text = log.read_text()

        # Liberty's timing groups on output pins (1212) are the kit's own. Any
        # other warning, a partly read SPEF or activity file among them, fails.
        errors = [line for line in text.splitlines()
                  if line.startswith("Error") or (line.startswith("Warning") and not line.startswith("Warning 1212"))]
        if status != 0 or errors:
            raise CheckError(f"STA failed on run {load}: {errors[0] if errors else 'exit ' + str(status)}, "
                             f"see {rel(log)}")
        start, end = windows[load]
        header = [f"run {load}", f"window_ns {start} {end}",
                  f"top {design.top_view.source}, wire load {design.top_view.wire}",
                  f"slice {design.slice_view.source}, wire load {design.slice_view.wire}"]
        sections = text[text.find("MACROS "):] if "MACROS " in text else text
        reports[load].write_text("\n".join(header) + "\n" + sections)

    with ThreadPoolExecutor(max_workers=THREADS) as pool:
        list(pool.map(sta_run, LOADS))
    return reports


def main():
    parser = argparse.ArgumentParser(description="standard-cell power ratios of idle and quarter load at TT")
    parser.add_argument("--reports", metavar="DIR",
                        help="judge saved reports (RUN.rpt for each run) instead of measuring")
    add_view_arguments(parser)
    args = parser.parse_args()

    try:
        if args.reports:
            reports = {load: Path(args.reports) / f"{load}.rpt" for load in LOADS}
            for path in reports.values():
                if not path.exists():
                    raise CheckError(f"missing {path}")
            label = f"reports in {args.reports}"
        else:
            design = prepare_design(need_flat=True, given=given_views(args))
            binary = build_simulation(design)
            folder = BUILD / "sim" / design.key / "power"
            reports = measure(design, binary, folder)
            label = "flat netlist"
        print(f"standard-cell power at TT ({label}):")
        failed, summary = judge(reports)
    except CheckError as error:
        print(f"power-ratio: FAIL ({error})")
        return 1
    except Exception as error:
        print(f"power-ratio: FAIL (the script stopped: {type(error).__name__}: {error})")
        return 1

    if failed:
        print(f"power-ratio: FAIL ({summary})")
        return 1
    print(f"power-ratio: PASS ({summary})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
