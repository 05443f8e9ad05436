import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from figures import figure, verdict
from netlist_sim import CheckError, fail, read_text

HERE = Path(__file__).resolve().parent
NETS = ("VDD", "VSS")


def pairs(values, what):
    table = {}
    for value in values or []:
        name, _, number = value.partition("=")
        try:
            table[name] = float(number)
        except ValueError:
            fail(f"{what} '{value}' is not NAME=NUMBER")
    return table


# instance, cell and total power in watts, from a sign-off power report
def instance_power(path):
    rows = read_text(path, "power report").splitlines()
    head = rows[0].split("\t")
    if head[:2] != ["instance", "cell"] or head[-1] != "total_w":
        fail(f"{path}: unexpected columns {head}")
    power = []
    for number, line in enumerate(rows[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(head):
            fail(f"{path}:{number}: cannot read '{line}'")
        try:
            power.append((fields[0], fields[1], float(fields[-1])))
        except ValueError:
            fail(f"{path}:{number}: cannot read '{line}'")
    return power


# Macros count with exactly the requirements' power, in place of what their
# Liberty gives at the workload. A partition counts with its own cells at
# the workload and its macros at the requirements' power.
def level_power(arguments):
    macros = pairs(arguments.macro, "--macro")
    partitions = {}
    for value in arguments.partition or []:
        cell, _, path = value.partition("=")
        if not path:
            fail(f"--partition '{value}' is not CELL=POWER_REPORT")
        cells = macro_mw = 0.0
        for _, master, watts in instance_power(path):
            if master in macros:
                macro_mw += macros[master]
            else:
                cells += watts * 1e3
        partitions[cell] = cells + macro_mw
        figure(arguments.level, f"partition_{cell}_mw", f"{cells + macro_mw:.3f}")
    table = {}
    counts = {"cells": 0.0, "macros": 0.0, "partitions": 0.0}
    for name, master, watts in instance_power(arguments.power):
        if master in partitions:
            milliwatts = partitions[master]
            counts["partitions"] += milliwatts
        elif master in macros:
            milliwatts = macros[master]
            counts["macros"] += milliwatts
        else:
            milliwatts = watts * 1e3
            counts["cells"] += milliwatts
        if milliwatts > 0:
            table[name] = milliwatts
    for kind, milliwatts in counts.items():
        figure(arguments.level, f"{kind}_mw", f"{milliwatts:.3f}")
    figure(arguments.level, "power_mw", f"{sum(counts.values()):.3f}")
    return table


def sources(path):
    text = read_text(path, "power sources")
    points = {}
    for net in NETS:
        match = re.search(rf"^sources\.{net}\s*=\s*\[(.*)\]\s*$", text, re.M)
        if not match:
            fail(f"{path} gives no sources for {net}")
        found = re.findall(r'\[\s*"(\w+)",\s*([0-9.]+),\s*([0-9.]+)\s*\]', match.group(1))
        if not found:
            fail(f"{path} gives no points for {net}")
        points[net] = [(layer, float(x), float(y)) for layer, x, y in found]
    return points


# set_layer_rc figures of the set-up, in ohms per micron or per cut
def layer_resistance(path):
    ohms = {}
    for line in read_text(path, "set-up RC").splitlines():
        match = re.match(r"set_layer_rc\s+-(layer|via)\s+(\w+)\s+-resistance\s+(\S+)", line)
        if match:
            ohms[match.group(2)] = float(match.group(3)) * 1e3
    if not ohms:
        fail(f"{path} sets no resistance")
    return ohms


def worst_drop(path, net, supply):
    rows = read_text(path, "voltage file").splitlines()
    if not rows[0].startswith("Instance,"):
        fail(f"{path}: unexpected header '{rows[0]}'")
    worst = None
    for number, line in enumerate(rows[1:], 2):
        fields = line.split(",")
        try:
            volts = float(fields[5])
        except (IndexError, ValueError):
            fail(f"{path}:{number}: cannot read '{line}'")
        drop = supply - volts if net == "VDD" else volts
        if worst is None or drop > worst[0]:
            worst = (drop, fields[0].replace("\\", ""), fields[3], fields[4])
    if worst is None:
        fail(f"{path} lists no node")
    return worst


def run_solver(arguments, power, points):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "power.tsv", "w") as file:
        for name, milliwatts in sorted(power.items()):
            file.write(f"{name}\t{milliwatts * 1e-3:.6e}\n")
    with open(out / "sources.tsv", "w") as file:
        for net, listed in points.items():
            for layer, x, y in listed:
                file.write(f"{net}\t{layer}\t{x}\t{y}\n")
    sheets = pairs(arguments.sheet, "--sheet")
    with open(out / "resistance.tsv", "w") as file:
        for layer, value in sorted(layer_resistance(arguments.rc).items()):
            if layer not in sheets:
                file.write(f"{layer}\tper_micron\t{value}\n")
        for layer, value in sorted(sheets.items()):
            file.write(f"{layer}\tsheet\t{value}\n")
    env = dict(os.environ, IR_LEFS=" ".join(arguments.lef), IR_DEF=arguments.def_file, IR_OUT=str(out),
               IR_SUPPLY=str(arguments.supply))
    command = arguments.solver.split() + [str(HERE / "ir_estimate.tcl")]
    with open(out / "solver.log", "w") as log:
        try:
            status = subprocess.run(command, env=env, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            fail(f"the solver took over {arguments.timeout} s, see {out / 'solver.log'}")
        except FileNotFoundError:
            fail(f"no solver: {command[0]}")
    text = (out / "solver.log").read_text()
    if status != 0 or "ESTIMATE DONE" not in text:
        fail(f"the solver stopped (exit {status}), see {out / 'solver.log'}")
    return out


def estimate(arguments):
    power = level_power(arguments)
    points = sources(arguments.sources)
    out = Path(arguments.voltages) if arguments.voltages else run_solver(arguments, power, points)
    result = {"level": arguments.level, "limit_pct": arguments.limit, "drops": {}}
    met = True
    for net in NETS:
        drop, where, x, y = worst_drop(out / f"{net}.voltage.csv", net, arguments.supply)
        pct = 100.0 * drop / arguments.supply
        result["drops"][net] = pct
        figure(arguments.level, f"ir_drop_{net}_pct", f"{pct:.3f}")
        met &= verdict(arguments.level, f"drop on {net} {pct:.2f}% ({drop * 1e3:.1f} mV at {where} ({x}, {y})), "
                                        f"limit {arguments.limit:g}%", pct <= arguments.limit)
    if arguments.result:
        Path(arguments.result).write_text(json.dumps(result, indent=1) + "\n")
    return met


# the levels' drops add on each rail
def total(arguments):
    sums = {}
    for path in arguments.results:
        result = json.loads(read_text(path, "estimate"))
        drops = result.get("drops", {})
        if sorted(drops) != sorted(NETS):
            fail(f"{path} gives the drop of {sorted(drops)}")
        for net in NETS:
            sums[net] = sums.get(net, 0.0) + drops[net]
    met = True
    for net in NETS:
        figure(arguments.level, f"ir_drop_sum_{net}_pct", f"{sums[net]:.3f}")
        met &= verdict(arguments.level, f"drop on {net} summed over {len(arguments.results)} levels {sums[net]:.2f}%, "
                                        f"limit {arguments.limit:g}%", sums[net] <= arguments.limit)
    return met


def main():
    parser = argparse.ArgumentParser(description="static drop at the requirements' macro power")
    commands = parser.add_subparsers(dest="command", required=True)
    level = commands.add_parser("level")
    level.add_argument("--level", required=True)
    level.add_argument("--def", dest="def_file")
    level.add_argument("--lef", action="append", default=[])
    level.add_argument("--rc", help="set-up's set_layer_rc file")
    level.add_argument("--sheet", action="append", help="LAYER=OHMS a square, in place of the set-up's figure")
    level.add_argument("--power", required=True, help="per-instance power at the workload")
    level.add_argument("--macro", action="append", help="CELL=MW, the requirements' power of a macro")
    level.add_argument("--partition", action="append", help="CELL=POWER_REPORT of a hardened partition")
    level.add_argument("--sources", required=True)
    level.add_argument("--supply", type=float, default=0.7)
    level.add_argument("--limit", type=float, required=True, help="percent of the supply")
    level.add_argument("--solver", default="openroad -no_init -no_splash -threads 4 -exit")
    level.add_argument("--timeout", type=int, default=1800)
    level.add_argument("--out", default="build/checks/ir_estimate")
    level.add_argument("--voltages", help="folder of an earlier run's voltage files, judged again")
    level.add_argument("--result")
    summed = commands.add_parser("sum")
    summed.add_argument("--level", required=True)
    summed.add_argument("--limit", type=float, required=True)
    summed.add_argument("results", nargs="+")
    arguments = parser.parse_args()
    try:
        if arguments.command == "level":
            if not arguments.voltages and not (arguments.def_file and arguments.lef and arguments.rc):
                fail("give --def, --lef and --rc, or --voltages")
            met = estimate(arguments)
        else:
            met = total(arguments)
    except CheckError as error:
        print(f"ERROR {arguments.level}: {error}", file=sys.stderr)
        return 2
    return 0 if met else 1


if __name__ == "__main__":
    sys.exit(main())
