#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
MESSAGES = HERE / "atc_messages.m"
PIPE = HERE / "atc_slice_pipe.m"

STALE_MESSAGE = "response carries a frame from before an invalidation"
STALE_PIPE = "response frame from before an invalidation"
WRONG_FRAME = "hit returns a frame that was not installed with its tag"
NO_DEADLOCK_CHECK = ["--deadlock-detection", "off"]


def flag(name):
    return [(f"  {name}: true;", f"  {name}: false;")]


# Each run is (name, model, edits, expected, rumur options). An edit replaces
# one whole line, which must occur exactly once. expected is None for a run
# that must pass, else text that the verifier's error must contain.
RUNS = [
    ("messages", MESSAGES, [], None),
    ("slice_pipe", PIPE, [], None),

    # documented variants
    ("messages_merge_any_generation", MESSAGES, flag("MERGE_ON_GENERATION"), STALE_MESSAGE),
    ("messages_wrap_without_scrub", MESSAGES, flag("SCRUB_ON_WRAP"), STALE_MESSAGE),
    ("messages_scrub_before_drain", MESSAGES, flag("DRAIN_BEFORE_SCRUB"),
     "invalidation completed before an older lookup answered"),
    ("pipe_merge_any_generation", PIPE, flag("MERGE_ON_GENERATION"), STALE_PIPE),
    ("pipe_partner_not_written_back", PIPE,
     flag("WRITE_BACK_PARTNER") + [("  fill.state = FILL_IDLE ->", "  false ->")], WRONG_FRAME),
    ("pipe_frame_written_at_w", PIPE, flag("FRAME_WRITE_AT_W2"), WRONG_FRAME),
    ("pipe_merge_ends_at_w", PIPE, flag("MERGE_UNTIL_W1"),
     "walk sent for a page and generation that the set already holds"),

    # every other check, seen to fail once
    ("messages_counter_not_counted", MESSAGES,
     [("      outstanding[p][epoch] := outstanding[p][epoch] + 1;",
       "      outstanding[p][epoch] := outstanding[p][epoch];")],
     "older-lookup counters match the lookups in flight"),
    ("messages_slot_kept_after_answer", MESSAGES,
     [("      ClearSlot(q);", "")],
     "a used slot names a live entry and a waiting request"),
    ("messages_slot_taken_twice", MESSAGES,
     [("    if !done & !slice[s].slot[k].used then", "    if !slice[s].slot[k].used then")],
     "a waiting request owns exactly one slot"),
    ("messages_entry_never_freed", MESSAGES,
     [("      if last then", "      if false then")],
     "a live entry has a slot"),
    ("messages_walk_kept_after_fill", MESSAGES,
     [("      n.walk := false;", "")],
     "a walk is outstanding exactly while its entry waits"),
    ("messages_no_merge", MESSAGES,
     [("        if !merged & Merges(slice[s].entry[e], r) then", "        if false then")],
     "one pending walk per page and generation"),
    ("messages_marked_walks_never_filled", MESSAGES,
     [("      slice[s].entry[e].walk", "      slice[s].entry[e].walk & !slice[s].entry[e].no_install")],
     "deadlock"),
    ("messages_walker_silent", MESSAGES,
     [("      slice[s].entry[e].walk", "      false")],
     'liveness property "every request is answered', NO_DEADLOCK_CHECK),
    ("pipe_partner_frame_invariant", PIPE, flag("WRITE_BACK_PARTNER"),
     "a valid tag has its frame in the frame macro outside a fill"),
    ("pipe_could_miss_without_e7", PIPE,
     [("  return (IsLookup(e5) ? 1 : 0) + (IsLookup(e6) ? 1 : 0) + (IsLookup(e7) ? 1 : 0);",
       "  return (IsLookup(e5) ? 1 : 0) + (IsLookup(e6) ? 1 : 0);")],
     "miss with no free"),
    ("pipe_answer_ignores_reservations", PIPE,
     [("      if queued[q.port] + Inside(q.port) + entering[q.port] < OUTQ_DEPTH then",
       "      if queued[q.port] < OUTQ_DEPTH then")],
     "output queue overflow"),
    ("pipe_ready_ignores_write_slot", PIPE,
     [("                    & e7.kind != FILL_READ", "")],
     "lookup presented while a write slot enters"),
    ("pipe_slot_kept_after_answer", PIPE,
     [("        ClearSlot(slot[k]);", "")],
     "a used slot names a live entry and a waiting lookup"),
    ("pipe_response_not_queued", PIPE,
     [("    request[old_e8.port][old_e8.tag].state := REQ_QUEUE;", "")],
     "a lookup is in one place"),
    ("pipe_no_merge_victim_ignores_page", PIPE,
     [("        if !merged", "        if false"),
      ("          assert !(tag_ram[w].valid & tag_ram[w].page = r.page & tag_ram[w].generation = r.generation)",
       "          assert true"),
      ("      if !found & tag_ram[w].valid & tag_ram[w].page = n.page & tag_ram[w].generation = n.generation then",
       "      if false then")],
     "a set holds a page and generation in one way at most"),
    ("pipe_fill_presented_twice", PIPE,
     [("    entry[e].walk := false;", "")],
     "a fill is presented only for a waiting entry"),
    ("pipe_marked_walks_never_filled", PIPE,
     [("    entry[e].walk & !fill_in.valid", "    entry[e].walk & !fill_in.valid & !entry[e].no_install")],
     "deadlock"),
    ("pipe_walker_silent", PIPE,
     [("    entry[e].walk & !fill_in.valid", "    false")],
     'liveness property "every lookup is answered', NO_DEADLOCK_CHECK),

    # witnesses of decisions, for the testbench
    ("witness_two_walks_one_page", MESSAGES,
     [('liveness "every request is answered and the invalidation completes"',
       'invariant "witness: two walks for one page in two generations"\n'
       '  !exists s: SliceId do exists e: Entry do exists f: Entry do\n'
       '    slice[s].entry[e].state = WAIT & slice[s].entry[f].state = WAIT\n'
       '    & slice[s].entry[e].page = slice[s].entry[f].page\n'
       '    & slice[s].entry[e].generation != slice[s].entry[f].generation\n'
       '  end end end;\n'
       'liveness "every request is answered and the invalidation completes"')],
     "witness: two walks"),
    ("witness_page_in_two_ways", PIPE,
     [('liveness "every lookup is answered"',
       'invariant "witness: one page in two ways of two generations"\n'
       '  !exists v: Way do exists w: Way do\n'
       '    tag_ram[v].valid & tag_ram[w].valid & tag_ram[v].page = 0 & tag_ram[w].page = 0\n'
       '    & tag_ram[v].generation != tag_ram[w].generation\n'
       '  end end;\n'
       'liveness "every lookup is answered"')],
     "witness: one page in two ways"),
]

