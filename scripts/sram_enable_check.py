#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "power"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LIBERTY = PLATFORM / "lib" / "NLDM"
THREADS = 3
# The flat netlist's C++ build took 17 minutes at three jobs, and make signoff
# runs it when the sign-off runs have freed the machine.
COMPILE_JOBS = 12
PERIOD_NS = 0.909
SLICES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]
RUNS = ["workload", "quarter", "idle"]
RUN_SECONDS = 3600
VERILATOR = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-j", str(COMPILE_JOBS), "--top-module", "atc_tb", "--trace-saif", "--trace-underscore"]

# READ USE OF EACH MACRO
# A read counts as an access when the register named here takes its data.
# "next" terms are sampled in the cycle after the read, when the macro output
# is valid and the pipeline stage that owns it is registered. "same" terms are
# sampled in the cycle of the read itself and serve the register block, whose
# state machine always captures in the next state (its encoding is left to
# synthesis, so the command flag is used instead of the state).
USE = {
    "slice": {
        "u_tag0": {"next": [["e6_lookup"], ["e6_fill_read"], ["e6_scrub_read"]]},
        "u_tag1": {"next": [["e6_lookup"], ["e6_fill_read"], ["e6_scrub_read"]]},
        "u_frame0": {"next": [["e8_lookup", "!e8_way[1]"], ["e8_fill_read", "!e8_way[1]"]]},
        "u_frame1": {"next": [["e8_lookup", "e8_way[1]"], ["e8_fill_read", "e8_way[1]"]]},
    },
    "top": {
        "u_ep_tab_tx": {"next": [["u_ingress_tx.r1_valid", "!u_ingress_tx.r1_ep_held"]],
                        "same": [["u_registers.table_ep_read"]]},
        "u_ep_tab_rx": {"next": [["u_ingress_rx.r1_valid", "!u_ingress_rx.r1_ep_held"]]},
        "u_rgn_tab_tx": {"next": [["u_ingress_tx.r2_valid", "!u_ingress_tx.r2_rg_held"]],
                         "same": [["u_registers.table_rgn_read"]]},
        "u_rgn_tab_rx": {"next": [["u_ingress_rx.r2_valid", "!u_ingress_rx.r2_rg_held"]]},
    },
}


class CheckError(Exception):
    pass


def run(command, log, timeout=RUN_SECONDS):
    log.parent.mkdir(parents=True, exist_ok=True)
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
        except FileNotFoundError:
            raise CheckError(f"{command[0]} not found")
    return result.returncode


def digest(paths):
    hasher = hashlib.sha256()
    for path in paths:
        hasher.update(str(path).encode())
        hasher.update(Path(path).read_bytes())
    return hasher.hexdigest()[:16]


# LEVEL VIEWS
@dataclass
class View:
    level: str
    netlist: Path
    spef: Path | None
    source: str                  # what the netlist is
    wire: str                    # where the wire load comes from
    odb: Path | None = None


def newest_odb(results):
    for name in ["5_route.odb", "4_cts.odb", "3_place.odb"]:
        if (results / name).exists():
            return results / name
    return None


def odb_view(level, odb):
    stem = f"{level}_{odb.stem}"
    wire = f"estimated from the placement of {rel(odb)}"
    if odb.name == "3_place.odb":
        wire += ", no clock tree yet"
    return View(level, BUILD / "views" / f"{stem}.v", BUILD / "views" / f"{stem}.spef",
                f"netlist written from {rel(odb)}", wire, odb)


def given_view(level, netlist, spef):
    netlist = Path(netlist).absolute()
    if not netlist.exists():
        raise CheckError(f"missing {netlist}")
    if netlist.suffix == ".odb":
        if spef:
            raise CheckError("a SPEF goes with a Verilog netlist, not with a database")
        return odb_view(level, netlist)
    if spef:
        spef = Path(spef).absolute()
        if not spef.exists():
            raise CheckError(f"missing {spef}")
        return View(level, netlist, spef, f"netlist {rel(netlist)}", f"from {rel(spef)}")
    return View(level, netlist, None, f"netlist {rel(netlist)}", "none (pin loads only)")


