import os
import re
import sys
import pya

# INPUTS
# Given with -rd: gds_file, def_file, picture, instances (the cells that frame the window) and nets (the nets drawn bright).
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
tech_lef = os.path.join(platform_dir, "lef", "asap7_tech_1x_201209.lef")
cell_lefs = [os.path.join(platform_dir, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ["L", "SL"]]
framing = set(instances.split(","))
shown = nets.split(",")


def stop(message):
    sys.stderr.write(f"picture: {message}\n")
    sys.stderr.flush()
    os._exit(1)


technology = pya.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [tech_lef] + cell_lefs
config.read_lef_with_def = False
config.produce_net_names = True
config.net_property_name = "net"
config.produce_inst_names = True
config.inst_property_name = "inst"
options.lefdef_config = config
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cells()[0]

# WINDOW
# The named cells, from their placement in the DEF, and 3 um around them.
def labels(item):
    return [value for key, value in layout.properties(item.prop_id)] if item.has_prop_id() else []


def_text = open(def_file).read()
scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
framed = []
for name in framing:
    placed = re.search(r"- %s (\S+) \+ PLACED \( (-?\d+) (-?\d+) \)" % re.escape(name), def_text)
    if placed is None:
        stop(f"no placed instance {name} in {def_file}")
    framed.append((placed.group(1), int(placed.group(2)) / scale, int(placed.group(3)) / scale))

# The picture shows the cells' layouts from the GDS, and the nets' wires from the DEF.
picture_layout = pya.Layout()
picture_layout.read(gds_file)
picture_top = picture_layout.top_cells()[0]

# The named cells are outlined on a layer of their own. A DEF placement is the lower left corner of the placed
# cell, whatever its orientation.
outlines = picture_layout.layer(pya.LayerInfo(999, 0, "eco cells"))
window = pya.DBox()
for master, x, y in framed:
    size = picture_layout.cell(master).dbbox()
    box = pya.DBox(x, y, x + size.width(), y + size.height())
    picture_top.shapes(outlines).insert(box)
    window += box
window = window.enlarged(3.0, 3.0)

# SHOWN NETS
# Each shown net's wires and vias are copied onto a layer of their own, drawn over the rest.
marked = {net: picture_layout.layer(pya.LayerInfo(1000 + index, 0, f"net {net}")) for index, net in enumerate(shown)}
for layer_index in list(layout.layer_indexes()):
    for shape in top.shapes(layer_index).each():
        for label in labels(shape):
            if label in marked:
                picture_top.shapes(marked[label]).insert(shape.dpolygon)
for net, layer in marked.items():
    count = picture_top.shapes(layer).size()
    print(f"picture: net {net} has {count} shapes")

# DRAWING
# Every layer faint, and the shown nets solid.
view = pya.LayoutView()
view.show_layout(picture_layout, False)
view.max_hier_levels = 4
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.add_missing_layers()
colours = [0xd62728, 0x1f77b4, 0x2ca02c, 0x9467bd]
nets_by_layer = {picture_layout.get_info(layer).layer: index for index, layer in enumerate(marked.values())}
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current().dup()
    number = properties.source_layer
    if number == 999:
        properties.fill_color = 0x000000
        properties.frame_color = 0x000000
        properties.dither_pattern = 1
        properties.width = 3
    elif number in nets_by_layer:
        colour = colours[nets_by_layer[number] % len(colours)]
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        properties.width = 2
    else:
        properties.fill_color = 0xeeeeee
        properties.frame_color = 0xd8d8d8
        properties.dither_pattern = 1
    view.set_layer_properties(iterator, properties)
    iterator.next()
view.save_image_with_options(picture, 800, int(800 * window.height() / window.width()), 0, 0, 0, window, False)
print(f"picture: {picture}, window {window.width():.2f} x {window.height():.2f} um")
