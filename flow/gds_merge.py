import argparse
import os
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser(description="Merges the layouts of cells and macros into a routed DEF.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology with the DEF layer map")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[])
args = parser.parse_args()

# The LEF views give the cells their sizes, so that mirrored macros land where the DEF puts them,
# and every cell that the LEF marks FOREIGN takes its layout from the GDS files. The layer map of
# the technology puts the DEF's wires, vias and pins on the kit's layers.
technology = kdb.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(name) for name in args.lef]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 0
options.lefdef_config.macro_layout_files = [os.path.abspath(name) for name in args.gds]
options.lefdef_config.produce_placement_blockages = False

layout = kdb.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()
print(f"{top.name}: {len(list(top.each_inst()))} instances from the DEF")

used = {layout.cell(index).name for index in top.called_cells()}

# cells of the GDS files that the design does not place
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# A cell that takes its LEF outline in place of a layout fails, so every placed cell must hold the
# same shapes as in the GDS file that provides it.
def shape_count(layout, cell):
    return sum(cell.shapes(index).size() for index in layout.layer_indexes())

provided = {}
for name in args.gds:
    library = kdb.Layout()
    library.read(name)
    for cell in library.each_cell():
        provided[cell.name] = shape_count(library, cell)
# Two SRAM files hold cells of the same name, and the second copy of each is read as NAME$1.
def source_name(name):
    return name.split("$")[0]

vias = {name for name in used if source_name(name) not in provided and name.upper().startswith("VIA")}
wrong = sorted(name for name in used - vias if source_name(name) not in provided
               or shape_count(layout, layout.cell(name)) != provided[source_name(name)])
if wrong:
    print(f"error: {len(wrong)} placed cells differ from the GDS files: {', '.join(wrong[:20])}")
    sys.exit(1)
print(f"{len(used) - len(vias)} placed cells match the GDS files, {len(vias)} vias from the DEF")

# Pin shapes of the SRAMs and of the block's own pins are on the pin datatype alone, so that a wire
# drawn to them would end short of drawn metal. They are copied to the drawing datatype.
placed = {instance.cell.name for instance in top.each_inst()}
macros = [layout.cell(name) for name in placed if name.startswith("sky130_sram_")]
copied = 0
for cell in macros + [top]:
    for metal in range(67, 73):
        source = layout.find_layer(metal, 16)
        if source is None:
            continue
        target = layout.layer(metal, 20)
        shapes = cell.shapes(source)
        copied += shapes.size()
        cell.shapes(target).insert(shapes)
print(f"copied {copied} pin shapes to the drawing datatype in {len(macros)} macros and the top")

layout.write(args.out)
print(f"wrote {args.out}: {len(used)} cells under {top.name}")
