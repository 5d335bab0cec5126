#!/usr/bin/env python3
# ======================================================================
# glitch_judge.py: glitch of screened nets against their receivers
# ======================================================================

import argparse
import concurrent.futures
import csv
import glob
import gzip
import itertools
import json
import os
import re
import subprocess
import sys
from collections import defaultdict

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import glitch_screen  # noqa: E402
import noise_margin   # noqa: E402

Failure = glitch_screen.Failure
ERRORS  = (Failure, noise_margin.Failure)

FLAVOR      = re.compile(r"_ASAP7_75t_(R|L|SL)$")
SUPPLY_PINS = {"VDD", "VSS"}
UNITS_R     = {"OHM": 1.0, "KOHM": 1e3}
UNITS_C     = {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9, "UF": 1e-6}
OVER_LINE   = re.compile(r"^FAIL: (\d+) (\w+) nets over ([\d.]+)$")
START_S     = 20e-12
SETTLE_S    = 300e-12


# ----------------------------------------------------------------------
# Screen's verdicts
# ----------------------------------------------------------------------

def screened_nets(csv_path, report_path, status):
    # The screen fails both on nets over its threshold and on everything
    # else (no class, unparsed input). Only the first kind is judged here.
    if not os.path.isfile(report_path):
        raise Failure(f"no screen report {report_path}")
    if not os.path.isfile(csv_path):
        raise Failure(f"no screen table {csv_path}")
    lines = [line.strip() for line in open(report_path) if line.strip()]
    over = {}
    others = []
    for line in lines:
        if line.startswith("FAIL"):
            match = OVER_LINE.match(line)
            if match:
                over[match[2]] = int(match[1])
            else:
                others.append(line)
    if others:
        raise Failure("the screen failed otherwise than on its threshold: " + "; ".join(others))
    passed = any(line.startswith("PASS: every screened net") for line in lines)
    if status == 0 and (over or not passed):
        raise Failure(f"screen exit 0 does not match its report {report_path}")
    if status != 0 and not over:
        raise Failure(f"the screen exited {status} without a verdict in {report_path}")

    nets = {}
    counts = defaultdict(int)
    with open(csv_path) as file:
        rows = list(csv.DictReader(file))
    if not rows:
        raise Failure(f"{csv_path} has no rows")
    for row in rows:
        if row["verdict"] not in ("PASS", "FAIL"):
            raise Failure(f"{csv_path}: verdict {row['verdict']!r} on {row['net']}")
        if row["verdict"] != "FAIL":
            continue
        counts[row["class"]] += 1
        entry = nets.setdefault(row["net"], {"classes": [], "share": float(row["share"]),
                                             "coupled_fF": float(row["coupled_fF"]),
                                             "switching_fF": float(row["switching_fF"])})
        entry["classes"].append(row["class"])
    if dict(counts) != over:
        raise Failure(f"nets over the threshold in {csv_path} ({dict(counts)}) differ from the report ({over})")
    return nets


# ----------------------------------------------------------------------
# SPEF, node by node
# ----------------------------------------------------------------------

