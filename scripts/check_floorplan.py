#!/usr/bin/env python3
import argparse
import os
import re
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", *sys.argv])

# TARGETS
# The 53% target holds on the final layout. The tree, hold buffers and
# repair after placement added 8% to the placed slice's area in both routed
# passes, so the placed slice is held to 49%.
UTILIZATION = 49.0
UTILIZATION_TOLERANCE = 3.0        # points, on the placed partition
KEEP_OUT = 1.0                     # um of no cell around every macro
CHANNEL_MAX = 12.0
ROOT_GATE_REACH = 5.0              # um, Manhattan, gate to partition clock pin
CHANNEL_CLEARANCE = 12.0           # um, north and south pins to a channel mouth
# The clocks and resets enter in the lower channel, which carries the clock
# trunks up to the spine, so the channel rules leave them out.
CHANNEL_PORTS = ("clk", "cfg_clk", "rst_n", "cfg_rst_n")
# The spine's rows start 1.08 um from a partition (row halo) and port cells
# take up to six rows there. Repair after placement resizes them and the
# legalizer pushes some up to three rows further, so 5 um is allowed, under
# 5% of a port wire that crosses a partition.
PORT_CELL_DEPTH = 5.0              # um, port cell to the spine edge
PORT_CELL_SPREAD = 6.0             # um, port cell centre to its pin along the edge
EDGE_BAND = 0.6                    # um, about one global routing cell
PORT_LAYER = "M7"
SLICE_MACROS = {"u_frame0": "R0", "u_frame1": "MY", "u_tag0": "R0", "u_tag1": "MY"}
SLICE_PIN_ORDER = [                # east to west along the south edge
    ["clk", "rst_n", "scan_en", "scan_in", "scan_out"],
    ["lkp_"],
    ["tx_rsp_", "rx_rsp_"],
    ["miss_", "fill_"],
    ["inv_", "scrub_", "busy"],
]
TOP_PARTITIONS = {"u_slice0": ("NW", "R0"), "u_slice1": ("NE", "MY"),
                  "u_slice2": ("SW", "MX"), "u_slice3": ("SE", "R180")}
TOP_SIDES = [
    ("north", ["tx_req_", "rx_req_", "tx_rsp_", "rx_rsp_"]),
    ("south", ["miss_", "fill_", "cfg_", "scan_en", "test_mode", "scan_in", "scan_out",
               "clk", "rst_n"]),
    ("west", ["dma_in_"]),
    ("east", ["dma_out_"]),
]
LAYERS = {"slice": ("M2", "M6", "M6"), "top": ("M2", "M7", "M9")}   # signal low, signal high, supply pins


class Checks:
    def __init__(self):
        self.failed = 0

    def report(self, name, problems, detail=""):
        if problems:
            self.failed += 1
            print(f"check {name}: FAIL ({len(problems)})")
            for problem in problems[:15]:
                print(f"  {problem}")
        else:
            print(f"check {name}: pass{' (' + detail + ')' if detail else ''}")


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return [um(block, box.xMin()), um(block, box.yMin()), um(block, box.xMax()), um(block, box.yMax())]


def settings(path):
    values = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
            if match:
                values[match.group(1)] = match.group(2).strip()
    return values


def matches(name, prefixes):
    base = name.split("[")[0]
    return any(base == prefix or (prefix.endswith("_") and base.startswith(prefix)) for prefix in prefixes)


def pin_box(block, bterm):
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            return box.getTechLayer().getName(), box_um(block, box)
    return None, None


def macro_named(block, name):
    for inst in block.getInsts():
        if inst.getMaster().isBlock() and (inst.getName() == name or inst.getName().startswith(name + ".")):
            return inst
    return None


# COMMON CHECKS
def check_keep_outs(block, checks):
    macros = [box_um(block, inst.getBBox()) for inst in block.getInsts() if inst.getMaster().isBlock()]
    problems = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in ("CORE_WELLTAP", "ENDCAP") or not inst.isPlaced():
            continue
        x1, y1, x2, y2 = box_um(block, inst.getBBox())
        for mx1, my1, mx2, my2 in macros:
            if x1 < mx2 + KEEP_OUT and mx1 - KEEP_OUT < x2 and y1 < my2 + KEEP_OUT and my1 - KEEP_OUT < y2:
                problems.append(f"{inst.getName()} at ({x1:.2f}, {y1:.2f}) within {KEEP_OUT} um of a macro")
                break
    checks.report("keep-outs", problems, f"{KEEP_OUT} um around {len(macros)} macros")


