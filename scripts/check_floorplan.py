import argparse
import itertools
import re
import sys
from pathlib import Path

try:
    import odb
except ImportError:
    sys.exit("check_floorplan: run it with openroad -python, which provides the odb module")

START_UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 1.0
MACRO_SPACING = 40.0
CLOCK_CORNER_DISTANCE = 50.0
NOTCH_SNAP = 1.92
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
STRAP_LAYERS = ["Metal1", "Metal5", "TopMetal1"]
CHIP_LAYER = "TopMetal2"
CHAINS = 8
RING_CHAIN = 7
RESET_PORTS = ("core_rst_n", "ring_rst_n")
SPARE_PREFIX = "spare_"

MATRIX_MACRO = "RM_IHPSG13_1P_1024x32_c2_bm_bist"
BACKGROUND_MACRO = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
STATE_MACRO = "RM_IHPSG13_2P_256x32_c2_bm_bist"
MATRIX_BANKS = 8


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


# port groups in interface order, with the edge each one faces
PORT_GROUPS = [
    ("clock and reset", "notch", ["core_clk", "core_rst_n"]),
    ("camera", "notch", ["px_valid", "px_sof", "px_sol", *bus("px_data", 24)]),
    ("mirror", "east", ["dm_valid", *bus("dm_index", 7), *bus("dm_cmd", 14), "dm_last"]),
    ("tip-tilt", "east", ["tt_valid", *bus("tt_x", 14), *bus("tt_y", 14)]),
    ("register ring", "north", ["ring_clk", "ring_rst_n", "ring_in_start", *bus("ring_in_data", 16),
                                "ring_out_start", *bus("ring_out_data", 16)]),
    ("test", "north", ["scan_en", "test_mode", *bus("scan_in", 8), *bus("scan_out", 8)]),
]


class Report:
    def __init__(self):
        self.failed = []

    def item(self, name, passed, text):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {text}")
        if not passed:
            self.failed.append(name)

    def info(self, name, text):
        print(f"      {name}: {text}")


def plain(name):
    return name.replace("\\", "")


def some(names, count=4):
    names = list(names)
    shown = ", ".join(names[:count])
    return shown + (f" and {len(names) - count} more" if len(names) > count else "")


class Design:
    def __init__(self, path):
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, str(path))
        chip = self.db.getChip()
        if chip is None or chip.getBlock() is None:
            raise SystemExit(f"check_floorplan: {path} holds no design")
        self.block = chip.getBlock()
        self.tech = self.db.getTech()
        self.dbu = self.block.getDbUnitsPerMicron()
        self.die = self.polygon(self.block.getDieAreaPolygon())
        self.core = self.polygon(self.block.getCoreAreaPolygon())
        self.insts = list(self.block.getInsts())
        self.macros = [inst for inst in self.insts if inst.getMaster().isBlock()]
        self.cells = [inst for inst in self.insts if not inst.getMaster().isBlock()]
        self.spares = [inst for inst in self.cells if plain(inst.getName()).startswith(SPARE_PREFIX)]
        self.logic = [inst for inst in self.cells if not plain(inst.getName()).startswith(SPARE_PREFIX)]

    def um(self, value):
        return value / self.dbu

    def box(self, box):
        return (self.um(box.xMin()), self.um(box.yMin()), self.um(box.xMax()), self.um(box.yMax()))

    def polygon(self, polygon):
        points = simplified([(point.getX(), point.getY()) for point in polygon.getPoints()])
        return [(self.um(x), self.um(y)) for x, y in points]


# corners only, without repeated or collinear points
def simplified(points):
    points = [point for index, point in enumerate(points) if point != points[index - 1]]
    changed = True
    while changed and len(points) > 3:
        changed = False
        for index in range(len(points)):
            before, here, after = points[index - 1], points[index], points[(index + 1) % len(points)]
            if (here[0] - before[0]) * (after[1] - here[1]) == (here[1] - before[1]) * (after[0] - here[0]):
                del points[index]
                changed = True
                break
    return points


