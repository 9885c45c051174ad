#!/usr/bin/env python3
import argparse
import glob
import os
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description='Render a DEF of the slice with its LEF views to a PNG for run records.')
parser.add_argument("def_file")
parser.add_argument("png_file")
parser.add_argument("--width", type=int, default=1400)
parser.add_argument("--show", default="",
                    help="a regular expression: only layers whose name in the kit's layer properties matches it are drawn "
                         "(for a GDS, for example 'M[2-7] drawing' for the routing)")
args = parser.parse_args()

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
for flavour in ("R", "L", "SL"):
    lefs += glob.glob(os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_*.lef"))
lefs += [os.path.join(platform, "lef", name) for name in ("fakeram_256x128.lef", "fakeram7_256x32.lef")]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(args.def_file, options, True)
view.max_hier()
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.add_missing_layers()
if args.show:
    pattern = re.compile(args.show)
    shown = 0
    layer = view.begin_layers()
    while not layer.at_end():
        props = layer.current()
        props.visible = bool(pattern.search(props.name or ""))
        shown += props.visible
        layer.next()
    if shown == 0:
        raise SystemExit(f"layout picture FAIL: no layer name matches {args.show!r}")
view.zoom_fit()
box = view.cellview(index).layout().top_cell().dbbox()
height = int(args.width * box.height() / max(box.width(), 1e-9))
view.save_image(args.png_file, args.width, height)
print(f"wrote {args.png_file}")
