#!/usr/bin/env python3
# ======================================================================
# xtalk_factor.py: coupling factors by circuit simulation
# ======================================================================

import argparse
import bisect
import concurrent.futures
import glob
import gzip
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from noise_margin import Failure, corner_conditions, find_kit, read_subcircuits, run_deck, spice_subcircuit  # noqa: E402

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
TABLE     = os.path.join(os.path.dirname(os.path.abspath(__file__)), "xtalk_factor.tsv")

# ----------------------------------------------------------------------
# Corners, senses and ratios
# ----------------------------------------------------------------------

# Setup is read at SS with the aggressors switching against the victim,
# hold at FF with them switching the same way.
CORNERS = {
    "ss": {"models": "7nm_SS.pm", "liberty": "asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib*", "sense": "opposite",
           "input_slew_ps": 40.0},
    "ff": {"models": "7nm_FF.pm", "liberty": "asap7sc7p5t_INVBUF_RVT_FF_nldm_*.lib*", "sense": "same",
           "input_slew_ps": 20.0},
}
OUTSIDE      = {"opposite": 3.0, "same": -1.0}
RATIOS       = [0.25, 0.35, 0.5, 0.71, 1.0, 1.41, 2.0, 2.83, 4.0]

SEGMENTS = 20
STEP_PS  = 0.5
LEAD_PS  = 20.0
TAIL_PS  = 500.0

# Aggressor drivers are the class's own driver with every fin count
# scaled by these strengths, behind the victim's input ramp. Scaled fins
# give a drive between the kit's sizes, so that the slew ratio can be
# swept on one cell.
STRENGTHS = [0.125, 0.177, 0.25, 0.354, 0.5, 1.0, 2.0, 8.0]

# Search for the worst alignment
COARSE_POINTS = 7
REFINE_STEPS  = 3

# Grounded multipliers that the coupled delay is matched against. A node
# whose capacitance goes negative makes the wire unstable, so each case
# stops where a node keeps 5% of its wire capacitance, and a delay below
# that is extrapolated (by at most 1.5 in k).
GROUNDED_K    = [x / 2 for x in range(-6, 13)]
KEPT_SHARE    = 0.05
EXTRAPOLATION = 1.5


def grounded_ks(case):
    return [k for k in GROUNDED_K if 1 - case["share"] + k * case["share"] >= KEPT_SHARE]


# ----------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------

# Typical wire of each class in release 1.4's layout (run xtalk-factor-1,
# census of the layout and sign-off's extraction): length and coupled
# share are the medians weighted by coupling, R and C per um the class's
# mean over its layers in the platform's layer table.
CLASSES = {
    "top_hop_m2":   {"driver": "BUFx12f_ASAP7_75t_R", "receiver": "BUFx12f_ASAP7_75t_R", "pin": "A", "fanout": 1,
                     "length_um": 115.8, "ohm_um": 34.6, "ff_um": 0.1788, "share": 0.62},
    "top_hop_m4":   {"driver": "BUFx12f_ASAP7_75t_R", "receiver": "BUFx12f_ASAP7_75t_R", "pin": "A", "fanout": 1,
                     "length_um": 117.9, "ohm_um": 21.8, "ff_um": 0.1798, "share": 0.67},
    "top_hop_m6":   {"driver": "BUFx12f_ASAP7_75t_R", "receiver": "BUFx12f_ASAP7_75t_R", "pin": "A", "fanout": 1,
                     "length_um": 121.0, "ohm_um": 16.0, "ff_um": 0.1731, "share": 0.67},
    "top_tile_in":  {"driver": "BUFx12f_ASAP7_75t_R", "receiver": "BUFx2_ASAP7_75t_R", "pin": "A", "fanout": 1,
                     "length_um": 118.9, "ohm_um": 24.1, "ff_um": 0.1772, "share": 0.66},
    "top_reg_d":    {"driver": "HB1xp67_ASAP7_75t_R", "receiver": "SDFHx1_ASAP7_75t_R", "pin": "D", "fanout": 1,
                     "length_um": 30.7, "ohm_um": 25.6, "ff_um": 0.1733, "share": 0.71},
    "top_clock":    {"driver": "BUFx12f_ASAP7_75t_R", "receiver": "SDFHx1_ASAP7_75t_R", "pin": "CLK", "fanout": 8,
                     "length_um": 42.3, "ohm_um": 19.9, "ff_um": 0.1723, "share": 0.28},
    "tile_reg_d":   {"driver": "INVx1_ASAP7_75t_R", "receiver": "SDFHx1_ASAP7_75t_R", "pin": "D", "fanout": 1,
                     "length_um": 17.0, "ohm_um": 28.4, "ff_um": 0.1707, "share": 0.61},
    "tile_clock":   {"driver": "BUFx6f_ASAP7_75t_L", "receiver": "SDFHx1_ASAP7_75t_R", "pin": "CLK", "fanout": 24,
                     "length_um": 39.2, "ohm_um": 24.8, "ff_um": 0.1737, "share": 0.26},
}

