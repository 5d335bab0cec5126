#!/usr/bin/env python3
# ======================================================================
# over_tile_coupling.py: bound on top wires coupling to tile metal
# ======================================================================

import argparse
import bisect
import collections
import gzip
import re
import sys

ORIENTS = {"N", "FS", "S", "FN"}


def fail(message):
    sys.exit(f"over_tile_coupling.py: {message}")


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# ----------------------------------------------------------------------
# Technology LEF, tile LEF and extraction rules
# ----------------------------------------------------------------------

def read_tech_widths(path):
    widths = {}
    layer = None
    with open_text(path) as lef:
        for line in lef:
            fields = line.split()
            if line.startswith("LAYER ") and layer is None:
                layer = fields[1]
            elif layer and fields[:1] == ["END"] and fields[1:2] == [layer]:
                layer = None
            elif layer and fields[:1] == ["WIDTH"] and layer not in widths:
                widths[layer] = float(fields[1])
    return widths


def read_macro(path, macro):
    size = None
    obstructions = collections.defaultdict(list)
    inside = False
    in_obs = False
    layer = None
    with open_text(path) as lef:
        for line in lef:
            fields = line.replace(";", " ").split()
            if fields[:2] == ["MACRO", macro]:
                inside = True
            elif inside and fields[:2] == ["END", macro]:
                break
            elif inside and fields[:1] == ["SIZE"]:
                size = (float(fields[1]), float(fields[3]))
            elif inside and fields[:1] == ["OBS"]:
                in_obs = True
            elif in_obs and fields[:1] == ["LAYER"]:
                layer = fields[1]
            elif in_obs and fields[:1] == ["RECT"]:
                obstructions[layer].append(tuple(float(value) for value in fields[1:5]))
            elif in_obs and fields == ["END"]:
                in_obs = False
    if size is None:
        fail(f"{path} has no macro {macro}")
    return size, obstructions


def read_rules(path):
    """{(metal, kind, neighbours): [(distance um, coupling fF/um, fringe fF/um)]}"""
    tables = {}
    key = None
    rows = None
    with open_text(path) as rules:
        for line in rules:
            fields = line.split()
            if fields[:1] == ["Metal"] and "RESOVER" not in fields and len(fields) >= 4 \
                    and all(field.isdigit() for field in fields[3::2]):
                key = (int(fields[1]), fields[2], tuple(fields[3:]))
            elif fields[:1] == ["DIST"] and key:
                rows = []
            elif fields[:2] == ["END", "DIST"] and rows is not None:
                tables[key] = rows
                rows = None
                key = None
            elif rows is not None and len(fields) == 4:
                distance, coupling, fringe, _ = (float(field) for field in fields)
                rows.append((distance, coupling * 1e3, fringe * 1e3))
    if not tables:
        fail(f"{path} holds no capacitance tables")
    return tables


def plane(tables, metal, kind, other):
    """Largest capacitance per um to a whole plane of the other metal."""
    rows = tables.get((metal, kind, (str(other),)))
    if not rows:
        fail(f"the rules have no table Metal {metal} {kind} {other}")
    return max(fringe for _, _, fringe in rows)


def beside(tables, metal):
    """Coupling per um to one neighbour as a function of spacing, the largest of every table of the metal."""
    rows = {}
    for (number, kind, _), table in tables.items():
        if number != metal or kind not in ("OVER", "UNDER"):
            continue
        for distance, coupling, _ in table:
            rows[distance] = max(rows.get(distance, 0.0), coupling)
    if not rows:
        fail(f"the rules have no coupling table of Metal {metal}")
    distances = sorted(rows)

    def coupling(spacing):
        if spacing <= distances[0]:
            return rows[distances[0]]
        if spacing >= distances[-1]:
            return 0.0
        at = bisect.bisect_left(distances, spacing)
        low, high = distances[at - 1], distances[at]
        return rows[low] + (rows[high] - rows[low]) * (spacing - low) / (high - low)

    return coupling, distances[0], distances[-1]


# ----------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------

