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
VIA_LAYERS = {"via6_7": ("M6", "M7", "V6"), "via7_8": ("M7", "M8", "V7"), "via8_9": ("M8", "M9", "V8")}


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    cuts = {}
    for name, rows, cols in re.findall(r"- (\S+) \+ VIARULE .*?\+ ROWCOL (\d+) (\d+)", text):
        cuts[name] = int(rows) * int(cols)
    tiles = []
    for name, x, y in re.findall(r"- (\S+) bpf_tile \+ (?:FIXED|PLACED) \( (\d+) (\d+) \)", text):
        tiles.append((name, int(x) / units, int(y) / units))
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


def solve(args, net, units, cuts, tiles, special, tile_w, tile_h):
    stripes, vias = net_shapes(special, net, units, cuts)
    nodes = {}

    def node(layer, x, y):
        key = (layer, round(x, 3), round(y, 3))
        if key not in nodes:
            nodes[key] = len(nodes)
        return nodes[key]

    edges = []
    sinks = {}
    tile_vias = {name: [] for name, _, _ in tiles}
    top_vias = []
    for kind, x, y, count in vias:
        low, high, cut = VIA_LAYERS[kind]
        if kind == "via6_7":
            owner = [name for name, tx, ty in tiles if tx <= x <= tx + tile_w and ty <= y <= ty + tile_h]
            if owner:
                tile_vias[owner[0]].append(node(high, x, y))
            else:
                top_vias.append(node(high, x, y))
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

    # Each tile's current is drawn evenly through its V6 stitches
    current = args.tile_mw * 1e-3 / args.volts
    for name, indices in tile_vias.items():
        if not indices:
            sys.exit(f"{net}: no V6 stitch over {name}")
        for index in indices:
            sinks[index] = sinks.get(index, 0.0) + current / len(indices)

    # The top's own cells draw through the stitches between the tiles
    if args.top_mw > 0:
        if not top_vias:
            sys.exit(f"{net}: no V6 stitch outside the tiles for the top's own cells")
        for index in top_vias:
            sinks[index] = sinks.get(index, 0.0) + args.top_mw * 1e-3 / args.volts / len(top_vias)

    # Bumps feed the M9 nodes under their source points
    fixed = set()
    for layer, sx, sy in read_sources(args.sources, net):
        for (nlayer, nx, ny), index in nodes.items():
            if nlayer == layer and abs(nx - sx) <= args.source_um and abs(ny - sy) <= args.source_um:
                fixed.add(index)
    if not fixed:
        sys.exit(f"{net}: no M9 node under any source point")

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
    for step in range(20000):
        q = laplace(direction)
        alpha = rho / (direction @ q)
        drop += alpha * direction
        residual -= alpha * q
        new_rho = residual @ residual
        if np.sqrt(new_rho) < 1e-12:
            break
        direction = residual + new_rho / rho * direction
        rho = new_rho
    else:
        sys.exit(f"{net}: the solve did not converge")
    worst = int(np.argmax(drop))
    where = [key for key, index in nodes.items() if index == worst][0]
    return drop[worst], where, count, len(edges), sum(len(v) for v in tile_vias.values())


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
    args = parser.parse_args()

    args.tile_mw = power_mw(args.tile_report)
    args.top_mw = 0.0
    if args.top_report:
        args.top_mw = power_mw(args.top_report) - 8 * args.tile_mw
    print(f"tile {args.tile_mw:.2f} mW each, top's own cells {args.top_mw:.2f} mW, at {args.volts} V")
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", open(args.tile_lef).read())
    if not size:
        sys.exit(f"no SIZE in {args.tile_lef}")
    tile_size = (float(size.group(1)), float(size.group(2)))
    units, cuts, tiles, special = read_def(args.def_path)
    if len(tiles) != 8:
        sys.exit(f"expected 8 tiles in the DEF, found {len(tiles)}")
    for net in ("VDD", "VSS"):
        drop, where, nodes, edges, stitches = solve(args, net, units, cuts, tiles, special, *tile_size)
        print(f"{net}: {100.0 * drop / args.volts:.3f}% ({drop * 1e3:.2f} mV) at {where[0]} "
              f"({where[1]}, {where[2]}) um  [{nodes} nodes, {edges} resistors, {stitches} tile stitches]")


if __name__ == "__main__":
    main()
