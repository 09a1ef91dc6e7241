# -----------------------------------------------------------------------------
# check_floorplan.py: placed design against floorplan and scan targets
# -----------------------------------------------------------------------------
# Run inside OpenROAD: openroad -python -no_init -exit scripts/check_floorplan.py DB

import os
import re
import sys

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Utilization window in percent around the flow's target. The outline is sized
# for the synthesized cells at their scan size and the taps, so the floorplan
# lands on the target within a tenth of a point. Placement then resizes and
# buffers for slew and timing, which added 2.8 points on run P1 and 4.3 on the
# first run from a clean checkout, with the soft blockages in. Six points above
# the target leave that repair its room; a design further off has outgrown its
# outline, which must then be derived again.
UTILIZATION_BELOW = 0.5
UTILIZATION_ABOVE = 6.0
ASPECT_TOLERANCE = 0.15
SRAM_GRID_UM = 6.9
SRAM_GRID_OFFSET_UM = 0.0

LANE_NAME = re.compile(r"^u_lane(\d)/")
ENGINE_NAME = re.compile(r"^u_engine(\d)/")
PLAIN_FLOP = re.compile(r"__e?df")
SCAN_FLOP = re.compile(r"__s(e)?df")
TRK_CHAINS = 7


# =============================================================================
# Settings
# =============================================================================

def make_setting(text, name):
    match = re.search(rf"^export\s+{name}\s*[:?]?=\s*(\S+)", text, re.M)
    if not match:
        sys.exit(f"flow/config.mk sets no {name}")
    return match.group(1)


def tcl_setting(text, name, path):
    match = re.search(rf"^set\s+{name}\s+(\S+)", text, re.M)
    if not match:
        sys.exit(f"{path} sets no {name}")
    return float(match.group(1))


def read_settings():
    with open(os.path.join(ROOT, "flow", "config.mk")) as handle:
        config = handle.read()
    with open(os.path.join(ROOT, "flow", "floorplan.tcl")) as handle:
        floorplan = handle.read()
    with open(os.path.join(ROOT, "flow", "pdn.tcl")) as handle:
        pdn = handle.read()
    return {
        "utilization": float(make_setting(config, "CORE_UTILIZATION")),
        "aspect": float(make_setting(config, "CORE_ASPECT")),
        "min_layer": make_setting(config, "MIN_ROUTING_LAYER"),
        "max_layer": make_setting(config, "MAX_ROUTING_LAYER"),
        "halo": tcl_setting(floorplan, "halo", "flow/floorplan.tcl"),
        "met5_pitch": tcl_setting(pdn, "met5_pitch", "flow/pdn.tcl"),
        "met5_offset": tcl_setting(pdn, "met5_offset", "flow/pdn.tcl"),
    }


# =============================================================================
# Database helpers
# =============================================================================

class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, label, detail=""):
        status = "pass" if passed else "FAIL"
        print(f"{status:4s}  {label}{': ' + detail if detail else ''}")
        if not passed:
            self.failures += 1


def net_driver(net):
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def signal_inputs(inst):
    return [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]


def trace_back(iterm):
    """Port or cell pin behind a pin, through buffers, inverters and clock gates."""
    for _ in range(32):
        net = iterm.getNet()
        if net is None:
            return None
        driver = net_driver(net)
        if driver is None or isinstance(driver, odb.dbBTerm):
            return driver
        inst = driver.getInst()
        inputs = signal_inputs(inst)
        clock = inst.findITerm("CLK")
        if "__sdlclkp" in inst.getMaster().getName():
            iterm = clock
        elif len(inputs) == 1 and clock is None:
            iterm = inputs[0]
        else:
            return driver
    return None


def forward_loads(net):
    """Input pins reached from a net through buffers."""
    loads, pending, seen = [], [net], set()
    while pending:
        current = pending.pop()
        if current.getId() in seen:
            continue
        seen.add(current.getId())
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            name = inst.getMaster().getName()
            if re.search(r"__(buf|clkbuf)_", name):
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        pending.append(output.getNet())
            else:
                loads.append(iterm)
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                loads.append(bterm)
    return loads


