import argparse
import fnmatch
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from figures import CLOCK_PASS_CELLS, FLOP_CELLS, OUTPUT_PINS, PHYSICAL_CELLS, SPARE_PREFIX
from netlist_sim import CheckError, fail, read_spares, read_text
from tables import rst_table

KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
THRESHOLDS = (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT"))
HOLD_BUFFER = re.compile(r"^(token_)?hold\d+$")
REPAIR_BUFFER = re.compile(r"^(rebuffer|split|load_slew|wire|max_cap|max_length)\d+$")
PORT_BUFFER = re.compile(r"^[^.]+_(port|drive|out)\d+$")
SYNTHESIZED = re.compile(r"^_\d+_$")
REMAPPED = re.compile(r"^remap\d+$")

CLASSES = (
    ("ungated", "ungated clock tree"),
    ("gated", "gated clock tree"),
    ("gates", "clock gates"),
    ("hold_token", "hold buffers, token inputs"),
    ("hold_ready", "hold buffers, column ready"),
    ("hold_edge", "hold buffers, partition edge"),
    ("hold_interior", "hold buffers, interior"),
    ("port", "port buffers"),
    ("repair", "repair buffers"),
    ("registers", "registers"),
    ("logic", "logic"),
    ("wrappers", "macro wrappers"),
    ("spares", "spares"),
    ("physical", "fillers and tap cells"),
)


# netlist as the router writes it: one flat module, hierarchy in escaped names

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S)")


def tokens(text):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", text, flags=re.S)
    found = []
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, mark = match.groups()
        if escaped is not None:
            found.append(("name", escaped))
        elif name is not None:
            found.append(("name", name))
        elif constant is not None:
            found.append(("constant", constant))
        elif number is not None:
            found.append(("number", number))
        else:
            found.append(("mark", mark))
    return found


class Netlist:
    def __init__(self, path):
        self.path = path
        self.items = tokens(read_text(path, "netlist"))
        self.position = 0
        self.ports = {}
        self.vectors = {}
        self.cells = {}
        self.aliases = {}
        self.read_module()

    def next(self):
        if self.position >= len(self.items):
            fail(f"{self.path} ends inside module {self.module}")
        item = self.items[self.position]
        self.position += 1
        return item

    def peek(self):
        return self.items[self.position][1] if self.position < len(self.items) else None

    def expect(self, mark):
        kind, word = self.next()
        if word != mark:
            fail(f"{self.path}: expected '{mark}' in module {self.module}, found '{word}'")

    def read_module(self):
        self.module = "?"
        self.expect("module")
        self.module = self.next()[1]
        while self.next()[1] != ";":
            pass
        while True:
            kind, word = self.next()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                self.declaration(word)
            elif word == "assign":
                left = self.reference()
                self.expect("=")
                right = self.reference()
                self.expect(";")
                if len(left) != len(right):
                    fail(f"{self.path}: an assign in {self.module} joins {len(left)} bits to {len(right)}")
                for target, source in zip(left, right):
                    if target is not None and source is not None:
                        self.aliases[target] = source
            elif kind == "name":
                self.instance(word)
            else:
                fail(f"{self.path}: cannot read '{word}' in module {self.module}")
        if self.position < len(self.items):
            fail(f"{self.path} holds more than one module; the final netlist of a level holds its top alone")

    def bits(self):
        if self.peek() != "[":
            return None
        self.next()
        high = int(self.next()[1])
        low = high
        if self.peek() == ":":
            self.next()
            low = int(self.next()[1])
        self.expect("]")
        return high, low

    def declaration(self, direction):
        span = self.bits()
        while True:
            name = self.next()[1]
            if span is None:
                members = [name]
            else:
                step = -1 if span[0] >= span[1] else 1
                members = [f"{name}[{index}]" for index in range(span[0], span[1] + step, step)]
                self.vectors[name] = members
            if direction != "wire":
                for member in members:
                    self.ports[member] = direction
            word = self.next()[1]
            if word == ";":
                return
            if word != ",":
                fail(f"{self.path}: cannot read the declaration of {name} in module {self.module}")

    # the bits of a connection, most significant first; None for a constant bit
    def reference(self):
        kind, word = self.next()
        if word == "{":
            found = []
            while True:
                found += self.reference()
                word = self.next()[1]
                if word == "}":
                    return found
                if word != ",":
                    fail(f"{self.path}: cannot read a concatenation in module {self.module}")
        if kind == "constant":
            width = word.split("'")[0]
            return [None] * int(width or 1)
        if kind != "name":
            fail(f"{self.path}: cannot read the connection '{word}' in module {self.module}")
        span = self.bits()
        if span is None:
            return list(self.vectors.get(word, [word]))
        step = -1 if span[0] >= span[1] else 1
        return [f"{word}[{index}]" for index in range(span[0], span[1] + step, step)]

    def instance(self, cell):
        kind, name = self.next()
        if kind != "name":
            fail(f"{self.path}: cannot read the instance of {cell} in module {self.module}")
        if name in self.cells:
            fail(f"{self.path}: instance {name} appears twice")
        pins = {}
        self.expect("(")
        while self.peek() != ")":
            if self.next()[1] != ".":
                fail(f"{self.path}: {name} is connected by position, which this reader does not take")
            pin = self.next()[1]
            self.expect("(")
            pins[pin] = [] if self.peek() == ")" else self.reference()
            self.expect(")")
            if self.peek() == ",":
                self.next()
        self.expect(")")
        self.expect(";")
        self.cells[name] = (cell, pins)