def def_statements(path, sections):
    """Yields (section, statement text) for the statements of the named sections."""
    section = None
    parts = []
    with open_text(path) as source:
        for line in source:
            head = line.split(None, 1)[0] if line.strip() else ""
            if section is None:
                if head in sections:
                    section = head
                elif head == "UNITS":
                    yield "UNITS", line
                continue
            if line.startswith("END " + section):
                section = None
                continue
            parts.append(line)
            if line.rstrip().endswith(";"):
                yield section, " ".join(parts)
                parts = []


def wire_segments(text, widths, default_width_layers):
    """Routed segments of one net: (layer, x1, y1, x2, y2, width) in DEF units."""
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    segments = []
    at = 0
    layer = None
    last = None
    width = None
    while at < len(tokens):
        token = tokens[at]
        if token in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and at + 1 < len(tokens):
            layer = tokens[at + 1]
            at += 2
            if token == "SHIELD":
                at += 1
            width = None
            if at < len(tokens) and tokens[at].isdigit():
                width = int(tokens[at])
                at += 1
            elif layer in default_width_layers:
                width = widths[layer]
            last = None
            continue
        if token == "(" and layer:
            end = tokens.index(")", at)
            values = tokens[at + 1:end]
            if len(values) not in (2, 3):
                fail(f"unparsed point {' '.join(values)} in '{text[:60]}'")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None and (x, y) != last:
                if x != last[0] and y != last[1]:
                    fail(f"diagonal segment in '{text[:60]}'")
                segments.append((layer, last[0], last[1], x, y, width))
            last = (x, y)
            at = end + 1
            continue
        if token == "RECT" and layer:
            at = tokens.index(")", at) + 1
            last = None
            continue
        if token == "+" and at + 1 < len(tokens) and tokens[at + 1] not in ("ROUTED", "FIXED", "COVER", "SHIELD"):
            at += 2
            continue
        if last is not None and re.match(r"^[A-Za-z_]", token):
            # A via name ends the path, so a point after it would lie on an
            # unknown layer.
            layer = None
            last = None
        at += 1
    return segments


def read_units(text):
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        fail(f"unparsed units line '{text.strip()}'")
    return int(match.group(1))


# ----------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------

class Shapes:
    """Rectangles of one layer, sorted along the axis across the wires' run."""

    def __init__(self, rects):
        self.rects = sorted(rects)
        self.starts = [rect[0] for rect in self.rects]
        self.widest = max((rect[2] - rect[0] for rect in self.rects), default=0.0)

    def near(self, low, high):
        """Rects whose first coordinate span meets [low, high]."""
        first = bisect.bisect_left(self.starts, low - self.widest)
        for rect in self.rects[first:]:
            if rect[0] > high:
                break
            if rect[2] >= low:
                yield rect


def covered(intervals):
    total = 0.0
    end = None
    for low, high in sorted(intervals):
        if end is None or low > end:
            total += high - low
            end = high
        elif high > end:
            total += high - end
            end = high
    return total


def to_tile(x, y, place, size):
    """Top coordinates (um) into tile coordinates."""
    left, bottom, orient = place
    width, height = size
    u, v = x - left, y - bottom
    if orient in ("FS", "S"):
        v = height - v
    if orient in ("S", "FN"):
        u = width - u
    return u, v


