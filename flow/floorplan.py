#!/usr/bin/env python3
import argparse
import math
import os
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", *sys.argv])

# ROWS, TRACKS AND MARGINS
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
MARGIN = 1.08                  # core inset on every side, four rows
TARGET_UTILIZATION = 0.53
GROWTH = 1.40                  # scan, repair, tree and hold buffers, from synthesis to the routed slice
TAP_AREA_PER_UM2 = 0.006       # taps every 25 um on every row
M4_PITCH = 0.048
M5_PITCH = 0.048
M5_OFFSET = 0.012
M7_PITCH = 0.064
M7_OFFSET = 0.016
M6_PITCH = 0.064
M6_OFFSET = 0.016

# PARTITION
SLICE_CORE_HEIGHT = 430 * ROW_HEIGHT
SLICE_WEST_STRIP = 10.0        # logic beside the outer frame macro's pins
SLICE_MACRO_CHANNEL = 12.0     # logic between the frame pair and the tag pair
SLICE_PIN_STEP = 4 * M5_PITCH
SLICE_PIN_GROUPS = [           # east to west, from the die's vertical centre line
    ("clock, reset and scan", ["clk", "rst_n", "scan_en", "scan_in", "scan_out"]),
    ("lookups", ["lkp_"]),
    ("responses", ["tx_rsp_", "rx_rsp_"]),
    ("walks and fills", ["miss_", "fill_"]),
    ("invalidation", ["inv_", "scrub_", "busy"]),
]
SLICE_GROUP_GAP = 2.0

# TOP
SPINE_HEIGHT = 100.0
PARTITION_GAP = 12.0
# North and south pins stand 8 M7 pitches apart. At 4 the global router found
# fewer free M7 columns over the partitions than pins, and 48 port nets
# stepped sideways below M7 at the die edge or climbed a partition's open rim.
TOP_PIN_STEP = 8 * M7_PITCH
BUS_PIN_STEP = 4 * M6_PITCH      # the bus crosses the spine SRAMs on M6 alone
BUS_FENCE_WIDTH = 14.0
M7_STRAP_OFFSET = 2.0          # the top grid's M7 supply pairs
M7_STRAP_WIDTH = 0.544
M7_STRAP_PITCH = 10.8
M7_STRAP_PAIR = 2 * M7_STRAP_WIDTH + 0.256
M7_STRAP_CLEARANCE = 0.6       # about one routing cell each side
# A north or south pin closer to a channel than this may take the channel's
# free lower layers (M2 to M6) up to the spine instead of its own M7 column.
# One channel width keeps such a detour at least twice the clearance longer
# than the straight run.
CHANNEL_CLEARANCE = PARTITION_GAP
PARTITIONS = [                 # instance, place, orientation
    ("u_slice0", "NW", "R0"),
    ("u_slice1", "NE", "MY"),
    ("u_slice2", "SW", "MX"),
    ("u_slice3", "SE", "R180"),
]


TOP_PROCS = """proc atc_fence {stage x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $stage]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \\
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  set group [odb::dbGroup_create $region $stage]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match "$stage.*" [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    utl::error FLW 11 "floorplan: no cells of $stage"
  }
  utl::info FLW 12 "floorplan: $members cells of $stage fenced"
}

"""


CHANNEL_PROCS = """# The row ends in a channel carry taps, which must stay placed in their rows,
# so the blockage starts and ends at the taps' inner edges.
proc atc_placement_blockage {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set left [expr {round($x1 * $dbu)}]
  set right [expr {round($x2 * $dbu)}]
  set low [expr {round($y1 * $dbu)}]
  set high [expr {round($y2 * $dbu)}]
  set inner_left $left
  set inner_right $right
  set taps 0
  foreach inst [$block getInsts] {
    if {![string match TAPCELL* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < $left || [$box xMax] > $right || [$box yMin] < $low || [$box yMax] > $high} {
      continue
    }
    incr taps
    if {[$box xMin] - $left < $right - [$box xMax]} {
      set inner_left [expr {max($inner_left, [$box xMax])}]
    } else {
      set inner_right [expr {min($inner_right, [$box xMin])}]
    }
  }
  odb::dbBlockage_create $block $inner_left $low $inner_right $high
  utl::info FLW 36 "channel blocked from [expr {$inner_left / double($dbu)}] to [expr {$inner_right / double($dbu)}] um, $taps taps left in place"
}
"""


