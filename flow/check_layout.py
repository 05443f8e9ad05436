#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path

ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}
LEGAL_ORIENTATIONS = {"R0", "MY", "MX", "R180"}
HEADER_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA",
                     "ROW", "TRACKS", "GCELLGRID", "TECHNOLOGY", "HISTORY"}
SECTIONS = {"COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "BLOCKAGES", "NONDEFAULTRULES",
            "PROPERTYDEFINITIONS", "REGIONS", "GROUPS", "STYLES", "FILLS", "COMPONENTMASKSHIFT",
            "PINPROPERTIES", "SCANCHAINS"}


# the top's floorplan targets, from the requirements
TOP_ASPECT = 1.5
TOP_CHANNEL_LIMIT = 12.0
TOP_PIN_EDGES = {"tok*": "left", "col*": "right", "apb_*": "top"}
TOP_ROUTING_LAYER = "M7"


class LayoutError(Exception):
    pass


def read_config(path):
    """The level's config.tcl: one 'set name value' a line."""
    settings = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            match = re.fullmatch(r"set\s+(\w+)\s+(\{.*\}|\S+)", text)
            if not match:
                raise LayoutError(f"{path}:{number}: cannot read '{text}'")
            value = match.group(2)
            if value.startswith("{"):
                value = value[1:-1].split()
            settings[match.group(1)] = value
    return settings


def need(settings, name):
    if name not in settings:
        raise LayoutError(f"the flow settings have no '{name}'")
    return settings[name]


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            parts = line.split()
            if len(parts) != 2:
                raise LayoutError(f"{path}:{number}: cannot read '{line.strip()}'")
            try:
                figures[parts[0]] = float(parts[1])
            except ValueError as error:
                raise LayoutError(f"{path}:{number}: {error}") from None
    return figures


