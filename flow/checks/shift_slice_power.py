#!/usr/bin/env python3
# Partition power in the top's shift configuration against the partition's own shift run

import json
import re
import sys
from pathlib import Path

run_file, config_file = Path(sys.argv[1]), Path(sys.argv[2])
found = json.loads(run_file.read_text())["figures"]["power_mw"]
given = re.findall(r"^macro_mw\.hacc_slice\s*=\s*([0-9.]+)\s*$", config_file.read_text(), re.M)
if len(given) != 1:
    print(f"FAIL shift power of hacc_slice: {config_file} gives macro_mw.hacc_slice {len(given)} times")
    sys.exit(1)

# within 1% of the run
stated = float(given[0])
ok = abs(stated - found) <= 0.01 * found
print(f"{'PASS' if ok else 'FAIL'} shift power of hacc_slice: {stated} mW in {config_file}, "
      f"{found:.3f} mW in {run_file}")
sys.exit(0 if ok else 1)
