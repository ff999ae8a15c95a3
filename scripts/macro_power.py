#!/usr/bin/env python3
"""Access power of the SRAM macros on the workload, from sign-off's activity.

python3 scripts/macro_power.py POWER_RUN [--period NS] [--corner typ_1p20V_25C]

POWER_RUN is the output folder of a sign-off run that ran the power check
(signoff run ... --only power --out POWER_RUN). Its activity/activity.tcl
holds, for each pin of the final netlist, the toggle rate and the fraction
of the workload's time that the pin was high; its power/instances.tsv holds
the power that sign-off gave each instance.

Each macro port is driven by the project's wrapper: the enable and write
enable come from registers, so they change only at clock edges, the write
enable is high only with the enable, and the read enable is the enable
without the write enable. A port's reads a second are then
(high(MEN) - high(WEN)) / period and its writes high(WEN) / period. The
script checks that the read enable's high fraction equals the difference
within 0.001, and that the clock pin toggles twice a period, and fails
otherwise. Each access is given the Liberty's energy on the clock pin for
that access, the internal_power row of the clock pin whose 'when' is
MEN & !WEN & REN for a read and MEN & WEN & !REN for a write (rise power;
the fall power is zero). Energy on the other pins (address, data, mask) is
left out, as is leakage, which sign-off counts.

Sign-off's timer evaluates each 'when' as if the pins were independent, the
product of their high fractions, so with REN high only inside MEN it counts
a read at about high(MEN) times the true rate. For comparison the script
also gives that product over every row of the clock pin (half the rise
energy a toggle, two toggles a period), which is what sign-off's figure
holds for the access.

Prints each macro's reads and writes a cycle, its access power, the access
power under independence, and sign-off's figure for the instance (every pin
and leakage), then the totals.
"""

import argparse
import os
import re
import sys
from pathlib import Path

MACROS = ("RM_IHPSG13_1P_1024x32_c2_bm_bist", "RM_IHPSG13_1P_1024x64_c2_bm_bist",
          "RM_IHPSG13_2P_256x32_c2_bm_bist")


def fail(message):
    print("macro_power: FAIL " + message)
    sys.exit(1)


def clock_energies(liberty, port):
    """{when expression without spaces: rise energy in pJ} of the clock pin PORT_CLK."""
    text = liberty.read_text()
    start = text.find(f"pin({port}_CLK)")
    if start < 0:
        fail(f"{liberty.name} has no pin {port}_CLK")
    # the pin's group ends where the next pin or bus begins
    following = [at for at in (text.find("pin(", start + 1), text.find("bus(", start + 1)) if at > 0]
    block = text[start:min(following, default=len(text))]
    rows = re.findall(r'when\s*:\s*"([^"]+)"\s*;\s*rise_power\("scalar"\)\s*\{\s*values\s*\(([-\d.eE]+)\)', block)
    if not rows:
        fail(f"{liberty.name}: no internal_power rows with when on {port}_CLK")
    return {re.sub(r"\s+", "", when): float(value) for when, value in rows}


def read_activity(path):
    """{pin: (toggles a second, high fraction)} from sign-off's activity.tcl."""
    table = {}
    pattern = re.compile(r'^set ["{]?::so::activity\((.+)\)["}]? \{([-\d.eE+]+) ([-\d.eE+]+)\}$')
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.startswith("set "):
            continue
        match = pattern.match(line.replace("\\", ""))
        if not match:
            fail(f"{path}:{number}: unreadable activity line")
        table[match[1]] = (float(match[2]), float(match[3]))
    if not table:
        fail(f"{path} holds no activity")
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=Path)
    parser.add_argument("--period", type=float, required=True, help="the workload's core clock period in ns")
    parser.add_argument("--corner", default="typ_1p20V_25C")
    args = parser.parse_args()

    activity_file = args.run / "activity" / "activity.tcl"
    instances_file = args.run / "power" / "instances.tsv"
    for path in (activity_file, instances_file):
        if not path.is_file():
            fail(f"no {path}")
    activity = read_activity(activity_file)
    signoff = {}
    for row in instances_file.read_text().splitlines()[1:]:
        fields = row.split("\t")
        if len(fields) != 6:
            fail(f"{instances_file}: unreadable row")
        if fields[1] in MACROS:
            signoff[fields[0]] = (fields[1], float(fields[5]))
    if len(signoff) != 10:
        fail(f"{instances_file} lists {len(signoff)} macros, not 10")

    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lib"
    frequency = 1e9 / args.period
    total_access = total_signoff = total_product = 0.0
    print(f"{'macro':58s} {'port':>4s} {'reads/cyc':>9s} {'writes/cyc':>10s} {'access mW':>9s} "
          f"{'indep. mW':>11s} {'sign-off mW':>11s}")
    for name, (master, signoff_watts) in sorted(signoff.items()):
        liberty = kit / f"{master}_{args.corner}.lib"
        if not liberty.is_file():
            fail(f"no {liberty}")
        ports = ("A", "B") if "_2P_" in master else ("A",)
        watts = 0.0
        for port in ports:
            energies = clock_energies(liberty, port)
            read_key = f"{port}_MEN&!{port}_WEN&{port}_REN"
            write_key = f"{port}_MEN&{port}_WEN&!{port}_REN"
            if read_key not in energies or write_key not in energies:
                fail(f"{liberty.name}: no read or write row on {port}_CLK")
            # sign-off names a pin INSTANCE.PIN
            pins = {pin: activity.get(f"{name}.{port}_{pin}") for pin in ("CLK", "MEN", "WEN", "REN")}
            if None in pins.values():
                fail(f"{name}: no activity on {', '.join(p for p, a in pins.items() if a is None)} of port {port}")
            clock_toggles = pins["CLK"][0] / frequency
            if abs(clock_toggles - 2.0) > 0.02:
                fail(f"{name}/{port}_CLK toggles {clock_toggles:.3f} times a period, not 2")
            men, wen, ren = pins["MEN"][1], pins["WEN"][1], pins["REN"][1]
            if abs(ren - (men - wen)) > 0.001:
                fail(f"{name}: {port}_REN is high {ren:.4f} of the time, not {port}_MEN - {port}_WEN = {men - wen:.4f}")
            reads, writes = men - wen, wen
            port_watts = (reads * energies[read_key] + writes * energies[write_key]) * 1e-12 * frequency
            watts += port_watts
            high = {f"{port}_MEN": men, f"{port}_WEN": wen, f"{port}_REN": ren}
            product = 0.0
            for when, energy in energies.items():
                duty = 1.0
                for term in when.split("&"):
                    duty *= 1.0 - high[term[1:]] if term.startswith("!") else high[term]
                product += energy / 2 * 1e-12 * duty * pins["CLK"][0]
            total_product += product
            print(f"{name:58s} {port:>4s} {reads:9.4f} {writes:10.4f} {port_watts * 1e3:9.3f} {product * 1e3:11.4f} "
                  f"{signoff_watts * 1e3 if port == ports[0] else 0:11.4f}")
        total_access += watts
        total_signoff += signoff_watts
    print(f"total access power of the ten macros: {total_access * 1e3:.3f} mW at {args.period} ns ({args.corner})")
    print(f"the same accesses under independent pins, as sign-off's timer counts them: {total_product * 1e3:.3f} mW")
    print(f"sign-off's figure for the ten macros, every pin and leakage: {total_signoff * 1e3:.3f} mW")
    print(f"macros counted: sign-off's total minus the independent access term plus the access power: "
          f"{(total_access - total_product) * 1e3:+.3f} mW on sign-off's total")


if __name__ == "__main__":
    main()
