import os
import sys
import pya


def stop(message):
    # klayout -r ends with status 0 on SystemExit, so the stream leaves with an explicit failure.
    sys.stderr.write(f"stream: {message}\n")
    sys.stderr.flush()
    os._exit(1)


# INPUTS
# Given with -rd: def_file, gds_file, macro_lefs and macro_gds (space-separated lists) and outline_cells, the
# masters that have no layout in the kit and stay empty in the GDS.
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
tech_lef = os.path.join(platform_dir, "lef", "asap7_tech_1x_201209.lef")
flavours = ["L", "SL"]
cell_lefs = [os.path.join(platform_dir, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in flavours]
cell_gds = [os.path.join(platform_dir, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds") for flavour in flavours]
macro_lefs = [os.path.abspath(path) for path in macro_lefs.split()] if "macro_lefs" in globals() else []
macro_gds = [os.path.abspath(path) for path in macro_gds.split()] if "macro_gds" in globals() else []
outline_cells = set(outline_cells.split()) if "outline_cells" in globals() else set()

# LAYER MAP
# The platform's technology gives the layer map, with the LEF paths made absolute, since the technology counts
# them from the DEF's folder and a miss drops the signal vias with a warning only.
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [tech_lef] + cell_lefs + macro_lefs
config.read_lef_with_def = False

# CELL AND BLOCK LAYOUTS
# The kit's cells come first, so that the hardened tile's own copies of them merge with the kit's by name.
layouts = []
for path in cell_gds + macro_gds:
    library = pya.Layout()
    library.read(path)
    layouts.append(library)
config.macro_layouts = layouts
config.macro_resolution_mode = 2
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)

# SHARED CELLS
# The tile's GDS carries its own copies of the kit's cells, which come in under a second name (NAME$1). Each
# copy is checked against the kit's cell and its instances are moved onto it, so the GDS holds each cell once.
merged = 0
for cell in list(layout.each_cell()):
    if "$" not in cell.name:
        continue
    original = layout.cell(cell.name.split("$")[0])
    if original is None or original.bbox() != cell.bbox():
        stop(f"{cell.name} matches no kit cell of its outline")
    for parent_index in list(cell.each_parent_cell()):
        parent = layout.cell(parent_index)
        for instance in list(parent.each_inst()):
            if instance.cell_index == cell.cell_index():
                instance.cell_index = original.cell_index()
    layout.delete_cell(cell.cell_index())
    merged += 1
print(f"stream: {merged} cells of the blocks merged with the kit's")

# CHECKS
# Every placed master but the listed outlines must have a layout.
top = layout.top_cells()
if len(top) != 1:
    stop(f"{len(top)} top cells in {def_file}")
empty = sorted(cell.name for cell in layout.each_cell()
               if (cell.is_ghost_cell() or (cell.is_empty() and cell.cell_index() != top[0].cell_index()))
               and cell.name not in outline_cells)
if empty:
    stop(f"no layout for {len(empty)} cells, such as {', '.join(empty[:5])}")
renamed = sorted(cell.name for cell in layout.each_cell() if "$" in cell.name)
if renamed:
    stop(f"{len(renamed)} cells came twice under one name, such as {', '.join(renamed[:5])}")

layout.write(gds_file)
print(f"stream: {top[0].name} written to {gds_file} with {layout.cells()} cells")
