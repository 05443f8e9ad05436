import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

LAYERS = {"M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "boundary": 235}
CELL_MARK = 1000
NET_MARK = 1001


def read_def(path, cells, net_prefix):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    placed = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", components):
        name, master, x, y, orient = match.groups()
        if name.replace("\\", "") in cells:
            placed[name] = (master, int(x), int(y), orient)
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    segments = []
    for block in nets.split(";"):
        header = re.match(r"\s*-\s+(\S+)", block)
        if not header or not header.group(1).startswith(net_prefix):
            continue
        for piece in re.split(r"\+ ROUTED|NEW", block)[1:]:
            points = []
            x = y = None
            for px, py in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", piece):
                x = x if px == "*" else int(px)
                y = y if py == "*" else int(py)
                points.append((x, y))
            if len(points) > 1:
                segments.append(points)
    return units, placed, segments


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--cells", required=True, help="the ECO's list of added cells")
    parser.add_argument("--net-prefix", default="eco_counter_reset")
    parser.add_argument("--area", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--height", type=int, default=820)
    arguments = parser.parse_args()

    cells = {line.split()[0].replace("\\", "") for line in open(arguments.cells)
             if line.strip() and not line.startswith("#")}
    units, placed, segments = read_def(arguments.def_file, cells, arguments.net_prefix)
    missing = cells - {name.replace("\\", "") for name in placed}
    if missing:
        sys.exit(f"{arguments.def_file} places none of {sorted(missing)[:3]}")
    if not segments:
        sys.exit(f"{arguments.def_file} has no routed net named {arguments.net_prefix}*")

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(arguments.gds, False)
    layout = view.cellview(0).layout()
    top = view.cellview(0).cell
    scale = layout.dbu * units

    # added cells as boxes of their masters' size, new nets as their wires
    cell_layer = layout.layer(CELL_MARK, 0)
    net_layer = layout.layer(NET_MARK, 0)
    for name, (master, x, y, orient) in placed.items():
        cell = layout.cell(master)
        if cell is None:
            sys.exit(f"{arguments.gds} has no cell {master}")
        box = cell.bbox()
        left = round(x / scale)
        bottom = round(y / scale)
        top.shapes(cell_layer).insert(db.Box(left, bottom, left + box.width(), bottom + box.height()))
    for points in segments:
        path = db.Path([db.Point(round(px / scale), round(py / scale)) for px, py in points], round(0.15 / layout.dbu))
        top.shapes(net_layer).insert(path)

    view.clear_layers()
    for name, number in LAYERS.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@1"
        node.fill_color = 0x404040 if name != "boundary" else 0x606060
        node.frame_color = node.fill_color
        node.dither_pattern = 1
        view.insert_layer(view.end_layers(), node)
    for number, colour in ((NET_MARK, 0xffd000), (CELL_MARK, 0xff3030)):
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@1"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)

    view.max_hier()
    if arguments.area:
        x0, y0, x1, y1 = arguments.area
        view.zoom_box(db.DBox(x0, y0, x1, y1))
    else:
        view.zoom_fit()
    view.save_image(arguments.out, arguments.width, arguments.height)
    print(f"{arguments.out}: {len(placed)} added cells, {len(segments)} wire pieces of {arguments.net_prefix}*")


if __name__ == "__main__":
    main()
