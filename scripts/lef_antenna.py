import argparse
import re
import sys
from collections import defaultdict

# Each signal pin gets the gate and diffusion area of every cell and macro pin on its
# net inside the block, from their LEF, and the partial metal and cut area of the net's
# routed wire on each layer, added to the cell pins' own partial areas.
parser = argparse.ArgumentParser(description="Add the pins' antenna figures to a block's abstract LEF.")
parser.add_argument("abstract", help="LEF written by write_abstract_lef")
parser.add_argument("connections", help="pin, cell pin and wire area table of the block")
parser.add_argument("--lef", action="append", required=True, help="LEF of the cells and macros inside")
parser.add_argument("--clock", action="append", default=[], help="pins that carry a clock")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def pin_figures(paths):
    figures = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
                elif macro and words[0] == "PIN":
                    pin = words[1]
                    figures.setdefault((macro, pin), {"gate": 0.0, "diff": 0.0, "metal": defaultdict(float),
                                                      "cut": defaultdict(float)})
                elif macro and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif macro and pin and words[0].startswith("ANTENNA") and words[0] != "ANTENNAMODEL":
                    value = float(words[1])
                    layer = words[3] if len(words) > 3 and words[2] == "LAYER" else None
                    entry = figures[(macro, pin)]
                    if words[0] == "ANTENNAGATEAREA":
                        entry["gate"] += value
                    elif words[0] == "ANTENNADIFFAREA":
                        entry["diff"] += value
                    elif words[0] == "ANTENNAPARTIALMETALAREA" and layer:
                        entry["metal"][layer] += value
                    elif words[0] == "ANTENNAPARTIALCUTAREA" and layer:
                        entry["cut"][layer] += value
    return figures


figures = pin_figures(args.lef)
pins = defaultdict(lambda: {"gate": 0.0, "diff": 0.0, "metal": defaultdict(float), "cut": defaultdict(float),
                            "cells": 0})
errors = []
with open(args.connections) as table:
    for number, line in enumerate(table, 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) == 4 and fields[1] in ("metal", "cut"):
            pins[fields[0]][fields[1]][fields[2]] += float(fields[3])
        elif len(fields) == 5 and fields[1] in ("input", "output", "inout"):
            name, _, _, master, mterm = fields
            entry = pins[name]
            entry["cells"] += 1
            figure = figures.get((master, mterm))
            if figure is None:
                errors.append(f"{args.connections}:{number}: no LEF pin {master}/{mterm}")
                continue
            entry["gate"] += figure["gate"]
            entry["diff"] += figure["diff"]
            for kind in ("metal", "cut"):
                for layer, area in figure[kind].items():
                    entry[kind][layer] += area
        else:
            errors.append(f"{args.connections}:{number}: unreadable line")

# the abstract, with the figures after each signal pin's USE line
output = []
current = None
layer = None
written = set()
with open(args.abstract) as lef:
    lines = lef.readlines()
for index, line in enumerate(lines):
    words = line.split()
    if words[:1] == ["PIN"]:
        current = words[1]
        layer = None
        for later in lines[index + 1:]:
            found = re.match(r"\s*LAYER\s+(\S+)\s*;", later)
            if found:
                layer = found.group(1)
                break
            if later.split()[:1] == ["END"] and later.split()[1:2] == [current]:
                break
    if words[:1] == ["USE"] and current in pins:
        entry = pins[current]
        indent = line[:len(line) - len(line.lstrip())]
        if current in args.clock:
            line = f"{indent}USE CLOCK ;\n"
        output.append(line)
        for kind, keyword in (("metal", "ANTENNAPARTIALMETALAREA"), ("cut", "ANTENNAPARTIALCUTAREA")):
            for name in sorted(entry[kind]):
                output.append(f"{indent}{keyword} {entry[kind][name]:.4f} LAYER {name} ;\n")
        if entry["diff"] > 0:
            output.append(f"{indent}ANTENNADIFFAREA {entry['diff']:.4f} LAYER {layer} ;\n")
        if entry["gate"] > 0:
            output.append(f"{indent}ANTENNAMODEL OXIDE1 ;\n")
            output.append(f"{indent}  ANTENNAGATEAREA {entry['gate']:.4f} LAYER {layer} ;\n")
        written.add(current)
        continue
    output.append(line)

for name, entry in pins.items():
    if name not in written:
        errors.append(f"pin {name} of the block's nets is not in {args.abstract}")
    elif not entry["cells"]:
        errors.append(f"pin {name} reaches no cell inside the block")
    elif entry["gate"] == 0 and entry["diff"] == 0:
        errors.append(f"pin {name} has neither gate nor diffusion area")
if errors:
    sys.exit("\n".join(errors))

with open(args.out, "w") as lef:
    lef.writelines(output)
print(f"{args.out}: antenna figures on {len(written)} pins")
