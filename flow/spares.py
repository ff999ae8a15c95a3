import math
import os
import sys
from pathlib import Path

import numpy
import odb

build_dir = Path(os.environ["BUILD_DIR"])
report_dir = build_dir / "reports"

db = odb.dbDatabase.create()
odb.read_db(db, str(build_dir / "4_pdn.odb"))
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


def to_dbu(value):
    return int(round(value * dbu))


# cells of a spare cluster
# Each row lists its cells west to east, one site apart or two between
# padded cells.
masters = {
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
    "tielo": "sg13g2_tielo",
    "tiehi": "sg13g2_tiehi",
}
gates = ["inv", "nand2", "nor2", "aoi21", "tielo", "tielo", "oai21", "nor2", "nand2", "inv"]
templates = {
    "full": [gates, ["xnor2", "mux2", "tielo", "icg", "buf", "buf2"], ["tielo", "dff", "sdff", "tiehi"]],
    "logic": [gates, ["xnor2", "mux2", "tielo", "buf", "buf2"]],
}
functions = [name for name in masters if not name.startswith("tie")]

# pins held high: resets inactive; every other input is tied low
high_pins = {"RESET_B"}
tie_fanout = 8

site = None
rows_at = {}
for row in block.getRows():
    box = row.getBBox()
    site = row.getSite()
    rows_at.setdefault(box.yMin(), []).append((box.xMin(), box.xMax(), row))
site_width = site.getWidth()
row_height = site.getHeight()


def master(name):
    found = db.findMaster(masters[name])
    if found is None:
        sys.exit(f"spares: no master {masters[name]}")
    return found


padded = set(odb.dbStringProperty_find(block, "padded_masters").getValue().split())


# The placer keeps a padded cell's site free of the next cell's padding too,
# so two padded neighbours stand two sites apart.
def gap(left, right):
    return max(1, (masters[left] in padded) + (masters[right] in padded))