def area(points):
    return abs(sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]))) / 2.0


# (left, bottom, right, top, notch_x, notch_y) of an L with its notch at the south-west corner
def south_west_l(points):
    if len(points) != 6:
        return None
    xs, ys = sorted({x for x, _ in points}), sorted({y for _, y in points})
    if len(xs) != 3 or len(ys) != 3:
        return None
    left, notch_x, right = xs
    bottom, notch_y, top = ys
    wanted = {(notch_x, bottom), (right, bottom), (right, top), (left, top), (left, notch_y), (notch_x, notch_y)}
    return (left, bottom, right, top, notch_x, notch_y) if set(points) == wanted else None


def inside_l(rect, shape, slack=1e-3):
    left, bottom, right, top, notch_x, notch_y = shape
    x1, y1, x2, y2 = rect
    if x1 < left - slack or y1 < bottom - slack or x2 > right + slack or y2 > top + slack:
        return False
    return not (x1 < notch_x - slack and y1 < notch_y - slack)


def overhang(rect, shape):
    left, bottom, right, top, notch_x, notch_y = shape
    x1, y1, x2, y2 = rect
    into_notch = min(notch_x - x1, notch_y - y1)
    return max(left - x1, bottom - y1, x2 - right, y2 - top, into_notch)


def gap(one, other):
    return max(other[0] - one[2], one[0] - other[2], other[1] - one[3], one[1] - other[3])


def check_outline(design, report):
    die, core = south_west_l(design.die), south_west_l(design.core)
    report.item("outline/die", die is not None,
                f"L with a south-west notch, corners {design.die}" if die else f"not an L with a south-west notch: {design.die}")
    report.item("outline/core", core is not None,
                f"L with a south-west notch, corners {design.core}" if core else f"not an L with a south-west notch: {design.core}")
    if not die or not core:
        return None, None

    left, bottom, right, top, notch_x, notch_y = die
    width, height = right - left, top - bottom
    rows = list(design.block.getRows())
    row_height = design.um(rows[0].getSite().getHeight()) if rows else 0.0
    wide = abs((notch_x - left) - width / 3.0) <= NOTCH_SNAP
    high = abs((notch_y - bottom) - height / 2.0) <= row_height
    report.item("outline/notch", wide and high,
                f"{notch_x - left:.2f} x {notch_y - bottom:.2f} um in a {width:.2f} x {height:.2f} um die "
                f"(a third of the width within {NOTCH_SNAP} um, half the height within one row of {row_height} um)")

    margins = [core[0] - left, core[1] - bottom, right - core[2], top - core[3]]
    inner = [core[4] - notch_x, core[5] - notch_y]
    even = min(margins) >= 0 and abs(inner[0] - margins[0]) < 1e-3 and abs(inner[1] - margins[1]) < 1e-3
    report.item("outline/margins", even,
                f"core inset by {margins[0]:.2f} (west), {margins[1]:.2f} (south), {margins[2]:.2f} (east), "
                f"{margins[3]:.2f} (north) um, and at the notch by {inner[0]:.2f} and {inner[1]:.2f} um")

    outside = [row.getName() for row in rows if not inside_l(design.box(row.getBBox()), core)]
    report.item("outline/rows", bool(rows) and not outside,
                f"{len(rows)} rows, all inside the core L" if rows and not outside
                else f"rows outside the core L: {some(outside)}" if rows else "the database has no rows")
    return die, core


def synthesized_area(design, netlist):
    sizes = {}
    for lib in design.db.getLibs():
        for master in lib.getMasters():
            sizes[master.getName()] = design.um(master.getWidth()) * design.um(master.getHeight())
    total, unknown = 0.0, set()
    for match in re.finditer(r"^\s*(\w+)\s+(?:#\(.*?\)\s*)?\\?\S+\s*\(", Path(netlist).read_text(), re.M):
        cell = match[1]
        if cell in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            continue
        if cell not in sizes:
            unknown.add(cell)
            continue
        total += sizes[cell]
    return total, unknown


