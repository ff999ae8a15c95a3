"""Gives the block's abstract its L outline.

write_abstract_lef covers the bounding box with obstructions on every layer,
which would close the notch to the camera receiver, the reserved Metal4 tracks
to the chip's nets and TopMetal2 to the chip's grid. This script replaces the
obstructions with the L itself: an OVERLAP outline, every routing layer up to
TopMetal1 obstructed over the L, Metal4 left open on the reserved tracks except
over the macros and their halos, and nothing on TopMetal2. It also gives each
signal pin the antenna model that write_abstract_lef leaves out: the gate and
diffusion areas on the pin's net inside the block and the area of the block's
own wire on each layer, so that the chip's antenna check sees the block's
gates, and marks the clock ports USE CLOCK. It then checks the result against the L, the macros and the database.
Run with: openroad -python -no_splash -exit flow/lef_outline.py DATABASE IN.lef OUT.lef
Check an abstract only: openroad -python -no_splash -exit flow/lef_outline.py DATABASE --check LEF
"""

import os
import re
import sys

import odb

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]


def l_rectangles(block, dbu):
    """Splits the die polygon into rectangles along its horizontal edges."""
    polygon = block.getDieAreaPolygon()
    points = [(p.getX() / dbu, p.getY() / dbu) for p in polygon.getPoints()]
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    inside = []
    for bottom, top in zip(ys, ys[1:]):
        middle_y = (bottom + top) / 2
        for left, right in zip(xs, xs[1:]):
            middle_x = (left + right) / 2
            if contains(points, middle_x, middle_y):
                inside.append((left, bottom, right, top))
    return merge_rows(inside), points


def contains(points, x, y):
    crossings = 0
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        if (y1 > y) != (y2 > y):
            if x < x1 + (y - y1) * (x2 - x1) / (y2 - y1):
                crossings += 1
    return crossings % 2 == 1


def merge_rows(cells):
    """Joins cells of one band that touch side by side."""
    merged = []
    for cell in sorted(cells, key=lambda c: (c[1], c[0])):
        if merged and merged[-1][1] == cell[1] and merged[-1][3] == cell[3] and merged[-1][2] == cell[0]:
            left, bottom, _, top = merged[-1]
            merged[-1] = (left, bottom, cell[2], top)
        else:
            merged.append(cell)
    return merged


def metal4_rectangles(rectangles, first, pitch, band):
    """The L on Metal4 less a band around every reserved track."""
    pieces = []
    for left, bottom, right, top in rectangles:
        x = left
        track = first + max(0, int((left - first) // pitch)) * pitch
        while track - band < right:
            if track + band > left:
                if track - band > x:
                    pieces.append((x, bottom, track - band, top))
                x = max(x, track + band)
            track += pitch
        if x < right:
            pieces.append((x, bottom, right, top))
    return pieces


def intersection(a, b):
    box = (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))
    return box if box[0] < box[2] and box[1] < box[3] else None


def floorplan_halo():
    """The macro halo of the floorplan, which the database does not keep."""
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "floorplan.tcl")
    text = open(path).read()
    halo = []
    for axis in "xy":
        found = re.search(rf"^set macro_halo_{axis} ([\d.]+)", text, re.M)
        if not found:
            sys.exit(f"lef_outline: no macro_halo_{axis} in {path}")
        halo.append(float(found.group(1)))
    return halo


def macro_boxes(block, dbu, rectangles):
    """Each macro with its halo, clipped to the L."""
    halo_x, halo_y = floorplan_halo()
    boxes = []
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        grown = (box.xMin() / dbu - halo_x, box.yMin() / dbu - halo_y,
                 box.xMax() / dbu + halo_x, box.yMax() / dbu + halo_y)
        for rectangle in rectangles:
            clipped = intersection(grown, rectangle)
            if clipped:
                boxes.append((inst.getName(), clipped))
    if not boxes:
        sys.exit("lef_outline: the database has no macros")
    return boxes


def uncovered(box, shapes):
    """A point of the box that no shape covers, or None."""
    inside = [s for s in (intersection(box, shape) for shape in shapes) if s]
    xs = sorted({box[0], box[2]} | {s[0] for s in inside} | {s[2] for s in inside})
    ys = sorted({box[1], box[3]} | {s[1] for s in inside} | {s[3] for s in inside})
    for left, right in zip(xs, xs[1:]):
        x = (left + right) / 2
        column = [s for s in inside if s[0] < x < s[2]]
        for bottom, top in zip(ys, ys[1:]):
            y = (bottom + top) / 2
            if not any(s[1] < y < s[3] for s in column):
                return x, y
    return None


