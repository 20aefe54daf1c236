import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Masks that a change in metal alone may touch. Every other kit layer is a base layer,
# the contact (Cont) and everything below Metal1 among them.
METAL_LAYERS = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
                "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
BASE_EXAMPLES = ["Activ", "GatPoly", "Cont", "nSD", "pSD", "NWell", "PWell", "ThickGateOx", "SalBlock",
                 "PolyRes", "nBuLay"]
ROW_HEIGHT = 3.78
FILLER_PREFIX = "sg13g2_fill_"


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_layer_table(path):
    if not os.path.isfile(path):
        fail(f"no layer table {path}")
    names = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        name = properties.findtext("name")
        source = properties.findtext("source") or ""
        match = re.match(r"\s*(\d+)/(\d+)", source)
        if name and match:
            names.setdefault((int(match.group(1)), int(match.group(2))), name)
    if not names:
        fail(f"the layer table {path} names no layer")
    return names


def metal_numbers(names):
    numbers = {}
    for (layer, _), name in names.items():
        mask = name.split(".")[0]
        if mask in METAL_LAYERS:
            numbers[layer] = mask
    missing = [mask for mask in METAL_LAYERS if mask not in numbers.values()]
    if missing:
        fail(f"the layer table has no {', '.join(missing)}")
    return numbers


def read_gds(path):
    if not os.path.isfile(path):
        fail(f"no GDS {path}")
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


# Cells that carry base-layer shapes, in themselves or below.
def base_cells(layout, metals):
    base_layers = [index for index in layout.layer_indexes() if layout.get_info(index).layer not in metals]
    carrying = set()
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        if any(not cell.shapes(layer).is_empty() for layer in base_layers) \
                or any(child in carrying for child in cell.each_child_cell()):
            carrying.add(index)
    return {layout.cell(index).name for index in carrying}


def placements(layout, top):
    names = {cell.cell_index(): cell.name for cell in layout.each_cell()}
    counts = collections.Counter()
    for inst in top.each_inst():
        array = None
        if inst.is_regular_array():
            array = (inst.da.to_s(), inst.db.to_s(), inst.na, inst.nb)
        counts[(names[inst.cell_index], inst.dcplx_trans.to_s(), array)] += 1
    return counts


# Labels are no mask content and are left out of the XOR, so they are compared apart.
def label_layers(layout):
    layers = set()
    for index in layout.layer_indexes():
        if any(not cell.shapes(index).is_empty() and any(True for _ in cell.shapes(index).each(db.Shapes.STexts))
               for cell in layout.each_cell()):
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))
    return layers


def labels_of(layout, top, layer, datatype):
    shapes = top.begin_shapes_rec(layout.layer(layer, datatype))
    shapes.shape_flags = db.Shapes.STexts
    labels = collections.Counter()
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        labels[(text.string, text.x, text.y)] += 1
        shapes.next()
    return labels


def move_filler(arguments):
    layout, top = read_gds(arguments.base)
    for inst in top.each_inst():
        if inst.cell.name.startswith(FILLER_PREFIX) and not inst.is_regular_array():
            before = inst.dcplx_trans
            inst.dcplx_trans = db.DCplxTrans(db.DVector(0, ROW_HEIGHT)) * before
            print(f"moved {inst.cell.name} from {before} to {inst.dcplx_trans}, one row north")
            break
    else:
        fail(f"{arguments.base} has no {FILLER_PREFIX}* instance in its top cell")
    os.makedirs(os.path.dirname(os.path.abspath(arguments.move_filler)), exist_ok=True)
    layout.write(arguments.move_filler)
    print(f"wrote {arguments.move_filler}")


