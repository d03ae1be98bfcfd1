"""Small PNG of a streamed layout, drawn with the kit's layer colours."""
import argparse

import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("png")
parser.add_argument("--layers", required=True)
parser.add_argument("--width", type=int, default=1000)
args = parser.parse_args()

view = lay.LayoutView()
view.load_layout(args.gds, True)
view.load_layer_props(args.layers)
view.max_hier()
view.zoom_fit()
box = view.active_cellview().cell.dbbox()
height = max(1, round(args.width * box.height() / box.width()))
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.save_image(args.png, args.width, height)
print(f"layout_picture: {args.png} {args.width} x {height}")
