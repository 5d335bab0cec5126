#!/usr/bin/env python3
# ======================================================================
# glitch_screen.py: coupled share of glitch-sensitive nets
# ======================================================================

import argparse
import csv
import glob
import gzip
import json
import re
import sys
from collections import defaultdict

CLASSES    = ["clock", "reset", "scan_en", "enable", "strobe"]
REPEATER   = re.compile(r"^(BUF|INV|CKINV|HB\d)")
CLOCK_GATE = re.compile(r"^ICG")
TIE        = re.compile(r"^TIE(HI|LO)")
ASYNC_PIN  = re.compile(r"^(RESET|SET|CLR|PRE)N?$", re.I)
SUPPLY     = re.compile(r"^(VDD|VSS|VPWR|VGND|VCC|GND)$", re.I)
UNITS_FF   = {"FF": 1.0, "PF": 1e3, "NF": 1e6, "UF": 1e9}


class Failure(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# ----------------------------------------------------------------------
# SPEF
# ----------------------------------------------------------------------

class Spef:
    def __init__(self, path):
        self.path = path
        self.design = None
        self.scale = None
        self.nets = set()
        self.supplies = set()
        self.pins = {}
        self.header_total = {}
        self.ground = defaultdict(float)
        self.coupling = defaultdict(lambda: defaultdict(float))
        self.pairs = 0
        self.read()

    def read(self):
        names = {}
        raw_pairs = []
        section = None
        net = None
        delimiter = ":"

        def name_of(token):
            return unescape(names.get(token, token))

        with open(self.path) as file:
            for number, line in enumerate(file, 1):
                words = line.split()
                if not words or words[0].startswith("//"):
                    continue
                key = words[0]
                where = f"{self.path}:{number}"

                if key == "*D_NET":
                    if self.scale is None or len(words) < 3:
                        raise Failure(f"{where}: *D_NET before *C_UNIT, or without a total")
                    net = name_of(words[1])
                    self.nets.add(net)
                    self.header_total[net] = float(words[2])
                    section = "net"
                    continue
                if key == "*R_NET":
                    raise Failure(f"{where}: reduced net (*R_NET) is not read")
                if section in ("net", "conn", "cap", "res", "induc"):
                    if key == "*CONN":
                        section = "conn"
                    elif key == "*CAP":
                        section = "cap"
                    elif key == "*RES":
                        section = "res"
                    elif key == "*INDUC":
                        section = "induc"
                    elif key == "*END":
                        section = None
                        net = None
                    elif section == "conn" and key in ("*I", "*P"):
                        node = words[1]
                        if key == "*I":
                            if delimiter not in node:
                                raise Failure(f"{where}: pin without '{delimiter}': {line.strip()}")
                            instance, pin = node.rsplit(delimiter, 1)
                            self.pins[(name_of(instance), unescape(pin))] = net
                        else:
                            self.pins[("", name_of(node))] = net
                    elif section == "cap" and len(words) == 3:
                        self.ground[net] += float(words[2]) * self.scale
                    elif section == "cap" and len(words) == 4:
                        raw_pairs.append((net, words[1], words[2], float(words[3]) * self.scale))
                    elif section in ("res", "induc") and len(words) == 4:
                        pass
                    else:
                        raise Failure(f"{where}: unparsed line in *D_NET {net}: {line.strip()}")
                    continue

                if key == "*NAME_MAP":
                    section = "names"
                elif key == "*PORTS":
                    section = "ports"
                elif key in ("*POWER_NETS", "*GROUND_NETS"):
                    section = "supplies"
                elif key == "*DESIGN":
                    self.design = line.split(None, 1)[1].strip().strip('"')
                elif key == "*C_UNIT":
                    if len(words) != 3 or words[2].upper() not in UNITS_FF:
                        raise Failure(f"{where}: unknown capacitance unit {line.strip()}")
                    self.scale = float(words[1]) * UNITS_FF[words[2].upper()]
                elif key == "*DELIMITER":
                    delimiter = words[1]
                elif key in ("*SPEF", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
                             "*BUS_DELIMITER", "*T_UNIT", "*R_UNIT", "*L_UNIT"):
                    section = None
                elif section == "names" and key.startswith("*") and len(words) == 2:
                    names[key] = words[1]
                elif section == "ports" and len(words) >= 2:
                    continue
                elif section == "supplies":
                    self.supplies.update(name_of(word) for word in words)
                else:
                    raise Failure(f"{where}: unparsed line: {line.strip()}")

        if self.scale is None:
            raise Failure(f"{self.path}: no *C_UNIT")
        if not self.nets:
            raise Failure(f"{self.path}: no *D_NET")

        # Either node of a pair may be the net's own
        for net, first, second, value in raw_pairs:
            ends = (resolve(self, first, delimiter, names), resolve(self, second, delimiter, names))
            if net not in ends:
                raise Failure(f"{self.path}: coupling {first} {second} in *D_NET {net} touches neither of its nodes")
            other = ends[1] if ends[0] == net else ends[0]
            if other == net:
                self.ground[net] += value
                continue
            self.coupling[net][other] += value
            self.pairs += 1

        # A pair listed under one of its nets only is mirrored to the other
        for net, others in list(self.coupling.items()):
            for other, value in list(others.items()):
                if net not in self.coupling[other]:
                    self.coupling[other][net] = value

    def pair_summary(self):
        values = [value for others in self.coupling.values() for value in others.values()]
        small = sum(1 for value in values if value < 0.1)
        return (f"{self.pairs} entries, {len(values) // 2} net pairs, smallest pair {min(values, default=0):.3f} fF,"
                f" {small // 2} pairs under 0.1 fF")

    def total(self, net):
        return self.ground[net] + sum(self.coupling[net].values())


def resolve(spef, node, delimiter, names):
    if delimiter in node:
        prefix, suffix = node.rsplit(delimiter, 1)
        prefix = unescape(names.get(prefix, prefix))
        if suffix.isdigit() and prefix in spef.nets:
            return prefix
        net = spef.pins.get((prefix, unescape(suffix)))
        if net is not None:
            return net
    else:
        name = unescape(names.get(node, node))
        if name in spef.nets:
            return name
        net = spef.pins.get(("", name))
        if net is not None:
            return net
    raise Failure(f"{spef.path}: coupling node {node} is on no net")


# ----------------------------------------------------------------------
# Verilog netlist
# ----------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")


class Netlist:
    def __init__(self, path, module):
        self.path = path
        self.module = None
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.supplies = set()
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        self.parse(tokens, module)
        if self.module is None:
            raise Failure(f"{path}: no module {module}")
        self.connections = defaultdict(list)
        for instance, (_, pins) in self.instances.items():
            for pin, net in pins.items():
                self.connections[net].append((instance, pin))

    def input_bits(self):
        for port, direction in self.ports.items():
            if direction != "input":
                continue
            width = self.widths.get(port)
            if width is None:
                yield port
            else:
                yield from (f"{port}[{index}]" for index in range(min(width), max(width) + 1))

    def parse(self, tokens, wanted):
        position = 0
        count = len(tokens)

        def take(expected=None):
            nonlocal position
            if position >= count:
                raise Failure(f"{self.path}: file ends inside a statement")
            token = tokens[position]
            if expected is not None and token != expected:
                raise Failure(f"{self.path}: expected {expected!r}, found {token!r} near token {position}")
            position += 1
            return token

        def ident(token):
            return token[1:] if token.startswith("\\") else token

        def range_of():
            take("[")
            high = int(take())
            take(":")
            low = int(take())
            take("]")
            return high, low

        def bits(name):
            width = self.widths.get(name)
            if width is None:
                return [name]
            high, low = width
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]

        def expression():
            token = take()
            if token == "{":
                items = []
                while True:
                    items.extend(expression())
                    token = take()
                    if token == "}":
                        return items
                    if token != ",":
                        raise Failure(f"{self.path}: bad concatenation near token {position}")
            if "'" in token:
                width = int(token.split("'")[0] or 1)
                return [None] * width
            name = ident(token)
            if position < count and tokens[position] == "[":
                take("[")
                high = int(take())
                if tokens[position] == ":":
                    take(":")
                    low = int(take())
                    take("]")
                    step = -1 if high >= low else 1
                    return [f"{name}[{index}]" for index in range(high, low + step, step)]
                take("]")
                return [f"{name}[{high}]"]
            return bits(name)

        inside = False
        while position < count:
            token = take()
            if token == "module":
                name = ident(take())
                inside = name == wanted
                if inside:
                    self.module = name
                while take() != ";":
                    pass
                continue
            if token == "endmodule":
                inside = False
                continue
            if not inside:
                continue
            if token in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                width = range_of() if tokens[position] == "[" else None
                while True:
                    name = ident(take())
                    if width:
                        self.widths[name] = width
                    if token in ("input", "output", "inout"):
                        self.ports[name] = token
                    if token.startswith("supply"):
                        self.supplies.add(name)
                    separator = take()
                    if separator == ";":
                        break
                    if separator != ",":
                        raise Failure(f"{self.path}: bad declaration of {name}")
                continue
            if token == "assign":
                raise Failure(f"{self.path}: assign statements are not read (near token {position})")
            cell = ident(token)
            instance = ident(take())
            take("(")
            pins = {}
            while tokens[position] != ")":
                take(".")
                pin = ident(take())
                take("(")
                connected = []
                if tokens[position] != ")":
                    connected = expression()
                take(")")
                if tokens[position] == ",":
                    take(",")
                for index, net in enumerate(connected):
                    if net is not None:
                        pins[pin if len(connected) == 1 else f"{pin}[{len(connected) - 1 - index}]"] = net
            take(")")
            take(";")
            self.instances[instance] = (cell, pins)