def main():
    parser = argparse.ArgumentParser(description="Bound the coupling of top wires to the tile metal under, beside "
                                                 "and over them, which neither level's extraction holds.")
    parser.add_argument("--def", dest="top_def", required=True, help="routed top DEF")
    parser.add_argument("--tile-def", required=True, help="routed tile DEF")
    parser.add_argument("--tile-lef", required=True, help="tile abstract LEF")
    parser.add_argument("--tech-lef", required=True, help="technology LEF")
    parser.add_argument("--rules", required=True, help="OpenRCX extraction rules")
    parser.add_argument("--spef", required=True, help="the top's SPEF, for each net's driver, resistance and capacitance")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the top's cells and the tile")
    parser.add_argument("--macro", default="bpf_tile")
    parser.add_argument("--signal-layers", default="M2,M3,M4,M5,M6", help="layers on which the tile routes signals")
    parser.add_argument("--metal-layers", default="M1,M2,M3,M4,M5,M6", help="layers that hold tile metal, cells' M1 included")
    parser.add_argument("--nets-out", help="table of every net over a tile")
    parser.add_argument("--spef-out", help="copy of --spef-base with each net's added capacitance spread over its nodes")
    parser.add_argument("--spef-base", help="SPEF copied by --spef-out (default --spef)")
    parser.add_argument("--list", type=int, default=20, help="nets listed in the summary")
    parser.add_argument("--coupling-factor", type=float, default=2.0,
                        help="factor on the coupling to the tile's signal metal (2 for a neighbour of equal edge "
                             "switching the other way)")
    args = parser.parse_args()

    widths = read_tech_widths(args.tech_lef)
    size, obstructions = read_macro(args.tile_lef, args.macro)
    tables = read_rules(args.rules)
    tile_signal_layers = args.signal_layers.split(",")
    tile_metal_layers = args.metal_layers.split(",")
    metal = {f"M{number}": number for number in range(1, 10)}

    # Tile metal, signal and supply, in tile microns
    tile_shapes = {kind: collections.defaultdict(list) for kind in ("signal", "supply")}
    dbu = None
    for section, text in def_statements(args.tile_def, ("NETS", "SPECIALNETS")):
        if section == "UNITS":
            dbu = read_units(text)
            continue
        if dbu is None:
            fail(f"{args.tile_def} gives no units before its nets")
        kind = "signal" if section == "NETS" else "supply"
        for layer, x1, y1, x2, y2, width in wire_segments(text, {k: v * dbu for k, v in widths.items()},
                                                          widths if section == "NETS" else {}):
            if width is None:
                fail(f"a {section} wire on {layer} in {args.tile_def} has no width")
            half = width / 2 / dbu
            low_x, high_x = sorted((x1 / dbu, x2 / dbu))
            low_y, high_y = sorted((y1 / dbu, y2 / dbu))
            tile_shapes[kind][layer].append((low_x - half, low_y - half, high_x + half, high_y + half))

    # Indexed twice: by x for shapes crossing a horizontal wire or beside a
    # vertical one, and by y for the others
    index = {}
    for kind, layers in tile_shapes.items():
        for layer, rects in layers.items():
            index[(kind, layer, "x")] = Shapes(rects)
            index[(kind, layer, "y")] = Shapes([(r[1], r[0], r[3], r[2]) for r in rects])

    # Tiles placed in the top and the top's wires over them
    places = []
    top_dbu = None
    over = collections.defaultdict(list)
    for section, text in def_statements(args.top_def, ("COMPONENTS", "NETS")):
        if section == "UNITS":
            top_dbu = read_units(text)
            continue
        if section == "COMPONENTS":
            fields = text.split()
            if len(fields) > 2 and fields[2] == args.macro:
                match = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if not match or match.group(3) not in ORIENTS:
                    fail(f"unparsed placement of {fields[1]}")
                places.append((int(match.group(1)) / top_dbu, int(match.group(2)) / top_dbu, match.group(3)))
            continue
        name = text.split()[1].replace("\\", "")
        for layer, x1, y1, x2, y2, _ in wire_segments(text, {}, {}):
            for place in places:
                left, bottom, _ = place
                right, top = left + size[0], bottom + size[1]
                ax, ay, bx, by = x1 / top_dbu, y1 / top_dbu, x2 / top_dbu, y2 / top_dbu
                if ay == by:
                    if not bottom <= ay <= top:
                        continue
                    low, high = max(min(ax, bx), left), min(max(ax, bx), right)
                else:
                    if not left <= ax <= right:
                        continue
                    low, high = max(min(ay, by), bottom), min(max(ay, by), top)
                if high <= low:
                    continue
                if ay == by:
                    u1, v1 = to_tile(low, ay, place, size)
                    u2, v2 = to_tile(high, ay, place, size)
                else:
                    u1, v1 = to_tile(ax, low, place, size)
                    u2, v2 = to_tile(ax, high, place, size)
                over[name].append((layer, u1, v1, u2, v2))
    if not places:
        fail(f"{args.top_def} places no {args.macro}")

    # ------------------------------------------------------------------
    # Capacitance of each net's wires over the tiles
    # ------------------------------------------------------------------

    lateral = {}
    for layer in tile_signal_layers:
        lateral[layer] = beside(tables, metal[layer])
    rows = []
    per_layer = collections.defaultdict(lambda: collections.Counter())
    for name, pieces in over.items():
        row = collections.Counter()
        for layer, u1, v1, u2, v2 in pieces:
            number = metal[layer]
            horizontal = v1 == v2
            length = abs(u2 - u1) + abs(v2 - v1)
            half = widths[layer] / 2
            run_low, run_high = (min(u1, u2), max(u1, u2)) if horizontal else (min(v1, v2), max(v1, v2))
            across = v1 if horizontal else u1
            along, side = ("x", "y") if horizontal else ("y", "x")
            row[f"length {layer}"] += length
            per_layer[layer]["length"] += length

            # What the abstract shows the top router under the wire
            below = f"M{number - 1}"
            seen = [(r[0], r[2]) if horizontal else (r[1], r[3]) for r in obstructions.get(below, [])
                    if (r[1] <= across <= r[3] if horizontal else r[0] <= across <= r[2])]
            per_layer[layer]["obstructed below"] += covered([(max(low, run_low), min(high, run_high))
                                                              for low, high in seen
                                                              if min(high, run_high) > max(low, run_low)])

            # Tile metal a layer down and up: a whole plane bounds it
            for other, kind_name, table_kind in ((number - 1, "below", "OVER"), (number + 1, "above", "UNDER")):
                other_layer = f"M{other}"
                if other_layer not in tile_metal_layers:
                    continue
                for kind in ("signal", "supply"):
                    shapes = index.get((kind, other_layer, along))
                    if not shapes:
                        continue
                    spans = []
                    for rect in shapes.near(run_low, run_high):
                        if rect[1] <= across <= rect[3]:
                            spans.append((max(rect[0], run_low), min(rect[2], run_high)))
                    per_layer[layer][f"{kind} {kind_name}"] += covered([s for s in spans if s[1] > s[0]])
                row[f"plane {kind_name}"] += length * plane(tables, number, table_kind, other)

            # Tile wires beside it on its own layer, at their spacing
            if layer in lateral:
                coupling, _, reach = lateral[layer]
                for kind in ("signal", "supply"):
                    shapes = index.get((kind, layer, side))
                    if not shapes:
                        continue
                    for rect in shapes.near(across - half - reach, across + half + reach):
                        spacing = max(rect[0] - (across + half), (across - half) - rect[2])
                        parallel = min(rect[3], run_high) - max(rect[1], run_low)
                        # Overlap is the top's wire meeting a tile pin and the
                        # tile's own wire to it, on one net.
                        if spacing < 0:
                            if parallel > 0:
                                per_layer[layer]["touching length"] += parallel
                            continue
                        if parallel > 0:
                            row[f"beside {kind}"] += parallel * coupling(spacing)
                            per_layer[layer][f"beside {kind} length"] += parallel
        rows.append((name, row))

    # ------------------------------------------------------------------
    # Drivers, resistance and extracted capacitance from the SPEF
    # ------------------------------------------------------------------

    wanted = {name for name, _ in rows}
    spef = read_spef_nets(args.spef, wanted)
    missing = sorted(wanted - set(spef))
    if missing:
        fail(f"{len(missing)} nets over the tiles are missing from {args.spef}, first {missing[0]}")
    drivers = {value["driver"] for value in spef.values() if value["driver"]}
    resistance = drive_resistance(args.liberty, {cell for cell, _ in drivers})

    results = []
    for name, row in rows:
        net = spef[name]
        coupled = row["plane below"] + row["plane above"] + row["beside signal"]
        grounded = row["beside supply"]
        # Each coupling counts at the factor of a neighbour switching the
        # other way, and the supply's share once.
        effective = args.coupling_factor * coupled + grounded
        driver = net["driver"]
        if driver is None:
            fail(f"{name} has no driver in {args.spef}")
        if driver not in resistance:
            fail(f"no drive resistance for {driver[0]}/{driver[1]} of {name}")
        # The tables' slope falls as the load grows, so only the segments
        # above the net's own wire capacitance count.
        # An output without delay tables (a tie cell) holds its net still.
        slopes = resistance[driver]
        drive = 0.0
        if slopes:
            top = max(high for _, high, _ in slopes)
            drive = max(slope for _, high, slope in slopes if high > net["total"] or high == top)
        results.append(dict(name=name, driver=f"{driver[0]}/{driver[1]}", lengths=row, coupled=coupled,
                            grounded=grounded, effective=effective, extracted=net["total"], wire=net["resistance"],
                            drive=drive, at_driver=drive * effective, at_load=(drive + net["resistance"]) * effective))
    results.sort(key=lambda result: -result["effective"])

    # ------------------------------------------------------------------
    # Reports
    # ------------------------------------------------------------------

    layers = sorted(per_layer, key=lambda layer: metal[layer])
    print(f"Top wires over the {len(places)} tiles by layer, lengths in um")
    header = (f"{'layer':<6} {'nets':>6} {'length':>10} {'LEF OBS below':>14} {'signal below':>13} "
              f"{'supply below':>13} {'signal above':>13} {'beside signal':>14} {'beside supply':>14} {'at pins':>8}")
    print(header)
    print("-" * len(header))
    for layer in layers:
        counts = per_layer[layer]
        nets = sum(1 for _, row in rows if row[f"length {layer}"] > 0)
        print(f"{layer:<6} {nets:>6} {counts['length']:>10.1f} {counts['obstructed below']:>14.1f} "
              f"{counts['signal below']:>13.1f} {counts['supply below']:>13.1f} {counts['signal above']:>13.1f} "
              f"{counts['beside signal length']:>14.1f} {counts['beside supply length']:>14.1f} "
              f"{counts['touching length']:>8.1f}")
    print()
    print("Capacitance per um to a whole plane of tile metal (rules, largest entry), fF/um")
    for layer in layers:
        number = metal[layer]
        parts = []
        if f"M{number - 1}" in tile_metal_layers:
            parts.append(f"below M{number - 1} {plane(tables, number, 'OVER', number - 1):.4f}")
        if f"M{number + 1}" in tile_metal_layers:
            parts.append(f"above M{number + 1} {plane(tables, number, 'UNDER', number + 1):.4f}")
        if layer in lateral:
            coupling, nearest, _ = lateral[layer]
            parts.append(f"beside at {nearest:.3f} um {coupling(nearest):.4f}")
        print(f"  {layer}: {', '.join(parts) if parts else 'no tile metal next to it'}")
    print()

    total = sum(result["effective"] for result in results)
    print(f"{len(results)} nets run over the tiles; added effective capacitance {total:.1f} fF in all")
    print(f"Worst {min(args.list, len(results))} by added capacitance, capacitance in fF, resistance in kohm, "
          "time in ps")
    header = (f"{'net':<24} {'driver':<30} {'over':>6} {'extracted':>9} {'below':>6} {'above':>6} {'beside':>6} "
              f"{'supply':>6} {'added':>6} {'R drive':>7} {'R wire':>6} {'driver':>6} {'load':>6}")
    print(header)
    print("-" * len(header))
    for result in results[:args.list]:
        lengths = result["lengths"]
        over_length = sum(value for key, value in lengths.items() if key.startswith("length"))
        print(f"{result['name']:<24} {result['driver'][:30]:<30} {over_length:6.1f} {result['extracted']:9.2f} "
              f"{lengths['plane below']:6.2f} {lengths['plane above']:6.2f} {lengths['beside signal']:6.2f} "
              f"{result['grounded']:6.2f} {result['effective']:6.2f} {result['drive']:7.3f} {result['wire']:6.3f} "
              f"{result['at_driver']:6.1f} {result['at_load']:6.1f}")
    print()

    if args.spef_out:
        added = {result["name"]: result["effective"] for result in results}
        write_spef_with(args.spef_base or args.spef, args.spef_out, added)
        print(f"{args.spef_out}: {len(added)} nets with their added capacitance to ground")

    if args.nets_out:
        with open(args.nets_out, "w") as out:
            columns = [f"length {layer}" for layer in layers]
            out.write("# net\tdriver\t" + "\t".join(c.replace(" ", "_") + "_um" for c in columns) +
                      "\textracted_ff\tbelow_ff\tabove_ff\tbeside_ff\tsupply_ff\tadded_ff\tdrive_kohm\twire_kohm"
                      "\tdriver_ps\tload_ps\n")
            for result in results:
                lengths = result["lengths"]
                out.write(f"{result['name']}\t{result['driver']}\t" +
                          "\t".join(f"{lengths[c]:.3f}" for c in columns) +
                          f"\t{result['extracted']:.3f}\t{lengths['plane below']:.3f}\t{lengths['plane above']:.3f}"
                          f"\t{lengths['beside signal']:.3f}\t{result['grounded']:.3f}"
                          f"\t{result['effective']:.3f}\t{result['drive']:.4f}\t{result['wire']:.4f}"
                          f"\t{result['at_driver']:.2f}\t{result['at_load']:.2f}\n")