# Two equal wires coupled only to each other, with equal drivers and
# receivers, on which an equal opposite edge must give a factor of 2
SYMMETRIC = {"driver": "BUFx12f_ASAP7_75t_R", "receiver": "BUFx12f_ASAP7_75t_R", "pin": "A", "fanout": 1,
             "length_um": 100.0, "ohm_um": 20.0, "ff_um": 0.18, "share": 0.6, "pair": True}


def scaled(cell, strength):
    return cell if strength == 1.0 else f"{cell}_S{strength:g}".replace(".", "p")


def inverting(cell):
    return cell.startswith(("INV", "NAND", "NOR", "OAI", "AOI"))


# ----------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------

def cell_line(name, cell, pins, connect):
    """Instance line of a kit cell with named pins connected and others tied."""
    nodes = []
    for pin in pins:
        if pin in connect:
            nodes.append(connect[pin])
        elif pin == "VDD":
            nodes.append("vdd")
        elif pin in ("VSS", "SE", "SI", "D", "CLK"):
            nodes.append("0")
        else:
            nodes.append(f"{name}_{pin.lower()}")
    return f"{name} {' '.join(nodes)} {cell}"


def ramp(name, node, vdd, middle_ps, slew_ps, rising, held=False):
    # A linear ramp takes slew / 0.8 from rail to rail.
    low, high = (0.0, vdd) if rising else (vdd, 0.0)
    if held:
        return f"{name} {node} 0 {low}"
    full = slew_ps / 0.8
    start = middle_ps - full / 2
    return f"{name} {node} 0 pwl(0 {low} {start:.3f}p {low} {start + full:.3f}p {high})"


def wire_lines(case, lines, grounded_k=None):
    """Victim v0..vN and, when coupled, aggressors a and b on both sides."""
    segment_r = case["ohm_um"] * case["length_um"] / SEGMENTS
    segment_c = case["ff_um"] * case["length_um"] / SEGMENTS * 1e-15
    share = case["share"]
    names = ["v"] if grounded_k is not None else (["v", "a"] if case.get("pair") else ["v", "a", "b"])
    for line in names:
        for index in range(SEGMENTS):
            lines.append(f"r{line}{index} {line}{index} {line}{index + 1} {segment_r:.4f}")
    for index in range(SEGMENTS + 1):
        end = 0.5 if index in (0, SEGMENTS) else 1.0
        piece = segment_c * end
        if grounded_k is not None:
            lines.append(f"cv{index} v{index} 0 {piece * (1 - share + grounded_k * share):.6e}")
            continue
        lines.append(f"cv{index} v{index} 0 {piece * (1 - share):.6e}")
        aggressors = names[1:]
        for aggressor in aggressors:
            # Each aggressor takes its share of the victim's coupling, and
            # its remaining capacitance is grounded.
            coupled = piece * share / len(aggressors)
            lines.append(f"cc{aggressor}{index} v{index} {aggressor}{index} {coupled:.6e}")
            lines.append(f"cg{aggressor}{index} {aggressor}{index} 0 {piece - coupled:.6e}")
    return names


