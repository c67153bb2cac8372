#!/usr/bin/env python3
import argparse
import bisect
import sys
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from atc_model import (  # noqa: E402
    COUNTER_MASK, ENDPOINT_RESERVED, GATE_HOLDOFF_RESET, GENERATION_MASK,
    GENERATION_SHIFT, ID_VALUE, PAGE_SHIFTS, REGION_RESERVED, REG_FILLS, REG_FILL_DROPPED,
    REG_GATE_HOLDOFF, REG_ID, REG_INV_CMD, REG_INV_STATUS, REG_RX_FAULTS,
    REG_RX_REQUESTS, REG_TEST_CTRL, REG_TX_FAULTS, REG_TX_REQUESTS,
    REG_WALKS, Endpoint, answer, hash_index, region_hi_write,
    table_address, translate)

PORTS = {"0": 0, "1": 1, "tx": 0, "rx": 1}
WORD_MASK = (1 << 64) - 1
MAX_REPORTED = 20


class TraceError(Exception):
    pass


@dataclass(eq=False)
class Request:
    line: int
    port: int
    tag: int
    endpoint: int
    offset: int
    length: int
    access: int
    version: int
    cache: tuple = ()


@dataclass(eq=False)
class WalkSeen:
    line: int
    id: int
    page: tuple
    first_version: int
    access: int  # register accesses seen before it


@dataclass(eq=False)
class Fill:
    line: int
    id: int
    frame: int
    attr: int
    fault: int
    walk: WalkSeen | None = None


@dataclass
class Invalidation:
    region: int
    version: int
    wrap: bool
    done: bool = False


@dataclass
class Deferred:
    line: int
    retry: object
    message: str


class History:
    """Values of one table entry, each from the version that wrote it."""

    def __init__(self):
        self.changes = [(0, {0})]
        self.starts = [0]

    def set(self, version, words):
        if self.changes[-1][0] == version:
            self.changes[-1] = (version, set(words))
        else:
            self.changes.append((version, set(words)))
            self.starts.append(version)

    @property
    def current(self):
        return self.changes[-1][1]

    def during(self, first, last):
        number = max(bisect.bisect_right(self.starts, first) - 1, 0)
        while number < len(self.changes):
            start, words = self.changes[number]
            if start > last:
                return
            number += 1
            end = self.changes[number][0] - 1 if number < len(self.changes) else last
            low, high = max(start, first), min(end, last)
            if low <= high:
                for word in words:
                    yield low, word

    def generations(self, first, last):
        return {word >> GENERATION_SHIFT & 0xFFFF for _, word in self.during(first, last)}


@dataclass
class Counts:
    requests: list = field(default_factory=lambda: [0, 0])
    faults: list = field(default_factory=lambda: [0, 0])
    fills: int = 0
    walks: int = 0
    dropped: int = 0

    def snapshot(self):
        return {REG_TX_REQUESTS: self.requests[0], REG_RX_REQUESTS: self.requests[1],
                REG_TX_FAULTS: self.faults[0], REG_RX_FAULTS: self.faults[1],
                REG_FILLS: self.fills, REG_WALKS: self.walks,
                REG_FILL_DROPPED: self.dropped}


