#!/usr/bin/env python3
"""Hold a placed database to its floorplan and scan settings.

Run inside OpenROAD: openroad -python -exit flow/check_floorplan.py --level LEVEL
"""

import argparse
import fnmatch
import os
import re
import sys

import odb
from openroad import Design, Tech

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
UNIT = "\x1f"


class Settings:
    """The level's settings.tcl, read by OpenROAD's own Tcl interpreter."""

    def __init__(self, design, path):
        self.design = design
        design.evalTclString(f"namespace eval ::settings {{ source {{{path}}} }}")

    def has(self, name):
        return self.design.evalTclString(f"info exists ::settings::{name}") == "1"

    def value(self, name):
        return self.design.evalTclString(f"set ::settings::{name}")

    def number(self, name):
        return float(self.value(name))

    def items(self, name):
        text = self.design.evalTclString(f"join [set ::settings::{name}] \\x1f")
        return [item for item in text.split(UNIT) if item != ""]

    def nested(self, name):
        text = self.design.evalTclString(
            f"join [lmap item [set ::settings::{name}] {{join $item \\x1f}}] \\x1e")
        return [group.split(UNIT) for group in text.split("\x1e") if group != ""]

    def pairs(self, name):
        items = self.items(name)
        return list(zip(items[0::2], items[1::2]))


