#!/usr/bin/env python3
# ======================================================================
# scan_shift.py: inputs and verdict of the tile scan simulation
# ======================================================================

import argparse
import os
import re
import sys

from check_floorplan import read_chains

CELL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
              "asap7sc7p5t_SEQ_RVT_TT_220101.v", "empty.v"]
SHIFT_CLOCK = "clk"


def chains_or_exit(path):
    chains = read_chains(path)
    if not chains:
        sys.exit(f"no chain in {path}")
    if [chain["index"] for chain in chains] != list(range(len(chains))):
        sys.exit(f"chains in {path} are not numbered 0 to {len(chains) - 1}")
    for chain in chains:
        if chain["clock"] != SHIFT_CLOCK:
            sys.exit(f"chain {chain['index']} is on clock {chain['clock']}, and the bench drives only {SHIFT_CLOCK}")
        if not chain["flops"]:
            sys.exit(f"chain {chain['index']} lists no flop")
    return chains


def prepare(args):
    chains = chains_or_exit(args.chains)
    os.makedirs(args.work, exist_ok=True)

    # The kit ships models of its RVT cells only. The other flavors have
    # the same functions, so the netlist copy names the RVT cell instead.
    text = open(args.netlist).read()
    text, renamed = re.subn(r"(_ASAP7_75t_)(L|SL)\b", r"\1R", text)
    netlist = os.path.join(args.work, "netlist.v")
    with open(netlist, "w") as out:
        out.write(text)

    lengths = ", ".join(str(len(chain["flops"])) for chain in chains)
    with open(os.path.join(args.work, "scan_chains.svh"), "w") as out:
        out.write(f"// Written from {args.chains}\n")
        out.write(f"localparam int CHAIN_COUNT = {len(chains)};\n")
        out.write(f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{lengths}}};\n")

    models = os.path.join(args.flow_home, "platforms", "asap7", "verilog", "stdcell")
    with open(os.path.join(args.work, "files.f"), "w") as out:
        out.write(f"+incdir+{os.path.abspath(args.work)}\n")
        for name in CELL_FILES:
            out.write(f"-v {os.path.join(models, name)}\n")
        out.write(f"{os.path.abspath(netlist)}\n")
        out.write(f"{os.path.abspath(args.bench)}\n")

    flops = sum(len(chain["flops"]) for chain in chains)
    print(f"scan: {len(chains)} chains, {flops} flops, {renamed} cells renamed to RVT, netlist {args.netlist}")


def check(args):
    chains = chains_or_exit(args.chains)
    log = open(args.log).read()
    failures = []

    results = {}
    for index, length, verdict in re.findall(r"^CHAIN (\d+) length (\d+) .* (PASS|FAIL)$", log, re.M):
        results[int(index)] = (int(length), verdict)
    for chain in chains:
        index, length = chain["index"], len(chain["flops"])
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
    parser = argparse.ArgumentParser(description="Prepare and judge the scan shift simulation of a tile netlist.")
    commands = parser.add_subparsers(dest="command", required=True)

    setup = commands.add_parser("prepare")
    setup.add_argument("--netlist", required=True)
    setup.add_argument("--chains", required=True)
    setup.add_argument("--bench", required=True)
    setup.add_argument("--work", required=True)
    setup.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))

    verdict = commands.add_parser("check")
    verdict.add_argument("--chains", required=True)
    verdict.add_argument("--status", type=int, required=True, help="exit code of the simulator")
    verdict.add_argument("log")

    args = parser.parse_args()
    prepare(args) if args.command == "prepare" else check(args)


if __name__ == "__main__":
    main()
