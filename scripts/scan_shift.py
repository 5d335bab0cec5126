#!/usr/bin/env python3
# ======================================================================
# scan_shift.py: inputs and verdict of the scan shift simulations
# ======================================================================

import argparse
import os
import re
import sys

from check_floorplan import read_chains

CELL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
              "asap7sc7p5t_SEQ_RVT_TT_220101.v", "empty.v"]
TILE_MODULE = "bpf_tile"

# Every bench instantiates this driver, which lies beside it
DRIVER = "scan_shift_driver.sv"


# ----------------------------------------------------------------------
# Chain lists
# ----------------------------------------------------------------------

def read_list(path):
    if not os.path.isfile(path):
        sys.exit(f"no chain list {path}")
    chains = read_chains(path)
    if not chains:
        sys.exit(f"no chain in {path}")
    for chain in chains:
        if not chain["flops"]:
            sys.exit(f"chain {chain['index']} of {path} lists no flop")
        chain["length"] = len(chain["flops"])
    return chains


# A top holding tiles has chain c of tile t at port t * (tile chains) + c,
# ahead of its own chains, and the tile count follows from the first of these.
def all_chains(args):
    chains = read_list(args.chains)
    tiles = 0
    if args.tile_chains:
        tile_chains = read_list(args.tile_chains)
        first_own = min(chain["index"] for chain in chains)
        if first_own % len(tile_chains):
            sys.exit(f"the first chain of {args.chains} is {first_own}, not a multiple of the "
                     f"{len(tile_chains)} chains in {args.tile_chains}")
        tiles = first_own // len(tile_chains)
        seen_from_top = []
        for tile in range(tiles):
            for chain in tile_chains:
                seen_from_top.append({"index": tile * len(tile_chains) + chain["index"],
                                      "clock": chain["clock"], "length": chain["length"]})
        chains = seen_from_top + chains

    if [chain["index"] for chain in chains] != list(range(len(chains))):
        sys.exit(f"chains are not numbered 0 to {len(chains) - 1}")
    for chain in chains:
        if chain["clock"] not in args.clocks:
            sys.exit(f"chain {chain['index']} is on clock {chain['clock']}, and the bench drives only "
                     f"{' '.join(args.clocks)}")
    return chains, tiles


# ----------------------------------------------------------------------
# Netlists and bench inputs
# ----------------------------------------------------------------------

# The kit ships models of its RVT cells only. The other flavors have the
# same functions, so the netlist copy names the RVT cell instead.
def copy_netlist(source, target):
    if not os.path.isfile(source):
        sys.exit(f"no netlist {source or 'given'}")
    text = open(source).read()
    if not text.rstrip().endswith("endmodule"):
        sys.exit(f"{source} does not end with endmodule, and may still be being written")
    text, renamed = re.subn(r"(_ASAP7_75t_)(L|SL)\b", r"\1R", text)
    with open(target, "w") as out:
        out.write(text)
    return text, renamed


