#!/usr/bin/env python3
# ======================================================================
# xtalk_summary.py: crosstalk readings gathered, with the verdict
# ======================================================================

import argparse
import re
import sys
from pathlib import Path

LEVELS = ("tile", "array")
MODES = ("func", "shift")
CORNERS = {"ss": "setup", "ff": "hold"}


def coupling_count(spef):
    """Coupling capacitances in a SPEF: *CAP lines with two nodes."""
    count = 0
    in_cap = False
    with open(spef) as handle:
        for line in handle:
            if line.startswith("*CAP"):
                in_cap = True
            elif line.startswith("*"):
                in_cap = False
            elif in_cap and len(line.split()) == 4:
                count += 1
    return count


def level_rows(path):
    rows = []
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 9:
            raise ValueError(f"{path}: unparsed line '{line}'")
        rows.append(fields)
    if not rows:
        raise ValueError(f"{path}: no class")
    return rows


FLAT_WORST = re.compile(r"^worst (setup|hold)\s+(-?[0-9.]+) ps")
FLAT_HOP = re.compile(r"^(.+?)\s{2,}(\S+)\s+(-?[0-9.]+|none)\s+(-?[0-9.]+|none)\s+\S+\s+\S+\s+\S+\s+\S+$")
FLAT_CLASS = re.compile(r"^(inside a tile|top's own registers|top's inputs|top's outputs)\s+(setup|hold)\s+(-?[0-9.]+|-)\s")


def flat_figures(path):
    """Worst slack of each hop and class, and overall, from a flat report."""
    figures = {}
    in_hops = False
    for line in path.read_text().splitlines():
        match = FLAT_WORST.match(line)
        if match:
            figures[("worst", match.group(1))] = float(match.group(2))
            continue
        if line.startswith("hop "):
            in_hops = True
            continue
        if in_hops and line.startswith("-"):
            if figures.get("hops_started"):
                in_hops = False
            figures["hops_started"] = True
            continue
        if in_hops:
            match = FLAT_HOP.match(line)
            if not match:
                raise ValueError(f"{path}: unparsed hop line '{line}'")
            label = match.group(1).strip()
            for check, value in (("setup", match.group(3)), ("hold", match.group(4))):
                if value == "none":
                    raise ValueError(f"{path}: no {check} path on hop {label}")
                figures[(f"hop {label}", check)] = float(value)
            continue
        match = FLAT_CLASS.match(line)
        if match:
            if match.group(3) == "-":
                raise ValueError(f"{path}: no {match.group(2)} path in {match.group(1)}")
            figures[(match.group(1), match.group(2))] = float(match.group(3))
    figures.pop("hops_started", None)
    if ("worst", "setup") not in figures or not any(key[0].startswith("hop ") for key in figures):
        raise ValueError(f"{path}: incomplete report")
    return figures


RECORD_RUNS = (("func", "ss", "setup"), ("func", "ff", "hold"), ("shift", "ff", "hold"))


def read_table(path):
    rows = []
    for line in path.read_text().splitlines():
        if not line or line.startswith("#"):
            continue
        rows.append(line.split("\t"))
    return rows