# The top's registers between its scan ports and the slice chains shift
# through D and stay plain flops. The output side's take the port names.
SCAN_STAGE = re.compile(r"(slice_scan_in|scan_out)\\?\[")


def check_scan(block, checks, stages_allowed=False):
    problems = []
    flops = 0
    stages = 0
    scan_enable = block.findNet("scan_en")
    if scan_enable is None:
        checks.report("scan swap", ["no scan_en net"])
        return
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master.startswith("DFFHQ") and stages_allowed and SCAN_STAGE.match(inst.getName()):
            stages += 1
        elif master.startswith("DFFHQ") or master.startswith("DFFLQ"):
            problems.append(f"{inst.getName()} is still {master}")
        elif master.startswith("SDFH"):
            flops += 1
            se_net = inst.findITerm("SE").getNet()
            if se_net is None or se_net.getName() != "scan_en" and not scan_enable_buffered(se_net):
                problems.append(f"{inst.getName()} has its SE on {se_net.getName() if se_net else 'nothing'}")
        elif master.startswith("ICG"):
            se_net = inst.findITerm("SE").getNet()
            if se_net is None or se_net.getName() != "scan_en" and not scan_enable_buffered(se_net):
                problems.append(f"clock gate {inst.getName()} has its SE on {se_net.getName() if se_net else 'nothing'}")
        elif master.startswith("DFFASR") and "rst_sync" not in inst.getName():
            problems.append(f"{inst.getName()} is an asynchronous flop outside a reset synchronizer")
    if flops == 0:
        problems.append("no scan flop")
    if stages_allowed and stages != 32:
        problems.append(f"{stages} plain scan stage registers, not 32")
    checks.report("scan swap", problems, f"{flops} SDFH flops, {stages} plain stage registers")


def scan_loads(net, depth=0):
    # Scan inputs and output ports that a net reaches, through repair buffers.
    found = []
    if net is None or depth > 12:
        return found
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            found.append(("port", bterm.getName()))
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if master.startswith("SDFH") and iterm.getMTerm().getName() == "SI":
            found.append(("flop", inst))
        elif re.match(r"(BUF|HB)", master):
            found.extend(scan_loads(inst.findITerm("Y").getNet(), depth + 1))
    return found


def clock_port(inst):
    # The clock port behind a flop, through clock gates and buffers.
    net = inst.findITerm("CLK").getNet()
    for _ in range(16):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        master = drivers[0].getMaster().getName()
        if master.startswith("ICG"):
            net = drivers[0].findITerm("CLK").getNet()
        elif re.match(r"(BUF|HB)", master):
            net = drivers[0].findITerm("A").getNet()
        else:
            return None
    return None


def check_chains(block, checks, expected):
    # expected: chain number -> clock port; each chain is traced from its
    # scan input through SI pins to its scan output.
    problems = []
    seen = set()
    lengths = []
    for chain, clock in sorted(expected.items()):
        scan_in = block.findBTerm(f"scan_in[{chain}]")
        if scan_in is None or scan_in.getNet() is None:
            problems.append(f"chain {chain}: no scan_in[{chain}] net")
            continue
        loads = scan_loads(scan_in.getNet())
        length = 0
        last = None
        while True:
            flops = [item for kind, item in loads if kind == "flop"]
            ports = [item for kind, item in loads if kind == "port"]
            if len(flops) + len(ports) != 1:
                where = last.getName() if last else f"scan_in[{chain}]"
                problems.append(f"chain {chain}: {where} reaches {len(flops)} scan inputs and {len(ports)} ports")
                break
            if ports:
                if ports[0] != f"scan_out[{chain}]":
                    problems.append(f"chain {chain} ends on {ports[0]}")
                break
            flop = flops[0]
            if flop.getName() in seen:
                problems.append(f"chain {chain}: {flop.getName()} reached twice")
                break
            seen.add(flop.getName())
            if clock_port(flop) != clock:
                problems.append(f"chain {chain}: {flop.getName()} is clocked from {clock_port(flop)}, not {clock}")
            length += 1
            last = flop
            loads = scan_loads(flop.findITerm("QN").getNet())
        if last is not None and re.search(r"sync[^/.]*[/.]stage1", last.getName()):
            problems.append(f"chain {chain} ends on the synchronizer stage {last.getName()}")
        lengths.append(f"{chain}:{length}")
    scan_flops = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    missing = [name for name in scan_flops if name not in seen]
    if missing:
        problems.append(f"{len(missing)} scan flops in no chain, e.g. {missing[0]}")
    checks.report("scan chains", problems, "lengths " + " ".join(lengths))