# ----------------------------------------------------------------------
# Liberty pin capacitance
# ----------------------------------------------------------------------

LIBERTY = re.compile(r"(\w+)\s*\(([^()]*)\)\s*\{|\bcapacitance\s*:\s*([-\d.eE+]+)|\bdirection\s*:\s*(\w+)|(\})"
                     r"|capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)")


class Liberty:
    def __init__(self, patterns):
        self.pins = {}
        self.paths = sorted({path for pattern in patterns for path in glob.glob(pattern)})
        if not self.paths:
            raise Failure(f"no Liberty file matches {patterns}")
        for path in self.paths:
            self.read(path)

    def read(self, path):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        scale = None
        stack = []
        found = {}
        for match in LIBERTY.finditer(text):
            group, name, value, direction, close, unit_value, unit = match.groups()
            if group:
                stack.append([group, name.strip().strip('"'), None, None])
            elif close:
                if not stack:
                    raise Failure(f"{path}: unbalanced braces")
                kind, name, capacitance, way = stack.pop()
                cell = next((entry[1] for entry in reversed(stack) if entry[0] == "cell"), None)
                if kind not in ("pin", "bus") or not cell:
                    continue
                if way is None and stack and stack[-1][0] in ("bus", "bundle"):
                    way = stack[-1][3]
                if way is None:
                    raise Failure(f"{path}: pin {cell}/{name} has no direction")
                found[(cell, name if kind == "pin" else name + "[*]")] = (way, capacitance)
            elif unit_value:
                scale = float(unit_value) * UNITS_FF[unit.upper()]
            elif stack and value is not None:
                stack[-1][2] = float(value)
            elif stack and direction:
                stack[-1][3] = direction
        if stack:
            raise Failure(f"{path}: unbalanced braces")
        if scale is None:
            raise Failure(f"{path}: no capacitive_load_unit")
        if not found:
            raise Failure(f"{path}: no cell pins")
        for key, (way, capacitance) in found.items():
            self.pins[key] = (way, None if capacitance is None else capacitance * scale)

    def count(self, way, with_value=True):
        return sum(1 for pin_way, value in self.pins.values()
                   if pin_way == way and (value is not None or not with_value))

    def lookup(self, cell, pin):
        keys = [(cell, pin)] + ([(cell, pin.split("[")[0] + "[*]")] if "[" in pin else [])
        return next((self.pins[key] for key in keys if key in self.pins), None)


