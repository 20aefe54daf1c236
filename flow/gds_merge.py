import os
import sys

import klayout.db as db


def env_list(name):
    value = os.environ.get(name, "").split()
    if not value:
        sys.exit(f"gds_merge: {name} is empty")
    for path in value:
        if not os.path.isfile(path):
            sys.exit(f"gds_merge: {path} from {name} does not exist")
    return value


def main():
    def_file = os.environ["MERGE_DEF"]
    gds_out = os.environ["MERGE_GDS"]
    top = os.environ["MERGE_TOP"]
    lefs = env_list("MERGE_LEFS")
    cell_gds = env_list("MERGE_CELL_GDS")
    layer_map = env_list("MERGE_LAYER_MAP")[0]
    if not os.path.isfile(def_file):
        sys.exit(f"gds_merge: {def_file} does not exist")

    # LEF AND DEF
    # LEF paths are absolute, so the vias do not depend on the folder of the DEF.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in lefs]
    config.read_lef_with_def = False
    config.map_file = os.path.abspath(layer_map)
    config.dbu = 0.001
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_obstructions = False
    config.produce_blockages = False
    layout = db.Layout()
    layout.read(def_file, options)

    top_cell = layout.cell(top)
    if top_cell is None:
        sys.exit(f"gds_merge: the DEF has no cell {top}")

    # CELL LAYOUTS
    # The abstracts that the LEF gave are emptied, and the kit's layouts are read into them.
    masters = set()
    for cell in layout.each_cell():
        if cell.cell_index() == top_cell.cell_index() or cell.name.startswith("VIA_"):
            continue
        masters.add(cell.name)
        cell.clear()
    for path in cell_gds:
        layout.read(path)

    # The kit's libraries bring cells that the design does not use.
    for cell in list(layout.top_cells()):
        if cell.name != top:
            layout.prune_cell(cell.cell_index(), -1)

    missing = sorted(name for name in masters
                     if layout.cell(name) is not None and layout.cell(name).is_empty()
                     and not layout.cell(name).child_cells())
    if missing:
        sys.exit(f"gds_merge: no layout for {', '.join(missing)}")

    # TOP CELL
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        sys.exit(f"gds_merge: top cells are {tops}, not {top}")

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    layout.write(gds_out, save)
    print(f"gds_merge: {gds_out}, top {top}, {len(masters)} masters")


if __name__ == "__main__":
    main()
