#!/usr/bin/env python3
# Port slacks of the hand-off constraints against those of the source constraints

import sys
from pathlib import Path

# The figures and both slacks are rounded to 0.001 ps, so the two can differ
# by a little more than that.
TOLERANCE = 0.003

name, source_file, handoff_file = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])


def table(path):
    rows = {}
    for line in path.read_text().splitlines():
        key, _, values = line.partition(" ")
        rows[key] = values.split() if key != "clocks" else [values]
    return rows


source, handoff = table(source_file), table(handoff_file)
differ = []
for key in sorted(set(source) | set(handoff)):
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

ports = len(source) - 2
if differ:
    print(f"FAIL slacks: {name}, {len(differ)} of {ports} ports or totals differ from the source constraints")
    for line in differ[:20]:
        print(f"  {line}")
    sys.exit(1)
setup, hold = source["level"]
print(f"PASS slacks: {name}, {ports} ports as with the source constraints, worst setup {setup} ps, hold {hold} ps")
