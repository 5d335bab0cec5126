#!/usr/bin/env python3
# ======================================================================
# check_floorplan.py: placed tile against its floorplan and scan targets
# ======================================================================

import argparse
import math
import os
import re
import sys

NORTH = re.compile(r"^(in_|out_|cfg_|clk$|rst_n$)")
SOUTH = re.compile(r"^scan_")
PIN_LAYERS = {"M3", "M5"}
FILL = re.compile(r"^(FILLER|DECAP)")


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^\s*set\s+(\w+)\s+(.+?)\s*(;.*)?$", line)
        if match:
            settings[match[1]] = match[2].strip("{}")
    return settings


def read_lef_cells(paths):
    cells = {}
    for path in paths:
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", open(path).read(), re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([A-Z ]+?)\s*;", body)
            outputs = set(re.findall(r"^\s*PIN\s+(\S+)\s*\n\s*DIRECTION\s+OUTPUT", body, re.M))
            cells[name] = (float(size[1]) * float(size[2]), kind[1] if kind else "", outputs)
    return cells


def read_def_text(path):
    text = open(path).read()
    if not re.search(r"^END DESIGN", text, re.M):
        raise ValueError(f"{path} is cut short (no END DESIGN)")
    return text


def read_def(path):
    text = read_def_text(path)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) \d+", text, re.M):
        rows.append((int(x) / units, int(y) / units, int(count) * int(step) / units))
    section = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.M | re.S)[0]
    components = []
    for name, master, rest in re.findall(r"^\s*-\s+(\S+)\s+(\S+)([^;]*);", section, re.M):
        status = re.search(r"\+ (PLACED|FIXED|UNPLACED)(?: \( (-?\d+) (-?\d+) \))?", rest)
        place = (int(status[2]) / units, int(status[3]) / units) if status and status[2] else None
        components.append((name, master, status[1] if status else None, place))
    pins = {}
    for block in re.findall(r"^\s*-\s+(.*?);", re.search(r"^PINS.*?^END PINS", text, re.M | re.S)[0], re.M | re.S):
        name = block.split()[0]
        layer = re.search(r"\+ LAYER (\S+)", block)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        pins[name] = (layer[1] if layer else None, (int(place[1]) / units, int(place[2]) / units) if place else None)
    wiring = "".join(re.findall(r"^(?:PINS|SPECIALNETS|NETS) .*?^END (?:PINS|SPECIALNETS|NETS)", text, re.M | re.S))
    layers = set(re.findall(r"(?:ROUTED|NEW|LAYER) (M\d+|Pad)\b", wiring))
    return die, rows, components, pins, layers


def read_def_nets(path):
    nets = {}
    section = re.search(r"^NETS.*?^END NETS", read_def_text(path), re.M | re.S)
    if not section:
        raise ValueError(f"{path} has no NETS section")
    section = section[0]
    for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);", section, re.M | re.S):
        connections = body.split(" + ")[0]
        nets[name.replace("\\", "")] = [(instance.replace("\\", ""), pin)
                                         for instance, pin in re.findall(r"\( (\S+) (\S+) \)", connections)]
    return nets


def core_box(rows):
    core_left, core_bottom = min(row[0] for row in rows), min(row[1] for row in rows)
    core_width = max(row[0] + row[2] for row in rows) - core_left
    ordered = sorted(rows, key=lambda row: row[1])
    row_height = sorted({round(b[1] - a[1], 4) for a, b in zip(ordered, ordered[1:])})[0]
    core_height = max(row[1] for row in rows) + row_height - core_bottom
    return core_left, core_bottom, core_width, core_height


def placed_area(components, cells):
    area = 0.0
    missing = []
    for name, master, status, place in components:
        if FILL.match(master) or cells.get(master, (0, ""))[1].startswith("CORE SPACER"):
            continue
        if master not in cells:
            missing.append((name, master))
            continue
        area += cells[master][0]
    return area, missing


def read_chains(path):
    chains = []
    for line in open(path):
        if line.startswith("chain "):
            words = line.split()
            chains.append({"index": int(words[1]), "clock": words[3], "flops": []})
        elif line.startswith("  ") and chains:
            chains[-1]["flops"].append(line.strip())
    return chains


