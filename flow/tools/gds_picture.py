"""Picture of a finished GDS with every level's cells and wiring drawn."""
import argparse
import sys

import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lyp", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(args.gds, True)
    view.load_layer_props(args.lyp)
    # Every hierarchy level, so the partitions show their cells and wires
    view.max_hier()
    box = view.active_cellview().cell.dbbox()
    if box.width() <= 0 or box.height() <= 0:
        sys.exit(f"gds_picture: {args.gds} has nothing to draw")
    height = int(args.width * box.height() / box.width())
    view.zoom_box(box)
    view.save_image(args.png, args.width, height)
    print(f"gds_picture: {args.png} ({args.width} x {height})")


if __name__ == "__main__":
    main()
