#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile

HELD_LOW = ("test_mode", "scan_en")
CORNER = "typ_1p20V_25C"

GATES = {
    "$_BUF_": ("A",),
    "$_NOT_": ("A",),
    "$_AND_": ("A", "B"),
    "$_NAND_": ("A", "B"),
    "$_OR_": ("A", "B"),
    "$_NOR_": ("A", "B"),
    "$_XOR_": ("A", "B"),
    "$_XNOR_": ("A", "B"),
    "$_ANDNOT_": ("A", "B"),
    "$_ORNOT_": ("A", "B"),
    "$_MUX_": ("A", "B", "S"),
    "$_NMUX_": ("A", "B", "S"),
}

FLOPS = ("$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre",
         "$sdff", "$sdffe", "$sdffce")

report_lines = []


def say(text=""):
    report_lines.append(text)
    print(text)


def fail(text, details=()):
    for line in details:
        say("  " + line)
    say("FAIL reset_crossings: " + text)
    sys.exit(1)


def invert(a):
    return None if a is None else 1 - a


def conjunction(a, b):
    if a == 0 or b == 0:
        return 0
    if a == 1 and b == 1:
        return 1
    return None


def disjunction(a, b):
    if a == 1 or b == 1:
        return 1
    if a == 0 and b == 0:
        return 0
    return None


def exclusive(a, b):
    return None if a is None or b is None else a ^ b


def select(a, b, s):
    if s == 0:
        return a
    if s == 1:
        return b
    return a if a == b else None


def gate_value(kind, values):
    a, b, s = values.get("A"), values.get("B"), values.get("S")
    if kind == "$_BUF_":
        return a
    if kind == "$_NOT_":
        return invert(a)
    if kind == "$_AND_":
        return conjunction(a, b)
    if kind == "$_NAND_":
        return invert(conjunction(a, b))
    if kind == "$_OR_":
        return disjunction(a, b)
    if kind == "$_NOR_":
        return invert(disjunction(a, b))
    if kind == "$_XOR_":
        return exclusive(a, b)
    if kind == "$_XNOR_":
        return invert(exclusive(a, b))
    if kind == "$_ANDNOT_":
        return conjunction(a, invert(b))
    if kind == "$_ORNOT_":
        return disjunction(a, invert(b))
    if kind == "$_MUX_":
        return select(a, b, s)
    return invert(select(a, b, s))


# liberty