def check_utilization(design, report, core, netlist):
    core_area = area(design.core)
    placed = sum(design.um(inst.getMaster().getWidth()) * design.um(inst.getMaster().getHeight())
                 for inst in design.insts if not inst.isPhysicalOnly())
    spare = sum(design.um(inst.getMaster().getWidth()) * design.um(inst.getMaster().getHeight()) for inst in design.spares)
    report.info("utilization/placed", f"{100.0 * (placed - spare) / core_area:.1f}% of the core L ({core_area / 1e6:.3f} mm2), "
                f"{(placed - spare) / 1e6:.3f} mm2 of cells and macros as placed, and {100.0 * spare / core_area:.1f}% "
                f"({spare / 1e6:.4f} mm2) of {len(design.spares)} spare cells and their ties")
    if netlist is None or not Path(netlist).is_file():
        report.item("utilization/start", False, f"the synthesized netlist {netlist} is missing, so the start can't be measured")
        return
    total, unknown = synthesized_area(design, netlist)
    if unknown:
        report.item("utilization/start", False, f"cells of {netlist} with no LEF in the database: {some(sorted(unknown))}")
        return
    share = 100.0 * total / core_area
    report.item("utilization/start", abs(share - START_UTILIZATION) <= UTILIZATION_TOLERANCE,
                f"{share:.1f}% ({total / 1e6:.3f} mm2 of synthesized cells and macros over the core L), "
                f"target {START_UTILIZATION:.0f} +- {UTILIZATION_TOLERANCE:.0f}%")


def lane_of(inst):
    match = re.search(r"u_lane_gen\\?\[(\d+)\\?\]", inst.getName())
    return int(match[1]) if match else None


# the edge of a macro that most of its signal pins lie on
def pin_side(design, inst):
    left, bottom, right, top = design.box(inst.getBBox())
    counts = {"south": 0, "north": 0, "west": 0, "east": 0}
    for iterm in inst.getITerms():
        if iterm.getSigType() != "SIGNAL":
            continue
        x1, y1, x2, y2 = design.box(iterm.getBBox())
        x, y = (x1 + x2) / 2.0, (y1 + y2) / 2.0
        distances = {"south": y - bottom, "north": top - y, "west": x - left, "east": right - x}
        counts[min(distances, key=distances.get)] += 1
    return max(counts, key=counts.get)