def row_sites(names):
    cells = sum(master(name).getWidth() // site_width for name in names)
    return cells + sum(gap(left, right) for left, right in zip(names, names[1:]))


template_size = {}
for kind, rows in templates.items():
    template_size[kind] = (max(row_sites(names) for names in rows) * site_width, len(rows) * row_height)

blockages = [(b.getBBox().xMin(), b.getBBox().yMin(), b.getBBox().xMax(), b.getBBox().yMax()) for b in block.getBlockages()]
taken = []


def overlaps(box, others, margin=0):
    return any(box[0] < other[2] + margin and other[0] < box[2] + margin and
               box[1] < other[3] + margin and other[1] < box[3] + margin for other in others)


# stretches of consecutive rows that hold a cluster of each kind
def stretches(kind):
    width, _ = template_size[kind]
    count = len(templates[kind])
    found = []
    for bottom in sorted(rows_at):
        spans = [(left, right) for left, right, _ in rows_at[bottom]]
        for index in range(1, count):
            above = rows_at.get(bottom + index * row_height, [])
            spans = [(max(left, other_left), min(right, other_right))
                     for left, right in spans for other_left, other_right, _ in above
                     if min(right, other_right) - max(left, other_left) >= width]
        for left, right in spans:
            if right - left >= width:
                origin = min(row.getOrigin()[0] for l, r, row in rows_at[bottom] if l <= left < r)
                found.append((bottom, left, right, origin))
    return found


row_stretches = {kind: stretches(kind) for kind in templates}


def nearest_place(kind, x, y):
    width, height = template_size[kind]
    best = None
    for bottom, left, right, origin in row_stretches[kind]:
        centre_y = bottom + height / 2
        if best is not None and abs(centre_y - y) >= best[0]:
            continue
        start = min(max(x - width / 2, left), right - width)
        start = origin + math.ceil((start - origin) / site_width) * site_width
        if start + width > right:
            start -= site_width
        box = (start, bottom, start + width, bottom + height)
        if overlaps(box, taken, 4 * site_width) or overlaps(box, blockages):
            continue
        distance = math.hypot(start + width / 2 - x, centre_y - y)
        if best is None or distance < best[0]:
            best = (distance, box)
    return best


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


# instances of a cluster
def place_cluster(kind, box):
    index = len(taken)
    taken.append(box)
    vdd, vss = block.findNet("VDD"), block.findNet("VSS")
    made = {}
    ties = {"tielo": [], "tiehi": []}
    inputs = []
    for level, names in enumerate(templates[kind]):
        bottom = box[1] + level * row_height
        row = next(row for left, right, row in rows_at[bottom] if left <= box[0] < right)
        x = box[0]
        for position, name in enumerate(names):
            if position > 0:
                x += gap(names[position - 1], name) * site_width
            count = made.get(name, 0)
            made[name] = count + 1
            inst = odb.dbInst_create(block, master(name), f"spare_c{index:03d}_{name}_{count}")
            inst.setOrient(row.getOrient())
            inst.setLocation(x, bottom)
            inst.setPlacementStatus("FIRM")
            for iterm in inst.getITerms():
                kind_of = iterm.getSigType()
                if kind_of == "POWER":
                    iterm.connect(vdd)
                elif kind_of == "GROUND":
                    iterm.connect(vss)
                elif iterm.getIoType() == "INPUT":
                    inputs.append(iterm)
            if name in ties:
                ties[name].append(inst)
            x += inst.getMaster().getWidth()

    # each input on its nearest tie cell that has room
    loads = {}
    for iterm in sorted(inputs, key=lambda term: term.getBBox().xMin()):
        level = "tiehi" if iterm.getMTerm().getName() in high_pins else "tielo"
        pin = iterm.getBBox()
        free = [tie for tie in ties[level] if loads.get(tie.getName(), 0) < tie_fanout]
        if not free:
            sys.exit(f"spares: no {level} cell with room in cluster {index}")
        tie = min(free, key=lambda inst: abs(centre(inst)[0] - pin.xCenter()) + abs(centre(inst)[1] - pin.yCenter()))
        output = tie.getITerms()[0] if tie.getITerms()[0].getIoType() == "OUTPUT" else next(
            term for term in tie.getITerms() if term.getIoType() == "OUTPUT")
        net = output.getNet()
        if net is None:
            net = odb.dbNet_create(block, f"{tie.getName()}_net")
            output.connect(net)
        iterm.connect(net)
        loads[tie.getName()] = loads.get(tie.getName(), 0) + 1

    # Repair, hold and ECO steps leave a do-not-touch cell or net alone. It is
    # set last, since a do-not-touch net takes no new connection.
    for inst in block.getInsts():
        if inst.getName().startswith(f"spare_c{index:03d}_"):
            inst.setDoNotTouch(True)
            for iterm in inst.getITerms():
                if iterm.getNet() is not None and iterm.getSigType() == "SIGNAL":
                    iterm.getNet().setDoNotTouch(True)
    return index


# cluster grid
# A staggered grid of full clusters covers the standard-cell rows. Logic
# clusters fill the middle of every other triangle of the grid over the
# lanes and the centroid, where the cells are densest.
pitch_x = 240.0
pitch_y = 205.0
reach = 150.0
core = block.getCoreArea()
dense_areas = [(1050.0, 400.0, 2550.0, 1400.0), (150.0, 1050.0, 1050.0, 1500.0)]

wanted = []
for line, y in enumerate(numpy.arange(um(core.yMin()) + pitch_y / 4, um(core.yMax()), pitch_y)):
    shift = pitch_x / 2 if line % 2 else 0.0
    for x in numpy.arange(um(core.xMin()) + pitch_x / 4 + shift, um(core.xMax()), pitch_x):
        wanted.append(("full", x, y))
        middle = (x + pitch_x / 2, y + pitch_y * 2 / 3 if line % 2 == 0 else y + pitch_y / 3)
        if any(left <= middle[0] < right and bottom <= middle[1] < top for left, bottom, right, top in dense_areas):
            wanted.append(("logic", *middle))

# a point deep inside a macro has no cluster of its own
for kind, x, y in wanted:
    place = nearest_place(kind, to_dbu(x), to_dbu(y))
    if place is not None and place[0] <= to_dbu(pitch_y / 2):
        place_cluster(kind, place[1])


# reach over the rows, sampled every 5 um
def positions():
    found = {name: [] for name in functions}
    for inst in block.getInsts():
        name = inst.getName()
        if name.startswith("spare_"):
            function = name.split("_")[2]
            if function in found:
                x, y = centre(inst)
                found[function].append((um(x), um(y)))
    return {name: numpy.array(points) for name, points in found.items()}


samples = []
for bottom, spans in rows_at.items():
    for left, right, _ in spans:
        for x in numpy.arange(um(left) + 2.5, um(right), 5.0):
            samples.append((x, um(bottom + row_height / 2)))
samples = numpy.array(samples)


def worst_reach():
    distance = numpy.zeros(len(samples))
    for points in positions().values():
        nearest = numpy.full(len(samples), numpy.inf)
        for point in points:
            nearest = numpy.minimum(nearest, numpy.hypot(samples[:, 0] - point[0], samples[:, 1] - point[1]))
        distance = numpy.maximum(distance, nearest)
    return distance


# Clusters snapped away from their grid points leave gaps at the edges of the
# rows, which get full clusters of their own.
added = 0
while True:
    distance = worst_reach()
    worst = int(numpy.argmax(distance))
    if distance[worst] <= reach - 5.0:
        break
    place = nearest_place("full", to_dbu(samples[worst][0]), to_dbu(samples[worst][1]))
    if place is None:
        sys.exit(f"spares: no room for a cluster near {samples[worst]}")
    place_cluster("full", place[1])
    added += 1

# report
counts = {}
area = 0.0
for inst in block.getInsts():
    if inst.getName().startswith("spare_"):
        function = inst.getName().split("_")[2]
        counts[function] = counts.get(function, 0) + 1
        area += um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight())
kinds = {}
for inst in block.getInsts():
    name = inst.getName()
    if name.startswith("spare_") and name.endswith("_inv_0"):
        kind = "full" if block.findInst(name.replace("_inv_0", "_sdff_0")) is not None else "logic"
        kinds[kind] = kinds.get(kind, 0) + 1
lines = [
    "# generated by flow/spares.py",
    f"clusters {len(taken)}: full {kinds.get('full', 0)}, logic {kinds.get('logic', 0)}, {added} of them added at the edges",
    f"spare area {area:.0f} um2 in {sum(counts.values())} cells",
    f"reach over the rows {float(worst_reach().max()):.1f} um (sampled every 5 um)",
]
lines += [f"{name:6s} {masters[name]:18s} {counts.get(name, 0)}" for name in masters]
report_dir.mkdir(parents=True, exist_ok=True)
(report_dir / "4_spares.rpt").write_text("\n".join(lines) + "\n")
print("\n".join(lines))

odb.write_db(db, str(build_dir / "4_spares.odb.tmp"))
os.replace(build_dir / "4_spares.odb.tmp", build_dir / "4_spares.odb")