def find_view(level, netlist=None, spef=None):
    """The most advanced netlist of a level, with the parasitics that belong to it."""
    if netlist:
        return given_view(level, netlist, spef)
    signoff = ROOT / "build" / "signoff" / f"atc_{level}"
    results = ROOT / "build" / f"atc_{level}" / "results"
    # The sign-off run extracts per corner. Its netlist is taken only with a
    # typical SPEF, otherwise the flow's final netlist and its own extraction.
    final = signoff / "layout" / "final.v"
    typical = sorted(path for path in (signoff / "parasitics").glob("*.spef")
                     if re.search(r"typ|tt", path.name, re.I))
    if final.exists() and typical:
        return View(level, final, typical[0], f"sign-off final netlist {rel(final)}", f"extracted, {rel(typical[0])}")
    final = results / "6_final.v"
    if final.exists():
        found = results / "6_final.spef"
        return View(level, final, found if found.exists() else None, f"final netlist {rel(final)}",
                    f"extracted, {rel(found)}" if found.exists() else "none (no 6_final.spef)")
    odb = newest_odb(results)
    if odb:
        return odb_view(level, odb)
    synth = results / "1_synth.v"
    if synth.exists():
        return View(level, synth, None, f"synthesized netlist {rel(synth)}",
                    "none (synthesized netlist, pin loads only)")
    return None


def rel(path):
    if path is None:
        return "-"
    try:
        return str(Path(path).relative_to(ROOT))
    except ValueError:
        return str(path)


def write_odb_view(view):
    """Netlist and estimated SPEF from a placed database, so that both match."""
    stamp = view.netlist.with_suffix(".sha")
    key = digest([view.odb])
    if view.netlist.exists() and view.spef.exists() and stamp.exists() and stamp.read_text() == key:
        return
    view.netlist.parent.mkdir(parents=True, exist_ok=True)
    script = view.netlist.with_suffix(".tcl")
    script.write_text("\n".join([
        *[f"read_liberty {lib}" for lib in liberty_files()],
        f"read_db {view.odb}",
        f"source {PLATFORM / 'setRC.tcl'}",
        f"estimate_parasitics -placement -spef_file {view.spef}",
        f"write_verilog {view.netlist}",
        "",
    ]))
    log = view.netlist.with_suffix(".log")
    status = run(["openroad", "-no_init", "-no_splash", "-threads", str(THREADS), "-exit", str(script)], log)
    if status != 0 or not view.netlist.exists() or not view.spef.exists():
        raise CheckError(f"writing the {view.level} views from {rel(view.odb)} failed, see {rel(log)}")
    stamp.write_text(key)


# LIBERTY AND CELL MODELS
def liberty_files():
    pattern = re.compile(r"asap7sc7p5t_(AO|INVBUF|OA|SEQ|SIMPLE)_(RVT|LVT|SLVT)_TT_nldm_\d+\.lib(\.gz)?$")
    files = sorted(path for path in LIBERTY.glob("asap7sc7p5t_*") if pattern.match(path.name))
    if len(files) != 15:
        raise CheckError(f"expected 15 TT Liberty files in {LIBERTY}, found {len(files)}")
    return files


def macro_liberty_files():
    files = [LIBERTY / "fakeram_256x128.lib", LIBERTY / "fakeram_256x64.lib"]
    for path in files:
        if not path.exists():
            raise CheckError(f"missing {path}")
    return files


ICG_MODEL = """module {name} (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);
  reg enable_latched;
  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end
  assign GCLK = CLK & enable_latched;
endmodule
"""


def cell_models():
    """Kit cell models from the TT Liberty, built here and never kept in the repository."""
    folder = BUILD / "cells"
    models = folder / "asap7_cells.v"
    libs = liberty_files()
    key = digest(libs)
    stamp = folder / "cells.sha"
    if models.exists() and stamp.exists() and stamp.read_text() == key:
        return models
    folder.mkdir(parents=True, exist_ok=True)
    commands = [f"read_liberty -ignore_miss_func {lib}" for lib in libs]
    commands.append(f"write_verilog -noattr {folder / 'liberty_cells.v'}")
    log = folder / "yosys.log"
    status = run(["yosys", "-q", "-l", str(log), "-p", "; ".join(commands)], folder / "yosys.out")
    if status != 0:
        raise CheckError(f"yosys could not read the Liberty files, see {rel(log)}")

    # Yosys reads no latch from the clock gates' Liberty, so whatever it wrote
    # for them is replaced by the latch model: enable latched while the clock
    # is low.
    text = (folder / "liberty_cells.v").read_text()
    text = re.sub(r"^module\s+ICG\w+\s*\(.*?^endmodule\n", "", text, flags=re.M | re.S)
    gates = set()
    for lib in libs:
        gates.update(re.findall(r"cell\s*\(\s*(ICG\w+)\s*\)", read_text(lib)))
    text += "\n" + "\n".join(ICG_MODEL.format(name=name) for name in sorted(gates))
    models.write_text(text)
    stamp.write_text(key)
    return models


