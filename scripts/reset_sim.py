#!/usr/bin/env python3
import argparse
import fnmatch
import json
import re
import subprocess
import sys
import time
import traceback
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from scan_flush import (  # noqa: E402
    Library, Module, NetlistError, Parser, Source, build_cell_models, read_netlists, span_indices)

ROOT = Path(__file__).resolve().parent.parent
RESET_BENCH = ROOT / "tb/reset/reset_tb.sv"
RTL_MODELS = sorted((ROOT / "tb/models").glob("*.sv"))
SPEC = ROOT / "doc/spec.rst"
CONTROL_OUTPUTS = ["*valid", "*ready", "*ack", "busy", "*_done", "*_dropped", "scan_out"]
SETTLE_CYCLES = 400

# The register port is the only part of the top on cfg_clk, and chain 4 is
# the top's cfg_clk chain.
LEVELS = {
    "slice": {"design": "designs/atc_slice.json", "domains": {}},
    "top": {"design": "design.json", "domains": {"cfg_*": "cfg_clk", "scan_out[4]": "cfg_clk"}},
}


# LEVEL SETTINGS
def minimum_lengths(resets):
    text = SPEC.read_text()
    lengths = {}
    for reset in resets:
        match = re.search(rf"``{reset}``\s+must\s+be\s+low\s+for\s+at\s+least\s+(\d+)\s+``(\w+)``\s+cycles", text)
        if match is None:
            raise NetlistError(f"the specification gives no minimum length for {reset}")
        lengths[reset] = (match.group(2), int(match.group(1)))
    return lengths


def level_settings(level, module, rtl):
    preset = LEVELS[level]
    design = json.loads((ROOT / preset["design"]).read_text())
    clocks = {clock["port"]: round(clock["period_ns"] * 1000) for clock in design["clocks"]}
    resets = [design["reset"]["port"]] + [reset["port"] for reset in design.get("more_resets", [])]
    lengths = minimum_lengths(resets)
    for reset, (clock, _) in lengths.items():
        if clock not in clocks:
            raise NetlistError(f"{reset} is timed in {clock} cycles, which is no clock of {design['top']}")
    files = [ROOT / path for path in design["files"]] if rtl is None else list(rtl)
    return {
        "module": module or design["top"],
        "files": files,
        "clocks": clocks,
        "resets": lengths,
        "domains": preset["domains"],
    }


def rtl_ports(files, module):
    for path in files:
        source = Source(path, Path(path).read_text())
        parser = Parser(source)
        while parser.peek() is not None:
            if parser.take() != "module" or parser.peek() != module:
                continue
            parser.take()
            while parser.peek() == "import":
                while parser.take() != ";":
                    pass
            header = Module(module, path)
            parser.header(header)
            return [(name, header.directions[name], header.ranges[name]) for name in header.ports]
    raise NetlistError(f"no module {module} in the RTL")


def netlist_ports(modules, module):
    if module not in modules:
        raise NetlistError(f"no module {module} in the netlists")
    top = modules[module]
    return [(name, top.directions[name], top.ranges.get(name)) for name in top.ports]


# BENCH
def bit_names(name, span):
    if span is None:
        return [name]
    return [f"{name}[{index}]" for index in span_indices(span)]


