"""Stream a routed DEF to GDS with the platform's layer map, cells kept as instances.

Usage: python finish_gds.py DEF GDS
"""

import os
import sys

import klayout.db as db

FLOW_HOME = os.environ["FLOW_HOME"]
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")
SRAMS = ["fakeram_256x64", "fakeram7_64x256"]
CELL_GDS = [os.path.join(PLATFORM, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]


def main(def_file, gds_file):
    technology = db.Technology()
    technology.load(os.path.join(PLATFORM, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    lefdef = options.lefdef_config

    # LEF paths are absolute, since the technology file counts relative ones from the DEF's folder
    # and a DEF streamed from elsewhere would lose its vias.
    lefdef.lef_files = [os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")] + [
        os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")
    ] + [os.path.join(PLATFORM, "lef", f"{sram}.lef") for sram in SRAMS]
    lefdef.read_lef_with_def = False

    # Standard cells come from the kit's GDS. The SRAMs have none, so they stay empty cells
    # (black boxes) under their instances.
    lefdef.macro_resolution_mode = 2
    lefdef.macro_layout_files = CELL_GDS

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()

    missing = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.is_empty() and cell.name not in SRAMS:
            missing.append(cell.name)
    if missing:
        sys.exit(f"finish_gds: {len(missing)} cells have no layout, first {missing[0]}")

    # No dates in the library and structure headers, so that a rebuild gives the same bytes
    save_options = db.SaveLayoutOptions()
    save_options.format = "GDS2"
    save_options.gds2_write_timestamps = False
    layout.write(gds_file, save_options)
    print(f"finish_gds: wrote {gds_file}, top cell {top.name}, {layout.cells()} cells")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
