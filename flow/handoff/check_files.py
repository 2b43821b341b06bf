#!/usr/bin/env python3
# Pins, outline and checksums of a level's hand-off files, compared across views

import hashlib
import re
import sys
from pathlib import Path

import klayout.db as kdb

level, folder, ports_file = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])
blocks = dict(item.split("=") for item in sys.argv[4:])
corners = ("slow", "typical", "fast")
failures = []


def check(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


# abstract
lef = (folder / f"{level}.lef").read_text()
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", lef, re.M)
width, height = float(size.group(1)), float(size.group(2))
lef_pins = {}
supplies = {}
for match in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1(?=\s)", lef, re.M | re.S):
    name, body = match.groups()
    direction = re.search(r"DIRECTION\s+(\w+)", body).group(1).lower()
    use = re.search(r"USE\s+(\w+)", body)
    if use and use.group(1) in ("POWER", "GROUND"):
        supplies[name] = sorted(set(re.findall(r"LAYER\s+(\S+)\s*;", body)))
    else:
        lef_pins[name] = direction

# netlist, as linked against the cell and block abstracts
netlist_pins = dict(line.split() for line in ports_file.read_text().splitlines())
differ = sorted(name for name in set(lef_pins) | set(netlist_pins)
                if lef_pins.get(name) != netlist_pins.get(name))
check("netlist-pins", not differ,
      f"{len(netlist_pins)} ports in {level}.v, {len(lef_pins)} signal pins in {level}.lef"
      + "".join(f"\n  {name}" for name in differ[:20]))
check("supply-pins", sorted(supplies) == ["VDD", "VSS"],
      ", ".join(f"{name} on {' '.join(layers)}" for name, layers in sorted(supplies.items())))

# timing models
for corner in corners:
    liberty = (folder / f"{level}_{corner}.lib").read_text()
    cell = re.search(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', liberty, re.M).group(1)
    liberty_pins = dict(re.findall(r'\bpin\s*\(\s*"?([^")]+?)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)', liberty))
    differ = sorted(name for name in set(lef_pins) | set(liberty_pins)
                    if lef_pins.get(name) != liberty_pins.get(name))
    check(f"liberty-pins {corner}", cell == level and not differ,
          f"cell {cell}, {len(liberty_pins)} pins" + "".join(f"\n  {name}" for name in differ[:20]))

# layout
layout = kdb.Layout()
layout.read(str(folder / f"{level}.gds"))
tops = [cell.name for cell in layout.top_cells()]
check("gds-top", tops == [level], f"top cells {' '.join(tops)}")
top = layout.cell(level)
box = top.dbbox() if top else kdb.DBox()
inside = top is not None and box.left >= -0.001 and box.bottom >= -0.001 \
    and box.right <= width + 0.001 and box.top <= height + 0.001
check("gds-outline", inside and abs(box.width() - width) < 0.01 and abs(box.height() - height) < 0.01,
      f"GDS {box.width():.3f} x {box.height():.3f} um, LEF {width:.3f} x {height:.3f} um")
# A block given as NAME=COUNT,empty is a macro of the kit, which has no layout
# beyond an empty cell.
for block, expected in blocks.items():
    count, _, empty = expected.partition(",")
    cell = layout.cell(block)
    placed = sum(1 for instance in top.each_inst() if instance.cell.name == block) if top and cell else 0
    shapes = cell is not None and any(not cell.begin_shapes_rec(layer).at_end()
                                      for layer in layout.layer_indexes())
    check(f"gds-block {block}", placed == int(count) and shapes != (empty == "empty"),
          f"{placed} placed, layout {'present' if shapes else 'empty'}")

# manifest
manifest = (folder / "MANIFEST.txt").read_text()
listed = dict(reversed(line.split("  ", 1)) for line in manifest.splitlines()
              if re.match(r"^[0-9a-f]{64}  ", line))
files = sorted(path.name for path in folder.iterdir() if path.name != "MANIFEST.txt")
wrong = [name for name in files
         if listed.get(name) != hashlib.sha256((folder / name).read_bytes()).hexdigest()]
check("manifest", sorted(listed) == files and not wrong,
      f"{len(listed)} files listed, {len(files)} in the folder" + "".join(f"\n  {name}" for name in wrong))

sys.exit(1 if failures else 0)
