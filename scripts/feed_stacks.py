import argparse
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from figures import verdict
from netlist_sim import CheckError, fail, read_text

STACK = ("M6", "M7", "M8")
TILE = 10000
SHOWN = 3
RULE_FIELDS = {"VIARULE": 1, "CUTSIZE": 2, "LAYERS": 3, "CUTSPACING": 2, "ENCLOSURE": 4, "ROWCOL": 2,
               "ORIGIN": 2, "OFFSET": 4}
DEF_RECT = re.compile(r"RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$")
COMPONENT = re.compile(r"- (\S+) (\S+)(?: \+ SOURCE \w+)?(?: \+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)"
                       r"| \+ UNPLACED)? ;$")
NET_HEADER = re.compile(r"- (\S+)(?: \( [^()]+ \))*(?: \+ USE \w+)?( ;)?$")
ROUTE = re.compile(r"(?:\+ (?:ROUTED|FIXED|COVER)|NEW) (\S+) (\d+)(?: \+ SHAPE \w+)?"
                   r"((?: \( (?:-?\d+|\*) (?:-?\d+|\*) \))+)(?: ([^\s;()]+))?( ;)?$")


def box(x0, y0, x1, y1):
    return min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)


def contains(rect, x, y):
    return rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]


# LAYER and RECT statements of a LEF pin or via, in database units
def lef_rects(text, scale, what):
    rects = []
    layer = None
    for line in text.splitlines():
        words = line.split("#")[0].replace(";", " ").split()
        if not words or words[0] in ("DIRECTION", "USE", "SHAPE", "PORT", "END", "CLASS", "RESISTANCE"):
            continue
        if words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
            continue
        if words[:2] == ["RECT", "MASK"]:
            words = words[2:]
        else:
            words = words[1:] if words[0] == "RECT" else []
        try:
            corners = [round(float(word) * scale) for word in words]
        except ValueError:
            corners = []
        if len(corners) != 4 or layer is None:
            fail(f"cannot read {what}: {line.strip()}")
        rects.append((layer, box(*corners)))
    return rects


def read_lefs(paths, macro, nets, scale):
    layers = []
    vias = {}
    macros = []
    for path in paths:
        text = read_text(path, "LEF")
        for name, body in re.findall(r"^LAYER (\S+)[ \t]*\n(.*?)^END \1[ \t]*$", text, re.M | re.S):
            kind = re.search(r"^\s*TYPE (\w+)", body, re.M)
            layers.append((name, kind.group(1) if kind else None))
        for name, body in re.findall(r"^VIA (\S+)[^\n]*\n(.*?)^END \1[ \t]*$", text, re.M | re.S):
            vias[name] = body
        name = re.escape(macro)
        macros += re.findall(rf"^MACRO {name}[ \t]*\n(.*?)^END {name}[ \t]*$", text, re.M | re.S)
    if len(macros) != 1:
        fail(f"the LEF files define {macro} {len(macros)} times")

    body = macros[0]
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        fail(f"the LEF of {macro} gives no SIZE")
    origin = re.search(r"^\s*ORIGIN (\S+) (\S+) ;", body, re.M)
    if origin and (float(origin.group(1)), float(origin.group(2))) != (0, 0):
        fail(f"{macro} has its ORIGIN at {origin.group(1)} {origin.group(2)}, which this check does not handle")
    pins = {}
    for net in nets:
        pin = re.search(rf"^\s*PIN {re.escape(net)}[ \t]*\n(.*?)^\s*END {re.escape(net)}[ \t]*$", body, re.M | re.S)
        if not pin:
            fail(f"{macro} has no pin {net}")
        pins[net] = [rect for layer, rect in lef_rects(pin.group(1), scale, f"pin {net} of {macro}")
                     if layer == STACK[0]]
        if not pins[net]:
            fail(f"pin {net} of {macro} has no {STACK[0]} shape")
    size = (round(float(size.group(1)) * scale), round(float(size.group(2)) * scale))
    return layers, vias, size, pins


