# ============================================================================
# gds_merge.py : final DEF streamed out with cell and block GDS
# ============================================================================

import argparse
import os
import re
import sys

import klayout.db as db


def platform_files(platform):
    lef = os.path.join(platform, "lef")
    gds = os.path.join(platform, "gds")
    tech_lef = os.path.join(lef, "asap7_tech_1x_201209.lef")
    cell_lefs = [os.path.join(lef, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    cell_gds = [os.path.join(gds, f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]
    return tech_lef, cell_lefs, cell_gds


def main():
    parser = argparse.ArgumentParser(description="Stream a level's final DEF to GDS.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--stage", default="final")
    # The kit's fake memories ship without layout, and stay empty cells
    # that sign-off reads as black boxes.
    parser.add_argument("--allow-empty", default=r"fake.*")
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    tech_lef, cell_lefs, cell_gds = platform_files(platform)
    macros = os.environ.get("LEVEL_MACROS", "").split()
    blocks = os.environ.get("LEVEL_BLOCKS", "").split()
    macro_lefs = [os.path.join(platform, "lef", f"{macro}.lef") for macro in macros]
    macro_gds = [path for path in (os.path.join(platform, "gds", f"{macro}.gds") for macro in macros)
                 if os.path.exists(path)]
    block_lefs = [os.path.join(args.build, block, "abstract", f"{block}.lef") for block in blocks]
    block_gds = [os.path.join(args.build, block, "final.gds") for block in blocks]
    def_file = os.path.join(args.build, args.level, f"{args.stage}.def")

    for path in [tech_lef, def_file, *cell_lefs, *cell_gds, *macro_lefs, *block_lefs, *block_gds]:
        if not os.path.exists(path):
            sys.exit(f"gds_merge: missing {path}")

    # Layer map of the platform
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in [tech_lef, *cell_lefs, *macro_lefs, *block_lefs]]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()
    if top.name != args.level:
        sys.exit(f"gds_merge: the DEF's top cell is {top.name}, not {args.level}")

    # Hardened blocks first, so that the cells they share with the level
    # are taken once.
    stream = db.LoadLayoutOptions()
    stream.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in [*block_gds, *macro_gds, *cell_gds]:
        layout.read(path, stream)
        print(f"read {path}")

    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    # Cells that no GDS supplied
    allowed = re.compile(args.allow_empty)
    empty = []
    for cell in layout.each_cell():
        if cell.is_ghost_cell():
            if not allowed.fullmatch(cell.name):
                empty.append(cell.name)
            cell.ghost_cell = False
    if empty:
        sys.exit(f"gds_merge: no layout for {len(empty)} cells: {' '.join(sorted(empty)[:20])}")

    layout.write(args.out)

    box = top.dbbox()
    print(f"top {top.name}: {box.width():.3f} x {box.height():.3f} um, "
          f"{layout.cells()} cells, {os.path.getsize(args.out) / 1e6:.1f} MB")


if __name__ == "__main__":
    main()
