#!/usr/bin/env python3
# ======================================================================
# handoff_sdc.py: hand-off SDC copies, from sign-off's reading
# ======================================================================
#
# Each hand-off SDC is the level's SDC as sign-off's timer held it in one
# mode and corner of one grade's run, written out by scripts/handoff_sdc.tcl
# as plain SDC. This script does the rest:
#
#   verify   the sign-off run read the layout and SDC that are handed over
#   compose  the copy: a header, then the timer's plain SDC
#   compare  the copy, read alone in a fresh session and written back, holds
#            every constraint that sign-off read, and nothing else: every
#            port's delays with their clock and reference pin, the
#            exceptions, the clocks and the environment
#
# Each subcommand exits non-zero, with its reason, on any difference, on a
# missing or unreadable input and on a statement it cannot parse.

import argparse
import collections
import hashlib
import json
import re
import sys
from pathlib import Path

# Statements that the timer writes around its figures to name their unit,
# read from the file that --unit-lines names. They set units for the
# reading and restore them, and hold no constraint.
UNIT_WRAPPERS = []


def read_unit_lines(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    patterns = [re.compile(line) for line in lines if line and not line.startswith("#")]
    if not patterns:
        raise Failure(f"{path} holds no pattern")
    UNIT_WRAPPERS[:] = patterns


# Kinds of statement, by command, for the report
KINDS = {
    "set_input_delay": "port delay",
    "set_output_delay": "port delay",
    "set_false_path": "exception",
    "set_max_delay": "exception",
    "set_min_delay": "exception",
    "set_multicycle_path": "exception",
    "set_disable_timing": "exception",
    "set_case_analysis": "exception",
    "set_clock_groups": "exception",
    "group_path": "exception",
    "create_clock": "clock",
    "create_generated_clock": "clock",
    "set_clock_uncertainty": "clock",
    "set_clock_latency": "clock",
    "set_propagated_clock": "clock",
    "set_clock_transition": "clock",
    "set_load": "environment",
    "set_driving_cell": "environment",
    "set_input_transition": "environment",
    "set_timing_derate": "environment",
    "set_max_transition": "environment",
    "set_max_capacitance": "environment",
    "set_max_fanout": "environment",
    "current_design": "design",
}


class Failure(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def statements(path):
    """The SDC's statements, continuation lines joined and spacing made single.

    Comments and blank lines are dropped; so are the timer's unit wrappers.
    """
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    found = []
    pending = ""
    for number, line in enumerate(text.splitlines(), 1):
        if pending == "" and (line.strip() == "" or line.lstrip().startswith("#")):
            continue
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        whole = " ".join((pending + line).split())
        pending = ""
        if any(pattern.search(whole) for pattern in UNIT_WRAPPERS):
            continue
        found.append(whole)
    if pending:
        raise Failure(f"{path}: the file ends inside a continued statement")
    if not found:
        raise Failure(f"{path}: no statement")
    return found


def kind_of(statement):
    command = statement.split(" ", 1)[0]
    if command not in KINDS:
        raise Failure(f"unknown statement, not compared: {statement[:120]}")
    return KINDS[command]


PORT = re.compile(r"\[get_ports \{([^}]*)\}\]\s*$")
REFERENCE = re.compile(r"-reference_pin \[get_pins \{([^}]*)\}\]")
CLOCK = re.compile(r"-clock \[get_clocks \{([^}]*)\}\]")


def references(found):
    """{clock: {reference pin or '(none)'}} of the port delays."""
    refs = collections.defaultdict(set)
    for statement in found:
        if kind_of(statement) != "port delay":
            continue
        clock = CLOCK.search(statement)
        pin = REFERENCE.search(statement)
        refs[clock.group(1) if clock else "(no clock)"].add(pin.group(1) if pin else "(none)")
    return refs


# ----------------------------------------------------------------------
# Subcommands
# ----------------------------------------------------------------------

def verify(args):
    """The sign-off run's record names each file with its present hash."""
    try:
        inputs = json.loads(Path(args.report).read_text())["inputs"]
    except (OSError, ValueError, KeyError) as error:
        raise Failure(f"cannot read the inputs of sign-off's record {args.report}: {error}")
    for name in args.file:
        if name not in inputs:
            raise Failure(f"{args.report} does not name {name}: the run read another layout or SDC")
        if not Path(name).is_file():
            raise Failure(f"{name} is missing")
        if inputs[name] != sha256(name):
            raise Failure(f"{name} changed after sign-off run {args.report} read it: sign off again first")
    print(f"handoff_sdc.py: {args.report} read the present {', '.join(args.file)}")


def compose(args):
    log = Path(args.log).read_text() if Path(args.log).is_file() else ""
    unit = re.search(r"handoff_sdc\.tcl: .* written in (ps|ns), capacitance in (fF|pF)$", log, re.M)
    if not unit:
        raise Failure(f"{args.log} does not say in which unit {args.body} was written")
    body = Path(args.body).read_text()
    found = statements(args.body)
    refs = references(found)
    lines = [
        "# " + "=" * 70,
        f"# {Path(args.out).name}: {args.level}, mode {args.mode}, corner {args.corner}",
        "# " + "=" * 70,
        "#",
        f"# The constraints that sign-off's timer held in run {args.run}, mode",
        f"# {args.mode}, corner {args.corner}, on the routed layout with its clock tree built,",
        "# written out as plain SDC. It reads nothing else: load it after the",
        "# netlist and the corner's Liberty views. Figures are in the libraries'",
        f"# units: time in {unit.group(1)}, capacitance in {unit.group(2)}.",
        "#",
        "# Port budgets count from each clock's mean arrival at the block's",
        "# registers at this corner. Every input and output delay names, by",
        "# -reference_pin, the register clock pin nearest that mean, as sign-off",
        "# chose it:",
    ]
    for clock in sorted(refs):
        for pin in sorted(refs[clock]):
            lines.append(f"#   {clock}: {pin}")
    lines += [
        "#",
        "# Written by make handoff, and read back and compared with sign-off's",
        "# reading by make handoff-sdc-check.",
        "",
    ]
    Path(args.out).write_text("\n".join(lines) + "\n" + body)
    print(f"handoff_sdc.py: wrote {args.out}, {len(found)} statements")


def compare(args):
    copy = statements(args.handoff)
    read = statements(args.signoff)
    problems = []
    counts = {}
    for side, found in (("copy", copy), ("sign-off", read)):
        for statement in found:
            kind_of(statement)
    by_kind = collections.defaultdict(lambda: [collections.Counter(), collections.Counter()])
    for index, found in enumerate((copy, read)):
        for statement in found:
            by_kind[kind_of(statement)][index][statement] += 1
    for kind in sorted(by_kind):
        held, wanted = by_kind[kind]
        counts[kind] = sum(wanted.values())
        missing = wanted - held
        extra = held - wanted
        for statement in sorted(missing)[: args.show]:
            problems.append(f"{kind}: sign-off read, the copy lacks: {statement[:220]}")
        for statement in sorted(extra)[: args.show]:
            problems.append(f"{kind}: the copy holds, sign-off did not read: {statement[:220]}")
        if missing or extra:
            problems.append(f"{kind}: {sum(missing.values())} missing and {sum(extra.values())} extra of {counts[kind]}")
    copy_refs = references(copy)
    read_refs = references(read)
    for clock in sorted(set(copy_refs) | set(read_refs)):
        if copy_refs.get(clock) != read_refs.get(clock):
            problems.append(f"reference of {clock}: copy {sorted(copy_refs.get(clock, []))}, "
                            f"sign-off {sorted(read_refs.get(clock, []))}")
    summary = ", ".join(f"{counts[kind]} {kind}" for kind in sorted(counts))
    refs = "; ".join(f"{clock} from {', '.join(sorted(pins))}" for clock, pins in sorted(read_refs.items()))
    if problems:
        print(f"FAIL {args.name}: differs from sign-off's reading ({summary})")
        for problem in problems:
            print(f"  {problem}")
        return 1
    print(f"PASS {args.name}: {summary}, as sign-off read them; {refs}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--unit-lines", required=True,
                        help="regular expressions of the unit statements that the timer's write_sdc adds")
    sub = parser.add_subparsers(dest="command", required=True)
    one = sub.add_parser("verify")
    one.add_argument("--report", required=True)
    one.add_argument("--file", action="append", required=True)
    one = sub.add_parser("compose")
    for name in ("body", "log", "out", "level", "mode", "corner", "run"):
        one.add_argument(f"--{name}", required=True)
    one = sub.add_parser("compare")
    one.add_argument("--handoff", required=True, help="the copy as the fresh session wrote it back, in ns")
    one.add_argument("--signoff", required=True, help="sign-off's reading of the same mode and corner")
    one.add_argument("--name", required=True)
    one.add_argument("--show", type=int, default=5)
    args = parser.parse_args()
    try:
        read_unit_lines(args.unit_lines)
        if args.command == "verify":
            verify(args)
        elif args.command == "compose":
            compose(args)
        else:
            return compare(args)
    except Failure as error:
        print(f"FAIL handoff_sdc.py {args.command}: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