class Parasitics:
    def __init__(self, path, wanted):
        self.path = path
        self.wanted = set(wanted)
        self.names = {}
        self.nets = set()
        self.supplies = set()
        self.pins = {}
        self.directions = defaultdict(dict)
        self.ground = defaultdict(lambda: defaultdict(float))
        self.resistors = defaultdict(list)
        self.couplings = defaultdict(dict)
        self.listed = defaultdict(lambda: defaultdict(lambda: defaultdict(float)))
        self.scale_c = None
        self.scale_r = None
        self.delimiter = ":"
        self.first_pass()
        missing = sorted(self.wanted - self.nets)
        if missing:
            raise Failure(f"{path}: no *D_NET for {missing[:5]}")
        self.second_pass()
        self.merge()

    def name(self, token):
        return glitch_screen.unescape(self.names.get(token, token))

    def owner(self, node):
        if self.delimiter in node:
            prefix, suffix = node.rsplit(self.delimiter, 1)
            prefix = self.name(prefix)
            if suffix.isdigit() and prefix in self.nets:
                return prefix
            net = self.pins.get((prefix, glitch_screen.unescape(suffix)))
        else:
            name = self.name(node)
            net = name if name in self.nets else self.pins.get(("", name))
        if net is None:
            raise Failure(f"{self.path}: node {node} is on no net")
        return net

    def first_pass(self):
        section = None
        net = None
        with open(self.path) as file:
            for number, line in enumerate(file, 1):
                words = line.split()
                if not words or words[0].startswith("//"):
                    continue
                key = words[0]
                if key == "*D_NET":
                    net = self.name(words[1])
                    self.nets.add(net)
                    section = "net"
                elif key == "*R_NET":
                    raise Failure(f"{self.path}:{number}: reduced net (*R_NET) is not read")
                elif key == "*CONN":
                    section = "conn"
                elif key in ("*CAP", "*RES", "*INDUC"):
                    section = "body"
                elif key == "*END":
                    section = None
                elif section == "conn" and key in ("*I", "*P"):
                    if len(words) < 3:
                        raise Failure(f"{self.path}:{number}: unparsed connection {line.strip()}")
                    if key == "*I":
                        if self.delimiter not in words[1]:
                            raise Failure(f"{self.path}:{number}: pin without '{self.delimiter}'")
                        instance, pin = words[1].rsplit(self.delimiter, 1)
                        place = (self.name(instance), glitch_screen.unescape(pin))
                    else:
                        place = ("", self.name(words[1]))
                    self.pins[place] = net
                    self.directions[net][place] = words[2]
                elif section in ("net", "conn", "body"):
                    if section == "body" and words[0].isdigit():
                        continue
                    raise Failure(f"{self.path}:{number}: unparsed line in *D_NET {net}: {line.strip()}")
                elif key == "*NAME_MAP":
                    section = "names"
                elif key in ("*PORTS",):
                    section = "ports"
                elif key in ("*POWER_NETS", "*GROUND_NETS"):
                    section = "supplies"
                    self.supplies.update(self.name(word) for word in words[1:])
                elif key == "*C_UNIT":
                    if len(words) != 3 or words[2].upper() not in UNITS_C:
                        raise Failure(f"{self.path}:{number}: unknown capacitance unit {line.strip()}")
                    self.scale_c = float(words[1]) * UNITS_C[words[2].upper()]
                elif key == "*R_UNIT":
                    if len(words) != 3 or words[2].upper() not in UNITS_R:
                        raise Failure(f"{self.path}:{number}: unknown resistance unit {line.strip()}")
                    self.scale_r = float(words[1]) * UNITS_R[words[2].upper()]
                elif key == "*DELIMITER":
                    self.delimiter = words[1]
                elif key in ("*SPEF", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN", "*DESIGN_FLOW",
                             "*DIVIDER", "*BUS_DELIMITER", "*T_UNIT", "*L_UNIT"):
                    section = None
                elif section == "names" and len(words) == 2:
                    self.names[key] = words[1]
                elif section == "ports" and len(words) >= 2:
                    continue
                elif section == "supplies":
                    self.supplies.update(self.name(word) for word in words)
                else:
                    raise Failure(f"{self.path}:{number}: unparsed line: {line.strip()}")
        if self.scale_c is None or self.scale_r is None:
            raise Failure(f"{self.path}: no *C_UNIT or *R_UNIT")
        if not self.nets:
            raise Failure(f"{self.path}: no *D_NET")

    def second_pass(self):
        section = None
        net = None
        with open(self.path) as file:
            for number, line in enumerate(file, 1):
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "*D_NET":
                    net = self.name(words[1])
                    section = None
                elif key in ("*CAP", "*RES"):
                    section = key
                elif key in ("*END", "*CONN", "*INDUC"):
                    section = None
                elif section == "*CAP" and key.isdigit():
                    if len(words) == 3 and net in self.wanted:
                        self.ground[net][words[1]] += float(words[2]) * self.scale_c
                    elif len(words) == 4:
                        self.coupling(net, words[1], words[2], float(words[3]) * self.scale_c, number)
                    elif len(words) != 3:
                        raise Failure(f"{self.path}:{number}: unparsed capacitance {line.strip()}")
                elif section == "*RES" and key.isdigit() and net in self.wanted:
                    if len(words) != 4:
                        raise Failure(f"{self.path}:{number}: unparsed resistance {line.strip()}")
                    self.resistors[net].append((words[1], words[2], float(words[3]) * self.scale_r))

    def coupling(self, net, first, second, value, number):
        ends = (self.owner(first), self.owner(second))
        for victim, own, other, other_net in ((ends[0], first, second, ends[1]), (ends[1], second, first, ends[0])):
            if victim in self.wanted:
                self.listed[victim][(own, other, other_net)][net == victim] += value

    def merge(self):
        # A pair may be listed under both of its nets, and under one net
        # more than once (by layer); the victim's own listing is taken.
        for victim, pairs in self.listed.items():
            for (own, other, other_net), sums in pairs.items():
                if True in sums and False in sums and abs(sums[True] - sums[False]) > 1e-6 * sums[True] + 1e-21:
                    raise Failure(f"{self.path}: coupling {own} {other} is {sums[True]:.4e} under {victim}"
                                  f" and {sums[False]:.4e} under {other_net}")
                self.couplings[victim][(own, other)] = (other_net, sums[True] if True in sums else sums[False])

    def nodes(self, net):
        found = set(self.ground[net])
        for first, second, _ in self.resistors[net]:
            found.update((first, second))
        found.update(own for own, _ in self.couplings[net])
        return found

    def pin_node(self, net, place):
        instance, pin = place
        text = pin if not instance else f"{instance}{self.delimiter}{pin}"
        for node in self.nodes(net):
            if self.delimiter in node and instance:
                prefix, suffix = node.rsplit(self.delimiter, 1)
                if self.name(prefix) == instance and glitch_screen.unescape(suffix) == pin:
                    return node
            elif not instance and self.name(node) == pin:
                return node
        raise Failure(f"{self.path}: pin {text} of {net} has no node")


