#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
import time
import traceback
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
HARNESS = ROOT / "scripts/reset_race_harness.sv"
COMMON = [ROOT / "rtl/common/atc_sync.sv"]
MODULE = "atc_cfg_port"
RESET = "cfg_rst_n"
COPIES = "cfg_rst_n_copy"
HELD = ["held_write", "held_address", "held_data"]
DEPTH = 32
TASKS = ["prove", "cover"]
FLOP = re.compile(r"^\$_*(a|s|al)?(dff|ff)", re.IGNORECASE)


class RaceError(Exception):
    pass


def run_tool(command, work, log, timeout):
    try:
        result = subprocess.run(command, capture_output=True, text=True, cwd=work, timeout=timeout)
    except FileNotFoundError:
        raise RaceError(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise RaceError(f"{command[0]} did not finish within {timeout} s")
    log.write_text(result.stdout + result.stderr)
    return result


def yosys(script, work, name, timeout):
    path = work / f"{name}.ys"
    path.write_text("\n".join(script) + "\n")
    log = work / f"{name}.log"
    result = run_tool(["yosys", "-q", "-l", str(log), "-s", str(path)], work, work / f"{name}.out", timeout)
    if result.returncode != 0:
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "ERROR" in line or "error:" in line]
        raise RaceError(f"yosys {name} failed: {errors[0].strip() if errors else 'see ' + str(log)}")


# LOADS OF THE RESET
def reset_loads(module):
    if RESET not in module["ports"]:
        raise RaceError(f"{MODULE} has no port {RESET}")
    bits = module["ports"][RESET]["bits"]
    if len(bits) != 1 or not isinstance(bits[0], int):
        raise RaceError(f"{RESET} is not a single net")
    net = bits[0]
    for name, port in module["ports"].items():
        if port["direction"] != "input" and net in port["bits"]:
            raise RaceError(f"{RESET} drives the port {name}, which cannot be reconnected")
    loads = []
    for name, cell in sorted(module["cells"].items()):
        ports = [port for port, signal in cell["connections"].items() if net in signal]
        if not ports:
            continue
        directions = cell.get("port_directions", {})
        unknown = [port for port in ports if directions.get(port) != "input"]
        if unknown:
            raise RaceError(f"{RESET} reaches port {unknown[0]} of {cell['type']} {name}, which is not a known input")
        loads.append((name, cell["type"], ports))
    return net, loads


def registers_fed(module, loads):
    readers = {}
    for name, cell in module["cells"].items():
        for port, signal in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "input":
                for position, bit in enumerate(signal):
                    readers.setdefault(bit, []).append((name, port, position))
    names = {}
    for name, net in module["netnames"].items():
        if not net.get("hide_name"):
            for position, bit in enumerate(net["bits"]):
                names.setdefault(bit, name + (f"[{position}]" if len(net["bits"]) > 1 else ""))

    def outputs(cell):
        return [bit for port, signal in cell["connections"].items()
                if cell.get("port_directions", {}).get(port) == "output" for bit in signal]

    # A flop's D bit leads to its own Q bit only
    fed = {}
    for load in loads:
        reached = set()
        pending = list(outputs(module["cells"][load]))
        seen = set()
        while pending:
            bit = pending.pop()
            if bit in seen or not isinstance(bit, int):
                continue
            seen.add(bit)
            for name, port, position in readers.get(bit, []):
                cell = module["cells"][name]
                if FLOP.match(cell["type"]):
                    if port == "D":
                        reached.add(names.get(cell["connections"]["Q"][position], name))
                    else:
                        reached.update(names.get(item, name) for item in cell["connections"]["Q"])
                else:
                    pending += outputs(cell)
        fed[load] = sorted(reached)
    return fed