def box_um(box, dbu):
    return tuple(value / dbu for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


# =============================================================================
# Checks
# =============================================================================

def check_outline(report, block, settings, dbu):
    core = box_um(block.getCoreArea(), dbu)
    die = box_um(block.getDieArea(), dbu)
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = width / height
    report.check(abs(aspect - settings["aspect"]) <= ASPECT_TOLERANCE, "core aspect",
                 f"{width:.2f} x {height:.2f} um, {aspect:.2f} for {settings['aspect']:.2f}")
    report.check(die[0] <= core[0] and die[1] <= core[1] and die[2] >= core[2] and die[3] >= core[3],
                 "core inside die", f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um")

    cell_area = macro_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu ** 2
        if master.isBlock():
            macro_area += area
        elif master.getType() not in ("CORE_SPACER", "CORE_ANTENNACELL") and "decap" not in master.getName():
            cell_area += area
    utilization = 100.0 * (cell_area + macro_area) / (width * height)
    target = settings["utilization"]
    report.check(target - UTILIZATION_BELOW <= utilization <= target + UTILIZATION_ABOVE, "utilization",
                 f"{utilization:.2f}% (cells and taps {cell_area:.0f} um2, macros {macro_area:.0f} um2), "
                 f"window {target - UTILIZATION_BELOW:.1f} to {target + UTILIZATION_ABOVE:.1f}%")
    return core, die


def check_macros(report, block, settings, dbu, core):
    grid = block.getTech().getManufacturingGrid()
    lanes, engines, calibration = {}, {}, None
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        name = inst.getName()
        if LANE_NAME.match(name):
            lanes[int(LANE_NAME.match(name).group(1))] = inst
        elif ENGINE_NAME.match(name):
            engines[int(ENGINE_NAME.match(name).group(1))] = inst
        elif name.startswith("u_cal/"):
            calibration = inst
        else:
            report.check(False, "macro names", f"unexpected macro {name}")
    complete = sorted(lanes) == [0, 1, 2, 3] and sorted(engines) == [0, 1] and calibration is not None
    report.check(complete, "macro set", "four lane banks, two state banks, calibration table")
    if not complete:
        return None

    macros = [lanes[index] for index in range(4)] + [engines[0], engines[1], calibration]
    boxes = {inst.getName(): box_um(inst.getBBox(), dbu) for inst in macros}
    width = core[2] - core[0]

    for inst in macros:
        name = inst.getName()
        box = boxes[name]
        x, y = inst.getLocation()
        top_steps = (box[3] - SRAM_GRID_OFFSET_UM) / SRAM_GRID_UM
        report.check(x % grid == 0 and y % grid == 0 and inst.getPlacementStatus() in ("FIRM", "LOCKED"),
                     f"{name} placed on grid", f"at ({x / dbu:.3f}, {y / dbu:.3f}) {inst.getPlacementStatus()}")
        report.check(abs(top_steps - round(top_steps)) * SRAM_GRID_UM < 0.006, f"{name} top edge",
                     f"{box[3]:.3f} um")
        report.check(core[0] <= box[0] and core[1] <= box[1] and box[2] <= core[2] and box[3] <= core[3],
                     f"{name} inside core")
    names = list(boxes)
    for first in range(len(names)):
        for second in range(first + 1, len(names)):
            report.check(not overlaps(boxes[names[first]], boxes[names[second]]),
                         f"{names[first]} clear of {names[second]}")

    # Bands and orientations
    south_top = max(boxes[inst.getName()][3] for inst in (engines[0], engines[1], calibration))
    for index, inst in lanes.items():
        box = boxes[inst.getName()]
        center = (box[0] + box[2]) / 2
        quarter = core[0] + (index + 0.5) * width / 4
        report.check(inst.getOrient() == "R0" and box[1] > south_top and abs(center - quarter) < width / 8,
                     f"lane bank {index} in north row", f"{inst.getOrient()}, center {center:.1f} um")
    cal_box = boxes[calibration.getName()]
    cal_center = (cal_box[0] + cal_box[2]) / 2
    report.check(calibration.getOrient() == "R0" and abs(cal_center - (core[0] + core[2]) / 2) < width / 6,
                 "calibration table in south row middle", f"{calibration.getOrient()}, center {cal_center:.1f} um")
    west, east = boxes[engines[0].getName()], boxes[engines[1].getName()]
    report.check(engines[0].getOrient() == "MX" and west[2] < cal_box[0], "state bank 0 west of the table",
                 engines[0].getOrient())
    report.check(engines[1].getOrient() == "MX" and east[0] > cal_box[2], "state bank 1 east of the table",
                 engines[1].getOrient())
    return boxes, lanes, (engines[0].getName(), calibration.getName(), engines[1].getName())


def check_keepouts(report, block, settings, dbu, boxes, channel_names):
    halo = settings["halo"] - 0.01
    zones = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for box in boxes.values()]
    rows_inside = sum(1 for row in block.getRows()
                      if any(overlaps(box_um(row.getBBox(), dbu), zone) for zone in zones))
    report.check(rows_inside == 0, "rows clear of macro halos", f"{rows_inside} rows inside, halo {settings['halo']} um")
    cells_inside = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or inst.getPlacementStatus() == "NONE":
            continue
        box = box_um(inst.getBBox(), dbu)
        if any(overlaps(box, zone) for zone in zones):
            cells_inside += 1
    report.check(cells_inside == 0, "cells clear of macro halos", f"{cells_inside} cells inside")

    # Soft blockages fill both channels beside the calibration table
    soft = [box_um(blockage.getBBox(), dbu) for blockage in block.getBlockages() if blockage.isSoft()]
    west, table, east = (boxes[name] for name in channel_names)
    for label, left, right in (("west", west[2], table[0]), ("east", table[2], east[0])):
        covered = any(box[0] <= left + settings["halo"] + 0.01 and box[2] >= right - settings["halo"] - 0.01
                      and box[3] >= min(west[3], table[3]) - 0.01 for box in soft)
        report.check(covered, f"soft blockage in the {label} channel of the calibration table",
                     f"{right - left:.1f} um wide")


def pin_boxes(bterm, dbu):
    return [(box.getTechLayer().getName(), box_um(box, dbu)) for pin in bterm.getBPins() for box in pin.getBoxes()]


def check_pins(report, block, settings, dbu, core, die, lanes, boxes):
    width = core[2] - core[0]
    thirds = (core[0] + width / 3, core[0] + 2 * width / 3)
    signal_layers = {"met1", "met2", "met3", "met4"}

    def edge(box):
        if abs(box[3] - die[3]) < 1e-3:
            return "north"
        if abs(box[1] - die[1]) < 1e-3:
            return "south"
        if abs(box[2] - die[2]) < 1e-3:
            return "east"
        if abs(box[0] - die[0]) < 1e-3:
            return "west"
        return "inside"

    wrong = []
    south_middle = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        shapes = pin_boxes(bterm, dbu)
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {layer for layer, _ in shapes}
            west = sum(1 for _, box in shapes if abs(box[0] - die[0]) < 1e-3)
            east = sum(1 for _, box in shapes if abs(box[2] - die[2]) < 1e-3)
            # Straps alternate between the two nets, so each sits on half the pitch.
            step = settings["met5_pitch"] / 2
            phases = [((box[1] + box[3]) / 2 - settings["met5_offset"]) / step for _, box in shapes]
            off_grid = [phase for phase in phases if abs(phase - round(phase)) > 1e-3]
            pitch = settings["met5_pitch"]
            report.check(layers == {"met5"} and west > 0 and east > 0 and not off_grid, f"supply pins of {name}",
                         f"{len(shapes)} shapes on {sorted(layers)}, {west} at the west edge, {east} at the east "
                         f"edge, {len(off_grid)} off the {pitch} um pitch and {settings['met5_offset']} um offset")
            continue
        if len(shapes) != 1:
            wrong.append(f"{name} has {len(shapes)} shapes")
            continue
        layer, box = shapes[0]
        side = edge(box)
        center = (box[0] + box[2]) / 2
        base = re.sub(r"\[\d+\]$", "", name)
        bit = int(re.search(r"\[(\d+)\]$", name).group(1)) if "[" in name else 0
        if layer not in signal_layers:
            wrong.append(f"{name} on {layer}")
        if side == "south" and thirds[0] < center < thirds[1]:
            south_middle.append(name)

        if base in ("smp_elem_i", "smp_elem_q"):
            lane = boxes[lanes[bit // 8].getName()]
            expected = side == "north" and lane[0] <= center <= lane[2]
        elif base.startswith("smp_") or name in ("clk_trk", "rst_trk_n"):
            expected = side == "north" and thirds[0] < center < thirds[1]
        elif base.startswith("cmd_"):
            expected = side == "east"
        elif base.startswith("cfg_") or name in ("clk_cfg", "rst_cfg_n"):
            expected = side == "west"
        elif base in ("scan_en", "test_mode", "scan_in"):
            expected = side == "south" and center < thirds[0]
        elif base == "scan_out":
            expected = side == "south" and center > thirds[1]
        else:
            expected = False
        if not expected:
            wrong.append(f"{name} on {side} at {center:.1f} um")
    report.check(not wrong, "pin edges", "; ".join(wrong[:8]))
    report.check(not south_middle, "south edge middle third free", ", ".join(south_middle[:8]))


def check_scan(report, block):
    flops, plain = {}, []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if SCAN_FLOP.search(master):
            root = trace_back(inst.findITerm("CLK"))
            flops[inst.getName()] = root.getName() if isinstance(root, odb.dbBTerm) else None
        elif PLAIN_FLOP.search(master):
            plain.append(inst.getName())
    report.check(not plain, "every flop is a scan flop", f"{len(flops)} scan flops, {len(plain)} plain")
    report.check(all(flops.values()), "every scan flop clocked from a port",
                 ", ".join(name for name, clock in flops.items() if not clock)[:200])

    enable = [name for name in flops
              if not isinstance(trace_back(block.findInst(name).findITerm("SCE")), odb.dbBTerm)
              or trace_back(block.findInst(name).findITerm("SCE")).getName() != "scan_en"]
    report.check(not enable, "scan enables from scan_en", f"{len(enable)} other")

    def first_stage(inst):
        source = trace_back(inst.findITerm("D"))
        if isinstance(source, odb.dbBTerm):
            return source.getName() in ("rst_trk_n", "rst_cfg_n")
        if source is not None and source.getInst().getName() in flops:
            return flops[source.getInst().getName()] != flops[inst.getName()]
        return False

    on_chain = set()
    chains = 0
    for index in range(8):
        clock = "clk_trk" if index < TRK_CHAINS else "clk_cfg"
        net = block.findBTerm(f"scan_in[{index}]").getNet()
        members, problem = [], ""
        while net is not None:
            loads = forward_loads(net)
            flop_loads = [load for load in loads if isinstance(load, odb.dbITerm)
                          and load.getMTerm().getName() == "SCD"]
            outputs = [load.getName() for load in loads if isinstance(load, odb.dbBTerm)]
            if f"scan_out[{index}]" in outputs and not flop_loads:
                break
            if len(flop_loads) != 1:
                problem = f"{len(flop_loads)} scan data loads after {len(members)} flops"
                break
            inst = flop_loads[0].getInst()
            if inst.getName() in on_chain:
                problem = f"{inst.getName()} on two chains"
                break
            members.append(inst)
            on_chain.add(inst.getName())
            net = inst.findITerm("Q").getNet()
        if not problem and not members:
            problem = "no flops"
        if not problem:
            clocks = {flops[inst.getName()] for inst in members}
            if clocks != {clock}:
                problem = f"clocks {sorted(str(value) for value in clocks)}"
            elif first_stage(members[-1]):
                problem = f"ends on synchronizer stage {members[-1].getName()}"
        report.check(not problem, f"chain {index} on {clock}", problem or f"{len(members)} flops")
        chains += not problem
    missing = len(flops) - len(on_chain)
    report.check(missing == 0 and chains == 8, "every scan flop on a chain", f"{missing} off chains, {chains} chains")


def wire_layers(wire):
    layers = set()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return layers
        layer = decoder.getLayer()
        if layer is not None:
            layers.add(layer.getName())


def check_layers(report, block, settings):
    report.check(settings["min_layer"] == "met1" and settings["max_layer"] == "met4", "flow routing layers",
                 f"{settings['min_layer']} to {settings['max_layer']}")
    allowed = {"li1", "met1", "met2", "met3", "met4"}
    high = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        layers = {box.getTechLayer().getName() for swire in net.getSWires() for box in swire.getWires()
                  if box.getTechLayer() is not None}
        if net.getWire() is not None:
            layers |= wire_layers(net.getWire())
        if layers - allowed:
            high.add(net.getName())
    report.check(not high, "signals on met1 to met4", ", ".join(sorted(high)[:8]))
    supply_layers = set()
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        for swire in net.getSWires():
            supply_layers.update(box.getTechLayer().getName() for box in swire.getWires()
                                 if box.getTechLayer() is not None)
    report.check("met5" in supply_layers, "met5 carries supply straps", ", ".join(sorted(supply_layers)))


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else os.environ.get("CHECK_DB", "")
    if not path:
        sys.exit("usage: check_floorplan.py DATABASE")
    settings = read_settings()
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    report = Report()
    print(f"Floorplan check of {path}")

    core, die = check_outline(report, block, settings, dbu)
    found = check_macros(report, block, settings, dbu, core)
    if found:
        boxes, lanes, channel_names = found
        check_keepouts(report, block, settings, dbu, boxes, channel_names)
        check_pins(report, block, settings, dbu, core, die, lanes, boxes)
    check_scan(report, block)
    check_layers(report, block, settings)

    print(f"{report.failures} failed")
    sys.exit(1 if report.failures else 0)


main()
