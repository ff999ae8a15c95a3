#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

CHAINS = 8
RING_CHAIN = 7
TOP = "pewee_wfr"
BENCH = Path("tb/scan_shift_tb.sv")
PATTERN_BITS = 52
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
LATCH = re.compile(r"^sg13g2_dl[hl]")
SRAM_MODELS = [
    "RM_IHPSG13_1P_1024x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist.v",
    "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]


class CheckFailed(Exception):
    pass


def fail(reason):
    raise CheckFailed(reason)


# pin directions of the kit's cell and macro models
def model_pins(paths):
    pins = {}
    for path in paths:
        module = None
        for line in Path(path).read_text(errors="replace").splitlines():
            match = re.match(r"\s*module\s+(\w+)", line)
            if match:
                module = match[1]
                pins[module] = {}
                continue
            match = re.match(r"\s*(input|output|inout)\b(?:\s+(?:wire|reg))?\s*(\[[^\]]*\])?\s*([^;]*);", line)
            if module and match:
                for name in match[3].split(","):
                    if name.strip():
                        pins[module][name.strip()] = match[1]
            elif re.match(r"\s*endmodule", line):
                module = None
    return pins


IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"


def net_name(text):
    text = text.strip()
    match = re.fullmatch(r"\\(\S+)\s*(\[\d+\])?", text)
    if match:
        return match[1] + (match[2] or "")
    match = re.fullmatch(r"([A-Za-z_][\w$]*)\s*(\[\s*\d+\s*\])?", text)
    if match:
        return match[1] + (match[2].replace(" ", "") if match[2] else "")
    if re.fullmatch(r"\d*'[bB][01xXzZ]+|\d+", text):
        return "constant"
    return None


class Netlist:
    def __init__(self, path, pins):
        self.insts = {}
        self.loads = {}
        self.alias = {}
        self.widths = {}
        self.ports = {}
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(errors="replace"), flags=re.S)
        modules = re.findall(r"\bmodule\s+(" + IDENTIFIER + r")", text)
        if TOP not in modules:
            fail(f"{path} has no module {TOP}")
        if len(modules) > 1:
            fail(f"{path} is not flat: modules {', '.join(modules)}")
        body = text[text.index(";", re.search(r"\bmodule\b", text).end()) + 1:]
        body = body[:body.rindex("endmodule")]
        for statement in (part.strip() for part in self.statements(body)):
            if statement:
                self.parse(statement, pins)

    # split on semicolons outside escaped identifiers
    @staticmethod
    def statements(body):
        part, escaped = [], False
        for char in body:
            if escaped:
                escaped = not char.isspace()
                part.append(char)
            elif char == "\\":
                escaped = True
                part.append(char)
            elif char == ";":
                yield "".join(part)
                part = []
            else:
                part.append(char)
        if "".join(part).strip():
            fail(f"unparsed text at the end of {TOP}: {''.join(part).strip()[:80]}")

    def parse(self, statement, pins):
        flat = " ".join(statement.split())
        match = re.fullmatch(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.+)", flat)
        if match:
            for name in match[5].split(","):
                name = net_name(name)
                if name is None:
                    fail(f"unparsed declaration: {flat[:120]}")
                if match[2]:
                    self.widths[name] = (int(match[3]), int(match[4]))
                if match[1] != "wire":
                    self.ports[name] = match[1]
            return
        match = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", flat)
        if match:
            for left, right in self.bits(match[1], match[2], flat):
                self.alias[left] = right
            return
        match = re.fullmatch(r"(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r"(?:\s*\[\d+\])?)\s*\((.*)\)", flat)
        if not match or match[1] in ("module", "endmodule"):
            fail(f"unparsed statement: {flat[:120]}")
        cell, name = match[1], net_name(match[2])
        if cell not in pins:
            fail(f"cell {cell} of {name} has no model in the kit")
        connections = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s*(?:\[\d+\])?|[^()]*?)\s*\)", match[3]):
            if pin not in pins[cell]:
                fail(f"{cell} has no pin {pin} ({name})")
            if value == "":
                continue
            # a concatenation on a bus pin, most significant bit first
            parts = [part for part in re.split(r",(?![^\[]*\])", value[1:-1])] if value.startswith("{") else [value]
            for bit, part in enumerate(reversed(parts)):
                net = net_name(part)
                if net is None:
                    fail(f"unparsed connection .{pin}({value[:80]}) of {name}")
                connections[f"{pin}[{bit}]" if len(parts) > 1 else pin] = net
        self.insts[name] = (cell, connections)

    def bits(self, left, right, flat):
        left_name, right_name = net_name(left), net_name(right)
        if left_name is None or right_name is None:
            fail(f"unparsed assignment: {flat[:120]}")
        if left_name in self.widths and "[" not in left_name:
            high, low = self.widths[left_name]
            if right_name == "constant":
                return [(f"{left_name}[{bit}]", "constant") for bit in range(min(high, low), max(high, low) + 1)]
            if right_name not in self.widths or self.widths[right_name] != (high, low):
                fail(f"unparsed assignment between vectors: {flat[:120]}")
            return [(f"{left_name}[{bit}]", f"{right_name}[{bit}]") for bit in range(min(high, low), max(high, low) + 1)]
        return [(left_name, right_name)]

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 1000:
            net = self.alias[net]
            seen += 1
        return net

    def index(self, pins):
        for name, (cell, connections) in self.insts.items():
            for pin, net in connections.items():
                if pins[cell].get(pin.split("[")[0]) == "input":
                    self.loads.setdefault(self.resolve(net), []).append((name, pin))
        self.outputs = {}
        for name in self.ports:
            if self.ports[name] == "output":
                bits = [name] if name not in self.widths else \
                    [f"{name}[{bit}]" for bit in range(min(self.widths[name]), max(self.widths[name]) + 1)]
                for bit in bits:
                    self.outputs.setdefault(self.resolve(bit), []).append(bit)