def read_text(path):
    if str(path).endswith(".gz"):
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return Path(path).read_text()


# NETLIST PARSING
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0",
            "supply1", "tri", "parameter", "localparam", "defparam", "always", "initial", "logic"}
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)


@dataclass
class Module:
    name: str
    text: str
    instances: dict = field(default_factory=dict)     # instance name -> cell
    connected: dict = field(default_factory=dict)     # instance name -> has connections


def parse_netlist(path):
    text = Path(path).read_text()
    modules = {}
    for match in re.finditer(r"^module\s+(\\\S+\s|[\w$]+)(.*?)^endmodule\b", text, re.M | re.S):
        name = match.group(1).strip().lstrip("\\")
        module = Module(name, match.group(0))
        body = match.group(2)
        header_end = body.find(";")
        for statement in body[header_end + 1:].split(";"):
            statement = re.sub(r"\(\*.*?\*\)", "", statement, flags=re.S).strip()
            if not statement or statement.split(None, 1)[0] in KEYWORDS:
                continue
            found = INSTANCE.match(statement)
            if found:
                instance = found.group(2).strip().lstrip("\\")
                module.instances[instance] = found.group(1)
                module.connected[instance] = "(" in found.group(3) or bool(found.group(3).strip())
        modules[name] = module
    return modules


def is_stub(module):
    return not module.instances and not re.search(r"\bassign\b", module.text)


def verilog_name(name):
    """A name as it is written in a hierarchical reference."""
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


# DESIGN FOR THE NETLIST SIMULATION
@dataclass
class Design:
    key: str
    files: list
    slice_view: View
    top_view: View | None
    flat: bool
    notes: list
    scope: str                   # the netlist's instance in the activity file


def design_files_rtl(exclude_slice):
    config = json.loads((ROOT / "design.json").read_text())
    files = [ROOT / name for name in config["files"]]
    if exclude_slice:
        files = [path for path in files if "rtl/slice/" not in str(path)]
    return files


