# GDS MERGE
# The DEF is read with every macro left empty, and each is then filled from the cell library's GDS.
# The file names come from klayout -rd: def_file, lef_files, gds_files, tech_file and out_file.
import sys
import pya

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

library = pya.Layout()
for path in gds_files.split():
    library.read(path)

missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if not (cell.is_empty() or cell.is_ghost_cell()):
        continue
    source = library.cell(cell.name)
    if source is None:
        missing.append(cell.name)
        continue
    cell.copy_tree(source)

if missing:
    sys.stderr.write("gds: no layout for " + " ".join(sorted(missing)) + "\n")
    sys.exit(1)

layout.write(out_file)
print("gds: wrote %s with %d cells" % (out_file, layout.cells()))