def write_bench(work, settings, ports):
    clocks = settings["clocks"]
    inputs = []
    outputs = []
    lines = []
    for name, direction, span in ports:
        if direction not in ("input", "output"):
            raise NetlistError(f"port {name} is {direction}")
        if direction == "input" and name not in clocks:
            inputs.append((name, span))
        elif direction == "output":
            outputs.append((name, span))
    for name in clocks:
        if name not in [port[0] for port in ports]:
            raise NetlistError(f"{settings['module']} has no clock port {name}")
    for name in settings["resets"]:
        if name not in [port[0] for port in inputs]:
            raise NetlistError(f"{settings['module']} has no reset port {name}")

    input_bits = []
    for name, span in inputs:
        input_bits += bit_names(name, span)
    watched = []
    for name, span in outputs:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in CONTROL_OUTPUTS):
            watched += bit_names(name, span)
    if not watched:
        raise NetlistError(f"{settings['module']} has no control output")

    lines.append(f"reg [{len(input_bits) - 1}:0] inputs;")
    lines.append(f"wire [{len(watched) - 1}:0] watched;")
    for index, name in enumerate(clocks):
        period = clocks[name]
        lines.append(f"reg {name} = 1'b0;")
        lines.append(f"always begin #{period - period // 2} {name} = 1'b1; #{period // 2} {name} = 1'b0; end")
        lines.append(f"always @(negedge {name}) $fdisplay(log, \"S {index} %0t %b\", $time, watched);")
    for name, span in outputs:
        width = "" if span is None else f"[{span[0]}:{span[1]}] "
        lines.append(f"wire {width}out_{name};")
    connections = []
    position = len(input_bits)
    for name, direction, span in ports:
        if name in clocks:
            connections.append(f"  .{name} ({name})")
        elif direction == "input":
            width = len(bit_names(name, span))
            connections.append(f"  .{name} (inputs[{position - 1}:{position - width}])")
            position -= width
        else:
            connections.append(f"  .{name} (out_{name})")
    lines.append(f"{settings['module']} dut (")
    lines.append(",\n".join(connections))
    lines.append(");")
    lines.append("assign watched = {" + ", ".join(f"out_{name}" for name in watched) + "};")
    (work / "reset_dut.svh").write_text("\n".join(lines) + "\n")
    return input_bits, watched


