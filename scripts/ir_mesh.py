#!/usr/bin/env python3
# ======================================================================
# ir_mesh.py: top grid drop estimate, tiles' current spread
# ======================================================================

import argparse
import json
import re
import sys

import numpy as np

# Sheet and cut resistances in ohms, as sign-off takes them for the kit
SHEET = {"M6": 0.380, "M7": 0.401, "M8": 0.401, "M9": 0.401}
CUT = {"V6": 8.2, "V7": 8.2, "V8": 6.3}
# A block's supply pin is joined to its straps' middles without resistance
PIN_OHMS = 1e-6
VIA_LAYERS = {"via6_7": ("M6", "M7", "V6"), "via7_8": ("M7", "M8", "V7"), "via8_9": ("M8", "M9", "V8")}


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    cuts = {}
    for name, rows, cols in re.findall(r"- (\S+) \+ VIARULE .*?\+ ROWCOL (\d+) (\d+)", text):
        cuts[name] = int(rows) * int(cols)
    tiles = []
    for name, x, y, orient in re.findall(r"- (\S+) bpf_tile \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\S+)", text):
        if orient not in ("N", "FS"):
            sys.exit(f"{name}: orientation {orient} is not handled")
        tiles.append((name, int(x) / units, int(y) / units, orient))
    special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    return units, cuts, tiles, special


def net_shapes(special, net, units, cuts):
    block = re.search(r"\n\s+- %s .*?;\n" % net, special, re.S)
    if not block:
        sys.exit(f"no special net {net} in the DEF")
    stripes, vias = [], []
    for line in block.group(0).splitlines():
        match = re.search(r"(M\d) (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \)(?: \( (\S+) (\S+) \))?(?: (\S+))?", line)
        if not match:
            continue
        layer, width, x1, y1, x2, y2, via = match.groups()
        x1, y1 = int(x1), int(y1)
        if via and via.split("_")[0] + "_" + via.split("_")[1] in VIA_LAYERS:
            if via not in cuts:
                sys.exit(f"via {via} has no row and column count in the DEF")
            vias.append((via.split("_")[0] + "_" + via.split("_")[1], x1 / units, y1 / units, cuts[via]))
        elif x2 is not None and layer in ("M7", "M8", "M9"):
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            stripes.append((layer, int(width) / units, x1 / units, y1 / units, x2 / units, y2 / units))
    return stripes, vias


def read_sources(path, net):
    text = open(path).read()
    block = re.search(r"sources\.%s = \[(.*?)\n\]" % net, text, re.S)
    if not block:
        sys.exit(f"no sources for {net} in {path}")
    return [(layer, float(x), float(y)) for layer, x, y in
            re.findall(r'\["(M\d)", ([\d.]+), ([\d.]+)\]', block.group(1))]


def tile_straps(lef_path, net):
    """The tile's M6 supply pins of a net, as (y centre, x1, x2, width) in the tile's frame."""
    text = open(lef_path).read()
    block = re.search(r"PIN %s\b(.*?)END %s\b" % (net, net), text, re.S)
    if not block:
        sys.exit(f"no pin {net} in {lef_path}")
    straps = []
    for layer_block in re.split(r"LAYER ", block.group(1))[1:]:
        layer = layer_block.split()[0]
        for x1, y1, x2, y2 in re.findall(r"RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", layer_block):
            x1, y1, x2, y2 = map(float, (x1, y1, x2, y2))
            if layer != "M6" or x2 - x1 < y2 - y1:
                sys.exit(f"{net}: pin shape {layer} {x1} {y1} {x2} {y2} is not a horizontal M6 strap")
            straps.append(((y1 + y2) / 2, x1, x2, y2 - y1))
    if not straps:
        sys.exit(f"{net}: no M6 strap in {lef_path}")
    return straps