GATE_PROCS = """# Taps are in by now, so each gate takes the nearest free sites of its row.
proc atc_place_gate {name x y} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 10 "floorplan: no root clock gate $name"
  }
  set dbu [$block getDbUnitsPerMicron]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set site [expr {round(0.054 * $dbu)}]
  set ly [expr {round($y * $dbu)}]
  foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 8 -8 10 -10} {
    set lx [expr {round($x * $dbu) + $step * 4 * $site}]
    set free 1
    foreach other [$block getInsts] {
      if {$other eq $inst || ![$other isPlaced]} {
        continue
      }
      set box [$other getBBox]
      if {[$box xMin] < $lx + $width && $lx < [$box xMax] && [$box yMin] < $ly + $height && $ly < [$box yMax]} {
        set free 0
        break
      }
    }
    if {$free} {
      place_inst -name $name -location [list [expr {double($lx) / $dbu}] $y] -status FIRM
      return
    }
  }
  utl::error FLW 13 "floorplan: no free sites for $name near $x $y"
}

# Cells beside a placed one in its row, each at the next free sites on one
# side. Placed one row off, the enable registers stood on rail pieces that
# the grid did not reach (PSM-0069 in the tenth build's final report).
proc atc_place_beside {anchor cells direction} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [[$block findInst $anchor] getBBox]
  set y [expr {double([$box yMin]) / $dbu}]
  set site 0.054

  # The tree stage swaps the gate for an ICGx5, which grows to the right.
  set grown [expr {double([[[ord::get_db] findMaster ICGx5_ASAP7_75t_R] getWidth]) / $dbu}]
  set right [expr {max(double([$box xMax]) / $dbu, double([$box xMin]) / $dbu + $grown)}]
  foreach name $cells {
    set width [expr {double([[[$block findInst $name] getMaster] getWidth]) / $dbu}]
    if {$direction < 0} {
      set x [expr {double([$box xMin]) / $dbu - $width - $site}]
    } else {
      set x [expr {$right + $site}]
    }
    set x [expr {round($x / $site) * $site}]
    atc_place_gate $name $x $y
    set box [[$block findInst $name] getBBox]
    set right [expr {double([$box xMax]) / $dbu}]
  }
}

# The cells from a gate's ENA pin back to its enable register, which is
# placed with them beside the gate. Only an inverter or a buffer may stand
# between them.
proc atc_enable_cells {gate} {
  set block [ord::get_db_block]
  set pin [[$block findInst $gate] findITerm ENA]
  set cells {}
  for {set step 0} {$step < 3} {incr step} {
    set net [$pin getNet]
    set driver NULL
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    lappend cells [$driver getName]
    set master [$driver getMaster]
    if {[$master isSequential]} {
      return $cells
    }
    if {![regexp {^(INV|BUF)} [$master getName]]} {
      break
    }
    set pin [$driver findITerm A]
  }
  utl::error FLW 14 "floorplan: the enable of $gate does not come from a register ($cells)"
}
"""


def snap(value, step, offset=0.0):
    return round(round((value - offset) / step) * step + offset, 4)


def snap_up(value, step):
    return round(math.ceil(value / step - 1e-9) * step, 4)


def snap_down(value, step):
    return round(math.floor(value / step + 1e-9) * step, 4)


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    return db, block


def micron(block, value):
    return value / block.getDbUnitsPerMicron()


def areas(block):
    cells = 0.0
    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        area = micron(block, master.getWidth()) * micron(block, master.getHeight())
        if master.isBlock():
            macros.append(inst)
        else:
            cells += area
    return cells, macros


def macro_size(block, inst):
    master = inst.getMaster()
    return micron(block, master.getWidth()), micron(block, master.getHeight())


def ports_matching(block, prefixes):
    names = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        base = name.split("[")[0]
        if any(base == prefix or (prefix.endswith("_") and base.startswith(prefix)) for prefix in prefixes):
            names.append(name)
    return sorted(names, key=port_order)


def port_order(name):
    base, _, rest = name.partition("[")
    return (base, int(rest.rstrip("]")) if rest else -1)


def find_macro(macros, name):
    for inst in macros:
        if inst.getName() == name or inst.getName().startswith(name + "."):
            return inst
    raise SystemExit(f"floorplan: no macro instance {name}")


class Script:
    def __init__(self):
        self.lines = []
        self.pins = set()

    def add(self, line=""):
        self.lines.append(line)
        if line.startswith("place_pin "):
            self.pins.add(line.split("{")[1].split("}")[0])

    def check_pins(self, block):
        missing = [b.getName() for b in block.getBTerms()
                   if b.getSigType() not in ("POWER", "GROUND") and b.getName() not in self.pins]
        if missing:
            raise SystemExit(f"floorplan: no place for {len(missing)} ports, such as {missing[:5]}")

    def write(self, path):
        with open(path, "w") as out:
            out.write("\n".join(self.lines) + "\n")


