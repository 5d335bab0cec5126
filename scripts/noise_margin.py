#!/usr/bin/env python3
# ======================================================================
# noise_margin.py: receiver noise margins at the slow corner
# ======================================================================

import argparse
import concurrent.futures
import glob
import gzip
import json
import os
import re
import subprocess
import sys

import numpy as np

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
FLAVORS   = ["R", "L", "SL"]
STEP_V    = 0.0005

# Receiver input stages: cell, swept pin and the node observed, which is
# the first inverting stage behind the pin, so that the curve is the input
# stage's own with the rest of the cell as its load. Other inputs are low.
RECEIVERS = [
    ("INVx1",  "A",   "Y"),
    ("SDFHx1", "CLK", "clkn"),
    ("SDFHx1", "SE",  "SEn"),
    ("ICGx1",  "CLK", "clkn"),
    ("ICGx1",  "ENA", "net0121"),
    ("ICGx1",  "SE",  "net0121"),
]


class Failure(Exception):
    pass


# ----------------------------------------------------------------------
# Kit and corner
# ----------------------------------------------------------------------

def find_kit(given):
    places = [given] if given else [os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "asap7"), "/opt/pdk/asap7"]
    for kit in places:
        if kit and os.path.isfile(os.path.join(kit, "models", "osdi", "bsimcmg.osdi")):
            return os.path.abspath(kit)
    raise Failure(f"no ASAP7 kit with models/osdi/bsimcmg.osdi in {places}")


def corner_conditions(pattern):
    paths = sorted(glob.glob(pattern))
    if not paths:
        raise Failure(f"no Liberty file matches {pattern}")
    found = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            head = file.read(20000)
        voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", head)
        temperature = re.search(r"nom_temperature\s*:\s*(-?[\d.]+)", head)
        if not voltage or not temperature:
            raise Failure(f"{path} gives no nom_voltage or nom_temperature")
        found[path] = (float(voltage[1]), float(temperature[1]))
    if len(set(found.values())) != 1:
        raise Failure("SS Liberty files disagree: " + ", ".join(f"{os.path.basename(p)} {v}" for p, v in found.items()))
    voltage, temperature = next(iter(found.values()))
    return voltage, temperature, paths


# ----------------------------------------------------------------------
# Cell netlists
# ----------------------------------------------------------------------

def read_subcircuits(cdl_path, names):
    cells = {}
    lines = []
    for raw in open(cdl_path):
        if raw.startswith("+") and lines:
            lines[-1] += " " + raw[1:].strip()
        else:
            lines.append(raw.strip())
    current = None
    for line in lines:
        words = line.split()
        if not words or line.startswith("*"):
            continue
        if words[0].upper() == ".SUBCKT":
            current = words[1] if words[1] in names else None
            if current:
                cells[current] = {"pins": words[2:], "devices": []}
        elif words[0].upper() == ".ENDS":
            current = None
        elif current:
            cells[current]["devices"].append(words)
    missing = set(names) - set(cells)
    if missing:
        raise Failure(f"{cdl_path} lacks {sorted(missing)}")
    return cells


def spice_subcircuit(name, cell):
    # The kit's CDL names transistors MM*, with a width that BSIM-CMG does
    # not take. OSDI devices must start with N, and only l and nfin are kept.
    lines = [f".subckt {name} {' '.join(cell['pins'])}"]
    for words in cell["devices"]:
        if not words[0].upper().startswith("M") or len(words) < 6:
            raise Failure(f"{name}: unexpected line {' '.join(words)}")
        settings = dict(word.lower().split("=", 1) for word in words[6:])
        if "l" not in settings or "nfin" not in settings:
            raise Failure(f"{name}: no l or nfin in {' '.join(words)}")
        lines.append(f"N{words[0][1:]} {' '.join(words[1:6])} l={settings['l']} nfin={settings['nfin']}")
    lines.append(".ends")
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------