def repeater(cell, pins):
    inputs = [pin for pin, kind in pins[cell].items() if kind == "input"]
    outputs = [pin for pin, kind in pins[cell].items() if kind == "output"]
    if len(inputs) == 1 and len(outputs) == 1:
        return inputs[0], outputs[0], "_inv_" in cell
    return None


def output_net(netlist, name, pin):
    return netlist.resolve(netlist.insts[name][1].get(pin, ""))


# The next scan flop and the ports reached from a net, through buffers,
# inverters and lockup latches, with the inversion on the way.
def follow(netlist, pins, net, inverted):
    flops, ports, pending, seen = [], [], [(net, inverted)], set()
    while pending:
        net, inverted = pending.pop()
        if net in seen or net in ("", "constant"):
            continue
        seen.add(net)
        ports += [(port, inverted) for port in netlist.outputs.get(net, [])]
        for name, pin in netlist.loads.get(net, []):
            cell = netlist.insts[name][0]
            if SCAN_FLOP.match(cell) and pin == "SCD":
                flops.append((name, inverted))
            elif LATCH.match(cell) and pin == "D":
                pending.append((output_net(netlist, name, "Q"), inverted))
                pending.append((output_net(netlist, name, "Q_N"), not inverted))
            else:
                passing = repeater(cell, pins)
                if passing and passing[0] == pin:
                    pending.append((output_net(netlist, name, passing[1]), inverted ^ passing[2]))
    return flops, ports


def trace_chains(netlist, pins):
    chains = []
    for index in range(CHAINS):
        start = netlist.resolve(f"scan_in[{index}]")
        flops, ports = follow(netlist, pins, start, False)
        chain, inverted, visited = [], False, set()
        end = None
        while True:
            if len(flops) > 1:
                fail(f"chain {index} forks after {len(chain)} flops, into {flops[0][0]} and {flops[1][0]}")
            if not flops:
                outs = [(port, parity) for port, parity in ports if port.startswith("scan_out")]
                end = outs[0] if outs else None
                break
            name, inverted = flops[0]
            if name in visited:
                fail(f"chain {index} loops back to {name}")
            visited.add(name)
            chain.append(name)
            flops, ports = [], []
            for pin, flip in (("Q", False), ("Q_N", True)):
                found, reached = follow(netlist, pins, output_net(netlist, name, pin), inverted ^ flip)
                flops += found
                ports += reached
        chains.append((chain, end))
    if not any(chain for chain, _ in chains):
        fail("no scan chain stitched: no scan_in port reaches a scan flop")
    for index, (chain, end) in enumerate(chains):
        if not chain:
            fail(f"chain {index} is not stitched: scan_in[{index}] reaches no scan flop")
        if end is None or end[0] != f"scan_out[{index}]":
            fail(f"chain {index} of {len(chain)} flops ends at {end[0] if end else 'no scan output'}, not scan_out[{index}]")
    return [(len(chain), end[1], chain) for chain, end in chains]


def run(command, log, limit, what):
    try:
        with open(log, "w") as stream:
            status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=limit).returncode
    except subprocess.TimeoutExpired:
        fail(f"{what} timed out after {limit} s")
    return status


