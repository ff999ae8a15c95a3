#!/usr/bin/env python3
"""Checks that no asynchronously cleared core_clk register feeds a macro.

Every core_clk flip-flop in the transitive fan-in of a macro input must have
no reset, or a reset whose sources are flip-flops that themselves have no
asynchronous reset (reset_edge), with test_mode and scan_en held low. Such a
reset changes only on clock edges, so a macro never samples an address, data
word or strobe made of old and cleared bits.
"""

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

MACROS = ("RM_IHPSG13_1P_1024x32_c2_bm_bist", "RM_IHPSG13_1P_1024x64_c2_bm_bist",
          "RM_IHPSG13_2P_256x32_c2_bm_bist")
CLOCK_GATE_OUTPUTS = {"GCLK"}
FUNCTIONS = {}


def fail(message):
    print("CHECK macro_resets FAIL: " + message)
    sys.exit(1)


class Level:
    """A logic value of 0, 1 or None for unknown."""

    def __init__(self, value):
        self.value = value

    def __and__(self, other):
        if self.value == 0 or other.value == 0:
            return Level(0)
        if self.value == 1 and other.value == 1:
            return Level(1)
        return Level(None)

    def __or__(self, other):
        if self.value == 1 or other.value == 1:
            return Level(1)
        if self.value == 0 and other.value == 0:
            return Level(0)
        return Level(None)

    def __xor__(self, other):
        if self.value is None or other.value is None:
            return Level(None)
        return Level(self.value ^ other.value)

    def __invert__(self):
        return Level(None if self.value is None else 1 - self.value)


def cell_functions(liberty):
    """Output pin functions of every cell, as Python expressions over Level."""
    functions = {}
    cell = None
    pin = None
    with open(liberty) as stream:
        for line in stream:
            found = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if found:
                pin = found.group(1)
                continue
            found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if found and cell and pin:
                text = found.group(1).replace("!", " ~").replace("*", " & ").replace("+", " | ")
                functions.setdefault(cell, {})[pin] = text
    return functions


def evaluate(text, values):
    names = {name: Level(value) for name, value in values.items()}
    names["Level"] = Level
    text = re.sub(r"\b0\b", "Level(0)", re.sub(r"\b1\b", "Level(1)", text))
    return eval(text, {"__builtins__": {}}, names).value


