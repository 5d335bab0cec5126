#!/usr/bin/env python3
# ======================================================================
# check_targets.py: targets that sign-off does not measure
# ======================================================================

import argparse
import functools
import json
import os
import re
import sys

from check_floorplan import FILL, core_box, placed_area, read_chains, read_def, read_def_nets, read_lef_cells

read_layout = functools.lru_cache(maxsize=4)(read_def)

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

UTILIZATION_PCT = 52.0
SLVT_SHARE_PCT  = 25.0
CHAIN_FLOPS     = 400
CHANNEL_UM      = 12.0
TILES           = 8
IR_DROP_PCT     = 3.0
IR_POWER_FACTOR = 1.25

VT_FLAVORS = ["R", "L", "SL"]
TILE_MASTER = "bpf_tile"


class Unreadable(Exception):
    pass


def need(value, text):
    if not value:
        raise Unreadable(text)
    return value


# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

def lef_cells():
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    return read_lef_cells([os.path.join(folder, f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in VT_FLAVORS])


def figure_lines(path):
    figures = {}
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 2:
            raise Unreadable(f"{path}: unparsed line '{line.strip()}'")
        figures[words[0]] = float(words[1])
    return figures


def report_figure(path, name):
    report = json.load(open(path))
    value = report.get("figures", {}).get(name)
    if value is None:
        value = report.get("checks", {}).get("ir", {}).get("figures", {}).get(name)
    if isinstance(value, dict):
        value = value.get("value")
    if not isinstance(value, (int, float)):
        raise Unreadable(f"{path} has no figure {name}")
    return float(value)


# ----------------------------------------------------------------------
# Tile targets
# ----------------------------------------------------------------------

def utilization(def_path, cells):
    die, rows, components, pins, layers = read_layout(def_path)
    need(rows, f"{def_path} has no rows")
    area, missing = placed_area(components, cells)
    if missing:
        raise Unreadable(f"{len(missing)} cells in no LEF, first {missing[0][1]}")
    left, bottom, width, height = core_box(rows)
    return 100.0 * area / (width * height)


def vt_share(def_path, cells, flavor):
    """Share in percent of a level's own cells (fillers and decaps apart) of one threshold flavour."""
    components = read_layout(def_path)[2]
    logic = [master for name, master, status, place in components
             if not FILL.match(master) and cells.get(master, (0, ""))[1] == "CORE"]
    need(logic, f"{def_path} has no logic cells")
    chosen = [master for master in logic if master.endswith(f"_ASAP7_75t_{flavor}")]
    return 100.0 * len(chosen) / len(logic), f"{len(chosen)} of {len(logic)} cells"


def vt_targets(results, def_path, cells, prefix):
    limit = f"<= {SLVT_SHARE_PCT:g}"
    share = results.measure(f"{prefix}_slvt_pct", limit, lambda: vt_share(def_path, cells, "SL"))
    if share is not None:
        results.line(f"{prefix}_slvt_pct", share[0], limit, share[0] <= SLVT_SHARE_PCT, share[1])
    share = results.measure(f"{prefix}_lvt_pct", "none", lambda: vt_share(def_path, cells, "L"))
    if share is not None:
        results.measured(f"{prefix}_lvt_pct", share[0], f"{share[1]}; figure only")


# Each flop's clock traced back to its port through buffers, inverters
# and clock gates. Any other cell on the way leaves the root unknown.
def clock_roots(def_path, cells):
    components = read_layout(def_path)[2]
    masters = {name.replace("\\", ""): master for name, master, status, place in components}
    nets = read_def_nets(def_path)
    driver, pin_net, instance_pins = {}, {}, {}
    for net, connections in nets.items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net
            instance_pins.setdefault(instance, []).append(pin)
            if instance == "PIN" or pin in cells.get(masters.get(instance), (0, "", set()))[2]:
                driver[net] = (instance, pin)

    roots = {}

    def root_of(net, depth=0):
        if net in roots:
            return roots[net]
        source = driver.get(net)
        if source is None or depth > 64:
            root = None
        elif source[0] == "PIN":
            root = source[1]
        else:
            instance = source[0]
            master = masters[instance]
            inputs = ["CLK"] if master.startswith("ICG") else [pin for pin in instance_pins[instance] if pin != source[1]]
            root = root_of(pin_net.get((instance, inputs[0])), depth + 1) if len(inputs) == 1 else None
        roots[net] = root
        return root

    return {name: root_of(pin_net.get((name, "CLK"))) for name, master in masters.items() if master.startswith("SDFH")}


def scan_targets(results, def_path, chains_path, cells, prefix, block_chains=0):
    chains = results.measure(f"{prefix}_scan_chains", "= ports", lambda: need(read_chains(chains_path), f"no chain in {chains_path}"))
    if chains is None:
        return

    # Count against the scan ports, less those that the blocks' own chains
    # take straight to die pins
    ports = results.measure(f"{prefix}_scan_chains", "= ports",
                            lambda: len([name for name in read_layout(def_path)[3] if name.startswith("scan_in[")]) - block_chains)
    if ports is not None:
        results.line(f"{prefix}_scan_chains", len(chains), f"= {ports} ports", len(chains) == ports and ports > 0)

    longest = max(len(chain["flops"]) for chain in chains)
    results.line(f"{prefix}_scan_chain_flops", longest, f"<= {CHAIN_FLOPS}", 0 < longest <= CHAIN_FLOPS)

    # A chain mixes clocks when its flops trace back to different ports, or
    # to another port than the one its header names.
    roots = results.measure(f"{prefix}_scan_mixed_clocks", "= 0", lambda: clock_roots(def_path, cells))
    if roots is None:
        return
    mixed = []
    for chain in chains:
        found = {roots.get(flop, "unknown") for flop in chain["flops"]}
        if found != {chain["clock"]}:
            mixed.append(f"chain {chain['index']}: {' '.join(sorted(str(root) for root in found))}")
    results.line(f"{prefix}_scan_mixed_clocks", len(mixed), "= 0", not mixed, "; ".join(mixed[:3]))


# ----------------------------------------------------------------------
# Top targets
# ----------------------------------------------------------------------

def widest_channel(top_def, tile_def):
    die = read_layout(tile_def)[0]
    tile_width = die[2] - die[0]
    tiles = [place for name, master, status, place in read_layout(top_def)[2] if master == TILE_MASTER and place]
    need(len(tiles) > 1, f"{top_def} places fewer than two {TILE_MASTER}")
    rows = {}
    for x, y in tiles:
        rows.setdefault(y, []).append(x)
    gaps = []
    for xs in rows.values():
        xs.sort()
        gaps += [right - left - tile_width for left, right in zip(xs, xs[1:])]
    need(gaps, f"{top_def} has no two tiles in a row")
    return max(gaps), f"{len(tiles)} tiles in {len(rows)} rows"


def rail_drop(path, net):
    """A net's drop in percent, from the items of the sign-off report's drop check."""
    checks = json.load(open(path)).get("checks", [])
    if isinstance(checks, dict):
        checks = [dict(check, name=name) for name, check in checks.items()]
    for check in checks:
        if check.get("name") != "ir":
            continue
        for item in check.get("items", []):
            if item.get("name") == f"drop/{net}":
                value = re.match(r"\s*([\d.]+) %", item.get("text", ""))
                return float(need(value, f"{path}: unparsed drop/{net} '{item.get('text')}'")[1])
    raise Unreadable(f"{path} has no drop/{net} item")


def combined_ir(tile_report, top_report, net):
    tile, top = rail_drop(tile_report, net), rail_drop(top_report, net)
    return IR_POWER_FACTOR * (tile + top), f"{IR_POWER_FACTOR:g} x ({tile:.3f} tile + {top:.3f} top)"


def clock_slew_limits(sdc_paths):
    limits = []
    for path in sdc_paths:
        for line in open(path):
            if re.match(r"^\s*set_max_transition\b", line) and "-clock_path" in line:
                value = re.search(r"set_max_transition\s+(?:-\S+\s+)*?([\d.]+)", line)
                limits.append(float(need(value, f"{path}: unparsed '{line.strip()}'")[1]))
    return limits


def worst_slew(report_path):
    worst = None
    for line in open(report_path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 4:
            raise Unreadable(f"{report_path}: unparsed line '{line.strip()}'")
        corner, mode, pin, slew = words
        if worst is None or float(slew) > worst[0]:
            worst = (float(slew), f"{pin} at {corner} {mode}")
    return need(worst, f"{report_path} lists no pin")


# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

class Results:
    def __init__(self, ci):
        self.ci = ci
        self.failed = []

    def line(self, name, value, limit, passed, note=""):
        status = "PASS" if passed else "FAIL"
        if isinstance(value, float):
            value = f"{value:.2f}"
        print(f"{name:<28} {str(value):>10}  {limit:<12} {status:<8} {note}".rstrip())
        if not passed:
            self.failed.append(name)

    def measured(self, name, value, note):
        print(f"{name:<28} {value:>10.2f}  {'none':<12} {'MEASURED':<8} {note}")

    def measure(self, name, limit, function):
        try:
            return function()
        except (OSError, ValueError, KeyError, IndexError, TypeError, AttributeError, Unreadable) as error:
            self.line(name, "-", limit, False, f"cannot read: {error}")
            return None

    def not_run(self, name, limit, reason):
        if self.ci:
            print(f"{name:<28} {'-':>10}  {limit:<12} {'NOT RUN':<8} skipped in CI: {reason}")
        else:
            print(f"{name:<28} {'-':>10}  {limit:<12} {'NOT RUN':<8} {reason}")
            self.failed.append(name)


def main():
    parser = argparse.ArgumentParser(description="Check the targets that sign-off does not measure.")
    parser.add_argument("--ci", action="store_true", help="skip targets whose inputs do not exist yet")
    parser.add_argument("--tile-layout-def", required=True, help="the routed tile, or the placed one before routing")
    parser.add_argument("--tile-def", required=True, help="the latest tile DEF")
    parser.add_argument("--tile-chains", required=True)
    parser.add_argument("--top-def", help="placed or final top DEF")
    parser.add_argument("--top-chains")
    parser.add_argument("--clock-figures", help="lines 'clock_skew_ps V' and 'clock_insertion_ps V' of the top")
    parser.add_argument("--skew-limit-ps", type=float)
    parser.add_argument("--insertion-limit-ps", type=float)
    parser.add_argument("--ir-reports", nargs=3, action="append", metavar=("GRADE", "TILE", "TOP"),
                        help="a speed grade and the sign-off report.json of each level at that grade; once a grade")
    parser.add_argument("--sdc", nargs="*", default=[], help="SDC files searched for a clock-path slew limit")
    parser.add_argument("--clock-slew", help="lines 'corner mode pin slew' over the clock tree")
    args = parser.parse_args()

    results = Results(args.ci)
    cells = lef_cells()

    # Tile
    value = results.measure("tile_utilization_pct", f"<= {UTILIZATION_PCT:g}", lambda: utilization(args.tile_layout_def, cells))
    if value is not None:
        stage = "routed" if "6_final" in args.tile_layout_def else "placed"
        results.line("tile_utilization_pct", value, f"<= {UTILIZATION_PCT:g}", value <= UTILIZATION_PCT, f"{stage} tile")
    vt_targets(results, args.tile_def, cells, "tile")
    scan_targets(results, args.tile_def, args.tile_chains, cells, "tile")

    # Top
    if args.top_def and args.top_chains:
        tile_chains = results.measure("top_scan_chains", "= ports", lambda: len(need(read_chains(args.tile_chains), "no tile chain")))
        scan_targets(results, args.top_def, args.top_chains, cells, "top", TILES * (tile_chains or 0))
    else:
        results.not_run("top_scan_chains", f"<= {CHAIN_FLOPS}", "no top DEF and chain list")

    if args.top_def:
        vt_targets(results, args.top_def, cells, "top")
    else:
        results.not_run("top_slvt_pct", f"<= {SLVT_SHARE_PCT:g}", "no top DEF")

    limit = f"<= {CHANNEL_UM:g}"
    if args.top_def:
        channel = results.measure("top_channel_um", limit, lambda: widest_channel(args.top_def, args.tile_def))
        if channel is not None:
            results.line("top_channel_um", channel[0], limit, channel[0] <= CHANNEL_UM, channel[1])
    else:
        results.not_run("top_channel_um", limit, "no top DEF")

    for name, key, bound in (("top_clock_skew_ps", "clock_skew_ps", args.skew_limit_ps),
                             ("top_clock_insertion_ps", "clock_insertion_ps", args.insertion_limit_ps)):
        limit = f"<= {bound:g}" if bound is not None else "none"
        if not args.clock_figures:
            results.not_run(name, limit, "no clock figures of the top")
            continue
        figures = results.measure(name, limit, lambda: figure_lines(args.clock_figures))
        if figures is None:
            continue
        if key not in figures:
            results.line(name, "-", limit, False, f"{args.clock_figures} has no {key}")
        elif bound is None:
            results.measured(name, figures[key], "no limit in the statement of work; figure only")
        else:
            results.line(name, figures[key], limit, figures[key] <= bound)

    limit = f"<= {IR_DROP_PCT:g}"
    for grade, tile_report, top_report in (args.ir_reports or [("", None, None)]):
        for net in ("VDD", "VSS"):
            name = f"ir_drop_combined_{grade}_{net}_pct" if grade else f"ir_drop_combined_{net}_pct"
            if tile_report:
                drop = results.measure(name, limit, lambda: combined_ir(tile_report, top_report, net))
                if drop is not None:
                    results.line(name, drop[0], limit, drop[0] <= IR_DROP_PCT, drop[1])
            else:
                results.not_run(name, limit, "no sign-off report of each level")

    # The slew target applies only where the SDC limits clock paths
    slew_limits = results.measure("clock_pin_slew", "SDC", lambda: clock_slew_limits(need(args.sdc, "no SDC given")))
    if slew_limits == []:
        print(f"{'clock_pin_slew':<28} {'-':>10}  {'none':<12} {'N/A':<8} no set_max_transition -clock_path in {' '.join(args.sdc)}")
    elif slew_limits:
        limit = f"<= {min(slew_limits):g}"
        if args.clock_slew:
            worst = results.measure("clock_pin_slew", limit, lambda: worst_slew(args.clock_slew))
            if worst is not None:
                results.line("clock_pin_slew", worst[0], limit, worst[0] <= min(slew_limits), worst[1])
        else:
            results.not_run("clock_pin_slew", limit, "no slew report over the clock tree")

    print(f"targets: {len(results.failed)} failed ({' '.join(results.failed)})" if results.failed else "targets: all passed")
    sys.exit(1 if results.failed else 0)


if __name__ == "__main__":
    main()
