#!/usr/bin/env python3
"""Registers, cells and standard-cell area by unit, beside an estimate from the widths."""
import argparse
import collections
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import tempfile
import textwrap

WIDTH = 88

STAGES = [
    ("synthesis", "1_synth.v"),
    ("placement", "4_place.odb"),
    ("final", "7_final.odb"),
]

DESIGNS = {
    "tone_channel": "designs/tone_channel.json",
    "cotdr": "design.json",
}

# rows of each level, in data-flow order: (row, RTL modules that own it, label)
# A cell belongs to the deepest module of its hierarchical name that is listed here.
# Anything else belongs to the level's own row, which is listed last.
ROWS = {
    "tone_channel": [
        ("nco", ["nco"], "nco (with quarter_sine)"),
        ("mixer", ["mixer"], "mixer (X and Y)"),
        ("cic3", ["cic3"], "cic3"),
        ("comp_fir", ["comp_fir"], "comp_fir"),
        ("power_stage", ["power_stage"], "power_stage"),
        ("averager", ["averager"], "averager"),
        ("drift_meas", ["drift_meas"], "drift_meas"),
        ("own", [], "port registers, pipes, reset"),
    ],
    "cotdr": [
        ("adc_capture", ["adc_capture"], "adc_capture"),
        ("dc_gain", ["dc_gain"], "dc_gain"),
        ("adc_fifo", ["adc_fifo"], "adc_fifo"),
        ("sample_broadcast", ["sample_broadcast"], "sample_broadcast"),
        ("sweep_plan", ["sweep_plan"], "sweep_plan"),
        ("shot_sequencer", ["shot_sequencer"], "shot_sequencer"),
        ("drift_tracker", ["drift_tracker"], "drift_tracker, own logic"),
        ("cordic_stage", ["cordic_stage"], "drift_tracker, cordic_stage x 7"),
        ("loop_filter", ["loop_filter"], "drift_tracker, loop_filter"),
        ("reg_block", ["reg_block"], "reg_block (reg_port, core_registers, adc_settings)"),
        ("trace_readout", ["trace_readout"], "trace_readout"),
        ("own", [], "reset synchronizers"),
    ],
}

# rows that no unit owns
CLASS_ROWS = [
    ("shared", "shared by units"),
    ("test", "reset, scan and test fanout"),
    ("clock", "clock tree"),
    ("unattributed", "unattributed"),
]