class Report:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def check(self, condition, message, details=()):
        if condition:
            self.passed += 1
            print(f"  pass  {message}", flush=True)
        else:
            self.failed += 1
            print(f"  FAIL  {message}", flush=True)
            for line in list(details)[:10]:
                print(f"          {line}", flush=True)

    def section(self, title):
        print(f"{title}", flush=True)


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_of(block, box):
    return tuple(microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def overlaps(first, second, margin=0.0):
    return (first[0] < second[2] + margin and second[0] < first[2] + margin
            and first[1] < second[3] + margin and second[1] < first[3] + margin)


def is_tap(master):
    return master.getName().startswith("TAPCELL")


def check_outline(report, block, settings):
    report.section("outline")
    die = box_of(block, block.getDieArea())
    core = box_of(block, block.getCoreArea())
    width, height = die[2] - die[0], die[3] - die[1]
    print(f"        die {width:.3f} x {height:.3f} um, core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um")
    if settings.has("die_width"):
        target_width = settings.number("die_width")
        target_height = settings.number("die_height")
        report.check(abs(width - target_width) < 0.001 and abs(height - target_height) < 0.001,
                     f"die is {target_width} x {target_height} um")
    report.check(core[0] == die[0] and core[2] == die[2],
                 "the core spans the width of the die, so that neighbours abut row to row")
    if settings.has("core_margin"):
        margin = settings.number("core_margin")
        report.check(abs(core[1] - die[1] - margin) < 1e-6 and abs(die[3] - core[3] - margin) < 1e-6,
                     f"the core stops {margin} um short of the north and south edges")
    if settings.has("row_height"):
        row = settings.number("row_height")
        report.check(abs(height / row - round(height / row)) < 1e-6, f"height is a whole number of {row} um rows")
    return die, core


def check_utilization(report, block, settings, core):
    report.section("utilization")
    if not settings.has("utilization"):
        cells = sum(microns(block, inst.getMaster().getWidth()) * microns(block, inst.getMaster().getHeight())
                    for inst in block.getInsts() if not inst.getMaster().isBlock())
        free = sum(microns(block, row.getBBox().dx()) * microns(block, row.getBBox().dy()) for row in block.getRows())
        print(f"        cells and taps {cells:.1f} um2 in {free:.1f} um2 of rows: {100 * cells / free:.1f}%")
        report.check(cells <= free, "the cells fit their rows")
        return
    cells = taps = macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if master.isBlock():
            macros += area
        elif is_tap(master):
            taps += area
        elif not master.isFiller():
            cells += area
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    now = (cells + taps + macros) / core_area
    target = settings.number("utilization")
    allowance = settings.number("allowance")
    print(f"        cells {cells:.1f}, taps {taps:.1f}, macros {macros:.1f} um2 over {core_area:.1f} um2: {100 * now:.1f}%")
    projected = (cells * (1 + allowance) + taps + macros) / core_area
    print(f"        with the {100 * allowance:.0f}% allowance on the cells: {100 * projected:.1f}%")
    report.check(now <= target + 0.005, f"utilization {100 * now:.1f}% leaves room under the {100 * target:.0f}% target")
    low = target - allowance * cells / core_area - 0.02
    report.check(now >= low, f"utilization {100 * now:.1f}% is not below {100 * low:.1f}%, so the outline is not oversized")


def find_wrapped(block, name, masters):
    pattern = re.compile(rf"(^|/){re.escape(name)}/")
    return [inst for inst in block.getInsts()
            if inst.getMaster().isBlock() and inst.getMaster().getName() in masters
            and pattern.search(inst.getName())]


def pin_side_x(block, inst):
    """The mean x of the macro's signal pins, in the die."""
    xs = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = iterm.getBBox()
        xs.append((box.xMin() + box.xMax()) / 2)
    return microns(block, sum(xs) / len(xs))


def check_macros(report, block, settings, die):
    report.section("macros")
    masters = settings.items("macro_masters")
    halo = settings.number("macro_halo")
    orientations = settings.items("macro_orientations")
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    boxes = {inst.getName(): box_of(block, inst.getBBox()) for inst in macros}
    pairs = settings.nested("macro_pairs")
    expected = sum(len(pair) for pair in pairs)
    report.check(len(macros) == expected, f"{len(macros)} macros, {expected} expected")

    outside = [name for name, box in boxes.items()
               if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]]
    report.check(not outside, "every macro lies inside the die", outside)
    unplaced = [inst.getName() for inst in macros if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER")]
    report.check(not unplaced, "every macro is fixed", unplaced)
    names = sorted(boxes)
    clashing = [f"{first} and {second}" for index, first in enumerate(names) for second in names[index + 1:]
                if overlaps(boxes[first], boxes[second])]
    report.check(not clashing, "no two macros overlap", clashing)
    grid = block.getTech().getManufacturingGrid() if block.getTech().hasManufacturingGrid() else 1
    off_grid = [inst.getName() for inst in macros if inst.getLocation()[0] % grid or inst.getLocation()[1] % grid]
    report.check(not off_grid, "every macro is on the manufacturing grid", off_grid)

    wrong = []
    channels = []
    for pair in pairs:
        found = []
        for name, orientation in zip(pair, orientations):
            insts = find_wrapped(block, name, masters)
            if len(insts) != 1:
                wrong.append(f"{name}: {len(insts)} macros")
                continue
            inst = insts[0]
            if inst.getOrient() != orientation:
                wrong.append(f"{name}: {inst.getOrient()}, expected {orientation}")
            found.append(inst)
        if len(found) == 2:
            west, east = found
            west_pins, east_pins = pin_side_x(block, west), pin_side_x(block, east)
            channels.append((pair, east_pins - west_pins))
            west_box, east_box = boxes[west.getName()], boxes[east.getName()]
            if not (west_pins > (west_box[0] + west_box[2]) / 2 and east_pins < (east_box[0] + east_box[2]) / 2):
                wrong.append(f"{pair[0]} and {pair[1]} do not face their channel")
    report.check(not wrong, "each wrapper holds one macro, oriented to face its pair's pin channel", wrong)
    target = settings.number("pin_channel")
    off = [f"{pair[0]}/{pair[1]} {width:.2f} um" for pair, width in channels if abs(width - target) > 0.5]
    report.check(not off, f"pin channels are {target} um wide", off)
    reach = settings.number("row_height") + (settings.number("core_margin") if settings.has("core_margin") else 0)
    low = [name for name, box in boxes.items() if die[3] - box[3] > reach + 0.001]
    report.check(not low, "the macros stand against the north edge", low)

    # Keep-outs: no row and no cell within the halo
    rows = [box_of(block, row.getBBox()) for row in block.getRows()]
    intruding = [f"row at y {row[1]:.2f}" for row in rows for box in boxes.values()
                 if overlaps(row, box, halo - 0.001)]
    report.check(not intruding, f"no row within {halo} um of a macro", intruding)
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced()]
    near = [inst.getName() for inst in cells for box in boxes.values()
            if overlaps(box_of(block, inst.getBBox()), box, halo - 0.001)]
    report.check(not near, f"no cell within {halo} um of a macro", near)
    return boxes

