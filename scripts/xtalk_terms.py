#!/usr/bin/env python3
# ======================================================================
# xtalk_terms.py: crosstalk terms beside the coupling limit, by wire
# ======================================================================

import argparse
import bisect
import gzip
import heapq
import re
import statistics
import sys
from collections import defaultdict

LIMIT_FACTOR = 3.0
SAME_PS = 0.01
COPIES = ("layout", "alone", "bare")


def fail(message):
    sys.exit(f"xtalk_terms.py: {message}")


def open_text(path):
    try:
        return gzip.open(path, "rt") if path.endswith(".gz") else open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def plain(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------
# Readings of the layout tool
# ----------------------------------------------------------------------

TABLE_COLUMNS = ["pin", "net", "driver", "driver_cell", "driver_pin", "load_kind", "coupled_fF", "wire_fF",
                 "total_fF", "without_ps", "with_ps", "added_ps", "driver_inputs"]


def read_table(path):
    rows = {}
    with open_text(path) as table:
        header = table.readline().rstrip("\n").lstrip("#").split("\t")
        if [field.strip() for field in header if field.strip()] != TABLE_COLUMNS:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(TABLE_COLUMNS):
                fail(f"{path}:{number}: {len(fields)} fields, not {len(TABLE_COLUMNS)}")
            row = dict(zip(TABLE_COLUMNS, fields))
            try:
                for key in ("coupled_fF", "wire_fF", "total_fF", "without_ps", "with_ps", "added_ps"):
                    row[key] = float(row[key])
                inputs = []
                for item in filter(None, row["driver_inputs"].split(",")):
                    pin, slew, arrival = item.rsplit(":", 2)
                    inputs.append((pin, float(slew), float(arrival)))
            except ValueError:
                fail(f"{path}:{number}: unparsed line")
            row["driver_inputs"] = inputs
            rows[row["pin"]] = row
    if not rows:
        fail(f"{path} holds no wire")
    return rows


def read_summary(path):
    with open_text(path) as text:
        lines = text.read().splitlines()
    found = {}
    for line in lines:
        match = re.match(r"routed nets (\d+), with guides (\d+)$", line)
        if match:
            found["routed"], found["guided"] = map(int, match.groups())
        match = re.match(r"wires timed in both readings (\d+), without a timed edge (\d+)$", line)
        if match:
            found["timed"], found["untimed"] = map(int, match.groups())
        match = re.match(r"clock arrival at registers, mean, without ([-\d.]+) with ([-\d.]+) ps", line)
        if match:
            found["clock"] = tuple(map(float, match.groups()))
    if len(found) != 5:
        fail(f"{path}: unparsed summary")
    return found


def read_windows(path):
    windows = {}
    with open_text(path) as table:
        table.readline()
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or fields[5] not in ("0", "1"):
                fail(f"{path}:{number}: unparsed line")
            try:
                values = [None if value == "-" else float(value) for value in fields[1:5]]
            except ValueError:
                fail(f"{path}:{number}: unparsed line")
            windows[(fields[0], int(fields[5]))] = values
    return windows


# ----------------------------------------------------------------------
# Extraction with every coupling
# ----------------------------------------------------------------------

def read_spef(path, wanted, loads):
    """Each wanted net's coupling, resistance from driver to each load, and neighbours."""
    names = {}
    scales = {}
    nets = {}
    pin_nets = {}
    net = None
    section = None
    coupled_anywhere = 0.0
    with open_text(path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*D_NET":
                name = plain(names.get(fields[1], fields[1]))
                net = dict(name=name, driver=None, resistors=[], couplings=[]) if name in wanted else None
                current = name
                if net is not None:
                    nets[name] = net
                section = None
                continue
            if key in ("*CONN", "*CAP", "*RES"):
                section = key
                continue
            if key == "*END":
                net = None
                section = None
                continue
            if section is None:
                if key in ("*C_UNIT", "*R_UNIT") and len(fields) == 3:
                    factors = {"FF": 1.0, "PF": 1e3, "OHM": 1e-3, "KOHM": 1.0}
                    if fields[2].upper() not in factors:
                        fail(f"unknown unit {fields[2]} in {path}")
                    scales[key] = float(fields[1]) * factors[fields[2].upper()]
                elif key.startswith("*") and key[1:].isdigit() and len(fields) == 2:
                    names[key] = fields[1]
                continue
            if section == "*CONN":
                if key in ("*I", "*P"):
                    node = node_name(fields[1], names)
                    pin_nets[node] = current
                    if net is not None and fields[2] == "O":
                        net["driver"] = node
                    elif net is not None and key == "*P" and fields[2] == "I":
                        net["driver"] = node
                continue
            if section == "*CAP" and len(fields) == 4:
                value = float(fields[3]) * scales["*C_UNIT"]
                coupled_anywhere += value
                if net is not None:
                    net["couplings"].append((fields[2], value))
            elif section == "*RES" and net is not None and len(fields) == 4:
                net["resistors"].append((node_name(fields[1], names), node_name(fields[2], names),
                                         float(fields[3]) * scales["*R_UNIT"]))
    if len(scales) != 2:
        fail(f"{path} gives no units")
    if coupled_anywhere <= 0.0:
        fail(f"{path} holds no coupling capacitance")
    missing = set(wanted) - set(nets)
    if missing:
        fail(f"{len(missing)} nets missing from {path}, such as {sorted(missing)[0]}")

    results = {}
    for name, net in nets.items():
        if net["driver"] is None:
            fail(f"{name} has no driver in {path}")
        neighbours = defaultdict(float)
        for node, value in net["couplings"]:
            other = node_name(node, names)
            owner = other.rpartition(":")[0] if other.rpartition(":")[2].isdigit() else pin_nets.get(other)
            if owner is None:
                fail(f"{name}: coupling to unknown node {other} in {path}")
            neighbours[owner] += value
        distance = path_resistance(net["driver"], net["resistors"])
        wires = {}
        for pin in loads[name]:
            node = spef_pin(pin)
            if node not in distance:
                fail(f"{name}: no resistive path from {net['driver']} to {node} in {path}")
            wires[pin] = distance[node]
        results[name] = dict(coupled=sum(neighbours.values()), neighbours=dict(neighbours), wire_kohm=wires)
    return results


def spef_pin(pin):
    instance, _, name = pin.rpartition("/")
    return f"{instance}:{name}"


def node_name(token, names):
    head, colon, tail = token.partition(":")
    return plain(names.get(head, head)) + colon + plain(tail)


def path_resistance(source, resistors):
    graph = defaultdict(list)
    for one, other, value in resistors:
        graph[one].append((other, value))
        graph[other].append((one, value))
    distance = {source: 0.0}
    queue = [(0.0, source)]
    while queue:
        reach, node = heapq.heappop(queue)
        if reach > distance.get(node, float("inf")):
            continue
        for other, value in graph[node]:
            if reach + value < distance.get(other, float("inf")):
                distance[other] = reach + value
                heapq.heappush(queue, (reach + value, other))
    return distance


# ----------------------------------------------------------------------
# Drive resistance from the timing models
# ----------------------------------------------------------------------

def liberty_groups(text, name, start=0, end=None):
    end = len(text) if end is None else end
    pattern = re.compile(r"\b" + name + r"\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    brace = re.compile(r"[{}]")
    at = start
    while True:
        match = pattern.search(text, at, end)
        if not match:
            return
        depth = 1
        position = match.end()
        while depth:
            found = brace.search(text, position, end)
            if found is None:
                fail(f"unbalanced group {name} ({match.group(1)})")
            depth += 1 if found.group() == "{" else -1
            position = found.end()
        yield match.group(1), match.end(), position - 1
        at = position


def numbers(text):
    return [float(value) for value in re.split(r"[,\s\\\"]+", text) if value]


def read_arcs(paths, cells):
    """{(cell, output, related): [(slews, loads, delays)]} of cell_rise and cell_fall."""
    arcs = defaultdict(list)
    for path in paths:
        with open_text(path) as liberty:
            text = liberty.read()
        unit = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
        time = re.search(r"time_unit\s*:\s*\"([\d.]+)(\w+)\"", text)
        if not unit or not time or unit.group(2).lower() != "ff" or time.group(2) != "ps" \
                or float(unit.group(1)) != 1.0 or float(time.group(1)) != 1.0:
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
                if not re.search(r"direction\s*:\s*output", text[pin_start:pin_end]):
                    continue
                for _, timing_start, timing_end in liberty_groups(text, "timing", pin_start, pin_end):
                    related = re.search(r"related_pin\s*:\s*\"?([^\";]+)\"?\s*;", text[timing_start:timing_end])
                    if not related:
                        fail(f"{path}: {cell}/{pin} has a timing group without related_pin")
                    for kind in ("cell_rise", "cell_fall"):
                        for template, table_start, table_end in liberty_groups(text, kind, timing_start, timing_end):
                            arcs[(cell, pin, related.group(1).strip())].append(
                                table_of(text[table_start:table_end], templates, template, path, cell))
    return arcs


def table_of(body, templates, template, path, cell):
    variables, indices = templates.get(template, ({}, {}))
    indices = dict(indices)
    for key, value in re.findall(r"(index_\d)\s*\(\s*\"([^\"]*)\"", body):
        indices[key] = numbers(value)
    values = re.search(r"values\s*\((.*?)\)\s*;", body, re.S)
    if not values or variables.get("variable_2") is None:
        fail(f"{path}: {cell} has a delay table without two indices")
    grid = [numbers(row) for row in re.findall(r"\"([^\"]*)\"", values.group(1))]
    first, second = indices["index_1"], indices["index_2"]
    if variables["variable_1"] == "input_net_transition" and variables["variable_2"] == "total_output_net_capacitance":
        return first, second, grid
    if variables["variable_2"] == "input_net_transition" and variables["variable_1"] == "total_output_net_capacitance":
        return second, first, [list(column) for column in zip(*grid)]
    fail(f"{path}: {cell} has a delay table over {variables}")


def load_slope(table, slew, load):
    """Slope of delay over load in kohm (ps/fF) at the given slew, on the segment that holds the load."""
    slews, loads, grid = table

    def segment(values):
        at = min(max(bisect.bisect_right(loads, load), 1), len(loads) - 1)
        return (values[at] - values[at - 1]) / (loads[at] - loads[at - 1])

    row = min(max(bisect.bisect_right(slews, slew), 1), len(slews) - 1)
    low, high = segment(grid[row - 1]), segment(grid[row])
    share = min(max((slew - slews[row - 1]) / (slews[row] - slews[row - 1]), 0.0), 1.0)
    return low + (high - low) * share


def drive_resistance(row, arcs):
    """Largest slope over rise and fall of the arc from the latest input that has one."""
    for pin, slew, _ in sorted(row["driver_inputs"], key=lambda item: -item[2]):
        tables = arcs.get((row["driver_cell"], row["driver_pin"], pin))
        if tables:
            return max(load_slope(table, slew, row["total_fF"]) for table in tables), pin, slew
    return None, None, None


# ----------------------------------------------------------------------
# Tables by wire and summaries
# ----------------------------------------------------------------------

def level_rows(directory, level, liberty):
    layout = read_table(f"{directory}/{level}_layout.tsv")
    alone = read_table(f"{directory}/{level}_alone.tsv")
    bare = read_table(f"{directory}/{level}_bare.tsv")
    summaries = {name: read_summary(f"{directory}/{level}_{name}.txt") for name in COPIES}
    windows = read_windows(f"{directory}/{level}_layout.windows.tsv")
    if set(layout) != set(alone) or set(layout) != set(bare):
        fail(f"{level}: the copies timed other wires than the layout")

    loads = defaultdict(list)
    for row in layout.values():
        loads[row["net"]].append(row["pin"])
    extraction = read_spef(f"{directory}/{level}_every.spef", set(loads), loads)
    arcs = read_arcs(liberty, {row["driver_cell"] for row in layout.values()})

    rows = []
    for name, row in layout.items():
        net = extraction[row["net"]]
        drive, related, slew = drive_resistance(row, arcs)
        if drive is None:
            fail(f"{level}: no timing arc of {row['driver_cell']}/{row['driver_pin']} from "
                 f"{[pin for pin, _, _ in row['driver_inputs']]} for {name}")
        wire = net["wire_kohm"][name]
        limit = LIMIT_FACTOR * (drive + wire) * net["coupled"]
        rows.append(dict(row, coupled_every=net["coupled"], neighbours=net["neighbours"], drive_kohm=drive,
                         related=related, slew=slew, wire_kohm=wire, limit_ps=limit,
                         over_ps=row["added_ps"] - limit, alone_without_ps=alone[name]["without_ps"],
                         alone_added_ps=alone[name]["added_ps"], bare_without_ps=bare[name]["without_ps"],
                         bare_added_ps=bare[name]["added_ps"]))
    return rows, summaries, windows


def write_wires(path, rows):
    with open(path, "w") as out:
        out.write("# pin\tnet\tdriver_cell\tload_kind\tcoupled_fF\tevery_coupled_fF\twire_fF\ttotal_fF"
                  "\tdriver_kohm\twire_kohm\tlimit_ps\tterm_ps\tover_ps\tterm_alone_ps\tterm_bare_ps\n")
        for row in sorted(rows, key=lambda row: row["pin"]):
            out.write(f"{row['pin']}\t{row['net']}\t{row['driver_cell']}\t{row['load_kind']}"
                      f"\t{row['coupled_fF']:.4f}\t{row['coupled_every']:.4f}\t{row['wire_fF']:.4f}"
                      f"\t{row['total_fF']:.4f}\t{row['drive_kohm']:.3f}\t{row['wire_kohm']:.3f}"
                      f"\t{row['limit_ps']:.2f}\t{row['added_ps']:.2f}\t{row['over_ps']:.2f}"
                      f"\t{row['alone_added_ps']:.2f}\t{row['bare_added_ps']:.2f}\n")


def spread(values):
    if not values:
        return "-"
    return f"{statistics.mean(values):7.2f} {statistics.median(values):7.2f} {max(values):7.2f}"


def summary_lines(level, rows, summaries):
    victims = [row for row in rows if row["coupled_fF"] == 0.0]
    over = [row for row in victims if row["over_ps"] > 0.0]
    lone = [row for row in victims if row["coupled_every"] == 0.0]
    lines = [
        f"{level}: {len(rows)} wires timed in both readings, {len(victims)} uncoupled in the extraction with pairs",
        "",
        f"  {'database':36s} {'routed':>7s} {'guided':>7s} {'clock mean ps':>14s}",
    ]
    labels = {"layout": "layout", "alone": "copy without neighbours' wires",
              "bare": "copy without their wires and guides"}
    for copy in COPIES:
        summary = summaries[copy]
        if summary["timed"] != len(rows):
            fail(f"{level}: the {copy} reading timed {summary['timed']} wires, not {len(rows)}")
        lines.append(f"  {labels[copy]:36s} {summary['routed']:7d} {summary['guided']:7d} "
                     f"{summary['clock'][0]:6.2f}/{summary['clock'][1]:6.2f}")
    lines += [
        "",
        f"Uncoupled wires ({len(victims)}), in fF, kohm and ps    mean  median     max",
        f"  coupling, every coupling kept          {spread([row['coupled_every'] for row in victims])}",
        f"  wire capacitance                       {spread([row['wire_fF'] for row in victims])}",
        f"  driver resistance                      {spread([row['drive_kohm'] for row in victims])}",
        f"  wire resistance to the pin             {spread([row['wire_kohm'] for row in victims])}",
        f"  limit 3 x (R_driver + R_wire) x Cc     {spread([row['limit_ps'] for row in victims])}",
        f"  term on the layout                     {spread([row['added_ps'] for row in victims])}",
        f"  term without neighbours' wires         {spread([row['alone_added_ps'] for row in victims])}",
        f"  term without their wires and guides    {spread([row['bare_added_ps'] for row in victims])}",
        f"  term over its limit, where over        {spread([row['over_ps'] for row in over])}",
        "",
        f"terms over their limit: {len(over)} of {len(victims)}, by 10 ps or more: "
        f"{sum(row['over_ps'] >= 10.0 for row in over)}",
        f"with no coupling at all: {len(lone)} wires, term (mean, median, max) "
        f"{spread([row['added_ps'] for row in lone])} ps" if lone else "with no coupling at all: none",
    ]
    for copy in COPIES[1:]:
        change = [row[f"{copy}_added_ps"] - row["added_ps"] for row in rows]
        quiet = sum(abs(row[f"{copy}_without_ps"] - row["without_ps"]) <= SAME_PS for row in rows)
        same = sum(abs(value) <= SAME_PS for value in change)
        same_victims = sum(abs(row[f"{copy}_added_ps"] - row["added_ps"]) <= SAME_PS for row in victims)
        lines.append(f"{labels[copy]}: terms unchanged (within {SAME_PS} ps) on {same} of {len(rows)} wires, "
                     f"{same_victims} of {len(victims)} uncoupled; change {min(change):+.2f} to {max(change):+.2f} ps, "
                     f"mean {statistics.mean(change):+.2f}; delays without terms unchanged on {quiet}")
    lines += [
        "",
        "All wires by their coupling in the extraction with pairs, mean term and limit in ps",
        f"  {'coupling':16s} {'wires':>6s} {'layout':>8s} {'alone':>8s} {'bare':>8s} {'limit':>8s} {'over':>6s}",
    ]
    buckets = [("none", 0.0, 0.0), ("under 1 fF", 1e-9, 1.0), ("1 to 5 fF", 1.0, 5.0),
               ("5 to 20 fF", 5.0, 20.0), ("20 fF and more", 20.0, 1e9)]
    for label, low, high in buckets:
        group = [row for row in rows if (row["coupled_fF"] == 0.0 if high == 0.0 else low <= row["coupled_fF"] < high)]
        if not group:
            lines.append(f"  {label:16s} {0:6d}")
            continue
        means = [statistics.mean(row[key] for row in group)
                 for key in ("added_ps", "alone_added_ps", "bare_added_ps", "limit_ps")]
        lines.append(f"  {label:16s} {len(group):6d} " + " ".join(f"{value:8.2f}" for value in means) +
                     f" {sum(row['over_ps'] > 0.0 for row in group):6d}")
    return lines + [""] + share_lines(rows)


def share_lines(rows):
    """The term against the wire's share of its net's capacitance, all wires."""
    shares = [row["wire_fF"] / row["total_fF"] for row in rows]
    terms = [row["added_ps"] for row in rows]
    slope, offset = statistics.linear_regression(shares, terms)
    error = statistics.fmean((term - offset - slope * share) ** 2 for share, term in zip(shares, terms)) ** 0.5
    lines = [
        f"All wires: term = {offset:.2f} + {slope:.2f} x share of wire, error {error:.2f} ps "
        f"(terms spread by {statistics.pstdev(terms):.2f} ps)",
        f"  {'share of wire':16s} {'wires':>6s} {'term':>8s} {'least':>8s} {'most':>8s}",
    ]
    for low, high in ((0.0, 0.2), (0.2, 0.4), (0.4, 0.6), (0.6, 0.8), (0.8, 0.95), (0.95, 1.01)):
        group = [term for share, term in zip(shares, terms) if low <= share < high]
        if group:
            lines.append(f"  {low:.2f} to {min(high, 1.0):.2f}     {len(group):6d} {statistics.mean(group):8.2f} "
                         f"{min(group):8.2f} {max(group):8.2f}")
    return lines


# ----------------------------------------------------------------------
# Named wires against the help's reading
# ----------------------------------------------------------------------

def median_row(rows):
    if not rows:
        return None
    rows = sorted(rows, key=lambda row: (row["added_ps"], row["pin"]))
    return rows[len(rows) // 2]


def window_text(values):
    if values is None or None in values:
        return "untimed"
    return f"{min(values[0], values[1]):.1f} to {max(values[2], values[3]):.1f}"


def meets(one, other):
    if one is None or other is None or None in one or None in other:
        return False
    return min(one[0], one[1]) <= max(other[2], other[3]) and min(other[0], other[1]) <= max(one[2], one[3])


def named_lines(label, row, windows):
    if row is None:
        return [f"{label}: no such wire", ""]
    own = windows.get((row["net"], 1))
    neighbours = sorted(row["neighbours"].items(), key=lambda item: -item[1])
    meeting = [value for net, value in neighbours if meets(own, windows.get((net, 1)))]
    lines = [
        f"{label}: {row['pin']} (net {row['net']}, driver {row['driver_cell']})",
        f"  term {row['added_ps']:.2f} ps on the layout, {row['alone_added_ps']:.2f} ps without the neighbours' "
        f"wires, {row['bare_added_ps']:.2f} ps without their guides too; limit {row['limit_ps']:.2f} ps "
        f"(R_driver {row['drive_kohm']:.2f} kohm from {row['related']} at {row['slew']:.1f} ps, "
        f"R_wire {row['wire_kohm']:.3f} kohm)",
        f"  wire {row['wire_fF']:.3f} fF of {row['total_fF']:.3f} fF (share of wire {row['wire_fF'] / row['total_fF']:.2f}); "
        f"coupled {row['coupled_fF']:.3f} fF with pairs, {row['coupled_every']:.3f} fF with every coupling "
        f"(share {row['coupled_every'] / row['total_fF']:.2f})",
        f"  window at its driver with terms: {window_text(own)} ps; {len(neighbours)} neighbours, "
        f"{len(meeting)} of them with windows that meet it, {sum(meeting):.3f} fF",
    ]
    for net, value in neighbours[:6]:
        other = windows.get((net, 1))
        lines.append(f"    {net:40s} {value:7.3f} fF  {window_text(other):>18s}  {'meets' if meets(own, other) else 'apart'}")
    if len(neighbours) > 6:
        lines.append(f"    and {len(neighbours) - 6} more, {sum(value for _, value in neighbours[6:]):.3f} fF")
    lines.append("")
    return lines


def hop_input(row):
    match = re.match(r"g_tile\[(\d+)\]\.u_tile/in_", row["pin"])
    return row["load_kind"] == "tile" and match is not None and int(match.group(1)) > 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--levels", nargs="+", required=True, choices=["tile", "array"])
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    report = []
    named = ["Named wires (windows: earliest to latest arrival at the driver, ps)", ""]
    for level in args.levels:
        rows, summaries, windows = level_rows(args.dir, level, args.liberty)
        write_wires(f"{args.dir}/{level}_wires.tsv", rows)
        report += summary_lines(level, rows, summaries) + [""]
        victims = [row for row in rows if row["coupled_fF"] == 0.0]
        registers = [row for row in victims if row["load_kind"] == "register" and row["pin"].endswith("/D")]
        named += named_lines(f"{level}, uncoupled register D wire", median_row(registers), windows)
        if level == "array":
            hops = [row for row in rows if hop_input(row) and row["coupled_fF"] >= 5.0]
            inputs = [row for row in victims if row["load_kind"] == "tile"]
            named += named_lines("array, coupled hop wire", median_row(hops), windows)
            named += named_lines("array, uncoupled tile input", median_row(inputs), windows)

    with open(args.report, "w") as out:
        out.write("\n".join(report + named))


if __name__ == "__main__":
    main()