# ----------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------

class Cells:
    def __init__(self, kit, liberty_patterns):
        self.subcircuits = {}
        self.flavors = {flavor: os.path.join(kit, "netlist", f"asap7sc7p5t_28_{flavor}.cdl")
                        for flavor in ("R", "L", "SL")}
        self.functions = {}
        self.pin_caps = {}
        self.liberty_paths = sorted({path for pattern in liberty_patterns for path in glob.glob(pattern)})
        if not self.liberty_paths:
            raise Failure(f"no Liberty file matches {liberty_patterns}")
        self.read_liberty()

    def read_liberty(self):
        cell_start = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)")
        pin_start = re.compile(r"^\s*pin\s*\(\s*\"?([\w\[\]$]+)\"?\s*\)")
        function = re.compile(r"^\s*function\s*:\s*\"([^\"]*)\"")
        capacitance = re.compile(r"^\s*capacitance\s*:\s*([-\d.eE+]+)")
        unit = re.compile(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)")
        for path in self.liberty_paths:
            opener = gzip.open if path.endswith(".gz") else open
            cell = pin = None
            scale = None
            with opener(path, "rt") as file:
                for line in file:
                    match = unit.search(line)
                    if match:
                        scale = float(match[1]) * UNITS_C[match[2].upper()]
                        continue
                    match = cell_start.match(line)
                    if match:
                        cell, pin = match[1], None
                        continue
                    match = pin_start.match(line)
                    if match and cell:
                        pin = match[1]
                        continue
                    match = function.match(line)
                    if match and cell and pin:
                        self.functions.setdefault(cell, {})[pin] = match[1]
                        continue
                    match = capacitance.match(line)
                    if match and cell and pin and (cell, pin) not in self.pin_caps:
                        if scale is None:
                            raise Failure(f"{path}: capacitance before capacitive_load_unit")
                        self.pin_caps[(cell, pin)] = float(match[1]) * scale

    def is_output(self, cell, pin):
        return pin in self.functions.get(cell, {}) or pin in ("Q", "QN", "GCLK", "CON", "SN")

    def in_kit(self, cell):
        return FLAVOR.search(cell) is not None

    def subcircuit(self, cell):
        if cell not in self.subcircuits:
            flavor = FLAVOR.search(cell)
            if not flavor:
                raise Failure(f"{cell} is not a cell of the kit")
            read = noise_margin.read_subcircuits(self.flavors[flavor[1]], [cell])
            self.subcircuits[cell] = read[cell]
        return self.subcircuits[cell]

    def pins(self, cell):
        return self.subcircuit(cell)["pins"]

    def text(self, cells):
        return "".join(noise_margin.spice_subcircuit(cell, self.subcircuit(cell)) for cell in sorted(cells))

    def output_fins(self, cell, pin):
        total = 0
        for words in self.subcircuit(cell)["devices"]:
            if pin in (words[1], words[3]):
                settings = dict(word.lower().split("=", 1) for word in words[6:])
                total += int(settings["nfin"])
        return total

    def holding_inputs(self, cell, output, level):
        # Every input state that holds the output at the level
        function = self.functions.get(cell, {}).get(output)
        if function is None:
            raise Failure(f"{cell}/{output} has no Liberty function, so its holding state is unknown")
        inputs = [pin for pin in self.pins(cell) if pin not in SUPPLY_PINS and pin != output]
        expression = function
        for pattern, replacement in ((r"!", " not "), (r"\*", " and "), (r"\+", " or "), (r"\^", " != ")):
            expression = re.sub(pattern, replacement, expression)
        names = set(re.findall(r"[A-Za-z_]\w*", expression)) - {"not", "and", "or"}
        if not names <= set(inputs):
            raise Failure(f"{cell}/{output}: function {function!r} names pins {sorted(names - set(inputs))}")
        states = []
        for values in itertools.product((0, 1), repeat=len(inputs)):
            state = dict(zip(inputs, values))
            if int(bool(eval(expression, {}, state))) == level:
                states.append(state)
        if not states:
            raise Failure(f"{cell}/{output} never holds {level}")
        return states

    def family(self, cell, output):
        # Cells of the same function and flavour, stronger first at the end
        match = re.match(r"^(.*?)x(\d+\w*?)_ASAP7_75t_(R|L|SL)$", cell)
        if not match:
            return []
        base, flavor = match[1], match[3]
        text = open(self.flavors[flavor]).read()
        names = re.findall(rf"^\.SUBCKT\s+({re.escape(base)}x\w+_ASAP7_75t_{flavor})\s", text, re.M | re.I)
        found = []
        for name in names:
            if re.search(r"x\d*p\d", name):
                continue
            if self.pins(name) != self.pins(cell):
                continue
            found.append((self.output_fins(name, output), name))
        return [name for _, name in sorted(found)]


