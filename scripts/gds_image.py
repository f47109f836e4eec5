#!/usr/bin/env python3
"""Writes a PNG of a GDS for the README and the run records.

Usage: gds_image.py GDS PNG [WIDTH]
The kit's layer properties from the flow give the colours; M1 to M7 are shown. Run with a Python
that has the klayout module.
"""
import os
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    gds, png = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 900
    lyp = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                       "platforms", "asap7", "KLayout", "asap7.lyp")
    if not os.path.exists(gds):
        sys.exit(f"gds_image: no {gds}")
    view = lay.LayoutView()
    view.load_layout(gds, True)
    if os.path.exists(lyp):
        view.load_layer_props(lyp)
    else:
        sys.exit(f"gds_image: no layer properties {lyp}")
    # Only the routing layers M1 to M7 (GDS layers 19, 20, 30 to 70,
    # datatype 0) are shown, each in a solid colour of its own; the mesh,
    # fill and outlines would cover them.
    colours = {(19, 0): 0x606060, (20, 0): 0x3060ff, (30, 0): 0xff4040,
               (40, 0): 0x40c040, (50, 0): 0xffa020, (60, 0): 0x20c0c0,
               (70, 0): 0xd040d0}
    it = view.begin_layers()
    while not it.at_end():
        props = it.current()
        key = (props.source_layer, props.source_datatype)
        props.visible = key in colours
        if key in colours:
            props.fill_color = colours[key]
            props.frame_color = colours[key]
            props.dither_pattern = 0
        view.set_layer_properties(it, props)
        it.next()
    view.max_hier()
    view.zoom_fit()
    layout = view.cellview(0).layout()
    box = view.cellview(0).cell.dbbox()
    height = int(width * box.height() / box.width())
    view.save_image(png, width, height)
    print(f"gds_image: {png}, {width} x {height} px, {box.width():.1f} x {box.height():.1f} um")


if __name__ == "__main__":
    main()