def write_spiceinit(folder, kit):
    with open(os.path.join(folder, ".spiceinit"), "w") as file:
        file.write(f"osdi {kit}/models/osdi/bsimcmg.osdi\n")


def transfer_deck(case, kit, vdd, temperature, library):
    pin, node = case["pin"], case["node"]
    connections = []
    for name in case["pins"]:
        if name == pin:
            connections.append("in")
        elif name == "VDD":
            connections.append("vdd")
        elif name == "VSS":
            connections.append("0")
        elif name in ("Y", "QN", "GCLK"):
            connections.append(f"out_{name.lower()}")
        else:
            connections.append("0")
    probe = "v(out_y)" if node == "Y" else f"v(x1.{node.lower()})"
    return f"""\
* {case['name']}: dc transfer of {pin} at SS, {vdd} V, {temperature} C
.include {kit}/models/ngspice/7nm_SS.pm
.include {library}
.temp {temperature}
.option numdgt=7
vdd vdd 0 {vdd}
vin in 0 0
x1 {' '.join(connections)} {case['subckt']}
.dc vin 0 {vdd} {STEP_V}
.control
run
wrdata {case['name']}.dat v(in) {probe}
.endc
.end
"""


def holding_deck(name, kit, flavor, vdd, temperature, library, total_f, share, edge_s):
    coupled = total_f * share
    grounded = total_f - coupled
    return f"""\
* {name}: victim held low by INVx1_ASAP7_75t_{flavor}, aggressor rising
.include {kit}/models/ngspice/7nm_SS.pm
.include {library}
.temp {temperature}
vdd vdd 0 {vdd}
vagg agg 0 pwl(0 0 20p 0 {20e-12 + edge_s:.4e} {vdd})
xhold vdd vdd 0 victim INVx1_ASAP7_75t_{flavor}
xload victim vdd 0 seen INVx1_ASAP7_75t_{flavor}
cground victim 0 {grounded:.6e}
ccouple victim agg {coupled:.6e}
.tran 0.1p 300p
.control
run
meas tran peak max v(victim)
echo "peak $&peak" > {name}.peak
.endc
.end
"""


def run_deck(folder, name, text):
    for stale in (f"{name}.dat", f"{name}.peak"):
        if os.path.exists(os.path.join(folder, stale)):
            os.remove(os.path.join(folder, stale))
    deck = os.path.join(folder, f"{name}.cir")
    with open(deck, "w") as file:
        file.write(text)
    result = subprocess.run(["ngspice", "-b", deck], cwd=folder, capture_output=True, text=True, timeout=300)
    with open(os.path.join(folder, f"{name}.log"), "w") as file:
        file.write(result.stdout + result.stderr)
    if result.returncode != 0:
        raise Failure(f"ngspice failed on {deck} (exit {result.returncode}), see {name}.log")
    if re.search(r"^\s*Error|simulation\(s\) aborted|doAnalyses: .*fail", result.stdout + result.stderr, re.M | re.I):
        raise Failure(f"ngspice reported an error on {deck}, see {name}.log")


# ----------------------------------------------------------------------
# Unity-gain points
# ----------------------------------------------------------------------

def read_transfer(path):
    if not os.path.isfile(path):
        raise Failure(f"ngspice wrote no {path}")
    rows = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        try:
            values = [float(word) for word in words]
        except ValueError:
            raise Failure(f"{path}: unreadable line {line.strip()!r}")
        if len(values) != 4:
            raise Failure(f"{path}: expected 4 columns, got {line.strip()!r}")
        rows.append((values[1], values[3]))
    if len(rows) < 100:
        raise Failure(f"{path}: only {len(rows)} points")
    data = np.array(rows)
    return data[:, 0], data[:, 1]