# Estimates from the widths. Each term is an expression over the level's parameters,
# written out as it stands in the notes. Kinds: registers, clock gates, full adders
# and gates (one simple cell per select, compare or table bit).
ESTIMATES = {
    "tone_channel": {
        "nco": {
            "registers": [("frequency and phase", "2*32"), ("table index", "10"), ("sine and cosine", "2*12"),
                          ("strobes", "2")],
            "adders": [("frequency word and phase accumulator", "2*32"), ("two 12-bit negations", "12")],
            "gates": [("restart selects", "32 + 10"), ("table address", "16"),
                      ("two 256 x 11 quarter-sine tables", "2*256*11//16")],
        },
        "mixer": {
            "registers": [("partial products", "2*(2*20 + 2*14)"), ("outputs", "2*2*18")],
            "adders": [("four 14 x 12 Booth products", "4*(14*12//2)"), ("four 20-bit sums", "4*20")],
        },
        "cic3": {
            "registers": [("integrators", "3*4*30"), ("comb delays", "3*4*30"), ("snapshot and lane", "4*30 + 30"),
                          ("comb differences", "2*30"), ("outputs", "4*20"), ("control and tags", "38")],
            "adders": [("integrators", "3*4*30"), ("combs", "3*30")],
            "gates": [("lane select", "3*30")],
            "clock_gates": [("stages", "5")],
        },
        "comp_fir": {
            "registers": [("delay lines", "4*FIR_TAPS*20"), ("folded samples", "4*21"),
                          ("carry-save products", "4*2*36"), ("accumulators", "4*36"), ("outputs", "4*20"),
                          ("tap digits, sequence, tags", "18 + PAIRS + 13")],
            "adders": [("folding", "4*21"), ("four 21 x 12 Booth products", "4*(21*12//2)"),
                       ("three-input accumulators", "4*2*36")],
            "gates": [("tap selection", "4*2*20*(PAIRS - 1)"), ("saturation", "4*20"), ("digit selection", "18*PAIRS")],
            "clock_gates": [("stages", "5")],
        },
        "power_stage": {
            "registers": [("lane", "20"), ("partial squares", "12 + 2*13 + 3*14"), ("square", "39"), ("sum", "41"),
                          ("output", "36"), ("control and tags", "19")],
            "adders": [("20 x 20 Booth square", "20*20//2"), ("accumulator", "41")],
            "gates": [("lane select", "3*20")],
            "clock_gates": [("stages", "6")],
        },
        "averager": {
            "registers": [("index and strobes", "13 + 7"), ("shot settings", "23"), ("offset and bin", "15 + 12"),
                          ("fetched, sum and read-out words", "3*48"), ("read-out control", "4")],
            "adders": [("index", "13//2"), ("offset", "14"), ("bin range compares", "2*13"), ("bin sum", "48")],
            "gates": [("bank selects", "2*3*48"), ("address select", "2*10"), ("last-bin compare", "13")],
            "clock_gates": [("stages", "7")],
        },
        "drift_meas": {
            "registers": [("selected samples", "36"), ("window sums", "4*32"), ("measurement", "64"),
                          ("control", "6")],
            "adders": [("window sums", "4*32")],
            "gates": [("polarization select", "36"), ("four 32-bit shifts", "4*4*32"), ("saturation", "4*17")],
            "clock_gates": [("sums and output", "3")],
        },
        "own": {
            "registers": [("input registers", "135"), ("sample and flag pipes", "2*3*14 + 3*5 + 5*2"),
                          ("reset pipeline", "2")],
        },
    },
    "cotdr": {
        "adc_capture": {
            "registers": [("capture flops", "24")],
        },
        "dc_gain": {
            "registers": [("DC estimates", "2*24"), ("offset samples", "2*13"), ("scaled samples", "2*16"),
                          ("strobes", "3")],
            "adders": [("offsets and errors", "2*(13 + 25)"), ("estimate update", "2*24"),
                       ("two 13 x 17 Booth gains", "2*(13*17//2)")],
            "gates": [("two 25-bit shifts", "2*4*25"), ("estimate clear", "2*24"), ("saturation", "2*14")],
            "clock_gates": [("estimates", "1")],
        },
        "adc_fifo": {
            "registers": [("16 words of one pair", "16*28"), ("read word", "28"), ("pointers", "4*5"),
                          ("synchronizers", "2*(5 + 5 + 1 + 1)"), ("lost count", "16"), ("control", "5")],
            "adders": [("pointers", "2*5//2"), ("lost count", "16//2")],
            "gates": [("16:1 read select", "15*28"), ("full and empty", "2*5"), ("count limit", "16")],
            "clock_gates": [("words and read", "16 + 1")],
        },
        "sample_broadcast": {
            "registers": [("first stage", "6 + 2*14 + 8"), ("second stage", "5 + 2*14"), ("plan words", "4*32"),
                          ("probe outputs", "8 + 1")],
            "clock_gates": [("plan words", "1")],
        },
        "sweep_plan": {
            "registers": [("word select", "2")],
            "gates": [("register read select", "3*32"), ("address and enables", "8 + 4")],
        },
        "shot_sequencer": {
            "registers": [("trace copies", "136"), ("thresholds", "17 + 2*18 + 24 + 15"), ("sample and shot", "24 + 15"),
                          ("plan fetch", "8 + 9 + 1 + 8 + 1"), ("plan words", "4*32"), ("state and flags", "3 + 2 + 18")],
            "adders": [("thresholds", "17 + 2*18 + 24 + 15"), ("counters", "24//2 + 15//2 + 8//2 + 9//2"),
                       ("step wrap", "9")],
            "gates": [("sample compares", "6*24"), ("last shot", "15"), ("fetch selects", "2*(8 + 9)")],
            "clock_gates": [("copies and plan words", "2")],
        },
        "drift_tracker": {
            "registers": [("input registers", "4*(64 + 5) + 4 + 5"), ("selected pair", "1 + 7 + 4*16"),
                          ("factors and sums", "1 + 7 + 3*16 + 3*17"), ("carry-save products", "1 + 7 + 6*33"),
                          ("products", "1 + 7 + 3*33"), ("vector", "1 + 7 + 2*26 + 16"), ("corrections", "4*32"),
                          ("latency", "8")],
            "adders": [("pre-adds", "3*17"), ("three 16 x 17 Booth products", "3*(16*17//2)"),
                       ("product sums", "3*33 + 4*33"), ("latency", "5 + 2*8")],
            "gates": [("4:1 measurement select", "3*(64 + 5)"), ("half-turn select", "2*26 + 16")],
            "clock_gates": [("inputs, stages, outputs", "4 + 4 + 4")],
        },
        "cordic_stage": {
            "registers": [("seven stages of x, y, z and tag", "7*(1 + 7 + 2*26 + 16)")],
            "adders": [("14 iterations of x, y and z", "7*2*(2*26 + 16)")],
            "clock_gates": [("stages", "7")],
        },
        "loop_filter": {
            "registers": [("integrals", "4*32"), ("integral stage", "1 + 2 + 5 + 2*32"), ("output", "1 + 2 + 5 + 32")],
            "adders": [("integral and proportional sums", "2*32")],
            "gates": [("integral select", "3*32"), ("two 32-bit shifts", "2*4*32")],
            "clock_gates": [("integrals and stages", "4 + 2")],
        },
        "reg_block": {
            "registers": [("reg_port", "2*5 + 4 + 49 + 32 + 8 + 32 + 4 + 2*24 + 16 + 2 + 23 + 36"),
                          ("core_registers", "2 + 4 + 32 + 136 + 3 + 3*(32 + 4) + 2"),
                          ("adc_settings", "2 + 3 + 64 + 4 + 32")],
            "adders": [("event counters", "3*32//2"), ("refresh and wait counters", "8//2 + 6//2")],
            "gates": [("core register read", "372"), ("local register read", "143"), ("read data selects", "2*32"),
                      ("lost-count compare", "2*16"), ("address decode", "20*4")],
            "clock_gates": [("write and hold gates", "6 + 11 + 2")],
        },
        "trace_readout": {
            "registers": [("four-bin buffer", "4*48"), ("returned bin", "48"), ("stream word", "32"),
                          ("read and pack control", "55")],
            "adders": [("bin and pair counters", "10//2 + 12 + 11 + 2*3")],
            "gates": [("return merge", "3*48"), ("head and next selects", "3*48 + 3*16"), ("word select", "2*32")],
            "clock_gates": [("buffer and stream word", "5")],
        },
        "own": {
            "registers": [("reset synchronizers", "3 + 4*2")],
        },
    },
}