def scan_enable_buffered(net):
    # Repair buffers the scan enable tree, 15 deep at the top once the flow
    # stopped timing its setup, so follow buffers back to the port.
    for _ in range(40):
        driver = None
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                driver = iterm.getInst()
        if net.getName() == "scan_en" or any(b.getName() == "scan_en" for b in net.getBTerms()):
            return True
        if driver is None or not re.match(r"(BUF|HB)", driver.getMaster().getName()):
            return False
        net = driver.findITerm("A").getNet()
        if net is None:
            return False
    return False


def check_layers(block, level, config, checks):
    low, high, supply = LAYERS[level]
    problems = []
    if config.get("MIN_ROUTING_LAYER") != low:
        problems.append(f"MIN_ROUTING_LAYER is {config.get('MIN_ROUTING_LAYER')}, not {low}")
    if config.get("MAX_ROUTING_LAYER") != high:
        problems.append(f"MAX_ROUTING_LAYER is {config.get('MAX_ROUTING_LAYER')}, not {high}")
    high_number = int(high[1:])
    for bterm in block.getBTerms():
        layer, _ = pin_box(block, bterm)
        if layer is None:
            continue
        if bterm.getSigType() in ("POWER", "GROUND"):
            if layer != supply:
                problems.append(f"supply pin {bterm.getName()} on {layer}, not {supply}")
        elif int(layer[1:]) > high_number:
            problems.append(f"pin {bterm.getName()} on {layer}, above {high}")
    supply_nets = [n for n in block.getNets() if n.getSigType() in ("POWER", "GROUND")]
    if not any(n.getSWires() for n in supply_nets):
        problems.append("no supply grid")
    checks.report("routing layers", problems, f"signals {low} to {high}, supply pins on {supply}")


