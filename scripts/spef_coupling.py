#!/usr/bin/env python3
# ======================================================================
# spef_coupling.py: SPEF copy with every coupling scaled
# ======================================================================

import argparse
import gzip
import os
import re
import sys


def open_text(path, mode):
    if path.endswith(".gz"):
        return gzip.open(path, mode + "t")
    return open(path, mode)


def value(text, line_number):
    try:
        return float(text)
    except ValueError:
        sys.exit(f"spef_coupling.py: line {line_number}: '{text}' is no single capacitance")


# ----------------------------------------------------------------------
# Factors by pair
# ----------------------------------------------------------------------

def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


class Pairs:
    """Each coupling's factor from the two nets' classes, slews and
    switching windows, for one sense (opposite or same)."""

    def __init__(self, windows, table, sense, classes):
        sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
        import xtalk_factor
        self.factor = xtalk_factor.factor
        self.outside = xtalk_factor.OUTSIDE[sense]
        self.table = xtalk_factor.read_table(table)
        self.sense = sense
        self.classes = classes
        self.nets = {}
        self.period = None
        for number, line in enumerate(open_text(windows, "r"), 1):
            if line.startswith("# period_ps "):
                self.period = float(line.split()[2])
                continue
            if line.startswith("#") or not line.strip():
                continue
            words = line.rstrip("\n").split("\t")
            if len(words) != 6:
                sys.exit(f"spef_coupling.py: {windows}: line {number}: expected 6 columns")
            name, kind, driver, slew, earliest, latest = words
            timed = None if "-" in (slew, earliest, latest) else (float(slew), float(earliest), float(latest))
            self.nets[name] = (kind, timed)
        if not self.nets:
            sys.exit(f"spef_coupling.py: {windows} holds no net")
        if not self.period:
            sys.exit(f"spef_coupling.py: {windows} gives no period")
        self.counts = {}

    def meets(self, victim, aggressor):
        """Whether the aggressor's window, widened by both slews, meets the victim's edge in any cycle."""
        slew_v, early_v, late_v = victim
        slew_a, early_a, late_a = aggressor
        low, high = early_v - slew_v - slew_a, late_v + slew_v + slew_a
        return any(early_a + shift * self.period <= high and late_a + shift * self.period >= low
                   for shift in range(-3, 4))

    def pair(self, victim_name, aggressor_name):
        victim = self.nets.get(victim_name)
        aggressor = self.nets.get(aggressor_name)
        kind = victim[0] if victim else "unknown"
        key = kind
        if victim is None or aggressor is None:
            key, k = kind + ", not in the windows", self.outside
        elif victim[1] is None:
            key, k = kind + ", untimed", self.outside
        elif aggressor[1] is None:
            # A net with no arrival in the mode is held by its case
            # analysis (scan_en and its fanout), so it stays quiet.
            key, k = kind + ", by a held net", 1.0
        elif kind == "clock" and aggressor[0] == "clock":
            # Clock nets switch together on the rising edge.
            key = "clock, by clock"
            k = 1.0 if self.sense == "opposite" else self.lookup(kind, "same", victim, aggressor)
        elif kind == "clock" and not self.meets(victim[1], aggressor[1]):
            key, k = "clock, window apart", 1.0
        else:
            k = self.lookup(kind, self.sense, victim, aggressor)
        if k == self.outside:
            key += ", outside the table"
        count, total = self.counts.get(key, (0, 0.0))
        self.counts[key] = (count + 1, total + k)
        return k

    def lookup(self, kind, sense, victim, aggressor):
        name = self.classes.get(kind)
        if name is None or victim[1][0] <= 0:
            return self.outside
        ratio = aggressor[1][0] / victim[1][0]
        # Every class's factor falls with the ratio when the neighbour
        # switches against the victim and rises when it switches the same
        # way, so a ratio above the table's takes the value at its end,
        # which bounds it. One below takes 3 or -1.
        points = self.table.get((name, sense))
        if points and ratio > points[-1][0]:
            return points[-1][1]
        return self.factor(self.table, name, sense, ratio)

    def summary(self):
        return "; ".join(f"{key} {count} at {total / count:.2f}" for key, (count, total) in sorted(self.counts.items()))