# ----------------------------------------------------------------------
# SPEF and Liberty
# ----------------------------------------------------------------------

def read_spef_nets(path, wanted):
    """{net: {total fF, resistance kohm, driver (cell, pin)}} of the wanted nets."""
    names = {}
    scales = {}
    found = {}
    net = None
    section = None
    with open_text(path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if net is None:
                if key in ("*C_UNIT", "*R_UNIT"):
                    unit = fields[2].upper()
                    factors = {"FF": 1.0, "PF": 1e3, "OHM": 1e-3, "KOHM": 1.0}
                    if unit not in factors:
                        fail(f"unknown unit {fields[2]} in {path}")
                    scales[key] = float(fields[1]) * factors[unit]
                elif key.startswith("*") and key[1:].isdigit() and len(fields) == 2:
                    names[key] = fields[1]
                elif key == "*D_NET":
                    name = names.get(fields[1], fields[1]).replace("\\", "")
                    if name in wanted:
                        net = dict(total=float(fields[2]) * scales["*C_UNIT"], resistance=0.0, driver=None)
                        found[name] = net
                        section = None
                continue
            if key == "*END":
                net = None
            elif key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif section == "*CONN" and key == "*I" and fields[2] == "O":
                pin = fields[1].rpartition(":")[2]
                cell = fields[fields.index("*D") + 1] if "*D" in fields else None
                net["driver"] = (cell, pin)
            elif section == "*CONN" and key == "*P" and fields[2] == "I":
                # The SDC drives every input port with BUFx4.
                net["driver"] = ("BUFx4_ASAP7_75t_R", "Y")
            elif section == "*RES" and len(fields) == 4:
                net["resistance"] += float(fields[3]) * scales["*R_UNIT"]
    return found


def write_spef_with(source_path, target_path, added):
    """Copies a SPEF with added[net] fF spread evenly over the net's ground capacitances."""
    names = {}
    scale = None
    done = set()
    with open_text(source_path) as source, open(target_path, "w") as target:
        net = None
        for line in source:
            fields = line.split()
            if net is None:
                if fields[:1] == ["*C_UNIT"]:
                    scale = float(fields[1]) * {"FF": 1.0, "PF": 1e3}[fields[2].upper()]
                elif fields and fields[0].startswith("*") and fields[0][1:].isdigit() and len(fields) == 2:
                    names[fields[0]] = fields[1]
                elif fields[:1] == ["*D_NET"]:
                    name = names.get(fields[1], fields[1]).replace("\\", "")
                    if name in added:
                        net = [line]
                        continue
                target.write(line)
                continue
            net.append(line)
            if fields[:1] != ["*END"]:
                continue
            head = net[0].split()
            section = None
            grounds = []
            for at, text in enumerate(net):
                parts = text.split()
                if parts and parts[0].startswith("*"):
                    section = parts[0]
                elif section == "*CAP" and len(parts) == 3:
                    grounds.append(at)
            if not grounds:
                fail(f"{name} has no ground capacitance in {source_path}")
            share = added[name] / scale / len(grounds)
            target.write(f"{head[0]} {head[1]} {float(head[2]) + added[name] / scale:.6g}\n")
            for at, text in enumerate(net[1:], 1):
                if at in grounds:
                    parts = text.split()
                    text = f"{parts[0]} {parts[1]} {float(parts[2]) + share:.6g}\n"
                target.write(text)
            done.add(name)
            net = None
    if done != set(added):
        fail(f"{len(set(added) - done)} nets missing from {source_path}")


def liberty_groups(text, name, start=0, end=None):
    """(argument, body) of each group 'name (argument) { body }' in text[start:end]."""
    end = len(text) if end is None else end
    pattern = re.compile(r"\b" + name + r"\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    at = start
    while True:
        match = pattern.search(text, at, end)
        if not match:
            return
        depth = 1
        position = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, position, end)
            if brace is None:
                fail(f"unbalanced group {name} ({match.group(1)})")
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        yield match.group(1), match.end(), position - 1
        at = position


def numbers(text):
    return [float(value) for value in re.split(r"[,\s\\\"]+", text) if value]


def drive_resistance(paths, cells):
    """{(cell, pin): [(load from, load to, slope of the delay, kohm)]} of the named cells' outputs."""
    slopes = {}
    for path in paths:
        with open_text(path) as liberty:
            text = liberty.read()
        unit = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
        time = re.search(r"time_unit\s*:\s*\"([\d.]+)(\w+)\"", text)
        if not unit or not time or unit.group(2).lower() != "ff" or time.group(2) != "ps":
            fail(f"{path} is not in ps and fF")
        templates = {}
        for template, start, end in liberty_groups(text, "lu_table_template"):
            body = text[start:end]
            variables = dict(re.findall(r"(variable_\d)\s*:\s*(\w+)", body))
            indices = {key: numbers(value) for key, value in re.findall(r"(index_\d)\s*\(\s*\"([^\"]*)\"", body)}
            templates[template] = (variables, indices)
        for cell, start, end in liberty_groups(text, "cell"):
            if cell not in cells:
                continue
            for pin, pin_start, pin_end in liberty_groups(text, "pin", start, end):
                body = text[pin_start:pin_end]
                if not re.search(r"direction\s*:\s*output", body):
                    continue
                segments = slopes.setdefault((cell, pin), [])
                for kind in ("cell_rise", "cell_fall"):
                    for template, table_start, table_end in liberty_groups(text, kind, pin_start, pin_end):
                        table = text[table_start:table_end]
                        variables, indices = templates.get(template, ({}, {}))
                        indices = dict(indices)
                        for key, value in re.findall(r"(index_\d)\s*\(\s*\"([^\"]*)\"", table):
                            indices[key] = numbers(value)
                        load = [key for key, value in variables.items() if value == "total_output_net_capacitance"]
                        if not load:
                            continue
                        values = re.search(r"values\s*\((.*?)\)\s*;", table, re.S)
                        grid = [numbers(row) for row in re.findall(r"\"([^\"]*)\"", values.group(1))]
                        caps = indices["index_" + load[0][-1]]
                        if load[0] == "variable_1" and "variable_2" in variables:
                            grid = [list(column) for column in zip(*grid)]
                        for row in grid:
                            for at in range(1, len(row)):
                                segments.append((caps[at - 1], caps[at],
                                                 (row[at] - row[at - 1]) / (caps[at] - caps[at - 1])))

    return slopes


if __name__ == "__main__":
    main()