def reconnect(design_path, output_path, yosys_list):
    design = json.loads(design_path.read_text())
    if MODULE not in design["modules"]:
        raise RaceError(f"no module {MODULE} after elaboration")
    module = design["modules"][MODULE]
    net, loads = reset_loads(module)
    if not loads:
        raise RaceError(f"no cell reads {RESET}")
    listed = {line.strip().split("/", 1)[-1] for line in yosys_list.splitlines() if line.strip()}
    found = {name for name, _, _ in loads}
    if listed != found:
        raise RaceError(f"the loads of {RESET} differ between yosys ({len(listed)}) and the netlist ({len(found)})")

    # One new input bit per load
    fed = registers_fed(module, [name for name, _, _ in loads])
    used = [bit for item in list(module["netnames"].values()) + list(module["ports"].values()) for bit in item["bits"]]
    used += [bit for cell in module["cells"].values() for signal in cell["connections"].values() for bit in signal]
    highest = max(bit for bit in used if isinstance(bit, int))
    table = []
    copies = []
    for index, (name, kind, ports) in enumerate(loads):
        copy = highest + 1 + index
        copies.append(copy)
        cell = module["cells"][name]
        for port in ports:
            cell["connections"][port] = [copy if bit == net else bit for bit in cell["connections"][port]]
        table.append((index, name, kind, ",".join(ports), fed[name]))
    module["ports"][COPIES] = {"direction": "input", "bits": copies}
    module["netnames"][COPIES] = {"hide_name": 0, "bits": copies, "attributes": {}}
    output_path.write_text(json.dumps(design, indent=1))
    return table


# SOLVER RUN
def write_sby(work, copies, depth, timeout):
    lines = [
        "[tasks]",
        *TASKS,
        "",
        "[options]",
        "prove: mode prove",
        "cover: mode cover",
        f"depth {depth}",
        f"timeout {timeout}",
        "",
        "[engines]",
        "smtbmc yices",
        "",
        "[script]",
        "read_rtlil model.il",
        f"read_slang -D RESET_COPIES={copies} {HARNESS.name} --top reset_race_harness",
        "prep -top reset_race_harness",
        "",
        "[files]",
        str(work / "model.il"),
        str(HARNESS),
    ]
    path = work / "reset_race.sby"
    path.write_text("\n".join(lines) + "\n")
    return path


def task_status(folder):
    status = folder / "status"
    if not status.is_file():
        raise RaceError(f"sby left no status in {folder}")
    words = status.read_text().split()
    if not words:
        raise RaceError(f"empty status in {folder}")
    return words[0]


def failed_asserts(folder):
    log = folder / "logfile.txt"
    text = log.read_text() if log.is_file() else ""
    failures = re.findall(r"summary:\s+failed assertion \S+?\.(\w+) at (\S+) step (\d+)", text)
    if not failures:
        raise RaceError(f"the proof failed without a failed assertion in {log}")
    names = sorted({name for name, _, _ in failures})
    return names, failures[0][1], int(failures[0][2])


# TRACE SUMMARY
def read_vcd(path):
    codes = {}
    scope = []
    values = {}
    steps = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "$scope":
            scope.append(fields[2])
        elif fields[0] == "$upscope":
            scope.pop()
        elif fields[0] == "$var":
            codes.setdefault(fields[3], []).append(".".join(scope + [fields[4]]))
        elif fields[0].startswith("#"):
            if "smt_step" in values:
                steps.setdefault(int(values["smt_step"], 2), dict(values))
        elif fields[0][0] in "bB" and len(fields) == 2:
            for name in codes.get(fields[1], []):
                values[name] = fields[0][1:]
        elif fields[0][0] in "01xzXZ" and len(fields) == 1:
            for name in codes.get(fields[0][1:], []):
                values[name] = fields[0][0]
    if "smt_step" in values:
        steps.setdefault(int(values["smt_step"], 2), dict(values))
    return [steps[step] for step in sorted(steps)]


def number(value):
    if value is None:
        raise RaceError("the trace lacks a signal of the summary")
    if len(value) == 1 or any(letter not in "01" for letter in value):
        return value
    return hex(int(value, 2))


def summarize(trace, table, last_step):
    lines = []
    for step, values in enumerate(read_vcd(trace)[:last_step + 1]):
        def value(name):
            return number(values.get("reset_race_harness." + name))
        reset = values.get("reset_race_harness." + RESET)
        copies = values.get("reset_race_harness.reset_copy", "").zfill(len(table))
        late = [index for index in range(len(table)) if copies[len(table) - 1 - index] != reset]
        registers = sorted({register.split("[")[0] for index in late for register in table[index][4]})
        late_text = f" late for {' '.join(registers)}" if late else ""
        held = " ".join(f"{name}={value(name)}" for name in HELD)
        master = f"cfg_write={value('cfg_write')} cfg_addr={value('cfg_addr')} cfg_wdata={value('cfg_wdata')}"
        lines.append(f"step {step}: {RESET}={reset}{late_text}; state={value('port.state')} cfg_req={value('cfg_req')} "
                     f"{master}; request_level={value('request_level')} {held}")
    return lines


