#!/usr/bin/env python3
# ======================================================================
# clock_ndr.py: clock nets' routing rules and their track cost
# ======================================================================

import argparse
import re
import sys
from collections import defaultdict


def parse_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rules = {}
    block = re.search(r"\nNONDEFAULTRULES \d+ ;(.*?)END NONDEFAULTRULES", text, re.S)
    if block:
        for rule in re.finditer(r"- (\S+)(.*?);", block.group(1), re.S):
            layers = {}
            for layer, width, spacing in re.findall(r"\+ LAYER (\S+) WIDTH (\d+) SPACING (\d+)", rule.group(2)):
                layers[layer] = (int(width), int(spacing))
            rules[rule.group(1)] = layers
    nets_text = text[text.index("\nNETS "):text.index("END NETS")]
    nets = []
    for item in nets_text.split(" ;\n"):
        if "+ USE CLOCK" not in item:
            continue
        name = re.search(r"-\s+(\S+)", item).group(1)
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", item)
        sinks = len(re.findall(r"\( \S+ (CLK|clk|GCLK) \)", item))
        length = defaultdict(float)
        for segment in re.finditer(r"(?:ROUTED|NEW) (M\d+)((?: \( [-\d*]+ [-\d*]+(?: [-\d]+)? \)| (?!NEW\b|\+)[A-Za-z]\S*)*)", item):
            layer = segment.group(1)
            points = re.findall(r"\( ([-\d*]+) ([-\d*]+)", segment.group(2))
            previous = None
            for x, y in points:
                if previous is not None:
                    px, py = previous
                    x = px if x == "*" else int(x)
                    y = py if y == "*" else int(y)
                    length[layer] += (abs(x - px) + abs(y - py)) / units
                else:
                    x, y = int(x), int(y)
                previous = (x, y)
        nets.append((name, rule.group(1) if rule else None, sinks, dict(length)))
    return rules, nets


def stage_of(name, sinks):
    if sinks:
        return "leaf (drives registers)"
    if re.match(r"clknet_0_|^clk$|^pclk$", name):
        return "root"
    return "branch"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--pitch", nargs="+", default=["M2=36", "M3=36", "M4=48", "M5=48", "M6=64", "M7=64"],
                        help="routing pitch of each layer in DEF units")
    parser.add_argument("--require", action="store_true", help="fail if a clock net above the leaves has no rule")
    args = parser.parse_args()
    pitch = {item.split("=")[0]: int(item.split("=")[1]) for item in args.pitch}
    rules, nets = parse_def(args.def_file)

    totals = defaultdict(lambda: [0, 0, 0.0, 0.0])
    missing = []
    for name, rule, sinks, length in nets:
        stage = stage_of(name, sinks)
        entry = totals[stage]
        entry[0] += 1
        if rule:
            entry[1] += 1
        wire = sum(length.values())
        entry[2] += wire
        if rule:
            extra = 0.0
            for layer, microns in length.items():
                width, spacing = rules[rule].get(layer, (0, 0))
                if layer in pitch and spacing:
                    default_space = pitch[layer] - width
                    extra += microns * (spacing - default_space) / pitch[layer]
            entry[3] += extra
        elif stage != "leaf (drives registers)":
            missing.append(name)

    print(f"{'stage':26} {'nets':>6} {'ruled':>6} {'wire_um':>10} {'extra_track_um':>15}")
    for stage in ("root", "branch", "leaf (drives registers)"):
        count, ruled, wire, extra = totals.get(stage, [0, 0, 0.0, 0.0])
        print(f"{stage:26} {count:6d} {ruled:6d} {wire:10.1f} {extra:15.1f}")
    print(f"clock nets above the leaves without a rule: {len(missing)}")
    if args.require and missing:
        print("FAIL: " + ", ".join(missing[:10]))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