# cells per estimated item, and the kit's cell whose area each item takes
CELLS_PER = {"registers": 1, "clock_gates": 1, "adders": 4, "gates": 1}
AREA_OF = {
    "registers": [("sg13g2_sdfrbpq_1", 1)],
    "clock_gates": [("sg13g2_slgcp_1", 1)],
    "adders": [("sg13g2_xor2_1", 1), ("sg13g2_xnor2_1", 1), ("sg13g2_a21oi_1", 1), ("sg13g2_o21ai_1", 1)],
    "gates": [("sg13g2_a22oi_1", 1)],
}

REGISTER = re.compile(r"^sg13g2_(s?df\w+|dl[hl]\w*)$")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
FILL = re.compile(r"^sg13g2_(fill|decap)_\d+$")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
ANTENNA = re.compile(r"^sg13g2_antennanp$")
LOGIC = re.compile(r"^sg13g2_\w+$")


class Failure(Exception):
    pass


# dump: runs inside openroad -python

def dump(level, path, lefs, out):
    import odb
    if path.endswith(".v"):
        import openroad
        tech = openroad.Tech()
        for lef in lefs:
            tech.readLef(lef)
        design = openroad.Design(tech)
        design.readVerilog(path)
        design.link(level)
        block = design.getBlock()
        db = design.getDb()
    else:
        db = odb.dbDatabase.create()
        odb.read_db(db, path)
        block = db.getChip().getBlock()
    if block is None:
        raise Failure(f"{path}: no block")
    dbu = block.getDbUnitsPerMicron()

    masters = {}
    for lib in db.getLibs():
        for master in lib.getMasters():
            masters[master.getName()] = {
                "area": master.getWidth() * master.getHeight() / dbu / dbu,
                "block": bool(master.isBlock()),
            }

    insts = []
    for inst in block.getInsts():
        pins = []
        for iterm in inst.getITerms():
            mterm = iterm.getMTerm()
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            pins.append([mterm.getName(), mterm.getIoType(), net.getName() if net else None])
        insts.append([inst.getName(), inst.getMaster().getName(), pins])

    ports = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        net = bterm.getNet()
        ports.append([bterm.getName(), bterm.getIoType(), net.getName() if net else None])

    with open(out, "w") as handle:
        json.dump({"masters": masters, "insts": insts, "ports": ports}, handle)


# RTL hierarchy, for the unit of a hierarchical name

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def balanced(text, start):
    """Index just past the parenthesis that closes the one at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
    raise Failure("unbalanced parentheses in RTL")


class Hierarchy:
    def __init__(self, texts):
        sources = {}
        for text in texts:
            text = strip_comments(text)
            for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
                sources[match.group(1)] = match.group(2)
        leaf = re.compile(r"^(sg13g2_\w+|RM_IHPSG13_\w+)$")
        self.modules = {}
        for name, body in sources.items():
            ports = {}
            for line in body.splitlines():
                port = re.match(r"^\s*(input|output|inout)\b.*?(\w+)\s*,?\s*$", line)
                if port:
                    ports[port.group(2)] = port.group(1)
            instances = collections.defaultdict(set)
            connections = []
            pattern = re.compile(r"\b(\w+)\s*(#\s*\()?")
            position = 0
            while True:
                match = pattern.search(body, position)
                if not match:
                    break
                kind = match.group(1)
                position = match.end()
                if kind not in sources and not leaf.match(kind):
                    continue
                cursor = balanced(body, match.end() - 1) if match.group(2) else match.end()
                instance = re.compile(r"\s*(\w+)\s*\(").match(body, cursor)
                if not instance:
                    continue
                end = balanced(body, instance.end() - 1)
                instances[instance.group(1)].add(kind)
                inside = body[instance.end():end - 1]
                for connection in re.finditer(r"\.(\w+)\s*\(", inside):
                    close = balanced(inside, connection.end() - 1)
                    connections.append((instance.group(1), kind, connection.group(1),
                                        inside[connection.end():close - 1]))
                position = end
            self.modules[name] = {
                "ports": ports,
                "instances": instances,
                "connections": connections,
                "labels": set(re.findall(r"\bbegin\s*:\s*(\w+)", body)),
                "signals": set(re.findall(r"[A-Za-z_]\w*", body)),
            }

        # signals of each module driven by an output of one of its instances
        for module in self.modules.values():
            outputs = collections.defaultdict(set)
            for inst_name, kind, port, expression in module["connections"]:
                if kind in self.modules and self.modules[kind]["ports"].get(port) == "output":
                    for signal in re.findall(r"(?<![\w'])([A-Za-z_]\w*)", expression):
                        outputs[signal].add((kind, port))
            module["outputs"] = outputs

    def chain(self, top, name):
        """Modules from the level's top down to the one that holds or drives name."""
        parts = re.sub(r"\$.*$", "", name.replace("\\", "")).split(".")
        module = top
        chain = [top]
        path = []
        for index, part in enumerate(parts):
            base = re.sub(r"(\[[^\]]*\])+$", "", part)
            last = index == len(parts) - 1
            kinds = self.modules[module]["instances"].get(base)
            if kinds:
                if len(kinds) != 1:
                    raise Failure(f"{name}: instance {base} of {module} has types {sorted(kinds)}")
                kind = next(iter(kinds))
                if kind not in self.modules:
                    return chain
                module = kind
                chain.append(kind)
                path.append(base)
            elif not last and base in self.modules[module]["labels"]:
                continue
            elif not last:
                raise Failure(f"{name}: {base} is neither an instance nor a generate block of {module}")
            elif base not in self.modules[module]["signals"]:
                raise Failure(f"{name}: no signal {base} in {module}")
            else:
                return self.resolve(name, chain, path, base)
        return chain

    def resolve(self, name, chain, path, signal):
        """Follow a signal named at a module boundary to the module that drives it."""
        while True:
            module = chain[-1]
            if self.modules[module]["ports"].get(signal) == "input" and len(chain) > 1:
                parent = self.modules[chain[-2]]
                expressions = {expression.strip() for inst_name, kind, port, expression in parent["connections"]
                               if inst_name == path[-1] and kind == module and port == signal}
                plain = [re.fullmatch(r"([A-Za-z_]\w*)(\s*\[[^\]]*\])*", expression) for expression in expressions]
                if len(plain) != 1 or not plain[0]:
                    return chain
                chain = chain[:-1]
                path = path[:-1]
                signal = plain[0].group(1)
                continue
            if signal in self.modules[module]["outputs"]:
                drivers = self.modules[module]["outputs"][signal]
                kinds = {kind for kind, _ in drivers}
                if len(kinds) != 1:
                    raise Failure(f"{name}: {signal} of {module} is driven by {sorted(drivers)}")
                chain = chain + [next(iter(kinds))]
                path = path + [None]
                ports = {port for _, port in drivers}
                if len(ports) != 1:
                    return chain
                signal = next(iter(ports))
                continue
            return chain


