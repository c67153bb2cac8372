#!/usr/bin/env python3
import argparse
import re
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_ratio import LIMITS, LOADS, read_report  # noqa: E402
from sram_enable_check import BUILD, SLICES, CheckError, rel, run  # noqa: E402

THREADS = 2
KINDS = ["clock tree", "registers", "clock gates", "combinational", "hold buffers", "bus stages", "SRAMs"]
LEVELS = ["atc_top", "atc_slice x4", "design"]
CLOCK_TREE = re.compile(r"^(clkbuf|clkload|clkbal|delaybuf)")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
ROW = re.compile(r"^C (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$")
GATE = re.compile(r"^G (\S+) (\d+) (\d+)$")

# Every leaf cell with its power, then every clock gate with the number of
# register clock pins below it and how many of those are bus-stage flops. The
# search passes through buffers and inverters of the clock tree only. The
# tree's dummy loads are inverters whose output has no net (NULL).
DUMP = """
set scene [sta::cmd_scene]
set out [open {path} w]
set count 0
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {{
  set power [sta::instance_power $cell $scene]
  puts $out "C [get_full_name $cell] [get_property $cell ref_name] [join $power {{ }}]"
  incr count
}}

set gates 0
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {{
  set queue [get_pins -of_objects $gate -filter "direction == output"]
  set sinks 0
  set bus 0
  while {{[llength $queue]}} {{
    set pin [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [get_nets -quiet -of_objects $pin]
    if {{$net in {{"" NULL}}}} continue
    foreach load [get_pins -of_objects $net -filter "direction == input"] {{
      set cell [get_cells -quiet -of_objects $load]
      if {{$cell eq ""}} continue
      if {{[regexp {{^(BUF|INV|CKINV|HB)}} [get_property $cell ref_name]]}} {{
        lappend queue {{*}}[get_pins -of_objects $cell -filter "direction == output"]
      }} else {{
        incr sinks
        if {{[string match u_bus_stage* [get_full_name $cell]]}} {{ incr bus }}
      }}
    }}
  }}
  puts $out "G [get_full_name $gate] $sinks $bus"
  incr gates
}}
puts $out "END $count $gates"
close $out
"""


# CELL POWER FROM THE POWER RUNS
def newest_runs():
    """Power folder of the newest flat netlist simulation that holds all three runs."""
    folders = [path for path in (BUILD / "sim").glob("*/power")
               if all((path / f"{load}.tcl").exists() for load in LOADS)]
    if not folders:
        raise CheckError(f"no power runs in {rel(BUILD / 'sim')}, run make power-ratio first")
    return max(folders, key=lambda path: (path / "workload.tcl").stat().st_mtime)


def dump_cells(runs, folder):
    """Per-cell power of each run, from the run's own STA script up to its activity."""
    folder.mkdir(parents=True, exist_ok=True)

    def one(load):
        source = (runs / f"{load}.tcl").read_text()
        if "\nread_saif " not in source:
            raise CheckError(f"{runs / f'{load}.tcl'}: no read_saif line")
        head = source[:source.index("\n", source.index("\nread_saif ") + 1) + 1]
        cells = folder / f"{load}.cells"
        script = folder / f"{load}.cells.tcl"
        script.write_text(head + DUMP.format(path=cells))
        log = folder / f"{load}.cells.log"
        status = run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)], log)
        errors = [line for line in log.read_text().splitlines()
                  if line.startswith("Error") or (line.startswith("Warning") and not line.startswith("Warning 1212"))]
        if status != 0 or errors:
            raise CheckError(f"STA failed on run {load}: {errors[0] if errors else 'exit ' + str(status)}, "
                             f"see {rel(log)}")
        return cells

    with ThreadPoolExecutor(max_workers=THREADS) as pool:
        return dict(zip(LOADS, pool.map(one, LOADS)))