def obstructions(text):
    """The rectangles of the OBS section by layer."""
    section = re.search(r"^  OBS\n(.*?)^  END\n", text, re.S | re.M)
    if not section:
        return None
    layers = {}
    layer = None
    for line in section.group(1).splitlines():
        found = re.match(r"\s*LAYER (\S+) ;", line)
        if found:
            layer = found.group(1)
            layers.setdefault(layer, [])
            continue
        found = re.match(r"\s*RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", line)
        if found:
            layers[layer].append(tuple(map(float, found.groups())))
    return layers


def check(text, points, macros):
    """Nothing obstructed outside the L and Metal4 closed over every macro and its halo."""
    problems = []
    for rectangle in re.findall(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", text):
        left, bottom, right, top = map(float, rectangle)
        if not contains(points, (left + right) / 2, (bottom + top) / 2):
            corners = [(left, bottom), (right, top)]
            on_edge = any(abs(x - px) < 1e-3 or abs(y - py) < 1e-3 for x, y in corners for px, py in points)
            if not on_edge:
                problems.append(f"shape {rectangle} lies outside the L")
    layers = obstructions(text)
    if layers is None:
        return problems + ["no OBS section"]
    metal4 = layers.get("Metal4", [])
    for name, box in macros:
        point = uncovered(box, metal4)
        if point:
            problems.append(f"Metal4 open at ({point[0]:.3f}, {point[1]:.3f}) over macro {name} or its halo")
    return problems


def antenna_models(block, dbu):
    """Each signal pin's antenna figures from the routed database, in um2.

    gate: the gate area of the cell inputs on the pin's net; diff: the
    diffusion area of the drivers and diodes on it; metal: the area of the
    net's wire inside the block on each routing layer (segments only, vias
    left out, overlaps at the joins counted twice, which errs high).
    """
    models = {}
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        gate = 0.0
        diff = 0.0
        for iterm in net.getITerms():
            mterm = iterm.getMTerm()
            for area, _ in mterm.getDiffArea():
                diff += area
            if mterm.hasDefaultAntennaModel():
                for area, _ in mterm.getDefaultAntennaModel().getGateArea():
                    gate += area
        metal = {}
        wire = net.getWire()
        if wire is not None:
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            while paths.getNextPath(path):
                item = odb.dbWirePathShape()
                while paths.getNextShape(item):
                    shape = item.shape
                    if shape.isVia():
                        continue
                    layer = shape.getTechLayer().getName()
                    area = (shape.xMax() - shape.xMin()) * (shape.yMax() - shape.yMin()) / dbu / dbu
                    metal[layer] = metal.get(layer, 0.0) + area
        models[bterm.getName()] = {"gate": gate, "diff": diff, "metal": metal}
    return models


def antenna_lines(model):
    lines = []
    for layer in LAYERS:
        if model["metal"].get(layer, 0.0) > 0:
            lines.append(f"    ANTENNAPARTIALMETALAREA {model['metal'][layer]:.4f} LAYER {layer} ;")
    if model["diff"] > 0:
        lines.append(f"    ANTENNADIFFAREA {model['diff']:.4f} ;")
    if model["gate"] > 0:
        lines.append(f"    ANTENNAMODEL OXIDE1 ;")
        lines.append(f"    ANTENNAGATEAREA {model['gate']:.4f} ;")
    return lines


def clock_pins(block):
    """The ports whose nets the database marks as clocks."""
    return sorted(b.getName() for b in block.getBTerms() if b.getNet() and b.getNet().getSigType() == "CLOCK")


def add_antennas(text, models, clocks):
    """Puts each pin's antenna lines after its USE line, and USE CLOCK on the clock ports."""
    def replace(found):
        name = found.group(1)
        head = found.group(0)
        if name in clocks:
            head = head.replace("    USE SIGNAL ;\n", "    USE CLOCK ;\n")
        if name not in models:
            return head
        return head + "".join(line + "\n" for line in antenna_lines(models[name]))
    return re.sub(r"^  PIN (\S+)\n(?:    (?:DIRECTION|USE) [^\n]*\n)+", replace, text, flags=re.M)


def check_antennas(text, models, clocks):
    """Every signal pin carries the antenna lines that the database gives, and the clock ports USE CLOCK."""
    problems = []
    pins = dict(re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.S | re.M))
    for name in clocks:
        if "    USE CLOCK ;" not in pins.get(name, ""):
            problems.append(f"clock port {name} not marked USE CLOCK")
    for name, model in sorted(models.items()):
        body = pins.get(name)
        if body is None:
            problems.append(f"pin {name} missing")
            continue
        written = [line.strip() for line in body.splitlines() if line.strip().startswith("ANTENNA")]
        wanted = [line.strip() for line in antenna_lines(model)]
        if not wanted:
            problems.append(f"pin {name} has no gate, diffusion or wire in the database")
        elif written != wanted:
            problems.append(f"pin {name} antenna lines {written} differ from the database's {wanted}")
    return problems


