#!/usr/bin/env python3
# ======================================================================
# scan_links.py: scan link lengths against their limit
# ======================================================================

import argparse
import os
import re
import sys

from check_floorplan import read_chains, read_def_text

FLOP_IN = "SI"
FLOP_OUT = "QN"
LEF_NAMES = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef"]


def fail(text):
    sys.exit(f"FAIL  {text}")


# ----------------------------------------------------------------------
# Cells and layout
# ----------------------------------------------------------------------

# Centre of each pin's shapes, and the size, of every macro
def read_lef_pins(paths):
    macros = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"no LEF {path}")
        text = open(path).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = {}
            for pin, shapes in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                rects = [tuple(map(float, rect)) for rect in
                         re.findall(r"RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", shapes)]
                if rects:
                    pins[pin] = ((min(r[0] for r in rects) + max(r[2] for r in rects)) / 2,
                                 (min(r[1] for r in rects) + max(r[3] for r in rects)) / 2)
            macros[name] = (float(size[1]), float(size[2])) if size else (0.0, 0.0), pins
    return macros


def unescape(name):
    return name.replace("\\", "")


def read_layout(path):
    text = read_def_text(path)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    components = {}
    section = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"{path} has no COMPONENTS section")
    for name, master, rest in re.findall(r"^\s*-\s+(\S+)\s+(\S+)([^;]*);", section[0], re.M):
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if place:
            components[unescape(name)] = (master, int(place[1]) / units, int(place[2]) / units, place[3])
    ports = {}
    section = re.search(r"^PINS.*?^END PINS", text, re.M | re.S)
    if not section:
        fail(f"{path} has no PINS section")
    for block in re.findall(r"^\s*-\s+(.*?);", section[0], re.M | re.S):
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        if place:
            ports[block.split()[0]] = (int(place[1]) / units, int(place[2]) / units)
    return text, units, components, ports


# Pin centre in um after the placement's orientation
def pin_at(macros, component, pin):
    master, x, y, orient = component
    if master not in macros:
        fail(f"no LEF macro {master}")
    (width, height), pins = macros[master]
    if pin not in pins:
        fail(f"{master} has no pin {pin}")
    px, py = pins[pin]
    if orient in ("S", "FN"):
        px = width - px
    if orient in ("S", "FS"):
        py = height - py
    if orient not in ("N", "S", "FN", "FS"):
        fail(f"orientation {orient} is not handled")
    return x + px, y + py


# ----------------------------------------------------------------------
# Routed nets
# ----------------------------------------------------------------------

# Connections and routed wire length in um of every net
def read_nets(text, units):
    section = re.search(r"^NETS.*?^END NETS", text, re.M | re.S)
    if not section:
        fail("the DEF has no NETS section")
    nets = {}
    for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);", section[0], re.M | re.S):
        head, _, routing = body.partition("+ ROUTED")
        pins = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        length = 0
        for segment in re.split(r"\bNEW\b", routing):
            points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", segment)
            last = None
            for x, y in points:
                x = last[0] if x == "*" and last else x
                y = last[1] if y == "*" and last else y
                point = (int(x), int(y))
                if last:
                    length += abs(point[0] - last[0]) + abs(point[1] - last[1])
                last = point
        nets[unescape(name)] = (pins, length / units)
    return nets


# Buffers between a flop's output and the next flop's scan input, found
# breadth first through single-input cells, and the routed wire of the
# nets on the way, the output's whole net included
def trace_link(nets, net_of, start, end):
    first = net_of.get(start)
    came_from = {first: None}
    queue = [first]
    while queue:
        net = queue.pop(0)
        pins = nets[net][0]
        if end in pins:
            path = []
            while net:
                path.append(net)
                net = came_from[net]
            return len(path) - 1, sum(nets[name][1] for name in path)
        for inst, pin in pins:
            following = net_of.get((inst, "Y")) if pin == "A" else None
            if following and following not in came_from:
                came_from[following] = net
                queue.append(following)
    return None, 0.0


# ----------------------------------------------------------------------
# Links
# ----------------------------------------------------------------------