def netlist_json(netlist, work):
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
    cells = os.path.join(kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
    if not os.path.isfile(cells):
        fail("standard-cell Liberty not found: " + cells)
    script = ["read_liberty -lib -ignore_miss_dir " + cells]
    for macro in MACROS:
        path = os.path.join(kit, "sg13g2_sram", "lib", macro + "_typ_1p20V_25C.lib")
        if not os.path.isfile(path):
            fail("macro Liberty not found: " + path)
        script.append("read_liberty -lib -ignore_miss_dir " + path)
    global FUNCTIONS
    FUNCTIONS = cell_functions(cells)
    out = os.path.join(work, "netlist.json")
    script += ["read_verilog " + netlist, "hierarchy -top pewee_wfr", "flatten", "write_json " + out]
    result = subprocess.run(["yosys", "-q", "-p", "; ".join(script)], capture_output=True, text=True)
    if result.returncode != 0:
        fail("yosys could not read the netlist:\n" + result.stderr[-2000:])
    with open(out) as stream:
        return json.load(stream)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="gate-level netlist of pewee_wfr")
    parser.add_argument("--work", default=None)
    args = parser.parse_args()
    if not os.path.isfile(args.netlist):
        fail("netlist not found: " + args.netlist)
    work = args.work or tempfile.mkdtemp(prefix="macro_resets_")
    os.makedirs(work, exist_ok=True)
    design = netlist_json(args.netlist, work)
    top = design["modules"].get("pewee_wfr")
    if top is None:
        fail("no module pewee_wfr in the netlist")

    # nets: driver (cell, pin) or port, and loads
    ports = {}
    for name, port in top["ports"].items():
        for index, bit in enumerate(port["bits"]):
            if isinstance(bit, int):
                ports[bit] = (name, port["direction"])
    driver = {}
    cells = top["cells"]
    for cell_name, cell in cells.items():
        directions = cell.get("port_directions")
        if not directions:
            fail("cell %s (%s) has no pin directions" % (cell_name, cell["type"]))
        for pin, bits in cell["connections"].items():
            if directions[pin] == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        driver[bit] = (cell_name, pin)

    names = {}
    for name, net in top["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int):
                names.setdefault(bit, name)

    def is_flop(cell):
        return re.match(r"sg13g2_s?df", cell["type"]) is not None

    def is_latch(cell):
        return re.match(r"sg13g2_dl[lh]", cell["type"]) is not None

    def inputs(cell):
        directions = cell["port_directions"]
        return [(pin, bits) for pin, bits in cell["connections"].items() if directions[pin] == "input"]

    unknown = sorted({c["type"] for c in cells.values() if is_flop(c) and "RESET_B" not in c["connections"]})
    if unknown:
        fail("flip-flop types without RESET_B, which the check does not know: " + ", ".join(unknown))

    # clock domain of a flip-flop: the port its clock comes from
    clock_cache = {}

    def clock_port(bit, depth=0):
        if bit in clock_cache:
            return clock_cache[bit]
        if depth > 64:
            fail("clock trace too deep at net " + names.get(bit, str(bit)))
        if bit in ports:
            result = ports[bit][0]
        elif bit in driver:
            cell_name, pin = driver[bit]
            cell = cells[cell_name]
            if pin in CLOCK_GATE_OUTPUTS:
                result = clock_port(cell["connections"]["CLK"][0], depth + 1)
            elif cell["type"].startswith(("sg13g2_buf", "sg13g2_inv")) and "A" in cell["connections"]:
                result = clock_port(cell["connections"]["A"][0], depth + 1)
            else:
                result = None
        else:
            result = None
        clock_cache[bit] = result
        return result

    # net values with test_mode low, where they follow from it
    values = {}

    def net_value(bit, depth=0):
        if bit in ("0", "1"):
            return int(bit)
        if not isinstance(bit, int):
            return None
        if bit in values:
            return values[bit]
        values[bit] = None
        result = None
        if bit in ports:
            result = 0 if ports[bit][0] == "test_mode" else None
        elif bit in driver and depth < 32:
            cell_name, pin = driver[bit]
            cell = cells[cell_name]
            function = FUNCTIONS.get(cell["type"], {}).get(pin)
            if function and not is_flop(cell) and not is_latch(cell):
                result = evaluate(function, {name: net_value(bits[0], depth + 1) for name, bits in inputs(cell)})
        values[bit] = result
        return result

    # sources of a reset net with test_mode low: flip-flops, latches and ports
    def reset_sources(bit):
        sources = set()
        stack = [bit]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or not isinstance(net, int):
                continue
            seen.add(net)
            if net_value(net) is not None:
                continue
            if net in ports:
                sources.add(("port", ports[net][0]))
                continue
            if net not in driver:
                continue
            cell_name, pin = driver[net]
            cell = cells[cell_name]
            if is_flop(cell) or is_latch(cell):
                sources.add(("flop", cell_name))
                continue
            function = FUNCTIONS.get(cell["type"], {}).get(pin)
            if function is None:
                fail("no function for %s pin %s" % (cell["type"], pin))
            known = {name: net_value(bits[0]) for name, bits in inputs(cell)}
            for name, bits in inputs(cell):
                low = evaluate(function, dict(known, **{name: 0}))
                high = evaluate(function, dict(known, **{name: 1}))
                if low is None or high is None or low != high:
                    stack.extend(bits)
        return sources

    # none: tied off; edge: only from flip-flops that have none; async: anything else
    kinds = {}

    def reset_kind(cell_name):
        if cell_name not in kinds:
            kinds[cell_name] = "async"
            cell = cells[cell_name]
            sources = reset_sources(cell["connections"]["RESET_B"][0]) if is_flop(cell) else {("latch", cell_name)}
            if not sources:
                kinds[cell_name] = "none"
            elif all(kind == "flop" and reset_kind(source) == "none" for kind, source in sources):
                kinds[cell_name] = "edge"
        return kinds[cell_name]

    # walk the fan-in of every macro input through logic and flip-flops
    macros = [name for name, cell in cells.items() if cell["type"] in MACROS]
    if not macros:
        fail("no macro instance in the netlist")
    checked = {}
    bad = []
    stack = []
    for name in macros:
        cell = cells[name]
        for pin, bits in inputs(cell):
            if "CLK" in pin:
                continue
            stack.extend(bits)
    seen = set()
    while stack:
        net = stack.pop()
        if not isinstance(net, int) or net in seen:
            continue
        seen.add(net)
        if net in ports or net not in driver:
            continue
        cell_name, pin = driver[net]
        cell = cells[cell_name]
        if cell["type"] in MACROS:
            continue
        if is_latch(cell):
            fail("latch %s in a macro's fan-in" % cell_name)
        if is_flop(cell):
            domain = clock_port(cell["connections"]["CLK"][0])
            if domain is None:
                fail("clock of %s not traced to a port" % cell_name)
            if domain != "core_clk":
                continue
            if cell_name in checked:
                continue
            verdict = reset_kind(cell_name)
            if verdict == "async":
                sources = reset_sources(cell["connections"]["RESET_B"][0])
                bad.append((cell_name, sorted(source for _, source in sources)))
            checked[cell_name] = verdict
            for data_pin, bits in inputs(cell):
                if data_pin not in ("CLK", "RESET_B", "SET_B", "SCD", "SE"):
                    stack.extend(bits)
            continue
        for _, bits in inputs(cell):
            stack.extend(bits)

    counts = {}
    for verdict in checked.values():
        counts[verdict] = counts.get(verdict, 0) + 1
    print("macro_resets: %d macros, %d core_clk flip-flops in their fan-in: %d without reset, %d on an "
          "edge-asserted reset, %d on an asynchronously asserted reset" % (
              len(macros), len(checked), counts.get("none", 0), counts.get("edge", 0), counts.get("async", 0)))
    if not checked:
        fail("no flip-flop found in the macros' fan-in")
    if bad:
        for cell_name, sources in sorted(bad)[:20]:
            print("  %s: reset from %s" % (cell_name, ", ".join(sources)))
        fail("%d flip-flops feeding a macro clear asynchronously" % len(bad))
    print("CHECK macro_resets PASS")


if __name__ == "__main__":
    main()
