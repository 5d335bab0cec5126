#!/usr/bin/env python3
# ======================================================================
# spine_cuts.py: wires across each vertical cut of the spine, by layer
# ======================================================================
#
# Reads the file that scripts/spine_cuts.tcl writes from a top database
# after global routing. Each gcell column between the die's core edges is
# a vertical cut of the spine. On each horizontal layer (M2, M4, M6) the
# router's usage summed down the column is the number of wires across the
# cut, and its capacity the free tracks after rails, via stacks and
# obstructions. The gcell rows are split into
#   strips  the tiles' pin bands and the gcells within --strip-um of the
#           tile edges on the spine's side, where the pins escape;
#   own     the spine's own gcells, between the two strips.
# The report gives, for each region and layer, the worst cut, the mean
# cut, where the worst lies, the free tracks per um of height and the
# overflowing gcells; the map shows use against capacity of each gcell.
#
# usage: spine_cuts.py DATA --report FILE [--map FILE.ppm] [--strip-um U]
#        [--run NAME] [--use U]
# --use gives the track use at which the spine's height is derived from
# the worst cut of the own gcells; --run names the run in the report.

import argparse
import bisect
import sys

LAYERS = ("M2", "M4", "M6")


def fail(message):
    sys.exit("spine_cuts: " + message)


def read(path):
    head = {"pitch": {}, "tiles": [], "use": {}}
    cells = []
    guides = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0] == "#":
                continue
            key = fields[0]
            try:
                if key == "dbu":
                    head["dbu"] = int(fields[1])
                elif key == "spine":
                    head["spine"] = (int(fields[1]), int(fields[2]))
                elif key == "core":
                    head["core"] = (int(fields[1]), int(fields[2]))
                elif key == "pitch":
                    head["pitch"][fields[1]] = int(fields[2])
                elif key == "tile":
                    head["tiles"].append((fields[1], fields[2]) + tuple(int(v) for v in fields[3:7]))
                elif key == "n":
                    head["use"][int(fields[1])] = fields[2]
                elif key == "w":
                    guides.append((int(fields[1]), fields[2]) + tuple(int(v) for v in fields[3:7]))
                elif key == "g":
                    col, row, lx, ly, ux, uy = (int(v) for v in fields[1:7])
                    values = [float(v) for v in fields[7:13]]
                    if len(values) != 6:
                        raise ValueError("six values expected")
                    cells.append((col, row, lx, ly, ux, uy, values))
                else:
                    raise ValueError("unknown line")
            except (ValueError, IndexError) as error:
                fail("%s line %d: %s: %s" % (path, number, error, line.strip()))
    for key in ("dbu", "spine", "core"):
        if key not in head:
            fail("%s has no %s line" % (path, key))
    if sorted(head["pitch"]) != sorted(LAYERS) or len(head["tiles"]) != 8 or not cells:
        fail("%s is incomplete: pitches %s, %d tiles, %d gcells"
             % (path, sorted(head["pitch"]), len(head["tiles"]), len(cells)))
    if not guides:
        fail("%s has no guides: was the database written after global routing?" % path)
    return head, cells, guides


def wires_across(guides, cuts, region):
    """Wires across each cut, by region and layer, from the joined guides.
    cuts is a sorted list of x; the result maps (region, layer) to a list
    of counts, one a cut."""
    runs = {}
    for net, layer, lx, ly, ux, uy in guides:
        runs.setdefault((net, layer, ly, uy), []).append((lx, ux))
    steps = {}
    for (net, layer, ly, uy), spans in runs.items():
        name = region(ly, uy)
        if name is None:
            continue
        spans.sort()
        joined = [list(spans[0])]
        for lx, ux in spans[1:]:
            if lx <= joined[-1][1]:
                joined[-1][1] = max(joined[-1][1], ux)
            else:
                joined.append([lx, ux])
        step = steps.setdefault((name, layer), [0] * (len(cuts) + 1))
        for lx, ux in joined:
            first = bisect.bisect_right(cuts, lx)
            last = bisect.bisect_left(cuts, ux)
            if first < last:
                step[first] += 1
                step[last] -= 1
    counts = {}
    for key, step in steps.items():
        total = 0
        counts[key] = []
        for index in range(len(cuts)):
            total += step[index]
            counts[key].append(total)
    return counts


