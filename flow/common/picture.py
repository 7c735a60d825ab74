# ==============================================================================
# picture.py  placed layout picture from the DEF, by KLayout
# ==============================================================================

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.set_config("background-color", "#ffffff")
view.set_config("drawing-workers", "0")
layout = view.active_cellview().layout()
top = view.active_cellview().cell

# Cell outlines, supply straps and pins only; the met1 rails would hide the cells
styles = {"OUTLINE": (0x4a7fd4, 0x1a3f7a), "met4": (0xc8a000, 0xc8a000), "met3.PIN": (0xe03030, 0xe03030)}
view.clear_layers()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.name not in styles:
        continue
    if info.name == "OUTLINE":
        top.shapes(index).clear()
    fill, frame = styles[info.name]
    node = pya.LayerPropertiesNode()
    node.source = "%d/%d@1" % (info.layer, info.datatype)
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()

box = top.dbbox()
size = int(width)
if box.height() > box.width():
    view.save_image(picture, int(size * box.width() / box.height()), size)
else:
    view.save_image(picture, size, int(size * box.height() / box.width()))