def pin_capacitance(design, liberty, net):
    # Loads and the driver's output pin. A pin that Liberty lacks, or a
    # driver pin without a capacitance, is counted as 0, which only raises
    # the share.
    loads = driver = 0.0
    unknown = []
    bare = []
    for instance, pin in design.connections.get(net, []):
        cell = design.cell(instance)
        entry = liberty.lookup(cell, pin)
        if entry is None:
            unknown.append(f"{cell}/{pin}")
            continue
        way, value = entry
        if way == "input":
            if value is None:
                unknown.append(f"{cell}/{pin}")
            else:
                loads += value
        elif value is None:
            bare.append(f"{cell}/{pin}")
        else:
            driver += value
    return loads, driver, unknown, bare


# ----------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------

class Design:
    def __init__(self, netlist):
        self.netlist = netlist
        self.instances = netlist.instances
        self.connections = netlist.connections

    def cell(self, instance):
        return self.instances[instance][0]

    def forward(self, seeds, through_gates=False):
        found = set()
        waiting = list(seeds)
        while waiting:
            net = waiting.pop()
            if net in found:
                continue
            found.add(net)
            for instance, pin in self.connections.get(net, []):
                cell, pins = self.instances[instance]
                if REPEATER.match(cell) and pin == "A" and "Y" in pins:
                    waiting.append(pins["Y"])
                elif through_gates and CLOCK_GATE.match(cell) and pin == "CLK" and "GCLK" in pins:
                    waiting.append(pins["GCLK"])
        return found

    def backward(self, net):
        chain = [net]
        while True:
            drivers = [instance for instance, pin in self.connections.get(net, [])
                       if pin == "Y" and REPEATER.match(self.cell(instance))]
            if not drivers:
                return chain
            net = self.instances[drivers[0]][1].get("A")
            if net is None or net in chain:
                return chain
            chain.append(net)

    def pin_nets(self, instance_pattern, pin_pattern, cell_pattern=None):
        nets = set()
        for instance, (cell, pins) in self.instances.items():
            if instance_pattern and not instance_pattern.search(instance):
                continue
            if cell_pattern and not cell_pattern.search(cell):
                continue
            for pin, net in pins.items():
                if pin_pattern.search(pin):
                    nets.add(net)
        return nets

    def constants(self):
        nets = set(self.netlist.supplies)
        for instance, (cell, pins) in self.instances.items():
            if TIE.match(cell):
                nets.update(pins.values())
        return nets


