#!/usr/bin/env python3
# Pin order of a level's hand-off folder against its abstract and the floorplan's pin script

import re
import sys
from pathlib import Path

level, folder, script = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])
failures = []


def check(name, differ, detail):
    print(f"{'FAIL' if differ else 'PASS'} {name}: {detail}"
          + "".join(f"\n  {line}" for line in differ[:20]))
    if differ:
        failures.append(name)


def rank(pins):
    """Position of each pin along its edge, from the west or the south end."""
    along = {}
    for name, pin in pins.items():
        coordinate = pin["x"] if pin["edge"] in ("north", "south") else pin["y"]
        along.setdefault(pin["edge"], []).append((coordinate, name))
    return {name: index + 1 for names in along.values()
            for index, (_, name) in enumerate(sorted(names))}


# pin order as written from the final layout
order = {}
for line in (folder / f"{level}_pins.txt").read_text().splitlines():
    if line.startswith("#") or not line.strip():
        continue
    try:
        name, direction, edge, position, layers, x, y = line.split()
        order[name] = dict(direction=direction, edge=edge, position=int(position),
                           layers=layers, x=float(x), y=float(y))
    except ValueError:
        sys.exit(f"FAIL pin-order: unparsed line in {level}_pins.txt: {line}")
if not order:
    sys.exit(f"FAIL pin-order: no pins in {level}_pins.txt")

# abstract
lef = (folder / f"{level}.lef").read_text()
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", lef, re.M)
width, height = float(size.group(1)), float(size.group(2))
abstract = {}
for match in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1(?=\s)", lef, re.M | re.S):
    name, body = match.groups()
    use = re.search(r"USE\s+(\w+)", body)
    if use and use.group(1) in ("POWER", "GROUND"):
        continue
    rects, layer = [], None
    for statement in re.findall(r"(LAYER\s+\S+|RECT\s+[-\d.\s]+)\s*;", body):
        words = statement.split()
        if words[0] == "LAYER":
            layer = words[1]
        else:
            rects.append((layer, *map(float, words[1:5])))
    left = min(rect[1] for rect in rects)
    bottom = min(rect[2] for rect in rects)
    right = max(rect[3] for rect in rects)
    top = max(rect[4] for rect in rects)
    edges = [edge for edge, touches in (("north", abs(top - height) < 1e-4), ("south", abs(bottom) < 1e-4),
                                        ("west", abs(left) < 1e-4), ("east", abs(right - width) < 1e-4))
             if touches]
    abstract[name] = dict(direction=re.search(r"DIRECTION\s+(\w+)", body).group(1).lower(),
                          edge=edges[0] if edges else "inside",
                          layers=",".join(sorted({rect[0] for rect in rects})),
                          x=(left + right) / 2, y=(bottom + top) / 2)
for name, position in rank(abstract).items():
    abstract[name]["position"] = position

differ = [f"{name}: missing from {level}.lef" for name in sorted(set(order) - set(abstract))]
differ += [f"{name}: missing from {level}_pins.txt" for name in sorted(set(abstract) - set(order))]
for name in sorted(set(order) & set(abstract)):
    written, drawn = order[name], abstract[name]
    wrong = [key for key in ("direction", "edge", "position", "layers") if written[key] != drawn[key]]
    wrong += [key for key in ("x", "y") if abs(written[key] - drawn[key]) > 0.0005]
    if wrong:
        differ.append(f"{name}: " + ", ".join(f"{key} {written[key]} against {drawn[key]}" for key in wrong))
check("pin-order-abstract", differ, f"{len(order)} pins in {level}_pins.txt, {len(abstract)} in {level}.lef")

# Groups of the pin script, each with its edge, its layer where the script
# gives one, and its ports in order along the edge. A bus given as [a:b] runs
# from bit a to bit b in the top's file and from its lowest bit in the
# partition's lists.
groups = []
text = script.read_text()


def expand(names, lowest_first):
    ports = []
    for name in names:
        bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
        if not bus:
            ports.append(name)
            continue
        first, last = int(bus.group(2)), int(bus.group(3))
        if lowest_first:
            first, last = min(first, last), max(first, last)
        step = 1 if last >= first else -1
        ports += [f"{bus.group(1)}[{bit}]" for bit in range(first, last + step, step)]
    return ports


if script.suffix == ".tcl":
    for edge, names in re.findall(r"^\s*set\s+(north|south|east|west)_pins\s+\{([^}]*)\}", text, re.M):
        groups.append(dict(edge=edge, layer=None, ports=expand(names.split(), True)))
else:
    for line in text.splitlines():
        if re.match(r"^\s*(#|$)", line):
            continue
        edge, layer, _pitch, _anchor, _offset, *names = line.split()
        groups.append(dict(edge=edge, layer=layer, ports=expand(names, False)))
if not groups:
    sys.exit(f"FAIL pin-order-floorplan: no pin groups read from {script}")

differ = []
listed = [port for group in groups for port in group["ports"]]
differ += [f"{name}: listed {listed.count(name)} times in {script.name}"
           for name in sorted(set(listed)) if listed.count(name) > 1]
differ += [f"{name}: not in {script.name}" for name in sorted(set(order) - set(listed))]
differ += [f"{name}: not in {level}_pins.txt" for name in sorted(set(listed) - set(order))]
spans = []
for group in groups:
    placed = [name for name in group["ports"] if name in order]
    for name in placed:
        pin = order[name]
        if pin["edge"] != group["edge"]:
            differ.append(f"{name}: on the {pin['edge']} edge, the script places it on the {group['edge']} edge")
        if group["layer"] and pin["layers"] != group["layer"]:
            differ.append(f"{name}: on {pin['layers']}, the script places it on {group['layer']}")
    positions = [order[name]["position"] for name in placed]
    for before, after, name in zip(positions, positions[1:], placed[1:]):
        if after <= before:
            differ.append(f"{name}: at position {after} after position {before}, out of the script's order")
    if positions:
        spans.append((group["edge"], min(positions), max(positions), placed[0]))
for index, (edge, low, high, first) in enumerate(spans):
    for other_edge, other_low, other_high, other_first in spans[index + 1:]:
        if edge == other_edge and low <= other_high and other_low <= high:
            differ.append(f"the groups from {first} and {other_first} overlap on the {edge} edge")
edges = sorted({group["edge"] for group in groups})
check("pin-order-floorplan", differ,
      f"{len(listed)} pins in {len(groups)} groups of {script.name} on the {', '.join(edges)} edges")

sys.exit(1 if failures else 0)
