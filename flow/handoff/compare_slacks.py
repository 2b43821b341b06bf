#!/usr/bin/env python3
# Port slacks of the hand-off constraints against those of the source constraints

import sys
from pathlib import Path

# The figures and both slacks are rounded to 0.001 ps, so the two can differ
# by a little more than that. Each session also adds its times as the timer
# keeps them, single-precision floats, whose step both tables state (0.0036
# ps at the test modes' 40 ns): two sessions that sum the same required time
# from other terms, as a figure does in place of a reference's latency, can
# land a step apart on either side.
ROUNDING = 0.003

name, source_file, handoff_file = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])


def table(path):
    rows = {}
    for line in path.read_text().splitlines():
        key, _, values = line.partition(" ")
        rows[key] = values.split() if key != "clocks" else [values]
    return rows


source, handoff = table(source_file), table(handoff_file)
steps = [float(rows["step"][0]) for rows in (source, handoff) if "step" in rows]
if len(steps) != 2:
    print(f"FAIL slacks: {name}, a table without the timer's float step")
    sys.exit(1)
TOLERANCE = ROUNDING + 2 * max(steps)
differ = []
for key in sorted(set(source) | set(handoff)):
    if key == "step":
        continue
    expected, found = source.get(key), handoff.get(key)
    if expected is None or found is None or len(expected) != len(found):
        differ.append(f"{key}: {expected} against {found}")
        continue
    for want, got in zip(expected, found):
        if key == "clocks" or "inf" in (want, got):
            same = want == got
        else:
            same = abs(float(want) - float(got)) <= TOLERANCE
        if not same:
            differ.append(f"{key}: {' '.join(expected)} against {' '.join(found)}")
            break

ports = len(source) - 3
if differ:
    print(f"FAIL slacks: {name}, {len(differ)} of {ports} ports or totals differ from the source constraints")
    for line in differ[:20]:
        print(f"  {line}")
    sys.exit(1)
setup, hold = source["level"]
print(f"PASS slacks: {name}, {ports} ports as with the source constraints within {TOLERANCE:.4f} ps, "
      f"worst setup {setup} ps, hold {hold} ps")