# Not part of make model. All three pass: the no-install mark is not needed for
# correct frames, and a fill never finds its own page and generation in the set.
FINDINGS = [
    ("pipe_fill_never_finds_its_page", PIPE,
     [("      if !found & tag_ram[w].valid & tag_ram[w].page = n.page & tag_ram[w].generation = n.generation then",
       "      if !found & tag_ram[w].valid & tag_ram[w].page = n.page & tag_ram[w].generation = n.generation then\n"
       "        error \"fill finds its page and generation in the set\";")],
     None),
    ("messages_without_mark", MESSAGES,
     [("        slice[s].entry[e].no_install := true;", "        slice[s].entry[e].no_install := false;")],
     None),
    ("pipe_without_mark", PIPE,
     [("      entry[e].no_install := true;", "      entry[e].no_install := false;")],
     None),
]


def apply_edits(text, edits, name):
    lines = text.split("\n")
    for old, new in edits:
        hits = [i for i, line in enumerate(lines) if line == old]
        if len(hits) != 1:
            raise SystemExit(f"{name}: edit matches {len(hits)} lines: {old.strip()}")
        lines[hits[0]] = new
    return "\n".join(lines)


def compile_verifier(name, model, edits, options, build, threads):
    source = build / f"{name}.m"
    source.write_text(apply_edits(model.read_text(), edits, name))
    verifier = build / name
    subprocess.run(["rumur", "--quiet", "--threads", str(threads), "--colour", "off",
                    *options, "--output", str(verifier) + ".c", str(source)], check=True)
    subprocess.run(["cc", "-std=c11", "-O2", "-mcx16", "-o", str(verifier),
                    str(verifier) + ".c", "-lpthread"], check=True)


def run(name, expected, build, timeout):
    verifier = build / name
    start = time.monotonic()
    log = build / f"{name}.log"
    with open(log, "w") as out:
        try:
            code = subprocess.run([str(verifier)], stdout=out, stderr=subprocess.STDOUT,
                                  timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            code = None
    seconds = time.monotonic() - start
    text = log.read_text()

    found = re.search(r"(\d+) states, (\d+) rules fired", text)
    states = int(found.group(1)) if found else None
    rules = int(found.group(2)) if found else None
    if code is None:
        verdict, ok = "time-out", False
    elif expected is None:
        ok = code == 0 and "No error found" in text
        verdict = "pass" if ok else "FAIL"
    else:
        ok = code != 0 and "error(s) found" in text and expected in text
        verdict = "fails as expected" if ok else "FAIL (expected: " + expected + ")"
    return ok, verdict, states, rules, seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/murphi")
    parser.add_argument("--threads", type=int, default=4, choices=range(1, 5))
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--only", nargs="*", help="run names")
    parser.add_argument("--findings", action="store_true", help="also run the checks behind the findings")
    args = parser.parse_args()

    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    runs = RUNS + FINDINGS if args.findings else RUNS
    selected = [r for r in runs if not args.only or r[0] in args.only]
    if not selected:
        raise SystemExit("no run selected")

    # Verifiers are compiled one per thread, then run one at a time on all threads.
    with ThreadPoolExecutor(max_workers=args.threads) as pool:
        builds = [pool.submit(compile_verifier, name, model, edits, options[0] if options else [],
                              build, args.threads)
                  for name, model, edits, expected, *options in selected]
        for job in builds:
            job.result()

    failed = 0
    print(f"{'run':40} {'result':20} {'states':>10} {'rules':>10} {'seconds':>8}")
    for name, model, edits, expected, *options in selected:
        ok, verdict, states, rules, seconds = run(name, expected, build, args.timeout)
        failed += not ok
        print(f"{name:40} {verdict:20} {states if states is not None else '-':>10} "
              f"{rules if rules is not None else '-':>10} {seconds:8.1f}", flush=True)

    print(f"MODEL {'FAIL' if failed else 'PASS'}: {len(selected) - failed} of {len(selected)} as expected")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
