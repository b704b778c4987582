#!/usr/bin/env python3
"""Render a placed DEF of thurso_rbu to a small PNG with KLayout."""

import argparse
import os
import re

import klayout.db as db
import klayout.lay as lay

PLATFORM_DIR = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
LEFS = [
    "lef/asap7_tech_1x_201209.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram_256x128.lef",
    "lef/fakeram7_64x256.lef",
]

# name, fill colour, frame colour, stipple (-1 solid)
STYLE = [
    ("die", "#ffffff", "#000000", 1),
    ("cells", "#7fa7d9", "#7fa7d9", -1),
    ("flops", "#e0a040", "#e0a040", -1),
    ("macros", "#606060", "#202020", -1),
    ("pins", "#d02020", "#d02020", -1),
]


def read_placement(def_file):
    options = db.LoadLayoutOptions()
    lefdef = db.LEFDEFReaderConfiguration()
    lefdef.lef_files = [os.path.join(PLATFORM_DIR, lef) for lef in LEFS]
    lefdef.read_lef_with_def = False
    lefdef.macro_resolution_mode = 1
    lefdef.produce_cell_outlines = True
    lefdef.cell_outline_layer = "OUTLINE (999/0)"
    options.lefdef_config = lefdef
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def die_polygon(def_file, dbu):
    with open(def_file) as text:
        for line in text:
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                points = [db.Point(x, y) for x, y in zip(numbers[0::2], numbers[1::2])]
                if len(points) == 2:
                    return db.Polygon(db.Box(points[0], points[1]))
                return db.Polygon(points)
    raise SystemExit(f"layout_image: no DIEAREA in {def_file}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    placed = read_placement(args.def_file)
    top = placed.top_cell()

    picture = db.Layout()
    picture.dbu = placed.dbu
    canvas = picture.create_cell("thurso_rbu")
    layers = {name: picture.layer(index, 0, name) for index, (name, *_) in enumerate(STYLE)}
    def_scale = 1.0
    with open(args.def_file) as text:
        for line in text:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                def_scale = 1.0 / (int(match.group(1)) * placed.dbu)
                break
    canvas.shapes(layers["die"]).insert(die_polygon(args.def_file, placed.dbu).transformed(db.ICplxTrans(def_scale)))

    outline = placed.layer(999, 0)
    for instance in top.each_inst():
        name = instance.cell.name
        box = instance.bbox_per_layer(outline)
        if box.empty():
            # a via or anything else without a LEF outline
            continue
        if name.startswith("fakeram"):
            canvas.shapes(layers["macros"]).insert(box)
        elif name.startswith("SDF"):
            canvas.shapes(layers["flops"]).insert(box)
        elif not name.startswith("TAPCELL"):
            canvas.shapes(layers["cells"]).insert(box)
    for layer_info in placed.layer_infos():
        if re.match(r"^M[4-7]\.PIN", layer_info.name.upper()):
            for shape in top.shapes(placed.layer(layer_info)).each():
                canvas.shapes(layers["pins"]).insert(shape.bbox().enlarged(300, 300))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(picture)
    view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
    view.clear_layers()
    for name, fill, frame, stipple in STYLE:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{STYLE.index((name, fill, frame, stipple))}/0@{index + 1}"
        properties.name = name
        properties.fill_color = int(fill[1:], 16)
        properties.frame_color = int(frame[1:], 16)
        properties.dither_pattern = stipple if stipple >= 0 else 0
        properties.width = 2 if name == "die" else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    box = view.box()
    view.save_image(args.png, args.width, int(args.width * box.height() / box.width()))


if __name__ == "__main__":
    main()