def unity_gain(vin, vout, vdd, label):
    if vout[0] < 0.9 * vdd or vout[-1] > 0.1 * vdd:
        raise Failure(f"{label}: not an inverting stage (out {vout[0]:.3f} V to {vout[-1]:.3f} V)")
    gain = np.gradient(vout, vin)
    steep = np.nonzero(gain <= -1.0)[0]
    if len(steep) == 0:
        raise Failure(f"{label}: gain never reaches -1")
    first, last = steep[0], steep[-1]
    if first == 0 or last == len(vin) - 1:
        raise Failure(f"{label}: unity gain at the end of the sweep")
    if np.any(gain[first:last + 1] > -1.0):
        raise Failure(f"{label}: more than two unity-gain points")

    def crossing(low, high):
        part = (-1.0 - gain[low]) / (gain[high] - gain[low])
        return vin[low] + part * (vin[high] - vin[low]), vout[low] + part * (vout[high] - vout[low])

    vil, voh = crossing(first - 1, first)
    vih, vol = crossing(last, last + 1)
    middle = np.argmin(np.abs(vout - vin))
    return {"VIL": vil, "VIH": vih, "VOL": vol, "VOH": voh,
            "NML": vil - vol, "NMH": voh - vih, "VM": float(vin[middle]), "gain": float(-gain.min())}


# ----------------------------------------------------------------------
# Holding driver
# ----------------------------------------------------------------------

def read_peak(path):
    if not os.path.isfile(path):
        raise Failure(f"ngspice wrote no {path}")
    match = re.search(r"peak\s+(-?[\d.eE+-]+)", open(path).read())
    if not match:
        raise Failure(f"{path}: no peak value")
    return float(match[1])