# PARTITION FLOORPLAN
def slice_floorplan(block, out_dir):
    cells, macros = areas(block)
    macro_area = sum(w * h for w, h in (macro_size(block, m) for m in macros))
    needed = (cells * GROWTH + macro_area) / TARGET_UTILIZATION
    core_height = SLICE_CORE_HEIGHT
    core_width = needed / (core_height * (1 - TAP_AREA_PER_UM2 / TARGET_UTILIZATION))
    core_width = snap_up(core_width, SITE_WIDTH)
    die_width = round(core_width + 2 * MARGIN, 3)
    die_height = round(core_height + 2 * MARGIN, 3)

    make = [
        f"# core {core_width:.3f} x {core_height:.3f} um for {cells:.0f} um2 of cells and {macro_area:.0f} um2 of macros",
        f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}",
        f"export CORE_AREA = {MARGIN:.3f} {MARGIN:.3f} {MARGIN + core_width:.3f} {MARGIN + core_height:.3f}",
    ]
    with open(os.path.join(out_dir, "floorplan.mk"), "w") as out:
        out.write("\n".join(make) + "\n")

    tcl = Script()
    tcl.add("# MACROS")
    width, height = macro_size(block, find_macro(macros, "u_tag0"))
    top = MARGIN + core_height
    y = math.floor((top - height) / M4_PITCH) * M4_PITCH
    x = MARGIN + SLICE_WEST_STRIP
    order = [("u_frame0", "R0"), ("u_frame1", "MY"), ("u_tag0", "R0"), ("u_tag1", "MY")]
    for index, (name, orientation) in enumerate(order):
        inst = find_macro(macros, name)
        tcl.add(f"place_macro -macro_name {{{inst.getName()}}} -location {{{x:.3f} {y:.3f}}} -orientation {orientation}")
        x += width
        if index == 1:
            x = snap_down(x + SLICE_MACRO_CHANNEL, SITE_WIDTH)
        else:
            x = snap_up(x, SITE_WIDTH)

    tcl.add("")
    tcl.add("# PARTITION PINS")
    x = die_width - MARGIN - 1.0
    for label, prefixes in SLICE_PIN_GROUPS:
        tcl.add(f"# {label}")
        for name in ports_matching(block, prefixes):
            location = snap(x, M5_PITCH, M5_OFFSET)
            tcl.add(f"place_pin -pin_name {{{name}}} -layer M5 -location {{{location:.3f} 0}} -pin_size {{0.024 0.192}}")
            x -= SLICE_PIN_STEP
        x -= SLICE_GROUP_GAP
    if x < MARGIN:
        raise SystemExit("floorplan: partition pins do not fit on the south edge")
    tcl.check_pins(block)
    tcl.write(os.path.join(out_dir, "floorplan.tcl"))