# The kit's functional models switch Q in zero time, so a flop whose clock
# passes more tree buffers samples its neighbour's new value and the chain
# skips a bit. A run-time copy of the models gives every flop output 0.1 ns,
# which orders the events as the hold-checked layout does.
def flop_delay_copy(models, work):
    text = Path(models).read_text(errors="replace")
    flop = re.compile(r"(module\s+sg13g2_s?df\w*\s*\(.*?endmodule)", re.S)
    output = re.compile(r"\b(buf|not)\s*\((Q|Q_N)\s*,")
    count = 0

    def delayed(match):
        nonlocal count
        body, changes = output.subn(lambda gate: f"{gate[1]} #0.1 ({gate[2]},", match[1])
        count += changes
        return body

    text = flop.sub(delayed, text)
    if count == 0:
        fail(f"no flip-flop output found to delay in {models}")
    copy = work / Path(models).name
    copy.write_text(text)
    return copy


def main():
    parser = argparse.ArgumentParser(description="Flush a pattern through every scan chain of a stitched pewee_wfr netlist.")
    parser.add_argument("netlist", help="stitched gate-level netlist (Verilog)")
    parser.add_argument("--work", default="build/checks/scan_shift", help="folder for the compiled bench and logs")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for compilation and for simulation")
    args = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref"
    models = [kit / "sg13g2_stdcell/verilog/sg13g2_stdcell.v", kit / "sg13g2_stdcell/verilog/sg13g2_udp.v"] + \
             [kit / "sg13g2_sram/verilog" / name for name in SRAM_MODELS]
    for path in [Path(args.netlist), BENCH] + models:
        if not path.is_file():
            fail(f"missing {path}")

    # chains from the netlist
    pins = model_pins(models)
    netlist = Netlist(args.netlist, pins)
    netlist.index(pins)
    chains = trace_chains(netlist, pins)
    for index, (length, inverted, chain) in enumerate(chains):
        clock = "ring_clk" if index == RING_CHAIN else "core_clk"
        print(f"scan_shift: chain {index}: {length} flops on {clock}{', inverting' if inverted else ''}, "
              f"from {chain[0]} to {chain[-1]}")

    # compile and flush
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    image = work / "scan_shift.vvp"
    image.unlink(missing_ok=True)
    simulated = [flop_delay_copy(models[0], work)] + models[1:]
    status = run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_shift_tb", "-o", str(image), str(BENCH), args.netlist]
                 + [str(path) for path in simulated], work / "compile.log", args.timeout, "iverilog")
    if status != 0 or not image.is_file():
        lines = [line for line in (work / "compile.log").read_text().splitlines()
                 if ("error" in line.lower() or "sorry" in line) and "sorry: ifnone" not in line]
        fail(f"iverilog could not compile the netlist: {lines[0] if lines else f'exit status {status}'}")

    plusargs = [f"+length{index}={length}" for index, (length, _, _) in enumerate(chains)]
    plusargs += [f"+inverted{index}={int(inverted)}" for index, (_, inverted, _) in enumerate(chains)]
    status = run(["vvp", "-n", str(image)] + plusargs, work / "simulate.log", args.timeout, "simulation")
    log = (work / "simulate.log").read_text().splitlines()
    for line in log:
        if line.startswith("scan_shift:"):
            print(line)
    if status != 0:
        fail(f"vvp stopped with exit status {status}, see {work / 'simulate.log'}")

    summary = [line for line in log if line.startswith("scan_shift: done,")]
    if not summary:
        fail(f"the simulation ended without its summary line, see {work / 'simulate.log'}")
    match = re.fullmatch(r"scan_shift: done, (\d+) chains flushed with (\d+) bits each, (\d+) mismatches", summary[-1])
    if not match:
        fail(f"unparsed summary line: {summary[-1]}")
    if int(match[1]) != CHAINS or int(match[2]) != PATTERN_BITS:
        fail(f"the bench flushed {match[1]} chains with {match[2]} bits, not {CHAINS} with {PATTERN_BITS}")
    if int(match[3]) > 0:
        first = next((line for line in log if " got " in line), "")
        fail(f"{match[3]} bits arrived changed or at the wrong cycle, first {first.replace('scan_shift: ', '')}")


if __name__ == "__main__":
    try:
        main()
    except CheckFailed as error:
        print(f"CHECK scan_shift FAIL: {error}")
        sys.exit(1)
    except Exception as error:
        reason = str(error).splitlines()[0] if str(error) else ""
        print(f"CHECK scan_shift FAIL: the check stopped: {type(error).__name__}: {reason}")
        sys.exit(1)
    print("CHECK scan_shift PASS")