def check_macros(design, report, die, core):
    unplaced = [plain(inst.getName()) for inst in design.macros if not inst.isPlaced()]
    outside = [f"{plain(inst.getName())} by {overhang(design.box(inst.getBBox()), core):.2f} um" for inst in design.macros
               if inst.isPlaced() and not inside_l(design.box(inst.getBBox()), core)]
    report.item("macros/placed", not unplaced and not outside,
                f"{len(design.macros)} macros placed inside the core L" if not unplaced and not outside
                else "; ".join(filter(None, [unplaced and f"unplaced: {some(unplaced)}", outside and f"outside the core L: {some(outside)}"])))

    by_master = {name: [inst for inst in design.macros if inst.getMaster().getName() == name]
                 for name in (MATRIX_MACRO, BACKGROUND_MACRO, STATE_MACRO)}
    counts = {name: len(found) for name, found in by_master.items()}
    expected = {MATRIX_MACRO: MATRIX_BANKS, BACKGROUND_MACRO: 1, STATE_MACRO: 1}
    others = [plain(inst.getName()) for inst in design.macros if inst.getMaster().getName() not in expected]
    report.item("macros/count", counts == expected and not others,
                ", ".join(f"{count} {name}" for name, count in counts.items()) + (f"; unplanned: {some(others)}" if others else ""))
    if counts != expected or unplaced:
        return None

    left, bottom, right, top, notch_x, notch_y = core
    row_height = design.um(next(iter(design.block.getRows())).getSite().getHeight())
    lanes = sorted({lane_of(inst) for inst in by_master[MATRIX_MACRO]})
    if None in lanes:
        report.item("macros/regions", False, "a matrix bank has no lane number in its name")
        return None
    north_lanes = lanes[:len(lanes) // 2]
    background = by_master[BACKGROUND_MACRO][0]
    state = by_master[STATE_MACRO][0]
    north = [inst for inst in by_master[MATRIX_MACRO] if lane_of(inst) in north_lanes]
    south = [inst for inst in by_master[MATRIX_MACRO] if lane_of(inst) not in north_lanes]

    # regions
    problems = []
    x1, y1, x2, y2 = design.box(background.getBBox())
    if x2 > die[4] + 1e-3 or y1 < die[5] - 1e-3:
        problems.append(f"background map at ({x1:.1f}, {y1:.1f}) is not in the north-west arm")
    if top - y2 > row_height:
        problems.append(f"background map is {top - y2:.2f} um below the north edge")
    for inst in north + south:
        x1, y1, x2, y2 = design.box(inst.getBBox())
        if x1 < die[4] - 1e-3:
            problems.append(f"{plain(inst.getName())} is west of the east part")
        if inst in north and top - y2 > row_height:
            problems.append(f"{plain(inst.getName())} is {top - y2:.2f} um below the north edge")
        if inst in south and y1 - bottom > row_height:
            problems.append(f"{plain(inst.getName())} is {y1 - bottom:.2f} um above the south edge")
    north_bottom = min(design.box(inst.getBBox())[1] for inst in north)
    south_top = max(design.box(inst.getBBox())[3] for inst in south)
    x1, y1, x2, y2 = design.box(state.getBBox())
    if x1 < die[4] - 1e-3 or y1 < south_top - 1e-3 or y2 > north_bottom + 1e-3:
        problems.append(f"state memory at ({x1:.1f}, {y1:.1f}) is not between the strips of the east part")
    report.item("macros/regions", not problems, some(problems) if problems else
                f"background map in the north-west arm at the north edge; lanes {north_lanes} north and "
                f"{[lane for lane in lanes if lane not in north_lanes]} south in the east part; state memory between the strips")

    # keep-outs
    close = []
    for one, other in itertools.combinations(design.macros, 2):
        distance = gap(design.box(one.getBBox()), design.box(other.getBBox()))
        if distance < MACRO_SPACING - 1e-3:
            close.append(f"{plain(one.getName())} and {plain(other.getName())} {distance:.2f} um apart")
    least = min(gap(design.box(one.getBBox()), design.box(other.getBBox())) for one, other in itertools.combinations(design.macros, 2))
    report.item("macros/keepout", not close, some(close, 3) if close else f"every pair at least {MACRO_SPACING:g} um apart (closest {least:.2f} um)")

    # pins facing the logic
    wrong = []
    for inst in [background, *north]:
        if pin_side(design, inst) != "south":
            wrong.append(f"{plain(inst.getName())} ({inst.getOrient()}) has its pins {pin_side(design, inst)}")
    for inst in south:
        if pin_side(design, inst) != "north":
            wrong.append(f"{plain(inst.getName())} ({inst.getOrient()}) has its pins {pin_side(design, inst)}")
    orients = sorted({f"{inst.getOrient()} {pin_side(design, inst)}" for inst in [background, *north, *south]})
    report.item("macros/orientation", not wrong, some(wrong, 3) if wrong else
                f"north-edge macros face south and south-edge banks face north ({', '.join(orients)})")

    integrator = [design.box(inst.getBBox()) for inst in design.cells
                  if plain(inst.getName()).startswith("u_integrator.") and is_flop(inst.getMaster()) and inst.isPlaced()]
    if not integrator:
        report.item("macros/state_pins", False, "no placed integrator register, so the side facing it can't be found")
    else:
        x = sum((box[0] + box[2]) / 2.0 for box in integrator) / len(integrator)
        y = sum((box[1] + box[3]) / 2.0 for box in integrator) / len(integrator)
        x1, y1, x2, y2 = design.box(state.getBBox())
        side = pin_side(design, state)
        ahead = {"south": y < y1, "north": y > y2, "west": x < x1, "east": x > x2}[side]
        report.item("macros/state_pins", ahead,
                    f"state memory ({state.getOrient()}) has its pins {side}, and the integrator's registers centre on ({x:.0f}, {y:.0f})")
    return {"background": design.box(background.getBBox()), "north": [design.box(inst.getBBox()) for inst in north]}


def pin_boxes(design, bterm):
    return [(design.box(box), box.getTechLayer().getName()) for pin in bterm.getBPins() for box in pin.getBoxes()]


def edge_of(rect, die):
    left, bottom, right, top, notch_x, notch_y = die
    x1, y1, x2, y2 = rect
    slack = 1e-3
    if abs(y2 - top) < slack:
        return "north"
    if abs(x2 - right) < slack:
        return "east"
    if abs(y1 - bottom) < slack and x1 >= notch_x - slack:
        return "south"
    if abs(x1 - left) < slack and y1 >= notch_y - slack:
        return "west"
    if abs(y1 - notch_y) < slack and x2 <= notch_x + slack:
        return "notch"
    if abs(x1 - notch_x) < slack and y2 <= notch_y + slack:
        return "notch east"
    return "inside"


def check_pins(design, report, die, regions):
    placed = {}
    missing = []
    for bterm in design.block.getBTerms():
        if bterm.getSigType() not in ("SIGNAL", "CLOCK", "RESET", "SCAN", "TIEOFF"):
            continue
        boxes = pin_boxes(design, bterm)
        if not boxes:
            missing.append(bterm.getName())
            continue
        placed[bterm.getName()] = boxes[0][0]
    grouped = {port for _, _, ports in PORT_GROUPS for port in ports}
    strays = sorted(set(placed) - grouped)
    absent = sorted(grouped - set(placed) - set(missing))
    report.item("pins/placed", not missing and not strays and not absent,
                f"{len(placed)} ports have pins" if not missing and not strays and not absent else
                "; ".join(filter(None, [missing and f"no pin: {some(missing)}", strays and f"in no interface group: {some(strays)}",
                                        absent and f"interface ports absent: {some(absent)}"])))

    for group, edge, ports in PORT_GROUPS:
        present = [port for port in ports if port in placed]
        astray = [f"{port} ({edge_of(placed[port], die)})" for port in present if edge_of(placed[port], die) != edge]
        along = [(placed[port][0] + placed[port][2]) / 2.0 if edge in ("north", "notch") else (placed[port][1] + placed[port][3]) / 2.0
                 for port in present]
        steps = [after - before for before, after in zip(along, along[1:])]
        ordered = all(step > 0 for step in steps) or all(step < 0 for step in steps)
        text = f"{len(present)} pins on the {edge} edge in interface order"
        if astray or not ordered:
            text = "; ".join(filter(None, [astray and f"off the {edge} edge: {some(astray)}", not ordered and "not in interface order"]))
        report.item(f"pins/{group.replace(' ', '_')}", not astray and ordered, text)

    corner = (die[4], die[5])
    far = []
    for port in ("core_clk", "core_rst_n"):
        if port in placed:
            x1, y1, x2, y2 = placed[port]
            distance = abs((x1 + x2) / 2.0 - corner[0]) + abs((y1 + y2) / 2.0 - corner[1])
            if distance > CLOCK_CORNER_DISTANCE:
                far.append(f"{port} {distance:.1f} um")
    report.item("pins/clock_corner", not far, some(far) + f" from the notch's inner corner (at most {CLOCK_CORNER_DISTANCE:g})" if far
                else f"core_clk and core_rst_n within {CLOCK_CORNER_DISTANCE:g} um of the notch's inner corner")

    if regions:
        low, high = regions["background"][2], min(box[0] for box in regions["north"])
        north_ports = [port for _, edge, ports in PORT_GROUPS if edge == "north" for port in ports if port in placed]
        beyond = [port for port in north_ports if placed[port][0] < low - 1e-3 or placed[port][2] > high + 1e-3]
        report.item("pins/north_gap", not beyond, f"outside {low:.1f} to {high:.1f} um: {some(beyond)}" if beyond else
                    f"ring and test pins between the background map and lane 0 ({low:.1f} to {high:.1f} um)")


def layer_names(first, last, tech):
    levels = {layer.getName(): layer.getRoutingLevel() for layer in tech.getLayers() if layer.getType() == "ROUTING"}
    return [name for name, level in levels.items() if levels[first] <= level <= levels[last]]


def wire_layers(net):
    wire = net.getWire()
    found = set()
    if wire is None:
        return found
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        kind = decoder.next()
        if kind == odb.dbWireDecoder.END_DECODE:
            break
        if kind in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE,
                    odb.dbWireDecoder.RECT):
            found.add(decoder.getLayer().getName())
        elif kind == odb.dbWireDecoder.TECH_VIA:
            via = decoder.getTechVia()
            found |= {via.getTopLayer().getName(), via.getBottomLayer().getName()}
        elif kind == odb.dbWireDecoder.VIA:
            via = decoder.getVia()
            found |= {via.getTopLayer().getName(), via.getBottomLayer().getName()}
    return found