# reports that the flow writes, read line by line

def read_synth_stat(path):
    if not os.path.isfile(path):
        raise Failure(f"missing report {path}")
    counts = {}
    total = None
    patterns = [
        re.compile(r"^$"),
        re.compile(r"^\d+\. Printing statistics\.$"),
        re.compile(r"^=== \S+ ===$"),
        re.compile(r"^\+-+Local Count, excluding submodules\.$"),
        re.compile(r"^\|\s+\+-Local Area, excluding submodules\.$"),
        re.compile(r"^\|(\s+\|)?$"),
        re.compile(r"^\d+\s+-\s+(wires|wire bits|public wires|public wire bits|ports|port bits)$"),
        re.compile(r"^Area for cell type \\\S+ is unknown!$"),
        re.compile(r"^Chip area for module '\\\S+': [\d.]+$"),
        re.compile(r"^of which used for sequential elements: [\d.]+ \([\d.]+%\)$"),
    ]
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if any(pattern.match(line) for pattern in patterns):
                continue
            cell = re.match(r"^(\d+)\s+([\d.]+(E[+-]\d+)?|-)\s+(\S+)$", line)
            if cell and cell.group(4) == "cells":
                total = int(cell.group(1))
            elif cell:
                counts[cell.group(4)] = int(cell.group(1))
            else:
                raise Failure(f"{path}:{number}: unparsed line: {line}")
    if total is None or sum(counts.values()) != total:
        raise Failure(f"{path}: cell total {total} does not match the cell lines ({sum(counts.values())})")
    return counts


def read_place_report(path):
    if not os.path.isfile(path):
        raise Failure(f"missing report {path}")
    cells = None
    patterns = [
        re.compile(r"^(setup|hold)\s+\w+\s+\w+\s+worst\s+-?[\d.]+ ns\s+total\s+-?[\d.]+ ns$"),
        re.compile(r"^worst paths, \w+$"),
        re.compile(r"^-?[\d.]+ ns\s+\S+ -> \S+$"),
        re.compile(r"^macros\s+\d+\s+[\d.]+ um2$"),
        re.compile(r"^utilization\s+[\d.]+ %\s+\(cells and macros over the core\)$"),
        re.compile(r"^density\s+[\d.]+ %\s+\(cells over the rows\)$"),
    ]
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            match = re.match(r"^cells\s+(\d+)\s+([\d.]+) um2$", line)
            if match:
                cells = (int(match.group(1)), float(match.group(2)))
                continue
            if not any(pattern.match(line) for pattern in patterns):
                raise Failure(f"{path}:{number}: unparsed line: {line}")
    if cells is None:
        raise Failure(f"{path}: no cells line")
    return cells


# attribution

def evaluate(expression, parameters):
    return eval(expression, {"__builtins__": {}}, dict(parameters))


def classify_pin(kind, master, pin, level_partitions):
    """data, clock or test for an input pin of a register, clock gate or macro."""
    if kind == "register":
        if pin == "D":
            return "data"
        if pin == "CLK":
            return "clock"
        if pin in ("SCD", "SCE", "RESET_B", "SET_B"):
            return "test"
    elif kind == "clock_gate":
        if pin == "GATE":
            return "data"
        if pin == "CLK":
            return "clock"
        if pin == "SCE":
            return "test"
    elif kind == "macro" and master in level_partitions:
        base = re.sub(r"\[\d+\]$", "", pin)
        if base == "core_clk":
            return "clock"
        if base in ("scan_in", "scan_en", "test_mode", "core_rst_n"):
            return "test"
        return "port"
    elif kind == "macro":
        if pin == "A_CLK":
            return "clock"
        if pin.startswith("A_BIST_") or pin == "A_DLY":
            return "test"
        if re.match(r"^A_(MEN|WEN|REN|ADDR|DIN|BM)(\[\d+\])?$", pin):
            return "data"
    raise Failure(f"{master}: no rule for input pin {pin}")


