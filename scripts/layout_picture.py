# Picture of a layout: klayout -zz -r scripts/layout_picture.py -rd layout=FILE -rd picture=PNG
# A GDS is drawn with -rd layer_properties=LYP. A DEF also needs -rd lefs="TECH_LEF CELL_LEF ..."
# and is drawn as cell outlines, so that the picture shows where the cells are placed.

import pya

layout_file = layout
is_def = layout_file.endswith(".def")
options = pya.LoadLayoutOptions()
if is_def:
    options.lefdef_config.lef_files = lefs.split()
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.produce_cell_outlines = True
    options.lefdef_config.cell_outline_layer = "OUTLINE"

view = pya.LayoutView()
view.load_layout(layout_file, options, True)
if not is_def:
    view.load_layer_props(layer_properties)
view.max_hier()
if is_def:
    view.min_hier_levels = 1

# Supply straps and the metal fill (datatype 28) hide the cells below them.
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    name = node.source.lower() + " " + node.name.lower()
    if is_def:
        node.visible = "outline" in name or "blockage" in name
    else:
        node.visible = "met5" not in name and "via4" not in name and "/28" not in node.source
    iterator.next()

view.zoom_fit()
# Size in pixels, -rd width=W -rd height=H
picture_width = int(globals().get("width", 1400))
picture_height = int(globals().get("height", 2200))
view.save_image(picture, picture_width, picture_height)
