import heapq
import random
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import compare_trace  # noqa: E402
from model.atc_model import (  # noqa: E402
    PAGE_SHIFTS, REG_FILLS, REG_FILL_DROPPED, REG_INV_CMD, REG_INV_STATUS,
    REG_RX_FAULTS, REG_RX_REQUESTS, REG_TEST_CTRL, REG_TX_FAULTS,
    REG_TX_REQUESTS, REG_WALKS, AtcModel, Endpoint, Region)

CASES = ROOT / "tests" / "cases" / "model"
SCRIPT = ROOT / "model" / "compare_trace.py"


def run_checker(lines):
    return compare_trace.check(lines)


def errors_of(path, drop_misses=False):
    lines = path.read_text().splitlines()
    if drop_misses:
        lines = [line for line in lines if " MISS " not in line]
    return [f"line {line}: {message}" for line, message in sorted(run_checker(lines).errors)]


# HAND-MADE TRACES

def test_good_trace_passes():
    assert errors_of(CASES / "good.trace") == []


def test_good_trace_passes_without_walks():
    assert errors_of(CASES / "good.trace", drop_misses=True) == []


@pytest.mark.parametrize("name, expected", [
    ("bad_frame", "line 28: response frame 0x12346"),
    ("bad_fault_priority", "line 23: response frame 0x0 attr 0x0 fault 0x3"),
    ("bad_page_cross", "line 20: response frame 0x0 attr 0x0 fault 0x4"),
    ("bad_no_response", "line 19: request port 0 tag 0x6 got no response"),
    ("bad_stale_hit", "line 58: response frame 0x12345"),
    ("bad_duplicate_walk", "line 18: second walk of region 0x1 page 0x40005"),
    ("bad_merge_generation", "line 12: response frame 0x12345"),
    ("bad_early_completion", "line 12: response frame 0x12345"),
])
def test_bad_trace_fails(name, expected):
    errors = errors_of(CASES / f"{name}.trace")
    assert errors
    assert errors[0].startswith(expected)


def test_command_exit_codes():
    good = subprocess.run([sys.executable, SCRIPT, CASES / "good.trace"],
                          capture_output=True, text=True)
    bad = subprocess.run([sys.executable, SCRIPT, CASES / "bad_frame.trace"],
                         capture_output=True, text=True)
    assert good.returncode == 0
    assert good.stdout.splitlines()[-1].startswith("TRACE PASS")
    assert bad.returncode == 1
    assert "TRACE FAIL line 28" in bad.stdout


def test_empty_trace_fails():
    assert run_checker(["BENCH PASS"]).errors


def test_malformed_line_fails():
    checker = run_checker(["TRACE REQ 0 1 3 10 8", "TRACE RSP 0 1 0 0 1"])
    assert any("expected 5 fields" in message for _, message in checker.errors)


def test_prefixed_lines_are_read():
    lines = ["[1200 ns] TRACE REQ 0 1 3 10 8 1", "[1210 ns] TRACE RSP 0 1 0 0 1"]
    assert run_checker(lines).errors == []


# GENERATED TRACES