def compare(arguments):
    start = time.time()
    names = read_layer_table(arguments.layers)
    metals = metal_numbers(names)
    base, base_top = read_gds(arguments.base)
    eco, eco_top = read_gds(arguments.eco)
    print(f"base {arguments.base}: top {base_top.name}, {base.cells()} cells, {base_top.child_instances()} instances")
    print(f"eco  {arguments.eco}: top {eco_top.name}, {eco.cells()} cells, {eco_top.child_instances()} instances")
    failures = []

    # LAYER CLASSES
    print("metal and via layers: " + " ".join(METAL_LAYERS))
    present = sorted({names.get((info.layer, info.datatype), "").split(".")[0]
                      for layout in (base, eco) for info in (layout.get_info(i) for i in layout.layer_indexes())
                      if info.layer not in metals} - {""})
    print(f"base layers: every other kit layer ({' '.join(BASE_EXAMPLES)} ...), in these files: {' '.join(present)}")

    # STRUCTURE
    if base_top.name != eco_top.name:
        failures.append(f"top cell {base_top.name} became {eco_top.name}")
    if abs(base.dbu - eco.dbu) > 1e-12:
        failures.append(f"database unit {base.dbu} became {eco.dbu}")
    base_carrying = base_cells(base, metals)
    eco_carrying = base_cells(eco, metals)
    base_names = {cell.name for cell in base.each_cell()}
    eco_names = {cell.name for cell in eco.each_cell()}
    for label, only, carrying in (("base", base_names - eco_names, base_carrying),
                                  ("eco", eco_names - base_names, eco_carrying)):
        with_base = sorted(only & carrying)
        print(f"cells only in {label}: {len(only)}, {len(with_base)} of them with base layers"
              + (f" ({', '.join(sorted(only)[:5])}{' ...' if len(only) > 5 else ''})" if only else ""))
        if with_base:
            failures.append(f"cells with base layers only in {label}: {', '.join(with_base[:5])}")

    base_places = placements(base, base_top)
    eco_places = placements(eco, eco_top)
    for label, gone, carrying in (("base", base_places - eco_places, base_carrying),
                                  ("eco", eco_places - base_places, eco_carrying)):
        cells = sum(count for key, count in gone.items() if key[0] in carrying)
        other = sum(gone.values()) - cells
        print(f"top instances only in {label}: {cells} of cells with base layers, {other} of metal and via cells")
        for key in [key for key in gone if key[0] in carrying][:5]:
            print(f"  {key[0]} {key[1]}" + (f" array {key[2]}" if key[2] else ""))
        if cells:
            failures.append(f"{cells} placements of cells with base layers only in {label}")
    structure_time = time.time() - start

    # LAYERS
    # Exact XOR of each layer of the flattened top cell, in deep mode, which works cell by cell
    # where it can and keeps the run to minutes on this die.
    store = db.DeepShapeStore()
    store.threads = arguments.threads
    keys = sorted({(info.layer, info.datatype) for layout in (base, eco)
                   for info in (layout.get_info(i) for i in layout.layer_indexes())})
    labelled = label_layers(base) | label_layers(eco)
    rows = []
    for layer, datatype in keys:
        name = names.get((layer, datatype), f"{layer}/{datatype}")
        kind = "metal" if layer in metals else "base"
        # A layer missing from one file is made there, empty, so both regions stay deep.
        first, second = (db.Region(top.begin_shapes_rec(layout.layer(layer, datatype)), store)
                         for layout, top in ((base, base_top), (eco, eco_top)))
        difference = first ^ second
        gds = f"{layer}/{datatype}"
        labels = ""
        if (layer, datatype) in labelled and \
                labels_of(base, base_top, layer, datatype) != labels_of(eco, eco_top, layer, datatype):
            labels = ", labels differ (no mask)"
        if difference.is_empty():
            print(f"{name:24} {gds:8} {kind:5} same{labels}")
            continue
        polygons = difference.count()
        area = difference.area() * base.dbu * base.dbu
        print(f"{name:24} {gds:8} {kind:5} differs: {polygons} polygons, {area:.3f} um2{labels}")
        rows.append((name.split(".")[0], name, f"{layer}/{datatype}", kind, polygons, area))
        if kind == "base":
            failures.append(f"base layer {name} ({layer}/{datatype}) differs: {polygons} polygons, {area:.3f} um2")
    layer_time = time.time() - start - structure_time

    # TABLE
    os.makedirs(os.path.dirname(os.path.abspath(arguments.table)), exist_ok=True)
    with open(arguments.table, "w") as table:
        table.write("mask\tlayer\tgds\tclass\tpolygons\tarea_um2\n")
        for row in rows:
            table.write("\t".join(str(field) for field in row[:5]) + f"\t{row[5]:.3f}\n")
    masks = sorted({row[0] for row in rows},
                   key=lambda mask: (1, METAL_LAYERS.index(mask), "") if mask in METAL_LAYERS else (0, 0, mask))
    print(f"masks to make again: {' '.join(masks) if masks else 'none'} (table {arguments.table})")
    print(f"{len(keys)} layers compared, {len(rows)} differ, structure {structure_time:.1f} s, "
          f"layers {layer_time:.1f} s, total {time.time() - start:.1f} s")
    for message in failures:
        print(f"FAIL {message}")
    if failures:
        sys.exit(1)
    print("PASS no base layer differs")


parser = argparse.ArgumentParser(description="Compare the masks of two GDS files layer by layer.")
parser.add_argument("--base", required=True)
mode = parser.add_mutually_exclusive_group(required=True)
mode.add_argument("--eco", help="GDS compared with the base")
mode.add_argument("--move-filler", metavar="GDS", help="write a copy of the base with one filler moved")
parser.add_argument("--layers", default=os.path.join(os.environ.get("PDK_ROOT", ""),
                                                     "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
parser.add_argument("--table", default="masks.tsv")
parser.add_argument("--threads", type=int, default=4)
arguments = parser.parse_args()
if arguments.move_filler:
    move_filler(arguments)
else:
    compare(arguments)
