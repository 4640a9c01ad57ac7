# klayout -zz -r scripts/def_to_gds.py -rd tech=LYT -rd lefs="A.lef B.lef" -rd gds="A.gds B.gds" -rd allow_empty=REGEX
#   -rd layout_def=IN.def -rd out=OUT.gds
import re
import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.macro_resolution_mode = 2
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(layout_def, options)
top = layout.top_cell()

# cell layouts from the kit, read in place
library = pya.Layout()
for path in gds.split():
    library.read(path)
library_cells = {cell.name: cell for cell in library.each_cell()}

missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index():
        continue
    source = library_cells.get(cell.name)
    if source is None:
        if not re.fullmatch(allow_empty, cell.name) and not cell.name.startswith("VIA") and cell.bbox().empty():
            missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)

if missing:
    raise SystemExit("def_to_gds: no layout for " + " ".join(sorted(missing)))

layout.write(out)
print(f"def_to_gds: {out}, {layout.cells()} cells")
