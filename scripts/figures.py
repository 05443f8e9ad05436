import argparse
import gzip
import json
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist_sim import CheckError, fail, read_spares, read_text

SLVT_LIMIT_PCT = 28.0
GATED_LIMIT_PCT = 90.0
IDLE_LIMIT_PCT = 15.0
IR_SUM_LIMIT_PCT = 2.5
CAPACITANCE_NET_UM = 20.0
CAPACITANCE_TOLERANCE_PCT = 10.0
CAPACITANCE_SHARE_PCT = 90.0
CORRELATION_PS = 25.0
STAGE_MARGINS_PS = (("4_place", "placement", 60), ("5_cts", "clock tree", 45),
                    ("6_grt", "global route", 35), ("final", "sign-off", 0))
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FILL_CELLS = re.compile(r"^(FILLER|DECAP)")
FLOP_CELLS = re.compile(r"^(S?DFF|SDF|DHL|DLL)")
CLOCK_PASS_CELLS = re.compile(r"^(BUF|INV|CKINV|HB)")
SPARE_PREFIX = "eco_spare"
ASPECT_TOLERANCE_PCT = 0.5


def figure(level, name, value, unit=""):
    print(f"FIGURE {level} {name} {value}{unit}")


def verdict(level, text, met):
    print(f"{'PASS' if met else 'MISS'}  {level}: {text}")
    return met


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in read_text(path, "LEF").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
            elif macro and words[:2] == ["END", macro]:
                macro = None
    if not sizes:
        fail("the LEF files hold no cell sizes")
    return sizes


def read_def_components(path):
    text = read_text(path, "DEF")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        fail(f"{path} gives no distance units")
    scale = float(units.group(1))
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"{path} has no COMPONENTS section")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)(?:[^;]*?\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+))?",
                            section.group(2), re.M)
    if len(components) != int(section.group(1)):
        fail(f"{path} declares {section.group(1)} components and lists {len(components)}")
    return text, scale, components


def area_figures(arguments):
    sizes = lef_sizes(arguments.lef)
    text, scale, components = read_def_components(arguments.def_file)
    lef_text = "\n".join(read_text(path, "LEF") for path in arguments.lef)
    left = bottom = float("inf")
    right = top = float("-inf")
    pattern = r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)"
    for match in re.finditer(pattern, text, re.M):
        site, x, y, columns, lines, step_x, step_y = match.groups()
        site_size = re.search(r"^SITE " + re.escape(site) + r"\b.*?SIZE ([0-9.]+) BY ([0-9.]+)", lef_text, re.M | re.S)
        if not site_size:
            fail(f"site {site} of the rows is not in the LEF files")
        width, height = float(site_size.group(1)), float(site_size.group(2))
        x, y = int(x) / scale, int(y) / scale
        left, bottom = min(left, x), min(bottom, y)
        right = max(right, x + (int(columns) - 1) * int(step_x) / scale + width)
        top = max(top, y + (int(lines) - 1) * int(step_y) / scale + height)
    if left == float("inf"):
        fail(f"{arguments.def_file} has no rows")
    rows = sum(int(columns) * int(lines) for columns, lines in
               re.findall(r"^ROW \S+ \S+ \S+ \S+ \S+ DO (\d+) BY (\d+)", text, re.M)) * width * height

    cells = macros = physical = fill = 0.0
    logic_count = slvt_count = 0
    for name, master, x, y, orientation in components:
        if master not in sizes:
            fail(f"{master} of {name} is not in the LEF files")
        width, height = sizes[master]
        area = width * height
        if not master.endswith(("_R", "_L", "_SL")):
            if not x:
                fail(f"macro {name} is not placed")
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(x) / scale, int(y) / scale
            left, bottom = min(left, x), min(bottom, y)
            right, top = max(right, x + width), max(top, y + height)
            macros += area
        elif FILL_CELLS.match(master):
            fill += area
        elif PHYSICAL_CELLS.match(master):
            physical += area
        else:
            cells += area
            logic_count += 1
            slvt_count += master.endswith("_SL")
    if logic_count == 0:
        fail(f"{arguments.def_file} places no standard cells")

    # the core is the box around the rows and the macros, since rows stop
    # short of the macros and the top has rows in its band only; fill cells
    # of a routed layout count as free area, as in sign-off's utilisation
    core = (right - left) * (top - bottom)
    level = arguments.level
    utilization = 100.0 * (cells + physical + macros) / core
    density = 100.0 * (cells + physical) / rows
    slvt = 100.0 * slvt_count / logic_count
    figure(level, "core_um2", f"{core:.1f}")
    figure(level, "cell_um2", f"{cells:.1f}")
    figure(level, "macro_um2", f"{macros:.1f}")
    figure(level, "fill_um2", f"{fill:.1f}")
    figure(level, "utilization_pct", f"{utilization:.2f}")
    figure(level, "row_um2", f"{rows:.1f}")
    figure(level, "row_utilization_pct", f"{density:.2f}")
    figure(level, "cells", logic_count)
    figure(level, "slvt_cells", slvt_count)
    figure(level, "slvt_share_pct", f"{slvt:.2f}")
    if arguments.spares:
        spare_area(arguments, components, sizes, cells)
    return verdict(level, f"SLVT {slvt:.2f}% of {logic_count} cells, limit {SLVT_LIMIT_PCT:g}%",
                   slvt <= SLVT_LIMIT_PCT)


