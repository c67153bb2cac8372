#!/usr/bin/env python3
import argparse
import itertools
import os
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# TARGETS
# The partition core was sized for 53% in whole rows and sites, and its
# outline is fixed once the top places the partitions 12 um apart, so only the
# cell count can still move the figure. The final layout is held to the
# 3-point window that the placed one is held to. That is about a seventh of
# the standard-cell area, since the macros take 31 of the 53 points.
UTILIZATION = 53.0
UTILIZATION_TOLERANCE = 3.0
CHANNEL_MAX = 12.0
FILL_PREFIXES = ("FILLER", "DECAP")
PARTITIONS = {"atc_slice"}


class Block:
    def __init__(self, name, x1, y1, x2, y2, kind="macro"):
        self.name = name
        self.box = (x1, y1, x2, y2)
        self.kind = kind

    def low(self, axis):
        return self.box[0 if axis == "x" else 1]

    def high(self, axis):
        return self.box[2 if axis == "x" else 3]

    def size(self, axis):
        return self.high(axis) - self.low(axis)


def other(axis):
    return "y" if axis == "x" else "x"


def overlaps(box, block):
    x1, y1, x2, y2 = box
    return x1 < block.box[2] and block.box[0] < x2 and y1 < block.box[3] and block.box[1] < y2


def channels(blocks):
    """Gaps between two macros or two partitions that face each other with nothing between them.

    A gap as wide as either block is a placement region of its own (the top's
    spine centre, say), not a channel.
    """
    found = []
    for first, second in itertools.combinations(blocks, 2):
        if first.kind != second.kind:
            continue
        for axis in ("x", "y"):
            across = other(axis)
            band_low = max(first.low(across), second.low(across))
            band_high = min(first.high(across), second.high(across))
            if band_high <= band_low:
                continue
            west, east = sorted((first, second), key=lambda block: block.low(axis))
            gap = east.low(axis) - west.high(axis)
            if gap < 0 or gap >= min(first.size(axis), second.size(axis)):
                continue
            if axis == "x":
                box = (west.high("x"), band_low, east.low("x"), band_high)
            else:
                box = (band_low, west.high("y"), band_high, east.low("y"))
            if any(overlaps(box, block) for block in blocks if block not in (first, second)):
                continue
            found.append((west.name, east.name, axis, gap))
    return found


def read_layout(path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise ValueError(f"{path} holds no design")
    block = chip.getBlock()
    per_um = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    layout = {"name": block.getName(), "per_um": per_um,
              "core": (core.xMin(), core.yMin(), core.xMax(), core.yMax()),
              "used": 0, "fill": 0, "unplaced": [], "blocks": []}
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight()
        if master.getName().startswith(FILL_PREFIXES) or master.getType() == "CORE_SPACER":
            layout["fill"] += area
            continue
        if not inst.isPlaced():
            layout["unplaced"].append(inst.getName())
        layout["used"] += area
        if master.isBlock():
            box = inst.getBBox()
            kind = "partition" if master.getName() in PARTITIONS else "macro"
            layout["blocks"].append(Block(inst.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), kind))
    return layout


def utilization(layout):
    x1, y1, x2, y2 = layout["core"]
    return 100.0 * layout["used"] / ((x2 - x1) * (y2 - y1))


def check_level(level, layout, problems):
    per_um = layout["per_um"]
    figures = []
    if layout["unplaced"]:
        problems.append(f"{level}: {len(layout['unplaced'])} instances not placed, first {layout['unplaced'][0]}")

    if level == "slice":
        value = utilization(layout)
        low, high = UTILIZATION - UTILIZATION_TOLERANCE, UTILIZATION + UTILIZATION_TOLERANCE
        x1, y1, x2, y2 = (value / per_um for value in layout["core"])
        print(f"slice utilization {value:.2f}% (cells, taps and macros over a {x2 - x1:.2f} x {y2 - y1:.2f} um core), "
              f"window {low:.0f} to {high:.0f}%")
        figures.append(f"slice utilization {value:.1f}%")
        if not low <= value <= high:
            problems.append(f"slice: utilization {value:.2f}% outside {low:.0f} to {high:.0f}%")

    if len(layout["blocks"]) < 2:
        problems.append(f"{level}: {len(layout['blocks'])} macros or partitions, so no channel to measure")
        return figures
    widest = None
    for west, east, axis, gap in sorted(channels(layout["blocks"]), key=lambda found: -found[3]):
        side = "west-east" if axis == "x" else "south-north"
        over = gap > CHANNEL_MAX * per_um
        print(f"{level} channel {west} | {east} ({side}) {gap / per_um:.3f} um{'  over' if over else ''}")
        if over:
            problems.append(f"{level}: channel {west} | {east} is {gap / per_um:.3f} um")
        if widest is None or gap > widest:
            widest = gap
    if widest is None:
        problems.append(f"{level}: no channel found between its macros")
    else:
        figures.append(f"{level} widest channel {widest / per_um:.3f} um")
    return figures


def main():
    parser = argparse.ArgumentParser(description="Final partition utilization and channel widths of both levels.")
    parser.add_argument("--slice", default=str(ROOT / "build/atc_slice/results/6_final.odb"))
    parser.add_argument("--top", default=str(ROOT / "build/atc_top/results/6_final.odb"))
    parser.add_argument("--levels", nargs="+", choices=["slice", "top"], default=["slice", "top"])
    args = parser.parse_args()

    try:
        import odb  # noqa: F401
    except ImportError:
        os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", *sys.argv])

    problems = []
    figures = []
    for level in args.levels:
        path = Path(getattr(args, level))
        if not path.is_file():
            problems.append(f"{level}: missing {path}")
            figures.append(f"no {level} layout")
            continue
        try:
            layout = read_layout(path)
        except ValueError as error:
            print(f"utilization FAIL: {error}")
            sys.exit(1)
        figures += check_level(level, layout, problems)

    for problem in problems:
        print(f"  {problem}")
    verdict = "FAIL" if problems else "PASS"
    print(f"utilization {verdict}: {', '.join(figures)} (target {UTILIZATION:.0f} +- {UTILIZATION_TOLERANCE:.0f}%, "
          f"channels at most {CHANNEL_MAX:.0f} um)")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