def check_layers(design, report):
    tech = design.tech
    metal5 = tech.findLayer("Metal5").getRoutingLevel()
    lowest, highest = design.block.getMinRoutingLayer(), design.block.getMaxRoutingLayer()
    report.item("layers/range", highest == metal5 and 1 <= lowest <= highest,
                f"signal routing from level {lowest} to {highest} (Metal5 is {metal5})" if highest > 0
                else "the database has no signal routing range (set_routing_layers -signal Metal1-Metal5)")

    allowed = set(SIGNAL_LAYERS)
    high_pins = sorted({f"{bterm.getName()} ({layer})" for bterm in design.block.getBTerms()
                        if bterm.getSigType() != "POWER" and bterm.getSigType() != "GROUND"
                        for _, layer in pin_boxes(design, bterm) if layer not in allowed})
    report.item("layers/pins", not high_pins, some(high_pins) if high_pins else "every signal pin on Metal1 to Metal5")

    routed, high_wires = 0, []
    for net in design.block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        layers = wire_layers(net)
        routed += bool(layers)
        if layers - allowed:
            high_wires.append(f"{plain(net.getName())} ({', '.join(sorted(layers - allowed))})")
    report.item("layers/signal_wires", not high_wires, some(high_wires) if high_wires else
                f"{routed} routed signal nets, all on Metal1 to Metal5" if routed else "no signal wires yet")

    straps, chip, supply = set(), [], 0
    for net in design.block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                supply += 1
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    layers = {via.getTopLayer().getName(), via.getBottomLayer().getName()}
                else:
                    layers = {box.getTechLayer().getName()}
                    # landing pads of the via stacks are no straps
                    if box.getWireShapeType() != "DRCFILL":
                        straps |= {(net.getName(), layer) for layer in layers}
                if CHIP_LAYER in layers:
                    chip.append(net.getName())
    odd = sorted(f"{net} on {layer}" for net, layer in straps if layer not in STRAP_LAYERS)
    report.item("layers/grid", supply > 0 and not odd,
                "the database has no power grid" if not supply else some(odd) if odd else
                f"supply straps on {', '.join(sorted({layer for _, layer in straps}))}")

    on_chip_layer = sorted(set(chip)) + [f"{bterm.getName()} pin" for bterm in design.block.getBTerms()
                                         for _, layer in pin_boxes(design, bterm) if layer == CHIP_LAYER]
    report.item("layers/chip", not on_chip_layer, f"{CHIP_LAYER} holds {some(on_chip_layer)}" if on_chip_layer else f"nothing on {CHIP_LAYER}")