def main():
    parser = argparse.ArgumentParser(description="Check a tile DEF against the floorplan and scan targets.")
    parser.add_argument("def_file")
    parser.add_argument("--config", required=True)
    parser.add_argument("--pins", required=True, help="pin-order file")
    parser.add_argument("--chains", help="scan chain list; needed after stitching")
    parser.add_argument("--stage", choices=["floorplan", "global", "placed"], default="placed")
    args = parser.parse_args()

    settings = read_config(args.config)
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in settings["vt_flavors"].split()]
    cells = read_lef_cells(lefs)
    die, rows, components, pins, layers = read_def(args.def_file)
    failures = []

    def check(condition, text):
        print(("pass  " if condition else "FAIL  ") + text)
        if not condition:
            failures.append(text)

    # Outline
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    core_left, core_bottom, core_width, core_height = core_box(rows)
    aspect = float(settings["aspect_ratio"])
    check(abs(die_width / die_height - aspect) < 0.005 * aspect,
          f"die {die_width:.3f} x {die_height:.3f} um is {aspect:g}:1 within 0.5%")
    check(abs(core_width / core_height - aspect) < 0.005 * aspect,
          f"core {core_width:.3f} x {core_height:.3f} um is {aspect:g}:1 within 0.5%")

    # Utilization: every placed cell but fill and decap, taps included
    core_area = core_width * core_height
    area, missing = placed_area(components, cells)
    for name, master in missing:
        check(False, f"cell {master} of {name} is in no LEF")
    target = float(settings["utilization"])
    allowance = float(settings["area_allowance"]) / core_area
    if args.stage == "floorplan":
        # Rows come in whole numbers, so the planned figure lands within a point.
        planned = area / core_area + allowance
        check(abs(planned - target) <= 0.01,
              f"planned utilization {100 * planned:.1f}% (cells {area:.0f} um2 and allowance) is {100 * target:.0f}% within 1 point")
    else:
        # The allowance is still to come, less what placement repair has spent.
        used = area / core_area
        low, high = target - allowance - 0.02, target + 0.01
        check(low <= used <= high,
              f"placed utilization {100 * used:.1f}% lies within {100 * low:.1f}% to {100 * high:.1f}%")

    # Pins
    order = {}
    for line in open(args.pins):
        words = line.split()
        if len(words) == 3 and not line.startswith("#") and words[2] != "gap":
            order[words[2]] = (words[0], words[1], len(order))
    wrong = []
    for name, (layer, place) in pins.items():
        bare = re.sub(r"\[\d+\]$", "", name)
        if NORTH.match(bare):
            edge = "north"
        elif SOUTH.match(bare):
            edge = "south"
        else:
            continue
        if place is None:
            wrong.append(f"{name} unplaced")
            continue
        on_edge = abs(place[1] - (die[3] if edge == "north" else die[1])) <= float(settings["pin_length"])
        if not on_edge or layer not in PIN_LAYERS:
            wrong.append(f"{name} on {layer} at {place}")
        elif name in order and (order[name][0], order[name][1]) != (edge, layer):
            wrong.append(f"{name} not as the pin order gives")
    check(not wrong, f"chain, configuration and clock pins north, scan pins south, on M3 or M5 {wrong[:5]}")
    for edge in ("north", "south"):
        listed = sorted((index, name) for name, (side, _, index) in order.items() if side == edge)
        xs = [pins[name][1][0] for _, name in listed if name in pins and pins[name][1]]
        check(len(xs) == len(listed) and all(a < b for a, b in zip(xs, xs[1:])),
              f"{len(listed)} {edge} pins placed west to east in the pin order")

    # Layers
    top = int(settings["max_signal_layer"].lstrip("M"))
    above = sorted(layer for layer in layers if layer == "Pad" or int(layer[1:]) > top)
    check(not above, f"no pin, wire or strap above M{top} {above}")

    # Scan chains
    flops = {name.replace("\\", "") for name, master, status, place in components if master.startswith("SDFH")}
    plain = [name for name, master, status, place in components if re.match(r"DFF[HL]Q", master)]
    check(not plain, f"every flop is a scan flop {plain[:3]}")
    if args.chains:
        chains = read_chains(args.chains)
        wanted = max(int(settings["chain_min_count"]), math.ceil(len(flops) / int(settings["chain_target"])))
        ports = len([name for name in pins if name.startswith("scan_in[")])
        check(len(chains) == min(wanted, ports),
              f"{len(chains)} chains for {len(flops)} flops ({wanted} wanted, {ports} scan ports)")
        longest = max(len(chain["flops"]) for chain in chains)
        check(longest <= int(settings["chain_max"]), f"longest chain {longest} flops, at most {settings['chain_max']}")
        listed = [flop for chain in chains for flop in chain["flops"]]
        check(sorted(listed) == sorted(flops), f"each of the {len(flops)} scan flops is in exactly one chain")

    print(f"{len(failures)} failed" if failures else "floorplan checks passed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
