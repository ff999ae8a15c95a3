import argparse
import math
import sys
from pathlib import Path

try:
    import odb
except ImportError:
    print("CHECK rules FAIL: run it with openroad -python, which provides the odb module")
    sys.exit(1)

CLOCK_PORTS = ("core_clk", "ring_clk")
TRUNK_RULE = "clock_trunk"
TRUNK_LAYERS = ("Metal4", "Metal5")
PADDED_PIN_COUNT = 6
RESERVED_LAYER = "Metal4"
RESERVED_SHAPE_LAYERS = ("Via3", "Metal4", "Via4")
RESERVED_EVERY = 4
REGISTER_CLOCK_PINS = ("CLK", "GATE", "GATE_N")

# Pin access may step off a pin by a track or two before the via stack rises,
# so lower-layer trunk shapes may reach this far beyond their own pin.
ACCESS_MARGIN_UM = 0.96


class Report:
    def __init__(self):
        self.failed = []

    def item(self, name, passed, text):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {text}")
        if not passed:
            self.failed.append(f"{name}: {text}")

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
            raise ValueError(f"{path} holds no design")
        self.block = chip.getBlock()
        self.tech = self.db.getTech()
        self.dbu = self.block.getDbUnitsPerMicron()

    def um(self, value):
        return value / self.dbu

    def where(self, box):
        x1, y1, x2, y2 = box
        return f"({self.um(x1):.2f}, {self.um(y1):.2f})-({self.um(x2):.2f}, {self.um(y2):.2f})"