def clear_tracks(rectangles, macros, first, pitch, band):
    """Reserved tracks that cross the L from edge to edge without meeting a macro or its halo."""
    left = min(r[0] for r in rectangles)
    right = max(r[2] for r in rectangles)
    track = first
    tracks = []
    while track <= right:
        if track - band >= left and not any(box[0] < track + band and track - band < box[2] for _, box in macros):
            tracks.append(track)
        track += pitch
    return tracks


def reserved_tracks(block, metal4):
    """First track and pitch, from the obstructions of one wire width that the rules stage puts on each track."""
    centres = set()
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        layer = box.getTechLayer()
        if layer and layer.getName() == metal4.getName() and box.xMax() - box.xMin() == metal4.getWidth():
            centres.add((box.xMin() + box.xMax()) // 2)
    centres = sorted(centres)
    if len(centres) < 2:
        sys.exit("lef_outline: the database has no reserved Metal4 tracks")
    pitch = centres[1] - centres[0]
    if any(right - left != pitch for left, right in zip(centres, centres[1:])):
        sys.exit("lef_outline: the reserved Metal4 tracks are not evenly spaced")
    return centres[0], pitch


def rect_line(rectangle):
    left, bottom, right, top = rectangle
    return f"      RECT {left:.3f} {bottom:.3f} {right:.3f} {top:.3f} ;"


def main():
    arguments = sys.argv[1:]
    if len(arguments) != 3:
        sys.exit("usage: lef_outline.py DATABASE IN.lef OUT.lef | DATABASE --check LEF")
    database, source, target = arguments
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    tech = db.getTech()

    rectangles, points = l_rectangles(block, dbu)
    macros = macro_boxes(block, dbu, rectangles)
    metal4 = tech.findLayer("Metal4")
    first, pitch = reserved_tracks(block, metal4)
    first /= dbu
    pitch /= dbu
    band = metal4.getWidth() / dbu / 2 + metal4.getSpacing() / dbu

    models = antenna_models(block, dbu)
    clocks = clock_pins(block)

    if source == "--check":
        text = open(target).read()
        problems = check(text, points, macros) + check_antennas(text, models, clocks)
        for problem in problems[:20]:
            print(f"lef_outline: {problem}")
        if problems:
            sys.exit(f"lef_outline: {len(problems)} problems in {target}")
        print(f"lef_outline: {target} keeps to the L, closes Metal4 over {len({n for n, _ in macros})} macros "
              f"and gives all {len(models)} signal pins the database's antenna figures")
        return

    # obstructions
    lines = ["  OBS", "    LAYER OVERLAP ;"]
    lines += [rect_line(r) for r in rectangles]
    for layer in LAYERS:
        lines.append(f"    LAYER {layer} ;")
        if layer == "Metal4":
            shapes = metal4_rectangles(rectangles, first, pitch, band) + [box for _, box in macros]
        else:
            shapes = rectangles
        lines += [rect_line(r) for r in shapes]
    lines.append("  END")

    text = open(source).read()
    design = block.getName()
    obs = re.compile(r"^  OBS\n.*?^  END\n", re.S | re.M)
    if not obs.search(text):
        sys.exit("lef_outline: no OBS section in " + source)
    generated = f"# generated by flow/lef_outline.py from the abstract of flow/views.tcl on {os.path.basename(database)}"
    text = generated + "\n" + obs.sub("\n".join(lines) + "\n", text, count=1)
    text = add_antennas(text, models, clocks)
    if f"END {design}" not in text:
        sys.exit(f"lef_outline: no END {design} in {source}")

    problems = check(text, points, macros) + check_antennas(text, models, clocks)
    if problems:
        sys.exit("lef_outline: " + "; ".join(problems[:5]))
    with open(target, "w") as file:
        file.write(text)

    # reserved tracks that the chip can route across the whole block
    tracks = clear_tracks(rectangles, macros, first, pitch, band)
    runs = []
    for track in tracks:
        if runs and abs(track - runs[-1][1] - pitch) < 1e-6:
            runs[-1][1] = track
            runs[-1][2] += 1
        else:
            runs.append([track, track, 1])
    print(f"lef_outline: {len(rectangles)} outline rectangles, notch left open, "
          f"Metal4 closed over {len({n for n, _ in macros})} macros and their halos, written {target}")
    gates = [m["gate"] for m in models.values() if m["gate"] > 0]
    diffs = [m["diff"] for m in models.values() if m["diff"] > 0]
    print(f"lef_outline: antenna models on {len(models)} signal pins: gate area on {len(gates)} "
          f"({min(gates):.4f} to {max(gates):.4f} um2), diffusion area on {len(diffs)} "
          f"({min(diffs):.4f} to {max(diffs):.4f} um2)")
    print(f"lef_outline: {len(tracks)} reserved Metal4 tracks cross the block clear of the macros")
    for start, end, count in runs:
        print(f"lef_outline:   x = {start:.3f} to {end:.3f} um, {count} tracks")


main()