def liberty_tree(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    root = {"kind": "", "args": [], "attrs": {}, "groups": []}
    stack = [root]
    statement = ""
    for piece in re.findall(r'"[^"]*"|[{};]|[^"{};]+', text):
        if piece == "{":
            found = re.match(r"\s*(\w+)\s*\((.*)\)\s*$", statement, re.S)
            if found:
                kind, args = found.group(1), [a.strip().strip('"') for a in found.group(2).split(",")]
            else:
                kind, args = statement.strip(), []
            group = {"kind": kind, "args": args, "attrs": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
            statement = ""
        elif piece == "}":
            if len(stack) > 1:
                stack.pop()
            statement = ""
        elif piece == ";":
            found = re.match(r"\s*(\w+)\s*:\s*(.*?)\s*$", statement, re.S)
            if found:
                stack[-1]["attrs"][found.group(1)] = found.group(2).strip('"')
            statement = ""
        else:
            statement += piece
    return root


def liberty_cell(path, name):
    with open(path) as stream:
        text = stream.read()
    found = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(name), text)
    if not found:
        return None
    depth = 0
    quoted = False
    for end in range(found.end() - 1, len(text)):
        character = text[end]
        if character == '"':
            quoted = not quoted
        elif not quoted and character == "{":
            depth += 1
        elif not quoted and character == "}":
            depth -= 1
            if depth == 0:
                break
    cells = [g for g in liberty_tree(text[found.start():end + 1])["groups"] if g["kind"] == "cell"]
    return cells[0] if cells else None


def cell_pins(cell):
    pins = {}

    def walk(group, base):
        if group["kind"] in ("pin", "bus"):
            base = re.sub(r"\[.*", "", group["args"][0])
            pin = pins.setdefault(base, {"attrs": {}, "timing": []})
            pin["attrs"].update(group["attrs"])
        if group["kind"] == "timing" and base:
            pins[base]["timing"].append((group["attrs"].get("timing_type", "combinational"),
                                         group["attrs"].get("related_pin", "")))
        for child in group["groups"]:
            walk(child, base)

    walk(cell, None)
    return pins


def cell_model(name, cell):
    pins = cell_pins(cell)
    true = ("true", "True")
    if "clock_gating_integrated_cell" in cell["attrs"]:
        model = {"kind": "gate", "clock": None, "out": None, "enables": []}
        for pin, info in pins.items():
            attrs = info["attrs"]
            if attrs.get("clock_gate_clock_pin") in true:
                model["clock"] = pin
            elif attrs.get("clock_gate_out_pin") in true:
                model["out"] = pin
            elif attrs.get("clock_gate_enable_pin") in true or attrs.get("clock_gate_test_pin") in true:
                model["enables"].append(pin)
        if model["clock"] and model["out"] and model["enables"]:
            return model, None
        return None, "clock gate %s has no clock, enable or output pin in its Liberty" % name

    clocks = [pin for pin, info in pins.items() if info["attrs"].get("clock") in true]
    if not clocks:
        return None, "%s is neither a clock gate nor a clocked macro" % name
    model = {"kind": "macro", "clocks": clocks, "inputs": {}, "outputs": {}, "untimed": []}
    for pin, info in pins.items():
        direction = info["attrs"].get("direction", "")
        if pin in clocks or direction == "internal":
            continue
        related = set()
        for timing_type, related_pin in info["timing"]:
            if timing_type.startswith(("setup_", "hold_")) and direction == "input":
                related.add(related_pin)
            elif timing_type in ("rising_edge", "falling_edge") and direction == "output":
                related.add(related_pin)
            elif timing_type != "min_pulse_width":
                return None, "%s pin %s has a %s arc the check does not model" % (name, pin, timing_type)
        if len(related) > 1 or not related <= set(clocks):
            return None, "%s pin %s is timed to %s" % (name, pin, ", ".join(sorted(related)))
        if not related:
            if direction != "input":
                return None, "%s output %s has no clock arc" % (name, pin)
            model["untimed"].append(pin)
        elif direction == "input":
            model["inputs"][pin] = related.pop()
        else:
            model["outputs"][pin] = related.pop()
    return model, None


# elaboration

def elaborate(design, work, kit):
    stdcells = os.path.join(kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_%s.lib" % CORNER)
    libraries = [stdcells]
    for macro in design.get("macros", []):
        libraries.append(os.path.join(kit, "sg13g2_sram", "lib", "%s_%s.lib" % (macro, CORNER)))
    for path in libraries:
        if not os.path.isfile(path):
            fail("Liberty file not found: " + path)
    files = design.get("files", [])
    if not files:
        fail("design.json lists no RTL files")
    for path in files:
        if not os.path.isfile(path):
            fail("RTL file not found: %s (run from the repository root)" % path)

    netlist = os.path.join(work, "reset_crossings.json")
    includes = " ".join("-I " + path for path in design.get("inc", []))
    script = ["read_liberty -lib -ignore_miss_dir " + path for path in libraries]
    script += [
        "read_slang --top %s --ignore-assertions %s %s" % (design["top"], includes, " ".join(files)),
        "hierarchy -check -top " + design["top"],
        "proc",
        "flatten",
        "opt_expr",
        "opt_clean",
        # flops are renamed around techmap, so they stay whole and keep the names read_slang gave them
        "; ".join("chtype -map %s held%s" % (kind, kind[1:]) for kind in FLOPS),
        "techmap",
        "; ".join("chtype -map held%s %s" % (kind[1:], kind) for kind in FLOPS),
        "opt_clean",
        "write_json " + netlist,
    ]
    with open(os.path.join(work, "reset_crossings.ys"), "w") as stream:
        stream.write("\n".join(script) + "\n")

    if shutil.which("yosys") is None:
        fail("yosys not found")
    log = os.path.join(work, "reset_crossings.log")
    result = subprocess.run(["yosys", "-q", "-l", log, "-s", os.path.join(work, "reset_crossings.ys")],
                            capture_output=True, text=True)
    if result.returncode != 0:
        with open(log) as stream:
            lines = [line.rstrip() for line in stream if re.search(r"\berror\b", line, re.I)]
        fail("yosys failed, see " + log, lines[-10:] or result.stderr.splitlines()[-10:])
    with open(netlist) as stream:
        return json.load(stream), libraries


class Register:
    def __init__(self, name, src, kind):
        self.name = name
        self.src = src
        self.kind = kind
        self.clock = None
        self.inputs = []
        self.asyncs = []
        self.value = None
        self.outputs = []
        self.domain = None
        self.gates = []


def parameter(cell, name, default=0):
    value = cell["parameters"].get(name)
    if value is None:
        return default
    return int(value, 2) if re.fullmatch(r"[01]+", value) else default


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def bit_of(value, index):
    return (value >> index) & 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="design.json, with RTL paths relative to the current directory")
    parser.add_argument("--work", default=None, help="directory for the yosys script, netlist, log and report")
    args = parser.parse_args()

    if not os.path.isfile(args.design):
        fail("design file not found: " + args.design)
    with open(args.design) as stream:
        design = json.load(stream)
    top = design.get("top")
    clock_ports = [clock["port"] for clock in design.get("clocks", [])]
    resets = [r for r in [design.get("reset")] + design.get("more_resets", []) if r]
    async_resets = {r["port"]: 0 if r.get("active", "low") == "low" else 1 for r in resets if not r.get("sync")}
    if not top or not clock_ports:
        fail("design.json names no top or no clocks")
    if not async_resets:
        fail("design.json names no asynchronous reset port")

    work = args.work or tempfile.mkdtemp(prefix="reset_crossings_")
    os.makedirs(work, exist_ok=True)
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
    netlist, libraries = elaborate(design, work, kit)
    module = netlist["modules"].get(top)
    if module is None:
        fail("no module %s after elaboration" % top)
    cells = module["cells"]

    # names
    names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        offset = net.get("offset", 0)
        width = len(net["bits"])
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                position = offset + (width - 1 - index if net.get("upto") else index)
                label = name if width == 1 and offset == 0 else "%s[%d]" % (name, position)
                names.setdefault(bit, []).append(label)

    def net_name(bit):
        if not isinstance(bit, int):
            return "constant " + bit
        if bit not in names:
            return "net %d" % bit
        return min(names[bit], key=lambda n: (n.count("."), len(n), n))

    # ports
    port_of = {}
    outputs = set()
    for name, port in module["ports"].items():
        for bit in port["bits"]:
            if not isinstance(bit, int):
                continue
            if port["direction"] == "input":
                port_of[bit] = name
            else:
                outputs.add(bit)
    for name in list(async_resets) + clock_ports:
        if name not in module["ports"] or module["ports"][name]["direction"] != "input":
            fail("%s is not an input port of %s" % (name, top))
    clock_bits = {module["ports"][name]["bits"][0]: name for name in clock_ports}
    reset_bits = {module["ports"][name]["bits"][0]: name for name in async_resets}
    held_bits = {bit for name in HELD_LOW if name in module["ports"] for bit in module["ports"][name]["bits"]}

    # black box models from liberty
    models = {}
    errors = []
    for kind in sorted({cell["type"] for cell in cells.values()}):
        if kind.startswith("$"):
            continue
        cell = None
        for path in libraries:
            cell = liberty_cell(path, kind)
            if cell:
                break
        if cell is None:
            fail("cell type %s is in no Liberty file the check reads" % kind)
        model, problem = cell_model(kind, cell)
        if problem:
            fail(problem)
        models[kind] = model
    unknown = sorted({cell["type"] for cell in cells.values()} - set(GATES) - set(FLOPS) - set(models) - {"$scopeinfo"})
    if unknown:
        fail("cell types the check does not know: " + ", ".join(unknown))

    # drivers, loads and registers
    driver = {}
    loads = {}
    registers = []
    clock_gates = {}

    def drive(bit, what):
        if isinstance(bit, int):
            if bit in driver or bit in port_of:
                errors.append("net %s has more than one driver" % net_name(bit))
            driver[bit] = what

    def load(bit, what):
        if isinstance(bit, int):
            loads.setdefault(bit, []).append(what)

    for cell_name, cell in cells.items():
        kind = cell["type"]
        pins = cell["connections"]
        src = re.sub(r"(:\d+)\.\d+.*", r"\1", cell.get("attributes", {}).get("src", "").split("|")[0])
        if kind in GATES:
            drive(pins["Y"][0], ("gate", cell_name))
            for pin in GATES[kind]:
                load(pins[pin][0], ("gate", cell_name, pin))
        elif kind in FLOPS:
            register_name = None
            if cell_name.startswith("$driver$"):
                register_name = cell_name[len("$driver$"):]
                if register_name not in module["netnames"]:
                    register_name = re.sub(r"\[[0-9:]+\]$", "", register_name)
            width = parameter(cell, "WIDTH")
            reset_value = parameter(cell, "ARST_VALUE")
            for index in range(width):
                q = pins["Q"][index]
                label = None
                if register_name and register_name in module["netnames"]:
                    net = module["netnames"][register_name]
                    if q in net["bits"]:
                        position = net["bits"].index(q) + net.get("offset", 0)
                        label = register_name if len(net["bits"]) == 1 else "%s[%d]" % (register_name, position)
                register = Register(label or net_name(q), src, "flop")
                register.clock = pins["CLK"][0]
                register.inputs.append(("D", pins["D"][index]))
                if "EN" in pins:
                    register.inputs.append(("EN", pins["EN"][0]))
                if "SRST" in pins:
                    register.inputs.append(("SRST", pins["SRST"][0]))
                if "ARST" in pins:
                    register.asyncs.append(("ARST", pins["ARST"][0], parameter(cell, "ARST_POLARITY", 1)))
                    register.value = bit_of(reset_value, index)
                if "ALOAD" in pins:
                    loaded = pins["AD"][index]
                    if loaded not in ("0", "1"):
                        errors.append("%s loads a non-constant value asynchronously (%s)" % (register.name, src))
                    register.asyncs.append(("ALOAD", pins["ALOAD"][0], parameter(cell, "ALOAD_POLARITY", 1)))
                    register.value = int(loaded) if loaded in ("0", "1") else None
                if "CLR" in pins:
                    register.asyncs.append(("CLR", pins["CLR"][index], bit_of(parameter(cell, "CLR_POLARITY", 1), 0)))
                    register.asyncs.append(("SET", pins["SET"][index], bit_of(parameter(cell, "SET_POLARITY", 1), 0)))
                    register.value = "sr"
                register.outputs.append(q)
                drive(q, ("register", register))
                for label_pin, bit in register.inputs:
                    load(bit, ("register", register, label_pin))
                for label_pin, bit, _ in register.asyncs:
                    load(bit, ("async", register, label_pin))
                registers.append(register)
        elif kind in models and models[kind]["kind"] == "gate":
            model = models[kind]
            clock_gates[cell_name] = model
            drive(pins[model["out"]][0], ("clock_gate", cell_name))
            for pin in model["enables"]:
                load(pins[pin][0], ("enable", cell_name, pin))
        elif kind in models:
            model = models[kind]
            for pin in model["untimed"]:
                if any(bit not in ("0", "1") for bit in pins.get(pin, [])):
                    errors.append("%s pin %s has no clock arc and is not tied off" % (cell_name, pin))
            for clock in model["clocks"]:
                register = Register("%s (%s)" % (cell_name, clock), src, "macro")
                register.clock = pins[clock][0]
                for pin, related in model["inputs"].items():
                    if related == clock:
                        register.inputs += [(pin, bit) for bit in pins[pin]]
                for pin, related in model["outputs"].items():
                    if related == clock:
                        register.outputs += [bit for bit in pins[pin] if isinstance(bit, int)]
                for bit in register.outputs:
                    drive(bit, ("register", register))
                for label_pin, bit in register.inputs:
                    load(bit, ("register", register, label_pin))
                registers.append(register)
    for bit in outputs:
        load(bit, ("port",))

    # a net met again on its own path counts as unknown, which ends loops
    def resolve(bit, memo, expand):
        busy = set()
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            needed, combine = expand(current)
            if needed is None:
                memo[current] = combine
                stack.pop()
                continue
            pending = [b for b in needed if b not in memo and b not in busy]
            if pending and current not in busy:
                busy.add(current)
                stack.extend(pending)
                continue
            memo[current] = combine([memo.get(b) for b in needed])
            busy.discard(current)
            stack.pop()
        return memo[bit]

    levels = {"0": 0, "1": 1}

    # values with the scan controls low, and with one reset asserted
    def evaluate(bit, memo, asserted):
        def expand(current):
            if not isinstance(current, int):
                return None, levels.get(current)
            if current in held_bits:
                return None, 0
            if asserted is not None and current == asserted[0]:
                return None, asserted[1]
            source = driver.get(current)
            if source and source[0] == "gate":
                cell = cells[source[1]]
                pins = GATES[cell["type"]]
                return ([cell["connections"][pin][0] for pin in pins],
                        lambda values: gate_value(cell["type"], dict(zip(pins, values))))
            if source and source[0] == "register" and asserted is not None and source[1].asyncs:
                register = source[1]
                return [bit for _, bit, _ in register.asyncs], lambda values: forced(register, values)
            return None, None

        return resolve(bit, memo, expand)

    def forced(register, values):
        held = {label: value == level for (label, _, level), value in zip(register.asyncs, values)}
        if register.value == "sr":
            if held.get("CLR"):
                return 0
            clear = dict(zip((label for label, _, _ in register.asyncs), values)).get("CLR")
            return 1 if held.get("SET") and clear is not None else None
        return register.value if any(held.values()) else None

    static = {}

    def constant(bit):
        return evaluate(bit, static, None)

    fanin = {}

    def relevant(cell_name):
        if cell_name in fanin:
            return fanin[cell_name]
        cell = cells[cell_name]
        pins = cell["connections"]
        if constant(pins["Y"][0]) is not None:
            found = []
        elif cell["type"] in ("$_MUX_", "$_NMUX_") and constant(pins["S"][0]) is not None:
            found = [pins["B" if constant(pins["S"][0]) else "A"][0]]
        else:
            found = [pins[pin][0] for pin in GATES[cell["type"]] if constant(pins[pin][0]) is None]
        fanin[cell_name] = found
        return found

    # live pins
    for register in registers:
        register.inputs = [(label, bit) for label, bit in register.inputs if constant(bit) is None]
        register.asyncs = [(label, bit, level) for label, bit, level in register.asyncs
                           if constant(bit) != 1 - level]
    enables = {name: [(pin, cells[name]["connections"][pin][0]) for pin in model["enables"]
                      if constant(cells[name]["connections"][pin][0]) is None]
               for name, model in clock_gates.items()}

    # clock domains
    def trace(bit):
        gates = []
        for _ in range(64):
            if bit in clock_bits:
                return clock_bits[bit], gates, None
            if not isinstance(bit, int) or constant(bit) is not None:
                return None, gates, "is tied to a constant"
            source = driver.get(bit)
            if source is None:
                return None, gates, "comes from %s, not a clock port" % net_name(bit)
            if source[0] == "clock_gate":
                gates.append(source[1])
                bit = cells[source[1]]["connections"][clock_gates[source[1]]["clock"]][0]
            elif source[0] == "gate" and cells[source[1]]["type"] in ("$_BUF_", "$_NOT_"):
                bit = cells[source[1]]["connections"]["A"][0]
            elif source[0] == "register":
                return None, gates, "comes from register %s" % source[1].name
            else:
                return None, gates, "comes from logic at %s" % net_name(bit)
        return None, gates, "passes more than 64 cells"

    active = []
    for register in registers:
        register.domain, register.gates, problem = trace(register.clock)
        if register.domain:
            active.append(register)
        elif register.kind == "macro" and problem == "is tied to a constant":
            continue
        else:
            errors.append("clock of %s (%s) %s" % (register.name, register.src, problem))
    gate_domain = {}
    for name in clock_gates:
        domain, _, problem = trace(cells[name]["connections"][clock_gates[name]["clock"]][0])
        if domain:
            gate_domain[name] = domain
        elif enables[name]:
            errors.append("clock of gate %s %s" % (name, problem))

    # nets that a reset port moves without a clock edge
    moved = set(reset_bits)
    queue = list(reset_bits)
    while queue:
        bit = queue.pop()
        for what in loads.get(bit, []):
            targets = []
            if what[0] == "gate" and bit in relevant(what[1]):
                targets = [cells[what[1]]["connections"]["Y"][0]]
            elif what[0] == "async" and any(b == bit for _, b, _ in what[1].asyncs):
                targets = what[1].outputs
            for target in targets:
                if target not in moved:
                    moved.add(target)
                    queue.append(target)

    sources_memo = {}

    def sources(bit):
        def expand(current):
            if current not in moved:
                return None, frozenset()
            source = driver.get(current)
            if source is None or source[0] != "gate":
                return None, frozenset([current])
            return relevant(source[1]), lambda found: frozenset().union(*[f for f in found if f])

        return resolve(bit, sources_memo, expand)

    behind_memo = {}

    def behind(bit, trail=()):
        if bit in reset_bits:
            return {reset_bits[bit]}
        if bit in behind_memo:
            return behind_memo[bit]
        if bit in trail:
            return set()
        found = set()
        source = driver.get(bit)
        if source and source[0] == "register":
            for _, pin_bit, _ in source[1].asyncs:
                for origin in sources(pin_bit):
                    found |= behind(origin, trail + (bit,))
        behind_memo[bit] = found
        return found

    scenarios = {}

    # reset pins forced by one asserted net
    def holds(register, asserted):
        memo = scenarios.setdefault(asserted, {})
        return any(evaluate(bit, memo, asserted) == level for _, bit, level in register.asyncs)

    # visible name of a net, through buffers and static muxes
    def visible(bit):
        seen = [bit]
        for current in seen:
            if len(seen) > 32:
                break
            for what in loads.get(current, []):
                if what[0] == "gate" and cells[what[1]]["type"] in ("$_BUF_", "$_MUX_") \
                        and relevant(what[1]) == [current]:
                    seen.append(cells[what[1]]["connections"]["Y"][0])
        return min((n for b in seen for n in names.get(b, [])), key=lambda n: (n.count("."), len(n), n),
                   default=net_name(bit))

    def relevant_loads(bit):
        found = []
        for what in loads.get(bit, []):
            if what[0] == "gate" and bit not in relevant(what[1]):
                continue
            if what[0] in ("register", "async") and not any(b == bit for _, b, *_ in
                                                            (what[1].inputs + what[1].asyncs)):
                continue
            if what[0] == "enable" and not any(b == bit for _, b in enables[what[1]]):
                continue
            found.append(what)
        return found

    def first_stage(register):
        if register.kind != "flop" or register.outputs[0] in outputs:
            return False
        found = relevant_loads(register.outputs[0])
        return (len(found) == 1 and found[0][0] == "register" and found[0][2] == "D"
                and found[0][1].kind == "flop" and found[0][1].domain == register.domain)

    # floating nets
    for bit in sorted(loads):
        if bit not in driver and bit not in port_of and relevant_loads(bit):
            errors.append("net %s has no driver" % net_name(bit))

    # rule 1
    first_rule = []
    for register in active:
        checked = list(register.inputs)
        for name in register.gates:
            checked += [("%s %s" % (name, pin), bit) for pin, bit in enables[name]]
        found = {}
        for label, bit in checked:
            for origin in sources(bit):
                found.setdefault(origin, []).append(label)
        if not found or first_stage(register):
            continue
        for origin, labels in sorted(found.items(), key=lambda item: visible(item[0])):
            ports = behind(origin)
            if not ports:
                errors.append("cannot tell which reset moves %s, sampled by %s" % (net_name(origin), register.name))
                continue
            source = driver.get(origin)
            if source and source[0] == "register" and \
                    all(holds(register, (bit, level)) for _, bit, level in source[1].asyncs):
                continue
            loose = sorted(port for port in ports
                           if not holds(register, (module["ports"][port]["bits"][0], async_resets[port])))
            if not loose:
                continue
            detail = visible(origin)
            if origin in reset_bits:
                detail = "reset port " + detail
            elif source and source[0] == "register" and source[1].name != detail:
                detail += " (%s)" % source[1].name
            if register.asyncs:
                reset = "its reset %s does not assert with it" % ", ".join(visible(b) for _, b, _ in register.asyncs)
            else:
                reset = "it has no reset"
            pins = sorted(set(labels))
            cause = ""
            if origin not in reset_bits:
                cause = ", which %s %s" % (" and ".join(loose), "asserts" if len(loose) == 1 else "assert")
            first_rule.append((register.name, "rule 1: %s (%s, %s) samples %s at %s%s, and %s" % (
                register.name, register.domain, register.src, detail, " and ".join(pins), cause, reset)))

    # rule 2
    sinks = {}
    for register in active:
        for label, bit in register.inputs:
            sinks.setdefault(bit, []).append((register.domain, "%s %s" % (register.name, label)))
        for label, bit, _ in register.asyncs:
            sinks.setdefault(bit, []).append((register.domain, "%s %s" % (register.name, label)))
    for name, domain in gate_domain.items():
        for pin, bit in enables[name]:
            sinks.setdefault(bit, []).append((domain, "%s %s" % (name, pin)))

    reach = {}
    for domain in clock_ports:
        marked = set()
        queue = [bit for bit, entries in sinks.items() if any(d == domain for d, _ in entries)]
        while queue:
            bit = queue.pop()
            if bit in marked:
                continue
            marked.add(bit)
            source = driver.get(bit)
            if source and source[0] == "gate":
                queue.extend(relevant(source[1]))
        reach[domain] = marked

    def example(bit, domain):
        seen = {bit}
        queue = [bit]
        while queue:
            current = queue.pop(0)
            for entry_domain, label in sinks.get(current, []):
                if entry_domain == domain:
                    return label
            for what in relevant_loads(current):
                if what[0] == "gate":
                    target = cells[what[1]]["connections"]["Y"][0]
                    if target not in seen:
                        seen.add(target)
                        queue.append(target)
        return "?"

    second_rule = []
    crossing = 0
    for register in active:
        if register.kind != "flop":
            continue
        others = [d for d in clock_ports if d != register.domain and register.outputs[0] in reach[d]]
        if not others:
            continue
        crossing += 1
        if register.asyncs:
            reset = ", ".join(visible(bit) for _, bit, _ in register.asyncs)
            second_rule.append((register.name, "rule 2: %s (%s, %s) reaches %s on %s and has asynchronous reset %s" % (
                register.name, register.domain, register.src, example(register.outputs[0], others[0]), others[0],
                reset)))

    # report
    flops = [r for r in active if r.kind == "flop"]
    say("reset crossings of %s" % top)
    for domain in clock_ports:
        count = sum(1 for r in flops if r.domain == domain)
        macros = sum(1 for r in active if r.kind == "macro" and r.domain == domain)
        say("  %s: %d flop bits, %d macro ports" % (domain, count, macros))
    say("  asynchronous resets %s: %d flop bits cleared through them, %d nets moved by them" % (
        ", ".join(async_resets), sum(1 for r in flops if r.outputs[0] in moved), len(moved)))
    say("  crossing registers: %d" % crossing)
    for _, line in sorted(first_rule, key=lambda item: natural(item[0])) + sorted(second_rule):
        say(line)
    for line in errors:
        say("cannot decide: " + line)
    path = os.path.join(work, "reset_crossings.rpt")
    if first_rule or second_rule or errors:
        say("FAIL reset_crossings: %d rule 1 and %d rule 2 violations, %d undecided (report %s)" % (
            len(first_rule), len(second_rule), len(errors), path))
        status = 1
    else:
        say("PASS reset_crossings: rules 1 and 2 hold for %d flop bits (report %s)" % (len(flops), path))
        status = 0
    with open(path, "w") as stream:
        stream.write("\n".join(report_lines) + "\n")
    sys.exit(status)


if __name__ == "__main__":
    main()