def held_share(folder, kit, flavor, vdd, temperature, library, total_f, edge_s, margin):
    # Bisection on the coupled share until the held victim peaks at the margin
    low, high = 0.0, 0.95
    tag = f"hold_{flavor}_{total_f * 1e15:g}f"
    name = f"{tag}_top"
    run_deck(folder, name, holding_deck(name, kit, flavor, vdd, temperature, library, total_f, high, edge_s))
    if read_peak(os.path.join(folder, f"{name}.peak")) < margin:
        return high
    for step in range(14):
        middle = (low + high) / 2
        name = f"{tag}_{step}"
        run_deck(folder, name, holding_deck(name, kit, flavor, vdd, temperature, library, total_f, middle, edge_s))
        if read_peak(os.path.join(folder, f"{name}.peak")) < margin:
            low = middle
        else:
            high = middle
    return (low + high) / 2


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="DC noise margins of the receivers at SS, and the glitch threshold")
    parser.add_argument("--kit", help="ASAP7 kit folder (default $PDK_ROOT/asap7)")
    parser.add_argument("--liberty", default=f"{FLOW_HOME}/platforms/asap7/lib/NLDM/*SS*.lib*",
                        help="glob of the SS Liberty files that give nom_voltage")
    parser.add_argument("--build-dir", default="build/noise_margin")
    parser.add_argument("--json", help="result file (default BUILD_DIR/noise_margin.json)")
    parser.add_argument("--flavors", nargs="+", default=FLAVORS, choices=FLAVORS)
    parser.add_argument("--holding", action="store_true", help="also find the share a held victim tolerates")
    parser.add_argument("--holding-totals-ff", type=float, nargs="+", default=[1.0, 10.0])
    parser.add_argument("--holding-edge-ps", type=float, default=10.0)
    parser.add_argument("--jobs", type=int, default=1, help="ngspice runs side by side (each takes about two threads)")
    args = parser.parse_args()

    try:
        kit = find_kit(args.kit)
        vdd, temperature, liberty = corner_conditions(args.liberty)
        folder = os.path.abspath(args.build_dir)
        os.makedirs(folder, exist_ok=True)
        write_spiceinit(folder, kit)

        # Cell libraries
        names = {cell for cell, _, _ in RECEIVERS}
        libraries = {}
        cells = {}
        for flavor in args.flavors:
            cdl = os.path.join(kit, "netlist", f"asap7sc7p5t_28_{flavor}.cdl")
            wanted = [f"{name}_ASAP7_75t_{flavor}" for name in names]
            cells[flavor] = read_subcircuits(cdl, wanted)
            libraries[flavor] = os.path.join(folder, f"cells_{flavor}.sp")
            with open(libraries[flavor], "w") as file:
                file.write(f"* transistors of {cdl}, as OSDI devices\n")
                for name in wanted:
                    file.write(spice_subcircuit(name, cells[flavor][name]))

        # Transfer curves
        cases = []
        for flavor in args.flavors:
            for cell, pin, node in RECEIVERS:
                subckt = f"{cell}_ASAP7_75t_{flavor}"
                pins = cells[flavor][subckt]["pins"]
                if pin not in pins:
                    raise Failure(f"{subckt} has no pin {pin}")
                cases.append({"name": f"{cell}_{pin}_{flavor}", "cell": cell, "pin": pin, "node": node,
                              "flavor": flavor, "subckt": subckt, "pins": pins})

        def sweep(case):
            run_deck(folder, case["name"], transfer_deck(case, kit, vdd, temperature, libraries[case["flavor"]]))
            vin, vout = read_transfer(os.path.join(folder, f"{case['name']}.dat"))
            return unity_gain(vin, vout, vdd, case["name"])

        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            margins = list(pool.map(sweep, cases))

        results = []
        for case, margin in zip(cases, margins):
            results.append({"cell": case["subckt"], "pin": case["pin"], "node": case["node"], **margin})

        worst = min(results, key=lambda row: min(row["NML"], row["NMH"]))
        smallest = min(worst["NML"], worst["NMH"])
        threshold = smallest / vdd

        # Holding driver
        holding = []
        if args.holding:
            jobs = [(flavor, total * 1e-15) for flavor in args.flavors for total in args.holding_totals_ff]
            with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
                shares = list(pool.map(lambda job: held_share(folder, kit, job[0], vdd, temperature, libraries[job[0]],
                                                              job[1], args.holding_edge_ps * 1e-12, smallest), jobs))
            for (flavor, total), share in zip(jobs, shares):
                holding.append({"holder": f"INVx1_ASAP7_75t_{flavor}", "total_fF": total * 1e15,
                                "edge_ps": args.holding_edge_ps, "share": share})
    except (Failure, subprocess.TimeoutExpired, OSError) as error:
        print(f"noise_margin: FAIL: {error}", file=sys.stderr)
        return 1

    # Report
    print(f"SS corner      {vdd:.3f} V, {temperature:g} C (nom_voltage of {len(liberty)} Liberty files)")
    print(f"models         {kit}/models/ngspice/7nm_SS.pm")
    print()
    print(f"{'cell':<22} {'pin':<4} {'node':<8} {'VIL':>6} {'VIH':>6} {'VOL':>6} {'VOH':>6} {'NML':>6} {'NMH':>6} {'VM':>6}")
    for row in results:
        print(f"{row['cell']:<22} {row['pin']:<4} {row['node']:<8} "
              + " ".join(f"{row[key]:6.3f}" for key in ("VIL", "VIH", "VOL", "VOH", "NML", "NMH", "VM")))
    print()
    print(f"smallest margin {smallest * 1000:.1f} mV ({worst['cell']} {worst['pin']})")
    print(f"threshold share {threshold:.4f} (charge sharing, holding driver ignored)")
    for row in holding:
        print(f"held by {row['holder']:<20} total {row['total_fF']:5.1f} fF, edge {row['edge_ps']:g} ps:"
              f" share {row['share']:.3f} gives a {smallest * 1000:.1f} mV glitch")

    path = args.json or os.path.join(folder, "noise_margin.json")
    with open(path, "w") as file:
        json.dump({"vdd": vdd, "temperature": temperature, "liberty": liberty, "kit": kit,
                   "receivers": results, "smallest_margin": smallest,
                   "worst_receiver": f"{worst['cell']}/{worst['pin']}",
                   "threshold_share": threshold, "holding": holding}, file, indent=1)
    print(f"written        {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