def read_names(path):
    """The name map, and for every pin and port the net that it is on."""
    names = {}
    pins = {}
    net = None
    with open_text(path, "r") as source:
        in_map = False
        for line in source:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                if line.startswith("*") and not line.startswith("*D_NET") and " " in line.strip() \
                        and line.split()[0][1:].isdigit():
                    key, value = line.split(None, 1)
                    names[key] = value.strip()
                    continue
                if line.strip():
                    in_map = False
            if line.startswith("*D_NET"):
                net = line.split()[1]
            elif net and (line.startswith("*I ") or line.startswith("*P ")):
                pins[line.split()[1]] = net
            elif line.startswith("*END"):
                net = None
    return names, pins


def node_net(node, pins):
    if node in pins:
        return pins[node]
    return node.rsplit(":", 1)[0]


def own_nodes(name, section_lines):
    """Node names that belong to the net: its *CONN pins and its own internal nodes."""
    pins = set()
    for line in section_lines:
        fields = line.split()
        if len(fields) >= 2 and fields[0] in ("*I", "*P"):
            pins.add(fields[1])
    return pins, name + ":"


def scale_net(lines, start, factor, out, ground=False, pairs=None, names=None, net_pins=None):
    """Writes one net from its *D_NET line to *END, returns the coupling count and sum
    and the count of nodes whose capacitance was floored at 0."""
    head = lines[0].split()
    if len(head) != 3:
        sys.exit(f"spef_coupling.py: line {start}: unparsed net header '{lines[0].rstrip()}'")
    couplings = 0
    coupled = 0.0
    body = []
    section = None
    index = 0
    node_caps = {}
    grounded = [0.0, 0]
    pins, prefix = own_nodes(head[1], lines)

    def owned(node):
        return node in pins or node.startswith(prefix)

    for offset, line in enumerate(lines[1:], start + 1):
        fields = line.split()
        if fields and fields[0].startswith("*"):
            if ground and section == "*CAP" and fields[0] != "*CAP":
                index = write_ground(node_caps, body, index, grounded)
            section = fields[0]
            body.append(line)
            continue
        if section != "*CAP" or not fields:
            body.append(line)
            continue
        if len(fields) == 3:
            cap = value(fields[2], offset)
            if ground:
                node_caps[fields[1]] = node_caps.get(fields[1], 0.0) + cap
                continue
            index += 1
            body.append(f"{index} {fields[1]} {fields[2]}\n")
        elif len(fields) == 4:
            cap = value(fields[3], offset)
            couplings += 1
            coupled += cap
            if ground:
                here = [node for node in fields[1:3] if owned(node)]
                if len(here) != 1:
                    sys.exit(f"spef_coupling.py: line {offset}: coupling with {len(here)} nodes of net {head[1]}")
                k = factor
                if pairs is not None:
                    other = [node for node in fields[1:3] if node != here[0]][0]
                    aggressor = node_net(other, net_pins)
                    k = pairs.pair(plain(names.get(head[1], head[1])), plain(names.get(aggressor, aggressor)))
                node_caps[here[0]] = node_caps.get(here[0], 0.0) + k * cap
                continue
            # Removed couplings are dropped, so the indices are counted anew.
            if factor == 0:
                continue
            index += 1
            body.append(f"{index} {fields[1]} {fields[2]} {cap * factor:.6g}\n")
        else:
            sys.exit(f"spef_coupling.py: line {offset}: unparsed capacitance '{line.rstrip()}'")

    if ground and node_caps:
        sys.exit(f"spef_coupling.py: line {start}: net {head[1]} has no section after *CAP")
    floored = grounded[1]
    if ground:
        total = grounded[0]
    else:
        total = value(head[2], start) + (factor - 1) * coupled
    out.write(f"{head[0]} {head[1]} {total:.6g}\n")
    out.writelines(body)
    return couplings, coupled, floored