def find_classes(design, args):
    ports = design.netlist.ports
    classes = {}
    notes = {}

    # Clock trees
    clock_ports = [port for port in args.clock_port if port in ports]
    notes["clock"] = "ports " + ", ".join(clock_ports) if clock_ports else "no clock port"
    missing = [port for port in args.clock_port if port not in ports]
    if missing:
        notes["clock"] += " (absent: " + ", ".join(missing) + ")"
    classes["clock"] = design.forward(clock_ports, through_gates=True)
    unreached = sorted(net for net in design.pin_nets(None, re.compile(r"^(CLK|clk)$"))
                       if net not in classes["clock"])
    if unreached:
        raise Failure(f"clock pins on {len(unreached)} nets not reached from {clock_ports}, such as {unreached[:5]}")

    # Resets
    reset_pins = design.pin_nets(None, ASYNC_PIN)
    synchronizers = design.pin_nets(re.compile(args.reset_synchronizer), re.compile(r"^D$"))
    classes["reset"] = set()
    for net in reset_pins | synchronizers:
        classes["reset"].update(design.backward(net))
    notes["reset"] = f"{len(reset_pins)} nets on reset or set pins, {len(synchronizers)} into reset synchronizers"
    if args.synchronous_reset:
        if reset_pins:
            raise Failure(f"--synchronous-reset given, but {len(reset_pins)} nets reach reset or set pins")
        notes["reset"] += " (synchronous reset)"

    # Scan enable
    scan_ports = [port for port in args.scan_port if port in ports]
    classes["scan_en"] = design.forward(scan_ports)
    notes["scan_en"] = "ports " + ", ".join(scan_ports) if scan_ports else "no scan enable port"

    # Clock gate enables
    enables = design.pin_nets(None, re.compile(r"^(ENA|SE)$"), CLOCK_GATE)
    classes["enable"] = set()
    for net in enables:
        classes["enable"].update(design.backward(net))
    gates = sum(1 for cell, _ in design.instances.values() if CLOCK_GATE.match(cell))
    notes["enable"] = f"ENA and SE of {gates} clock gates"

    # Configuration write strobes
    strobe_port = re.compile(args.strobe_port)
    strobe_ports = [bit for bit in design.netlist.input_bits() if strobe_port.search(bit)]
    strobe_pins = design.pin_nets(None, re.compile(args.strobe_pin))
    strobe_syncs = design.pin_nets(re.compile(args.strobe_synchronizer), re.compile(r"^D$"))
    classes["strobe"] = design.forward(strobe_ports)
    for net in strobe_pins | strobe_syncs:
        classes["strobe"].update(design.backward(net))
    notes["strobe"] = (f"{len(strobe_ports)} ports, {len(strobe_pins)} nets on instance pins, "
                       f"{len(strobe_syncs)} into request synchronizers")
    return classes, notes