def attribute(level, netlist, hierarchy, row_of_module):
    masters = netlist["masters"]
    partitions = {name for name in masters if masters[name]["block"] and not name.startswith("RM_IHPSG13_")}

    cells = []
    for name, master, pins in netlist["insts"]:
        if master not in masters:
            raise Failure(f"{name}: master {master} not in the database")
        if masters[master]["block"]:
            kind = "macro"
        elif FILL.match(master):
            kind = "fill"
        elif TIE.match(master):
            kind = "tie"
        elif ANTENNA.match(master):
            kind = "antenna"
        elif REGISTER.match(master):
            kind = "register"
        elif CLOCK_GATE.match(master):
            kind = "clock_gate"
        elif LOGIC.match(master):
            kind = "logic"
        else:
            raise Failure(f"{name}: no rule for master {master}")
        cells.append({"name": name.replace("\\", ""), "master": master, "kind": kind, "pins": pins,
                      "area": masters[master]["area"], "row": None})

    def row_of(name):
        chain = hierarchy.chain(level, name)
        for module in reversed(chain):
            if module in row_of_module:
                return row_of_module[module]
        return "own"

    for cell in cells:
        if cell["kind"] in ("register", "clock_gate") or (cell["kind"] == "macro" and cell["master"] not in partitions):
            cell["row"] = row_of(cell["name"])
        elif cell["kind"] == "macro":
            cell["row"] = "partitions"

    # nets: drivers and loads
    drivers = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    for index, cell in enumerate(cells):
        for pin, direction, net in cell["pins"]:
            if net is None:
                continue
            if direction == "OUTPUT":
                drivers[net].append(index)
            elif direction == "INPUT":
                loads[net].append((index, pin))
            else:
                raise Failure(f"{cell['name']}: pin {pin} is {direction}")
    endpoints = []
    for name, direction, net in netlist["ports"]:
        if net is None or direction == "INPUT":
            continue
        if direction != "OUTPUT":
            raise Failure(f"port {name} is {direction}")
        endpoints.append(("port", net))

    clock_nets = set()
    for index, cell in enumerate(cells):
        if cell["kind"] not in ("register", "clock_gate", "macro"):
            continue
        for pin, direction, net in cell["pins"]:
            if direction != "INPUT" or net is None:
                continue
            role = classify_pin(cell["kind"], cell["master"], pin, partitions)
            label = cell["row"] if role == "data" else role
            endpoints.append((label, net))
            if role == "clock":
                clock_nets.add(net)

    # backward from every endpoint through logic cells
    logic = {index for index, cell in enumerate(cells) if cell["kind"] == "logic"}
    sinks = collections.defaultdict(set)
    for label, net in endpoints:
        stack = [net]
        while stack:
            current = stack.pop()
            for driver in drivers[current]:
                if driver in logic and label not in sinks[driver]:
                    sinks[driver].add(label)
                    stack.extend(n for p, d, n in cells[driver]["pins"] if d == "INPUT" and n is not None)

    # forward from every register, clock gate and macro output, for cells that feed ports only
    sources = collections.defaultdict(set)
    for index, cell in enumerate(cells):
        if cell["kind"] not in ("register", "clock_gate", "macro"):
            continue
        for pin, direction, net in cell["pins"]:
            if direction != "OUTPUT" or net is None:
                continue
            label = "test" if cell["row"] == "partitions" and pin.startswith("scan_out") else cell["row"]
            stack = [net]
            while stack:
                current = stack.pop()
                for load, _ in loads[current]:
                    if load in logic and label not in sources[load]:
                        sources[load].add(label)
                        stack.extend(n for p, d, n in cells[load]["pins"] if d == "OUTPUT" and n is not None)

    unit_rows = {row for row, _, _ in ROWS[level]}
    for index in logic:
        labels = sinks[index]
        units = labels & unit_rows
        if len(units) == 1:
            row = next(iter(units))
        elif units:
            row = "shared"
        elif "port" in labels:
            origin = sources[index] & unit_rows
            if len(origin) == 1:
                row = next(iter(origin))
            elif origin:
                row = "shared"
            else:
                row = "test" if sources[index] == {"test"} else "unattributed"
        elif "clock" in labels:
            row = "clock"
        elif "test" in labels:
            row = "test"
        else:
            row = "unattributed"
        cells[index]["row"] = row

    # dummy loads of the clock tree drive nothing, so they go by the net they load
    for index in logic:
        if sinks[index]:
            continue
        inputs = [net for pin, direction, net in cells[index]["pins"] if direction == "INPUT" and net is not None]
        if inputs and all(net in clock_nets or (drivers[net] and all(cells[driver]["row"] == "clock"
                                                                       for driver in drivers[net]))
                          for net in inputs):
            cells[index]["row"] = "clock"
    return cells


def summarize(cells, synthesized):
    rows = collections.defaultdict(lambda: {"registers": 0, "cells": 0, "area": 0.0, "added": 0})
    left_out = collections.defaultdict(lambda: {"count": 0, "area": 0.0})
    added_by_prefix = collections.Counter()
    clock_prefixes = collections.defaultdict(lambda: True)
    for cell in cells:
        if cell["kind"] in ("fill", "tie", "antenna", "macro"):
            key = {"fill": "fill and decap", "tie": "tie cells", "antenna": "antenna diodes"}.get(cell["kind"])
            if cell["kind"] == "macro":
                key = "partitions" if cell["row"] == "partitions" else f"SRAMs ({cell['row']})"
            left_out[key]["count"] += 1
            left_out[key]["area"] += cell["area"]
            continue
        entry = rows[cell["row"]]
        entry["cells"] += 1
        entry["area"] += cell["area"]
        if cell["kind"] == "register":
            entry["registers"] += 1
        if synthesized is not None and cell["name"] not in synthesized:
            entry["added"] += 1
            prefix = re.match(r"^[A-Za-z]+(_[A-Za-z]+)*", cell["name"])
            prefix = prefix.group(0) if prefix else "other"
            added_by_prefix[prefix] += 1
            clock_prefixes[prefix] &= cell["row"] == "clock"
    return {"rows": dict(rows), "left_out": dict(left_out), "added_by_prefix": dict(added_by_prefix),
            "clock_prefixes": sorted(prefix for prefix, clock in clock_prefixes.items() if clock)}


