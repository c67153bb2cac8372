#!/usr/bin/env python3
import argparse
import hashlib
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVELS = {"atc_slice": "slice", "atc_top": "top"}
MANIFEST = "MANIFEST.txt"

# FILE RULES
# Each file of the hand-off folder is matched to the make target that wrote
# its source. {level} stands for either level and {short} for its target
# prefix. A file that matches no rule fails, so the list stays complete.
RULES = [
    (r"{level}/{level}\.odb", "{short}-final", "build/{level}/results/6_final.odb"),
    (r"{level}/{level}\.gds", "{short}-final", "build/{level}/results/6_final.gds"),
    (r"{level}/{level}\.v", "{short}-final", "build/{level}/results/6_final.v"),
    (r"{level}/{level}\.spef", "{short}-final", "build/{level}/results/6_final.spef"),
    (r"{level}/{level}_(SS|TT|FF)\.spef", "signoff-{short}", "build/signoff/{level}/parasitics/CORNER.spef"),
    (r"{level}/{level}\.sdc", "source", "constraints/{level}.sdc"),
    (r"{level}/{level}_(func|shift)\.sdc", "signoff-{short}", "build/signoff/{level}/timing/MODE/SS/effective.sdc"),
    (r"{level}/{level}\.lef", "{short}-abstract", "build/{level}/views/{level}.lef"),
    (r"{level}/{level}_(slow|typical|fast)\.lib", "{short}-abstract", "build/{level}/views/{level}_CORNER.lib"),
    (r"{level}/{level}_latency_(slow|typical|fast)\.txt", "{short}-abstract",
     "build/{level}/views/{level}_latency_CORNER.txt"),
    (r"reports/{level}_ir_(VDD|VSS)\.log", "signoff-{short}", "build/signoff/{level}/ir/RAIL.log"),
    (r"reports/power-ratio\.txt", "power-ratio", "build/power/power-ratio.txt"),
    (r"reports/power-breakdown\.txt", "power-breakdown", "build/power/power-breakdown.txt"),
    (r"reports/ir-sum\.txt", "ir-sum", "build/static/ir-sum.txt"),
    (r"reports/ir-map\.txt", "ir-map", "build/static/ir-map.txt"),
]

# Without these the hand-off is not complete.
REQUIRED = [
    "{level}/{level}.odb", "{level}/{level}.gds", "{level}/{level}.v", "{level}/{level}.lef",
    "{level}/{level}_slow.lib", "{level}/{level}_typical.lib", "{level}/{level}_fast.lib",
    "reports/{level}_ir_VDD.log", "reports/{level}_ir_VSS.log",
]
REQUIRED_ONCE = ["reports/power-ratio.txt", "reports/power-breakdown.txt", "reports/ir-sum.txt", "reports/ir-map.txt",
                 "atc_slice/atc_slice_latency_slow.txt"]


class ManifestError(Exception):
    pass


def rules():
    for level, short in LEVELS.items():
        for pattern, target, source in RULES:
            if "{level}" not in pattern and level != "atc_slice":
                continue
            yield re.compile(pattern.format(level=re.escape(level)) + "$"), target.format(short=short), \
                source.format(level=level)


def classify(relative):
    for pattern, target, source in rules():
        found = pattern.match(relative)
        if found:
            if found.groups():
                source = re.sub(r"CORNER|MODE|RAIL", found.group(1), source)
            return target, source
    return None


def commit():
    """HEAD of the checkout, and whether tracked files differ from it."""
    try:
        head = subprocess.run(["git", "rev-parse", "HEAD"], cwd=ROOT, capture_output=True, text=True, check=True)
        # A recorded sign-off run writes its figures into runs/, which no
        # view is built from.
        changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no", "--", ".", ":!runs"],
                                 cwd=ROOT, capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        raise ManifestError(f"git could not name the commit ({error})")
    return head.stdout.strip(), bool(changes.stdout.strip())


def sha256(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def manifest(folder, allow_modified):
    if not folder.is_dir():
        raise ManifestError(f"no folder {folder}")
    head, modified = commit()
    if modified and not allow_modified:
        raise ManifestError(f"tracked files differ from commit {head[:12]}, so the commit does not name the sources")

    files = sorted(path for path in folder.rglob("*") if path.is_file() and path.name != MANIFEST)
    if not files:
        raise ManifestError(f"{folder} holds no file")
    rows = []
    problems = []
    for path in files:
        relative = path.relative_to(folder).as_posix()
        found = classify(relative)
        if found is None:
            problems.append(f"{relative}: no make target known for this file")
            continue
        if path.stat().st_size == 0:
            problems.append(f"{relative}: empty")
        rows.append((relative, *found, path.stat().st_size, sha256(path)))

    present = {row[0] for row in rows} | {path.relative_to(folder).as_posix() for path in files}
    needed = [item.format(level=level) for level in LEVELS for item in REQUIRED] + REQUIRED_ONCE
    for level in LEVELS:
        needed.append(f"{level}/{level}.sdc" if f"{level}/{level}.sdc" in present else f"{level}/{level}_func.sdc")
        if f"{level}/{level}.spef" not in present:
            needed += [f"{level}/{level}_{corner}.spef" for corner in ("SS", "TT", "FF")]
    problems += [f"{item}: missing" for item in needed if item not in present]
    return head, modified, rows, problems


def main():
    parser = argparse.ArgumentParser(description="list the hand-off files with the make target and commit behind them")
    parser.add_argument("folder", nargs="?", default=str(ROOT / "build" / "handoff"))
    parser.add_argument("--allow-modified", action="store_true",
                        help="list a checkout whose tracked files differ from HEAD, marked as such")
    args = parser.parse_args()
    folder = Path(args.folder)

    try:
        head, modified, rows, problems = manifest(folder, args.allow_modified)
    except ManifestError as error:
        print(f"handoff-manifest: FAIL ({error})")
        return 1

    print(f"commit {head}{' with local changes' if modified else ''}")
    print(f"{'file':<40} {'make target':<17} {'bytes':>11}  {'sha256':<64}  source")
    for relative, target, source, size, digest in rows:
        print(f"{relative:<40} {target:<17} {size:>11}  {digest}  {source}")
    for problem in problems:
        print(f"  {problem}")
    verdict = "FAIL" if problems else "PASS"
    print(f"handoff-manifest: {verdict} ({len(rows)} files, commit {head[:12]}"
          f"{', with local changes' if modified else ''}{', ' + str(len(problems)) + ' problems' if problems else ''})")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