# ----------------------------------------------------------------------
# Screen
# ----------------------------------------------------------------------

def screen(spef, nets, quiet, threshold, show_aggressors, design, liberty):
    rows = []
    for net in sorted(nets):
        if net not in spef.nets:
            raise Failure(f"{spef.path}: screened net {net} has no *D_NET")
        couplings = spef.coupling[net]
        wire = spef.total(net)
        switching = {other: value for other, value in couplings.items() if other not in quiet}
        active = sum(switching.values())
        loads, driver, unknown, bare = pin_capacitance(design, liberty, net)
        total = wire + loads + driver
        share = active / total if total > 0 else 0.0
        rows.append({"net": net, "wire_fF": wire, "loads_fF": loads, "driver_fF": driver, "total_fF": total,
                     "coupled_fF": sum(couplings.values()), "switching_fF": active, "share": share,
                     "share_wire": active / wire if wire > 0 else 0.0, "unknown_pins": unknown, "bare_drivers": bare,
                     "verdict": "FAIL" if share > threshold else "PASS",
                     "aggressors": sorted(switching.items(), key=lambda item: -item[1])[:show_aggressors],
                     "header_fF": spef.header_total[net] * spef.scale})
    return rows


def aggressor_text(items):
    return " ".join(f"{name}:{value:.3f}" for name, value in items)


def quiet_nets(spef, design):
    return design.constants() | {net for net in spef.nets if SUPPLY.match(net)} | spef.supplies


