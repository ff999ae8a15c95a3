import argparse
import sys
from pathlib import Path

try:
    import numpy
    import odb
except ImportError:
    print("CHECK spares FAIL: run it with openroad -python, which provides the odb and numpy modules")
    sys.exit(1)

PREFIX = "spare_"
REACH_UM = 150.0
TIE_FANOUT = 8
HIGH_PINS = ("RESET_B",)
CLOCK_PORTS = ("core_clk", "ring_clk")
CHAINS = 8
FUNCTIONS = {
    "inv": "sg13g2_inv_1",
    "nand2": "sg13g2_nand2_1",
    "nor2": "sg13g2_nor2_1",
    "aoi21": "sg13g2_a21oi_1",
    "oai21": "sg13g2_o21ai_1",
    "mux2": "sg13g2_mux2_1",
    "xnor2": "sg13g2_xnor2_1",
    "buf": "sg13g2_buf_8",
    "buf2": "sg13g2_buf_2",
    "dff": "sg13g2_dfrbpq_1",
    "sdff": "sg13g2_sdfrbpq_1",
    "icg": "sg13g2_slgcp_1",
}
TIES = {"tielo": "sg13g2_tielo", "tiehi": "sg13g2_tiehi"}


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


def function_of(inst):
    parts = plain(inst.getName()).split("_")
    return parts[2] if len(parts) >= 4 else None


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def signal_terms(inst, io_type):
    return [iterm for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND") and iterm.getIoType() == io_type]


def driver(net):
    for iterm in net.getITerms():
        if iterm.getIoType() == "OUTPUT":
            return iterm.getInst()
    return None


# nets of the clock trees, through buffers, inverters and clock gates
def clock_nets(block):
    seen = set()
    pending = [block.findBTerm(port).getNet() for port in CLOCK_PORTS if block.findBTerm(port) is not None]
    while pending:
        net = pending.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        for iterm in net.getITerms():
            if not iterm.isInputSignal() or iterm.getInst().getMaster().isBlock():
                continue
            inst = iterm.getInst()
            pins = {mterm.getName() for mterm in inst.getMaster().getMTerms()}
            outputs = [term for term in signal_terms(inst, "OUTPUT") if term.getNet() is not None]
            if "GCLK" in pins and iterm.getMTerm().getName() == "CLK":
                pending += [term.getNet() for term in outputs]
            elif len(signal_terms(inst, "INPUT")) == 1 and len(outputs) == 1:
                pending.append(outputs[0].getNet())
    return seen


# flops reached from each scan_in through SCD, following repeaters on the way
def chain_flops(block):
    found = set()
    for index in range(CHAINS):
        bterm = block.findBTerm(f"scan_in[{index}]")
        pending = [bterm.getNet()] if bterm is not None else []
        seen = set()
        while pending:
            net = pending.pop()
            if net is None or net.getId() in seen:
                continue
            seen.add(net.getId())
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                name = iterm.getMTerm().getName()
                outputs = [term for term in signal_terms(inst, "OUTPUT") if term.getNet() is not None]
                if name == "SCD":
                    found.add(inst.getId())
                    pending += [term.getNet() for term in outputs]
                elif name != "SCE" and len(signal_terms(inst, "INPUT")) == 1 and len(outputs) == 1:
                    pending.append(outputs[0].getNet())
    return found


def main():
    parser = argparse.ArgumentParser(
        description="Hold the spare cells of a database of pewee_wfr to their rules.",
        usage="openroad -python -no_splash -exit scripts/check_spares.py [-h] [--used FILE [--revision]] database")
    parser.add_argument("database", help="final .odb")
    parser.add_argument("--used", help="spare cells taken by a metal-only ECO, one instance name per line")
    parser.add_argument("--revision", action="store_true",
                        help="judge a metal-only revision: the reach of the spares left is reported, not held to the "
                             "bar of a new base, and the spares taken may sit on clock nets and in scan chains")
    args = parser.parse_args()
    if args.revision and not args.used:
        print("CHECK spares FAIL: --revision needs the list of spares taken (--used)")
        sys.exit(1)

    path = Path(args.database)
    if not path.is_file():
        print(f"CHECK spares FAIL: no database {path}")
        sys.exit(1)
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    report = Report()

    used = set()
    if args.used:
        if not Path(args.used).is_file():
            print(f"CHECK spares FAIL: no list of used spares {args.used}")
            sys.exit(1)
        used = {line.split()[0] for line in Path(args.used).read_text().splitlines() if line.strip() and not line.startswith("#")}

    spares = [inst for inst in block.getInsts() if plain(inst.getName()).startswith(PREFIX)]
    cells = {inst for inst in spares if function_of(inst) in FUNCTIONS}
    ties = [inst for inst in spares if function_of(inst) in TIES]
    odd = [plain(inst.getName()) for inst in spares if inst not in cells and inst not in ties]
    report.item("names", not odd and bool(spares), f"{len(spares)} cells named {PREFIX}*, every one a spare gate or a tie cell"
                if spares and not odd else f"named {PREFIX}* but of no known function: {some(odd)}" if odd else "no spare cell found")

    # functions and masters
    wrong = [f"{plain(inst.getName())} is {inst.getMaster().getName()}" for inst in spares
             if {**FUNCTIONS, **TIES}.get(function_of(inst)) not in (None, inst.getMaster().getName())]
    counts = {name: 0 for name in FUNCTIONS}
    for inst in cells:
        counts[function_of(inst)] += 1
    missing = [name for name, count in counts.items() if count == 0]
    report.item("functions", not wrong and not missing,
                "; ".join(filter(None, [wrong and f"wrong masters: {some(wrong)}", missing and f"no spare {', '.join(missing)}"]))
                or ", ".join(f"{name} {count}" for name, count in counts.items()))
    unknown = sorted(used - {plain(inst.getName()) for inst in cells})
    report.item("used", not unknown, f"{len(used)} spares taken by an ECO" if not unknown else f"listed as used but no spare cell: {some(unknown)}")
    free = [inst for inst in cells if plain(inst.getName()) not in used]

    # a spare listed as taken must drive a load
    idle = []
    for inst in cells:
        if plain(inst.getName()) not in used:
            continue
        outputs = [iterm.getNet() for iterm in signal_terms(inst, "OUTPUT") if iterm.getNet() is not None]
        if not any(term.getIoType() != "OUTPUT" for net in outputs for term in net.getITerms()) and \
                not any(list(net.getBTerms()) for net in outputs):
            idle.append(plain(inst.getName()))
    if used:
        report.item("taken", not idle, f"listed as taken but driving nothing: {some(idle)}" if idle
                    else f"{len(used)} spares taken, each driving a load: {some(sorted(used), 12)}")

    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in spares) / dbu / dbu
    logic = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and not inst.getMaster().isFiller()
             and not inst.isPhysicalOnly() and not plain(inst.getName()).startswith(PREFIX)]
    logic_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in logic) / dbu / dbu
    report.info("area", f"{area:.0f} um2 of spare cells and ties, {100.0 * area / logic_area:.2f}% of the "
                f"{logic_area / 1e6:.3f} mm2 of the other standard cells")

    # placement
    loose = [plain(inst.getName()) for inst in spares if inst.getPlacementStatus() != "FIRM"]
    movable = [plain(inst.getName()) for inst in spares if not inst.isDoNotTouch()]
    report.item("fixed", not loose and not movable,
                "; ".join(filter(None, [loose and f"not fixed: {some(loose)}", movable and f"not do-not-touch: {some(movable)}"]))
                or f"all {len(spares)} fixed and do-not-touch")

    # reach of every standard cell
    points = numpy.array([centre(inst) for inst in logic]) / dbu
    worst, where = 0.0, None
    far = {}
    for name in FUNCTIONS:
        spots = numpy.array([centre(inst) for inst in free if function_of(inst) == name]) / dbu
        if len(spots) == 0:
            far[name] = float("inf")
            continue
        nearest = numpy.full(len(points), numpy.inf)
        for start in range(0, len(spots), 16):
            chunk = spots[start:start + 16]
            distance = numpy.hypot(points[:, 0, None] - chunk[None, :, 0], points[:, 1, None] - chunk[None, :, 1])
            nearest = numpy.minimum(nearest, distance.min(axis=1))
        far[name] = float(nearest.max())
        if far[name] > worst:
            worst = far[name]
            where = (name, plain(logic[int(nearest.argmax())].getName()), points[int(nearest.argmax())])
    beyond = [f"{name} {distance:.1f} um" for name, distance in far.items() if distance > REACH_UM]
    if args.revision:
        report.item("reach", bool(logic) and all(numpy.isfinite(list(far.values()))),
                    f"spares left, farthest from any of {len(logic)} standard cells: "
                    + ", ".join(f"{name} {distance:.1f} um" for name, distance in far.items())
                    + f"; {len(beyond)} functions beyond the {REACH_UM:.0f} um of a new base, not held here")
    else:
        report.item("reach", not beyond and bool(logic),
                f"every one of {len(logic)} standard cells has a free spare of each function within {worst:.1f} um "
                f"(limit {REACH_UM:.0f} um, farthest {where[0]} from {where[1]} at ({where[2][0]:.1f}, {where[2][1]:.1f}))"
                if not beyond and logic else f"farthest spare beyond {REACH_UM:.0f} um: {some(beyond, 11)}"
                + (f", worst from {where[1]} at ({where[2][0]:.1f}, {where[2][1]:.1f})" if where else ""))

    # inputs on the spares' own tie cells, outputs open
    floating, foreign, level, driven = [], [], [], []
    for inst in free:
        for iterm in signal_terms(inst, "INPUT"):
            name = f"{plain(inst.getName())}/{iterm.getMTerm().getName()}"
            net = iterm.getNet()
            source = driver(net) if net is not None else None
            if net is None or source is None:
                floating.append(name)
            elif not plain(source.getName()).startswith(PREFIX) or function_of(source) not in TIES:
                foreign.append(f"{name} on {plain(net.getName())}")
            elif function_of(source) != ("tiehi" if iterm.getMTerm().getName() in HIGH_PINS else "tielo"):
                level.append(f"{name} on {function_of(source)}")
        for iterm in signal_terms(inst, "OUTPUT"):
            net = iterm.getNet()
            if net is not None and len([term for term in net.getITerms() if term.getIoType() != "OUTPUT"]) + len(list(net.getBTerms())) > 0:
                driven.append(f"{plain(inst.getName())}/{iterm.getMTerm().getName()}")
    report.item("tied", not floating and not foreign and not level,
                "; ".join(filter(None, [floating and f"{len(floating)} inputs floating: {some(floating)}",
                                        foreign and f"{len(foreign)} inputs not on a spare tie cell: {some(foreign)}",
                                        level and f"{len(level)} inputs at the wrong level: {some(level)}"]))
                or f"every input of {len(free)} free spares is on a spare tie cell, {', '.join(HIGH_PINS)} high and the rest low")
    report.item("open", not driven, f"{len(driven)} outputs drive loads: {some(driven)}" if driven
                else f"no output of a free spare drives a load")

    loads = {}
    for inst in ties:
        for iterm in signal_terms(inst, "OUTPUT"):
            net = iterm.getNet()
            loads[plain(inst.getName())] = len([term for term in net.getITerms() if term.getIoType() == "INPUT"]) if net else 0
    over = [f"{name} {count}" for name, count in loads.items() if count > TIE_FANOUT]
    report.item("tie_fanout", not over, f"tie cells over {TIE_FANOUT} loads: {some(over)}" if over
                else f"{len(ties)} tie cells, at most {max(loads.values(), default=0)} loads each")

    # clock trees and scan chains
    clocks = clock_nets(block)
    judged = [inst for inst in spares if not (args.revision and plain(inst.getName()) in used)]
    on_clock = [plain(inst.getName()) for inst in judged
                if any(iterm.getNet() is not None and iterm.getNet().getId() in clocks for iterm in inst.getITerms())]
    report.item("clock", not on_clock and bool(clocks), f"on a clock net: {some(on_clock)}" if on_clock
                else f"no spare on any of the {len(clocks)} nets of the {' and '.join(CLOCK_PORTS)} trees")
    chained = chain_flops(block)
    in_chain = [plain(inst.getName()) for inst in judged if inst.getId() in chained]
    report.item("chains", not in_chain and bool(chained), f"in a scan chain: {some(in_chain)}" if in_chain
                else f"no spare among the {len(chained)} flops of the {CHAINS} chains")

    if report.failed:
        print(f"CHECK spares FAIL: {', '.join(report.failed)}")
        sys.exit(1)
    print("CHECK spares PASS")


main()
