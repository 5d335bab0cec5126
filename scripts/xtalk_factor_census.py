#!/usr/bin/env python3
# ======================================================================
# xtalk_factor_census.py: driver and receiver kinds of each wire class
# ======================================================================

import argparse
import collections
import gzip
import re
import statistics
import sys

ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


class Failure(Exception):
    pass


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# ----------------------------------------------------------------------
# Netlist, LEF and DEF
# ----------------------------------------------------------------------

def read_cells(verilog):
    cells = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
    for line in open_text(verilog):
        match = pattern.match(line)
        if match and match[1] not in ("module", "input", "output", "wire", "inout"):
            cells[match[2].lstrip("\\")] = match[1]
    if not cells:
        raise Failure(f"{verilog}: no cell instance found")
    return cells


def read_directions(lef_paths):
    directions = {}
    for path in lef_paths:
        macro = pin = None
        for line in open_text(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 2 and words[0] == "PIN" and macro:
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin:
                directions[(macro, pin)] = words[1]
    if not directions:
        raise Failure("no pin direction found in the LEF files")
    return directions


def def_statements(path, section):
    """Yields the statements of one DEF section, each joined up to its ';'."""
    inside = False
    statement = []
    for line in open_text(path):
        if not inside:
            if line.startswith(section + " "):
                inside = True
            continue
        if line.startswith("END " + section):
            return
        statement.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(statement)
            statement = []
    if not inside:
        raise Failure(f"{path}: no {section} section")
    raise Failure(f"{path}: {section} section has no END")


def unescape(name):
    return name.replace("\\", "")


def route_lengths(text, units):
    """Length per layer of the routed wires of one net, in um."""
    lengths = collections.Counter()
    for part in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", text)[1:]:
        words = part.split()
        if not words or words[0] not in ROUTING_LAYERS:
            continue
        layer = words[0]
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part.split(" RECT ")[0].split("+")[0])
        last = None
        for x_text, y_text in points:
            x = last[0] if x_text == "*" and last else float(x_text)
            y = last[1] if y_text == "*" and last else float(y_text)
            if last is not None:
                lengths[layer] += (abs(x - last[0]) + abs(y - last[1])) / units
            last = (x, y)
    return lengths


def read_def(path, cells, directions):
    units = None
    for line in open_text(path):
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = float(match[1])
            break
    if not units:
        raise Failure(f"{path}: no UNITS line")
    nets = {}
    for statement in def_statements(path, "NETS"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head:
            raise Failure(f"{path}: unparsed net statement {statement[:80]!r}")
        name = unescape(head[1])
        body = statement.split("+", 1)
        drivers, loads = [], []
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body[0][head.end():]):
            if inst == "PIN":
                continue
            inst = unescape(inst)
            cell = cells.get(inst)
            if cell is None:
                raise Failure(f"{path}: net {name} reaches {inst}, which the netlist lacks")
            direction = directions.get((cell, pin))
            if direction is None:
                raise Failure(f"{path}: no direction for {cell}/{pin}")
            (drivers if direction == "OUTPUT" else loads).append((inst, cell, pin))
        nets[name] = {"drivers": drivers, "loads": loads,
                      "lengths": route_lengths(statement, units) if len(body) > 1 else collections.Counter()}
    return nets


def read_shares(spef):
    """Coupled share and coupling of each net's wire capacitance in a SPEF file."""
    names = {}
    shares = {}
    net = None
    section = None
    total = coupled = 0.0
    for line in open_text(spef):
        if line.startswith("*D_NET"):
            words = line.split()
            net = names.get(words[1], words[1])
            total, coupled, section = float(words[2]), 0.0, None
        elif net is None:
            words = line.split()
            if len(words) == 2 and words[0].startswith("*") and words[0][1:].isdigit():
                names[words[0]] = unescape(words[1])
        elif line.startswith("*END"):
            shares[net] = (coupled / total if total > 0 else 0.0, coupled)
            net = None
        elif line.startswith("*"):
            section = line.split()[0]
        elif section == "*CAP":
            words = line.split()
            if len(words) == 4:
                coupled += float(words[3])
    if not shares:
        raise Failure(f"{spef}: no net read")
    return shares


# ----------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------

def read_layer_rc(path):
    """Wire R in ohm/um and C in fF/um by layer, from the platform's set_layer_rc lines (kohm and fF per um)."""
    layers = {}
    for line in open_text(path):
        match = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
        if match:
            layers[match[1]] = (float(match[2]) * 1000, float(match[3]))
    if not layers:
        raise Failure(f"{path}: no set_layer_rc line with a layer")
    return layers


def kind(cell):
    return re.sub(r"_ASAP7_75t_", "_", cell)


def main_layer(lengths):
    spine = {layer: length for layer, length in lengths.items() if layer in ("M2", "M4", "M6")}
    return max(spine, key=spine.get) if spine else "-"


def classify(level, net):
    drivers, loads = net["drivers"], net["loads"]
    if len(drivers) != 1 or not loads:
        return None
    driver = drivers[0]
    if driver[1].startswith("TIE"):
        return None
    if driver[0].startswith("clkbuf") or any(pin in ("CLK", "clk") for _, _, pin in loads):
        return f"{level} clock"
    if level == "top":
        if any(inst.startswith("hop_repeater") and pin == "A" for inst, _, pin in loads):
            return f"top hop {main_layer(net['lengths'])}"
        if any(cell == "bpf_tile" and pin.startswith("in_") for _, cell, pin in loads):
            return "top into tile in_"
    if all(cell.startswith("SDFH") and pin == "D" for _, cell, pin in loads):
        return f"{level} register D"
    return None


