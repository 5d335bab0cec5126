#!/usr/bin/env python3
# ======================================================================
# coupling_share.py: coupling share of nets in two extractions
# ======================================================================

import argparse
import fnmatch
import gzip
import statistics
import sys

UNITS_FF = {"FF": 1.0, "PF": 1e3, "NF": 1e6, "UF": 1e9}


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def plain(name):
    return name.replace("\\", "")


def read_nets(path, wanted, patterns):
    """Returns {net: (total fF, coupling fF)} for the nets named or matched."""
    names = {}
    scale = None
    found = {}
    net = None
    section = None
    total = coupling = 0.0
    in_map = False
    with open_text(path) as spef:
        for number, line in enumerate(spef, 1):
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if net is None:
                if key == "*C_UNIT":
                    unit = fields[2].upper()
                    if unit not in UNITS_FF:
                        sys.exit(f"coupling_share.py: {path}:{number}: unknown capacitance unit {fields[2]}")
                    scale = float(fields[1]) * UNITS_FF[unit]
                elif key == "*NAME_MAP":
                    in_map = True
                elif key == "*D_NET":
                    in_map = False
                    if scale is None:
                        sys.exit(f"coupling_share.py: {path} gives no *C_UNIT before its first net")
                    name = plain(names.get(fields[1], fields[1]))
                    if name in wanted or any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
                        net = name
                        total = float(fields[2]) * scale
                        coupling = 0.0
                        section = None
                elif in_map and key.startswith("*") and len(fields) == 2:
                    names[key] = fields[1]
                elif in_map:
                    in_map = False
                continue
            if key == "*END":
                found[net] = (total, coupling)
                net = None
            elif key.startswith("*"):
                section = key
            elif section == "*CAP":
                if len(fields) == 4:
                    coupling += float(fields[3]) * scale
                elif len(fields) != 3:
                    sys.exit(f"coupling_share.py: {path}:{number}: unparsed capacitance '{line.rstrip()}'")
    return found


def main():
    parser = argparse.ArgumentParser(description="Coupling share (coupling over total capacitance) of nets in two SPEF files.")
    parser.add_argument("first", help="first SPEF file")
    parser.add_argument("second", help="second SPEF file")
    parser.add_argument("--labels", nargs=2, default=["first", "second"], metavar=("FIRST", "SECOND"))
    parser.add_argument("--nets", help="file with one net name a line (first column)")
    parser.add_argument("--pattern", action="append", default=[], help="glob on net names, may be repeated")
    parser.add_argument("--out", help="table file (default: standard output)")
    args = parser.parse_args()

    wanted = []
    if args.nets:
        with open(args.nets) as listing:
            for line in listing:
                fields = line.split()
                if fields and not fields[0].startswith("#"):
                    wanted.append(plain(fields[0]))
    if not wanted and not args.pattern:
        sys.exit("coupling_share.py: name nets with --nets or --pattern")

    first = read_nets(args.first, set(wanted), args.pattern)
    second = read_nets(args.second, set(wanted), args.pattern)

    # A net named but absent from either file stops the run, so that no
    # share is taken from a partial set.
    nets = wanted + sorted((set(first) | set(second)) - set(wanted))
    absent = [net for net in nets if net not in first or net not in second]
    if absent:
        sys.exit(f"coupling_share.py: {len(absent)} nets missing from one file, first {absent[0]}")
    if not nets:
        sys.exit("coupling_share.py: no net matches")
    unusable = [net for net in nets if first[net][0] <= 0 or second[net][0] <= 0]
    if unusable:
        sys.exit(f"coupling_share.py: {len(unusable)} nets have no capacitance, first {unusable[0]}")

    one, two = args.labels
    out = open(args.out, "w") if args.out else sys.stdout
    width = max(len("net"), max(len(net) for net in nets))
    header = (f"{'net':<{width}} {one + ' total':>14} {one + ' coupling':>16} {one + ' share':>13} "
              f"{two + ' total':>14} {two + ' coupling':>16} {two + ' share':>13} {'difference':>10}")
    print("Capacitance in fF, share in % of the net's total, difference in points "
          f"({two} less {one})", file=out)
    print(header, file=out)
    print("-" * len(header), file=out)
    shares = {one: [], two: [], "difference": []}
    for net in nets:
        total_one, coupled_one = first[net]
        total_two, coupled_two = second[net]
        share_one = 100 * coupled_one / total_one
        share_two = 100 * coupled_two / total_two
        shares[one].append(share_one)
        shares[two].append(share_two)
        shares["difference"].append(share_two - share_one)
        print(f"{net:<{width}} {total_one:14.2f} {coupled_one:16.2f} {share_one:13.1f} "
              f"{total_two:14.2f} {coupled_two:16.2f} {share_two:13.1f} {share_two - share_one:10.1f}", file=out)
    print("-" * len(header), file=out)
    print(f"{'mean of ' + str(len(nets)) + ' nets':<{width}} {'':14} {'':16} {statistics.mean(shares[one]):13.1f} "
          f"{'':14} {'':16} {statistics.mean(shares[two]):13.1f} {statistics.mean(shares['difference']):10.1f}", file=out)
    sum_one = sum(first[net][1] for net in nets) / sum(first[net][0] for net in nets)
    sum_two = sum(second[net][1] for net in nets) / sum(second[net][0] for net in nets)
    print(f"{'all together':<{width}} {'':14} {'':16} {100 * sum_one:13.1f} "
          f"{'':14} {'':16} {100 * sum_two:13.1f} {100 * (sum_two - sum_one):10.1f}", file=out)
    if args.out:
        out.close()


if __name__ == "__main__":
    main()
