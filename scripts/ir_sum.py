#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ("atc_top", "atc_slice")
LOAD_SCALE = 1.25                  # the limit holds at 1.25 times full load
LIMIT = 3.0                        # percent of the supply, both levels added, each rail
DROP_ITEM = re.compile(r"drop/(\S+)$")
DROP_TEXT = re.compile(r"\s*([0-9.]+(?:[eE][-+]?[0-9]+)?)\s*%")


def number(value):
    if isinstance(value, dict):
        value = value.get("value")
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value) or value < 0:
        raise ValueError(f"ir_drop_pct is {value!r}")
    return float(value)


def ir_drops(report_path):
    """Drop in percent of the supply on each net, from the level's ir check."""
    report = json.loads(Path(report_path).read_text())
    check = report.get("checks", {}).get("ir")
    if check is None or "ir" in report.get("not_run", []):
        raise ValueError("the ir check did not run")
    if check.get("status") in (None, "n/a", "error"):
        raise ValueError(f"the ir check did not judge (status {check.get('status')})")
    worst = number(check.get("figures", {}).get("ir_drop_pct", report.get("figures", {}).get("ir_drop_pct")))
    drops = {}
    for item in check.get("items", []):
        name = DROP_ITEM.match(item.get("name", ""))
        if name is None:
            continue
        value = DROP_TEXT.match(item.get("text", ""))
        if value is None:
            raise ValueError(f"unread item {item.get('name')}: {item.get('text')!r}")
        drops[name.group(1)] = float(value.group(1))
    if not drops:
        raise ValueError("no drop item for any supply net")

    # The items are rounded to five digits, the figure is not.
    if abs(max(drops.values()) - worst) > 1e-4:
        raise ValueError(f"ir_drop_pct {worst} is not the worst net's drop {max(drops.values())}")
    return drops


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of both levels added on each rail, at 1.25 times "
                                                 "full load.")
    parser.add_argument("--reports", default=str(ROOT / "build" / "signoff"),
                        help="folder holding LEVEL/report.json for each level")
    args = parser.parse_args()

    drops = {}
    problems = []
    for level in LEVELS:
        path = Path(args.reports) / level / "report.json"
        try:
            drops[level] = ir_drops(path)
        except OSError:
            problems.append(f"{level}: cannot read {path}")
        except ValueError as error:
            problems.append(f"{level}: {error} ({path})")

    # Static drop is linear in current, so each level's figure at full load
    # scales straight to 1.25 times. A rail's drops at the two levels add,
    # since the partition's grid hangs from the top's.
    sums = {}
    if len(drops) == len(LEVELS):
        nets = set(drops["atc_top"])
        if nets != set(drops["atc_slice"]):
            problems.append(f"supply nets differ: top {sorted(nets)}, slice {sorted(drops['atc_slice'])}")
        print(f"{'net':<8} {'top %':>8} {'slice %':>8} {'sum x1.25 %':>12}")
        for net in sorted(nets & set(drops["atc_slice"])):
            top, part = drops["atc_top"][net], drops["atc_slice"][net]
            sums[net] = LOAD_SCALE * (top + part)
            print(f"{net:<8} {top:>8.3f} {part:>8.3f} {sums[net]:>12.3f}")
            # Rounded, so that the budget split (2.08% and 0.32%) lands on 3% exactly.
            if round(sums[net], 6) > LIMIT:
                problems.append(f"{net}: {sums[net]:.3f}% over {LIMIT:.1f}%")

    for problem in problems:
        print(f"  {problem}")
    if sums:
        net = max(sums, key=sums.get)
        text = (f"{net} {sums[net]:.3f}% at {LOAD_SCALE} times full load (top {LOAD_SCALE * drops['atc_top'][net]:.3f}, "
                f"slice {LOAD_SCALE * drops['atc_slice'][net]:.3f}; limit {LIMIT:.1f}% each rail)")
    else:
        text = "no sum, a figure is missing"
    print(f"ir-sum {'FAIL' if problems else 'PASS'}: {text}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