def solve(args, net, units, cuts, tiles, special, tile_w, tile_h):
    stripes, vias = net_shapes(special, net, units, cuts)
    nodes = {}

    def node(layer, x, y):
        key = (layer, round(x, 3), round(y, 3))
        if key not in nodes:
            nodes[key] = len(nodes)
        return nodes[key]

    def owner(x, y):
        for name, tx, ty, _ in tiles:
            if tx <= x <= tx + tile_w and ty <= y <= ty + tile_h:
                return name
        return None

    edges = []
    sinks = {}
    tile_vias = {name: [] for name, _, _, _ in tiles}
    top_vias = []
    for kind, x, y, count in vias:
        low, high, cut = VIA_LAYERS[kind]
        if kind == "via6_7":
            name = owner(x, y)
            if name is None:
                top_vias.append(node(high, x, y))
                continue
            if args.draw == "centre":
                # The stitch joins the top's M7 to the tile's own M6 strap
                tile_vias[name].append(node(low, x, y))
                edges.append((node(low, x, y), node(high, x, y), CUT[cut] / count))
            else:
                tile_vias[name].append(node(high, x, y))
            continue
        edges.append((node(low, x, y), node(high, x, y), CUT[cut] / count))

    # Stripes connect the via nodes that lie on them, in order
    by_layer = {}
    for (layer, x, y), index in nodes.items():
        by_layer.setdefault(layer, []).append((x, y, index))
    by_layer = {layer: np.array(points) for layer, points in by_layer.items()}
    for layer, width, x1, y1, x2, y2 in stripes:
        points = by_layer.get(layer)
        if points is None:
            continue
        xs, ys = points[:, 0], points[:, 1]
        if x1 == x2:
            mask = (np.abs(xs - x1) <= width / 2) & (ys >= min(y1, y2)) & (ys <= max(y1, y2))
            along = ys[mask]
        else:
            mask = (np.abs(ys - y1) <= width / 2) & (xs >= min(x1, x2)) & (xs <= max(x1, x2))
            along = xs[mask]
        order = np.argsort(along)
        along = along[order]
        indices = points[mask][order, 2].astype(int)
        for k in range(len(along) - 1):
            if along[k + 1] > along[k]:
                edges.append((indices[k], indices[k + 1], SHEET[layer] * (along[k + 1] - along[k]) / width))

    current = args.tile_mw * 1e-3 / args.volts
    if args.draw == "centre":
        # Each tile's current is drawn at one node on each of its M6 straps,
        # at the middle of the strap, and reaches it along the strap from
        # the stitches on it. The middles are joined into one node, as the
        # current of a block's one supply pin is drawn by sign-off's drop
        # analysis (read from its current file: the middles carry unequal
        # shares).
        straps = tile_straps(args.tile_lef, net)
        for name, tx, ty, orient in tiles:
            pin = node("pin", tx + tile_w / 2, ty + tile_h / 2)
            sinks[pin] = current
            stitches = [key for key, index in nodes.items()
                        if key[0] == "M6" and index in set(tile_vias[name])]
            for yc, sx1, sx2, width in straps:
                y = ty + (tile_h - yc if orient == "FS" else yc)
                middle = node("M6", tx + (sx1 + sx2) / 2, y)
                on = sorted({(key[1], nodes[key]) for key in stitches if abs(key[2] - y) <= width / 2}
                            | {(tx + (sx1 + sx2) / 2, middle)})
                if len(on) < 2:
                    sys.exit(f"{net}: no stitch on the M6 strap of {name} at y {y:.3f}")
                for (xa, ia), (xb, ib) in zip(on, on[1:]):
                    edges.append((ia, ib, SHEET["M6"] * (xb - xa) / width))
                edges.append((middle, pin, PIN_OHMS))
    else:
        # Each tile's current is drawn evenly through its V6 stitches
        for name, indices in tile_vias.items():
            if not indices:
                sys.exit(f"{net}: no V6 stitch over {name}")
            for index in indices:
                sinks[index] = sinks.get(index, 0.0) + current / len(indices)

    # Bumps feed the M9 nodes under their source points
    fixed = set()
    for layer, sx, sy in read_sources(args.sources, net):
        for (nlayer, nx, ny), index in nodes.items():
            if nlayer == layer and abs(nx - sx) <= args.source_um and abs(ny - sy) <= args.source_um:
                fixed.add(index)
    if not fixed:
        sys.exit(f"{net}: no M9 node under any source point")

    # Pieces of M7 that reach no M8 strap, such as those over the rows
    # beside the tiles, are fed through the rails, which are not modelled
    # here. They are held at the bumps' voltage and draw nothing.
    parent = list(range(len(nodes)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for first, second, _ in edges:
        parent[root(first)] = root(second)
    fed = {root(index) for index in fixed}
    islands = {index for index in range(len(nodes)) if root(index) not in fed}
    fixed |= islands
    top_vias = [index for index in top_vias if index not in islands]

    # The top's own cells draw through the stitches between the tiles
    if args.top_mw > 0:
        if not top_vias:
            sys.exit(f"{net}: no V6 stitch outside the tiles for the top's own cells")
        for index in top_vias:
            sinks[index] = sinks.get(index, 0.0) + args.top_mw * 1e-3 / args.volts / len(top_vias)
    if any(index in islands for index in sinks):
        sys.exit(f"{net}: a tile's current is drawn from a piece of grid that no bump feeds")

    count = len(nodes)
    a = np.array([e[0] for e in edges])
    b = np.array([e[1] for e in edges])
    g = 1.0 / np.array([e[2] for e in edges])
    load = np.zeros(count)
    for index, amps in sinks.items():
        load[index] = amps
    free = np.ones(count, bool)
    free[list(fixed)] = False

    def laplace(v):
        out = np.zeros(count)
        flow = g * (v[a] - v[b])
        np.add.at(out, a, flow)
        np.add.at(out, b, -flow)
        out[~free] = 0.0
        return out

    # Conjugate gradients on the drop, zero at the bumps
    drop = np.zeros(count)
    residual = np.where(free, load, 0.0) - laplace(drop)
    direction = residual.copy()
    rho = residual @ residual
    for step in range(50000):
        q = laplace(direction)
        alpha = rho / (direction @ q)
        drop += alpha * direction
        residual -= alpha * q
        new_rho = residual @ residual
        if np.sqrt(new_rho) < 1e-13:
            break
        direction = residual + new_rho / rho * direction
        rho = new_rho
    else:
        sys.exit(f"{net}: the solve did not converge")
    worst = int(np.argmax(drop))
    where = [key for key, index in nodes.items() if index == worst][0]

    # Worst drop on each layer over the tile that holds the worst node
    layers = {}
    name = owner(where[1], where[2])
    if name is not None:
        _, tx, ty, _ = [t for t in tiles if t[0] == name][0]
        for (layer, x, y), index in nodes.items():
            if tx <= x <= tx + tile_w and ty <= y <= ty + tile_h:
                layers[layer] = max(layers.get(layer, 0.0), drop[index])
    return drop[worst], where, count, len(edges), sum(len(v) for v in tile_vias.values()), name, layers, len(islands)


def power_mw(path):
    report = json.load(open(path))
    figures = report.get("figures", report)
    if "power_mw" not in figures:
        sys.exit(f"no power_mw in {path}")
    return float(figures["power_mw"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--sources", required=True, help="power.sources of the top, as TOML")
    parser.add_argument("--tile-report", required=True, help="the tile's sign-off report.json, for its power")
    parser.add_argument("--top-report", help="the top's sign-off report.json, for the power of its own cells")
    parser.add_argument("--tile-lef", required=True, help="the tile's abstract, for its size")
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--source-um", type=float, default=0.8, help="half side of a source point")
    parser.add_argument("--draw", choices=("spread", "centre"), default="spread",
                        help="each tile's current spread over its stitches, or drawn at the middle of each M6 strap")
    args = parser.parse_args()

    args.tile_mw = power_mw(args.tile_report)
    args.top_mw = 0.0
    if args.top_report:
        args.top_mw = power_mw(args.top_report) - 8 * args.tile_mw
    print(f"tile {args.tile_mw:.2f} mW each, top's own cells {args.top_mw:.2f} mW, at {args.volts} V, current {args.draw}")
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", open(args.tile_lef).read())
    if not size:
        sys.exit(f"no SIZE in {args.tile_lef}")
    tile_size = (float(size.group(1)), float(size.group(2)))
    units, cuts, tiles, special = read_def(args.def_path)
    if len(tiles) != 8:
        sys.exit(f"expected 8 tiles in the DEF, found {len(tiles)}")
    for net in ("VDD", "VSS"):
        drop, where, nodes, edges, stitches, name, layers, islands = solve(args, net, units, cuts, tiles, special,
                                                                           *tile_size)
        print(f"{net}: {100.0 * drop / args.volts:.3f}% ({drop * 1e3:.2f} mV) at {where[0]} "
              f"({where[1]}, {where[2]}) um  [{nodes} nodes, {edges} resistors, {stitches} tile stitches, "
              f"{islands} nodes fed through the rails only]")
        if layers:
            print(f"  worst drop by layer over {name}: " +
                  ", ".join(f"{layer} {layers[layer] * 1e3:.2f} mV" for layer in sorted(layers, reverse=True)))


if __name__ == "__main__":
    main()