def check_lanes(report, block, settings, die):
    report.section("lanes")
    master = settings.value("lane_master")
    rows = [settings.items("north_row"), settings.items("south_row")]
    orientations = settings.items("row_orientations")
    lanes = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    boxes = {inst.getName(): box_of(block, inst.getBBox()) for inst in lanes}
    expected = sum(len(row) for row in rows)
    report.check(len(lanes) == expected and all(inst.getMaster().getName() == master for inst in lanes),
                 f"{len(lanes)} {master} instances, {expected} expected")
    outside = [name for name, box in boxes.items()
               if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]]
    report.check(not outside, "every lane lies inside the die", outside)
    unplaced = [inst.getName() for inst in lanes if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER")]
    report.check(not unplaced, "every lane is fixed", unplaced)
    names = sorted(boxes)
    clashing = [f"{first} and {second}" for index, first in enumerate(names) for second in names[index + 1:]
                if overlaps(boxes[first], boxes[second])]
    report.check(not clashing, "no two lanes overlap", clashing)

    wrong = []
    gaps = []
    for row, orientation, edge in zip(rows, orientations, ("north", "south")):
        for name in row:
            inst = block.findInst(name)
            if inst is None:
                wrong.append(f"{name} missing")
                continue
            if inst.getOrient() != orientation:
                wrong.append(f"{name} {inst.getOrient()}, expected {orientation}")
            box = boxes[name]
            margin = settings.number("core_margin") if settings.has("core_margin") else 0.0
            if (edge == "north" and abs(die[3] - box[3] - margin) > 1e-6) or \
                    (edge == "south" and abs(box[1] - die[1] - margin) > 1e-6):
                wrong.append(f"{name} is off the {edge} edge of the core")
        for west, east in zip(row, row[1:]):
            if west in boxes and east in boxes:
                if abs(boxes[west][2] - boxes[east][0]) > 1e-6 or abs(boxes[west][1] - boxes[east][1]) > 1e-6:
                    gaps.append(f"{west} and {east}")
    report.check(not wrong, "north row upright at the north edge, south row mirrored at the south edge", wrong)
    report.check(not gaps, "lanes abut west to east in each row", gaps)

    first = boxes.get(rows[0][0])
    if first:
        column = first[0] - die[0]
        report.check(abs(column - settings.number("column_width")) < 1e-6, f"the top column is {column:.3f} um wide")
        strip = die[2] - boxes[rows[0][-1]][2]
        report.check(abs(strip - settings.number("east_strip")) < 1e-6, f"the east strip is {strip:.3f} um wide")
        south_top = max(boxes[name][3] for name in rows[1] if name in boxes)
        north_bottom = min(boxes[name][1] for name in rows[0] if name in boxes)
        channel = north_bottom - south_top
        limit = settings.number("channel_limit")
        report.check(abs(channel - settings.number("channel_height")) < 1e-6 and channel <= limit,
                     f"the middle channel is {channel:.3f} um, at most {limit} um")

    rows_boxes = [box_of(block, row.getBBox()) for row in block.getRows()]
    intruding = [f"row at y {row[1]:.2f}" for row in rows_boxes for box in boxes.values() if overlaps(row, box)]
    report.check(not intruding, "no row under a lane", intruding)
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced()]
    under = [inst.getName() for inst in cells for box in boxes.values() if overlaps(box_of(block, inst.getBBox()), box)]
    report.check(not under, "no cell under a lane", under)


def side_of(block, bterm, die):
    box = box_of(block, bterm.getBBox())
    sides = []
    if abs(box[0] - die[0]) < 1e-6:
        sides.append("west")
    if abs(box[2] - die[2]) < 1e-6:
        sides.append("east")
    if abs(box[1] - die[1]) < 1e-6:
        sides.append("south")
    if abs(box[3] - die[3]) < 1e-6:
        sides.append("north")
    return sides, box


def pin_layer(bterm):
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            return box.getTechLayer().getName()
    return None


