#!/usr/bin/env python3
# ======================================================================
# tile_clock_view.py: tile Liberty stand-in with clock insertion only
# ======================================================================

import argparse
import re
import sys


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            settings[match[1]] = match[2].strip("{}")
    return settings


def read_lef_macro(path, name):
    text = open(path).read()
    body = re.search(r"^MACRO\s+%s\b(.*?)^END\s+%s\b" % (name, name), text, re.M | re.S)
    if not body:
        sys.exit("%s: no macro %s" % (path, name))
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body[1])
    pins = []
    for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body[1], re.M | re.S):
        use = re.search(r"USE\s+(\w+)", pin_body)
        if use and use[1] in ("POWER", "GROUND"):
            continue
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)[1].lower()
        pins.append((pin, direction))
    return float(size[1]) * float(size[2]), pins


def group_ports(pins):
    ports = {}
    for pin, direction in pins:
        match = re.match(r"^(\w+)\[(\d+)\]$", pin)
        if match:
            entry = ports.setdefault(match[1], [direction, set()])
            entry[1].add(int(match[2]))
        else:
            ports[pin] = [direction, None]
    return ports


def clock_arc(kind, delay):
    return (
        "      timing () {\n"
        '        related_pin : "clk" ;\n'
        "        timing_type : %s ;\n"
        "        timing_sense : positive_unate ;\n"
        '        cell_rise (scalar) { values ("%.1f") ; }\n'
        '        cell_fall (scalar) { values ("%.1f") ; }\n'
        "      }\n" % (kind, delay, delay)
    )


def main():
    parser = argparse.ArgumentParser(description="Write a Liberty view of the tile that holds only its clock insertion delay.")
    parser.add_argument("lef")
    parser.add_argument("output")
    parser.add_argument("--config", required=True)
    parser.add_argument("--cell", default="bpf_tile")
    parser.add_argument("--pin-cap", type=float, default=1.0, help="capacitance of each input in fF")
    args = parser.parse_args()

    settings = read_config(args.config)
    insertion = float(settings["tile_insertion_ps"])
    area, pins = read_lef_macro(args.lef, args.cell)
    ports = group_ports(pins)

    widths = sorted({len(bits) for direction, bits in ports.values() if bits is not None})
    for name, (direction, bits) in ports.items():
        if bits is not None and bits != set(range(len(bits))):
            sys.exit("%s: bus %s is not numbered from 0" % (args.lef, name))

    out = []
    out.append("library (%s_clock_view) {\n" % args.cell)
    out.append("  delay_model : table_lookup ;\n")
    out.append('  time_unit : "1ps" ;\n')
    out.append('  voltage_unit : "1V" ;\n')
    out.append('  current_unit : "1mA" ;\n')
    out.append('  pulling_resistance_unit : "1kohm" ;\n')
    out.append('  leakage_power_unit : "1pW" ;\n')
    out.append("  capacitive_load_unit (1, ff) ;\n")
    out.append("  nom_process : 1 ;\n")
    out.append("  nom_temperature : 100 ;\n")
    out.append("  nom_voltage : 0.63 ;\n")
    for width in widths:
        out.append(
            "  type (bus_%d) {\n    base_type : array ;\n    data_type : bit ;\n    bit_width : %d ;\n"
            "    bit_from : %d ;\n    bit_to : 0 ;\n    downto : true ;\n  }\n" % (width, width, width - 1)
        )
    out.append("  cell (%s) {\n" % args.cell)
    out.append("    area : %.3f ;\n" % area)
    out.append("    dont_touch : true ;\n")
    out.append("    dont_use : true ;\n")
    for name in sorted(ports):
        direction, bits = ports[name]
        cap = "      capacitance : %.3f ;\n" % args.pin_cap if direction == "input" else ""
        if bits is None:
            out.append("    pin (%s) {\n      direction : %s ;\n%s" % (name, direction, cap))
            if name == "clk":
                out.append("      clock : true ;\n")
                out.append(clock_arc("max_clock_tree_path", insertion))
                out.append(clock_arc("min_clock_tree_path", insertion))
            out.append("    }\n")
        else:
            out.append(
                "    bus (%s) {\n      bus_type : bus_%d ;\n      direction : %s ;\n%s    }\n"
                % (name, len(bits), direction, cap)
            )
    out.append("  }\n}\n")
    with open(args.output, "w") as handle:
        handle.write("".join(out))
    print("%s: %d ports, clock insertion %.1f ps" % (args.output, len(ports), insertion))


if __name__ == "__main__":
    main()