# the single cut layer between two routing layers, in the LEF's order
def cut_between(layers, lower, upper):
    names = [name for name, _ in layers]
    if lower not in names or upper not in names:
        fail(f"the LEF files do not define layers {lower} and {upper}")
    between = layers[names.index(lower) + 1:names.index(upper)]
    cuts = [name for name, kind in between if kind == "CUT"]
    if len(cuts) != 1:
        fail(f"the LEF files give {len(cuts)} cut layers between {lower} and {upper}")
    return cuts[0]


def read_def(path):
    text = read_text(path, "DEF")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    if not units or not design:
        fail(f"{path} gives no DESIGN or no distance units")
    sections = {}
    name = None
    for number, line in enumerate(text.splitlines(), 1):
        if name is None:
            start = re.match(r"(VIAS|COMPONENTS|SPECIALNETS) (\d+) ;$", line)
            if start:
                name, declared, body = start.group(1), int(start.group(2)), []
        elif line == f"END {name}":
            sections[name] = (declared, body)
            name = None
        else:
            body.append((number, " ".join(line.split())))
    if name:
        fail(f"{path} ends inside its {name} section")
    for needed in ("COMPONENTS", "SPECIALNETS"):
        if needed not in sections:
            fail(f"{path} has no {needed} section")
    return design.group(1), int(units.group(1)), sections


def unread(number, line, section):
    fail(f"cannot read DEF line {number} in {section}: {line}")


# A generated via is centred on its cut array, each metal being the array
# grown by its enclosure and moved by its offset.
def rule_via(values, number, line):
    for needed in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE"):
        if needed not in values:
            unread(number, line, "VIAS")
    cut_x, cut_y = map(int, values["CUTSIZE"])
    space_x, space_y = map(int, values["CUTSPACING"])
    enclosure = list(map(int, values["ENCLOSURE"]))
    rows, columns = map(int, values.get("ROWCOL", [1, 1]))
    origin_x, origin_y = map(int, values.get("ORIGIN", [0, 0]))
    offsets = list(map(int, values.get("OFFSET", [0, 0, 0, 0])))
    bottom, cut, top = values["LAYERS"]
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    left = origin_x - width / 2
    low = origin_y - height / 2

    rects = []
    for row in range(rows):
        for column in range(columns):
            x = left + column * (cut_x + space_x)
            y = low + row * (cut_y + space_y)
            rects.append((cut, (x, y, x + cut_x, y + cut_y)))
    for layer, grow_x, grow_y, move_x, move_y in ((bottom, *enclosure[:2], *offsets[:2]),
                                                  (top, *enclosure[2:], *offsets[2:])):
        rects.append((layer, (left - grow_x + move_x, low - grow_y + move_y,
                              left + width + grow_x + move_x, low + height + grow_y + move_y)))
    return rects


def def_vias(declared, body):
    vias = {}
    for number, line in body:
        match = re.match(r"- (\S+) (\+ .*) ;$", line)
        if not match:
            unread(number, line, "VIAS")
        fields = [field.strip() for field in match.group(2).split("+")[1:]]
        if fields[0].startswith("RECT "):
            rects = []
            for field in fields:
                rect = DEF_RECT.match(field)
                if not rect:
                    unread(number, line, "VIAS")
                rects.append((rect.group(1), box(*map(int, rect.groups()[1:]))))
        else:
            values = {}
            for field in fields:
                keyword, *words = field.split()
                if RULE_FIELDS.get(keyword) != len(words) or keyword in values:
                    unread(number, line, "VIAS")
                values[keyword] = words
            rects = rule_via(values, number, line)
        vias[match.group(1)] = rects
    if len(vias) != declared:
        fail(f"the VIAS section declares {declared} vias and defines {len(vias)}")
    return vias