# ----------------------------------------------------------------------
# Receivers' margins
# ----------------------------------------------------------------------

class Margins:
    def __init__(self, path):
        data = json.load(open(path))
        self.path = path
        self.vdd = float(data["vdd"])
        self.temperature = float(data["temperature"])
        self.table = {}
        for row in data["receivers"]:
            flavor = FLAVOR.search(row["cell"])
            if not flavor:
                raise Failure(f"{path}: receiver {row['cell']} has no flavour")
            kind = FLAVOR.sub("", row["cell"])
            self.table[(kind, row["pin"], flavor[1])] = (float(row["NML"]), float(row["NMH"]))
        if not self.table:
            raise Failure(f"{path} holds no receiver")
        for margin in self.table.values():
            if not all(0 < value < self.vdd for value in margin):
                raise Failure(f"{path}: margin {margin} out of range")
        self.smallest = (min(value[0] for value in self.table.values()),
                         min(value[1] for value in self.table.values()))

    def kind(self, cell, pin):
        # Larger cells share the x1 cell's input stage ratio.
        flavor = FLAVOR.search(cell)
        stem = FLAVOR.sub("", cell)
        if flavor:
            if re.match(r"^ICGx", stem) and pin in ("ENA", "SE", "CLK"):
                key = ("ICGx1", pin, flavor[1])
            elif re.match(r"^(SDFH|DFFH)", stem) and pin in ("CLK", "SE"):
                key = ("SDFHx1", "SE" if pin == "SE" else "CLK", flavor[1])
            elif re.match(r"^(BUF|INV|HB|CKINV)", stem) and pin == "A":
                key = ("INVx1", "A", flavor[1])
            else:
                key = None
            if key in self.table:
                return f"{key[0]} {key[1]} {key[2]}", self.table[key]
        return "smallest", self.smallest


# ----------------------------------------------------------------------
# Aggressor edges
# ----------------------------------------------------------------------

def read_slews(path):
    if not os.path.isfile(path):
        raise Failure(f"no slew table {path}")
    slews = {}
    corner = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if line.startswith("#"):
                match = re.match(r"# corner (\w+)", line)
                if match:
                    corner = match[1]
                continue
            words = line.rstrip("\n").split("\t")
            if len(words) != 4:
                raise Failure(f"{path}:{number}: unparsed line {line.strip()!r}")
            if words[1] == "-":
                continue
            try:
                slews[words[0]] = (float(words[1]) * 1e-12, float(words[2]) * 1e-12)
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed line {line.strip()!r}")
    if corner is None or not slews:
        raise Failure(f"{path}: no corner line or no slews")
    return corner, slews


def slew_window(patterns):
    # Fraction of the swing that the Liberty slew spans
    paths = sorted({path for pattern in patterns for path in glob.glob(pattern)})
    if not paths:
        raise Failure(f"no Liberty file matches {patterns}")
    found = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            head = file.read(20000)
        values = []
        for key in ("slew_lower_threshold_pct_rise", "slew_upper_threshold_pct_rise",
                    "slew_lower_threshold_pct_fall", "slew_upper_threshold_pct_fall", "slew_derate_from_library"):
            match = re.search(rf"{key}\s*:\s*([\d.]+)", head)
            if not match:
                raise Failure(f"{path} gives no {key}")
            values.append(float(match[1]))
        found.add(tuple(values))
    if len(found) != 1:
        raise Failure(f"slew thresholds differ between {patterns}")
    low_rise, high_rise, low_fall, high_fall, derate = found.pop()
    if (low_rise, high_rise) != (low_fall, high_fall):
        raise Failure("rise and fall slew thresholds differ")
    return (high_rise - low_rise) / 100.0 / derate


# ----------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------

def node_names(nodes):
    return {node: f"w{index}" for index, node in enumerate(sorted(nodes))}


