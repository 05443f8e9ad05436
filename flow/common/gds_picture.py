import argparse
import sys

import klayout.lay as lay

# ASAP7 GDS layer numbers of the metals, and the cells' boundary
LAYERS = {"M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90, "boundary": 235}
COLOURS = {"M2": 0x3060ff, "M3": 0x30c030, "M4": 0xe04040, "M5": 0xe0c020, "M6": 0x20c0c0, "M7": 0xc040c0,
           "M8": 0xf08000, "M9": 0xf0f0f0, "boundary": 0x808080}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--hide", action="append", default=[], choices=sorted(LAYERS))
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--height", type=int, default=820)
    arguments = parser.parse_args()

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(arguments.gds, False)
    layout = view.cellview(0).layout()
    present = {layout.get_info(index).layer for index in layout.layer_indexes()}

    # shown layers drawn stippled so that the lower ones stay visible
    view.clear_layers()
    shown = [name for name in LAYERS if name not in arguments.hide]
    for name in shown:
        if LAYERS[name] not in present:
            sys.exit(f"{arguments.gds} has no shapes on {name} ({LAYERS[name]}/0)")
        node = lay.LayerPropertiesNode()
        node.source = f"{LAYERS[name]}/0@1"
        node.fill_color = COLOURS[name]
        node.frame_color = COLOURS[name]
        node.dither_pattern = 1 if name == "boundary" else 2
        view.insert_layer(view.end_layers(), node)

    view.max_hier()
    view.zoom_fit()
    view.save_image(arguments.out, arguments.width, arguments.height)
    print(f"{arguments.out}: {', '.join(shown)} shown; {', '.join(arguments.hide) or 'nothing'} hidden")


if __name__ == "__main__":
    main()