# report

def fmt(number):
    return f"{number:,.0f}"


def ratio(actual, estimate):
    return f"{actual / estimate:.2f}" if estimate else ""


def list_table(title, header, body):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + body:
        for position, value in enumerate(row):
            lines.append(f"   {'*' if position == 0 else ' '} - {value}".rstrip())
    return lines


def estimate_level(level, parameters, reference_area):
    results = {}
    notes = []
    for row, _, label in ROWS[level]:
        terms = ESTIMATES[level].get(row, {})
        cells = 0
        area = 0.0
        counts = {}
        parts = []
        for kind in ("registers", "clock_gates", "adders", "gates"):
            total = 0
            shown = []
            for what, expression in terms.get(kind, []):
                total += evaluate(expression, parameters)
                shown.append(f"{expression} ({what})")
            counts[kind] = total
            cells += total * CELLS_PER[kind]
            area += total * sum(reference_area[master] * share for master, share in AREA_OF[kind])
            if shown:
                noun = {"registers": "registers", "clock_gates": "clock gates", "adders": "full adders",
                        "gates": "gates"}[kind]
                parts.append(f"{noun} {' + '.join(shown)} = {fmt(total)}")
        results[row] = {"registers": counts["registers"], "cells": cells, "area": area}
        notes += textwrap.wrap(f"* {label}: " + "; ".join(parts) + ".", WIDTH, subsequent_indent="  ")
    return results, notes