def where(x, head):
    """Names the part of the spine that a cut at x (dbu) lies beside."""
    um = head["dbu"]
    bottom = sorted((t for t in head["tiles"] if t[1] == "R0"), key=lambda t: t[2])
    if x < bottom[0][2]:
        return "left end"
    for index, tile in enumerate(bottom):
        if tile[2] <= x < tile[4]:
            return "over tile %d, %.0f%% along" % (index, 100.0 * (x - tile[2]) / (tile[4] - tile[2]))
        if index + 1 < len(bottom) and tile[4] <= x < bottom[index + 1][2]:
            return "channel %d-%d" % (index, index + 1)
    return "right end (%.1f um)" % ((x - bottom[-1][4]) / um)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("data")
    parser.add_argument("--report", required=True)
    parser.add_argument("--map")
    parser.add_argument("--strip-um", type=float, default=1.14)
    parser.add_argument("--use", type=float, default=0.70)
    parser.add_argument("--run", default="")
    args = parser.parse_args()

    head, cells, guides = read(args.data)
    dbu = head["dbu"]
    low, high = head["spine"]
    core_lx, core_ux = head["core"]
    strip = round(args.strip_um * dbu)

    def region(ly, uy):
        if uy <= low + strip or ly >= high - strip:
            return "strips"
        return "own"

    # Columns inside the core, rows from the tiles' pin bands across the spine
    columns = {}
    rows = {}
    overflow = {"own": [0, 0, 0], "strips": [0, 0, 0]}
    cells_in = {"own": 0, "strips": 0}
    for col, row, lx, ly, ux, uy, values in cells:
        if lx < core_lx or ux > core_ux:
            continue
        if uy <= low - strip * 3 or ly >= high + strip * 3:
            continue
        name = region(ly, uy)
        entry = columns.setdefault(col, {"x": (lx + ux) // 2, "own": [0.0] * 6, "strips": [0.0] * 6})
        for index in range(6):
            entry[name][index] += values[index]
        rows[row] = (ly, uy, name)
        cells_in[name] += 1
        for layer in range(3):
            if values[2 * layer] > values[2 * layer + 1]:
                overflow[name][layer] += 1
    if not columns:
        fail("no gcell of the spine inside the core")
    own_rows = sorted(r for r in rows if rows[r][2] == "own")
    own_height = sum(rows[r][1] - rows[r][0] for r in own_rows) / dbu
    strip_rows = sorted(r for r in rows if rows[r][2] == "strips")

    cut_cols = sorted(columns)
    cuts = [columns[col]["x"] for col in cut_cols]

    def guide_region(ly, uy):
        if uy <= low - strip * 3 or ly >= high + strip * 3:
            return None
        return region(ly, uy)

    wires = wires_across(guides, cuts, guide_region)

    lines = []
    out = lines.append
    out("Spine cuts%s" % (" of run " + args.run if args.run else ""))
    out("data: %s" % args.data)
    out("spine %.3f um tall (y %.3f to %.3f), %d cuts across %.3f um (x %.3f to %.3f), gcells %.3f um"
        % ((high - low) / dbu, low / dbu, high / dbu, len(cuts), (core_ux - core_lx) / dbu, core_lx / dbu,
           core_ux / dbu, (cells[0][4] - cells[0][2]) / dbu))
    out("own gcells: %d rows, %.3f um of height; strips: %d rows (pin bands and %.2f um beside each tile edge)"
        % (len(own_rows), own_height, len(strip_rows), args.strip_um))
    out("wires: the router's guides joined by net, layer and gcell row, counted where they span a cut")
    out("usage, free: the router's usage and capacity summed down the cut's gcells")
    out("")
    out("%-7s %-5s %7s %7s %7s %7s %7s %8s %8s %7s  %s" % (
        "region", "layer", "wires", "wires", "usage", "usage", "free", "free/um", "worst/", "over-", "worst wire cut at"))
    out("%-7s %-5s %7s %7s %7s %7s %7s %8s %8s %7s" % (
        "", "", "worst", "mean", "worst", "mean", "mean", "", "free %", "flow"))
    totals = {}
    for name in ("own", "strips"):
        for layer in range(4):
            label = LAYERS[layer] if layer < 3 else "all"
            picks = LAYERS if layer == 3 else (LAYERS[layer],)
            count = [sum(wires.get((name, pick), [0] * len(cuts))[index] for pick in picks)
                     for index in range(len(cuts))]
            indices = range(3) if layer == 3 else (layer,)
            usage = [sum(columns[col][name][2 * i] for i in indices) for col in cut_cols]
            free = [sum(columns[col][name][2 * i + 1] for i in indices) for col in cut_cols]
            worst = max(range(len(cuts)), key=lambda index: count[index])
            mean_free = sum(free) / len(free)
            per_um = "%8.2f" % (mean_free / own_height) if name == "own" else "%8s" % "-"
            over = sum(overflow[name][i] for i in indices)
            out("%-7s %-5s %7d %7.1f %7.0f %7.1f %7.1f %s %8.1f %7d  x %.2f um, %s"
                % (name, label, count[worst], sum(count) / len(count), max(usage), sum(usage) / len(usage),
                   mean_free, per_um, 100.0 * count[worst] / free[worst] if free[worst] else 0.0, over,
                   cuts[worst] / dbu, where(cuts[worst], head)))
            totals[(name, label)] = (count[worst], sum(count) / len(count), mean_free, cuts[worst], max(usage))
        out("")
    # The worst cut of the own gcells taken apart by the wires' use
    uses = ("hop", "cfg", "clock", "spaced", "other")
    worst_x = totals[("own", "all")][3]
    by_use = {}
    for net, layer, lx, ly, ux, uy in guides:
        if guide_region(ly, uy) != "own" or not lx <= worst_x < ux:
            continue
        use = head["use"].get(net)
        if use is None:
            fail("net %d has guides but no use line" % net)
        by_use.setdefault((use, layer), set()).add((net, ly))
    out("worst wire cut of the own gcells (x %.2f um) by use, wires" % (worst_x / dbu))
    out("%-7s %s %7s" % ("use", " ".join("%7s" % layer for layer in LAYERS), "all"))
    for use in uses:
        row = [len(by_use.get((use, layer), ())) for layer in LAYERS]
        out("%-7s %s %7d" % (use, " ".join("%7d" % value for value in row), sum(row)))
    out("")
    worst_all = totals[("own", "all")][0]
    per_um_all = totals[("own", "all")][2] / own_height
    out("free tracks per um of the own gcells' height: %s"
        % ", ".join("%s %.2f" % (label, totals[("own", label)][2] / own_height) for label in LAYERS + ("all",)))
    out("height for the worst wire cut of the own gcells at %.0f%% of their free tracks: "
        "%d / (%.2f x %.2f) = %.2f um" % (100 * args.use, worst_all, args.use, per_um_all,
                                          worst_all / (args.use * per_um_all)))
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    if args.map:
        # One pixel a gcell, three bands (M2, M4, M6) from top to bottom, each
        # spanning the spine from the top row's pin band to the bottom row's.
        # Colour: use of the gcell's capacity, blue (empty) through green and
        # yellow to red (full); white where it overflows; a grey line marks
        # the strips' inner edge.
        all_rows = sorted(rows, reverse=True)
        cols = sorted(columns)
        grid = {}
        for col, row, lx, ly, ux, uy, values in cells:
            grid[(col, row)] = values
        width = len(cols)
        band = len(all_rows)
        height = 3 * band + 2 * 4
        pixels = bytearray()

        def colour(share):
            if share > 1.0:
                return (255, 255, 255)
            share = max(0.0, share)
            stops = [(0.0, (20, 30, 120)), (0.35, (0, 150, 200)), (0.6, (40, 180, 40)),
                     (0.8, (240, 220, 0)), (1.0, (220, 20, 20))]
            for (a, ca), (b, cb) in zip(stops, stops[1:]):
                if share <= b:
                    t = (share - a) / (b - a)
                    return tuple(int(ca[i] + t * (cb[i] - ca[i])) for i in range(3))
            return stops[-1][1]

        for layer in range(3):
            for row in all_rows:
                edge = rows[row][2] == "strips"
                for col in cols:
                    values = grid.get((col, row))
                    if values is None or values[2 * layer + 1] == 0:
                        pixel = (60, 60, 60)
                    else:
                        pixel = colour(values[2 * layer] / values[2 * layer + 1])
                    if edge and col % 40 == 0:
                        pixel = (160, 160, 160)
                    pixels.extend(pixel)
            if layer < 2:
                pixels.extend(bytes([0, 0, 0]) * (width * 4))
        with open(args.map, "wb") as handle:
            handle.write(b"P6\n%d %d\n255\n" % (width, height))
            handle.write(bytes(pixels))


if __name__ == "__main__":
    main()
