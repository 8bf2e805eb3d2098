#!/usr/bin/env python3
"""Draws a placed or routed DEF of one level as a small PNG."""

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay


# Cells as grey outlines, macros and partitions by their M4 obstruction, then
# pins and placement blockages.
STYLE = {
    "OUTLINE": (0xd8d8d8, 0x909090, 0),
    "M4.OBS": (0x4a78c8, 0x1f3f7a, 0),
    "PLACEMENT_BLK": (0xf0a030, 0xc07010, 5),
    "M4.PIN": (0xd02020, 0xd02020, 0),
    "M5.PIN": (0xd02020, 0xd02020, 0),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--lef", action="append", default=[],
                        help="extra LEF, such as a partition's abstract")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--mark", help="file of instance names to draw in red")
    parser.add_argument("--window", type=float, nargs=4, metavar=("X1", "Y1", "X2", "Y2"),
                        help="part of the layout to draw, in um")
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    for flavor in ("R", "L", "SL"):
        lefs.append(os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavor}_1x_220121a.lef"))
    for macro in ("fakeram_256x128", "fakeram7_256x34", "fakeregfile_64x64"):
        lefs.append(os.path.join(platform, "lef", f"{macro}.lef"))
    lefs += [os.path.abspath(path) for path in args.lef]
    missing = [path for path in lefs + [args.def_file] + ([args.mark] if args.mark else [])
               if not os.path.exists(path)]
    if missing:
        sys.exit(f"layout_picture: missing {', '.join(missing)}")

    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.macro_resolution_mode = 1
    lefdef.lef_files = lefs
    lefdef.read_lef_with_def = False
    lefdef.produce_cell_outlines = True
    lefdef.produce_placement_blockages = True
    lefdef.instance_property_name = "instance"

    view = lay.LayoutView(True)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(args.def_file, options, True)
    view.clear_layers()
    layout = view.active_cellview().layout()

    # Fill, decap and tap cells cover every free site after routing and would hide the logic.
    top = layout.top_cell()
    fill = [inst for inst in top.each_inst() if inst.cell.name.startswith(("FILLER", "DECAP", "TAPCELL"))]
    for inst in fill:
        inst.delete()
    for index in layout.layer_indexes():
        name = layout.get_info(index).name
        if name in STYLE:
            fill, frame, pattern = STYLE[name]
            node = lay.LayerPropertiesNode()
            node.source = f"{layout.get_info(index).layer}/{layout.get_info(index).datatype}@1"
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = pattern
            view.insert_layer(view.end_layers(), node)
    # Marked instances as red boxes on a layer of their own.
    if args.mark:
        names = {line.split()[0] for line in open(args.mark) if line.strip()}
        marked = layout.layer(db.LayerInfo(1000, 0, "MARK"))
        found = set()
        for inst in top.each_inst():
            name = inst.property("instance")
            if name in names:
                top.shapes(marked).insert(inst.bbox())
                found.add(name)
        if found != names:
            sys.exit(f"layout_picture: not in the layout: {', '.join(sorted(names - found))}")
        node = lay.LayerPropertiesNode()
        node.source = "1000/0@1"
        node.fill_color = 0xe02020
        node.frame_color = 0x900000
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    box = top.dbbox()
    if args.window:
        box = db.DBox(*args.window)
        view.zoom_box(box)
    else:
        view.zoom_fit()

    height = max(1, int(args.width * box.height() / box.width()))
    view.save_image(args.png_file, args.width, height)
    print(f"layout_picture: {args.png_file} ({args.width} x {height})")


if __name__ == "__main__":
    main()