# shapes as (layer, (x1, y1, x2, y2))
def via_shapes(via, x, y):
    return [(box.getTechLayer(), (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
            for box in via.getBoxes() if box.getTechLayer() is not None]


def segment(layer, width, start, end, extension):
    (x1, y1), (x2, y2) = start, end
    half = width // 2
    if x1 == x2:
        return (layer, (x1 - half, min(y1, y2) - extension, x1 + half, max(y1, y2) + extension))
    if y1 == y2:
        return (layer, (min(x1, x2) - extension, y1 - half, max(x1, x2) + extension, y1 + half))
    return (layer, (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))


# Patch offsets are not returned by the Python decoder, so they are read from
# the wire's own data, where each patch opcode is followed by its four offsets.
WIRE_OPCODE_MASK = 0x1F
WIRE_OPCODE_RECT = 14


def patch_offsets(wire):
    offsets = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & WIRE_OPCODE_MASK == WIRE_OPCODE_RECT:
            offsets.append(tuple(wire.getData(index + step) for step in range(4)))
    return offsets


def wire_shapes(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    shapes = []
    patches = None
    layer, width, point = None, 0, None
    while True:
        kind = decoder.next()
        if kind == odb.dbWireDecoder.END_DECODE:
            return shapes
        if kind in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            width = layer.getWidth()
            point = None
        elif kind == odb.dbWireDecoder.RULE:
            width = decoder.getRule().getWidth()
        elif kind in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            values = decoder.getPoint() if kind == odb.dbWireDecoder.POINT else decoder.getPoint_ext()
            here = (values[0], values[1])
            extension = max(width // 2, values[2]) if len(values) > 2 else width // 2
            if point is not None and here != point:
                shapes.append(segment(layer, width, point, here, extension))
            point = here
        elif kind in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if kind == odb.dbWireDecoder.VIA else decoder.getTechVia()
            shapes += via_shapes(via, *point)
            bottom, top = via.getBottomLayer(), via.getTopLayer()
            layer = top if layer is not None and layer.getName() == bottom.getName() else bottom
            width = layer.getWidth()
        elif kind == odb.dbWireDecoder.RECT:
            if patches is None:
                patches = iter(patch_offsets(wire))
            x1, y1, x2, y2 = next(patches)
            shapes.append((layer, (point[0] + min(x1, x2), point[1] + min(y1, y2), point[0] + max(x1, x2), point[1] + max(y1, y2))))


def special_shapes(net):
    shapes = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                shapes += via_shapes(via, *box.getViaXY())
            elif box.getTechLayer() is not None:
                shapes.append((box.getTechLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    return shapes


def pin_shapes(bterm):
    return [(box.getTechLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            for pin in bterm.getBPins() for box in pin.getBoxes() if box.getTechLayer() is not None]


def inside(box, area):
    return box[0] >= area[0] and box[1] >= area[1] and box[2] <= area[2] and box[3] <= area[3]


def grown(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


# clock trunk

def signal_terms(inst, io_type):
    return [iterm for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND") and iterm.getIoType() == io_type]


# how a clock net's load passes the clock on: "register", "tree", "dead end" or "other"
# (diodes and the tree builder's dummy loads end the clock)
def load_kind(iterm):
    master = iterm.getInst().getMaster()
    if master.isBlock():
        return "register"
    pins = {mterm.getName() for mterm in master.getMTerms()}
    name = iterm.getMTerm().getName()
    if "GCLK" in pins:
        return "tree" if name == "CLK" else "other"
    inputs = signal_terms(iterm.getInst(), "INPUT")
    outputs = [output for output in signal_terms(iterm.getInst(), "OUTPUT") if output.getNet() is not None]
    if not outputs:
        return "dead end"
    if name in REGISTER_CLOCK_PINS:
        return "register"
    return "tree" if len(inputs) == 1 and len(outputs) == 1 else "other"


def clock_nets(design, report):
    roots = []
    for port in CLOCK_PORTS:
        bterm = design.block.findBTerm(port)
        if bterm is None or bterm.getNet() is None:
            report.item("clock/ports", False, f"no clock port {port} with a net")
            return None
        roots.append(bterm.getNet())

    trunk, leaves, odd, seen = [], [], [], set()
    pending = list(roots)
    while pending:
        net = pending.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        feeds_tree = False
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            kind = load_kind(iterm)
            if kind == "tree":
                feeds_tree = True
                pending += [output.getNet() for output in signal_terms(iterm.getInst(), "OUTPUT") if output.getNet() is not None]
            elif kind == "other":
                feeds_tree = True
                odd.append(f"{plain(iterm.getInst().getName())}/{iterm.getMTerm().getName()}")
        (trunk if feeds_tree else leaves).append(net)
    if odd:
        report.info("clock/other_loads", f"clock reaches pins that are neither tree nor register clock pins: {some(odd)}")
    return trunk, leaves


def check_trunk_rule(design, report):
    rule = design.block.findNonDefaultRule(TRUNK_RULE)
    if rule is None:
        report.item("clock/rule", False, f"the database has no {TRUNK_RULE} rule")
        return None
    narrow = []
    for name in TRUNK_LAYERS:
        layer = design.tech.findLayer(name)
        layer_rule = rule.getLayerRule(layer)
        spacing = layer_rule.getSpacing() if layer_rule is not None else 0
        if spacing < 2 * layer.getSpacing():
            narrow.append(f"{name} {design.um(spacing):.3f} um against {design.um(2 * layer.getSpacing()):.3f}")
    report.item("clock/rule", not narrow, f"{TRUNK_RULE} spacing below double: {some(narrow)}" if narrow else
                f"{TRUNK_RULE} doubles the spacing on {' and '.join(TRUNK_LAYERS)}")
    return rule


def check_clock_trunk(design, report):
    rule = check_trunk_rule(design, report)
    nets = clock_nets(design, report)
    if nets is None:
        return
    trunk, leaves = nets
    report.info("clock/nets", f"{len(trunk)} trunk and {len(leaves)} leaf nets from {', '.join(CLOCK_PORTS)}")

    ruleless = [plain(net.getName()) for net in trunk
                if rule is None or net.getNonDefaultRule() is None or net.getNonDefaultRule().getName() != TRUNK_RULE]
    report.item("clock/trunk_rule", not ruleless, f"{len(ruleless)} trunk nets without {TRUNK_RULE}: {some(ruleless)}" if ruleless
                else f"all {len(trunk)} trunk nets carry {TRUNK_RULE}")

    lowest = design.tech.findLayer(TRUNK_LAYERS[0]).getNumber()
    highest = design.tech.findLayer(TRUNK_LAYERS[-1]).getNumber()
    margin = round(ACCESS_MARGIN_UM * design.dbu)
    unrouted, stray, high = [], [], []
    for net in trunk:
        wire = net.getWire()
        if wire is None:
            unrouted.append(plain(net.getName()))
            continue
        pins = [iterm.getBBox() for iterm in net.getITerms()] + [box for bterm in net.getBTerms() for pin in bterm.getBPins()
                                                                 for box in pin.getBoxes()]
        pins = [grown((box.xMin(), box.yMin(), box.xMax(), box.yMax()), margin) for box in pins]
        for layer, box in wire_shapes(wire):
            number = layer.getNumber()
            if number > highest:
                high.append(f"{plain(net.getName())} {layer.getName()} at {design.where(box)}")
            elif number < lowest and not any(inside(box, pin) for pin in pins):
                stray.append(f"{plain(net.getName())} {layer.getName()} at {design.where(box)}")
    report.item("clock/trunk_routed", not unrouted, f"{len(unrouted)} trunk nets have no wire: {some(unrouted)}" if unrouted
                else f"all {len(trunk)} trunk nets are routed")
    report.item("clock/trunk_layers", not stray and not high,
                "; ".join(filter(None, [stray and f"{len(stray)} shapes below {TRUNK_LAYERS[0]} away from the net's own pins: {some(stray, 3)}",
                                        high and f"{len(high)} shapes above {TRUNK_LAYERS[-1]}: {some(high, 3)}"]))
                if stray or high else
                f"trunk wires on {' and '.join(TRUNK_LAYERS)}, lower shapes only within {ACCESS_MARGIN_UM} um of their own pins")


# padding

def check_padding(design, report):
    rows = list(design.block.getRows())
    if not rows:
        report.item("padding/space", False, "the database has no rows")
        return
    site = rows[0].getSite().getWidth()
    cells = [inst for inst in design.block.getInsts()
             if not inst.getMaster().isBlock() and not inst.getMaster().isFiller() and inst.isPlaced()]
    unplaced = [plain(inst.getName()) for inst in design.block.getInsts() if not inst.getMaster().isBlock() and not inst.isPlaced()]
    if unplaced:
        report.item("padding/placed", False, f"{len(unplaced)} cells are not placed: {some(unplaced)}")
        return

    masters = {}
    for lib in design.db.getLibs():
        for master in lib.getMasters():
            if master.getType() == "CORE" and len(list(master.getMTerms())) >= PADDED_PIN_COUNT:
                masters[master.getName()] = len(list(master.getMTerms()))
    recorded = odb.dbStringProperty_find(design.block, "padded_masters")
    recorded = set(recorded.getValue().split()) if recorded is not None else None
    used = {inst.getMaster().getName() for inst in cells} & set(masters)
    if recorded is None:
        report.info("padding/recorded", "the database records no padded_masters")
    elif used - recorded:
        report.info("padding/recorded", f"masters with six or more pins not in padded_masters: {some(sorted(used - recorded))}")

    by_row = {}
    for inst in cells:
        box = inst.getBBox()
        by_row.setdefault(box.yMin(), []).append((box.xMin(), box.xMax(), inst))
    crowded, padded = [], 0
    for row in by_row.values():
        row.sort(key=lambda entry: entry[0])
        for index, (left, right, inst) in enumerate(row):
            if inst.getMaster().getName() not in masters:
                continue
            padded += 1
            neighbours = []
            if index > 0 and left - max(entry[1] for entry in row[max(0, index - 8):index]) < site:
                neighbours.append("left")
            if index + 1 < len(row) and row[index + 1][0] - right < site:
                neighbours.append("right")
            if neighbours:
                crowded.append(f"{plain(inst.getName())} ({inst.getMaster().getName()}, {' and '.join(neighbours)})")
    report.item("padding/space", padded > 0 and not crowded,
                f"{len(crowded)} of {padded} cells with {PADDED_PIN_COUNT} or more pins have a cell closer than one site "
                f"({design.um(site):.2f} um): {some(crowded)}" if crowded else
                f"all {padded} cells with {PADDED_PIN_COUNT} or more pins keep one site ({design.um(site):.2f} um) free on each side"
                if padded else "no cell with six or more pins is placed")


# reserved Metal4 tracks

def reserved_tracks(design, report):
    layer = design.tech.findLayer(RESERVED_LAYER)
    grid = design.block.findTrackGrid(layer)
    if grid is None or grid.getNumGridPatternsX() == 0:
        report.item("tracks/record", False, f"the database has no vertical {RESERVED_LAYER} tracks")
        return None
    origin, count, step = grid.getGridPatternX(0)
    core = design.block.getCoreArea()
    first = origin + math.ceil((core.xMin() - origin) / step) * step
    pitch = RESERVED_EVERY * step

    stored = [odb.dbIntProperty_find(design.block, name) for name in ("reserved_metal4_first", "reserved_metal4_pitch")]
    if None in stored:
        report.item("tracks/record", False, "the database records no reserved_metal4_first and reserved_metal4_pitch")
        return None
    stored = [property.getValue() for property in stored]
    report.item("tracks/record", stored == [first, pitch],
                f"recorded first track {design.um(stored[0]):.2f} um and pitch {design.um(stored[1]):.2f} um, "
                f"the core's first {RESERVED_LAYER} track is at {design.um(first):.2f} um and every {RESERVED_EVERY}th is "
                f"{design.um(pitch):.2f} um apart")
    last = min(core.xMax(), origin + (count - 1) * step)
    return first, pitch, last, layer.getWidth() // 2 + layer.getSpacing()


def check_reserved(design, report, routed):
    tracks = reserved_tracks(design, report)
    if tracks is None:
        return
    first, pitch, last, reach = tracks

    # the band of track k is the open interval (x_k - reach, x_k + reach)
    def hits(box):
        index = math.floor((box[0] - reach - first) / pitch) + 1
        index = max(index, 0)
        x = first + index * pitch
        return x if x < box[2] + reach and x <= last else None

    counts = {"signal": 0, "special": 0, "pin": 0}
    found = {"signal": [], "special": [], "pin": []}
    wired = 0
    for net in design.block.getNets():
        groups = [("special", special_shapes(net))]
        wire = net.getWire()
        if wire is not None:
            wired += 1
            groups.append(("signal", wire_shapes(wire)))
        groups += [("pin", pin_shapes(bterm)) for bterm in net.getBTerms()]
        for group, shapes in groups:
            for layer, box in shapes:
                if layer.getName() not in RESERVED_SHAPE_LAYERS:
                    continue
                counts[group] += 1
                x = hits(box)
                if x is not None:
                    found[group].append(f"{plain(net.getName())} {layer.getName()} at {design.where(box)} "
                                        f"on the track at {design.um(x):.2f} um")

    band = f"{design.um(2 * reach):.2f} um band"
    for group, label in (("signal", "signal wires and vias"), ("special", "supply and special wires and vias"), ("pin", "port pins")):
        shapes = found[group]
        report.item(f"tracks/{group}", not shapes,
                    f"{len(shapes)} {label} on a reserved track's {band}: {some(shapes, 3)}" if shapes else
                    f"{counts[group]} {'/'.join(RESERVED_SHAPE_LAYERS)} shapes, none on a reserved track's {band}")
    if routed and wired == 0:
        report.item("tracks/routed", False, "the database has no routed signal wire")
    elif not routed:
        report.info("tracks/routed", f"{wired} nets with wires")


def main():
    parser = argparse.ArgumentParser(
        description="Check the manufacturability rules on a database of pewee_wfr.",
        usage="openroad -python -no_splash -exit scripts/check_rules.py [-h] [--placed] database")
    parser.add_argument("database", help=".odb")
    parser.add_argument("--placed", action="store_true",
                        help="the database is placed but has no clock tree or routing; the clock trunk rule is not checked")
    args = parser.parse_args()
    name = "rules_placed" if args.placed else "rules"

    path = Path(args.database)
    if not path.is_file():
        print(f"CHECK {name} FAIL: no database {path}")
        sys.exit(1)
    try:
        design = Design(path)
    except Exception as error:
        reason = str(error).splitlines()[0] if str(error) else type(error).__name__
        print(f"CHECK {name} FAIL: can't read {path}: {reason}")
        sys.exit(1)
    report = Report()

    try:
        if args.placed:
            report.info("clock", "not checked: the database is from before the clock tree and routing")
        else:
            check_clock_trunk(design, report)
        check_padding(design, report)
        check_reserved(design, report, not args.placed)
    except Exception as error:
        reason = str(error).splitlines()[0] if str(error) else ""
        print(f"CHECK {name} FAIL: the check stopped on {path}: {type(error).__name__}: {reason}")
        sys.exit(1)

    if report.failed:
        print(f"CHECK {name} FAIL: {len(report.failed)} failed, first {report.failed[0]}")
        sys.exit(1)
    print(f"CHECK {name} PASS")


if __name__ == "__main__":
    main()