# TOP FLOORPLAN
def top_floorplan(block, slice_size, slice_clock_x, out_dir):
    slice_width, slice_height = slice_size
    core_width = snap_up(2 * slice_width + PARTITION_GAP, SITE_WIDTH)
    core_height = snap_up(2 * slice_height + SPINE_HEIGHT, ROW_HEIGHT)
    die_width = round(core_width + 2 * MARGIN, 3)
    die_height = round(core_height + 2 * MARGIN, 3)
    spine_low = MARGIN + slice_height
    spine_high = MARGIN + core_height - slice_height
    centre = die_width / 2

    make = [
        f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}",
        f"export CORE_AREA = {MARGIN:.3f} {MARGIN:.3f} {MARGIN + core_width:.3f} {MARGIN + core_height:.3f}",
    ]
    with open(os.path.join(out_dir, "floorplan.mk"), "w") as out:
        out.write("\n".join(make) + "\n")

    _, macros = areas(block)
    tcl = Script()
    tcl.add(TOP_PROCS)
    tcl.add("# PARTITIONS")
    # place_macro moves a block by up to one M5 pitch to put its pins on
    # track, so the east column starts one pitch short of the full gap.
    east_x = MARGIN + slice_width + PARTITION_GAP - M5_PITCH
    corners = {"NW": (MARGIN, spine_high), "NE": (east_x, spine_high),
               "SW": (MARGIN, MARGIN), "SE": (east_x, MARGIN)}
    clock_pins = {}
    for name, place, orientation in PARTITIONS:
        inst = find_macro(macros, name)
        x, y = corners[place]
        tcl.add(f"place_macro -macro_name {inst.getName()} -location {{{x:.3f} {y:.3f}}} -orientation {orientation}")
        mirrored_x = orientation in ("MY", "R180")
        pin_x = x + (slice_width - slice_clock_x if mirrored_x else slice_clock_x)
        pin_y = y if place in ("NW", "NE") else y + slice_height
        clock_pins[name] = (pin_x, pin_y, place)

    # The channels between the partitions are blocked only after global
    # placement (flow/top_post_global_place.tcl): with blockages from the
    # floorplan on, the placer diverged, and rows split around the channels
    # broke the legalizer.
    channel_x1 = MARGIN + slice_width
    channel_x2 = east_x + M5_PITCH
    channels = Script()
    channels.add(CHANNEL_PROCS)
    channels.add("# CHANNEL BLOCKAGES")
    channels.add(f"atc_placement_blockage {channel_x1:.3f} {spine_high:.3f} {channel_x2:.3f} {MARGIN + core_height:.3f}")
    channels.add(f"atc_placement_blockage {channel_x1:.3f} {MARGIN:.3f} {channel_x2:.3f} {spine_low:.3f}")
    channels.write(os.path.join(out_dir, "channels.tcl"))

    tcl.add("")
    tcl.add("# SPINE MACROS")
    middle = (spine_low + spine_high) / 2
    # The region table stands one channel inside the endpoint table, counted
    # from the endpoint table's placed edge, so that the channel never exceeds
    # PARTITION_GAP.
    for side, orientation in (("tx", "MY"), ("rx", "R0")):
        outer = find_macro(macros, f"u_ep_tab_{side}")
        inner = find_macro(macros, f"u_rgn_tab_{side}")
        outer_width, outer_height = macro_size(block, outer)
        inner_width, inner_height = macro_size(block, inner)
        if side == "tx":
            outer_x = snap(MARGIN + 24.0, SITE_WIDTH)
            inner_x = snap_down(outer_x + outer_width + PARTITION_GAP, SITE_WIDTH)
        else:
            outer_x = snap(die_width - MARGIN - 24.0 - outer_width, SITE_WIDTH)
            inner_x = snap_up(outer_x - PARTITION_GAP - inner_width, SITE_WIDTH)
        for inst, x, height in ((outer, outer_x, outer_height), (inner, inner_x, inner_height)):
            y = snap(middle - height / 2, M4_PITCH)
            tcl.add(f"place_macro -macro_name {{{inst.getName()}}} -location {{{x:.3f} {y:.3f}}} -orientation {orientation}")

    gates = Script()
    gates.add(GATE_PROCS)
    gates.add("# ROOT CLOCK GATES")
    gates.add("# Each gate stands beside its partition's clock pin, on the spine side, with")
    gates.add("# its enable register beside it in the same row, away from the channel.")
    for index, (name, _, _) in enumerate(PARTITIONS):
        pin_x, pin_y, place = clock_pins[name]
        away = -1 if place in ("NW", "SW") else 1
        gate_y = pin_y - 6 * ROW_HEIGHT if place in ("NW", "NE") else pin_y + 5 * ROW_HEIGHT
        gate_y = MARGIN + math.floor((gate_y - MARGIN) / ROW_HEIGHT) * ROW_HEIGHT
        gate_x = snap(pin_x - 0.5, SITE_WIDTH)
        gate = f"u_slice_gate{index}.u_icg"
        gates.add(f"atc_place_gate {{{gate}}} {gate_x:.3f} {gate_y:.3f}")
        gates.add(f"atc_place_beside {{{gate}}} [atc_enable_cells {{{gate}}}] {away}")
    gates.write(os.path.join(out_dir, "root_gates.tcl"))

    tcl.add("")
    tcl.add("# BUS STAGE FENCES")
    tcl.add("# Stage 1 holds the west quarter and stage 2 the east quarter, so the middle segment gets the whole cycle.")
    for stage, quarter in (("u_bus_stage1", 0.25), ("u_bus_stage2", 0.75)):
        x = die_width * quarter
        tcl.add(f"atc_fence {stage} {x - BUS_FENCE_WIDTH / 2:.3f} {spine_low + 2:.3f} {x + BUS_FENCE_WIDTH / 2:.3f} {spine_high - 2:.3f}")

    tcl.add("")
    tcl.add("# TOP PINS")
    north = die_height
    # A north or south port wire runs on M7 alone over a partition, where it
    # cannot jog, so no pin stands under an M7 supply pair.
    def clear_of_straps(x, step):
        first_strap = MARGIN + M7_STRAP_OFFSET - M7_STRAP_WIDTH / 2
        while True:
            into_pair = (snap(x, M7_PITCH, M7_OFFSET) - first_strap + M7_STRAP_CLEARANCE) % M7_STRAP_PITCH
            if into_pair >= M7_STRAP_PAIR + 2 * M7_STRAP_CLEARANCE:
                return x
            x += step

    def row(names, start, step, layer, edge_y):
        x = start
        for name in names:
            x = clear_of_straps(x, step)
            tcl.add(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{snap(x, M7_PITCH, M7_OFFSET):.3f} {edge_y:.3f}}} -pin_size {{0.032 0.256}}")
            x += step
        return x

    # Every north and south row starts one clearance outside a channel mouth
    # and walks away from it.
    west_start = channel_x1 - CHANNEL_CLEARANCE
    east_start = channel_x2 + CHANNEL_CLEARANCE

    tcl.add("# north: requests and responses")
    for port, sign, start in (("tx", -1, west_start), ("rx", 1, east_start)):
        requests = ports_matching(block, [f"{port}_req_"])
        responses = ports_matching(block, [f"{port}_rsp_"])
        # The requests start where the responses ended, gaps under the
        # supply straps included, or the two rows interleave.
        response_end = row(responses, start, sign * TOP_PIN_STEP, "M7", north)
        row(requests, response_end + sign * 4.0, sign * TOP_PIN_STEP, "M7", north)

    tcl.add("# south: clocks and resets in the centre channel, which carries the clock trunks")
    row(ports_matching(block, ["clk", "rst_n", "cfg_clk", "cfg_rst_n"]), centre - 2 * TOP_PIN_STEP, TOP_PIN_STEP, "M7", 0)
    tcl.add("# south: walks and fills east of the channel")
    row(ports_matching(block, ["miss_", "fill_"]), east_start, TOP_PIN_STEP, "M7", 0)
    tcl.add("# south: register port and test west of the channel")
    cfg = ports_matching(block, ["cfg_req", "cfg_write", "cfg_addr", "cfg_wdata", "cfg_ack", "cfg_rdata"])
    test = ports_matching(block, ["scan_en", "test_mode", "scan_in", "scan_out"])
    row(cfg + test, west_start, -TOP_PIN_STEP, "M7", 0)

    tcl.add("# west and east: the DMA bus, alternating M4 and M6 inside the spine")
    for prefix, edge_x in (("dma_in_", 0), ("dma_out_", die_width)):
        names = ports_matching(block, [prefix])
        y = middle + len(names) * BUS_PIN_STEP / 4
        for index, name in enumerate(names):
            layer = "M4" if index % 2 == 0 else "M6"
            pitch, offset = (M4_PITCH, 0.012) if layer == "M4" else (M6_PITCH, M6_OFFSET)
            size = "0.256 0.024" if layer == "M4" else "0.256 0.032"
            tcl.add(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{edge_x:.3f} {snap(y, pitch, offset):.3f}}} -pin_size {{{size}}}")
            if index % 2 == 1:
                y -= BUS_PIN_STEP
    tcl.check_pins(block)
    tcl.write(os.path.join(out_dir, "floorplan.tcl"))