# nets, drivers and loads, with each assign's two names taken as one net
class Graph:
    def __init__(self, netlist, partitions):
        self.netlist = netlist
        self.cells = netlist.cells
        self.partitions = {name for name, (cell, _) in self.cells.items() if cell in partitions}
        self.macros = {name for name, (cell, _) in self.cells.items()
                       if not KIT_CELL.search(cell) and name not in self.partitions}
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = defaultdict(list)
        self.outputs = defaultdict(list)
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.driver[self.net(port)] = (None, port)
        self.output_nets = {self.net(port) for port, direction in netlist.ports.items() if direction == "output"}

        undriven = defaultdict(list)
        block_pins = []
        for name, (cell, pins) in self.cells.items():
            kit = KIT_CELL.search(cell)
            for pin, nets in pins.items():
                for net in nets:
                    if net is None:
                        continue
                    net = self.net(net)
                    if not kit:
                        block_pins.append((name, pin, net))
                    elif pin in OUTPUT_PINS:
                        self.drive(net, name, pin)
                    else:
                        self.loads[net].append((name, pin))
                        self.inputs[name].append(net)

        # a macro or partition pin drives its net when nothing else does
        for name, pin, net in block_pins:
            if net in self.driver:
                self.loads[net].append((name, pin))
            else:
                undriven[net].append((name, pin))
        for net, pins in undriven.items():
            if len(pins) > 1:
                fail(f"net {net} has no driving cell or port and joins {pins[0][0]}/{pins[0][1]} and "
                     f"{pins[1][0]}/{pins[1][1]}, so its driver is unknown")
            self.drive(net, *pins[0])
        floating = sorted(net for net in self.loads if net not in self.driver)
        if floating:
            name, pin = self.loads[floating[0]][0]
            fail(f"{len(floating)} nets have loads and no driver, such as {floating[0]} at {name}/{pin} "
                 f"({self.cell(name)}), so an output pin may be taken for an input")

    def net(self, name):
        for _ in range(64):
            if name not in self.netlist.aliases:
                return name
            name = self.netlist.aliases[name]
        fail(f"{self.netlist.path}: the assigns from {name} form a loop")

    def drive(self, net, name, pin):
        if net in self.driver:
            other = self.driver[net]
            fail(f"net {net} is driven by {name}/{pin} and by {other[0] or 'port'}/{other[1]}")
        self.driver[net] = (name, pin)
        self.outputs[name].append(net)

    def cell(self, name):
        return self.cells[name][0]

    def sequential(self, name):
        cell = self.cell(name)
        return not KIT_CELL.search(cell) or FLOP_CELLS.match(cell) or cell.startswith("ICG")

    def forward(self, nets):
        found = set()
        waiting = list(nets)
        seen = set()
        while waiting:
            net = waiting.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, _ in self.loads.get(net, ()):
                if name not in found and not self.sequential(name):
                    found.add(name)
                    waiting += self.outputs[name]
        return found

    def backward(self, nets):
        found = set()
        waiting = list(nets)
        seen = set()
        while waiting:
            net = waiting.pop()
            if net in seen:
                continue
            seen.add(net)
            name = self.driver.get(net, (None, None))[0]
            if name is not None and name not in found and not self.sequential(name):
                found.add(name)
                waiting += self.inputs[name]
        return found