# Spare area of a layout beside the logic's starting utilization, which the
# floorplan sets from the scan stage's cells and macros over the core, before
# the spares are placed.
def spare_area(arguments, components, sizes, cells):
    level = arguments.level
    listed_path, _, used_path = arguments.spares.partition(":")
    listed = read_spares(listed_path)
    unused = read_spares(listed_path, used_path or None)
    placed = {name: master for name, master, *_ in components}
    check_spares(listed, placed, arguments.def_file)
    strays = sorted(name for name in placed if name.startswith(SPARE_PREFIX) and name not in listed)
    if strays:
        fail(f"{arguments.def_file} holds {len(strays)} cells named as spares that the list lacks, such as {strays[0]}")
    area = {name: sizes[cell][0] * sizes[cell][1] for name, cell in listed.items()}
    spare = sum(area.values())
    idle = sum(area[name] for name in unused)
    figure(level, "spare_cells", len(listed))
    figure(level, "spare_um2", f"{spare:.2f}")
    figure(level, "spare_share_of_cells_pct", f"{100.0 * spare / (cells - spare):.2f}")
    if used_path:
        figure(level, "used_spare_cells", len(listed) - len(unused))
        figure(level, "unused_spare_um2", f"{idle:.2f}")
    if not arguments.start:
        return
    logic, core = start_utilization(arguments.start)
    figure(level, "start_utilization_pct", f"{logic:.2f}")
    figure(level, "start_spare_pct", f"{100.0 * spare / core:.2f}")
    figure(level, "start_utilization_with_spares_pct", f"{logic + 100.0 * spare / core:.2f}")
    print(f"starting utilization of the logic {logic:.2f}%, with {len(listed)} spare cells of {spare:.1f} um2 "
          f"beside it ({100.0 * spare / core:.2f}% of the {core:.1f} um2 core, {logic + 100.0 * spare / core:.2f}% "
          f"together)")


# the logic's share of the core in percent, and the core, from the scan
# stage's figures
def start_utilization(path):
    start = read_figures(path)
    missing = [name for name in ("cells", "macros", "core") if name not in start]
    if missing:
        fail(f"{path} has no {missing[0]} figure")
    core = float(start["core"])
    return 100.0 * (float(start["cells"]) + float(start["macros"])) / core, core


def net_map(text, module):
    body = re.search(r"^\s*module\s+" + re.escape(module) + r"\b(.*?)^\s*endmodule", text, re.S | re.M)
    if not body:
        fail(f"module {module} not found in the netlist")
    drivers = {}
    loads = {}
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(body.group(1)):
        master, name, pins = match.groups()
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        connections = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins))
        for pin, net in connections.items():
            if pin in ("Y", "GCLK", "Q", "QN", "L", "H"):
                drivers[net] = (name, master, connections)
        loads[name] = (master, connections)
    assigns = dict((left.strip(), right.strip()) for left, right in
                   re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body.group(1), re.M))
    return drivers, loads, assigns


# LIST or LIST:USED, the level's spare cells less those an ECO took
def spare_argument(argument):
    if not argument:
        return {}
    listed, _, used = argument.partition(":")
    return read_spares(listed, used or None)


def check_spares(spares, cells, where):
    for name, cell in sorted(spares.items()):
        if name not in cells:
            fail(f"the spare list names {name}, which is not in {where}")
        if cells[name] != cell:
            fail(f"the spare list gives {name} as a {cell}, {where} as a {cells[name]}")


def gated_flops(path, top, spares=None):
    text = read_text(path, "netlist")
    drivers, cells, assigns = net_map(text, top)
    spares = spares or {}
    check_spares(spares, {name: master for name, (master, _) in cells.items()}, path)
    gated = ungated = spare = spare_gated = 0
    unknown = []
    for name, (master, connections) in cells.items():
        if not FLOP_CELLS.match(master):
            continue
        net = connections.get("CLK")
        source = None
        for _ in range(64):
            if net is None:
                break
            net = assigns.get(net, net)
            driver = drivers.get(net)
            if driver is None:
                source = "port"
                break
            _, driver_master, driver_pins = driver
            if driver_master.startswith("ICG"):
                source = "gate"
                break
            if not CLOCK_PASS_CELLS.match(driver_master):
                break
            net = driver_pins.get("A")
        if source == "gate":
            gated += 1
        elif source == "port":
            ungated += 1
        else:
            unknown.append(name)
            continue
        if name in spares:
            spare += 1
            spare_gated += source == "gate"
    if unknown:
        fail(f"the clock of {len(unknown)} flops traces to neither a port nor a clock gate, such as {unknown[0]}")
    total = gated + ungated
    if total == 0:
        fail(f"{path} holds no flops")
    return {"flops": total, "gated": gated, "spare_flops": spare, "spare_gated": spare_gated}


# Cells that every edge of a clock port reaches: the buffers and inverters
# from the port down to the first clock gate, and the gates themselves,
# whose clock pin switches whether or not they open.
def ungated_clock_cells(path, top, clock_ports):
    text = read_text(path, "netlist")
    _, cells, assigns = net_map(text, top)
    aliases = {}
    for left, right in assigns.items():
        aliases.setdefault(right, []).append(left)
    loads = {}
    for name, (master, connections) in cells.items():
        if CLOCK_PASS_CELLS.match(master) and "A" in connections:
            loads.setdefault(connections["A"], []).append(name)
        elif master.startswith("ICG") and "CLK" in connections:
            loads.setdefault(connections["CLK"], []).append(name)
    found = {}
    waiting = list(clock_ports)
    seen = set()
    while waiting:
        net = waiting.pop()
        if net in seen:
            continue
        seen.add(net)
        waiting += aliases.get(net, [])
        for name in loads.get(net, []):
            master, connections = cells[name]
            found[name] = master
            if not master.startswith("ICG") and "Y" in connections:
                waiting.append(connections["Y"])
    if not found:
        fail(f"no buffer or clock gate of {path} hangs on the clock ports {', '.join(clock_ports)}")
    return found