def deck(name, case, corner, kit, library, vdd, temperature, victim, aggressor=None, grounded_k=None,
         same_way=False, tail_ps=TAIL_PS):
    """victim: (rising, input slew, held); aggressor: (strength, input slew, offset)."""
    rising, victim_slew, victim_held = victim
    lines = [f"* {name}: victim wire and its aggressors at {corner.upper()}, {vdd} V, {temperature} C",
             f".include {kit}/models/ngspice/{CORNERS[corner]['models']}",
             f".include {library}",
             f".temp {temperature}",
             ".option numdgt=7",
             f"vdd vdd 0 {vdd}"]
    pins = case["pins"]
    names = wire_lines(case, lines, grounded_k)

    # Offsets are between the 50% points of the inputs, and the earlier
    # input starts LEAD_PS after time 0.
    victim_full = victim_slew / 0.8
    aggressor_full = aggressor[1] / 0.8 if aggressor else 0.0
    offset = aggressor[2] if aggressor else 0.0
    victim_middle = LEAD_PS + max(victim_full, aggressor_full) / 2 + max(0.0, -offset)
    stop = victim_middle + max(0.0, offset) + max(victim_full, aggressor_full) / 2 + tail_ps

    input_rising = rising != inverting(case["driver"])
    lines.append(ramp("vvin", "vin", vdd, victim_middle, victim_slew, input_rising, victim_held))
    lines.append(cell_line("xdv", case["driver"], pins[case["driver"]], {"A": "vin", "Y": "v0"}))
    aggressor_rising = rising if same_way else not rising
    if aggressor:
        strength, aggressor_slew, _ = aggressor
        lines.append(ramp("vain", "ain", vdd, victim_middle + offset, aggressor_slew,
                          aggressor_rising != inverting(case["driver"])))
        for line in names[1:]:
            lines.append(cell_line(f"xd{line}", scaled(case["driver"], strength), pins[case["driver"]],
                                   {"A": "ain", "Y": f"{line}0"}))
    # A branch's first receiver is simulated and the others are their
    # Liberty pin capacitance, which keeps a clock branch's deck small.
    for line in names:
        lines.append(cell_line(f"xr{line}0", case["receiver"], pins[case["receiver"]], {case["pin"]: f"{line}{SEGMENTS}"}))
        if case["fanout"] > 1:
            lines.append(f"cr{line} {line}{SEGMENTS} 0 {(case['fanout'] - 1) * case['pin_cap']:.6e}")

    far = f"v{SEGMENTS}"
    half = vdd / 2
    low, high = 0.1 * vdd, 0.9 * vdd
    if victim_held:
        # Aggressor's own slew at its driver, with the victim quiet
        edge, node = ("rise" if aggressor_rising else "fall"), "a0"
    else:
        edge, node = ("rise" if rising else "fall"), "v0"
    first, second = (low, high) if edge == "rise" else (high, low)
    measures = [f"meas tran slew_start when v({node})={first} {edge}=1",
                f"meas tran slew_end when v({node})={second} {edge}=1"]
    report = "slew_start $&slew_start slew_end $&slew_end"
    if not victim_held:
        measures += [f"meas tran arrive when v({far})={half} cross={'1' if same_way else 'last'}",
                     f"meas tran launch when v(vin)={half} cross=1"]
        report += " arrive $&arrive launch $&launch"
    lines += [f".tran {STEP_PS}p {stop:.0f}p",
              ".control",
              "run"] + measures + [f'echo "{report}" > {name}.out', ".endc", ".end"]
    return "\n".join(lines) + "\n"


def simulate(folder, name, text):
    # A deck that is already there with the same text and a result is not
    # run again, so that an interrupted table resumes. prepare() clears the
    # results when the cell library changes.
    path = os.path.join(folder, f"{name}.out")
    deck_path = os.path.join(folder, f"{name}.cir")
    reuse = os.path.isfile(path) and os.path.isfile(deck_path) and open(deck_path).read() == text
    if not reuse:
        if os.path.exists(path):
            os.remove(path)
        run_deck(folder, name, text)
    if not os.path.isfile(path):
        raise Failure(f"ngspice wrote no {path}")
    words = open(path).read().split()
    values = {}
    for key, value in zip(words[::2], words[1::2]):
        try:
            values[key] = float(value) * 1e12
        except ValueError:
            raise Failure(f"{path}: measurement {key} failed ({value})")
    return values


# ----------------------------------------------------------------------
# Factor of one case
# ----------------------------------------------------------------------

