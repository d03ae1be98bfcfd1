"""Draws a placed level from the outlines that flow/picture.tcl writes, as a small PNG."""

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

STYLES = {
    "macro": (0x7FBF6A, 0),
    "cell": (0x8C8C8C, 0),
    "flop": (0x4E79C4, 0),
    "pin": (0xE0463C, 0),
    "die": (0xFFFFFF, 1),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("outlines")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--max-bytes", type=int, default=300_000)
    args = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("level")
    regions = {kind: db.Region() for kind in STYLES}
    with open(args.outlines) as stream:
        for line in stream:
            kind, *numbers = line.split()
            x0, y0, x1, y1 = map(int, numbers)
            if kind == "pin":
                # Pins are a few nm wide: drawn as marks of one micron so that they show
                x0, x1 = x0 - 500, x1 + 500
                y0, y1 = y0 - 500, y1 + 500
            regions[kind].insert(db.Box(x0, y0, x1, y1))
    die = regions["die"].bbox()
    if die.empty():
        sys.exit("picture: no die in the outlines")

    # Touching cells are merged, so that the picture shows where cells stand rather than each cell
    view = lay.LayoutView()
    index = view.create_layout(True)
    view.active_cellview().layout().assign(layout)
    target = view.active_cellview().layout()
    target_top = target.cell("level")
    for number, (kind, (colour, frame_only)) in enumerate(STYLES.items()):
        layer = target.layer(number + 1, 0)
        shapes = regions[kind] if kind == "die" else regions[kind].merged()
        if kind == "die":
            shapes = db.Region(die)
        target_top.shapes(layer).insert(shapes)
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number + 1}/0@{index + 1}"
        properties.frame_color = colour
        properties.fill_color = colour
        properties.dither_pattern = 1 if frame_only else 0
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.select_cell(target_top.cell_index(), 0)
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.max_hier()

    height = max(1, round(args.width * die.height() / die.width()))
    margin = die.width() // 100
    view.zoom_box(db.DBox(die.enlarged(margin, margin)) * layout.dbu)
    view.save_image_with_options(args.png, args.width, height, 0, 1, 0, db.DBox(die.enlarged(margin, margin)) * layout.dbu, False)

    size = len(open(args.png, "rb").read())
    if size > args.max_bytes:
        sys.exit(f"picture: {args.png} has {size} bytes, more than {args.max_bytes}")
    print(f"picture: {args.png}, {args.width} x {height} pixels, {size} bytes")


if __name__ == "__main__":
    main()