def prepare_design(need_flat=False, given=None):
    given = given or {}
    slice_view = find_view("slice", *given.get("slice", (None, None)))
    if slice_view is None:
        raise CheckError("no slice netlist under build/atc_slice or build/signoff/atc_slice")
    top_view = find_view("top", *given.get("top", (None, None)))
    if need_flat and top_view is None:
        raise CheckError("no top netlist under build/atc_top or build/signoff/atc_top, so there is no flat design")
    for view in [slice_view, top_view]:
        if view and view.odb:
            write_odb_view(view)

    cells = cell_models()
    cell_text = cells.read_text()
    cell_ports = {name: ports for name, ports in
                  re.findall(r"^module\s+(\S+?)\s*\(([^)]*)\)", cell_text, re.M)}
    macro_models = [ROOT / "tb" / "models" / "fakeram_256x128.sv", ROOT / "tb" / "models" / "fakeram_256x64.sv"]
    known = set(cell_ports) | {"fakeram_256x128", "fakeram_256x64"}
    notes = []

    slice_modules = parse_netlist(slice_view.netlist)
    if "atc_slice" not in slice_modules:
        raise CheckError(f"{rel(slice_view.netlist)} has no module atc_slice")
    netlist_parts = [slice_modules["atc_slice"]]
    files = []
    top_module = None
    if top_view:
        top_modules = parse_netlist(top_view.netlist)
        if "atc_top" not in top_modules:
            raise CheckError(f"{rel(top_view.netlist)} has no module atc_top")
        top_module = top_modules["atc_top"]
        for name, module in top_modules.items():
            if name == "atc_slice" or (name in known and is_stub(module)):
                continue
            netlist_parts.append(module)
    else:
        files += design_files_rtl(exclude_slice=True)
        notes.append("top level simulated from its RTL: no top netlist yet")

    # stubs for cells without a signal pin (taps, fill), which Liberty leaves out
    defined = known | {module.name for module in netlist_parts}
    stubs = []
    for module in netlist_parts:
        for instance, cell in module.instances.items():
            if cell in defined or cell in stubs:
                continue
            if module.connected[instance]:
                raise CheckError(f"no simulation model for cell {cell} (instance {instance} in {module.name})")
            stubs.append(cell)

    netlist_text = "\n".join(module.text for module in netlist_parts)
    netlist_text += "\n" + "\n".join(f"module {cell};\nendmodule" for cell in stubs) + "\n"
    sim_text = netlist_text
    prefix = "atc_tb.dut"
    if top_module:
        sim_text = input_wrapper(netlist_text, top_module)
        prefix = "atc_tb.dut.u_netlist"
    probe = probe_source(slice_modules["atc_slice"], top_module, cell_ports, prefix)
    key = hashlib.sha256((" ".join(VERILATOR) + sim_text + probe + cell_text).encode()
                         + b"".join(Path(path).read_bytes() for path in files + macro_models
                                    + [ROOT / "tb" / "atc_tb.sv"])).hexdigest()[:16]

    # The netlists are kept as simulated, so that timing and power read the
    # same text even when the flow rewrites its results meanwhile.
    folder = BUILD / "sim" / key
    folder.mkdir(parents=True, exist_ok=True)
    sim_file = folder / "simulated.v"
    probe_file = folder / "atc_gate_probe.sv"
    for path, text in [(sim_file, sim_text), (folder / "netlists.v", netlist_text), (probe_file, probe)]:
        if not path.exists() or path.read_text() != text:
            path.write_text(text)
    files = files + [cells, sim_file, *macro_models, ROOT / "tb" / "atc_tb.sv", probe_file]
    return Design(key, files, slice_view, top_view, top_module is not None, notes, prefix.replace(".", "/"))