def gating_figures(arguments, spares):
    counts = gated_flops(arguments.netlist, arguments.top, spares)
    figure(arguments.level, "flops", counts["flops"])
    figure(arguments.level, "gated_flops", counts["gated"])
    if spares:
        figure(arguments.level, "spare_flops", counts["spare_flops"])
        figure(arguments.level, "spare_gated_flops", counts["spare_gated"])
    return counts


# Standard-cell power is the total less the macro group (macros' Liberty power,
# the limits' power.macro_mw and hardened blocks' own runs) and pads. It must
# equal sign-off's clock, sequential and combinational groups, which count the
# standard cells alone.
POWER_FIGURES = ("power_mw", "macro_power_mw", "pad_power_mw", "clock_power_mw", "sequential_power_mw",
                 "combinational_power_mw")


def cell_power(kind, path):
    if not path or not Path(path).is_file():
        fail(f"{kind} power not measured: no sign-off report at {path}")
    report = json.loads(Path(path).read_text())
    figures = report.get("figures", {})
    missing = [name for name in POWER_FIGURES if name not in figures]
    if missing:
        fail(f"{kind} power not measured: {path} has no {missing[0]} figure")
    values = {name: float(figures[name]) for name in POWER_FIGURES}
    cells = values["power_mw"] - values["macro_power_mw"] - values["pad_power_mw"]
    groups = values["clock_power_mw"] + values["sequential_power_mw"] + values["combinational_power_mw"]
    if abs(cells - groups) > 0.01 * max(abs(groups), 1e-3):
        fail(f"{kind} power of {path} does not add up: total less macros and pads gives {cells:.4f} mW, "
             f"the clock, sequential and combinational groups {groups:.4f} mW")
    values["cell_power_mw"] = cells
    return values


# The idle run must have judged the layout of the sustained run: every DEF
# that it read is among the sustained run's inputs with the same content.
def same_layout(sustained_path, idle_path):
    sustained = json.loads(Path(sustained_path).read_text()).get("inputs", {})
    idle = json.loads(Path(idle_path).read_text()).get("inputs", {})
    layouts = {name: digest for name, digest in idle.items() if name.endswith(".def")}
    if not layouts:
        fail(f"idle power not comparable: {idle_path} lists no DEF among its inputs")
    for name, digest in sorted(layouts.items()):
        if sustained.get(name) != digest:
            fail(f"idle power not comparable: {idle_path} read another {name} than {sustained_path}")


def power_figures(arguments):
    powers = {}
    for kind, path in (("sustained", arguments.sustained), ("idle", arguments.idle)):
        values = cell_power(kind, path)
        powers[kind] = values["cell_power_mw"]
        for name in POWER_FIGURES:
            figure(arguments.level, f"{kind}_{name}", f"{values[name]:.4f}")
        figure(arguments.level, f"{kind}_cell_power_mw", f"{values['cell_power_mw']:.4f}")
    same_layout(arguments.sustained, arguments.idle)
    if powers["sustained"] <= 0:
        fail("sustained standard-cell power is not positive")
    share = 100.0 * powers["idle"] / powers["sustained"]
    figure(arguments.level, "idle_share_pct", f"{share:.2f}")
    met = verdict(arguments.level, f"idle standard-cell power {share:.2f}% of sustained, limit {IDLE_LIMIT_PCT:g}%",
                  share <= IDLE_LIMIT_PCT)

    spares = spare_argument(arguments.spares)
    if spares:
        if not arguments.liberty:
            fail("the spares' pin loads need the --liberty files of the power corner")
        capacitances = LibertyPins(arguments.liberty)
        spare = {}
        for kind, path in (("sustained", arguments.sustained), ("idle", arguments.idle)):
            spare[kind] = spare_power(arguments.level, kind, path, spares, capacitances, arguments.corner)
            figure(arguments.level, f"{kind}_spare_share_pct", f"{100.0 * spare[kind] / powers[kind]:.2f}")
        without = 100.0 * (powers["idle"] - spare["idle"]) / (powers["sustained"] - spare["sustained"])
        figure(arguments.level, "idle_share_without_spares_pct", f"{without:.2f}")
        print(f"spare cells: {1000.0 * spare['idle']:.1f} uW of {1000.0 * powers['idle']:.1f} uW idle "
              f"({100.0 * spare['idle'] / powers['idle']:.2f}%), {1000.0 * spare['sustained']:.1f} uW of "
              f"{1000.0 * powers['sustained']:.1f} uW sustained; without them idle is {without:.2f}% of sustained")
    return met