# Where a buffer's input comes from: "ungated" when it traces through buffers
# and inverters to a clock port, "gated" when it reaches a clock gate's
# output first, else None.
class ClockTrace:
    def __init__(self, graph, clock_ports):
        self.graph = graph
        self.clock_nets = {graph.net(port) for port in clock_ports}
        self.known = {}

    def source(self, net):
        trail = []
        kind = None
        for _ in range(256):
            if net in self.known:
                kind = self.known[net]
                break
            trail.append(net)
            if net in self.clock_nets:
                kind = "ungated"
                break
            name = self.graph.driver.get(net, (None, None))[0]
            if name is None:
                break
            cell = self.graph.cell(name)
            if not KIT_CELL.search(cell):
                break
            if cell.startswith("ICG"):
                kind = "gated"
                break
            if not CLOCK_PASS_CELLS.match(cell) or len(self.graph.inputs[name]) != 1:
                break
            net = self.graph.inputs[name][0]
        for step in trail:
            self.known[step] = kind
        return kind


def read_rows(path, kind):
    rows = {}
    lines = read_text(path, f"{kind} power report").splitlines()
    if lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path} does not start with the columns instance, cell, internal_w, switching_w, leakage_w, total_w")
    for number, line in enumerate(lines[1:], 2):
        words = line.split("\t")
        if len(words) != 6:
            fail(f"{path}:{number}: cannot read '{line}'")
        try:
            leakage, total = float(words[4]), float(words[5])
        except ValueError:
            fail(f"{path}:{number}: cannot read the power of '{line}'")
        if words[0] in rows:
            fail(f"{path}:{number}: {words[0]} has a second row")
        rows[words[0]] = (words[1], leakage, total)
    if not rows:
        fail(f"{path} has no instance rows")
    return rows


def check_runs(sustained, idle, paths):
    only_sustained = sorted(set(sustained) - set(idle))
    only_idle = sorted(set(idle) - set(sustained))
    if only_sustained or only_idle:
        example = (f"{only_sustained[0]} only in the sustained run" if only_sustained
                   else f"{only_idle[0]} only in the idle run")
        fail(f"the two runs differ in their instances ({len(only_sustained)} only in {paths[0]}, "
             f"{len(only_idle)} only in {paths[1]}, such as {example}), so they are not of one layout")
    for name, row in sustained.items():
        if idle[name][0] != row[0]:
            fail(f"{name} is a {row[0]} in the sustained run and a {idle[name][0]} in the idle run, "
                 f"so the runs are not of one layout")


def wrapper_scopes(graph):
    scopes = {}
    for name in sorted(graph.macros):
        scope, dot, _ = name.rpartition(".")
        if not dot:
            fail(f"macro {name} ({graph.cell(name)}) sits in no wrapper instance; "
                 f"a partition must be named with --partition")
        scopes[scope + "."] = name
    return scopes


