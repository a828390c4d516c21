# ----------------------------------------------------------------------------
# gds.py    Routed DEF streamed out with the cells' layouts
# ----------------------------------------------------------------------------

import fnmatch
import sys

import pya

# ============================================================================
# Inputs
# ============================================================================

# Given with -rd on the command line: def_file, out_file, tech_file,
# lef_files and gds_files (lists separated by spaces) and allow_empty
# (patterns of masters that may stay without layout).
def_file = globals()["def_file"]
out_file = globals()["out_file"]
tech_file = globals()["tech_file"]
lef_files = globals()["lef_files"].split()
gds_files = globals()["gds_files"].split()
allow_empty = globals().get("allow_empty", "").split()


def fail(text):
    print("gds: " + text)
    sys.exit(1)


# ============================================================================
# DEF
# ============================================================================

# The technology file counts its LEF paths from the folder of the DEF, and a
# DEF read from anywhere else loses its vias with no more than a warning. The
# LEF files are therefore named here with their full paths.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print("read %s: top cell %s, %d cells" % (def_file, top.name, layout.cells()))

# ============================================================================
# Cell layouts
# ============================================================================

library_names = set()
for path in gds_files:
    library = pya.Layout()
    library.read(path)
    for cell in library.each_cell():
        library_names.add(cell.name)

# Masters with a layout take the drawn cell. The macros have none and stay
# empty cells, as black boxes, which only the allowed patterns may be.
black_boxes = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.name in library_names:
        cell.clear()
    elif layout.cell(cell.cell_index()).is_proxy() or cell.name.startswith("VIA"):
        continue
    elif any(fnmatch.fnmatch(cell.name, pattern) for pattern in allow_empty):
        black_boxes.append(cell.name)

for path in gds_files:
    layout.read(path)

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.delete()

# ============================================================================
# Checks
# ============================================================================

# Every master placed in the top cell must have shapes, apart from the
# macros that are allowed to stay black boxes.
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.bbox().empty() and not any(fnmatch.fnmatch(cell.name, pattern) for pattern in allow_empty):
        empty.append(cell.name)
if empty:
    fail("%d placed masters have no layout, such as %s" % (len(empty), ", ".join(sorted(empty)[:5])))

# Vias on every signal layer show that the LEF vias were found.
for name in ["V1", "V2", "V3", "V4", "V5", "V6"]:
    info = None
    for index in layout.layer_indexes():
        if layout.get_info(index).name == name:
            info = index
    if info is None:
        fail("no layer %s in the streamed layout" % name)
    count = 0
    shapes = top.begin_shapes_rec(info)
    while not shapes.at_end() and count < 1:
        count += 1
        shapes.next()
    if count == 0:
        fail("no %s shapes in the streamed layout" % name)

print("black boxes: %s" % ", ".join(sorted(black_boxes)))
layout.write(out_file)
print("wrote %s" % out_file)