# INPUT WRAPPER
# Verilator 5.046 leaves stale any net whose logic reads nothing but signals
# that the testbench class writes through its virtual interface (seen on the
# placed top: a scan-chain head whose D, SE and SI all come from input
# buffers kept its first value). The top netlist is therefore renamed and
# wrapped, and every input other than the clocks and resets reaches it
# through a copy taken at each edge of either clock. The bench changes those
# inputs between edges, so every flip-flop still sees the value it would see
# on the pin. The resets stay direct because they assert asynchronously.
def input_wrapper(netlist_text, top_module):
    header = re.search(r"^module\s+atc_top\s*\((.*?)\);", netlist_text, re.M | re.S)
    if not header:
        raise CheckError("no atc_top header in the top netlist")
    ports = [port.strip() for port in header.group(1).split(",")]
    declared = {name: (kind, (width or "").strip()) for kind, width, name in
                re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;", top_module.text, re.M)}
    missing = [port for port in ports if port not in declared]
    if missing:
        raise CheckError(f"top netlist ports without a declaration: {missing[:4]}")
    config = json.loads((ROOT / "design.json").read_text())
    clocks = [clock["port"] for clock in config["clocks"]]
    direct = set(clocks) | {config["reset"]["port"]} | {reset["port"] for reset in config.get("more_resets", [])}
    edges = " or ".join(f"posedge {clock} or negedge {clock}" for clock in clocks)

    lines = ["module atc_top (" + ", ".join(ports) + ");"]
    for port in ports:
        kind, width = declared[port]
        lines.append(f"  {kind} {width + ' ' if width else ''}{port};")
    lines.append("")
    connections = []
    for port in ports:
        kind, width = declared[port]
        if kind != "input" or port in direct:
            connections.append(f"    .{port}({port})")
            continue
        lines.append(f"  logic {width + ' ' if width else ''}{port}_sampled;")
        lines.append(f"  always @({edges}) {port}_sampled <= {port};")
        connections.append(f"    .{port}({port}_sampled)")
    lines += ["", "  atc_top_netlist u_netlist (", ",\n".join(connections), "  );", "", "endmodule", ""]
    renamed = netlist_text[:header.start()] + "module atc_top_netlist (" + header.group(1) + ");" \
        + netlist_text[header.end():]
    return renamed + "\n" + "\n".join(lines)


# PROBE
# Bound into the testbench: it records the macro pins and the read-use terms
# cycle by cycle, and starts the activity dump for the power runs.
def flop_reference(module, signal, prefix, cell_ports):
    """Q of the flip-flop that synthesis named after an RTL register bit."""
    pattern = re.compile(re.escape(signal) + r"(\$.*|_reg)?$")
    found = [name for name, cell in module.instances.items() if pattern.match(name)]
    if len(found) != 1:
        raise CheckError(f"{'no' if not found else 'several'} flip-flop for {signal} in the {module.name} netlist"
                         + (f": {found[:4]}" if found else ""))
    ports = cell_ports.get(module.instances[found[0]], "")
    path = f"{prefix}.{verilog_name(found[0])}"
    if re.search(r"\bQN\b", ports):
        return f"~{path}.QN"
    if re.search(r"\bQ\b", ports):
        return f"{path}.Q"
    raise CheckError(f"flip-flop {found[0]} has neither Q nor QN")


def term_expression(terms, reference):
    if not terms:
        return "1'b0"
    products = []
    for product in terms:
        factors = []
        for factor in product:
            negate = factor.startswith("!")
            value = reference(factor.lstrip("!"))
            factors.append(f"~({value})" if negate else f"({value})")
        products.append(" & ".join(factors))
    return " | ".join(f"({product})" for product in products)


def probe_source(slice_module, top_module, cell_ports, top_prefix):
    entries = []                 # label, level, parent clock, macro clock, ce, we, same, next

    def netlist_reference(module, prefix):
        return lambda signal: flop_reference(module, signal, prefix, cell_ports)

    def rtl_reference(prefix):
        return lambda signal: f"{prefix}.{signal}"

    def add_level(level, module, prefix, reference, label_prefix):
        wrappers = sorted(USE[level])
        if module is not None:
            found = sorted(name[:-len(".u_macro")] for name, cell in module.instances.items()
                           if cell.startswith("fakeram_") and name.endswith(".u_macro"))
            if found != wrappers:
                raise CheckError(f"{module.name} netlist has macros {found}, expected {wrappers}")
        for wrapper in wrappers:
            if module is not None:
                macro = f"{prefix}.{verilog_name(wrapper + '.u_macro')}"
                gate = f"{prefix}.{verilog_name(wrapper + '.u_gate.u_icg')}"
                if wrapper + ".u_gate.u_icg" not in module.instances:
                    raise CheckError(f"no clock gate {wrapper}.u_gate.u_icg in the {module.name} netlist")
            else:
                macro = f"{prefix}.{wrapper}.u_macro"
                gate = f"{prefix}.{wrapper}.u_gate.u_icg"
            rule = USE[level][wrapper]
            entries.append((f"{label_prefix}{wrapper}", level, f"{gate}.CLK", f"{macro}.clk",
                            f"{macro}.ce_in", f"{macro}.we_in",
                            term_expression(rule.get("same", []), reference),
                            term_expression(rule.get("next", []), reference)))

    if top_module is not None:
        add_level("top", top_module, top_prefix, netlist_reference(top_module, top_prefix), "")
    else:
        add_level("top", None, top_prefix, rtl_reference(top_prefix), "")
    for instance in SLICES:
        prefix = f"{top_prefix}.{instance}"
        add_level("slice", slice_module, prefix, netlist_reference(slice_module, prefix), f"{instance}.")

    count = len(entries)
    lines = [
        "module atc_gate_probe;",
        "  timeunit 1ns;",
        "  timeprecision 1ps;",
        "",
        f"  wire [{count - 1}:0] parent_clock;",
        f"  wire [{count - 1}:0] macro_clock;",
        f"  wire [{count - 1}:0] enable;",
        f"  wire [{count - 1}:0] write;",
        f"  wire [{count - 1}:0] use_same;",
        f"  wire [{count - 1}:0] use_next;",
        "",
        "  // MACRO PINS AND USE TERMS",
    ]
    for index, (label, level, parent, clock, ce, we, same, next_term) in enumerate(entries):
        lines += [
            f"  // {label}",
            f"  assign parent_clock[{index}] = {parent};",
            f"  assign macro_clock[{index}] = {clock};",
            f"  assign enable[{index}] = {ce};",
            f"  assign write[{index}] = {we};",
            f"  assign use_same[{index}] = {same};",
            f"  assign use_next[{index}] = {next_term};",
        ]
    lines += [
        "",
        "  // EDGE COUNTS",
        f"  int unsigned parent_edges [{count}];",
        f"  int unsigned macro_edges [{count}];",
        f"  int unsigned parent_seen [{count}];",
        f"  int unsigned macro_seen [{count}];",
        f"  logic [{count - 1}:0] sample_enable;",
        f"  logic [{count - 1}:0] sample_write;",
        f"  logic [{count - 1}:0] sample_same;",
        f"  logic [{count - 1}:0] sample_next;",
        "",
        "  for (genvar i = 0; i < " + str(count) + "; i++) begin : g_edges",
        "    always @(posedge parent_clock[i]) parent_edges[i] = parent_edges[i] + 1;",
        "    always @(posedge macro_clock[i]) macro_edges[i] = macro_edges[i] + 1;",
        "  end",
        "",
        "  // TRACE",
        "  // Pins are sampled at the root clock's rising edge, before it moves any",
        "  // register, and written at its falling edge once every gated clock has",
        "  // had its edge.",
        "  int     trace;",
        "  string  trace_name;",
        "  longint cycle;",
        "",
        "  initial begin",
        "    trace = 0;",
        "    cycle = 0;",
        "    if ($value$plusargs(\"sram_trace=%s\", trace_name)) begin",
        "      trace = $fopen(trace_name, \"w\");",
        f"      $fwrite(trace, \"macros {count}\\n\");",
    ]
    for index, entry in enumerate(entries):
        lines.append(f"      $fwrite(trace, \"macro {index} {entry[0]} {entry[1]}\\n\");")
    lines += [
        "    end",
        "  end",
        "",
        "  always @(posedge atc_tb.dut.clk) begin",
        "    sample_enable = enable;",
        "    sample_write = write;",
        "    sample_same = use_same;",
        "    sample_next = use_next;",
        "  end",
        "",
        "  always @(negedge atc_tb.dut.clk) begin",
        "    cycle = cycle + 1;",
        "    for (int i = 0; i < " + str(count) + "; i++) begin",
        "      if (trace != 0 && atc_tb.dut.rst_n && (parent_edges[i] != parent_seen[i] || macro_edges[i] != macro_seen[i]))",
        "        $fwrite(trace, \"%0d %0d %0d %0d %b%b%b%b%b\\n\", cycle, i, parent_edges[i], macro_edges[i] - macro_seen[i],",
        "                parent_edges[i] != parent_seen[i], sample_enable[i], sample_write[i],",
        "                sample_same[i], sample_next[i]);",
        "      parent_seen[i] = parent_edges[i];",
        "      macro_seen[i] = macro_edges[i];",
        "    end",
        "  end",
        "",
        "  final begin",
        "    if (trace != 0) $fclose(trace);",
        "  end",
        "",
        "  // ACTIVITY",
        "  // The SAIF writer counts time from zero whatever $dumpvars says, so a",
        "  // window is taken as the difference of two runs that stop at its ends.",
        "  string activity_name;",
        "  real   activity_stop_ns;",
        "",
        "  initial begin",
        "    if ($value$plusargs(\"activity=%s\", activity_name)) begin",
        "      if (!$value$plusargs(\"activity_stop_ns=%f\", activity_stop_ns)) begin",
        "        $display(\"BENCH FAIL probe: +activity needs +activity_stop_ns\");",
        "        $finish;",
        "      end",
        "      $dumpfile(activity_name);",
        f"      $dumpvars(0, {top_prefix});",
        "      #(activity_stop_ns);",
        "      $display(\"PROBE activity stop %0.3f\", $realtime);",
        "      $finish;",
        "    end",
        "  end",
        "",
        "endmodule",
        "",
        "bind atc_tb atc_gate_probe u_gate_probe ();",
        "",
    ]
    return "\n".join(lines)


# BUILD AND RUN
def build_simulation(design):
    folder = BUILD / "sim" / design.key
    binary = folder / "obj" / "sim"
    if binary.exists():
        return binary

    # only the newest build and activity are kept, they take about 1 GB
    for other in (BUILD / "sim").iterdir():
        if other.is_dir() and other != folder:
            shutil.rmtree(other / "obj", ignore_errors=True)
            for saif in other.glob("power/*.saif"):
                saif.unlink()
    command = [*VERILATOR, "-Mdir", str(folder / "obj"), "-o", "sim", *[str(path) for path in design.files]]
    print(f"building the netlist simulation in {rel(folder)}", flush=True)
    status = run(command, folder / "build.log")
    if status != 0 or not binary.exists():
        errors = [line for line in (folder / "build.log").read_text().splitlines() if "%Error" in line]
        raise CheckError("verilator build failed: " + ("; ".join(errors[:3]) or f"see {rel(folder / 'build.log')}"))
    return binary


def simulate(binary, test, log, extra=()):
    plusargs = [f"+test={test}", *extra, f"+period_ns={PERIOD_NS}"]
    status = run([str(binary), *plusargs], log)
    lines = [line for line in log.read_text().splitlines() if line.strip() and not line.startswith("- ")]
    figures = {}
    for line in lines:
        found = re.match(r"FIGURE (\S+) (\S+)", line)
        if found:
            figures[found.group(1)] = float(found.group(2))
    return status, lines, figures


def bench_verdict(status, lines, log):
    if status != 0 or not lines or lines[-1] != "BENCH PASS" or any("BENCH FAIL" in line for line in lines):
        failures = [line for line in lines if "BENCH FAIL" in line or "%Error" in line]
        raise CheckError(f"bench did not pass on the netlist ({failures[0] if failures else 'no BENCH PASS'}), "
                         f"see {rel(log)}")


# TRACE ANALYSIS
@dataclass
class MacroCount:
    label: str
    level: str
    cycles: int = 0
    enables: int = 0
    writes: int = 0
    reads: int = 0
    unused_reads: int = 0
    cut_by_reset: int = 0
    clock_without_enable: int = 0
    enable_without_clock: int = 0
    first: list = field(default_factory=list)

    @property
    def violations(self):
        return self.unused_reads + self.clock_without_enable + self.enable_without_clock


def analyse_trace(path):
    """Per macro, judge every cycle of its own clock from the trace."""
    macros = {}
    records = {}
    with open(path) as handle:
        header = handle.readline().split()
        if len(header) != 2 or header[0] != "macros":
            raise CheckError(f"{path}: no trace header")
        for _ in range(int(header[1])):
            fields = handle.readline().split()
            if len(fields) != 4 or fields[0] != "macro":
                raise CheckError(f"{path}: bad macro line {' '.join(fields)}")
            macros[int(fields[1])] = MacroCount(fields[2], fields[3])
            records[int(fields[1])] = []
        for number, line in enumerate(handle, start=2 + len(macros)):
            fields = line.split()
            if len(fields) != 5 or not re.fullmatch(r"[01]{5}", fields[4]):
                raise CheckError(f"{path}:{number}: unparsed line '{line.strip()}'")
            index = int(fields[1])
            if index not in macros:
                raise CheckError(f"{path}:{number}: unknown macro {index}")
            bits = [char == "1" for char in fields[4]]
            records[index].append((int(fields[0]), int(fields[2]), int(fields[3]), *bits))
    for index, macro in macros.items():
        edges = records[index]
        for position, (cycle, edge, macro_edges, parent, enable, write, same, _next) in enumerate(edges):
            if not parent:
                macro.clock_without_enable += macro_edges
                macro.first.append(f"cycle {cycle}: macro clock edge with no edge of its parent clock")
                continue
            macro.cycles += 1
            if enable and macro_edges == 0:
                macro.enable_without_clock += 1
                macro.first.append(f"cycle {cycle}: enable without a macro clock edge")
            if macro_edges and not enable:
                macro.clock_without_enable += 1
                macro.first.append(f"cycle {cycle}: macro clock edge without enable")
            if not enable:
                continue
            macro.enables += 1
            if write:
                macro.writes += 1
                continue
            # Records stop while rst_n is low, so a gap in the edge count is a
            # reset, which drops the read along with the stage that owns it.
            following = edges[position + 1] if position + 1 < len(edges) else None
            if same or (following and following[1] == edge + 1 and following[3] and following[7]):
                macro.reads += 1
            elif following and following[1] > edge + 1:
                macro.cut_by_reset += 1
            else:
                macro.unused_reads += 1
                macro.first.append(f"cycle {cycle}: read whose data no register takes")
    return list(macros.values())


def report_table(run_name, counts):
    print(f"run {run_name}:")
    print(f"  {'macro':<24} {'cycles':>8} {'enable':>8} {'write':>8} {'read':>8} {'cut':>5} {'violations':>10}")
    for macro in counts:
        print(f"  {macro.label:<24} {macro.cycles:>8} {macro.enables:>8} {macro.writes:>8} {macro.reads:>8} "
              f"{macro.cut_by_reset:>5} {macro.violations:>10}")
        for text in macro.first[:3]:
            print(f"    {text}")


def check_traces(traces):
    print("cut: reads whose next cycle fell in a reset of rst_n, which discards them")
    failed = 0
    for run_name, path in traces:
        counts = analyse_trace(path)
        if not counts:
            raise CheckError(f"{path}: no macros in the trace")
        report_table(run_name, counts)
        failed += sum(macro.violations for macro in counts)
        if not any(macro.writes for macro in counts):
            raise CheckError(f"{path}: no macro written in run {run_name}, not even by the init sequence, "
                             "so the trace shows nothing")
    return failed


def add_view_arguments(parser):
    for level in ["top", "slice"]:
        parser.add_argument(f"--{level}-netlist", metavar="FILE",
                            help=f"{level} netlist (.v) or placed database (.odb); default: the most advanced found")
        parser.add_argument(f"--{level}-spef", metavar="FILE", help=f"parasitics of the {level} netlist")


def given_views(args):
    views = {}
    for level in ["top", "slice"]:
        netlist = getattr(args, f"{level}_netlist")
        spef = getattr(args, f"{level}_spef")
        if spef and not netlist:
            raise CheckError(f"--{level}-spef needs --{level}-netlist")
        if netlist:
            views[level] = (netlist, spef)
    return views


def main():
    parser = argparse.ArgumentParser(description="SRAM enable check in netlist simulation")
    parser.add_argument("--runs", nargs="+", default=RUNS, help="bench runs (default: %(default)s)")
    parser.add_argument("--trace", nargs="+", metavar="FILE",
                        help="judge existing trace files instead of simulating")
    parser.add_argument("--flat", action="store_true", help="fail unless the top netlist exists")
    add_view_arguments(parser)
    args = parser.parse_args()

    try:
        if args.trace:
            failed = check_traces([(Path(path).stem, Path(path)) for path in args.trace])
            label = "trace files"
        else:
            design = prepare_design(need_flat=args.flat, given=given_views(args))
            for view in [design.top_view, design.slice_view]:
                if view:
                    print(f"{view.level}: {view.source}")
            for note in design.notes:
                print(f"note: {note}")
            binary = build_simulation(design)
            traces = []
            for test in args.runs:
                folder = BUILD / "sim" / design.key
                trace = folder / f"sram_{test}.trace"
                log = folder / f"sram_{test}.log"
                status, lines, _ = simulate(binary, test, log, [f"+sram_trace={trace}"])
                bench_verdict(status, lines, log)
                traces.append((test, trace))
            failed = check_traces(traces)
            label = "flat netlist" if design.flat else "slice netlist in the top RTL"
    except CheckError as error:
        print(f"sram-enable-check: FAIL ({error})")
        return 1
    except Exception as error:
        print(f"sram-enable-check: FAIL (the script stopped: {type(error).__name__}: {error})")
        return 1

    if failed:
        cycles = "cycle" if failed == 1 else "cycles"
        print(f"sram-enable-check: FAIL ({failed} macro {cycles} enabled or clocked without an access, {label})")
        return 1
    print(f"sram-enable-check: PASS (no macro enabled without an access, {label})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
