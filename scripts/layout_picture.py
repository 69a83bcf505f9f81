#!/usr/bin/env python3
#------------------------------------------------------------------------------
# layout_picture.py  Small PNG of a placed or routed DEF
#------------------------------------------------------------------------------
import argparse
import os

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png_file")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--width", type=int, default=480)
args = parser.parse_args()

# Layout from DEF with the technology and cell LEFs
options = db.LoadLayoutOptions()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = args.lef
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(args.def_file, options, True)
view.max_hier()
view.add_missing_layers()
view.zoom_fit()

# Height follows the die's aspect ratio
box = view.cellview(index).cell.dbbox()
height = max(64, int(args.width * box.height() / box.width()))
view.save_image(args.png_file, args.width, height)
print(f"wrote {args.png_file} ({args.width} x {height})")