def utilization(block):
    core = box_um(block, block.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER",) or master.getName().startswith(("FILLER", "DECAP")):
            continue
        used += um(block, master.getWidth()) * um(block, master.getHeight())
    return 100.0 * used / core_area, core


# PARTITION
def check_slice(block, config, checks):
    value, core = utilization(block)
    low, high = UTILIZATION - UTILIZATION_TOLERANCE, UTILIZATION + UTILIZATION_TOLERANCE
    problems = [] if low <= value <= high else [f"utilization {value:.1f}% outside {low:.0f} to {high:.0f}%"]
    checks.report("utilization", problems, f"{value:.1f}%, core {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um")

    check_keep_outs(block, checks)

    problems = []
    boxes = {}
    for name, orientation in SLICE_MACROS.items():
        inst = macro_named(block, name)
        if inst is None:
            problems.append(f"no macro {name}")
            continue
        boxes[name] = box_um(block, inst.getBBox())
        if inst.getOrient() != orientation:
            problems.append(f"{name} is {inst.getOrient()}, not {orientation}")
        if abs(boxes[name][3] - core[3]) > 0.5:
            problems.append(f"{name} does not stand on the far (north) edge")
    if len(boxes) == 4:
        if not boxes["u_frame0"][2] <= boxes["u_frame1"][0] + 0.05:
            problems.append("frame pair is not back to back (frame0 west of frame1)")
        if not boxes["u_tag0"][2] <= boxes["u_tag1"][0] + 0.05:
            problems.append("tag pair is not back to back (tag0 west of tag1)")
        if not boxes["u_frame1"][2] < boxes["u_tag0"][0]:
            problems.append("tag pair is not nearer the pins than the frame pair")
    checks.report("macro orientation", problems, "frame pair R0|MY, tag pair R0|MY, pins facing the logic")

    die = box_um(block, block.getDieArea())
    problems = []
    group_spans = []
    for prefixes in SLICE_PIN_ORDER:
        xs = []
        for bterm in block.getBTerms():
            if bterm.getSigType() in ("POWER", "GROUND") or not matches(bterm.getName(), prefixes):
                continue
            layer, box = pin_box(block, bterm)
            if box is None:
                problems.append(f"{bterm.getName()} is not placed")
                continue
            if box[1] > die[1] + 0.01:
                problems.append(f"{bterm.getName()} is not on the south edge")
            xs.append((box[0] + box[2]) / 2)
        if xs:
            group_spans.append((prefixes[0], min(xs), max(xs)))
    for (east, east_low, _), (west, _, west_high) in zip(group_spans, group_spans[1:]):
        if west_high >= east_low:
            problems.append(f"group {west} is not west of group {east}")
    if group_spans and group_spans[0][2] < (die[0] + die[2]) / 2:
        problems.append("pins do not sit toward the die's vertical centre line (east end)")
    checks.report("pin sides", problems, "south edge, grouped east to west")

    check_scan(block, checks)
    check_chains(block, checks, {chain: "clk" for chain in range(4)})
    check_layers(block, "slice", config, checks)


# NORTH AND SOUTH PORTS
def partition_boxes(block):
    core = box_um(block, block.getCoreArea())
    boxes = [box_um(block, inst.getBBox()) for inst in block.getInsts() if inst.getMaster().isBlock()]
    return [box for box in boxes if abs(box[3] - core[3]) < 0.01 or abs(box[1] - core[1]) < 0.01]


def channel_boxes(partitions):
    channels = []
    for west in partitions:
        for east in partitions:
            if west[2] < east[0] and abs(west[1] - east[1]) < 0.01 and abs(west[3] - east[3]) < 0.01:
                if not any(west[2] < other[0] < east[0] for other in partitions):
                    channels.append([west[2], west[1], east[0], west[3]])
    return channels


def edge_ports(block):
    # Signal ports on the north or south edge, with the side and the pin's centre x.
    die = box_um(block, block.getDieArea())
    ports = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        _, box = pin_box(block, bterm)
        if box is None:
            continue
        if box[3] >= die[3] - 0.01:
            ports.append((bterm, "north", (box[0] + box[2]) / 2))
        elif box[1] <= die[1] + 0.01:
            ports.append((bterm, "south", (box[0] + box[2]) / 2))
    return ports


def on_side(boxes, block, side):
    # Boxes that stand on the core's north or south edge.
    core = box_um(block, block.getCoreArea())
    if side == "north":
        return [box for box in boxes if abs(box[3] - core[3]) < 0.01]
    return [box for box in boxes if abs(box[1] - core[1]) < 0.01]


def check_port_pins(block, checks):
    channels = channel_boxes(partition_boxes(block))
    problems = [] if channels else ["no channel between partitions"]
    for bterm, side, x in edge_ports(block):
        if bterm.getName() in CHANNEL_PORTS:
            continue
        for x1, _, x2, _ in on_side(channels, block, side):
            distance = max(x1 - x, x - x2, 0.0)
            if distance < CHANNEL_CLEARANCE - 0.01:
                problems.append(f"{bterm.getName()} ({side}) at x {x:.3f} is {distance:.2f} um from the channel {x1:.2f} to {x2:.2f}")
    checks.report("port pins clear of channels", problems, f"at least {CHANNEL_CLEARANCE} um from {len(channels)} channel mouths")


def check_port_cells(block, checks):
    # The first cell of a port with a single load or driver stands at the
    # spine's edge under its pin. Clock and reset trees are left to their
    # steps, and the clock tree's root buffer sits where the tree needs it.
    partitions = partition_boxes(block)
    problems = []
    placed = 0
    trees = 0
    for bterm, side, x in edge_ports(block):
        net = bterm.getNet()
        if net is None or not list(net.getITerms()):
            continue
        iterms = list(net.getITerms())
        if len(iterms) != 1 or net.getSigType() == "CLOCK" or bterm.getName() in CHANNEL_PORTS:
            trees += 1
            continue
        inst = iterms[0].getInst()
        under = [box for box in on_side(partitions, block, side) if box[0] <= x <= box[2]]
        if not under:
            problems.append(f"{bterm.getName()} has no partition under its pin")
            continue
        edge = under[0][1] if side == "north" else under[0][3]
        cell = box_um(block, inst.getBBox())
        depth = edge - cell[3] if side == "north" else cell[1] - edge
        spread = abs((cell[0] + cell[2]) / 2 - x)
        if not 0.0 <= depth <= PORT_CELL_DEPTH or spread > PORT_CELL_SPREAD:
            problems.append(f"{inst.getName()} of {bterm.getName()} is {depth:.2f} um into the spine and {spread:.2f} um along it from its pin")
        placed += 1
    checks.report("port cells at the spine edge", problems,
                  f"{placed} cells within {PORT_CELL_DEPTH} um of the edge and {PORT_CELL_SPREAD} um of their pins, {trees} clock or multi-load nets left")


def wire_boxes(block, net):
    # Routed segments and via points of a net, or else its global route guides.
    wire = net.getWire()
    if wire is None:
        return [(guide.getLayer().getName(), box_um(block, guide.getBox())) for guide in net.getGuides()], "guides"
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    boxes = []
    layer = None
    previous = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
            previous = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
            x, y = um(block, point[0]), um(block, point[1])
            if previous is None:
                boxes.append((layer, [x, y, x, y]))
            else:
                boxes.append((layer, [min(x, previous[0]), min(y, previous[1]), max(x, previous[0]), max(y, previous[1])]))
            previous = (x, y)
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            layer = decoder.getLayer().getName()
            if previous is not None:
                boxes.append((layer, [previous[0], previous[1], previous[0], previous[1]]))
    return boxes, "wires"


def overlap(box, area):
    # Strict on the area's edges, so a segment or a via point counts too.
    return box[0] < area[2] and area[0] < box[2] and box[1] < area[3] and area[1] < box[3]


def check_port_wires(block, checks):
    # Over a partition a port wire may use M7 alone, and no port wire enters a
    # channel. Areas are shrunk by one routing cell at their edges, where the
    # wire steps down to its cell in the spine or runs along the spine's edge.
    partitions = partition_boxes(block)
    channels = channel_boxes(partitions)
    inner = [[x1 + EDGE_BAND, y1 + EDGE_BAND, x2 - EDGE_BAND, y2 - EDGE_BAND] for x1, y1, x2, y2 in partitions]
    mouths = []
    for x1, y1, x2, y2 in channels:
        mouths.append([x1, y1 + EDGE_BAND, x2, y2 - EDGE_BAND])
    problems = []
    nets = 0
    sources = set()
    layers = {}
    for bterm, side, _ in edge_ports(block):
        net = bterm.getNet()
        if net is None or not list(net.getITerms()) or bterm.getName() in CHANNEL_PORTS:
            continue
        boxes, source = wire_boxes(block, net)
        if not boxes:
            problems.append(f"{net.getName()} has no wires and no guides")
            continue
        nets += 1
        sources.add(source)
        for layer, box in boxes:
            if any(overlap(box, area) for area in inner):
                layers[layer] = layers.get(layer, 0) + 1
                if layer != PORT_LAYER:
                    problems.append(f"{net.getName()} ({side}) has {source} on {layer} over a partition at "
                                    f"({box[0]:.2f}, {box[1]:.2f}) to ({box[2]:.2f}, {box[3]:.2f})")
            if any(overlap(box, area) for area in mouths):
                problems.append(f"{net.getName()} ({side}) has {source} on {layer} in a channel at "
                                f"({box[0]:.2f}, {box[1]:.2f}) to ({box[2]:.2f}, {box[3]:.2f})")
    if not nets:
        problems.append("no routed north or south port net")
    over = ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items()))
    checks.report("port wires", problems, f"{nets} nets from {' and '.join(sorted(sources))}, over partitions: {over}")


