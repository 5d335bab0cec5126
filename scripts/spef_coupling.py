#!/usr/bin/env python3
# ======================================================================
# spef_coupling.py: SPEF copy with every coupling scaled
# ======================================================================

import argparse
import gzip
import sys


def open_text(path, mode):
    if path.endswith(".gz"):
        return gzip.open(path, mode + "t")
    return open(path, mode)


def value(text, line_number):
    try:
        return float(text)
    except ValueError:
        sys.exit(f"spef_coupling.py: line {line_number}: '{text}' is no single capacitance")


def scale_net(lines, start, factor, out):
    """Writes one net from its *D_NET line to *END, returns the coupling count and sum."""
    head = lines[0].split()
    if len(head) != 3:
        sys.exit(f"spef_coupling.py: line {start}: unparsed net header '{lines[0].rstrip()}'")
    couplings = 0
    coupled = 0.0
    body = []
    section = None
    index = 0
    for offset, line in enumerate(lines[1:], start + 1):
        fields = line.split()
        if fields and fields[0].startswith("*"):
            section = fields[0]
            body.append(line)
            continue
        if section != "*CAP" or not fields:
            body.append(line)
            continue
        if len(fields) == 3:
            value(fields[2], offset)
            index += 1
            body.append(f"{index} {fields[1]} {fields[2]}\n")
        elif len(fields) == 4:
            cap = value(fields[3], offset)
            couplings += 1
            coupled += cap
            # Removed couplings are dropped, so the indices are counted anew.
            if factor == 0:
                continue
            index += 1
            body.append(f"{index} {fields[1]} {fields[2]} {cap * factor:.6g}\n")
        else:
            sys.exit(f"spef_coupling.py: line {offset}: unparsed capacitance '{line.rstrip()}'")

    total = value(head[2], start) + (factor - 1) * coupled
    out.write(f"{head[0]} {head[1]} {total:.6g}\n")
    out.writelines(body)
    return couplings, coupled


def main():
    parser = argparse.ArgumentParser(description="Copy a SPEF file with its coupling capacitances scaled.")
    parser.add_argument("source", help="SPEF file read (.gz allowed)")
    parser.add_argument("target", help="SPEF file written (.gz allowed)")
    how = parser.add_mutually_exclusive_group(required=True)
    how.add_argument("--double", action="store_const", const=2.0, dest="factor", help="count every coupling twice")
    how.add_argument("--remove", action="store_const", const=0.0, dest="factor", help="drop every coupling")
    how.add_argument("--factor", type=float, help="scale every coupling by this factor")
    args = parser.parse_args()
    if args.factor < 0:
        sys.exit("spef_coupling.py: the factor must not be negative")

    nets = 0
    couplings = 0
    coupled = 0.0
    with open_text(args.source, "r") as source, open_text(args.target, "w") as target:
        net = None
        start = 0
        for number, line in enumerate(source, 1):
            if net is None:
                if line.startswith("*D_NET"):
                    net = [line]
                    start = number
                else:
                    target.write(line)
                continue
            net.append(line)
            if line.startswith("*END"):
                count, total = scale_net(net, start, args.factor, target)
                nets += 1
                couplings += count
                coupled += total
                net = None
        if net is not None:
            sys.exit(f"spef_coupling.py: the net at line {start} has no *END")

    # A file without couplings would pass through unchanged and read as a bound.
    if couplings == 0:
        sys.exit(f"spef_coupling.py: {args.source} holds no coupling capacitance ({nets} nets)")
    print(f"spef_coupling.py: {nets} nets, {couplings} coupling entries, {coupled:.6g} in the file's "
          f"capacitance unit, scaled by {args.factor:g} into {args.target}")


if __name__ == "__main__":
    main()