# RUN
def check(rtl, work, depth, timeout):
    for name in ("yosys", "sby", "yosys-smtbmc", "yices-smt2"):
        if shutil.which(name) is None:
            raise RaceError(f"{name} is not on PATH")
    for path in [rtl, HARNESS] + COMMON:
        if not path.is_file():
            raise RaceError(f"{path} does not exist")
    work.mkdir(parents=True, exist_ok=True)
    for name in ("loads.txt", "prepared.json", "reconnected.json", "model.il"):
        (work / name).unlink(missing_ok=True)
    for task in TASKS:
        shutil.rmtree(work / f"reset_race_{task}", ignore_errors=True)
    sources = " ".join(str(path.resolve()) for path in COMMON + [rtl])

    # The frontend leaves muxes with x inputs beside each reset branch. They
    # are folded first so that a flop reads the reset through one mux only,
    # and the reset muxes are split so that every flop bit is a load.
    yosys([
        f"read_slang {sources} --top {MODULE}",
        "proc",
        "flatten",
        "opt_expr -mux_undef",
        "opt_clean",
        f"simplemap w:{RESET} %co1 t:$mux %i",
        "opt_clean",
        f"tee -q -o loads.txt select -list w:{RESET} %co1 c:* %i",
        "write_json prepared.json",
    ], work, "prepare", timeout)
    table = reconnect(work / "prepared.json", work / "reconnected.json", (work / "loads.txt").read_text())
    (work / "copies.txt").write_text(
        "".join(f"{index} {name} {kind} {ports} {' '.join(registers)}\n" for index, name, kind, ports, registers in table))

    yosys([
        "read_json reconnected.json",
        f"hierarchy -top {MODULE}",
        "setattr -unset init w:*",
        f"select -assert-none w:{RESET} %co1 c:* %i",
        f"select -assert-count {len(table)} w:{COPIES} %co1 c:* %i",
        "write_rtlil model.il",
    ], work, "reconnect", timeout)

    sby = write_sby(work, len(table), depth, timeout)
    run_tool(["sby", "-f", "-j", "2", "--sequential", str(sby)], work, work / "sby.log", 4 * timeout)
    statuses = {task: task_status(work / f"reset_race_{task}") for task in TASKS}
    return table, statuses


def main():
    parser = argparse.ArgumentParser(description="Formal check of cfg_rst_n reaching the register port's loads one edge apart.")
    parser.add_argument("rtl", nargs="?", type=Path, default=ROOT / "rtl/top/atc_cfg_port.sv")
    parser.add_argument("--work", type=Path, default=ROOT / "build/reset_race")
    parser.add_argument("--depth", type=int, default=DEPTH)
    parser.add_argument("--timeout", type=int, default=120)
    arguments = parser.parse_args()

    started = time.time()
    work = arguments.work.resolve()
    try:
        table, statuses = check(arguments.rtl.resolve(), work, arguments.depth, arguments.timeout)
    except RaceError as error:
        print(f"RESET RACE FAIL: {error}")
        return 1
    except Exception:
        traceback.print_exc()
        print("RESET RACE FAIL: the script stopped on an internal error (traceback above)")
        return 1
    registers = sorted({register.split("[")[0] for *_, fed in table for register in fed})
    print(f"reset race: {len(table)} loads of {RESET} on {' '.join(registers)}, depth {arguments.depth}, "
          + ", ".join(f"{task} {status}" for task, status in statuses.items())
          + f", {time.time() - started:.0f} s")

    prove = work / "reset_race_prove"
    if statuses["prove"] == "FAIL":
        try:
            names, place, step = failed_asserts(prove)
            trace = prove / "engine_0/trace.vcd"
            for line in summarize(trace, table, step):
                print(f"reset race: {line}")
        except (RaceError, OSError, ValueError) as error:
            print(f"RESET RACE FAIL: counterexample without a readable trace ({error})")
            return 1
        print(f"RESET RACE FAIL: counterexample at step {step}, {' '.join(names)} ({place}): "
              f"request_level rose while held_* kept an earlier access, trace {trace}")
        return 1
    if statuses["prove"] != "PASS":
        print(f"RESET RACE FAIL: the proof ended {statuses['prove']} (see {prove / 'logfile.txt'})")
        return 1
    if statuses["cover"] != "PASS":
        print(f"RESET RACE FAIL: the covers ended {statuses['cover']}, so the depth does not reach a second access "
              f"or the race (see {work / 'reset_race_cover/logfile.txt'})")
        return 1
    print("RESET RACE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