class Bench:
    def __init__(self, folder, kit, library, pins, pin_caps, corner):
        self.folder, self.kit, self.library, self.pins, self.pin_caps = folder, kit, library, pins, pin_caps
        self.corner = corner
        self.vdd, self.temperature = corner["vdd"], corner["temperature"]

    def run(self, name, case, **settings):
        case = dict(case, pins=self.pins, pin_cap=self.pin_caps.get((case["receiver"], case["pin"]), 0.0))
        try:
            text = deck(name, case, self.corner["name"], self.kit, self.library, self.vdd, self.temperature, **settings)
            return simulate(self.folder, name, text)
        except Failure:
            # A slow driver can leave an edge unfinished at the end of the
            # run, so a measurement out of the interval is run once more
            # with four times the tail.
            log = os.path.join(self.folder, f"{name}.log")
            if not os.path.isfile(log) or "out of interval" not in open(log).read():
                raise
        text = deck(name, case, self.corner["name"], self.kit, self.library, self.vdd, self.temperature,
                    tail_ps=4 * TAIL_PS, **settings)
        return simulate(self.folder, name, text)


def grounded_curve(bench, tag, case, rising, slew, pool=None):
    """Victim delay with k times its coupling grounded, over GROUNDED_K, and its slew at k = 1."""
    def one(item):
        index, k = item
        return bench.run(f"{tag}_k{index}", case, victim=(rising, slew, False), grounded_k=k)

    ks = grounded_ks(case)
    runs = list((pool.map if pool else map)(one, enumerate(ks)))
    delays = [values["arrive"] - values["launch"] for values in runs]
    if any(later <= earlier for earlier, later in zip(delays, delays[1:])):
        raise Failure(f"{tag}: grounded delay does not grow with k: {[round(d, 2) for d in delays]}")
    unit = runs[ks.index(1.0)]
    return list(zip(ks, delays)), unit["slew_end"] - unit["slew_start"]


def match_k(curve, delay, label):
    """k whose grounded delay equals the coupled one, and whether it was extrapolated."""
    ks = [k for k, _ in curve]
    delays = [value for _, value in curve]
    if delay > delays[-1]:
        raise Failure(f"{label}: coupled delay {delay:.2f} ps lies above the grounded runs "
                      f"(up to {delays[-1]:.2f} ps at k {ks[-1]})")
    index = min(max(1, bisect.bisect_left(delays, delay)), len(delays) - 1)
    low, high = delays[index - 1], delays[index]
    k = ks[index - 1] + (delay - low) / (high - low) * (ks[index] - ks[index - 1])
    if k < ks[0] - EXTRAPOLATION:
        raise Failure(f"{label}: coupled delay {delay:.2f} ps needs k {k:.2f}, beyond the grounded runs "
                      f"(down to {delays[0]:.2f} ps at k {ks[0]})")
    return k, delay < delays[0]


def aggressor_slew(bench, tag, case, rising, slew, strength, same_way):
    values = bench.run(tag, case, victim=(rising, slew, True), aggressor=(strength, slew, 0.0),
                       same_way=same_way)
    return values["slew_end"] - values["slew_start"]


def worst_alignment(bench, tag, case, rising, slew, strength, same_way, span):
    """Coupled delay at the alignment giving the largest (opposite) or smallest (same way) delay."""
    sign = -1.0 if same_way else 1.0
    cache = {}

    def delay_at(offset):
        key = round(offset, 3)
        if key not in cache:
            values = bench.run(f"{tag}_o{len(cache)}", case, victim=(rising, slew, False),
                               aggressor=(strength, slew, offset), same_way=same_way)
            cache[key] = values["arrive"] - values["launch"]
        return cache[key]

    low, high = span
    step = (high - low) / (COARSE_POINTS - 1)
    offsets = [low + index * step for index in range(COARSE_POINTS)]
    best = max(offsets, key=lambda offset: sign * delay_at(offset))
    if best in (offsets[0], offsets[-1]):
        raise Failure(f"{tag}: worst alignment at the edge of the search ({best:.1f} ps in {low:.1f} to {high:.1f})")

    # Golden-section search within the coarse step on either side
    left, right = best - step, best + step
    golden = (math.sqrt(5) - 1) / 2
    inner_left, inner_right = right - golden * (right - left), left + golden * (right - left)
    for _ in range(REFINE_STEPS):
        if sign * delay_at(inner_left) >= sign * delay_at(inner_right):
            right, inner_right = inner_right, inner_left
            inner_left = right - golden * (right - left)
        else:
            left, inner_left = inner_left, inner_right
            inner_right = left + golden * (right - left)
    offset = max(cache, key=lambda key: sign * cache[key])
    return cache[offset], offset