def links_of(chains, components, ports, macros, port_legs):
    links = []
    for chain in chains:
        index = chain["index"]
        ends = []
        for flop in chain["flops"]:
            if flop not in components:
                fail(f"chain {index}: {flop} is not placed in the DEF")
            ends.append((flop, pin_at(macros, components[flop], FLOP_IN), pin_at(macros, components[flop], FLOP_OUT)))
        for (source, _, out_at), (target, in_at, _) in zip(ends, ends[1:]):
            links.append({"chain": index, "from": source, "to": target, "start": (source, FLOP_OUT),
                          "end": (target, FLOP_IN), "length": abs(out_at[0] - in_at[0]) + abs(out_at[1] - in_at[1])})
        if not port_legs:
            continue
        for port, point, flop, pin in ((f"scan_in[{index}]", ends[0][1], ends[0][0], FLOP_IN),
                                       (f"scan_out[{index}]", ends[-1][2], ends[-1][0], FLOP_OUT)):
            if port not in ports:
                fail(f"chain {index}: no port {port} in the DEF")
            px, py = ports[port]
            source, target = (port, flop) if pin == FLOP_IN else (flop, port)
            links.append({"chain": index, "from": source, "to": target, "start": None, "end": None,
                          "length": abs(px - point[0]) + abs(py - point[1])})
    return links


def main():
    parser = argparse.ArgumentParser(description="Measure every scan link of a layout and check it against a limit.")
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--chains", required=True, help="chain list written by the stitching")
    parser.add_argument("--limit", type=float, help="longest link allowed, in um; without it only a report")
    parser.add_argument("--ports", action="store_true", help="count the legs from scan_in and to scan_out as links")
    parser.add_argument("--routed", action="store_true", help="also trace each link through the routed nets")
    parser.add_argument("--report", help="file for every link, longest first")
    parser.add_argument("--show", type=int, help="links printed, longest first (10 without a limit, else none)")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    args = parser.parse_args()
    if args.show is None:
        args.show = 10 if args.limit is None else 0

    if not os.path.isfile(args.chains):
        fail(f"no chain list {args.chains}")
    if not os.path.isfile(args.def_file):
        fail(f"no DEF {args.def_file}")
    chains = read_chains(args.chains)
    if not chains or any(not chain["flops"] for chain in chains):
        fail(f"{args.chains} holds no chain, or a chain without flops")
    declared = [int(match) for match in re.findall(r"^chain \d+ clock \S+ length (\d+)", open(args.chains).read(), re.M)]
    if declared != [len(chain["flops"]) for chain in chains]:
        fail(f"the flop counts of {args.chains} do not match its chain headers")

    lef = os.path.join(args.flow_home, "platforms", "asap7", "lef")
    macros = read_lef_pins([os.path.join(lef, name) for name in LEF_NAMES])
    try:
        text, units, components, ports = read_layout(args.def_file)
    except ValueError as error:
        fail(str(error))
    links = links_of(chains, components, ports, macros, args.ports)

    if args.routed:
        nets = read_nets(text, units)
        net_of = {}
        for name, (pins, _) in nets.items():
            for pin in pins:
                net_of[pin] = name
        for link in links:
            if not link["start"]:
                continue
            cells, wire = trace_link(nets, net_of, link["start"], link["end"])
            if cells is None:
                fail(f"no path in the nets from {link['from']} to {link['to']}/SI")
            link["cells"] = cells
            link["wire"] = wire

    links.sort(key=lambda link: -link["length"])
    flop_links = [link for link in links if link["start"]]
    lines = []
    for link in links:
        routed = f" {link['cells']:4d} {link['wire']:9.1f}" if "cells" in link else ""
        lines.append(f"{link['chain']:5d} {link['length']:9.1f}{routed}  {link['from']} -> {link['to']}")
    heading = "chain   link_um" + (" cells  wire_um" if args.routed else "") + "  from -> to"
    if args.report:
        with open(args.report, "w") as out:
            out.write(f"# Scan links of {args.def_file}, chains {args.chains}, longest first\n")
            out.write(heading + "\n" + "\n".join(lines) + "\n")

    print(f"scan links: {len(chains)} chains, {len(flop_links)} links between flops"
          + (f", {len(links) - len(flop_links)} port legs" if args.ports else "") + f", {args.def_file}")
    if args.show:
        print(heading)
        for line in lines[:args.show]:
            print(line)
    lengths = sorted(link["length"] for link in links)
    print(f"median {lengths[len(lengths) // 2]:.1f} um, longest {lengths[-1]:.1f} um")

    if args.limit is None:
        return
    over = [link for link in links if link["length"] > args.limit]
    for link in over:
        print(f"FAIL  chain {link['chain']}: {link['from']} -> {link['to']} is {link['length']:.1f} um, "
              f"over {args.limit:g} um")
    print(f"scan links: {len(over)} over {args.limit:g} um" if over else f"scan links: all within {args.limit:g} um")
    sys.exit(1 if over else 0)


if __name__ == "__main__":
    main()