def write_ground(node_caps, body, index, grounded):
    """Appends the grounded capacitance of each node, floored at 0, and adds
    the net's total and floored count to grounded."""
    for node, cap in node_caps.items():
        index += 1
        body.append(f"{index} {node} {max(cap, 0.0):.6g}\n")
        grounded[0] += max(cap, 0.0)
        grounded[1] += cap < 0
    node_caps.clear()
    return index


def main():
    parser = argparse.ArgumentParser(description="Copy a SPEF file with its coupling capacitances scaled.")
    parser.add_argument("source", help="SPEF file read (.gz allowed)")
    parser.add_argument("target", help="SPEF file written (.gz allowed)")
    how = parser.add_mutually_exclusive_group(required=True)
    how.add_argument("--double", action="store_const", const=2.0, dest="factor", help="count every coupling twice")
    how.add_argument("--remove", action="store_const", const=0.0, dest="factor", help="drop every coupling")
    how.add_argument("--factor", type=float, help="scale every coupling by this factor")
    how.add_argument("--ground", type=float, dest="ground",
                     help="ground every coupling on each net's own node at this factor, which may be "
                          "negative; a node's capacitance is floored at 0")
    parser.add_argument("--windows", help="each net's class, slew and switching window (xtalk_bound.tcl's "
                        "BOUND_WINDOWS); with --sense, each coupling is grounded at its pair's factor")
    parser.add_argument("--sense", choices=["opposite", "same"])
    parser.add_argument("--table", help="factor table (xtalk_factor.py)")
    parser.add_argument("--classes", default="",
                        help="window classes to table classes, as clock=NAME,hop=NAME,...")
    args = parser.parse_args()
    ground = args.ground is not None
    pairs = None
    names = net_pins = None
    if args.windows:
        if not ground or not args.sense or not args.table:
            sys.exit("spef_coupling.py: --windows needs --ground, --sense and --table")
        classes = dict(item.split("=", 1) for item in args.classes.split(",") if item)
        pairs = Pairs(args.windows, args.table, args.sense, classes)
        names, net_pins = read_names(args.source)
    if ground:
        args.factor = args.ground
    elif args.factor < 0:
        sys.exit("spef_coupling.py: a negative factor needs --ground")

    nets = 0
    couplings = 0
    coupled = 0.0
    floored = 0
    with open_text(args.source, "r") as source, open_text(args.target, "w") as target:
        net = None
        start = 0
        for number, line in enumerate(source, 1):
            if net is None:
                if line.startswith("*D_NET"):
                    net = [line]
                    start = number
                else:
                    target.write(line)
                continue
            net.append(line)
            if line.startswith("*END"):
                count, total, low = scale_net(net, start, args.factor, target, ground, pairs, names, net_pins)
                nets += 1
                couplings += count
                coupled += total
                floored += low
                net = None
        if net is not None:
            sys.exit(f"spef_coupling.py: the net at line {start} has no *END")

    # A file without couplings would pass through unchanged and read as a bound.
    if couplings == 0:
        sys.exit(f"spef_coupling.py: {args.source} holds no coupling capacitance ({nets} nets)")
    print(f"spef_coupling.py: {nets} nets, {couplings} coupling entries, {coupled:.6g} in the file's "
          f"capacitance unit, {'grounded' if ground else 'scaled'} by {args.factor:g} into {args.target}"
          + (f", {floored} nodes floored at 0" if ground else ""))
    if pairs is not None:
        print(f"spef_coupling.py: factors by victim class ({args.sense}): {pairs.summary()}")


if __name__ == "__main__":
    main()
