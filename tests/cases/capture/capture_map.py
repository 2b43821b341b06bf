#!/usr/bin/env python3
# Register map of the capture test, written as a testbench include

import argparse
import re
import sys
from collections import defaultdict

MACROS = {"fakeregfile_128x64": "rdata_out", "fakeram_256x64": "rd_out"}


def slice_chains(path):
    chains = defaultdict(list)
    stated = {}
    with open(path) as lines:
        for line in lines:
            header = re.match(r"#\s*chain (\d+):.*?(\d+) flops", line)
            if header:
                stated[int(header.group(1))] = int(header.group(2))
            if line.startswith("#") or not line.strip():
                continue
            chain, position, name = line.split()
            chains[int(chain)].append((int(position), name))
    ordered = {}
    for chain, flops in chains.items():
        flops.sort()
        if [position for position, _ in flops] != list(range(len(flops))):
            sys.exit(f"{path}: chain {chain} has gaps or repeats in its positions")
        if chain in stated and stated[chain] != len(flops):
            sys.exit(f"{path}: chain {chain} lists {len(flops)} flops, {stated[chain]} stated")
        ordered[chain] = [name for _, name in flops]
    return ordered


def top_chains(path):
    chains = {}
    stated = {}
    chain = None
    with open(path) as lines:
        for line in lines:
            if line.startswith("chain "):
                fields = line.split()
                chain = int(fields[1])
                stated[chain] = int(fields[-1])
                chains[chain] = []
            elif line[:1] in " \t" and line.strip() and chain is not None:
                chains[chain].append(line.split()[0])
            elif line.strip() and not line.startswith("#"):
                sys.exit(f"{path}: line not understood: {line.rstrip()}")
    for chain, flops in chains.items():
        if stated[chain] != len(flops):
            sys.exit(f"{path}: chain {chain} lists {len(flops)} flops, {stated[chain]} stated")
    return chains


def macros(netlist):
    found = []
    with open(netlist) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) >= 2 and fields[0] in MACROS:
                name = fields[1].lstrip("\\")
                found.append((name, MACROS[fields[0]]))
    return found


# u_probe/spill_id_q\[25\]$_DFF_P_ is bit 25 of u_probe.spill_id_q
def register(name):
    plain = name.replace("\\", "").split("$_")[0]
    bit = re.search(r"\[(\d+)\]$", plain)
    variable = plain[: bit.start()] if bit else plain
    return variable.replace("/", "."), int(bit.group(1)) if bit else None


def escaped(name):
    return "\\" + name + " "


parser = argparse.ArgumentParser()
parser.add_argument("--slice-chains", required=True)
parser.add_argument("--slice-netlist", required=True)
parser.add_argument("--top-chains")
parser.add_argument("--top-netlist")
parser.add_argument("--output", required=True)
options = parser.parse_args()

# flops in chain order, with the netlist instance that holds them
flops = []
macro_list = []
partition_chains = slice_chains(options.slice_chains)
partition_macros = macros(options.slice_netlist)
if options.top_chains:
    for chain, names in sorted(top_chains(options.top_chains).items()):
        flops += [(chain, position, "", name) for position, name in enumerate(names)]
    macro_list += [("", name, port) for name, port in macros(options.top_netlist)]
    partitions = [f"u_slice{index}" for index in range(4)]
    first_chain = 8
else:
    partitions = [""]
    first_chain = 0
for index, partition in enumerate(partitions):
    for chain, names in sorted(partition_chains.items()):
        number = first_chain + 8 * index + chain
        flops += [(number, position, partition, name) for position, name in enumerate(names)]
    macro_list += [(partition, name, port) for name, port in partition_macros]

if not flops or not macro_list:
    sys.exit("no flops or no macros found")

variables = defaultdict(list)
for index, (_, _, partition, name) in enumerate(flops):
    variable, bit = register(name)
    path = f"{partition}.{variable}" if partition else variable
    variables[path].append((index, bit))

text = []
text.append(f"// Written by capture_map.py from {options.slice_chains}"
           + (f" and {options.top_chains}" if options.top_chains else ""))
text.append(f"localparam int CAPTURE_CHAINS = {len({flop[0] for flop in flops})};")
text.append(f"localparam int CAPTURE_FLOPS = {len(flops)};")
text.append(f"localparam int CAPTURE_MACROS = {len(macro_list)};")
text.append("")


def table(kind, name, values):
    text.append(f"localparam {kind} {name} [CAPTURE_FLOPS] = '{{")
    for start in range(0, len(values), 8):
        tail = "," if start + 8 < len(values) else ""
        text.append("  " + ", ".join(values[start:start + 8]) + tail)
    text.append("};")
    text.append("")


table("int", "FLOP_CHAIN", [str(flop[0]) for flop in flops])
table("int", "FLOP_POSITION", [str(flop[1]) for flop in flops])
table("string", "FLOP_NAME",
      ['"' + (f"{flop[2]}/" if flop[2] else "") + flop[3].replace("\\", "") + '"' for flop in flops])

# RTL state, one packed variable at a time, read whole and written back whole
# so that enums, structs and packed arrays take their bits by flat index
text.append("task automatic rtl_load(logic state[CAPTURE_FLOPS]);")
for path, bits in variables.items():
    target = f"rtl.{path}"
    if bits[0][1] is None:
        text.append(f"  {target} = state[{bits[0][0]}];")
        continue
    text.append("  begin")
    text.append(f"    logic [$bits({target})-1:0] value;")
    text.append(f"    value = {target};")
    for index, bit in bits:
        text.append(f"    value[{bit}] = state[{index}];")
    text.append(f"    {target} = type({target})'(value);")
    text.append("  end")
text.append("endtask")
text.append("")

text.append("task automatic rtl_read(output logic state[CAPTURE_FLOPS]);")
for path, bits in variables.items():
    target = f"rtl.{path}"
    if bits[0][1] is None:
        text.append(f"  state[{bits[0][0]}] = {target};")
        continue
    text.append("  begin")
    text.append(f"    logic [$bits({target})-1:0] value;")
    text.append(f"    value = {target};")
    for index, bit in bits:
        text.append(f"    state[{index}] = value[{bit}];")
    text.append("  end")
text.append("endtask")
text.append("")

# The banks stay unclocked in test mode, so their outputs hold whatever the
# models start with. Both sides get the same words.
text.append("task automatic macro_outputs(logic [63:0] word[CAPTURE_MACROS]);")
for index, (partition, name, port) in enumerate(macro_list):
    rtl_path = ".".join(filter(None, ["rtl", partition, name.replace("/", ".")]))
    netlist_path = ".".join(filter(None, ["netlist", partition])) + "." + escaped(name)
    text.append(f"  {rtl_path}.{port} = word[{index}];")
    text.append(f"  {netlist_path}.{port} = word[{index}];")
text.append("endtask")

with open(options.output, "w") as output:
    output.write("\n".join(text) + "\n")
print(f"capture map: {len(flops)} flops in {len({flop[0] for flop in flops})} chains, "
      f"{len(variables)} RTL variables, {len(macro_list)} macros")