class TraceChecker:
    def __init__(self, miss_lines):
        self.miss_lines = miss_lines
        self.errors = []
        self.notes = set()
        self.totals = {"REQ": 0, "RSP": 0, "FILL": 0, "MISS": 0, "CFG": 0}
        self.deferred = []
        self.reset_clk()

    def reset_clk(self):
        self.version = getattr(self, "version", 0) + 1
        if hasattr(self, "endpoints"):
            for history in self.endpoints + self.regions:
                history.set(self.version, {0})
        else:
            self.endpoints = [History() for _ in range(256)]
            self.regions = [History() for _ in range(256)]
        self.staged_low = {0}
        self.test_ctrl = {0}
        self.gate_holdoff = {GATE_HOLDOFF_RESET}
        self.outstanding = {}
        self.known = {}
        self.unbound = [[] for _ in range(4)]
        self.walks = {}
        self.invalidations = []
        self.inv_confirm = None
        self.inv_uncertain = False
        self.floor = {}
        self.counts = Counts()
        self.counts_at_access = self.counts.snapshot()
        self.access_versions = [self.version]

    def error(self, line, message):
        self.errors.append((line, message))

    # TABLE VERSIONS

    def change_entry(self, history, words):
        self.version += 1
        history.set(self.version, words)

    def walk_generations(self, walk):
        """Generations that the requester of a walk can have read."""
        if walk.access + 1 < len(self.access_versions):
            last = self.access_versions[walk.access + 1]
        else:
            last = self.version
        return self.regions[walk.page[0]].generations(walk.first_version, last)

    def candidates(self, request, last, floor):
        key = (last, tuple(sorted(floor.items())))
        if request.cache and request.cache[0] == key:
            return request.cache[1]
        found = set()
        for first, endpoint_word in self.endpoints[request.endpoint].during(request.version, last):
            endpoint = Endpoint.decode(endpoint_word)
            if not endpoint.valid:
                found.add(translate(endpoint_word, 0, 0, 0, 0))
                continue
            low = max(first, floor.get(endpoint.region, 0))
            for _, region_word in self.regions[endpoint.region].during(low, last):
                found.add(translate(endpoint_word, region_word, request.offset,
                                    request.length, request.access))
        request.cache = (key, found)
        return found

    # RESPONSE MATCHING

    @staticmethod
    def expected(value, translation, access):
        frame, attr, fault = value
        if fault:
            return 0, 0, fault
        return answer(frame, attr, translation.iova, translation.size, access)

    def accepts(self, request, response, candidates):
        pages = [translation for translation in candidates if not translation.fault]
        for translation in candidates:
            if translation.fault and response == (0, 0, translation.fault):
                return True

        # translations already learned from fills
        for translation in pages:
            for value in self.known.get(translation.key, ()):
                if self.expected(value, translation, request.access) == response:
                    return True

        # a fill not yet tied to a page, bound only by an exact frame
        for slice_index in sorted({translation.slice for translation in pages}):
            for fill in self.unbound[slice_index]:
                value = (fill.frame, fill.attr, fill.fault)
                matching = [translation for translation in pages
                            if self.fill_may_serve(fill, translation)
                            and self.expected(value, translation, request.access) == response]
                if not matching:
                    continue
                if response[2] == 0:
                    self.unbound[slice_index].remove(fill)
                    for translation in matching:
                        self.known.setdefault(translation.key, []).append(value)
                return True
        return False

    def fill_may_serve(self, fill, translation):
        if fill.id >> 4 & 0x3 != translation.slice:
            return False
        if fill.walk is None:
            return True
        page = (translation.region, translation.size, translation.page)
        return (fill.walk.page == page
                and translation.generation in self.walk_generations(fill.walk))

    def describe(self, request, candidates):
        faults = sorted(translation.fault for translation in candidates if translation.fault)
        pages = sorted((translation.region, translation.generation, translation.size,
                        translation.page) for translation in candidates if not translation.fault)
        text = [f"fault {fault:#x}" for fault in faults]
        text += [f"region {region:#x} generation {generation:#x} size {size} page {page:#x}"
                 for region, generation, size, page in pages]
        return "; ".join(text) or "nothing"

    # TRACE LINES

    def request(self, line, fields):
        port, tag, endpoint, offset, length, access = fields
        request = Request(line, port, tag & 0xFFFF, endpoint & 0xFF, offset, length,
                          access & 0xFF, self.version)
        self.outstanding.setdefault((port, request.tag), []).append(request)
        self.counts.requests[port] += 1

    def response(self, line, fields):
        port, tag, frame, attr, fault = fields
        waiting = self.outstanding.get((port, tag & 0xFFFF))
        if not waiting:
            self.error(line, f"response port {port} tag {tag:#x} has no outstanding request")
            return
        if fault:
            self.counts.faults[port] += 1
        answer_seen = (frame, attr, fault)
        floor = dict(self.floor)
        for request in waiting:
            if self.accepts(request, answer_seen, self.candidates(request, self.version, floor)):
                waiting.remove(request)
                return

        # a table write may act before its acknowledge is printed
        request = waiting.pop(0)
        first_version = self.version

        def retry():
            return self.accepts(request, answer_seen,
                                self.candidates(request, self.version, floor))

        candidates = self.candidates(request, first_version, floor)
        message = (f"response frame {frame:#x} attr {attr:#x} fault {fault:#x} to the request"
                   f" of line {request.line} does not match: {self.describe(request, candidates)}")
        self.deferred.append(Deferred(line, retry, message))

    def miss(self, line, fields):
        walk_id, region, vpn, size, access = fields
        size &= 0x3
        low_bits = PAGE_SHIFTS[size] - 12
        page = vpn >> low_bits
        if vpn & ((1 << low_bits) - 1):
            self.error(line, f"walk vpn {vpn:#x} is not the first 4 KiB of its page")
        if hash_index(page, region) & 0x3 != walk_id >> 4 & 0x3:
            self.error(line, f"walk id {walk_id:#x} names a slice that the page does not hash to")
        if walk_id in self.walks:
            self.error(line, f"walk id {walk_id:#x} reused before its fill")
        self.counts.walks += 1
        key = (region, size, page)

        # some request in flight must need this page
        waiting = [request for requests in self.outstanding.values() for request in requests]

        def needers(last):
            return [request for request in waiting
                    if any(not translation.fault
                           and (translation.region, translation.size, translation.page) == key
                           for translation in self.candidates(request, last, self.floor))]

        matching = needers(self.version)
        first_version = min((request.version for request in matching), default=self.version)
        walk = WalkSeen(line, walk_id, key, first_version, len(self.access_versions) - 1)

        def needed(found=None):
            return any(request.access == access for request in found or needers(self.version))

        if not needed(matching):
            self.deferred.append(Deferred(line, needed, f"walk {walk_id:#x} for region {region:#x}"
                                          f" page {page:#x} size {size} access {access:#x}"
                                          " is needed by no request in flight"))

        # two walks of one page need a generation change between them
        for other in self.walks.values():
            if other.page != key:
                continue
            since = other.first_version

            def separated(since=since):
                history = self.regions[region]
                return bool(history.generations(since + 1, self.version)
                            - history.generations(since, since))

            if not separated():
                self.deferred.append(Deferred(line, separated, f"second walk of region {region:#x}"
                                              f" page {page:#x} while walk {other.id:#x} of line"
                                              f" {other.line} is pending"))
        self.walks[walk_id] = walk

    def fill(self, line, fields):
        fill_id, frame, attr, fault = fields
        self.counts.fills += 1
        if fault and fault < 0x10:
            self.error(line, f"walker fault {fault:#x} is below 0x10")
        fill = Fill(line, fill_id, frame, attr, fault)
        if self.miss_lines:
            walk = self.walks.pop(fill_id, None)
            if walk is None:
                self.counts.dropped += 1
                return
            fill.walk = walk
        self.unbound[fill_id >> 4 & 0x3].append(fill)

    # REGISTER PORT

    def register_write(self, line, address, data, cut):
        address &= 0xFFF8
        data &= WORD_MASK
        decoded = table_address(address)
        if decoded:
            table, index, half = decoded
            if table == "endpoint":
                history = self.endpoints[index]
                self.change_entry(history, {data} | (history.current if cut else set()))
            elif half == "low":
                self.staged_low = {data} | (self.staged_low if cut else set())
            else:
                history = self.regions[index]
                words = {region_hi_write(stored, low, data, control & 1)
                         for stored in history.current
                         for low in self.staged_low
                         for control in self.test_ctrl}
                self.change_entry(history, words | (history.current if cut else set()))
            return
        if address == REG_GATE_HOLDOFF:
            self.gate_holdoff = {data & 0xFF} | (self.gate_holdoff if cut else set())
        elif address == REG_TEST_CTRL:
            self.test_ctrl = {data & 1} | (self.test_ctrl if cut else set())
        elif address == REG_INV_CMD:
            if cut:
                self.inv_uncertain = True
                history = self.regions[data & 0xFF]
                self.change_entry(history, history.current
                                  | {self.bumped(word) for word in history.current})
            else:
                self.start_invalidation(line, data & 0xFF)
                self.inv_confirm = data & 0xFF

    @staticmethod
    def bumped(word):
        generation = ((word & GENERATION_MASK) >> GENERATION_SHIFT) + 1 & 0xFFFF
        return word & ~GENERATION_MASK | generation << GENERATION_SHIFT

    def register_read(self, line, address, data):
        address &= 0xFFF8
        decoded = table_address(address)
        if decoded:
            table, index, half = decoded
            history = (self.endpoints if table == "endpoint" else self.regions)[index]
            reserved = ENDPOINT_RESERVED if table == "endpoint" else REGION_RESERVED
            shift = 64 if half == "high" else 0
            matching = {word for word in history.current
                        if data in (word >> shift & WORD_MASK,
                                    (word & ~reserved) >> shift & WORD_MASK)}
            if not matching:
                options = ", ".join(f"{word >> shift & WORD_MASK:#x}" for word in sorted(history.current))
                self.error(line, f"read of {address:#06x} gave {data:#x}, expected {options}")
            else:
                history.set(self.version, matching)
            return

        if address == REG_ID:
            self.expect_read(line, address, data, {ID_VALUE})
        elif address == REG_GATE_HOLDOFF:
            self.gate_holdoff = self.expect_read(line, address, data, self.gate_holdoff)
        elif address == REG_TEST_CTRL:
            self.test_ctrl = self.expect_read(line, address, data, self.test_ctrl)
        elif address == REG_INV_STATUS:
            self.check_inv_status(line, data)
        elif address in self.counts_at_access:
            self.check_counter(line, address, data)
        else:
            self.expect_read(line, address, data, {0})

    def expect_read(self, line, address, data, allowed):
        if data in allowed:
            return {data}
        options = ", ".join(f"{value:#x}" for value in sorted(allowed))
        self.error(line, f"read of {address:#06x} gave {data:#x}, expected {options}")
        return allowed

    def check_counter(self, line, address, data):
        if address == REG_WALKS and not self.miss_lines:
            self.notes.add("WALKS reads unchecked without MISS lines")
            return
        if address == REG_FILL_DROPPED and not self.miss_lines:
            self.notes.add("FILL_DROPPED reads unchecked without MISS lines")
            return
        low = self.counts_at_access[address]
        high = self.counts.snapshot()[address]
        if (data - low) & COUNTER_MASK > high - low:
            self.error(line, f"counter {address:#06x} read {data:#x}, expected {low:#x} to {high:#x}")

    # INVALIDATION

    def start_invalidation(self, line, region):
        for invalidation in self.invalidations:
            self.complete(invalidation)
        history = self.regions[region]
        words = {self.bumped(word) for word in history.current}
        wrap = any(not word & GENERATION_MASK for word in words)
        self.change_entry(history, words)
        self.invalidations.append(Invalidation(region, self.version, wrap))

        # no entry of an earlier generation zero survives the scrub
        if wrap:
            for key in [key for key in self.known if key[:2] == (region, 0)]:
                del self.known[key]

    def complete(self, invalidation):
        if invalidation.done:
            return
        invalidation.done = True
        self.floor[invalidation.region] = max(self.floor.get(invalidation.region, 0),
                                              invalidation.version)

    def invalidate_line(self, line, region):
        if self.inv_confirm == region:
            self.inv_confirm = None
            return

        # a trace without the INV_CMD write line
        self.start_invalidation(line, region)
        self.after_access()

    def invalidation_done(self, line):
        if not self.invalidations:
            self.error(line, "INVDONE with no invalidation started")
        for invalidation in self.invalidations:
            self.complete(invalidation)

    def check_inv_status(self, line, data):
        if self.inv_uncertain:
            self.notes.add("INV_STATUS reads after a cut INV_CMD write unchecked")
            return
        busy, scrub, count = data & 1, data >> 1 & 1, data >> 16 & 0xFFFF
        started = len(self.invalidations)
        done = sum(invalidation.done for invalidation in self.invalidations)
        if data & ~0xFFFF0003:
            self.error(line, f"INV_STATUS {data:#x} sets reserved bits")
        if not busy:
            if count != started & 0xFFFF:
                self.error(line, f"INV_STATUS idle with count {count:#x}, expected {started & 0xFFFF:#x}")
            for invalidation in self.invalidations:
                self.complete(invalidation)
            if scrub:
                self.error(line, "INV_STATUS shows a scrub while idle")
            return
        if done == started:
            self.error(line, "INV_STATUS busy with every invalidation complete")
        elif not done <= count <= started - 1 and (count - done) & 0xFFFF > started - 1 - done:
            self.error(line, f"INV_STATUS count {count:#x} outside {done:#x} to {started - 1:#x}")
        if scrub and not self.invalidations[-1].wrap:
            self.error(line, "INV_STATUS shows a scrub for an invalidation that does not wrap")

    # DRIVER

    def run(self, lines):
        for number, text in lines:
            self.line(number, text)
        self.finish(lines[-1][0] if lines else 0)

    def line(self, number, text):
        words = text.split()
        kind = words[1] if len(words) > 1 else ""
        try:
            if kind == "REQ":
                self.totals["REQ"] += 1
                self.request(number, [parse_port(words[2])] + numbers(words[3:8], 5))
            elif kind == "RSP":
                self.totals["RSP"] += 1
                self.response(number, [parse_port(words[2])] + numbers(words[3:7], 4))
            elif kind == "MISS":
                self.totals["MISS"] += 1
                self.miss(number, numbers(words[2:7], 5))
            elif kind == "FILL":
                self.totals["FILL"] += 1
                self.fill(number, numbers(words[2:6], 4))
            elif kind == "CFG":
                self.totals["CFG"] += 1
                self.register(number, words)
            elif kind == "INV":
                self.invalidate_line(number, numbers(words[2:3], 1)[0] & 0xFF)
            elif kind == "INVDONE":
                self.invalidation_done(number)
            elif kind == "RST":
                self.reset_line(number, words)
            else:
                raise TraceError(f"unknown trace line kind {kind!r}")
        except TraceError as problem:
            self.error(number, str(problem))

    def register(self, number, words):
        if len(words) != 5 or words[2] not in ("W", "R", "X"):
            raise TraceError("CFG needs W, R or X, an address and data")
        address, data = numbers(words[3:5], 2)
        if words[2] == "R":
            self.register_read(number, address, data)
        else:
            self.register_write(number, address, data, cut=words[2] == "X")
        self.after_access()

    def after_access(self):
        self.counts_at_access = self.counts.snapshot()
        self.access_versions.append(self.version)

        # checks that waited for this access get their one retry
        pending, self.deferred = self.deferred, []
        for item in pending:
            if not item.retry():
                self.error(item.line, item.message)

    def reset_line(self, number, words):
        domain = words[2] if len(words) > 2 else ""
        if domain == "clk":
            for item in self.deferred:
                self.error(item.line, item.message)
            self.deferred = []
            self.reset_clk()
        elif domain != "cfg":
            raise TraceError("RST needs clk or cfg")

    def finish(self, last_line):
        for item in self.deferred:
            if not item.retry():
                self.error(item.line, item.message)
        self.deferred = []
        for requests in self.outstanding.values():
            for request in requests:
                self.error(request.line, f"request port {request.port} tag {request.tag:#x}"
                           " got no response")
        if self.miss_lines:
            for walk in self.walks.values():
                self.error(walk.line, f"walk {walk.id:#x} never filled")
        if not self.totals["REQ"]:
            self.error(last_line, "trace has no REQ line")


