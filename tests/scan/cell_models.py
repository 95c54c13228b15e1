#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/stdcell"))
arguments = parser.parse_args()

# Delays in ns. The kit's models have none, so a flop output and each delay
# line cell get one here: without it, flops behind a clock gate would sample
# data that the ungated flops of the same edge have already changed.
CLOCK_TO_OUTPUT = 0.040
DELAY_CELL = 0.038

# KIT MODELS
kit_files = sorted(glob.glob(os.path.join(arguments.kit, "asap7sc7p5t_*_RVT_TT_*.v")))
if len(kit_files) != 5:
    sys.exit(f"cell_models: expected five RVT model files in {arguments.kit}, found {len(kit_files)}")
ports = {}
text = []
for path in kit_files:
    source = open(path).read()
    for match in re.finditer(r"^module (\w+)_ASAP7_75t_R \(([^)]*)\);(.*?)^endmodule", source, re.M | re.S):
        base, order, body = match.groups()
        directions = {}
        for declaration in re.finditer(r"^\s*(input|output)\s+([^;]+);", body, re.M):
            for name in declaration.group(2).split(","):
                directions[name.strip()] = declaration.group(1)
        ports[base] = [(name.strip(), directions[name.strip()]) for name in order.split(",")]
    text.append(re.sub(r"^module (\w+)_ASAP7_75t_R\b", r"module kit_\1", source, flags=re.M))

# CELLS OF THE NETLIST
netlist = open(arguments.netlist).read()
masters = sorted(set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s", netlist, re.M)))
if not masters:
    sys.exit(f"cell_models: no kit cells in {arguments.netlist}")

wrappers = []
for master in masters:
    base = re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)
    if re.match(r"(TAPCELL|FILLER|DECAP)", base):
        wrappers.append(f"module {master};\nendmodule\n")
        continue
    if base not in ports:
        sys.exit(f"cell_models: no kit model for {master}")
    if re.match(r"(SDF|DFF|DLL|DHL)", base):
        delay = CLOCK_TO_OUTPUT
    elif base.startswith("HB"):
        delay = DELAY_CELL
    else:
        delay = 0.0
    pins = ports[base]
    lines = [f"module {master} ({', '.join(name for name, _ in pins)});"]
    for name, direction in pins:
        lines.append(f"  {direction} {name};")
    outputs = [name for name, direction in pins if direction == "output"]
    for name in outputs:
        lines.append(f"  wire {name}_model;")
    connections = ", ".join(f".{name}({name}_model)" if direction == "output" else f".{name}({name})" for name, direction in pins)
    lines.append(f"  kit_{base} u_model ({connections});")
    for name in outputs:
        lines.append(f"  assign #{delay:.3f} {name} = {name}_model;" if delay else f"  assign {name} = {name}_model;")
    lines.append("endmodule\n")
    wrappers.append("\n".join(lines))

with open(arguments.output, "w") as handle:
    handle.write("\n".join(text))
    handle.write("\n`timescale 1ns/1ps\n")
    handle.write("\n".join(wrappers))
print(f"cell_models: {len(masters)} cell types from {len(kit_files)} kit files")
