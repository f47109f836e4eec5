#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay


def fail(message):
    sys.exit(f"gds_image: {message}")


def blend(colour, background, strength):
    channels = []
    for shift in (16, 8, 0):
        front, back = (colour >> shift) & 255, (background >> shift) & 255
        channels.append(round(back + (front - back) * strength) << shift)
    return sum(channels)


def add_layer(view, layer, fill, frame, width=1, pattern=0):
    props = lay.LayerPropertiesNode()
    props.source = f"{layer.layer}/{layer.datatype}@1" if layer.name == "" else f"{layer.name}@1"
    props.fill_color, props.frame_color = fill, frame
    props.dither_pattern = pattern
    props.width = width
    view.insert_layer(view.end_layers(), props)


def main():
    parser = argparse.ArgumentParser(description="PNG of a routed GDS, drawn with KLayout")
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=900, help="image width in pixels")
    parser.add_argument("--top", default="tpf", help="top cell")
    parser.add_argument("--macro", action="append",
                        help="macro cell to outline, repeatable (default: the bank and both SRAMs)")
    parser.add_argument("--top-metal", type=int, default=7, help="highest metal drawn")
    parser.add_argument("--dim", type=float, default=1.0,
                        help="strength of the routing colours (1 full, 0.25 pale)")
    parser.add_argument("--outlines", action="store_true",
                        help="draw the macro outlines on a white background")
    args = parser.parse_args()
    macros = args.macro or ["tpf_bank", "fakeram_256x128", "fakeram7_256x32"]

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    lyt = os.path.join(platform, "KLayout", "asap7.lyt")
    if not os.path.exists(args.gds):
        fail(f"no {args.gds}")
    if not os.path.exists(lyt):
        fail(f"no technology file {lyt}")
    with open(lyt) as file:
        layer_map = {name: (int(layer), int(datatype)) for name, layer, datatype
                     in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", file.read())}

    # LOAD AND CHECK CELLS
    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    layout = view.cellview(0).layout()
    top = layout.cell(args.top)
    if top is None or top.parent_cells() > 0:
        fail(f"no top cell {args.top} in {args.gds}")
    view.select_cell(top.cell_index(), 0)

    # SRAM views are empty in the GDS, so their outline is the SIZE of the kit's LEF.
    sizes = {}
    for name in macros:
        cell = layout.cell(name)
        if cell is None or cell.cell_index() not in top.called_cells():
            fail(f"no macro {name} below {args.top}")
        if not cell.bbox().empty():
            sizes[cell.cell_index()] = cell.bbox()
            continue
        lef = os.path.join(platform, "lef", f"{name}.lef")
        size = None
        if os.path.exists(lef):
            with open(lef) as file:
                size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", file.read())
        if size is None:
            fail(f"macro {name} is empty and has no SIZE in {lef}")
        extent = db.DBox(0, 0, float(size[1]), float(size[2]))
        sizes[cell.cell_index()] = extent.to_itype(layout.dbu)

    # ROUTING LAYERS
    background = 0xffffff if args.outlines else 0x000000
    colours = [0x606060, 0x3060ff, 0xff4040, 0x40c040, 0xffa020, 0x20c0c0, 0xd040d0, 0x8080ff,
               0xc0c040]
    view.set_config("background-color", f"#{background:06x}")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    view.clear_layers()
    for metal in range(1, min(args.top_metal, 9) + 1):
        colour = blend(colours[metal - 1], background, args.dim)
        for suffix in ("", ".PIN"):
            layer, datatype = layer_map[f"M{metal}{suffix}"]
            add_layer(view, db.LayerInfo(layer, datatype), colour, colour)

    # MACRO OUTLINES
    if args.outlines:
        outline = layout.layer(db.LayerInfo("macro_outline"))
        top.shapes(outline).insert(top.bbox())
        sram = layout.layer(db.LayerInfo("sram_outline"))
        walk = top.begin_instances_rec()
        while not walk.at_end():
            index = walk.inst_cell().cell_index()
            if index in sizes:
                shape = sizes[index].transformed(walk.trans() * walk.inst_trans())
                kind = sram if layout.cell(index).is_leaf() else outline
                top.shapes(kind).insert(shape)
            walk.next()
        add_layer(view, db.LayerInfo("sram_outline"), 0xb8b8b8, 0x202020, 2)
        add_layer(view, db.LayerInfo("macro_outline"), 0x000000, 0x000000, 3, 1)

    # RENDER
    view.max_hier()
    box = top.dbbox()
    frame = box.enlarged(box.width() / 100, box.width() / 100)
    height = round(args.width * frame.height() / frame.width())
    view.save_image_with_options(args.png, args.width, height, 0, 2, 0, frame, False)
    print(f"gds_image: {args.png}, {args.width} x {height} px, "
          f"{box.width():.1f} x {box.height():.1f} um")


if __name__ == "__main__":
    main()