class Victim:
    """One net's coupled RC, its holding driver and its receivers."""

    def __init__(self, net, parasitics, netlist, cells, margins, quiet, slews, port_driver):
        self.net = net
        self.nodes = node_names(parasitics.nodes(net))
        self.resistors = parasitics.resistors[net]
        self.ground = dict(parasitics.ground[net])
        self.aggressors = defaultdict(list)
        self.quiet_coupled = 0.0
        self.self_coupled = 0.0
        for (own, other), (other_net, value) in parasitics.couplings[net].items():
            if other_net == net:
                self.ground[own] = self.ground.get(own, 0.0) + value
                self.self_coupled += value
            elif other_net in quiet:
                self.ground[own] = self.ground.get(own, 0.0) + value
                self.quiet_coupled += value
            else:
                self.aggressors[other_net].append((own, value))
        if not self.resistors and len(self.nodes) > 1:
            raise Failure(f"{net} has {len(self.nodes)} nodes and no resistance")
        missing = sorted(name for name in self.aggressors if name not in slews)
        if missing:
            raise Failure(f"aggressors of {net} have no slew: {missing[:5]}")
        self.slews = {name: slews[name] for name in self.aggressors}

        # Driver and receivers from the SPEF's connections
        self.driver = None
        self.receivers = []
        for place, direction in parasitics.directions[net].items():
            instance, pin = place
            node = self.nodes[parasitics.pin_node(net, place)]
            if not instance:
                if direction != "I":
                    raise Failure(f"{net}: output port {pin} is not judged as a receiver")
                self.driver = {"cell": port_driver, "pin": "Y", "node": node, "instance": f"port {pin}"}
                continue
            cell, pins = netlist.instances.get(instance, (None, None))
            if cell is None:
                raise Failure(f"{net}: instance {instance} is not in the netlist")
            if pins.get(pin) != net:
                raise Failure(f"{net}: the netlist connects {instance}/{pin} to {pins.get(pin)}")
            if direction == "O":
                if self.driver is not None:
                    raise Failure(f"{net} has two drivers")
                self.driver = {"cell": cell, "pin": pin, "node": node, "instance": instance}
            elif direction == "I":
                kind, margin = margins.kind(cell, pin)
                if cells.in_kit(cell):
                    model = "cell"
                elif (cell, pin) in cells.pin_caps:
                    model = "pin"
                else:
                    raise Failure(f"{net}: receiver {cell}/{pin} is neither a kit cell nor in Liberty")
                self.receivers.append({"cell": cell, "pin": pin, "node": node, "instance": instance,
                                       "kind": kind, "margin": margin, "model": model})
            else:
                raise Failure(f"{net}: pin {instance}/{pin} has direction {direction}")
        if self.driver is None:
            raise Failure(f"{net} has no driver")
        if not self.receivers:
            raise Failure(f"{net} has no receiver")

    def coupled(self):
        return sum(value for items in self.aggressors.values() for _, value in items)

    def worst_aggressors(self, count=3):
        sums = {name: sum(value for _, value in items) for name, items in self.aggressors.items()}
        return sorted(sums.items(), key=lambda item: -item[1])[:count]

    def deck(self, title, kit, cells, vdd, temperature, direction, state, driver_cell, slope, scale, window):
        lines = [f"* {title}",
                 f".include {kit}/models/ngspice/7nm_SS.pm",
                 f".include cells.sp",
                 f".temp {temperature}",
                 f"vdd vdd 0 {vdd}"]

        # Wire
        for index, (first, second, value) in enumerate(self.resistors):
            lines.append(f"r{index} {self.nodes[first]} {self.nodes[second]} {max(value, 1e-3):.6g}")
        grounded = defaultdict(float, self.ground)
        for items in self.aggressors.values():
            for own, value in items:
                grounded[own] += value * (1 - scale)
        for index, (node, value) in enumerate(sorted(grounded.items())):
            if value > 0:
                lines.append(f"cg{index} {self.nodes[node]} 0 {value:.6e}")

        # Aggressors, all at once, each at its own slope up to the supply
        longest = 0.0
        for number, (name, items) in enumerate(sorted(self.aggressors.items())):
            slew = self.slews[name][0 if direction == "rise" else 1]
            ramp = max(vdd / slope(slew), 0.1e-12)
            longest = max(longest, ramp)
            low, high = ("0", f"{vdd}") if direction == "rise" else (f"{vdd}", "0")
            lines.append(f"va{number} a{number} 0 pwl(0 {low} {START_S:.4e} {low} {START_S + ramp:.4e} {high})")
            for index, (own, value) in enumerate(items):
                if value * scale > 0:
                    lines.append(f"cc{number}_{index} {self.nodes[own]} a{number} {value * scale:.6e}")

        # Holding driver
        pins = cells.pins(driver_cell)
        connections = []
        for pin in pins:
            if pin == "VDD":
                connections.append("vdd")
            elif pin == "VSS":
                connections.append("0")
            elif pin == self.driver["pin"]:
                connections.append(self.driver["node"])
            elif pin in state:
                connections.append("vdd" if state[pin] else "0")
            else:
                raise Failure(f"{driver_cell}: pin {pin} has no holding value")
        lines.append(f"xdrive {' '.join(connections)} {driver_cell}")

        # Receivers: kit cells whole, once per instance, with their other
        # inputs low and outputs open
        placed = {}
        for receiver in self.receivers:
            placed.setdefault(receiver["instance"], []).append(receiver)
        for index, (instance, group) in enumerate(sorted(placed.items())):
            cell = group[0]["cell"]
            if group[0]["model"] == "pin":
                for number, receiver in enumerate(group):
                    value = cells.pin_caps[(cell, receiver["pin"])]
                    lines.append(f"cr{index}_{number} {receiver['node']} 0 {value:.6e}")
                continue
            on_net = {receiver["pin"]: receiver["node"] for receiver in group}
            connections = []
            for pin in cells.pins(cell):
                if pin == "VDD":
                    connections.append("vdd")
                elif pin == "VSS":
                    connections.append("0")
                elif pin in on_net:
                    connections.append(on_net[pin])
                elif cells.is_output(cell, pin):
                    connections.append(f"open{index}_{pin.lower()}")
                else:
                    connections.append("0")
            lines.append(f"xr{index} {' '.join(connections)} {cell}")

        stop = START_S + longest + window
        probes = " ".join(f"v({receiver['node']})" for receiver in self.receivers)
        lines += [f".tran 0.1p {stop:.4e} 0 0.5p",
                  ".control",
                  "run",
                  f"wrdata {{name}}.dat {probes}",
                  ".endc",
                  ".end"]
        return "\n".join(lines) + "\n", stop