class TraceBench:
    """Drives the model with bench-like timing and prints the trace."""

    def __init__(self, seed, miss_lines):
        self.random = random.Random(seed)
        self.model = AtcModel()
        self.miss_lines = miss_lines
        self.lines = []
        self.time = 0
        self.events = []
        self.order = 0
        self.tag = [0, 0]
        self.outstanding = [0, 0]
        self.requests = [0, 0]
        self.faults = [0, 0]
        self.page_table = [0] * 256
        self.walks_pending = set()
        self.register_free = 0
        self.invalidation_pending = False
        self.wraps = 0
        self.script = []

    def emit(self, text):
        self.lines.append(f"TRACE {text}")

    def after(self, delay, action):
        self.order += 1
        heapq.heappush(self.events, (self.time + delay, self.order, action))

    # RESPONSES

    def collect(self):
        for response in self.model.pop_responses():
            self.outstanding[response.port] -= 1
            if response.fault:
                self.faults[response.port] += 1
            self.emit(f"RSP {response.port} {response.tag:x} {response.frame:x}"
                      f" {response.attr:x} {response.fault:x}")

    # REQUESTS

    def request(self, port):
        generator = self.random
        endpoint = generator.choice([1, 2, 3, 4, 5, 9])
        page = generator.choice([generator.randrange(48), generator.randrange(1 << 12)])
        offset = page << 12 | generator.randrange(0, 0x1000, 8)
        length = generator.choice([8, 8, 8, 64, 0x100, 0, 0x20])
        access = generator.choice([1, 1, 1, 2, 2, 4, 8, 0x11])
        tag = self.tag[port] = (self.tag[port] + 1) & 0xFFFF
        self.emit(f"REQ {port} {tag:x} {endpoint:x} {offset:x} {length:x} {access:x}")
        self.outstanding[port] += 1
        self.requests[port] += 1

        def lookup():
            self.model.lookup(port, tag, endpoint, offset, length, access)
            self.collect()
        self.after(generator.randint(1, 6), lookup)

    # WALKER

    def walker(self):
        walk = self.model.take_walk()
        if walk is None:
            return
        self.walks_pending.add(walk.id)
        if self.miss_lines:
            self.emit(f"MISS {walk.id:x} {walk.region:x} {walk.vpn:x} {walk.size:x} {walk.access:x}")
        version = self.page_table[walk.region]

        def fill():
            self.walks_pending.discard(walk.id)
            frame, attr, fault = self.translation(walk, version)
            self.emit(f"FILL {walk.id:x} {frame:x} {attr:x} {fault:x}")
            self.model.fill(walk.id, frame, attr, fault)
            self.collect()
        self.after(self.random.randint(2, 40), fill)

    @staticmethod
    def translation(walk, version):
        mixed = (walk.region * 0x9E37_79B1 ^ walk.vpn * 0x85EB_CA6B ^ version * 0xC2B2_AE35)
        if mixed % 17 == 0:
            return 0, 0, 0x10 + mixed % 3
        low_bits = PAGE_SHIFTS[walk.size] - 12
        frame = (mixed >> 3) & ((1 << 40) - 1) & ~((1 << low_bits) - 1)
        permissions = 0x1 if mixed % 5 == 0 else 0xF
        return frame, 0xA0 | permissions, 0

    def stray_fill(self):
        walk_id = self.random.randrange(64)
        if walk_id in self.walks_pending:
            return
        entry = self.model.slices[walk_id >> 4 & 3].entries
        if (walk_id & 0xF) < len(entry) and entry[walk_id & 0xF].state != "FREE":
            return
        self.emit(f"FILL {walk_id:x} 1 f 0")
        self.model.fill(walk_id, 1, 0xF)
        self.collect()

    # REGISTER PORT

    def access(self, kind, address, data=0):
        """One register access: done on the clk side now, printed at its acknowledge."""
        if kind == "W":
            if address == REG_INV_CMD:
                self.page_table[data & 0xFF] += 1
                self.wraps += self.model.generation(data & 0xFF) == 0xFFFF
            self.model.write(address, data)
        else:
            data = self.read(address)
        delay = self.random.randint(2, 15)

        def acknowledge():
            if kind == "W" and self.model.write_pending:
                self.after(1, acknowledge)
                return
            self.emit(f"CFG {kind} {address:x} {data:x}")
            if kind == "W" and address == REG_INV_CMD:
                self.emit(f"INV {data & 0xFF:x}")
                self.invalidation_pending = True
            if kind == "R" and address == REG_INV_STATUS and not data & 1:
                if self.invalidation_pending:
                    self.emit("INVDONE")
                    self.invalidation_pending = False
            self.register_free = self.time + 4
        self.register_free = 1 << 60
        self.after(delay, acknowledge)

    def read(self, address):
        own = {REG_TX_REQUESTS: self.requests[0], REG_RX_REQUESTS: self.requests[1],
               REG_TX_FAULTS: self.faults[0], REG_RX_FAULTS: self.faults[1]}
        if address in own:
            return own[address]
        return self.model.read(address)

    def setup(self):
        regions = {
            1: Region(0x4000_0000, 1 << 30, 0, 0, True),
            2: Region(0x8000_0000, 1 << 34, 0, 2, True),
            3: Region(0x1_0000_0000, 1 << 36, 0, 1, True),
            4: Region(0x2_0000_0000, 1 << 38, 0, 3, True),
            5: Region(0x3000, 1 << 20, 0, 0, False),
        }
        endpoints = {
            1: Endpoint(0x5000, 1, 0xF, True),
            2: Endpoint(0x0, 2, 0x3, True),
            3: Endpoint(0x10_0000, 3, 0xF, True),
            4: Endpoint(0x1000, 4, 0x1, True),
            5: Endpoint(0x0, 5, 0xF, True),
        }
        script = []
        for number, region in regions.items():
            word = region.encode()
            script.append(("W", 0x2000 + 16 * number, word & ((1 << 64) - 1)))
            script.append(("W", 0x2008 + 16 * number, word >> 64))
        for number, endpoint in endpoints.items():
            script.append(("W", 0x1000 + 8 * number, endpoint.encode()))

        # region 1 two invalidations before its generation wraps
        high = regions[1].encode() >> 64 | 0xFFFE << 36
        script += [("W", REG_TEST_CTRL, 1), ("W", 0x2010, regions[1].encode() & ((1 << 64) - 1)),
                   ("W", 0x2018, high), ("W", REG_TEST_CTRL, 0)]
        self.script = script

    def random_access(self):
        generator = self.random
        choice = generator.random()
        if self.invalidation_pending:
            return ("R", REG_INV_STATUS)
        if choice < 0.35:
            return ("W", REG_INV_CMD, generator.choice([1, 1, 2, 3, 4]))
        if choice < 0.5:
            endpoint = Endpoint(generator.choice([0x5000, 0x9000]), 1, 0xF, True)
            return ("W", 0x1008, endpoint.encode())
        if choice < 0.6:
            region = Region(0x8000_0000, 1 << 34, 0, generator.choice([1, 2]), True).encode()
            return ("W", 0x2020, region & ((1 << 64) - 1))
        if choice < 0.65:
            region = Region(0x8000_0000, 1 << 34, 0, generator.choice([1, 2]), True).encode()
            return ("W", 0x2028, region >> 64)
        return ("R", generator.choice([REG_TX_REQUESTS, REG_RX_REQUESTS, REG_TX_FAULTS,
                                       REG_RX_FAULTS, REG_WALKS, REG_FILLS, REG_FILL_DROPPED,
                                       REG_INV_STATUS, 0x1008, 0x2018, 0x2028, 0x0]))

    def run(self, cycles):
        self.setup()
        for self.time in range(cycles + 2000):
            traffic = 200 < self.time < cycles
            while self.events and self.events[0][0] <= self.time:
                heapq.heappop(self.events)[2]()
            if self.time >= self.register_free:
                if self.script:
                    self.access(*self.script.pop(0))
                elif traffic:
                    self.access(*self.random_access())
            if traffic:
                for port in (0, 1):
                    if self.outstanding[port] < 24 and self.random.random() < 0.6:
                        self.request(port)
                if self.random.random() < 0.01:
                    self.stray_fill()
            if self.random.random() < 0.5:
                self.walker()

        # final reads once everything has drained
        assert self.outstanding == [0, 0]
        for address in (REG_TX_REQUESTS, REG_RX_REQUESTS, REG_TX_FAULTS, REG_RX_FAULTS,
                        REG_WALKS, REG_FILLS, REG_FILL_DROPPED, REG_INV_STATUS):
            self.emit(f"CFG R {address:x} {self.read(address):x}")
        return self.lines