def class_factors(bench, folder_tag, case, same_way, jobs):
    """Rows (edge, strength, aggressor slew, victim slew, ratio, offset, delay, k, note) of one class at one corner."""
    slew = bench.corner["input_slew_ps"]
    pool = concurrent.futures.ThreadPoolExecutor(max_workers=jobs)
    curves = {rising: grounded_curve(bench, f"{folder_tag}_{'rise' if rising else 'fall'}_grounded", case,
                                     rising, slew, pool)
              for rising in (True, False)}

    def one(job):
        rising, strength = job
        edge = "rise" if rising else "fall"
        try:
            return one_strength(rising, strength, edge)
        except Failure as error:
            # A failed strength is kept in the cases with its reason and
            # left out of the table.
            return (edge, strength, None, curves[rising][1], None, None, None, None, f"failed: {error}")

    def one_strength(rising, strength, edge):
        tag = f"{folder_tag}_{edge}_s{strength:g}"
        curve, victim_slew = curves[rising]
        measured = aggressor_slew(bench, f"{tag}_slew", case, rising, slew, strength, same_way)
        # Alignments from an aggressor well ahead of the victim to one well
        # behind its arrival, both by the slower edge
        quiet = dict(curve)[1.0]
        reach = quiet + 2 * max(measured, victim_slew) + 40
        delay, offset = worst_alignment(bench, tag, case, rising, slew, strength, same_way, (-reach, reach))
        k, extrapolated = match_k(curve, delay, tag)
        return (edge, strength, measured, victim_slew, measured / victim_slew, offset, delay, k,
                "extrapolated" if extrapolated else "-")

    with pool:
        return list(pool.map(one, [(rising, strength) for rising in (True, False) for strength in STRENGTHS]))


def interpolate(points, ratio):
    """Linear in log ratio through (ratio, k) points sorted by ratio, None outside them."""
    if not points or ratio < points[0][0] or ratio > points[-1][0]:
        return None
    logs = [math.log(point[0]) for point in points]
    index = bisect.bisect_left(logs, math.log(ratio))
    if index == 0:
        return points[0][1]
    left, right = points[index - 1], points[index]
    part = (math.log(ratio) - logs[index - 1]) / (logs[index] - logs[index - 1])
    return left[1] + part * (right[1] - left[1])


def table_rows(rows, same_way, label):
    """Factor at each tabulated ratio that both victim edges reach, taking the worse edge."""
    result = []
    curves = {}
    for edge in ("rise", "fall"):
        points = sorted((row[4], row[7]) for row in rows if row[0] == edge and row[7] is not None)
        if any(later[0] <= earlier[0] for earlier, later in zip(points, points[1:])):
            raise Failure(f"{label}, {edge}: aggressor slews do not order with strength: {points}")
        curves[edge] = points
    for ratio in RATIOS:
        values = [interpolate(points, ratio) for points in curves.values()]
        if None in values:
            continue
        result.append((ratio, min(values) if same_way else max(values)))
    if len(result) < 3:
        raise Failure(f"{label}: only {len(result)} tabulated ratios lie in the simulated range "
                      + ", ".join(f"{edge} {points[0][0]:.2f} to {points[-1][0]:.2f}" for edge, points in curves.items()))
    return result


# ----------------------------------------------------------------------
# Setup of the kit
# ----------------------------------------------------------------------

