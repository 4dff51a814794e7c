"""A small picture of a routed layout from its GDS.

Usage: $PYTHON_EXE scripts/layout_picture.py LAYOUT.gds PICTURE.png [WIDTH_PX]

Draws the top cell's routing on Metal2 to TopMetal2, each layer in its own colour,
on a white ground (instances without frames). The picture is generated and is
committed under runs/pictures with the run that made it.
"""

import sys

import klayout.db as db
import klayout.lay as lay

LAYERS = [
    # (gds layer, datatype, colour, name)
    (10, 0, 0x3070e0, "Metal2"),
    (30, 0, 0x20a040, "Metal3"),
    (50, 0, 0xd09020, "Metal4"),
    (67, 0, 0xc03030, "Metal5"),
    (126, 0, 0x8040c0, "TopMetal1"),
    (134, 0, 0x606060, "TopMetal2"),
]


def main():
    if len(sys.argv) < 3:
        print("usage: layout_picture.py LAYOUT.gds PICTURE.png [WIDTH_PX]")
        return 2
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200
    view = lay.LayoutView(True)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(sys.argv[1], True)
    layout = view.cellview(index).layout()
    # wires only: the top cell's own shapes, with each instance as its frame
    view.max_hier_levels = 1
    view.set_config("cell-box-visible", "false")
    for number, datatype, colour, name in LAYERS:
        if layout.find_layer(number, datatype) is None:
            continue
        props = lay.LayerPropertiesNode()
        props.source = f"{number}/{datatype}@{index + 1}"
        props.name = name
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 0
        props.transparent = True
        view.insert_layer(view.end_layers(), props)
    view.zoom_fit()
    box = layout.top_cell().dbbox()
    height = max(1, int(width * box.height() / box.width()))
    view.save_image(sys.argv[2], width, height)
    print(f"wrote {sys.argv[2]} ({width} x {height} px)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