def instances(declared, body, macro):
    found = []
    count = 0
    for number, line in body:
        match = COMPONENT.match(line)
        if not match:
            unread(number, line, "COMPONENTS")
        count += 1
        name, master, x, y, orientation = match.groups()
        if master != macro:
            continue
        if x is None:
            fail(f"{name} of {macro} is not placed")
        if orientation not in ("N", "FN", "FS", "S"):
            fail(f"{name} of {macro} is placed {orientation}, which this check does not handle")
        found.append((name, (int(x), int(y)), orientation))
    if count != declared:
        fail(f"the COMPONENTS section declares {declared} components and lists {count}")
    return found


def to_top(point, origin, orientation, size):
    x, y = point
    if orientation in ("FN", "S"):
        x = size[0] - x
    if orientation in ("FS", "S"):
        y = size[1] - y
    return origin[0] + x, origin[1] + y


# Shapes of the stack's layers, by net, on a grid of tiles. Each entry is a
# net, a kind, a placement and its rectangles relative to that placement.
class Shapes:
    def __init__(self):
        self.tiles = {}

    def add(self, net, kind, x, y, rects):
        left = min(rect[0] for rect in rects) + x
        low = min(rect[1] for rect in rects) + y
        right = max(rect[2] for rect in rects) + x
        high = max(rect[3] for rect in rects) + y
        for column in range(int(left // TILE), int(right // TILE) + 1):
            for row in range(int(low // TILE), int(high // TILE) + 1):
                self.tiles.setdefault((column, row), []).append((net, kind, x, y, rects))

    def at(self, x, y):
        return {(net, kind) for net, kind, dx, dy, rects in self.tiles.get((x // TILE, y // TILE), ())
                if any(contains(rect, x - dx, y - dy) for rect in rects)}


def special_shapes(declared, body, def_via_rects, lef_via_bodies, kinds, scale):
    shapes = Shapes()
    via_kinds = {}
    nets = set()
    net = None

    def via_kind(name):
        if name not in via_kinds:
            if name in def_via_rects:
                rects = def_via_rects[name]
            elif name in lef_via_bodies:
                rects = lef_rects(lef_via_bodies[name], scale, f"LEF via {name}")
            else:
                fail(f"via {name} is defined neither in the DEF nor in the LEF files")
            layers = {layer for layer, _ in rects}
            kind = next((label for label, wanted in kinds.items() if layers == wanted), None)
            via_kinds[name] = (kind, [rect for _, rect in rects])
        return via_kinds[name]

    for number, line in body:
        header = NET_HEADER.match(line)
        route = ROUTE.match(line)
        if net is None and header:
            net = header.group(1)
            nets.add(net)
            if header.group(2):
                net = None
            continue
        if net is None or not (route or line == ";"):
            unread(number, line, "SPECIALNETS")
        if line == ";":
            net = None
            continue

        layer, width, points, via, end = route.groups()
        corners = []
        for x, y in re.findall(r"\( (\S+) (\S+) \)", points):
            if "*" in (x, y) and not corners:
                unread(number, line, "SPECIALNETS")
            corners.append((corners[-1][0] if x == "*" else int(x), corners[-1][1] if y == "*" else int(y)))
        # ends are taken flush with the end points, which can only shorten a wire
        half = int(width) / 2
        for (x0, y0), (x1, y1) in zip(corners, corners[1:]):
            if x0 != x1 and y0 != y1:
                unread(number, line, "SPECIALNETS")
            if layer == STACK[2]:
                grow_x, grow_y = (half, 0) if x0 == x1 else (0, half)
                shapes.add(net, f"{STACK[2]} wire", 0, 0, [box(x0 - grow_x, y0 - grow_y, x1 + grow_x, y1 + grow_y)])
        if via:
            kind, rects = via_kind(via)
            if kind:
                shapes.add(net, kind, *corners[-1], rects)
        if end:
            net = None
    if net:
        fail(f"the SPECIALNETS section ends inside net {net}")
    if len(nets) != declared:
        fail(f"the SPECIALNETS section declares {declared} nets and lists {len(nets)}")
    return shapes, nets


def feed_points(path, scale):
    try:
        config = tomllib.loads(read_text(path, "power configuration"))
    except tomllib.TOMLDecodeError as error:
        fail(f"cannot read {path}: {error}")
    sources = config.get("power", {}).get("sources")
    if not isinstance(sources, dict) or not sources:
        fail(f"{path} gives no power sources")
    points = {}
    for net, entries in sources.items():
        if not isinstance(entries, list) or not entries:
            fail(f"{path} gives no feed points for {net}")
        for entry in entries:
            if not (isinstance(entry, list) and len(entry) == 3 and entry[0] == STACK[0]
                    and all(isinstance(value, (int, float)) for value in entry[1:])):
                fail(f"{path}: feed point {entry} of {net} is not [\"{STACK[0]}\", x, y]")
        points[net] = [(round(x * scale), round(y * scale)) for _, x, y in entries]
    return points


def main():
    parser = argparse.ArgumentParser(description="feed points of a partition's drop run against the top's via stacks")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the top")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and partition LEF")
    parser.add_argument("--macro", required=True, help="partition master")
    parser.add_argument("--copies", type=int, required=True, help="instances of the partition in the top")
    parser.add_argument("--sources", required=True, help="power configuration of the partition's drop run")
    arguments = parser.parse_args()
    design = arguments.def_file

    try:
        design, scale, sections = read_def(arguments.def_file)
        points = feed_points(arguments.sources, scale)
        layers, lef_vias, size, pins = read_lefs(arguments.lef, arguments.macro, points, scale)
        kinds = {}
        for lower, upper in zip(STACK, STACK[1:]):
            cut = cut_between(layers, lower, upper)
            kinds[f"{cut} via"] = {lower, cut, upper}
        placed = instances(*sections["COMPONENTS"], arguments.macro)
        if not placed or len(placed) != arguments.copies:
            fail(f"{design} holds {len(placed)} instances of {arguments.macro}, not {arguments.copies}")
        shapes, nets = special_shapes(*sections["SPECIALNETS"], def_vias(*sections.get("VIAS", (0, []))),
                                      lef_vias, kinds, scale)
        absent = sorted(set(points) - nets)
        if absent:
            fail(f"{design} has no special net {', '.join(absent)}")
    except CheckError as error:
        print(f"ERROR {design}: {error}", file=sys.stderr)
        return 2

    wanted = [*kinds, f"{STACK[2]} wire"]
    checked = missed = 0
    for name, origin, orientation in placed:
        for net, net_points in points.items():
            missing = []
            for point in net_points:
                reasons = [] if any(contains(rect, *point) for rect in pins[net]) else [f"off its own {net} pin"]
                top = to_top(point, origin, orientation, size)
                found = shapes.at(*top)
                reasons += [f"no {kind} of {net}" for kind in wanted if (net, kind) not in found]
                reasons += [f"{kind} of {other} (short)" for other, kind in sorted(found) if other != net]
                if reasons:
                    missing.append((point, top, reasons))
            checked += len(net_points)
            missed += len(missing)
            print(f"{name} {orientation} at ({origin[0] / scale:.3f}, {origin[1] / scale:.3f}) {net}: "
                  f"{len(net_points)} checked, {len(missing)} missing")
            for point, top, reasons in missing[:SHOWN]:
                print(f"  ({point[0] / scale:.3f}, {point[1] / scale:.3f}) in {arguments.macro}, "
                      f"({top[0] / scale:.3f}, {top[1] / scale:.3f}) in {design}: {', '.join(reasons)}")

    met = verdict(design, f"{checked - missed} of {checked} feed points of {arguments.macro} in {len(placed)} "
                          f"instances on via stacks from {STACK[0]} to {STACK[2]}", missed == 0)
    return 0 if met else 1


if __name__ == "__main__":
    sys.exit(main())
