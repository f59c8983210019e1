# GDS merge

import os
import sys

import klayout.db as db


def main():
    def_file, gds_file = sys.argv[1:3]
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    lef = os.path.join(platform, "lef")

    # Take the layer map and reader settings from the platform's technology
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options

    # Give every LEF by its full path, so no via is lost to a relative path
    lef_files = [os.path.join(lef, "asap7_tech_1x_201209.lef")]
    for flavor in ("R", "L", "SL"):
        lef_files.append(os.path.join(lef, f"asap7sc7p5t_28_{flavor}_1x_220121a.lef"))
    for macro in ("fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64", "fakeram7_128x64"):
        lef_files.append(os.path.join(lef, f"{macro}.lef"))
    options.lefdef_config.lef_files = lef_files

    # Draw the cells from their GDS
    # The memory macros have no GDS and stay as empty cells of their size.
    cells = db.Layout()
    for flavor in ("R", "L", "SL"):
        cells.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavor}_220121a.gds"))
    options.lefdef_config.macro_layouts = [cells]

    print(f"merge_gds: reading {def_file}")
    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell is not top)
    print(f"merge_gds: {len(empty)} cells without geometry: {' '.join(empty)}")

    layout.write(gds_file)
    print(f"merge_gds: wrote {gds_file}")


if __name__ == "__main__":
    main()