def quantile(values, part):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(part * len(ordered)))]


def weighted_median(values, weights):
    pairs = sorted(zip(values, weights))
    half = sum(weights) / 2
    running = 0.0
    for value, weight in pairs:
        running += weight
        if running >= half:
            return value
    return pairs[-1][0]


def tile_pin(cell, pin, behind):
    if cell != "bpf_tile":
        return kind(cell)
    return f"tile {pin.split('[')[0]} ({behind.get(pin, 'none')})"


def summary(label, entries, shares, behind, layer_rc):
    count = len(entries)
    drivers = collections.Counter(tile_pin(net["drivers"][0][1], net["drivers"][0][2], behind) for _, net in entries)
    receivers = collections.Counter(tile_pin(cell, pin, behind) for _, net in entries for _, cell, pin in net["loads"])
    fanouts = [len(net["loads"]) for _, net in entries]
    lengths = [sum(net["lengths"].values()) for _, net in entries]
    layers = collections.Counter()
    for _, net in entries:
        layers.update(net["lengths"])
    missing = [name for name, _ in entries if name not in shares]
    if missing:
        raise Failure(f"{label}: {len(missing)} nets not in the extraction, such as {missing[0]}")
    share_values = [shares[name][0] for name, _ in entries]
    couplings = [shares[name][1] for name, _ in entries]
    wire = sum(layers.values())
    if wire <= 0:
        raise Failure(f"{label}: no routed wire")
    unknown = set(layers) - set(layer_rc)
    if unknown:
        raise Failure(f"{label}: no R and C for layers {sorted(unknown)}")
    resistance = sum(layer_rc[layer][0] * length for layer, length in layers.items()) / wire
    capacitance = sum(layer_rc[layer][1] * length for layer, length in layers.items()) / wire
    return "\n".join([
        f"{label}: {count} nets",
        "  drivers    " + ", ".join(f"{cell} {n}" for cell, n in drivers.most_common(5)),
        "  receivers  " + ", ".join(f"{cell} {n}" for cell, n in receivers.most_common(5)),
        f"  fanout     median {statistics.median(fanouts):g}, max {max(fanouts)}",
        f"  length um  median {statistics.median(lengths):.1f}, 90% {quantile(lengths, 0.9):.1f},"
        f" max {max(lengths):.1f}, median by coupling {weighted_median(lengths, couplings):.1f}",
        "  layers     " + ", ".join(f"{layer} {length / wire:.2f}" for layer, length in layers.most_common(4))
        + f"; mean {resistance:.1f} ohm/um, {capacitance:.4f} fF/um",
        f"  coupled    median {statistics.median(share_values):.2f}, 90% {quantile(share_values, 0.9):.2f},"
        f" median by coupling {weighted_median(share_values, couplings):.2f}"])


def cells_behind(path, nets, prefix, side):
    """The tile's own cell on each of its pins whose name starts with prefix."""
    found = {}
    for statement in def_statements(path, "NETS"):
        pin = re.search(r"\(\s*PIN\s+(" + prefix + r"\S+)\s*\)", statement)
        if not pin:
            continue
        name = unescape(re.match(r"\s*-\s+(\S+)", statement)[1])
        cells = nets[name][side]
        if cells:
            found[unescape(pin[1])] = kind(cells[0][1])
    return found


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

CLASSES = [("top", "top hop M2"), ("top", "top hop M4"), ("top", "top hop M6"), ("top", "top into tile in_"),
           ("top", "top register D"), ("top", "top clock"), ("tile", "tile register D"), ("tile", "tile clock")]


def main():
    parser = argparse.ArgumentParser(description="Count the wire classes of the layout by driver and receiver kind.")
    parser.add_argument("--top-verilog", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--tile-verilog", required=True)
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--tile-spef", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF files and the tile's abstract")
    parser.add_argument("--layer-rc", default="/opt/orfs/flow/platforms/asap7/setRC.tcl")
    args = parser.parse_args()

    try:
        layer_rc = read_layer_rc(args.layer_rc)
        directions = read_directions(args.lef)
        tile_nets = read_def(args.tile_def, read_cells(args.tile_verilog), directions)
        top_nets = read_def(args.top_def, read_cells(args.top_verilog), directions)
        shares = {"top": read_shares(args.top_spef), "tile": read_shares(args.tile_spef)}
        behind = cells_behind(args.tile_def, tile_nets, "in_", "loads")
        behind.update(cells_behind(args.tile_def, tile_nets, "out_", "drivers"))

        groups = collections.defaultdict(list)
        for level, nets in (("top", top_nets), ("tile", tile_nets)):
            for name, net in nets.items():
                label = classify(level, net)
                if label:
                    groups[label].append((name, net))
        for level, label in CLASSES:
            if not groups[label]:
                raise Failure(f"class {label} holds no net")
            print(summary(label, groups[label], shares[level], behind, layer_rc))
            print()
        others = sorted(set(groups) - {label for _, label in CLASSES})
        if others:
            print("not counted: " + ", ".join(f"{label} {len(groups[label])}" for label in others))
    except (Failure, OSError) as error:
        print(f"xtalk_factor_census.py: FAIL: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
