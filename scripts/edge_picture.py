#!/usr/bin/env python3
# ======================================================================
# edge_picture.py: close view of M3 to M6 from a GDS
# ======================================================================

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

# Fill colour of each layer shown, lower metal under higher
LAYERS = {"M3": 0x3366cc, "V3": 0xffffff, "M4": 0xcc3333, "V4": 0xffffff, "M5": 0x33aa55, "V5": 0xffffff,
          "M6": 0xe69500}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--props", required=True, help="the kit's KLayout layer properties")
    parser.add_argument("--area", required=True, nargs=4, type=float, metavar=("X1", "Y1", "X2", "Y2"))
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(args.gds, False)
    view.load_layer_props(args.props)
    view.max_hier()
    view.set_config("background-color", "#000000")
    shown = 0
    layer = view.begin_layers()
    while not layer.at_end():
        props = layer.current()
        words = props.name.split()
        visible = len(words) >= 5 and words[3] in LAYERS and words[4] in ("drawing", "pin", "PIN")
        props.visible = visible
        if visible:
            props.fill_color = LAYERS[words[3]]
            props.frame_color = LAYERS[words[3]]
            props.dither_pattern = 0 if words[3].startswith("M") else 1
        shown += visible
        view.set_layer_properties(layer, props)
        layer.next()
    if shown == 0:
        sys.exit(f"none of {', '.join(LAYERS)} is named in {args.props}")
    x1, y1, x2, y2 = args.area
    view.zoom_box(db.DBox(x1, y1, x2, y2))
    height = round(args.width * (y2 - y1) / (x2 - x1))
    view.save_image(args.png, args.width, height)


if __name__ == "__main__":
    main()