def read_waves(path, count):
    if not os.path.isfile(path):
        raise Failure(f"ngspice wrote no {path}")
    try:
        data = np.loadtxt(path, ndmin=2)
    except ValueError as error:
        raise Failure(f"{path}: {error}")
    if data.shape[1] != 2 * count or data.shape[0] < 20:
        raise Failure(f"{path}: {data.shape[1]} columns and {data.shape[0]} rows, expected {2 * count} columns")
    return data[:, 0], data[:, 1::2]


def simulate(job):
    folder, name, text, direction, count = job
    noise_margin.run_deck(folder, name, text.replace("{name}", name))
    time, waves = read_waves(os.path.join(folder, f"{name}.dat"), count)
    before = time <= START_S
    if not before.any():
        raise Failure(f"{name}: no point before the aggressors move")
    base = waves[before][-1]
    moved = waves - base if direction == "rise" else base - waves
    peaks = moved.max(axis=0)
    last = moved[-1]
    if np.any(last > 0.5 * peaks + 1e-3):
        raise Failure(f"{name}: the glitch has not decayed by the end of the window")
    return peaks, base


# ----------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------

class Judge:
    def __init__(self, args, kit, cells, margins, slope, folder, pool):
        self.args = args
        self.kit = kit
        self.cells = cells
        self.margins = margins
        self.slope = slope
        self.folder = folder
        self.pool = pool

    def run(self, victim, driver_cell, scale, directions=("rise", "fall"), tag="judge"):
        jobs = []
        labels = []
        for direction in directions:
            level = 0 if direction == "rise" else 1
            states = self.cells.holding_inputs(driver_cell, victim.driver["pin"], level)
            for number, state in enumerate(states):
                name = re.sub(r"[^\w]", "_", f"{victim.net}_{tag}_{direction}_{number}")
                text, _ = victim.deck(f"{victim.net}: held {'low' if level == 0 else 'high'} by {driver_cell}"
                                      f" ({', '.join(f'{pin}={value}' for pin, value in state.items())}),"
                                      f" aggressors {direction} at once",
                                      self.kit, self.cells, self.margins.vdd, self.margins.temperature,
                                      direction, state, driver_cell, self.slope, scale, SETTLE_S)
                jobs.append((self.folder, name, text, direction, len(victim.receivers)))
                labels.append((direction, state))
        results = list(self.pool.map(simulate, jobs))

        # Worst receiver over the states, by its peak over its margin
        worst = {}
        for (direction, state), (peaks, base) in zip(labels, results):
            for receiver, peak in zip(victim.receivers, peaks):
                margin = receiver["margin"][0 if direction == "rise" else 1]
                ratio = peak / margin
                if direction not in worst or ratio > worst[direction]["ratio"]:
                    worst[direction] = {"ratio": ratio, "peak": peak, "margin": margin, "receiver": receiver,
                                        "state": state, "base": base}
        return worst

    def mend_driver(self, victim, failing):
        current = victim.driver["cell"]
        family = self.cells.family(current, victim.driver["pin"])
        if current not in family:
            return None, "no stronger cell of the same function"
        for cell in family[family.index(current) + 1:]:
            worst = self.run(victim, cell, 1.0, failing, tag=f"mend_{cell}")
            top = max(worst.values(), key=lambda entry: entry["ratio"])
            if top["ratio"] <= 1:
                return cell, f"{top['peak'] * 1e3:.1f} of {top['margin'] * 1e3:.0f} mV"
        return None, f"none up to {family[-1]}"

    def mend_coupling(self, victim, failing):
        # Largest share of today's coupling that passes, by bisection
        low, high = 0.0, 1.0
        for step in range(7):
            middle = (low + high) / 2
            worst = self.run(victim, victim.driver["cell"], middle, failing, tag=f"scale{step}")
            if all(entry["ratio"] <= 1 for entry in worst.values()):
                low = middle
            else:
                high = middle
        return low