# Hold repair may put buffers between a port and the flow's buffer at it, so
# the port is looked for through buffers and inverters.
def check_port_buffer(graph, name, kind):
    if kind == "drive":
        waiting = list(graph.outputs[name])
        seen = set()
        while waiting:
            net = waiting.pop()
            if net in graph.output_nets:
                return
            seen.add(net)
            waiting += [after for load, _ in graph.loads.get(net, ()) if CLOCK_PASS_CELLS.match(graph.cell(load))
                        for after in graph.outputs[load] if after not in seen]
        fail(f"{name} ({graph.cell(name)}) is named as a port buffer, but it drives no output port")

    source = name
    for _ in range(256):
        nets = graph.inputs[source]
        source = graph.driver.get(nets[0], ("",))[0] if nets else ""
        if not source or source in graph.partitions or not CLOCK_PASS_CELLS.match(graph.cell(source)):
            break
    if kind == "port" and source is not None:
        fail(f"{name} ({graph.cell(name)}) is named as a port buffer, but its input does not come from an input port")
    if kind == "out" and source not in graph.partitions:
        fail(f"{name} ({graph.cell(name)}) is named as a partition pin's buffer, but its input does not come "
             f"from a partition")


def classify(graph, rows, spares, used, clock_ports, token_ports, ready_ports):
    clocks = ClockTrace(graph, clock_ports)
    wrappers = wrapper_scopes(graph)
    ports = graph.netlist.ports

    def port_nets(patterns):
        nets = [graph.net(port) for port, direction in ports.items()
                if direction == "input" and any(fnmatch.fnmatchcase(port.split("[")[0], pattern)
                                                for pattern in patterns)]
        return nets or None

    token_nets = port_nets(token_ports)
    ready_nets = port_nets(ready_ports)
    if graph.partitions:
        starts, ends = [], []
        for name in graph.partitions:
            for nets in graph.cells[name][1].values():
                for net in filter(None, nets):
                    net = graph.net(net)
                    (starts if graph.driver.get(net, (None,))[0] == name else ends).append(net)
        edge = graph.forward(starts) | graph.backward(ends)
    else:
        starts = [graph.net(port) for port, direction in ports.items()
                  if direction == "input" and port not in clock_ports]
        edge = graph.forward(starts) | graph.backward(graph.output_nets)
    cones = (("hold_token", graph.forward(token_nets) if token_nets else None),
             ("hold_ready", graph.forward(ready_nets) if ready_nets else None),
             ("hold_edge", edge))

    classes = {}
    for name, (cell, _, _) in rows.items():
        if not KIT_CELL.search(cell):
            continue
        if PHYSICAL_CELLS.match(cell):
            classes[name] = "physical"
            continue
        if name not in graph.cells:
            fail(f"{name} ({cell}) has a power row but is not in the netlist {graph.netlist.path}")
        if graph.cell(name) != cell:
            fail(f"{name} is a {cell} in the power runs and a {graph.cell(name)} in the netlist")
        leaf = name.rpartition(".")[2]
        if name.startswith(SPARE_PREFIX) and name not in used:
            if spares.get(name) != cell:
                fail(f"{name} ({cell}) is named as a spare cell but the spare list "
                     f"{'gives it as a ' + spares[name] if name in spares else 'lacks it'}")
            classes[name] = "spares"
        elif any(name.startswith(scope) for scope in wrappers):
            classes[name] = "wrappers"
        elif cell.startswith("ICG"):
            classes[name] = "gates"
        elif CLOCK_PASS_CELLS.match(cell) and graph.inputs[name] and clocks.source(graph.inputs[name][0]):
            classes[name] = clocks.source(graph.inputs[name][0])
        elif HOLD_BUFFER.match(name):
            if not CLOCK_PASS_CELLS.match(cell):
                fail(f"{name} is named as a hold buffer but is a {cell}")
            classes[name] = next((kind for kind, cone in cones if cone and name in cone), "hold_interior")
        elif PORT_BUFFER.match(name) and CLOCK_PASS_CELLS.match(cell):
            check_port_buffer(graph, name, PORT_BUFFER.match(name).group(1))
            classes[name] = "port"
        elif REPAIR_BUFFER.match(name):
            if not CLOCK_PASS_CELLS.match(cell):
                fail(f"{name} is named as a repair buffer but is a {cell}")
            classes[name] = "repair"
        elif FLOP_CELLS.match(cell):
            classes[name] = "registers"
        elif SYNTHESIZED.match(leaf) or REMAPPED.match(leaf) or cell.startswith("TIE") or name in used:
            classes[name] = "logic"
        else:
            fail(f"{name} ({cell}) fits no class: it is not on a clock net, and its name is none that "
                 f"synthesis or the flow gives")

    missing = sorted(set(graph.cells) - set(rows))
    if missing:
        fail(f"{len(missing)} instances of the netlist have no power row, such as {missing[0]} "
             f"({graph.cell(missing[0])}), so the netlist is not of the runs' layout")
    for name, cell in sorted(spares.items()):
        if name not in rows:
            fail(f"the spare list names {name}, which has no power row")
        if rows[name][0] != cell:
            fail(f"the spare list gives {name} as a {cell}, the power runs as a {rows[name][0]}")
    not_applicable = {kind for kind, cone in cones if cone is None}
    return classes, not_applicable


