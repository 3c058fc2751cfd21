# Layout picture of a placed level: macros, standard cells and pins, drawn from its DEF.
# klayout -zz -r flow/lib/layout_image.py -rd design=X.def -rd lefs="A.lef B.lef" -rd png=X.png
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_pins = True
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
options.lefdef_config.macro_resolution_mode = 1
source = pya.Layout()
source.read(design, options)
top = source.top_cell()

picture = pya.Layout()
picture.dbu = source.dbu
cell = picture.create_cell(top.name)
die = picture.layer(1, 0, "die")
macros = picture.layer(2, 0, "macros")
cells = picture.layer(3, 0, "cells")
pins = picture.layer(4, 0, "pins")
cell.shapes(die).insert(top.bbox())

for instance in top.each_inst():
    name = instance.cell.name
    box = instance.bbox()
    if name.startswith("TAPCELL") or name.startswith("VIA"):
        continue
    if name.startswith("fakeram") or name.startswith("vinson_tc"):
        cell.shapes(macros).insert(box)
    else:
        cell.shapes(cells).insert(box)

# signal pins only; supply pins are long straps
for index in source.layer_indexes():
    if source.get_info(index).name.endswith(".PIN"):
        for shape in top.shapes(index).each():
            box = shape.bbox()
            if box.width() * box.height() * source.dbu * source.dbu < 1.0:
                cell.shapes(pins).insert(box.enlarged(400, 400))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
styles = {1: ("#000000", 1, False), 2: ("#1f4e9e", 2, True), 3: ("#c9a227", 0, True), 4: ("#c0392b", 0, True)}
for number, (color, width, filled) in styles.items():
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0" % number
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.width = width
    properties.dither_pattern = 0 if filled else 1
    properties.transparent = False
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
width = 1000
height = int(width * top.bbox().height() / top.bbox().width()) + 20
view.save_image(png, width, height)