def quiet_nets(parasitics, netlist):
    nets = set(netlist.supplies) | parasitics.supplies
    nets |= {net for net in parasitics.nets if glitch_screen.SUPPLY.match(net)}
    for _, (cell, pins) in netlist.instances.items():
        if glitch_screen.TIE.match(cell):
            nets.update(pins.values())
    return nets


def main():
    parser = argparse.ArgumentParser(description="Circuit simulation of every net over the glitch screen")
    parser.add_argument("--screen-csv", required=True)
    parser.add_argument("--screen-report", required=True)
    parser.add_argument("--screen-status", type=int, required=True, help="exit status of the screen")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module")
    parser.add_argument("--margins", required=True, help="noise_margin.py's JSON")
    parser.add_argument("--slews", required=True, help="glitch_slews.tcl's table")
    parser.add_argument("--slew-liberty", nargs="+", required=True,
                        help="Liberty globs of the slews' corner, for its voltage and slew thresholds")
    parser.add_argument("--liberty", nargs="+", required=True,
                        help="Liberty globs for cell functions and the pins of cells outside the kit")
    parser.add_argument("--kit", help="ASAP7 kit folder (default $PDK_ROOT/asap7)")
    parser.add_argument("--port-driver", default="BUFx4_ASAP7_75t_R", help="the SDC's driving cell")
    parser.add_argument("--build-dir", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--mend", action="store_true", help="size the mend of every failing net")
    parser.add_argument("--csv")
    args = parser.parse_args()

    os.environ["OMP_NUM_THREADS"] = "1"
    try:
        nets = screened_nets(args.screen_csv, args.screen_report, args.screen_status)
        margins = Margins(args.margins)
        kit = noise_margin.find_kit(args.kit)
        conditions = {noise_margin.corner_conditions(pattern)[:2] for pattern in args.slew_liberty}
        if len(conditions) != 1:
            raise Failure(f"the edge corner's Liberty files disagree: {sorted(conditions)}")
        edge_vdd, _ = conditions.pop()
        window = slew_window(args.slew_liberty)
        corner, slews = read_slews(args.slews)
        folder = os.path.abspath(args.build_dir)
        os.makedirs(folder, exist_ok=True)
        noise_margin.write_spiceinit(folder, kit)

        print(f"screen         {args.screen_report}: {len(nets)} nets over the threshold"
              f" (status {args.screen_status})")
        print(f"margins        {args.margins} ({len(margins.table)} receivers,"
              f" SS {margins.vdd:.3f} V, {margins.temperature:g} C)")
        print(f"edges          {args.slews}: {len(slews)} nets at {corner.upper()}"
              f" ({edge_vdd:.3f} V, slew over {window * 100:.0f}% of the swing)")
        if not nets:
            print()
            print("PASS: no net over the screen, nothing to judge")
            return 0

        # Every aggressor rises at the steepest slope the timer gives, up
        # to the victim corner's supply.
        def slope(slew):
            return window * edge_vdd / max(slew, 1e-15)

        parasitics = Parasitics(args.spef, nets)
        netlist = glitch_screen.Netlist(args.netlist, args.module or design_of(args.spef))
        cells = Cells(kit, args.liberty)
        quiet = quiet_nets(parasitics, netlist)

        victims = {}
        for net in sorted(nets):
            victim = Victim(net, parasitics, netlist, cells, margins, quiet, slews, args.port_driver)
            expected = nets[net]["switching_fF"]
            got = victim.coupled() * 1e15
            if abs(got - expected) > 0.002 + 0.01 * expected:
                raise Failure(f"{net}: {got:.3f} fF of switching coupling read node by node,"
                              f" the screen has {expected:.3f} fF")
            victims[net] = victim

        used = {victim.driver["cell"] for victim in victims.values()}
        used |= {receiver["cell"] for victim in victims.values() for receiver in victim.receivers
                 if receiver["model"] == "cell"}
        if args.mend:
            for victim in victims.values():
                used.update(cells.family(victim.driver["cell"], victim.driver["pin"]))
        with open(os.path.join(folder, "cells.sp"), "w") as file:
            file.write("* transistors of the kit's cell netlists, as OSDI devices\n")
            file.write(cells.text(used))

        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            judge = Judge(args, kit, cells, margins, slope, folder, pool)
            results = {}
            for net, victim in victims.items():
                results[net] = judge.run(victim, victim.driver["cell"], 1.0)

            failing = {net for net, worst in results.items() if any(entry["ratio"] > 1 for entry in worst.values())}
            mends = {}
            if args.mend:
                for net in sorted(failing):
                    directions = tuple(direction for direction, entry in results[net].items() if entry["ratio"] > 1)
                    stronger, note = judge.mend_driver(victims[net], directions)
                    scale = judge.mend_coupling(victims[net], directions)
                    mends[net] = {"driver": stronger, "driver_note": note, "scale": scale}
    except ERRORS + (subprocess.TimeoutExpired, OSError, ValueError, KeyError) as error:
        print(f"glitch_judge: FAIL: {error}", file=sys.stderr)
        return 1

    # Report
    print(f"corners        holding driver, receivers and margins at SS ({margins.vdd:.2f} V,"
          f" {margins.temperature:g} C); aggressor slopes at {corner.upper()}; wires as extracted")
    print()
    print(f"{'net':<24} {'class':<14} {'driver':<22} {'Cc fF':>6} {'share':>6} {'rise mV':>8} {'NML':>5}"
          f" {'fall mV':>8} {'NMH':>5}  {'receiver (worst)':<22} verdict  aggressors fF/ps")
    rows = []
    for net in sorted(victims, key=lambda net: (nets[net]["classes"][0], -max(
            entry["ratio"] for entry in results[net].values()))):
        victim = victims[net]
        worst = results[net]
        verdict = "FAIL" if net in failing else "PASS"
        top = max(worst.values(), key=lambda entry: entry["ratio"])
        aggressors = " ".join(f"{name}:{value * 1e15:.3f}/{min(victim.slews[name]) * 1e12:.1f}"
                              for name, value in victim.worst_aggressors())
        print(f"{net:<24} {'+'.join(nets[net]['classes']):<14} {victim.driver['cell']:<22}"
              f" {victim.coupled() * 1e15:6.3f} {nets[net]['share']:6.3f}"
              f" {worst['rise']['peak'] * 1e3:8.1f} {worst['rise']['margin'] * 1e3:5.0f}"
              f" {worst['fall']['peak'] * 1e3:8.1f} {worst['fall']['margin'] * 1e3:5.0f}"
              f"  {top['receiver']['kind']:<22} {verdict:<8} {aggressors}")
        rows.append((net, victim, worst, verdict, aggressors))

    unlisted = sorted({receiver["cell"] + "/" + receiver["pin"] for victim in victims.values()
                       for receiver in victim.receivers if receiver["kind"] == "smallest"})
    if unlisted:
        print(f"receivers outside the margin table, held to the smallest margin"
              f" ({margins.smallest[0] * 1e3:.0f} / {margins.smallest[1] * 1e3:.0f} mV): {', '.join(unlisted)}")
    print("peak = largest move of a receiver's input, victim held low with every aggressor rising (rise)"
          " or held high with every aggressor falling (fall), worst holding input state")

    if mends:
        print()
        print(f"{'failing net':<24} {'driver':<22} {'passes with':<22} {'peak then':<18} {'coupling that passes':>20}")
        for net in sorted(mends):
            mend = mends[net]
            print(f"{net:<24} {victims[net].driver['cell']:<22} {mend['driver'] or '-':<22} {mend['driver_note']:<18}"
                  f" {mend['scale'] * 100:19.0f}%")
        print("coupling that passes = largest share of every switching coupling, the rest grounded, at which the"
              " net passes with its own driver")

    if args.csv:
        with open(args.csv, "w", newline="") as file:
            writer = csv.writer(file)
            writer.writerow(["net", "classes", "driver", "coupled_fF", "share", "rise_mV", "nml_mV", "rise_receiver",
                             "fall_mV", "nmh_mV", "fall_receiver", "verdict", "aggressors", "mend_driver",
                             "mend_coupling"])
            for net, victim, worst, verdict, aggressors in rows:
                mend = mends.get(net, {})
                writer.writerow([net, "+".join(nets[net]["classes"]), victim.driver["cell"],
                                 f"{victim.coupled() * 1e15:.4f}", f"{nets[net]['share']:.5f}",
                                 f"{worst['rise']['peak'] * 1e3:.2f}", f"{worst['rise']['margin'] * 1e3:.1f}",
                                 f"{worst['rise']['receiver']['instance']}/{worst['rise']['receiver']['pin']}",
                                 f"{worst['fall']['peak'] * 1e3:.2f}", f"{worst['fall']['margin'] * 1e3:.1f}",
                                 f"{worst['fall']['receiver']['instance']}/{worst['fall']['receiver']['pin']}",
                                 verdict, aggressors, mend.get("driver") or mend.get("driver_note", ""),
                                 f"{mend['scale']:.3f}" if mend else ""])

    print()
    if failing:
        print(f"FAIL: {len(failing)} of {len(victims)} nets over the screen glitch past their receiver's margin")
        return 1
    print(f"PASS: every one of the {len(victims)} nets over the screen stays inside its receiver's margin")
    return 0


def design_of(path):
    with open(path) as file:
        for line in file:
            if line.startswith("*DESIGN"):
                return line.split(None, 1)[1].strip().strip('"')
            if line.startswith("*D_NET"):
                break
    raise Failure(f"{path}: no *DESIGN")


if __name__ == "__main__":
    sys.exit(main())