def main():
    parser = argparse.ArgumentParser(description="Share of capacitance coupled to switching nets, per sensitive net")
    parser.add_argument("--spef", required=True, help="SPEF with coupling capacitances")
    parser.add_argument("--netlist", required=True, help="routed Verilog netlist of the same level")
    parser.add_argument("--module", help="module to read (default: the SPEF's *DESIGN)")
    limit = parser.add_mutually_exclusive_group(required=True)
    limit.add_argument("--threshold", type=float, help="largest share allowed")
    limit.add_argument("--threshold-file", help="noise_margin.py's JSON, for its threshold_share")
    parser.add_argument("--liberty", nargs="+", required=True,
                        help="Liberty globs for the pin capacitance of loads and drivers")
    parser.add_argument("--compare-spef", help="second extraction, compared on the clock nets")
    parser.add_argument("--clock-port", nargs="+", default=["clk", "pclk"])
    parser.add_argument("--scan-port", nargs="+", default=["scan_en"])
    parser.add_argument("--reset-synchronizer", default=r"^u_reset_sync\..*\.meta\$",
                        help="first flops of the reset synchronizers (instance regex)")
    parser.add_argument("--synchronous-reset", action="store_true",
                        help="the level has no reset pins, so the reset class may be empty")
    parser.add_argument("--strobe-port", default=r"^cfg_we\[\d+\]$")
    parser.add_argument("--strobe-pin", default=r"^cfg_we\[\d+\]$", help="strobe pins of instances (regex)")
    parser.add_argument("--strobe-synchronizer", default=r"^u_cfg_sync\.u_req_sync\.meta\$",
                        help="first flops of the request synchronizers (instance regex)")
    parser.add_argument("--show", type=int, default=5, help="worst nets printed per class")
    parser.add_argument("--aggressors", type=int, default=3)
    parser.add_argument("--csv", help="every screened net")
    args = parser.parse_args()

    failures = []
    try:
        threshold = args.threshold
        if args.threshold_file:
            threshold = float(json.load(open(args.threshold_file))["threshold_share"])
        if not 0 < threshold < 1:
            raise Failure(f"threshold {threshold} is not a share")

        spef = Spef(args.spef)
        module = args.module or spef.design
        netlist = Netlist(args.netlist, module)
        design = Design(netlist)
        liberty = Liberty(args.liberty)

        # Same layout
        routed = {net for net, pins in netlist.connections.items() if len(pins) >= 2}
        absent = sorted(routed - set(spef.nets))
        print(f"SPEF           {args.spef}")
        print(f"netlist        {args.netlist} (module {module}, {len(netlist.instances)} instances)")
        print(f"nets           {len(spef.nets)} in the SPEF, {len(routed)} with two pins or more in the netlist,"
              f" {len(absent)} of them absent from the SPEF")
        print(f"couplings      {spef.pair_summary()}")
        if spef.pairs == 0:
            raise Failure(f"{args.spef} holds no coupling capacitance, so nothing can be screened")
        if len(absent) > 0.01 * max(len(routed), 1):
            raise Failure(f"{len(absent)} netlist nets are missing from the SPEF, such as {absent[:5]}")

        quiet = quiet_nets(spef, design)
        print(f"quiet nets     {len(quiet)} (tie cell outputs and supplies), left out as aggressors")
        print(f"pins           {len(liberty.paths)} Liberty files, {liberty.count('input')} input pins,"
              f" {liberty.count('output')} of {liberty.count('output', False)} output pins with a capacitance")
        print(f"threshold      {threshold:.4f}")
        print()

        classes, notes = find_classes(design, args)

        # Per class
        results = {}
        print(f"{'class':<8} {'nets':>5} {'over':>5} {'worst':>7}  {'worst net':<36} found from")
        for name in CLASSES:
            rows = screen(spef, classes[name], quiet, threshold, args.aggressors, design, liberty)
            results[name] = rows
            over = [row for row in rows if row["verdict"] == "FAIL"]
            worst = max(rows, key=lambda row: row["share"]) if rows else None
            print(f"{name:<8} {len(rows):>5} {len(over):>5} "
                  + (f"{worst['share']:7.4f}  {worst['net']:<36}" if worst else f"{'-':>7}  {'-':<36}")
                  + f" {notes[name]}")
            if not rows and not (name == "reset" and args.synchronous_reset):
                failures.append(f"class {name} finds no net")
            if over:
                failures.append(f"{len(over)} {name} nets over {threshold:.4f}")
        print("share = switching coupling / (wire + load pins + driver pin)")

        # Wire only, not judged
        print()
        print(f"{'class':<8} {'over on wire':>12} {'worst on wire':>13}  net")
        for name in CLASSES:
            rows = results[name]
            if not rows:
                continue
            worst = max(rows, key=lambda row: row["share_wire"])
            over = sum(1 for row in rows if row["share_wire"] > threshold)
            print(f"{name:<8} {over:>12} {worst['share_wire']:13.4f}  {worst['net']}")
        screened = [row for rows in results.values() for row in rows]
        unknown = sorted({pin for row in screened for pin in row["unknown_pins"]})
        if unknown:
            print(f"pins without Liberty capacitance, counted as 0: {', '.join(unknown[:8])}")
        bare = sorted({pin for row in screened for pin in row["bare_drivers"]})
        driven = sum(1 for row in screened if row["driver_fF"] > 0)
        print(f"driver pins    {driven} screened nets with a driver capacitance in Liberty,"
              f" {len(bare)} master output pins without one (counted as 0)")

        # Worst nets
        for name in CLASSES:
            rows = sorted(results[name], key=lambda row: -row["share"])[:args.show]
            if not rows:
                continue
            print()
            print(f"{name}: worst {len(rows)} of {len(results[name])}")
            print(f"  {'net':<36} {'wire fF':>8} {'pins fF':>8} {'total fF':>9} {'coupled':>8} {'switching':>9}"
                  f" {'share':>7} {'wire':>7} verdict  aggressors (fF)")
            for row in rows:
                print(f"  {row['net']:<36} {row['wire_fF']:8.3f} {row['loads_fF'] + row['driver_fF']:8.3f}"
                      f" {row['total_fF']:9.3f} {row['coupled_fF']:8.3f} {row['switching_fF']:9.3f}"
                      f" {row['share']:7.4f} {row['share_wire']:7.4f} {row['verdict']:<8}"
                      f" {aggressor_text(row['aggressors'])}")

        # Header totals against the lines read
        drift = max((abs(row["wire_fF"] - row["header_fF"]) / row["header_fF"]
                     for rows in results.values() for row in rows if row["header_fF"] > 0), default=0.0)
        print()
        print(f"largest gap between a screened net's *D_NET total and its lines: {drift * 100:.3f}%")
        if drift > 0.01:
            failures.append(f"*D_NET totals differ from the capacitances read by up to {drift * 100:.2f}%")

        if args.csv:
            with open(args.csv, "w", newline="") as file:
                writer = csv.writer(file)
                writer.writerow(["class", "net", "wire_fF", "loads_fF", "driver_fF", "total_fF", "coupled_fF",
                                 "switching_fF", "share", "share_wire", "verdict", "aggressors"])
                for name in CLASSES:
                    for row in results[name]:
                        writer.writerow([name, row["net"]]
                                        + [f"{row[key]:.4f}" for key in ("wire_fF", "loads_fF", "driver_fF",
                                                                          "total_fF", "coupled_fF", "switching_fF")]
                                        + [f"{row['share']:.5f}", f"{row['share_wire']:.5f}", row["verdict"],
                                           aggressor_text(row["aggressors"])])

        # Second extraction on the clock nets
        if args.compare_spef:
            other = Spef(args.compare_spef)
            print()
            print(f"compared with  {args.compare_spef}")
            print(f"couplings      {other.pair_summary()}")
            if other.pairs == 0:
                raise Failure(f"{args.compare_spef} holds no coupling capacitance")
            if other.design != spef.design:
                raise Failure(f"{args.compare_spef} is of {other.design}, not {spef.design}")
            mine = {row["net"]: row for row in results["clock"]}
            theirs = {row["net"]: row for row in screen(other, classes["clock"], quiet_nets(other, design),
                                                         threshold, 1, design, liberty)}
            print(f"  {'':<36} {'wire fF':^19} {'switching fF':^19} {'share':^17}")
            print(f"  {'clock net':<36} {'pairs':>9} {'sign-off':>9} {'pairs':>9} {'sign-off':>9}"
                  f" {'pairs':>8} {'sign-off':>8}")
            for net in sorted(mine, key=lambda net: -mine[net]["share"])[:args.show]:
                first, second = mine[net], theirs[net]
                print(f"  {net:<36} {first['wire_fF']:9.3f} {second['wire_fF']:9.3f} {first['switching_fF']:9.3f}"
                      f" {second['switching_fF']:9.3f} {first['share']:8.4f} {second['share']:8.4f}")
            sums = [sum(rows[net][key] for net in mine) for rows in (mine, theirs)
                    for key in ("wire_fF", "switching_fF", "total_fF")]
            print(f"  {'all ' + str(len(mine)) + ' clock nets':<36} {sums[0]:9.3f} {sums[3]:9.3f} {sums[1]:9.3f}"
                  f" {sums[4]:9.3f} {sums[1] / sums[2]:8.4f} {sums[4] / sums[5]:8.4f}")
            worst = max(theirs.values(), key=lambda row: row["share"])
            over = [row for row in theirs.values() if row["verdict"] == "FAIL"]
            print(f"  worst in the second extraction: {worst['share']:.4f} on {worst['net']}, {len(over)} over")
            if over:
                failures.append(f"{len(over)} clock nets over {threshold:.4f} in {args.compare_spef}")
    except (Failure, OSError, ValueError, KeyError) as error:
        print(f"glitch_screen: FAIL: {error}", file=sys.stderr)
        return 1

    print()
    if failures:
        for failure in failures:
            print(f"FAIL: {failure}")
        return 1
    print("PASS: every screened net is at or under the threshold")
    return 0


if __name__ == "__main__":
    sys.exit(main())