def sha(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_source(path, revision):
    """A file of the checkout, or of a commit when the databases were built from one."""
    if revision is None:
        if not os.path.isfile(path):
            raise Failure(f"missing source file {path}")
        with open(path) as handle:
            return handle.read()
    result = subprocess.run(["git", "show", f"{revision}:{path}"], capture_output=True, text=True)
    if result.returncode != 0:
        raise Failure(f"no {path} at {revision}: {result.stderr.strip()}")
    return result.stdout


def run_level(level, build, openroad, workdir, revision):
    design = json.loads(read_source(DESIGNS[level], revision))
    hierarchy = Hierarchy([read_source(path, revision) for path in design["files"]])
    if level not in hierarchy.modules:
        raise Failure(f"no module {level} in {DESIGNS[level]}")

    parameters = {}
    if level == "tone_channel":
        source = read_source("rtl/tone/tone_channel.sv", revision)
        match = re.search(r"parameter\s+int\s+FIR_TAPS\s*=\s*(\d+)", source)
        if not match:
            raise Failure("rtl/tone/tone_channel.sv: no FIR_TAPS default")
        parameters["FIR_TAPS"] = int(match.group(1))
        parameters["PAIRS"] = (parameters["FIR_TAPS"] + 1) // 2

    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
    lefs = [f"{kit}/sg13g2_stdcell/lef/sg13g2_tech.lef", f"{kit}/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]
    for macro in design["macros"]:
        if macro.startswith("RM_IHPSG13_"):
            lefs.append(f"{kit}/sg13g2_sram/lef/{macro}.lef")
        else:
            lefs.append(os.path.join(build, macro, f"{macro}.lef"))
    for lef in lefs:
        if not os.path.isfile(lef):
            raise Failure(f"missing view {lef}")

    row_of_module = {}
    for row, modules, _ in ROWS[level]:
        for module in modules:
            if module not in hierarchy.modules:
                raise Failure(f"{DESIGNS[level]}: no module {module}")
            row_of_module[module] = row

    inputs = []
    stages = {}
    synthesized = None
    reference_area = None
    for stage, file_name in STAGES:
        path = os.path.join(build, level, file_name)
        if not os.path.isfile(path):
            raise Failure(f"missing database {path}")
        shown = os.path.relpath(path)
        inputs.append((path if shown.startswith("..") else shown, sha(path)))
        out = os.path.join(workdir, f"{level}_{stage}.json")
        command = openroad + [os.path.abspath(__file__), "dump", level, path, out] + lefs
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0 or not os.path.isfile(out):
            sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
            raise Failure(f"openroad could not read {path}")
        with open(out) as handle:
            netlist = json.load(handle)
        cells = attribute(level, netlist, hierarchy, row_of_module)
        summary = summarize(cells, synthesized)
        if stage == "synthesis":
            synthesized = {cell["name"] for cell in cells}
            reference_area = {name: value["area"] for name, value in netlist["masters"].items()}
            stat = read_synth_stat(os.path.join(build, level, "synth_stat.txt"))
            found = collections.Counter(cell["master"] for cell in cells)
            if found != collections.Counter(stat):
                differences = sorted(master for master in set(stat) | set(found) if stat.get(master) != found[master])
                raise Failure(f"{path}: instances differ from synth_stat.txt in {differences}")
            summary["check"] = f"{sum(found.values()):,} instances, as in synth_stat.txt"
        elif stage == "placement":
            count, area = read_place_report(os.path.join(build, level, "4_place.rpt"))
            counted = sum(entry["cells"] for entry in summary["rows"].values())
            counted_area = sum(entry["area"] for entry in summary["rows"].values())
            if counted != count or abs(counted_area - area) > 1.0:
                raise Failure(f"{path}: {counted} cells and {counted_area:.1f} um2 against {count} and "
                              f"{area:.1f} in 4_place.rpt")
            summary["check"] = f"{count:,} cells and {area:,.1f} um2, as in 4_place.rpt"
        else:
            summary["check"] = "no report holds a cell count of this stage"
        stages[stage] = summary

    estimates, notes = estimate_level(level, parameters, reference_area)
    return {"inputs": inputs, "stages": stages, "estimates": estimates, "notes": notes,
            "parameters": parameters}


def write_level(level, data):
    lines = []
    title = {"tone_channel": "Partition (tone_channel)", "cotdr": "Top's own logic (cotdr)"}[level]
    lines += [title, "-" * len(title), ""]
    lines.append("Databases read:")
    lines.append("")
    for path, digest in data["inputs"]:
        lines.append(f"* {path} (sha256 {digest[:16]})")
    lines.append("")
    stages = data["stages"]
    estimates = data["estimates"]
    all_rows = [(row, label) for row, _, label in ROWS[level]] + CLASS_ROWS

    def get(stage, row, key):
        return stages[stage]["rows"].get(row, {}).get(key, 0)

    body = []
    totals = collections.Counter()
    for row, label in all_rows:
        estimate = estimates.get(row)
        if estimate is None and all(get(stage, row, "cells") == 0 for stage, _ in STAGES):
            continue
        record = [label,
                  fmt(estimate["registers"]) if estimate else "",
                  fmt(get("synthesis", row, "registers")),
                  fmt(get("final", row, "registers")),
                  fmt(estimate["cells"]) if estimate else "",
                  fmt(get("synthesis", row, "cells")),
                  fmt(get("placement", row, "cells")),
                  fmt(get("final", row, "cells")),
                  fmt(get("final", row, "added")),
                  ratio(get("final", row, "cells"), estimate["cells"]) if estimate else ""]
        body.append(record)
        for key in ("registers", "cells"):
            totals[f"estimate {key}"] += estimate[key] if estimate else 0
        for stage, _ in STAGES:
            totals[f"{stage} cells"] += get(stage, row, "cells")
            totals[f"{stage} registers"] += get(stage, row, "registers")
        totals["added"] += get("final", row, "added")
    body.append(["total counted", fmt(totals["estimate registers"]), fmt(totals["synthesis registers"]),
                 fmt(totals["final registers"]), fmt(totals["estimate cells"]), fmt(totals["synthesis cells"]),
                 fmt(totals["placement cells"]), fmt(totals["final cells"]), fmt(totals["added"]),
                 ratio(totals["final cells"], totals["estimate cells"])])
    header = ["Unit", "Registers, estimate", "Registers, synthesis", "Registers, final", "Cells, estimate",
              "Cells, synthesis", "Cells, placement", "Cells, final", "Added after synthesis, final",
              "Final over estimate"]
    lines += list_table(f"Cells by unit, {level}", header, body)
    lines.append("")

    body = []
    area_totals = collections.Counter()
    for row, label in all_rows:
        estimate = estimates.get(row)
        if estimate is None and all(get(stage, row, "cells") == 0 for stage, _ in STAGES):
            continue
        body.append([label, fmt(estimate["area"]) if estimate else ""] +
                    [fmt(get(stage, row, "area")) for stage, _ in STAGES] +
                    [ratio(get("final", row, "area"), estimate["area"]) if estimate else ""])
        area_totals["estimate"] += estimate["area"] if estimate else 0
        for stage, _ in STAGES:
            area_totals[stage] += get(stage, row, "area")
    body.append(["total counted", fmt(area_totals["estimate"])] +
                [fmt(area_totals[stage]) for stage, _ in STAGES] +
                [ratio(area_totals["final"], area_totals["estimate"])])
    header = ["Unit", "Estimate", "Synthesis", "Placement", "Final", "Final over estimate"]
    lines += list_table(f"Standard-cell area by unit, {level} (um2)", header, body)
    lines.append("")

    kinds = sorted({key for stage, _ in STAGES for key in stages[stage]["left_out"]})
    body = []
    for key in kinds:
        record = [key]
        for stage, _ in STAGES:
            entry = stages[stage]["left_out"].get(key)
            record.append(f"{fmt(entry['count'])} / {fmt(entry['area'])}" if entry else "0")
        body.append(record)
    lines += list_table(f"Left out of the counts, {level} (cells / um2)",
                        ["Kind", "Synthesis", "Placement", "Final"], body)
    lines.append("")

    # prefixes whose every cell is in the clock tree are shown as one row
    clock = set(stages["final"]["clock_prefixes"])
    counts = {}
    for stage in ("placement", "final"):
        counts[stage] = collections.Counter()
        for prefix, count in stages[stage]["added_by_prefix"].items():
            counts[stage]["clock tree" if prefix in clock else f"``{prefix}``"] += count
    order = sorted(set(counts["placement"]) | set(counts["final"]), key=lambda key: -counts["final"][key])
    body = [[key] + [fmt(counts[stage][key]) for stage in ("placement", "final")] for key in order]
    body.append(["all"] + [fmt(sum(counts[stage].values())) for stage in ("placement", "final")])
    lines += list_table(f"Counted cells added after synthesis, by name prefix, {level}",
                        ["Prefix", "Placement", "Final"], body)
    lines.append("")
    if clock:
        lines += textwrap.wrap("The clock tree row joins the prefixes whose every cell is in the clock tree: "
                               + ", ".join(f"``{prefix}``" for prefix in sorted(clock)) + ".", WIDTH)
        lines.append("")

    final_total = totals["final cells"]
    outside = sum(stages["final"]["rows"].get(row, {}).get("cells", 0) for row, _ in CLASS_ROWS)
    shared = stages["final"]["rows"].get("shared", {}).get("cells", 0)
    unattributed = stages["final"]["rows"].get("unattributed", {}).get("cells", 0)
    lines += textwrap.wrap(
        f"Checks: synthesis {stages['synthesis']['check']}; placement {stages['placement']['check']}; "
        f"final, {stages['final']['check']}. At the final stage {fmt(shared + unattributed)} of "
        f"{fmt(final_total)} counted cells ({100.0 * (shared + unattributed) / final_total:.1f}%) are "
        f"shared or unattributed, and {fmt(outside)} ({100.0 * outside / final_total:.1f}%) are in no "
        "unit's row.", WIDTH)
    lines.append("")
    if data["parameters"]:
        shown = ", ".join(f"{key} = {value}" for key, value in data["parameters"].items())
        lines.append(f"Estimate formulas ({shown}):")
    else:
        lines.append("Estimate formulas:")
    lines.append("")
    lines += data["notes"]
    lines.append("")
    return lines


RULES = """\
Registers are the scan flops, each counted in the unit of its RTL name, which the flow
keeps. Yosys names a register after a wire that it drives, which can be a port of the
parent or of a child, so a name at a module boundary is followed through the RTL's
port connections to the module that holds the register. For example x_pipe[3] of the
partition, named u_mixer_x.sample, is the partition's own. Clock gates and SRAMs go by
their instance names.

A logic cell belongs to the unit whose register D pins, clock-gate enables and SRAM
data, address and enable pins it reaches, walking forward through logic cells. A cell
that reaches those pins of more than one unit is shared. A cell that reaches only
output ports or partition pins goes to the unit whose registers feed it, walking
backward. A cell that reaches only clock pins, or only loads a clock net, is the clock
tree. One that reaches only reset, scan and test pins (reset, scan data and enable,
SRAM test pins, the partitions' scan and reset pins), or carries only the partitions'
scan outputs, is reset, scan and test fanout. Repair and hold buffers follow the same
rules. Tie cells, antenna diodes, fill and decap are left out of the counts and listed
on their own, as are the SRAMs and partitions.

An estimate counts each unit's registers from its declared widths and depths, and its
logic as full adders (one per adder bit, w1 x w2 / 2 for a Booth multiplier, half of
one per incrementer bit) and gates (one per bit of a 2:1 select, an equality compare
or a shift stage, and one per 16 bits of a table). A full adder is taken as four cells
(xor2, xnor2, a21oi, o21ai), a gate as one a22oi, a register as one sdfrbpq_1 and a
clock gate as one slgcp_1, with the kit's cell areas. The estimate leaves out fanout,
repair and hold buffers, the clock tree and the scan and reset fanout."""


def report(arguments):
    openroad = shlex.split(arguments.openroad)
    build = os.path.abspath(arguments.build)
    out = os.path.abspath(arguments.out) if arguments.out else None
    os.chdir(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

    # every input first, so that a missing one stops the run before any is read
    for level in arguments.levels:
        if level not in DESIGNS:
            raise Failure(f"no level {level}")
        for name in [file_name for _, file_name in STAGES] + ["synth_stat.txt", "4_place.rpt"]:
            path = os.path.join(build, level, name)
            if not os.path.isfile(path):
                raise Failure(f"missing {'database' if name.endswith(('.v', '.odb')) else 'report'} {path}")

    results = {}
    with tempfile.TemporaryDirectory() as workdir:
        for level in arguments.levels:
            results[level] = run_level(level, build, openroad, workdir, arguments.rtl_revision)

    lines = ["Size by unit", "============", ""]
    source = "the checkout"
    if arguments.rtl_revision:
        commit = subprocess.run(["git", "rev-parse", "--short", arguments.rtl_revision], capture_output=True,
                                text=True).stdout.strip()
        source = f"commit {commit}"
    lines += textwrap.wrap("This file is generated by scripts/size_by_unit.py, which ``make size`` runs, from "
                           "the databases named below and the RTL and design descriptions of "
                           f"{source}. It is not edited by hand but made again after a new run of either "
                           "level.", WIDTH)
    lines.append("")
    lines += RULES.splitlines()
    lines.append("")
    for level in arguments.levels:
        lines += write_level(level, results[level])
    text = "\n".join(lines).rstrip() + "\n"
    if out:
        with open(out, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)


def main():
    if len(sys.argv) > 1 and sys.argv[1] == "dump":
        level, path, out = sys.argv[2:5]
        dump(level, path, sys.argv[5:], out)
        return 0
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="+")
    parser.add_argument("--build", default="build")
    parser.add_argument("--out")
    parser.add_argument("--rtl-revision", help="read the RTL and design descriptions from this commit")
    parser.add_argument("--openroad", default="openroad -python -no_init -no_splash -threads 4")
    arguments = parser.parse_args()
    try:
        report(arguments)
    except Failure as failure:
        sys.stderr.write(f"size_by_unit: {failure}\n")
        return 1
    return 0


# openroad -python reports a SystemExit as an error, even a zero one
if __name__ == "__main__":
    status = main()
    if status:
        sys.exit(status)