def read_lef(paths):
    """Sizes, class and signal pin directions of each LEF macro."""
    masters = {}
    sites = {}
    for path in paths:
        current = None
        pin = None
        site = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "SITE" and len(words) == 2:
                    current = None
                    site = words[1]
                elif words[0] == "SIZE" and current is None and site is not None:
                    sites[site] = (float(words[1]), float(words[3]))
                    site = None
                elif words[0] == "MACRO":
                    current = {"class": "", "size": None, "pins": {}}
                    masters[words[1]] = current
                elif current is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    current["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    current["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    current["pins"][pin] = "INPUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    current["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    for name, master in masters.items():
        if master["size"] is None:
            raise LayoutError(f"LEF macro {name} has no SIZE")
    return masters, sites


def statements(lines):
    """Split DEF text into statements ending in ';'."""
    words = []
    for word in " ".join(lines).split():
        words.append(word)
        if word == ";":
            yield words
            words = []
    if words:
        raise LayoutError(f"DEF statement without ';': {' '.join(words[:8])}")


def points(words):
    """The ( x y ) pairs in a statement, with '*' taken from the last one."""
    found = []
    index = 0
    while index < len(words):
        if words[index] == "(" and index + 3 < len(words) and words[index + 3] == ")":
            x_word, y_word = words[index + 1], words[index + 2]
            if re.fullmatch(r"-?\d+", x_word) or x_word == "*":
                last = found[-1] if found else (0, 0)
                x = last[0] if x_word == "*" else int(x_word)
                y = last[1] if y_word == "*" else int(y_word)
                found.append((x, y))
                index += 4
                continue
        index += 1
    return found


def read_def(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "special_layers": set(),
              "wire_layers": set(), "die": None, "units": None}
    index = 0
    while index < len(lines):
        text = lines[index].strip()
        index += 1
        if not text or text.startswith("#"):
            continue
        keyword = text.split()[0]
        if keyword == "END" and text.split()[1:2] == ["DESIGN"]:
            break
        if keyword in SECTIONS:
            body = []
            while index < len(lines) and lines[index].strip() != f"END {keyword}":
                body.append(lines[index])
                index += 1
            if index == len(lines):
                raise LayoutError(f"DEF section {keyword} has no END")
            index += 1
            read_section(design, keyword, body)
            continue
        if keyword not in HEADER_STATEMENTS:
            raise LayoutError(f"{path}: cannot read '{text[:60]}'")
        while not text.endswith(";"):
            if index == len(lines):
                raise LayoutError(f"{path}: statement without ';': '{text[:60]}'")
            text += " " + lines[index].strip()
            index += 1
        words = text.split()
        if keyword == "UNITS":
            design["units"] = int(words[3])
        elif keyword == "DIEAREA":
            corners = points(words)
            if len(corners) != 2:
                raise LayoutError(f"{path}: the die is not a rectangle")
            design["die"] = (corners[0][0], corners[0][1], corners[1][0], corners[1][1])
        elif keyword == "ROW":
            design["rows"].append({"x": int(words[3]), "y": int(words[4]), "count": int(words[7]),
                                   "step": int(words[11]), "site": words[2]})
    if design["units"] is None or design["die"] is None:
        raise LayoutError(f"{path}: no UNITS or DIEAREA")
    if not design["components"]:
        raise LayoutError(f"{path}: no COMPONENTS")
    return design


def read_section(design, keyword, body):
    if keyword == "COMPONENTS":
        for words in statements(body):
            if words[0] != "-":
                raise LayoutError(f"component cannot be read: {' '.join(words[:6])}")
            name, master = words[1], words[2]
            placed = None
            for status in ("PLACED", "FIXED", "FIRM", "COVER"):
                if status in words:
                    at = words.index(status)
                    placed = (int(words[at + 2]), int(words[at + 3]), words[at + 5])
            design["components"][name] = {"master": master, "placed": placed}
    elif keyword == "PINS":
        for words in statements(body):
            if words[0] != "-":
                raise LayoutError(f"pin cannot be read: {' '.join(words[:6])}")
            name = words[1]
            layers = [words[i + 1] for i, word in enumerate(words) if word == "LAYER"]
            placed = None
            for status in ("PLACED", "FIXED", "COVER"):
                if status in words:
                    at = words.index(status)
                    placed = (int(words[at + 2]), int(words[at + 3]))
            direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else ""
            use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
            design["pins"][name] = {"layers": layers, "placed": placed, "direction": direction,
                                    "use": use, "net": words[words.index("NET") + 1]}
    elif keyword == "NETS":
        for words in statements(body):
            if words[0] != "-":
                raise LayoutError(f"net cannot be read: {' '.join(words[:6])}")
            connections = []
            index = 2
            while index + 3 < len(words) and words[index] == "(":
                if words[index + 3] != ")":
                    raise LayoutError(f"net {words[1]}: connection cannot be read")
                connections.append((words[index + 1], words[index + 2]))
                index += 4
            design["nets"][words[1]] = connections
            for i, word in enumerate(words):
                if word in ("ROUTED", "FIXED", "COVER", "NEW") and i + 1 < len(words):
                    design["wire_layers"].add(words[i + 1])
    elif keyword == "SPECIALNETS":
        for words in statements(body):
            for i, word in enumerate(words):
                if word in ("ROUTED", "FIXED", "COVER", "NEW") and i + 1 < len(words):
                    design["special_layers"].add(words[i + 1])


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise LayoutError(f"'{name}' is no metal layer")
    return int(match.group(1))


class Checker:
    def __init__(self, design, library, settings):
        self.design = design
        self.masters, self.sites = library
        self.settings = settings
        self.units = design["units"]
        self.failures = []
        self.passes = []
        for name, component in design["components"].items():
            if component["master"] not in self.masters:
                raise LayoutError(f"no LEF for {component['master']} of {name}")
            if component["placed"] is None:
                self.failures.append(f"{name} is not placed")

    def result(self, ok, text):
        (self.passes if ok else self.failures).append(text)

    def box(self, name):
        component = self.design["components"][name]
        width, height = self.masters[component["master"]]["size"]
        x, y, orientation = component["placed"]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x / self.units, y / self.units, x / self.units + width, y / self.units + height)

    def row_box(self, row):
        if row["site"] not in self.sites:
            raise LayoutError(f"no LEF site {row['site']}")
        height = self.sites[row["site"]][1]
        return (row["x"] / self.units, row["y"] / self.units,
                (row["x"] + row["count"] * row["step"]) / self.units, row["y"] / self.units + height)

    def macros(self):
        return sorted((name for name, component in self.design["components"].items()
                       if self.masters[component["master"]]["class"].startswith("BLOCK")
                       and component["master"] in need(self.settings, "macro_masters")),
                      key=lambda name: self.box(name)[0])

    def check_utilization(self, figures):
        if "bank_master" in self.settings and "utilization" not in self.settings:
            return
        target = 100 * float(need(self.settings, "utilization"))
        value = figures.get("utilization_with_scan")
        if value is None:
            raise LayoutError("the floorplan figures have no utilization_with_scan")
        self.result(abs(value - target) <= 1.5,
                    f"utilization at the floorplan {value:.1f}% against {target:.0f}%")

    def check_macros(self):
        macros = self.macros()
        halo = float(need(self.settings, "macro_halo"))
        die = [value / self.units for value in self.design["die"]]
        if not macros:
            raise LayoutError("no macros of the listed masters in the layout")
        for name in macros:
            orientation = ORIENTATIONS.get(self.design["components"][name]["placed"][2], "rotated")
            self.result(orientation in LEGAL_ORIENTATIONS, f"macro {name} is placed as {orientation}")
            left, bottom, right, top = self.box(name)
            self.result(left >= die[0] and bottom >= die[1] and right <= die[2] and top <= die[3],
                        f"macro {name} lies inside the die")
            keepout = (left - halo + 1e-3, bottom - halo + 1e-3, right + halo - 1e-3, top + halo - 1e-3)
            crossing = [row for row in self.design["rows"] if overlaps(self.row_box(row), keepout)]
            self.result(not crossing, f"no row within {halo} um of macro {name}"
                        + (f" ({len(crossing)} do)" if crossing else ""))
            inside = [other for other in self.design["components"]
                      if other != name and other not in macros and overlaps(self.box(other), keepout)]
            self.result(not inside, f"no cell within {halo} um of macro {name}"
                        + (f" ({len(inside)}, such as {inside[0]})" if inside else ""))
        for first, second in zip(macros, macros[1:]):
            self.result(not overlaps(self.box(first), self.box(second)), f"macros {first} and {second} are apart")

    def check_partitions(self):
        """Die shape, partition places and orientations, and the channels around them."""
        master = need(self.settings, "bank_master")
        names = need(self.settings, "bank_instances")
        orientations = need(self.settings, "bank_orients")
        if len(names) != 4 or len(orientations) != 4:
            raise LayoutError("the top's settings need four partition instances and orientations")
        die = [value / self.units for value in self.design["die"]]
        width, height = die[2] - die[0], die[3] - die[1]
        self.result(width > height and abs(width / height - TOP_ASPECT) <= 0.01,
                    f"die {width:.3f} x {height:.3f} um is {width / height:.3f}:1, long side horizontal")

        boxes = []
        for name, wanted in zip(names, orientations):
            component = self.design["components"].get(name)
            if component is None or component["master"] != master:
                raise LayoutError(f"no partition {name} of {master} in the layout")
            orientation = ORIENTATIONS.get(component["placed"][2], "rotated")
            self.result(orientation == wanted and orientation in LEGAL_ORIENTATIONS,
                        f"partition {name} is placed as {orientation}, {wanted} wanted")
            boxes.append(self.box(name))
        middle = (die[1] + die[3]) / 2
        north = [box[1] >= middle for box in boxes]
        self.result(north == [True, True, False, False],
                    f"partitions {names[0]} and {names[1]} stand north, {names[2]} and {names[3]} south")
        self.result(boxes[0][2] <= boxes[1][0] and boxes[2][2] <= boxes[3][0],
                    f"{names[0]} and {names[2]} stand west of {names[1]} and {names[3]}")
        for index, first in enumerate(boxes):
            for second, other in zip(boxes[index + 1:], names[index + 1:]):
                if overlaps(first, second):
                    self.result(False, f"partitions {names[index]} and {other} overlap")
        stacks = [name for name in self.macros()]
        touching = [f"{stack} and {name}" for stack in stacks for name, box in zip(names, boxes)
                    if overlaps(self.box(stack), box)]
        self.result(not touching, "no stack macro overlaps a partition" + (f" ({touching[0]})" if touching else ""))

        channels = {
            "west": min(boxes[0][0], boxes[2][0]) - die[0],
            "east": die[2] - max(boxes[1][2], boxes[3][2]),
            "north": die[3] - max(boxes[0][3], boxes[1][3]),
            "south": min(boxes[2][1], boxes[3][1]) - die[1],
            "centre north": boxes[1][0] - boxes[0][2],
            "centre south": boxes[3][0] - boxes[2][2],
        }
        for name, value in channels.items():
            self.result(0 <= value <= TOP_CHANNEL_LIMIT + 1e-3,
                        f"{name} channel {value:.3f} um within {TOP_CHANNEL_LIMIT:.0f} um")

    def check_top_pins(self):
        """Token, result and APB ports on the edges that the floorplan gives them."""
        die = self.design["die"]
        for pattern, wanted in TOP_PIN_EDGES.items():
            pins = [(name.replace("\\", ""), pin) for name, pin in self.design["pins"].items()
                    if fnmatch.fnmatchcase(name.replace("\\", ""), pattern)]
            if not pins:
                raise LayoutError(f"no ports {pattern} in the layout")
            wrong = [name for name, pin in pins if pin["placed"] is None or edge_of(pin["placed"], die) != wanted]
            self.result(not wrong, f"{len(pins)} ports {pattern} on the {wanted} edge"
                        + (f" ({len(wrong)} not, such as {wrong[0]})" if wrong else ""))
        layer = need(self.settings, "max_routing_layer")
        self.result(layer == TOP_ROUTING_LAYER, f"the top routes up to {layer}, {TOP_ROUTING_LAYER} wanted")

    def check_pairs(self):
        pairs = int(need(self.settings, "facing_pairs"))
        strip = float(need(self.settings, "compare_strip"))
        halo = float(need(self.settings, "macro_halo"))
        macros = self.macros()
        if len(macros) != 2 * pairs:
            self.result(False, f"{len(macros)} macros for {pairs} facing pairs")
            return
        bottoms = {round(self.box(name)[1], 3) for name in macros}
        self.result(len(bottoms) == 1, "the way macros stand in one row")
        for index in range(pairs):
            left, right = macros[2 * index], macros[2 * index + 1]
            left_pins = pin_side(self.design["components"][left]["placed"][2])
            right_pins = pin_side(self.design["components"][right]["placed"][2])
            self.result(left_pins == "right" and right_pins == "left",
                        f"pair {index} ({left}, {right}) faces pin edge to pin edge")
            gap = self.box(right)[0] - self.box(left)[2]
            self.result(gap >= strip - 1e-3 and gap - 2 * halo >= 14.0,
                        f"pair {index} has a compare strip of {gap:.2f} um with rows of {gap - 2 * halo:.2f} um")
        for first, second in zip(macros, macros[1:]):
            gap = self.box(second)[0] - self.box(first)[2]
            self.result(abs(gap) < 1e-3 or gap - 2 * halo >= 14.0,
                        f"macros {first} and {second} abut or leave rows of 14 um")

    def check_pins(self):
        sides = need(self.settings, "pin_sides")
        if len(sides) % 2:
            raise LayoutError("pin_sides needs pairs of port pattern and edge")
        rules = list(zip(sides[0::2], sides[1::2]))
        die = self.design["die"]
        top_layer = layer_number(need(self.settings, "max_routing_layer"))
        wrong = []
        unplaced = []
        for name, pin in self.design["pins"].items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            if pin["placed"] is None:
                unplaced.append(name)
                continue
            edge = edge_of(pin["placed"], die)
            plain = name.replace("\\", "")
            wanted = next((side for pattern, side in rules if fnmatch.fnmatchcase(plain, pattern)), None)
            if wanted is None:
                raise LayoutError(f"no pin side is set for port {plain}")
            if edge != wanted:
                wrong.append(f"{plain} on {edge or 'no edge'}")
            for layer in pin["layers"]:
                if layer_number(layer) > top_layer:
                    wrong.append(f"{plain} on {layer}")
        self.result(not unplaced, f"every port is placed ({len(unplaced)} are not)")
        self.result(not wrong, "every pin on its edge and layer" + (f" ({len(wrong)} not, such as {wrong[0]})" if wrong else ""))

    def check_layers(self):
        top = layer_number(need(self.settings, "max_routing_layer"))
        limit = layer_number(need(self.settings, "layer_limit"))
        self.result(top <= limit, f"signal routing ends at M{top}, the limit being M{limit}")
        for layer in sorted(self.design["special_layers"]):
            self.result(layer_number(layer) <= limit, f"supply wiring on {layer} within M{limit}")
        for layer in sorted(self.design["wire_layers"]):
            self.result(layer_number(layer) <= top, f"signal wiring on {layer} within M{top}")

    def check_chains(self, report_path):
        design = self.design
        loads = {}
        drivers = {}
        net_of = {}
        for net, connections in design["nets"].items():
            for inst, pin in connections:
                net_of[(inst, pin)] = net
                if inst == "PIN":
                    if design["pins"].get(pin, {}).get("direction") == "INPUT":
                        drivers[net] = (inst, pin)
                    else:
                        loads.setdefault(net, []).append((inst, pin))
                    continue
                direction = self.masters[design["components"][inst]["master"]]["pins"].get(pin)
                if direction is None:
                    raise LayoutError(f"{inst} has no pin {pin} in its LEF")
                if direction == "OUTPUT":
                    drivers[net] = (inst, pin)
                else:
                    loads.setdefault(net, []).append((inst, pin))

        enable = need(self.settings, "scan_enable")

        def master(inst):
            return design["components"][inst]["master"]

        def source(inst, pin, through):
            """Port behind an input pin, through the listed kinds of cell."""
            inversions = 0
            for _ in range(64):
                net = net_of.get((inst, pin))
                if net is None or net not in drivers:
                    return None, inversions
                inst, pin = drivers[net]
                if inst == "PIN":
                    return pin, inversions
                name = master(inst)
                if name.startswith("ICG") and "ICG" in through:
                    pin = "CLK"
                elif re.match(r"(INV|CKINV)", name) and "INV" in through:
                    inversions += 1
                    pin = "A"
                elif re.match(r"(BUF|HB)", name) and "BUF" in through:
                    pin = "A"
                else:
                    return None, inversions
            return None, inversions

        def on_enable(inst):
            port, inversions = source(inst, "SE", ("BUF", "INV"))
            return port == enable and inversions % 2 == 0

        scan_flops = {name for name, component in design["components"].items()
                      if re.match(r"SDF[HL]x\d+_", component["master"])}
        plain_flops = [name for name, component in design["components"].items()
                       if re.match(r"(DFF|ASYNC_DFF)", component["master"])]
        self.result(not plain_flops, f"every flop is a scan flop ({len(plain_flops)} are not)")

        reported = read_chain_report(report_path)
        avoid = need(self.settings, "sync_first_stage")
        seen = set()
        def next_links(net, out_pin):
            """Scan inputs and the scan output that a net reaches through buffers."""
            found = []
            pending = [net]
            visited = set()
            while pending:
                current = pending.pop()
                if current in visited:
                    continue
                visited.add(current)
                for inst, pin in loads.get(current, []):
                    if inst == "PIN":
                        if pin == out_pin:
                            found.append((inst, pin))
                    elif inst in scan_flops and pin == "SI":
                        found.append((inst, pin))
                    elif re.match(r"(BUF|HB|INV)", master(inst)) and pin == "A" and (inst, "Y") in net_of:
                        pending.append(net_of[(inst, "Y")])
            return found

        for chain in reported:
            net = net_of.get(("PIN", chain["in"]))
            order = []
            while True:
                links = next_links(net, chain["out"]) if net is not None else []
                if len(links) != 1:
                    self.result(False, f"chain {chain['in']} forks or stops after {len(order)} flops")
                    order = None
                    break
                inst, pin = links[0]
                if inst == "PIN":
                    break
                order.append(inst)
                net = net_of.get((inst, "QN"))
                if len(order) > len(scan_flops):
                    raise LayoutError(f"chain {chain['in']} loops")
            if order is None:
                continue
            self.result(len(order) == chain["length"],
                        f"chain {chain['in']} to {chain['out']} has {len(order)} flops, {chain['length']} reported")
            clocks = {source(inst, "CLK", ("ICG", "BUF", "INV"))[0] for inst in order}
            self.result(clocks == {chain["clock"]},
                        f"chain {chain['in']} runs on {chain['clock']} alone (found {', '.join(sorted(map(str, clocks)))})")
            self.result(bool(order) and not fnmatch.fnmatchcase(order[-1].replace("\\", ""), avoid),
                        f"chain {chain['in']} does not end on a synchronizer's first stage")
            enables = [inst for inst in order if not on_enable(inst)]
            self.result(not enables, f"chain {chain['in']} shifts on {enable}")
            seen.update(order)
        chains_wanted = int(need(self.settings, "scan_chains"))
        self.result(len(reported) == chains_wanted, f"{len(reported)} chains of {chains_wanted}")
        missing = scan_flops - seen
        self.result(not missing, f"every scan flop is in a chain ({len(missing)} are not)")
        gates = [name for name, component in design["components"].items() if component["master"].startswith("ICG")]
        wrong = [name for name in gates if not on_enable(name)]
        self.result(not wrong, f"every clock gate's test enable is on {enable} ({len(wrong)} are not)")