def prepare(folder, kit_given, corner_name):
    kit = find_kit(kit_given)
    corner = dict(CORNERS[corner_name], name=corner_name)
    corner["vdd"], corner["temperature"], _ = corner_conditions(
        os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM", corner["liberty"]))
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, ".spiceinit"), "w") as file:
        file.write(f"osdi {kit}/models/osdi/bsimcmg.osdi\n")

    wanted = {}
    for case in list(CLASSES.values()) + [SYMMETRIC]:
        for cell in (case["driver"], case["receiver"]):
            wanted.setdefault(cell.rsplit("_", 1)[1], set()).add(cell)
    drivers = {case["driver"] for case in CLASSES.values()}
    library = os.path.join(folder, "cells.sp")
    before = open(library).read() if os.path.isfile(library) else None
    pins = {}
    with open(library, "w") as file:
        for flavor, names in sorted(wanted.items()):
            cdl = os.path.join(kit, "netlist", f"asap7sc7p5t_28_{flavor}.cdl")
            cells = read_subcircuits(cdl, sorted(names))
            file.write(f"* transistors of {cdl}, as OSDI devices\n")
            for name in sorted(names):
                text = spice_subcircuit(name, cells[name])
                file.write(text)
                pins[name] = cells[name]["pins"]
                if name not in drivers:
                    continue
                for strength in STRENGTHS:
                    if strength != 1.0:
                        file.write(re.sub(r"nfin=(\d+)", lambda fins: f"nfin={int(fins[1]) * strength:g}",
                                          text.replace(f"subckt {name} ", f"subckt {scaled(name, strength)} ")))
    if open(library).read() != before:
        for stale in os.listdir(folder):
            if stale.endswith(".out"):
                os.remove(os.path.join(folder, stale))

    pin_caps = {}
    for case in CLASSES.values():
        if case["fanout"] > 1:
            pin_caps[(case["receiver"], case["pin"])] = pin_capacitance(case["receiver"], case["pin"], corner_name)
    return Bench(folder, kit, library, pins, pin_caps, corner)


def pin_capacitance(cell, pin, corner_name):
    """Pin capacitance in F from the corner's Liberty file of the cell's flavor."""
    flavor = {"R": "RVT", "L": "LVT", "SL": "SLVT"}[cell.rsplit("_", 1)[1]]
    pattern = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM",
                           f"asap7sc7p5t_*_{flavor}_{corner_name.upper()}_nldm_*.lib*")
    for path in sorted(glob.glob(pattern)):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        start = text.find(f"cell ({cell})")
        if start < 0:
            continue
        match = re.search(r"pin\s*\(\s*" + pin + r"\s*\)\s*\{[^}]*?\bcapacitance\s*:\s*([\d.eE+-]+)", text[start:])
        if not match:
            raise Failure(f"{path}: no capacitance of {cell}/{pin}")
        return float(match[1]) * 1e-15
    raise Failure(f"no Liberty file {pattern} holds {cell}")


# ----------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------

def self_test(args):
    """An equal, aligned opposite edge on two equal wires must give k = 2."""
    bench = prepare(os.path.join(args.build_dir, "self_test"), args.kit, "ss")
    slew = bench.corner["input_slew_ps"]
    same_way = args.bad_input == "same-way"
    sense = "same-way" if same_way else "opposite"
    results = []
    for rising in (True, False):
        edge = "rise" if rising else "fall"
        delays, _ = grounded_curve(bench, f"pair_{edge}_grounded", SYMMETRIC, rising, slew)
        values = bench.run(f"pair_{edge}_aligned", SYMMETRIC, victim=(rising, slew, False),
                           aggressor=(1.0, slew, 0.0), same_way=same_way)
        k, _ = match_k(delays, values["arrive"] - values["launch"], f"pair {edge}")
        results.append((edge, k))
        print(f"self-test: victim {edge}, equal aligned {sense} edge: k = {k:.3f}")
    mean = sum(k for _, k in results) / len(results)
    worst = max(abs(k - 2.0) for _, k in results)
    if abs(mean - 2.0) > args.tolerance_mean or worst > args.tolerance_edge:
        print(f"self-test: FAIL: mean k {mean:.3f}, an edge {worst:.3f} away from 2 "
              f"(limits {args.tolerance_mean} and {args.tolerance_edge})")
        return 1
    print(f"self-test: PASS: mean k {mean:.3f}, each edge within {worst:.3f} of 2")
    return 0


