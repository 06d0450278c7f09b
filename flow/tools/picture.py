"""Small layout picture from a list of shapes written by picture_shapes.tcl."""

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

# kind: fill colour, frame colour, stipple (0 solid, 1 hollow, 2 dotted)
STYLE = {
    "cell": (0xb8b8b8, 0xb8b8b8, 0),
    "region": (0xffffff, 0x00a000, 1),
    "sram": (0xc8d8f0, 0x2050a0, 2),
    "block": (0xe8e8e8, 0x404040, 1),
    "pad": (0xe0d0b0, 0x806030, 0),
    "Metal5": (0x3060d0, 0x3060d0, 0),
    "TopMetal1": (0xe08020, 0xe08020, 0),
    "TopMetal2": (0xa040a0, 0xa040a0, 0),
    "pin": (0xd00000, 0xd00000, 0),
    "spare": (0x00b000, 0x00b000, 0),
    "die": (0xffffff, 0x000000, 1),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--shapes", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--size", type=int, default=800)
    args = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {}
    for number, kind in enumerate(STYLE):
        layers[kind] = layout.layer(number + 1, 0, kind)
    with open(args.shapes) as handle:
        for line in handle:
            kind, *numbers = line.split()
            if kind not in layers:
                continue
            x1, y1, x2, y2 = (int(value) for value in numbers)
            top.shapes(layers[kind]).insert(db.Box(x1, y1, x2, y2))

    view = lay.LayoutView()
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().cell("picture").cell_index(), index)
    view.clear_layers()
    for number, (kind, (fill, frame, stipple)) in enumerate(STYLE.items()):
        node = lay.LayerPropertiesNode()
        node.source = f"{number + 1}/0@{index + 1}"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = stipple
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_fit()
    box = view.box()
    height = max(200, int(args.size * box.height() / max(box.width(), 1e-9)))
    view.save_image(args.png, args.size, height)
    return 0


if __name__ == "__main__":
    sys.exit(main())
