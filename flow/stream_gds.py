# GDS of a routed DEF: cells and blocks from their own GDS, layers by the
# platform's map. Run by KLayout: klayout -b -r stream_gds.py -rd NAME=VALUE ...
#   tech       the platform's .lyt, whose LEF/DEF layer map is used
#   def_file   the routed DEF
#   lefs       technology LEF first, then cell and macro LEFs
#   gds_files  the cells' and blocks' GDS
#   top        the design's name
#   blackboxes regular expression of the macros that have no layout
#   out        the GDS to write

import re
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# The LEF reader gave every cell its abstract. Those are emptied so that the
# GDS fills them; the vias that the DEF made stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files.split():
    layout.read(path)

streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(top).copy_tree(layout.cell(top))

errors = 0
allowed = re.compile(blackboxes) if blackboxes else None
for cell in streamed.each_cell():
    if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
        print(f"error: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"error: cell {cell.name} is placed nowhere")
        errors += 1
if errors:
    sys.exit(1)

# no time stamps, so that the same layout gives the same file
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
streamed.write(out, options)
print(f"wrote {out}: {sum(1 for _ in streamed.each_cell())} cells")