def tally(classes, runs):
    sums = {kind: {"count": 0, "sustained": [0.0, 0.0], "idle": [0.0, 0.0]} for kind, _ in CLASSES}
    thresholds = {label: {"count": 0, "sustained": 0.0, "idle": 0.0} for _, label in THRESHOLDS}
    for name, kind in classes.items():
        sums[kind]["count"] += 1
        for run, rows in runs.items():
            _, leakage, total = rows[name]
            sums[kind][run][0] += total
            sums[kind][run][1] += leakage
        if kind == "physical":
            continue
        suffix = KIT_CELL.search(runs["sustained"][name][0]).group(1)
        label = dict(THRESHOLDS)[suffix]
        thresholds[label]["count"] += 1
        for run, rows in runs.items():
            thresholds[label][run] += rows[name][1]
    return sums, thresholds


# Every standard-cell row must land in exactly one class, and the leakage by
# threshold must make up the leakage of all but the fillers and taps.
def check_totals(sums, thresholds, runs):
    for run, rows in runs.items():
        cells = [row for row in rows.values() if KIT_CELL.search(row[0])]
        total = sum(row[2] for row in cells)
        leakage = sum(row[1] for row in cells)
        count = sum(entry["count"] for entry in sums.values())
        class_total = sum(entry[run][0] for entry in sums.values())
        class_leakage = sum(entry[run][1] for entry in sums.values())
        threshold_leakage = sum(entry[run] for entry in thresholds.values()) + sums["physical"][run][1]
        tolerance = 1e-9 * max(total, 1e-6)
        if count != len(cells) or abs(class_total - total) > tolerance or abs(class_leakage - leakage) > tolerance \
                or abs(threshold_leakage - leakage) > tolerance:
            fail(f"the classes of the {run} run do not add up: {count} cells and {1e6 * class_total:.3f} uW "
                 f"against {len(cells)} standard-cell rows and {1e6 * total:.3f} uW")
        if total <= 0:
            fail(f"the standard cells of the {run} run draw no power")


def micro(value, digits):
    return f"{1e6 * value:.{digits}f}"