def is_flop(master):
    names = {mterm.getName() for mterm in master.getMTerms()}
    return "CLK" in names and "GCLK" not in names


SUPPLY = ("POWER", "GROUND")


def is_repeater(master):
    terms = [mterm for mterm in master.getMTerms() if mterm.getSigType() not in SUPPLY]
    kinds = sorted(mterm.getIoType() for mterm in terms)
    return not master.isBlock() and kinds == ["INPUT", "OUTPUT"] and not is_flop(master)


class Scan:
    def __init__(self, design):
        self.design = design
        self.roots = {}

    def output_net(self, inst):
        for iterm in inst.getITerms():
            if iterm.getSigType() not in SUPPLY and iterm.getIoType() == "OUTPUT":
                return iterm.getNet()
        return None

    def input_net(self, inst, pin=None):
        for iterm in inst.getITerms():
            if iterm.getSigType() not in SUPPLY and iterm.getIoType() == "INPUT" and (pin is None or iterm.getMTerm().getName() == pin):
                return iterm.getNet()
        return None

    # the input port's name or the instance that drives a net, through repeaters
    def driver(self, net):
        seen = 0
        while net is not None and seen < 100:
            seen += 1
            for bterm in net.getBTerms():
                if bterm.getIoType() == "INPUT":
                    return bterm.getName()
            sources = [iterm for iterm in net.getITerms() if iterm.getIoType() == "OUTPUT"]
            if not sources:
                return None
            inst = sources[0].getInst()
            if not is_repeater(inst.getMaster()):
                return inst
            net = self.input_net(inst)
        return None

    def clock_root(self, inst):
        net = self.input_net(inst, "CLK")
        for _ in range(100):
            source = self.driver(net)
            if source is None or isinstance(source, str):
                return source
            if "GCLK" not in {mterm.getName() for mterm in source.getMaster().getMTerms()}:
                return None
            net = self.input_net(source, "CLK")
        return None

    # input pins and output port names that a net reaches, through repeaters
    def loads(self, net):
        found, nets, seen = [], [net], set()
        while nets:
            net = nets.pop()
            if net is None or net.getId() in seen:
                continue
            seen.add(net.getId())
            found += [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
            for iterm in net.getITerms():
                if iterm.getIoType() != "INPUT":
                    continue
                if is_repeater(iterm.getInst().getMaster()):
                    nets.append(self.output_net(iterm.getInst()))
                else:
                    found.append(iterm)
        return found

    # The first stage of a synchronizer takes its data from a reset port or another clock. That of a
    # reset synchronizer has a constant input and its clear straight from the reset port.
    def first_stage(self, inst):
        data = self.driver(self.input_net(inst, "D"))
        if isinstance(data, str):
            return data in RESET_PORTS
        if data is not None and is_flop(data.getMaster()):
            return self.clock_root(data) != self.clock_root(inst)
        constant = data is not None and self.input_net(data) is None and not data.getMaster().isBlock()
        return constant and self.driver(self.input_net(inst, "RESET_B")) in RESET_PORTS


def check_scan(design, report, before_stitching):
    scan = Scan(design)
    flops = [inst for inst in design.logic if is_flop(inst.getMaster())]
    plain_flops = [plain(inst.getName()) for inst in flops if "SCD" not in {m.getName() for m in inst.getMaster().getMTerms()}]
    report.item("scan/replaced", bool(flops) and not plain_flops,
                f"all {len(flops)} flops are scan flops" if flops and not plain_flops
                else f"flops without a scan input: {some(plain_flops)}" if flops else "the design has no flops")
    scan_flops = [inst for inst in flops if inst.findITerm("SCD") is not None]
    if before_stitching:
        report.info("scan/chains", "not checked: the database is from before stitching")
        return

    free = [plain(inst.getName()) for inst in scan_flops if scan.driver(inst.findITerm("SCE").getNet()) != "scan_en"]
    report.item("scan/enable", not free, f"scan enable not from scan_en: {some(free)}" if free else
                f"every scan flop's enable comes from scan_en")

    chains, problems = [], []
    for index in range(CHAINS):
        start = design.block.findBTerm(f"scan_in[{index}]")
        chain, net, end = [], start.getNet() if start else None, None
        while net is not None and len(chain) <= len(scan_flops):
            reached = scan.loads(net)
            nexts = [iterm.getInst() for iterm in reached if not isinstance(iterm, str) and iterm.getMTerm().getName() == "SCD"]
            outs = [name for name in reached if isinstance(name, str) and name.startswith("scan_out")]
            if outs:
                end = outs[0]
            if len(nexts) > 1:
                problems.append(f"chain {index} forks after {len(chain)} flops")
                break
            if not nexts:
                break
            chain.append(nexts[0])
            net = scan.output_net(nexts[0])
        if end != f"scan_out[{index}]":
            problems.append(f"chain {index} from scan_in[{index}] ends at {end or 'no scan output'} after {len(chain)} flops")
        chains.append(chain)

    if not any(chains):
        report.item("scan/chains", False, "the chains are not stitched (no scan_in port reaches a scan flop)")
        return
    counted = {}
    for index, chain in enumerate(chains):
        for inst in chain:
            counted.setdefault(inst.getId(), []).append(index)
    twice = [ids for ids in counted.values() if len(ids) > 1]
    left_out = [plain(inst.getName()) for inst in scan_flops if inst.getId() not in counted]
    if twice:
        problems.append(f"{len(twice)} flops in more than one chain")
    if left_out:
        problems.append(f"flops in no chain: {some(left_out)}")
    for index, chain in enumerate(chains):
        wanted = "ring_clk" if index == RING_CHAIN else "core_clk"
        foreign = [plain(inst.getName()) for inst in chain if scan.clock_root(inst) != wanted]
        if foreign:
            problems.append(f"chain {index} holds flops not on {wanted}: {some(foreign, 2)}")
        if chain and scan.first_stage(chain[-1]):
            problems.append(f"chain {index} ends on a synchronizer's first stage, {plain(chain[-1].getName())}")
    lengths = ", ".join(str(len(chain)) for chain in chains)
    report.item("scan/chains", not problems, some(problems, 3) if problems else
                f"{CHAINS} chains from scan_in to scan_out, chain {RING_CHAIN} on ring_clk and the others on core_clk, "
                f"lengths {lengths}")


def main():
    parser = argparse.ArgumentParser(
        description="Hold a placed database of pewee_wfr to its floorplan and scan targets.",
        usage="openroad -python -no_splash -exit scripts/check_floorplan.py [-h] [--netlist NETLIST] [--before-stitching] database")
    parser.add_argument("database", help="placed .odb")
    parser.add_argument("--netlist", help="synthesized netlist for the start utilization (default: 1_synth.v beside the database)")
    parser.add_argument("--before-stitching", action="store_true", help="the database precedes scan stitching; chains are not checked")
    args = parser.parse_args()

    path = Path(args.database)
    if not path.is_file():
        sys.exit(f"check_floorplan: no database {path}")
    netlist = Path(args.netlist) if args.netlist else path.parent / "1_synth.v"
    design = Design(path)
    report = Report()

    unplaced = [plain(inst.getName()) for inst in design.cells if not inst.isPlaced()]
    report.item("placement", not unplaced, f"{len(design.cells)} cells placed" if not unplaced
                else f"{len(unplaced)} cells are not placed, for example {some(unplaced, 2)}")

    die, core = check_outline(design, report)
    if core:
        check_utilization(design, report, core, netlist)
        regions = check_macros(design, report, die, core)
        check_pins(design, report, die, regions)
    check_layers(design, report)
    check_scan(design, report, args.before_stitching)

    if report.failed:
        print(f"FLOORPLAN FAIL: {len(report.failed)} failed ({some(report.failed, 6)}) in {path}")
        sys.exit(1)
    print(f"FLOORPLAN PASS: {path}")


if __name__ == "__main__":
    main()