def make_table(args):
    names = args.classes or list(CLASSES)
    unknown = set(names) - set(CLASSES)
    if unknown:
        raise Failure(f"unknown classes {sorted(unknown)}")
    detail = []
    table = []
    failures = []
    for corner_name in args.corners:
        bench = prepare(os.path.join(args.build_dir, corner_name), args.kit, corner_name)
        sense = bench.corner["sense"]
        for name in names:
            try:
                rows = class_factors(bench, name, CLASSES[name], sense == "same", args.jobs)
                for row in rows:
                    detail.append((name, corner_name, sense) + row)
                    if row[-1].startswith("failed"):
                        print(f"{name} {corner_name}: strength {row[1]:g}, victim {row[0]}: {row[-1]}", flush=True)
                for ratio, value in table_rows(rows, sense == "same", f"{name} {corner_name}"):
                    table.append((name, corner_name, sense, ratio, value))
            except Failure as error:
                failures.append(f"{name} {corner_name}: {error}")
                print(f"{name} {corner_name}: FAIL: {error}", flush=True)
                continue
            print(f"{name} {corner_name} {sense}: " + " ".join(
                f"{row[3]:g}:{row[4]:.2f}" for row in table if row[0] == name and row[1] == corner_name), flush=True)

    with open(os.path.join(args.build_dir, "cases.tsv"), "w") as file:
        file.write("# class\tcorner\tsense\tedge\tstrength\taggressor_slew_ps\tvictim_slew_ps"
                   "\tratio\toffset_ps\tdelay_ps\tfactor\tnote\n")
        for row in detail:
            file.write("\t".join(f"{value:.3f}" if isinstance(value, float) else "-" if value is None else str(value)
                                  for value in row) + "\n")
    with open(args.out, "w") as file:
        file.write("# generated by scripts/xtalk_factor.py (make xtalk-factor); "
                   "factor k on each coupling that matches the coupled delay\n")
        file.write("# class\tcorner\tsense\tslew_ratio\tfactor\n")
        for name, corner_name, sense, ratio, value in table:
            file.write(f"{name}\t{corner_name}\t{sense}\t{ratio:g}\t{value:.3f}\n")
    print(f"written {args.out} and {os.path.join(args.build_dir, 'cases.tsv')}")
    if failures:
        print(f"{len(failures)} classes failed, so the table lacks them:\n  " + "\n  ".join(failures))
        return 1
    return 0


def read_table(path):
    table = {}
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split("\t")
        if len(words) != 5:
            raise Failure(f"{path}: line {number}: expected 5 columns")
        name, _, sense, ratio, factor = words
        table.setdefault((name, sense), []).append((float(ratio), float(factor)))
    if not table:
        raise Failure(f"{path}: no factor")
    return {key: sorted(points) for key, points in table.items()}


def factor(table, name, sense, ratio):
    """Factor of a class for a sense and an aggressor-to-victim slew ratio."""
    if sense not in OUTSIDE:
        raise Failure(f"sense must be opposite or same, not {sense}")
    points = table.get((name, sense))
    if points is None:
        raise Failure(f"no factors for class {name}, sense {sense}")
    value = interpolate(points, ratio) if ratio > 0 else None
    return OUTSIDE[sense] if value is None else value


def lookup(args):
    print(f"{factor(read_table(args.table), args.name, args.sense, args.ratio):.3f}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Coupling factors of the wire classes by circuit simulation.")
    commands = parser.add_subparsers(dest="command", required=True)

    table = commands.add_parser("table", help="simulate the classes and write the factor table")
    table.add_argument("--build-dir", default="build/xtalk_factor")
    table.add_argument("--out", default=TABLE)
    table.add_argument("--kit")
    table.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    table.add_argument("--classes", nargs="+")
    table.add_argument("--jobs", type=int, default=3, help="ngspice runs side by side")

    test = commands.add_parser("self-test", help="equal opposite edges on a symmetric pair must give 2")
    test.add_argument("--build-dir", default="build/xtalk_factor")
    test.add_argument("--kit")
    test.add_argument("--tolerance-mean", type=float, default=0.05)
    test.add_argument("--tolerance-edge", type=float, default=0.15)
    test.add_argument("--bad-input", choices=["same-way"],
                      help="break the aggressor on purpose, so that the test must fail")

    find = commands.add_parser("lookup", help="factor of a class for a sense and a slew ratio")
    find.add_argument("name")
    find.add_argument("sense", choices=list(OUTSIDE))
    find.add_argument("ratio", type=float)
    find.add_argument("--table", default=TABLE)

    args = parser.parse_args()
    try:
        if args.command == "table":
            if args.jobs > 3:
                raise Failure("at most 3 ngspice runs side by side")
            return make_table(args)
        if args.command == "self-test":
            return self_test(args)
        return lookup(args)
    except (Failure, OSError) as error:
        print(f"xtalk_factor.py: FAIL: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
