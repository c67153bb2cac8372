#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

CORNERS = ("slow", "typical", "fast")
TOOL_SECONDS = 600
PIN_LENGTH = 0.256                 # um, the top's edge pins


class ReadbackError(Exception):
    pass


def run(command, script, suffix):
    # One tool session on a script file; its whole output is returned.
    with tempfile.NamedTemporaryFile("w", suffix=suffix, delete=False) as handle:
        handle.write(script)
        path = handle.name
    try:
        result = subprocess.run(command + [path], capture_output=True, text=True, timeout=TOOL_SECONDS)
    except FileNotFoundError as error:
        raise ReadbackError(f"{command[0]} not found ({error})")
    except subprocess.TimeoutExpired:
        raise ReadbackError(f"{command[0]} did not finish in {TOOL_SECONDS} s")
    finally:
        os.unlink(path)
    output = result.stdout + result.stderr
    if result.returncode != 0:
        last = output.strip().splitlines()[-1:] or ["no output"]
        raise ReadbackError(f"{command[0]} ended with {result.returncode}: {last[0]}")
    return output


def figure(output, name):
    found = re.search(rf"^READBACK {name} (.*)$", output, re.M)
    if not found:
        raise ReadbackError(f"no {name} line in the tool's output")
    return found.group(1).split()


# LEF INTO OPENROAD
def read_lef(level, folder, platform):
    lef = folder / f"{level}.lef"
    if not lef.is_file():
        raise ReadbackError(f"missing {lef}")
    script = f"""
read_lef {platform}/lef/asap7_tech_1x_201209.lef
read_lef {lef}
set master [[ord::get_db] findMaster {level}]
if {{$master eq "NULL"}} {{
  error "no macro {level} in {lef}"
}}
set pins 0
foreach mterm [$master getMTerms] {{
  if {{[llength [$mterm getMPins]] > 0}} {{
    incr pins
  }}
}}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
puts "READBACK lef [expr {{[$master getWidth] / double($dbu)}}] [expr {{[$master getHeight] / double($dbu)}}] $pins [llength [$master getMTerms]]"
"""
    width, height, placed, terms = figure(run(["openroad", "-no_init", "-no_splash", "-exit"], script, ".tcl"), "lef")
    if int(placed) == 0 or int(placed) != int(terms):
        raise ReadbackError(f"{lef}: {placed} of {terms} pins have shapes")
    return float(width), float(height), int(terms)


# LIBERTY INTO OPENSTA
def read_liberty(level, folder, corner):
    lib = folder / f"{level}_{corner}.lib"
    if not lib.is_file():
        raise ReadbackError(f"missing {lib}")
    script = f"""
read_liberty {lib}
set cells [get_lib_cells */{level}]
if {{[llength $cells] != 1}} {{
  error "{lib} holds no cell {level}"
}}
# get_lib_pins lists each bus as well as its bits, and the LEF the bits alone.
set buses 0
set ports [[lindex $cells 0] liberty_port_iterator]
while {{[$ports has_next]}} {{
  set port [$ports next]
  if {{[$port is_bus] || [$port is_bundle]}} {{
    incr buses
  }}
}}
$ports finish
set pins [expr {{[llength [get_lib_pins -of_objects $cells]] - $buses}}]
set arcs 0
foreach arc_set [[lindex $cells 0] timing_arc_sets] {{
  incr arcs
}}
puts "READBACK liberty $pins $arcs"
exit
"""
    pins, arcs = figure(run(["sta", "-no_init", "-no_splash", "-exit"], script, ".tcl"), "liberty")
    if int(arcs) == 0:
        raise ReadbackError(f"{lib}: no timing arcs")
    return int(pins), int(arcs)


# GDS INTO KLAYOUT
def read_gds(level, folder):
    gds = folder / f"{level}.gds"
    if not gds.is_file():
        raise ReadbackError(f"missing {gds}")
    script = f"""
import klayout.db as db
layout = db.Layout()
layout.read({str(gds)!r})
top = layout.cell({level!r})
if top is None:
    raise SystemExit("no cell {level} in {gds}")
box = top.dbbox()
print("READBACK gds", box.width(), box.height(), layout.cells(), layout.layers())
"""
    python = os.environ.get("PYTHON_EXE", sys.executable)
    width, height, cells, layers = figure(run([python], script, ".py"), "gds")
    return float(width), float(height), int(cells), int(layers)


def main():
    parser = argparse.ArgumentParser(description="Read a level's hand-off views back into the tools.")
    parser.add_argument("level")
    parser.add_argument("handoff", type=Path)
    parser.add_argument("--platform", type=Path, default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7")
    args = parser.parse_args()
    folder = args.handoff / args.level
    try:
        width, height, terms = read_lef(args.level, folder, args.platform)
        print(f"lef: {args.level} {width:.3f} x {height:.3f} um, {terms} pins, each with a shape (OpenROAD)")
        pins = set()
        for corner in CORNERS:
            count, arcs = read_liberty(args.level, folder, corner)
            pins.add(count)
            print(f"liberty {corner}: {count} pins, {arcs} timing arc sets (OpenSTA)")
        if pins != {terms}:
            raise ReadbackError(f"the Liberty views have {sorted(pins)} pins, the LEF {terms}")
        gds_width, gds_height, cells, layers = read_gds(args.level, folder)
        print(f"gds: {args.level} {gds_width:.3f} x {gds_height:.3f} um, {cells} cells, {layers} layers (KLayout)")
        # Edge pins stand half outside the outline in the GDS, so its box may
        # exceed the LEF's by one pin length, half on each side.
        for gds_size, lef_size in ((gds_width, width), (gds_height, height)):
            if not -0.01 <= gds_size - lef_size <= PIN_LENGTH + 0.01:
                raise ReadbackError(f"the GDS outline {gds_width:.3f} x {gds_height:.3f} differs from the LEF's")
    except ReadbackError as error:
        print(f"handoff-readback {args.level}: FAIL ({error})")
        return 1
    print(f"handoff-readback {args.level}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
