# ============================================================================
# layout_picture.py : small picture of a merged GDS
# ============================================================================
"""Draws a level's GDS into a PNG for the README, with M1, M2 and the
M8 and M9 power mesh left out so that the macros and the wiring of each
region stand out.

Run with a Python that has KLayout's module:
    $PYTHON_EXE scripts/layout_picture.py build/a2a_top/final.gds doc/layout.png
"""

import sys

import klayout.db as db
import klayout.lay as lay

# ASAP7 layer numbers of M3 to M7, and the cell outlines
SHOWN = {
    30: "#30a060",   # M3
    40: "#c09030",   # M4
    50: "#b040b0",   # M5
    60: "#40b0c0",   # M6
    70: "#c04040",   # M7
    235: "#ffffff",  # outlines
}

WIDTH = 560


def main():
    source, target = sys.argv[1], sys.argv[2]
    view = lay.LayoutView()
    view.load_layout(source, True)
    view.max_hier()
    view.clear_layers()

    layout = view.active_cellview().layout()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in SHOWN or info.datatype != 0:
            continue
        properties = lay.LayerPropertiesNode()
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = int(SHOWN[info.layer][1:], 16)
        properties.frame_color = int(SHOWN[info.layer][1:], 16)
        properties.dither_pattern = 1
        view.insert_layer(view.end_layers(), properties)

    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.zoom_fit()

    box = layout.top_cell().dbbox()
    height = int(WIDTH * box.height() / box.width())
    view.save_image(target, WIDTH, height)


if __name__ == "__main__":
    main()