def record_figures(folder):
    """Summary and hop margins of one run of the bound at each coupling's factor."""
    summary = {}
    for fields in read_table(folder / "summary.tsv"):
        if len(fields) != 2:
            raise ValueError(f"{folder / 'summary.tsv'}: unparsed line '{chr(9).join(fields)}'")
        summary[fields[0]] = fields[1]
    for key in ("setup", "hold", "setup_failing", "hold_failing", "spef"):
        if key not in summary:
            raise ValueError(f"{folder / 'summary.tsv'}: no {key}")
    if " late, " not in summary["spef"]:
        raise ValueError(f"{folder}: not read on late and early copies ({summary['spef']})")
    layers = {}
    if (folder / "layers.tsv").exists():
        for fields in read_table(folder / "layers.tsv"):
            if len(fields) != 6:
                raise ValueError(f"{folder / 'layers.tsv'}: unparsed line '{chr(9).join(fields)}'")
            layers[fields[0]] = float(fields[5])
    return summary, layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--grades", nargs="+", required=True)
    parser.add_argument("--tile-spef", required=True)
    parser.add_argument("--array-spef", required=True)
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--bound", type=Path, required=True,
                        help="folder of make xtalk-bound, whose runs at each coupling's factor give the verdict")
    args = parser.parse_args()

    failures = []
    figures = []
    lines = []

    # Parasitics
    for label, spef in (("tile", args.tile_spef), ("top", args.array_spef)):
        try:
            count = coupling_count(spef)
        except OSError as error:
            failures.append(f"{label} parasitics: {error}")
            continue
        lines.append(f"{label} parasitics {spef}: {count} coupling capacitances")
        if count == 0:
            failures.append(f"{label} parasitics {spef} hold no couplings")
    lines.append("")

    # Each level alone
    header = f"{'grade':6} {'level':6} {'mode':6} {'check':6} {'class':22} {'without':>9} {'with':>9} {'delta':>8}  endpoint"
    lines.append("Each level alone, slack in ps without and with crosstalk")
    lines.append(header)
    lines.append("-" * len(header))
    for grade in args.grades:
        for level in LEVELS:
            for mode in MODES:
                for corner, check in CORNERS.items():
                    path = args.build / grade / f"{level}_{mode}_{corner}.tsv"
                    try:
                        rows = level_rows(path)
                    except (OSError, ValueError) as error:
                        failures.append(f"{grade} {level} {mode} {check}: {error}")
                        continue
                    for _, _, _, _, label, without, with_, delta, end in rows:
                        lines.append(f"{grade:6} {level:6} {mode:6} {check:6} {label:22} {without:>9} {with_:>9} {delta:>8}  {end}")
                        if float(with_) < 0:
                            figures.append(f"{grade} {level} {mode} {check} {label}: {with_} ps with the terms")
    lines.append("")

    # Flat
    header = f"{'grade':6} {'mode':6} {'check':6} {'path':30} {'without':>9} {'with':>9} {'delta':>8}"
    lines.append("Flat, slack in ps without and with crosstalk")
    lines.append(header)
    lines.append("-" * len(header))
    for grade in args.grades:
        for mode in MODES:
            for corner, check in CORNERS.items():
                readings = []
                for terms in ("0", "1"):
                    path = args.build / grade / f"flat_{mode}_{corner}_{terms}" / "flat_timing.rpt"
                    try:
                        readings.append(flat_figures(path))
                    except (OSError, ValueError) as error:
                        failures.append(f"{grade} flat {mode} {check}: {error}")
                if len(readings) != 2:
                    continue
                without, with_ = readings
                for key in with_:
                    if key[1] != check:
                        continue
                    label = key[0]
                    before = without.get(key)
                    before_text = f"{before:.1f}" if before is not None else "-"
                    delta_text = f"{with_[key] - before:.1f}" if before is not None else "-"
                    lines.append(f"{grade:6} {mode:6} {check:6} {label:30} {before_text:>9} {with_[key]:9.1f} {delta_text:>8}")
                    if before is None:
                        failures.append(f"{grade} flat {mode} {check} {label}: timed only with crosstalk")
                    if with_[key] < 0:
                        figures.append(f"{grade} flat {mode} {check} {label}: {with_[key]:.1f} ps with the terms")
                for key in without:
                    if key[1] == check and key not in with_:
                        failures.append(f"{grade} flat {mode} {check} {key[0]}: timed only without crosstalk")
    lines.append("")

    # The timer's terms exceed what coupling can cause (specification,
    # section 7.7), so their misses are figures; the verdict is the bound's.
    lines.append("Misses under the timer's crosstalk terms, given as figures only")
    lines.extend(f"  {figure}" for figure in figures or ["none"])
    lines.append("")

    header = f"{'grade':6} {'level':6} {'mode':6} {'check':6} {'slack':>8} {'ends':>6}  hops by layer (margin to 250 ps)"
    lines.append("Check of record: each coupling at its factor, slack in ps")
    lines.append(header)
    lines.append("-" * len(header))
    for grade in args.grades:
        for level in LEVELS:
            for mode, corner, check in RECORD_RUNS:
                folder = args.bound / level / grade / f"{mode}_{corner}_record"
                try:
                    summary, layers = record_figures(folder)
                except (OSError, ValueError) as error:
                    failures.append(f"{grade} {level} {mode} {check} at each factor: {error}")
                    continue
                slack = float(summary[check])
                ends = summary[f"{check}_failing"]
                hops = "  ".join(f"{layer} {margin:+.1f}" for layer, margin in layers.items()
                                 if layer != "all" and check == "setup")
                lines.append(f"{grade:6} {level:6} {mode:6} {check:6} {slack:8.1f} {ends:>6}  {hops}")
                if slack < 0:
                    failures.append(f"{grade} {level} {mode} {check} at each factor: {slack:.1f} ps, {ends} endpoints")
                if level == "array" and check == "setup":
                    if "all" not in layers:
                        failures.append(f"{grade} top hops at each factor: no hop margins in {folder}")
                    elif layers["all"] < 0:
                        failures.append(f"{grade} top hops at each factor: {layers['all']:.1f} ps within 250 ps")
    failures.append("flat at each factor: the check of record is not read flat")
    lines.append("")

    if failures:
        lines.append("FAIL")
        lines.extend(f"  {failure}" for failure in failures)
    else:
        lines.append("PASS")
    text = "\n".join(lines) + "\n"
    args.report.write_text(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