# TOP
def check_top(block, config, checks, routed=False):
    die = box_um(block, block.getDieArea())
    width, height = die[2] - die[0], die[3] - die[1]
    problems = []
    boxes = {}
    for name, (place, orientation) in TOP_PARTITIONS.items():
        inst = macro_named(block, name)
        if inst is None:
            problems.append(f"no partition {name}")
            continue
        boxes[place] = box_um(block, inst.getBBox())
        if inst.getOrient() != orientation:
            problems.append(f"{name} is {inst.getOrient()}, not {orientation}")
        x1, y1, x2, y2 = boxes[place]
        north = (y1 + y2) / 2 > height / 2
        west = (x1 + x2) / 2 < width / 2
        if place != ("N" if north else "S") + ("W" if west else "E"):
            problems.append(f"{name} is not in the {place} corner")
    checks.report("partition orientation", problems, "NW R0, NE MY, SW MX, SE R180")

    problems = []
    if len(boxes) == 4:
        for west, east in (("NW", "NE"), ("SW", "SE")):
            gap = boxes[east][0] - boxes[west][2]
            if gap > CHANNEL_MAX + 0.01 or gap < 0:
                problems.append(f"{west}-{east} channel is {gap:.2f} um")
        spine = boxes["NW"][1] - boxes["SW"][3]
        if not 90.0 <= spine <= 110.0:
            problems.append(f"spine is {spine:.1f} um tall")
    checks.report("channels", problems, f"at most {CHANNEL_MAX} um")
    check_keep_outs(block, checks)

    problems = []
    for name, side_x in (("u_ep_tab_tx", "west"), ("u_rgn_tab_tx", "west"), ("u_ep_tab_rx", "east"), ("u_rgn_tab_rx", "east")):
        inst = macro_named(block, name)
        if inst is None:
            problems.append(f"no macro {name}")
            continue
        x1, y1, x2, y2 = box_um(block, inst.getBBox())
        if (side_x == "west") != ((x1 + x2) / 2 < width / 2):
            problems.append(f"{name} is not in the {side_x} half of the spine")
        if len(boxes) == 4 and not (boxes["SW"][3] <= y1 and y2 <= boxes["NW"][1]):
            problems.append(f"{name} is outside the spine")
        if inst.getOrient() != ("MY" if side_x == "west" else "R0"):
            problems.append(f"{name} does not face the centre")
    checks.report("spine macros", problems, "tx west, rx east, pins toward the centre")

    problems = []
    for index, name in enumerate(TOP_PARTITIONS):
        partition = macro_named(block, name)
        gate = block.findInst(f"u_slice_gate{index}.u_icg")
        if partition is None or gate is None:
            problems.append(f"no {name} or no root gate u_slice_gate{index}")
            continue
        pin = box_um(block, partition.findITerm("clk").getBBox())
        cell = box_um(block, gate.getBBox())
        distance = abs((pin[0] + pin[2]) / 2 - (cell[0] + cell[2]) / 2) + abs((pin[1] + pin[3]) / 2 - (cell[1] + cell[3]) / 2)
        if distance > ROOT_GATE_REACH:
            problems.append(f"u_slice_gate{index} is {distance:.1f} um from {name}/clk")
    checks.report("root gates", problems, f"within {ROOT_GATE_REACH} um of each partition's clock pin")

    problems = []
    for stage, low, high in (("u_bus_stage1", 0.0, 0.25), ("u_bus_stage2", 0.75, 1.0)):
        xs = [(box_um(block, i.getBBox())[0]) / width for i in block.getInsts()
              if i.getName().startswith(stage + ".") and i.isPlaced()]
        if not xs:
            problems.append(f"no cells of {stage}")
        elif not all(low - 0.05 <= x <= high + 0.05 for x in xs):
            problems.append(f"{stage} leaves its quarter")
    checks.report("bus stages", problems, "stage 1 west quarter, stage 2 east quarter")

    problems = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        layer, box = pin_box(block, bterm)
        if box is None:
            problems.append(f"{name} is not placed")
            continue
        found = {"north": box[3] >= die[3] - 0.01, "south": box[1] <= die[1] + 0.01,
                 "west": box[0] <= die[0] + 0.01, "east": box[2] >= die[2] - 0.01}
        for side, prefixes in TOP_SIDES:
            if matches(name, prefixes) or (side == "south" and name.startswith("cfg_")):
                if not found[side]:
                    problems.append(f"{name} is not on the {side} side")
                break
    checks.report("pin sides", problems, "north requests, south walks, register and test, west and east bus")
    check_ports(block, checks, routed)

    check_scan(block, checks, stages_allowed=True)
    check_chains(block, checks, {0: "clk", 1: "clk", 2: "clk", 3: "clk", 4: "cfg_clk"})
    check_layers(block, "top", config, checks)


