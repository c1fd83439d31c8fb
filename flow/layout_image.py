# Renders a placed DEF to a small PNG: klayout -b -r flow/layout_image.py -rd def=... -rd lefs=... -rd image=...
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.produce_obstructions = True
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_labels = False
options.lefdef_config.produce_pin_names = False
options.lefdef_config.produce_inst_names = True
options.lefdef_config.inst_property_name = 1

view = pya.LayoutView()
view.load_layout(globals()["def"], options, True)
layout = view.active_cellview().layout()
view.max_hier()
view.clear_layers()

# Spare cells, each marked by a box 1.5 um larger than the cell
top = layout.top_cell()
spare_layer = layout.insert_layer(pya.LayerInfo(250, 0, "SPARE"))
margin = int(round(1.5 / layout.dbu))
for instance in top.each_inst():
    name = instance.property(1)
    if name is not None and str(name).startswith("spare_"):
        top.shapes(spare_layer).insert(instance.bbox().enlarged(margin, margin))

# Cell outlines, macro blockages, pin channels, the top straps, spares and the pins
styles = [
    ("OUTLINE", 0x9ec3e6, 0x4a7fb5, 0, 1),
    ("M4.OBS", 0x6b6b6b, 0x3c3c3c, 0, 1),
    ("PLACEMENT_BLK", 0xd98c3a, 0xd98c3a, 2, 0),
    ("M9", 0xb0b0b0, 0xb0b0b0, 3, 0),
    ("SPARE", 0xc51b8a, 0xc51b8a, 0, 0),
    ("M4.PIN", 0xd62728, 0xd62728, 0, 0),
    ("M5.PIN", 0xd62728, 0xd62728, 0, 0),
    ("M6.PIN", 0xd62728, 0xd62728, 0, 0),
    ("M7.PIN", 0xd62728, 0xd62728, 0, 0),
]
for name, fill, frame, pattern, depth in styles:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name != name:
            continue
        layer = pya.LayerPropertiesNode()
        layer.source = f"{info.layer}/{info.datatype}@1 #{depth}..{depth + 1}"
        layer.fill_color = fill
        layer.frame_color = frame
        layer.dither_pattern = pattern
        view.insert_layer(view.end_layers(), layer)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.zoom_fit()
view.save_image(image, 1200, 640)
