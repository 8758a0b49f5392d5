import os
import pya

# INPUTS
# Given with -rd: def_file, gds_file, and extra_gds (a space-separated list, for macros).
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
tech_lef = os.path.join(platform_dir, "lef", "asap7_tech_1x_201209.lef")
flavours = ["L", "SL"]
cell_lefs = [os.path.join(platform_dir, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in flavours]
cell_gds = [os.path.join(platform_dir, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds") for flavour in flavours]
cell_gds += [path for path in extra_gds.split() if path] if "extra_gds" in globals() else []

# LAYER MAP
# The platform's technology gives the layer map. Its LEF paths are relative to the DEF, so they are replaced here
# by absolute ones, or the signal vias would be lost with only a warning.
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [tech_lef] + cell_lefs
config.read_lef_with_def = False

# CELL LAYOUTS
# The cells come from the kit's GDS and stay instances under the design's top cell.
macro_layouts = []
for path in cell_gds:
    library = pya.Layout()
    library.read(path)
    macro_layouts.append(library)
config.macro_layouts = macro_layouts
config.macro_resolution_mode = 2
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)

# CHECKS
# Every placed master must have come from a GDS, so a cell left as a LEF outline stops the stream.
top = layout.top_cells()
if len(top) != 1:
    raise SystemExit(f"stream: {len(top)} top cells in {def_file}")
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_ghost_cell() or (cell.is_empty() and cell.cell_index() != top[0].cell_index()))
if empty:
    raise SystemExit(f"stream: no layout for {len(empty)} cells, such as {', '.join(empty[:5])}")

layout.write(gds_file)
print(f"stream: {top[0].name} written to {gds_file} with {layout.cells()} cells")
