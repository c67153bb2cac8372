#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LIMIT = 35.0                       # SLVT, percent of cells
SLICES = 4
THRESHOLDS = ("R", "L", "SL")
MACROS = {"fakeram_256x128", "fakeram_256x64", "atc_slice"}

# Taps, fill and decap carry no logic and are left out of the count.
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
STANDARD_CELL = re.compile(r"\w+_ASAP7_75t_([A-Z]+)$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "parameter", "localparam", "tri", "wand", "wor"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")


def default_netlist(source, level):
    if source == "signoff":
        return ROOT / "build" / "signoff" / level / "layout" / "final.v"
    return ROOT / "build" / level / "results" / "6_final.v"


def module_cells(path, module):
    """Master name of every instance in one module of a netlist."""
    cells = Counter()
    inside = False
    found = False
    for line in Path(path).read_text().splitlines():
        stripped = line.strip()
        if not inside:
            match = re.match(r"module\s+(\\?\S+?)\s*[(;#]", stripped)
            if match and match.group(1) == module:
                inside = found = True
            continue
        if stripped.startswith("endmodule"):
            inside = False
            continue
        match = INSTANCE.match(line)
        if match and match.group(1) not in KEYWORDS:
            cells[match.group(1)] += 1
    if not found:
        raise ValueError(f"{path} has no module {module}")
    return cells


def by_threshold(cells):
    counts = Counter()
    macros = Counter()
    unknown = Counter()
    for master, count in cells.items():
        match = STANDARD_CELL.match(master)
        if PHYSICAL.match(master):
            counts["physical"] += count
        elif master in MACROS:
            macros[master] += count
        elif match and match.group(1) in THRESHOLDS:
            counts[match.group(1)] += count
        else:
            unknown[master] += count
    return counts, macros, unknown


def share(counts):
    logic = sum(counts[vt] for vt in THRESHOLDS)
    return 100.0 * counts["SL"] / logic if logic else None


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells, each level and flat.")
    parser.add_argument("--source", choices=["signoff", "flow"], default="signoff")
    parser.add_argument("--slice", help="netlist holding module atc_slice")
    parser.add_argument("--top", help="netlist holding module atc_top")
    args = parser.parse_args()

    netlists = {"atc_slice": Path(args.slice) if args.slice else default_netlist(args.source, "atc_slice"),
                "atc_top": Path(args.top) if args.top else default_netlist(args.source, "atc_top")}
    missing = [str(path) for path in netlists.values() if not path.is_file()]
    if missing:
        print(f"slvt-share FAIL: missing {', '.join(missing)}")
        sys.exit(1)

    problems = []
    levels = {}
    for level, path in netlists.items():
        try:
            cells = module_cells(path, level)
        except ValueError as error:
            print(f"slvt-share FAIL: {error}")
            sys.exit(1)
        counts, macros, unknown = by_threshold(cells)
        if unknown:
            master, count = unknown.most_common(1)[0]
            problems.append(f"{level}: {sum(unknown.values())} cells neither a macro nor of a known threshold, "
                            f"such as {count} {master}")
        levels[level] = (counts, macros)

    # The top holds the slices as four instances of one master.
    slice_copies = levels["atc_top"][1].get("atc_slice", 0)
    if slice_copies != SLICES:
        problems.append(f"atc_top holds {slice_copies} instances of atc_slice, not {SLICES}")
    flat = Counter()
    for vt in THRESHOLDS:
        flat[vt] = SLICES * levels["atc_slice"][0][vt] + levels["atc_top"][0][vt]

    print(f"{'level':<12} {'RVT':>8} {'LVT':>8} {'SLVT':>8} {'SLVT %':>8}  not counted")
    rows = [("atc_slice", levels["atc_slice"][0], levels["atc_slice"][1]),
            ("atc_top", levels["atc_top"][0], levels["atc_top"][1]),
            ("flat", flat, None)]
    figures = []
    for name, counts, macros in rows:
        value = share(counts)
        if value is None:
            problems.append(f"{name}: no standard cell found")
            continue
        skipped = ""
        if macros is not None:
            skipped = ", ".join([f"{counts['physical']} taps and fill"] +
                                [f"{count} {master}" for master, count in sorted(macros.items())])
        print(f"{name:<12} {counts['R']:>8} {counts['L']:>8} {counts['SL']:>8} {value:>8.1f}  {skipped}")
        figures.append(f"{name} {value:.1f}%")
        if value > LIMIT:
            problems.append(f"{name}: SLVT {value:.1f}% over {LIMIT:.0f}%")

    for problem in problems:
        print(f"  {problem}")
    verdict = "FAIL" if problems else "PASS"
    print(f"slvt-share {verdict}: SLVT {', '.join(figures)} of standard cells (limit {LIMIT:.0f}%)")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