def report(arguments, graph, runs, sums, thresholds, not_applicable):
    title = f"Standard-cell power by class, {arguments.level}"
    lines = [title, "=" * len(title), ""]
    lines += [f"Sustained run: ``{arguments.sustained}``", "",
              f"Idle run: ``{arguments.idle}``", "",
              f"Netlist: ``{arguments.netlist}``", ""]
    header = ["Class", "Cells", "Sustained (uW)", "leakage", "Idle (uW)", "leakage"]
    table = []
    for kind, label in CLASSES:
        entry = sums[kind]
        if kind in not_applicable:
            table.append([label, "n/a", "", "", "", ""])
            continue
        table.append([label, entry["count"], micro(entry["sustained"][0], 1), micro(entry["sustained"][1], 2),
                      micro(entry["idle"][0], 1), micro(entry["idle"][1], 2)])
    count = sum(entry["count"] for entry in sums.values())
    table.append(["total", count, *[micro(sum(entry[run][part] for entry in sums.values()), digits)
                                    for run in ("sustained", "idle") for part, digits in ((0, 1), (1, 2))]])
    for _, label in THRESHOLDS:
        entry = thresholds[label]
        table.append([f"{label} leakage", entry["count"], "", micro(entry["sustained"], 2), "",
                      micro(entry["idle"], 2)])
    lines += rst_table(header, table)
    lines.append("")

    left = defaultdict(lambda: [0, 0.0, 0.0])
    for name, (cell, _, total) in runs["sustained"].items():
        if not KIT_CELL.search(cell):
            if name not in graph.cells:
                fail(f"{name} ({cell}) has a power row but is not in the netlist {graph.netlist.path}")
            kind = "partition" if name in graph.partitions else "macro"
            left[kind][0] += 1
            left[kind][1] += total
            left[kind][2] += runs["idle"][name][2]
    for kind, (number, sustained, idle) in sorted(left.items()):
        lines.append(f"Left out: {number} {kind} instances, {micro(sustained, 1)} uW sustained and "
                     f"{micro(idle, 1)} uW idle.")
    if not_applicable:
        lines.append("n/a: the level has no port of the class.")
    return lines


def main():
    parser = argparse.ArgumentParser(description="standard-cell power of a routed level by class, "
                                                 "from its sustained and idle sign-off power runs")
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True, help="the level's final netlist")
    parser.add_argument("--sustained", required=True, help="power by instance of the workload run")
    parser.add_argument("--idle", required=True, help="power by instance of the idle run")
    parser.add_argument("--spares", help="spare list of the level, as LIST or LIST:USED with the spares an ECO took")
    parser.add_argument("--partition", action="append", default=[], help="cell of a partition that the level holds")
    parser.add_argument("--clock", action="append", default=[], help="clock port (default clk and pclk)")
    parser.add_argument("--token", action="append", default=[], help="token input ports (default tok*)")
    parser.add_argument("--ready", action="append", default=[], help="column ready ports (default col*_tready)")
    parser.add_argument("--out", help="file for the table, written only when the classes add up")
    parser.add_argument("--members", help="file listing each standard cell with its class and cell, and its "
                        "sustained and idle power in uW")
    arguments = parser.parse_args()

    try:
        runs = {"sustained": read_rows(arguments.sustained, "sustained"), "idle": read_rows(arguments.idle, "idle")}
        check_runs(runs["sustained"], runs["idle"], (arguments.sustained, arguments.idle))
        netlist = Netlist(arguments.netlist)
        clock_ports = [port for port in (arguments.clock or ["clk", "pclk"]) if netlist.ports.get(port) == "input"]
        if not clock_ports:
            fail(f"module {netlist.module} of {arguments.netlist} has no clock input "
                 f"{' or '.join(arguments.clock or ['clk', 'pclk'])}")
        spares, used = {}, set()
        if arguments.spares:
            listed, _, used_path = arguments.spares.partition(":")
            spares = read_spares(listed, used_path or None)
            used = set(read_spares(listed)) - set(spares)
        graph = Graph(netlist, set(arguments.partition))
        classes, not_applicable = classify(graph, runs["sustained"], spares, used, clock_ports,
                                           arguments.token or ["tok*"], arguments.ready or ["col*_tready"])
        sums, thresholds = tally(classes, runs)
        check_totals(sums, thresholds, runs)
        lines = report(arguments, graph, runs, sums, thresholds, not_applicable)
    except CheckError as error:
        print(f"ERROR {arguments.level}: {error}", file=sys.stderr)
        return 2

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.out:
        Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.out).write_text(text)
    if arguments.members:
        members = [f"{name}\t{kind}\t{runs['sustained'][name][0]}\t"
                   f"{1e6 * runs['sustained'][name][2]:.3f}\t{1e6 * runs['idle'][name][2]:.3f}"
                   for name, kind in sorted(classes.items())]
        Path(arguments.members).write_text("instance\tclass\tcell\tsustained_uw\tidle_uw\n" + "\n".join(members) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