def read_chain_report(path):
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "chain" and len(words) == 6:
                chains.append({"in": words[1], "out": words[2], "clock": words[3], "length": int(words[4])})
            elif len(words) != 1 or not chains:
                raise LayoutError(f"{path}:{number}: cannot read '{line.strip()}'")
    if not chains:
        raise LayoutError(f"{path}: no chains")
    return chains


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def pin_side(orientation):
    """Edge that a macro's pins face, for masters with pins on their left edge."""
    return {"N": "left", "FS": "left", "FN": "right", "S": "right"}.get(orientation, "rotated")


def edge_of(location, die):
    x, y = location
    distances = {"left": x - die[0], "right": die[2] - x, "bottom": y - die[1], "top": die[3] - y}
    edge = min(distances, key=distances.get)
    return edge if distances[edge] <= 500 else None


def main():
    parser = argparse.ArgumentParser(description="Holds a placed level to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--figures", required=True, help="figures written by the floorplan")
    parser.add_argument("--chains", required=True, help="chain report written by the stitch")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--views", help="folder of the partition's abstract, for a top"
                        " (default: build/PARTITION/views)")
    args = parser.parse_args()

    try:
        settings = read_config(args.config)
        lefs = list(args.lef)
        if "bank_master" in settings:
            master = settings["bank_master"]
            views = Path(args.views) if args.views else Path("build") / master / "views"
            abstract = views / f"{master}.lef"
            if not abstract.is_file():
                raise LayoutError(f"no LEF for {master}: {abstract} is missing")
            lefs.append(str(abstract))
        checker = Checker(read_def(args.def_file), read_lef(lefs), settings)
        checker.check_utilization(read_figures(args.figures))
        checker.check_macros()
        if "facing_pairs" in settings:
            checker.check_pairs()
        if "bank_master" in settings:
            checker.check_partitions()
            checker.check_top_pins()
        checker.check_pins()
        checker.check_layers()
        checker.check_chains(args.chains)
    except (OSError, LayoutError, ValueError, IndexError, KeyError) as error:
        print(f"check_layout: cannot check: {error}", file=sys.stderr)
        return 2

    for text in checker.passes:
        print(f"pass  {text}")
    for text in checker.failures:
        print(f"FAIL  {text}")
    print(f"{len(checker.passes)} passed, {len(checker.failures)} failed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