def numbers(words, count):
    if len(words) != count:
        raise TraceError(f"expected {count} fields, got {len(words)}")
    try:
        return [int(word, 16) for word in words]
    except ValueError as problem:
        raise TraceError(f"bad hex field: {problem}") from None


def parse_port(word):
    if word.lower() not in PORTS:
        raise TraceError(f"bad port {word!r}")
    return PORTS[word.lower()]


def trace_lines(stream):
    lines = []
    for number, text in enumerate(stream, 1):
        start = text.find("TRACE ")
        if start >= 0:
            lines.append((number, text[start:].strip()))
    return lines


def check(stream):
    lines = trace_lines(stream)
    checker = TraceChecker(miss_lines=any(text.split()[1:2] == ["MISS"] for _, text in lines))
    checker.run(lines)
    return checker


def main():
    parser = argparse.ArgumentParser(
        description="Check a testbench transaction trace against the reference model.")
    parser.add_argument("trace", help="simulation log with TRACE lines, or - for stdin")
    arguments = parser.parse_args()

    if arguments.trace == "-":
        checker = check(sys.stdin)
    else:
        with open(arguments.trace, encoding="utf-8", errors="replace") as stream:
            checker = check(stream)

    totals = ", ".join(f"{count} {kind}" for kind, count in checker.totals.items())
    for note in sorted(checker.notes):
        print(f"note: {note}")
    if not checker.miss_lines:
        print("note: no MISS lines, so walks, merges and dropped fills are not checked")
    if checker.errors:
        for line, message in sorted(checker.errors)[:MAX_REPORTED]:
            print(f"TRACE FAIL line {line}: {message}")
        print(f"TRACE FAIL {len(checker.errors)} errors ({totals})")
        return 1
    print(f"TRACE PASS ({totals})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