def check_pins(report, block, settings, die):
    report.section("pins")
    sides = settings.pairs("pin_sides")
    signals = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
    unplaced = [bterm.getName() for bterm in signals if not bterm.getBPins()]
    report.check(not unplaced, f"all {len(signals)} signal ports have a pin", unplaced)

    wrong = []
    unlisted = []
    for bterm in signals:
        expected = next((side for pattern, side in sides if fnmatch.fnmatchcase(bterm.getName(), pattern)), None)
        if expected is None:
            unlisted.append(bterm.getName())
            continue
        found, _ = side_of(block, bterm, die)
        if expected not in found:
            wrong.append(f"{bterm.getName()} on {'/'.join(found) or 'no edge'}, expected {expected}")
    report.check(not unlisted, "every port has a side in the settings", unlisted)
    report.check(not wrong, "every pin lies on its side", wrong)

    layers = {bterm.getName(): pin_layer(bterm) for bterm in signals}
    if settings.has("bus_layers"):
        bus = settings.items("bus_layers")
        prefixes = settings.items("abutment")
        off = [f"{name} on {layer}" for name, layer in layers.items()
               if any(name.startswith(prefix) for prefix in prefixes) and layer not in bus]
        report.check(not off, f"lane bus pins are on {' and '.join(bus)}", off)
    if settings.has("south_layer"):
        south = settings.value("south_layer")
        off = [f"{bterm.getName()} on {layers[bterm.getName()]}" for bterm in signals
               if "south" in side_of(block, bterm, die)[0] and layers[bterm.getName()] != south]
        report.check(not off, f"south pins are on {south}", off)

    if settings.has("abutment"):
        prefixes = settings.items("abutment")
        terms = {bterm.getName(): bterm for bterm in signals}
        missing = []
        apart = []
        checked = 0
        for first, second in zip(prefixes[0::2], prefixes[1::2]):
            for name, bterm in terms.items():
                if not name.startswith(first):
                    continue
                partner = second + name[len(first):]
                if partner not in terms:
                    missing.append(partner)
                    continue
                one, other = box_of(block, bterm.getBBox()), box_of(block, terms[partner].getBBox())
                checked += 1
                if abs(one[1] - other[1]) > 1e-6 or abs(one[3] - other[3]) > 1e-6 or layers[name] != layers[partner]:
                    apart.append(f"{name} at {one[1]:.3f} on {layers[name]}, {partner} at {other[1]:.3f} on {layers[partner]}")
        report.check(not missing, "every abutting channel has its partner", missing)
        report.check(checked > 0 and not apart,
                     f"{checked} abutting pin pairs share height and layer", apart)

    if settings.has("pin_at"):
        reach = settings.number("east_strip") if settings.has("east_strip") else 10.0
        for name, place in settings.pairs("pin_at"):
            found, box = side_of(block, block.findBTerm(name), die)
            near = {"north": die[3] - box[3] < reach, "south": box[1] - die[1] < reach,
                    "east": die[2] - box[2] < reach, "west": box[0] - die[0] < reach}
            report.check(all(side in found or near[side] for side in place.split("/"))
                         and any(side in found for side in place.split("/")),
                         f"{name} lies at the {place} corner", [f"({box[0]:.2f}, {box[1]:.2f})"])

    if settings.has("west_layers"):
        allowed = settings.items("west_layers")
        off = [f"{bterm.getName()} on {layers[bterm.getName()]}" for bterm in signals
               if "west" in side_of(block, bterm, die)[0] and layers[bterm.getName()] not in allowed]
        report.check(not off, f"west pins are on {' and '.join(allowed)}", off)

    if settings.has("streams"):
        middle = (die[1] + die[3]) / 2
        misplaced = []
        for band, elements in (("north", settings.items("north_elements")), ("south", settings.items("south_elements"))):
            for element in elements:
                for stream in settings.items("streams"):
                    for bit in range(16):
                        name = f"{stream}[{16 * int(element) + bit}]"
                        bterm = block.findBTerm(name)
                        if bterm is None:
                            misplaced.append(f"{name} missing")
                            continue
                        y = (box_of(block, bterm.getBBox())[1] + box_of(block, bterm.getBBox())[3]) / 2
                        if (band == "north") != (y > middle):
                            misplaced.append(f"{name} at {y:.2f}")
        report.check(not misplaced, "stream bits of each element lie in their half of the west edge", misplaced)

    # Pins clear of supply wires on their layer
    supply = []
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia():
                    continue
                supply.append((wire.getTechLayer().getName(), box_of(block, wire)))
    clashing = []
    for bterm in signals:
        box = box_of(block, bterm.getBBox())
        layer = layers[bterm.getName()]
        for supply_layer, wire in supply:
            if supply_layer == layer and overlaps(box, wire, 0.02):
                clashing.append(f"{bterm.getName()} on {layer}")
                break
    report.check(not clashing, "no signal pin touches a supply wire", clashing)