def prepare(args):
    chains, tiles = all_chains(args)
    os.makedirs(args.work, exist_ok=True)

    netlists = [os.path.join(args.work, "netlist.v")]
    text, renamed = copy_netlist(args.netlist, netlists[0])
    width = re.search(r"^\s*input\s+\[(\d+):0\]\s+scan_in\s*;", text, re.M)
    if not width or int(width.group(1)) + 1 != len(chains):
        sys.exit(f"{args.netlist} has no scan_in port of {len(chains)} bits")
    if args.tile_netlist:
        instances = len(re.findall(rf"^\s*{TILE_MODULE}\s", text, re.M))
        if instances != tiles:
            sys.exit(f"{args.netlist} holds {instances} tiles, and the chain lists need {tiles}")
        netlists.append(os.path.join(args.work, "tile.v"))
        renamed += copy_netlist(args.tile_netlist, netlists[1])[1]

    clock_of = [args.clocks.index(chain["clock"]) for chain in chains]
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    names = ", ".join(f'"{clock}"' for clock in args.clocks)
    with open(os.path.join(args.work, "scan_chains.svh"), "w") as out:
        out.write(f"// Written from {' and '.join(filter(None, [args.chains, args.tile_chains]))}\n")
        out.write(f"localparam int    CHAIN_COUNT = {len(chains)};\n")
        out.write(f"localparam int    CLOCK_COUNT = {len(args.clocks)};\n")
        out.write(f"localparam int    CHAIN_LENGTH [CHAIN_COUNT] = '{{{lengths}}};\n")
        out.write(f"localparam int    CHAIN_CLOCK  [CHAIN_COUNT] = '{{{', '.join(map(str, clock_of))}}};\n")
        out.write(f"localparam string CLOCK_NAME   [CLOCK_COUNT] = '{{{names}}};\n")

    models = os.path.join(args.flow_home, "platforms", "asap7", "verilog", "stdcell")
    with open(os.path.join(args.work, "files.f"), "w") as out:
        out.write(f"+incdir+{os.path.abspath(args.work)}\n")
        for name in CELL_FILES:
            out.write(f"-v {os.path.join(models, name)}\n")
        for netlist in netlists:
            out.write(f"{os.path.abspath(netlist)}\n")
        out.write(f"{os.path.abspath(os.path.join(os.path.dirname(args.bench), DRIVER))}\n")
        out.write(f"{os.path.abspath(args.bench)}\n")

    flops = sum(chain["length"] for chain in chains)
    sources = " and ".join(filter(None, [args.netlist, args.tile_netlist]))
    print(f"scan: {len(chains)} chains, {flops} flops, {renamed} cells renamed to RVT, netlist {sources}")


# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

def check(args):
    chains = all_chains(args)[0]
    log = open(args.log).read()
    failures = []

    results = {}
    for index, length, verdict in re.findall(r"^CHAIN (\d+) length (\d+) .* (PASS|FAIL)$", log, re.M):
        results[int(index)] = (int(length), verdict)
    for chain in chains:
        index, length = chain["index"], chain["length"]
        if index not in results:
            failures.append(f"chain {index} has no result")
        elif results[index][0] != length:
            failures.append(f"chain {index} ran with {results[index][0]} flops, not {length}")
        elif results[index][1] != "PASS":
            failures.append(f"chain {index} of {length} flops gave its pattern back wrong")
    if not re.search(r"^SCAN PASS$", log, re.M):
        failures.append("the bench gave no SCAN PASS")
    if args.status != 0:
        failures.append(f"the simulator exited with {args.status}")

    for line in re.findall(r"^(?:CHAIN .* FAIL|SHIFT .*)$", log, re.M):
        print(line)
    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"scan shift: {len(failures)} failed" if failures else f"scan shift: all {len(chains)} chains passed")
    sys.exit(1 if failures else 0)


def main():
    parser = argparse.ArgumentParser(description="Prepare and judge the scan shift simulation of a netlist.")
    commands = parser.add_subparsers(dest="command", required=True)

    def chain_options(command):
        command.add_argument("--chains", required=True, help="chain list of the simulated module")
        command.add_argument("--tile-chains", help="chain list of the tile, for a top holding tiles")
        command.add_argument("--clocks", nargs="+", default=["clk"], help="shift clocks in the bench's order")

    setup = commands.add_parser("prepare")
    chain_options(setup)
    setup.add_argument("--netlist", required=True)
    setup.add_argument("--tile-netlist")
    setup.add_argument("--bench", required=True, help="bench top, beside the shared driver")
    setup.add_argument("--work", required=True)
    setup.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))

    verdict = commands.add_parser("check")
    chain_options(verdict)
    verdict.add_argument("--status", type=int, required=True, help="exit code of the simulator")
    verdict.add_argument("log")

    args = parser.parse_args()
    if args.command == "prepare" and bool(args.tile_netlist) != bool(args.tile_chains):
        parser.error("--tile-netlist and --tile-chains go together")
    prepare(args) if args.command == "prepare" else check(args)


if __name__ == "__main__":
    main()
