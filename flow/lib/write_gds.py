import os
import sys

import klayout.db as db


def main():
    def_file, gds_file = sys.argv[1], sys.argv[2]
    lefs = [os.environ["TECH_LEF"], os.environ["CELL_LEF"]] + os.environ["MACRO_LEFS"].split()
    cell_gds = os.environ["CELL_GDS"].split()

    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.lef_files = lefs
    lefdef.map_file = os.environ["LAYER_MAP"]
    lefdef.dbu = 0.001
    lefdef.produce_cell_outlines = False
    lefdef.read_lef_with_def = False
    lefdef.macro_resolution_mode = 1

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()

    # The DEF gives each cell as an empty frame, so the drawn cells are read in and take their place.
    for path in cell_gds:
        library = db.Layout()
        library.read(path)
        for cell in library.each_cell():
            target = layout.cell(cell.name)
            if target is None or target.cell_index() == top.cell_index():
                continue
            target.clear()
            target.copy_tree(cell)

    # every cell that the DEF places needs a drawing; cells inside a macro's own layout may be empty
    placed = {instance.cell.name for instance in top.each_inst()}
    vias = {cell.name for cell in layout.each_cell() if cell.name.lower().startswith("via") or "_via" in cell.name.lower()}
    missing = [name for name in placed - vias if layout.cell(name).is_empty()]
    if missing:
        print("gds: no layout for " + " ".join(sorted(missing)[:20]))
        sys.exit(1)

    # without timestamps, so that the same database always streams to the same file
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(gds_file, save)
    print(f"gds: {gds_file} from {def_file}, {layout.cells()} cells")


main()