def check_supplies(report, block, settings):
    report.section("supplies")
    nets = {net.getName(): net for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")}
    report.check("VDD" in nets and "VSS" in nets, "VDD and VSS exist as supply nets", sorted(nets))
    open_pins = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            kind = iterm.getSigType()
            if kind in ("POWER", "GROUND") and iterm.getNet() is None:
                open_pins.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    report.check(not open_pins, "every supply pin is on a supply net", open_pins)
    layer = settings.value("supply_pin_layer")
    for name in ("VDD", "VSS"):
        if name not in nets:
            continue
        bterms = list(nets[name].getBTerms())
        layers = set()
        for bterm in bterms:
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    layers.add(box.getTechLayer().getName())
        report.check(bterms and layers <= set(layer.split()), f"{name} has block pins on {layer}", [sorted(layers)])


def check_layers(report, block, settings):
    report.section("routing layers")
    tech = block.getTech()
    top = tech.findLayer(settings.value("top_layer")).getRoutingLevel()
    signal = settings.items("signal_layers")
    report.check(tech.findLayer(signal[1]).getRoutingLevel() <= top,
                 f"signal routing ends on {signal[1]}, at or below {settings.value('top_layer')}")
    clock = settings.items("clock_layers")
    report.check(tech.findLayer(clock[1]).getRoutingLevel() <= top,
                 f"clock routing ends on {clock[1]}, at or below {settings.value('top_layer')}")
    high = set()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > top:
                    high.add(bterm.getName())
    report.check(not high, "no signal pin above the top layer", sorted(high))
    supply_top = tech.findLayer(settings.value("supply_top_layer") if settings.has("supply_top_layer")
                                else settings.value("top_layer")).getRoutingLevel()
    high = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                layer = wire.getTechLayer() if not wire.isVia() else None
                if layer is not None and layer.getRoutingLevel() > supply_top:
                    high.add(layer.getName())
    report.check(not high, "no supply wire above the top supply layer", sorted(high))


def check_taps(report, block, settings):
    report.section("taps")
    reach = settings.number("tap_reach")
    taps = {}
    for inst in block.getInsts():
        if is_tap(inst.getMaster()):
            box = box_of(block, inst.getBBox())
            taps.setdefault(round(box[1], 3), []).append((box[0] + box[2]) / 2)
    far = []
    checked = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or is_tap(master) or not inst.isPlaced():
            continue
        box = box_of(block, inst.getBBox())
        centre = (box[0] + box[2]) / 2
        rows = max(1, round((box[3] - box[1]) / settings.number("row_height")))
        checked += 1
        for row in range(rows):
            bottom = round(box[1] + row * settings.number("row_height"), 3)
            if not any(abs(x - centre) <= reach for x in taps.get(bottom, [])):
                far.append(f"{inst.getName()} at ({centre:.1f}, {bottom:.2f})")
                break
    report.check(checked > 0 and not far, f"{checked} cells lie within {reach} um of a tap in their row", far)
    bare = [f"row at y {microns(block, row.getBBox().yMin()):.2f}" for row in block.getRows()
            if not taps.get(round(microns(block, row.getBBox().yMin()), 3))]
    report.check(not bare, f"all {len(list(block.getRows()))} rows hold a tap", bare)


def check_vt(report, block, settings):
    report.section("threshold voltages")
    counts = {}
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if inst.getMaster().isBlock() or is_tap(inst.getMaster()) or "_ASAP7_75t_" not in name:
            continue
        flavour = name.rsplit("_", 1)[-1]
        counts[flavour] = counts.get(flavour, 0) + 1
    total = sum(counts.values())
    shares = {flavour: count / total for flavour, count in counts.items()}
    print("        " + ", ".join(f"{flavour}VT {count} ({100 * shares[flavour]:.1f}%)"
                                  for flavour, count in sorted(counts.items())))
    limit = settings.number("slvt_limit")
    report.check(shares.get("SL", 0.0) <= limit, f"SLVT is at most {100 * limit:.0f}% of the cells")
    flops = [inst.getMaster().getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]
    slow = [name for name in flops if not name.endswith("_L")]
    report.check(not slow, "every scan flop is LVT", sorted(set(slow))[:10])


def driver_through_buffers(net):
    """The port or non-buffer pin that drives the net, looking back through buffers."""
    for _ in range(64):
        if net is None:
            return None
        bterms = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if bterms:
            return bterms[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        if not inst.getMaster().getName().startswith("BUF"):
            return f"{inst.getName()}/{drivers[0].getMTerm().getName()}"
        net = inst.findITerm("A").getNet()
    return None


def loads_through_buffers(net):
    """Pins and ports that the net reaches, looking forward through buffers."""
    found = []
    pending = [net]
    while pending:
        net = pending.pop()
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                found.append(bterm)
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            if inst.getMaster().getName().startswith("BUF"):
                output = inst.findITerm("Y").getNet()
                if output is not None:
                    pending.append(output)
            else:
                found.append(iterm)
    return found


def check_scan(report, block, settings):
    report.section("scan")
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]
    plain = [inst.getName() for inst in block.getInsts()
             if re.match(r"(DFF|DHL|DLL|ASYNC)", inst.getMaster().getName())]
    report.check(flops and not plain, f"{len(flops)} scan flops and no plain flop or latch", plain)

    enable = [inst.getName() for inst in flops
              if driver_through_buffers(inst.findITerm("SE").getNet()) != "scan_en"]
    report.check(not enable, "every scan enable comes from scan_en", enable)

    chains = int(settings.number("scan_chains"))
    excluded = settings.items("chain_end_exclude")
    visited = set()
    lengths = []
    problems = []
    for chain in range(chains):
        port = block.findBTerm(f"scan_in[{chain}]")
        if port is None:
            problems.append(f"no port scan_in[{chain}]")
            continue
        net = port.getNet()
        length = 0
        last = None
        lanes_passed = []
        while True:
            loads = loads_through_buffers(net) if net is not None else []
            scan_inputs = [load for load in loads
                           if isinstance(load, odb.dbITerm) and (load.getMTerm().getName() == "SI"
                                                                or (load.getInst().getMaster().isBlock()
                                                                    and load.getMTerm().getName().startswith("scan_in")))]
            outputs = [load for load in loads if isinstance(load, odb.dbBTerm)]
            if outputs and outputs[0].getName() == f"scan_out[{chain}]":
                break
            if len(scan_inputs) != 1:
                problems.append(f"chain {chain} breaks after {length} flops ({len(scan_inputs)} scan inputs follow)")
                break
            inst = scan_inputs[0].getInst()
            if inst.getMaster().isBlock():
                segment = scan_inputs[0].getMTerm().getName().replace("scan_in", "scan_out")
                key = f"{inst.getName()}/{segment}"
                if key in visited:
                    problems.append(f"chain {chain} meets {key} twice")
                    break
                visited.add(key)
                lanes_passed.append(key)
                net = inst.findITerm(segment).getNet()
                continue
            if inst.getName() in visited:
                problems.append(f"chain {chain} meets {inst.getName()} twice")
                break
            visited.add(inst.getName())
            last = inst.getName()
            length += 1
            net = inst.findITerm("QN").getNet()
        lengths.append(length)
        if last and any(fnmatch.fnmatchcase(last, pattern) for pattern in excluded):
            problems.append(f"chain {chain} ends on {last}")
        through = f", then {' and '.join(lanes_passed)}" if lanes_passed else ""
        print(f"        chain {chain}: {length} flops{through}")
    report.check(not problems and len(lengths) == chains,
                 f"{chains} chains run from scan_in to scan_out", problems)
    if settings.has("chain_lanes"):
        lanes = settings.items("chain_lanes")
        skipped = [f"{lane}/scan_out[{segment}]" for lane in lanes for segment in range(2)
                   if f"{lane}/scan_out[{segment}]" not in visited]
        report.check(not skipped, "every lane chain is on a top chain", skipped)
    missed = [inst.getName() for inst in flops if inst.getName() not in visited]
    report.check(not missed, f"every scan flop is on a chain ({len(flops) - len(missed)} of {len(flops)})", missed)
    if lengths:
        report.check(max(lengths) - min(lengths) <= 1,
                     f"chains are balanced ({min(lengths)} to {max(lengths)} flops)")
    extra = block.findBTerm(f"scan_in[{chains}]")
    report.check(extra is None, f"the level has exactly {chains} scan inputs")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--settings", help="settings file; default flow/LEVEL/settings.tcl")
    arguments = parser.parse_args()

    settings_path = arguments.settings or os.path.join(ROOT, "flow", arguments.level, "settings.tcl")
    print(f"checking {arguments.database} against {settings_path}", flush=True)
    tech = Tech()
    design = Design(tech)
    design.readDb(arguments.database)
    block = design.getBlock()
    settings = Settings(design, settings_path)
    report = Report()

    die, core = check_outline(report, block, settings)
    check_utilization(report, block, settings, core)
    if settings.has("macro_pairs"):
        check_macros(report, block, settings, die)
    if settings.has("north_row"):
        check_lanes(report, block, settings, die)
    check_pins(report, block, settings, die)
    check_supplies(report, block, settings)
    check_layers(report, block, settings)
    check_taps(report, block, settings)
    if settings.has("slvt_limit"):
        check_vt(report, block, settings)
    check_scan(report, block, settings)

    print(f"{report.passed} passed, {report.failed} failed", flush=True)
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