def check_ports(block, checks, routed):
    check_port_pins(block, checks)
    check_port_cells(block, checks)
    if routed:
        check_port_wires(block, checks)
    else:
        print("check port wires: not run (placed database, no --routed)")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to its floorplan and scan targets.")
    parser.add_argument("level", choices=["slice", "top"])
    parser.add_argument("odb")
    parser.add_argument("--config", help="ORFS settings of the level (default flow/atc_LEVEL.mk)")
    parser.add_argument("--routed", action="store_true",
                        help="the top's database is globally or fully routed, and its port wires are checked")
    parser.add_argument("--ports-only", action="store_true", help="check only the top's north and south ports")
    args = parser.parse_args()

    if not os.path.exists(args.odb):
        print(f"check_floorplan: no database {args.odb}")
        sys.exit(1)
    config = settings(args.config or f"flow/atc_{args.level}.mk")
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    checks = Checks()
    if args.ports_only:
        check_ports(block, checks, args.routed)
    elif args.level == "slice":
        check_slice(block, config, checks)
    else:
        check_top(block, config, checks, args.routed)
    if checks.failed:
        print(f"check_floorplan {args.level}: FAILED ({checks.failed} checks)")
        sys.exit(1)
    print(f"check_floorplan {args.level}: passed")


main()