# Liberty pin capacitance in fF, read for the cells asked for only. A bus
# gives each of its bits its own capacitance.
class LibertyPins:
    def __init__(self, paths):
        self.paths = list(paths)
        self.cells = {}

    def read(self, path):
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        unit = re.search(r"capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(\w+)\s*\)", text)
        if not unit:
            fail(f"{path} gives no capacitive_load_unit")
        scale = float(unit.group(1)) * {"ff": 1.0, "pf": 1000.0}.get(unit.group(2).lower(), 0.0)
        if scale == 0:
            fail(f"{path}: unknown capacitance unit {unit.group(2)}")
        for match in re.finditer(r"\bcell\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{", text):
            body = group_body(text, match.end())
            pins = {}
            for pin in re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{", body):
                value = re.search(r"(?:^|[\s;{])capacitance\s*:\s*([0-9.eE+-]+)", group_body(body, pin.end()))
                if value:
                    pins.setdefault(pin.group(1), float(value.group(1)) * scale)
            self.cells.setdefault(match.group(1), pins)

    def pin(self, cell, pin):
        while cell not in self.cells and self.paths:
            self.read(self.paths.pop(0))
        if cell not in self.cells:
            fail(f"no Liberty file holds {cell}")
        pins = self.cells[cell]
        name = pin if pin in pins else pin.split("[")[0]
        if name not in pins:
            fail(f"the Liberty of {cell} gives no capacitance of pin {pin}")
        return pins[name]


def group_body(text, start):
    depth = 1
    position = start
    while depth:
        opening = text.find("{", position)
        closing = text.find("}", position)
        if closing < 0:
            fail("a Liberty group is not closed")
        if 0 <= opening < closing:
            depth += 1
            position = opening + 1
        else:
            depth -= 1
            position = closing + 1
    return text[start:position - 1]


OUTPUT_PINS = ("Y", "GCLK", "Q", "QN", "L", "H", "CON", "SN")


# A spare cell's power in a sign-off run, in mW, from the run's power report
# by instance: each spare's own row; the rows of buffers and inverters all of
# whose loads are spares; and, on every other net that reaches a spare input,
# the driver's switching power times the share of the net's capacitance
# (wire from the run's parasitics, pins from Liberty) that their input pins
# take.
def spare_power(level, kind, report_path, spares, capacitances, corner):
    run = Path(report_path).parent
    report = json.loads(Path(report_path).read_text())
    rows = {}
    for number, line in enumerate(read_text(run / "power" / "instances.tsv", "power report").splitlines()[1:], 2):
        words = line.split("\t")
        if len(words) != 6:
            fail(f"{run / 'power' / 'instances.tsv'}:{number}: cannot read '{line}'")
        rows[words[0]] = (words[1], *map(float, words[2:5]))
    for name, cell in sorted(spares.items()):
        if name not in rows:
            fail(f"{kind} run {run} has no power of the spare {name}")
        if rows[name][0] != cell:
            fail(f"the spare list gives {name} as a {cell}, the {kind} run's power report as a {rows[name][0]}")

    top = report.get("top")
    if not top:
        fail(f"{report_path} names no top module")
    drivers, cells, assigns = net_map(read_text(run / "layout" / "final.v", "netlist"), top)
    loads = {}
    for name, (master, connections) in cells.items():
        for pin, net in connections.items():
            if pin not in OUTPUT_PINS:
                loads.setdefault(net, []).append((name, master, pin))
    port_nets = set(assigns.values())

    feeders = {}

    def feeds_spares_only(name):
        if name not in feeders:
            feeders[name] = False
            master, connections = cells[name]
            net = connections.get("Y")
            if CLOCK_PASS_CELLS.match(master) and name not in spares and net and net not in port_nets:
                reached = loads.get(net, [])
                feeders[name] = bool(reached) and all(load in spares or feeds_spares_only(load)
                                                      for load, _, _ in reached)
        return feeders[name]

    spare_feeders = {name for name in cells if feeds_spares_only(name)}
    missing = sorted(name for name in spare_feeders if name not in rows)
    if missing:
        fail(f"{kind} run {run} has no power of {missing[0]}, which feeds spares only")

    wires = spef_capacitance(run / "parasitics" / f"{corner}.spef")
    pin_load = 0.0
    undriven = []
    for net, reached in sorted(loads.items()):
        spare_pins = [(name, master, pin) for name, master, pin in reached if name in spares or name in spare_feeders]
        if not spare_pins:
            continue
        driver = drivers.get(net) or drivers.get(assigns.get(net, ""))
        if driver is None:
            undriven.append(net)
            continue
        if driver[0] in spares or driver[0] in spare_feeders:
            continue
        if driver[0] not in rows:
            fail(f"{kind} run {run} has no power of {driver[0]}, which drives {net}")
        total = wires.get(net.lstrip("\\"), 0.0) + sum(capacitances.pin(master, pin) for _, master, pin in reached)
        share = sum(capacitances.pin(master, pin) for _, master, pin in spare_pins)
        pin_load += rows[driver[0]][2] * share / total if total > 0 else 0.0

    own = [sum(rows[name][index] for name in spares) for index in (1, 2, 3)]
    feeding = sum(sum(rows[name][1:]) for name in spare_feeders)
    total = sum(own) + feeding + pin_load
    for name, value in (("internal", own[0]), ("switching", own[1]), ("leakage", own[2]),
                        ("feeder", feeding), ("pin_load", pin_load), ("power", total)):
        figure(level, f"{kind}_spare_{name}_uw", f"{1e6 * value:.2f}")
    figure(level, f"{kind}_spare_cells", len(spares))
    figure(level, f"{kind}_spare_feeders", len(spare_feeders))
    if undriven:
        print(f"note: {kind}: {len(undriven)} nets to spare pins have no driving cell, such as {undriven[0]}, "
              f"so their switching power is in no row and is left out")
    return 1000.0 * total


# A partition's run is summed with the top's only when the top's run placed
# that partition: every GDS that the partition's run read must be among the
# top's inputs with the same content. A run of another grade's or build's
# partition would otherwise be added without notice.
def check_partition_run(top_path, top, path, report):
    layouts = {name: digest for name, digest in report.get("inputs", {}).items() if name.endswith(".gds")}
    if not layouts:
        fail(f"{path} lists no GDS among its inputs, so it cannot be matched to the top's run {top_path}")
    top_inputs = top.get("inputs", {})
    for name, digest in sorted(layouts.items()):
        if name not in top_inputs:
            fail(f"{path} is not a run of a partition of {top_path}: the top's run did not read {name}")
        if top_inputs[name] != digest:
            fail(f"{path} is not a run of a partition of {top_path}: {name} differs from the one the top's run read")


# The levels' drops add, since a partition's rails hang from the top's via
# stacks, so each supply net's drop is summed over the levels' reports, the
# top's first. The top's drop counts each partition with the power of the
# partition's own run only when its levels check passed; otherwise the
# partitions draw what their Liberty views state, and the sum would leave
# most of their current out.
def ir_figures(arguments):
    reports = []
    for path in arguments.report:
        if not Path(path).is_file():
            fail(f"drop not measured: no sign-off report at {path}")
        reports.append((path, json.loads(Path(path).read_text())))
    top_path, top = reports[0]
    for path, report in reports[1:]:
        check_partition_run(top_path, top, path, report)
    levels = top.get("checks", {}).get("levels", {}).get("status")
    if len(reports) > 1 and levels != "pass":
        fail(f"drop not measured: the levels check of {top_path} is '{levels}', so its drop does not count "
             f"the partitions with their own runs' power")

    totals = {}
    for path, report in reports:
        items = report.get("checks", {}).get("ir", {}).get("items", [])
        drops = {}
        for item in items:
            match = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
            value = re.match(r"\s*([0-9.]+) %", item.get("text", ""))
            if match and value:
                drops[match.group(1)] = float(value.group(1))
            elif match:
                fail(f"{path}: cannot read the drop of {match.group(1)} in '{item.get('text')}'")
        if not drops:
            fail(f"drop not measured: {path} has no ir items")
        if totals and set(drops) != set(totals):
            fail(f"{path} gives the drop of {sorted(drops)}, the other reports of {sorted(totals)}")
        name = report.get("name", path)
        for net, value in sorted(drops.items()):
            figure(arguments.level, f"ir_drop_{name}_{net}_pct", f"{value:.3f}")
            totals[net] = totals.get(net, 0.0) + value
    met = True
    for net, value in sorted(totals.items()):
        figure(arguments.level, f"ir_drop_sum_{net}_pct", f"{value:.3f}")
        met &= verdict(arguments.level, f"drop on {net} summed over {len(arguments.report)} levels {value:.2f}%, "
                                        f"limit {IR_SUM_LIMIT_PCT:g}%", value <= IR_SUM_LIMIT_PCT)
    return met


def spef_capacitance(path):
    text = read_text(path, "SPEF")
    unit = re.search(r"^\*C_UNIT\s+([0-9.]+)\s+(\w+)", text, re.M)
    if not unit:
        fail(f"{path} gives no capacitance unit")
    scale = float(unit.group(1)) * {"FF": 1.0, "PF": 1000.0, "F": 1e15}.get(unit.group(2).upper(), 0.0)
    if scale == 0:
        fail(f"{path}: unknown capacitance unit {unit.group(2)}")
    names = {}
    section = re.search(r"^\*NAME_MAP(.*?)^\*(?:PORTS|D_NET|POWER_NETS|GROUND_NETS)", text, re.M | re.S)
    if section:
        for key, name in re.findall(r"^(\*\d+)\s+(\S+)", section.group(1), re.M):
            names[key] = name
    capacitance = {}
    for key, value in re.findall(r"^\*D_NET\s+(\S+)\s+([0-9.eE+-]+)", text, re.M):
        capacitance[names.get(key, key).replace("\\", "")] = float(value) * scale
    if not capacitance:
        fail(f"{path} holds no nets")
    return capacitance


def routed_nets(path):
    text, scale, _ = read_def_components(path)
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        fail(f"{path} has no NETS section")
    nets = {}
    for statement in section.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head:
            continue
        pieces = re.split(r"\+\s*ROUTED|\bNEW\b", statement)
        use = re.search(r"\+\s*USE\s+(\w+)", pieces[0])
        layers = {}
        for piece in pieces[1:]:
            layer = piece.split()[0] if piece.split() else "?"
            total = 0
            previous = None
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", piece.split("RECT")[0]):
                if previous is None:
                    previous = (int(x), int(y))
                    continue
                point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                total += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                previous = point
            layers[layer] = layers.get(layer, 0.0) + total / scale
        nets[head.group(1).replace("\\", "")] = {"length": sum(layers.values()), "layers": layers,
                                                  "use": use.group(1).upper() if use else "SIGNAL"}
    if not any(net["length"] for net in nets.values()):
        fail(f"{path} holds no routed wires")
    return nets


# Each long net is compared once, under its use in the DEF and the layer that
# carries most of its length.
def capacitance_compare(estimate_path, extracted_path, def_path):
    estimate = spef_capacitance(estimate_path)
    extracted = spef_capacitance(extracted_path)
    nets = routed_nets(def_path)
    records = []
    unmatched = []
    for net, routed in nets.items():
        if routed["length"] <= CAPACITANCE_NET_UM:
            continue
        if net not in estimate or net not in extracted:
            unmatched.append(net)
            continue
        if extracted[net] <= 0:
            continue
        layer = max(sorted(routed["layers"]), key=lambda name: routed["layers"][name])
        records.append({"net": net, "estimate": estimate[net], "extracted": extracted[net],
                        "error": 100.0 * (estimate[net] - extracted[net]) / extracted[net],
                        "use": routed["use"], "layer": layer, "length": routed["length"]})
    if not records:
        fail(f"no net longer than {CAPACITANCE_NET_UM:g} um is in both parasitics files")
    return records, unmatched


def capacitance_summary(records):
    within = sum(abs(record["error"]) <= CAPACITANCE_TOLERANCE_PCT for record in records)
    signed = sorted(record["error"] for record in records)
    return {"nets": len(records), "within": within, "share": 100.0 * within / len(records),
            "median": signed[len(signed) // 2]}


def capacitance_figures(arguments):
    records, unmatched = capacitance_compare(arguments.estimate, arguments.extracted, arguments.def_file)
    summary = capacitance_summary(records)
    level = arguments.level
    figure(level, "capacitance_nets", summary["nets"])
    figure(level, "capacitance_within_pct", f"{summary['share']:.2f}")
    figure(level, "capacitance_median_error_pct", f"{summary['median']:.2f}")
    if unmatched:
        print(f"note: {len(unmatched)} long nets are missing from one parasitics file, such as {unmatched[0]}")
    for record in sorted(records, key=lambda record: (abs(record["error"]), record["net"]), reverse=True)[:5]:
        print(f"  {record['net']}: estimated {record['estimate']:.2f} fF, extracted {record['extracted']:.2f} fF, "
              f"{abs(record['error']):.1f}% off")
    return verdict(level, f"{summary['share']:.1f}% of {summary['nets']} nets over {CAPACITANCE_NET_UM:g} um within "
                          f"{CAPACITANCE_TOLERANCE_PCT:g}%, limit {CAPACITANCE_SHARE_PCT:g}%",
                   summary["share"] >= CAPACITANCE_SHARE_PCT)


def read_figures(path):
    values = {}
    for number, line in enumerate(read_text(path, "stage figures").splitlines(), 1):
        words = line.split()
        if len(words) != 2:
            fail(f"{path}:{number}: cannot read '{line}'")
        values[words[0]] = words[1]
    return values


def signoff_setup_ps(path):
    if not path or not Path(path).is_file():
        return None, f"no sign-off report at {path}"
    figures = json.loads(Path(path).read_text()).get("figures", {})
    keys = [key for key in figures if re.fullmatch(r"setup_slack_func_\w*(ss|slow)\w*_ns", key, re.IGNORECASE)]
    if len(keys) != 1:
        return None, f"{path} has {len(keys)} functional slow-corner setup figures"
    return 1000.0 * float(figures[keys[0]]), None


def margin_figures(arguments):
    level = arguments.level
    folder = Path(arguments.stages)
    rows = []
    for stage, title, margin in STAGE_MARGINS_PS:
        if stage == "final":
            value, reason = signoff_setup_ps(arguments.signoff)
        else:
            figures = read_figures(folder / f"{stage}.figures")
            key = "wns_ss_ps" if "wns_ss_ps" in figures else "wns_ps"
            if key not in figures:
                fail(f"{folder / (stage + '.figures')} has no setup WNS")
            value, reason = float(figures[key]), None
        rows.append((stage, title, margin, value, reason))

    print(f"{'stage':14} {'WNS (ps)':>12} {'margin (ps)':>12}")
    for stage, title, margin, value, reason in rows:
        shown = f"{value:.1f}" if value is not None else "not measured"
        print(f"{title:14} {shown:>12} {margin:12d}")
    routed = folder / "final.figures"
    if routed.is_file() and "wns_ps" in read_figures(routed):
        print(f"note: the flow's own timing of the routed layout, with its own extraction, "
              f"gives {float(read_figures(routed)['wns_ps']):.1f} ps")

    met = True
    wns = {}
    for stage, title, margin, value, reason in rows:
        if value is None:
            continue
        wns[stage] = value
        figure(level, f"wns_{stage}_ps", f"{value:.1f}")
        met &= verdict(level, f"{title} WNS {value:.1f} ps against a margin of {margin} ps", value >= margin)
    missing = [reason for *_, reason in rows if reason]
    if missing:
        fail("sign-off WNS not measured: " + missing[0])
    difference = wns["6_grt"] - wns["final"]
    figure(level, "grt_to_signoff_ps", f"{difference:.1f}")
    met &= verdict(level, f"global-route WNS {wns['6_grt']:.1f} ps against sign-off {wns['final']:.1f} ps, "
                          f"limit {CORRELATION_PS:g} ps", abs(difference) <= CORRELATION_PS)
    return met


# A level's flow settings: the base level's config.tcl, then a derived
# level's, whose settings replace the base's.
def flow_settings(paths):
    settings = {}
    for path in paths:
        for number, line in enumerate(read_text(path, "flow settings").splitlines(), 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            match = re.fullmatch(r"set\s+(\w+)\s+(\{.*\}|[^\s{}]+)", text)
            if not match:
                fail(f"{path}:{number}: cannot read '{text}'")
            value = match.group(2)
            settings[match.group(1)] = value[1:-1].strip() if value.startswith("{") else value
    return settings


def setting_number(settings, name, paths):
    if name not in settings:
        fail(f"no flow setting {name} in {', '.join(map(str, paths))}")
    try:
        return float(settings[name])
    except ValueError:
        fail(f"the flow setting {name} is '{settings[name]}', not a number")


def die_box(text, scale, path):
    match = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not match:
        fail(f"{path} gives no rectangular DIEAREA")
    left, bottom, right, top = (int(value) / scale for value in match.groups())
    return min(left, right), min(bottom, top), max(left, right), max(bottom, top)


# Starting utilization of a partition against the level's settings, and the
# top's outline and channels around its four partitions against them. The
# die area is given beside, since sign-off's goals judge it.
def floorplan_figures(arguments):
    if not arguments.start and not arguments.partition:
        fail("give the scan stage's figures (--start), a partition (--partition) or both")
    settings = flow_settings(arguments.config)
    level = arguments.level
    text, scale, components = read_def_components(arguments.def_file)
    left, bottom, right, top = die_box(text, scale, arguments.def_file)
    width, height = right - left, top - bottom
    figure(level, "die_width_um", f"{width:.3f}")
    figure(level, "die_height_um", f"{height:.3f}")
    figure(level, "die_um2", f"{width * height:.1f}")
    met = True

    if arguments.start:
        logic, _ = start_utilization(arguments.start)
        target = 100.0 * setting_number(settings, "utilization", arguments.config)
        tolerance = 100.0 * setting_number(settings, "utilization_tolerance", arguments.config)
        figure(level, "start_utilization_pct", f"{logic:.2f}")
        met &= verdict(level, f"starting utilization {logic:.2f}% against {target:g}% within {tolerance:g} points",
                       abs(logic - target) <= tolerance + 1e-9)

    if arguments.partition:
        aspect = setting_number(settings, "aspect_ratio", arguments.config)
        limit = setting_number(settings, "channel_limit", arguments.config)
        ratio = width / height
        off = 100.0 * abs(ratio / aspect - 1.0)
        figure(level, "aspect", f"{ratio:.4f}")
        met &= verdict(level, f"die {width:.3f} x {height:.3f} um is {ratio:.4f}:1, {off:.2f}% from {aspect:g}:1, "
                              f"limit {ASPECT_TOLERANCE_PCT:g}%", width > height and off <= ASPECT_TOLERANCE_PCT)

        sizes = lef_sizes(arguments.lef)
        boxes = []
        for name, master, x, y, orientation in components:
            if master != arguments.partition:
                continue
            if not x:
                fail(f"partition {name} is not placed")
            if orientation not in ("N", "FN", "S", "FS"):
                fail(f"partition {name} is placed {orientation}, which this check does not handle")
            if master not in sizes:
                fail(f"{master} of {name} is not in the LEF files")
            x, y = int(x) / scale, int(y) / scale
            boxes.append((x, y, x + sizes[master][0], y + sizes[master][1]))
        if len(boxes) != 4:
            fail(f"{arguments.def_file} holds {len(boxes)} instances of {arguments.partition}, not 4")
        boxes.sort(key=lambda box: (-box[1], box[0]))
        north_west, north_east = sorted(boxes[:2])
        south_west, south_east = sorted(boxes[2:])
        channels = {
            "west": min(north_west[0], south_west[0]) - left,
            "east": right - max(north_east[2], south_east[2]),
            "north": top - max(north_west[3], north_east[3]),
            "south": min(south_west[1], south_east[1]) - bottom,
            "centre_north": north_east[0] - north_west[2],
            "centre_south": south_east[0] - south_west[2],
        }
        for name, value in channels.items():
            figure(level, f"channel_{name}_um", f"{value:.3f}")
            met &= verdict(level, f"{name.replace('_', ' ')} channel {value:.3f} um, limit {limit:g} um",
                           0 <= value <= limit + 1e-6)
    return met


# special wires of each net on each layer, as boxes in microns
def special_wires(text, scale, path):
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not section:
        fail(f"{path} has no SPECIALNETS section")
    wires = {}
    for statement in section.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head:
            continue
        for layer, width, points in re.findall(r"(?:\+\s*(?:ROUTED|FIXED|COVER)|\bNEW)\s+(\S+)\s+(\d+)"
                                               r"(?:\s*\+\s*\w+\s+\w+)*((?:\s*\(\s*\S+\s+\S+(?:\s+\S+)?\s*\))+)",
                                               statement):
            corners = []
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", points):
                if "*" in (x, y) and not corners:
                    fail(f"{path}: a special wire of {head.group(1)} starts at '*'")
                corners.append((corners[-1][0] if x == "*" else int(x), corners[-1][1] if y == "*" else int(y)))
            half = int(width) / 2
            for (x0, y0), (x1, y1) in zip(corners, corners[1:]):
                grow_x, grow_y = (half, 0) if x0 == x1 else (0, half)
                wires.setdefault((head.group(1), layer), []).append(
                    ((min(x0, x1) - grow_x) / scale, (min(y0, y1) - grow_y) / scale,
                     (max(x0, x1) + grow_x) / scale, (max(y0, y1) + grow_y) / scale))
    return wires


# Feed points of each rail of a top, as its grid stage wrote them for
# sign-off's drop analysis, against the least count of the level's settings.
# Only a point inside the die on a special wire of its own net on its layer
# counts, and each place once.
def feed_figures(arguments):
    settings = flow_settings(arguments.config)
    least = setting_number(settings, "feed_points_least", arguments.config)
    level = arguments.level
    try:
        sources = tomllib.loads(read_text(arguments.sources, "power sources")).get("power", {}).get("sources")
    except tomllib.TOMLDecodeError as error:
        fail(f"cannot read {arguments.sources}: {error}")
    if not isinstance(sources, dict) or not sources:
        fail(f"{arguments.sources} gives no power sources")
    text, scale, _ = read_def_components(arguments.def_file)
    left, bottom, right, top = die_box(text, scale, arguments.def_file)
    wires = special_wires(text, scale, arguments.def_file)
    met = True
    for net in arguments.net:
        entries = sources.get(net)
        if not isinstance(entries, list):
            fail(f"{arguments.sources} gives no feed points for {net}")
        counted = set()
        refused = []
        for entry in entries:
            if not (isinstance(entry, list) and len(entry) == 3 and isinstance(entry[0], str)
                    and all(isinstance(value, (int, float)) for value in entry[1:])):
                fail(f"{arguments.sources}: feed point {entry} of {net} is not [layer, x, y]")
            layer, x, y = entry
            if not (left <= x <= right and bottom <= y <= top):
                refused.append(f"({x:.3f}, {y:.3f}) outside the die")
            elif not any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in wires.get((net, layer), [])):
                refused.append(f"({x:.3f}, {y:.3f}) on no {layer} wire of {net}")
            elif (layer, round(x, 3), round(y, 3)) in counted:
                refused.append(f"({x:.3f}, {y:.3f}) given twice")
            else:
                counted.add((layer, round(x, 3), round(y, 3)))
        figure(level, f"feed_points_{net}", len(counted))
        for reason in refused[:3]:
            print(f"  {net} point {reason}")
        layers = sorted({layer for layer, _, _ in counted})
        met &= verdict(level, f"{net} fed at {len(counted)} of {len(entries)} points on "
                              f"{'/'.join(layers) or 'no'} wires of its own net, least {least:g}",
                       len(counted) >= least)
    return met


def main():
    parser = argparse.ArgumentParser(description="figures of a level that sign-off does not measure")
    commands = parser.add_subparsers(dest="command", required=True)

    area = commands.add_parser("area", help="utilization and SLVT share of a placed or routed DEF")
    area.add_argument("--def", dest="def_file", required=True)
    area.add_argument("--lef", action="append", required=True)
    area.add_argument("--spares", help="spare list of the level, as LIST or LIST:USED with the spares an ECO took")
    area.add_argument("--start", help="figures of the scan stage, whose logic sets the starting utilization")

    gating = commands.add_parser("gating", help="share of flops whose clock comes through a clock gate")
    gating.add_argument("--netlist", action="append", required=True, help="NETLIST or NETLIST:COPIES")
    gating.add_argument("--top", action="append", required=True, help="module of each netlist")
    gating.add_argument("--spares", action="append", default=[],
                        help="spare list of each netlist, as LIST or LIST:USED with the spares an ECO took")

    power = commands.add_parser("power", help="idle against sustained standard-cell power")
    power.add_argument("--sustained", required=True, help="sign-off report of the workload run")
    power.add_argument("--idle", required=True, help="sign-off report of the idle run")
    power.add_argument("--spares", help="spare list of the level, as LIST or LIST:USED with the spares an ECO took")
    power.add_argument("--liberty", action="append", default=[], help="Liberty files of the power corner")
    power.add_argument("--corner", default="TT", help="corner of sign-off's power analysis")

    ir = commands.add_parser("ir", help="static drop of each supply net summed over the levels")
    ir.add_argument("--report", action="append", required=True, help="sign-off report of each level")

    capacitance = commands.add_parser("capacitance", help="global-route estimate against extraction")
    capacitance.add_argument("--estimate", required=True)
    capacitance.add_argument("--extracted", required=True)
    capacitance.add_argument("--def", dest="def_file", required=True, help="routed DEF, for net lengths")

    margins = commands.add_parser("margins", help="stage margins and global-route against sign-off WNS")
    margins.add_argument("--stages", required=True, help="folder with the stages' figures")
    margins.add_argument("--signoff", required=True, help="sign-off report")

    floorplan = commands.add_parser("floorplan", help="starting utilization, outline and channels against the settings")
    floorplan.add_argument("--def", dest="def_file", required=True)
    floorplan.add_argument("--lef", action="append", default=[], help="LEF with the partition's size")
    floorplan.add_argument("--config", action="append", required=True,
                           help="flow settings, the base level's first and the derived level's after it")
    floorplan.add_argument("--start", help="figures of a partition's scan stage, whose logic sets the starting utilization")
    floorplan.add_argument("--partition", help="partition master whose four instances the channels stand between")

    feeds = commands.add_parser("feeds", help="feed points of each rail of a top against the settings")
    feeds.add_argument("--sources", required=True, help="power sources that the top's grid stage wrote")
    feeds.add_argument("--def", dest="def_file", required=True, help="the top's DEF, for its die and supply wires")
    feeds.add_argument("--config", action="append", required=True,
                       help="flow settings, the base level's first and the derived level's after it")
    feeds.add_argument("--net", action="append", default=[], help="supply net (default VDD and VSS)")

    for command in (area, gating, power, ir, capacitance, margins, floorplan, feeds):
        command.add_argument("--level", required=True)
    arguments = parser.parse_args()
    if arguments.command == "feeds" and not arguments.net:
        arguments.net = ["VDD", "VSS"]

    try:
        if arguments.command == "gating":
            if len(arguments.netlist) != len(arguments.top):
                fail("give one --top for each --netlist")
            if arguments.spares and len(arguments.spares) != len(arguments.netlist):
                fail("give one --spares for each --netlist, or none")
            totals = {"flops": 0, "gated": 0, "spare_flops": 0, "spare_gated": 0}
            level = arguments.level
            several = len(arguments.netlist) > 1
            spare_lists = arguments.spares or [None] * len(arguments.netlist)
            for netlist, top, spare_list in zip(arguments.netlist, arguments.top, spare_lists):
                path, _, copies = netlist.partition(":")
                arguments.netlist, arguments.top = path, top
                arguments.level = f"{level}:{top}" if several else level
                counts = gating_figures(arguments, spare_argument(spare_list))
                for name in totals:
                    totals[name] += counts[name] * int(copies or 1)
            flops, gated = totals["flops"], totals["gated"]
            share = 100.0 * gated / flops
            figure(level, "gated_share_pct", f"{share:.2f}")
            met = verdict(level, f"{gated} of {flops} flops behind clock gates, {share:.2f}%, "
                                 f"limit {GATED_LIMIT_PCT:g}%", share >= GATED_LIMIT_PCT)
            if spare_lists[0] is not None:
                flops -= totals["spare_flops"]
                gated -= totals["spare_gated"]
                if flops == 0:
                    fail("every flop is a spare")
                share = 100.0 * gated / flops
                figure(level, "gated_share_without_spares_pct", f"{share:.2f}")
                met &= verdict(level, f"without the {totals['spare_flops']} spare flops {gated} of {flops} flops "
                                      f"behind clock gates, {share:.2f}%, limit {GATED_LIMIT_PCT:g}%",
                               share >= GATED_LIMIT_PCT)
        else:
            met = {"area": area_figures, "power": power_figures, "ir": ir_figures, "capacitance": capacitance_figures,
                   "margins": margin_figures, "floorplan": floorplan_figures,
                   "feeds": feed_figures}[arguments.command](arguments)
    except CheckError as error:
        print(f"ERROR {arguments.level}: {error}", file=sys.stderr)
        return 2
    return 0 if met else 1


if __name__ == "__main__":
    sys.exit(main())
