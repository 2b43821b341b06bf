#!/usr/bin/env python3
"""Clock power of a level and how long each clock gate is open, from a sign-off run."""

import re
import sys
from pathlib import Path

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((?P<name>.+)\)" \{(?P<rate>\S+) (?P<high>\S+)\}$')


def fail(message):
    print(f"FAIL clock-power: {message}")
    sys.exit(1)


def read_activity(path):
    rates = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        # the loop that applies the table ends it
        if line.startswith("foreach {objects setter}"):
            break
        match = ACTIVITY_LINE.match(line)
        if not match:
            fail(f"{path}:{number}: unparsed line")
        name = match["name"].replace("\\[", "[").replace("\\]", "]")
        rates[name] = float(match["rate"])
    return rates


def read_instances(path):
    rows = []
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t")[:2] != ["instance", "cell"]:
        fail(f"{path}: no instance table")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: unparsed line")
        rows.append((fields[0], fields[1], float(fields[5])))
    return rows


def kind(instance, cell):
    if cell.startswith("ICG"):
        return "clock gates"
    if instance.startswith(("clkbuf", "clkload", "clone_")) or "clk_mux" in instance:
        return "clock tree buffers and muxes"
    if cell.startswith(("fakeregfile", "fakeram")):
        return "macros (Liberty)"
    if cell.startswith(("SDF", "DFF", "DHL", "DLL")):
        return "registers"
    return "other cells"


def main():
    if len(sys.argv) != 4:
        fail("usage: clock_power.py SIGNOFF_RUN LEVEL REPORT")
    run = Path(sys.argv[1])
    level = sys.argv[2]
    activity = run / "activity" / "activity.tcl"
    instances = run / "power" / "instances.tsv"
    for path in (activity, instances):
        if not path.is_file():
            fail(f"{path} is missing")
    rates = read_activity(activity)
    rows = read_instances(instances)

    totals = {}
    for instance, cell, power in rows:
        totals[kind(instance, cell)] = totals.get(kind(instance, cell), 0.0) + power
    whole = sum(totals.values())
    if whole <= 0.0:
        fail(f"{instances}: no power")

    gates = []
    for name, rate in rates.items():
        if not name.endswith(".GCLK"):
            continue
        clock = rates.get(name[:-len("GCLK")] + "CLK")
        if clock is None:
            fail(f"{name}: no rate at the gate's clock pin")
        gates.append((name[:-len(".GCLK")], rate / clock if clock > 0 else 0.0))
    if not gates:
        fail(f"{activity}: no clock gate")

    lines = [f"{level}: power of its own instances at the sustained workload, {whole * 1e3:.2f} mW", ""]
    lines.append(f"{'part':34s} {'mW':>8s} {'share':>7s}")
    for part in sorted(totals, key=lambda part: -totals[part]):
        lines.append(f"{part:34s} {totals[part] * 1e3:8.3f} {100.0 * totals[part] / whole:6.1f}%")
    lines += ["", f"clock gates, cycles open ({len(gates)})", ""]
    for gate, share in sorted(gates):
        lines.append(f"{100.0 * share:6.1f}%  {gate}")
    Path(sys.argv[3]).write_text("\n".join(lines) + "\n")
    print(f"PASS clock-power/{level}: {len(gates)} clock gates, {whole * 1e3:.2f} mW")


if __name__ == "__main__":
    main()