@pytest.fixture(scope="module")
def benches():
    benches = {}
    for seed in (1, 2, 3):
        for misses in (True, False):
            bench = benches[seed, misses] = TraceBench(seed, misses)
            bench.run(3000)
    return benches


@pytest.fixture(scope="module")
def generated(benches):
    return {key: bench.lines for key, bench in benches.items()}


@pytest.mark.parametrize("seed", [1, 2, 3])
@pytest.mark.parametrize("misses", [True, False])
def test_generated_trace_passes(benches, seed, misses):
    lines = benches[seed, misses].lines
    assert benches[seed, misses].wraps >= 1
    checker = run_checker(lines)
    assert checker.errors == []
    kinds = {line.split()[1] for line in lines}
    assert {"REQ", "RSP", "FILL", "CFG", "INV", "INVDONE"} <= kinds
    assert sum(" RSP " in line and not line.endswith(" 0") for line in lines) > 50


@pytest.mark.parametrize("misses", [True, False])
def test_corrupted_frame_fails(generated, misses):
    lines = list(generated[2, misses])
    generator = random.Random(7)
    hits = [number for number, line in enumerate(lines)
            if line.startswith("TRACE RSP") and line.endswith(" 0") and line.split()[4] != "0"]
    for number in generator.sample(hits, 5):
        words = lines[number].split()
        words[4] = f"{int(words[4], 16) ^ 1 << generator.randrange(40):x}"
        corrupted = lines[:number] + [" ".join(words)] + lines[number + 1:]
        assert run_checker(corrupted).errors, lines[number]


def test_lost_response_fails(generated):
    lines = list(generated[3, True])
    number = next(number for number, line in enumerate(lines) if line.startswith("TRACE RSP"))
    assert run_checker(lines[:number] + lines[number + 1:]).errors


# RESETS AND CUT ACCESSES

SETUP = ["TRACE CFG W 2010 40000000", "TRACE CFG W 2018 8000000000000100",
         "TRACE CFG W 1018 8301000000005000"]


@pytest.mark.parametrize("done", [True, False])
def test_cut_write_may_be_done(done):
    # endpoint 3 invalid only if the cut write took effect
    lines = SETUP + ["TRACE CFG X 1018 0", "TRACE REQ 0 1 3 10 8 1"]
    lines += ["TRACE RSP 0 1 0 0 1"] if done else [
        "TRACE MISS 10 1 40005 0 1", "TRACE FILL 10 12345 f 0", "TRACE RSP 0 1 12345 f 0"]
    assert run_checker(lines).errors == []
    read = "TRACE CFG R 1018 0" if done else "TRACE CFG R 1018 8301000000005000"
    assert run_checker(lines + [read]).errors == []
    assert run_checker(lines + [read, "TRACE CFG R 1018 5"]).errors


def test_clock_reset_drops_requests_and_tables():
    lines = SETUP + ["TRACE REQ 0 1 3 10 8 1", "TRACE MISS 10 1 40005 0 1", "TRACE RST clk",
                     "TRACE REQ 0 2 3 10 8 1", "TRACE RSP 0 2 0 0 1", "TRACE CFG R 28 1"]
    assert run_checker(lines).errors == []
    late = lines + ["TRACE FILL 10 12345 f 0", "TRACE RSP 0 1 12345 f 0"]
    assert any("no outstanding request" in message for _, message in run_checker(late).errors)