# SCHEDULE
class Schedule:
    def __init__(self, settings, input_bits):
        self.clocks = settings["clocks"]
        self.input_bits = input_bits
        self.initial = {}
        for bit in input_bits:
            name = bit.split("[")[0]
            if name in settings["resets"]:
                self.initial[bit] = "x"
            else:
                self.initial[bit] = "1" if fnmatch.fnmatchcase(name, "*ready") else "0"
        self.changes = []

    def rising_edges(self, clock, start, stop):
        period = self.clocks[clock]
        low = period - period // 2
        first = max(0, (start - low) // period + 1)
        edges = []
        while low + first * period < stop:
            edges.append(low + first * period)
            first += 1
        return edges

    def quiet_time(self, earliest):
        # A change is kept a tenth of the fastest period away from every clock
        # edge, so that no flop or sampler sees it in the same time step.
        margin = min(self.clocks.values()) // 10
        time_point = earliest
        while True:
            near = False
            for period in self.clocks.values():
                offset = time_point % period
                low = period - period // 2
                if min(offset, period - offset, abs(offset - low)) < margin:
                    near = True
            if not near:
                return time_point
            time_point += margin // 2

    def pulse(self, resets, lengths, start):
        asserted = self.quiet_time(start)
        releases = {}
        for reset in resets:
            clock, cycles = lengths[reset]
            period = self.clocks[clock]
            last_edge = self.rising_edges(clock, asserted, asserted + (cycles + 1) * period)[cycles - 1]
            release = self.quiet_time(last_edge + period // 4)
            if len(self.rising_edges(clock, asserted, release)) != cycles:
                raise NetlistError(f"{reset} could not be held for exactly {cycles} {clock} edges")
            releases[reset] = release
            self.changes.append((asserted, reset, "0"))
            self.changes.append((release, reset, "1"))
        settle = max(SETTLE_CYCLES * min(self.clocks.values()), 20 * max(self.clocks.values()))
        return asserted, releases, max(releases.values()) + settle

    def write(self, path):
        levels = dict(self.initial)
        lines = ["0 " + "".join(levels[bit] for bit in self.input_bits)]
        for time_point, reset, level in sorted(self.changes):
            for bit in self.input_bits:
                if bit.split("[")[0] == reset:
                    levels[bit] = level
            lines.append(f"{time_point} " + "".join(levels[bit] for bit in self.input_bits))
        path.write_text("\n".join(lines) + "\n")


def plan(settings, input_bits):
    schedule = Schedule(settings, input_bits)
    lengths = settings["resets"]
    resets = list(lengths)
    phases = []
    # The first pulse starts before the first clock edge, while every flop
    # still holds x. An x on a reset pin for some cycles first would let the
    # RTL's if statements clear flops that the reset never reaches.
    asserted, releases, end = schedule.pulse(resets, lengths, 0)
    phases.append(("both" if len(resets) > 1 else resets[0], 0, asserted, releases, end))
    if len(resets) > 1:
        for reset in resets:
            begin = end
            asserted, releases, end = schedule.pulse([reset], lengths, begin)
            phases.append((f"{reset} alone", begin, asserted, releases, end))
    return schedule, phases, end


# JUDGEMENT
def output_domain(bit, settings):
    name = bit.split("[")[0]
    for pattern, clock in settings["domains"].items():
        if fnmatch.fnmatchcase(bit, pattern.replace("[", "[[]")) or (
                "[" not in pattern and fnmatch.fnmatchcase(name, pattern)):
            return clock
    return next(iter(settings["clocks"]))


def judge(settings, watched, phases, samples):
    clock_names = list(settings["clocks"])
    reset_of = {clock: reset for reset, (clock, _) in settings["resets"].items()}
    problems = []
    figures = []
    details = []
    for phase_name, begin, asserted, releases, end in phases:
        unknown_bits = []
        for position, bit in enumerate(watched):
            clock = output_domain(bit, settings)
            reset = reset_of.get(clock)
            start = releases[reset] if reset in releases else begin
            index = clock_names.index(clock)
            judged = [(time_point, values[position]) for sampler, time_point, values in samples
                      if sampler == index and start <= time_point < end]
            if not judged:
                problems.append(f"{phase_name}: {bit} was never sampled")
                continue
            unknown = [(time_point, level) for time_point, level in judged if level not in "01"]
            if unknown:
                first_time, level = unknown[0]
                unknown_bits.append(f"{bit} is {level} in {len(unknown)} of {len(judged)} samples "
                                    f"from {first_time} ps")
        if unknown_bits:
            shown = "; ".join(unknown_bits[:4])
            more = f"; and {len(unknown_bits) - 4} more bits" if len(unknown_bits) > 4 else ""
            problems.append(f"{phase_name}: {shown}{more}")
            details.append(f"{phase_name}: " + "; ".join(unknown_bits))
        figures.append(f"{phase_name}: asserted at {asserted} ps, released "
                       + ", ".join(f"{reset} at {release} ps" for reset, release in releases.items())
                       + f", judged until {end} ps")
    return problems, figures + details


def assertion_errors(output, first_release):
    errors = []
    lines = output.splitlines()
    for index, line in enumerate(lines):
        if not re.match(r"^(ERROR|FATAL)", line):
            continue
        moment = None
        for follow in lines[index:index + 3]:
            match = re.search(r"Time:\s*(\d+)", follow)
            if match:
                moment = int(match.group(1))
                break
        if moment is None or moment >= first_release:
            errors.append(line.strip())
    return errors


# RUN
def run(level, netlists, module, rtl, work, timeout):
    started = time.time()
    settings = level_settings(level, module, rtl)
    work.mkdir(parents=True, exist_ok=True)
    if netlists:
        modules = read_netlists(netlists)
        ports = netlist_ports(modules, settings["module"])
        masters = {instance.master for item in modules.values() for instance in item.instances} - set(modules)
        library = Library(build_cell_models(ROOT / "build/sim/cells"), masters, work)
        missing = sorted(master for master in masters if master not in library.models)
        physical = [master for master in missing
                    if all(not instance.connections for item in modules.values()
                           for instance in item.instances if instance.master == master)]
        unmodelled = [master for master in missing if master not in physical]
        if unmodelled:
            raise NetlistError(f"no simulation model for {', '.join(unmodelled)}")
        library.add_stubs(physical, work)
        sources = [Path(path).resolve() for path in netlists] + [Path(path).resolve() for path in library.files]
        kind = "netlist"
    else:
        ports = rtl_ports(settings["files"], settings["module"])
        sources = [Path(path).resolve() for path in settings["files"]] + RTL_MODELS
        kind = "rtl"

    input_bits, watched = write_bench(work, settings, ports)
    schedule, phases, end = plan(settings, input_bits)
    schedule.write(work / "events.txt")
    binary = work / "reset.vvp"
    command = ["iverilog", "-g2012", "-o", str(binary), "-s", "reset_tb", "-I", str(work),
               f"-DINPUT_WIDTH={len(input_bits)}", f"-DRUN_END={end}", str(RESET_BENCH)] + [str(path) for path in sources]
    (work / "iverilog.cmd").write_text(" ".join(command) + "\n")
    result = subprocess.run(command, capture_output=True, text=True, cwd=work)
    (work / "iverilog.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise NetlistError(f"iverilog failed on {level} {kind} (see {work / 'iverilog.log'}):\n{result.stderr[-2000:]}")
    log = work / "samples.log"
    if log.exists():
        log.unlink()
    try:
        result = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True, cwd=work, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise NetlistError(f"vvp did not finish {level} {kind} within {timeout} s")
    (work / "vvp.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not log.exists():
        raise NetlistError(f"vvp failed on {level} {kind} (see {work / 'vvp.log'})")
    samples = []
    finished = False
    for line in log.read_text().splitlines():
        fields = line.split()
        if fields[0] == "S" and len(fields) == 4:
            samples.append((int(fields[1]), int(fields[2]), fields[3]))
        elif fields[0] == "END":
            finished = True
        else:
            raise NetlistError(f"unreadable line in {log}: {line}")
    if not finished:
        raise NetlistError(f"the {level} {kind} run stopped before its end")
    problems, figures = judge(settings, watched, phases, samples)
    first_release = min(min(phase[3].values()) for phase in phases)
    for error in assertion_errors(result.stdout + result.stderr, first_release)[:10]:
        problems.append(f"assertion after reset: {error}")
    report = [f"{level} {kind}: {settings['module']} from {', '.join(str(path) for path in (netlists or settings['files']))}",
              f"clocks: " + ", ".join(f"{name} {period} ps" for name, period in settings["clocks"].items()),
              f"resets: " + ", ".join(f"{reset} {cycles} {clock} cycles" for reset, (clock, cycles) in settings["resets"].items()),
              f"control outputs ({len(watched)}): {' '.join(watched)}"] + figures
    report += [f"FAIL {problem}" for problem in problems]
    (work / "report.txt").write_text("\n".join(report) + "\n")
    return problems, len(watched), time.time() - started


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation in Icarus Verilog.")
    parser.add_argument("runs", nargs="+", metavar="LEVEL[=NETLIST,...]",
                        help="slice or top for the RTL, or LEVEL=FILES for netlists (top netlist first)")
    parser.add_argument("--module", help="simulate this module with the level's clocks and resets")
    parser.add_argument("--rtl", nargs="+", type=Path, help="RTL files in place of the level's own")
    parser.add_argument("--work", type=Path, default=ROOT / "build/sim/reset")
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()

    problems = []
    names = []
    total = 0
    started = time.time()
    for item in arguments.runs:
        level, _, files = item.partition("=")
        netlists = [Path(path) for path in files.split(",")] if files else []
        kind = "netlist" if netlists else "rtl"
        name = f"{level} {kind}"
        folder = f"{level}_{kind}" + (f"_{names.count(name) + 1}" if name in names else "")
        names.append(name)
        try:
            if level not in LEVELS:
                raise NetlistError(f"unknown level {level}")
            for path in netlists:
                if not path.is_file():
                    raise NetlistError(f"netlist {path} does not exist")
            found, outputs, seconds = run(level, netlists, arguments.module, arguments.rtl,
                                          arguments.work.resolve() / folder, arguments.timeout)
            problems += [f"{name}: {problem}" for problem in found]
            total += outputs
            print(f"reset sim: {name} {'fails' if found else 'passes'}, {outputs} control output bits, {seconds:.0f} s")
        except NetlistError as error:
            problems.append(f"{name}: {error}")
        except Exception:
            traceback.print_exc()
            problems.append(f"{name}: the script stopped on an internal error (traceback above)")
    for problem in problems[:30]:
        print(f"reset sim: {problem}")
    if len(problems) > 30:
        print(f"reset sim: {len(problems) - 30} more in the reports under {arguments.work}")
    verdict = "FAIL" if problems else "PASS"
    print(f"RESET SIM {verdict} runs={len(names)} ({', '.join(names)}) outputs={total} "
          f"misses={len(problems)} seconds={time.time() - started:.0f}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