# SPLIT
def read_cells(path):
    """Power in mW by level and kind, from one run's cell dump."""
    cells = []
    gates = {}
    end = None
    with open(path) as lines:
        for number, line in enumerate(lines, start=1):
            line = line.rstrip("\n")
            row = ROW.match(line)
            gate = GATE.match(line)
            if row:
                try:
                    total = float(row.group(6))
                except ValueError:
                    raise CheckError(f"{path}:{number}: unparsed power '{row.group(6)}'")
                cells.append((row.group(1), row.group(2), total))
            elif gate:
                gates[gate.group(1)] = (int(gate.group(2)), int(gate.group(3)))
            elif line.startswith("END "):
                end = [int(value) for value in line.split()[1:]]
            elif line:
                raise CheckError(f"{path}:{number}: unread line '{line[:60]}'")
    if end is None:
        raise CheckError(f"{path}: no END line, the dump is cut short")
    if end != [len(cells), len(gates)]:
        raise CheckError(f"{path}: {len(cells)} cells and {len(gates)} gates, END gives {end[0]} and {end[1]}")
    if not cells:
        raise CheckError(f"{path}: no cells")

    split = {level: dict.fromkeys(KINDS, 0.0) for level in LEVELS}
    for name, reference, total in cells:
        level = "atc_slice x4" if name.split("/")[0] in SLICES else "atc_top"
        leaf = name.split("/")[-1].lstrip("\\")
        if reference.startswith("fakeram_"):
            kind = "SRAMs"
        elif leaf.startswith("u_bus_stage"):
            kind = "bus stages"
        elif reference.startswith("ICG"):
            sinks, bus = gates.get(name, (0, 0))
            kind = "bus stages" if sinks and bus == sinks else "clock gates"
        elif leaf.startswith("hold"):
            kind = "hold buffers"
        elif CLOCK_TREE.match(leaf):
            kind = "clock tree"
        elif REGISTER.match(reference):
            kind = "registers"
        else:
            kind = "combinational"
        split[level][kind] += total * 1e3
        split["design"][kind] += total * 1e3
    return split


def cell_power(split, level):
    return sum(value for kind, value in split[level].items() if kind != "SRAMs")


# REPORT
def report(cells, reports):
    splits = {load: read_cells(cells[load]) for load in LOADS}
    figures = {load: read_report(reports[load]) for load in LOADS}

    # The dump must add up to the run's own report.
    for load in LOADS:
        if figures[load]["run"] != load:
            raise CheckError(f"{reports[load]}: report of run {figures[load]['run']}, expected {load}")
        for name, own, theirs in [("standard-cell", cell_power(splits[load], "design"), figures[load]["cells_mw"]),
                                  ("SRAM", splits[load]["design"]["SRAMs"], figures[load]["macro_mw"])]:
            if abs(own - theirs) > 1e-3 * max(theirs, 1.0):
                raise CheckError(f"run {load}: {name} power {own:.3f} mW in the cell dump, "
                                 f"{theirs:.3f} mW in {reports[load]}")

    print("power at TT by kind, mW (runs workload, quarter and idle of the bench)")
    print(f"  top:   {figures['workload']['top']}")
    print(f"  slice: {figures['workload']['slice']}")
    failed = False
    for level in LEVELS:
        print(f"\n{level}")
        print(f"  {'kind':<16}" + "".join(f"{load:>11}" for load in LOADS))
        for kind in KINDS:
            print(f"  {kind:<16}" + "".join(f"{splits[load][level][kind]:>11.3f}" for load in LOADS))
        totals = {load: cell_power(splits[load], level) for load in LOADS}
        print(f"  {'standard cells':<16}" + "".join(f"{totals[load]:>11.3f}" for load in LOADS))
        for load, limit in LIMITS.items():
            ratio = totals[load] / totals["workload"]
            over = level == "design" and ratio > limit
            failed |= over
            print(f"  {load} / full load {100 * ratio:.1f}% (limit {100 * limit:.0f}%)"
                  f"{' OVER' if over else ''}")

    design = {load: cell_power(splits[load], "design") for load in LOADS}
    summary = "; ".join(f"{load} {100 * design[load] / design['workload']:.1f}% of full load "
                        f"(limit {100 * limit:.0f}%)" for load, limit in LIMITS.items())
    return failed, f"full load {design['workload']:.3f} mW of standard cells; {summary}"


def main():
    parser = argparse.ArgumentParser(description="standard-cell power at TT by level and kind of cell")
    parser.add_argument("--runs", metavar="DIR", help="power runs of power_ratio.py (RUN.tcl, RUN.rpt and the "
                                                      "activity windows); the newest under build/power/sim by default")
    parser.add_argument("--cells", metavar="DIR", help="split saved cell dumps (RUN.cells) instead of running STA")
    parser.add_argument("--out", metavar="DIR", default=str(BUILD / "breakdown"), help="folder for the cell dumps")
    args = parser.parse_args()

    try:
        runs = Path(args.runs) if args.runs else newest_runs()
        reports = {load: runs / f"{load}.rpt" for load in LOADS}
        for path in reports.values():
            if not path.exists():
                raise CheckError(f"missing {path}")
        if args.cells:
            cells = {load: Path(args.cells) / f"{load}.cells" for load in LOADS}
            for path in cells.values():
                if not path.exists():
                    raise CheckError(f"missing {path}")
        else:
            cells = dump_cells(runs, Path(args.out))
        failed, summary = report(cells, reports)
    except CheckError as error:
        print(f"power-breakdown: FAIL ({error})")
        return 1
    except Exception as error:
        print(f"power-breakdown: FAIL (the script stopped: {type(error).__name__}: {error})")
        return 1

    print(f"\npower-breakdown: {'FAIL' if failed else 'PASS'} ({summary})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