def lef_macro(path, name):
    size = None
    clock_x = None
    inside = False
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:2] == ["MACRO", name]:
                inside = True
            elif inside and words[:1] == ["SIZE"]:
                size = (float(words[1]), float(words[3]))
            elif inside and words[:1] == ["PIN"]:
                pin = words[1]
            elif inside and pin == "clk" and words[:1] == ["RECT"] and clock_x is None:
                clock_x = (float(words[1]) + float(words[3])) / 2
            elif inside and words[:2] == ["END", name]:
                break
    if size is None or clock_x is None:
        raise SystemExit(f"floorplan: {path} has no size or clk pin for {name}")
    return size, clock_x


def main():
    parser = argparse.ArgumentParser(description="Write the floorplan Tcl and area settings of one level.")
    parser.add_argument("level", choices=["slice", "top"])
    parser.add_argument("odb", help="synthesized database of the level")
    parser.add_argument("out_dir")
    parser.add_argument("--slice-lef", help="abstract of atc_slice, for the top")
    args = parser.parse_args()

    _, block = load(args.odb)
    os.makedirs(args.out_dir, exist_ok=True)
    if args.level == "slice":
        slice_floorplan(block, args.out_dir)
    else:
        size, clock_x = lef_macro(args.slice_lef, "atc_slice")
        top_floorplan(block, size, clock_x, args.out_dir)


main()
